include = "signoff/mcol_row.limits.toml"
design = "designs/mcol_row.json"

[files]
synth = "build/synth/mcol_row/synth.v"
def = "build/mcol_row/final.def"
gds = "build/mcol_row/final.gds"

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
# the points are the pads' own net's M9 straps under each pad in the 555.714 x 149.040 um outline
[power]
sources.VDD = [
  ["M9", 21.290, 17.000], ["M9", 21.290, 25.000], ["M9", 21.290, 33.000],
  ["M9", 21.290, 117.000], ["M9", 21.290, 125.000], ["M9", 21.290, 133.000],
  ["M9", 71.290, 67.000], ["M9", 71.290, 75.000], ["M9", 71.290, 83.000],
  ["M9", 121.290, 17.000], ["M9", 121.290, 25.000], ["M9", 121.290, 33.000],
  ["M9", 121.290, 117.000], ["M9", 121.290, 125.000], ["M9", 121.290, 133.000],
  ["M9", 171.290, 67.000], ["M9", 171.290, 75.000], ["M9", 171.290, 83.000],
  ["M9", 221.290, 17.000], ["M9", 221.290, 25.000], ["M9", 221.290, 33.000],
  ["M9", 221.290, 117.000], ["M9", 221.290, 125.000], ["M9", 221.290, 133.000],
  ["M9", 271.290, 67.000], ["M9", 271.290, 75.000], ["M9", 271.290, 83.000],
  ["M9", 321.290, 17.000], ["M9", 321.290, 25.000], ["M9", 321.290, 33.000],
  ["M9", 321.290, 117.000], ["M9", 321.290, 125.000], ["M9", 321.290, 133.000],
  ["M9", 371.290, 67.000], ["M9", 371.290, 75.000], ["M9", 371.290, 83.000],
  ["M9", 421.290, 17.000], ["M9", 421.290, 25.000], ["M9", 421.290, 33.000],
  ["M9", 421.290, 117.000], ["M9", 421.290, 125.000], ["M9", 421.290, 133.000],
  ["M9", 471.290, 67.000], ["M9", 471.290, 75.000], ["M9", 471.290, 83.000],
  ["M9", 521.290, 17.000], ["M9", 521.290, 25.000], ["M9", 521.290, 33.000],
  ["M9", 521.290, 117.000], ["M9", 521.290, 125.000], ["M9", 521.290, 133.000],
]
sources.VSS = [
  ["M9", 27.540, 67.000], ["M9", 27.540, 75.000], ["M9", 27.540, 83.000],
  ["M9", 77.540, 17.000], ["M9", 77.540, 25.000], ["M9", 77.540, 33.000],
  ["M9", 77.540, 117.000], ["M9", 77.540, 125.000], ["M9", 77.540, 133.000],
  ["M9", 127.540, 67.000], ["M9", 127.540, 75.000], ["M9", 127.540, 83.000],
  ["M9", 177.540, 17.000], ["M9", 177.540, 25.000], ["M9", 177.540, 33.000],
  ["M9", 177.540, 117.000], ["M9", 177.540, 125.000], ["M9", 177.540, 133.000],
  ["M9", 227.540, 67.000], ["M9", 227.540, 75.000], ["M9", 227.540, 83.000],
  ["M9", 277.540, 17.000], ["M9", 277.540, 25.000], ["M9", 277.540, 33.000],
  ["M9", 277.540, 117.000], ["M9", 277.540, 125.000], ["M9", 277.540, 133.000],
  ["M9", 327.540, 67.000], ["M9", 327.540, 75.000], ["M9", 327.540, 83.000],
  ["M9", 377.540, 17.000], ["M9", 377.540, 25.000], ["M9", 377.540, 33.000],
  ["M9", 377.540, 117.000], ["M9", 377.540, 125.000], ["M9", 377.540, 133.000],
  ["M9", 427.540, 67.000], ["M9", 427.540, 75.000], ["M9", 427.540, 83.000],
  ["M9", 477.540, 17.000], ["M9", 477.540, 25.000], ["M9", 477.540, 33.000],
  ["M9", 477.540, 117.000], ["M9", 477.540, 125.000], ["M9", 477.540, 133.000],
  ["M9", 527.540, 67.000], ["M9", 527.540, 75.000], ["M9", 527.540, 83.000],
]
