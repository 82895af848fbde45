top-22: the clock spread step in both ECO passes, SIGNOFF FAIL on slack
=======================================================================

Run top-22 is ``make signoff RECORD=1`` on commit e491eb5 with the clock
spread step (flow/top/clock_spread.tcl) added to the top's routed ECO as
uncommitted changes: the step ran in both passes, with 15 ps kept back
(``clock_spread::run clk_dsp 100.0 15.0``), and the net of the pin that
stopped the first pass's router in runs top-20 and top-21 was routed anew from
the start. The committed form of the step (commit d9bdedb, run top-23) runs it
in the first pass only, with 25 ps kept back, for the reasons below. The run
started at 00:22 UTC; every tile stage, the tile's views and the top's stages
up to its route were taken from their stamps, and both ECO passes ran again
from top-20's routed and filled database, with tile-10.

=============================== ============== ==========================================
stage                           start (UTC)    result
=============================== ============== ==========================================
tile's sign-off run             00:22          SIGNOFF PASS, 26 checks, as in tile-10
routed ECO, first pass          00:22          one try, no ``DRT-1231``
routed ECO, second pass         01:08          0 violations; both passes 90 min
fill, final report, GDS         01:52          7 min
sign-off run of the top         02:04          23 min, SIGNOFF FAIL on slack (below)
=============================== ============== ==========================================

Routed ECO
----------

============================== ============================ ============================
figure, by the pass's own      first pass                   second pass
count
============================== ============================ ============================
clk_dsp's sinks at SS          8,145, 422.9 to 542.5 ps     8,145, 451.8 to 545.7 ps
sinks delayed                  those before 457.5 ps        those before 460.7 ps
chains                         145 buffers in 144 chains    57 buffers in 57 chains
clock cells moved to a via     19                           0
setup and hold after repair    +6.3 ps, -15.6 ps            +6.1 ps, +6.8 ps
nets routed again              1,349                        905
============================== ============================ ============================

One new chain buffer (``clkspread_buf_329279``) stood off every row when the
rail-stub step ran, and that step left it (``FLW-0905``).

Sign-off
--------

``SIGNOFF FAIL gabbro_sdm: 28 passed; failed: slack``.

- slack: setup -11.1 ps at SS (``u_config.freeze_count[1]`` to
  ``u_feedback.u_estimator.issue_item[3]``, 11 endpoints); hold -1.3 ps at
  SS, -7.3 ps at TT and -9.3 ps at FF (``sample_data_q[93]`` to
  ``sample_data_q[73]/SI``, 24 endpoints at FF).
- Every failing path read in the reports (the worst five hold paths at FF and
  the worst setup path at SS) has a register clocked through a chain buffer
  that the second pass added (eight buffers, none of them in the first pass's
  database). At ``sample_data_q[73]`` one ``BUFx4`` chain buffer
  (``clkspread_buf_5630010``) took 49.9 ps at FF with its input wire; the
  launching register's leaf has none. The second pass repaired hold and setup
  with the new chains' delay estimated, not routed.
- Everything else passed: IR drop VDD 1.4201% and VSS 1.5361% (limit 1.6%),
  clock pin slew at TT 36.6 ps (limit 60), port skew of clk_dsp 24.1 ps,
  power 182.55 mW, DRC, LVS and routing.

Own scripts
-----------

- scan shift, the four-state reset simulation, the tile's rules and
  utilization (tile 51.6%, 31.0% SLVT; the top's own cells 7.2% SLVT; the
  whole block 28.8%): pass.
- flat timing (scripts/flat_sta.tcl): setup -11.1 ps at SS, +153.5 ps at FF;
  hold -1.3 ps at SS, -9.3 ps at FF: fail, as sign-off.
- clock across the hierarchy (scripts/clock_report.tcl): clk_dsp 446.8 to
  545.9 ps, a spread of 99.1 ps against 100 ps: pass. The earliest sinks are
  on the inverter's leaf ``clknet_leaf_38_u_inverter.clk``, the latest
  ``g_lane[3].spine_bin[2]``; the tiles' registers arrive from 485.6 to
  526.7 ps. clk_fec 170.2 ps and 10.9 ps: pass.
- idle against full-load power: not measured. Its timing session read the
  tile's parasitics from the tile's sign-off folder, which run top-23's
  tile sign-off run, started at 02:46 UTC beside it, had emptied
  (``grep: build/signoff/sdm_tile/parasitics/TT.spef: No such file``).

The chains' delay after the route
---------------------------------

The step's own measurement (clock_spread::sinks, at SS on the flow's
extraction) was run in a session of its own on the second pass's input and
on its routed output, and leaf by leaf compared. It agrees with the clock
report on the routed output: 446.8 ps at ``u_inverter.peak_q[1]`` with the
flow's extraction and with sign-off's SS parasitics alike.

- The 57 leaves that the second pass delayed came 16.5 to 40.2 ps later,
  24.4 ps on average, against the 25 ps a buffer that the step counts.
- Of the 400 leaves that it left, most moved by under 1 ps (mean -0.2 ps), but
  some came up to 14.2 ps earlier once the nets above them, whose loads had
  changed, were routed again: ``clknet_leaf_38_u_inverter.clk`` went from
  461.0 ps, just after the pass's bound of 460.7 ps, to 446.8 ps, the earliest
  sink.

Hence the committed form: the step runs in the first pass only, so that the
second pass times and repairs the chains on their routed wires, and it keeps
25 ps back, since a leaf left just after its bound may come 14 ps earlier and
the latest sink came 3.4 ps later on the routed output than on the first
pass's input.
