# Sign-off of ECO rev01: the release's locked limits and shared entries, on
# the patched design and the ECO's own build
include = ["signoff/baranof_ltm.limits.toml", "signoff/baranof_ltm.common.toml"]
name = "baranof_ltm_rev01"
design = "build/eco/rev01/src/design.json"

[files]
synth = "build/eco/rev01/1_synth/synth.v"
def = "build/eco/rev01/7_1_fill.def"
gds = "build/eco/rev01/7_2_final.gds"

# A metal-only change. release.def is the filled DEF of the base release that
# the ECO started from, copied by make eco-metal. The grid's straps and their
# vias above the signal layers stand on M8, M9, V7 and V8, which no signal uses.
[frozen]
start = "build/eco/rev01/release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only ECO: connections move and spare cells are taken into use, on the base layers of the release"
