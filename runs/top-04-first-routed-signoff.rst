top-04: first routed top and first sign-off run
===============================================

The top was routed from the global route of top-03 on eight threads with the
machine to itself. The first pass ended with 17,496 violations, mostly on M2
(end-of-line keep-out, shorts, spacing), and the router converged to none in
96 minutes with a peak of 19.3 GB. Fill, the final report and the GDS merge
with the tile of tile-04 followed. The scan output ECO on this database was
started twice. The first attempt stopped on a pin of an untouched net
(``DRT-1231``, the SE pin of a feedback FIFO flop), and the second, which
also rerouted that net, was killed by the memory limit while the sign-off run
shared the machine. The top of record is therefore the routed database
without that ECO.

The sign-off run (``signoff run signoff/gabbro_sdm.toml --record``, both
modes, SS, TT and FF) passed 24 checks, among them DRC, LVS, routing, power,
bench, gate-level simulation, equivalence, coverage, mutants and levels (the
tile's own run said PASS on the same GDS). It failed six:

======================= ==============================================================
check                   figure
======================= ==============================================================
crossings               349 crossings with no entry (the configuration had none)
slack                   setup -9.06 ns at SS from scan_en in func mode; hold -59.4 ps
                        at SS, -32.1 ps at FF, at input ports (14 to 39 endpoints)
electrical              193 pins over 320 ps slew at SS, worst 571 ps; scan_out[32]
                        without a port buffer
macros                  12 differences between the tile's LEF and the one built with
clocks                  port-register skew 92.8 ps (limit 45.5), clock slew 186.8 ps
                        at TT (limit 60)
ir                      3.40% on VDD, 3.25% on VSS (limit 1.6%)
======================= ==============================================================

Two of these were configuration. The crossings got their entries (the FIFO's
Gray pointers, the two reset synchronizers, the resets brought across, and
the FIFO words qualified by the synchronized pointer), and the functional
mode now holds scan_en and test_mode low by case analysis, as the test
controller does. A run of only those two checks then gave crossings PASS
(7 of 7) and setup met in every mode and corner (+4.7 ps at SS), with the
hold misses unchanged::

  PASS  crossings    7 of 7 items passed, 71 s
  fail hold/func/SS: -0.059366 ns (at least 0), cfg_in_data[18] to u_config.request_data[18]$_DFF_P_/D; 14 of 18978 endpoints miss

The slew misses come from the floorplan. Every north and south port's net
runs 148 um of M3 up a channel that has no rows to its first buffer in the
spine (guard_s_in[34]: 148 um M3, 26 um M2, 7 um M4). The plan routes the
guard links over the tiles on M7, which the flow never asked for. The drop is
concentrated on the register files' supply pins (runs/top_ir_map.png). The
clock misses are the spine's port registers, which the tree leaves up to
130 ps behind the tiles' mean.

Own scripts on this database:

=============================== ============================================
script                          result
=============================== ============================================
scan shift, both levels         PASS, 36 chains, 5,520 edges, no error
flat timing, SS                 setup +2.2 ps, hold -80.4 ps (24 endpoints)
flat timing, FF                 setup +130.2 ps, hold -43.6 ps
clock across the hierarchy      clk_dsp insertion 755.4 ps, skew 184.6 ps (fail)
idle against full load          1.8% (6.27 of 339.95 mW), limit 15%
utilization and SLVT            tile 51.9%, SLVT 16.3%, 7.7%, 15.3%
=============================== ============================================

Each open item is in signoff/pending. The fixes need the top's floorplan
again: ports and first buffers at the channel mouths or the guard links on
M7, the new tile views, the register files' grid joins, and hold repair at
the input ports.
