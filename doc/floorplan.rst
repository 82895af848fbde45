Floorplan notes
===============

The tile ``sdm_tile`` is hardened once and placed eight times along the spine
of ``gabbro_sdm``, four tiles on each side. Every signal pin of the tile is on
the edge that faces the spine. The tile is drawn with that edge to the north;
the tiles north of the spine are placed mirrored (MX), so one abstract serves
both rows. These notes give the tile's outline, pins, grid and port budgets, and
the settings of its flow.

Tile outline
------------

The core is sized from the area of the first synthesized netlist. The netlist
grows on its way to routing: every flop becomes a scan flop, and taps, port
buffers, repair buffers, the clock tree and hold buffers are added. The sizing
allowed 16% for that growth and aims at 52% final utilization (all cells, taps and clock
tree included, over the core). The first netlist had 7,101 um2, so the core
has 7,101 x 1.16 / 0.52 = 15,840 um2.

The tile is taller than wide, with a height (away from the spine) of 1.25 times
its width. On the 0.054 um site and the 0.27 um row that gives:

=============== ======================= ===================
item            size                    grid
=============== ======================= ===================
core            112.59 x 140.67 um      2,085 sites, 521 rows
core area       15,838 um2
core margin     1.08 um on every side   20 sites, 4 rows
die             114.75 x 142.83 um
=============== ======================= ===================

The netlist in use now (ABC's area script and the kit's small drives, see
below) has 6,238 um2 in 69,090 cells (run tile-10). The 21-bit distances,
minima and LLR products that make every LLR exact had taken the netlist
without the small drives to 7,794 um2, 53.1% at global placement and 56.4%
routed (run tile-09), after the outline had been fixed. With the small drives
the tile stands at 47.9% at global placement and 51.6% routed. At global
placement the netlist has grown by 1,349 um2 to 7,587 um2:

- scan flops, 6,293 times 0.073 um2: 459 um2
- taps and end caps: 61 um2
- buffers that the timing-driven placement puts in for slew and capacitance
  (the weaker small drives need more of them): 793 um2, from 112 um2 of
  buffers in the synthesized netlist to 905 um2
- sizing: the remaining 36 um2

The clock tree, hold buffers and the repair after the tree come on top of that.

The die is a whole number of sites and rows, so a placed tile, mirrored or not,
stays on the top's grid.

Pins
----

All 241 pins are on M5 at the north edge, on M5 tracks (0.048 um). The clock
pin is at the middle of the edge, 57.372 um from the west corner, and the
root clock gate ``u_root_gate`` is fixed in the top row right under it, so that
the clock enters the tile at one point. The other pins are grouped by bus and
run outwards from the clock pin, bit 0 of each bus towards the west. The west
half holds the longer list, and it sets the pitch: five tracks (0.240 um), with
two empty slots between groups.

===== ========================================================= ======
side  groups, from the edge inwards to the clock pin             pins
===== ========================================================= ======
west  ``scan_in``, ``table_entry``,                              191
      ``table_valid table_all table_bin``,
      ``rst_n scan_en test_mode``, ``sample_valid sample_bin``,
      ``sample_data``
east  ``scan_out``, ``llr_scale``, ``llr_valid llr_data``        49
===== ========================================================= ======

The order follows the placement. The pipeline runs as a loop: the table and the
metric stages lie in the west half, the distances along the south, and the
minimum search and the LLR stage come back up the east half. With the table
entry on the east end, as first planned, the table was still placed in the
west, and its 141 wires crossed the edge. Moving the entry pins west shortened
the placed wire length by 5.8%.

Power grid
----------

The standard-cell rails are on M1 and M2. M5 straps (0.12 um) run north to
south and M6 straps (0.288 um) east to west, both at a pitch of 5.4 um for each
net. The M6 straps are the tile's supply pins. The top joins them from M7, and
no signal of the tile goes above M6.

Port budgets
------------

Every input of the tile is launched by a spine register beside the tile, and
every output is captured by one. A port path crosses the tile's edge once, so
the 882 ps left of the 909 ps period after the 27 ps of setup uncertainty are
split between the top and the tile. The top gets 400 ps each way, counted
from the tile's mean clock arrival. On the top's side, 400 ps covers the spine
register's clock-to-output of about 70 ps (SDFH at the slow corner, with
derates), a buffered wire of up to 100 um to the pin (about 100 ps), and up to
100 ps of skew between the spine register's clock and the tile's, with the rest
kept in reserve. Inside the tile, 482 ps remain for the port buffer, the wire to
the input register and its setup time, or for the output register's
clock-to-output and the wire to the pin. Both are short, since the T0 and T9
registers sit near the north edge.

================ ========= ========= =====================================
ports            input     output    clock
================ ========= ========= =====================================
every tile port  400 ps    400 ps    clk_dsp, from the mean arrival
================ ========= ========= =====================================

Note that ``sample_valid`` and ``table_valid`` also reach the enable of the root
clock gate. The gate is clocked ahead of the tree, so that path loses the tree's
insertion delay (about 330 ps at the slow corner) from its share, and keeps
about 110 ps for the port buffer and the OR of the enable terms. After the tree
it met with 15 ps to spare.

The hold budgets (``-min``) are 0 ps. ``scan_en`` and ``test_mode`` keep the
same budget and stay free in the functional constraints, so the flow repairs
hold on the shift paths too. The shift-mode constraints set both high and run
clk_dsp at 10 ns.

Flow settings
-------------

- Synthesis maps at the slow corner with LVT, RVT and SLVT cells, LVT first,
  so flops are LVT. The stock adder map and the early ABC
  pass are left out, and ABC's area script is used, which maps for delay. On
  the same RTL its netlist met the clock at the floorplan (before wires)
  without repair, where the speed script's missed by 98 ps at 1,340 endpoints,
  for 0.9% more area.
- The tile may use the kit's small drives (``xp33``, ``xp5``, ``xp67``,
  ``x1p5``), which the platform bars to ease congestion. With them barred, the
  21-bit distances gave 7,794 um2 synthesized and 53.1% at global placement
  (run tile-09), over the 52% of the fixed outline. With them a synthesis
  gave 6,238 um2, with 141 ps of setup slack at the floorplan against 152 ps
  without. The top keeps the platform's bar.
- ``DFFHQx4`` is not used, because it has no scan twin. After the floorplan
  every ``DFFHQN`` is replaced by the ``SDFH`` of the same drive and flavor.
  Until the chains are stitched each scan flop takes its own output on SI.
- The chains are stitched right after global placement. The flops of each
  clock run in a serpentine over 6.48 um bands and are cut into chains that
  differ by at most one flop. The tile has four chains on clk_dsp. The top has
  three on clk_dsp and one on clk_fec, so no chain needs a lockup latch, and
  each of the top's chains ends on its flop nearest its ``scan_out`` pin,
  because that path is timed in func mode against the 100 ps port budget.
  No chain ends on a synchronizer's first stage or on a flop that drives a
  port, and every ``scan_out`` gets a BUFx2 beside its pin.
- The flow times the slow and the fast corner together. Setup is repaired at
  placement with ideal clocks, and again after the clock tree, once the SDC has
  been read again with the tree built, so that the port budgets count from the
  real clock arrival. Hold is repaired with a 10 ps margin, because flat timing
  at the top reads a tile's hold a few ps worse than the tile alone.
- The share of SLVT cells is checked after placement against its limit of 32%.
- The tile's routed ECO (``make tile-eco``) runs two passes, each on the
  extracted wires of the database before it: slew repair, then setup by
  threshold voltage, size and pin swaps, then hold. In run tile-10 one pass
  had counted +10.1 ps on its own estimate of the nets that its slew repair
  buffered, and sign-off read -7.8 ps; the second pass resized 4 cells. Then
  SLVT cells with the most setup slack become RVT until the share is at most
  31% (flow/tile/vt_recover.tcl): the repairs had left 32.5% in tile-10, and
  the step swapped 1,246 cells with setup and hold unchanged.
- The trees of both levels take SLVT buffers, ``BUFx16f`` first, then
  ``BUFx12``, ``BUFx8`` and ``BUFx4``, and every clock gate is the kit's
  ``ICGx5`` in SLVT (the clock gate wrapper). In trials of the tree step on
  tile-05's placement (run top-13's record), the LVT tree with its ``ICGx2``
  root gate reached the tile's registers 330 ps after the clock pin on average,
  the gate's output slew was 110 ps, and the SLVT tree with the stronger gate
  took 229 ps. The 1,200 or so clock buffers a tile are about 2% of its cells,
  and SLVT leaks ten times what LVT does (72 against 7 nW for a ``BUFx12`` at
  TT), under 1 mW over both levels.

Top level
---------

The top, ``gabbro_sdm``, places its eight hardened tiles in two rows of four,
with a horizontal spine between the rows. The spine holds every cell of the
top and the six register files of the estimator. Each tile has all its signal
pins on one edge, so the south row stands R0 and the north row MX, and both
pin edges face the spine. The spine registers of a lane are then placed right
at the pins of their own tile.

Lanes 0 to 3 run west to east in the north row and lanes 4 to 7 in the south
row.

Die size
~~~~~~~~

The die follows from the tile (114.75 x 142.83 um), the channel between tiles
and the spine height, with these margins:

- 2.16 um from the die edge to a tile, which is the 1.08 um core margin and
  four rows.
- 8.37 um channels between tiles (155 sites). The column pitch is then
  123.12 um, a multiple of both the 0.054 um site and the 0.048 um M5 pitch,
  so that every tile stands on the site grid and its pins on M5 tracks. The
  middle channel carries 116 clock, reset, configuration and feedback wires
  down between the north tiles and 74 scan wires up between the south tiles.
  Each half has 174 M5 and 232 M3 tracks.
- A halo of 4.185 um beside the tiles, half a channel, so that the channels
  hold no rows, and one row (0.27 um) above and below them. The three rows
  between the core edge and each tile row are the edge strips, which hold the
  north and south ports' buffers (see Edge strips below). The halo is the same
  above and below because the tap step turns an instance's halo with a mirrored
  tile and the grid generator does not: with 2 um on the spine's side and one
  row on the outer side, the grid cut the north strip's straps in a trial of
  this floorplan (``PDN-0179``). The floorplan script removes the rows within
  2 um of each tile row's spine side instead, which the halo cut before; left
  there, they got taps under the spine's placement blockage, which detailed
  placement failed as not in rows (``DPL-0004``).

The width is then fixed by the tiles:

.. math::

   W = 2 \cdot 2.16 + 4 \cdot 114.75 + 3 \cdot 8.37 = 488.43\ \mathrm{um}

The height is ``H = 2 * 2.16 + 2 * 142.83 + S`` for a spine of height ``S``.
A spine of 87 um would give H = 377 um and an aspect ratio of 1.30. For an
aspect ratio of at most 1.25 the spine must be at least 100.8 um high, and it
takes 386 rows:

.. math::

   S = 104.22\ \mathrm{um}, \quad H = 394.20\ \mathrm{um}, \quad W / H = 1.239

The spine has 50,900 um2. The synthesized logic takes about 6,550 um2 of it
(13 %), and the placed logic with scan flops and buffers 7,800 um2 (15 %), so
the extra height goes to the router.

============ ================================= ===========
item         lower left (um)                   orientation
============ ================================= ===========
die          0, 0 to 488.43, 394.20
core         1.08, 1.08 to 487.35, 393.12
tile column  x = 2.16, 125.28, 248.40, 371.52
south tiles  y = 2.16                          R0
north tiles  y = 249.21                        MX
spine        y = 144.99 to 249.21
============ ================================= ===========

The register files stand in one row at the middle of the spine, centred on the
middle channel where the feedback pins come in. All their pins are on the
west edge, on M4, and each has 16.2 um free on that side for the hold buffers
of its inputs. They stand at a pitch of 22.28 um, from x = 193.59 um, with
their lower edge at y = 187.92 um. That is on a row and on an M4 track, which
meet every 2.16 um.

Placement blockages cover both tile rows from edge to edge, including the
channels, and 2 um of the spine beside each tile row. The edge strips have
blockages of their own, which keep global placement out of them and which the
placement hook removes once the ports' buffers stand there. The register files
have a 2 um halo all round.

Edge strips
~~~~~~~~~~~

Each north and south pin's net crosses a tile on M7 to the spine, about
148 um. In run top-08 the ports' buffers stood in the spine, so the
integration's driver (BUFx2_ASAP7_75t_R in the port budgets) drove that whole
wire into an input buffer, and an output buffer drove it towards its port: 86
of the 99 slew misses at SS were on such nets, up to 433 ps against 320 ps.
The ports' buffers now stand in the edge strip at their pins
(flow/top/edge_buffers.tcl, sourced after global placement), so each port's
own net is a short jog, and the buffer, or the logic in the spine, drives the
long wire, which the repairs after placement and after global routing can size
and buffer. A port whose net reaches logic without a lone buffer (the top's
own chains' ``scan_in``, stitched after the ports were buffered) gets a
BUFx4 of its own. The clock ports get a BUFx16f in SLVT, the tree's strongest kind, as the root of
their trees: in run top-07's flat timing the ``clk_dsp`` port net took 121 ps
and reached the tree with 152 ps of slew at FF.

Routing obstructions on M1 to M6 cover the channels and the west and east
margins of both tile rows, from the tiles' outer edge to the spine, and reach
1.08 um over each tile's west and east edges, which the tile's abstract
leaves open (its own core margin): in run top-06, without that, global
routing took the north and south nets down those strips on M3 and M5, with
up to 1,044 ps of slew. The tiles
obstruct M1 to M6 themselves, so every wire between the north or south edge and
the spine runs on M7. The strip between the die edge and the tiles stays open,
so that a pin that stands on an M7 strap's track can jog on M6. In run top-04,
without the obstructions and with the pins on M5, the router took the north
and south nets down the channels on M3 (148 um, 36 ohm/um at the minimum
width), and 193 pins broke the 320 ps slew limit, worst 571 ps.

Pins
~~~~

Pins are placed by the floorplan script on M4 on the west and east edges,
each bus in bit order, and on M7 on the north and south edges, three M7
tracks apart and each in its own slot of its band, not in bit order: they
keep off the M7 straps, which cut each edge into runs of about 1.9 um, and an
ordered group must fit one run (``PPL-0093``). The flow's
placement stage places them once more after its first global placement, with
the floorplan script's constraints and the same layers and spacing
(``IO_PLACER_H``, ``IO_PLACER_V`` and ``PLACE_PINS_ARGS`` in the top's
configuration); before that was set, it put the north and south pins back on
M5, which run top-05 had. A hook ahead of that placement (flow/top/pre_iop.tcl)
takes every M7 strap, with 0.15 um either side, out of the north and south
slots: in run top-06, 101 of the 446 pins stood on or beside a strap's track,
and the detailed route ended with 58 markers between such pins and the ends
of the VSS straps, which reach 0.12 um from the north edge.

=============================================== ====== ===============================
pins                                            edge   range (um)
=============================================== ====== ===============================
``sample_valid``, ``sample_data``               west   y = 148.99 to 245.21 (spine)
``llr_valid``, ``llr_data``                     east   y = 148.99 to 245.21 (spine)
``guard_n_in``, ``guard_n_out``                 north  x = 4.16 to 114.91 (west column)
``guard_s_in``, ``guard_s_out``                 south  x = 4.16 to 114.91 (west column)
clocks, resets, ``cfg_*``, ``fb_*``             north  x = 226.22 to 262.22 (middle)
``scan_en``, ``test_mode``, ``scan_in``,        south  x = 226.22 to 262.22 (middle)
``scan_out``
=============================================== ====== ===============================

The guard wires cross the west tiles on M7, which the tiles leave free, and
the middle bands cross the middle channel and the tiles beside it, also on M7.
On M7 three tracks apart (0.192 um), the 116 pins of the north band need
22.3 um of edge off the straps, so the middle bands are 36 um wide.

Power grid
~~~~~~~~~~

============ ======= ======== ========== ======================================
layer        width   pitch    direction  purpose
============ ======= ======== ========== ======================================
M1, M2       0.018   0.54     rows       cell rails in the spine and strips
M5           0.12    5.4      vertical   spine straps
M6           0.288   5.4      horizontal spine straps
M7           0.544   5.4      vertical   joins the tiles' M6 supply pins
M8           2.0     6.0      horizontal
M9           2.0     6.0      vertical   bump landing
============ ======= ======== ========== ======================================

Pitches are for one net, and VDD and VSS alternate. Bumps alternate VDD and
VSS on a 50 um pitch over the whole die, and at a 6 um pitch each bump's pad
covers two or three straps of its own net. M8 and M9 straps are at the deck's
widest (2 um) and 1 um apart, the least spacing for straps that wide. At a
10 um pitch, M8 and M9 held some 70% of the drop at the register files in an
own trial on run top-06's database, under the default switching activity
rather than sign-off's load (with their resistance at 0.6 of its value, the
drop there fell by 27%). For the drop analysis each bump feeds
its net's M9 straps along the 16 um of its pad, as eight 2 um squares a strap
(scripts/power_sources.py writes signoff/gabbro_sdm.power.toml).

The register files' supply pins are M4 bars across their width (0.096 um
wide, about 30 ohm end to end), and each file draws about 4.2 mW on the
workload in sign-off's power analysis. Each has a grid of its own over its
outline and no further: M5 straps (0.12 um) every 0.6 um for each net across
the bars, the first about 0.4 um inside the west edge, M6 straps (0.288 um)
every 2.16 um for each net across those, and vias from M4 up to the core's
M7. In run top-04, with M5 straps every 1.2 um over the file and its 2 um
halo, the core's M6 every 5.4 um and M7 every 10.8 um, the drop peaked at
3.40% at the register files (runs/top_ir_map.png). In run top-05 the grid
reached 2 um out over the halo, on the west side too, where all 152 signal
pins of a file stand on M4, and its M6 ran every 1.08 um: the detailed route
stalled at 113 markers, all but two at the files (M6 spacing and shorts, V5
and V6 cut spacing).

The north edge strip falls between two M6 pairs of the pattern, so that its
rails would reach M7 only at the channels; it gets one M6 pair of its own in
its middle, which joins the M7 straps that cross it. The south strip holds a
pair of the pattern.

The default V6 and V8 arrays break the cut spacing rules, so the M6 to M7
connections use a cut pitch of 0.078 um and the M8 to M9 connections one of
0.114 um. M8 and M9 have no resistance in the platform, so the final report
sets them to 8.4e-3 and 8.9e-3 before the drop analysis.

Signals use M1 to M7. M8 and M9 carry power only.

Flow settings
~~~~~~~~~~~~~

- Synthesis makes the same choices as for the tile. The tile's RTL is left
  out of the top's sources, and its Liberty view defines it as a black box.
- The spine registers of the eight lanes are equal for the table bus, the
  scale, the valid and the tile reset, and synthesis would merge them into one
  flop for the whole die. They carry ``keep`` from the start of synthesis, and
  eight copies of each remain. So do the estimator's 14 copies of LEAK, one
  for each component and moment, each beside its own shifters: in run top-17
  the one LEAK register drove buffers of 25 and 54 loads across the estimator
  and missed setup by 21.1 ps at SS; with the copies, setup passed in run
  top-20's sign-off (worst +9.8 ps at SS, in the pattern unit).
- The tile is read through an abstract and one Liberty view for each corner,
  each written in a session of its own and from the tile's SDC without its
  driving cell. Until the tile has its own clock tree, the views are written
  after a tree that is built for them alone, with the tile's settings, so that
  the top sees a real clock latency (about 250 to 320 ps at the slow corner)
  rather than the unbuffered clock net.
- The register files have only a typical view. It is read at both corners,
  at the fast one as a renamed copy, because a second library of the same
  name is skipped.
- Every ``DFFHQN`` of the top becomes an ``SDFH`` on the synthesized database,
  before the floorplan reads any constraints. The swap makes each flop anew,
  and the SDC's crossing exceptions would otherwise lose the synchronizer and
  FIFO flops that they name.
- The floorplan script fixes every macro, so the macro placer is not run.
- For global placement alone, every north and south pin stands at the
  spine's edge at its own x, where its M7 wire enters the spine
  (flow/top/pre_gpl.tcl), and goes back to the die edge after it
  (flow/top/post_gpl.tcl). The placer treats the tile rows' blockage as
  density only, and pulled cells toward the die-edge pins over the tiles: in
  a trial of the flow of run top-05, 673 cells stood outside the spine after
  global placement and the guard squares missed setup by 146 ps after
  legalization. With the pins at the spine's edge, 4 cells stood outside it,
  and the guard squares' worst path had +89.5 ps after placement (estimated
  parasitics, ideal clocks, trial on the tile's views from its tree stage).
- After global placement each guard input register (``guard_n_q``,
  ``guard_s_q``) moves to the centre of the cells that it drives, before the
  chains are stitched (flow/top/post_gpl.tcl). Their ports have 589 ps for the
  wire from the die edge, while the squares in the pattern unit take most of
  the next cycle. In run top-05 the placer left ``guard_s_q[40]`` at the
  spine's southern edge, 176 um from its capture register, and the squares
  missed setup by 147 ps after global routing.
- The register files' clock pins leave the tree before it is built. After it,
  each file's pins hang on an SLVT ``BUFx16f`` of their own beside the file's west
  edge, which the leaf of the nearest flop on the same clock drives
  (flow/top/post_cts.tcl). In run top-07 they joined that leaf directly, two
  files' four pins (100 fF) shared one leaf with eight flops, and those flops'
  clock pins saw up to 85 ps of slew at TT against sign-off's 60 ps.
  That buffer clocks the files one buffer after their leaf's flops: in run
  top-11, g_sram[3]'s read clock had 729.5 ps of insertion at SS, 67.9 ps
  after its leaf's output, and set clk_dsp's spread across the hierarchy. The
  routed ECO therefore moves a file's buffer whose pins arrive over 30 ps
  after the mean of its leaf's flops to the net that drives that leaf, one
  level up (flow/top/regfile_clocks.tcl); on a later pass the pins arrive with
  the leaf's flops and the buffer stays. The tree step itself still hangs the
  buffers on the leaf.
- After the tree, a register more than 40 um from its leaf's driver moves to
  the leaf of the same tree whose driver is nearest, when that one is at most
  half as far, and one more than 80 um away with no such leaf gets a leaf
  buffer of its own, fed at the same depth of the tree and placed halfway
  between its leaf's driver and the register. Placed beside the register, it
  drew its feed net the whole way: in run top-17 its input read 323.8 ps at FF
  against the limit of 320, 110 um from the leaf driver; halfway, it passed in
  run top-20. The step reads only the leaf nets: in run top-20 the tree
  builder had hung ``sample_data_q[28]`` on a trunk net whose driver stood
  72 um away, and its clock pin read 176.08 ps at TT against sign-off's 60 ps. In run top-07
  ``sample_valid_q`` stood 100 um from the other registers of its leaf (72 ps
  of slew at TT). In a tree trial of this flow (before the own-leaf rule),
  with placement parasitics at TT, the clock pins over 60 ps fell from 14 to
  one, ``sample_valid_q``.
- After the tree, each gated branch of ``clk_dsp`` that is early against the
  latest branch gets a chain of ``BUFx4`` ahead of its gate's clock pin
  (flow/top/clock_balance.tcl), until its mean arrival lies within 8 ps of
  that target, or within half a buffer's measured delay. Only delay is added.
  In run top-04 the branch means ran from 617 ps (LLR gate) to 690 ps
  (ungated registers) at SS, and sign-off's port skew failed at 580 registers.
  Each tile's clock pin is a branch of its own there, whose mean is the pin's
  arrival plus the tile's own tree (the mean of the earliest and latest clock
  tree paths in the tile's slow Liberty), and its chain goes ahead of the pin.
  In a trial of the tree step on run top-13's placement the tiles' registers
  came 425 to 486 ps after the port and the top's 460 to 600 ps; with the tile
  pins in the balance all sinks came 476 to 599 ps.
- The branch balance matches means, not extremes: on run top-21's routed top,
  flat with tile-10, the clock report (scripts/clock_report.tcl) read clk_dsp's
  sinks from 422.7 to 545.4 ps at SS, a spread of 122.6 ps against the limit
  of 100, with the tiles' registers from 463 to 510 ps. The first routed ECO
  pass therefore finds, on its extracted wires, the latest sink of clk_dsp (a
  tile's being its clock pin's arrival plus the latest clock tree path of the
  tile's slow Liberty) and delays every sink more than 75 ps before it by a
  chain of ``BUFx4`` (flow/top/clock_spread.tcl): ahead of the leaf driver
  where all the leaf's loads are sinks, otherwise ahead of the early sinks
  alone. A chain is counted at 25 ps a buffer and cut short where it would
  take a sink of its net within 25 ps of the latest. Its buffers stand on the
  row under their loads' centre, so that the rail-stub step judges them. The
  second pass adds no chain and repairs on the chains' routed wires: in run
  top-22, with chains in both passes, every sign-off slack miss had a
  register behind a chain of the second pass. The 25 ps kept back cover the
  route: in that run the second pass's chains delayed their leaves by 16.5 to
  40.2 ps, and leaves that it had left came up to 14.2 ps earlier once the
  nets above them were routed again. In run top-23 the first pass put 293
  buffers in 278 chains, one ahead of each tile's clock pin among them, and
  the clock report read 456.7 to 544.1 ps, a spread of 87.5 ps.
- Before the tree, each clock gate of the top moves to the centre of its
  registers' bounding box (flow/top/pre_cts.tcl), since the tree builder joins
  the gate to the middle of the span of its registers. In the same trials the
  pattern gate stood at x = 172 um with its 2,804 registers from 19 to 438 um,
  and its far leaves came about 100 ps after the rest; centred, the latest
  sink came 34 ps earlier.
- Routing runs with 12 threads. Global routing takes no capacity off M7
  (flow/top/grt_layers.tcl; the platform takes 25% off every layer), since
  over the tiles M7 is the only layer, and the north guard pins stand up to
  three to a gcell column. With 25% off, three guard nets found no M7 track
  in their column and went over the north-west tile on M3 and M5 (748
  overflows in a trial of this floorplan after run top-06); with M7 at full
  capacity the same database routed with none. Global routing still runs with
  ``-allow_congestion``, and its overflow is read in each run's record.
- For global routing alone, M8 joins the routing range with no capacity
  (flow/top/grt_layers.tcl). The global router takes a layer over a macro as
  unusable where the layer below is obstructed and the layer above lies
  outside the range, so with M7 at the top of the range it counted M7 as
  blocked over all eight tiles: M7's resources were 1.37 million, against 4.10
  million in a trial with the tile's M6 obstruction left out. In run top-07
  the north and south nets therefore ran along the die edge to a channel or
  the die's west margin and back along the spine (408 of 446 in a trial on its
  tree database), up to 200 um round, and the repair after global routing put
  their buffers along that path: the setup and slew misses on the guard nets.
  With M8 in the range at no capacity, the same trial gave M7 2.42 million,
  no guide on M8, the guard nets over the tiles within 21 um of their pins'
  x and 750,228 um of wire instead of 785,281. After global routing, and in
  the ECO before its detailed route, the range goes back to M7, which the
  detailed router reads from the database, and a check stops the stage if any
  guide lies above M7 (flow/top/post_grt.tcl).
- A routed ECO stage (``make top-eco``) runs in two passes. Each extracts the
  routed parasitics in a
  session of its own (extraction drops the router's patches from the database
  in memory), then, with them read at both corners, buffers scan outputs that
  lack a port buffer, gives clock leaf drivers whose register pins see more
  than 80 ps at SS the strongest tree buffer, moves a register clock pin over
  that bound on a trunk net (one that also drives tree buffers) to the leaf
  below it whose driver is nearest (flow/top/trunk_registers.tcl), moves the
  register files' clock buffers up a level where they are late (above), in
  the first pass delays clk_dsp's early sinks toward its latest (above), sets
  every cell that drives a clock net more than 2.7 um from its rails' nearest
  via on its VDD rail's nearest via (flow/top/rail_stubs.tcl, below), makes
  stronger the driver
  of every signal net with a pin over 290 ps at SS (flow/top/slew_drivers.tcl),
  repairs slew and capacitance, makes stronger the drivers of pins that are
  still over 290 ps, then repairs setup with a 5 ps margin,
  then hold, buffers at its own pin any hold endpoint that the
  hold repair leaves while its setup slack allows (flow/top/hold_left.tcl),
  and routes only the nets of new, resized or moved cells again. It sets the
  flow's don't-use list first, which loading a database does not, and reads
  the parasitics before the SDC, whose port budgets count from the mean clock
  arrival measured when it is read, and again after it: in run top-09 the SDC
  came first, and the hold repair reached +10.0 ps at the configuration inputs
  by its own count where sign-off found -11.6 ps. The slew repair judges the
  nets that it would change by a wire load model that ASAP7 does not give
  (``EST-0027``), and in run top-09 it left 18 pins over the limit on the
  routed parasitics, hence the driver step. The setup margin stands for the
  nets that the ECO routes again, which the repair only estimates (run top-09:
  +0.1 ps by the ECO's count, -6.0 ps at sign-off). For the same reason the
  second pass starts from the first's routed database and repairs again on
  the extracted wires of what the first changed: in run top-10, with one pass,
  sign-off found setup -2.2 ps where the pass had counted +5.0 ps, and 9 slew
  misses on strip input nets that had been under 290 ps before it, with the
  same cells in the same places. In run top-11 the second pass took setup to
  +2.2 ps and the slew misses to 5. Those five were strip input buffers
  (``BUFx2``) with up to 278 ps of slew at their own outputs, on some 150 um
  of wire down the channel between two north tiles, where no row takes a
  repeater. The pass had let the slew repair go first: its buffers for those
  nets, placed halfway, were legalized 55 to 62 um back to the strip beside
  the drivers (a trial of the pass on top-11's database, which reports every
  new or resized cell that legalization moves over 5 um), and the driver step
  after it judged those nets by the repair's wire load model. So the driver
  step now also runs first, while every net has its routed parasitics. The first
  ECO of run top-09 ran without it and put HB1xp67 delay cells on the
  configuration inputs' long wires as slew repair buffers (one drove 41 fF
  with 791 ps of slew, and setup fell to -162 ps in the flow's final report). Unchanged cells
  are locked around legalization; resized ones are legalized with the new
  ones, since in run top-06 they grew over their locked neighbours and the
  stage stopped at its placement check (``DPL-0033``). Its detailed route
  stops after twenty passes; with ``ECO_STOP_BEFORE_ROUTE=1`` a trial stops
  before it, with the pass's changes judged at global route. A timing repair that stops keeps the moves
  that it made and is reported as a warning, and the stage goes on: in run
  top-07 the setup repair stopped at the same move in every try (``RSZ-0074``
  on one net, whose incremental global route reached one of its pins), so
  setup is not repaired after routing there. In run top-08, with the north and south
  nets over the tiles, setup was +3.7 ps before the ECO and its setup repair
  had nothing to do.
- Two of the ECO's steps came from run top-20's sign-off. The tree builder had
  hung sample_data_q[28], at the die's west edge, on the trunk net
  clknet_2_0_0_clk_dsp_inner_regs, whose ``BUFx16f`` driver stands 72 um away,
  and its clock pin read 176.08 ps of slew at TT against 60 ps; the leaf step
  upsizes only drivers that are not yet a ``BUFx16f``, and the leaf buffer
  clkbuf_leaf_52_clk_dsp_inner_regs stood 6 um from it. The worst VDD drop,
  1.6043% against 1.6%, was at clkbuf_3_2__f_u_inverter.clk, a ``BUFx16f``
  at the west end of the row segment between g_sram[1] and g_sram[2]. A row's
  M1 and M2 rails take the supply through via stacks at the M5 straps, every
  5.4 um for each net, so a cell in an open row is at most 2.7 um from a via
  with one on each side; the straps stop short of the register files, and a
  segment that ends at a file's side has a stub beyond its last via, fed from
  one end. That buffer stood 3.7 um from the segment's first VDD via (its
  edge at the segment's end, 4.3 um away): the rail read 7.3 mV at the via
  and 11.2 mV at the buffer. A session of the two steps alone on top-20's
  routed database, without the repairs or a route, moved the one register and
  17 clock cells, all in the register files' channels, by at most 2.4 um in
  legalization.
