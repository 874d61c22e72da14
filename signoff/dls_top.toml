include = ["signoff/dls_top.limits.toml", "signoff/dls_top_common.toml"]
design = "design.json"

# The 800 MHz grade, on the layout that the flow builds with the 1,000 MHz
# constraints. Modes: the first is the main one.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
