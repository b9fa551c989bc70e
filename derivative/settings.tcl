# Floorplan
# The outline follows from the derivative's synthesized area: 983,586 um2 of
# cells after the synthesis buffers go and 252,446 um2 of five SRAMs, at 52%
# and aspect 1.5, give a core of 1888.32 x 1262.52 um. The margins are
# those of the two-lane block, so the die is 2049.60 x 1368.36 um (1.498).
set core_width 1888.32
set core_height 1262.52

# Lane 2 reaches the combine stage, lane 1's hand-off and the BIST port only
# round the ends of lane 1's SRAM, about 420 wires. The soft blockage beside
# each SRAM's inner end is wider than in the two-lane block to leave them
# the room.
set channel_keepout 120.0
