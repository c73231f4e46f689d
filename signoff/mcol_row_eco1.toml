include = ["signoff/mcol_row.limits.toml", "signoff/mcol_row.common.toml"]
design = "build/mcol_row_eco1/source/designs/mcol_row.json"

[files]
synth = "build/synth/mcol_row_eco1/synth.v"
def = "build/mcol_row_eco1/final.def"
gds = "build/mcol_row_eco1/final.gds"

# The routed row of release 1.1 before fill is the start. The cells that the three counters' old next-state
# cones held are swept by the ECO, and the six new flops join the clock tree on their twins' leaf nets.
[frozen]
start = "build/mcol_row/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the counters' old next-state cones are replaced by the patched ones and swept; three status flops and three write selects are added"
except = []

# the patched synthesis gives 1,038 cone cells and six flops; 304 of the base's cells serve only the changed cones
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 420

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
