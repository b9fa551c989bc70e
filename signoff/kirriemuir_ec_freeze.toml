include = ["signoff/kirriemuir_ec.limits.toml", "signoff/kirriemuir_ec_setup.toml", "signoff/kirriemuir_ec_freeze_frozen.toml"]
design = "build/freeze/src/design.json"

# The tools' time limits are doubled for a flat block of 62,000 cells.
patience = 2

[files]
synth = "build/freeze/flow/synth/kirriemuir_ec.v"
def = "build/freeze/flow/final.def"
gds = "build/freeze/flow/final.gds"

# The ECO's own targets, derived in the specification (section Release 1.1
# ECO, Sign-off targets)
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_moved"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 1380
