# Written by flow/ravine_psc/bump_sources.tcl from the top's floorplan (make top-bumps).
[power]
sources.VDD = [["M9", 32.500, 17.800], ["M9", 32.500, 19.400], ["M9", 32.500, 21.000], ["M9", 32.500, 22.600], ["M9", 32.500, 24.200], ["M9", 32.500, 25.800], ["M9", 32.500, 27.400], ["M9", 32.500, 29.000], ["M9", 32.500, 30.600], ["M9", 32.500, 32.200], ["M9", 22.500, 17.800], ["M9", 22.500, 19.400], ["M9", 22.500, 21.000], ["M9", 22.500, 22.600], ["M9", 22.500, 24.200], ["M9", 22.500, 25.800], ["M9", 22.500, 27.400], ["M9", 22.500, 29.000], ["M9", 22.500, 30.600], ["M9", 22.500, 32.200], ["M9", 32.500, 117.800], ["M9", 32.500, 119.400], ["M9", 32.500, 121.000], ["M9", 32.500, 122.600], ["M9", 32.500, 124.200], ["M9", 32.500, 125.800], ["M9", 32.500, 127.400], ["M9", 32.500, 129.000], ["M9", 32.500, 130.600], ["M9", 32.500, 132.200], ["M9", 22.500, 117.800], ["M9", 22.500, 119.400], ["M9", 22.500, 121.000], ["M9", 22.500, 122.600], ["M9", 22.500, 124.200], ["M9", 22.500, 125.800], ["M9", 22.500, 127.400], ["M9", 22.500, 129.000], ["M9", 22.500, 130.600], ["M9", 22.500, 132.200], ["M9", 32.500, 217.800], ["M9", 32.500, 219.400], ["M9", 32.500, 221.000], ["M9", 32.500, 222.600], ["M9", 32.500, 224.200], ["M9", 32.500, 225.800], ["M9", 32.500, 227.400], ["M9", 32.500, 229.000], ["M9", 32.500, 230.600], ["M9", 32.500, 232.200], ["M9", 22.500, 217.800], ["M9", 22.500, 219.400], ["M9", 22.500, 221.000], ["M9", 22.500, 222.600], ["M9", 22.500, 224.200], ["M9", 22.500, 225.800], ["M9", 22.500, 227.400], ["M9", 22.500, 229.000], ["M9", 22.500, 230.600], ["M9", 22.500, 232.200], ["M9", 32.500, 317.800], ["M9", 32.500, 319.400], ["M9", 32.500, 321.000], ["M9", 32.500, 322.600], ["M9", 32.500, 324.200], ["M9", 32.500, 325.800], ["M9", 32.500, 327.400], ["M9", 32.500, 329.000], ["M9", 32.500, 330.600], ["M9", 32.500, 332.200], ["M9", 22.500, 317.800], ["M9", 22.500, 319.400], ["M9", 22.500, 321.000], ["M9", 22.500, 322.600], ["M9", 22.500, 324.200], ["M9", 22.500, 325.800], ["M9", 22.500, 327.400], ["M9", 22.500, 329.000], ["M9", 22.500, 330.600], ["M9", 22.500, 332.200], ["M9", 82.500, 67.800], ["M9", 82.500, 69.400], ["M9", 82.500, 71.000], ["M9", 82.500, 72.600], ["M9", 82.500, 74.200], ["M9", 82.500, 75.800], ["M9", 82.500, 77.400], ["M9", 82.500, 79.000], ["M9", 82.500, 80.600], ["M9", 82.500, 82.200], ["M9", 72.500, 67.800], ["M9", 72.500, 69.400], ["M9", 72.500, 71.000], ["M9", 72.500, 72.600], ["M9", 72.500, 74.200], ["M9", 72.500, 75.800], ["M9", 72.500, 77.400], ["M9", 72.500, 79.000], ["M9", 72.500, 80.600], ["M9", 72.500, 82.200], ["M9", 82.500, 167.800], ["M9", 82.500, 169.400], ["M9", 82.500, 171.000], ["M9", 82.500, 172.600], ["M9", 82.500, 174.200], ["M9", 82.500, 175.800], ["M9", 82.500, 177.400], ["M9", 82.500, 179.000], ["M9", 82.500, 180.600], ["M9", 82.500, 182.200], ["M9", 72.500, 167.800], ["M9", 72.500, 169.400], ["M9", 72.500, 171.000], ["M9", 72.500, 172.600], ["M9", 72.500, 174.200], ["M9", 72.500, 175.800], ["M9", 72.500, 177.400], ["M9", 72.500, 179.000], ["M9", 72.500, 180.600], ["M9", 72.500, 182.200], ["M9", 82.500, 267.800], ["M9", 82.500, 269.400], ["M9", 82.500, 271.000], ["M9", 82.500, 272.600], ["M9", 82.500, 274.200], ["M9", 82.500, 275.800], ["M9", 82.500, 277.400], ["M9", 82.500, 279.000], ["M9", 82.500, 280.600], ["M9", 82.500, 282.200], ["M9", 72.500, 267.800], ["M9", 72.500, 269.400], ["M9", 72.500, 271.000], ["M9", 72.500, 272.600], ["M9", 72.500, 274.200], ["M9", 72.500, 275.800], ["M9", 72.500, 277.400], ["M9", 72.500, 279.000], ["M9", 72.500, 280.600], ["M9", 72.500, 282.200], ["M9", 132.500, 17.800], ["M9", 132.500, 19.400], ["M9", 132.500, 21.000], ["M9", 132.500, 22.600], ["M9", 132.500, 24.200], ["M9", 132.500, 25.800], ["M9", 132.500, 27.400], ["M9", 132.500, 29.000], ["M9", 132.500, 30.600], ["M9", 132.500, 32.200], ["M9", 122.500, 17.800], ["M9", 122.500, 19.400], ["M9", 122.500, 21.000], ["M9", 122.500, 22.600], ["M9", 122.500, 24.200], ["M9", 122.500, 25.800], ["M9", 122.500, 27.400], ["M9", 122.500, 29.000], ["M9", 122.500, 30.600], ["M9", 122.500, 32.200], ["M9", 132.500, 117.800], ["M9", 132.500, 119.400], ["M9", 132.500, 121.000], ["M9", 132.500, 122.600], ["M9", 132.500, 124.200], ["M9", 132.500, 125.800], ["M9", 132.500, 127.400], ["M9", 132.500, 129.000], ["M9", 132.500, 130.600], ["M9", 132.500, 132.200], ["M9", 122.500, 117.800], ["M9", 122.500, 119.400], ["M9", 122.500, 121.000], ["M9", 122.500, 122.600], ["M9", 122.500, 124.200], ["M9", 122.500, 125.800], ["M9", 122.500, 127.400], ["M9", 122.500, 129.000], ["M9", 122.500, 130.600], ["M9", 122.500, 132.200], ["M9", 132.500, 217.800], ["M9", 132.500, 219.400], ["M9", 132.500, 221.000], ["M9", 132.500, 222.600], ["M9", 132.500, 224.200], ["M9", 132.500, 225.800], ["M9", 132.500, 227.400], ["M9", 132.500, 229.000], ["M9", 132.500, 230.600], ["M9", 132.500, 232.200], ["M9", 122.500, 217.800], ["M9", 122.500, 219.400], ["M9", 122.500, 221.000], ["M9", 122.500, 222.600], ["M9", 122.500, 224.200], ["M9", 122.500, 225.800], ["M9", 122.500, 227.400], ["M9", 122.500, 229.000], ["M9", 122.500, 230.600], ["M9", 122.500, 232.200], ["M9", 132.500, 317.800], ["M9", 132.500, 319.400], ["M9", 132.500, 321.000], ["M9", 132.500, 322.600], ["M9", 132.500, 324.200], ["M9", 132.500, 325.800], ["M9", 132.500, 327.400], ["M9", 132.500, 329.000], ["M9", 132.500, 330.600], ["M9", 132.500, 332.200], ["M9", 122.500, 317.800], ["M9", 122.500, 319.400], ["M9", 122.500, 321.000], ["M9", 122.500, 322.600], ["M9", 122.500, 324.200], ["M9", 122.500, 325.800], ["M9", 122.500, 327.400], ["M9", 122.500, 329.000], ["M9", 122.500, 330.600], ["M9", 122.500, 332.200], ["M9", 182.500, 67.800], ["M9", 182.500, 69.400], ["M9", 182.500, 71.000], ["M9", 182.500, 72.600], ["M9", 182.500, 74.200], ["M9", 182.500, 75.800], ["M9", 182.500, 77.400], ["M9", 182.500, 79.000], ["M9", 182.500, 80.600], ["M9", 182.500, 82.200], ["M9", 172.500, 67.800], ["M9", 172.500, 69.400], ["M9", 172.500, 71.000], ["M9", 172.500, 72.600], ["M9", 172.500, 74.200], ["M9", 172.500, 75.800], ["M9", 172.500, 77.400], ["M9", 172.500, 79.000], ["M9", 172.500, 80.600], ["M9", 172.500, 82.200], ["M9", 182.500, 167.800], ["M9", 182.500, 169.400], ["M9", 182.500, 171.000], ["M9", 182.500, 172.600], ["M9", 182.500, 174.200], ["M9", 182.500, 175.800], ["M9", 182.500, 177.400], ["M9", 182.500, 179.000], ["M9", 182.500, 180.600], ["M9", 182.500, 182.200], ["M9", 172.500, 167.800], ["M9", 172.500, 169.400], ["M9", 172.500, 171.000], ["M9", 172.500, 172.600], ["M9", 172.500, 174.200], ["M9", 172.500, 175.800], ["M9", 172.500, 177.400], ["M9", 172.500, 179.000], ["M9", 172.500, 180.600], ["M9", 172.500, 182.200], ["M9", 182.500, 267.800], ["M9", 182.500, 269.400], ["M9", 182.500, 271.000], ["M9", 182.500, 272.600], ["M9", 182.500, 274.200], ["M9", 182.500, 275.800], ["M9", 182.500, 277.400], ["M9", 182.500, 279.000], ["M9", 182.500, 280.600], ["M9", 182.500, 282.200], ["M9", 172.500, 267.800], ["M9", 172.500, 269.400], ["M9", 172.500, 271.000], ["M9", 172.500, 272.600], ["M9", 172.500, 274.200], ["M9", 172.500, 275.800], ["M9", 172.500, 277.400], ["M9", 172.500, 279.000], ["M9", 172.500, 280.600], ["M9", 172.500, 282.200], ["M9", 232.500, 17.800], ["M9", 232.500, 19.400], ["M9", 232.500, 21.000], ["M9", 232.500, 22.600], ["M9", 232.500, 24.200], ["M9", 232.500, 25.800], ["M9", 232.500, 27.400], ["M9", 232.500, 29.000], ["M9", 232.500, 30.600], ["M9", 232.500, 32.200], ["M9", 222.500, 17.800], ["M9", 222.500, 19.400], ["M9", 222.500, 21.000], ["M9", 222.500, 22.600], ["M9", 222.500, 24.200], ["M9", 222.500, 25.800], ["M9", 222.500, 27.400], ["M9", 222.500, 29.000], ["M9", 222.500, 30.600], ["M9", 222.500, 32.200], ["M9", 232.500, 117.800], ["M9", 232.500, 119.400], ["M9", 232.500, 121.000], ["M9", 232.500, 122.600], ["M9", 232.500, 124.200], ["M9", 232.500, 125.800], ["M9", 232.500, 127.400], ["M9", 232.500, 129.000], ["M9", 232.500, 130.600], ["M9", 232.500, 132.200], ["M9", 222.500, 117.800], ["M9", 222.500, 119.400], ["M9", 222.500, 121.000], ["M9", 222.500, 122.600], ["M9", 222.500, 124.200], ["M9", 222.500, 125.800], ["M9", 222.500, 127.400], ["M9", 222.500, 129.000], ["M9", 222.500, 130.600], ["M9", 222.500, 132.200], ["M9", 232.500, 217.800], ["M9", 232.500, 219.400], ["M9", 232.500, 221.000], ["M9", 232.500, 222.600], ["M9", 232.500, 224.200], ["M9", 232.500, 225.800], ["M9", 232.500, 227.400], ["M9", 232.500, 229.000], ["M9", 232.500, 230.600], ["M9", 232.500, 232.200], ["M9", 222.500, 217.800], ["M9", 222.500, 219.400], ["M9", 222.500, 221.000], ["M9", 222.500, 222.600], ["M9", 222.500, 224.200], ["M9", 222.500, 225.800], ["M9", 222.500, 227.400], ["M9", 222.500, 229.000], ["M9", 222.500, 230.600], ["M9", 222.500, 232.200], ["M9", 232.500, 317.800], ["M9", 232.500, 319.400], ["M9", 232.500, 321.000], ["M9", 232.500, 322.600], ["M9", 232.500, 324.200], ["M9", 232.500, 325.800], ["M9", 232.500, 327.400], ["M9", 232.500, 329.000], ["M9", 232.500, 330.600], ["M9", 232.500, 332.200], ["M9", 222.500, 317.800], ["M9", 222.500, 319.400], ["M9", 222.500, 321.000], ["M9", 222.500, 322.600], ["M9", 222.500, 324.200], ["M9", 222.500, 325.800], ["M9", 222.500, 327.400], ["M9", 222.500, 329.000], ["M9", 222.500, 330.600], ["M9", 222.500, 332.200], ["M9", 282.500, 67.800], ["M9", 282.500, 69.400], ["M9", 282.500, 71.000], ["M9", 282.500, 72.600], ["M9", 282.500, 74.200], ["M9", 282.500, 75.800], ["M9", 282.500, 77.400], ["M9", 282.500, 79.000], ["M9", 282.500, 80.600], ["M9", 282.500, 82.200], ["M9", 272.500, 67.800], ["M9", 272.500, 69.400], ["M9", 272.500, 71.000], ["M9", 272.500, 72.600], ["M9", 272.500, 74.200], ["M9", 272.500, 75.800], ["M9", 272.500, 77.400], ["M9", 272.500, 79.000], ["M9", 272.500, 80.600], ["M9", 272.500, 82.200], ["M9", 282.500, 167.800], ["M9", 282.500, 169.400], ["M9", 282.500, 171.000], ["M9", 282.500, 172.600], ["M9", 282.500, 174.200], ["M9", 282.500, 175.800], ["M9", 282.500, 177.400], ["M9", 282.500, 179.000], ["M9", 282.500, 180.600], ["M9", 282.500, 182.200], ["M9", 272.500, 167.800], ["M9", 272.500, 169.400], ["M9", 272.500, 171.000], ["M9", 272.500, 172.600], ["M9", 272.500, 174.200], ["M9", 272.500, 175.800], ["M9", 272.500, 177.400], ["M9", 272.500, 179.000], ["M9", 272.500, 180.600], ["M9", 272.500, 182.200], ["M9", 282.500, 267.800], ["M9", 282.500, 269.400], ["M9", 282.500, 271.000], ["M9", 282.500, 272.600], ["M9", 282.500, 274.200], ["M9", 282.500, 275.800], ["M9", 282.500, 277.400], ["M9", 282.500, 279.000], ["M9", 282.500, 280.600], ["M9", 282.500, 282.200], ["M9", 272.500, 267.800], ["M9", 272.500, 269.400], ["M9", 272.500, 271.000], ["M9", 272.500, 272.600], ["M9", 272.500, 274.200], ["M9", 272.500, 275.800], ["M9", 272.500, 277.400], ["M9", 272.500, 279.000], ["M9", 272.500, 280.600], ["M9", 272.500, 282.200], ["M9", 332.500, 17.800], ["M9", 332.500, 19.400], ["M9", 332.500, 21.000], ["M9", 332.500, 22.600], ["M9", 332.500, 24.200], ["M9", 332.500, 25.800], ["M9", 332.500, 27.400], ["M9", 332.500, 29.000], ["M9", 332.500, 30.600], ["M9", 332.500, 32.200], ["M9", 322.500, 17.800], ["M9", 322.500, 19.400], ["M9", 322.500, 21.000], ["M9", 322.500, 22.600], ["M9", 322.500, 24.200], ["M9", 322.500, 25.800], ["M9", 322.500, 27.400], ["M9", 322.500, 29.000], ["M9", 322.500, 30.600], ["M9", 322.500, 32.200], ["M9", 332.500, 117.800], ["M9", 332.500, 119.400], ["M9", 332.500, 121.000], ["M9", 332.500, 122.600], ["M9", 332.500, 124.200], ["M9", 332.500, 125.800], ["M9", 332.500, 127.400], ["M9", 332.500, 129.000], ["M9", 332.500, 130.600], ["M9", 332.500, 132.200], ["M9", 322.500, 117.800], ["M9", 322.500, 119.400], ["M9", 322.500, 121.000], ["M9", 322.500, 122.600], ["M9", 322.500, 124.200], ["M9", 322.500, 125.800], ["M9", 322.500, 127.400], ["M9", 322.500, 129.000], ["M9", 322.500, 130.600], ["M9", 322.500, 132.200], ["M9", 332.500, 217.800], ["M9", 332.500, 219.400], ["M9", 332.500, 221.000], ["M9", 332.500, 222.600], ["M9", 332.500, 224.200], ["M9", 332.500, 225.800], ["M9", 332.500, 227.400], ["M9", 332.500, 229.000], ["M9", 332.500, 230.600], ["M9", 332.500, 232.200], ["M9", 322.500, 217.800], ["M9", 322.500, 219.400], ["M9", 322.500, 221.000], ["M9", 322.500, 222.600], ["M9", 322.500, 224.200], ["M9", 322.500, 225.800], ["M9", 322.500, 227.400], ["M9", 322.500, 229.000], ["M9", 322.500, 230.600], ["M9", 322.500, 232.200], ["M9", 332.500, 317.800], ["M9", 332.500, 319.400], ["M9", 332.500, 321.000], ["M9", 332.500, 322.600], ["M9", 332.500, 324.200], ["M9", 332.500, 325.800], ["M9", 332.500, 327.400], ["M9", 332.500, 329.000], ["M9", 332.500, 330.600], ["M9", 332.500, 332.200], ["M9", 322.500, 317.800], ["M9", 322.500, 319.400], ["M9", 322.500, 321.000], ["M9", 322.500, 322.600], ["M9", 322.500, 324.200], ["M9", 322.500, 325.800], ["M9", 322.500, 327.400], ["M9", 322.500, 329.000], ["M9", 322.500, 330.600], ["M9", 322.500, 332.200]]
sources.VSS = [["M9", 27.500, 67.800], ["M9", 27.500, 69.400], ["M9", 27.500, 71.000], ["M9", 27.500, 72.600], ["M9", 27.500, 74.200], ["M9", 27.500, 75.800], ["M9", 27.500, 77.400], ["M9", 27.500, 79.000], ["M9", 27.500, 80.600], ["M9", 27.500, 82.200], ["M9", 17.500, 67.800], ["M9", 17.500, 69.400], ["M9", 17.500, 71.000], ["M9", 17.500, 72.600], ["M9", 17.500, 74.200], ["M9", 17.500, 75.800], ["M9", 17.500, 77.400], ["M9", 17.500, 79.000], ["M9", 17.500, 80.600], ["M9", 17.500, 82.200], ["M9", 27.500, 167.800], ["M9", 27.500, 169.400], ["M9", 27.500, 171.000], ["M9", 27.500, 172.600], ["M9", 27.500, 174.200], ["M9", 27.500, 175.800], ["M9", 27.500, 177.400], ["M9", 27.500, 179.000], ["M9", 27.500, 180.600], ["M9", 27.500, 182.200], ["M9", 17.500, 167.800], ["M9", 17.500, 169.400], ["M9", 17.500, 171.000], ["M9", 17.500, 172.600], ["M9", 17.500, 174.200], ["M9", 17.500, 175.800], ["M9", 17.500, 177.400], ["M9", 17.500, 179.000], ["M9", 17.500, 180.600], ["M9", 17.500, 182.200], ["M9", 27.500, 267.800], ["M9", 27.500, 269.400], ["M9", 27.500, 271.000], ["M9", 27.500, 272.600], ["M9", 27.500, 274.200], ["M9", 27.500, 275.800], ["M9", 27.500, 277.400], ["M9", 27.500, 279.000], ["M9", 27.500, 280.600], ["M9", 27.500, 282.200], ["M9", 17.500, 267.800], ["M9", 17.500, 269.400], ["M9", 17.500, 271.000], ["M9", 17.500, 272.600], ["M9", 17.500, 274.200], ["M9", 17.500, 275.800], ["M9", 17.500, 277.400], ["M9", 17.500, 279.000], ["M9", 17.500, 280.600], ["M9", 17.500, 282.200], ["M9", 77.500, 17.800], ["M9", 77.500, 19.400], ["M9", 77.500, 21.000], ["M9", 77.500, 22.600], ["M9", 77.500, 24.200], ["M9", 77.500, 25.800], ["M9", 77.500, 27.400], ["M9", 77.500, 29.000], ["M9", 77.500, 30.600], ["M9", 77.500, 32.200], ["M9", 67.500, 17.800], ["M9", 67.500, 19.400], ["M9", 67.500, 21.000], ["M9", 67.500, 22.600], ["M9", 67.500, 24.200], ["M9", 67.500, 25.800], ["M9", 67.500, 27.400], ["M9", 67.500, 29.000], ["M9", 67.500, 30.600], ["M9", 67.500, 32.200], ["M9", 77.500, 117.800], ["M9", 77.500, 119.400], ["M9", 77.500, 121.000], ["M9", 77.500, 122.600], ["M9", 77.500, 124.200], ["M9", 77.500, 125.800], ["M9", 77.500, 127.400], ["M9", 77.500, 129.000], ["M9", 77.500, 130.600], ["M9", 77.500, 132.200], ["M9", 67.500, 117.800], ["M9", 67.500, 119.400], ["M9", 67.500, 121.000], ["M9", 67.500, 122.600], ["M9", 67.500, 124.200], ["M9", 67.500, 125.800], ["M9", 67.500, 127.400], ["M9", 67.500, 129.000], ["M9", 67.500, 130.600], ["M9", 67.500, 132.200], ["M9", 77.500, 217.800], ["M9", 77.500, 219.400], ["M9", 77.500, 221.000], ["M9", 77.500, 222.600], ["M9", 77.500, 224.200], ["M9", 77.500, 225.800], ["M9", 77.500, 227.400], ["M9", 77.500, 229.000], ["M9", 77.500, 230.600], ["M9", 77.500, 232.200], ["M9", 67.500, 217.800], ["M9", 67.500, 219.400], ["M9", 67.500, 221.000], ["M9", 67.500, 222.600], ["M9", 67.500, 224.200], ["M9", 67.500, 225.800], ["M9", 67.500, 227.400], ["M9", 67.500, 229.000], ["M9", 67.500, 230.600], ["M9", 67.500, 232.200], ["M9", 77.500, 317.800], ["M9", 77.500, 319.400], ["M9", 77.500, 321.000], ["M9", 77.500, 322.600], ["M9", 77.500, 324.200], ["M9", 77.500, 325.800], ["M9", 77.500, 327.400], ["M9", 77.500, 329.000], ["M9", 77.500, 330.600], ["M9", 77.500, 332.200], ["M9", 67.500, 317.800], ["M9", 67.500, 319.400], ["M9", 67.500, 321.000], ["M9", 67.500, 322.600], ["M9", 67.500, 324.200], ["M9", 67.500, 325.800], ["M9", 67.500, 327.400], ["M9", 67.500, 329.000], ["M9", 67.500, 330.600], ["M9", 67.500, 332.200], ["M9", 127.500, 67.800], ["M9", 127.500, 69.400], ["M9", 127.500, 71.000], ["M9", 127.500, 72.600], ["M9", 127.500, 74.200], ["M9", 127.500, 75.800], ["M9", 127.500, 77.400], ["M9", 127.500, 79.000], ["M9", 127.500, 80.600], ["M9", 127.500, 82.200], ["M9", 117.500, 67.800], ["M9", 117.500, 69.400], ["M9", 117.500, 71.000], ["M9", 117.500, 72.600], ["M9", 117.500, 74.200], ["M9", 117.500, 75.800], ["M9", 117.500, 77.400], ["M9", 117.500, 79.000], ["M9", 117.500, 80.600], ["M9", 117.500, 82.200], ["M9", 127.500, 167.800], ["M9", 127.500, 169.400], ["M9", 127.500, 171.000], ["M9", 127.500, 172.600], ["M9", 127.500, 174.200], ["M9", 127.500, 175.800], ["M9", 127.500, 177.400], ["M9", 127.500, 179.000], ["M9", 127.500, 180.600], ["M9", 127.500, 182.200], ["M9", 117.500, 167.800], ["M9", 117.500, 169.400], ["M9", 117.500, 171.000], ["M9", 117.500, 172.600], ["M9", 117.500, 174.200], ["M9", 117.500, 175.800], ["M9", 117.500, 177.400], ["M9", 117.500, 179.000], ["M9", 117.500, 180.600], ["M9", 117.500, 182.200], ["M9", 127.500, 267.800], ["M9", 127.500, 269.400], ["M9", 127.500, 271.000], ["M9", 127.500, 272.600], ["M9", 127.500, 274.200], ["M9", 127.500, 275.800], ["M9", 127.500, 277.400], ["M9", 127.500, 279.000], ["M9", 127.500, 280.600], ["M9", 127.500, 282.200], ["M9", 117.500, 267.800], ["M9", 117.500, 269.400], ["M9", 117.500, 271.000], ["M9", 117.500, 272.600], ["M9", 117.500, 274.200], ["M9", 117.500, 275.800], ["M9", 117.500, 277.400], ["M9", 117.500, 279.000], ["M9", 117.500, 280.600], ["M9", 117.500, 282.200], ["M9", 177.500, 17.800], ["M9", 177.500, 19.400], ["M9", 177.500, 21.000], ["M9", 177.500, 22.600], ["M9", 177.500, 24.200], ["M9", 177.500, 25.800], ["M9", 177.500, 27.400], ["M9", 177.500, 29.000], ["M9", 177.500, 30.600], ["M9", 177.500, 32.200], ["M9", 167.500, 17.800], ["M9", 167.500, 19.400], ["M9", 167.500, 21.000], ["M9", 167.500, 22.600], ["M9", 167.500, 24.200], ["M9", 167.500, 25.800], ["M9", 167.500, 27.400], ["M9", 167.500, 29.000], ["M9", 167.500, 30.600], ["M9", 167.500, 32.200], ["M9", 177.500, 117.800], ["M9", 177.500, 119.400], ["M9", 177.500, 121.000], ["M9", 177.500, 122.600], ["M9", 177.500, 124.200], ["M9", 177.500, 125.800], ["M9", 177.500, 127.400], ["M9", 177.500, 129.000], ["M9", 177.500, 130.600], ["M9", 177.500, 132.200], ["M9", 167.500, 117.800], ["M9", 167.500, 119.400], ["M9", 167.500, 121.000], ["M9", 167.500, 122.600], ["M9", 167.500, 124.200], ["M9", 167.500, 125.800], ["M9", 167.500, 127.400], ["M9", 167.500, 129.000], ["M9", 167.500, 130.600], ["M9", 167.500, 132.200], ["M9", 177.500, 217.800], ["M9", 177.500, 219.400], ["M9", 177.500, 221.000], ["M9", 177.500, 222.600], ["M9", 177.500, 224.200], ["M9", 177.500, 225.800], ["M9", 177.500, 227.400], ["M9", 177.500, 229.000], ["M9", 177.500, 230.600], ["M9", 177.500, 232.200], ["M9", 167.500, 217.800], ["M9", 167.500, 219.400], ["M9", 167.500, 221.000], ["M9", 167.500, 222.600], ["M9", 167.500, 224.200], ["M9", 167.500, 225.800], ["M9", 167.500, 227.400], ["M9", 167.500, 229.000], ["M9", 167.500, 230.600], ["M9", 167.500, 232.200], ["M9", 177.500, 317.800], ["M9", 177.500, 319.400], ["M9", 177.500, 321.000], ["M9", 177.500, 322.600], ["M9", 177.500, 324.200], ["M9", 177.500, 325.800], ["M9", 177.500, 327.400], ["M9", 177.500, 329.000], ["M9", 177.500, 330.600], ["M9", 177.500, 332.200], ["M9", 167.500, 317.800], ["M9", 167.500, 319.400], ["M9", 167.500, 321.000], ["M9", 167.500, 322.600], ["M9", 167.500, 324.200], ["M9", 167.500, 325.800], ["M9", 167.500, 327.400], ["M9", 167.500, 329.000], ["M9", 167.500, 330.600], ["M9", 167.500, 332.200], ["M9", 227.500, 67.800], ["M9", 227.500, 69.400], ["M9", 227.500, 71.000], ["M9", 227.500, 72.600], ["M9", 227.500, 74.200], ["M9", 227.500, 75.800], ["M9", 227.500, 77.400], ["M9", 227.500, 79.000], ["M9", 227.500, 80.600], ["M9", 227.500, 82.200], ["M9", 217.500, 67.800], ["M9", 217.500, 69.400], ["M9", 217.500, 71.000], ["M9", 217.500, 72.600], ["M9", 217.500, 74.200], ["M9", 217.500, 75.800], ["M9", 217.500, 77.400], ["M9", 217.500, 79.000], ["M9", 217.500, 80.600], ["M9", 217.500, 82.200], ["M9", 227.500, 167.800], ["M9", 227.500, 169.400], ["M9", 227.500, 171.000], ["M9", 227.500, 172.600], ["M9", 227.500, 174.200], ["M9", 227.500, 175.800], ["M9", 227.500, 177.400], ["M9", 227.500, 179.000], ["M9", 227.500, 180.600], ["M9", 227.500, 182.200], ["M9", 217.500, 167.800], ["M9", 217.500, 169.400], ["M9", 217.500, 171.000], ["M9", 217.500, 172.600], ["M9", 217.500, 174.200], ["M9", 217.500, 175.800], ["M9", 217.500, 177.400], ["M9", 217.500, 179.000], ["M9", 217.500, 180.600], ["M9", 217.500, 182.200], ["M9", 227.500, 267.800], ["M9", 227.500, 269.400], ["M9", 227.500, 271.000], ["M9", 227.500, 272.600], ["M9", 227.500, 274.200], ["M9", 227.500, 275.800], ["M9", 227.500, 277.400], ["M9", 227.500, 279.000], ["M9", 227.500, 280.600], ["M9", 227.500, 282.200], ["M9", 217.500, 267.800], ["M9", 217.500, 269.400], ["M9", 217.500, 271.000], ["M9", 217.500, 272.600], ["M9", 217.500, 274.200], ["M9", 217.500, 275.800], ["M9", 217.500, 277.400], ["M9", 217.500, 279.000], ["M9", 217.500, 280.600], ["M9", 217.500, 282.200], ["M9", 277.500, 17.800], ["M9", 277.500, 19.400], ["M9", 277.500, 21.000], ["M9", 277.500, 22.600], ["M9", 277.500, 24.200], ["M9", 277.500, 25.800], ["M9", 277.500, 27.400], ["M9", 277.500, 29.000], ["M9", 277.500, 30.600], ["M9", 277.500, 32.200], ["M9", 267.500, 17.800], ["M9", 267.500, 19.400], ["M9", 267.500, 21.000], ["M9", 267.500, 22.600], ["M9", 267.500, 24.200], ["M9", 267.500, 25.800], ["M9", 267.500, 27.400], ["M9", 267.500, 29.000], ["M9", 267.500, 30.600], ["M9", 267.500, 32.200], ["M9", 277.500, 117.800], ["M9", 277.500, 119.400], ["M9", 277.500, 121.000], ["M9", 277.500, 122.600], ["M9", 277.500, 124.200], ["M9", 277.500, 125.800], ["M9", 277.500, 127.400], ["M9", 277.500, 129.000], ["M9", 277.500, 130.600], ["M9", 277.500, 132.200], ["M9", 267.500, 117.800], ["M9", 267.500, 119.400], ["M9", 267.500, 121.000], ["M9", 267.500, 122.600], ["M9", 267.500, 124.200], ["M9", 267.500, 125.800], ["M9", 267.500, 127.400], ["M9", 267.500, 129.000], ["M9", 267.500, 130.600], ["M9", 267.500, 132.200], ["M9", 277.500, 217.800], ["M9", 277.500, 219.400], ["M9", 277.500, 221.000], ["M9", 277.500, 222.600], ["M9", 277.500, 224.200], ["M9", 277.500, 225.800], ["M9", 277.500, 227.400], ["M9", 277.500, 229.000], ["M9", 277.500, 230.600], ["M9", 277.500, 232.200], ["M9", 267.500, 217.800], ["M9", 267.500, 219.400], ["M9", 267.500, 221.000], ["M9", 267.500, 222.600], ["M9", 267.500, 224.200], ["M9", 267.500, 225.800], ["M9", 267.500, 227.400], ["M9", 267.500, 229.000], ["M9", 267.500, 230.600], ["M9", 267.500, 232.200], ["M9", 277.500, 317.800], ["M9", 277.500, 319.400], ["M9", 277.500, 321.000], ["M9", 277.500, 322.600], ["M9", 277.500, 324.200], ["M9", 277.500, 325.800], ["M9", 277.500, 327.400], ["M9", 277.500, 329.000], ["M9", 277.500, 330.600], ["M9", 277.500, 332.200], ["M9", 267.500, 317.800], ["M9", 267.500, 319.400], ["M9", 267.500, 321.000], ["M9", 267.500, 322.600], ["M9", 267.500, 324.200], ["M9", 267.500, 325.800], ["M9", 267.500, 327.400], ["M9", 267.500, 329.000], ["M9", 267.500, 330.600], ["M9", 267.500, 332.200], ["M9", 327.500, 67.800], ["M9", 327.500, 69.400], ["M9", 327.500, 71.000], ["M9", 327.500, 72.600], ["M9", 327.500, 74.200], ["M9", 327.500, 75.800], ["M9", 327.500, 77.400], ["M9", 327.500, 79.000], ["M9", 327.500, 80.600], ["M9", 327.500, 82.200], ["M9", 317.500, 67.800], ["M9", 317.500, 69.400], ["M9", 317.500, 71.000], ["M9", 317.500, 72.600], ["M9", 317.500, 74.200], ["M9", 317.500, 75.800], ["M9", 317.500, 77.400], ["M9", 317.500, 79.000], ["M9", 317.500, 80.600], ["M9", 317.500, 82.200], ["M9", 327.500, 167.800], ["M9", 327.500, 169.400], ["M9", 327.500, 171.000], ["M9", 327.500, 172.600], ["M9", 327.500, 174.200], ["M9", 327.500, 175.800], ["M9", 327.500, 177.400], ["M9", 327.500, 179.000], ["M9", 327.500, 180.600], ["M9", 327.500, 182.200], ["M9", 317.500, 167.800], ["M9", 317.500, 169.400], ["M9", 317.500, 171.000], ["M9", 317.500, 172.600], ["M9", 317.500, 174.200], ["M9", 317.500, 175.800], ["M9", 317.500, 177.400], ["M9", 317.500, 179.000], ["M9", 317.500, 180.600], ["M9", 317.500, 182.200], ["M9", 327.500, 267.800], ["M9", 327.500, 269.400], ["M9", 327.500, 271.000], ["M9", 327.500, 272.600], ["M9", 327.500, 274.200], ["M9", 327.500, 275.800], ["M9", 327.500, 277.400], ["M9", 327.500, 279.000], ["M9", 327.500, 280.600], ["M9", 327.500, 282.200], ["M9", 317.500, 267.800], ["M9", 317.500, 269.400], ["M9", 317.500, 271.000], ["M9", 317.500, 272.600], ["M9", 317.500, 274.200], ["M9", 317.500, 275.800], ["M9", 317.500, 277.400], ["M9", 317.500, 279.000], ["M9", 317.500, 280.600], ["M9", 317.500, 282.200]]
