include = ["signoff/kirriemuir_ec_3lane.limits.toml", "signoff/kirriemuir_ec_setup.toml"]
design = "build/3lane/src/design.json"

# The tools' time limits are doubled for a flat block of 75,000 cells.
patience = 2

[files]
synth = "build/3lane/flow/synth/kirriemuir_ec.v"
def = "build/3lane/flow/final.def"
gds = "build/3lane/flow/final.gds"
