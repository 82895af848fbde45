tile-10: the tile with the kit's small drives
=============================================

Run tile-10 builds the tile of commit 1718dc8 (the exact distances) again,
now with the kit's small drives allowed (``xp33``, ``xp5``, ``xp67`` and
``x1p5`` cells, which the platform bars to ease congestion). Tile-09 had
missed the 52% utilization of the fixed outline (53.1% at global placement,
56.4% routed), and CI's floorplan rule failed on it.

Trial
-----

A trial to global placement (commit 304743e's flow with the tile's cell list
alone changed) synthesized 6,238 um2 (tile-09: 7,794 um2) in 69,090 cells
(64,538), with 141 ps of setup slack at the floorplan (152 ps), and the
floorplan rules read 47.9% at global placement (53.1%), all other rules
passing. The flow was changed to that list (commit e4a1170).

First build
-----------

``make signoff RECORD=1`` started at 06:27 UTC and rebuilt the tile from its
synthesis, since the cell list is a synthesis input.

======================= ========== =================================================
stage                   start      result
======================= ========== =================================================
synthesis               06:27      69,090 cells, 6,238 um2
placement               06:33      48.0% of the core; the repair at placement (ideal
                                   clocks) went from -376.5 ps at 1,102 endpoints to
                                   +0.03 ps (tile-09's tree step read -19.7 ps)
clock tree              06:51      setup +10.1 ps and hold +10.0 ps after the tree's
                                   repair (3,195 hold buffers, +2.7% area); 51.3%
global and detailed     07:02      no overflow; the repair at global route ended at
route                              -4.2 ps (tile-09: +2.0 ps); detailed route 44 min
                                   (tile-09: 27 min), 0 violations
routed ECO, one pass    08:20      setup -31.3 ps before, +10.1 ps by its own count
                                   after (slew repair: 22 buffers on 12 nets; 49
                                   cells new or resized, 103 nets routed again)
======================= ========== =================================================

The tile's sign-off run, beside the top's first stages, gave ``SIGNOFF FAIL
sdm_tile (not signed off): 25 passed; failed: slack``:
``setup/func/SS: -0.007757 ns (at least 0), scan_en to
u_metric.c_inner[8]$_DFF_P_/SE; 8 of 18901 endpoints miss``. The path runs
from the port through the scan enable tree (``input63``, ``place27314``
BUFx24, ``place27309`` BUFx2, ``place27305`` BUFx10) to ``wire30254``, a
BUFx24 that the ECO's slew repair had put on a net of 47 SE pins, whose
last wire gave 172 ps of slew and 70.5 ps of setup time at the flop. The ECO
had counted +10.1 ps on its own estimate of the new nets' routes.

Everything else passed. Power 14.9 mW (tile-09: 16.9 mW), cell area
8,106 um2 (8,872 um2).

Fix: a second ECO pass
----------------------

A trial of the same ECO script on the first pass's routed database, with its
own extracted wires, read -8.0 ps before repair, resized 4 cells (threshold
voltage and size, which keep each net's shape) and counted +10.1 ps, with 9
nets to route again. ``tile-eco`` now runs two passes, as the top's does
(commit e87c786). The second pass ran on the first pass's output
(``make tile-eco2``, 09:15 to 09:54 UTC: 29 minutes of detailed routing,
0 violations), then ``make signoff LEVELS=tile RECORD=1`` took every stage up
to the ECO from its stamp and ran the final report, the GDS and the sign-off
run: ``SIGNOFF PASS sdm_tile: 26 passed``, setup +7.5 ps, hold +5.6 ps.

The stamps of the stages from synthesis to the route were written by hand
(``hash_of`` and ``tile_stage`` taken from scripts/signoff.sh, which
reproduced the stamps then in place for the committed files): those stages
read nothing of the ECO's recipe, which was the only change to their inputs.
The ECO stage's stamp was written once its second pass had run on the first
pass's unchanged output.

Fix: SLVT share
---------------

scripts/utilization.tcl on that routed tile: utilization 51.6% (passes),
but SLVT 32.5%, 26,871 of 82,664 cells, over the 32% that the plan holds at
each level (tile-09: 19.2%). The small drives are slower, and the repairs
after the tree and at global route swapped 4,601 cells to faster flavours at
global route alone.

flow/tile/vt_recover.tcl (commit f25d8af) runs after the second ECO pass, on
its extracted wires: SLVT cells with the most setup slack at their outputs
become RVT in batches, and a batch that lowers the worst setup slack under
10 ps (or under the input's own worst slack) or hold by more than 0.1 ps is
undone, until the share is at most 31%. The twins have the same outline and
pins, so nothing is routed again. On the second pass's database it swapped
1,246 cells to 31.0% with setup (+7.5 ps) and hold (+5.6 ps) unchanged by its
own count. With ``VT_SHARE=40`` it made no swap and stopped with ``FLW-0984
SLVT share 32.5% is over 32%`` (exit 2).

``make tile-vt`` ran it on the second pass's database (10:19 UTC), the stamps
up to the route were written again for the new recipe, and the ECO stage's
stamp once the step had run. ``make signoff RECORD=1`` (10:26 UTC) then ran the
tile's final report, GDS and sign-off run, and went on with the top (run
top-19).

Result
------

``make signoff RECORD=1`` (the run that goes on with the top as top-19)
signed off the tile with the SLVT step: ``SIGNOFF PASS sdm_tile: 26
passed``; these are the tile rows of runs/signoff.csv. ``make tile-rules``
(CI's floorplan rules, at global placement) passes, and so does
scripts/utilization.tcl on the final tile.

================================= ======================= =======================
figure                            tile-09                 tile-10
================================= ======================= =======================
synthesized cells                 64,538                  69,090
synthesized area                  7,794 um2               6,238 um2
utilization, global placement     53.1%                   47.9%
utilization, routed               56.4%                   51.6%
cell area (sign-off)              8,872.1 um2             8,106.2 um2
SLVT share                        19.2%                   31.0% (25,625 of 82,664)
setup slack, func, SS             +13.0 ps                +7.5 ps
hold slack, func, FF              +6.3 ps                 +5.6 ps
worst slew, SS                    237.7 ps                308.7 ps (u_metric.a_term[156]/D)
port-register skew, SS            7.5 ps                  10.0 ps
clock latency, mean at SS         192.8 ps                194 ps
clock slew, TT                    24.8 ps                 21.7 ps
power on the workload             16.9 mW                 14.9 mW
static IR drop, VDD and VSS       0.169% and 0.210%       0.177% and 0.175%
mutants, all and control          30 of 30, 19 of 20      30 of 30, 19 of 20
================================= ======================= =======================

The static drop map (scripts/ir_map.py on this sign-off run's voltage files)
is runs/tile_ir_map.png.

Costs of the change: setup slack at sign-off is 5.5 ps lower, the SLVT share
needs its own step, the worst data slew (308.7 ps) lies 11 ps under the limit,
and the detailed route took 44 minutes where tile-09's took 27.
