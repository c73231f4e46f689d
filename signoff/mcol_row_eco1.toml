include = ["signoff/mcol_row.limits.toml", "signoff/mcol_row.common.toml", "signoff/mcol_row_eco1.frozen.toml"]
design = "build/mcol_row_eco1/source/designs/mcol_row.json"

[files]
synth = "build/synth/mcol_row_eco1/synth.v"
def = "build/mcol_row_eco1/final.def"
gds = "build/mcol_row_eco1/final.gds"

# The routed row of release 1.1 before fill is the start. The exceptions, in the included file, are the cells
# of the changed registers' old cones, which the ECO sweeps, and the six new flops, which join the clock tree.
[frozen]
start = "build/mcol_row/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the counters' old next-state cones are replaced by the patched ones and swept; three status flops and three write selects are added"

# Bounds derived in the ECO's document: the patched synthesis's 1,038 cone cells and six flops with a quarter
# more for repair, and the base's 304 cells that only the changed cones use at the row's 1.9 routed cells for
# each synthesized cell. The repair never resizes or moves a start cell.
[[goal]]
figure = "cells_added"
max = 1305

[[goal]]
figure = "cells_removed"
max = 577

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
