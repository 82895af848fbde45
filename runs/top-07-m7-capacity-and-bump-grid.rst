top-07: M7 at full capacity for global routing, and M8 and M9 every 6 um
========================================================================

Run top-07 is the top of ``make signoff`` in the work area that the run of
top-06 left, started at commit e6c9b59 and continued from its stamps after
each fix of its ECO stage (the last start at commit 1fa94ec). The tile's
stages were not run again (tile-05 stands; its inputs are unchanged since
commit af30021); the tile's sign-off step runs in every start, and passed in
each.

What changed against top-06, and why:

============================== ================================================ ===========================
change                         cause in top-06 or in a trial of its flow        file
============================== ================================================ ===========================
obstructions over the tiles'   global routing took north and south nets down    flow/top/floorplan.tcl
open 1.08 um edges on M1 to M6 these strips (333 slew misses, worst 998.9 ps)
north and south pins off the   58 router markers, 7 shorts and one LVS short    flow/top/pre_iop.tcl,
M7 straps, three tracks apart, between pins and VSS strap ends at the north     flow/top/floorplan.tcl,
unordered, 36 um middle band   edge                                             flow/top/config.mk
resized cells legalized in     seven overlaps stopped the ECO at its placement  flow/top/eco.tcl
the ECO                        check (``DPL-0033``)
M7 global-routing capacity     748 overflows on three north guard nets over     flow/top/grt_layers.tcl
at 100% (platform: 75%)        the north-west tile in a trial (below)
M8 and M9 straps every 6 um    own drop trials (below): M8 and M9 hold about    flow/top/pdn.tcl,
for each net (was 10 um), and  half of the drop that the register files draw    scripts/power_sources.py
the bump feed points on them   on their own
============================== ================================================ ===========================

The first four were committed after top-06 (commits 0814e2a to e547ca0); the
last two come from the trials below.

The make signoff run
--------------------

A first start of the run was stopped by hand: its tile sign-off step ended
with the routing check's router killed for memory (``openroad exited with
-9``) while own drop trials ran beside it. The run was started again with
nothing beside it, and its tile sign-off step passed (SIGNOFF PASS, 27
checks). This is that second start.

The script's stage stamps had hashed the whole checkout for every stage
without files of its own (``find`` with no folder lists the current one), so
any change to a record or the README ran every stage again. The hash now
covers only the stage before for such stages (scripts/signoff.sh). The
tile's stamps were rewritten with the new hash, since no tile input has
changed since commit af30021, at which tile-05 was built.

Global-route trial
------------------

On the placed and clocked database of the second trial after top-06, global
routing alone (no repair), with the platform's 25% taken off every layer but
M7 set to 0%: no overflow, in 2 minutes 5 seconds (13 minutes 38 seconds and
748 overflows with M7 at 25%). M7 was 7.5% used. A second trial with M7 at
10% was stopped before it ended and has no figure.

Drop trials
-----------

Own static analyses (``analyze_power_grid``, not sign-off) on the final
database of top-06, fed at the bump feed points of its grid, with sign-off's
sheet and via resistances and some of them scaled, worst drop on VSS at a
register file:

===================================================== ================ ==============
resistances                                           default activity files only
                                                      (4 W, not        (6.7 mW each,
                                                      sign-off's load) nothing else)
===================================================== ================ ==============
as they are                                           454 mV           14.6 mV
M8 and M9 at 0.6                                      329 mV           11.9 mV
M8 and M9 at 0.6, M7 at 0.5                           296 mV           10.6 mV
M8 and M9 at 0.6, M6 and V6 at 0.5                    --               10.7 mV
M8 and M9 at 0.6, M5, V4 and V5 at 0.5                --               11.1 mV
M8 and M9 at 0.6, M4 (the files' own bars) at 0.5     --               11.1 mV
M8 and M9 at 0.6, V6 and V7 at 0.5                    323 mV           --
M8 and M9 at 0.6, and M7 straps of 0.288 um every     --               9.6 mV
1.08 um for each net over each file (added by pdngen
on the routed database)
===================================================== ================ ==============

With only the files drawing, they make 14.6 mV of the 16.8 mV that sign-off
read at g_sram[3] in top-06. Of the 11.9 mV left with M8 and M9 at 0.6, M7
holds about 2.6 mV, M6 and V6 about 2.4 mV, M5 with V4 and V5 about 1.6 mV
and the files' own M4 bars about 1.6 mV (each from halving that part).
Denser M8 and M9 alone are therefore not expected to bring the files under
the 1.6% limit (11.2 mV). M7 straps over each file took the files' own part
to 9.6 mV; with the 2.2 mV that the rest of the spine adds under sign-off's
load in top-06, that is still about 11.8 mV, so M6 over the files would need
to be denser too. The added M7 would take about half of M7's tracks over the
files, and denser M6 over the pins' side stalled the detailed route in
top-05: both are for a run of their own.

Floorplan to routing
--------------------

- Floorplan (1.5 minutes): every bump feed square (768 on VDD, 736 on VSS)
  lies on an M9 strap of its net (an own odb count, run by hand; on the
  floorplan of the 10 um grid the same count found 1,184 of these 1,504 off
  the straps).
- Placement (16 minutes): 128 guard input registers moved to their loads'
  centre, 3.3 um on average, at most 14.2 um; setup +0.37 ps after the setup
  repair at placement (estimated parasitics, ideal clocks).
- Clock tree (7.5 minutes): 8 buffers ahead of the gates of ``clk_dsp``; the
  branch means ended within -13.6 to +13.3 ps of the ungated registers'
  710.9 ps.
- Global routing (40 minutes for the step; the route itself 5.3 minutes):
  no overflow, 785,281 um. Repair: 361 buffers on 148 nets for slew and
  capacitance, setup -1.9 ps at 2 endpoints (``guard_n_q[23]``), 1,258 hold
  buffers to +10.0 ps.
- Detailed routing (12 threads, 42 minutes, peak 22.5 GB): markers after
  each pass 17,731, 1,808, 1,087, 37, 3, 3, then 0. The north edge, where
  top-06 ended at 58 markers, is clean.

Routed ECO
----------

On the extracted parasitics, before any change: setup -86.0 ps (the guard
input registers ``guard_n_q`` and ``guard_s_q``, 81 endpoints), hold
-11.0 ps, and 558 slew misses, worst 868.8 ps at the first buffer of
``guard_n_in[23]``. That net runs from its pin at the north edge (x about
80 um) 142 um down over the north-west tile on M7, then west along the
spine's edge to its buffer at x = 26.5 um, where its register's loads are:
the pins over the tile stand east of the loads that they serve.

The stage stopped three times in its setup repair at the same move, with
``RSZ-0074`` on net18116 (a BUFx2 and 18 loads in the estimator), whose
incremental global route reached one of its pins: as it was; with a
placement estimate made first; and with the net and its cells set
dont_touch. A fourth try, with the incremental global route started after
the repair, crashed in the router's change tracking on the first resized
cell. The stage now reports a repair that stops as a warning, keeps its
moves and goes on. In the fifth start the setup repair stopped there again
(setup -53.9 ps, TNS -1,363.6 ps), the hold repair added 20 buffers (hold
+10.0 ps), 73 resized cells were legalized with the new ones, and 635 nets
were routed again.

The ECO's route (635 nets): markers after each pass 1,285, 158, 114, 2,
then 0. The finish and GDS stages followed without change.

Sign-off run
------------

``signoff run signoff/gabbro_sdm.toml`` inside ``make signoff``, on the
final database after the ECO, without ``--record``: SIGNOFF FAIL, 22 checks
passed. routing, drc, lvs and ir failed only because nothing failed under
their pending rows from top-06; those rows are removed.

============================ ======================================== ==================================
check                        top-07                                   top-06 (before its ECO)
============================ ======================================== ==================================
routing                      clean: 0 violations, shorts and opens    58 violations, 7 shorts
drc                          0 markers in the judged rules (392 of    20 markers on M7
                             1,960 windows)
lvs                          clean                                    one short at the north edge
ir                           1.42% VDD (9.92 mV, g_sram[0]), 1.53%    1.97%, 2.40%
                             VSS (10.7 mV, g_sram[4]); passes
slack                        setup -57.5 ps at SS (guard_n_in[14] to  setup -20.9 ps, hold -7.7 ps
                             guard_n_q[14], 59 endpoints); output     at SS and -8.2 ps at FF
                             setup -11.6 ps (guard_n_out[44], 4
                             endpoints); hold passes, +7.1 ps
electrical                   531 pins over 320 ps at SS (160 at TT,   333 pins, worst 998.9 ps
                             121 at FF), worst 807.7 ps at the first
                             buffer of guard_s_in[36]
clocks                       clock slew 85.0 ps at TT on 15 pins,     113.6 ps on 16 pins
                             worst update_product[2] in the
                             estimator; port-register skew passes
                             (24.1 ps against 45.5 ps)
power on the workload        186.2 mW                                 185.7 mW
record                       open: figures differ from top-04's       fails
============================ ======================================== ==================================

After the run, ``signoff run signoff/gabbro_sdm.toml --only
slack,exceptions --record`` (its own output folder) wrote six of top-07's
figures to runs/signoff.csv; the timed endpoints were not among them.

The drop of top-07 is under the limit on both nets, against the estimate
above that denser M8 and M9 alone would leave it at about 1.9%: the
estimate scaled sheet resistances on top-06's grid and did not count the
feed points that the denser M9 adds under each bump (1,504 against 960).

What the open items show
------------------------

The guard nets cross the tiles on M7, where no buffer can stand (the tile
rows are placement blockages), and then run along the spine's edge to their
registers. The pin placer put the north guard pins at x = 79 to 113 um,
at the east end of their band over the north-west tile, while the registers
that they feed (moved to their loads' centre after global placement) stand
further west: ``guard_n_in[23]`` reaches its first buffer at x = 26.5 um. The
setup misses at the guard input registers and the slew misses are on these
nets. The next run should keep each guard pin above its register, or the
register under its pin, so that only the 142 um crossing of the tile stays.

Own scripts
-----------

Run by ``make signoff`` after the sign-off runs (the top's drop map by hand
with ``make ir-map IR_DESIGN=gabbro_sdm``, since the script's step draws the
tile's):

- Flat timing (both netlists, each level's sign-off parasitics): setup
  -35.8 ps at SS over 62 endpoints (``guard_n_out[44]`` and the guard input
  registers), +79.9 ps at FF; hold +9.2 ps at SS, -4.5 ps at FF over 22
  endpoints (the sample input registers). FAIL.
- clk_dsp across the hierarchy at SS: insertion 884.9 ps against 595 ps,
  skew 154.9 ps against 100 ps; clk_fec 405.8 ps and 6.9 ps. FAIL.
- Utilization and SLVT: tile 51.9%, SLVT 16.2% in the tile, 8.0% in the top,
  15.3% over the block. PASS.
- Idle against full-load power: 6.1 against 339.4 mW, 1.8%. PASS.
- Scan shift through all 36 chains and the four-state reset simulation:
  PASS. Tile floorplan rules: PASS.
- Drop maps: runs/top_ir_map.png and runs/tile_ir_map.png.

``make signoff`` ended ``10 passed, 3 failed, 14 stages not run again``
(failed: the top's sign-off run, flat timing, the clock report).
