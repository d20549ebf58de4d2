# Written by flow/ravine_psc/bump_sources.tcl from the top's floorplan (make top-bumps).
[power]
sources.VDD = [["M9", 32.500, 25.000], ["M9", 22.500, 25.000], ["M9", 32.500, 125.000], ["M9", 22.500, 125.000], ["M9", 32.500, 225.000], ["M9", 22.500, 225.000], ["M9", 32.500, 325.000], ["M9", 22.500, 325.000], ["M9", 82.500, 75.000], ["M9", 72.500, 75.000], ["M9", 82.500, 175.000], ["M9", 72.500, 175.000], ["M9", 82.500, 275.000], ["M9", 72.500, 275.000], ["M9", 132.500, 25.000], ["M9", 122.500, 25.000], ["M9", 132.500, 125.000], ["M9", 122.500, 125.000], ["M9", 132.500, 225.000], ["M9", 122.500, 225.000], ["M9", 132.500, 325.000], ["M9", 122.500, 325.000], ["M9", 182.500, 75.000], ["M9", 172.500, 75.000], ["M9", 182.500, 175.000], ["M9", 172.500, 175.000], ["M9", 182.500, 275.000], ["M9", 172.500, 275.000], ["M9", 232.500, 25.000], ["M9", 222.500, 25.000], ["M9", 232.500, 125.000], ["M9", 222.500, 125.000], ["M9", 232.500, 225.000], ["M9", 222.500, 225.000], ["M9", 232.500, 325.000], ["M9", 222.500, 325.000], ["M9", 282.500, 75.000], ["M9", 272.500, 75.000], ["M9", 282.500, 175.000], ["M9", 272.500, 175.000], ["M9", 282.500, 275.000], ["M9", 272.500, 275.000], ["M9", 332.500, 25.000], ["M9", 322.500, 25.000], ["M9", 332.500, 125.000], ["M9", 322.500, 125.000], ["M9", 332.500, 225.000], ["M9", 322.500, 225.000], ["M9", 332.500, 325.000], ["M9", 322.500, 325.000]]
sources.VSS = [["M9", 27.500, 75.000], ["M9", 17.500, 75.000], ["M9", 27.500, 175.000], ["M9", 17.500, 175.000], ["M9", 27.500, 275.000], ["M9", 17.500, 275.000], ["M9", 77.500, 25.000], ["M9", 67.500, 25.000], ["M9", 77.500, 125.000], ["M9", 67.500, 125.000], ["M9", 77.500, 225.000], ["M9", 67.500, 225.000], ["M9", 77.500, 325.000], ["M9", 67.500, 325.000], ["M9", 127.500, 75.000], ["M9", 117.500, 75.000], ["M9", 127.500, 175.000], ["M9", 117.500, 175.000], ["M9", 127.500, 275.000], ["M9", 117.500, 275.000], ["M9", 177.500, 25.000], ["M9", 167.500, 25.000], ["M9", 177.500, 125.000], ["M9", 167.500, 125.000], ["M9", 177.500, 225.000], ["M9", 167.500, 225.000], ["M9", 177.500, 325.000], ["M9", 167.500, 325.000], ["M9", 227.500, 75.000], ["M9", 217.500, 75.000], ["M9", 227.500, 175.000], ["M9", 217.500, 175.000], ["M9", 227.500, 275.000], ["M9", 217.500, 275.000], ["M9", 277.500, 25.000], ["M9", 267.500, 25.000], ["M9", 277.500, 125.000], ["M9", 267.500, 125.000], ["M9", 277.500, 225.000], ["M9", 267.500, 225.000], ["M9", 277.500, 325.000], ["M9", 267.500, 325.000], ["M9", 327.500, 75.000], ["M9", 317.500, 75.000], ["M9", 327.500, 175.000], ["M9", 317.500, 175.000], ["M9", 327.500, 275.000], ["M9", 317.500, 275.000]]
