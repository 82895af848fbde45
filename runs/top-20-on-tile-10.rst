top-20: the top on tile-10, routed, sign-off FAIL on clock slew and IR drop
===========================================================================

Run top-20 is ``make signoff RECORD=1`` on commit 82000c2 (the RTL of
commit 1718dc8 with the LEAK copies of commit e4a1170, the flow of commit
f25d8af) and tile-10. It started at 12:10 UTC in the work area that run
top-19 had left: every tile stage, the tile's views and the top's stages up
to its clock tree were taken from their stamps, and its global route was
made again from top-19's clock tree database.

=============================== ============== ==========================================
stage                           start (UTC)    result
=============================== ============== ==========================================
tile's sign-off run             12:10          SIGNOFF PASS, 26 checks, as in tile-10
global and detailed route       12:10          no overflow; 0 violations, 638,818 um
routed ECO, first pass          13:38          two tries (below), 115 min
routed ECO, second pass         15:34          49 min, 0 violations
fill, final report, GDS         16:23          8 min; final report +9.8 ps setup
sign-off run of the top         16:31          32 min, SIGNOFF FAIL (below)
=============================== ============== ==========================================

Global route
------------

No overflow (11.6% of the resources), 746,894 um. The setup repair ended
at +0.04 ps by its own count, worst at ``u_pattern.guard_squares[3][13]``,
and the hold repair at +10.0 ps with 1,268 hold buffers. The global route
report after them reads -11.84 ps, ``u_config.thresh[21]`` to
``u_pattern.sample_bins[30]``: the threshold compare of the pattern unit
launches from the ungated register tree, which the tree's latency balance
put behind eleven delay buffers (492.6 ps at the launching clock pin),
and captures on the pattern gate's tree (433.7 ps at the capturing clock
pin). Once routed, the worst setup slack before the ECO's first pass was
+2.9 ps.

Routed ECO
----------

============================== ============================ ============================
figure, by the pass's own      first pass                   second pass
count (SS and FF)
============================== ============================ ============================
setup before the pass          +2.9 ps                      +9.6 ps
hold before the pass           -3.1 ps                      -6.0 ps
slew misses before the pass    worst 466.0 ps at            one: ``guard_n_q[20]/D``,
                               ``_74217_/Y``                366.7 ps
drivers made stronger          143 and 1                    8 and 0
hold buffers                   84, then 133 on changed nets 13, then 17 on changed nets
setup and hold after repair    +9.3 ps, -14.7 ps            +9.6 ps, +4.2 ps
nets routed again              978                          87
============================== ============================ ============================

The first pass's detailed route stopped in its third iteration on
``DRT-1231 Pin u_inverter.offdiagonal_q[0][135]$_DFFE_PP_/SI does not have
access point``; the stage ran the pass again with that pin's net routed anew
(flow/flow.mk), which cost about an hour.

Sign-off
--------

``SIGNOFF FAIL gabbro_sdm (not signed off): 27 passed; failed: ir, clocks``.
The three pending rows of top-17's misses (setup at SS, slew at FF in both
modes) were removed before the run, since both ECO passes had read them as
met; sign-off passed them.

- slack: setup +9.8 ps at SS (``u_config.thresh[21]`` to
  ``u_pattern.sample_bins[30]``), +111.5 ps at TT, +153.5 ps at FF; hold
  +13.7 ps at SS, +9.9 ps at TT, +2.9 ps at FF (``u_config.request_data[12]``).
  Top-17: -21.1 ps of setup through the one LEAK register, which the 14 copies
  of commit e4a1170 removed.
- electrical: 13 of 13 items. Top-17's miss at the far leaf buffer's input
  (323.8 ps at FF) is gone with the buffer halfway along its feed.
- clocks, failed: ``slew/func/TT`` and ``slew/shift/TT``, 176.08 ps against
  60 ps at ``sample_data_q[28]$_DFF_P_/CLK``, one of 8,570 pins. In the final
  database (and already in the clock tree's) that register, at (2.4, 184.4) um
  on the die's west edge, hangs on ``clknet_2_0_0_clk_dsp_inner_regs``, a
  trunk net of the ungated tree whose driver stands at (74.0, 188.7) um and
  which drives twelve leaf buffers; the nearest of them,
  ``clkbuf_leaf_52_clk_dsp_inner_regs``, stands 6 um from the register. The
  far-register step after the tree (flow/top/post_cts.tcl) reads only
  ``clknet_leaf_*`` nets, and the routed ECO's clock step does not upsize a
  driver that is already a ``BUFx16f``.
- ir, failed: ``drop/VDD`` 1.6043% (11.2 mV) against 1.6%, at
  ``clkbuf_3_2__f_u_inverter.clk`` (224.64, 187.65) um, beside the row of six
  register files in the spine's centre, where VSS has its worst drop too
  (1.54%, at ``g_sram[4]``). Top-17 read 1.42% and 1.53%. The map is
  runs/top_ir_map.png.
- Everything else passed: DRC, LVS (traced), routing, equivalence, crossings,
  the bench (16 of 16 items), gate-level simulation (24 of 24), coverage,
  mutants, power (182.5 mW), constraints and exceptions.

Own scripts
-----------

Of ``make signoff``'s own scripts, on this run's final databases:

- scan shift: the tile's 4 chains and the top's 36 pass.
- four-state reset simulation: passes.
- utilization and SLVT (scripts/utilization.tcl): the top's own cells 7.3%
  SLVT, the whole block 28.8%, the tile 31.0%; all under 32%.
- flat timing (scripts/flat_sta.tcl) at SS: setup +7.5 ps, inside a tile
  (``g_lane[0].u_tile/u_distance.column_min[576]`` to ``u_min.point_q[76]``,
  the tile's own worst path), hold +21.0 ps; at FF setup
  +157.0 ps and hold +3.2 ps, across the levels
  (``g_lane[1].u_tile/u_llr.llr[17]`` to ``g_lane[1].spine_llr[17]``). Both
  pass, so the flat-timing row is removed from signoff/pending.
- clock across the hierarchy (scripts/clock_report.tcl): clk_dsp insertion
  543.4 ps passes its 595 ps; its spread, 119.0 ps, misses the 100 ps (top-17:
  125.2 ps). The earliest sinks are 24 of the top's under 440 ps, led by
  ``g_lane[1].spine_table_entry[55]`` at 424.4 ps; the latest are 48 of the
  top's over 530 ps on far leaves of the pattern gate's tree, led by
  ``g_lane[3].spine_bin[2]`` at 543.4 ps. The tiles' 50,344 registers arrive
  from 460 to 510 ps. clk_fec: 171.0 ps and 10.9 ps, pass.
- idle against full-load power (scripts/power_ratio.py, its own window):
  7.36 mW idle against 327.3 mW at full load, 2.2%, passes its 15% (top-17:
  2.0%).

``make signoff`` ended at 17:29 UTC with ``12 passed, 2 failed, 13 stages not
run again``: the top's sign-off run and the clock report failed.
