# Release 2.6 layout settings

# Constraints
set sdc_file constraints/kirriemuir_ec_160_reset.sdc
