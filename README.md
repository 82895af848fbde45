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

![placed top: eight tiles in two rows, the spine between them with the six register files](runs/top_placed.png)

## Status

Not signed off, and not yet routed. The RTL, the reference model, the
testbench and both levels' constraints are in place; the tile is placed and
meets its placed-timing target, and the top is placed but misses timing by
373 ps. Clock trees of record, routing, GDS, scan chains and the whole
sign-off runs are still to come. Each figure below names the run that made it
(runs/README.md has the run table and records).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 symbols a cycle | 8 | bench `+test=workload`, signoff bench on RTL |
| sample to LLR latency | at most 20 cycles | 19 | bench `+test=workload`, signoff bench on RTL |
| bench runs on RTL | all pass | 10 of 10 | signoff `--only design,bench` |
| mutants | 26 of 30, 14 of 20 | met, 3 survivors | signoff `--only mutants` |
| tile setup at SS, placed | WNS at least -45 ps | -2.2 ps | tile-02 |
| top setup at SS, placed | WNS at least -45 ps | -373 ps (open) | top-01 |
| tile utilization | 52% final | 48.9% placed | tile-02 |
| SLVT share | at most 32% of cells | 17.0% in the tile, top not read | tile-02 |
| timing closed, both modes, SS and FF | slack at least 0 | not run | |
| static IR drop at 1.25 x virus power | at most 3% | not run | |
| idle power | at most 15% of full load | not run | |
| clock skew and insertion | 100 ps, 595 ps | not run | |

The tile's trial clock tree (tile-02) gave +0.4 ps of setup at SS and +9.9 ps
of hold at FF, before routing. The synthesized sizes (59,051 cells a tile,
49,866 in the top) are about twice the plan's estimates. These misses and the
checks not yet run stand in signoff/pending with their figures. The locked
planned sizes of both levels are twice the requirement's estimates, which is
listed there too.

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
| scripts/ | own checks (floorplan rules, reports, CI) |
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
testbench and the mutants, the tile flow through global placement, the early
constraint checks of both levels and the tile's floorplan rules, and ends with
a line `N passed, N failed`.

Other targets: `make bench` (the testbench through sign-off), `make tile-synth`,
`make tile-floorplan`, `make tile-place`, `make tile-rules`, and the top-level
targets in flow/top.mk.
