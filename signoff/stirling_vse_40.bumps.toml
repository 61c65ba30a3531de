# the derivative's supply feed points: its outline holds eight whole VDD bump columns and seven VSS ones
# on the 40 um grid, in the same four rows, and the PLL pair's bumps move with the macro
# supplies
# feed points are the chip's bumps, modelled on the M9 straps under their 16 um pads. VDD and VSS bumps
# stand on a 40 um grid in four rows, each VSS bump 20 um east of a VDD bump. The PLL pair has one bump a
# net over its own end of the macro's north half, whose pad reaches two of that net's four straps.
# x is the floorplan's strap centre.
[power]
# feed points written by scripts/bump_sources.py --vdd-columns 8 --vss-columns 7 --pll-shift 10.368
sources.VDD = [
  ["M9", 4.66, 6.50], ["M9", 4.66, 10.50], ["M9", 4.66, 14.50], ["M9", 4.66, 18.50], ["M9", 9.16, 6.50], ["M9", 9.16, 10.50], ["M9", 9.16, 14.50], ["M9", 9.16, 18.50],
  ["M9", 13.66, 6.50], ["M9", 13.66, 10.50], ["M9", 13.66, 14.50], ["M9", 13.66, 18.50], ["M9", 18.16, 6.50], ["M9", 18.16, 10.50], ["M9", 18.16, 14.50], ["M9", 18.16, 18.50],
  ["M9", 44.66, 6.50], ["M9", 44.66, 10.50], ["M9", 44.66, 14.50], ["M9", 44.66, 18.50], ["M9", 49.16, 6.50], ["M9", 49.16, 10.50], ["M9", 49.16, 14.50], ["M9", 49.16, 18.50],
  ["M9", 53.66, 6.50], ["M9", 53.66, 10.50], ["M9", 53.66, 14.50], ["M9", 53.66, 18.50], ["M9", 58.16, 6.50], ["M9", 58.16, 10.50], ["M9", 58.16, 14.50], ["M9", 58.16, 18.50],
  ["M9", 84.66, 6.50], ["M9", 84.66, 10.50], ["M9", 84.66, 14.50], ["M9", 84.66, 18.50], ["M9", 89.16, 6.50], ["M9", 89.16, 10.50], ["M9", 89.16, 14.50], ["M9", 89.16, 18.50],
  ["M9", 93.66, 6.50], ["M9", 93.66, 10.50], ["M9", 93.66, 14.50], ["M9", 93.66, 18.50], ["M9", 98.16, 6.50], ["M9", 98.16, 10.50], ["M9", 98.16, 14.50], ["M9", 98.16, 18.50],
  ["M9", 124.66, 6.50], ["M9", 124.66, 10.50], ["M9", 124.66, 14.50], ["M9", 124.66, 18.50], ["M9", 129.16, 6.50], ["M9", 129.16, 10.50], ["M9", 129.16, 14.50], ["M9", 129.16, 18.50],
  ["M9", 133.66, 6.50], ["M9", 133.66, 10.50], ["M9", 133.66, 14.50], ["M9", 133.66, 18.50], ["M9", 138.16, 6.50], ["M9", 138.16, 10.50], ["M9", 138.16, 14.50], ["M9", 138.16, 18.50],
  ["M9", 164.66, 6.50], ["M9", 164.66, 10.50], ["M9", 164.66, 14.50], ["M9", 164.66, 18.50], ["M9", 169.16, 6.50], ["M9", 169.16, 10.50], ["M9", 169.16, 14.50], ["M9", 169.16, 18.50],
  ["M9", 173.66, 6.50], ["M9", 173.66, 10.50], ["M9", 173.66, 14.50], ["M9", 173.66, 18.50], ["M9", 178.16, 6.50], ["M9", 178.16, 10.50], ["M9", 178.16, 14.50], ["M9", 178.16, 18.50],
  ["M9", 204.66, 6.50], ["M9", 204.66, 10.50], ["M9", 204.66, 14.50], ["M9", 204.66, 18.50], ["M9", 209.16, 6.50], ["M9", 209.16, 10.50], ["M9", 209.16, 14.50], ["M9", 209.16, 18.50],
  ["M9", 213.66, 6.50], ["M9", 213.66, 10.50], ["M9", 213.66, 14.50], ["M9", 213.66, 18.50], ["M9", 218.16, 6.50], ["M9", 218.16, 10.50], ["M9", 218.16, 14.50], ["M9", 218.16, 18.50],
  ["M9", 244.66, 6.50], ["M9", 244.66, 10.50], ["M9", 244.66, 14.50], ["M9", 244.66, 18.50], ["M9", 249.16, 6.50], ["M9", 249.16, 10.50], ["M9", 249.16, 14.50], ["M9", 249.16, 18.50],
  ["M9", 253.66, 6.50], ["M9", 253.66, 10.50], ["M9", 253.66, 14.50], ["M9", 253.66, 18.50], ["M9", 258.16, 6.50], ["M9", 258.16, 10.50], ["M9", 258.16, 14.50], ["M9", 258.16, 18.50],
  ["M9", 284.66, 6.50], ["M9", 284.66, 10.50], ["M9", 284.66, 14.50], ["M9", 284.66, 18.50], ["M9", 289.16, 6.50], ["M9", 289.16, 10.50], ["M9", 289.16, 14.50], ["M9", 289.16, 18.50],
  ["M9", 293.66, 6.50], ["M9", 293.66, 10.50], ["M9", 293.66, 14.50], ["M9", 293.66, 18.50], ["M9", 298.16, 6.50], ["M9", 298.16, 10.50], ["M9", 298.16, 14.50], ["M9", 298.16, 18.50],
  ["M9", 4.66, 46.50], ["M9", 4.66, 50.50], ["M9", 4.66, 54.50], ["M9", 4.66, 58.50], ["M9", 9.16, 46.50], ["M9", 9.16, 50.50], ["M9", 9.16, 54.50], ["M9", 9.16, 58.50],
  ["M9", 13.66, 46.50], ["M9", 13.66, 50.50], ["M9", 13.66, 54.50], ["M9", 13.66, 58.50], ["M9", 18.16, 46.50], ["M9", 18.16, 50.50], ["M9", 18.16, 54.50], ["M9", 18.16, 58.50],
  ["M9", 44.66, 46.50], ["M9", 44.66, 50.50], ["M9", 44.66, 54.50], ["M9", 44.66, 58.50], ["M9", 49.16, 46.50], ["M9", 49.16, 50.50], ["M9", 49.16, 54.50], ["M9", 49.16, 58.50],
  ["M9", 53.66, 46.50], ["M9", 53.66, 50.50], ["M9", 53.66, 54.50], ["M9", 53.66, 58.50], ["M9", 58.16, 46.50], ["M9", 58.16, 50.50], ["M9", 58.16, 54.50], ["M9", 58.16, 58.50],
  ["M9", 84.66, 46.50], ["M9", 84.66, 50.50], ["M9", 84.66, 54.50], ["M9", 84.66, 58.50], ["M9", 89.16, 46.50], ["M9", 89.16, 50.50], ["M9", 89.16, 54.50], ["M9", 89.16, 58.50],
  ["M9", 93.66, 46.50], ["M9", 93.66, 50.50], ["M9", 93.66, 54.50], ["M9", 93.66, 58.50], ["M9", 98.16, 46.50], ["M9", 98.16, 50.50], ["M9", 98.16, 54.50], ["M9", 98.16, 58.50],
  ["M9", 124.66, 46.50], ["M9", 124.66, 50.50], ["M9", 124.66, 54.50], ["M9", 124.66, 58.50], ["M9", 129.16, 46.50], ["M9", 129.16, 50.50], ["M9", 129.16, 54.50], ["M9", 129.16, 58.50],
  ["M9", 133.66, 46.50], ["M9", 133.66, 50.50], ["M9", 133.66, 54.50], ["M9", 133.66, 58.50], ["M9", 138.16, 46.50], ["M9", 138.16, 50.50], ["M9", 138.16, 54.50], ["M9", 138.16, 58.50],
  ["M9", 164.66, 46.50], ["M9", 164.66, 50.50], ["M9", 164.66, 54.50], ["M9", 164.66, 58.50], ["M9", 169.16, 46.50], ["M9", 169.16, 50.50], ["M9", 169.16, 54.50], ["M9", 169.16, 58.50],
  ["M9", 173.66, 46.50], ["M9", 173.66, 50.50], ["M9", 173.66, 54.50], ["M9", 173.66, 58.50], ["M9", 178.16, 46.50], ["M9", 178.16, 50.50], ["M9", 178.16, 54.50], ["M9", 178.16, 58.50],
  ["M9", 204.66, 46.50], ["M9", 204.66, 50.50], ["M9", 204.66, 54.50], ["M9", 204.66, 58.50], ["M9", 209.16, 46.50], ["M9", 209.16, 50.50], ["M9", 209.16, 54.50], ["M9", 209.16, 58.50],
  ["M9", 213.66, 46.50], ["M9", 213.66, 50.50], ["M9", 213.66, 54.50], ["M9", 213.66, 58.50], ["M9", 218.16, 46.50], ["M9", 218.16, 50.50], ["M9", 218.16, 54.50], ["M9", 218.16, 58.50],
  ["M9", 244.66, 46.50], ["M9", 244.66, 50.50], ["M9", 244.66, 54.50], ["M9", 244.66, 58.50], ["M9", 249.16, 46.50], ["M9", 249.16, 50.50], ["M9", 249.16, 54.50], ["M9", 249.16, 58.50],
  ["M9", 253.66, 46.50], ["M9", 253.66, 50.50], ["M9", 253.66, 54.50], ["M9", 253.66, 58.50], ["M9", 258.16, 46.50], ["M9", 258.16, 50.50], ["M9", 258.16, 54.50], ["M9", 258.16, 58.50],
  ["M9", 284.66, 46.50], ["M9", 284.66, 50.50], ["M9", 284.66, 54.50], ["M9", 284.66, 58.50], ["M9", 289.16, 46.50], ["M9", 289.16, 50.50], ["M9", 289.16, 54.50], ["M9", 289.16, 58.50],
  ["M9", 293.66, 46.50], ["M9", 293.66, 50.50], ["M9", 293.66, 54.50], ["M9", 293.66, 58.50], ["M9", 298.16, 46.50], ["M9", 298.16, 50.50], ["M9", 298.16, 54.50], ["M9", 298.16, 58.50],
  ["M9", 4.66, 86.50], ["M9", 4.66, 90.50], ["M9", 4.66, 94.50], ["M9", 4.66, 98.50], ["M9", 9.16, 86.50], ["M9", 9.16, 90.50], ["M9", 9.16, 94.50], ["M9", 9.16, 98.50],
  ["M9", 13.66, 86.50], ["M9", 13.66, 90.50], ["M9", 13.66, 94.50], ["M9", 13.66, 98.50], ["M9", 18.16, 86.50], ["M9", 18.16, 90.50], ["M9", 18.16, 94.50], ["M9", 18.16, 98.50],
  ["M9", 44.66, 86.50], ["M9", 44.66, 90.50], ["M9", 44.66, 94.50], ["M9", 44.66, 98.50], ["M9", 49.16, 86.50], ["M9", 49.16, 90.50], ["M9", 49.16, 94.50], ["M9", 49.16, 98.50],
  ["M9", 53.66, 86.50], ["M9", 53.66, 90.50], ["M9", 53.66, 94.50], ["M9", 53.66, 98.50], ["M9", 58.16, 86.50], ["M9", 58.16, 90.50], ["M9", 58.16, 94.50], ["M9", 58.16, 98.50],
  ["M9", 84.66, 86.50], ["M9", 84.66, 90.50], ["M9", 84.66, 94.50], ["M9", 84.66, 98.50], ["M9", 89.16, 86.50], ["M9", 89.16, 90.50], ["M9", 89.16, 94.50], ["M9", 89.16, 98.50],
  ["M9", 93.66, 86.50], ["M9", 93.66, 90.50], ["M9", 93.66, 94.50], ["M9", 93.66, 98.50], ["M9", 98.16, 86.50], ["M9", 98.16, 90.50], ["M9", 98.16, 94.50], ["M9", 98.16, 98.50],
  ["M9", 124.66, 86.50], ["M9", 124.66, 90.50], ["M9", 124.66, 94.50], ["M9", 124.66, 98.50], ["M9", 129.16, 86.50], ["M9", 129.16, 90.50], ["M9", 129.16, 94.50], ["M9", 129.16, 98.50],
  ["M9", 133.66, 86.50], ["M9", 133.66, 90.50], ["M9", 133.66, 94.50], ["M9", 133.66, 98.50], ["M9", 138.16, 86.50], ["M9", 138.16, 90.50], ["M9", 138.16, 94.50], ["M9", 138.16, 98.50],
  ["M9", 164.66, 86.50], ["M9", 164.66, 90.50], ["M9", 164.66, 94.50], ["M9", 164.66, 98.50], ["M9", 169.16, 86.50], ["M9", 169.16, 90.50], ["M9", 169.16, 94.50], ["M9", 169.16, 98.50],
  ["M9", 173.66, 86.50], ["M9", 173.66, 90.50], ["M9", 173.66, 94.50], ["M9", 173.66, 98.50], ["M9", 178.16, 86.50], ["M9", 178.16, 90.50], ["M9", 178.16, 94.50], ["M9", 178.16, 98.50],
  ["M9", 204.66, 86.50], ["M9", 204.66, 90.50], ["M9", 204.66, 94.50], ["M9", 204.66, 98.50], ["M9", 209.16, 86.50], ["M9", 209.16, 90.50], ["M9", 209.16, 94.50], ["M9", 209.16, 98.50],
  ["M9", 213.66, 86.50], ["M9", 213.66, 90.50], ["M9", 213.66, 94.50], ["M9", 213.66, 98.50], ["M9", 218.16, 86.50], ["M9", 218.16, 90.50], ["M9", 218.16, 94.50], ["M9", 218.16, 98.50],
  ["M9", 244.66, 86.50], ["M9", 244.66, 90.50], ["M9", 244.66, 94.50], ["M9", 244.66, 98.50], ["M9", 249.16, 86.50], ["M9", 249.16, 90.50], ["M9", 249.16, 94.50], ["M9", 249.16, 98.50],
  ["M9", 253.66, 86.50], ["M9", 253.66, 90.50], ["M9", 253.66, 94.50], ["M9", 253.66, 98.50], ["M9", 258.16, 86.50], ["M9", 258.16, 90.50], ["M9", 258.16, 94.50], ["M9", 258.16, 98.50],
  ["M9", 284.66, 86.50], ["M9", 284.66, 90.50], ["M9", 284.66, 94.50], ["M9", 284.66, 98.50], ["M9", 289.16, 86.50], ["M9", 289.16, 90.50], ["M9", 289.16, 94.50], ["M9", 289.16, 98.50],
  ["M9", 293.66, 86.50], ["M9", 293.66, 90.50], ["M9", 293.66, 94.50], ["M9", 293.66, 98.50], ["M9", 298.16, 86.50], ["M9", 298.16, 90.50], ["M9", 298.16, 94.50], ["M9", 298.16, 98.50],
  ["M9", 4.66, 126.50], ["M9", 4.66, 130.50], ["M9", 4.66, 134.50], ["M9", 4.66, 138.50], ["M9", 9.16, 126.50], ["M9", 9.16, 130.50], ["M9", 9.16, 134.50], ["M9", 9.16, 138.50],
  ["M9", 13.66, 126.50], ["M9", 13.66, 130.50], ["M9", 13.66, 134.50], ["M9", 13.66, 138.50], ["M9", 18.16, 126.50], ["M9", 18.16, 130.50], ["M9", 18.16, 134.50], ["M9", 18.16, 138.50],
  ["M9", 44.66, 126.50], ["M9", 44.66, 130.50], ["M9", 44.66, 134.50], ["M9", 44.66, 138.50], ["M9", 49.16, 126.50], ["M9", 49.16, 130.50], ["M9", 49.16, 134.50], ["M9", 49.16, 138.50],
  ["M9", 53.66, 126.50], ["M9", 53.66, 130.50], ["M9", 53.66, 134.50], ["M9", 53.66, 138.50], ["M9", 58.16, 126.50], ["M9", 58.16, 130.50], ["M9", 58.16, 134.50], ["M9", 58.16, 138.50],
  ["M9", 84.66, 126.50], ["M9", 84.66, 130.50], ["M9", 84.66, 134.50], ["M9", 84.66, 138.50], ["M9", 89.16, 126.50], ["M9", 89.16, 130.50], ["M9", 89.16, 134.50], ["M9", 89.16, 138.50],
  ["M9", 93.66, 126.50], ["M9", 93.66, 130.50], ["M9", 93.66, 134.50], ["M9", 93.66, 138.50], ["M9", 98.16, 126.50], ["M9", 98.16, 130.50], ["M9", 98.16, 134.50], ["M9", 98.16, 138.50],
  ["M9", 124.66, 126.50], ["M9", 124.66, 130.50], ["M9", 124.66, 134.50], ["M9", 124.66, 138.50], ["M9", 129.16, 126.50], ["M9", 129.16, 130.50], ["M9", 129.16, 134.50], ["M9", 129.16, 138.50],
  ["M9", 133.66, 126.50], ["M9", 133.66, 130.50], ["M9", 133.66, 134.50], ["M9", 133.66, 138.50], ["M9", 138.16, 126.50], ["M9", 138.16, 130.50], ["M9", 138.16, 134.50], ["M9", 138.16, 138.50],
  ["M9", 164.66, 126.50], ["M9", 164.66, 130.50], ["M9", 164.66, 134.50], ["M9", 164.66, 138.50], ["M9", 169.16, 126.50], ["M9", 169.16, 130.50], ["M9", 169.16, 134.50], ["M9", 169.16, 138.50],
  ["M9", 173.66, 126.50], ["M9", 173.66, 130.50], ["M9", 173.66, 134.50], ["M9", 173.66, 138.50], ["M9", 178.16, 126.50], ["M9", 178.16, 130.50], ["M9", 178.16, 134.50], ["M9", 178.16, 138.50],
  ["M9", 204.66, 126.50], ["M9", 204.66, 130.50], ["M9", 204.66, 134.50], ["M9", 204.66, 138.50], ["M9", 209.16, 126.50], ["M9", 209.16, 130.50], ["M9", 209.16, 134.50], ["M9", 209.16, 138.50],
  ["M9", 213.66, 126.50], ["M9", 213.66, 130.50], ["M9", 213.66, 134.50], ["M9", 213.66, 138.50], ["M9", 218.16, 126.50], ["M9", 218.16, 130.50], ["M9", 218.16, 134.50], ["M9", 218.16, 138.50],
  ["M9", 244.66, 126.50], ["M9", 244.66, 130.50], ["M9", 244.66, 134.50], ["M9", 244.66, 138.50], ["M9", 249.16, 126.50], ["M9", 249.16, 130.50], ["M9", 249.16, 134.50], ["M9", 249.16, 138.50],
  ["M9", 253.66, 126.50], ["M9", 253.66, 130.50], ["M9", 253.66, 134.50], ["M9", 253.66, 138.50], ["M9", 258.16, 126.50], ["M9", 258.16, 130.50], ["M9", 258.16, 134.50], ["M9", 258.16, 138.50],
  ["M9", 284.66, 126.50], ["M9", 284.66, 130.50], ["M9", 284.66, 134.50], ["M9", 284.66, 138.50], ["M9", 289.16, 126.50], ["M9", 289.16, 130.50], ["M9", 289.16, 134.50], ["M9", 289.16, 138.50],
  ["M9", 293.66, 126.50], ["M9", 293.66, 130.50], ["M9", 293.66, 134.50], ["M9", 293.66, 138.50], ["M9", 298.16, 126.50], ["M9", 298.16, 130.50], ["M9", 298.16, 134.50], ["M9", 298.16, 138.50],
]
sources.VSS = [
  ["M9", 24.66, 6.50], ["M9", 24.66, 10.50], ["M9", 24.66, 14.50], ["M9", 24.66, 18.50], ["M9", 29.16, 6.50], ["M9", 29.16, 10.50], ["M9", 29.16, 14.50], ["M9", 29.16, 18.50],
  ["M9", 33.66, 6.50], ["M9", 33.66, 10.50], ["M9", 33.66, 14.50], ["M9", 33.66, 18.50], ["M9", 38.16, 6.50], ["M9", 38.16, 10.50], ["M9", 38.16, 14.50], ["M9", 38.16, 18.50],
  ["M9", 64.66, 6.50], ["M9", 64.66, 10.50], ["M9", 64.66, 14.50], ["M9", 64.66, 18.50], ["M9", 69.16, 6.50], ["M9", 69.16, 10.50], ["M9", 69.16, 14.50], ["M9", 69.16, 18.50],
  ["M9", 73.66, 6.50], ["M9", 73.66, 10.50], ["M9", 73.66, 14.50], ["M9", 73.66, 18.50], ["M9", 78.16, 6.50], ["M9", 78.16, 10.50], ["M9", 78.16, 14.50], ["M9", 78.16, 18.50],
  ["M9", 104.66, 6.50], ["M9", 104.66, 10.50], ["M9", 104.66, 14.50], ["M9", 104.66, 18.50], ["M9", 109.16, 6.50], ["M9", 109.16, 10.50], ["M9", 109.16, 14.50], ["M9", 109.16, 18.50],
  ["M9", 113.66, 6.50], ["M9", 113.66, 10.50], ["M9", 113.66, 14.50], ["M9", 113.66, 18.50], ["M9", 118.16, 6.50], ["M9", 118.16, 10.50], ["M9", 118.16, 14.50], ["M9", 118.16, 18.50],
  ["M9", 144.66, 6.50], ["M9", 144.66, 10.50], ["M9", 144.66, 14.50], ["M9", 144.66, 18.50], ["M9", 149.16, 6.50], ["M9", 149.16, 10.50], ["M9", 149.16, 14.50], ["M9", 149.16, 18.50],
  ["M9", 153.66, 6.50], ["M9", 153.66, 10.50], ["M9", 153.66, 14.50], ["M9", 153.66, 18.50], ["M9", 158.16, 6.50], ["M9", 158.16, 10.50], ["M9", 158.16, 14.50], ["M9", 158.16, 18.50],
  ["M9", 184.66, 6.50], ["M9", 184.66, 10.50], ["M9", 184.66, 14.50], ["M9", 184.66, 18.50], ["M9", 189.16, 6.50], ["M9", 189.16, 10.50], ["M9", 189.16, 14.50], ["M9", 189.16, 18.50],
  ["M9", 193.66, 6.50], ["M9", 193.66, 10.50], ["M9", 193.66, 14.50], ["M9", 193.66, 18.50], ["M9", 198.16, 6.50], ["M9", 198.16, 10.50], ["M9", 198.16, 14.50], ["M9", 198.16, 18.50],
  ["M9", 224.66, 6.50], ["M9", 224.66, 10.50], ["M9", 224.66, 14.50], ["M9", 224.66, 18.50], ["M9", 229.16, 6.50], ["M9", 229.16, 10.50], ["M9", 229.16, 14.50], ["M9", 229.16, 18.50],
  ["M9", 233.66, 6.50], ["M9", 233.66, 10.50], ["M9", 233.66, 14.50], ["M9", 233.66, 18.50], ["M9", 238.16, 6.50], ["M9", 238.16, 10.50], ["M9", 238.16, 14.50], ["M9", 238.16, 18.50],
  ["M9", 264.66, 6.50], ["M9", 264.66, 10.50], ["M9", 264.66, 14.50], ["M9", 264.66, 18.50], ["M9", 269.16, 6.50], ["M9", 269.16, 10.50], ["M9", 269.16, 14.50], ["M9", 269.16, 18.50],
  ["M9", 273.66, 6.50], ["M9", 273.66, 10.50], ["M9", 273.66, 14.50], ["M9", 273.66, 18.50], ["M9", 278.16, 6.50], ["M9", 278.16, 10.50], ["M9", 278.16, 14.50], ["M9", 278.16, 18.50],
  ["M9", 24.66, 46.50], ["M9", 24.66, 50.50], ["M9", 24.66, 54.50], ["M9", 24.66, 58.50], ["M9", 29.16, 46.50], ["M9", 29.16, 50.50], ["M9", 29.16, 54.50], ["M9", 29.16, 58.50],
  ["M9", 33.66, 46.50], ["M9", 33.66, 50.50], ["M9", 33.66, 54.50], ["M9", 33.66, 58.50], ["M9", 38.16, 46.50], ["M9", 38.16, 50.50], ["M9", 38.16, 54.50], ["M9", 38.16, 58.50],
  ["M9", 64.66, 46.50], ["M9", 64.66, 50.50], ["M9", 64.66, 54.50], ["M9", 64.66, 58.50], ["M9", 69.16, 46.50], ["M9", 69.16, 50.50], ["M9", 69.16, 54.50], ["M9", 69.16, 58.50],
  ["M9", 73.66, 46.50], ["M9", 73.66, 50.50], ["M9", 73.66, 54.50], ["M9", 73.66, 58.50], ["M9", 78.16, 46.50], ["M9", 78.16, 50.50], ["M9", 78.16, 54.50], ["M9", 78.16, 58.50],
  ["M9", 104.66, 46.50], ["M9", 104.66, 50.50], ["M9", 104.66, 54.50], ["M9", 104.66, 58.50], ["M9", 109.16, 46.50], ["M9", 109.16, 50.50], ["M9", 109.16, 54.50], ["M9", 109.16, 58.50],
  ["M9", 113.66, 46.50], ["M9", 113.66, 50.50], ["M9", 113.66, 54.50], ["M9", 113.66, 58.50], ["M9", 118.16, 46.50], ["M9", 118.16, 50.50], ["M9", 118.16, 54.50], ["M9", 118.16, 58.50],
  ["M9", 144.66, 46.50], ["M9", 144.66, 50.50], ["M9", 144.66, 54.50], ["M9", 144.66, 58.50], ["M9", 149.16, 46.50], ["M9", 149.16, 50.50], ["M9", 149.16, 54.50], ["M9", 149.16, 58.50],
  ["M9", 153.66, 46.50], ["M9", 153.66, 50.50], ["M9", 153.66, 54.50], ["M9", 153.66, 58.50], ["M9", 158.16, 46.50], ["M9", 158.16, 50.50], ["M9", 158.16, 54.50], ["M9", 158.16, 58.50],
  ["M9", 184.66, 46.50], ["M9", 184.66, 50.50], ["M9", 184.66, 54.50], ["M9", 184.66, 58.50], ["M9", 189.16, 46.50], ["M9", 189.16, 50.50], ["M9", 189.16, 54.50], ["M9", 189.16, 58.50],
  ["M9", 193.66, 46.50], ["M9", 193.66, 50.50], ["M9", 193.66, 54.50], ["M9", 193.66, 58.50], ["M9", 198.16, 46.50], ["M9", 198.16, 50.50], ["M9", 198.16, 54.50], ["M9", 198.16, 58.50],
  ["M9", 224.66, 46.50], ["M9", 224.66, 50.50], ["M9", 224.66, 54.50], ["M9", 224.66, 58.50], ["M9", 229.16, 46.50], ["M9", 229.16, 50.50], ["M9", 229.16, 54.50], ["M9", 229.16, 58.50],
  ["M9", 233.66, 46.50], ["M9", 233.66, 50.50], ["M9", 233.66, 54.50], ["M9", 233.66, 58.50], ["M9", 238.16, 46.50], ["M9", 238.16, 50.50], ["M9", 238.16, 54.50], ["M9", 238.16, 58.50],
  ["M9", 264.66, 46.50], ["M9", 264.66, 50.50], ["M9", 264.66, 54.50], ["M9", 264.66, 58.50], ["M9", 269.16, 46.50], ["M9", 269.16, 50.50], ["M9", 269.16, 54.50], ["M9", 269.16, 58.50],
  ["M9", 273.66, 46.50], ["M9", 273.66, 50.50], ["M9", 273.66, 54.50], ["M9", 273.66, 58.50], ["M9", 278.16, 46.50], ["M9", 278.16, 50.50], ["M9", 278.16, 54.50], ["M9", 278.16, 58.50],
  ["M9", 24.66, 86.50], ["M9", 24.66, 90.50], ["M9", 24.66, 94.50], ["M9", 24.66, 98.50], ["M9", 29.16, 86.50], ["M9", 29.16, 90.50], ["M9", 29.16, 94.50], ["M9", 29.16, 98.50],
  ["M9", 33.66, 86.50], ["M9", 33.66, 90.50], ["M9", 33.66, 94.50], ["M9", 33.66, 98.50], ["M9", 38.16, 86.50], ["M9", 38.16, 90.50], ["M9", 38.16, 94.50], ["M9", 38.16, 98.50],
  ["M9", 64.66, 86.50], ["M9", 64.66, 90.50], ["M9", 64.66, 94.50], ["M9", 64.66, 98.50], ["M9", 69.16, 86.50], ["M9", 69.16, 90.50], ["M9", 69.16, 94.50], ["M9", 69.16, 98.50],
  ["M9", 73.66, 86.50], ["M9", 73.66, 90.50], ["M9", 73.66, 94.50], ["M9", 73.66, 98.50], ["M9", 78.16, 86.50], ["M9", 78.16, 90.50], ["M9", 78.16, 94.50], ["M9", 78.16, 98.50],
  ["M9", 104.66, 86.50], ["M9", 104.66, 90.50], ["M9", 104.66, 94.50], ["M9", 104.66, 98.50], ["M9", 109.16, 86.50], ["M9", 109.16, 90.50], ["M9", 109.16, 94.50], ["M9", 109.16, 98.50],
  ["M9", 113.66, 86.50], ["M9", 113.66, 90.50], ["M9", 113.66, 94.50], ["M9", 113.66, 98.50], ["M9", 118.16, 86.50], ["M9", 118.16, 90.50], ["M9", 118.16, 94.50], ["M9", 118.16, 98.50],
  ["M9", 144.66, 86.50], ["M9", 144.66, 90.50], ["M9", 144.66, 94.50], ["M9", 144.66, 98.50], ["M9", 149.16, 86.50], ["M9", 149.16, 90.50], ["M9", 149.16, 94.50], ["M9", 149.16, 98.50],
  ["M9", 153.66, 86.50], ["M9", 153.66, 90.50], ["M9", 153.66, 94.50], ["M9", 153.66, 98.50], ["M9", 158.16, 86.50], ["M9", 158.16, 90.50], ["M9", 158.16, 94.50], ["M9", 158.16, 98.50],
  ["M9", 184.66, 86.50], ["M9", 184.66, 90.50], ["M9", 184.66, 94.50], ["M9", 184.66, 98.50], ["M9", 189.16, 86.50], ["M9", 189.16, 90.50], ["M9", 189.16, 94.50], ["M9", 189.16, 98.50],
  ["M9", 193.66, 86.50], ["M9", 193.66, 90.50], ["M9", 193.66, 94.50], ["M9", 193.66, 98.50], ["M9", 198.16, 86.50], ["M9", 198.16, 90.50], ["M9", 198.16, 94.50], ["M9", 198.16, 98.50],
  ["M9", 224.66, 86.50], ["M9", 224.66, 90.50], ["M9", 224.66, 94.50], ["M9", 224.66, 98.50], ["M9", 229.16, 86.50], ["M9", 229.16, 90.50], ["M9", 229.16, 94.50], ["M9", 229.16, 98.50],
  ["M9", 233.66, 86.50], ["M9", 233.66, 90.50], ["M9", 233.66, 94.50], ["M9", 233.66, 98.50], ["M9", 238.16, 86.50], ["M9", 238.16, 90.50], ["M9", 238.16, 94.50], ["M9", 238.16, 98.50],
  ["M9", 264.66, 86.50], ["M9", 264.66, 90.50], ["M9", 264.66, 94.50], ["M9", 264.66, 98.50], ["M9", 269.16, 86.50], ["M9", 269.16, 90.50], ["M9", 269.16, 94.50], ["M9", 269.16, 98.50],
  ["M9", 273.66, 86.50], ["M9", 273.66, 90.50], ["M9", 273.66, 94.50], ["M9", 273.66, 98.50], ["M9", 278.16, 86.50], ["M9", 278.16, 90.50], ["M9", 278.16, 94.50], ["M9", 278.16, 98.50],
  ["M9", 24.66, 126.50], ["M9", 24.66, 130.50], ["M9", 24.66, 134.50], ["M9", 24.66, 138.50], ["M9", 29.16, 126.50], ["M9", 29.16, 130.50], ["M9", 29.16, 134.50], ["M9", 29.16, 138.50],
  ["M9", 33.66, 126.50], ["M9", 33.66, 130.50], ["M9", 33.66, 134.50], ["M9", 33.66, 138.50], ["M9", 38.16, 126.50], ["M9", 38.16, 130.50], ["M9", 38.16, 134.50], ["M9", 38.16, 138.50],
  ["M9", 64.66, 126.50], ["M9", 64.66, 130.50], ["M9", 64.66, 134.50], ["M9", 64.66, 138.50], ["M9", 69.16, 126.50], ["M9", 69.16, 130.50], ["M9", 69.16, 134.50], ["M9", 69.16, 138.50],
  ["M9", 73.66, 126.50], ["M9", 73.66, 130.50], ["M9", 73.66, 134.50], ["M9", 73.66, 138.50], ["M9", 78.16, 126.50], ["M9", 78.16, 130.50], ["M9", 78.16, 134.50], ["M9", 78.16, 138.50],
  ["M9", 104.66, 126.50], ["M9", 104.66, 130.50], ["M9", 104.66, 134.50], ["M9", 104.66, 138.50], ["M9", 109.16, 126.50], ["M9", 109.16, 130.50], ["M9", 109.16, 134.50], ["M9", 109.16, 138.50],
  ["M9", 113.66, 126.50], ["M9", 113.66, 130.50], ["M9", 113.66, 134.50], ["M9", 113.66, 138.50], ["M9", 118.16, 126.50], ["M9", 118.16, 130.50], ["M9", 118.16, 134.50], ["M9", 118.16, 138.50],
  ["M9", 144.66, 126.50], ["M9", 144.66, 130.50], ["M9", 144.66, 134.50], ["M9", 144.66, 138.50], ["M9", 149.16, 126.50], ["M9", 149.16, 130.50], ["M9", 149.16, 134.50], ["M9", 149.16, 138.50],
  ["M9", 153.66, 126.50], ["M9", 153.66, 130.50], ["M9", 153.66, 134.50], ["M9", 153.66, 138.50], ["M9", 158.16, 126.50], ["M9", 158.16, 130.50], ["M9", 158.16, 134.50], ["M9", 158.16, 138.50],
  ["M9", 184.66, 126.50], ["M9", 184.66, 130.50], ["M9", 184.66, 134.50], ["M9", 184.66, 138.50], ["M9", 189.16, 126.50], ["M9", 189.16, 130.50], ["M9", 189.16, 134.50], ["M9", 189.16, 138.50],
  ["M9", 193.66, 126.50], ["M9", 193.66, 130.50], ["M9", 193.66, 134.50], ["M9", 193.66, 138.50], ["M9", 198.16, 126.50], ["M9", 198.16, 130.50], ["M9", 198.16, 134.50], ["M9", 198.16, 138.50],
  ["M9", 224.66, 126.50], ["M9", 224.66, 130.50], ["M9", 224.66, 134.50], ["M9", 224.66, 138.50], ["M9", 229.16, 126.50], ["M9", 229.16, 130.50], ["M9", 229.16, 134.50], ["M9", 229.16, 138.50],
  ["M9", 233.66, 126.50], ["M9", 233.66, 130.50], ["M9", 233.66, 134.50], ["M9", 233.66, 138.50], ["M9", 238.16, 126.50], ["M9", 238.16, 130.50], ["M9", 238.16, 134.50], ["M9", 238.16, 138.50],
  ["M9", 264.66, 126.50], ["M9", 264.66, 130.50], ["M9", 264.66, 134.50], ["M9", 264.66, 138.50], ["M9", 269.16, 126.50], ["M9", 269.16, 130.50], ["M9", 269.16, 134.50], ["M9", 269.16, 138.50],
  ["M9", 273.66, 126.50], ["M9", 273.66, 130.50], ["M9", 273.66, 134.50], ["M9", 273.66, 138.50], ["M9", 278.16, 126.50], ["M9", 278.16, 130.50], ["M9", 278.16, 134.50], ["M9", 278.16, 138.50],
]
sources.VDD_PLL = [
  ["M9", 86.672, 26.16], ["M9", 86.672, 30.16], ["M9", 86.672, 34.16], ["M9", 86.672, 38.16], ["M9", 96.672, 26.16], ["M9", 96.672, 30.16], ["M9", 96.672, 34.16], ["M9", 96.672, 38.16],
]
sources.VSS_PLL = [
  ["M9", 111.672, 26.16], ["M9", 111.672, 30.16], ["M9", 111.672, 34.16], ["M9", 111.672, 38.16], ["M9", 121.672, 26.16], ["M9", 121.672, 30.16], ["M9", 121.672, 34.16], ["M9", 121.672, 38.16],
]
