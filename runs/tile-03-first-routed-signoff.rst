tile-03: first route to GDS and first sign-off run
==================================================

The tile went from synthesis (59,051 cells, unchanged since tile-02) through
placement with the four scan chains stitched by location, the tree from the
root gate, global and detailed routing, fill and GDS. Detailed routing took
70 minutes on eight threads and ended with no violation. A first attempt was
stopped by the machine's memory limit at 19.6 GB while other jobs ran, and
was run again from the global route.

================================= ==========================
figure                            value
================================= ==========================
chains (flops)                    1,448, 1,447, 1,447, 1,447
hold buffers after the tree       2,906
global route overflow             0
routed DRC violations             0
setup slack, func, SS (ns)        +0.002
hold slack, func, FF (ns)         +0.001
clock latency, SS (ns)            0.275
clock skew (ns)                   0.025
utilization                       51.9%
static IR drop                    0.155% (1.08 mV)
power on the workload             15.4 mW
================================= ==========================

The figures are the sign-off run's (``signoff run signoff/sdm_tile.toml``).
It passed 25 checks, DRC and LVS among them, and failed two:

- ``electrical``: scan_out[0] to scan_out[3] are driven straight from the
  last scan flop of each chain, with no buffer at the port. The stitch now
  adds a BUFx2 at each such port, and ``make tile-eco`` adds them to a routed
  database. The ECO's detailed route needed more memory than the machine had
  free while the top was being routed (killed at 20 GB), so the tile of record
  is still the unbuffered one.
- ``record``: no runs/signoff.csv row yet. A second whole run with
  ``--record`` wrote it, with the same figures, and found everything else as
  the first run did.

Five of 50 mutants survived in the tile's own draw (the bars were met): two
in the LLR digit logic, one in the table's valid-bit update, and two in the
root clock gate's enable.
