include = ["signoff/kirriemuir_ec_3lane_160_compact.limits.toml", "signoff/kirriemuir_ec_160_reset_setup.toml", "signoff/faults_reset.toml"]
design = "build/reset/src/design.json"

# The tools' time limits are doubled for a flat block of 75,000 cells.
patience = 2

[files]
synth = "build/reset/flow/synth/kirriemuir_ec.v"
def = "build/reset/flow/final.def"
gds = "build/reset/flow/final.gds"

# Release 2.6 takes release 2.5's place in the chip: the ports, the pins,
# their order and the outline stay.
[frozen]
start = "build/compact/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.6 mends release 2.5's resets in a new synthesis and layout and must fit the same place in the chip"
