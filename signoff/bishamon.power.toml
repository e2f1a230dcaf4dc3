# Written by flow/bishamon/bumps.tcl from the top's floorplan. Do not edit.
[power]
sources.VDD = [
  ["M9", 11.239, 6.687],
  ["M9", 11.239, 12.020],
  ["M9", 11.239, 17.353],
  ["M9", 4.989, 6.687],
  ["M9", 4.989, 12.020],
  ["M9", 4.989, 17.353],
  ["M9", 61.239, 6.687],
  ["M9", 61.239, 12.020],
  ["M9", 61.239, 17.353],
  ["M9", 54.989, 6.687],
  ["M9", 54.989, 12.020],
  ["M9", 54.989, 17.353],
  ["M9", 111.239, 6.687],
  ["M9", 111.239, 12.020],
  ["M9", 111.239, 17.353],
  ["M9", 104.989, 6.687],
  ["M9", 104.989, 12.020],
  ["M9", 104.989, 17.353],
  ["M9", 161.239, 6.687],
  ["M9", 161.239, 12.020],
  ["M9", 161.239, 17.353],
  ["M9", 154.989, 6.687],
  ["M9", 154.989, 12.020],
  ["M9", 154.989, 17.353],
  ["M9", 211.239, 6.687],
  ["M9", 211.239, 12.020],
  ["M9", 211.239, 17.353],
  ["M9", 204.989, 6.687],
  ["M9", 204.989, 12.020],
  ["M9", 204.989, 17.353],
  ["M9", 261.239, 6.687],
  ["M9", 261.239, 12.020],
  ["M9", 261.239, 17.353],
  ["M9", 254.989, 6.687],
  ["M9", 254.989, 12.020],
  ["M9", 254.989, 17.353],
  ["M9", 311.239, 6.687],
  ["M9", 311.239, 12.020],
  ["M9", 311.239, 17.353],
  ["M9", 304.989, 6.687],
  ["M9", 304.989, 12.020],
  ["M9", 304.989, 17.353],
  ["M9", 361.239, 6.687],
  ["M9", 361.239, 12.020],
  ["M9", 361.239, 17.353],
  ["M9", 354.989, 6.687],
  ["M9", 354.989, 12.020],
  ["M9", 354.989, 17.353],
  ["M9", 411.239, 6.687],
  ["M9", 411.239, 12.020],
  ["M9", 411.239, 17.353],
  ["M9", 404.989, 6.687],
  ["M9", 404.989, 12.020],
  ["M9", 404.989, 17.353],
  ["M9", 461.239, 6.687],
  ["M9", 461.239, 12.020],
  ["M9", 461.239, 17.353],
  ["M9", 454.989, 6.687],
  ["M9", 454.989, 12.020],
  ["M9", 454.989, 17.353],
  ["M9", 511.239, 6.687],
  ["M9", 511.239, 12.020],
  ["M9", 511.239, 17.353],
  ["M9", 504.989, 6.687],
  ["M9", 504.989, 12.020],
  ["M9", 504.989, 17.353],
  ["M9", 11.239, 56.687],
  ["M9", 11.239, 62.020],
  ["M9", 11.239, 67.353],
  ["M9", 4.989, 56.687],
  ["M9", 4.989, 62.020],
  ["M9", 4.989, 67.353],
  ["M9", 61.239, 56.687],
  ["M9", 61.239, 62.020],
  ["M9", 61.239, 67.353],
  ["M9", 54.989, 56.687],
  ["M9", 54.989, 62.020],
  ["M9", 54.989, 67.353],
  ["M9", 111.239, 56.687],
  ["M9", 111.239, 62.020],
  ["M9", 111.239, 67.353],
  ["M9", 104.989, 56.687],
  ["M9", 104.989, 62.020],
  ["M9", 104.989, 67.353],
  ["M9", 161.239, 56.687],
  ["M9", 161.239, 62.020],
  ["M9", 161.239, 67.353],
  ["M9", 154.989, 56.687],
  ["M9", 154.989, 62.020],
  ["M9", 154.989, 67.353],
  ["M9", 211.239, 56.687],
  ["M9", 211.239, 62.020],
  ["M9", 211.239, 67.353],
  ["M9", 204.989, 56.687],
  ["M9", 204.989, 62.020],
  ["M9", 204.989, 67.353],
  ["M9", 261.239, 56.687],
  ["M9", 261.239, 62.020],
  ["M9", 261.239, 67.353],
  ["M9", 254.989, 56.687],
  ["M9", 254.989, 62.020],
  ["M9", 254.989, 67.353],
  ["M9", 311.239, 56.687],
  ["M9", 311.239, 62.020],
  ["M9", 311.239, 67.353],
  ["M9", 304.989, 56.687],
  ["M9", 304.989, 62.020],
  ["M9", 304.989, 67.353],
  ["M9", 361.239, 56.687],
  ["M9", 361.239, 62.020],
  ["M9", 361.239, 67.353],
  ["M9", 354.989, 56.687],
  ["M9", 354.989, 62.020],
  ["M9", 354.989, 67.353],
  ["M9", 411.239, 56.687],
  ["M9", 411.239, 62.020],
  ["M9", 411.239, 67.353],
  ["M9", 404.989, 56.687],
  ["M9", 404.989, 62.020],
  ["M9", 404.989, 67.353],
  ["M9", 461.239, 56.687],
  ["M9", 461.239, 62.020],
  ["M9", 461.239, 67.353],
  ["M9", 454.989, 56.687],
  ["M9", 454.989, 62.020],
  ["M9", 454.989, 67.353],
  ["M9", 511.239, 56.687],
  ["M9", 511.239, 62.020],
  ["M9", 511.239, 67.353],
  ["M9", 504.989, 56.687],
  ["M9", 504.989, 62.020],
  ["M9", 504.989, 67.353],
  ["M9", 11.239, 106.687],
  ["M9", 11.239, 112.020],
  ["M9", 11.239, 117.353],
  ["M9", 4.989, 106.687],
  ["M9", 4.989, 112.020],
  ["M9", 4.989, 117.353],
  ["M9", 61.239, 106.687],
  ["M9", 61.239, 112.020],
  ["M9", 61.239, 117.353],
  ["M9", 54.989, 106.687],
  ["M9", 54.989, 112.020],
  ["M9", 54.989, 117.353],
  ["M9", 111.239, 106.687],
  ["M9", 111.239, 112.020],
  ["M9", 111.239, 117.353],
  ["M9", 104.989, 106.687],
  ["M9", 104.989, 112.020],
  ["M9", 104.989, 117.353],
  ["M9", 161.239, 106.687],
  ["M9", 161.239, 112.020],
  ["M9", 161.239, 117.353],
  ["M9", 154.989, 106.687],
  ["M9", 154.989, 112.020],
  ["M9", 154.989, 117.353],
  ["M9", 211.239, 106.687],
  ["M9", 211.239, 112.020],
  ["M9", 211.239, 117.353],
  ["M9", 204.989, 106.687],
  ["M9", 204.989, 112.020],
  ["M9", 204.989, 117.353],
  ["M9", 261.239, 106.687],
  ["M9", 261.239, 112.020],
  ["M9", 261.239, 117.353],
  ["M9", 254.989, 106.687],
  ["M9", 254.989, 112.020],
  ["M9", 254.989, 117.353],
  ["M9", 311.239, 106.687],
  ["M9", 311.239, 112.020],
  ["M9", 311.239, 117.353],
  ["M9", 304.989, 106.687],
  ["M9", 304.989, 112.020],
  ["M9", 304.989, 117.353],
  ["M9", 361.239, 106.687],
  ["M9", 361.239, 112.020],
  ["M9", 361.239, 117.353],
  ["M9", 354.989, 106.687],
  ["M9", 354.989, 112.020],
  ["M9", 354.989, 117.353],
  ["M9", 411.239, 106.687],
  ["M9", 411.239, 112.020],
  ["M9", 411.239, 117.353],
  ["M9", 404.989, 106.687],
  ["M9", 404.989, 112.020],
  ["M9", 404.989, 117.353],
  ["M9", 461.239, 106.687],
  ["M9", 461.239, 112.020],
  ["M9", 461.239, 117.353],
  ["M9", 454.989, 106.687],
  ["M9", 454.989, 112.020],
  ["M9", 454.989, 117.353],
  ["M9", 511.239, 106.687],
  ["M9", 511.239, 112.020],
  ["M9", 511.239, 117.353],
  ["M9", 504.989, 106.687],
  ["M9", 504.989, 112.020],
  ["M9", 504.989, 117.353],
  ["M9", 411.239, 156.687],
  ["M9", 411.239, 162.020],
  ["M9", 411.239, 167.353],
  ["M9", 404.989, 156.687],
  ["M9", 404.989, 162.020],
  ["M9", 404.989, 167.353],
  ["M9", 461.239, 156.687],
  ["M9", 461.239, 162.020],
  ["M9", 461.239, 167.353],
  ["M9", 454.989, 156.687],
  ["M9", 454.989, 162.020],
  ["M9", 454.989, 167.353],
  ["M9", 511.239, 156.687],
  ["M9", 511.239, 162.020],
  ["M9", 511.239, 167.353],
  ["M9", 504.989, 156.687],
  ["M9", 504.989, 162.020],
  ["M9", 504.989, 167.353],
  ["M9", 411.239, 206.687],
  ["M9", 411.239, 212.020],
  ["M9", 411.239, 217.353],
  ["M9", 404.989, 206.687],
  ["M9", 404.989, 212.020],
  ["M9", 404.989, 217.353],
  ["M9", 461.239, 206.687],
  ["M9", 461.239, 212.020],
  ["M9", 461.239, 217.353],
  ["M9", 454.989, 206.687],
  ["M9", 454.989, 212.020],
  ["M9", 454.989, 217.353],
  ["M9", 511.239, 206.687],
  ["M9", 511.239, 212.020],
  ["M9", 511.239, 217.353],
  ["M9", 504.989, 206.687],
  ["M9", 504.989, 212.020],
  ["M9", 504.989, 217.353],
  ["M9", 411.239, 256.687],
  ["M9", 411.239, 262.020],
  ["M9", 411.239, 267.353],
  ["M9", 404.989, 256.687],
  ["M9", 404.989, 262.020],
  ["M9", 404.989, 267.353],
  ["M9", 461.239, 256.687],
  ["M9", 461.239, 262.020],
  ["M9", 461.239, 267.353],
  ["M9", 454.989, 256.687],
  ["M9", 454.989, 262.020],
  ["M9", 454.989, 267.353],
  ["M9", 511.239, 256.687],
  ["M9", 511.239, 262.020],
  ["M9", 511.239, 267.353],
  ["M9", 504.989, 256.687],
  ["M9", 504.989, 262.020],
  ["M9", 504.989, 267.353],
]
sources.VSS = [
  ["M9", 39.364, 31.687],
  ["M9", 39.364, 37.020],
  ["M9", 39.364, 42.353],
  ["M9", 33.114, 31.687],
  ["M9", 33.114, 37.020],
  ["M9", 33.114, 42.353],
  ["M9", 26.864, 31.687],
  ["M9", 26.864, 37.020],
  ["M9", 26.864, 42.353],
  ["M9", 89.364, 31.687],
  ["M9", 89.364, 37.020],
  ["M9", 89.364, 42.353],
  ["M9", 83.114, 31.687],
  ["M9", 83.114, 37.020],
  ["M9", 83.114, 42.353],
  ["M9", 76.864, 31.687],
  ["M9", 76.864, 37.020],
  ["M9", 76.864, 42.353],
  ["M9", 139.364, 31.687],
  ["M9", 139.364, 37.020],
  ["M9", 139.364, 42.353],
  ["M9", 133.114, 31.687],
  ["M9", 133.114, 37.020],
  ["M9", 133.114, 42.353],
  ["M9", 126.864, 31.687],
  ["M9", 126.864, 37.020],
  ["M9", 126.864, 42.353],
  ["M9", 189.364, 31.687],
  ["M9", 189.364, 37.020],
  ["M9", 189.364, 42.353],
  ["M9", 183.114, 31.687],
  ["M9", 183.114, 37.020],
  ["M9", 183.114, 42.353],
  ["M9", 176.864, 31.687],
  ["M9", 176.864, 37.020],
  ["M9", 176.864, 42.353],
  ["M9", 239.364, 31.687],
  ["M9", 239.364, 37.020],
  ["M9", 239.364, 42.353],
  ["M9", 233.114, 31.687],
  ["M9", 233.114, 37.020],
  ["M9", 233.114, 42.353],
  ["M9", 226.864, 31.687],
  ["M9", 226.864, 37.020],
  ["M9", 226.864, 42.353],
  ["M9", 289.364, 31.687],
  ["M9", 289.364, 37.020],
  ["M9", 289.364, 42.353],
  ["M9", 283.114, 31.687],
  ["M9", 283.114, 37.020],
  ["M9", 283.114, 42.353],
  ["M9", 276.864, 31.687],
  ["M9", 276.864, 37.020],
  ["M9", 276.864, 42.353],
  ["M9", 339.364, 31.687],
  ["M9", 339.364, 37.020],
  ["M9", 339.364, 42.353],
  ["M9", 333.114, 31.687],
  ["M9", 333.114, 37.020],
  ["M9", 333.114, 42.353],
  ["M9", 326.864, 31.687],
  ["M9", 326.864, 37.020],
  ["M9", 326.864, 42.353],
  ["M9", 389.364, 31.687],
  ["M9", 389.364, 37.020],
  ["M9", 389.364, 42.353],
  ["M9", 383.114, 31.687],
  ["M9", 383.114, 37.020],
  ["M9", 383.114, 42.353],
  ["M9", 376.864, 31.687],
  ["M9", 376.864, 37.020],
  ["M9", 376.864, 42.353],
  ["M9", 439.364, 31.687],
  ["M9", 439.364, 37.020],
  ["M9", 439.364, 42.353],
  ["M9", 433.114, 31.687],
  ["M9", 433.114, 37.020],
  ["M9", 433.114, 42.353],
  ["M9", 426.864, 31.687],
  ["M9", 426.864, 37.020],
  ["M9", 426.864, 42.353],
  ["M9", 489.364, 31.687],
  ["M9", 489.364, 37.020],
  ["M9", 489.364, 42.353],
  ["M9", 483.114, 31.687],
  ["M9", 483.114, 37.020],
  ["M9", 483.114, 42.353],
  ["M9", 476.864, 31.687],
  ["M9", 476.864, 37.020],
  ["M9", 476.864, 42.353],
  ["M9", 539.364, 31.687],
  ["M9", 539.364, 37.020],
  ["M9", 539.364, 42.353],
  ["M9", 533.114, 31.687],
  ["M9", 533.114, 37.020],
  ["M9", 533.114, 42.353],
  ["M9", 526.864, 31.687],
  ["M9", 526.864, 37.020],
  ["M9", 526.864, 42.353],
  ["M9", 39.364, 81.687],
  ["M9", 39.364, 87.020],
  ["M9", 39.364, 92.353],
  ["M9", 33.114, 81.687],
  ["M9", 33.114, 87.020],
  ["M9", 33.114, 92.353],
  ["M9", 26.864, 81.687],
  ["M9", 26.864, 87.020],
  ["M9", 26.864, 92.353],
  ["M9", 89.364, 81.687],
  ["M9", 89.364, 87.020],
  ["M9", 89.364, 92.353],
  ["M9", 83.114, 81.687],
  ["M9", 83.114, 87.020],
  ["M9", 83.114, 92.353],
  ["M9", 76.864, 81.687],
  ["M9", 76.864, 87.020],
  ["M9", 76.864, 92.353],
  ["M9", 139.364, 81.687],
  ["M9", 139.364, 87.020],
  ["M9", 139.364, 92.353],
  ["M9", 133.114, 81.687],
  ["M9", 133.114, 87.020],
  ["M9", 133.114, 92.353],
  ["M9", 126.864, 81.687],
  ["M9", 126.864, 87.020],
  ["M9", 126.864, 92.353],
  ["M9", 189.364, 81.687],
  ["M9", 189.364, 87.020],
  ["M9", 189.364, 92.353],
  ["M9", 183.114, 81.687],
  ["M9", 183.114, 87.020],
  ["M9", 183.114, 92.353],
  ["M9", 176.864, 81.687],
  ["M9", 176.864, 87.020],
  ["M9", 176.864, 92.353],
  ["M9", 239.364, 81.687],
  ["M9", 239.364, 87.020],
  ["M9", 239.364, 92.353],
  ["M9", 233.114, 81.687],
  ["M9", 233.114, 87.020],
  ["M9", 233.114, 92.353],
  ["M9", 226.864, 81.687],
  ["M9", 226.864, 87.020],
  ["M9", 226.864, 92.353],
  ["M9", 289.364, 81.687],
  ["M9", 289.364, 87.020],
  ["M9", 289.364, 92.353],
  ["M9", 283.114, 81.687],
  ["M9", 283.114, 87.020],
  ["M9", 283.114, 92.353],
  ["M9", 276.864, 81.687],
  ["M9", 276.864, 87.020],
  ["M9", 276.864, 92.353],
  ["M9", 339.364, 81.687],
  ["M9", 339.364, 87.020],
  ["M9", 339.364, 92.353],
  ["M9", 333.114, 81.687],
  ["M9", 333.114, 87.020],
  ["M9", 333.114, 92.353],
  ["M9", 326.864, 81.687],
  ["M9", 326.864, 87.020],
  ["M9", 326.864, 92.353],
  ["M9", 389.364, 81.687],
  ["M9", 389.364, 87.020],
  ["M9", 389.364, 92.353],
  ["M9", 383.114, 81.687],
  ["M9", 383.114, 87.020],
  ["M9", 383.114, 92.353],
  ["M9", 376.864, 81.687],
  ["M9", 376.864, 87.020],
  ["M9", 376.864, 92.353],
  ["M9", 439.364, 81.687],
  ["M9", 439.364, 87.020],
  ["M9", 439.364, 92.353],
  ["M9", 433.114, 81.687],
  ["M9", 433.114, 87.020],
  ["M9", 433.114, 92.353],
  ["M9", 426.864, 81.687],
  ["M9", 426.864, 87.020],
  ["M9", 426.864, 92.353],
  ["M9", 489.364, 81.687],
  ["M9", 489.364, 87.020],
  ["M9", 489.364, 92.353],
  ["M9", 483.114, 81.687],
  ["M9", 483.114, 87.020],
  ["M9", 483.114, 92.353],
  ["M9", 476.864, 81.687],
  ["M9", 476.864, 87.020],
  ["M9", 476.864, 92.353],
  ["M9", 539.364, 81.687],
  ["M9", 539.364, 87.020],
  ["M9", 539.364, 92.353],
  ["M9", 533.114, 81.687],
  ["M9", 533.114, 87.020],
  ["M9", 533.114, 92.353],
  ["M9", 526.864, 81.687],
  ["M9", 526.864, 87.020],
  ["M9", 526.864, 92.353],
  ["M9", 39.364, 131.687],
  ["M9", 39.364, 137.020],
  ["M9", 39.364, 142.353],
  ["M9", 33.114, 131.687],
  ["M9", 33.114, 137.020],
  ["M9", 33.114, 142.353],
  ["M9", 26.864, 131.687],
  ["M9", 26.864, 137.020],
  ["M9", 26.864, 142.353],
  ["M9", 89.364, 131.687],
  ["M9", 89.364, 137.020],
  ["M9", 89.364, 142.353],
  ["M9", 83.114, 131.687],
  ["M9", 83.114, 137.020],
  ["M9", 83.114, 142.353],
  ["M9", 76.864, 131.687],
  ["M9", 76.864, 137.020],
  ["M9", 76.864, 142.353],
  ["M9", 139.364, 131.687],
  ["M9", 139.364, 137.020],
  ["M9", 139.364, 142.353],
  ["M9", 133.114, 131.687],
  ["M9", 133.114, 137.020],
  ["M9", 133.114, 142.353],
  ["M9", 126.864, 131.687],
  ["M9", 126.864, 137.020],
  ["M9", 126.864, 142.353],
  ["M9", 189.364, 131.687],
  ["M9", 189.364, 137.020],
  ["M9", 189.364, 142.353],
  ["M9", 183.114, 131.687],
  ["M9", 183.114, 137.020],
  ["M9", 183.114, 142.353],
  ["M9", 176.864, 131.687],
  ["M9", 176.864, 137.020],
  ["M9", 176.864, 142.353],
  ["M9", 239.364, 131.687],
  ["M9", 239.364, 137.020],
  ["M9", 239.364, 142.353],
  ["M9", 233.114, 131.687],
  ["M9", 233.114, 137.020],
  ["M9", 233.114, 142.353],
  ["M9", 226.864, 131.687],
  ["M9", 226.864, 137.020],
  ["M9", 226.864, 142.353],
  ["M9", 289.364, 131.687],
  ["M9", 289.364, 137.020],
  ["M9", 289.364, 142.353],
  ["M9", 283.114, 131.687],
  ["M9", 283.114, 137.020],
  ["M9", 283.114, 142.353],
  ["M9", 276.864, 131.687],
  ["M9", 276.864, 137.020],
  ["M9", 276.864, 142.353],
  ["M9", 339.364, 131.687],
  ["M9", 339.364, 137.020],
  ["M9", 339.364, 142.353],
  ["M9", 333.114, 131.687],
  ["M9", 333.114, 137.020],
  ["M9", 333.114, 142.353],
  ["M9", 326.864, 131.687],
  ["M9", 326.864, 137.020],
  ["M9", 326.864, 142.353],
  ["M9", 389.364, 131.687],
  ["M9", 389.364, 137.020],
  ["M9", 389.364, 142.353],
  ["M9", 383.114, 131.687],
  ["M9", 383.114, 137.020],
  ["M9", 383.114, 142.353],
  ["M9", 376.864, 131.687],
  ["M9", 376.864, 137.020],
  ["M9", 376.864, 142.353],
  ["M9", 439.364, 131.687],
  ["M9", 439.364, 137.020],
  ["M9", 439.364, 142.353],
  ["M9", 433.114, 131.687],
  ["M9", 433.114, 137.020],
  ["M9", 433.114, 142.353],
  ["M9", 426.864, 131.687],
  ["M9", 426.864, 137.020],
  ["M9", 426.864, 142.353],
  ["M9", 489.364, 131.687],
  ["M9", 489.364, 137.020],
  ["M9", 489.364, 142.353],
  ["M9", 483.114, 131.687],
  ["M9", 483.114, 137.020],
  ["M9", 483.114, 142.353],
  ["M9", 476.864, 131.687],
  ["M9", 476.864, 137.020],
  ["M9", 476.864, 142.353],
  ["M9", 539.364, 131.687],
  ["M9", 539.364, 137.020],
  ["M9", 539.364, 142.353],
  ["M9", 533.114, 131.687],
  ["M9", 533.114, 137.020],
  ["M9", 533.114, 142.353],
  ["M9", 526.864, 131.687],
  ["M9", 526.864, 137.020],
  ["M9", 526.864, 142.353],
  ["M9", 439.364, 181.687],
  ["M9", 439.364, 187.020],
  ["M9", 439.364, 192.353],
  ["M9", 433.114, 181.687],
  ["M9", 433.114, 187.020],
  ["M9", 433.114, 192.353],
  ["M9", 426.864, 181.687],
  ["M9", 426.864, 187.020],
  ["M9", 426.864, 192.353],
  ["M9", 489.364, 181.687],
  ["M9", 489.364, 187.020],
  ["M9", 489.364, 192.353],
  ["M9", 483.114, 181.687],
  ["M9", 483.114, 187.020],
  ["M9", 483.114, 192.353],
  ["M9", 476.864, 181.687],
  ["M9", 476.864, 187.020],
  ["M9", 476.864, 192.353],
  ["M9", 539.364, 181.687],
  ["M9", 539.364, 187.020],
  ["M9", 539.364, 192.353],
  ["M9", 533.114, 181.687],
  ["M9", 533.114, 187.020],
  ["M9", 533.114, 192.353],
  ["M9", 526.864, 181.687],
  ["M9", 526.864, 187.020],
  ["M9", 526.864, 192.353],
  ["M9", 439.364, 231.687],
  ["M9", 439.364, 237.020],
  ["M9", 439.364, 242.353],
  ["M9", 433.114, 231.687],
  ["M9", 433.114, 237.020],
  ["M9", 433.114, 242.353],
  ["M9", 426.864, 231.687],
  ["M9", 426.864, 237.020],
  ["M9", 426.864, 242.353],
  ["M9", 489.364, 231.687],
  ["M9", 489.364, 237.020],
  ["M9", 489.364, 242.353],
  ["M9", 483.114, 231.687],
  ["M9", 483.114, 237.020],
  ["M9", 483.114, 242.353],
  ["M9", 476.864, 231.687],
  ["M9", 476.864, 237.020],
  ["M9", 476.864, 242.353],
  ["M9", 539.364, 231.687],
  ["M9", 539.364, 237.020],
  ["M9", 539.364, 242.353],
  ["M9", 533.114, 231.687],
  ["M9", 533.114, 237.020],
  ["M9", 533.114, 242.353],
  ["M9", 526.864, 231.687],
  ["M9", 526.864, 237.020],
  ["M9", 526.864, 242.353],
  ["M9", 439.364, 281.687],
  ["M9", 439.364, 287.020],
  ["M9", 439.364, 292.353],
  ["M9", 433.114, 281.687],
  ["M9", 433.114, 287.020],
  ["M9", 433.114, 292.353],
  ["M9", 426.864, 281.687],
  ["M9", 426.864, 287.020],
  ["M9", 426.864, 292.353],
  ["M9", 489.364, 281.687],
  ["M9", 489.364, 287.020],
  ["M9", 489.364, 292.353],
  ["M9", 483.114, 281.687],
  ["M9", 483.114, 287.020],
  ["M9", 483.114, 292.353],
  ["M9", 476.864, 281.687],
  ["M9", 476.864, 287.020],
  ["M9", 476.864, 292.353],
  ["M9", 539.364, 281.687],
  ["M9", 539.364, 287.020],
  ["M9", 539.364, 292.353],
  ["M9", 533.114, 281.687],
  ["M9", 533.114, 287.020],
  ["M9", 533.114, 292.353],
  ["M9", 526.864, 281.687],
  ["M9", 526.864, 287.020],
  ["M9", 526.864, 292.353],
]
