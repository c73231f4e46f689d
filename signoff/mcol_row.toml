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

# bumps on a 50 um array from (25, 25) um, VDD where column plus row is even, each a 16 um square on M9
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 19.0, 19.0], ["M9", 31.0, 19.0], ["M9", 19.0, 31.0], ["M9", 31.0, 31.0],
  ["M9", 125.0, 25.0], ["M9", 119.0, 19.0], ["M9", 131.0, 19.0], ["M9", 119.0, 31.0], ["M9", 131.0, 31.0],
  ["M9", 225.0, 25.0], ["M9", 219.0, 19.0], ["M9", 231.0, 19.0], ["M9", 219.0, 31.0], ["M9", 231.0, 31.0],
  ["M9", 325.0, 25.0], ["M9", 319.0, 19.0], ["M9", 331.0, 19.0], ["M9", 319.0, 31.0], ["M9", 331.0, 31.0],
  ["M9", 425.0, 25.0], ["M9", 419.0, 19.0], ["M9", 431.0, 19.0], ["M9", 419.0, 31.0], ["M9", 431.0, 31.0],
  ["M9", 525.0, 25.0], ["M9", 519.0, 19.0], ["M9", 531.0, 19.0], ["M9", 519.0, 31.0], ["M9", 531.0, 31.0],
  ["M9", 75.0, 75.0], ["M9", 69.0, 69.0], ["M9", 81.0, 69.0], ["M9", 69.0, 81.0], ["M9", 81.0, 81.0],
  ["M9", 175.0, 75.0], ["M9", 169.0, 69.0], ["M9", 181.0, 69.0], ["M9", 169.0, 81.0], ["M9", 181.0, 81.0],
  ["M9", 275.0, 75.0], ["M9", 269.0, 69.0], ["M9", 281.0, 69.0], ["M9", 269.0, 81.0], ["M9", 281.0, 81.0],
  ["M9", 375.0, 75.0], ["M9", 369.0, 69.0], ["M9", 381.0, 69.0], ["M9", 369.0, 81.0], ["M9", 381.0, 81.0],
  ["M9", 475.0, 75.0], ["M9", 469.0, 69.0], ["M9", 481.0, 69.0], ["M9", 469.0, 81.0], ["M9", 481.0, 81.0],
  ["M9", 25.0, 125.0], ["M9", 19.0, 119.0], ["M9", 31.0, 119.0], ["M9", 19.0, 131.0], ["M9", 31.0, 131.0],
  ["M9", 125.0, 125.0], ["M9", 119.0, 119.0], ["M9", 131.0, 119.0], ["M9", 119.0, 131.0], ["M9", 131.0, 131.0],
  ["M9", 225.0, 125.0], ["M9", 219.0, 119.0], ["M9", 231.0, 119.0], ["M9", 219.0, 131.0], ["M9", 231.0, 131.0],
  ["M9", 325.0, 125.0], ["M9", 319.0, 119.0], ["M9", 331.0, 119.0], ["M9", 319.0, 131.0], ["M9", 331.0, 131.0],
  ["M9", 425.0, 125.0], ["M9", 419.0, 119.0], ["M9", 431.0, 119.0], ["M9", 419.0, 131.0], ["M9", 431.0, 131.0],
  ["M9", 525.0, 125.0], ["M9", 519.0, 119.0], ["M9", 531.0, 119.0], ["M9", 519.0, 131.0], ["M9", 531.0, 131.0],
]
sources.VSS = [
  ["M9", 75.0, 25.0], ["M9", 69.0, 19.0], ["M9", 81.0, 19.0], ["M9", 69.0, 31.0], ["M9", 81.0, 31.0],
  ["M9", 175.0, 25.0], ["M9", 169.0, 19.0], ["M9", 181.0, 19.0], ["M9", 169.0, 31.0], ["M9", 181.0, 31.0],
  ["M9", 275.0, 25.0], ["M9", 269.0, 19.0], ["M9", 281.0, 19.0], ["M9", 269.0, 31.0], ["M9", 281.0, 31.0],
  ["M9", 375.0, 25.0], ["M9", 369.0, 19.0], ["M9", 381.0, 19.0], ["M9", 369.0, 31.0], ["M9", 381.0, 31.0],
  ["M9", 475.0, 25.0], ["M9", 469.0, 19.0], ["M9", 481.0, 19.0], ["M9", 469.0, 31.0], ["M9", 481.0, 31.0],
  ["M9", 25.0, 75.0], ["M9", 19.0, 69.0], ["M9", 31.0, 69.0], ["M9", 19.0, 81.0], ["M9", 31.0, 81.0],
  ["M9", 125.0, 75.0], ["M9", 119.0, 69.0], ["M9", 131.0, 69.0], ["M9", 119.0, 81.0], ["M9", 131.0, 81.0],
  ["M9", 225.0, 75.0], ["M9", 219.0, 69.0], ["M9", 231.0, 69.0], ["M9", 219.0, 81.0], ["M9", 231.0, 81.0],
  ["M9", 325.0, 75.0], ["M9", 319.0, 69.0], ["M9", 331.0, 69.0], ["M9", 319.0, 81.0], ["M9", 331.0, 81.0],
  ["M9", 425.0, 75.0], ["M9", 419.0, 69.0], ["M9", 431.0, 69.0], ["M9", 419.0, 81.0], ["M9", 431.0, 81.0],
  ["M9", 525.0, 75.0], ["M9", 519.0, 69.0], ["M9", 531.0, 69.0], ["M9", 519.0, 81.0], ["M9", 531.0, 81.0],
  ["M9", 75.0, 125.0], ["M9", 69.0, 119.0], ["M9", 81.0, 119.0], ["M9", 69.0, 131.0], ["M9", 81.0, 131.0],
  ["M9", 175.0, 125.0], ["M9", 169.0, 119.0], ["M9", 181.0, 119.0], ["M9", 169.0, 131.0], ["M9", 181.0, 131.0],
  ["M9", 275.0, 125.0], ["M9", 269.0, 119.0], ["M9", 281.0, 119.0], ["M9", 269.0, 131.0], ["M9", 281.0, 131.0],
  ["M9", 375.0, 125.0], ["M9", 369.0, 119.0], ["M9", 381.0, 119.0], ["M9", 369.0, 131.0], ["M9", 381.0, 131.0],
  ["M9", 475.0, 125.0], ["M9", 469.0, 119.0], ["M9", 481.0, 119.0], ["M9", 469.0, 131.0], ["M9", 481.0, 131.0],
]
