# Written by scripts/power_sources.py from the floorplan DEF (50 um bump pitch, 16 um pads).
[power]
sources.VDD = [
  ["M9", 32.780, 21.845],
  ["M9", 32.780, 23.845],
  ["M9", 32.780, 25.845],
  ["M9", 32.780, 27.845],
  ["M9", 32.780, 29.845],
  ["M9", 32.780, 31.845],
  ["M9", 32.780, 33.845],
  ["M9", 32.780, 35.845],
  ["M9", 32.780, 37.845],
  ["M9", 27.380, 21.845],
  ["M9", 27.380, 23.845],
  ["M9", 27.380, 25.845],
  ["M9", 27.380, 27.845],
  ["M9", 27.380, 29.845],
  ["M9", 27.380, 31.845],
  ["M9", 27.380, 33.845],
  ["M9", 27.380, 35.845],
  ["M9", 27.380, 37.845],
  ["M9", 21.980, 21.845],
  ["M9", 21.980, 23.845],
  ["M9", 21.980, 25.845],
  ["M9", 21.980, 27.845],
  ["M9", 21.980, 29.845],
  ["M9", 21.980, 31.845],
  ["M9", 21.980, 33.845],
  ["M9", 21.980, 35.845],
  ["M9", 21.980, 37.845],
  ["M9", 32.780, 71.845],
  ["M9", 32.780, 73.845],
  ["M9", 32.780, 75.845],
  ["M9", 32.780, 77.845],
  ["M9", 32.780, 79.845],
  ["M9", 32.780, 81.845],
  ["M9", 32.780, 83.845],
  ["M9", 32.780, 85.845],
  ["M9", 32.780, 87.845],
  ["M9", 27.380, 71.845],
  ["M9", 27.380, 73.845],
  ["M9", 27.380, 75.845],
  ["M9", 27.380, 77.845],
  ["M9", 27.380, 79.845],
  ["M9", 27.380, 81.845],
  ["M9", 27.380, 83.845],
  ["M9", 27.380, 85.845],
  ["M9", 27.380, 87.845],
  ["M9", 21.980, 71.845],
  ["M9", 21.980, 73.845],
  ["M9", 21.980, 75.845],
  ["M9", 21.980, 77.845],
  ["M9", 21.980, 79.845],
  ["M9", 21.980, 81.845],
  ["M9", 21.980, 83.845],
  ["M9", 21.980, 85.845],
  ["M9", 21.980, 87.845],
  ["M9", 32.780, 121.845],
  ["M9", 32.780, 123.845],
  ["M9", 32.780, 125.845],
  ["M9", 32.780, 127.845],
  ["M9", 32.780, 129.845],
  ["M9", 32.780, 131.845],
  ["M9", 32.780, 133.845],
  ["M9", 32.780, 135.845],
  ["M9", 32.780, 137.845],
  ["M9", 27.380, 121.845],
  ["M9", 27.380, 123.845],
  ["M9", 27.380, 125.845],
  ["M9", 27.380, 127.845],
  ["M9", 27.380, 129.845],
  ["M9", 27.380, 131.845],
  ["M9", 27.380, 133.845],
  ["M9", 27.380, 135.845],
  ["M9", 27.380, 137.845],
  ["M9", 21.980, 121.845],
  ["M9", 21.980, 123.845],
  ["M9", 21.980, 125.845],
  ["M9", 21.980, 127.845],
  ["M9", 21.980, 129.845],
  ["M9", 21.980, 131.845],
  ["M9", 21.980, 133.845],
  ["M9", 21.980, 135.845],
  ["M9", 21.980, 137.845],
  ["M9", 32.780, 171.845],
  ["M9", 32.780, 173.845],
  ["M9", 32.780, 175.845],
  ["M9", 32.780, 177.845],
  ["M9", 32.780, 179.845],
  ["M9", 32.780, 181.845],
  ["M9", 32.780, 183.845],
  ["M9", 32.780, 185.845],
  ["M9", 32.780, 187.845],
  ["M9", 27.380, 171.845],
  ["M9", 27.380, 173.845],
  ["M9", 27.380, 175.845],
  ["M9", 27.380, 177.845],
  ["M9", 27.380, 179.845],
  ["M9", 27.380, 181.845],
  ["M9", 27.380, 183.845],
  ["M9", 27.380, 185.845],
  ["M9", 27.380, 187.845],
  ["M9", 21.980, 171.845],
  ["M9", 21.980, 173.845],
  ["M9", 21.980, 175.845],
  ["M9", 21.980, 177.845],
  ["M9", 21.980, 179.845],
  ["M9", 21.980, 181.845],
  ["M9", 21.980, 183.845],
  ["M9", 21.980, 185.845],
  ["M9", 21.980, 187.845],
  ["M9", 32.780, 221.845],
  ["M9", 32.780, 223.845],
  ["M9", 32.780, 225.845],
  ["M9", 32.780, 227.845],
  ["M9", 32.780, 229.845],
  ["M9", 32.780, 231.845],
  ["M9", 32.780, 233.845],
  ["M9", 32.780, 235.845],
  ["M9", 32.780, 237.845],
  ["M9", 27.380, 221.845],
  ["M9", 27.380, 223.845],
  ["M9", 27.380, 225.845],
  ["M9", 27.380, 227.845],
  ["M9", 27.380, 229.845],
  ["M9", 27.380, 231.845],
  ["M9", 27.380, 233.845],
  ["M9", 27.380, 235.845],
  ["M9", 27.380, 237.845],
  ["M9", 21.980, 221.845],
  ["M9", 21.980, 223.845],
  ["M9", 21.980, 225.845],
  ["M9", 21.980, 227.845],
  ["M9", 21.980, 229.845],
  ["M9", 21.980, 231.845],
  ["M9", 21.980, 233.845],
  ["M9", 21.980, 235.845],
  ["M9", 21.980, 237.845],
  ["M9", 32.780, 271.845],
  ["M9", 32.780, 273.845],
  ["M9", 32.780, 275.845],
  ["M9", 32.780, 277.845],
  ["M9", 32.780, 279.845],
  ["M9", 32.780, 281.845],
  ["M9", 32.780, 283.845],
  ["M9", 32.780, 285.845],
  ["M9", 32.780, 287.845],
  ["M9", 27.380, 271.845],
  ["M9", 27.380, 273.845],
  ["M9", 27.380, 275.845],
  ["M9", 27.380, 277.845],
  ["M9", 27.380, 279.845],
  ["M9", 27.380, 281.845],
  ["M9", 27.380, 283.845],
  ["M9", 27.380, 285.845],
  ["M9", 27.380, 287.845],
  ["M9", 21.980, 271.845],
  ["M9", 21.980, 273.845],
  ["M9", 21.980, 275.845],
  ["M9", 21.980, 277.845],
  ["M9", 21.980, 279.845],
  ["M9", 21.980, 281.845],
  ["M9", 21.980, 283.845],
  ["M9", 21.980, 285.845],
  ["M9", 21.980, 287.845],
  ["M9", 81.380, 21.845],
  ["M9", 81.380, 23.845],
  ["M9", 81.380, 25.845],
  ["M9", 81.380, 27.845],
  ["M9", 81.380, 29.845],
  ["M9", 81.380, 31.845],
  ["M9", 81.380, 33.845],
  ["M9", 81.380, 35.845],
  ["M9", 81.380, 37.845],
  ["M9", 75.980, 21.845],
  ["M9", 75.980, 23.845],
  ["M9", 75.980, 25.845],
  ["M9", 75.980, 27.845],
  ["M9", 75.980, 29.845],
  ["M9", 75.980, 31.845],
  ["M9", 75.980, 33.845],
  ["M9", 75.980, 35.845],
  ["M9", 75.980, 37.845],
  ["M9", 70.580, 21.845],
  ["M9", 70.580, 23.845],
  ["M9", 70.580, 25.845],
  ["M9", 70.580, 27.845],
  ["M9", 70.580, 29.845],
  ["M9", 70.580, 31.845],
  ["M9", 70.580, 33.845],
  ["M9", 70.580, 35.845],
  ["M9", 70.580, 37.845],
  ["M9", 81.380, 71.845],
  ["M9", 81.380, 73.845],
  ["M9", 81.380, 75.845],
  ["M9", 81.380, 77.845],
  ["M9", 81.380, 79.845],
  ["M9", 81.380, 81.845],
  ["M9", 81.380, 83.845],
  ["M9", 81.380, 85.845],
  ["M9", 81.380, 87.845],
  ["M9", 75.980, 71.845],
  ["M9", 75.980, 73.845],
  ["M9", 75.980, 75.845],
  ["M9", 75.980, 77.845],
  ["M9", 75.980, 79.845],
  ["M9", 75.980, 81.845],
  ["M9", 75.980, 83.845],
  ["M9", 75.980, 85.845],
  ["M9", 75.980, 87.845],
  ["M9", 70.580, 71.845],
  ["M9", 70.580, 73.845],
  ["M9", 70.580, 75.845],
  ["M9", 70.580, 77.845],
  ["M9", 70.580, 79.845],
  ["M9", 70.580, 81.845],
  ["M9", 70.580, 83.845],
  ["M9", 70.580, 85.845],
  ["M9", 70.580, 87.845],
  ["M9", 81.380, 121.845],
  ["M9", 81.380, 123.845],
  ["M9", 81.380, 125.845],
  ["M9", 81.380, 127.845],
  ["M9", 81.380, 129.845],
  ["M9", 81.380, 131.845],
  ["M9", 81.380, 133.845],
  ["M9", 81.380, 135.845],
  ["M9", 81.380, 137.845],
  ["M9", 75.980, 121.845],
  ["M9", 75.980, 123.845],
  ["M9", 75.980, 125.845],
  ["M9", 75.980, 127.845],
  ["M9", 75.980, 129.845],
  ["M9", 75.980, 131.845],
  ["M9", 75.980, 133.845],
  ["M9", 75.980, 135.845],
  ["M9", 75.980, 137.845],
  ["M9", 70.580, 121.845],
  ["M9", 70.580, 123.845],
  ["M9", 70.580, 125.845],
  ["M9", 70.580, 127.845],
  ["M9", 70.580, 129.845],
  ["M9", 70.580, 131.845],
  ["M9", 70.580, 133.845],
  ["M9", 70.580, 135.845],
  ["M9", 70.580, 137.845],
  ["M9", 81.380, 171.845],
  ["M9", 81.380, 173.845],
  ["M9", 81.380, 175.845],
  ["M9", 81.380, 177.845],
  ["M9", 81.380, 179.845],
  ["M9", 81.380, 181.845],
  ["M9", 81.380, 183.845],
  ["M9", 81.380, 185.845],
  ["M9", 81.380, 187.845],
  ["M9", 75.980, 171.845],
  ["M9", 75.980, 173.845],
  ["M9", 75.980, 175.845],
  ["M9", 75.980, 177.845],
  ["M9", 75.980, 179.845],
  ["M9", 75.980, 181.845],
  ["M9", 75.980, 183.845],
  ["M9", 75.980, 185.845],
  ["M9", 75.980, 187.845],
  ["M9", 70.580, 171.845],
  ["M9", 70.580, 173.845],
  ["M9", 70.580, 175.845],
  ["M9", 70.580, 177.845],
  ["M9", 70.580, 179.845],
  ["M9", 70.580, 181.845],
  ["M9", 70.580, 183.845],
  ["M9", 70.580, 185.845],
  ["M9", 70.580, 187.845],
  ["M9", 81.380, 221.845],
  ["M9", 81.380, 223.845],
  ["M9", 81.380, 225.845],
  ["M9", 81.380, 227.845],
  ["M9", 81.380, 229.845],
  ["M9", 81.380, 231.845],
  ["M9", 81.380, 233.845],
  ["M9", 81.380, 235.845],
  ["M9", 81.380, 237.845],
  ["M9", 75.980, 221.845],
  ["M9", 75.980, 223.845],
  ["M9", 75.980, 225.845],
  ["M9", 75.980, 227.845],
  ["M9", 75.980, 229.845],
  ["M9", 75.980, 231.845],
  ["M9", 75.980, 233.845],
  ["M9", 75.980, 235.845],
  ["M9", 75.980, 237.845],
  ["M9", 70.580, 221.845],
  ["M9", 70.580, 223.845],
  ["M9", 70.580, 225.845],
  ["M9", 70.580, 227.845],
  ["M9", 70.580, 229.845],
  ["M9", 70.580, 231.845],
  ["M9", 70.580, 233.845],
  ["M9", 70.580, 235.845],
  ["M9", 70.580, 237.845],
  ["M9", 81.380, 271.845],
  ["M9", 81.380, 273.845],
  ["M9", 81.380, 275.845],
  ["M9", 81.380, 277.845],
  ["M9", 81.380, 279.845],
  ["M9", 81.380, 281.845],
  ["M9", 81.380, 283.845],
  ["M9", 81.380, 285.845],
  ["M9", 81.380, 287.845],
  ["M9", 75.980, 271.845],
  ["M9", 75.980, 273.845],
  ["M9", 75.980, 275.845],
  ["M9", 75.980, 277.845],
  ["M9", 75.980, 279.845],
  ["M9", 75.980, 281.845],
  ["M9", 75.980, 283.845],
  ["M9", 75.980, 285.845],
  ["M9", 75.980, 287.845],
  ["M9", 70.580, 271.845],
  ["M9", 70.580, 273.845],
  ["M9", 70.580, 275.845],
  ["M9", 70.580, 277.845],
  ["M9", 70.580, 279.845],
  ["M9", 70.580, 281.845],
  ["M9", 70.580, 283.845],
  ["M9", 70.580, 285.845],
  ["M9", 70.580, 287.845],
  ["M9", 135.380, 21.845],
  ["M9", 135.380, 23.845],
  ["M9", 135.380, 25.845],
  ["M9", 135.380, 27.845],
  ["M9", 135.380, 29.845],
  ["M9", 135.380, 31.845],
  ["M9", 135.380, 33.845],
  ["M9", 135.380, 35.845],
  ["M9", 135.380, 37.845],
  ["M9", 129.980, 21.845],
  ["M9", 129.980, 23.845],
  ["M9", 129.980, 25.845],
  ["M9", 129.980, 27.845],
  ["M9", 129.980, 29.845],
  ["M9", 129.980, 31.845],
  ["M9", 129.980, 33.845],
  ["M9", 129.980, 35.845],
  ["M9", 129.980, 37.845],
  ["M9", 124.580, 21.845],
  ["M9", 124.580, 23.845],
  ["M9", 124.580, 25.845],
  ["M9", 124.580, 27.845],
  ["M9", 124.580, 29.845],
  ["M9", 124.580, 31.845],
  ["M9", 124.580, 33.845],
  ["M9", 124.580, 35.845],
  ["M9", 124.580, 37.845],
  ["M9", 135.380, 71.845],
  ["M9", 135.380, 73.845],
  ["M9", 135.380, 75.845],
  ["M9", 135.380, 77.845],
  ["M9", 135.380, 79.845],
  ["M9", 135.380, 81.845],
  ["M9", 135.380, 83.845],
  ["M9", 135.380, 85.845],
  ["M9", 135.380, 87.845],
  ["M9", 129.980, 71.845],
  ["M9", 129.980, 73.845],
  ["M9", 129.980, 75.845],
  ["M9", 129.980, 77.845],
  ["M9", 129.980, 79.845],
  ["M9", 129.980, 81.845],
  ["M9", 129.980, 83.845],
  ["M9", 129.980, 85.845],
  ["M9", 129.980, 87.845],
  ["M9", 124.580, 71.845],
  ["M9", 124.580, 73.845],
  ["M9", 124.580, 75.845],
  ["M9", 124.580, 77.845],
  ["M9", 124.580, 79.845],
  ["M9", 124.580, 81.845],
  ["M9", 124.580, 83.845],
  ["M9", 124.580, 85.845],
  ["M9", 124.580, 87.845],
  ["M9", 135.380, 121.845],
  ["M9", 135.380, 123.845],
  ["M9", 135.380, 125.845],
  ["M9", 135.380, 127.845],
  ["M9", 135.380, 129.845],
  ["M9", 135.380, 131.845],
  ["M9", 135.380, 133.845],
  ["M9", 135.380, 135.845],
  ["M9", 135.380, 137.845],
  ["M9", 129.980, 121.845],
  ["M9", 129.980, 123.845],
  ["M9", 129.980, 125.845],
  ["M9", 129.980, 127.845],
  ["M9", 129.980, 129.845],
  ["M9", 129.980, 131.845],
  ["M9", 129.980, 133.845],
  ["M9", 129.980, 135.845],
  ["M9", 129.980, 137.845],
  ["M9", 124.580, 121.845],
  ["M9", 124.580, 123.845],
  ["M9", 124.580, 125.845],
  ["M9", 124.580, 127.845],
  ["M9", 124.580, 129.845],
  ["M9", 124.580, 131.845],
  ["M9", 124.580, 133.845],
  ["M9", 124.580, 135.845],
  ["M9", 124.580, 137.845],
  ["M9", 135.380, 171.845],
  ["M9", 135.380, 173.845],
  ["M9", 135.380, 175.845],
  ["M9", 135.380, 177.845],
  ["M9", 135.380, 179.845],
  ["M9", 135.380, 181.845],
  ["M9", 135.380, 183.845],
  ["M9", 135.380, 185.845],
  ["M9", 135.380, 187.845],
  ["M9", 129.980, 171.845],
  ["M9", 129.980, 173.845],
  ["M9", 129.980, 175.845],
  ["M9", 129.980, 177.845],
  ["M9", 129.980, 179.845],
  ["M9", 129.980, 181.845],
  ["M9", 129.980, 183.845],
  ["M9", 129.980, 185.845],
  ["M9", 129.980, 187.845],
  ["M9", 124.580, 171.845],
  ["M9", 124.580, 173.845],
  ["M9", 124.580, 175.845],
  ["M9", 124.580, 177.845],
  ["M9", 124.580, 179.845],
  ["M9", 124.580, 181.845],
  ["M9", 124.580, 183.845],
  ["M9", 124.580, 185.845],
  ["M9", 124.580, 187.845],
  ["M9", 135.380, 221.845],
  ["M9", 135.380, 223.845],
  ["M9", 135.380, 225.845],
  ["M9", 135.380, 227.845],
  ["M9", 135.380, 229.845],
  ["M9", 135.380, 231.845],
  ["M9", 135.380, 233.845],
  ["M9", 135.380, 235.845],
  ["M9", 135.380, 237.845],
  ["M9", 129.980, 221.845],
  ["M9", 129.980, 223.845],
  ["M9", 129.980, 225.845],
  ["M9", 129.980, 227.845],
  ["M9", 129.980, 229.845],
  ["M9", 129.980, 231.845],
  ["M9", 129.980, 233.845],
  ["M9", 129.980, 235.845],
  ["M9", 129.980, 237.845],
  ["M9", 124.580, 221.845],
  ["M9", 124.580, 223.845],
  ["M9", 124.580, 225.845],
  ["M9", 124.580, 227.845],
  ["M9", 124.580, 229.845],
  ["M9", 124.580, 231.845],
  ["M9", 124.580, 233.845],
  ["M9", 124.580, 235.845],
  ["M9", 124.580, 237.845],
  ["M9", 135.380, 271.845],
  ["M9", 135.380, 273.845],
  ["M9", 135.380, 275.845],
  ["M9", 135.380, 277.845],
  ["M9", 135.380, 279.845],
  ["M9", 135.380, 281.845],
  ["M9", 135.380, 283.845],
  ["M9", 135.380, 285.845],
  ["M9", 135.380, 287.845],
  ["M9", 129.980, 271.845],
  ["M9", 129.980, 273.845],
  ["M9", 129.980, 275.845],
  ["M9", 129.980, 277.845],
  ["M9", 129.980, 279.845],
  ["M9", 129.980, 281.845],
  ["M9", 129.980, 283.845],
  ["M9", 129.980, 285.845],
  ["M9", 129.980, 287.845],
  ["M9", 124.580, 271.845],
  ["M9", 124.580, 273.845],
  ["M9", 124.580, 275.845],
  ["M9", 124.580, 277.845],
  ["M9", 124.580, 279.845],
  ["M9", 124.580, 281.845],
  ["M9", 124.580, 283.845],
  ["M9", 124.580, 285.845],
  ["M9", 124.580, 287.845],
  ["M9", 183.980, 21.845],
  ["M9", 183.980, 23.845],
  ["M9", 183.980, 25.845],
  ["M9", 183.980, 27.845],
  ["M9", 183.980, 29.845],
  ["M9", 183.980, 31.845],
  ["M9", 183.980, 33.845],
  ["M9", 183.980, 35.845],
  ["M9", 183.980, 37.845],
  ["M9", 178.580, 21.845],
  ["M9", 178.580, 23.845],
  ["M9", 178.580, 25.845],
  ["M9", 178.580, 27.845],
  ["M9", 178.580, 29.845],
  ["M9", 178.580, 31.845],
  ["M9", 178.580, 33.845],
  ["M9", 178.580, 35.845],
  ["M9", 178.580, 37.845],
  ["M9", 173.180, 21.845],
  ["M9", 173.180, 23.845],
  ["M9", 173.180, 25.845],
  ["M9", 173.180, 27.845],
  ["M9", 173.180, 29.845],
  ["M9", 173.180, 31.845],
  ["M9", 173.180, 33.845],
  ["M9", 173.180, 35.845],
  ["M9", 173.180, 37.845],
  ["M9", 183.980, 71.845],
  ["M9", 183.980, 73.845],
  ["M9", 183.980, 75.845],
  ["M9", 183.980, 77.845],
  ["M9", 183.980, 79.845],
  ["M9", 183.980, 81.845],
  ["M9", 183.980, 83.845],
  ["M9", 183.980, 85.845],
  ["M9", 183.980, 87.845],
  ["M9", 178.580, 71.845],
  ["M9", 178.580, 73.845],
  ["M9", 178.580, 75.845],
  ["M9", 178.580, 77.845],
  ["M9", 178.580, 79.845],
  ["M9", 178.580, 81.845],
  ["M9", 178.580, 83.845],
  ["M9", 178.580, 85.845],
  ["M9", 178.580, 87.845],
  ["M9", 173.180, 71.845],
  ["M9", 173.180, 73.845],
  ["M9", 173.180, 75.845],
  ["M9", 173.180, 77.845],
  ["M9", 173.180, 79.845],
  ["M9", 173.180, 81.845],
  ["M9", 173.180, 83.845],
  ["M9", 173.180, 85.845],
  ["M9", 173.180, 87.845],
  ["M9", 183.980, 121.845],
  ["M9", 183.980, 123.845],
  ["M9", 183.980, 125.845],
  ["M9", 183.980, 127.845],
  ["M9", 183.980, 129.845],
  ["M9", 183.980, 131.845],
  ["M9", 183.980, 133.845],
  ["M9", 183.980, 135.845],
  ["M9", 183.980, 137.845],
  ["M9", 178.580, 121.845],
  ["M9", 178.580, 123.845],
  ["M9", 178.580, 125.845],
  ["M9", 178.580, 127.845],
  ["M9", 178.580, 129.845],
  ["M9", 178.580, 131.845],
  ["M9", 178.580, 133.845],
  ["M9", 178.580, 135.845],
  ["M9", 178.580, 137.845],
  ["M9", 173.180, 121.845],
  ["M9", 173.180, 123.845],
  ["M9", 173.180, 125.845],
  ["M9", 173.180, 127.845],
  ["M9", 173.180, 129.845],
  ["M9", 173.180, 131.845],
  ["M9", 173.180, 133.845],
  ["M9", 173.180, 135.845],
  ["M9", 173.180, 137.845],
  ["M9", 183.980, 171.845],
  ["M9", 183.980, 173.845],
  ["M9", 183.980, 175.845],
  ["M9", 183.980, 177.845],
  ["M9", 183.980, 179.845],
  ["M9", 183.980, 181.845],
  ["M9", 183.980, 183.845],
  ["M9", 183.980, 185.845],
  ["M9", 183.980, 187.845],
  ["M9", 178.580, 171.845],
  ["M9", 178.580, 173.845],
  ["M9", 178.580, 175.845],
  ["M9", 178.580, 177.845],
  ["M9", 178.580, 179.845],
  ["M9", 178.580, 181.845],
  ["M9", 178.580, 183.845],
  ["M9", 178.580, 185.845],
  ["M9", 178.580, 187.845],
  ["M9", 173.180, 171.845],
  ["M9", 173.180, 173.845],
  ["M9", 173.180, 175.845],
  ["M9", 173.180, 177.845],
  ["M9", 173.180, 179.845],
  ["M9", 173.180, 181.845],
  ["M9", 173.180, 183.845],
  ["M9", 173.180, 185.845],
  ["M9", 173.180, 187.845],
  ["M9", 183.980, 221.845],
  ["M9", 183.980, 223.845],
  ["M9", 183.980, 225.845],
  ["M9", 183.980, 227.845],
  ["M9", 183.980, 229.845],
  ["M9", 183.980, 231.845],
  ["M9", 183.980, 233.845],
  ["M9", 183.980, 235.845],
  ["M9", 183.980, 237.845],
  ["M9", 178.580, 221.845],
  ["M9", 178.580, 223.845],
  ["M9", 178.580, 225.845],
  ["M9", 178.580, 227.845],
  ["M9", 178.580, 229.845],
  ["M9", 178.580, 231.845],
  ["M9", 178.580, 233.845],
  ["M9", 178.580, 235.845],
  ["M9", 178.580, 237.845],
  ["M9", 173.180, 221.845],
  ["M9", 173.180, 223.845],
  ["M9", 173.180, 225.845],
  ["M9", 173.180, 227.845],
  ["M9", 173.180, 229.845],
  ["M9", 173.180, 231.845],
  ["M9", 173.180, 233.845],
  ["M9", 173.180, 235.845],
  ["M9", 173.180, 237.845],
  ["M9", 183.980, 271.845],
  ["M9", 183.980, 273.845],
  ["M9", 183.980, 275.845],
  ["M9", 183.980, 277.845],
  ["M9", 183.980, 279.845],
  ["M9", 183.980, 281.845],
  ["M9", 183.980, 283.845],
  ["M9", 183.980, 285.845],
  ["M9", 183.980, 287.845],
  ["M9", 178.580, 271.845],
  ["M9", 178.580, 273.845],
  ["M9", 178.580, 275.845],
  ["M9", 178.580, 277.845],
  ["M9", 178.580, 279.845],
  ["M9", 178.580, 281.845],
  ["M9", 178.580, 283.845],
  ["M9", 178.580, 285.845],
  ["M9", 178.580, 287.845],
  ["M9", 173.180, 271.845],
  ["M9", 173.180, 273.845],
  ["M9", 173.180, 275.845],
  ["M9", 173.180, 277.845],
  ["M9", 173.180, 279.845],
  ["M9", 173.180, 281.845],
  ["M9", 173.180, 283.845],
  ["M9", 173.180, 285.845],
  ["M9", 173.180, 287.845],
]
sources.VSS = [
  ["M9", 8.480, 1.071],
  ["M9", 8.480, 3.426],
  ["M9", 8.480, 5.781],
  ["M9", 8.480, 8.135],
  ["M9", 8.480, 10.490],
  ["M9", 8.480, 12.845],
  ["M9", 3.080, 1.071],
  ["M9", 3.080, 3.426],
  ["M9", 3.080, 5.781],
  ["M9", 3.080, 8.135],
  ["M9", 3.080, 10.490],
  ["M9", 3.080, 12.845],
  ["M9", 8.480, 46.845],
  ["M9", 8.480, 48.845],
  ["M9", 8.480, 50.845],
  ["M9", 8.480, 52.845],
  ["M9", 8.480, 54.845],
  ["M9", 8.480, 56.845],
  ["M9", 8.480, 58.845],
  ["M9", 8.480, 60.845],
  ["M9", 8.480, 62.845],
  ["M9", 3.080, 46.845],
  ["M9", 3.080, 48.845],
  ["M9", 3.080, 50.845],
  ["M9", 3.080, 52.845],
  ["M9", 3.080, 54.845],
  ["M9", 3.080, 56.845],
  ["M9", 3.080, 58.845],
  ["M9", 3.080, 60.845],
  ["M9", 3.080, 62.845],
  ["M9", 8.480, 96.845],
  ["M9", 8.480, 98.845],
  ["M9", 8.480, 100.845],
  ["M9", 8.480, 102.845],
  ["M9", 8.480, 104.845],
  ["M9", 8.480, 106.845],
  ["M9", 8.480, 108.845],
  ["M9", 8.480, 110.845],
  ["M9", 8.480, 112.845],
  ["M9", 3.080, 96.845],
  ["M9", 3.080, 98.845],
  ["M9", 3.080, 100.845],
  ["M9", 3.080, 102.845],
  ["M9", 3.080, 104.845],
  ["M9", 3.080, 106.845],
  ["M9", 3.080, 108.845],
  ["M9", 3.080, 110.845],
  ["M9", 3.080, 112.845],
  ["M9", 8.480, 146.845],
  ["M9", 8.480, 148.845],
  ["M9", 8.480, 150.845],
  ["M9", 8.480, 152.845],
  ["M9", 8.480, 154.845],
  ["M9", 8.480, 156.845],
  ["M9", 8.480, 158.845],
  ["M9", 8.480, 160.845],
  ["M9", 8.480, 162.845],
  ["M9", 3.080, 146.845],
  ["M9", 3.080, 148.845],
  ["M9", 3.080, 150.845],
  ["M9", 3.080, 152.845],
  ["M9", 3.080, 154.845],
  ["M9", 3.080, 156.845],
  ["M9", 3.080, 158.845],
  ["M9", 3.080, 160.845],
  ["M9", 3.080, 162.845],
  ["M9", 8.480, 196.845],
  ["M9", 8.480, 198.845],
  ["M9", 8.480, 200.845],
  ["M9", 8.480, 202.845],
  ["M9", 8.480, 204.845],
  ["M9", 8.480, 206.845],
  ["M9", 8.480, 208.845],
  ["M9", 8.480, 210.845],
  ["M9", 8.480, 212.845],
  ["M9", 3.080, 196.845],
  ["M9", 3.080, 198.845],
  ["M9", 3.080, 200.845],
  ["M9", 3.080, 202.845],
  ["M9", 3.080, 204.845],
  ["M9", 3.080, 206.845],
  ["M9", 3.080, 208.845],
  ["M9", 3.080, 210.845],
  ["M9", 3.080, 212.845],
  ["M9", 8.480, 246.845],
  ["M9", 8.480, 248.845],
  ["M9", 8.480, 250.845],
  ["M9", 8.480, 252.845],
  ["M9", 8.480, 254.845],
  ["M9", 8.480, 256.845],
  ["M9", 8.480, 258.845],
  ["M9", 8.480, 260.845],
  ["M9", 8.480, 262.845],
  ["M9", 3.080, 246.845],
  ["M9", 3.080, 248.845],
  ["M9", 3.080, 250.845],
  ["M9", 3.080, 252.845],
  ["M9", 3.080, 254.845],
  ["M9", 3.080, 256.845],
  ["M9", 3.080, 258.845],
  ["M9", 3.080, 260.845],
  ["M9", 3.080, 262.845],
  ["M9", 8.480, 296.845],
  ["M9", 8.480, 299.200],
  ["M9", 8.480, 301.555],
  ["M9", 8.480, 303.909],
  ["M9", 8.480, 306.264],
  ["M9", 8.480, 308.619],
  ["M9", 3.080, 296.845],
  ["M9", 3.080, 299.200],
  ["M9", 3.080, 301.555],
  ["M9", 3.080, 303.909],
  ["M9", 3.080, 306.264],
  ["M9", 3.080, 308.619],
  ["M9", 57.080, 1.071],
  ["M9", 57.080, 3.426],
  ["M9", 57.080, 5.781],
  ["M9", 57.080, 8.135],
  ["M9", 57.080, 10.490],
  ["M9", 57.080, 12.845],
  ["M9", 51.680, 1.071],
  ["M9", 51.680, 3.426],
  ["M9", 51.680, 5.781],
  ["M9", 51.680, 8.135],
  ["M9", 51.680, 10.490],
  ["M9", 51.680, 12.845],
  ["M9", 46.280, 1.071],
  ["M9", 46.280, 3.426],
  ["M9", 46.280, 5.781],
  ["M9", 46.280, 8.135],
  ["M9", 46.280, 10.490],
  ["M9", 46.280, 12.845],
  ["M9", 57.080, 46.845],
  ["M9", 57.080, 48.845],
  ["M9", 57.080, 50.845],
  ["M9", 57.080, 52.845],
  ["M9", 57.080, 54.845],
  ["M9", 57.080, 56.845],
  ["M9", 57.080, 58.845],
  ["M9", 57.080, 60.845],
  ["M9", 57.080, 62.845],
  ["M9", 51.680, 46.845],
  ["M9", 51.680, 48.845],
  ["M9", 51.680, 50.845],
  ["M9", 51.680, 52.845],
  ["M9", 51.680, 54.845],
  ["M9", 51.680, 56.845],
  ["M9", 51.680, 58.845],
  ["M9", 51.680, 60.845],
  ["M9", 51.680, 62.845],
  ["M9", 46.280, 46.845],
  ["M9", 46.280, 48.845],
  ["M9", 46.280, 50.845],
  ["M9", 46.280, 52.845],
  ["M9", 46.280, 54.845],
  ["M9", 46.280, 56.845],
  ["M9", 46.280, 58.845],
  ["M9", 46.280, 60.845],
  ["M9", 46.280, 62.845],
  ["M9", 57.080, 96.845],
  ["M9", 57.080, 98.845],
  ["M9", 57.080, 100.845],
  ["M9", 57.080, 102.845],
  ["M9", 57.080, 104.845],
  ["M9", 57.080, 106.845],
  ["M9", 57.080, 108.845],
  ["M9", 57.080, 110.845],
  ["M9", 57.080, 112.845],
  ["M9", 51.680, 96.845],
  ["M9", 51.680, 98.845],
  ["M9", 51.680, 100.845],
  ["M9", 51.680, 102.845],
  ["M9", 51.680, 104.845],
  ["M9", 51.680, 106.845],
  ["M9", 51.680, 108.845],
  ["M9", 51.680, 110.845],
  ["M9", 51.680, 112.845],
  ["M9", 46.280, 96.845],
  ["M9", 46.280, 98.845],
  ["M9", 46.280, 100.845],
  ["M9", 46.280, 102.845],
  ["M9", 46.280, 104.845],
  ["M9", 46.280, 106.845],
  ["M9", 46.280, 108.845],
  ["M9", 46.280, 110.845],
  ["M9", 46.280, 112.845],
  ["M9", 57.080, 146.845],
  ["M9", 57.080, 148.845],
  ["M9", 57.080, 150.845],
  ["M9", 57.080, 152.845],
  ["M9", 57.080, 154.845],
  ["M9", 57.080, 156.845],
  ["M9", 57.080, 158.845],
  ["M9", 57.080, 160.845],
  ["M9", 57.080, 162.845],
  ["M9", 51.680, 146.845],
  ["M9", 51.680, 148.845],
  ["M9", 51.680, 150.845],
  ["M9", 51.680, 152.845],
  ["M9", 51.680, 154.845],
  ["M9", 51.680, 156.845],
  ["M9", 51.680, 158.845],
  ["M9", 51.680, 160.845],
  ["M9", 51.680, 162.845],
  ["M9", 46.280, 146.845],
  ["M9", 46.280, 148.845],
  ["M9", 46.280, 150.845],
  ["M9", 46.280, 152.845],
  ["M9", 46.280, 154.845],
  ["M9", 46.280, 156.845],
  ["M9", 46.280, 158.845],
  ["M9", 46.280, 160.845],
  ["M9", 46.280, 162.845],
  ["M9", 57.080, 196.845],
  ["M9", 57.080, 198.845],
  ["M9", 57.080, 200.845],
  ["M9", 57.080, 202.845],
  ["M9", 57.080, 204.845],
  ["M9", 57.080, 206.845],
  ["M9", 57.080, 208.845],
  ["M9", 57.080, 210.845],
  ["M9", 57.080, 212.845],
  ["M9", 51.680, 196.845],
  ["M9", 51.680, 198.845],
  ["M9", 51.680, 200.845],
  ["M9", 51.680, 202.845],
  ["M9", 51.680, 204.845],
  ["M9", 51.680, 206.845],
  ["M9", 51.680, 208.845],
  ["M9", 51.680, 210.845],
  ["M9", 51.680, 212.845],
  ["M9", 46.280, 196.845],
  ["M9", 46.280, 198.845],
  ["M9", 46.280, 200.845],
  ["M9", 46.280, 202.845],
  ["M9", 46.280, 204.845],
  ["M9", 46.280, 206.845],
  ["M9", 46.280, 208.845],
  ["M9", 46.280, 210.845],
  ["M9", 46.280, 212.845],
  ["M9", 57.080, 246.845],
  ["M9", 57.080, 248.845],
  ["M9", 57.080, 250.845],
  ["M9", 57.080, 252.845],
  ["M9", 57.080, 254.845],
  ["M9", 57.080, 256.845],
  ["M9", 57.080, 258.845],
  ["M9", 57.080, 260.845],
  ["M9", 57.080, 262.845],
  ["M9", 51.680, 246.845],
  ["M9", 51.680, 248.845],
  ["M9", 51.680, 250.845],
  ["M9", 51.680, 252.845],
  ["M9", 51.680, 254.845],
  ["M9", 51.680, 256.845],
  ["M9", 51.680, 258.845],
  ["M9", 51.680, 260.845],
  ["M9", 51.680, 262.845],
  ["M9", 46.280, 246.845],
  ["M9", 46.280, 248.845],
  ["M9", 46.280, 250.845],
  ["M9", 46.280, 252.845],
  ["M9", 46.280, 254.845],
  ["M9", 46.280, 256.845],
  ["M9", 46.280, 258.845],
  ["M9", 46.280, 260.845],
  ["M9", 46.280, 262.845],
  ["M9", 57.080, 296.845],
  ["M9", 57.080, 299.200],
  ["M9", 57.080, 301.555],
  ["M9", 57.080, 303.909],
  ["M9", 57.080, 306.264],
  ["M9", 57.080, 308.619],
  ["M9", 51.680, 296.845],
  ["M9", 51.680, 299.200],
  ["M9", 51.680, 301.555],
  ["M9", 51.680, 303.909],
  ["M9", 51.680, 306.264],
  ["M9", 51.680, 308.619],
  ["M9", 46.280, 296.845],
  ["M9", 46.280, 299.200],
  ["M9", 46.280, 301.555],
  ["M9", 46.280, 303.909],
  ["M9", 46.280, 306.264],
  ["M9", 46.280, 308.619],
  ["M9", 111.080, 1.071],
  ["M9", 111.080, 3.426],
  ["M9", 111.080, 5.781],
  ["M9", 111.080, 8.135],
  ["M9", 111.080, 10.490],
  ["M9", 111.080, 12.845],
  ["M9", 105.680, 1.071],
  ["M9", 105.680, 3.426],
  ["M9", 105.680, 5.781],
  ["M9", 105.680, 8.135],
  ["M9", 105.680, 10.490],
  ["M9", 105.680, 12.845],
  ["M9", 100.280, 1.071],
  ["M9", 100.280, 3.426],
  ["M9", 100.280, 5.781],
  ["M9", 100.280, 8.135],
  ["M9", 100.280, 10.490],
  ["M9", 100.280, 12.845],
  ["M9", 111.080, 46.845],
  ["M9", 111.080, 48.845],
  ["M9", 111.080, 50.845],
  ["M9", 111.080, 52.845],
  ["M9", 111.080, 54.845],
  ["M9", 111.080, 56.845],
  ["M9", 111.080, 58.845],
  ["M9", 111.080, 60.845],
  ["M9", 111.080, 62.845],
  ["M9", 105.680, 46.845],
  ["M9", 105.680, 48.845],
  ["M9", 105.680, 50.845],
  ["M9", 105.680, 52.845],
  ["M9", 105.680, 54.845],
  ["M9", 105.680, 56.845],
  ["M9", 105.680, 58.845],
  ["M9", 105.680, 60.845],
  ["M9", 105.680, 62.845],
  ["M9", 100.280, 46.845],
  ["M9", 100.280, 48.845],
  ["M9", 100.280, 50.845],
  ["M9", 100.280, 52.845],
  ["M9", 100.280, 54.845],
  ["M9", 100.280, 56.845],
  ["M9", 100.280, 58.845],
  ["M9", 100.280, 60.845],
  ["M9", 100.280, 62.845],
  ["M9", 111.080, 96.845],
  ["M9", 111.080, 98.845],
  ["M9", 111.080, 100.845],
  ["M9", 111.080, 102.845],
  ["M9", 111.080, 104.845],
  ["M9", 111.080, 106.845],
  ["M9", 111.080, 108.845],
  ["M9", 111.080, 110.845],
  ["M9", 111.080, 112.845],
  ["M9", 105.680, 96.845],
  ["M9", 105.680, 98.845],
  ["M9", 105.680, 100.845],
  ["M9", 105.680, 102.845],
  ["M9", 105.680, 104.845],
  ["M9", 105.680, 106.845],
  ["M9", 105.680, 108.845],
  ["M9", 105.680, 110.845],
  ["M9", 105.680, 112.845],
  ["M9", 100.280, 96.845],
  ["M9", 100.280, 98.845],
  ["M9", 100.280, 100.845],
  ["M9", 100.280, 102.845],
  ["M9", 100.280, 104.845],
  ["M9", 100.280, 106.845],
  ["M9", 100.280, 108.845],
  ["M9", 100.280, 110.845],
  ["M9", 100.280, 112.845],
  ["M9", 111.080, 146.845],
  ["M9", 111.080, 148.845],
  ["M9", 111.080, 150.845],
  ["M9", 111.080, 152.845],
  ["M9", 111.080, 154.845],
  ["M9", 111.080, 156.845],
  ["M9", 111.080, 158.845],
  ["M9", 111.080, 160.845],
  ["M9", 111.080, 162.845],
  ["M9", 105.680, 146.845],
  ["M9", 105.680, 148.845],
  ["M9", 105.680, 150.845],
  ["M9", 105.680, 152.845],
  ["M9", 105.680, 154.845],
  ["M9", 105.680, 156.845],
  ["M9", 105.680, 158.845],
  ["M9", 105.680, 160.845],
  ["M9", 105.680, 162.845],
  ["M9", 100.280, 146.845],
  ["M9", 100.280, 148.845],
  ["M9", 100.280, 150.845],
  ["M9", 100.280, 152.845],
  ["M9", 100.280, 154.845],
  ["M9", 100.280, 156.845],
  ["M9", 100.280, 158.845],
  ["M9", 100.280, 160.845],
  ["M9", 100.280, 162.845],
  ["M9", 111.080, 196.845],
  ["M9", 111.080, 198.845],
  ["M9", 111.080, 200.845],
  ["M9", 111.080, 202.845],
  ["M9", 111.080, 204.845],
  ["M9", 111.080, 206.845],
  ["M9", 111.080, 208.845],
  ["M9", 111.080, 210.845],
  ["M9", 111.080, 212.845],
  ["M9", 105.680, 196.845],
  ["M9", 105.680, 198.845],
  ["M9", 105.680, 200.845],
  ["M9", 105.680, 202.845],
  ["M9", 105.680, 204.845],
  ["M9", 105.680, 206.845],
  ["M9", 105.680, 208.845],
  ["M9", 105.680, 210.845],
  ["M9", 105.680, 212.845],
  ["M9", 100.280, 196.845],
  ["M9", 100.280, 198.845],
  ["M9", 100.280, 200.845],
  ["M9", 100.280, 202.845],
  ["M9", 100.280, 204.845],
  ["M9", 100.280, 206.845],
  ["M9", 100.280, 208.845],
  ["M9", 100.280, 210.845],
  ["M9", 100.280, 212.845],
  ["M9", 111.080, 246.845],
  ["M9", 111.080, 248.845],
  ["M9", 111.080, 250.845],
  ["M9", 111.080, 252.845],
  ["M9", 111.080, 254.845],
  ["M9", 111.080, 256.845],
  ["M9", 111.080, 258.845],
  ["M9", 111.080, 260.845],
  ["M9", 111.080, 262.845],
  ["M9", 105.680, 246.845],
  ["M9", 105.680, 248.845],
  ["M9", 105.680, 250.845],
  ["M9", 105.680, 252.845],
  ["M9", 105.680, 254.845],
  ["M9", 105.680, 256.845],
  ["M9", 105.680, 258.845],
  ["M9", 105.680, 260.845],
  ["M9", 105.680, 262.845],
  ["M9", 100.280, 246.845],
  ["M9", 100.280, 248.845],
  ["M9", 100.280, 250.845],
  ["M9", 100.280, 252.845],
  ["M9", 100.280, 254.845],
  ["M9", 100.280, 256.845],
  ["M9", 100.280, 258.845],
  ["M9", 100.280, 260.845],
  ["M9", 100.280, 262.845],
  ["M9", 111.080, 296.845],
  ["M9", 111.080, 299.200],
  ["M9", 111.080, 301.555],
  ["M9", 111.080, 303.909],
  ["M9", 111.080, 306.264],
  ["M9", 111.080, 308.619],
  ["M9", 105.680, 296.845],
  ["M9", 105.680, 299.200],
  ["M9", 105.680, 301.555],
  ["M9", 105.680, 303.909],
  ["M9", 105.680, 306.264],
  ["M9", 105.680, 308.619],
  ["M9", 100.280, 296.845],
  ["M9", 100.280, 299.200],
  ["M9", 100.280, 301.555],
  ["M9", 100.280, 303.909],
  ["M9", 100.280, 306.264],
  ["M9", 100.280, 308.619],
  ["M9", 159.680, 1.071],
  ["M9", 159.680, 3.426],
  ["M9", 159.680, 5.781],
  ["M9", 159.680, 8.135],
  ["M9", 159.680, 10.490],
  ["M9", 159.680, 12.845],
  ["M9", 154.280, 1.071],
  ["M9", 154.280, 3.426],
  ["M9", 154.280, 5.781],
  ["M9", 154.280, 8.135],
  ["M9", 154.280, 10.490],
  ["M9", 154.280, 12.845],
  ["M9", 148.880, 1.071],
  ["M9", 148.880, 3.426],
  ["M9", 148.880, 5.781],
  ["M9", 148.880, 8.135],
  ["M9", 148.880, 10.490],
  ["M9", 148.880, 12.845],
  ["M9", 159.680, 46.845],
  ["M9", 159.680, 48.845],
  ["M9", 159.680, 50.845],
  ["M9", 159.680, 52.845],
  ["M9", 159.680, 54.845],
  ["M9", 159.680, 56.845],
  ["M9", 159.680, 58.845],
  ["M9", 159.680, 60.845],
  ["M9", 159.680, 62.845],
  ["M9", 154.280, 46.845],
  ["M9", 154.280, 48.845],
  ["M9", 154.280, 50.845],
  ["M9", 154.280, 52.845],
  ["M9", 154.280, 54.845],
  ["M9", 154.280, 56.845],
  ["M9", 154.280, 58.845],
  ["M9", 154.280, 60.845],
  ["M9", 154.280, 62.845],
  ["M9", 148.880, 46.845],
  ["M9", 148.880, 48.845],
  ["M9", 148.880, 50.845],
  ["M9", 148.880, 52.845],
  ["M9", 148.880, 54.845],
  ["M9", 148.880, 56.845],
  ["M9", 148.880, 58.845],
  ["M9", 148.880, 60.845],
  ["M9", 148.880, 62.845],
  ["M9", 159.680, 96.845],
  ["M9", 159.680, 98.845],
  ["M9", 159.680, 100.845],
  ["M9", 159.680, 102.845],
  ["M9", 159.680, 104.845],
  ["M9", 159.680, 106.845],
  ["M9", 159.680, 108.845],
  ["M9", 159.680, 110.845],
  ["M9", 159.680, 112.845],
  ["M9", 154.280, 96.845],
  ["M9", 154.280, 98.845],
  ["M9", 154.280, 100.845],
  ["M9", 154.280, 102.845],
  ["M9", 154.280, 104.845],
  ["M9", 154.280, 106.845],
  ["M9", 154.280, 108.845],
  ["M9", 154.280, 110.845],
  ["M9", 154.280, 112.845],
  ["M9", 148.880, 96.845],
  ["M9", 148.880, 98.845],
  ["M9", 148.880, 100.845],
  ["M9", 148.880, 102.845],
  ["M9", 148.880, 104.845],
  ["M9", 148.880, 106.845],
  ["M9", 148.880, 108.845],
  ["M9", 148.880, 110.845],
  ["M9", 148.880, 112.845],
  ["M9", 159.680, 146.845],
  ["M9", 159.680, 148.845],
  ["M9", 159.680, 150.845],
  ["M9", 159.680, 152.845],
  ["M9", 159.680, 154.845],
  ["M9", 159.680, 156.845],
  ["M9", 159.680, 158.845],
  ["M9", 159.680, 160.845],
  ["M9", 159.680, 162.845],
  ["M9", 154.280, 146.845],
  ["M9", 154.280, 148.845],
  ["M9", 154.280, 150.845],
  ["M9", 154.280, 152.845],
  ["M9", 154.280, 154.845],
  ["M9", 154.280, 156.845],
  ["M9", 154.280, 158.845],
  ["M9", 154.280, 160.845],
  ["M9", 154.280, 162.845],
  ["M9", 148.880, 146.845],
  ["M9", 148.880, 148.845],
  ["M9", 148.880, 150.845],
  ["M9", 148.880, 152.845],
  ["M9", 148.880, 154.845],
  ["M9", 148.880, 156.845],
  ["M9", 148.880, 158.845],
  ["M9", 148.880, 160.845],
  ["M9", 148.880, 162.845],
  ["M9", 159.680, 196.845],
  ["M9", 159.680, 198.845],
  ["M9", 159.680, 200.845],
  ["M9", 159.680, 202.845],
  ["M9", 159.680, 204.845],
  ["M9", 159.680, 206.845],
  ["M9", 159.680, 208.845],
  ["M9", 159.680, 210.845],
  ["M9", 159.680, 212.845],
  ["M9", 154.280, 196.845],
  ["M9", 154.280, 198.845],
  ["M9", 154.280, 200.845],
  ["M9", 154.280, 202.845],
  ["M9", 154.280, 204.845],
  ["M9", 154.280, 206.845],
  ["M9", 154.280, 208.845],
  ["M9", 154.280, 210.845],
  ["M9", 154.280, 212.845],
  ["M9", 148.880, 196.845],
  ["M9", 148.880, 198.845],
  ["M9", 148.880, 200.845],
  ["M9", 148.880, 202.845],
  ["M9", 148.880, 204.845],
  ["M9", 148.880, 206.845],
  ["M9", 148.880, 208.845],
  ["M9", 148.880, 210.845],
  ["M9", 148.880, 212.845],
  ["M9", 159.680, 246.845],
  ["M9", 159.680, 248.845],
  ["M9", 159.680, 250.845],
  ["M9", 159.680, 252.845],
  ["M9", 159.680, 254.845],
  ["M9", 159.680, 256.845],
  ["M9", 159.680, 258.845],
  ["M9", 159.680, 260.845],
  ["M9", 159.680, 262.845],
  ["M9", 154.280, 246.845],
  ["M9", 154.280, 248.845],
  ["M9", 154.280, 250.845],
  ["M9", 154.280, 252.845],
  ["M9", 154.280, 254.845],
  ["M9", 154.280, 256.845],
  ["M9", 154.280, 258.845],
  ["M9", 154.280, 260.845],
  ["M9", 154.280, 262.845],
  ["M9", 148.880, 246.845],
  ["M9", 148.880, 248.845],
  ["M9", 148.880, 250.845],
  ["M9", 148.880, 252.845],
  ["M9", 148.880, 254.845],
  ["M9", 148.880, 256.845],
  ["M9", 148.880, 258.845],
  ["M9", 148.880, 260.845],
  ["M9", 148.880, 262.845],
  ["M9", 159.680, 296.845],
  ["M9", 159.680, 299.200],
  ["M9", 159.680, 301.555],
  ["M9", 159.680, 303.909],
  ["M9", 159.680, 306.264],
  ["M9", 159.680, 308.619],
  ["M9", 154.280, 296.845],
  ["M9", 154.280, 299.200],
  ["M9", 154.280, 301.555],
  ["M9", 154.280, 303.909],
  ["M9", 154.280, 306.264],
  ["M9", 154.280, 308.619],
  ["M9", 148.880, 296.845],
  ["M9", 148.880, 299.200],
  ["M9", 148.880, 301.555],
  ["M9", 148.880, 303.909],
  ["M9", 148.880, 306.264],
  ["M9", 148.880, 308.619],
  ["M9", 202.880, 1.071],
  ["M9", 202.880, 3.426],
  ["M9", 202.880, 5.781],
  ["M9", 202.880, 8.135],
  ["M9", 202.880, 10.490],
  ["M9", 202.880, 12.845],
  ["M9", 197.480, 1.071],
  ["M9", 197.480, 3.426],
  ["M9", 197.480, 5.781],
  ["M9", 197.480, 8.135],
  ["M9", 197.480, 10.490],
  ["M9", 197.480, 12.845],
  ["M9", 202.880, 46.845],
  ["M9", 202.880, 48.845],
  ["M9", 202.880, 50.845],
  ["M9", 202.880, 52.845],
  ["M9", 202.880, 54.845],
  ["M9", 202.880, 56.845],
  ["M9", 202.880, 58.845],
  ["M9", 202.880, 60.845],
  ["M9", 202.880, 62.845],
  ["M9", 197.480, 46.845],
  ["M9", 197.480, 48.845],
  ["M9", 197.480, 50.845],
  ["M9", 197.480, 52.845],
  ["M9", 197.480, 54.845],
  ["M9", 197.480, 56.845],
  ["M9", 197.480, 58.845],
  ["M9", 197.480, 60.845],
  ["M9", 197.480, 62.845],
  ["M9", 202.880, 96.845],
  ["M9", 202.880, 98.845],
  ["M9", 202.880, 100.845],
  ["M9", 202.880, 102.845],
  ["M9", 202.880, 104.845],
  ["M9", 202.880, 106.845],
  ["M9", 202.880, 108.845],
  ["M9", 202.880, 110.845],
  ["M9", 202.880, 112.845],
  ["M9", 197.480, 96.845],
  ["M9", 197.480, 98.845],
  ["M9", 197.480, 100.845],
  ["M9", 197.480, 102.845],
  ["M9", 197.480, 104.845],
  ["M9", 197.480, 106.845],
  ["M9", 197.480, 108.845],
  ["M9", 197.480, 110.845],
  ["M9", 197.480, 112.845],
  ["M9", 202.880, 146.845],
  ["M9", 202.880, 148.845],
  ["M9", 202.880, 150.845],
  ["M9", 202.880, 152.845],
  ["M9", 202.880, 154.845],
  ["M9", 202.880, 156.845],
  ["M9", 202.880, 158.845],
  ["M9", 202.880, 160.845],
  ["M9", 202.880, 162.845],
  ["M9", 197.480, 146.845],
  ["M9", 197.480, 148.845],
  ["M9", 197.480, 150.845],
  ["M9", 197.480, 152.845],
  ["M9", 197.480, 154.845],
  ["M9", 197.480, 156.845],
  ["M9", 197.480, 158.845],
  ["M9", 197.480, 160.845],
  ["M9", 197.480, 162.845],
  ["M9", 202.880, 196.845],
  ["M9", 202.880, 198.845],
  ["M9", 202.880, 200.845],
  ["M9", 202.880, 202.845],
  ["M9", 202.880, 204.845],
  ["M9", 202.880, 206.845],
  ["M9", 202.880, 208.845],
  ["M9", 202.880, 210.845],
  ["M9", 202.880, 212.845],
  ["M9", 197.480, 196.845],
  ["M9", 197.480, 198.845],
  ["M9", 197.480, 200.845],
  ["M9", 197.480, 202.845],
  ["M9", 197.480, 204.845],
  ["M9", 197.480, 206.845],
  ["M9", 197.480, 208.845],
  ["M9", 197.480, 210.845],
  ["M9", 197.480, 212.845],
  ["M9", 202.880, 246.845],
  ["M9", 202.880, 248.845],
  ["M9", 202.880, 250.845],
  ["M9", 202.880, 252.845],
  ["M9", 202.880, 254.845],
  ["M9", 202.880, 256.845],
  ["M9", 202.880, 258.845],
  ["M9", 202.880, 260.845],
  ["M9", 202.880, 262.845],
  ["M9", 197.480, 246.845],
  ["M9", 197.480, 248.845],
  ["M9", 197.480, 250.845],
  ["M9", 197.480, 252.845],
  ["M9", 197.480, 254.845],
  ["M9", 197.480, 256.845],
  ["M9", 197.480, 258.845],
  ["M9", 197.480, 260.845],
  ["M9", 197.480, 262.845],
  ["M9", 202.880, 296.845],
  ["M9", 202.880, 299.200],
  ["M9", 202.880, 301.555],
  ["M9", 202.880, 303.909],
  ["M9", 202.880, 306.264],
  ["M9", 202.880, 308.619],
  ["M9", 197.480, 296.845],
  ["M9", 197.480, 299.200],
  ["M9", 197.480, 301.555],
  ["M9", 197.480, 303.909],
  ["M9", 197.480, 306.264],
  ["M9", 197.480, 308.619],
]
