# Release 2.3's routed layout timed at release 2.4's 160 MHz: the starting
# point of release 2.4 (runs, record 23). Only its timing is read, with
# --only slack and an --out of its own; the full sign-off of 2.3 stays
# signoff/kirriemuir_ec_3lane_power.toml.
include = ["signoff/kirriemuir_ec_3lane_160.limits.toml", "signoff/kirriemuir_ec_160_setup.toml"]
design = "build/power/src/design.json"
patience = 2

[files]
synth = "build/power/flow/synth/kirriemuir_ec.v"
def = "build/power/flow/final.def"
gds = "build/power/flow/final.gds"
