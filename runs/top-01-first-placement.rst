top-01: first placement of the top
==================================

The top was synthesized with the tile as a hardened macro, from views of the
placed tile, and placed with the eight tiles in two rows (the north row
mirrored) and the six register files in the spine centre. The picture is
runs/top_placed.png.

From the detailed placement report at SS::

    tns max -1370561.75
    wns max -532.69

This run is not yet diagnosed here. The top's own cells sit in the spine
centre around the register files and along the spine's edges beside the
tiles. The timing of the top is still open.
