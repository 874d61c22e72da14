include = ["signoff/dls_top.limits.toml", "signoff/dls_top_common.toml"]
design = "design.json"

# Release 1.1, laid out from rtl/
[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
