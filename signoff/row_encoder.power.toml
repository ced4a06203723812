# Written by scripts/power_sources.py from the floorplan DEF (50 um bump pitch, 16 um pads).
[power]
sources.VDD = [
  ["M9", 27.380, 12.395],
  ["M9", 27.380, 14.395],
  ["M9", 27.380, 16.395],
  ["M9", 27.380, 18.395],
  ["M9", 27.380, 20.395],
  ["M9", 27.380, 22.395],
  ["M9", 27.380, 24.395],
  ["M9", 27.380, 26.395],
  ["M9", 27.380, 28.395],
  ["M9", 21.980, 12.395],
  ["M9", 21.980, 14.395],
  ["M9", 21.980, 16.395],
  ["M9", 21.980, 18.395],
  ["M9", 21.980, 20.395],
  ["M9", 21.980, 22.395],
  ["M9", 21.980, 24.395],
  ["M9", 21.980, 26.395],
  ["M9", 21.980, 28.395],
  ["M9", 16.580, 12.395],
  ["M9", 16.580, 14.395],
  ["M9", 16.580, 16.395],
  ["M9", 16.580, 18.395],
  ["M9", 16.580, 20.395],
  ["M9", 16.580, 22.395],
  ["M9", 16.580, 24.395],
  ["M9", 16.580, 26.395],
  ["M9", 16.580, 28.395],
  ["M9", 27.380, 62.395],
  ["M9", 27.380, 64.395],
  ["M9", 27.380, 66.395],
  ["M9", 27.380, 68.395],
  ["M9", 27.380, 70.395],
  ["M9", 27.380, 72.395],
  ["M9", 27.380, 74.395],
  ["M9", 27.380, 76.395],
  ["M9", 27.380, 78.395],
  ["M9", 21.980, 62.395],
  ["M9", 21.980, 64.395],
  ["M9", 21.980, 66.395],
  ["M9", 21.980, 68.395],
  ["M9", 21.980, 70.395],
  ["M9", 21.980, 72.395],
  ["M9", 21.980, 74.395],
  ["M9", 21.980, 76.395],
  ["M9", 21.980, 78.395],
  ["M9", 16.580, 62.395],
  ["M9", 16.580, 64.395],
  ["M9", 16.580, 66.395],
  ["M9", 16.580, 68.395],
  ["M9", 16.580, 70.395],
  ["M9", 16.580, 72.395],
  ["M9", 16.580, 74.395],
  ["M9", 16.580, 76.395],
  ["M9", 16.580, 78.395],
  ["M9", 27.380, 112.395],
  ["M9", 27.380, 114.681],
  ["M9", 27.380, 116.966],
  ["M9", 27.380, 119.252],
  ["M9", 27.380, 121.538],
  ["M9", 27.380, 123.824],
  ["M9", 27.380, 126.109],
  ["M9", 27.380, 128.395],
  ["M9", 21.980, 112.395],
  ["M9", 21.980, 114.681],
  ["M9", 21.980, 116.966],
  ["M9", 21.980, 119.252],
  ["M9", 21.980, 121.538],
  ["M9", 21.980, 123.824],
  ["M9", 21.980, 126.109],
  ["M9", 21.980, 128.395],
  ["M9", 16.580, 112.395],
  ["M9", 16.580, 114.681],
  ["M9", 16.580, 116.966],
  ["M9", 16.580, 119.252],
  ["M9", 16.580, 121.538],
  ["M9", 16.580, 123.824],
  ["M9", 16.580, 126.109],
  ["M9", 16.580, 128.395],
  ["M9", 27.380, 162.395],
  ["M9", 27.380, 164.395],
  ["M9", 27.380, 166.395],
  ["M9", 27.380, 168.395],
  ["M9", 27.380, 170.395],
  ["M9", 27.380, 172.395],
  ["M9", 27.380, 174.395],
  ["M9", 27.380, 176.395],
  ["M9", 27.380, 178.395],
  ["M9", 21.980, 162.395],
  ["M9", 21.980, 164.395],
  ["M9", 21.980, 166.395],
  ["M9", 21.980, 168.395],
  ["M9", 21.980, 170.395],
  ["M9", 21.980, 172.395],
  ["M9", 21.980, 174.395],
  ["M9", 21.980, 176.395],
  ["M9", 21.980, 178.395],
  ["M9", 16.580, 162.395],
  ["M9", 16.580, 164.395],
  ["M9", 16.580, 166.395],
  ["M9", 16.580, 168.395],
  ["M9", 16.580, 170.395],
  ["M9", 16.580, 172.395],
  ["M9", 16.580, 174.395],
  ["M9", 16.580, 176.395],
  ["M9", 16.580, 178.395],
  ["M9", 27.380, 212.395],
  ["M9", 27.380, 214.395],
  ["M9", 27.380, 216.395],
  ["M9", 27.380, 218.395],
  ["M9", 27.380, 220.395],
  ["M9", 27.380, 222.395],
  ["M9", 27.380, 224.395],
  ["M9", 27.380, 226.395],
  ["M9", 27.380, 228.395],
  ["M9", 21.980, 212.395],
  ["M9", 21.980, 214.395],
  ["M9", 21.980, 216.395],
  ["M9", 21.980, 218.395],
  ["M9", 21.980, 220.395],
  ["M9", 21.980, 222.395],
  ["M9", 21.980, 224.395],
  ["M9", 21.980, 226.395],
  ["M9", 21.980, 228.395],
  ["M9", 16.580, 212.395],
  ["M9", 16.580, 214.395],
  ["M9", 16.580, 216.395],
  ["M9", 16.580, 218.395],
  ["M9", 16.580, 220.395],
  ["M9", 16.580, 222.395],
  ["M9", 16.580, 224.395],
  ["M9", 16.580, 226.395],
  ["M9", 16.580, 228.395],
  ["M9", 27.380, 262.395],
  ["M9", 27.380, 264.395],
  ["M9", 27.380, 266.395],
  ["M9", 27.380, 268.395],
  ["M9", 27.380, 270.395],
  ["M9", 27.380, 272.395],
  ["M9", 27.380, 274.395],
  ["M9", 27.380, 276.395],
  ["M9", 27.380, 278.395],
  ["M9", 21.980, 262.395],
  ["M9", 21.980, 264.395],
  ["M9", 21.980, 266.395],
  ["M9", 21.980, 268.395],
  ["M9", 21.980, 270.395],
  ["M9", 21.980, 272.395],
  ["M9", 21.980, 274.395],
  ["M9", 21.980, 276.395],
  ["M9", 21.980, 278.395],
  ["M9", 16.580, 262.395],
  ["M9", 16.580, 264.395],
  ["M9", 16.580, 266.395],
  ["M9", 16.580, 268.395],
  ["M9", 16.580, 270.395],
  ["M9", 16.580, 272.395],
  ["M9", 16.580, 274.395],
  ["M9", 16.580, 276.395],
  ["M9", 16.580, 278.395],
  ["M9", 75.980, 12.395],
  ["M9", 75.980, 14.395],
  ["M9", 75.980, 16.395],
  ["M9", 75.980, 18.395],
  ["M9", 75.980, 20.395],
  ["M9", 75.980, 22.395],
  ["M9", 75.980, 24.395],
  ["M9", 75.980, 26.395],
  ["M9", 75.980, 28.395],
  ["M9", 70.580, 12.395],
  ["M9", 70.580, 14.395],
  ["M9", 70.580, 16.395],
  ["M9", 70.580, 18.395],
  ["M9", 70.580, 20.395],
  ["M9", 70.580, 22.395],
  ["M9", 70.580, 24.395],
  ["M9", 70.580, 26.395],
  ["M9", 70.580, 28.395],
  ["M9", 65.180, 12.395],
  ["M9", 65.180, 14.395],
  ["M9", 65.180, 16.395],
  ["M9", 65.180, 18.395],
  ["M9", 65.180, 20.395],
  ["M9", 65.180, 22.395],
  ["M9", 65.180, 24.395],
  ["M9", 65.180, 26.395],
  ["M9", 65.180, 28.395],
  ["M9", 75.980, 62.395],
  ["M9", 75.980, 64.395],
  ["M9", 75.980, 66.395],
  ["M9", 75.980, 68.395],
  ["M9", 75.980, 70.395],
  ["M9", 75.980, 72.395],
  ["M9", 75.980, 74.395],
  ["M9", 75.980, 76.395],
  ["M9", 75.980, 78.395],
  ["M9", 70.580, 62.395],
  ["M9", 70.580, 64.395],
  ["M9", 70.580, 66.395],
  ["M9", 70.580, 68.395],
  ["M9", 70.580, 70.395],
  ["M9", 70.580, 72.395],
  ["M9", 70.580, 74.395],
  ["M9", 70.580, 76.395],
  ["M9", 70.580, 78.395],
  ["M9", 65.180, 62.395],
  ["M9", 65.180, 64.395],
  ["M9", 65.180, 66.395],
  ["M9", 65.180, 68.395],
  ["M9", 65.180, 70.395],
  ["M9", 65.180, 72.395],
  ["M9", 65.180, 74.395],
  ["M9", 65.180, 76.395],
  ["M9", 65.180, 78.395],
  ["M9", 75.980, 112.395],
  ["M9", 75.980, 114.681],
  ["M9", 75.980, 116.966],
  ["M9", 75.980, 119.252],
  ["M9", 75.980, 121.538],
  ["M9", 75.980, 123.824],
  ["M9", 75.980, 126.109],
  ["M9", 75.980, 128.395],
  ["M9", 70.580, 112.395],
  ["M9", 70.580, 114.681],
  ["M9", 70.580, 116.966],
  ["M9", 70.580, 119.252],
  ["M9", 70.580, 121.538],
  ["M9", 70.580, 123.824],
  ["M9", 70.580, 126.109],
  ["M9", 70.580, 128.395],
  ["M9", 65.180, 112.395],
  ["M9", 65.180, 114.681],
  ["M9", 65.180, 116.966],
  ["M9", 65.180, 119.252],
  ["M9", 65.180, 121.538],
  ["M9", 65.180, 123.824],
  ["M9", 65.180, 126.109],
  ["M9", 65.180, 128.395],
  ["M9", 75.980, 162.395],
  ["M9", 75.980, 164.395],
  ["M9", 75.980, 166.395],
  ["M9", 75.980, 168.395],
  ["M9", 75.980, 170.395],
  ["M9", 75.980, 172.395],
  ["M9", 75.980, 174.395],
  ["M9", 75.980, 176.395],
  ["M9", 75.980, 178.395],
  ["M9", 70.580, 162.395],
  ["M9", 70.580, 164.395],
  ["M9", 70.580, 166.395],
  ["M9", 70.580, 168.395],
  ["M9", 70.580, 170.395],
  ["M9", 70.580, 172.395],
  ["M9", 70.580, 174.395],
  ["M9", 70.580, 176.395],
  ["M9", 70.580, 178.395],
  ["M9", 65.180, 162.395],
  ["M9", 65.180, 164.395],
  ["M9", 65.180, 166.395],
  ["M9", 65.180, 168.395],
  ["M9", 65.180, 170.395],
  ["M9", 65.180, 172.395],
  ["M9", 65.180, 174.395],
  ["M9", 65.180, 176.395],
  ["M9", 65.180, 178.395],
  ["M9", 75.980, 212.395],
  ["M9", 75.980, 214.395],
  ["M9", 75.980, 216.395],
  ["M9", 75.980, 218.395],
  ["M9", 75.980, 220.395],
  ["M9", 75.980, 222.395],
  ["M9", 75.980, 224.395],
  ["M9", 75.980, 226.395],
  ["M9", 75.980, 228.395],
  ["M9", 70.580, 212.395],
  ["M9", 70.580, 214.395],
  ["M9", 70.580, 216.395],
  ["M9", 70.580, 218.395],
  ["M9", 70.580, 220.395],
  ["M9", 70.580, 222.395],
  ["M9", 70.580, 224.395],
  ["M9", 70.580, 226.395],
  ["M9", 70.580, 228.395],
  ["M9", 65.180, 212.395],
  ["M9", 65.180, 214.395],
  ["M9", 65.180, 216.395],
  ["M9", 65.180, 218.395],
  ["M9", 65.180, 220.395],
  ["M9", 65.180, 222.395],
  ["M9", 65.180, 224.395],
  ["M9", 65.180, 226.395],
  ["M9", 65.180, 228.395],
  ["M9", 75.980, 262.395],
  ["M9", 75.980, 264.395],
  ["M9", 75.980, 266.395],
  ["M9", 75.980, 268.395],
  ["M9", 75.980, 270.395],
  ["M9", 75.980, 272.395],
  ["M9", 75.980, 274.395],
  ["M9", 75.980, 276.395],
  ["M9", 75.980, 278.395],
  ["M9", 70.580, 262.395],
  ["M9", 70.580, 264.395],
  ["M9", 70.580, 266.395],
  ["M9", 70.580, 268.395],
  ["M9", 70.580, 270.395],
  ["M9", 70.580, 272.395],
  ["M9", 70.580, 274.395],
  ["M9", 70.580, 276.395],
  ["M9", 70.580, 278.395],
  ["M9", 65.180, 262.395],
  ["M9", 65.180, 264.395],
  ["M9", 65.180, 266.395],
  ["M9", 65.180, 268.395],
  ["M9", 65.180, 270.395],
  ["M9", 65.180, 272.395],
  ["M9", 65.180, 274.395],
  ["M9", 65.180, 276.395],
  ["M9", 65.180, 278.395],
  ["M9", 129.980, 12.395],
  ["M9", 129.980, 14.395],
  ["M9", 129.980, 16.395],
  ["M9", 129.980, 18.395],
  ["M9", 129.980, 20.395],
  ["M9", 129.980, 22.395],
  ["M9", 129.980, 24.395],
  ["M9", 129.980, 26.395],
  ["M9", 129.980, 28.395],
  ["M9", 124.580, 12.395],
  ["M9", 124.580, 14.395],
  ["M9", 124.580, 16.395],
  ["M9", 124.580, 18.395],
  ["M9", 124.580, 20.395],
  ["M9", 124.580, 22.395],
  ["M9", 124.580, 24.395],
  ["M9", 124.580, 26.395],
  ["M9", 124.580, 28.395],
  ["M9", 119.180, 12.395],
  ["M9", 119.180, 14.395],
  ["M9", 119.180, 16.395],
  ["M9", 119.180, 18.395],
  ["M9", 119.180, 20.395],
  ["M9", 119.180, 22.395],
  ["M9", 119.180, 24.395],
  ["M9", 119.180, 26.395],
  ["M9", 119.180, 28.395],
  ["M9", 129.980, 62.395],
  ["M9", 129.980, 64.395],
  ["M9", 129.980, 66.395],
  ["M9", 129.980, 68.395],
  ["M9", 129.980, 70.395],
  ["M9", 129.980, 72.395],
  ["M9", 129.980, 74.395],
  ["M9", 129.980, 76.395],
  ["M9", 129.980, 78.395],
  ["M9", 124.580, 62.395],
  ["M9", 124.580, 64.395],
  ["M9", 124.580, 66.395],
  ["M9", 124.580, 68.395],
  ["M9", 124.580, 70.395],
  ["M9", 124.580, 72.395],
  ["M9", 124.580, 74.395],
  ["M9", 124.580, 76.395],
  ["M9", 124.580, 78.395],
  ["M9", 119.180, 62.395],
  ["M9", 119.180, 64.395],
  ["M9", 119.180, 66.395],
  ["M9", 119.180, 68.395],
  ["M9", 119.180, 70.395],
  ["M9", 119.180, 72.395],
  ["M9", 119.180, 74.395],
  ["M9", 119.180, 76.395],
  ["M9", 119.180, 78.395],
  ["M9", 129.980, 112.395],
  ["M9", 129.980, 114.681],
  ["M9", 129.980, 116.966],
  ["M9", 129.980, 119.252],
  ["M9", 129.980, 121.538],
  ["M9", 129.980, 123.824],
  ["M9", 129.980, 126.109],
  ["M9", 129.980, 128.395],
  ["M9", 124.580, 112.395],
  ["M9", 124.580, 114.681],
  ["M9", 124.580, 116.966],
  ["M9", 124.580, 119.252],
  ["M9", 124.580, 121.538],
  ["M9", 124.580, 123.824],
  ["M9", 124.580, 126.109],
  ["M9", 124.580, 128.395],
  ["M9", 119.180, 112.395],
  ["M9", 119.180, 114.681],
  ["M9", 119.180, 116.966],
  ["M9", 119.180, 119.252],
  ["M9", 119.180, 121.538],
  ["M9", 119.180, 123.824],
  ["M9", 119.180, 126.109],
  ["M9", 119.180, 128.395],
  ["M9", 129.980, 162.395],
  ["M9", 129.980, 164.395],
  ["M9", 129.980, 166.395],
  ["M9", 129.980, 168.395],
  ["M9", 129.980, 170.395],
  ["M9", 129.980, 172.395],
  ["M9", 129.980, 174.395],
  ["M9", 129.980, 176.395],
  ["M9", 129.980, 178.395],
  ["M9", 124.580, 162.395],
  ["M9", 124.580, 164.395],
  ["M9", 124.580, 166.395],
  ["M9", 124.580, 168.395],
  ["M9", 124.580, 170.395],
  ["M9", 124.580, 172.395],
  ["M9", 124.580, 174.395],
  ["M9", 124.580, 176.395],
  ["M9", 124.580, 178.395],
  ["M9", 119.180, 162.395],
  ["M9", 119.180, 164.395],
  ["M9", 119.180, 166.395],
  ["M9", 119.180, 168.395],
  ["M9", 119.180, 170.395],
  ["M9", 119.180, 172.395],
  ["M9", 119.180, 174.395],
  ["M9", 119.180, 176.395],
  ["M9", 119.180, 178.395],
  ["M9", 129.980, 212.395],
  ["M9", 129.980, 214.395],
  ["M9", 129.980, 216.395],
  ["M9", 129.980, 218.395],
  ["M9", 129.980, 220.395],
  ["M9", 129.980, 222.395],
  ["M9", 129.980, 224.395],
  ["M9", 129.980, 226.395],
  ["M9", 129.980, 228.395],
  ["M9", 124.580, 212.395],
  ["M9", 124.580, 214.395],
  ["M9", 124.580, 216.395],
  ["M9", 124.580, 218.395],
  ["M9", 124.580, 220.395],
  ["M9", 124.580, 222.395],
  ["M9", 124.580, 224.395],
  ["M9", 124.580, 226.395],
  ["M9", 124.580, 228.395],
  ["M9", 119.180, 212.395],
  ["M9", 119.180, 214.395],
  ["M9", 119.180, 216.395],
  ["M9", 119.180, 218.395],
  ["M9", 119.180, 220.395],
  ["M9", 119.180, 222.395],
  ["M9", 119.180, 224.395],
  ["M9", 119.180, 226.395],
  ["M9", 119.180, 228.395],
  ["M9", 129.980, 262.395],
  ["M9", 129.980, 264.395],
  ["M9", 129.980, 266.395],
  ["M9", 129.980, 268.395],
  ["M9", 129.980, 270.395],
  ["M9", 129.980, 272.395],
  ["M9", 129.980, 274.395],
  ["M9", 129.980, 276.395],
  ["M9", 129.980, 278.395],
  ["M9", 124.580, 262.395],
  ["M9", 124.580, 264.395],
  ["M9", 124.580, 266.395],
  ["M9", 124.580, 268.395],
  ["M9", 124.580, 270.395],
  ["M9", 124.580, 272.395],
  ["M9", 124.580, 274.395],
  ["M9", 124.580, 276.395],
  ["M9", 124.580, 278.395],
  ["M9", 119.180, 262.395],
  ["M9", 119.180, 264.395],
  ["M9", 119.180, 266.395],
  ["M9", 119.180, 268.395],
  ["M9", 119.180, 270.395],
  ["M9", 119.180, 272.395],
  ["M9", 119.180, 274.395],
  ["M9", 119.180, 276.395],
  ["M9", 119.180, 278.395],
  ["M9", 178.580, 12.395],
  ["M9", 178.580, 14.395],
  ["M9", 178.580, 16.395],
  ["M9", 178.580, 18.395],
  ["M9", 178.580, 20.395],
  ["M9", 178.580, 22.395],
  ["M9", 178.580, 24.395],
  ["M9", 178.580, 26.395],
  ["M9", 178.580, 28.395],
  ["M9", 173.180, 12.395],
  ["M9", 173.180, 14.395],
  ["M9", 173.180, 16.395],
  ["M9", 173.180, 18.395],
  ["M9", 173.180, 20.395],
  ["M9", 173.180, 22.395],
  ["M9", 173.180, 24.395],
  ["M9", 173.180, 26.395],
  ["M9", 173.180, 28.395],
  ["M9", 167.780, 12.395],
  ["M9", 167.780, 14.395],
  ["M9", 167.780, 16.395],
  ["M9", 167.780, 18.395],
  ["M9", 167.780, 20.395],
  ["M9", 167.780, 22.395],
  ["M9", 167.780, 24.395],
  ["M9", 167.780, 26.395],
  ["M9", 167.780, 28.395],
  ["M9", 178.580, 62.395],
  ["M9", 178.580, 64.395],
  ["M9", 178.580, 66.395],
  ["M9", 178.580, 68.395],
  ["M9", 178.580, 70.395],
  ["M9", 178.580, 72.395],
  ["M9", 178.580, 74.395],
  ["M9", 178.580, 76.395],
  ["M9", 178.580, 78.395],
  ["M9", 173.180, 62.395],
  ["M9", 173.180, 64.395],
  ["M9", 173.180, 66.395],
  ["M9", 173.180, 68.395],
  ["M9", 173.180, 70.395],
  ["M9", 173.180, 72.395],
  ["M9", 173.180, 74.395],
  ["M9", 173.180, 76.395],
  ["M9", 173.180, 78.395],
  ["M9", 167.780, 62.395],
  ["M9", 167.780, 64.395],
  ["M9", 167.780, 66.395],
  ["M9", 167.780, 68.395],
  ["M9", 167.780, 70.395],
  ["M9", 167.780, 72.395],
  ["M9", 167.780, 74.395],
  ["M9", 167.780, 76.395],
  ["M9", 167.780, 78.395],
  ["M9", 178.580, 112.395],
  ["M9", 178.580, 114.681],
  ["M9", 178.580, 116.966],
  ["M9", 178.580, 119.252],
  ["M9", 178.580, 121.538],
  ["M9", 178.580, 123.824],
  ["M9", 178.580, 126.109],
  ["M9", 178.580, 128.395],
  ["M9", 173.180, 112.395],
  ["M9", 173.180, 114.681],
  ["M9", 173.180, 116.966],
  ["M9", 173.180, 119.252],
  ["M9", 173.180, 121.538],
  ["M9", 173.180, 123.824],
  ["M9", 173.180, 126.109],
  ["M9", 173.180, 128.395],
  ["M9", 167.780, 112.395],
  ["M9", 167.780, 114.681],
  ["M9", 167.780, 116.966],
  ["M9", 167.780, 119.252],
  ["M9", 167.780, 121.538],
  ["M9", 167.780, 123.824],
  ["M9", 167.780, 126.109],
  ["M9", 167.780, 128.395],
  ["M9", 178.580, 162.395],
  ["M9", 178.580, 164.395],
  ["M9", 178.580, 166.395],
  ["M9", 178.580, 168.395],
  ["M9", 178.580, 170.395],
  ["M9", 178.580, 172.395],
  ["M9", 178.580, 174.395],
  ["M9", 178.580, 176.395],
  ["M9", 178.580, 178.395],
  ["M9", 173.180, 162.395],
  ["M9", 173.180, 164.395],
  ["M9", 173.180, 166.395],
  ["M9", 173.180, 168.395],
  ["M9", 173.180, 170.395],
  ["M9", 173.180, 172.395],
  ["M9", 173.180, 174.395],
  ["M9", 173.180, 176.395],
  ["M9", 173.180, 178.395],
  ["M9", 167.780, 162.395],
  ["M9", 167.780, 164.395],
  ["M9", 167.780, 166.395],
  ["M9", 167.780, 168.395],
  ["M9", 167.780, 170.395],
  ["M9", 167.780, 172.395],
  ["M9", 167.780, 174.395],
  ["M9", 167.780, 176.395],
  ["M9", 167.780, 178.395],
  ["M9", 178.580, 212.395],
  ["M9", 178.580, 214.395],
  ["M9", 178.580, 216.395],
  ["M9", 178.580, 218.395],
  ["M9", 178.580, 220.395],
  ["M9", 178.580, 222.395],
  ["M9", 178.580, 224.395],
  ["M9", 178.580, 226.395],
  ["M9", 178.580, 228.395],
  ["M9", 173.180, 212.395],
  ["M9", 173.180, 214.395],
  ["M9", 173.180, 216.395],
  ["M9", 173.180, 218.395],
  ["M9", 173.180, 220.395],
  ["M9", 173.180, 222.395],
  ["M9", 173.180, 224.395],
  ["M9", 173.180, 226.395],
  ["M9", 173.180, 228.395],
  ["M9", 167.780, 212.395],
  ["M9", 167.780, 214.395],
  ["M9", 167.780, 216.395],
  ["M9", 167.780, 218.395],
  ["M9", 167.780, 220.395],
  ["M9", 167.780, 222.395],
  ["M9", 167.780, 224.395],
  ["M9", 167.780, 226.395],
  ["M9", 167.780, 228.395],
  ["M9", 178.580, 262.395],
  ["M9", 178.580, 264.395],
  ["M9", 178.580, 266.395],
  ["M9", 178.580, 268.395],
  ["M9", 178.580, 270.395],
  ["M9", 178.580, 272.395],
  ["M9", 178.580, 274.395],
  ["M9", 178.580, 276.395],
  ["M9", 178.580, 278.395],
  ["M9", 173.180, 262.395],
  ["M9", 173.180, 264.395],
  ["M9", 173.180, 266.395],
  ["M9", 173.180, 268.395],
  ["M9", 173.180, 270.395],
  ["M9", 173.180, 272.395],
  ["M9", 173.180, 274.395],
  ["M9", 173.180, 276.395],
  ["M9", 173.180, 278.395],
  ["M9", 167.780, 262.395],
  ["M9", 167.780, 264.395],
  ["M9", 167.780, 266.395],
  ["M9", 167.780, 268.395],
  ["M9", 167.780, 270.395],
  ["M9", 167.780, 272.395],
  ["M9", 167.780, 274.395],
  ["M9", 167.780, 276.395],
  ["M9", 167.780, 278.395],
]
sources.VSS = [
  ["M9", 51.680, 37.395],
  ["M9", 51.680, 39.395],
  ["M9", 51.680, 41.395],
  ["M9", 51.680, 43.395],
  ["M9", 51.680, 45.395],
  ["M9", 51.680, 47.395],
  ["M9", 51.680, 49.395],
  ["M9", 51.680, 51.395],
  ["M9", 51.680, 53.395],
  ["M9", 46.280, 37.395],
  ["M9", 46.280, 39.395],
  ["M9", 46.280, 41.395],
  ["M9", 46.280, 43.395],
  ["M9", 46.280, 45.395],
  ["M9", 46.280, 47.395],
  ["M9", 46.280, 49.395],
  ["M9", 46.280, 51.395],
  ["M9", 46.280, 53.395],
  ["M9", 40.880, 37.395],
  ["M9", 40.880, 39.395],
  ["M9", 40.880, 41.395],
  ["M9", 40.880, 43.395],
  ["M9", 40.880, 45.395],
  ["M9", 40.880, 47.395],
  ["M9", 40.880, 49.395],
  ["M9", 40.880, 51.395],
  ["M9", 40.880, 53.395],
  ["M9", 51.680, 87.395],
  ["M9", 51.680, 89.395],
  ["M9", 51.680, 91.395],
  ["M9", 51.680, 93.395],
  ["M9", 51.680, 95.395],
  ["M9", 51.680, 97.395],
  ["M9", 51.680, 99.395],
  ["M9", 51.680, 101.395],
  ["M9", 51.680, 103.395],
  ["M9", 46.280, 87.395],
  ["M9", 46.280, 89.395],
  ["M9", 46.280, 91.395],
  ["M9", 46.280, 93.395],
  ["M9", 46.280, 95.395],
  ["M9", 46.280, 97.395],
  ["M9", 46.280, 99.395],
  ["M9", 46.280, 101.395],
  ["M9", 46.280, 103.395],
  ["M9", 40.880, 87.395],
  ["M9", 40.880, 89.395],
  ["M9", 40.880, 91.395],
  ["M9", 40.880, 93.395],
  ["M9", 40.880, 95.395],
  ["M9", 40.880, 97.395],
  ["M9", 40.880, 99.395],
  ["M9", 40.880, 101.395],
  ["M9", 40.880, 103.395],
  ["M9", 51.680, 137.395],
  ["M9", 51.680, 139.395],
  ["M9", 51.680, 141.395],
  ["M9", 51.680, 143.395],
  ["M9", 51.680, 145.395],
  ["M9", 51.680, 147.395],
  ["M9", 51.680, 149.395],
  ["M9", 51.680, 151.395],
  ["M9", 51.680, 153.395],
  ["M9", 46.280, 137.395],
  ["M9", 46.280, 139.395],
  ["M9", 46.280, 141.395],
  ["M9", 46.280, 143.395],
  ["M9", 46.280, 145.395],
  ["M9", 46.280, 147.395],
  ["M9", 46.280, 149.395],
  ["M9", 46.280, 151.395],
  ["M9", 46.280, 153.395],
  ["M9", 40.880, 137.395],
  ["M9", 40.880, 139.395],
  ["M9", 40.880, 141.395],
  ["M9", 40.880, 143.395],
  ["M9", 40.880, 145.395],
  ["M9", 40.880, 147.395],
  ["M9", 40.880, 149.395],
  ["M9", 40.880, 151.395],
  ["M9", 40.880, 153.395],
  ["M9", 51.680, 187.395],
  ["M9", 51.680, 189.395],
  ["M9", 51.680, 191.395],
  ["M9", 51.680, 193.395],
  ["M9", 51.680, 195.395],
  ["M9", 51.680, 197.395],
  ["M9", 51.680, 199.395],
  ["M9", 51.680, 201.395],
  ["M9", 51.680, 203.395],
  ["M9", 46.280, 187.395],
  ["M9", 46.280, 189.395],
  ["M9", 46.280, 191.395],
  ["M9", 46.280, 193.395],
  ["M9", 46.280, 195.395],
  ["M9", 46.280, 197.395],
  ["M9", 46.280, 199.395],
  ["M9", 46.280, 201.395],
  ["M9", 46.280, 203.395],
  ["M9", 40.880, 187.395],
  ["M9", 40.880, 189.395],
  ["M9", 40.880, 191.395],
  ["M9", 40.880, 193.395],
  ["M9", 40.880, 195.395],
  ["M9", 40.880, 197.395],
  ["M9", 40.880, 199.395],
  ["M9", 40.880, 201.395],
  ["M9", 40.880, 203.395],
  ["M9", 51.680, 237.395],
  ["M9", 51.680, 239.395],
  ["M9", 51.680, 241.395],
  ["M9", 51.680, 243.395],
  ["M9", 51.680, 245.395],
  ["M9", 51.680, 247.395],
  ["M9", 51.680, 249.395],
  ["M9", 51.680, 251.395],
  ["M9", 51.680, 253.395],
  ["M9", 46.280, 237.395],
  ["M9", 46.280, 239.395],
  ["M9", 46.280, 241.395],
  ["M9", 46.280, 243.395],
  ["M9", 46.280, 245.395],
  ["M9", 46.280, 247.395],
  ["M9", 46.280, 249.395],
  ["M9", 46.280, 251.395],
  ["M9", 46.280, 253.395],
  ["M9", 40.880, 237.395],
  ["M9", 40.880, 239.395],
  ["M9", 40.880, 241.395],
  ["M9", 40.880, 243.395],
  ["M9", 40.880, 245.395],
  ["M9", 40.880, 247.395],
  ["M9", 40.880, 249.395],
  ["M9", 40.880, 251.395],
  ["M9", 40.880, 253.395],
  ["M9", 100.280, 37.395],
  ["M9", 100.280, 39.395],
  ["M9", 100.280, 41.395],
  ["M9", 100.280, 43.395],
  ["M9", 100.280, 45.395],
  ["M9", 100.280, 47.395],
  ["M9", 100.280, 49.395],
  ["M9", 100.280, 51.395],
  ["M9", 100.280, 53.395],
  ["M9", 94.880, 37.395],
  ["M9", 94.880, 39.395],
  ["M9", 94.880, 41.395],
  ["M9", 94.880, 43.395],
  ["M9", 94.880, 45.395],
  ["M9", 94.880, 47.395],
  ["M9", 94.880, 49.395],
  ["M9", 94.880, 51.395],
  ["M9", 94.880, 53.395],
  ["M9", 89.480, 37.395],
  ["M9", 89.480, 39.395],
  ["M9", 89.480, 41.395],
  ["M9", 89.480, 43.395],
  ["M9", 89.480, 45.395],
  ["M9", 89.480, 47.395],
  ["M9", 89.480, 49.395],
  ["M9", 89.480, 51.395],
  ["M9", 89.480, 53.395],
  ["M9", 100.280, 87.395],
  ["M9", 100.280, 89.395],
  ["M9", 100.280, 91.395],
  ["M9", 100.280, 93.395],
  ["M9", 100.280, 95.395],
  ["M9", 100.280, 97.395],
  ["M9", 100.280, 99.395],
  ["M9", 100.280, 101.395],
  ["M9", 100.280, 103.395],
  ["M9", 94.880, 87.395],
  ["M9", 94.880, 89.395],
  ["M9", 94.880, 91.395],
  ["M9", 94.880, 93.395],
  ["M9", 94.880, 95.395],
  ["M9", 94.880, 97.395],
  ["M9", 94.880, 99.395],
  ["M9", 94.880, 101.395],
  ["M9", 94.880, 103.395],
  ["M9", 89.480, 87.395],
  ["M9", 89.480, 89.395],
  ["M9", 89.480, 91.395],
  ["M9", 89.480, 93.395],
  ["M9", 89.480, 95.395],
  ["M9", 89.480, 97.395],
  ["M9", 89.480, 99.395],
  ["M9", 89.480, 101.395],
  ["M9", 89.480, 103.395],
  ["M9", 100.280, 137.395],
  ["M9", 100.280, 139.395],
  ["M9", 100.280, 141.395],
  ["M9", 100.280, 143.395],
  ["M9", 100.280, 145.395],
  ["M9", 100.280, 147.395],
  ["M9", 100.280, 149.395],
  ["M9", 100.280, 151.395],
  ["M9", 100.280, 153.395],
  ["M9", 94.880, 137.395],
  ["M9", 94.880, 139.395],
  ["M9", 94.880, 141.395],
  ["M9", 94.880, 143.395],
  ["M9", 94.880, 145.395],
  ["M9", 94.880, 147.395],
  ["M9", 94.880, 149.395],
  ["M9", 94.880, 151.395],
  ["M9", 94.880, 153.395],
  ["M9", 89.480, 137.395],
  ["M9", 89.480, 139.395],
  ["M9", 89.480, 141.395],
  ["M9", 89.480, 143.395],
  ["M9", 89.480, 145.395],
  ["M9", 89.480, 147.395],
  ["M9", 89.480, 149.395],
  ["M9", 89.480, 151.395],
  ["M9", 89.480, 153.395],
  ["M9", 100.280, 187.395],
  ["M9", 100.280, 189.395],
  ["M9", 100.280, 191.395],
  ["M9", 100.280, 193.395],
  ["M9", 100.280, 195.395],
  ["M9", 100.280, 197.395],
  ["M9", 100.280, 199.395],
  ["M9", 100.280, 201.395],
  ["M9", 100.280, 203.395],
  ["M9", 94.880, 187.395],
  ["M9", 94.880, 189.395],
  ["M9", 94.880, 191.395],
  ["M9", 94.880, 193.395],
  ["M9", 94.880, 195.395],
  ["M9", 94.880, 197.395],
  ["M9", 94.880, 199.395],
  ["M9", 94.880, 201.395],
  ["M9", 94.880, 203.395],
  ["M9", 89.480, 187.395],
  ["M9", 89.480, 189.395],
  ["M9", 89.480, 191.395],
  ["M9", 89.480, 193.395],
  ["M9", 89.480, 195.395],
  ["M9", 89.480, 197.395],
  ["M9", 89.480, 199.395],
  ["M9", 89.480, 201.395],
  ["M9", 89.480, 203.395],
  ["M9", 100.280, 237.395],
  ["M9", 100.280, 239.395],
  ["M9", 100.280, 241.395],
  ["M9", 100.280, 243.395],
  ["M9", 100.280, 245.395],
  ["M9", 100.280, 247.395],
  ["M9", 100.280, 249.395],
  ["M9", 100.280, 251.395],
  ["M9", 100.280, 253.395],
  ["M9", 94.880, 237.395],
  ["M9", 94.880, 239.395],
  ["M9", 94.880, 241.395],
  ["M9", 94.880, 243.395],
  ["M9", 94.880, 245.395],
  ["M9", 94.880, 247.395],
  ["M9", 94.880, 249.395],
  ["M9", 94.880, 251.395],
  ["M9", 94.880, 253.395],
  ["M9", 89.480, 237.395],
  ["M9", 89.480, 239.395],
  ["M9", 89.480, 241.395],
  ["M9", 89.480, 243.395],
  ["M9", 89.480, 245.395],
  ["M9", 89.480, 247.395],
  ["M9", 89.480, 249.395],
  ["M9", 89.480, 251.395],
  ["M9", 89.480, 253.395],
  ["M9", 154.280, 37.395],
  ["M9", 154.280, 39.395],
  ["M9", 154.280, 41.395],
  ["M9", 154.280, 43.395],
  ["M9", 154.280, 45.395],
  ["M9", 154.280, 47.395],
  ["M9", 154.280, 49.395],
  ["M9", 154.280, 51.395],
  ["M9", 154.280, 53.395],
  ["M9", 148.880, 37.395],
  ["M9", 148.880, 39.395],
  ["M9", 148.880, 41.395],
  ["M9", 148.880, 43.395],
  ["M9", 148.880, 45.395],
  ["M9", 148.880, 47.395],
  ["M9", 148.880, 49.395],
  ["M9", 148.880, 51.395],
  ["M9", 148.880, 53.395],
  ["M9", 143.480, 37.395],
  ["M9", 143.480, 39.395],
  ["M9", 143.480, 41.395],
  ["M9", 143.480, 43.395],
  ["M9", 143.480, 45.395],
  ["M9", 143.480, 47.395],
  ["M9", 143.480, 49.395],
  ["M9", 143.480, 51.395],
  ["M9", 143.480, 53.395],
  ["M9", 154.280, 87.395],
  ["M9", 154.280, 89.395],
  ["M9", 154.280, 91.395],
  ["M9", 154.280, 93.395],
  ["M9", 154.280, 95.395],
  ["M9", 154.280, 97.395],
  ["M9", 154.280, 99.395],
  ["M9", 154.280, 101.395],
  ["M9", 154.280, 103.395],
  ["M9", 148.880, 87.395],
  ["M9", 148.880, 89.395],
  ["M9", 148.880, 91.395],
  ["M9", 148.880, 93.395],
  ["M9", 148.880, 95.395],
  ["M9", 148.880, 97.395],
  ["M9", 148.880, 99.395],
  ["M9", 148.880, 101.395],
  ["M9", 148.880, 103.395],
  ["M9", 143.480, 87.395],
  ["M9", 143.480, 89.395],
  ["M9", 143.480, 91.395],
  ["M9", 143.480, 93.395],
  ["M9", 143.480, 95.395],
  ["M9", 143.480, 97.395],
  ["M9", 143.480, 99.395],
  ["M9", 143.480, 101.395],
  ["M9", 143.480, 103.395],
  ["M9", 154.280, 137.395],
  ["M9", 154.280, 139.395],
  ["M9", 154.280, 141.395],
  ["M9", 154.280, 143.395],
  ["M9", 154.280, 145.395],
  ["M9", 154.280, 147.395],
  ["M9", 154.280, 149.395],
  ["M9", 154.280, 151.395],
  ["M9", 154.280, 153.395],
  ["M9", 148.880, 137.395],
  ["M9", 148.880, 139.395],
  ["M9", 148.880, 141.395],
  ["M9", 148.880, 143.395],
  ["M9", 148.880, 145.395],
  ["M9", 148.880, 147.395],
  ["M9", 148.880, 149.395],
  ["M9", 148.880, 151.395],
  ["M9", 148.880, 153.395],
  ["M9", 143.480, 137.395],
  ["M9", 143.480, 139.395],
  ["M9", 143.480, 141.395],
  ["M9", 143.480, 143.395],
  ["M9", 143.480, 145.395],
  ["M9", 143.480, 147.395],
  ["M9", 143.480, 149.395],
  ["M9", 143.480, 151.395],
  ["M9", 143.480, 153.395],
  ["M9", 154.280, 187.395],
  ["M9", 154.280, 189.395],
  ["M9", 154.280, 191.395],
  ["M9", 154.280, 193.395],
  ["M9", 154.280, 195.395],
  ["M9", 154.280, 197.395],
  ["M9", 154.280, 199.395],
  ["M9", 154.280, 201.395],
  ["M9", 154.280, 203.395],
  ["M9", 148.880, 187.395],
  ["M9", 148.880, 189.395],
  ["M9", 148.880, 191.395],
  ["M9", 148.880, 193.395],
  ["M9", 148.880, 195.395],
  ["M9", 148.880, 197.395],
  ["M9", 148.880, 199.395],
  ["M9", 148.880, 201.395],
  ["M9", 148.880, 203.395],
  ["M9", 143.480, 187.395],
  ["M9", 143.480, 189.395],
  ["M9", 143.480, 191.395],
  ["M9", 143.480, 193.395],
  ["M9", 143.480, 195.395],
  ["M9", 143.480, 197.395],
  ["M9", 143.480, 199.395],
  ["M9", 143.480, 201.395],
  ["M9", 143.480, 203.395],
  ["M9", 154.280, 237.395],
  ["M9", 154.280, 239.395],
  ["M9", 154.280, 241.395],
  ["M9", 154.280, 243.395],
  ["M9", 154.280, 245.395],
  ["M9", 154.280, 247.395],
  ["M9", 154.280, 249.395],
  ["M9", 154.280, 251.395],
  ["M9", 154.280, 253.395],
  ["M9", 148.880, 237.395],
  ["M9", 148.880, 239.395],
  ["M9", 148.880, 241.395],
  ["M9", 148.880, 243.395],
  ["M9", 148.880, 245.395],
  ["M9", 148.880, 247.395],
  ["M9", 148.880, 249.395],
  ["M9", 148.880, 251.395],
  ["M9", 148.880, 253.395],
  ["M9", 143.480, 237.395],
  ["M9", 143.480, 239.395],
  ["M9", 143.480, 241.395],
  ["M9", 143.480, 243.395],
  ["M9", 143.480, 245.395],
  ["M9", 143.480, 247.395],
  ["M9", 143.480, 249.395],
  ["M9", 143.480, 251.395],
  ["M9", 143.480, 253.395],
]
