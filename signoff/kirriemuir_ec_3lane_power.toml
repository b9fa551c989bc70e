include = ["signoff/kirriemuir_ec_3lane.limits.toml", "signoff/kirriemuir_ec_setup.toml", "signoff/faults_power.toml"]
design = "build/power/src/design.json"

# The tools' time limits are doubled for a flat block of 75,000 cells.
patience = 2

[files]
synth = "build/power/flow/synth/kirriemuir_ec.v"
def = "build/power/flow/final.def"
gds = "build/power/flow/final.gds"

# Release 2.3 is a drop-in for release 2.2: its ports, pin shapes, pin
# order and outline are those of the 2.2 layout.
[frozen]
start = "build/hold/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 lays release 2.2's function out again with clock gates and must fit the same place in the chip"

# The workload, corner and settings of the power check are those of release
# 2.2, whose 111.1 mW this release cuts by 15%.
[[goal]]
figure = "power_mw"
max = 94.4
