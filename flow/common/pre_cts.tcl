# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M4 to M6 at 12 to 20.
set_wire_rc -clock -layer M5
