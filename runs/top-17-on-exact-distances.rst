top-17: the top on the mended RTL and tile-09
==============================================

Run top-17 is ``make signoff RECORD=1`` on the RTL of commit 1718dc8 (the
exact distances and the default load kept through the adaptation reset), the
flow of commit 6dbacba and tile-09. It started at 00:36 UTC in the work area
that tile-09 had left, whose tile stages were all taken from their stamps.

=============================== ============== ==========================================
stage                           start (UTC)    time
=============================== ============== ==========================================
tile's views, one corner a run  00:36          2 min
synthesis                       00:38          7 min (50,640 cells, 78,100 um2)
floorplan                       00:45          2 min
placement                       00:47          15 min (73% of the core)
clock tree                      01:02          9 min
global and detailed route       01:11          68 min, 0 violations
routed ECO, two passes          02:19          117 min
fill, final report, GDS         04:16          11 min
sign-off run of the top         04:27          41 min
=============================== ============== ==========================================

Clock tree
----------

The far-register rule of commit 213fc72 gave five registers a leaf of their
own (``FLW-0956 12 registers moved to a nearer leaf of their tree, 5 of them
to a leaf of their own``), among them ``g_lane[5].tile_rst_n``, whose clock
pin read 61.6 ps at TT in top-16. On the tree's placement parasitics at SS it
read 23.4 ps, and the worst of the top's 8,537 clock pins 49.4 ps
(``g_lane[7].spine_llr[0]``). The two pending rows of the clock slew at TT
were removed before the sign-off run (commit aa0b3a5).

The rule has a flaw. It places the new buffer beside its register and feeds
it from the leaf driver's input net, so that net runs the whole distance. For
``g_lane[3].tile_rst_n``, 110 um from its leaf, both ECO passes read
``clkbuf_far_4/A 320.0 323.8 -3.8 (VIOLATED)`` at SS. The passes change no
trunk net, so it stayed, and it was listed as pending before the sign-off run
(commit 7c8389e). Placing the buffer partway along, or feeding it from a
nearer node of the trunk, is the next change to the rule.

Routed ECO
----------

=================================== =============== ===============
figure, SS, by the pass's own count first pass      second pass
=================================== =============== ===============
setup before the pass               -37.6 ps        -26.2 ps
hold before the pass                -7.0 ps         -12.1 ps
setup after repair, estimated       +5.1 ps         +5.6 ps
hold after repair, estimated        -21.2 ps        +10.0 ps
nets routed again                   1,063           90
=================================== =============== ===============

Sign-off
--------

``SIGNOFF FAIL gabbro_sdm (not signed off): 27 passed; failed: slack,
electrical``. The tile's run beside it gave PASS, so levels passed.

- slack: ``setup/func/SS: -0.021051 ns ... u_feedback.u_estimator.update_leak[2]
  $_DFF_P_/QN to u_feedback.u_estimator.update_old[271]$_DFF_P_/D; 9 of 18991
  endpoints miss, by 0.08212 ns in all``. The LEAK select leaves its flop
  through a BUFx2, a BUFx6f with 25 loads and a BUFx12f with 54, and the
  first gate after them takes 145 ps on its wire. The second ECO pass had
  counted +5.6 ps on its own estimate. The same path passes at TT (+177.6 ps)
  and FF (+275.9 ps).
- electrical: ``slew/func/FF: 1 pins over; worst clkbuf_far_4/A 0.3238 ns (at
  most 0.32)``, and the same in shift mode. The rows listed ahead of the run
  named SS, where the pin reads 315.1 ps, and failed as empty (``remove the
  row``). They were renamed for FF and a row added for the setup miss, after
  which ``signoff run --only electrical,slack`` gave OPEN on both groups.

Everything else passed: hold +13.5 ps at SS and +7.8 ps at FF, clock slew at
TT 40.1 ps (top-16: 61.6 ps), port-register skew 33.1 ps, IR 1.42% and 1.53%,
DRC, LVS, routing, the bench (12 runs), the gate-level simulation of both
netlists (24 of 24), equivalence, coverage and mutants. Power on the workload
is 198.7 mW (top-16: 188.3 mW). The own scripts that had ended when this
record was written: scan shift through all 36 chains and the four-state reset
simulation pass, and the tile's utilization fails (56.4%). SLVT shares are
19.2% (tile), 10.0% (top) and 18.2% (block).

Next: the LEAK select's fanout needs a buffer tree or duplicated select flops
ahead of the route, and the far-leaf buffer belongs partway along its feed.
