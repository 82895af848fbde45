# SPINE REGISTERS
# The spine copies of the table bus, the scale, the valid and the tile reset are equal in every
# lane, and synthesis would merge them into one flop for the whole die. Each lane keeps its own,
# because it is placed beside its tile.
select -set spine_registers gabbro_sdm/w:*spine_* gabbro_sdm/w:*tile_rst_n %u %ci1 gabbro_sdm/t:*dff* %i
select -assert-min 80 @spine_registers
setattr -set keep 1 @spine_registers
select -clear
