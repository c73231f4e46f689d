include = ["signoff/mcol_row.limits.toml", "signoff/mcol_row.common.toml"]
design = "designs/mcol_row.json"

[files]
synth = "build/synth/mcol_row/synth.v"
def = "build/mcol_row/final.def"
gds = "build/mcol_row/final.gds"

