top-21: the top on tile-10, a register off the clock trunk and clock cells off rail stubs, SIGNOFF PASS
=======================================================================================================

Run top-21 is ``make signoff RECORD=1`` on commit 556897d (top-20's flow
with two new steps in the top's routed ECO) and tile-10. It started at 18:51
UTC in the work area that run top-20 had left: every tile stage, the tile's
views and the top's stages up to its route were taken from their stamps, and
both ECO passes ran again from top-20's routed and filled database.

=============================== ============== ==========================================
stage                           start (UTC)    result
=============================== ============== ==========================================
tile's sign-off run             18:51          SIGNOFF PASS, 26 checks, as in tile-10
routed ECO, first pass          18:51          two tries (below), 93 min
routed ECO, second pass         20:24          48 min, 0 violations
fill, final report, GDS         21:12          7 min; final report +9.5 ps setup
sign-off run of the top         21:19          29 min, SIGNOFF PASS (below)
=============================== ============== ==========================================

The two steps
-------------

Both address top-20's two sign-off misses (runs/top-20-on-tile-10.rst):

- Registers on the trunk (flow/top/trunk_registers.tcl): a register clock pin
  over the ECO's clock slew bound (80 ps at SS) on a net that also drives tree
  buffers moves to the leaf below that net whose driver is nearest. The first
  pass moved ``sample_data_q[28]/CLK`` (184.5 ps at SS) from
  ``clknet_2_0_0_clk_dsp_inner_regs`` to ``clknet_leaf_52_clk_dsp_inner_regs``,
  whose driver stands 5.7 um from it. The second pass found none.
- Clock cells on rail stubs (flow/top/rail_stubs.tcl): a cell that drives a
  clock net and stands more than 2.7 um (half the M5 strap pitch) from its
  rails' nearest via is set on the nearest via of its VDD rail and legalized
  with the changed cells; its nets are routed again. The first pass moved 17
  cells, 16 ``BUFx16f`` (two of them register file clock buffers) and the
  inverter's ``ICGx5``, all in the rows between the register files, which
  stood from 2.71 to 4.38 um from a via; ``clkbuf_3_2__f_u_inverter.clk``
  (top-20's worst VDD point) stood 3.73 um from one. The second pass found
  none.

Routed ECO
----------

============================== ============================ ============================
figure, by the pass's own      first pass                   second pass
count (SS and FF)
============================== ============================ ============================
setup before the pass          +2.9 ps                      +10.2 ps
hold before the pass           -3.1 ps                      -3.6 ps
drivers made stronger          143 and 1                    15 and 0
hold buffers                   84, then 132 on changed nets 18, then 39 on changed nets
setup and hold after repair    +9.3 ps, -14.7 ps            +7.0 ps, +4.2 ps
nets routed again              1,003                        349
============================== ============================ ============================

The first try of the first pass stopped in its detailed route on
``DRT-1231 Pin u_inverter.offdiagonal_q[0][135]$_DFFE_PP_/SI does not have
access point``, the same pin as in top-20; the stage ran the pass again with
that pin's net routed anew (flow/flow.mk); the two tries took 93 minutes
together. The legalization moved one hold buffer over 5 um (``hold20676``,
5.2 um).

Sign-off
--------

``SIGNOFF PASS gabbro_sdm: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The three pending rows of top-20's misses were
removed before the run.

- slack: setup +9.5 ps at SS (``u_inverter.mark_q[9]`` to
  ``u_config.counter[0][61]``), +196.6 ps at TT, +266.8 ps at FF; hold
  +16.1 ps at SS, +14.2 ps at TT, +3.6 ps at FF
  (``sample_data_q[193]`` to ``u_pattern.sample_pipe[1][76]/SI``).
- clocks: worst clock pin slew at TT 35.7 ps against 60 ps
  (``g_lane[7].tile_rst_n/CLK``), 0 of 8,570 pins over, in both modes
  (top-20: 176.08 ps at ``sample_data_q[28]/CLK``). Port skew of clk_dsp at
  SS 23.0 ps against 45.5 ps (top-20: 34.2 ps).
- ir: VDD 1.4194% (9.94 mV) at ``g_sram[3]``'s register file (top-20:
  1.6043% at ``clkbuf_3_2__f_u_inverter.clk``); VSS 1.5357% (10.8 mV) at
  ``g_sram[4]``'s, as in top-20. The map is runs/top_ir_map.png.
- electrical: 13 of 13 items; worst data slew 291.1 ps at ``output1245/A``
  (SS), against 320 ps.
- Everything else passed: DRC, LVS, routing, equivalence, crossings, the
  bench, gate-level simulation, coverage, mutants, power (182.5 mW),
  constraints and exceptions.

Own scripts
-----------

Of ``make signoff``'s own scripts, on this run's final databases:

- scan shift: the tile's 4 chains and the top's 36 pass.
- four-state reset simulation: passes.
- utilization and SLVT (scripts/utilization.tcl): the tile 51.6% and 31.0%
  SLVT, the top's own cells 7.3% SLVT, the whole block 28.8%; all pass.
- flat timing (scripts/flat_sta.tcl) at SS: setup +7.5 ps, hold +16.1 ps; at
  FF setup +161.4 ps, hold +3.6 ps. Pass.
- clock across the hierarchy (scripts/clock_report.tcl): clk_dsp insertion
  545.4 ps passes its 595 ps; its spread, 122.6 ps, misses the 100 ps (top-20:
  119.0 ps). The earliest sinks are 47 of the top's under 440 ps, led by
  ``g_lane[1].spine_table_entry[55]`` at 422.7 ps; the latest are 52 of the
  top's over 530 ps, led by ``g_lane[3].spine_bin[2]`` at 545.4 ps. The tiles'
  50,344 registers arrive from 463 to 510 ps. clk_fec: 171.0 ps and 10.9 ps,
  pass.
- idle against full-load power (scripts/power_ratio.py, its own window):
  7.30 mW idle against 327.3 mW at full load, 2.2%, passes its 15%.

``make signoff`` ended at 22:13 UTC with ``12 passed, 1 failed, 14 stages not
run again``: the clock report failed, on the spread.

Afterwards ``make handoff`` ran on this run's final databases and ended
without an error (views at three corners, one session each, and both modes'
constraints written, read back and timed the same).

Trials for the spread
---------------------

Two trials of a clock spread step, which is not in the repository, ran
beside and after the run in work areas of their own. The step delays the
sinks of clk_dsp that arrive more than 90 ps before the latest, a tile's
latest register included, by chains of ``BUFx4`` ahead of their leaf driver.

- On the first pass's input (top-20's routed and filled database), stopped
  before its detailed route (``ECO_STOP_BEFORE_ROUTE=1``): it counted 8,145
  sinks from 422.9 to 542.5 ps and put 108 buffers in 107 chains; the pass's
  repairs then ended at +3.7 ps of setup and -15.6 ps of hold, against
  +9.3 ps and -14.7 ps without it.
- As a third pass on top-21's routed database, through its detailed route (0
  violations): 113 buffers in 112 chains, the repairs ending at +3.9 ps of
  setup and +3.8 ps of hold by the pass's own count before the route. The
  clock report (scripts/clock_report.tcl) on that database, with the flow's
  own extraction of it in place of the sign-off run's parasitics, read
  clk_dsp's spread as 98.4 ps (446.9 to 545.4 ps; the tiles' registers 470 to
  520 ps), under the 100 ps. That database had no sign-off run, and its
  timing after the route was not read. The rail-stub step runs before
  legalization, so it did not judge two of the new buffers, which were not
  yet on a row (``FLW-0905``).
