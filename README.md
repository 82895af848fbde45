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

The routed top of run top-08 (cell outlines by kind: tiles, register files, flops, buffers,
logic; drawn by flow/top/picture.py from its final DEF without nets and fill).

## Status

Not signed off. The tile signs off (SIGNOFF PASS, run tile-05, again in the
`make signoff` run of top-08). The top of record is now run top-08, built by
`make signoff RECORD=1` at commit 8418e2e from synthesis to GDS: its sign-off
run gave SIGNOFF FAIL with 26 checks passed, where slack, clocks and record
failed only on their stale pending rows (now removed). Setup (+3.7 ps at SS),
hold (+2.2 ps at FF), clock slew at TT (57.8 ps), port-register skew,
routing, DRC, LVS and the static drop (1.42% on VDD, 1.53% on VSS) pass. Open:
slew at 99 pins at SS (3 at TT, 1 at FF), on the north and south pin nets,
which cross the tiles on M7 with no place for a buffer; and, among the own
scripts, clk_dsp's insertion and skew across the hierarchy. Every failing
item stood in signoff/pending with its figure; the sign-off rows there now
give top-09's. The table's top figures come
from run top-08 (commit 8418e2e) and the tile's from run tile-05 (commit
af30021).

The latest top run is top-09 (runs/top-09-edge-strips.rst), built with the
make targets at commits 44d110d and 1f9d364 and signed off with `signoff run
--record`; it is not the top of record. It puts every north and south
port's buffer in an edge strip of three rows at the die edge, at its pin, and
a root buffer there for each clock, so that no port net crosses a tile behind
the integration's driver. Its sign-off gave slew misses at SS down from 99 to
16 (worst 358.3 ps; none at TT or FF) and passed the clock checks, but
failed structure on a naming fault of the new port buffers (the buffer's
output took the port's name, so it drove the input port and its own input
stood undriven, on both clocks and `scan_in[32]` to `scan_in[35]`), setup
(-6.0 ps at SS, 6 endpoints) and hold (-11.6 ps at SS, -8.7 ps at FF, the
configuration inputs). The fault is fixed in flow/top/edge_buffers.tcl
(commit b6e8865) but not yet run; the own scripts that read the netlist did
not run on top-09. runs/signoff.csv holds top-09's figures, written by its
`--record` run; the table below stays on top-08.

What top-08 changed against top-07: the global router had counted M7 as
blocked over all eight tiles, since the tile's abstract obstructs M6 and M7
was the top of its range, so the north and south nets ran round by the die
edge, up to 200 um, and the repair buffered them along that path (top-07's
setup misses and 531 slew misses). Global routing now has M8 in its range at
no capacity and the range goes back to M7 for the detailed route. The
register files' clock pins hang on buffers of their own, and registers far
from their leaf's driver move to a nearer leaf of their tree (clock slew at
TT 85.0 ps in top-07). The ECO's setup repair found nothing to repair, so
its stop of top-07 (`RSZ-0074`) did not come up
(runs/top-08-m7-over-the-tiles.rst).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 symbols a cycle | 8 | bench `+test=workload`, signoff bench |
| sample to LLR latency | at most 20 cycles | 19 | bench `+test=workload`, signoff bench |
| bench runs on RTL | all pass | 11 of 11 | signoff bench |
| coverage | 90% of lines and branches | 99.8% and 99.6% | signoff coverage (top) |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants (top) |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants (tile), with the `tile` run |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile-05 |
| tile setup, func, SS | slack at least 0 | +4.7 ps | tile-05 |
| tile hold, func, FF | slack at least 0 | +2.8 ps | tile-05 |
| tile clock skew and latency | 100 ps, 595 ps | 22 ps, 274 ps | tile-05 |
| tile utilization | 52% final | 51.9% | tile-05 |
| tile static IR drop | at most 0.8% | 0.179% | tile-05 |
| top setup, SS and FF | slack at least 0 | +3.7 ps at SS (update_old[31] in the estimator) | top-08 |
| top hold | slack at least 0 | +2.2 ps at FF, +11.4 ps at SS | top-08 |
| top slew | 320 ps | 448.1 ps, 99 pins at SS (north and south pin nets over the tiles); 3 at TT, 1 at FF | top-08 |
| top port-register skew | 45.5 ps | 32.1 ps at SS (passes) | top-08 |
| top clock slew at TT | 60 ps | 57.8 ps (passes) | top-08 |
| top static IR drop | at most 1.6% | 1.53% on VSS, 1.42% on VDD (passes) | top-08 |
| top DRC, LVS, routing | clean | clean | top-08 |
| top power on the workload | | 185.6 mW | top-08 |
| flat timing across the hierarchy | slack at least 0 | setup -29.7 ps SS (scan_in[0]), +137.2 ps FF; hold -1.5 ps SS, -4.2 ps FF (guard_s_q) | scripts/flat_sta.tcl on top-08 |
| clk_dsp across the hierarchy | 595 ps, 100 ps | 764.4 ps, 163.2 ps | scripts/clock_report.tcl on top-08 |
| SLVT share | at most 32% of cells | tile 16.2%, top 7.9%, block 15.3% | scripts/utilization.tcl on tile-05 and top-08 |
| idle against full-load power | at most 15% | 1.8% (6.0 of 338.0 mW, own window) | scripts/power_ratio.py on top-08 |
| scan shift through every chain | all pass | 36 chains pass | scripts/scan_shift.py on the final netlists of tile-05 and top-08 |

The static drop maps from the sign-off runs' voltage files are
runs/tile_ir_map.png (run tile-05) and runs/top_ir_map.png (run top-08).

`make signoff` runs a stage again only when its inputs' content has changed
(each stage's stamp hashes the stage before and its own files; until commit
65a5e89 a stage without files of its own hashed the whole checkout). Its
latest run, `make signoff RECORD=1` at commit 8418e2e, ran in the work area
that the runs before it left: the tile's stages and its views were not run
again (inputs unchanged since tile-05), the tile's sign-off step passed, and
the top ran from synthesis to GDS (the flow's configuration had changed),
then its sign-off run and every own script. It ended `15 passed, 3 failed,
9 stages not run again`: the top's sign-off run (FAIL, on its stale pending
rows; open: electrical), flat timing and the clock report across the
hierarchy, each with its figure in signoff/pending. The run before it, at
commit 1fa94ec, built top-07 in five starts (runs/top-07-m7-capacity-and-bump-grid.rst).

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
With `RECORD=1` the sign-off runs also write each level's main figures to
runs/signoff.csv (`signoff run --record`), for a run that is meant to renew
them; without it the record check compares the run against that file.

`make handoff` collects the views for chip integration in build/handoff
(integration notes, hand-off views). It has not been run yet.

Other targets: `make bench`, `make coverage`, the tile stages `tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`,
`tile-finish`, `tile-gds`, `tile-rules`, and the same stages for the top
(`top-tile-views`, `top-synth` to `top-gds`) in flow/top.mk.
