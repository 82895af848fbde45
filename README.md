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

The routed top of run top-23 (cell outlines by kind: tiles, register files, flops, buffers,
logic; drawn by flow/top/picture.py from its final DEF without nets and fill).

## Status

Not signed off yet: in run top-23 (`make signoff RECORD=1` on commit d9bdedb
with tile-10) both levels give SIGNOFF PASS and every own script passes, but
that run took the stages whose inputs had not changed from their stamps (the
tile's whole build and the top's up to its route; some of the tile's stamps
were written by hand, as tile-10's record says). Sign-off asks for one run that
rebuilds every level from a clean checkout, and none has been made on this
flow. After the
RTL freeze two faults were mended in the RTL, each with its failing bench run
(commit 1718dc8): the tile's distances are exact through the minimum search
(21 bits, where a 16-bit limit had given large samples LLRs of 0), and a
default table load that is pending or under way when the adaptation reset
starts now lands after it. Both levels are laid out again on that RTL.

- Tile: run tile-10 (runs/tile-10-small-drives.rst) is the tile of record:
  SIGNOFF PASS with 26 checks, on the tile RTL of commit 1718dc8 and the flow
  of commit f25d8af; its sign-off run passed again in run top-23's
  `make signoff`. The tile uses the kit's small drives, which took its
  synthesized area from 7,794 to 6,238 um2, so it meets its 52% inside the
  fixed outline (47.9% at global placement, 51.6% routed). Its routed ECO runs
  two passes, and an SLVT step after them holds the tile's SLVT share at 31.0%.
  The stamps of its stages up to the route, and of its ECO, were written by
  hand with the driver's own hash when only the ECO's recipe had changed (the
  record says how).
- Top: run top-23 (runs/top-23-clock-spread-first-pass.rst), routed through
  both ECO passes to GDS: SIGNOFF PASS with 29 checks. Setup +6.5 ps at SS,
  hold +5.8 ps at FF. The first ECO pass delays clk_dsp's sinks that arrive
  more than 75 ps before its latest by chains of buffers
  (flow/top/clock_spread.tcl; 293 buffers in 278 chains), and the second pass
  repairs on their routed wires. The own clock report now reads clk_dsp's
  spread across the hierarchy as 87.5 ps against 100 ps (top-21: 122.6 ps).
  Run top-22 (runs/top-22-clock-spread-in-both-passes.rst) had run the step
  in both passes: its spread was 99.1 ps, but sign-off failed on slack (setup
  -11.1 ps, hold -9.3 ps), every miss behind a chain of the second pass.
- The sizes: the tile's 69,090 and the top's 50,761 synthesized cells are over
  the requirement's estimates of 30,000 and 17,000 (signoff/pending, tile-cells
  and top-cells), and the locked planned sizes are twice those estimates
  (limits-cells).
- CI (`.ci/run` in a fresh clone, empty HOME) at commits 0b9b07e, f25d8af,
  3279a08, ea35174 and d9bdedb: `10 passed, 0 failed`. The commits after
  d9bdedb change records, documents, the README and the pending list.
- `make handoff` ran on top-23's final database and ended without an error
  (doc/integration.rst; Commands, below).
- The top figures below are top-23's; the tile figures are tile-10's.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 symbols a cycle | 8 | bench `+test=workload`, signoff bench |
| sample to LLR latency | at most 20 cycles | 19 | bench `+test=workload`, signoff bench |
| bench runs on RTL | all pass | 12 of 12 (16 of 16 items) | signoff bench in CI at commit d9bdedb; top-23 |
| coverage | 90% of lines and branches | 99.8% and 99.6% | signoff coverage (top) in CI at commit d9bdedb |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants (top) in CI at commit d9bdedb |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants (tile), tile-10 |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | tile-10 (again in top-23's run) |
| tile setup, func, SS | slack at least 0 | +7.5 ps | tile-10 |
| tile hold, func, FF | slack at least 0 | +5.6 ps | tile-10 |
| tile port-register skew and mean latency | 45.5 ps | 10.0 ps, 194 ps | tile-10 |
| tile utilization | 52% final | 51.6% routed, 47.9% at global placement | scripts/utilization.tcl and scripts/check_tile_floorplan.tcl on tile-10 |
| tile static IR drop | at most 0.8% | 0.177% VDD, 0.175% VSS | tile-10 |
| tile power on the workload | | 14.9 mW | tile-10 |
| top setup, SS, TT and FF | slack at least 0 | +6.5 ps at SS (`u_inverter.error_skip` to `u_config.counter[2][31]`), +183.4 ps at TT, +261.9 ps at FF | top-23 |
| top hold | slack at least 0 | +7.6 ps at SS, +7.8 ps at TT, +5.8 ps at FF | top-23 |
| top slew | 320 ps | 291.1 ps at SS (electrical, 13 of 13 items) | top-23 |
| top clock slew at TT | 60 ps | 36.0 ps, 0 of 8,570 pins over | top-23 |
| top static IR drop | at most 1.6% | 1.42% on VDD, 1.54% on VSS | top-23 |
| top DRC, LVS, routing | clean | clean | top-23 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | top-23 |
| top power on the workload | | 182.5 mW | top-23 |
| flat timing across the hierarchy | slack at least 0 | setup +6.5 ps at SS, +161.9 ps at FF; hold +13.4 ps at SS, +5.6 ps at FF | scripts/flat_sta.tcl on top-23 |
| clk_dsp across the hierarchy | 595 ps, 100 ps | 544.1 ps, 87.5 ps | scripts/clock_report.tcl on top-23 |
| SLVT share | at most 32% of cells | tile 31.0%, top 7.2%, block 28.8% | scripts/utilization.tcl on tile-10 and top-23 |
| idle against full-load power | at most 15% | 2.2% (7.27 of 327.5 mW, own window) | scripts/power_ratio.py on top-23 |
| scan shift through every chain | all pass | 36 chains pass on top-23 with tile-10 | scripts/scan_shift.py on top-23 |

The static drop maps from the sign-off runs' voltage files are
runs/tile_ir_map.png (run tile-10) and runs/top_ir_map.png (run top-23).

`make signoff` runs a stage again only when its inputs' content has changed
(each stage's stamp hashes the stage before and its own files, at both
levels; CI checks that every flow file is listed by a stage or named as read
by none). Its latest run that reached the top's sign-off is top-23, above.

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
self-test, the stage inputs of `make signoff` (every flow file listed by a
stage or named as read by none), the tile flow through global placement, the early constraint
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
The tile's sign-off run goes beside the top's stages, and the own scripts
beside the top's sign-off run, those that read its parasitics side by side
after it. `LEVELS=tile` builds and signs off the tile alone.
With `RECORD=1` the sign-off runs also write each level's main figures to
runs/signoff.csv (`signoff run --record`), for a run that is meant to renew
them; without it the record check compares the run against that file.

`make handoff` collects the views for chip integration in build/handoff:
the top's GDS, abstract, Liberty at the slow, typical and fast corners (one
session each), netlist, parasitics and the SDC of both modes, with the
tile's netlist, parasitics, abstract and Liberty (doc/integration.rst). It
ran on top-12 (runs/top-12-drivers-first-and-register-file-clocks.rst). Since
commit b4f1192 it writes each mode's constraints as plain SDC (write_sdc),
each port budget naming the register clock pin that the sign-off command's
helper chose, reads them back and stops unless they time the same; that form
ran on top-14's, top-21's and top-23's final databases.

Other targets: `make bench`, `make coverage`, the tile stages `tile-synth`,
`tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`,
`tile-finish`, `tile-gds`, `tile-rules`, and the same stages for the top
(`top-tile-views`, `top-synth` to `top-gds`, and `top-names`, which renames
names that start with a digit in a routed database) in flow/top.mk.
`make top-names` is outside `make signoff` and CI: it ran at commit 34905a8 on
top-15's routed database (run top-16), and since that commit the ECO gives no
cell such a name.
