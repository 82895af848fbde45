top-10: the routed ECO on the routed wires' own figures
=======================================================

Run top-10 was built with the make targets from top-09's floorplan, which
no committed change had touched: ``make top-place``, ``make top-cts`` and
``make top-route`` at commit cbf589f (the edge buffers' naming fix of
b6e8865 in), ``make top-eco`` at commit d1f4b32 (one pass), then
``make top-finish`` and ``make top-gds``. Sign-off ran as ``signoff run
signoff/gabbro_sdm.toml --record``. The tile is tile-05, unchanged.

What changed against top-09, and why:

=================================== ============================================ ============================
change                              cause in top-09 or in a trial                file
=================================== ============================================ ============================
edge buffers keep the port on its   top-09's netlist had each new port buffer    flow/top/edge_buffers.tcl
own net                             drive its input port (structure failed,
                                    Verilator refused the netlist)
the ECO reads the parasitics        the SDC measures the mean clock arrival for  flow/top/eco.tcl
before the SDC, and again after it  its port budgets when it is read; read
                                    before the parasitics, the ECO counted
                                    +11.9 ps of hold at ``cfg_in_data[16]``
                                    where the routed wires give -12.7 ps
drivers of signal nets with a pin   the slew repair judges the nets that it      flow/top/slew_drivers.tcl
over 290 ps at SS made stronger     would change by a wire load model that
                                    ASAP7 lacks (``EST-0027``) and left 18 pins
                                    over the limit in top-09
setup repair with a 5 ps margin     top-09: +0.1 ps by the ECO's count, -6.0 ps  flow/top/eco.tcl
                                    at sign-off
=================================== ============================================ ============================

The order of the SDC and the parasitics was found in three sessions on
top-09's routed database, each reading the same files in another order:

=========================== ==================== ==================== ================
order                       ``cfg_in_data[16]``  ``sample_bins[31]``  worst hold
                            hold                 setup
=========================== ==================== ==================== ================
SDC, then parasitics        +11.9 ps             -13.3 ps             -22.2 ps
parasitics, then SDC        -12.7 ps             -13.3 ps             -32.1 ps
parasitics, SDC, parasitics -12.7 ps             -13.3 ps             -32.1 ps
=========================== ==================== ==================== ================

Sign-off had measured -11.6 ps at that input, so the ECO now reads the
parasitics first. The slews at the pins of top-09's misses were the same in
all three.

A trial ECO on top-09's database at 4 threads repaired to setup +5.1 ps and
hold +10.0 ps on its own count and made 95 drivers stronger. It was stopped
in its detailed route (2,096 markers after the first pass, 44 minutes), since
its memory (24 GB) and the main run's router would not both fit. While it
ran, the main run's router was held for 20 minutes.

Placement, tree and routing
---------------------------

Placement and the tree took 17 minutes, global routing 23. The tree's hold
repair stopped again at -49.4 ps on the scan link into
``u_config.commit_entry[137]`` (163 buffers), as in top-09, and the
global-route repair took it on. The detailed route (12 threads) left 16,211
markers after its first pass, then 1,924, 1,068, 19 and 0.

Routed ECO
----------

On the extracted parasitics before any change: setup -32.0 ps, hold
-32.5 ps, 65 slew misses at SS. The slew repair put 18 buffers on 30 nets
and resized 16 cells; the driver step made 47 drivers stronger (INVx1 to
INVx2 behind the spine's flops, strip input buffers from BUFx2 to BUFx4,
placement buffers); setup was repaired from 27 endpoints to +5.0 ps and hold
from 645 endpoints to +10.0 ps with 801 buffers, all on the ECO's count.
1,805 nets were routed again; markers 1,941, 244, 186, 1, then 0 (55
minutes in all).

Sign-off
--------

``signoff run signoff/gabbro_sdm.toml --record`` at commit d1f4b32, 42 minutes:
SIGNOFF FAIL, 26 checks passed. Structure failed only on its pending row,
which nothing failed under any more. Slack and electrical were open.

================================= ====================== ======================
item                              top-09                 top-10
================================= ====================== ======================
setup, SS                         -6.0 ps, 6 endpoints   -2.2 ps, 2 endpoints
hold, SS (TT, FF)                 -11.6 ps (-7.4, -8.7)  +0.2 ps (+4.5, +3.3)
clock slew at TT                  47.4 ps                47.8 ps
port-register skew, SS            32.7 ps                32.5 ps
mean clk_dsp arrival, SS          587.7 ps               587.5 ps
slew misses at SS (TT, FF)        16 (0, 0)              9 (0, 0)
worst slew at SS                  358.3 ps               375.8 ps
static drop, worst net            1.52%                  1.52%
power on the workload             186.0 mW               186.1 mW
structure                         6 undriven, 6 fighting pass
routing, DRC, LVS                 clean                  clean
================================= ====================== ======================

The setup miss is the same path as in top-09, ``u_config.thresh[10]`` into
``u_pattern.sample_bins[31]``. All nine slew misses are on nets of strip
input buffers at BUFx2 that run into the spine, among them ``input396`` to
``guard_n_q[43]`` (160 um) and ``input315``, which also drives a clone that
the setup repair put in. The ECO did not move or resize ``input396`` or
``guard_n_q[43]``, and before the ECO that pin was under 290 ps, so its
route must have changed in the ECO's detailed route, which rips up nets
beside the ones that it has to route (not traced further).

Own scripts
-----------

- Scan shift through all 36 chains on the final netlist: pass (Verilator
  accepts the netlist again).
- Reset simulation: pass. Utilization and SLVT share: pass (tile 51.9% and
  16.2%, top's own cells 8.0%, block 15.3%).
- clk_dsp across the hierarchy (scripts/clock_report.tcl, SS): insertion
  729.7 ps against 595 ps, skew 143.9 ps against 100 ps; earliest a pattern
  unit register, latest a register file's read clock. clk_fec 188.5 ps and
  6.4 ps pass.
- Flat timing (scripts/flat_sta.tcl): setup -2.2 ps at SS at 3 endpoints
  (the pattern unit's bins), +158.5 ps at FF; hold -0.5 ps at SS at 2
  configuration input registers, +1.4 ps at FF.
- The power ratio was not run on top-10. Its gate-level compile (10.7 GB),
  flat timing and a first try of the ECO's second pass on this database ran
  the machine out of memory, and the kernel ended the ECO; the power ratio
  was then stopped in its fifth minute so that the ECO could run again.
- The IR map was drawn from this run's voltage files.

Open after this run
-------------------

- A second ECO pass on the extracted parasitics of what the first changed
  (committed at 9747388; run top-11).
- clk_dsp's insertion and skew across the hierarchy.
