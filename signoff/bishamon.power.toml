# Written by flow/bishamon/bumps.tcl from the top's floorplan. Do not edit.
[power]
sources.VDD = [
  ["M9", 17.489, 6.687],
  ["M9", 17.489, 12.020],
  ["M9", 17.489, 17.353],
  ["M9", 11.239, 6.687],
  ["M9", 11.239, 12.020],
  ["M9", 11.239, 17.353],
  ["M9", 4.989, 6.687],
  ["M9", 4.989, 12.020],
  ["M9", 4.989, 17.353],
  ["M9", 67.489, 6.687],
  ["M9", 67.489, 12.020],
  ["M9", 67.489, 17.353],
  ["M9", 61.239, 6.687],
  ["M9", 61.239, 12.020],
  ["M9", 61.239, 17.353],
  ["M9", 54.989, 6.687],
  ["M9", 54.989, 12.020],
  ["M9", 54.989, 17.353],
  ["M9", 117.489, 6.687],
  ["M9", 117.489, 12.020],
  ["M9", 117.489, 17.353],
  ["M9", 111.239, 6.687],
  ["M9", 111.239, 12.020],
  ["M9", 111.239, 17.353],
  ["M9", 104.989, 6.687],
  ["M9", 104.989, 12.020],
  ["M9", 104.989, 17.353],
  ["M9", 167.489, 6.687],
  ["M9", 167.489, 12.020],
  ["M9", 167.489, 17.353],
  ["M9", 161.239, 6.687],
  ["M9", 161.239, 12.020],
  ["M9", 161.239, 17.353],
  ["M9", 154.989, 6.687],
  ["M9", 154.989, 12.020],
  ["M9", 154.989, 17.353],
  ["M9", 217.489, 6.687],
  ["M9", 217.489, 12.020],
  ["M9", 217.489, 17.353],
  ["M9", 211.239, 6.687],
  ["M9", 211.239, 12.020],
  ["M9", 211.239, 17.353],
  ["M9", 204.989, 6.687],
  ["M9", 204.989, 12.020],
  ["M9", 204.989, 17.353],
  ["M9", 267.489, 6.687],
  ["M9", 267.489, 12.020],
  ["M9", 267.489, 17.353],
  ["M9", 261.239, 6.687],
  ["M9", 261.239, 12.020],
  ["M9", 261.239, 17.353],
  ["M9", 254.989, 6.687],
  ["M9", 254.989, 12.020],
  ["M9", 254.989, 17.353],
  ["M9", 317.489, 6.687],
  ["M9", 317.489, 12.020],
  ["M9", 317.489, 17.353],
  ["M9", 311.239, 6.687],
  ["M9", 311.239, 12.020],
  ["M9", 311.239, 17.353],
  ["M9", 304.989, 6.687],
  ["M9", 304.989, 12.020],
  ["M9", 304.989, 17.353],
  ["M9", 367.489, 6.687],
  ["M9", 367.489, 12.020],
  ["M9", 367.489, 17.353],
  ["M9", 361.239, 6.687],
  ["M9", 361.239, 12.020],
  ["M9", 361.239, 17.353],
  ["M9", 354.989, 6.687],
  ["M9", 354.989, 12.020],
  ["M9", 354.989, 17.353],
  ["M9", 17.489, 56.687],
  ["M9", 17.489, 62.020],
  ["M9", 17.489, 67.353],
  ["M9", 11.239, 56.687],
  ["M9", 11.239, 62.020],
  ["M9", 11.239, 67.353],
  ["M9", 4.989, 56.687],
  ["M9", 4.989, 62.020],
  ["M9", 4.989, 67.353],
  ["M9", 67.489, 56.687],
  ["M9", 67.489, 62.020],
  ["M9", 67.489, 67.353],
  ["M9", 61.239, 56.687],
  ["M9", 61.239, 62.020],
  ["M9", 61.239, 67.353],
  ["M9", 54.989, 56.687],
  ["M9", 54.989, 62.020],
  ["M9", 54.989, 67.353],
  ["M9", 117.489, 56.687],
  ["M9", 117.489, 62.020],
  ["M9", 117.489, 67.353],
  ["M9", 111.239, 56.687],
  ["M9", 111.239, 62.020],
  ["M9", 111.239, 67.353],
  ["M9", 104.989, 56.687],
  ["M9", 104.989, 62.020],
  ["M9", 104.989, 67.353],
  ["M9", 167.489, 56.687],
  ["M9", 167.489, 62.020],
  ["M9", 167.489, 67.353],
  ["M9", 161.239, 56.687],
  ["M9", 161.239, 62.020],
  ["M9", 161.239, 67.353],
  ["M9", 154.989, 56.687],
  ["M9", 154.989, 62.020],
  ["M9", 154.989, 67.353],
  ["M9", 217.489, 56.687],
  ["M9", 217.489, 62.020],
  ["M9", 217.489, 67.353],
  ["M9", 211.239, 56.687],
  ["M9", 211.239, 62.020],
  ["M9", 211.239, 67.353],
  ["M9", 204.989, 56.687],
  ["M9", 204.989, 62.020],
  ["M9", 204.989, 67.353],
  ["M9", 267.489, 56.687],
  ["M9", 267.489, 62.020],
  ["M9", 267.489, 67.353],
  ["M9", 261.239, 56.687],
  ["M9", 261.239, 62.020],
  ["M9", 261.239, 67.353],
  ["M9", 254.989, 56.687],
  ["M9", 254.989, 62.020],
  ["M9", 254.989, 67.353],
  ["M9", 317.489, 56.687],
  ["M9", 317.489, 62.020],
  ["M9", 317.489, 67.353],
  ["M9", 311.239, 56.687],
  ["M9", 311.239, 62.020],
  ["M9", 311.239, 67.353],
  ["M9", 304.989, 56.687],
  ["M9", 304.989, 62.020],
  ["M9", 304.989, 67.353],
  ["M9", 367.489, 56.687],
  ["M9", 367.489, 62.020],
  ["M9", 367.489, 67.353],
  ["M9", 361.239, 56.687],
  ["M9", 361.239, 62.020],
  ["M9", 361.239, 67.353],
  ["M9", 354.989, 56.687],
  ["M9", 354.989, 62.020],
  ["M9", 354.989, 67.353],
  ["M9", 17.489, 106.687],
  ["M9", 17.489, 112.020],
  ["M9", 17.489, 117.353],
  ["M9", 11.239, 106.687],
  ["M9", 11.239, 112.020],
  ["M9", 11.239, 117.353],
  ["M9", 4.989, 106.687],
  ["M9", 4.989, 112.020],
  ["M9", 4.989, 117.353],
  ["M9", 67.489, 106.687],
  ["M9", 67.489, 112.020],
  ["M9", 67.489, 117.353],
  ["M9", 61.239, 106.687],
  ["M9", 61.239, 112.020],
  ["M9", 61.239, 117.353],
  ["M9", 54.989, 106.687],
  ["M9", 54.989, 112.020],
  ["M9", 54.989, 117.353],
  ["M9", 117.489, 106.687],
  ["M9", 117.489, 112.020],
  ["M9", 117.489, 117.353],
  ["M9", 111.239, 106.687],
  ["M9", 111.239, 112.020],
  ["M9", 111.239, 117.353],
  ["M9", 104.989, 106.687],
  ["M9", 104.989, 112.020],
  ["M9", 104.989, 117.353],
  ["M9", 167.489, 106.687],
  ["M9", 167.489, 112.020],
  ["M9", 167.489, 117.353],
  ["M9", 161.239, 106.687],
  ["M9", 161.239, 112.020],
  ["M9", 161.239, 117.353],
  ["M9", 154.989, 106.687],
  ["M9", 154.989, 112.020],
  ["M9", 154.989, 117.353],
  ["M9", 217.489, 106.687],
  ["M9", 217.489, 112.020],
  ["M9", 217.489, 117.353],
  ["M9", 211.239, 106.687],
  ["M9", 211.239, 112.020],
  ["M9", 211.239, 117.353],
  ["M9", 204.989, 106.687],
  ["M9", 204.989, 112.020],
  ["M9", 204.989, 117.353],
  ["M9", 267.489, 106.687],
  ["M9", 267.489, 112.020],
  ["M9", 267.489, 117.353],
  ["M9", 261.239, 106.687],
  ["M9", 261.239, 112.020],
  ["M9", 261.239, 117.353],
  ["M9", 254.989, 106.687],
  ["M9", 254.989, 112.020],
  ["M9", 254.989, 117.353],
  ["M9", 317.489, 106.687],
  ["M9", 317.489, 112.020],
  ["M9", 317.489, 117.353],
  ["M9", 311.239, 106.687],
  ["M9", 311.239, 112.020],
  ["M9", 311.239, 117.353],
  ["M9", 304.989, 106.687],
  ["M9", 304.989, 112.020],
  ["M9", 304.989, 117.353],
  ["M9", 367.489, 106.687],
  ["M9", 367.489, 112.020],
  ["M9", 367.489, 117.353],
  ["M9", 361.239, 106.687],
  ["M9", 361.239, 112.020],
  ["M9", 361.239, 117.353],
  ["M9", 354.989, 106.687],
  ["M9", 354.989, 112.020],
  ["M9", 354.989, 117.353],
  ["M9", 267.489, 156.687],
  ["M9", 267.489, 162.020],
  ["M9", 267.489, 167.353],
  ["M9", 261.239, 156.687],
  ["M9", 261.239, 162.020],
  ["M9", 261.239, 167.353],
  ["M9", 254.989, 156.687],
  ["M9", 254.989, 162.020],
  ["M9", 254.989, 167.353],
  ["M9", 317.489, 156.687],
  ["M9", 317.489, 162.020],
  ["M9", 317.489, 167.353],
  ["M9", 311.239, 156.687],
  ["M9", 311.239, 162.020],
  ["M9", 311.239, 167.353],
  ["M9", 304.989, 156.687],
  ["M9", 304.989, 162.020],
  ["M9", 304.989, 167.353],
  ["M9", 367.489, 156.687],
  ["M9", 367.489, 162.020],
  ["M9", 367.489, 167.353],
  ["M9", 361.239, 156.687],
  ["M9", 361.239, 162.020],
  ["M9", 361.239, 167.353],
  ["M9", 354.989, 156.687],
  ["M9", 354.989, 162.020],
  ["M9", 354.989, 167.353],
  ["M9", 267.489, 206.687],
  ["M9", 267.489, 212.020],
  ["M9", 267.489, 217.353],
  ["M9", 261.239, 206.687],
  ["M9", 261.239, 212.020],
  ["M9", 261.239, 217.353],
  ["M9", 254.989, 206.687],
  ["M9", 254.989, 212.020],
  ["M9", 254.989, 217.353],
  ["M9", 317.489, 206.687],
  ["M9", 317.489, 212.020],
  ["M9", 317.489, 217.353],
  ["M9", 311.239, 206.687],
  ["M9", 311.239, 212.020],
  ["M9", 311.239, 217.353],
  ["M9", 304.989, 206.687],
  ["M9", 304.989, 212.020],
  ["M9", 304.989, 217.353],
  ["M9", 367.489, 206.687],
  ["M9", 367.489, 212.020],
  ["M9", 367.489, 217.353],
  ["M9", 361.239, 206.687],
  ["M9", 361.239, 212.020],
  ["M9", 361.239, 217.353],
  ["M9", 354.989, 206.687],
  ["M9", 354.989, 212.020],
  ["M9", 354.989, 217.353],
  ["M9", 267.489, 256.687],
  ["M9", 267.489, 262.020],
  ["M9", 267.489, 267.353],
  ["M9", 261.239, 256.687],
  ["M9", 261.239, 262.020],
  ["M9", 261.239, 267.353],
  ["M9", 254.989, 256.687],
  ["M9", 254.989, 262.020],
  ["M9", 254.989, 267.353],
  ["M9", 317.489, 256.687],
  ["M9", 317.489, 262.020],
  ["M9", 317.489, 267.353],
  ["M9", 311.239, 256.687],
  ["M9", 311.239, 262.020],
  ["M9", 311.239, 267.353],
  ["M9", 304.989, 256.687],
  ["M9", 304.989, 262.020],
  ["M9", 304.989, 267.353],
  ["M9", 367.489, 256.687],
  ["M9", 367.489, 262.020],
  ["M9", 367.489, 267.353],
  ["M9", 361.239, 256.687],
  ["M9", 361.239, 262.020],
  ["M9", 361.239, 267.353],
  ["M9", 354.989, 256.687],
  ["M9", 354.989, 262.020],
  ["M9", 354.989, 267.353],
  ["M9", 267.489, 306.687],
  ["M9", 267.489, 312.020],
  ["M9", 267.489, 317.353],
  ["M9", 261.239, 306.687],
  ["M9", 261.239, 312.020],
  ["M9", 261.239, 317.353],
  ["M9", 254.989, 306.687],
  ["M9", 254.989, 312.020],
  ["M9", 254.989, 317.353],
  ["M9", 317.489, 306.687],
  ["M9", 317.489, 312.020],
  ["M9", 317.489, 317.353],
  ["M9", 311.239, 306.687],
  ["M9", 311.239, 312.020],
  ["M9", 311.239, 317.353],
  ["M9", 304.989, 306.687],
  ["M9", 304.989, 312.020],
  ["M9", 304.989, 317.353],
  ["M9", 367.489, 306.687],
  ["M9", 367.489, 312.020],
  ["M9", 367.489, 317.353],
  ["M9", 361.239, 306.687],
  ["M9", 361.239, 312.020],
  ["M9", 361.239, 317.353],
  ["M9", 354.989, 306.687],
  ["M9", 354.989, 312.020],
  ["M9", 354.989, 317.353],
  ["M9", 267.489, 356.687],
  ["M9", 267.489, 362.020],
  ["M9", 267.489, 367.353],
  ["M9", 261.239, 356.687],
  ["M9", 261.239, 362.020],
  ["M9", 261.239, 367.353],
  ["M9", 254.989, 356.687],
  ["M9", 254.989, 362.020],
  ["M9", 254.989, 367.353],
  ["M9", 317.489, 356.687],
  ["M9", 317.489, 362.020],
  ["M9", 317.489, 367.353],
  ["M9", 311.239, 356.687],
  ["M9", 311.239, 362.020],
  ["M9", 311.239, 367.353],
  ["M9", 304.989, 356.687],
  ["M9", 304.989, 362.020],
  ["M9", 304.989, 367.353],
  ["M9", 367.489, 356.687],
  ["M9", 367.489, 362.020],
  ["M9", 367.489, 367.353],
  ["M9", 361.239, 356.687],
  ["M9", 361.239, 362.020],
  ["M9", 361.239, 367.353],
  ["M9", 354.989, 356.687],
  ["M9", 354.989, 362.020],
  ["M9", 354.989, 367.353],
  ["M9", 267.489, 406.687],
  ["M9", 267.489, 412.020],
  ["M9", 267.489, 417.353],
  ["M9", 261.239, 406.687],
  ["M9", 261.239, 412.020],
  ["M9", 261.239, 417.353],
  ["M9", 254.989, 406.687],
  ["M9", 254.989, 412.020],
  ["M9", 254.989, 417.353],
  ["M9", 317.489, 406.687],
  ["M9", 317.489, 412.020],
  ["M9", 317.489, 417.353],
  ["M9", 311.239, 406.687],
  ["M9", 311.239, 412.020],
  ["M9", 311.239, 417.353],
  ["M9", 304.989, 406.687],
  ["M9", 304.989, 412.020],
  ["M9", 304.989, 417.353],
  ["M9", 367.489, 406.687],
  ["M9", 367.489, 412.020],
  ["M9", 367.489, 417.353],
  ["M9", 361.239, 406.687],
  ["M9", 361.239, 412.020],
  ["M9", 361.239, 417.353],
  ["M9", 354.989, 406.687],
  ["M9", 354.989, 412.020],
  ["M9", 354.989, 417.353],
]
sources.VSS = [
  ["M9", 39.364, 31.687],
  ["M9", 39.364, 37.020],
  ["M9", 39.364, 42.353],
  ["M9", 33.114, 31.687],
  ["M9", 33.114, 37.020],
  ["M9", 33.114, 42.353],
  ["M9", 89.364, 31.687],
  ["M9", 89.364, 37.020],
  ["M9", 89.364, 42.353],
  ["M9", 83.114, 31.687],
  ["M9", 83.114, 37.020],
  ["M9", 83.114, 42.353],
  ["M9", 139.364, 31.687],
  ["M9", 139.364, 37.020],
  ["M9", 139.364, 42.353],
  ["M9", 133.114, 31.687],
  ["M9", 133.114, 37.020],
  ["M9", 133.114, 42.353],
  ["M9", 189.364, 31.687],
  ["M9", 189.364, 37.020],
  ["M9", 189.364, 42.353],
  ["M9", 183.114, 31.687],
  ["M9", 183.114, 37.020],
  ["M9", 183.114, 42.353],
  ["M9", 239.364, 31.687],
  ["M9", 239.364, 37.020],
  ["M9", 239.364, 42.353],
  ["M9", 233.114, 31.687],
  ["M9", 233.114, 37.020],
  ["M9", 233.114, 42.353],
  ["M9", 289.364, 31.687],
  ["M9", 289.364, 37.020],
  ["M9", 289.364, 42.353],
  ["M9", 283.114, 31.687],
  ["M9", 283.114, 37.020],
  ["M9", 283.114, 42.353],
  ["M9", 339.364, 31.687],
  ["M9", 339.364, 37.020],
  ["M9", 339.364, 42.353],
  ["M9", 333.114, 31.687],
  ["M9", 333.114, 37.020],
  ["M9", 333.114, 42.353],
  ["M9", 389.364, 31.687],
  ["M9", 389.364, 37.020],
  ["M9", 389.364, 42.353],
  ["M9", 383.114, 31.687],
  ["M9", 383.114, 37.020],
  ["M9", 383.114, 42.353],
  ["M9", 39.364, 81.687],
  ["M9", 39.364, 87.020],
  ["M9", 39.364, 92.353],
  ["M9", 33.114, 81.687],
  ["M9", 33.114, 87.020],
  ["M9", 33.114, 92.353],
  ["M9", 89.364, 81.687],
  ["M9", 89.364, 87.020],
  ["M9", 89.364, 92.353],
  ["M9", 83.114, 81.687],
  ["M9", 83.114, 87.020],
  ["M9", 83.114, 92.353],
  ["M9", 139.364, 81.687],
  ["M9", 139.364, 87.020],
  ["M9", 139.364, 92.353],
  ["M9", 133.114, 81.687],
  ["M9", 133.114, 87.020],
  ["M9", 133.114, 92.353],
  ["M9", 189.364, 81.687],
  ["M9", 189.364, 87.020],
  ["M9", 189.364, 92.353],
  ["M9", 183.114, 81.687],
  ["M9", 183.114, 87.020],
  ["M9", 183.114, 92.353],
  ["M9", 239.364, 81.687],
  ["M9", 239.364, 87.020],
  ["M9", 239.364, 92.353],
  ["M9", 233.114, 81.687],
  ["M9", 233.114, 87.020],
  ["M9", 233.114, 92.353],
  ["M9", 289.364, 81.687],
  ["M9", 289.364, 87.020],
  ["M9", 289.364, 92.353],
  ["M9", 283.114, 81.687],
  ["M9", 283.114, 87.020],
  ["M9", 283.114, 92.353],
  ["M9", 339.364, 81.687],
  ["M9", 339.364, 87.020],
  ["M9", 339.364, 92.353],
  ["M9", 333.114, 81.687],
  ["M9", 333.114, 87.020],
  ["M9", 333.114, 92.353],
  ["M9", 389.364, 81.687],
  ["M9", 389.364, 87.020],
  ["M9", 389.364, 92.353],
  ["M9", 383.114, 81.687],
  ["M9", 383.114, 87.020],
  ["M9", 383.114, 92.353],
  ["M9", 39.364, 131.687],
  ["M9", 39.364, 137.020],
  ["M9", 39.364, 142.353],
  ["M9", 33.114, 131.687],
  ["M9", 33.114, 137.020],
  ["M9", 33.114, 142.353],
  ["M9", 89.364, 131.687],
  ["M9", 89.364, 137.020],
  ["M9", 89.364, 142.353],
  ["M9", 83.114, 131.687],
  ["M9", 83.114, 137.020],
  ["M9", 83.114, 142.353],
  ["M9", 139.364, 131.687],
  ["M9", 139.364, 137.020],
  ["M9", 139.364, 142.353],
  ["M9", 133.114, 131.687],
  ["M9", 133.114, 137.020],
  ["M9", 133.114, 142.353],
  ["M9", 189.364, 131.687],
  ["M9", 189.364, 137.020],
  ["M9", 189.364, 142.353],
  ["M9", 183.114, 131.687],
  ["M9", 183.114, 137.020],
  ["M9", 183.114, 142.353],
  ["M9", 239.364, 131.687],
  ["M9", 239.364, 137.020],
  ["M9", 239.364, 142.353],
  ["M9", 233.114, 131.687],
  ["M9", 233.114, 137.020],
  ["M9", 233.114, 142.353],
  ["M9", 289.364, 131.687],
  ["M9", 289.364, 137.020],
  ["M9", 289.364, 142.353],
  ["M9", 283.114, 131.687],
  ["M9", 283.114, 137.020],
  ["M9", 283.114, 142.353],
  ["M9", 339.364, 131.687],
  ["M9", 339.364, 137.020],
  ["M9", 339.364, 142.353],
  ["M9", 333.114, 131.687],
  ["M9", 333.114, 137.020],
  ["M9", 333.114, 142.353],
  ["M9", 389.364, 131.687],
  ["M9", 389.364, 137.020],
  ["M9", 389.364, 142.353],
  ["M9", 383.114, 131.687],
  ["M9", 383.114, 137.020],
  ["M9", 383.114, 142.353],
  ["M9", 289.364, 181.687],
  ["M9", 289.364, 187.020],
  ["M9", 289.364, 192.353],
  ["M9", 283.114, 181.687],
  ["M9", 283.114, 187.020],
  ["M9", 283.114, 192.353],
  ["M9", 339.364, 181.687],
  ["M9", 339.364, 187.020],
  ["M9", 339.364, 192.353],
  ["M9", 333.114, 181.687],
  ["M9", 333.114, 187.020],
  ["M9", 333.114, 192.353],
  ["M9", 389.364, 181.687],
  ["M9", 389.364, 187.020],
  ["M9", 389.364, 192.353],
  ["M9", 383.114, 181.687],
  ["M9", 383.114, 187.020],
  ["M9", 383.114, 192.353],
  ["M9", 289.364, 231.687],
  ["M9", 289.364, 237.020],
  ["M9", 289.364, 242.353],
  ["M9", 283.114, 231.687],
  ["M9", 283.114, 237.020],
  ["M9", 283.114, 242.353],
  ["M9", 339.364, 231.687],
  ["M9", 339.364, 237.020],
  ["M9", 339.364, 242.353],
  ["M9", 333.114, 231.687],
  ["M9", 333.114, 237.020],
  ["M9", 333.114, 242.353],
  ["M9", 389.364, 231.687],
  ["M9", 389.364, 237.020],
  ["M9", 389.364, 242.353],
  ["M9", 383.114, 231.687],
  ["M9", 383.114, 237.020],
  ["M9", 383.114, 242.353],
  ["M9", 289.364, 281.687],
  ["M9", 289.364, 287.020],
  ["M9", 289.364, 292.353],
  ["M9", 283.114, 281.687],
  ["M9", 283.114, 287.020],
  ["M9", 283.114, 292.353],
  ["M9", 339.364, 281.687],
  ["M9", 339.364, 287.020],
  ["M9", 339.364, 292.353],
  ["M9", 333.114, 281.687],
  ["M9", 333.114, 287.020],
  ["M9", 333.114, 292.353],
  ["M9", 389.364, 281.687],
  ["M9", 389.364, 287.020],
  ["M9", 389.364, 292.353],
  ["M9", 383.114, 281.687],
  ["M9", 383.114, 287.020],
  ["M9", 383.114, 292.353],
  ["M9", 289.364, 331.687],
  ["M9", 289.364, 337.020],
  ["M9", 289.364, 342.353],
  ["M9", 283.114, 331.687],
  ["M9", 283.114, 337.020],
  ["M9", 283.114, 342.353],
  ["M9", 339.364, 331.687],
  ["M9", 339.364, 337.020],
  ["M9", 339.364, 342.353],
  ["M9", 333.114, 331.687],
  ["M9", 333.114, 337.020],
  ["M9", 333.114, 342.353],
  ["M9", 389.364, 331.687],
  ["M9", 389.364, 337.020],
  ["M9", 389.364, 342.353],
  ["M9", 383.114, 331.687],
  ["M9", 383.114, 337.020],
  ["M9", 383.114, 342.353],
  ["M9", 289.364, 381.687],
  ["M9", 289.364, 387.020],
  ["M9", 289.364, 392.353],
  ["M9", 283.114, 381.687],
  ["M9", 283.114, 387.020],
  ["M9", 283.114, 392.353],
  ["M9", 339.364, 381.687],
  ["M9", 339.364, 387.020],
  ["M9", 339.364, 392.353],
  ["M9", 333.114, 381.687],
  ["M9", 333.114, 387.020],
  ["M9", 333.114, 392.353],
  ["M9", 389.364, 381.687],
  ["M9", 389.364, 387.020],
  ["M9", 389.364, 392.353],
  ["M9", 383.114, 381.687],
  ["M9", 383.114, 387.020],
  ["M9", 383.114, 392.353],
]
