# glb_tile_1200 layout settings: what differs from glb_tile's, read after flow/config.mk

# Register file pin edge: a wider halo for the pin escapes
# At 833 ps the placer packs the partial sum banks' read data flops and their muxes against
# the 5 um halo (515 cells within 9 um of bank 1's pins, against 258 in glb_tile), and the
# router left 24 violations at bank 1's pins, hemmed in by the other nets. With 7 um it left
# 3 there, which the hold repair's rerouting happened to clear; with 10 um it routed clean.
export FLOW_REGFILE_PIN_HALO = 10.0

# Memory clocks: feeds from the register leaf's net and one tree level up, not two
# On the first layout (run 64) the tree script hung two partial sum read clocks on the
# highest feed, where the placement estimates put them 36 ps ahead of their registers and
# the routed layout 56 ps, since the three tree levels that they skip came out 25 to 30 ps
# shorter once routed. That set the skew of all sinks to 69.1 ps, over the target of 60 ps.
export FLOW_MEMORY_CLOCK_LEVELS = 2
