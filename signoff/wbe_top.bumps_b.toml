# ---------------------------------------------------------------------------
# wbe_top.bumps_b.toml
# Bump feed points of revision B, from bumps.tcl
# ---------------------------------------------------------------------------
# 149 VDD and 150 VSS bumps on the die
[power.sources]
VDD = [
  ["M9", 35.86, 28.40],
  ["M9", 35.86, 32.40],
  ["M9", 35.86, 36.40],
  ["M9", 79.06, 28.40],
  ["M9", 79.06, 32.40],
  ["M9", 79.06, 36.40],
  ["M9", 122.26, 28.40],
  ["M9", 122.26, 32.40],
  ["M9", 122.26, 36.40],
  ["M9", 165.46, 28.40],
  ["M9", 165.46, 32.40],
  ["M9", 165.46, 36.40],
  ["M9", 208.66, 28.40],
  ["M9", 208.66, 32.40],
  ["M9", 208.66, 36.40],
  ["M9", 251.86, 28.40],
  ["M9", 251.86, 32.40],
  ["M9", 251.86, 36.40],
  ["M9", 295.06, 28.40],
  ["M9", 295.06, 32.40],
  ["M9", 295.06, 36.40],
  ["M9", 338.26, 28.40],
  ["M9", 338.26, 32.40],
  ["M9", 338.26, 36.40],
  ["M9", 381.46, 28.40],
  ["M9", 381.46, 32.40],
  ["M9", 381.46, 36.40],
  ["M9", 424.66, 28.40],
  ["M9", 424.66, 32.40],
  ["M9", 424.66, 36.40],
  ["M9", 467.86, 28.40],
  ["M9", 467.86, 32.40],
  ["M9", 467.86, 36.40],
  ["M9", 14.26, 50.00],
  ["M9", 14.26, 54.00],
  ["M9", 14.26, 58.00],
  ["M9", 57.46, 50.00],
  ["M9", 57.46, 54.00],
  ["M9", 57.46, 58.00],
  ["M9", 100.66, 50.00],
  ["M9", 100.66, 54.00],
  ["M9", 100.66, 58.00],
  ["M9", 143.86, 50.00],
  ["M9", 143.86, 54.00],
  ["M9", 143.86, 58.00],
  ["M9", 187.06, 50.00],
  ["M9", 187.06, 54.00],
  ["M9", 187.06, 58.00],
  ["M9", 230.26, 50.00],
  ["M9", 230.26, 54.00],
  ["M9", 230.26, 58.00],
  ["M9", 273.46, 50.00],
  ["M9", 273.46, 54.00],
  ["M9", 273.46, 58.00],
  ["M9", 316.66, 50.00],
  ["M9", 316.66, 54.00],
  ["M9", 316.66, 58.00],
  ["M9", 359.86, 50.00],
  ["M9", 359.86, 54.00],
  ["M9", 359.86, 58.00],
  ["M9", 403.06, 50.00],
  ["M9", 403.06, 54.00],
  ["M9", 403.06, 58.00],
  ["M9", 446.26, 50.00],
  ["M9", 446.26, 54.00],
  ["M9", 446.26, 58.00],
  ["M9", 489.46, 50.00],
  ["M9", 489.46, 54.00],
  ["M9", 489.46, 58.00],
  ["M9", 35.86, 71.60],
  ["M9", 35.86, 75.60],
  ["M9", 35.86, 79.60],
  ["M9", 79.06, 71.60],
  ["M9", 79.06, 75.60],
  ["M9", 79.06, 79.60],
  ["M9", 122.26, 71.60],
  ["M9", 122.26, 75.60],
  ["M9", 122.26, 79.60],
  ["M9", 165.46, 71.60],
  ["M9", 165.46, 75.60],
  ["M9", 165.46, 79.60],
  ["M9", 208.66, 71.60],
  ["M9", 208.66, 75.60],
  ["M9", 208.66, 79.60],
  ["M9", 251.86, 71.60],
  ["M9", 251.86, 75.60],
  ["M9", 251.86, 79.60],
  ["M9", 295.06, 71.60],
  ["M9", 295.06, 75.60],
  ["M9", 295.06, 79.60],
  ["M9", 338.26, 71.60],
  ["M9", 338.26, 75.60],
  ["M9", 338.26, 79.60],
  ["M9", 381.46, 71.60],
  ["M9", 381.46, 75.60],
  ["M9", 381.46, 79.60],
  ["M9", 424.66, 71.60],
  ["M9", 424.66, 75.60],
  ["M9", 424.66, 79.60],
  ["M9", 467.86, 71.60],
  ["M9", 467.86, 75.60],
  ["M9", 467.86, 79.60],
  ["M9", 14.26, 93.20],
  ["M9", 14.26, 97.20],
  ["M9", 14.26, 101.20],
  ["M9", 57.46, 93.20],
  ["M9", 57.46, 97.20],
  ["M9", 57.46, 101.20],
  ["M9", 100.66, 93.20],
  ["M9", 100.66, 97.20],
  ["M9", 100.66, 101.20],
  ["M9", 143.86, 93.20],
  ["M9", 143.86, 97.20],
  ["M9", 143.86, 101.20],
  ["M9", 187.06, 93.20],
  ["M9", 187.06, 97.20],
  ["M9", 187.06, 101.20],
  ["M9", 230.26, 93.20],
  ["M9", 230.26, 97.20],
  ["M9", 230.26, 101.20],
  ["M9", 273.46, 93.20],
  ["M9", 273.46, 97.20],
  ["M9", 273.46, 101.20],
  ["M9", 316.66, 93.20],
  ["M9", 316.66, 97.20],
  ["M9", 316.66, 101.20],
  ["M9", 359.86, 93.20],
  ["M9", 359.86, 97.20],
  ["M9", 359.86, 101.20],
  ["M9", 403.06, 93.20],
  ["M9", 403.06, 97.20],
  ["M9", 403.06, 101.20],
  ["M9", 446.26, 93.20],
  ["M9", 446.26, 97.20],
  ["M9", 446.26, 101.20],
  ["M9", 489.46, 93.20],
  ["M9", 489.46, 97.20],
  ["M9", 489.46, 101.20],
  ["M9", 35.86, 114.80],
  ["M9", 35.86, 118.80],
  ["M9", 35.86, 122.80],
  ["M9", 79.06, 114.80],
  ["M9", 79.06, 118.80],
  ["M9", 79.06, 122.80],
  ["M9", 122.26, 114.80],
  ["M9", 122.26, 118.80],
  ["M9", 122.26, 122.80],
  ["M9", 165.46, 114.80],
  ["M9", 165.46, 118.80],
  ["M9", 165.46, 122.80],
  ["M9", 208.66, 114.80],
  ["M9", 208.66, 118.80],
  ["M9", 208.66, 122.80],
  ["M9", 251.86, 114.80],
  ["M9", 251.86, 118.80],
  ["M9", 251.86, 122.80],
  ["M9", 295.06, 114.80],
  ["M9", 295.06, 118.80],
  ["M9", 295.06, 122.80],
  ["M9", 338.26, 114.80],
  ["M9", 338.26, 118.80],
  ["M9", 338.26, 122.80],
  ["M9", 381.46, 114.80],
  ["M9", 381.46, 118.80],
  ["M9", 381.46, 122.80],
  ["M9", 424.66, 114.80],
  ["M9", 424.66, 118.80],
  ["M9", 424.66, 122.80],
  ["M9", 467.86, 114.80],
  ["M9", 467.86, 118.80],
  ["M9", 467.86, 122.80],
  ["M9", 14.26, 136.40],
  ["M9", 14.26, 140.40],
  ["M9", 14.26, 144.40],
  ["M9", 57.46, 136.40],
  ["M9", 57.46, 140.40],
  ["M9", 57.46, 144.40],
  ["M9", 100.66, 136.40],
  ["M9", 100.66, 140.40],
  ["M9", 100.66, 144.40],
  ["M9", 143.86, 136.40],
  ["M9", 143.86, 140.40],
  ["M9", 143.86, 144.40],
  ["M9", 187.06, 136.40],
  ["M9", 187.06, 140.40],
  ["M9", 187.06, 144.40],
  ["M9", 230.26, 136.40],
  ["M9", 230.26, 140.40],
  ["M9", 230.26, 144.40],
  ["M9", 273.46, 136.40],
  ["M9", 273.46, 140.40],
  ["M9", 273.46, 144.40],
  ["M9", 316.66, 136.40],
  ["M9", 316.66, 140.40],
  ["M9", 316.66, 144.40],
  ["M9", 359.86, 136.40],
  ["M9", 359.86, 140.40],
  ["M9", 359.86, 144.40],
  ["M9", 403.06, 136.40],
  ["M9", 403.06, 140.40],
  ["M9", 403.06, 144.40],
  ["M9", 446.26, 136.40],
  ["M9", 446.26, 140.40],
  ["M9", 446.26, 144.40],
  ["M9", 489.46, 136.40],
  ["M9", 489.46, 140.40],
  ["M9", 489.46, 144.40],
  ["M9", 35.86, 158.00],
  ["M9", 35.86, 162.00],
  ["M9", 35.86, 166.00],
  ["M9", 79.06, 158.00],
  ["M9", 79.06, 162.00],
  ["M9", 79.06, 166.00],
  ["M9", 122.26, 158.00],
  ["M9", 122.26, 162.00],
  ["M9", 122.26, 166.00],
  ["M9", 165.46, 158.00],
  ["M9", 165.46, 162.00],
  ["M9", 165.46, 166.00],
  ["M9", 208.66, 158.00],
  ["M9", 208.66, 162.00],
  ["M9", 208.66, 166.00],
  ["M9", 251.86, 158.00],
  ["M9", 251.86, 162.00],
  ["M9", 251.86, 166.00],
  ["M9", 295.06, 158.00],
  ["M9", 295.06, 162.00],
  ["M9", 295.06, 166.00],
  ["M9", 338.26, 158.00],
  ["M9", 338.26, 162.00],
  ["M9", 338.26, 166.00],
  ["M9", 381.46, 158.00],
  ["M9", 381.46, 162.00],
  ["M9", 381.46, 166.00],
  ["M9", 424.66, 158.00],
  ["M9", 424.66, 162.00],
  ["M9", 424.66, 166.00],
  ["M9", 467.86, 158.00],
  ["M9", 467.86, 162.00],
  ["M9", 467.86, 166.00],
  ["M9", 14.26, 179.60],
  ["M9", 14.26, 183.60],
  ["M9", 14.26, 187.60],
  ["M9", 57.46, 179.60],
  ["M9", 57.46, 183.60],
  ["M9", 57.46, 187.60],
  ["M9", 100.66, 179.60],
  ["M9", 100.66, 183.60],
  ["M9", 100.66, 187.60],
  ["M9", 143.86, 179.60],
  ["M9", 143.86, 183.60],
  ["M9", 143.86, 187.60],
  ["M9", 187.06, 179.60],
  ["M9", 187.06, 183.60],
  ["M9", 187.06, 187.60],
  ["M9", 230.26, 179.60],
  ["M9", 230.26, 183.60],
  ["M9", 230.26, 187.60],
  ["M9", 273.46, 179.60],
  ["M9", 273.46, 183.60],
  ["M9", 273.46, 187.60],
  ["M9", 316.66, 179.60],
  ["M9", 316.66, 183.60],
  ["M9", 316.66, 187.60],
  ["M9", 359.86, 179.60],
  ["M9", 359.86, 183.60],
  ["M9", 359.86, 187.60],
  ["M9", 403.06, 179.60],
  ["M9", 403.06, 183.60],
  ["M9", 403.06, 187.60],
  ["M9", 446.26, 179.60],
  ["M9", 446.26, 183.60],
  ["M9", 446.26, 187.60],
  ["M9", 489.46, 179.60],
  ["M9", 489.46, 183.60],
  ["M9", 489.46, 187.60],
  ["M9", 35.86, 201.20],
  ["M9", 35.86, 205.20],
  ["M9", 35.86, 209.20],
  ["M9", 79.06, 201.20],
  ["M9", 79.06, 205.20],
  ["M9", 79.06, 209.20],
  ["M9", 122.26, 201.20],
  ["M9", 122.26, 205.20],
  ["M9", 122.26, 209.20],
  ["M9", 165.46, 201.20],
  ["M9", 165.46, 205.20],
  ["M9", 165.46, 209.20],
  ["M9", 208.66, 201.20],
  ["M9", 208.66, 205.20],
  ["M9", 208.66, 209.20],
  ["M9", 251.86, 201.20],
  ["M9", 251.86, 205.20],
  ["M9", 251.86, 209.20],
  ["M9", 295.06, 201.20],
  ["M9", 295.06, 205.20],
  ["M9", 295.06, 209.20],
  ["M9", 338.26, 201.20],
  ["M9", 338.26, 205.20],
  ["M9", 338.26, 209.20],
  ["M9", 381.46, 201.20],
  ["M9", 381.46, 205.20],
  ["M9", 381.46, 209.20],
  ["M9", 424.66, 201.20],
  ["M9", 424.66, 205.20],
  ["M9", 424.66, 209.20],
  ["M9", 467.86, 201.20],
  ["M9", 467.86, 205.20],
  ["M9", 467.86, 209.20],
  ["M9", 14.26, 222.80],
  ["M9", 14.26, 226.80],
  ["M9", 14.26, 230.80],
  ["M9", 57.46, 222.80],
  ["M9", 57.46, 226.80],
  ["M9", 57.46, 230.80],
  ["M9", 100.66, 222.80],
  ["M9", 100.66, 226.80],
  ["M9", 100.66, 230.80],
  ["M9", 143.86, 222.80],
  ["M9", 143.86, 226.80],
  ["M9", 143.86, 230.80],
  ["M9", 187.06, 222.80],
  ["M9", 187.06, 226.80],
  ["M9", 187.06, 230.80],
  ["M9", 230.26, 222.80],
  ["M9", 230.26, 226.80],
  ["M9", 230.26, 230.80],
  ["M9", 273.46, 222.80],
  ["M9", 273.46, 226.80],
  ["M9", 273.46, 230.80],
  ["M9", 316.66, 222.80],
  ["M9", 316.66, 226.80],
  ["M9", 316.66, 230.80],
  ["M9", 359.86, 222.80],
  ["M9", 359.86, 226.80],
  ["M9", 359.86, 230.80],
  ["M9", 403.06, 222.80],
  ["M9", 403.06, 226.80],
  ["M9", 403.06, 230.80],
  ["M9", 446.26, 222.80],
  ["M9", 446.26, 226.80],
  ["M9", 446.26, 230.80],
  ["M9", 489.46, 222.80],
  ["M9", 489.46, 226.80],
  ["M9", 489.46, 230.80],
  ["M9", 35.86, 244.40],
  ["M9", 35.86, 248.40],
  ["M9", 35.86, 252.40],
  ["M9", 79.06, 244.40],
  ["M9", 79.06, 248.40],
  ["M9", 79.06, 252.40],
  ["M9", 122.26, 244.40],
  ["M9", 122.26, 248.40],
  ["M9", 122.26, 252.40],
  ["M9", 165.46, 244.40],
  ["M9", 165.46, 248.40],
  ["M9", 165.46, 252.40],
  ["M9", 208.66, 244.40],
  ["M9", 208.66, 248.40],
  ["M9", 208.66, 252.40],
  ["M9", 251.86, 244.40],
  ["M9", 251.86, 248.40],
  ["M9", 251.86, 252.40],
  ["M9", 295.06, 244.40],
  ["M9", 295.06, 248.40],
  ["M9", 295.06, 252.40],
  ["M9", 338.26, 244.40],
  ["M9", 338.26, 248.40],
  ["M9", 338.26, 252.40],
  ["M9", 381.46, 244.40],
  ["M9", 381.46, 248.40],
  ["M9", 381.46, 252.40],
  ["M9", 424.66, 244.40],
  ["M9", 424.66, 248.40],
  ["M9", 424.66, 252.40],
  ["M9", 467.86, 244.40],
  ["M9", 467.86, 248.40],
  ["M9", 467.86, 252.40],
  ["M9", 14.26, 266.00],
  ["M9", 14.26, 270.00],
  ["M9", 14.26, 274.00],
  ["M9", 57.46, 266.00],
  ["M9", 57.46, 270.00],
  ["M9", 57.46, 274.00],
  ["M9", 100.66, 266.00],
  ["M9", 100.66, 270.00],
  ["M9", 100.66, 274.00],
  ["M9", 143.86, 266.00],
  ["M9", 143.86, 270.00],
  ["M9", 143.86, 274.00],
  ["M9", 187.06, 266.00],
  ["M9", 187.06, 270.00],
  ["M9", 187.06, 274.00],
  ["M9", 230.26, 266.00],
  ["M9", 230.26, 270.00],
  ["M9", 230.26, 274.00],
  ["M9", 273.46, 266.00],
  ["M9", 273.46, 270.00],
  ["M9", 273.46, 274.00],
  ["M9", 316.66, 266.00],
  ["M9", 316.66, 270.00],
  ["M9", 316.66, 274.00],
  ["M9", 359.86, 266.00],
  ["M9", 359.86, 270.00],
  ["M9", 359.86, 274.00],
  ["M9", 403.06, 266.00],
  ["M9", 403.06, 270.00],
  ["M9", 403.06, 274.00],
  ["M9", 446.26, 266.00],
  ["M9", 446.26, 270.00],
  ["M9", 446.26, 274.00],
  ["M9", 489.46, 266.00],
  ["M9", 489.46, 270.00],
  ["M9", 489.46, 274.00],
  ["M9", 35.86, 287.60],
  ["M9", 35.86, 291.60],
  ["M9", 35.86, 295.60],
  ["M9", 79.06, 287.60],
  ["M9", 79.06, 291.60],
  ["M9", 79.06, 295.60],
  ["M9", 122.26, 287.60],
  ["M9", 122.26, 291.60],
  ["M9", 122.26, 295.60],
  ["M9", 165.46, 287.60],
  ["M9", 165.46, 291.60],
  ["M9", 165.46, 295.60],
  ["M9", 208.66, 287.60],
  ["M9", 208.66, 291.60],
  ["M9", 208.66, 295.60],
  ["M9", 251.86, 287.60],
  ["M9", 251.86, 291.60],
  ["M9", 251.86, 295.60],
  ["M9", 295.06, 287.60],
  ["M9", 295.06, 291.60],
  ["M9", 295.06, 295.60],
  ["M9", 338.26, 287.60],
  ["M9", 338.26, 291.60],
  ["M9", 338.26, 295.60],
  ["M9", 381.46, 287.60],
  ["M9", 381.46, 291.60],
  ["M9", 381.46, 295.60],
  ["M9", 424.66, 287.60],
  ["M9", 424.66, 291.60],
  ["M9", 424.66, 295.60],
  ["M9", 467.86, 287.60],
  ["M9", 467.86, 291.60],
  ["M9", 467.86, 295.60]
]
VSS = [
  ["M9", 11.66, 28.40],
  ["M9", 11.66, 32.40],
  ["M9", 11.66, 36.40],
  ["M9", 54.86, 28.40],
  ["M9", 54.86, 32.40],
  ["M9", 54.86, 36.40],
  ["M9", 98.06, 28.40],
  ["M9", 98.06, 32.40],
  ["M9", 98.06, 36.40],
  ["M9", 141.26, 28.40],
  ["M9", 141.26, 32.40],
  ["M9", 141.26, 36.40],
  ["M9", 184.46, 28.40],
  ["M9", 184.46, 32.40],
  ["M9", 184.46, 36.40],
  ["M9", 227.66, 28.40],
  ["M9", 227.66, 32.40],
  ["M9", 227.66, 36.40],
  ["M9", 270.86, 28.40],
  ["M9", 270.86, 32.40],
  ["M9", 270.86, 36.40],
  ["M9", 314.06, 28.40],
  ["M9", 314.06, 32.40],
  ["M9", 314.06, 36.40],
  ["M9", 357.26, 28.40],
  ["M9", 357.26, 32.40],
  ["M9", 357.26, 36.40],
  ["M9", 400.46, 28.40],
  ["M9", 400.46, 32.40],
  ["M9", 400.46, 36.40],
  ["M9", 443.66, 28.40],
  ["M9", 443.66, 32.40],
  ["M9", 443.66, 36.40],
  ["M9", 486.86, 28.40],
  ["M9", 486.86, 32.40],
  ["M9", 486.86, 36.40],
  ["M9", 33.26, 50.00],
  ["M9", 33.26, 54.00],
  ["M9", 33.26, 58.00],
  ["M9", 76.46, 50.00],
  ["M9", 76.46, 54.00],
  ["M9", 76.46, 58.00],
  ["M9", 119.66, 50.00],
  ["M9", 119.66, 54.00],
  ["M9", 119.66, 58.00],
  ["M9", 162.86, 50.00],
  ["M9", 162.86, 54.00],
  ["M9", 162.86, 58.00],
  ["M9", 206.06, 50.00],
  ["M9", 206.06, 54.00],
  ["M9", 206.06, 58.00],
  ["M9", 249.26, 50.00],
  ["M9", 249.26, 54.00],
  ["M9", 249.26, 58.00],
  ["M9", 292.46, 50.00],
  ["M9", 292.46, 54.00],
  ["M9", 292.46, 58.00],
  ["M9", 335.66, 50.00],
  ["M9", 335.66, 54.00],
  ["M9", 335.66, 58.00],
  ["M9", 378.86, 50.00],
  ["M9", 378.86, 54.00],
  ["M9", 378.86, 58.00],
  ["M9", 422.06, 50.00],
  ["M9", 422.06, 54.00],
  ["M9", 422.06, 58.00],
  ["M9", 465.26, 50.00],
  ["M9", 465.26, 54.00],
  ["M9", 465.26, 58.00],
  ["M9", 11.66, 71.60],
  ["M9", 11.66, 75.60],
  ["M9", 11.66, 79.60],
  ["M9", 54.86, 71.60],
  ["M9", 54.86, 75.60],
  ["M9", 54.86, 79.60],
  ["M9", 98.06, 71.60],
  ["M9", 98.06, 75.60],
  ["M9", 98.06, 79.60],
  ["M9", 141.26, 71.60],
  ["M9", 141.26, 75.60],
  ["M9", 141.26, 79.60],
  ["M9", 184.46, 71.60],
  ["M9", 184.46, 75.60],
  ["M9", 184.46, 79.60],
  ["M9", 227.66, 71.60],
  ["M9", 227.66, 75.60],
  ["M9", 227.66, 79.60],
  ["M9", 270.86, 71.60],
  ["M9", 270.86, 75.60],
  ["M9", 270.86, 79.60],
  ["M9", 314.06, 71.60],
  ["M9", 314.06, 75.60],
  ["M9", 314.06, 79.60],
  ["M9", 357.26, 71.60],
  ["M9", 357.26, 75.60],
  ["M9", 357.26, 79.60],
  ["M9", 400.46, 71.60],
  ["M9", 400.46, 75.60],
  ["M9", 400.46, 79.60],
  ["M9", 443.66, 71.60],
  ["M9", 443.66, 75.60],
  ["M9", 443.66, 79.60],
  ["M9", 486.86, 71.60],
  ["M9", 486.86, 75.60],
  ["M9", 486.86, 79.60],
  ["M9", 33.26, 93.20],
  ["M9", 33.26, 97.20],
  ["M9", 33.26, 101.20],
  ["M9", 76.46, 93.20],
  ["M9", 76.46, 97.20],
  ["M9", 76.46, 101.20],
  ["M9", 119.66, 93.20],
  ["M9", 119.66, 97.20],
  ["M9", 119.66, 101.20],
  ["M9", 162.86, 93.20],
  ["M9", 162.86, 97.20],
  ["M9", 162.86, 101.20],
  ["M9", 206.06, 93.20],
  ["M9", 206.06, 97.20],
  ["M9", 206.06, 101.20],
  ["M9", 249.26, 93.20],
  ["M9", 249.26, 97.20],
  ["M9", 249.26, 101.20],
  ["M9", 292.46, 93.20],
  ["M9", 292.46, 97.20],
  ["M9", 292.46, 101.20],
  ["M9", 335.66, 93.20],
  ["M9", 335.66, 97.20],
  ["M9", 335.66, 101.20],
  ["M9", 378.86, 93.20],
  ["M9", 378.86, 97.20],
  ["M9", 378.86, 101.20],
  ["M9", 422.06, 93.20],
  ["M9", 422.06, 97.20],
  ["M9", 422.06, 101.20],
  ["M9", 465.26, 93.20],
  ["M9", 465.26, 97.20],
  ["M9", 465.26, 101.20],
  ["M9", 11.66, 114.80],
  ["M9", 11.66, 118.80],
  ["M9", 11.66, 122.80],
  ["M9", 54.86, 114.80],
  ["M9", 54.86, 118.80],
  ["M9", 54.86, 122.80],
  ["M9", 98.06, 114.80],
  ["M9", 98.06, 118.80],
  ["M9", 98.06, 122.80],
  ["M9", 141.26, 114.80],
  ["M9", 141.26, 118.80],
  ["M9", 141.26, 122.80],
  ["M9", 184.46, 114.80],
  ["M9", 184.46, 118.80],
  ["M9", 184.46, 122.80],
  ["M9", 227.66, 114.80],
  ["M9", 227.66, 118.80],
  ["M9", 227.66, 122.80],
  ["M9", 270.86, 114.80],
  ["M9", 270.86, 118.80],
  ["M9", 270.86, 122.80],
  ["M9", 314.06, 114.80],
  ["M9", 314.06, 118.80],
  ["M9", 314.06, 122.80],
  ["M9", 357.26, 114.80],
  ["M9", 357.26, 118.80],
  ["M9", 357.26, 122.80],
  ["M9", 400.46, 114.80],
  ["M9", 400.46, 118.80],
  ["M9", 400.46, 122.80],
  ["M9", 443.66, 114.80],
  ["M9", 443.66, 118.80],
  ["M9", 443.66, 122.80],
  ["M9", 486.86, 114.80],
  ["M9", 486.86, 118.80],
  ["M9", 486.86, 122.80],
  ["M9", 33.26, 136.40],
  ["M9", 33.26, 140.40],
  ["M9", 33.26, 144.40],
  ["M9", 76.46, 136.40],
  ["M9", 76.46, 140.40],
  ["M9", 76.46, 144.40],
  ["M9", 119.66, 136.40],
  ["M9", 119.66, 140.40],
  ["M9", 119.66, 144.40],
  ["M9", 162.86, 136.40],
  ["M9", 162.86, 140.40],
  ["M9", 162.86, 144.40],
  ["M9", 206.06, 136.40],
  ["M9", 206.06, 140.40],
  ["M9", 206.06, 144.40],
  ["M9", 249.26, 136.40],
  ["M9", 249.26, 140.40],
  ["M9", 249.26, 144.40],
  ["M9", 292.46, 136.40],
  ["M9", 292.46, 140.40],
  ["M9", 292.46, 144.40],
  ["M9", 335.66, 136.40],
  ["M9", 335.66, 140.40],
  ["M9", 335.66, 144.40],
  ["M9", 378.86, 136.40],
  ["M9", 378.86, 140.40],
  ["M9", 378.86, 144.40],
  ["M9", 422.06, 136.40],
  ["M9", 422.06, 140.40],
  ["M9", 422.06, 144.40],
  ["M9", 465.26, 136.40],
  ["M9", 465.26, 140.40],
  ["M9", 465.26, 144.40],
  ["M9", 11.66, 158.00],
  ["M9", 11.66, 162.00],
  ["M9", 11.66, 166.00],
  ["M9", 54.86, 158.00],
  ["M9", 54.86, 162.00],
  ["M9", 54.86, 166.00],
  ["M9", 98.06, 158.00],
  ["M9", 98.06, 162.00],
  ["M9", 98.06, 166.00],
  ["M9", 141.26, 158.00],
  ["M9", 141.26, 162.00],
  ["M9", 141.26, 166.00],
  ["M9", 184.46, 158.00],
  ["M9", 184.46, 162.00],
  ["M9", 184.46, 166.00],
  ["M9", 227.66, 158.00],
  ["M9", 227.66, 162.00],
  ["M9", 227.66, 166.00],
  ["M9", 270.86, 158.00],
  ["M9", 270.86, 162.00],
  ["M9", 270.86, 166.00],
  ["M9", 314.06, 158.00],
  ["M9", 314.06, 162.00],
  ["M9", 314.06, 166.00],
  ["M9", 357.26, 158.00],
  ["M9", 357.26, 162.00],
  ["M9", 357.26, 166.00],
  ["M9", 400.46, 158.00],
  ["M9", 400.46, 162.00],
  ["M9", 400.46, 166.00],
  ["M9", 443.66, 158.00],
  ["M9", 443.66, 162.00],
  ["M9", 443.66, 166.00],
  ["M9", 486.86, 158.00],
  ["M9", 486.86, 162.00],
  ["M9", 486.86, 166.00],
  ["M9", 33.26, 179.60],
  ["M9", 33.26, 183.60],
  ["M9", 33.26, 187.60],
  ["M9", 76.46, 179.60],
  ["M9", 76.46, 183.60],
  ["M9", 76.46, 187.60],
  ["M9", 119.66, 179.60],
  ["M9", 119.66, 183.60],
  ["M9", 119.66, 187.60],
  ["M9", 162.86, 179.60],
  ["M9", 162.86, 183.60],
  ["M9", 162.86, 187.60],
  ["M9", 206.06, 179.60],
  ["M9", 206.06, 183.60],
  ["M9", 206.06, 187.60],
  ["M9", 249.26, 179.60],
  ["M9", 249.26, 183.60],
  ["M9", 249.26, 187.60],
  ["M9", 292.46, 179.60],
  ["M9", 292.46, 183.60],
  ["M9", 292.46, 187.60],
  ["M9", 335.66, 179.60],
  ["M9", 335.66, 183.60],
  ["M9", 335.66, 187.60],
  ["M9", 378.86, 179.60],
  ["M9", 378.86, 183.60],
  ["M9", 378.86, 187.60],
  ["M9", 422.06, 179.60],
  ["M9", 422.06, 183.60],
  ["M9", 422.06, 187.60],
  ["M9", 465.26, 179.60],
  ["M9", 465.26, 183.60],
  ["M9", 465.26, 187.60],
  ["M9", 11.66, 201.20],
  ["M9", 11.66, 205.20],
  ["M9", 11.66, 209.20],
  ["M9", 54.86, 201.20],
  ["M9", 54.86, 205.20],
  ["M9", 54.86, 209.20],
  ["M9", 98.06, 201.20],
  ["M9", 98.06, 205.20],
  ["M9", 98.06, 209.20],
  ["M9", 141.26, 201.20],
  ["M9", 141.26, 205.20],
  ["M9", 141.26, 209.20],
  ["M9", 184.46, 201.20],
  ["M9", 184.46, 205.20],
  ["M9", 184.46, 209.20],
  ["M9", 227.66, 201.20],
  ["M9", 227.66, 205.20],
  ["M9", 227.66, 209.20],
  ["M9", 270.86, 201.20],
  ["M9", 270.86, 205.20],
  ["M9", 270.86, 209.20],
  ["M9", 314.06, 201.20],
  ["M9", 314.06, 205.20],
  ["M9", 314.06, 209.20],
  ["M9", 357.26, 201.20],
  ["M9", 357.26, 205.20],
  ["M9", 357.26, 209.20],
  ["M9", 400.46, 201.20],
  ["M9", 400.46, 205.20],
  ["M9", 400.46, 209.20],
  ["M9", 443.66, 201.20],
  ["M9", 443.66, 205.20],
  ["M9", 443.66, 209.20],
  ["M9", 486.86, 201.20],
  ["M9", 486.86, 205.20],
  ["M9", 486.86, 209.20],
  ["M9", 33.26, 222.80],
  ["M9", 33.26, 226.80],
  ["M9", 33.26, 230.80],
  ["M9", 76.46, 222.80],
  ["M9", 76.46, 226.80],
  ["M9", 76.46, 230.80],
  ["M9", 119.66, 222.80],
  ["M9", 119.66, 226.80],
  ["M9", 119.66, 230.80],
  ["M9", 162.86, 222.80],
  ["M9", 162.86, 226.80],
  ["M9", 162.86, 230.80],
  ["M9", 206.06, 222.80],
  ["M9", 206.06, 226.80],
  ["M9", 206.06, 230.80],
  ["M9", 249.26, 222.80],
  ["M9", 249.26, 226.80],
  ["M9", 249.26, 230.80],
  ["M9", 292.46, 222.80],
  ["M9", 292.46, 226.80],
  ["M9", 292.46, 230.80],
  ["M9", 335.66, 222.80],
  ["M9", 335.66, 226.80],
  ["M9", 335.66, 230.80],
  ["M9", 378.86, 222.80],
  ["M9", 378.86, 226.80],
  ["M9", 378.86, 230.80],
  ["M9", 422.06, 222.80],
  ["M9", 422.06, 226.80],
  ["M9", 422.06, 230.80],
  ["M9", 465.26, 222.80],
  ["M9", 465.26, 226.80],
  ["M9", 465.26, 230.80],
  ["M9", 11.66, 244.40],
  ["M9", 11.66, 248.40],
  ["M9", 11.66, 252.40],
  ["M9", 54.86, 244.40],
  ["M9", 54.86, 248.40],
  ["M9", 54.86, 252.40],
  ["M9", 98.06, 244.40],
  ["M9", 98.06, 248.40],
  ["M9", 98.06, 252.40],
  ["M9", 141.26, 244.40],
  ["M9", 141.26, 248.40],
  ["M9", 141.26, 252.40],
  ["M9", 184.46, 244.40],
  ["M9", 184.46, 248.40],
  ["M9", 184.46, 252.40],
  ["M9", 227.66, 244.40],
  ["M9", 227.66, 248.40],
  ["M9", 227.66, 252.40],
  ["M9", 270.86, 244.40],
  ["M9", 270.86, 248.40],
  ["M9", 270.86, 252.40],
  ["M9", 314.06, 244.40],
  ["M9", 314.06, 248.40],
  ["M9", 314.06, 252.40],
  ["M9", 357.26, 244.40],
  ["M9", 357.26, 248.40],
  ["M9", 357.26, 252.40],
  ["M9", 400.46, 244.40],
  ["M9", 400.46, 248.40],
  ["M9", 400.46, 252.40],
  ["M9", 443.66, 244.40],
  ["M9", 443.66, 248.40],
  ["M9", 443.66, 252.40],
  ["M9", 486.86, 244.40],
  ["M9", 486.86, 248.40],
  ["M9", 486.86, 252.40],
  ["M9", 33.26, 266.00],
  ["M9", 33.26, 270.00],
  ["M9", 33.26, 274.00],
  ["M9", 76.46, 266.00],
  ["M9", 76.46, 270.00],
  ["M9", 76.46, 274.00],
  ["M9", 119.66, 266.00],
  ["M9", 119.66, 270.00],
  ["M9", 119.66, 274.00],
  ["M9", 162.86, 266.00],
  ["M9", 162.86, 270.00],
  ["M9", 162.86, 274.00],
  ["M9", 206.06, 266.00],
  ["M9", 206.06, 270.00],
  ["M9", 206.06, 274.00],
  ["M9", 249.26, 266.00],
  ["M9", 249.26, 270.00],
  ["M9", 249.26, 274.00],
  ["M9", 292.46, 266.00],
  ["M9", 292.46, 270.00],
  ["M9", 292.46, 274.00],
  ["M9", 335.66, 266.00],
  ["M9", 335.66, 270.00],
  ["M9", 335.66, 274.00],
  ["M9", 378.86, 266.00],
  ["M9", 378.86, 270.00],
  ["M9", 378.86, 274.00],
  ["M9", 422.06, 266.00],
  ["M9", 422.06, 270.00],
  ["M9", 422.06, 274.00],
  ["M9", 465.26, 266.00],
  ["M9", 465.26, 270.00],
  ["M9", 465.26, 274.00],
  ["M9", 11.66, 287.60],
  ["M9", 11.66, 291.60],
  ["M9", 11.66, 295.60],
  ["M9", 54.86, 287.60],
  ["M9", 54.86, 291.60],
  ["M9", 54.86, 295.60],
  ["M9", 98.06, 287.60],
  ["M9", 98.06, 291.60],
  ["M9", 98.06, 295.60],
  ["M9", 141.26, 287.60],
  ["M9", 141.26, 291.60],
  ["M9", 141.26, 295.60],
  ["M9", 184.46, 287.60],
  ["M9", 184.46, 291.60],
  ["M9", 184.46, 295.60],
  ["M9", 227.66, 287.60],
  ["M9", 227.66, 291.60],
  ["M9", 227.66, 295.60],
  ["M9", 270.86, 287.60],
  ["M9", 270.86, 291.60],
  ["M9", 270.86, 295.60],
  ["M9", 314.06, 287.60],
  ["M9", 314.06, 291.60],
  ["M9", 314.06, 295.60],
  ["M9", 357.26, 287.60],
  ["M9", 357.26, 291.60],
  ["M9", 357.26, 295.60],
  ["M9", 400.46, 287.60],
  ["M9", 400.46, 291.60],
  ["M9", 400.46, 295.60],
  ["M9", 443.66, 287.60],
  ["M9", 443.66, 291.60],
  ["M9", 443.66, 295.60],
  ["M9", 486.86, 287.60],
  ["M9", 486.86, 291.60],
  ["M9", 486.86, 295.60]
]
