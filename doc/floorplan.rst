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

We size the core from the area of the first synthesized netlist. The netlist
grows on its way to routing: every flop becomes a scan flop, and taps, port
buffers, repair buffers, the clock tree and hold buffers are added. We allow 18%
for that growth and aim at 52% final utilization (all cells, taps and clock
tree included, over the core):

- synthesized area 7,188 um2 (59,051 cells, of which 5,789 flops)
- scan flops, 5,789 times 0.073 um2: 422 um2, 5.9%
- taps and end caps: about 60 um2, 0.8%
- port and repair buffers, clock tree and hold buffers: 11.3%
- core area 7,188 x 1.18 / 0.52 = 16,311 um2

The tile is taller than wide, with a height (away from the spine) of 1.25 times
its width. On the 0.054 um site and the 0.27 um row that gives:

=============== ======================= ===================
item            size                    grid
=============== ======================= ===================
core            114.21 x 142.83 um      2,115 sites, 529 rows
core area       16,313 um2
core margin     1.08 um on every side   20 sites, 4 rows
die             116.37 x 144.99 um
=============== ======================= ===================

The die is a whole number of sites and rows, so a placed tile, mirrored or not,
stays on the top's grid.

Pins
----

All 241 pins are on M5 at the north edge, on M5 tracks (0.048 um). The clock
pin is at the middle of the edge, 58.188 um from the west corner, and the
root clock gate ``u_root_gate`` is fixed in the top row right under it, so that
the clock enters the tile at one point. The other pins are grouped by bus and
run outwards from the clock pin in the order of the data flow, bit 0 of each bus
towards the west. The east half holds the longer list, and it sets the pitch:
five tracks (0.240 um), with two empty slots between groups.

===== ========================================================= ======
side  groups, from the edge inwards to the clock pin             pins
===== ========================================================= ======
west  ``scan_in``, ``rst_n scan_en test_mode``,                  44
      ``sample_valid sample_bin``, ``sample_data``
east  ``scan_out``, ``table_entry``,                             196
      ``table_valid table_all table_bin``, ``llr_scale``,
      ``llr_valid llr_data``
===== ========================================================= ======

The samples come in on one side of the clock and the LLRs leave on the other,
beside it. The table entry, which only loads the table registers, takes the
far east end.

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
split between the top and the tile. We give the top 400 ps each way, counted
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

The hold budgets (``-min``) are 0 ps. ``scan_en`` and ``test_mode`` keep the
same budget and stay free in the functional constraints, so the flow repairs
hold on the shift paths too. The shift-mode constraints set both high and run
clk_dsp at 10 ns.

Flow settings
-------------

- Synthesis maps at the slow corner with LVT, RVT and SLVT cells, LVT first,
  so flops and clock buffers are LVT. The stock adder map and the early ABC
  pass are left out, and ABC's area script is used, which maps for delay. Its
  netlist met the clock at the floorplan without repair; the speed script's
  missed by 61 ps.
- ``DFFHQx4`` is not used, because it has no scan twin. After the floorplan
  every ``DFFHQN`` is replaced by the ``SDFH`` of the same drive and flavour.
  Until the chains are stitched each scan flop takes its own output on SI.
- The flow times the slow and the fast corner together. Setup is repaired at
  placement with ideal clocks, and again after the clock tree, once the SDC has
  been read again with the tree built, so that the port budgets count from the
  real clock arrival. Hold is repaired with a 10 ps margin, because flat timing
  at the top reads a tile's hold a few ps worse than the tile alone.
- The share of SLVT cells is checked after placement against its limit of 32%.
