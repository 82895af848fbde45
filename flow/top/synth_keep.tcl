# SPINE REGISTERS
# The spine copies of the table bus, the scale, the valid and the tile reset are equal in every
# lane, and synthesis would merge them into one flop for the whole die. Each lane keeps its own,
# because it is placed beside its tile.
select -set spine_registers gabbro_sdm/w:*spine_* gabbro_sdm/w:*tile_rst_n %u %ci1 gabbro_sdm/t:*dff* %i
select -assert-min 80 @spine_registers
setattr -set keep 1 @spine_registers
select -clear

# LEAK COPIES
# The estimator keeps one copy of LEAK for each of its 4 components and 10 moments, each beside its
# own shifters. Merged into one flop, the select spans the whole estimator again: in run top-17 it
# left through buffers of 25 and 54 loads and missed setup by 21.1 ps at SS.
select -set leak_registers sdm_estimator*/w:*update_leak %ci1 sdm_estimator*/t:*dff* %i
select -assert-count 14 @leak_registers
setattr -set keep 1 @leak_registers
select -clear

# TILE AS A BLACK BOX
# Read from its RTL (when the tile's views are not built yet), the tile instances carry the RTL's
# parameters, which a netlist reader takes for a parameterized module. The tile is instantiated
# without overrides, so they are dropped.
if {[info exists ::env(SYNTH_BLACKBOXES)] && "sdm_tile" in $::env(SYNTH_BLACKBOXES)} {
  setparam -unset N_BINS -unset BIN_BITS -unset LAST gabbro_sdm/t:sdm_tile
}
