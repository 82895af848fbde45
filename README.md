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

The routed top of run top-10 (cell outlines by kind: tiles, register files, flops, buffers,
logic; drawn by flow/top/picture.py from its final DEF without nets and fill).

## Status

Not signed off. The tile signs off (SIGNOFF PASS, run tile-05). The top of
record is now run top-10 (runs/top-10-eco-on-routed-parasitics.rst), built
with the make targets from top-09's floorplan: placement, tree and routing
at commit cbf589f, its routed ECO at commit d1f4b32 (one pass), then finish
and GDS. Its sign-off run (`signoff run --record` at d1f4b32) gave SIGNOFF
FAIL with 26 checks passed. Structure failed only on its stale pending row
(removed since). Two items are open. Setup is -2.2 ps at SS at 2 endpoints
(`u_config.thresh[10]` into `u_pattern.sample_bins[31]`), and 9 pins break
the 320 ps slew limit at SS (worst 375.8 ps), all on long nets of the edge
strips' input buffers into the spine. Hold (+0.2 ps at SS, +3.3 ps at FF),
clock slew at TT (47.8 ps), port-register skew (32.5 ps), routing, DRC, LVS
and the static drop (1.52%) pass. Among the own scripts, clk_dsp's insertion
(729.7 ps) and skew (143.9 ps) across the hierarchy and flat timing at SS
(setup -2.2 ps, hold -0.5 ps) fail. Every failing item stands in
signoff/pending with its figure, now top-11's for the sign-off items.

What top-10 changed against top-09 (runs/top-09-edge-strips.rst): the edge
buffers keep each port on its own net, which fixed top-09's structure fault.
The routed ECO reads the routed parasitics before the SDC, whose port budgets
count from the mean clock arrival measured when it is read; read the other
way, on top-09's database, it counted +11.9 ps of hold at a configuration input where the
routed wires give -12.7 ps. It also makes stronger every driver whose pins
the slew repair leaves over 290 ps, and repairs setup with a 5 ps margin.
Slew misses at SS fell from 16 to 9, and hold from -11.6 ps to +0.2 ps.

The routed ECO now runs in two passes (commit 9747388): the second starts
from the first's routed database and repairs again on the extracted wires of
what the first changed. Run top-11 (runs/top-11-second-eco-pass.rst) is
top-10's database after that second pass, signed off with `--record`, so
runs/signoff.csv now holds top-11's figures. Its sign-off gave SIGNOFF FAIL.
Setup passes (+2.2 ps at SS), slew misses fell to 5 (worst 354.4 ps), and
hold missed by 1.9 ps at one configuration input at SS. Three groups stopped
with an error because its work area lacked the synthesized netlist; they
passed in a `--only` run once the file was in place. The own scripts were
not run on top-11, and the table below stays on top-10.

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
| top setup, SS and FF | slack at least 0 | -2.2 ps at SS (u_pattern.sample_bins[31], 2 endpoints), +159.2 ps at FF | top-10 |
| top hold | slack at least 0 | +0.2 ps at SS, +3.3 ps at FF | top-10 |
| top slew | 320 ps | 375.8 ps, 9 pins at SS (strip input buffers' nets into the spine); none at TT or FF | top-10 |
| top port-register skew | 45.5 ps | 32.5 ps at SS (passes) | top-10 |
| top clock slew at TT | 60 ps | 47.8 ps (passes) | top-10 |
| top static IR drop | at most 1.6% | 1.52% on VSS (passes) | top-10 |
| top DRC, LVS, routing | clean | clean | top-10 |
| top power on the workload | | 186.1 mW | top-10 |
| flat timing across the hierarchy | slack at least 0 | setup -2.2 ps SS, +158.5 ps FF; hold -0.5 ps SS (configuration inputs), +1.4 ps FF | scripts/flat_sta.tcl on top-10 |
| clk_dsp across the hierarchy | 595 ps, 100 ps | 729.7 ps, 143.9 ps | scripts/clock_report.tcl on top-10 |
| SLVT share | at most 32% of cells | tile 16.2%, top 8.0%, block 15.3% | scripts/utilization.tcl on tile-05 and top-10 |
| idle against full-load power | at most 15% | 1.8% (6.0 of 338.0 mW, own window) | scripts/power_ratio.py on top-08 (not run on top-10) |
| scan shift through every chain | all pass | 36 chains pass | scripts/scan_shift.py on the final netlists of tile-05 and top-10 |

The static drop maps from the sign-off runs' voltage files are
runs/tile_ir_map.png (run tile-05) and runs/top_ir_map.png (run top-10).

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
