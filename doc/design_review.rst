Design review
=============

The plan was reviewed twice before and during the RTL work, by reading the
requirements and the plan and working concrete cases through them. Every case
below held against the plan as it then stood. The table gives the fix and the
bench run or flow run that covers it. Bench runs are named by their plusargs
(the verification notes, section Runs, list them).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``rst_dsp_n`` pulses with the link idle. The tile, estimator and
       inverter gates open only on activity, so no edge reaches their
       synchronously reset flops, and valid bits, seeded flags and inverter
       state survive the reset.
     - high
     - Every clock gate's enable includes its domain's reset. The gate's
       latency is counted in the minimum reset length.
     - ``test=reset_dsp`` and ``test=reset_both`` from a random start with the
       link idle, first symbols checked against the model
   * - After reset every bin is invalid, every LLR is 0, the FEC decodes
       nothing and no feedback ever arrives. SRAM words are never
       initialized.
     - high
     - Reset exit writes a default entry to every bin. A per-word seeded flag
       makes an unseeded word read as the default statistics.
     - reset runs (default table checked), ``test=freeze`` (statistics from
       post-reset feedback only)
   * - With 9-bit residuals a 20-bit second moment keeps 3 fraction bits and a
       truncating leaky update biases variances low, so at large ``k`` the
       covariance is not positive definite.
     - high
     - Residual clipped to +/-63, the update rounds to nearest, and every
       field keeps at least ``k`` fraction bits for the largest ``k`` (7).
     - every run that freezes, bit for bit against the model
   * - A two-word read response with ``cfg_out_ready`` registered first is
       either sent twice or livelocks.
     - high
     - ``cfg_out_ready`` drives the output register's load enable in the
       same cycle.
     - ``test=cfg`` with random ready and ready one cycle behind valid
   * - ``rst_dsp_n`` alone resets the estimator after 1.8 ns while
       ``fb_ready`` falls only after 3.6 ns, so three items are accepted and
       lost.
     - medium
     - Ordered assertion: the clk_fec side drops ``fb_ready`` first and the
       clk_dsp side enters reset on an acknowledgement.
     - reset runs at every phase of a feedback transfer
   * - A freeze lands between the read and the write of an update on the same
       bin, and the inverter reads the word before the update lands.
     - medium
     - A freeze is taken only with the update pipeline empty, and forwarding
       matches bank and bin.
     - ``test=freeze``, a freeze request in every cycle of a same-bin burst
   * - Twelve separate min trees over 32 candidates (372 compare-selects) put
       the tile near 37,800 cells.
     - medium
     - Shared reduction through ``mx(i)`` and ``my(j)``, 148 compare-selects,
       exact. The outline follows the first synthesis.
     - first tile synthesis, counts in the specification, section Size and the number of bins

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Seeding a word with its first item at full weight leaves a single noise
       sample in the mean and a covariance of about 0.4 of the truth after a
       64-item freeze at ``k`` = 7, and the inverter broadcasts it.
     - high
     - An unseeded word reads as the default statistics and the first item
       gets the normal leaky update. MIN_COUNT gates inversion.
     - ``test=freeze`` and ``test=corner``, against the model
   * - The guard link between the last and the first instance of a column
       must cross the chip in one cycle, and no register fits on it.
     - high
     - One vector of look-ahead: latency 19 cycles, and each side has a link
       flag ``K`` for one chip register on the link.
     - ``test=guard`` with every ``V`` and ``K``
   * - The estimator clock stops between an item's SRAM read and its write,
       and a following freeze flips the bank over the unfinished update.
     - high
     - The estimator gate stays open while any update stage is valid, a
       freeze or an inverter read is pending, or the adaptation reset is on.
     - ``test=freeze`` with feedback stopping before the request
   * - With a gap in ``sample_valid`` the previous and next vectors are not
       defined, and a window gated on valid holds a vector indefinitely.
     - medium
     - The window steps every clock, and a neighbour from an invalid vector
       counts as power 0.
     - ``test=guard`` with gaps in ``sample_valid``
   * - An input port accepts one transfer on the edge at which the logic
       behind it enters reset.
     - medium
     - Ready flops are cleared one cycle ahead of the logic behind them, in
       both domains.
     - reset runs, ready checked from the first cycle of each reset
