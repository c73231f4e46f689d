include = "signoff/mcol_tile.limits.toml"
design = "designs/mcol_tile.json"

[files]
synth = "build/synth/mcol_tile/synth.v"
def = "build/mcol_tile/final.def"
gds = "build/mcol_tile/final.gds"

# The functional ECO changes the routed base of release 1.5's RTL: new gates are placed in free sites, every
# other cell stays where it was, and the clock tree is untouched.
[frozen]
start = "build/mcol_tile/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reset window and START repairs are made by a functional ECO on the routed base"

[[mode]]
name = "func"
sdc = ["constraints/mcol_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcol_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# column lanes, north edge
[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# stall from the row's stall register
[[timing.port]]
name = ["stall_in"]
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"

# conflict to the row's stall register at the strip centre
[[timing.port]]
name = ["conflict_out"]
modes = ["func"]
output_ns = [0.0, 0.520]
load_ff = 8.0

# fill port and descriptors, from and to the row's slice and centre registers
[[timing.port]]
name = ["fp_*", "ctx_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# reset from the row's reset register
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

# scan in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# clock port
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
