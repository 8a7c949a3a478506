# Written by scripts/feed_points.tcl from the tile's power grid; do not edit.
[power]
sources.VDD = [["M9", 298.280, 25.071], ["M9", 298.280, 73.071], ["M9", 298.280, 121.071], ["M9", 298.280, 169.071], ["M9", 298.280, 217.071], ["M9", 298.280, 265.071], ["M9", 298.280, 313.071], ["M9", 298.280, 361.071], ["M9", 298.280, 409.071], ["M9", 298.280, 457.071], ["M9", 274.280, 25.071], ["M9", 274.280, 73.071], ["M9", 274.280, 121.071], ["M9", 274.280, 169.071], ["M9", 274.280, 217.071], ["M9", 274.280, 265.071], ["M9", 274.280, 313.071], ["M9", 274.280, 361.071], ["M9", 274.280, 409.071], ["M9", 274.280, 457.071], ["M9", 250.280, 25.071], ["M9", 250.280, 73.071], ["M9", 250.280, 121.071], ["M9", 250.280, 169.071], ["M9", 250.280, 217.071], ["M9", 250.280, 265.071], ["M9", 250.280, 313.071], ["M9", 250.280, 361.071], ["M9", 250.280, 409.071], ["M9", 250.280, 457.071], ["M9", 226.280, 25.071], ["M9", 226.280, 73.071], ["M9", 226.280, 121.071], ["M9", 226.280, 169.071], ["M9", 226.280, 217.071], ["M9", 226.280, 265.071], ["M9", 226.280, 313.071], ["M9", 226.280, 361.071], ["M9", 226.280, 409.071], ["M9", 226.280, 457.071], ["M9", 202.280, 25.071], ["M9", 202.280, 73.071], ["M9", 202.280, 121.071], ["M9", 202.280, 169.071], ["M9", 202.280, 217.071], ["M9", 202.280, 265.071], ["M9", 202.280, 313.071], ["M9", 202.280, 361.071], ["M9", 202.280, 409.071], ["M9", 202.280, 457.071], ["M9", 178.280, 25.071], ["M9", 178.280, 73.071], ["M9", 178.280, 121.071], ["M9", 178.280, 169.071], ["M9", 178.280, 217.071], ["M9", 178.280, 265.071], ["M9", 178.280, 313.071], ["M9", 178.280, 361.071], ["M9", 178.280, 409.071], ["M9", 178.280, 457.071], ["M9", 154.280, 25.071], ["M9", 154.280, 73.071], ["M9", 154.280, 121.071], ["M9", 154.280, 169.071], ["M9", 154.280, 217.071], ["M9", 154.280, 265.071], ["M9", 154.280, 313.071], ["M9", 154.280, 361.071], ["M9", 154.280, 409.071], ["M9", 154.280, 457.071], ["M9", 130.280, 25.071], ["M9", 130.280, 73.071], ["M9", 130.280, 121.071], ["M9", 130.280, 169.071], ["M9", 130.280, 217.071], ["M9", 130.280, 265.071], ["M9", 130.280, 313.071], ["M9", 130.280, 361.071], ["M9", 130.280, 409.071], ["M9", 130.280, 457.071], ["M9", 106.280, 25.071], ["M9", 106.280, 73.071], ["M9", 106.280, 121.071], ["M9", 106.280, 169.071], ["M9", 106.280, 217.071], ["M9", 106.280, 265.071], ["M9", 106.280, 313.071], ["M9", 106.280, 361.071], ["M9", 106.280, 409.071], ["M9", 106.280, 457.071], ["M9", 82.280, 25.071], ["M9", 82.280, 73.071], ["M9", 82.280, 121.071], ["M9", 82.280, 169.071], ["M9", 82.280, 217.071], ["M9", 82.280, 265.071], ["M9", 82.280, 313.071], ["M9", 82.280, 361.071], ["M9", 82.280, 409.071], ["M9", 82.280, 457.071], ["M9", 58.280, 25.071], ["M9", 58.280, 73.071], ["M9", 58.280, 121.071], ["M9", 58.280, 169.071], ["M9", 58.280, 217.071], ["M9", 58.280, 265.071], ["M9", 58.280, 313.071], ["M9", 58.280, 361.071], ["M9", 58.280, 409.071], ["M9", 58.280, 457.071], ["M9", 34.280, 25.071], ["M9", 34.280, 73.071], ["M9", 34.280, 121.071], ["M9", 34.280, 169.071], ["M9", 34.280, 217.071], ["M9", 34.280, 265.071], ["M9", 34.280, 313.071], ["M9", 34.280, 361.071], ["M9", 34.280, 409.071], ["M9", 34.280, 457.071], ["M9", 10.280, 25.071], ["M9", 10.280, 73.071], ["M9", 10.280, 121.071], ["M9", 10.280, 169.071], ["M9", 10.280, 217.071], ["M9", 10.280, 265.071], ["M9", 10.280, 313.071], ["M9", 10.280, 361.071], ["M9", 10.280, 409.071], ["M9", 10.280, 457.071]]
sources.VSS = [["M9", 319.080, 25.071], ["M9", 319.080, 73.071], ["M9", 319.080, 121.071], ["M9", 319.080, 169.071], ["M9", 319.080, 217.071], ["M9", 319.080, 265.071], ["M9", 319.080, 313.071], ["M9", 319.080, 361.071], ["M9", 319.080, 409.071], ["M9", 319.080, 457.071], ["M9", 295.080, 25.071], ["M9", 295.080, 73.071], ["M9", 295.080, 121.071], ["M9", 295.080, 169.071], ["M9", 295.080, 217.071], ["M9", 295.080, 265.071], ["M9", 295.080, 313.071], ["M9", 295.080, 361.071], ["M9", 295.080, 409.071], ["M9", 295.080, 457.071], ["M9", 271.080, 25.071], ["M9", 271.080, 73.071], ["M9", 271.080, 121.071], ["M9", 271.080, 169.071], ["M9", 271.080, 217.071], ["M9", 271.080, 265.071], ["M9", 271.080, 313.071], ["M9", 271.080, 361.071], ["M9", 271.080, 409.071], ["M9", 271.080, 457.071], ["M9", 247.080, 25.071], ["M9", 247.080, 73.071], ["M9", 247.080, 121.071], ["M9", 247.080, 169.071], ["M9", 247.080, 217.071], ["M9", 247.080, 265.071], ["M9", 247.080, 313.071], ["M9", 247.080, 361.071], ["M9", 247.080, 409.071], ["M9", 247.080, 457.071], ["M9", 223.080, 25.071], ["M9", 223.080, 73.071], ["M9", 223.080, 121.071], ["M9", 223.080, 169.071], ["M9", 223.080, 217.071], ["M9", 223.080, 265.071], ["M9", 223.080, 313.071], ["M9", 223.080, 361.071], ["M9", 223.080, 409.071], ["M9", 223.080, 457.071], ["M9", 199.080, 25.071], ["M9", 199.080, 73.071], ["M9", 199.080, 121.071], ["M9", 199.080, 169.071], ["M9", 199.080, 217.071], ["M9", 199.080, 265.071], ["M9", 199.080, 313.071], ["M9", 199.080, 361.071], ["M9", 199.080, 409.071], ["M9", 199.080, 457.071], ["M9", 175.080, 25.071], ["M9", 175.080, 73.071], ["M9", 175.080, 121.071], ["M9", 175.080, 169.071], ["M9", 175.080, 217.071], ["M9", 175.080, 265.071], ["M9", 175.080, 313.071], ["M9", 175.080, 361.071], ["M9", 175.080, 409.071], ["M9", 175.080, 457.071], ["M9", 151.080, 25.071], ["M9", 151.080, 73.071], ["M9", 151.080, 121.071], ["M9", 151.080, 169.071], ["M9", 151.080, 217.071], ["M9", 151.080, 265.071], ["M9", 151.080, 313.071], ["M9", 151.080, 361.071], ["M9", 151.080, 409.071], ["M9", 151.080, 457.071], ["M9", 127.080, 25.071], ["M9", 127.080, 73.071], ["M9", 127.080, 121.071], ["M9", 127.080, 169.071], ["M9", 127.080, 217.071], ["M9", 127.080, 265.071], ["M9", 127.080, 313.071], ["M9", 127.080, 361.071], ["M9", 127.080, 409.071], ["M9", 127.080, 457.071], ["M9", 103.080, 25.071], ["M9", 103.080, 73.071], ["M9", 103.080, 121.071], ["M9", 103.080, 169.071], ["M9", 103.080, 217.071], ["M9", 103.080, 265.071], ["M9", 103.080, 313.071], ["M9", 103.080, 361.071], ["M9", 103.080, 409.071], ["M9", 103.080, 457.071], ["M9", 79.080, 25.071], ["M9", 79.080, 73.071], ["M9", 79.080, 121.071], ["M9", 79.080, 169.071], ["M9", 79.080, 217.071], ["M9", 79.080, 265.071], ["M9", 79.080, 313.071], ["M9", 79.080, 361.071], ["M9", 79.080, 409.071], ["M9", 79.080, 457.071], ["M9", 55.080, 25.071], ["M9", 55.080, 73.071], ["M9", 55.080, 121.071], ["M9", 55.080, 169.071], ["M9", 55.080, 217.071], ["M9", 55.080, 265.071], ["M9", 55.080, 313.071], ["M9", 55.080, 361.071], ["M9", 55.080, 409.071], ["M9", 55.080, 457.071], ["M9", 31.080, 25.071], ["M9", 31.080, 73.071], ["M9", 31.080, 121.071], ["M9", 31.080, 169.071], ["M9", 31.080, 217.071], ["M9", 31.080, 265.071], ["M9", 31.080, 313.071], ["M9", 31.080, 361.071], ["M9", 31.080, 409.071], ["M9", 31.080, 457.071], ["M9", 7.080, 25.071], ["M9", 7.080, 73.071], ["M9", 7.080, 121.071], ["M9", 7.080, 169.071], ["M9", 7.080, 217.071], ["M9", 7.080, 265.071], ["M9", 7.080, 313.071], ["M9", 7.080, 361.071], ["M9", 7.080, 409.071], ["M9", 7.080, 457.071]]
