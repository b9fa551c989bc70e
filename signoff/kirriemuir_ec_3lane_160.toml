include = ["signoff/kirriemuir_ec_3lane_160.limits.toml", "signoff/kirriemuir_ec_160_setup.toml", "signoff/faults_160.toml"]
design = "build/speed/src/design.json"

# The tools' time limits are doubled for a flat block of 75,000 cells.
patience = 2

[files]
synth = "build/speed/flow/synth/kirriemuir_ec.v"
def = "build/speed/flow/final.def"
gds = "build/speed/flow/final.gds"

# Release 2.4 is a drop-in for release 2.3 at 160 MHz: its ports, pin
# shapes, pin order and outline are those of the 2.3 layout.
[frozen]
start = "build/power/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 lays release 2.3's function out again for 160 MHz and must fit the same place in the chip"
