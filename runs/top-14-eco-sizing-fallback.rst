top-14: the routed ECO with a sizing fallback, by make signoff
===============================================================

Run top-14 is ``make signoff RECORD=1`` at commit 0361e44, started at 21:31
UTC in the work area that run top-13 left. Commit 0361e44 is commit a605b38
(top-13's) with one change to the routed ECO (flow/top/eco.tcl), taken into
the main line as f4ed3d7:

- a setup repair that stops on a net whose global route misses one of its
  pins (RSZ-0074) goes on with threshold voltage, size and pin swaps only
  (``repair_timing -sequence vt_swap,sizeup,swap``), which do not rebuild a
  net from its global route;
- drivers of pins over 250 ps of slew are made stronger, where the bound was
  290 ps.

Why: ``repair_timing`` on a routed database takes the shape of every net that
it would rebuffer from the incremental global route (the design counts as
routed), and stopped at a net whose route reached fewer pins than the net
has. With the buffering move left out (``-sequence`` without ``buffer``) it
still stopped at the same net, so the moves that rebuild nets are left out
together. In trials of both passes on top-13's databases, stopped before the
detailed route, setup went from -32.0 and -24.2 ps to +5.1 and +5.2 ps by the
repair's own count.

Only the ECO's inputs had changed, so the stages before it and the tile's
stages were not run again (their stamps matched); the tile's sign-off run ran
again on tile-05.

================================= ============== ===============================
stage                             start (UTC)    took
================================= ============== ===============================
routed ECO, first pass            21:31          52 min
routed ECO, second pass           22:23          47 min
fill, final report                23:10          8 min
GDS                               23:18          under 1 min
sign-off run of the top           23:18          33 min
sign-off run of the tile          21:31          beside the ECO
own scripts                       23:18          beside and after the top's run
================================= ============== ===============================

The routed ECO
--------------

=================================== ======================= =======================
                                    first pass              second pass
=================================== ======================= =======================
timing before the pass (extracted)  setup -32.0, hold -32.5 setup +3.4, hold -1.8
drivers made stronger (slew step)   166                     23
setup repair stopped at RSZ-0074    ``net18453``            ``net18453``
(then sizing only)
timing after repair, estimated      setup +5.1, hold +10.0  setup +5.2, hold +10.0
hold buffers                        410                     49
nets routed again                   1,824                   155
detailed route                      0 violations            0 violations
=================================== ======================= =======================

Top-13's second pass began at setup -24.2 ps; this one began at +3.4 ps.

Sign-off
--------

``signoff run signoff/gabbro_sdm.toml --record``: SIGNOFF FAIL, 27 checks
passed, slack failed. The tile's run: SIGNOFF PASS, its figures as tile-05's.

================================= ====================== ======================
item                              top-13                 top-14
================================= ====================== ======================
setup, SS                         -23.4 ps, 16 endpoints +1.4 ps
                                                         (``u_feedback.u_estimator.``
                                                         ``update_leak[1]`` to
                                                         ``update_old[231]``)
setup, TT and FF                  not read               +214.7 ps, +280.9 ps
hold, SS                          -7.6 ps, one endpoint  -19.9 ps, two endpoints,
                                                         -27.6 ps in all,
                                                         ``cfg_in_data[10]`` to
                                                         ``u_config.request_data[10]``
hold, TT and FF                   -2.8 ps, -3.7 ps       -8.3 ps, -5.3 ps (one
                                                         endpoint each, the same)
slew, worst at SS                 336 ps (one pin over)  276.9 ps, none over
port-register skew, SS            32.7 ps                32.6 ps
clock slew, TT                    47.8 ps                47.8 ps
static drop, VDD and VSS          1.42% and 1.52%        1.42% and 1.52%
power on the workload             186.1 mW               186.1 mW
cell area                         8,949 um2              8,958 um2
routing, DRC, LVS                 clean                  clean
================================= ====================== ======================

The two hold misses are the configuration inputs ``cfg_in_data[10]`` and
``[23]``. In the second pass the slew step made their strip input buffers
``input283`` and ``input297`` stronger (``BUFx4`` to ``BUFx8``, 262 and
256 ps at their loads), the hold repair counted +16.4 and +11.1 ps at
``u_config.request_data[10]`` and ``[23]``, and the nets were routed again
with the resized drivers. Routed, sign-off read -19.9 and -7.7 ps: the route
made those wires faster than the repair's estimate. The figures of the pass
were read in a trial of it on this run's first-pass database
(``ECO_STOP_BEFORE_ROUTE``).

The run wrote top-14's figures to runs/signoff.csv; the record's top rows
stay top-12's, which stays the top of record.

Own scripts
-----------

=============================== ==================================================
script                          top-14
=============================== ==================================================
tile floorplan rules            pass
scan shift, every chain         pass
four-state reset simulation     pass
utilization and SLVT share      pass (whole block 15.3% SLVT)
IR map of the tile              pass
flat timing, both levels        fail: setup +1.4 ps and hold -18.5 ps at SS;
                                setup +158.5 ps and hold -6.1 ps at FF
clock report, both levels       fail: clk_dsp insertion 695.6 ps (limit 595),
                                spread 110.0 ps (limit 100); clk_fec 188.3 ps and
                                6.4 ps pass
idle against full-load power    pass: 6.079 mW idle, 1.8% of 339.115 mW
=============================== ==================================================

``make signoff`` ended ``10 passed, 3 failed, 14 stages not run again`` at
00:17, 2 h 46 min after it started: the top's sign-off run, flat timing and
the clock report failed.

What follows from it
--------------------

The ECO now gets past RSZ-0074, and setup and slew close in a build by
``make signoff``. The hold misses come from nets that a pass routes again.
Since commit b2aa143, flow/top/eco.tcl keeps a 45 ps hold
margin at the endpoints of nets whose driver the pass added or resized. In a
trial of the second pass on this run's first-pass database it buffered 15
endpoints, ``u_config.request_data[10]`` and ``[23]`` among them. The pass's
own report after that step reads -24.0 ps at FF (-12.3 ps at SS) at
``u_config.request_data[29]``, one of the 15: the net from ``input303`` to
the new buffer is counted as a lumped 44 fF with no wire delay, where routed
parasitics give such a wire from a strip buffer to ``u_config`` 30 to 50 ps
(``input291``'s in top-13: 49.4 ps, then 30.0 ps). That figure is the
estimate's, not a routed one; no run has routed the margin yet.
