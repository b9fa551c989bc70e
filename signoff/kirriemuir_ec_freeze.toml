include = ["signoff/kirriemuir_ec.limits.toml", "signoff/kirriemuir_ec_setup.toml"]
design = "build/freeze/src/design.json"

# The tools' time limits are doubled for a flat block of 62,000 cells.
patience = 2

[files]
synth = "build/freeze/synth/kirriemuir_ec.v"
def = "build/freeze/flow/final.def"
gds = "build/freeze/flow/final.gds"

# Release 1.1 is an ECO on the routed layout of 1.0.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds FREEZE by a functional ECO on the signed-off 1.0 layout"
