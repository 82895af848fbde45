top-23: the clock spread step in the first ECO pass, SIGNOFF PASS and the spread met
====================================================================================

Run top-23 is ``make signoff RECORD=1`` on commit d9bdedb and tile-10: the
clock spread step (flow/top/clock_spread.tcl) runs in the top's first routed
ECO pass only, delaying clk_dsp's sinks that arrive more than 75 ps before its
latest, and the second pass repairs on the chains' routed wires. It started at
02:46 UTC in the work area that run top-22 had left: every tile stage, the
tile's views and the top's stages up to its route were taken from their
stamps, and both ECO passes ran again from top-20's routed and filled
database.

=============================== ============== ==========================================
stage                           start (UTC)    result
=============================== ============== ==========================================
tile's sign-off run             02:46          SIGNOFF PASS, 26 checks, as in tile-10
routed ECO, first pass          02:46          one try, no ``DRT-1231``, 48 min
routed ECO, second pass         03:34          44 min, 0 violations
fill, final report, GDS         04:18          8 min
sign-off run of the top         04:26          29 min, SIGNOFF PASS (below)
=============================== ============== ==========================================

Routed ECO
----------

============================== ============================ ============================
figure, by the pass's own      first pass                   second pass
count (SS and FF)
============================== ============================ ============================
clk_dsp's sinks at SS          8,145, 422.9 to 542.5 ps     not measured (no chain added)
chains                         293 buffers in 278 chains    none (``FLW-0948``)
clock cells moved to a via     19                           0
setup before the pass          +2.9 ps                      -0.4 ps
hold before the pass           -3.1 ps                      -15.1 ps
drivers made stronger          143 and 1                    8 and 0
hold buffers                   388, then 139 on changed     355, then 149 on changed
                               nets                         nets
setup and hold after repair    +5.2 ps, -12.6 ps            +3.3 ps, -16.1 ps
nets routed again              1,500                        994
============================== ============================ ============================

- The first pass delayed the sinks before 467.5 ps. One chain, ahead of a
  tile's clock pin on ``delaynet_3_clk_dsp``, was cut short from two buffers
  to one (``FLW-0967``), since two would have taken the tile's latest register
  past 517.5 ps by the step's count. One chain buffer,
  ``clkspread_buf_529281``, stood off every row when the rail-stub step ran
  (ahead of a tile's clock pin, over the tile), and that step left it
  (``FLW-0905``); the legalization put it on a row, and its distance from a
  via was not judged.
- The second pass's hold repair reached +10.0 ps; the worst hold after its
  repairs, -16.1 ps by its own count, is a single endpoint (its TNS is the
  same figure) that the pass did not name. On the routed output, timed in a
  session of its own with the flow's extraction at both corners, the worst
  hold was +4.6 ps at FF (``guard_n_in[19]`` to ``guard_n_q[19]``), and
  sign-off read +5.8 ps there.

Sign-off
--------

``SIGNOFF PASS gabbro_sdm: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``.

- slack: setup +6.5 ps at SS (``u_inverter.error_skip`` to
  ``u_config.counter[2][31]``), +183.4 ps at TT, +261.9 ps at FF; hold
  +7.6 ps at SS, +7.8 ps at TT, +5.8 ps at FF (``guard_n_in[19]`` to
  ``guard_n_q[19]``).
- clocks: worst clock pin slew at TT 36.0 ps against 60 ps
  (``g_lane[7].tile_rst_n/CLK``), 0 of 8,570 pins over; port skew of clk_dsp
  at SS 21.3 ps against 45.5 ps.
- ir: VDD 1.4199% (9.94 mV) at ``g_sram[3]``'s register file, VSS 1.5361%
  (10.8 mV) at ``g_sram[4]``'s, as in top-21. The map is
  runs/top_ir_map.png.
- electrical: 13 of 13 items; worst data slew 291.1 ps at ``output1245/A``
  (SS), against 320 ps.
- Everything else passed: DRC, LVS, routing, equivalence, crossings, the
  bench, gate-level simulation, coverage, mutants, power (182.5 mW),
  constraints and exceptions. The top's cell area is 8,968.9 um2 (top-21:
  8,904).

Own scripts
-----------

Of ``make signoff``'s own scripts, on this run's final databases:

- scan shift: the tile's 4 chains and the top's 36 pass.
- four-state reset simulation: passes.
- utilization and SLVT (scripts/utilization.tcl): the tile 51.6% and 31.0%
  SLVT, the top's own cells 7.2% SLVT, the whole block 28.8%; all pass.
- flat timing (scripts/flat_sta.tcl) at SS: setup +6.5 ps, hold +13.4 ps; at
  FF setup +161.9 ps, hold +5.6 ps. Pass.
- clock across the hierarchy (scripts/clock_report.tcl): clk_dsp insertion
  544.1 ps passes its 595 ps, and its spread, 87.5 ps, passes its 100 ps
  (top-21: 122.6 ps; top-22: 99.1 ps). The earliest sinks are 98 of the top's
  between 450 and 460 ps, led by ``u_config.request_data[23]`` and
  ``guard_s_q[21]`` at 456.7 ps; the latest are ``g_lane[3].spine_bin[2]``
  and ``[3]`` at 544.1 ps. The tiles' 50,344 registers arrive from 493.8 to
  533.5 ps (top-21: 463 to 510 ps): the step counts a tile's earliest
  register by the shortest clock tree path of the tile's Liberty, which came
  before its bound, and put a chain ahead of every tile's clock pin (one
  buffer each, two at ``g_lane[7]``; read from the routed database). clk_fec:
  169.9 ps and 10.9 ps, pass.
- idle against full-load power (scripts/power_ratio.py, its own window):
  7.27 mW idle against 327.5 mW at full load, 2.2%, passes its 15%.

``make signoff`` ended at 05:22 UTC with ``13 passed, 0 failed, 14 stages not
run again``.

Afterwards ``make handoff`` ran on this run's final databases and ended
without an error (views at three corners, one session each, and both modes'
constraints written, read back and timed the same).
