# Hold repair of the ECO stage, release 2.5
repair_timing -hold -hold_margin 0.03

# The hold repair sizes buffers down to add delay, and one of them left an
# SRAM data pin over its 0.595 ns slew limit. The limits are mended after it.
repair_design
