include = ["signoff/dls_top.limits.toml", "signoff/dls_top_common.toml"]
design = "build/eco/design.json"

# Release 1.2: the RTL and bench of release 1.1 with the patches of eco/,
# put into the layout of release 1.1 by a functional ECO
[files]
synth = "build/eco/results/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"
