# modes, macros, scan and supplies of the row, shared by the row and its functional ECO
[[mode]]
name = "func"
sdc = ["constraints/mcol_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcol_row_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "mcol_tile"
lef = "build/mcol_tile/mcol_tile.lef"
gds = "build/mcol_tile/final.gds"
lib = { slow = "build/mcol_tile/mcol_tile_slow.lib", typical = "build/mcol_tile/mcol_tile_typical.lib", fast = "build/mcol_tile/mcol_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# AXI4-Lite addresses are byte addresses, and every register is a 32-bit word, so bits 1:0 select nothing
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte address bits below the 32-bit register word, which the interface ignores"

# bumps on a 50 um array from the die's corner, VDD and VSS alternating, each a 16 um square pad on M9;
# the points are the pads' own net's M9 straps under each pad in the 540.702 x 136.890 um outline,
# written by scripts/bump_sources.py from the power grid stage
[power]
sources.VDD = [
  ["M9", 30.665, 17.000], ["M9", 30.665, 25.000], ["M9", 30.665, 33.000],
  ["M9", 24.415, 17.000], ["M9", 24.415, 25.000], ["M9", 24.415, 33.000],
  ["M9", 18.165, 17.000], ["M9", 18.165, 25.000], ["M9", 18.165, 33.000],
  ["M9", 30.665, 117.000], ["M9", 30.665, 125.000], ["M9", 30.665, 133.000],
  ["M9", 24.415, 117.000], ["M9", 24.415, 125.000], ["M9", 24.415, 133.000],
  ["M9", 18.165, 117.000], ["M9", 18.165, 125.000], ["M9", 18.165, 133.000],
  ["M9", 80.665, 67.000], ["M9", 80.665, 75.000], ["M9", 80.665, 83.000],
  ["M9", 74.415, 67.000], ["M9", 74.415, 75.000], ["M9", 74.415, 83.000],
  ["M9", 68.165, 67.000], ["M9", 68.165, 75.000], ["M9", 68.165, 83.000],
  ["M9", 130.665, 17.000], ["M9", 130.665, 25.000], ["M9", 130.665, 33.000],
  ["M9", 124.415, 17.000], ["M9", 124.415, 25.000], ["M9", 124.415, 33.000],
  ["M9", 118.165, 17.000], ["M9", 118.165, 25.000], ["M9", 118.165, 33.000],
  ["M9", 130.665, 117.000], ["M9", 130.665, 125.000], ["M9", 130.665, 133.000],
  ["M9", 124.415, 117.000], ["M9", 124.415, 125.000], ["M9", 124.415, 133.000],
  ["M9", 118.165, 117.000], ["M9", 118.165, 125.000], ["M9", 118.165, 133.000],
  ["M9", 180.665, 67.000], ["M9", 180.665, 75.000], ["M9", 180.665, 83.000],
  ["M9", 174.415, 67.000], ["M9", 174.415, 75.000], ["M9", 174.415, 83.000],
  ["M9", 168.165, 67.000], ["M9", 168.165, 75.000], ["M9", 168.165, 83.000],
  ["M9", 230.665, 17.000], ["M9", 230.665, 25.000], ["M9", 230.665, 33.000],
  ["M9", 224.415, 17.000], ["M9", 224.415, 25.000], ["M9", 224.415, 33.000],
  ["M9", 218.165, 17.000], ["M9", 218.165, 25.000], ["M9", 218.165, 33.000],
  ["M9", 230.665, 117.000], ["M9", 230.665, 125.000], ["M9", 230.665, 133.000],
  ["M9", 224.415, 117.000], ["M9", 224.415, 125.000], ["M9", 224.415, 133.000],
  ["M9", 218.165, 117.000], ["M9", 218.165, 125.000], ["M9", 218.165, 133.000],
  ["M9", 280.665, 67.000], ["M9", 280.665, 75.000], ["M9", 280.665, 83.000],
  ["M9", 274.415, 67.000], ["M9", 274.415, 75.000], ["M9", 274.415, 83.000],
  ["M9", 268.165, 67.000], ["M9", 268.165, 75.000], ["M9", 268.165, 83.000],
  ["M9", 330.665, 17.000], ["M9", 330.665, 25.000], ["M9", 330.665, 33.000],
  ["M9", 324.415, 17.000], ["M9", 324.415, 25.000], ["M9", 324.415, 33.000],
  ["M9", 318.165, 17.000], ["M9", 318.165, 25.000], ["M9", 318.165, 33.000],
  ["M9", 330.665, 117.000], ["M9", 330.665, 125.000], ["M9", 330.665, 133.000],
  ["M9", 324.415, 117.000], ["M9", 324.415, 125.000], ["M9", 324.415, 133.000],
  ["M9", 318.165, 117.000], ["M9", 318.165, 125.000], ["M9", 318.165, 133.000],
  ["M9", 380.665, 67.000], ["M9", 380.665, 75.000], ["M9", 380.665, 83.000],
  ["M9", 374.415, 67.000], ["M9", 374.415, 75.000], ["M9", 374.415, 83.000],
  ["M9", 368.165, 67.000], ["M9", 368.165, 75.000], ["M9", 368.165, 83.000],
  ["M9", 430.665, 17.000], ["M9", 430.665, 25.000], ["M9", 430.665, 33.000],
  ["M9", 424.415, 17.000], ["M9", 424.415, 25.000], ["M9", 424.415, 33.000],
  ["M9", 418.165, 17.000], ["M9", 418.165, 25.000], ["M9", 418.165, 33.000],
  ["M9", 430.665, 117.000], ["M9", 430.665, 125.000], ["M9", 430.665, 133.000],
  ["M9", 424.415, 117.000], ["M9", 424.415, 125.000], ["M9", 424.415, 133.000],
  ["M9", 418.165, 117.000], ["M9", 418.165, 125.000], ["M9", 418.165, 133.000],
  ["M9", 480.665, 67.000], ["M9", 480.665, 75.000], ["M9", 480.665, 83.000],
  ["M9", 474.415, 67.000], ["M9", 474.415, 75.000], ["M9", 474.415, 83.000],
  ["M9", 468.165, 67.000], ["M9", 468.165, 75.000], ["M9", 468.165, 83.000],
  ["M9", 530.665, 17.000], ["M9", 530.665, 25.000], ["M9", 530.665, 33.000],
  ["M9", 524.415, 17.000], ["M9", 524.415, 25.000], ["M9", 524.415, 33.000],
  ["M9", 518.165, 17.000], ["M9", 518.165, 25.000], ["M9", 518.165, 33.000],
  ["M9", 530.665, 117.000], ["M9", 530.665, 125.000], ["M9", 530.665, 133.000],
  ["M9", 524.415, 117.000], ["M9", 524.415, 125.000], ["M9", 524.415, 133.000],
  ["M9", 518.165, 117.000], ["M9", 518.165, 125.000], ["M9", 518.165, 133.000],
]
sources.VSS = [
  ["M9", 27.540, 67.000], ["M9", 27.540, 75.000], ["M9", 27.540, 83.000],
  ["M9", 21.290, 67.000], ["M9", 21.290, 75.000], ["M9", 21.290, 83.000],
  ["M9", 77.540, 17.000], ["M9", 77.540, 25.000], ["M9", 77.540, 33.000],
  ["M9", 71.290, 17.000], ["M9", 71.290, 25.000], ["M9", 71.290, 33.000],
  ["M9", 77.540, 117.000], ["M9", 77.540, 125.000], ["M9", 77.540, 133.000],
  ["M9", 71.290, 117.000], ["M9", 71.290, 125.000], ["M9", 71.290, 133.000],
  ["M9", 127.540, 67.000], ["M9", 127.540, 75.000], ["M9", 127.540, 83.000],
  ["M9", 121.290, 67.000], ["M9", 121.290, 75.000], ["M9", 121.290, 83.000],
  ["M9", 177.540, 17.000], ["M9", 177.540, 25.000], ["M9", 177.540, 33.000],
  ["M9", 171.290, 17.000], ["M9", 171.290, 25.000], ["M9", 171.290, 33.000],
  ["M9", 177.540, 117.000], ["M9", 177.540, 125.000], ["M9", 177.540, 133.000],
  ["M9", 171.290, 117.000], ["M9", 171.290, 125.000], ["M9", 171.290, 133.000],
  ["M9", 227.540, 67.000], ["M9", 227.540, 75.000], ["M9", 227.540, 83.000],
  ["M9", 221.290, 67.000], ["M9", 221.290, 75.000], ["M9", 221.290, 83.000],
  ["M9", 277.540, 17.000], ["M9", 277.540, 25.000], ["M9", 277.540, 33.000],
  ["M9", 271.290, 17.000], ["M9", 271.290, 25.000], ["M9", 271.290, 33.000],
  ["M9", 277.540, 117.000], ["M9", 277.540, 125.000], ["M9", 277.540, 133.000],
  ["M9", 271.290, 117.000], ["M9", 271.290, 125.000], ["M9", 271.290, 133.000],
  ["M9", 327.540, 67.000], ["M9", 327.540, 75.000], ["M9", 327.540, 83.000],
  ["M9", 321.290, 67.000], ["M9", 321.290, 75.000], ["M9", 321.290, 83.000],
  ["M9", 377.540, 17.000], ["M9", 377.540, 25.000], ["M9", 377.540, 33.000],
  ["M9", 371.290, 17.000], ["M9", 371.290, 25.000], ["M9", 371.290, 33.000],
  ["M9", 377.540, 117.000], ["M9", 377.540, 125.000], ["M9", 377.540, 133.000],
  ["M9", 371.290, 117.000], ["M9", 371.290, 125.000], ["M9", 371.290, 133.000],
  ["M9", 427.540, 67.000], ["M9", 427.540, 75.000], ["M9", 427.540, 83.000],
  ["M9", 421.290, 67.000], ["M9", 421.290, 75.000], ["M9", 421.290, 83.000],
  ["M9", 477.540, 17.000], ["M9", 477.540, 25.000], ["M9", 477.540, 33.000],
  ["M9", 471.290, 17.000], ["M9", 471.290, 25.000], ["M9", 471.290, 33.000],
  ["M9", 477.540, 117.000], ["M9", 477.540, 125.000], ["M9", 477.540, 133.000],
  ["M9", 471.290, 117.000], ["M9", 471.290, 125.000], ["M9", 471.290, 133.000],
  ["M9", 527.540, 67.000], ["M9", 527.540, 75.000], ["M9", 527.540, 83.000],
  ["M9", 521.290, 67.000], ["M9", 521.290, 75.000], ["M9", 521.290, 83.000],
]
