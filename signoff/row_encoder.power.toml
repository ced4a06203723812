# Written by scripts/power_sources.py from the floorplan DEF (50 um bump pitch, 16 um pads).
[power]
sources.VDD = [
  ["M9", 21.980, 5.240],
  ["M9", 21.980, 7.240],
  ["M9", 21.980, 9.240],
  ["M9", 21.980, 11.240],
  ["M9", 21.980, 13.240],
  ["M9", 21.980, 15.240],
  ["M9", 21.980, 17.240],
  ["M9", 21.980, 19.240],
  ["M9", 21.980, 21.240],
  ["M9", 16.580, 5.240],
  ["M9", 16.580, 7.240],
  ["M9", 16.580, 9.240],
  ["M9", 16.580, 11.240],
  ["M9", 16.580, 13.240],
  ["M9", 16.580, 15.240],
  ["M9", 16.580, 17.240],
  ["M9", 16.580, 19.240],
  ["M9", 16.580, 21.240],
  ["M9", 11.180, 5.240],
  ["M9", 11.180, 7.240],
  ["M9", 11.180, 9.240],
  ["M9", 11.180, 11.240],
  ["M9", 11.180, 13.240],
  ["M9", 11.180, 15.240],
  ["M9", 11.180, 17.240],
  ["M9", 11.180, 19.240],
  ["M9", 11.180, 21.240],
  ["M9", 21.980, 55.240],
  ["M9", 21.980, 57.240],
  ["M9", 21.980, 59.240],
  ["M9", 21.980, 61.240],
  ["M9", 21.980, 63.240],
  ["M9", 21.980, 65.240],
  ["M9", 21.980, 67.240],
  ["M9", 21.980, 69.240],
  ["M9", 21.980, 71.240],
  ["M9", 16.580, 55.240],
  ["M9", 16.580, 57.240],
  ["M9", 16.580, 59.240],
  ["M9", 16.580, 61.240],
  ["M9", 16.580, 63.240],
  ["M9", 16.580, 65.240],
  ["M9", 16.580, 67.240],
  ["M9", 16.580, 69.240],
  ["M9", 16.580, 71.240],
  ["M9", 11.180, 55.240],
  ["M9", 11.180, 57.240],
  ["M9", 11.180, 59.240],
  ["M9", 11.180, 61.240],
  ["M9", 11.180, 63.240],
  ["M9", 11.180, 65.240],
  ["M9", 11.180, 67.240],
  ["M9", 11.180, 69.240],
  ["M9", 11.180, 71.240],
  ["M9", 21.980, 105.240],
  ["M9", 21.980, 107.240],
  ["M9", 21.980, 109.240],
  ["M9", 21.980, 111.240],
  ["M9", 21.980, 113.240],
  ["M9", 21.980, 115.240],
  ["M9", 21.980, 117.240],
  ["M9", 21.980, 119.240],
  ["M9", 21.980, 121.240],
  ["M9", 16.580, 105.240],
  ["M9", 16.580, 107.240],
  ["M9", 16.580, 109.240],
  ["M9", 16.580, 111.240],
  ["M9", 16.580, 113.240],
  ["M9", 16.580, 115.240],
  ["M9", 16.580, 117.240],
  ["M9", 16.580, 119.240],
  ["M9", 16.580, 121.240],
  ["M9", 11.180, 105.240],
  ["M9", 11.180, 107.240],
  ["M9", 11.180, 109.240],
  ["M9", 11.180, 111.240],
  ["M9", 11.180, 113.240],
  ["M9", 11.180, 115.240],
  ["M9", 11.180, 117.240],
  ["M9", 11.180, 119.240],
  ["M9", 11.180, 121.240],
  ["M9", 21.980, 155.240],
  ["M9", 21.980, 157.240],
  ["M9", 21.980, 159.240],
  ["M9", 21.980, 161.240],
  ["M9", 21.980, 163.240],
  ["M9", 21.980, 165.240],
  ["M9", 21.980, 167.240],
  ["M9", 21.980, 169.240],
  ["M9", 21.980, 171.240],
  ["M9", 16.580, 155.240],
  ["M9", 16.580, 157.240],
  ["M9", 16.580, 159.240],
  ["M9", 16.580, 161.240],
  ["M9", 16.580, 163.240],
  ["M9", 16.580, 165.240],
  ["M9", 16.580, 167.240],
  ["M9", 16.580, 169.240],
  ["M9", 16.580, 171.240],
  ["M9", 11.180, 155.240],
  ["M9", 11.180, 157.240],
  ["M9", 11.180, 159.240],
  ["M9", 11.180, 161.240],
  ["M9", 11.180, 163.240],
  ["M9", 11.180, 165.240],
  ["M9", 11.180, 167.240],
  ["M9", 11.180, 169.240],
  ["M9", 11.180, 171.240],
  ["M9", 21.980, 205.240],
  ["M9", 21.980, 207.240],
  ["M9", 21.980, 209.240],
  ["M9", 21.980, 211.240],
  ["M9", 21.980, 213.240],
  ["M9", 21.980, 215.240],
  ["M9", 21.980, 217.240],
  ["M9", 21.980, 219.240],
  ["M9", 21.980, 221.240],
  ["M9", 16.580, 205.240],
  ["M9", 16.580, 207.240],
  ["M9", 16.580, 209.240],
  ["M9", 16.580, 211.240],
  ["M9", 16.580, 213.240],
  ["M9", 16.580, 215.240],
  ["M9", 16.580, 217.240],
  ["M9", 16.580, 219.240],
  ["M9", 16.580, 221.240],
  ["M9", 11.180, 205.240],
  ["M9", 11.180, 207.240],
  ["M9", 11.180, 209.240],
  ["M9", 11.180, 211.240],
  ["M9", 11.180, 213.240],
  ["M9", 11.180, 215.240],
  ["M9", 11.180, 217.240],
  ["M9", 11.180, 219.240],
  ["M9", 11.180, 221.240],
  ["M9", 21.980, 255.240],
  ["M9", 21.980, 257.240],
  ["M9", 21.980, 259.240],
  ["M9", 21.980, 261.240],
  ["M9", 21.980, 263.240],
  ["M9", 21.980, 265.240],
  ["M9", 21.980, 267.240],
  ["M9", 21.980, 269.240],
  ["M9", 21.980, 271.240],
  ["M9", 16.580, 255.240],
  ["M9", 16.580, 257.240],
  ["M9", 16.580, 259.240],
  ["M9", 16.580, 261.240],
  ["M9", 16.580, 263.240],
  ["M9", 16.580, 265.240],
  ["M9", 16.580, 267.240],
  ["M9", 16.580, 269.240],
  ["M9", 16.580, 271.240],
  ["M9", 11.180, 255.240],
  ["M9", 11.180, 257.240],
  ["M9", 11.180, 259.240],
  ["M9", 11.180, 261.240],
  ["M9", 11.180, 263.240],
  ["M9", 11.180, 265.240],
  ["M9", 11.180, 267.240],
  ["M9", 11.180, 269.240],
  ["M9", 11.180, 271.240],
  ["M9", 70.580, 5.240],
  ["M9", 70.580, 7.240],
  ["M9", 70.580, 9.240],
  ["M9", 70.580, 11.240],
  ["M9", 70.580, 13.240],
  ["M9", 70.580, 15.240],
  ["M9", 70.580, 17.240],
  ["M9", 70.580, 19.240],
  ["M9", 70.580, 21.240],
  ["M9", 65.180, 5.240],
  ["M9", 65.180, 7.240],
  ["M9", 65.180, 9.240],
  ["M9", 65.180, 11.240],
  ["M9", 65.180, 13.240],
  ["M9", 65.180, 15.240],
  ["M9", 65.180, 17.240],
  ["M9", 65.180, 19.240],
  ["M9", 65.180, 21.240],
  ["M9", 59.780, 5.240],
  ["M9", 59.780, 7.240],
  ["M9", 59.780, 9.240],
  ["M9", 59.780, 11.240],
  ["M9", 59.780, 13.240],
  ["M9", 59.780, 15.240],
  ["M9", 59.780, 17.240],
  ["M9", 59.780, 19.240],
  ["M9", 59.780, 21.240],
  ["M9", 70.580, 55.240],
  ["M9", 70.580, 57.240],
  ["M9", 70.580, 59.240],
  ["M9", 70.580, 61.240],
  ["M9", 70.580, 63.240],
  ["M9", 70.580, 65.240],
  ["M9", 70.580, 67.240],
  ["M9", 70.580, 69.240],
  ["M9", 70.580, 71.240],
  ["M9", 65.180, 55.240],
  ["M9", 65.180, 57.240],
  ["M9", 65.180, 59.240],
  ["M9", 65.180, 61.240],
  ["M9", 65.180, 63.240],
  ["M9", 65.180, 65.240],
  ["M9", 65.180, 67.240],
  ["M9", 65.180, 69.240],
  ["M9", 65.180, 71.240],
  ["M9", 59.780, 55.240],
  ["M9", 59.780, 57.240],
  ["M9", 59.780, 59.240],
  ["M9", 59.780, 61.240],
  ["M9", 59.780, 63.240],
  ["M9", 59.780, 65.240],
  ["M9", 59.780, 67.240],
  ["M9", 59.780, 69.240],
  ["M9", 59.780, 71.240],
  ["M9", 70.580, 105.240],
  ["M9", 70.580, 107.240],
  ["M9", 70.580, 109.240],
  ["M9", 70.580, 111.240],
  ["M9", 70.580, 113.240],
  ["M9", 70.580, 115.240],
  ["M9", 70.580, 117.240],
  ["M9", 70.580, 119.240],
  ["M9", 70.580, 121.240],
  ["M9", 65.180, 105.240],
  ["M9", 65.180, 107.240],
  ["M9", 65.180, 109.240],
  ["M9", 65.180, 111.240],
  ["M9", 65.180, 113.240],
  ["M9", 65.180, 115.240],
  ["M9", 65.180, 117.240],
  ["M9", 65.180, 119.240],
  ["M9", 65.180, 121.240],
  ["M9", 59.780, 105.240],
  ["M9", 59.780, 107.240],
  ["M9", 59.780, 109.240],
  ["M9", 59.780, 111.240],
  ["M9", 59.780, 113.240],
  ["M9", 59.780, 115.240],
  ["M9", 59.780, 117.240],
  ["M9", 59.780, 119.240],
  ["M9", 59.780, 121.240],
  ["M9", 70.580, 155.240],
  ["M9", 70.580, 157.240],
  ["M9", 70.580, 159.240],
  ["M9", 70.580, 161.240],
  ["M9", 70.580, 163.240],
  ["M9", 70.580, 165.240],
  ["M9", 70.580, 167.240],
  ["M9", 70.580, 169.240],
  ["M9", 70.580, 171.240],
  ["M9", 65.180, 155.240],
  ["M9", 65.180, 157.240],
  ["M9", 65.180, 159.240],
  ["M9", 65.180, 161.240],
  ["M9", 65.180, 163.240],
  ["M9", 65.180, 165.240],
  ["M9", 65.180, 167.240],
  ["M9", 65.180, 169.240],
  ["M9", 65.180, 171.240],
  ["M9", 59.780, 155.240],
  ["M9", 59.780, 157.240],
  ["M9", 59.780, 159.240],
  ["M9", 59.780, 161.240],
  ["M9", 59.780, 163.240],
  ["M9", 59.780, 165.240],
  ["M9", 59.780, 167.240],
  ["M9", 59.780, 169.240],
  ["M9", 59.780, 171.240],
  ["M9", 70.580, 205.240],
  ["M9", 70.580, 207.240],
  ["M9", 70.580, 209.240],
  ["M9", 70.580, 211.240],
  ["M9", 70.580, 213.240],
  ["M9", 70.580, 215.240],
  ["M9", 70.580, 217.240],
  ["M9", 70.580, 219.240],
  ["M9", 70.580, 221.240],
  ["M9", 65.180, 205.240],
  ["M9", 65.180, 207.240],
  ["M9", 65.180, 209.240],
  ["M9", 65.180, 211.240],
  ["M9", 65.180, 213.240],
  ["M9", 65.180, 215.240],
  ["M9", 65.180, 217.240],
  ["M9", 65.180, 219.240],
  ["M9", 65.180, 221.240],
  ["M9", 59.780, 205.240],
  ["M9", 59.780, 207.240],
  ["M9", 59.780, 209.240],
  ["M9", 59.780, 211.240],
  ["M9", 59.780, 213.240],
  ["M9", 59.780, 215.240],
  ["M9", 59.780, 217.240],
  ["M9", 59.780, 219.240],
  ["M9", 59.780, 221.240],
  ["M9", 70.580, 255.240],
  ["M9", 70.580, 257.240],
  ["M9", 70.580, 259.240],
  ["M9", 70.580, 261.240],
  ["M9", 70.580, 263.240],
  ["M9", 70.580, 265.240],
  ["M9", 70.580, 267.240],
  ["M9", 70.580, 269.240],
  ["M9", 70.580, 271.240],
  ["M9", 65.180, 255.240],
  ["M9", 65.180, 257.240],
  ["M9", 65.180, 259.240],
  ["M9", 65.180, 261.240],
  ["M9", 65.180, 263.240],
  ["M9", 65.180, 265.240],
  ["M9", 65.180, 267.240],
  ["M9", 65.180, 269.240],
  ["M9", 65.180, 271.240],
  ["M9", 59.780, 255.240],
  ["M9", 59.780, 257.240],
  ["M9", 59.780, 259.240],
  ["M9", 59.780, 261.240],
  ["M9", 59.780, 263.240],
  ["M9", 59.780, 265.240],
  ["M9", 59.780, 267.240],
  ["M9", 59.780, 269.240],
  ["M9", 59.780, 271.240],
  ["M9", 124.580, 5.240],
  ["M9", 124.580, 7.240],
  ["M9", 124.580, 9.240],
  ["M9", 124.580, 11.240],
  ["M9", 124.580, 13.240],
  ["M9", 124.580, 15.240],
  ["M9", 124.580, 17.240],
  ["M9", 124.580, 19.240],
  ["M9", 124.580, 21.240],
  ["M9", 119.180, 5.240],
  ["M9", 119.180, 7.240],
  ["M9", 119.180, 9.240],
  ["M9", 119.180, 11.240],
  ["M9", 119.180, 13.240],
  ["M9", 119.180, 15.240],
  ["M9", 119.180, 17.240],
  ["M9", 119.180, 19.240],
  ["M9", 119.180, 21.240],
  ["M9", 113.780, 5.240],
  ["M9", 113.780, 7.240],
  ["M9", 113.780, 9.240],
  ["M9", 113.780, 11.240],
  ["M9", 113.780, 13.240],
  ["M9", 113.780, 15.240],
  ["M9", 113.780, 17.240],
  ["M9", 113.780, 19.240],
  ["M9", 113.780, 21.240],
  ["M9", 124.580, 55.240],
  ["M9", 124.580, 57.240],
  ["M9", 124.580, 59.240],
  ["M9", 124.580, 61.240],
  ["M9", 124.580, 63.240],
  ["M9", 124.580, 65.240],
  ["M9", 124.580, 67.240],
  ["M9", 124.580, 69.240],
  ["M9", 124.580, 71.240],
  ["M9", 119.180, 55.240],
  ["M9", 119.180, 57.240],
  ["M9", 119.180, 59.240],
  ["M9", 119.180, 61.240],
  ["M9", 119.180, 63.240],
  ["M9", 119.180, 65.240],
  ["M9", 119.180, 67.240],
  ["M9", 119.180, 69.240],
  ["M9", 119.180, 71.240],
  ["M9", 113.780, 55.240],
  ["M9", 113.780, 57.240],
  ["M9", 113.780, 59.240],
  ["M9", 113.780, 61.240],
  ["M9", 113.780, 63.240],
  ["M9", 113.780, 65.240],
  ["M9", 113.780, 67.240],
  ["M9", 113.780, 69.240],
  ["M9", 113.780, 71.240],
  ["M9", 124.580, 105.240],
  ["M9", 124.580, 107.240],
  ["M9", 124.580, 109.240],
  ["M9", 124.580, 111.240],
  ["M9", 124.580, 113.240],
  ["M9", 124.580, 115.240],
  ["M9", 124.580, 117.240],
  ["M9", 124.580, 119.240],
  ["M9", 124.580, 121.240],
  ["M9", 119.180, 105.240],
  ["M9", 119.180, 107.240],
  ["M9", 119.180, 109.240],
  ["M9", 119.180, 111.240],
  ["M9", 119.180, 113.240],
  ["M9", 119.180, 115.240],
  ["M9", 119.180, 117.240],
  ["M9", 119.180, 119.240],
  ["M9", 119.180, 121.240],
  ["M9", 113.780, 105.240],
  ["M9", 113.780, 107.240],
  ["M9", 113.780, 109.240],
  ["M9", 113.780, 111.240],
  ["M9", 113.780, 113.240],
  ["M9", 113.780, 115.240],
  ["M9", 113.780, 117.240],
  ["M9", 113.780, 119.240],
  ["M9", 113.780, 121.240],
  ["M9", 124.580, 155.240],
  ["M9", 124.580, 157.240],
  ["M9", 124.580, 159.240],
  ["M9", 124.580, 161.240],
  ["M9", 124.580, 163.240],
  ["M9", 124.580, 165.240],
  ["M9", 124.580, 167.240],
  ["M9", 124.580, 169.240],
  ["M9", 124.580, 171.240],
  ["M9", 119.180, 155.240],
  ["M9", 119.180, 157.240],
  ["M9", 119.180, 159.240],
  ["M9", 119.180, 161.240],
  ["M9", 119.180, 163.240],
  ["M9", 119.180, 165.240],
  ["M9", 119.180, 167.240],
  ["M9", 119.180, 169.240],
  ["M9", 119.180, 171.240],
  ["M9", 113.780, 155.240],
  ["M9", 113.780, 157.240],
  ["M9", 113.780, 159.240],
  ["M9", 113.780, 161.240],
  ["M9", 113.780, 163.240],
  ["M9", 113.780, 165.240],
  ["M9", 113.780, 167.240],
  ["M9", 113.780, 169.240],
  ["M9", 113.780, 171.240],
  ["M9", 124.580, 205.240],
  ["M9", 124.580, 207.240],
  ["M9", 124.580, 209.240],
  ["M9", 124.580, 211.240],
  ["M9", 124.580, 213.240],
  ["M9", 124.580, 215.240],
  ["M9", 124.580, 217.240],
  ["M9", 124.580, 219.240],
  ["M9", 124.580, 221.240],
  ["M9", 119.180, 205.240],
  ["M9", 119.180, 207.240],
  ["M9", 119.180, 209.240],
  ["M9", 119.180, 211.240],
  ["M9", 119.180, 213.240],
  ["M9", 119.180, 215.240],
  ["M9", 119.180, 217.240],
  ["M9", 119.180, 219.240],
  ["M9", 119.180, 221.240],
  ["M9", 113.780, 205.240],
  ["M9", 113.780, 207.240],
  ["M9", 113.780, 209.240],
  ["M9", 113.780, 211.240],
  ["M9", 113.780, 213.240],
  ["M9", 113.780, 215.240],
  ["M9", 113.780, 217.240],
  ["M9", 113.780, 219.240],
  ["M9", 113.780, 221.240],
  ["M9", 124.580, 255.240],
  ["M9", 124.580, 257.240],
  ["M9", 124.580, 259.240],
  ["M9", 124.580, 261.240],
  ["M9", 124.580, 263.240],
  ["M9", 124.580, 265.240],
  ["M9", 124.580, 267.240],
  ["M9", 124.580, 269.240],
  ["M9", 124.580, 271.240],
  ["M9", 119.180, 255.240],
  ["M9", 119.180, 257.240],
  ["M9", 119.180, 259.240],
  ["M9", 119.180, 261.240],
  ["M9", 119.180, 263.240],
  ["M9", 119.180, 265.240],
  ["M9", 119.180, 267.240],
  ["M9", 119.180, 269.240],
  ["M9", 119.180, 271.240],
  ["M9", 113.780, 255.240],
  ["M9", 113.780, 257.240],
  ["M9", 113.780, 259.240],
  ["M9", 113.780, 261.240],
  ["M9", 113.780, 263.240],
  ["M9", 113.780, 265.240],
  ["M9", 113.780, 267.240],
  ["M9", 113.780, 269.240],
  ["M9", 113.780, 271.240],
  ["M9", 173.180, 5.240],
  ["M9", 173.180, 7.240],
  ["M9", 173.180, 9.240],
  ["M9", 173.180, 11.240],
  ["M9", 173.180, 13.240],
  ["M9", 173.180, 15.240],
  ["M9", 173.180, 17.240],
  ["M9", 173.180, 19.240],
  ["M9", 173.180, 21.240],
  ["M9", 167.780, 5.240],
  ["M9", 167.780, 7.240],
  ["M9", 167.780, 9.240],
  ["M9", 167.780, 11.240],
  ["M9", 167.780, 13.240],
  ["M9", 167.780, 15.240],
  ["M9", 167.780, 17.240],
  ["M9", 167.780, 19.240],
  ["M9", 167.780, 21.240],
  ["M9", 162.380, 5.240],
  ["M9", 162.380, 7.240],
  ["M9", 162.380, 9.240],
  ["M9", 162.380, 11.240],
  ["M9", 162.380, 13.240],
  ["M9", 162.380, 15.240],
  ["M9", 162.380, 17.240],
  ["M9", 162.380, 19.240],
  ["M9", 162.380, 21.240],
  ["M9", 173.180, 55.240],
  ["M9", 173.180, 57.240],
  ["M9", 173.180, 59.240],
  ["M9", 173.180, 61.240],
  ["M9", 173.180, 63.240],
  ["M9", 173.180, 65.240],
  ["M9", 173.180, 67.240],
  ["M9", 173.180, 69.240],
  ["M9", 173.180, 71.240],
  ["M9", 167.780, 55.240],
  ["M9", 167.780, 57.240],
  ["M9", 167.780, 59.240],
  ["M9", 167.780, 61.240],
  ["M9", 167.780, 63.240],
  ["M9", 167.780, 65.240],
  ["M9", 167.780, 67.240],
  ["M9", 167.780, 69.240],
  ["M9", 167.780, 71.240],
  ["M9", 162.380, 55.240],
  ["M9", 162.380, 57.240],
  ["M9", 162.380, 59.240],
  ["M9", 162.380, 61.240],
  ["M9", 162.380, 63.240],
  ["M9", 162.380, 65.240],
  ["M9", 162.380, 67.240],
  ["M9", 162.380, 69.240],
  ["M9", 162.380, 71.240],
  ["M9", 173.180, 105.240],
  ["M9", 173.180, 107.240],
  ["M9", 173.180, 109.240],
  ["M9", 173.180, 111.240],
  ["M9", 173.180, 113.240],
  ["M9", 173.180, 115.240],
  ["M9", 173.180, 117.240],
  ["M9", 173.180, 119.240],
  ["M9", 173.180, 121.240],
  ["M9", 167.780, 105.240],
  ["M9", 167.780, 107.240],
  ["M9", 167.780, 109.240],
  ["M9", 167.780, 111.240],
  ["M9", 167.780, 113.240],
  ["M9", 167.780, 115.240],
  ["M9", 167.780, 117.240],
  ["M9", 167.780, 119.240],
  ["M9", 167.780, 121.240],
  ["M9", 162.380, 105.240],
  ["M9", 162.380, 107.240],
  ["M9", 162.380, 109.240],
  ["M9", 162.380, 111.240],
  ["M9", 162.380, 113.240],
  ["M9", 162.380, 115.240],
  ["M9", 162.380, 117.240],
  ["M9", 162.380, 119.240],
  ["M9", 162.380, 121.240],
  ["M9", 173.180, 155.240],
  ["M9", 173.180, 157.240],
  ["M9", 173.180, 159.240],
  ["M9", 173.180, 161.240],
  ["M9", 173.180, 163.240],
  ["M9", 173.180, 165.240],
  ["M9", 173.180, 167.240],
  ["M9", 173.180, 169.240],
  ["M9", 173.180, 171.240],
  ["M9", 167.780, 155.240],
  ["M9", 167.780, 157.240],
  ["M9", 167.780, 159.240],
  ["M9", 167.780, 161.240],
  ["M9", 167.780, 163.240],
  ["M9", 167.780, 165.240],
  ["M9", 167.780, 167.240],
  ["M9", 167.780, 169.240],
  ["M9", 167.780, 171.240],
  ["M9", 162.380, 155.240],
  ["M9", 162.380, 157.240],
  ["M9", 162.380, 159.240],
  ["M9", 162.380, 161.240],
  ["M9", 162.380, 163.240],
  ["M9", 162.380, 165.240],
  ["M9", 162.380, 167.240],
  ["M9", 162.380, 169.240],
  ["M9", 162.380, 171.240],
  ["M9", 173.180, 205.240],
  ["M9", 173.180, 207.240],
  ["M9", 173.180, 209.240],
  ["M9", 173.180, 211.240],
  ["M9", 173.180, 213.240],
  ["M9", 173.180, 215.240],
  ["M9", 173.180, 217.240],
  ["M9", 173.180, 219.240],
  ["M9", 173.180, 221.240],
  ["M9", 167.780, 205.240],
  ["M9", 167.780, 207.240],
  ["M9", 167.780, 209.240],
  ["M9", 167.780, 211.240],
  ["M9", 167.780, 213.240],
  ["M9", 167.780, 215.240],
  ["M9", 167.780, 217.240],
  ["M9", 167.780, 219.240],
  ["M9", 167.780, 221.240],
  ["M9", 162.380, 205.240],
  ["M9", 162.380, 207.240],
  ["M9", 162.380, 209.240],
  ["M9", 162.380, 211.240],
  ["M9", 162.380, 213.240],
  ["M9", 162.380, 215.240],
  ["M9", 162.380, 217.240],
  ["M9", 162.380, 219.240],
  ["M9", 162.380, 221.240],
  ["M9", 173.180, 255.240],
  ["M9", 173.180, 257.240],
  ["M9", 173.180, 259.240],
  ["M9", 173.180, 261.240],
  ["M9", 173.180, 263.240],
  ["M9", 173.180, 265.240],
  ["M9", 173.180, 267.240],
  ["M9", 173.180, 269.240],
  ["M9", 173.180, 271.240],
  ["M9", 167.780, 255.240],
  ["M9", 167.780, 257.240],
  ["M9", 167.780, 259.240],
  ["M9", 167.780, 261.240],
  ["M9", 167.780, 263.240],
  ["M9", 167.780, 265.240],
  ["M9", 167.780, 267.240],
  ["M9", 167.780, 269.240],
  ["M9", 167.780, 271.240],
  ["M9", 162.380, 255.240],
  ["M9", 162.380, 257.240],
  ["M9", 162.380, 259.240],
  ["M9", 162.380, 261.240],
  ["M9", 162.380, 263.240],
  ["M9", 162.380, 265.240],
  ["M9", 162.380, 267.240],
  ["M9", 162.380, 269.240],
  ["M9", 162.380, 271.240],
]
sources.VSS = [
  ["M9", 46.280, 30.240],
  ["M9", 46.280, 32.240],
  ["M9", 46.280, 34.240],
  ["M9", 46.280, 36.240],
  ["M9", 46.280, 38.240],
  ["M9", 46.280, 40.240],
  ["M9", 46.280, 42.240],
  ["M9", 46.280, 44.240],
  ["M9", 46.280, 46.240],
  ["M9", 40.880, 30.240],
  ["M9", 40.880, 32.240],
  ["M9", 40.880, 34.240],
  ["M9", 40.880, 36.240],
  ["M9", 40.880, 38.240],
  ["M9", 40.880, 40.240],
  ["M9", 40.880, 42.240],
  ["M9", 40.880, 44.240],
  ["M9", 40.880, 46.240],
  ["M9", 35.480, 30.240],
  ["M9", 35.480, 32.240],
  ["M9", 35.480, 34.240],
  ["M9", 35.480, 36.240],
  ["M9", 35.480, 38.240],
  ["M9", 35.480, 40.240],
  ["M9", 35.480, 42.240],
  ["M9", 35.480, 44.240],
  ["M9", 35.480, 46.240],
  ["M9", 46.280, 80.240],
  ["M9", 46.280, 82.240],
  ["M9", 46.280, 84.240],
  ["M9", 46.280, 86.240],
  ["M9", 46.280, 88.240],
  ["M9", 46.280, 90.240],
  ["M9", 46.280, 92.240],
  ["M9", 46.280, 94.240],
  ["M9", 46.280, 96.240],
  ["M9", 40.880, 80.240],
  ["M9", 40.880, 82.240],
  ["M9", 40.880, 84.240],
  ["M9", 40.880, 86.240],
  ["M9", 40.880, 88.240],
  ["M9", 40.880, 90.240],
  ["M9", 40.880, 92.240],
  ["M9", 40.880, 94.240],
  ["M9", 40.880, 96.240],
  ["M9", 35.480, 80.240],
  ["M9", 35.480, 82.240],
  ["M9", 35.480, 84.240],
  ["M9", 35.480, 86.240],
  ["M9", 35.480, 88.240],
  ["M9", 35.480, 90.240],
  ["M9", 35.480, 92.240],
  ["M9", 35.480, 94.240],
  ["M9", 35.480, 96.240],
  ["M9", 46.280, 130.240],
  ["M9", 46.280, 132.240],
  ["M9", 46.280, 134.240],
  ["M9", 46.280, 136.240],
  ["M9", 46.280, 138.240],
  ["M9", 46.280, 140.240],
  ["M9", 46.280, 142.240],
  ["M9", 46.280, 144.240],
  ["M9", 46.280, 146.240],
  ["M9", 40.880, 130.240],
  ["M9", 40.880, 132.240],
  ["M9", 40.880, 134.240],
  ["M9", 40.880, 136.240],
  ["M9", 40.880, 138.240],
  ["M9", 40.880, 140.240],
  ["M9", 40.880, 142.240],
  ["M9", 40.880, 144.240],
  ["M9", 40.880, 146.240],
  ["M9", 35.480, 130.240],
  ["M9", 35.480, 132.240],
  ["M9", 35.480, 134.240],
  ["M9", 35.480, 136.240],
  ["M9", 35.480, 138.240],
  ["M9", 35.480, 140.240],
  ["M9", 35.480, 142.240],
  ["M9", 35.480, 144.240],
  ["M9", 35.480, 146.240],
  ["M9", 46.280, 180.240],
  ["M9", 46.280, 182.240],
  ["M9", 46.280, 184.240],
  ["M9", 46.280, 186.240],
  ["M9", 46.280, 188.240],
  ["M9", 46.280, 190.240],
  ["M9", 46.280, 192.240],
  ["M9", 46.280, 194.240],
  ["M9", 46.280, 196.240],
  ["M9", 40.880, 180.240],
  ["M9", 40.880, 182.240],
  ["M9", 40.880, 184.240],
  ["M9", 40.880, 186.240],
  ["M9", 40.880, 188.240],
  ["M9", 40.880, 190.240],
  ["M9", 40.880, 192.240],
  ["M9", 40.880, 194.240],
  ["M9", 40.880, 196.240],
  ["M9", 35.480, 180.240],
  ["M9", 35.480, 182.240],
  ["M9", 35.480, 184.240],
  ["M9", 35.480, 186.240],
  ["M9", 35.480, 188.240],
  ["M9", 35.480, 190.240],
  ["M9", 35.480, 192.240],
  ["M9", 35.480, 194.240],
  ["M9", 35.480, 196.240],
  ["M9", 46.280, 230.240],
  ["M9", 46.280, 232.240],
  ["M9", 46.280, 234.240],
  ["M9", 46.280, 236.240],
  ["M9", 46.280, 238.240],
  ["M9", 46.280, 240.240],
  ["M9", 46.280, 242.240],
  ["M9", 46.280, 244.240],
  ["M9", 46.280, 246.240],
  ["M9", 40.880, 230.240],
  ["M9", 40.880, 232.240],
  ["M9", 40.880, 234.240],
  ["M9", 40.880, 236.240],
  ["M9", 40.880, 238.240],
  ["M9", 40.880, 240.240],
  ["M9", 40.880, 242.240],
  ["M9", 40.880, 244.240],
  ["M9", 40.880, 246.240],
  ["M9", 35.480, 230.240],
  ["M9", 35.480, 232.240],
  ["M9", 35.480, 234.240],
  ["M9", 35.480, 236.240],
  ["M9", 35.480, 238.240],
  ["M9", 35.480, 240.240],
  ["M9", 35.480, 242.240],
  ["M9", 35.480, 244.240],
  ["M9", 35.480, 246.240],
  ["M9", 100.280, 30.240],
  ["M9", 100.280, 32.240],
  ["M9", 100.280, 34.240],
  ["M9", 100.280, 36.240],
  ["M9", 100.280, 38.240],
  ["M9", 100.280, 40.240],
  ["M9", 100.280, 42.240],
  ["M9", 100.280, 44.240],
  ["M9", 100.280, 46.240],
  ["M9", 94.880, 30.240],
  ["M9", 94.880, 32.240],
  ["M9", 94.880, 34.240],
  ["M9", 94.880, 36.240],
  ["M9", 94.880, 38.240],
  ["M9", 94.880, 40.240],
  ["M9", 94.880, 42.240],
  ["M9", 94.880, 44.240],
  ["M9", 94.880, 46.240],
  ["M9", 89.480, 30.240],
  ["M9", 89.480, 32.240],
  ["M9", 89.480, 34.240],
  ["M9", 89.480, 36.240],
  ["M9", 89.480, 38.240],
  ["M9", 89.480, 40.240],
  ["M9", 89.480, 42.240],
  ["M9", 89.480, 44.240],
  ["M9", 89.480, 46.240],
  ["M9", 100.280, 80.240],
  ["M9", 100.280, 82.240],
  ["M9", 100.280, 84.240],
  ["M9", 100.280, 86.240],
  ["M9", 100.280, 88.240],
  ["M9", 100.280, 90.240],
  ["M9", 100.280, 92.240],
  ["M9", 100.280, 94.240],
  ["M9", 100.280, 96.240],
  ["M9", 94.880, 80.240],
  ["M9", 94.880, 82.240],
  ["M9", 94.880, 84.240],
  ["M9", 94.880, 86.240],
  ["M9", 94.880, 88.240],
  ["M9", 94.880, 90.240],
  ["M9", 94.880, 92.240],
  ["M9", 94.880, 94.240],
  ["M9", 94.880, 96.240],
  ["M9", 89.480, 80.240],
  ["M9", 89.480, 82.240],
  ["M9", 89.480, 84.240],
  ["M9", 89.480, 86.240],
  ["M9", 89.480, 88.240],
  ["M9", 89.480, 90.240],
  ["M9", 89.480, 92.240],
  ["M9", 89.480, 94.240],
  ["M9", 89.480, 96.240],
  ["M9", 100.280, 130.240],
  ["M9", 100.280, 132.240],
  ["M9", 100.280, 134.240],
  ["M9", 100.280, 136.240],
  ["M9", 100.280, 138.240],
  ["M9", 100.280, 140.240],
  ["M9", 100.280, 142.240],
  ["M9", 100.280, 144.240],
  ["M9", 100.280, 146.240],
  ["M9", 94.880, 130.240],
  ["M9", 94.880, 132.240],
  ["M9", 94.880, 134.240],
  ["M9", 94.880, 136.240],
  ["M9", 94.880, 138.240],
  ["M9", 94.880, 140.240],
  ["M9", 94.880, 142.240],
  ["M9", 94.880, 144.240],
  ["M9", 94.880, 146.240],
  ["M9", 89.480, 130.240],
  ["M9", 89.480, 132.240],
  ["M9", 89.480, 134.240],
  ["M9", 89.480, 136.240],
  ["M9", 89.480, 138.240],
  ["M9", 89.480, 140.240],
  ["M9", 89.480, 142.240],
  ["M9", 89.480, 144.240],
  ["M9", 89.480, 146.240],
  ["M9", 100.280, 180.240],
  ["M9", 100.280, 182.240],
  ["M9", 100.280, 184.240],
  ["M9", 100.280, 186.240],
  ["M9", 100.280, 188.240],
  ["M9", 100.280, 190.240],
  ["M9", 100.280, 192.240],
  ["M9", 100.280, 194.240],
  ["M9", 100.280, 196.240],
  ["M9", 94.880, 180.240],
  ["M9", 94.880, 182.240],
  ["M9", 94.880, 184.240],
  ["M9", 94.880, 186.240],
  ["M9", 94.880, 188.240],
  ["M9", 94.880, 190.240],
  ["M9", 94.880, 192.240],
  ["M9", 94.880, 194.240],
  ["M9", 94.880, 196.240],
  ["M9", 89.480, 180.240],
  ["M9", 89.480, 182.240],
  ["M9", 89.480, 184.240],
  ["M9", 89.480, 186.240],
  ["M9", 89.480, 188.240],
  ["M9", 89.480, 190.240],
  ["M9", 89.480, 192.240],
  ["M9", 89.480, 194.240],
  ["M9", 89.480, 196.240],
  ["M9", 100.280, 230.240],
  ["M9", 100.280, 232.240],
  ["M9", 100.280, 234.240],
  ["M9", 100.280, 236.240],
  ["M9", 100.280, 238.240],
  ["M9", 100.280, 240.240],
  ["M9", 100.280, 242.240],
  ["M9", 100.280, 244.240],
  ["M9", 100.280, 246.240],
  ["M9", 94.880, 230.240],
  ["M9", 94.880, 232.240],
  ["M9", 94.880, 234.240],
  ["M9", 94.880, 236.240],
  ["M9", 94.880, 238.240],
  ["M9", 94.880, 240.240],
  ["M9", 94.880, 242.240],
  ["M9", 94.880, 244.240],
  ["M9", 94.880, 246.240],
  ["M9", 89.480, 230.240],
  ["M9", 89.480, 232.240],
  ["M9", 89.480, 234.240],
  ["M9", 89.480, 236.240],
  ["M9", 89.480, 238.240],
  ["M9", 89.480, 240.240],
  ["M9", 89.480, 242.240],
  ["M9", 89.480, 244.240],
  ["M9", 89.480, 246.240],
  ["M9", 148.880, 30.240],
  ["M9", 148.880, 32.240],
  ["M9", 148.880, 34.240],
  ["M9", 148.880, 36.240],
  ["M9", 148.880, 38.240],
  ["M9", 148.880, 40.240],
  ["M9", 148.880, 42.240],
  ["M9", 148.880, 44.240],
  ["M9", 148.880, 46.240],
  ["M9", 143.480, 30.240],
  ["M9", 143.480, 32.240],
  ["M9", 143.480, 34.240],
  ["M9", 143.480, 36.240],
  ["M9", 143.480, 38.240],
  ["M9", 143.480, 40.240],
  ["M9", 143.480, 42.240],
  ["M9", 143.480, 44.240],
  ["M9", 143.480, 46.240],
  ["M9", 138.080, 30.240],
  ["M9", 138.080, 32.240],
  ["M9", 138.080, 34.240],
  ["M9", 138.080, 36.240],
  ["M9", 138.080, 38.240],
  ["M9", 138.080, 40.240],
  ["M9", 138.080, 42.240],
  ["M9", 138.080, 44.240],
  ["M9", 138.080, 46.240],
  ["M9", 148.880, 80.240],
  ["M9", 148.880, 82.240],
  ["M9", 148.880, 84.240],
  ["M9", 148.880, 86.240],
  ["M9", 148.880, 88.240],
  ["M9", 148.880, 90.240],
  ["M9", 148.880, 92.240],
  ["M9", 148.880, 94.240],
  ["M9", 148.880, 96.240],
  ["M9", 143.480, 80.240],
  ["M9", 143.480, 82.240],
  ["M9", 143.480, 84.240],
  ["M9", 143.480, 86.240],
  ["M9", 143.480, 88.240],
  ["M9", 143.480, 90.240],
  ["M9", 143.480, 92.240],
  ["M9", 143.480, 94.240],
  ["M9", 143.480, 96.240],
  ["M9", 138.080, 80.240],
  ["M9", 138.080, 82.240],
  ["M9", 138.080, 84.240],
  ["M9", 138.080, 86.240],
  ["M9", 138.080, 88.240],
  ["M9", 138.080, 90.240],
  ["M9", 138.080, 92.240],
  ["M9", 138.080, 94.240],
  ["M9", 138.080, 96.240],
  ["M9", 148.880, 130.240],
  ["M9", 148.880, 132.240],
  ["M9", 148.880, 134.240],
  ["M9", 148.880, 136.240],
  ["M9", 148.880, 138.240],
  ["M9", 148.880, 140.240],
  ["M9", 148.880, 142.240],
  ["M9", 148.880, 144.240],
  ["M9", 148.880, 146.240],
  ["M9", 143.480, 130.240],
  ["M9", 143.480, 132.240],
  ["M9", 143.480, 134.240],
  ["M9", 143.480, 136.240],
  ["M9", 143.480, 138.240],
  ["M9", 143.480, 140.240],
  ["M9", 143.480, 142.240],
  ["M9", 143.480, 144.240],
  ["M9", 143.480, 146.240],
  ["M9", 138.080, 130.240],
  ["M9", 138.080, 132.240],
  ["M9", 138.080, 134.240],
  ["M9", 138.080, 136.240],
  ["M9", 138.080, 138.240],
  ["M9", 138.080, 140.240],
  ["M9", 138.080, 142.240],
  ["M9", 138.080, 144.240],
  ["M9", 138.080, 146.240],
  ["M9", 148.880, 180.240],
  ["M9", 148.880, 182.240],
  ["M9", 148.880, 184.240],
  ["M9", 148.880, 186.240],
  ["M9", 148.880, 188.240],
  ["M9", 148.880, 190.240],
  ["M9", 148.880, 192.240],
  ["M9", 148.880, 194.240],
  ["M9", 148.880, 196.240],
  ["M9", 143.480, 180.240],
  ["M9", 143.480, 182.240],
  ["M9", 143.480, 184.240],
  ["M9", 143.480, 186.240],
  ["M9", 143.480, 188.240],
  ["M9", 143.480, 190.240],
  ["M9", 143.480, 192.240],
  ["M9", 143.480, 194.240],
  ["M9", 143.480, 196.240],
  ["M9", 138.080, 180.240],
  ["M9", 138.080, 182.240],
  ["M9", 138.080, 184.240],
  ["M9", 138.080, 186.240],
  ["M9", 138.080, 188.240],
  ["M9", 138.080, 190.240],
  ["M9", 138.080, 192.240],
  ["M9", 138.080, 194.240],
  ["M9", 138.080, 196.240],
  ["M9", 148.880, 230.240],
  ["M9", 148.880, 232.240],
  ["M9", 148.880, 234.240],
  ["M9", 148.880, 236.240],
  ["M9", 148.880, 238.240],
  ["M9", 148.880, 240.240],
  ["M9", 148.880, 242.240],
  ["M9", 148.880, 244.240],
  ["M9", 148.880, 246.240],
  ["M9", 143.480, 230.240],
  ["M9", 143.480, 232.240],
  ["M9", 143.480, 234.240],
  ["M9", 143.480, 236.240],
  ["M9", 143.480, 238.240],
  ["M9", 143.480, 240.240],
  ["M9", 143.480, 242.240],
  ["M9", 143.480, 244.240],
  ["M9", 143.480, 246.240],
  ["M9", 138.080, 230.240],
  ["M9", 138.080, 232.240],
  ["M9", 138.080, 234.240],
  ["M9", 138.080, 236.240],
  ["M9", 138.080, 238.240],
  ["M9", 138.080, 240.240],
  ["M9", 138.080, 242.240],
  ["M9", 138.080, 244.240],
  ["M9", 138.080, 246.240],
]
