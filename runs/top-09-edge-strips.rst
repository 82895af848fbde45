top-09: the ports' buffers in edge strips at the die edge
=========================================================

Run top-09 was built with the make targets, not inside ``make signoff``:
``make top-floorplan`` and ``make top-place`` at commit 44d110d in a work area
of its own, started from top-08's synthesized database (the top's
configuration and sources were unchanged, so synthesis would give the same
netlist), then moved to build/top and taken on by ``make top-cts``,
``make top-route`` (commit 44d110d), ``make top-eco`` (commit 1f9d364; a first
ECO at commit eff4f25 is described below), ``make top-finish`` and
``make top-gds``. Sign-off ran as ``signoff run signoff/gabbro_sdm.toml
--record``. The tile is tile-05, unchanged.

What changed against top-08, and why:

================================ ============================================== ===========================
change                           cause in top-08 or in a trial of this run      file
================================ ============================================== ===========================
edge strips: three rows between  86 of top-08's 99 slew misses were on the      flow/top/floorplan.tcl,
the core edge and each tile row, north and south pin nets, 148 um of M7 over    flow/top/edge_buffers.tcl,
which hold every north and south a tile between the port and its buffer in the  flow/top/post_gpl.tcl
port's buffer at its pin         spine
a BUFx12 clock root buffer in    ``clk_dsp``'s port net took 121 ps with 152 ps flow/top/edge_buffers.tcl
the strip for each clock port    of slew at FF in top-07's flat timing
tile halo one row above and      the tap step turns an instance's halo with a   flow/top/floorplan.tcl
below; the rows within 2 um of   mirrored tile and the grid generator does not:
the spine's side removed by      with an asymmetric halo the grid cut the north
script                           strip's straps (``PDN-0179``); rows left under
                                 the spine's blockage got taps that detailed
                                 placement failed (``DPL-0004``)
an M6 pair in the north strip    the north strip falls between two M6 pairs of  flow/top/pdn.tcl
                                 the pattern
slew repair in the routed ECO    misses off the pin nets in top-08 (a 125 um    flow/top/eco.tcl
                                 spine net, flops' inverters)
a buffer of its own for a hold   the tree's hold repair stopped at -49.4 ps at  flow/top/hold_left.tcl
endpoint that the ECO's hold     a scan link between branches 110 ps apart
repair leaves                    (``RSZ-0064``)
the flow's don't-use list in     the first ECO of this run put HB1xp67 delay    flow/top/eco.tcl
the ECO                          cells on long wires (below)
================================ ============================================== ===========================

Top-09 is not the top of record: its netlist carries a naming fault of the
edge buffers (below), so sign-off's structure check failed and the own
scripts that read the netlist could not run on it. Top-08 stays the top of
record until a run with the fault fixed (commit b6e8865) signs off.

Floorplan and placement
-----------------------

- The floorplan grid generator first stopped at the north strip
  (``PDN-0179``, VSS rails with no strap): the halo box is stored as a
  rectangle, the tap step turned it with the mirrored north tiles and the
  grid generator did not, so with 2 um on the spine's side and none on the
  outer side, the grid took the whole north strip as halo. With the same halo
  above and below (one row) and an M6 pair in the north strip, the grid was
  built and its check found no unconnected shape in the strips (own
  ``check_power_grid`` in a scratch session).
- Rows under the spine's 2 um blockage, which the halo had cut before, then
  got taps that detailed placement failed as not in rows (``DPL-0004``, 180
  cells); the floorplan script now removes those 16 rows.
- Placement (8.9 minutes of global placement): all 446 north and south port
  cells stood in the strips, 6 of them new buffers (the top's own four
  chains' ``scan_in`` and the two clock roots); the guard input registers
  moved 3.7 um on average, at most 40.6 um. Placement parasitics: 2 slew
  misses (worst 342.9 ps, a placement wire buffer that legalization put in
  the south strip, 72 um west of its load), setup -0.3 ps.

Clock tree and routing
----------------------

- Clock tree (7.6 minutes): the ungated registers' mean arrival at SS fell
  from 712.1 ps (top-08) to 664.2 ps with the root buffer at the pin; 7
  buffers ahead of the gates (9). Its hold repair stopped at -49.4 ps on the
  scan link ``u_inverter.error_pivot`` to ``u_config.commit_entry[137]/SI``,
  two registers on branches 110 ps apart (``RSZ-0064``).
- Global routing (24.7 minutes for the step; top-08: 18): no overflow,
  761,298 um. Repair: 17 buffers on 39 nets for slew (14 nets in top-08),
  setup -3.7 ps at 2 endpoints (-0.4), hold +10.0 ps after a stall of some
  900 iterations at -26.2 ps on that scan link.
- Detailed routing (12 threads, 50.2 minutes): markers after each pass
  16,690, 1,888, 1,116, 23, then 0.

Routed ECO
----------

On the extracted parasitics, before any change: setup -31.9 ps, hold
-22.2 ps, 65 slew misses at SS, most on long wires from the strips' input
buffers and from the spine's flops to the tiles' pins.

The first ECO (commit eff4f25) ran without the flow's don't-use list, which
loading a database does not set. Its slew repair put HB1xp67 delay cells on
18 nets, among them the configuration inputs' long wires, and its hold repair
used HB4xp67 for 465 buffers. In the flow's final report one HB1xp67 drove
41 fF with 791 ps of slew, setup was -162.2 ps at 8 endpoints and 51 pins
broke the slew limit. It was not signed off; its sign-off run was stopped
within its first two minutes.

The ECO at commit 1f9d364 sets the list. Slew repair: 18 buffers on 30 nets
and 16 resized cells; setup repair from 15 endpoints to +0.1 ps; hold repair
585 buffers to +10.0 ps on its estimate; no hold endpoint left for
flow/top/hold_left.tcl. 1,307 nets were routed again: markers 1,251, 197,
172, 3, then 0. The flow's final report: setup -6.0 ps at 6 endpoints, 16
slew misses, no capacitance miss.

The slew repair did not take the misses that the final report still shows:
INVx1 cells behind spine flops that drive 22 fF to a tile's pin 70 um away
(``_74767_``, ``_74756_``), and strip input buffers left at BUFx2 that drive
about 50 fF (``input771``, 110 um to lane 7's pins). The repair saw 45 misses
where the routed parasitics give 65.

The naming fault
----------------

Where a port had no lone buffer, flow/top/edge_buffers.tcl moved the port to
a new net and left the cells on the old one, which kept the port's name. The
netlist writer names a port's net after the port, so the written netlist had
two nets of that name: the buffer's output drove the input port, and its own
input stood undriven. This hit the two clock ports and ``scan_in[32]`` to
``scan_in[35]``. Sign-off's structure check failed on it (6 undriven pins, 6
nets with fighting drivers), and Verilator refused the netlist in the scan
simulation and the power ratio's gate-level runs (``ASSIGNIN``). Commit
b6e8865 keeps the port on its net and moves the cells to a new inner net; in
a scratch session on this run's pin-placed database the written netlist had
no cell output on a port's net. It has not been through a full run.

Sign-off
--------

``signoff run signoff/gabbro_sdm.toml --record`` at commit b6e8865 on the
database of commit 1f9d364 (b6e8865 changes only the placement hook, which
this database did not run), 40 minutes: SIGNOFF FAIL, 26 checks passed;
failed structure and slack; open electrical.

================================= ====================== ======================
item                              top-08                 top-09
================================= ====================== ======================
setup, SS                         +3.7 ps                -6.0 ps, 6 endpoints
hold                              +2.2 ps (FF)           -11.6 ps SS, -8.7 ps FF
clock slew at TT                  57.8 ps                47.4 ps
port-register skew, SS            32.1 ps                32.7 ps
mean clk_dsp arrival, SS          not noted              587.7 ps
slew misses at SS (TT, FF)        99 (3, 1)              16 (0, 0)
worst slew at SS                  448.1 ps               358.3 ps
static drop, worst net            1.53%                  1.52%
power on the workload             185.6 mW               186.0 mW
structure                         pass                   6 undriven, 6 fighting
routing, DRC, LVS                 clean                  clean
================================= ====================== ======================

The hold misses are all configuration inputs (``cfg_in_data`` into
``u_config.request_data``): an input with a zero minimum delay has to outlast
a capture clock that arrives some 700 ps after the port at SS, and the ECO's
hold repair, now with buffers in place of the HB4xp67 delay cells, reached
+10 ps on its own estimate but not on sign-off's parasitics. The setup miss
is ``u_config.thresh[10]`` into ``u_pattern.sample_bins[31]``. The run wrote
its 15 main figures to runs/signoff.csv.

Own scripts
-----------

Run on top-09: tile floorplan rules were not run again (the tile is
unchanged); reset simulation and utilization pass (top's own cells 8.0% SLVT,
block 15.3%). The scan simulation and the power ratio stopped at
Verilator's compile of the netlist (``ASSIGNIN`` on ``scan_in[32]`` to
``scan_in[35]``, the naming fault): they fail for this run. Flat timing and
the clock report across the hierarchy were not run on top-09, since their
netlist has the clock port tied straight to the tree by that fault.

Open after this run
-------------------

- A full run with the naming fault fixed (commit b6e8865, from placement).
- Slew: the ECO's slew repair leaves INVx1 cells that drive a tile's pin far
  away and strip input buffers at BUFx2; sizing each driver whose pins break
  the limit on the routed parasitics, as the ECO already does for clock
  leaves, would take them.
- Hold at the configuration inputs and setup at the pattern unit's bins.
- clk_dsp's insertion across the hierarchy (595 ps): the top's registers are
  balanced against the tiles' flops behind up to ten delay buffers.
