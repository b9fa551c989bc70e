include = ["signoff/kirriemuir_ec_3lane_160_compact.limits.toml", "signoff/kirriemuir_ec_160_setup.toml", "signoff/faults_compact.toml"]
design = "build/compact/src/design.json"

# The tools' time limits are doubled for a flat block of 75,000 cells.
patience = 2

[files]
synth = "build/compact/flow/synth/kirriemuir_ec.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# Release 2.5 replaces release 2.4 in a smaller place: the ports and the
# order of the pins on each side stay, while the outline and the pin
# positions change.
[frozen]
start = "build/speed/flow/final.def"
keep = ["ports", "pin_order"]
reason = "release 2.5 lays release 2.4's function out again in a smaller outline, with the same ports in the same order on the same sides"
