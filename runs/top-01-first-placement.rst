top-01: first placements of the top
===================================

The top was synthesized with the tile as a hardened macro, from views of the
placed tile written one corner a session, and placed with the eight tiles in
two rows (the north row mirrored, 8.37 um channels) and the six register files
in one row at the spine centre. The die is 488.43 x 394.20 um (aspect 0.807)
with a 104.22 um spine, so that the aspect stays inside 0.8 to 1.25. The
picture is runs/top_placed.png.

Synthesis gave 49,852 standard cells (the limit allows 51,000). Placement is
legal, every macro is inside the die and on the grid, and check_power_grid
finds every supply shape connected.

The first placement (tile views without a clock tree in the tile, tiles off
the site grid) read::

    tns max -1370561.75
    wns max -532.69

The tile's view then had a 2.9 to 4.4 ns clock path through its unbuffered
clock net. With views built on a trial tree of the tile (insertion 280 to
312 ps at SS) and the tiles on the site grid, the third placement gave, at SS
with ideal clocks, WNS -373.3 ps and TNS -733,917 ps, and at FF a hold WNS of
-71.1 ps.

============ ===================================================== ==========
slack (ps)   path                                                  endpoints
============ ===================================================== ==========
-373.3       ``cfg_out_ready`` to ``u_config.counter`` registers   213
-368.7       ``scan_en`` to scan-enable pins across the die        5,237
-165.9       ``u_inverter.low_control_q`` to ``acc_low_q``         19
-121.8       ``fb_valid`` to ``u_feedback.u_port.fb_ready``        1
-67.7        estimator residual to ``update_product``              28
============ ===================================================== ==========

Diagnosis:

- ``cfg_out_ready`` reaches far more than the load enable of the output
  register. It also stalls the packet decoder and the counters through a
  15-level carry chain, after 132 ps of wire from the north pin. The
  configuration unit must take the stall from a register and keep the port
  input on the output register's enable only, as the plan says. This is an
  RTL change still to make.
- ``scan_en`` has a 100 ps input budget in mode func and feeds a tree across
  the whole die. In func it is held at 0, so its paths belong to the shift
  mode; the constraint is still to be settled.
- The inverter's accumulator and the estimator's update miss by 70 to 170 ps:
  both are 21- to 27-bit adds with a mux in front.
- ``fb_valid`` goes through the skid buffer's ready logic into ``fb_ready``.
- The hold miss is on the tile's outputs, whose view leaves out the tile's
  tree. It is expected to clear once the top's tree is built.

Not run: the clock tree, routing, the early check on the placed database,
and the shift mode at placement.
