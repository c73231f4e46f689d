include = ["signoff/mcol_row.limits.toml", "signoff/mcol_row.common.toml"]
design = "designs/mcol_row.json"

[files]
synth = "build/synth/mcol_row/synth.v"
def = "build/mcol_row/final.def"
gds = "build/mcol_row/final.gds"

# The functional ECO changes the routed base of release 1.5's RTL: new gates are placed in free sites, every
# other cell stays where it was, the clock tree is untouched, and the row's coupling stage changes flavours only.
[frozen]
start = "build/mcol_row/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reset window and START repairs are made by a functional ECO on the routed base, and the row's cells then take threshold flavours against coupling in place"

