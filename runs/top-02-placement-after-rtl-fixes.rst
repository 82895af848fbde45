top-02: placement after the timing fixes in the RTL
===================================================

The top was synthesized again after three RTL changes and placed on the same
floorplan, with setup repair after global placement (as in the tile) and the
top's four scan chains stitched by location.

- ``cfg_out_ready`` now drives only the load enables of the response output
  register and of a one-word skid register behind it. The decoder and the
  counters stall on the skid register's valid bit.
- ``fb_ready`` counts an arriving item on every edge at which ready is high,
  so ``fb_valid`` is off its path.
- The inverter forms both low sums of the accumulator (plain and scaled) and
  selects after the adds.
- The flow's own SDC gives ``scan_en`` and ``test_mode`` eleven clk_dsp
  periods, since they change only at the 10 ns shift period. Sign-off holds
  both at a constant in each mode.

Synthesis gave 50,880 cells (the size limit allows 51,000), 1,014 more than
top-01. After placement the flow's report read at SS, ideal clocks::

    slow: setup WNS -71.0 ps, TNS -121.8 ps
      -71.0   311.1  scan_in[35] -> u_feedback.u_fifo.entry[3][25]$_DFFE_PP_/SI
      -50.8   226.8  u_feedback.u_port.port_data[2]$_DFF_P_/QN -> scan_out[35]

Only the two scan ports of the clk_fec chain missed. They were constrained on
clk_dsp, so the path crossed clocks. With both ports timed on clk_fec the
same placement reads::

    WNS 0.13 ps
    llr_data[159] (output)                427.00  426.87    0.13 (MET)
    u_feedback.u_estimator.update_product[25]$_DFF_P_/D    858.95  858.42    0.53 (MET)

================================ ========== ==========
figure                           top-01     top-02
================================ ========== ==========
synthesized cells                49,866     50,880
setup WNS at SS (ps)             -373       +0.13
setup TNS at SS (ps)             -733,917   0
cells after placement            not read   56,354
spine cell area (um2)            7,800      7,910
================================ ========== ==========

Hold was not judged here. Before the tree the tiles' views clock their
outputs about 60 ps ahead of the top's ideal edge, so the fast corner reads
-72 ps at the spine LLR registers, which the top's tree is expected to
absorb. The tile views were still those of the tile's trial tree.
