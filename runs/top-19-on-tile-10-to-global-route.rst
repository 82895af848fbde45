top-19: the top on tile-10, to global route
===========================================

Run top-19 is the top half of the ``make signoff RECORD=1`` that started at
10:26 UTC on commit f25d8af, after the tile's stages up to its ECO had been
taken from their stamps (runs/tile-10-small-drives.rst). It read the views
of the final tile-10. It was stopped at 11:36 UTC, two minutes into its
detailed route, so that the commit that records it lies between runs. Its
databases up to the global route stay in the work area; the repository holds
none of them.

======================= ========== =================================================
stage                   start      result
======================= ========== =================================================
tile's views            10:32      one corner a session
synthesis               10:35      50,761 cells, the 14 LEAK copies kept
placement               10:43
clock tree              11:01      ``FLW-0956 14 registers moved to a nearer leaf of
                                   their tree, 2 of them to a leaf of their own``:
                                   ``g_lane[3].tile_rst_n`` (130.0 um from its leaf
                                   driver, 65.2 um from its new buffer) and
                                   ``u_pattern_gate.u_icg`` (108.0 um, 54.4 um);
                                   the repair after the tree ended at +0.02 ps
                                   against its margin, worst at
                                   ``u_feedback.u_estimator.update_product[116]``
global route            11:10      no overflow (11.6% of the resources), 746,894 um;
                                   setup repair ended at +0.04 ps, worst at
                                   ``u_pattern.guard_squares[3][13]``; hold +10.0 ps
                                   after 1,268 hold buffers
======================= ========== =================================================

The same own STA session as in run top-18's record, on this global route
database, read a worst slack of -11.8 ps, which is also the figure of the
flow's own global route report (``u_config.thresh[21]`` to
``u_pattern.sample_bins[30]``, a threshold compare of the pattern unit).
The setup repair's +0.04 ps is its figure before the 1,268 hold buffers and
the incremental global route and parasitics estimate after them; which of
the two lost the 11.9 ps was not traced. The session read +0.8 ps at ``write_word[231]`` through the LEAK copies and
+0.9 ps at ``update_old[246]``, and 197.3 ps at ``clkbuf_far_1/A`` (53.6 ps
at ``clkbuf_far_2/A``), all on the global route's parasitics. In top-17 the
one LEAK register gave the top's worst path at sign-off, -21.1 ps, and the
far leaf buffer's input read 323.8 ps at FF once routed. The estimator's loop
stays near the limit before the detailed route, which in earlier top runs
gained setup over the global route's estimate.

Not run: detailed route, the routed ECO, the final report and GDS, the top's
sign-off run and the own scripts on the top. The top's figures of record stay
those of run top-17.
