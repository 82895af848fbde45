top-18: the LEAK copies and the far leaf halfway, to global route
=================================================================

Run top-18 is the top half of the ``make signoff RECORD=1`` that built
tile-10 (runs/tile-10-small-drives.rst), on the RTL and flow of commit
0b9b07e: each of the estimator's 4 components and 10 moments registers its own
copy of LEAK, which synthesis keeps apart, and a far register's own clock
leaf buffer stands halfway between its leaf driver and the register. It read
the views of tile-10's first build. It was stopped at 09:57 UTC in its
detailed route, since that tile failed sign-off and was built again; its
figures are those of its placement, tree and global route only.

Synthesis kept all 14 copies (42 flops). An earlier try of commit e4a1170
had stopped in CI's synthesis of the top, ``selection contains 0 elements
instead of the asserted 14: @leak_registers``, because the flow reads the RTL
with its hierarchy and the copies are in the module ``sdm_estimator``
(commit 0b9b07e). A synthesis of the top with the tile as a black box then
gave 50,761 cells, under the size limit of 51,000.

Tree step: ``FLW-0956 14 registers moved to a nearer leaf of their tree, 2
of them to a leaf of their own``: ``g_lane[3].tile_rst_n`` (130 um from its
leaf driver) and the clock gate ``u_pattern_gate.u_icg`` (108 um). The
repair after the tree ended at +0.02 ps against its margin, worst at
``u_feedback.u_estimator.update_product[116]``, and hold at +10.0 ps.

Global route: no overflow (11.6% of the resources used), 746,924 um of
wire. Its setup repair ended at +0.04 ps, worst at
``u_pattern.guard_squares[3][13]``, and hold at +10.0 ps. An own STA session
on the global route database (load_design, ``estimate_parasitics
-global_routing``, without the flow's own layer settings) read a worst
slack of -11.3 ps, lower than the +0.04 ps at which the flow's repair had
ended; the difference was not traced in this run (in run top-19 the flow's
own global route report reads the same figure as such a session). It read:

- through any ``update_leak`` copy: +0.8 ps at ``write_word[231]``; at the
  ``update_old`` endpoints: +1.8 ps. In top-17 the one LEAK register gave
  the worst path of the top at sign-off, -21.1 ps.
- slew at ``clkbuf_far_1/A`` (the leaf of ``g_lane[3].tile_rst_n``): 197.3 ps;
  ``clkbuf_far_2/A``: 53.6 ps. In top-17 the same kind of pin read 323.8 ps
  at FF once routed.

These are estimates before the detailed route. The routed and signed-off
figures come from run top-19, on the final tile-10.
