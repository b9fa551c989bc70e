# Release 2.4 layout settings, by stage

# Constraints
# The flow reads the 160 MHz constraints.
set sdc_file constraints/kirriemuir_ec_160.sdc
