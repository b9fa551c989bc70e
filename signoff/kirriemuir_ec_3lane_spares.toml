include = ["signoff/kirriemuir_ec_3lane.limits.toml", "signoff/kirriemuir_ec_setup.toml", "signoff/faults_spares.toml"]
design = "build/spares/src/design.json"

# The tools' time limits are doubled for a flat block of 75,000 cells.
patience = 2

[files]
synth = "build/spares/flow/synth/kirriemuir_ec.v"
def = "build/spares/flow/final.def"
gds = "build/spares/flow/final.gds"

# Release 2.1 is a drop-in for release 2.0: its ports, pin shapes, pin
# order and outline are those of the 2.0 layout, and only the placement,
# the spares, the tree and the wiring differ.
[frozen]
start = "build/3lane/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 lays release 2.0 out again with spare cells and must fit the same place in the chip"
