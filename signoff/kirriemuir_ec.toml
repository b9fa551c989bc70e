include = ["signoff/kirriemuir_ec.limits.toml", "signoff/kirriemuir_ec_setup.toml", "signoff/faults.toml"]
design = "design.json"

# The tools' time limits are doubled for a flat block of 62,000 cells.
patience = 2

[files]
synth = "build/flow/synth/kirriemuir_ec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
