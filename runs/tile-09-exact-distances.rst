tile-09: the tile with exact distances
======================================

Run tile-09 builds the tile with the distances, minima and LLR products
widened so that no step limits ``D`` (commit 1718dc8): 21-bit distances and
minima, 22-bit differences and 31-bit products, where the 16-bit limit had
clipped the nearest points of a large sample together and given LLRs of 0.
The tile flow read the tile's RTL of that commit; ``make signoff LEVELS=tile
RECORD=1`` ran from an empty work area at 22:11 UTC.

First build
-----------

Synthesis gave 64,538 cells and 7,794 um2 (tile-08: 59,051 and 7,188 um2).
Placement stood at 53.1% of the core, the tree step read -19.7 ps of setup
on ``u_distance.column_min`` to ``u_min.point_q`` (the first two compare
levels of the minimum search), and the repair at global route ended with
+2.0 ps on the global route's parasitics. The detailed route ended with 0
violations, and the routed ECO found setup +12.3 ps and hold +5.8 ps on the
extracted wires, with nothing to repair.

Sign-off failed on two checks:

- electrical: 14 scan enable pins over the slew limit on the routed wires,
  ``u_distance.row_min[28]$_DFF_P_/SE 0.3284 ns (at most 0.32)``. Each of the
  two nets has 91 row_min flops behind a BUFx24 (``place10791``), so a
  stronger driver does not exist. The global route's estimate had kept them
  under the limit.
- gatesim: ``MISMATCH LLR capture 603 lane 0 bin 15 ... got 19 -31 -19 -9 10
  20``, in the tile and workload runs, from random and all-ones initial
  state. The synthesized and the final netlist both matched the RTL on a
  standalone tile bench of 100,000 symbols with extreme entries, and the RTL
  bench itself failed the same way once started from random state
  (``+verilator+rand+reset+2``). The cause was in the first form of the
  inverter's mend, not in the tile: its pending-defaults flag was kept through
  every adaptation reset, including the one at power-up, so a flag that came
  up high gave a second default load about 280 cycles after the first, over
  the direct writes that the runs make once the first has landed.

The floorplan rules (``make tile-rules``) failed on utilization, 53.1% at
global placement against 52%.

Fixes
-----

- The routed ECO runs the slew repair first, on the extracted wires, with a
  margin of 20% of the limit (commit 6dbacba). It put two buffers on the two
  nets. A trial of the pass stopped before the detailed route showed no slew
  miss left and setup and hold unchanged.
- A clk_dsp reset clears the inverter's pending flag, since that reset
  requests a load of its own (commit 1718dc8). The tile's gate-level
  simulation then passed, 4 of 4 (``signoff run signoff/sdm_tile.toml --only
  design,bench,gatesim``), on the same netlists.

Second build
------------

``make signoff LEVELS=tile RECORD=1`` ran again from the ECO on (23:44 UTC),
the earlier stages taken from their stamps: two buffers, five nets routed
again (one of them twice after a pin without access), then the final report
and GDS.

Sign-off: SIGNOFF PASS, 26 checks passed. The floorplan rules still fail on
utilization, and the outline is fixed, so the miss stands in signoff/pending
(tile-utilization).

================================= ======================= =======================
figure                            tile-08                 tile-09
================================= ======================= =======================
synthesized cells                 59,051                  64,538
setup slack, func, SS             +11.8 ps                +13.0 ps
hold slack, func, FF              +6.5 ps                 +6.3 ps
worst slew, SS                    under 320 ps            237.7 ps (a row_min SE pin)
port-register skew, SS            16.8 ps                 7.5 ps
clock latency, mean at SS         198 ps                  192.8 ps
clock slew, TT                    22.0 ps                 24.8 ps
cell area                         8,184.8 um2             8,872.1 um2
utilization, routed               52.1%                   56.4%
power on the workload             15.6 mW                 16.9 mW
static IR drop, VDD and VSS       0.185% and 0.175%       0.169% and 0.210%
================================= ======================= =======================

The full ``make signoff RECORD=1`` that followed (run top-17) took every tile
stage from its stamp and ran the tile's sign-off again beside the top's
stages, with the bench of commit 1718dc8: SIGNOFF PASS, 26 checks, the same
figures, which are the tile rows of runs/signoff.csv. Before it, commit
6dbacba had moved design.json from the tile's synthesis inputs to the top's,
and the tile's stamps were written again by the script's own hash of the
same files, none of which had changed.

Sign-off's mutants on the tile caught 30 of 30 and 19 of 20 in control
logic, with the one survivor that the verification notes list. The tile's
utilization miss is not mended: the outline is fixed, and the floorplan
rules fail on it in CI.
