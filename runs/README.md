Runs
====

Each row is one flow run at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, scan flops in, 5% OCV and 27 ps setup uncertainty. Slack is in ps and
area in um2 of cells. A record (.rst) beside this table gives cause and fix
for each run that decided something.

| run | level | stage reached | WNS | TNS | hold | overflow | DRC | cell area | record |
|---|---|---|---|---|---|---|---|---|---|
| tile-01 | sdm_tile | detailed placement | -209 | -199,031 | not timed | not routed | not run | 8,356 | tile-01-first-placement.rst |
| tile-02 | sdm_tile | detailed placement (trial tree: +0.4) | -2.2 | -2.2 | +9.9 after the trial tree, FF | not routed | not run | 7,745 | tile-02-setup-at-placement.rst |
| top-01 | gabbro_sdm | detailed placement (third run) | -373 | -733,917 | -71.1 at FF, ideal clocks | not routed | not run | 7,800 in the spine | top-01-first-placement.rst |
| top-02 | gabbro_sdm | detailed placement | +0.13 | 0 | not judged, ideal clocks | not routed | not run | 7,910 in the spine | top-02-placement-after-rtl-fixes.rst |
| tile-03 | sdm_tile | GDS, sign-off run | +2.0 | 0 | +1.4 at FF | 0 | 0 (deck), 0 (router) | 8,157 | tile-03-first-routed-signoff.rst |
| top-03 | gabbro_sdm | global route (detailed route stopped twice by memory) | +0.05, estimated | 0 | repaired on estimates | 0 | not routed | 140,690 die cells and tiles | top-03-tree-and-global-route.rst |
| tile-04 | sdm_tile | scan output ECO, GDS, sign-off PASS | +2.2 | 0 | +1.4 at FF | 0 | 0 (deck), 0 (router) | 8,157 | tile-04-scan-buffer-eco.rst |
| top-04 | gabbro_sdm | GDS, sign-off run (FAIL, 6 checks) | +4.7 | 0 | -59.4 at SS, -32.1 at FF | 0 | 0 (deck), 0 (router) | 8,814 own cells | top-04-first-routed-signoff.rst |
| top-05 | gabbro_sdm | detailed route, stopped at 113 markers (not converging, at the register files) | -147.1 after global route, estimated | -1,088 | repaired to +10 at global route, estimated | 0 (third try; 7 on M6 in the first two) | 113 (router) | 139,815 die cells and tiles at placement | top-05-floorplan-for-signoff-items.rst |
| tile-05 | sdm_tile | rebuilt by make signoff from an empty work area, GDS, sign-off PASS | +4.7 | 0 | +2.8 at FF | 0 | 0 (deck), 0 (router) | 8,158 | tile-05-rebuild-from-empty.rst |
| top-06 | gabbro_sdm | GDS from the routed database before its ECO (the ECO stopped on a placement check), sign-off run (FAIL: routing, drc, lvs, record, and macros on its stale row; open: ir, slack, clocks, electrical) | -20.9 | -235 | -7.7 at SS, -8.2 at FF | 0 | 58 (router), 20 (deck) | 8,690 own cells | top-06-pins-at-spine-edge.rst |
| top-07 | gabbro_sdm | GDS after its routed ECO, sign-off run inside make signoff (FAIL on four stale pending rows; open: slack, electrical, clocks, record) | -57.5 | -1,356 | +7.1 | 0 | 0 (router), 0 (deck) | 8,817 own cells | top-07-m7-capacity-and-bump-grid.rst |
| top-08 | gabbro_sdm | built by make signoff from synthesis to GDS after its routed ECO, sign-off run (FAIL on three stale pending rows; open: electrical) | +3.7 | 0 | +2.2 at FF | 0 | 0 (router), 0 (deck) | 8,785 own cells | top-08-m7-over-the-tiles.rst |
| top-09 | gabbro_sdm | edge strips; GDS after its second routed ECO (the first ran without the don't-use list), sign-off run (FAIL: structure on the edge buffers' naming fault, slack; open: electrical) | -6.0 | -16 | -11.6 at SS, -8.7 at FF | 0 | 0 (router), 0 (deck) | 8,937 own cells | top-09-edge-strips.rst |
| top-10 | gabbro_sdm | built by the make targets from top-09's floorplan with the naming fix; GDS after its routed ECO (one pass, on the routed parasitics read before the SDC), sign-off run (FAIL: structure on its stale pending row; open: slack, electrical) | -2.2 | -4 | +0.2 at SS, +3.3 at FF | 0 | 0 (router), 0 (deck) | 8,955 own cells | top-10-eco-on-routed-parasitics.rst |
| top-11 | gabbro_sdm | top-10's database after the ECO's second pass, GDS, sign-off run (FAIL: slack on one hold endpoint; size, equiv and gatesim stopped on the missing synthesized netlist and passed in a --only run; open: electrical) | +2.2 | 0 | -1.9 at SS | 0 | 0 (router), 0 (deck) | 8,957 own cells | top-11-second-eco-pass.rst |
| top-12 | gabbro_sdm | top-11's database after one more ECO pass (drivers made stronger before the slew repair, register file clocks one level up), GDS, sign-off run with --record (FAIL only on its two cleared pending rows), then a second complete run with them removed (SIGNOFF PASS, 30 checks) | +2.8 | 0 | +2.0 at SS, +7.1 at FF | 0 | 0 (router), 0 (deck) | 8,957 own cells | top-12-drivers-first-and-register-file-clocks.rst |
| top-13 | gabbro_sdm | built by make signoff at commit a605b38 from the tile's views to GDS, two routed ECO passes (each stopped its setup repair at RSZ-0074), sign-off run with --record (FAIL: slack, electrical) | -23.4 | -162 | -7.6 at SS, -3.7 at FF | 0 | 0 (router), 0 (deck) | 8,949 own cells | top-13-make-signoff-at-a605b38.rst |
| tile-06 | sdm_tile | SLVT tree and ICGx5 gates, make signoff LEVELS=tile in a work area of its own, GDS, sign-off run (FAIL: slack, electrical) | -9.4 | -9 | +3.0 at FF | 0 | 0 (deck), 0 (router) | 8,187 | tile-06-slvt-tree.rst |
| top-14 | gabbro_sdm | make signoff RECORD=1 at commit 0361e44 from the routed ECO on (its setup repair going on by sizing after RSZ-0074), GDS, sign-off run (FAIL: slack, hold) | +1.4 | 0 | -19.9 at SS, -5.3 at FF | 0 | 0 (router), 0 (deck) | 8,958 own cells | top-14-eco-sizing-fallback.rst |
| tile-07 | sdm_tile | scan input buffers and a 10 ps setup margin, make signoff LEVELS=tile in a work area of its own (second build), GDS, sign-off run (FAIL: slack) | -2.4 | -2 | +4.9 at FF | 0 | 0 (deck), 0 (router) | 8,185 | tile-07-scan-input-buffers.rst |
| top-15 | gabbro_sdm | make signoff RECORD=1 at commit 50aeef5 on tile-07, new clock trees and the ECO's 45 ps hold margin, GDS; sign-off run stopped (ERROR in seven checks: hold buffer names with a leading digit in the netlist; slack passed) | +4.3 | 0 | +11.0 at SS, +1.4 at FF | 0 | 0 (router), 0 (deck) | 8,862 own cells | top-15-new-trees-by-make-signoff.rst |
| top-16 | gabbro_sdm | top-15's routed database with 250 names renamed (make top-names), finish, GDS, sign-off run with --record (FAIL: clocks, one pin's slew at TT, 61.6 ps against 60; open: levels) | +4.3 | 0 | +11.0 at SS, +1.4 at FF | 0 | 0 (router), 0 (deck) | 8,862 own cells | top-15-new-trees-by-make-signoff.rst |
| tile-08 | sdm_tile | tile-07's route through the new routed ECO stage by hand, GDS, sign-off run (FAIL only on the stale pending row of its setup; slack alone passed with the row removed) | +11.8 | 0 | +6.5 at FF | 0 | 0 (deck), 0 (router) | 8,185 | tile-08-routed-eco.rst |
| tile-09 | sdm_tile | exact 21-bit distances (commit 1718dc8), make signoff LEVELS=tile from an empty work area: sign-off FAIL (electrical: 14 scan enable pins at up to 328.4 ps; gatesim: the inverter's first mend); ECO with the slew repair, GDS, sign-off PASS, 26 checks; floorplan rules FAIL (utilization 53.1% placed, 56.4% routed) | +13.0 | 0 | +6.3 at FF | 0 | 0 (deck), 0 (router) | 8,872 | tile-09-exact-distances.rst |
| top-17 | gabbro_sdm | make signoff RECORD=1 on tile-09 and the RTL of commit 1718dc8, two routed ECO passes, GDS, sign-off run (FAIL: slack, setup at SS; electrical, clkbuf_far_4/A 323.8 ps at FF) | -21.1 | -82 | +13.5 at SS, +7.8 at FF | 0 | 0 (router), 0 (deck) | 8,816 own cells | top-17-on-exact-distances.rst |
| tile-10 | sdm_tile | the small drives allowed (commit e4a1170), make signoff RECORD=1 from synthesis: one ECO pass, sign-off FAIL (setup -7.8 ps, scan_en to SE pins); second ECO pass (commit e87c786), sign-off PASS; SLVT 32.5%, so an SLVT step after the ECO (commit f25d8af), sign-off PASS, 26 checks; floorplan rules pass (47.9% placed, 51.6% routed) | +7.5 | 0 | +5.6 at FF | 0 | 0 (deck), 0 (router) | 8,106 | tile-10-small-drives.rst |
| top-18 | gabbro_sdm | the LEAK copies and the far leaf halfway (commit 0b9b07e) on tile-10's first build, to global route; stopped in the detailed route when that tile was built again | +0.04 (repair at global route) | 0 | +10.0 (repair at global route) | 0 | not routed | not measured | top-18-leak-copies-to-global-route.rst |
| top-19 | gabbro_sdm | the top on the final tile-10 (commit f25d8af), to global route; stopped two minutes into the detailed route (11:36 UTC) | +0.04 (repair at global route) | 0 | +10.0 (repair at global route) | 0 | not routed | not measured | top-19-on-tile-10-to-global-route.rst |
| top-20 | gabbro_sdm | make signoff RECORD=1 at commit 82000c2 on tile-10, from global route: route, two routed ECO passes (the first run twice after DRT-1231), GDS, sign-off run with --record (FAIL: clocks, one clock pin's slew at TT, 176.08 ps against 60; ir, VDD 1.6043% against 1.6) | +9.8 | 0 | +13.7 at SS, +2.9 at FF | 0 | 0 (router), 0 (deck) | 8,894 own cells | top-20-on-tile-10.rst |
| top-21 | gabbro_sdm | make signoff RECORD=1 at commit 556897d on tile-10, from the routed ECO: two passes with the trunk-register and rail-stub steps (the first run twice after DRT-1231), GDS, sign-off run with --record (SIGNOFF PASS, 29 checks) | +9.5 | 0 | +16.1 at SS, +3.6 at FF | 0 | 0 (router), 0 (deck) | 8,904 own cells | top-21-trunk-registers-and-rail-stubs.rst |
| top-22 | gabbro_sdm | make signoff RECORD=1 on commit e491eb5 with the clock spread step, uncommitted, in both routed ECO passes: GDS, sign-off run with --record (FAIL: slack, every miss on a register behind a chain of the second pass); clock report spread 99.1 ps | -11.1 | -44.8 | -1.3 at SS, -9.3 at FF | 0 | 0 (router), 0 (deck) | 8,952 own cells | top-22-clock-spread-in-both-passes.rst |
| top-23 | gabbro_sdm | make signoff RECORD=1 at commit d9bdedb on tile-10, from the routed ECO: the clock spread step in the first pass (293 buffers in 278 chains), two passes, GDS, sign-off run with --record (SIGNOFF PASS, 29 checks); clock report spread 87.5 ps | +6.5 | 0 | +7.6 at SS, +5.8 at FF | 0 | 0 (router), 0 (deck) | 8,969 own cells | top-23-clock-spread-first-pass.rst |

Hold is not timed before the clock tree. From tile-03 on, slack is sign-off's,
on extracted parasitics with propagated clocks.
