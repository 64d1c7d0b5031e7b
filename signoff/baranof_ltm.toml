include = ["signoff/baranof_ltm.limits.toml", "signoff/baranof_ltm.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/synth.v"
def = "build/flow/7_1_fill.def"
gds = "build/flow/7_2_final.gds"
