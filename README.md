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

![routed tile](runs/tile_routed.png)

## Status

Not signed off. The tile is routed to GDS and has a whole sign-off run, which
passes 25 checks and has one open item (listed below). The top is placed, has its
clock tree and is globally routed with timing met on estimated parasitics,
but its detailed route has not finished, so the top has no GDS and no
sign-off run yet. Each figure names the run that made it (runs/README.md has
the run table and the records). The figures of tile-03 come from the sign-off
run on the tile flow of commit a70729c, whose routed database is the tile of
record.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 symbols a cycle | 8 | bench `+test=workload`, signoff bench |
| sample to LLR latency | at most 20 cycles | 19 | bench `+test=workload`, signoff bench |
| bench runs on RTL | all pass | 10 of 10 | signoff bench |
| coverage | 90% of lines and branches | 99.8% and 99.6% | signoff coverage (top) |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants (top) |
| tile setup, func, SS | slack at least 0 | +2.0 ps | tile-03 |
| tile hold, func, FF | slack at least 0 | +1.4 ps | tile-03 |
| tile shift mode, SS and FF | slack at least 0 | +9.09 ns setup, +1.4 ps hold | tile-03 |
| tile clock skew and latency | 100 ps, 595 ps | 25 ps, 275 ps | tile-03 |
| tile utilization | 52% final | 51.9% | tile-03 |
| tile static IR drop at the workload | at most 0.8% | 0.155% | tile-03 |
| tile DRC, LVS | clean | clean | tile-03 |
| tile power on the workload | | 15.4 mW | tile-03 |
| SLVT share | at most 32% of cells | tile 16.3%, top 7.7%, block 15.3% | scripts/utilization.tcl on tile-03 and the top's global route (top-03) |
| top setup at SS, placed | WNS at least -45 ps | +0.13 ps | top-02 |
| top setup at SS, global route | slack at least 0 | +0.05 ps, estimated | top-03 |
| top timing, power, drop, decks | as the limits give | not run | |
| idle against full-load power | at most 15% | 1.3% on a trial top (no tree), not of record | scripts/power_ratio.py |

Open items, each in signoff/pending with its figure:

- The tile's scan outputs have no port buffer in the tile of record
  (electrical). The stitch now adds them, and `make tile-eco` adds them to a
  routed tile, but that ECO's route was stopped by the machine's memory limit.
- The top's detailed route did not finish (two attempts stopped by the memory
  limit), so nothing of the top is signed off.
- The synthesized sizes (59,051 cells a tile, 50,880 in the top) are about
  twice the plan's estimates, and the locked planned sizes are twice the
  requirement's estimates.

The tile's static drop map, from the voltage files of the tile-03 sign-off
run, is runs/tile_ir_map.png.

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

rebuilds both levels from a clean work area to GDS (tile, its views one
corner a session, then the top), runs `signoff run` on each and then the own
scripts: floorplan rules, scan shift simulation through every chain
(`make scan-sim`), the four-state reset simulation (`make reset-sim`) and the
post-layout reports. It ends with `N passed, N failed`.

Other targets: `make bench`, `make coverage`, the tile stages `tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`,
`tile-finish`, `tile-gds`, `tile-rules`, and the same stages for the top
(`top-tile-views`, `top-synth` to `top-gds`) in flow/top.mk.
