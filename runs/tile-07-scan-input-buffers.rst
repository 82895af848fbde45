tile-07: scan input buffers and a setup margin on the SLVT tree
===============================================================

Run tile-07 is the tile's flow of run tile-06 with two changes for its two
misses, built by ``make signoff LEVELS=tile RECORD=1`` in the work area of
tile-06, which holds no top:

- each ``scan_in`` gets a ``BUFx2`` beside its pin when the chains are
  stitched (flow/common/scan_out_buffers.tcl, flow/common/scan_stitch.tcl).
  The placement's own port buffers go in before the chains exist, so a scan
  input had a buffer only where a later repair put one, and tile-06's
  ``scan_in[1]`` had none;
- the repairs after the tree and at global route keep a 10 ps setup margin
  (``SETUP_SLACK_MARGIN``): tile-06's repair at global route ended at
  -0.1 ps and sign-off read -9.4 ps.

It took three starts. The first stopped in the tree step: the scan input
buffers were marked dont_touch, and the hold repair found no load behind
``scan_in[2]`` that it could buffer (RSZ-3009); the mark was taken off. The
second was killed by the kernel for memory in its detailed route at 21:45
(20 GB, beside top-14's routed ECO and the tile sign-off run that top-14's
``make signoff`` started beside it); its oom_score_adj of 1000 made it the one
to go. Its route ran again from 23:48, after top-14's ECO.

First build: the port on a new net
----------------------------------

The second start's buffer put the port on a new net and left the chain's
first flop on the old one, which kept the port's name. Sign-off (00:28) read
that as the port driving the net that the buffer drives: SIGNOFF FAIL on
structure (four buffer inputs undriven, four ports with two drivers) and on
two pending rows with nothing left under them (slack and port buffers). The
tile floorplan rules failed too: the chain walk did not pass the new buffer.
Its other figures, from the same sign-off run:

================================= ============== =======================
figure                            tile-06        tile-07, first build
================================= ============== =======================
setup slack, func, SS             -9.4 ps        +4.3 ps (the same path)
hold slack, func, FF              +3.0 ps        +4.9 ps
port buffers                      scan_in[1]     all
                                  without
clock latency, mean at SS         197 ps         198 ps
port-register skew, SS            not read       16.7 ps
clock slew, TT                    23.9 ps        23.7 ps
cell area                         8,186.9 um2    8,184.6 um2
power on the workload             15.559 mW      15.599 mW
static IR drop, VDD and VSS       0.190% and     0.185% and 0.174%
                                  0.259%
================================= ============== =======================

Since commit b1d695d the port keeps its net and the chain's loads move to a
new net behind the buffer, and the floorplan rules follow a chain through its
input buffer. The rules' new walk passed on this build's placed database and
on tile-05's.

Second build
------------

At commit b1d695d's flow files the tile ran again from synthesis (00:37,
route 00:50 to 01:25, 28 min of it detailed at 8 threads, 0 violations;
sign-off 01:29 to 01:40). Sign-off: SIGNOFF FAIL, 24 checks passed, slack
failed. ``make signoff LEVELS=tile`` ended ``9 passed, 1 failed``; the
floorplan rules passed, the chain walk through each input buffer included.

================================= ============== ======================= =======================
figure                            tile-06        tile-07, first build    tile-07, second build
================================= ============== ======================= =======================
setup slack, func, SS             -9.4 ps        +4.3 ps                 -2.4 ps, one endpoint
                                                                         (the same path:
                                                                         ``u_metric.y_outer[4]``
                                                                         to
                                                                         ``u_distance.row_min[79]``)
hold slack, func, FF              +3.0 ps        +4.9 ps                 +4.9 ps
structure                         pass           fail (port nets)        pass
port buffers                      scan_in[1]     all                     all
                                  without
port-register skew, SS            not read       16.7 ps                 16.7 ps
clock slew, TT                    23.9 ps        23.7 ps                 22.0 ps
cell area                         8,186.9 um2    8,184.6 um2             8,184.8 um2
power on the workload             15.559 mW      15.599 mW               15.6 mW
static IR drop, VDD and VSS       0.190% and     0.185% and 0.174%       0.185% and 0.175%
                                  0.259%
================================= ============== ======================= =======================

The two builds differ only in the scan input buffers' nets, and the one path
came out 6.7 ps apart: the margin of 10 ps at global route leaves that path
within a few ps of zero after the detailed route. The miss stands in
signoff/pending. The sign-off record that the run wrote in its own work area
was not taken into runs/signoff.csv, which keeps tile-05's. tile-05 stays the
tile of record, and the tile of tops 12 to 14.
