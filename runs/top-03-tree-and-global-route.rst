top-03: tree, global route and two stopped detailed routes
==========================================================

The top was placed again from its global placement with each of its own
chains ending on the flop nearest its scan_out pin, after the first tree had
shown scan_out[34] at -350 ps in func mode (its chain ended across the die).
The tree was then built with the tile's views taken from the tile's global
route (insertion 280 to 314 ps at SS). The register files' clock pins left the
tree before CTS and joined the leaf of their nearest estimator flop after it.

From the flow's logs at SS, on estimated parasitics:

=================================== ==========================
figure                              value
=================================== ==========================
setup WNS after the tree            +0.039 ps
hold buffers after the tree         3,983
setup WNS after global route        +0.050 ps
hold buffers after global route     413
global route overflow               0 on M2 to M7
design area after global route      140,690 um2 (74%, tiles included)
=================================== ==========================

Detailed routing did not finish. Both attempts (six threads) were stopped by
the machine's memory limit at 17 to 18 GB while other jobs ran, the second
after 76 minutes, when its first pass had ended with 17,496 violations
(the tile's first pass had 12,709 and converged to none). A third attempt
was started on eight threads. No sign-off run of the top exists yet, so its
timing, power, drop and deck figures are still open.
