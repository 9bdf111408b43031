# ---------------------------------------------------------------------------
# wbe_top.bumps_a.toml
# Bump feed points of revision A, from bumps.tcl
# ---------------------------------------------------------------------------
# 161 VDD and 161 VSS bumps on the die
[power.sources]
VDD = [
  ["M9", 7.68, 6.80],
  ["M9", 7.68, 10.80],
  ["M9", 7.68, 14.80],
  ["M9", 50.88, 6.80],
  ["M9", 50.88, 10.80],
  ["M9", 50.88, 14.80],
  ["M9", 94.08, 6.80],
  ["M9", 94.08, 10.80],
  ["M9", 94.08, 14.80],
  ["M9", 137.28, 6.80],
  ["M9", 137.28, 10.80],
  ["M9", 137.28, 14.80],
  ["M9", 180.48, 6.80],
  ["M9", 180.48, 10.80],
  ["M9", 180.48, 14.80],
  ["M9", 223.68, 6.80],
  ["M9", 223.68, 10.80],
  ["M9", 223.68, 14.80],
  ["M9", 266.88, 6.80],
  ["M9", 266.88, 10.80],
  ["M9", 266.88, 14.80],
  ["M9", 310.08, 6.80],
  ["M9", 310.08, 10.80],
  ["M9", 310.08, 14.80],
  ["M9", 353.28, 6.80],
  ["M9", 353.28, 10.80],
  ["M9", 353.28, 14.80],
  ["M9", 396.48, 6.80],
  ["M9", 396.48, 10.80],
  ["M9", 396.48, 14.80],
  ["M9", 439.68, 6.80],
  ["M9", 439.68, 10.80],
  ["M9", 439.68, 14.80],
  ["M9", 482.88, 6.80],
  ["M9", 482.88, 10.80],
  ["M9", 482.88, 14.80],
  ["M9", 29.28, 28.40],
  ["M9", 29.28, 32.40],
  ["M9", 29.28, 36.40],
  ["M9", 72.48, 28.40],
  ["M9", 72.48, 32.40],
  ["M9", 72.48, 36.40],
  ["M9", 115.68, 28.40],
  ["M9", 115.68, 32.40],
  ["M9", 115.68, 36.40],
  ["M9", 158.88, 28.40],
  ["M9", 158.88, 32.40],
  ["M9", 158.88, 36.40],
  ["M9", 202.08, 28.40],
  ["M9", 202.08, 32.40],
  ["M9", 202.08, 36.40],
  ["M9", 245.28, 28.40],
  ["M9", 245.28, 32.40],
  ["M9", 245.28, 36.40],
  ["M9", 288.48, 28.40],
  ["M9", 288.48, 32.40],
  ["M9", 288.48, 36.40],
  ["M9", 331.68, 28.40],
  ["M9", 331.68, 32.40],
  ["M9", 331.68, 36.40],
  ["M9", 374.88, 28.40],
  ["M9", 374.88, 32.40],
  ["M9", 374.88, 36.40],
  ["M9", 418.08, 28.40],
  ["M9", 418.08, 32.40],
  ["M9", 418.08, 36.40],
  ["M9", 461.28, 28.40],
  ["M9", 461.28, 32.40],
  ["M9", 461.28, 36.40],
  ["M9", 7.68, 50.00],
  ["M9", 7.68, 54.00],
  ["M9", 7.68, 58.00],
  ["M9", 50.88, 50.00],
  ["M9", 50.88, 54.00],
  ["M9", 50.88, 58.00],
  ["M9", 94.08, 50.00],
  ["M9", 94.08, 54.00],
  ["M9", 94.08, 58.00],
  ["M9", 137.28, 50.00],
  ["M9", 137.28, 54.00],
  ["M9", 137.28, 58.00],
  ["M9", 180.48, 50.00],
  ["M9", 180.48, 54.00],
  ["M9", 180.48, 58.00],
  ["M9", 223.68, 50.00],
  ["M9", 223.68, 54.00],
  ["M9", 223.68, 58.00],
  ["M9", 266.88, 50.00],
  ["M9", 266.88, 54.00],
  ["M9", 266.88, 58.00],
  ["M9", 310.08, 50.00],
  ["M9", 310.08, 54.00],
  ["M9", 310.08, 58.00],
  ["M9", 353.28, 50.00],
  ["M9", 353.28, 54.00],
  ["M9", 353.28, 58.00],
  ["M9", 396.48, 50.00],
  ["M9", 396.48, 54.00],
  ["M9", 396.48, 58.00],
  ["M9", 439.68, 50.00],
  ["M9", 439.68, 54.00],
  ["M9", 439.68, 58.00],
  ["M9", 482.88, 50.00],
  ["M9", 482.88, 54.00],
  ["M9", 482.88, 58.00],
  ["M9", 29.28, 71.60],
  ["M9", 29.28, 75.60],
  ["M9", 29.28, 79.60],
  ["M9", 72.48, 71.60],
  ["M9", 72.48, 75.60],
  ["M9", 72.48, 79.60],
  ["M9", 115.68, 71.60],
  ["M9", 115.68, 75.60],
  ["M9", 115.68, 79.60],
  ["M9", 158.88, 71.60],
  ["M9", 158.88, 75.60],
  ["M9", 158.88, 79.60],
  ["M9", 202.08, 71.60],
  ["M9", 202.08, 75.60],
  ["M9", 202.08, 79.60],
  ["M9", 245.28, 71.60],
  ["M9", 245.28, 75.60],
  ["M9", 245.28, 79.60],
  ["M9", 288.48, 71.60],
  ["M9", 288.48, 75.60],
  ["M9", 288.48, 79.60],
  ["M9", 331.68, 71.60],
  ["M9", 331.68, 75.60],
  ["M9", 331.68, 79.60],
  ["M9", 374.88, 71.60],
  ["M9", 374.88, 75.60],
  ["M9", 374.88, 79.60],
  ["M9", 418.08, 71.60],
  ["M9", 418.08, 75.60],
  ["M9", 418.08, 79.60],
  ["M9", 461.28, 71.60],
  ["M9", 461.28, 75.60],
  ["M9", 461.28, 79.60],
  ["M9", 7.68, 93.20],
  ["M9", 7.68, 97.20],
  ["M9", 7.68, 101.20],
  ["M9", 50.88, 93.20],
  ["M9", 50.88, 97.20],
  ["M9", 50.88, 101.20],
  ["M9", 94.08, 93.20],
  ["M9", 94.08, 97.20],
  ["M9", 94.08, 101.20],
  ["M9", 137.28, 93.20],
  ["M9", 137.28, 97.20],
  ["M9", 137.28, 101.20],
  ["M9", 180.48, 93.20],
  ["M9", 180.48, 97.20],
  ["M9", 180.48, 101.20],
  ["M9", 223.68, 93.20],
  ["M9", 223.68, 97.20],
  ["M9", 223.68, 101.20],
  ["M9", 266.88, 93.20],
  ["M9", 266.88, 97.20],
  ["M9", 266.88, 101.20],
  ["M9", 310.08, 93.20],
  ["M9", 310.08, 97.20],
  ["M9", 310.08, 101.20],
  ["M9", 353.28, 93.20],
  ["M9", 353.28, 97.20],
  ["M9", 353.28, 101.20],
  ["M9", 396.48, 93.20],
  ["M9", 396.48, 97.20],
  ["M9", 396.48, 101.20],
  ["M9", 439.68, 93.20],
  ["M9", 439.68, 97.20],
  ["M9", 439.68, 101.20],
  ["M9", 482.88, 93.20],
  ["M9", 482.88, 97.20],
  ["M9", 482.88, 101.20],
  ["M9", 29.28, 114.80],
  ["M9", 29.28, 118.80],
  ["M9", 29.28, 122.80],
  ["M9", 72.48, 114.80],
  ["M9", 72.48, 118.80],
  ["M9", 72.48, 122.80],
  ["M9", 115.68, 114.80],
  ["M9", 115.68, 118.80],
  ["M9", 115.68, 122.80],
  ["M9", 158.88, 114.80],
  ["M9", 158.88, 118.80],
  ["M9", 158.88, 122.80],
  ["M9", 202.08, 114.80],
  ["M9", 202.08, 118.80],
  ["M9", 202.08, 122.80],
  ["M9", 245.28, 114.80],
  ["M9", 245.28, 118.80],
  ["M9", 245.28, 122.80],
  ["M9", 288.48, 114.80],
  ["M9", 288.48, 118.80],
  ["M9", 288.48, 122.80],
  ["M9", 331.68, 114.80],
  ["M9", 331.68, 118.80],
  ["M9", 331.68, 122.80],
  ["M9", 374.88, 114.80],
  ["M9", 374.88, 118.80],
  ["M9", 374.88, 122.80],
  ["M9", 418.08, 114.80],
  ["M9", 418.08, 118.80],
  ["M9", 418.08, 122.80],
  ["M9", 461.28, 114.80],
  ["M9", 461.28, 118.80],
  ["M9", 461.28, 122.80],
  ["M9", 7.68, 136.40],
  ["M9", 7.68, 140.40],
  ["M9", 7.68, 144.40],
  ["M9", 50.88, 136.40],
  ["M9", 50.88, 140.40],
  ["M9", 50.88, 144.40],
  ["M9", 94.08, 136.40],
  ["M9", 94.08, 140.40],
  ["M9", 94.08, 144.40],
  ["M9", 137.28, 136.40],
  ["M9", 137.28, 140.40],
  ["M9", 137.28, 144.40],
  ["M9", 180.48, 136.40],
  ["M9", 180.48, 140.40],
  ["M9", 180.48, 144.40],
  ["M9", 223.68, 136.40],
  ["M9", 223.68, 140.40],
  ["M9", 223.68, 144.40],
  ["M9", 266.88, 136.40],
  ["M9", 266.88, 140.40],
  ["M9", 266.88, 144.40],
  ["M9", 310.08, 136.40],
  ["M9", 310.08, 140.40],
  ["M9", 310.08, 144.40],
  ["M9", 353.28, 136.40],
  ["M9", 353.28, 140.40],
  ["M9", 353.28, 144.40],
  ["M9", 396.48, 136.40],
  ["M9", 396.48, 140.40],
  ["M9", 396.48, 144.40],
  ["M9", 439.68, 136.40],
  ["M9", 439.68, 140.40],
  ["M9", 439.68, 144.40],
  ["M9", 482.88, 136.40],
  ["M9", 482.88, 140.40],
  ["M9", 482.88, 144.40],
  ["M9", 29.28, 158.00],
  ["M9", 29.28, 162.00],
  ["M9", 29.28, 166.00],
  ["M9", 72.48, 158.00],
  ["M9", 72.48, 162.00],
  ["M9", 72.48, 166.00],
  ["M9", 115.68, 158.00],
  ["M9", 115.68, 162.00],
  ["M9", 115.68, 166.00],
  ["M9", 158.88, 158.00],
  ["M9", 158.88, 162.00],
  ["M9", 158.88, 166.00],
  ["M9", 202.08, 158.00],
  ["M9", 202.08, 162.00],
  ["M9", 202.08, 166.00],
  ["M9", 245.28, 158.00],
  ["M9", 245.28, 162.00],
  ["M9", 245.28, 166.00],
  ["M9", 288.48, 158.00],
  ["M9", 288.48, 162.00],
  ["M9", 288.48, 166.00],
  ["M9", 331.68, 158.00],
  ["M9", 331.68, 162.00],
  ["M9", 331.68, 166.00],
  ["M9", 374.88, 158.00],
  ["M9", 374.88, 162.00],
  ["M9", 374.88, 166.00],
  ["M9", 418.08, 158.00],
  ["M9", 418.08, 162.00],
  ["M9", 418.08, 166.00],
  ["M9", 461.28, 158.00],
  ["M9", 461.28, 162.00],
  ["M9", 461.28, 166.00],
  ["M9", 7.68, 179.60],
  ["M9", 7.68, 183.60],
  ["M9", 7.68, 187.60],
  ["M9", 50.88, 179.60],
  ["M9", 50.88, 183.60],
  ["M9", 50.88, 187.60],
  ["M9", 94.08, 179.60],
  ["M9", 94.08, 183.60],
  ["M9", 94.08, 187.60],
  ["M9", 137.28, 179.60],
  ["M9", 137.28, 183.60],
  ["M9", 137.28, 187.60],
  ["M9", 180.48, 179.60],
  ["M9", 180.48, 183.60],
  ["M9", 180.48, 187.60],
  ["M9", 223.68, 179.60],
  ["M9", 223.68, 183.60],
  ["M9", 223.68, 187.60],
  ["M9", 266.88, 179.60],
  ["M9", 266.88, 183.60],
  ["M9", 266.88, 187.60],
  ["M9", 310.08, 179.60],
  ["M9", 310.08, 183.60],
  ["M9", 310.08, 187.60],
  ["M9", 353.28, 179.60],
  ["M9", 353.28, 183.60],
  ["M9", 353.28, 187.60],
  ["M9", 396.48, 179.60],
  ["M9", 396.48, 183.60],
  ["M9", 396.48, 187.60],
  ["M9", 439.68, 179.60],
  ["M9", 439.68, 183.60],
  ["M9", 439.68, 187.60],
  ["M9", 482.88, 179.60],
  ["M9", 482.88, 183.60],
  ["M9", 482.88, 187.60],
  ["M9", 29.28, 201.20],
  ["M9", 29.28, 205.20],
  ["M9", 29.28, 209.20],
  ["M9", 72.48, 201.20],
  ["M9", 72.48, 205.20],
  ["M9", 72.48, 209.20],
  ["M9", 115.68, 201.20],
  ["M9", 115.68, 205.20],
  ["M9", 115.68, 209.20],
  ["M9", 158.88, 201.20],
  ["M9", 158.88, 205.20],
  ["M9", 158.88, 209.20],
  ["M9", 202.08, 201.20],
  ["M9", 202.08, 205.20],
  ["M9", 202.08, 209.20],
  ["M9", 245.28, 201.20],
  ["M9", 245.28, 205.20],
  ["M9", 245.28, 209.20],
  ["M9", 288.48, 201.20],
  ["M9", 288.48, 205.20],
  ["M9", 288.48, 209.20],
  ["M9", 331.68, 201.20],
  ["M9", 331.68, 205.20],
  ["M9", 331.68, 209.20],
  ["M9", 374.88, 201.20],
  ["M9", 374.88, 205.20],
  ["M9", 374.88, 209.20],
  ["M9", 418.08, 201.20],
  ["M9", 418.08, 205.20],
  ["M9", 418.08, 209.20],
  ["M9", 461.28, 201.20],
  ["M9", 461.28, 205.20],
  ["M9", 461.28, 209.20],
  ["M9", 7.68, 222.80],
  ["M9", 7.68, 226.80],
  ["M9", 7.68, 230.80],
  ["M9", 50.88, 222.80],
  ["M9", 50.88, 226.80],
  ["M9", 50.88, 230.80],
  ["M9", 94.08, 222.80],
  ["M9", 94.08, 226.80],
  ["M9", 94.08, 230.80],
  ["M9", 137.28, 222.80],
  ["M9", 137.28, 226.80],
  ["M9", 137.28, 230.80],
  ["M9", 180.48, 222.80],
  ["M9", 180.48, 226.80],
  ["M9", 180.48, 230.80],
  ["M9", 223.68, 222.80],
  ["M9", 223.68, 226.80],
  ["M9", 223.68, 230.80],
  ["M9", 266.88, 222.80],
  ["M9", 266.88, 226.80],
  ["M9", 266.88, 230.80],
  ["M9", 310.08, 222.80],
  ["M9", 310.08, 226.80],
  ["M9", 310.08, 230.80],
  ["M9", 353.28, 222.80],
  ["M9", 353.28, 226.80],
  ["M9", 353.28, 230.80],
  ["M9", 396.48, 222.80],
  ["M9", 396.48, 226.80],
  ["M9", 396.48, 230.80],
  ["M9", 439.68, 222.80],
  ["M9", 439.68, 226.80],
  ["M9", 439.68, 230.80],
  ["M9", 482.88, 222.80],
  ["M9", 482.88, 226.80],
  ["M9", 482.88, 230.80],
  ["M9", 29.28, 244.40],
  ["M9", 29.28, 248.40],
  ["M9", 29.28, 252.40],
  ["M9", 72.48, 244.40],
  ["M9", 72.48, 248.40],
  ["M9", 72.48, 252.40],
  ["M9", 115.68, 244.40],
  ["M9", 115.68, 248.40],
  ["M9", 115.68, 252.40],
  ["M9", 158.88, 244.40],
  ["M9", 158.88, 248.40],
  ["M9", 158.88, 252.40],
  ["M9", 202.08, 244.40],
  ["M9", 202.08, 248.40],
  ["M9", 202.08, 252.40],
  ["M9", 245.28, 244.40],
  ["M9", 245.28, 248.40],
  ["M9", 245.28, 252.40],
  ["M9", 288.48, 244.40],
  ["M9", 288.48, 248.40],
  ["M9", 288.48, 252.40],
  ["M9", 331.68, 244.40],
  ["M9", 331.68, 248.40],
  ["M9", 331.68, 252.40],
  ["M9", 374.88, 244.40],
  ["M9", 374.88, 248.40],
  ["M9", 374.88, 252.40],
  ["M9", 418.08, 244.40],
  ["M9", 418.08, 248.40],
  ["M9", 418.08, 252.40],
  ["M9", 461.28, 244.40],
  ["M9", 461.28, 248.40],
  ["M9", 461.28, 252.40],
  ["M9", 7.68, 266.00],
  ["M9", 7.68, 270.00],
  ["M9", 7.68, 274.00],
  ["M9", 50.88, 266.00],
  ["M9", 50.88, 270.00],
  ["M9", 50.88, 274.00],
  ["M9", 94.08, 266.00],
  ["M9", 94.08, 270.00],
  ["M9", 94.08, 274.00],
  ["M9", 137.28, 266.00],
  ["M9", 137.28, 270.00],
  ["M9", 137.28, 274.00],
  ["M9", 180.48, 266.00],
  ["M9", 180.48, 270.00],
  ["M9", 180.48, 274.00],
  ["M9", 223.68, 266.00],
  ["M9", 223.68, 270.00],
  ["M9", 223.68, 274.00],
  ["M9", 266.88, 266.00],
  ["M9", 266.88, 270.00],
  ["M9", 266.88, 274.00],
  ["M9", 310.08, 266.00],
  ["M9", 310.08, 270.00],
  ["M9", 310.08, 274.00],
  ["M9", 353.28, 266.00],
  ["M9", 353.28, 270.00],
  ["M9", 353.28, 274.00],
  ["M9", 396.48, 266.00],
  ["M9", 396.48, 270.00],
  ["M9", 396.48, 274.00],
  ["M9", 439.68, 266.00],
  ["M9", 439.68, 270.00],
  ["M9", 439.68, 274.00],
  ["M9", 482.88, 266.00],
  ["M9", 482.88, 270.00],
  ["M9", 482.88, 274.00],
  ["M9", 29.28, 287.60],
  ["M9", 29.28, 291.60],
  ["M9", 29.28, 295.60],
  ["M9", 72.48, 287.60],
  ["M9", 72.48, 291.60],
  ["M9", 72.48, 295.60],
  ["M9", 115.68, 287.60],
  ["M9", 115.68, 291.60],
  ["M9", 115.68, 295.60],
  ["M9", 158.88, 287.60],
  ["M9", 158.88, 291.60],
  ["M9", 158.88, 295.60],
  ["M9", 202.08, 287.60],
  ["M9", 202.08, 291.60],
  ["M9", 202.08, 295.60],
  ["M9", 245.28, 287.60],
  ["M9", 245.28, 291.60],
  ["M9", 245.28, 295.60],
  ["M9", 288.48, 287.60],
  ["M9", 288.48, 291.60],
  ["M9", 288.48, 295.60],
  ["M9", 331.68, 287.60],
  ["M9", 331.68, 291.60],
  ["M9", 331.68, 295.60],
  ["M9", 374.88, 287.60],
  ["M9", 374.88, 291.60],
  ["M9", 374.88, 295.60],
  ["M9", 418.08, 287.60],
  ["M9", 418.08, 291.60],
  ["M9", 418.08, 295.60],
  ["M9", 461.28, 287.60],
  ["M9", 461.28, 291.60],
  ["M9", 461.28, 295.60]
]
VSS = [
  ["M9", 26.68, 6.80],
  ["M9", 26.68, 10.80],
  ["M9", 26.68, 14.80],
  ["M9", 69.88, 6.80],
  ["M9", 69.88, 10.80],
  ["M9", 69.88, 14.80],
  ["M9", 113.08, 6.80],
  ["M9", 113.08, 10.80],
  ["M9", 113.08, 14.80],
  ["M9", 156.28, 6.80],
  ["M9", 156.28, 10.80],
  ["M9", 156.28, 14.80],
  ["M9", 199.48, 6.80],
  ["M9", 199.48, 10.80],
  ["M9", 199.48, 14.80],
  ["M9", 242.68, 6.80],
  ["M9", 242.68, 10.80],
  ["M9", 242.68, 14.80],
  ["M9", 285.88, 6.80],
  ["M9", 285.88, 10.80],
  ["M9", 285.88, 14.80],
  ["M9", 329.08, 6.80],
  ["M9", 329.08, 10.80],
  ["M9", 329.08, 14.80],
  ["M9", 372.28, 6.80],
  ["M9", 372.28, 10.80],
  ["M9", 372.28, 14.80],
  ["M9", 415.48, 6.80],
  ["M9", 415.48, 10.80],
  ["M9", 415.48, 14.80],
  ["M9", 458.68, 6.80],
  ["M9", 458.68, 10.80],
  ["M9", 458.68, 14.80],
  ["M9", 5.08, 28.40],
  ["M9", 5.08, 32.40],
  ["M9", 5.08, 36.40],
  ["M9", 48.28, 28.40],
  ["M9", 48.28, 32.40],
  ["M9", 48.28, 36.40],
  ["M9", 91.48, 28.40],
  ["M9", 91.48, 32.40],
  ["M9", 91.48, 36.40],
  ["M9", 134.68, 28.40],
  ["M9", 134.68, 32.40],
  ["M9", 134.68, 36.40],
  ["M9", 177.88, 28.40],
  ["M9", 177.88, 32.40],
  ["M9", 177.88, 36.40],
  ["M9", 221.08, 28.40],
  ["M9", 221.08, 32.40],
  ["M9", 221.08, 36.40],
  ["M9", 264.28, 28.40],
  ["M9", 264.28, 32.40],
  ["M9", 264.28, 36.40],
  ["M9", 307.48, 28.40],
  ["M9", 307.48, 32.40],
  ["M9", 307.48, 36.40],
  ["M9", 350.68, 28.40],
  ["M9", 350.68, 32.40],
  ["M9", 350.68, 36.40],
  ["M9", 393.88, 28.40],
  ["M9", 393.88, 32.40],
  ["M9", 393.88, 36.40],
  ["M9", 437.08, 28.40],
  ["M9", 437.08, 32.40],
  ["M9", 437.08, 36.40],
  ["M9", 480.28, 28.40],
  ["M9", 480.28, 32.40],
  ["M9", 480.28, 36.40],
  ["M9", 26.68, 50.00],
  ["M9", 26.68, 54.00],
  ["M9", 26.68, 58.00],
  ["M9", 69.88, 50.00],
  ["M9", 69.88, 54.00],
  ["M9", 69.88, 58.00],
  ["M9", 113.08, 50.00],
  ["M9", 113.08, 54.00],
  ["M9", 113.08, 58.00],
  ["M9", 156.28, 50.00],
  ["M9", 156.28, 54.00],
  ["M9", 156.28, 58.00],
  ["M9", 199.48, 50.00],
  ["M9", 199.48, 54.00],
  ["M9", 199.48, 58.00],
  ["M9", 242.68, 50.00],
  ["M9", 242.68, 54.00],
  ["M9", 242.68, 58.00],
  ["M9", 285.88, 50.00],
  ["M9", 285.88, 54.00],
  ["M9", 285.88, 58.00],
  ["M9", 329.08, 50.00],
  ["M9", 329.08, 54.00],
  ["M9", 329.08, 58.00],
  ["M9", 372.28, 50.00],
  ["M9", 372.28, 54.00],
  ["M9", 372.28, 58.00],
  ["M9", 415.48, 50.00],
  ["M9", 415.48, 54.00],
  ["M9", 415.48, 58.00],
  ["M9", 458.68, 50.00],
  ["M9", 458.68, 54.00],
  ["M9", 458.68, 58.00],
  ["M9", 5.08, 71.60],
  ["M9", 5.08, 75.60],
  ["M9", 5.08, 79.60],
  ["M9", 48.28, 71.60],
  ["M9", 48.28, 75.60],
  ["M9", 48.28, 79.60],
  ["M9", 91.48, 71.60],
  ["M9", 91.48, 75.60],
  ["M9", 91.48, 79.60],
  ["M9", 134.68, 71.60],
  ["M9", 134.68, 75.60],
  ["M9", 134.68, 79.60],
  ["M9", 177.88, 71.60],
  ["M9", 177.88, 75.60],
  ["M9", 177.88, 79.60],
  ["M9", 221.08, 71.60],
  ["M9", 221.08, 75.60],
  ["M9", 221.08, 79.60],
  ["M9", 264.28, 71.60],
  ["M9", 264.28, 75.60],
  ["M9", 264.28, 79.60],
  ["M9", 307.48, 71.60],
  ["M9", 307.48, 75.60],
  ["M9", 307.48, 79.60],
  ["M9", 350.68, 71.60],
  ["M9", 350.68, 75.60],
  ["M9", 350.68, 79.60],
  ["M9", 393.88, 71.60],
  ["M9", 393.88, 75.60],
  ["M9", 393.88, 79.60],
  ["M9", 437.08, 71.60],
  ["M9", 437.08, 75.60],
  ["M9", 437.08, 79.60],
  ["M9", 480.28, 71.60],
  ["M9", 480.28, 75.60],
  ["M9", 480.28, 79.60],
  ["M9", 26.68, 93.20],
  ["M9", 26.68, 97.20],
  ["M9", 26.68, 101.20],
  ["M9", 69.88, 93.20],
  ["M9", 69.88, 97.20],
  ["M9", 69.88, 101.20],
  ["M9", 113.08, 93.20],
  ["M9", 113.08, 97.20],
  ["M9", 113.08, 101.20],
  ["M9", 156.28, 93.20],
  ["M9", 156.28, 97.20],
  ["M9", 156.28, 101.20],
  ["M9", 199.48, 93.20],
  ["M9", 199.48, 97.20],
  ["M9", 199.48, 101.20],
  ["M9", 242.68, 93.20],
  ["M9", 242.68, 97.20],
  ["M9", 242.68, 101.20],
  ["M9", 285.88, 93.20],
  ["M9", 285.88, 97.20],
  ["M9", 285.88, 101.20],
  ["M9", 329.08, 93.20],
  ["M9", 329.08, 97.20],
  ["M9", 329.08, 101.20],
  ["M9", 372.28, 93.20],
  ["M9", 372.28, 97.20],
  ["M9", 372.28, 101.20],
  ["M9", 415.48, 93.20],
  ["M9", 415.48, 97.20],
  ["M9", 415.48, 101.20],
  ["M9", 458.68, 93.20],
  ["M9", 458.68, 97.20],
  ["M9", 458.68, 101.20],
  ["M9", 5.08, 114.80],
  ["M9", 5.08, 118.80],
  ["M9", 5.08, 122.80],
  ["M9", 48.28, 114.80],
  ["M9", 48.28, 118.80],
  ["M9", 48.28, 122.80],
  ["M9", 91.48, 114.80],
  ["M9", 91.48, 118.80],
  ["M9", 91.48, 122.80],
  ["M9", 134.68, 114.80],
  ["M9", 134.68, 118.80],
  ["M9", 134.68, 122.80],
  ["M9", 177.88, 114.80],
  ["M9", 177.88, 118.80],
  ["M9", 177.88, 122.80],
  ["M9", 221.08, 114.80],
  ["M9", 221.08, 118.80],
  ["M9", 221.08, 122.80],
  ["M9", 264.28, 114.80],
  ["M9", 264.28, 118.80],
  ["M9", 264.28, 122.80],
  ["M9", 307.48, 114.80],
  ["M9", 307.48, 118.80],
  ["M9", 307.48, 122.80],
  ["M9", 350.68, 114.80],
  ["M9", 350.68, 118.80],
  ["M9", 350.68, 122.80],
  ["M9", 393.88, 114.80],
  ["M9", 393.88, 118.80],
  ["M9", 393.88, 122.80],
  ["M9", 437.08, 114.80],
  ["M9", 437.08, 118.80],
  ["M9", 437.08, 122.80],
  ["M9", 480.28, 114.80],
  ["M9", 480.28, 118.80],
  ["M9", 480.28, 122.80],
  ["M9", 26.68, 136.40],
  ["M9", 26.68, 140.40],
  ["M9", 26.68, 144.40],
  ["M9", 69.88, 136.40],
  ["M9", 69.88, 140.40],
  ["M9", 69.88, 144.40],
  ["M9", 113.08, 136.40],
  ["M9", 113.08, 140.40],
  ["M9", 113.08, 144.40],
  ["M9", 156.28, 136.40],
  ["M9", 156.28, 140.40],
  ["M9", 156.28, 144.40],
  ["M9", 199.48, 136.40],
  ["M9", 199.48, 140.40],
  ["M9", 199.48, 144.40],
  ["M9", 242.68, 136.40],
  ["M9", 242.68, 140.40],
  ["M9", 242.68, 144.40],
  ["M9", 285.88, 136.40],
  ["M9", 285.88, 140.40],
  ["M9", 285.88, 144.40],
  ["M9", 329.08, 136.40],
  ["M9", 329.08, 140.40],
  ["M9", 329.08, 144.40],
  ["M9", 372.28, 136.40],
  ["M9", 372.28, 140.40],
  ["M9", 372.28, 144.40],
  ["M9", 415.48, 136.40],
  ["M9", 415.48, 140.40],
  ["M9", 415.48, 144.40],
  ["M9", 458.68, 136.40],
  ["M9", 458.68, 140.40],
  ["M9", 458.68, 144.40],
  ["M9", 5.08, 158.00],
  ["M9", 5.08, 162.00],
  ["M9", 5.08, 166.00],
  ["M9", 48.28, 158.00],
  ["M9", 48.28, 162.00],
  ["M9", 48.28, 166.00],
  ["M9", 91.48, 158.00],
  ["M9", 91.48, 162.00],
  ["M9", 91.48, 166.00],
  ["M9", 134.68, 158.00],
  ["M9", 134.68, 162.00],
  ["M9", 134.68, 166.00],
  ["M9", 177.88, 158.00],
  ["M9", 177.88, 162.00],
  ["M9", 177.88, 166.00],
  ["M9", 221.08, 158.00],
  ["M9", 221.08, 162.00],
  ["M9", 221.08, 166.00],
  ["M9", 264.28, 158.00],
  ["M9", 264.28, 162.00],
  ["M9", 264.28, 166.00],
  ["M9", 307.48, 158.00],
  ["M9", 307.48, 162.00],
  ["M9", 307.48, 166.00],
  ["M9", 350.68, 158.00],
  ["M9", 350.68, 162.00],
  ["M9", 350.68, 166.00],
  ["M9", 393.88, 158.00],
  ["M9", 393.88, 162.00],
  ["M9", 393.88, 166.00],
  ["M9", 437.08, 158.00],
  ["M9", 437.08, 162.00],
  ["M9", 437.08, 166.00],
  ["M9", 480.28, 158.00],
  ["M9", 480.28, 162.00],
  ["M9", 480.28, 166.00],
  ["M9", 26.68, 179.60],
  ["M9", 26.68, 183.60],
  ["M9", 26.68, 187.60],
  ["M9", 69.88, 179.60],
  ["M9", 69.88, 183.60],
  ["M9", 69.88, 187.60],
  ["M9", 113.08, 179.60],
  ["M9", 113.08, 183.60],
  ["M9", 113.08, 187.60],
  ["M9", 156.28, 179.60],
  ["M9", 156.28, 183.60],
  ["M9", 156.28, 187.60],
  ["M9", 199.48, 179.60],
  ["M9", 199.48, 183.60],
  ["M9", 199.48, 187.60],
  ["M9", 242.68, 179.60],
  ["M9", 242.68, 183.60],
  ["M9", 242.68, 187.60],
  ["M9", 285.88, 179.60],
  ["M9", 285.88, 183.60],
  ["M9", 285.88, 187.60],
  ["M9", 329.08, 179.60],
  ["M9", 329.08, 183.60],
  ["M9", 329.08, 187.60],
  ["M9", 372.28, 179.60],
  ["M9", 372.28, 183.60],
  ["M9", 372.28, 187.60],
  ["M9", 415.48, 179.60],
  ["M9", 415.48, 183.60],
  ["M9", 415.48, 187.60],
  ["M9", 458.68, 179.60],
  ["M9", 458.68, 183.60],
  ["M9", 458.68, 187.60],
  ["M9", 5.08, 201.20],
  ["M9", 5.08, 205.20],
  ["M9", 5.08, 209.20],
  ["M9", 48.28, 201.20],
  ["M9", 48.28, 205.20],
  ["M9", 48.28, 209.20],
  ["M9", 91.48, 201.20],
  ["M9", 91.48, 205.20],
  ["M9", 91.48, 209.20],
  ["M9", 134.68, 201.20],
  ["M9", 134.68, 205.20],
  ["M9", 134.68, 209.20],
  ["M9", 177.88, 201.20],
  ["M9", 177.88, 205.20],
  ["M9", 177.88, 209.20],
  ["M9", 221.08, 201.20],
  ["M9", 221.08, 205.20],
  ["M9", 221.08, 209.20],
  ["M9", 264.28, 201.20],
  ["M9", 264.28, 205.20],
  ["M9", 264.28, 209.20],
  ["M9", 307.48, 201.20],
  ["M9", 307.48, 205.20],
  ["M9", 307.48, 209.20],
  ["M9", 350.68, 201.20],
  ["M9", 350.68, 205.20],
  ["M9", 350.68, 209.20],
  ["M9", 393.88, 201.20],
  ["M9", 393.88, 205.20],
  ["M9", 393.88, 209.20],
  ["M9", 437.08, 201.20],
  ["M9", 437.08, 205.20],
  ["M9", 437.08, 209.20],
  ["M9", 480.28, 201.20],
  ["M9", 480.28, 205.20],
  ["M9", 480.28, 209.20],
  ["M9", 26.68, 222.80],
  ["M9", 26.68, 226.80],
  ["M9", 26.68, 230.80],
  ["M9", 69.88, 222.80],
  ["M9", 69.88, 226.80],
  ["M9", 69.88, 230.80],
  ["M9", 113.08, 222.80],
  ["M9", 113.08, 226.80],
  ["M9", 113.08, 230.80],
  ["M9", 156.28, 222.80],
  ["M9", 156.28, 226.80],
  ["M9", 156.28, 230.80],
  ["M9", 199.48, 222.80],
  ["M9", 199.48, 226.80],
  ["M9", 199.48, 230.80],
  ["M9", 242.68, 222.80],
  ["M9", 242.68, 226.80],
  ["M9", 242.68, 230.80],
  ["M9", 285.88, 222.80],
  ["M9", 285.88, 226.80],
  ["M9", 285.88, 230.80],
  ["M9", 329.08, 222.80],
  ["M9", 329.08, 226.80],
  ["M9", 329.08, 230.80],
  ["M9", 372.28, 222.80],
  ["M9", 372.28, 226.80],
  ["M9", 372.28, 230.80],
  ["M9", 415.48, 222.80],
  ["M9", 415.48, 226.80],
  ["M9", 415.48, 230.80],
  ["M9", 458.68, 222.80],
  ["M9", 458.68, 226.80],
  ["M9", 458.68, 230.80],
  ["M9", 5.08, 244.40],
  ["M9", 5.08, 248.40],
  ["M9", 5.08, 252.40],
  ["M9", 48.28, 244.40],
  ["M9", 48.28, 248.40],
  ["M9", 48.28, 252.40],
  ["M9", 91.48, 244.40],
  ["M9", 91.48, 248.40],
  ["M9", 91.48, 252.40],
  ["M9", 134.68, 244.40],
  ["M9", 134.68, 248.40],
  ["M9", 134.68, 252.40],
  ["M9", 177.88, 244.40],
  ["M9", 177.88, 248.40],
  ["M9", 177.88, 252.40],
  ["M9", 221.08, 244.40],
  ["M9", 221.08, 248.40],
  ["M9", 221.08, 252.40],
  ["M9", 264.28, 244.40],
  ["M9", 264.28, 248.40],
  ["M9", 264.28, 252.40],
  ["M9", 307.48, 244.40],
  ["M9", 307.48, 248.40],
  ["M9", 307.48, 252.40],
  ["M9", 350.68, 244.40],
  ["M9", 350.68, 248.40],
  ["M9", 350.68, 252.40],
  ["M9", 393.88, 244.40],
  ["M9", 393.88, 248.40],
  ["M9", 393.88, 252.40],
  ["M9", 437.08, 244.40],
  ["M9", 437.08, 248.40],
  ["M9", 437.08, 252.40],
  ["M9", 480.28, 244.40],
  ["M9", 480.28, 248.40],
  ["M9", 480.28, 252.40],
  ["M9", 26.68, 266.00],
  ["M9", 26.68, 270.00],
  ["M9", 26.68, 274.00],
  ["M9", 69.88, 266.00],
  ["M9", 69.88, 270.00],
  ["M9", 69.88, 274.00],
  ["M9", 113.08, 266.00],
  ["M9", 113.08, 270.00],
  ["M9", 113.08, 274.00],
  ["M9", 156.28, 266.00],
  ["M9", 156.28, 270.00],
  ["M9", 156.28, 274.00],
  ["M9", 199.48, 266.00],
  ["M9", 199.48, 270.00],
  ["M9", 199.48, 274.00],
  ["M9", 242.68, 266.00],
  ["M9", 242.68, 270.00],
  ["M9", 242.68, 274.00],
  ["M9", 285.88, 266.00],
  ["M9", 285.88, 270.00],
  ["M9", 285.88, 274.00],
  ["M9", 329.08, 266.00],
  ["M9", 329.08, 270.00],
  ["M9", 329.08, 274.00],
  ["M9", 372.28, 266.00],
  ["M9", 372.28, 270.00],
  ["M9", 372.28, 274.00],
  ["M9", 415.48, 266.00],
  ["M9", 415.48, 270.00],
  ["M9", 415.48, 274.00],
  ["M9", 458.68, 266.00],
  ["M9", 458.68, 270.00],
  ["M9", 458.68, 274.00],
  ["M9", 5.08, 287.60],
  ["M9", 5.08, 291.60],
  ["M9", 5.08, 295.60],
  ["M9", 48.28, 287.60],
  ["M9", 48.28, 291.60],
  ["M9", 48.28, 295.60],
  ["M9", 91.48, 287.60],
  ["M9", 91.48, 291.60],
  ["M9", 91.48, 295.60],
  ["M9", 134.68, 287.60],
  ["M9", 134.68, 291.60],
  ["M9", 134.68, 295.60],
  ["M9", 177.88, 287.60],
  ["M9", 177.88, 291.60],
  ["M9", 177.88, 295.60],
  ["M9", 221.08, 287.60],
  ["M9", 221.08, 291.60],
  ["M9", 221.08, 295.60],
  ["M9", 264.28, 287.60],
  ["M9", 264.28, 291.60],
  ["M9", 264.28, 295.60],
  ["M9", 307.48, 287.60],
  ["M9", 307.48, 291.60],
  ["M9", 307.48, 295.60],
  ["M9", 350.68, 287.60],
  ["M9", 350.68, 291.60],
  ["M9", 350.68, 295.60],
  ["M9", 393.88, 287.60],
  ["M9", 393.88, 291.60],
  ["M9", 393.88, 295.60],
  ["M9", 437.08, 287.60],
  ["M9", 437.08, 291.60],
  ["M9", 437.08, 295.60],
  ["M9", 480.28, 287.60],
  ["M9", 480.28, 291.60],
  ["M9", 480.28, 295.60]
]
