# gabbro-sdm

gabbro-sdm is a pattern-conditioned 4D soft demapper for one sixteenth of a
140.8 GBd DP-8QAM coherent receiver. Every cycle of clk_dsp (1.1 GHz) it takes
eight received symbols, classes each by the 4D power of its neighbours into one
of 16 bins, measures the Mahalanobis distance to all 64 constellation points
with that bin's inverse covariance and mean shift, and returns six max-log LLRs
per symbol 19 cycles later. The bin statistics are learned from decoded symbols
that the FEC returns on a feedback port (clk_fec, 825 MHz), accumulated in six
32 x 46 SRAMs and inverted into new table entries on the fly. The block is
built in ASAP7 in two levels: the top `gabbro_sdm` and eight copies of the
hardened tile `sdm_tile`.

![routed top](runs/top_routed.png)

## Status

Not signed off. The tile is routed to GDS and its sign-off run says SIGNOFF
PASS (run tile-04, after a scan output buffer ECO on the routed tile). The top
of record is run top-04: routed to GDS with no router or deck violation, with
a whole sign-off run in both modes that fails six checks. Two of them were
configuration and pass in a partial run since (crossings, and setup in
functional mode). Every open item stands in signoff/pending with its figure.
Each figure names the run that made it (runs/README.md has the run table and
the records). The table's figures come from the flow of commit 36a3220 for
the tile and the top's databases of runs top-03 and top-04.

Run top-05 rebuilds the top from its floorplan for the open items of top-04
(runs/top-05-floorplan-for-signoff-items.rst): north and south pins on M7
with the channels closed below it, a denser grid over the register files and
on M7, the bumps fed along their pads, gated clock branches balanced after
the tree, and a routed ECO stage for hold, clock leaves and scan outputs. Its
global route had no overflow, but its detailed route stalled at 113 markers,
all but two at the register files, where the new dense grid leaves the
signals too few M6 tracks, and was stopped. Its placement also left
setup misses on the squares of the guard samples that top-04 did not have
(-147 ps at nine endpoints after the repair at global route): the worst
path's launching register, guard_s_q[40], came out at the spine's edge, far
from the pattern unit.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 symbols a cycle | 8 | bench `+test=workload`, signoff bench |
| sample to LLR latency | at most 20 cycles | 19 | bench `+test=workload`, signoff bench |
| bench runs on RTL | all pass | 11 of 11 | signoff bench |
| coverage | 90% of lines and branches | 99.8% and 99.6% | signoff coverage (top) |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants (top) |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants (tile), with the `tile` run |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-04 |
| tile setup, func, SS | slack at least 0 | +2.2 ps | tile-04 |
| tile hold, func, FF | slack at least 0 | +1.4 ps | tile-04 |
| tile clock skew and latency | 100 ps, 595 ps | 25 ps, 275 ps | tile-03 |
| tile utilization | 52% final | 51.9% | tile-04 |
| tile static IR drop | at most 0.8% | 0.155% | tile-04 |
| top setup, SS and FF | slack at least 0 | +4.7 ps at SS | top-04, partial run after the functional-mode fix |
| top hold | slack at least 0 | -59.4 ps at SS, -32.1 ps at FF (input ports) | top-04 |
| top slew | 320 ps | 571 ps, 193 pins (ports through the channels) | top-04 |
| top port-register skew | 45.5 ps | 92.8 ps | top-04 |
| top static IR drop | at most 1.6% | 3.40% (register file pins) | top-04 |
| top DRC, LVS, routing | clean | clean | top-04 |
| top power on the workload | | 186.4 mW | top-04 |
| flat timing across the hierarchy | slack at least 0 | setup +2.2 ps SS, hold -80.4 ps SS, -43.6 ps FF | scripts/flat_sta.tcl on top-04 |
| clk_dsp across the hierarchy | 595 ps, 100 ps | 755.4 ps, 184.6 ps | scripts/clock_report.tcl on top-04 |
| SLVT share | at most 32% of cells | tile 16.3%, top 7.7%, block 15.3% | scripts/utilization.tcl on tile-04 and top-04 |
| idle against full-load power | at most 15% | 1.8% | scripts/power_ratio.py on top-04 |
| scan shift through every chain | all pass | 36 chains pass | scripts/scan_shift.py on both final netlists |

The static drop maps from the sign-off runs' voltage files are
runs/tile_ir_map.png and runs/top_ir_map.png.

`make signoff` now runs a stage again only when its inputs' content has
changed (each stage's stamp hashes the stage before and its own files). It
has not yet run in one piece: a run from an empty work area in a fresh
checkout of commit aaaf798 passed the tile's synthesis, floorplan, placement
and clock tree in 23 minutes and was stopped in the tile's routing, to keep
the memory for the top's detailed route.

The RTL is frozen (specification, RTL freeze) with both outlines: the tile at
114.75 x 142.83 um and the top at 488.43 x 394.20 um.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the SRAM macro and the clock gate cell |
| model/ | the untimed bit-exact reference model |
| tb/ | the self-checking top-level testbench |
| doc/ | specification, interface, floorplan, integration notes, verification plan, design review |
| flow/ | constraints by level and mode, ORFS configurations and Tcl hooks |
| signoff/ | sign-off configuration of each level, the locked limits and the pending list |
| scripts/ | own checks (floorplan rules, scan shift, reset simulation), CI and the sign-off driver |
| runs/ | run table, run records and the layout picture |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog and KLayout.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels for the lock, the design description, the
testbench, coverage and the mutants, a four-state reset simulation and its
self-test, the tile flow through global placement, the early constraint
checks of both levels and the tile's floorplan rules (with the scan chains and
supply connections), and ends with a line `N passed, N failed`.

    make signoff

builds both levels to GDS (tile, its views one corner a session, then the
top), runs `signoff run` on each and then the own scripts. In an empty work
area every stage runs; in one that an earlier run left, a stage runs again
only when the content of what it reads has changed, and then every later
stage of its level and the top with it. The own scripts are floorplan
rules, scan shift simulation through every chain (`make scan-sim`), the
four-state reset simulation (`make reset-sim`) and the post-layout reports. It ends with `N passed, N failed`.

`make handoff` collects the views for chip integration in build/handoff
(integration notes, hand-off views). It has not been run yet.

Other targets: `make bench`, `make coverage`, the tile stages `tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`,
`tile-finish`, `tile-gds`, `tile-rules`, and the same stages for the top
(`top-tile-views`, `top-synth` to `top-gds`) in flow/top.mk.
