include = ["signoff/dls_top_g1000.limits.toml", "signoff/dls_top_common.toml"]
design = "design_g1000.json"

# The 1,000 MHz grade, which the flow builds. Modes: the first is the main
# one.
[[mode]]
name = "func"
sdc = ["constraints/func_g1000.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
