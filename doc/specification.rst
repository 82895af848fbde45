gabbro-sdm specification
========================

gabbro-sdm is a soft demapper for one sixteenth of a 140.8 GBd dual-polarization
coherent receiver. On every cycle of clk_dsp (1.1 GHz, 140.8 GBd / 128) it takes
eight received DP-8QAM symbols and returns six max-log LLRs for each. The noise
of a symbol depends on the power of its neighbours, so every symbol is first
given a 4-bit bin from the 4D power of the two symbols on each side, and its
distances are measured with that bin's inverse covariance and mean shift. The
statistics behind each bin are learned from decoded symbols that the FEC returns
on the feedback port.

The block is built in two levels: the top, ``gabbro_sdm``, and eight copies of
the hardened tile ``sdm_tile``, one per symbol lane. Ports, registers and the
configuration packets are given in the gabbro-sdm interface document. This
document gives the function, bit for bit, and the implementation plan.

Constellation and number formats
--------------------------------

A sample lane is 32 bits: XI in bits 7:0, XQ in 15:8, YI in 23:16 and YQ in
31:24, each a signed 8-bit integer in sample LSBs. Component index ``a`` is 0
(XI), 1 (XQ), 2 (YI), 3 (YQ).

Each polarization carries an 8QAM point on two rings. The point index ``i`` has
three bits: bit 2 selects the ring and bits 1:0 are Gray-coded around it.
Coordinates are given in units of 8 LSB (``q``) and in LSB (``P = 8 q``).

===== ========== ========== ==========
index q          P (LSB)    ring
===== ========== ========== ==========
0     ( 3,  3)   ( 24, 24)  inner
1     (-3,  3)   (-24, 24)  inner
2     ( 3, -3)   ( 24,-24)  inner
3     (-3, -3)   (-24,-24)  inner
4     ( 8,  0)   ( 64,  0)  outer
5     ( 0,  8)   (  0, 64)  outer
6     ( 0, -8)   (  0,-64)  outer
7     (-8,  0)   (-64,  0)  outer
===== ========== ========== ==========

A 4D point ``k`` is the X point ``i = k[2:0]`` and the Y point ``j = k[5:3]``.
LLR bits 0 to 2 belong to ``i`` and bits 3 to 5 to ``j``.

In this document ``>>>`` is an arithmetic right shift (floor division by a
power of two), ``sat_n`` clamps to the signed n-bit range, and every other
operation is exact on unbounded integers.

Pattern unit
------------

The power of a symbol is ``p = (XI^2 + XQ^2 + YI^2 + YQ^2) >> 7``, 10 bits
(0 to 512). Lane ``s`` of a vector (0 to 7) has an extended neighbourhood with
lanes -2 and -1 taken from ``guard_n_in`` and lanes 8 and 9 from
``guard_s_in``:

- ``L = p(s-2) + p(s-1)`` and ``R = p(s+1) + p(s+2)``
- ``class(x) = [x >= T1] + [x >= T2] + [x >= T3]`` with T1 to T3 from THRESH
- ``bin = {class(R), class(L)}``, so bits 1:0 come from the lower lanes

A neighbour from a vector whose ``sample_valid`` was low counts as power 0. For
the guard lanes this uses the instance's own ``sample_valid`` of the vector
that the guard select names (the chip's instances run in lock step).

Guard vector select
~~~~~~~~~~~~~~~~~~~

GUARD gives each side a vector select ``V`` (previous -1, current 0, next +1)
and a link flag ``K`` that says whether the chip puts one register on that
guard link. For a vector captured at edge ``t``, the guard symbols are those on
``guard_x_in`` at edge ``t + 1 + K + V``. Edge ``t + 3`` is the latest, so
every link may hold one register, and the pattern unit waits for it. Inside
the array ``V = 0``. The first instance of the chip takes its north guards from
the last (``V = -1``) and the last its south guards from the first
(``V = +1``), both over a registered link (``K = 1``).

Tile
----

Each tile holds a table of ``N_BINS`` entries. An entry has ten inverse
covariance mantissas ``M`` (upper triangle, 10-bit signed), four mean shifts
``mu`` (9-bit signed, half-LSB units), a 5-bit LLR shift ``lsh`` and a valid
bit. ``N_BINS`` is 16, so the 4-bit bin indexes the table directly.

For a symbol ``x`` with bin ``b``, using entry ``b``:

1. ``e_a = 2 x_a - mu_a`` (10-bit signed, half-LSB units)
2. ``v_a = sum_b M_ab e_b`` with ``M`` symmetric (21-bit signed), and
   ``w_a = v_a >>> 4``
3. ``A(i) = qx_i' Mxx qx_i - 2 qx_i' (w_0, w_1)`` with
   ``Mxx = [[M00, M01], [M01, M11]]``
4. ``B(j) = qy_j' Myy qy_j - 2 qy_j' (w_2, w_3)`` with
   ``Myy = [[M22, M23], [M23, M33]]``
5. ``C(i,j) = 2 qx_i' Mxy qy_j`` with ``Mxy = [[M02, M03], [M12, M13]]``
6. ``D(i,j) = (A(i) + B(j) + C(i,j)) >>> 2`` (21-bit signed)
7. ``mx(i) = min_j D(i,j)`` and ``my(j) = min_i D(i,j)``
8. for X bit ``n``: ``h0 = min mx(i)`` over ``i`` with bit ``n`` clear, ``h1``
   the same with the bit set; Y bits likewise from ``my``
9. ``LLR = clamp(((h1 - h0) LLR_SCALE + H) >>> lsh, -31, 31)``, rounded to
   nearest with ``H = 2^(lsh-1)`` for ``lsh > 0`` and 0 otherwise

``D`` is the Mahalanobis distance ``(e - p)' M (e - p)`` in half-LSB units,
less the term ``e' M e`` that every point shares, divided by 1024. A positive
LLR favours a 0 bit. A symbol whose entry is not valid gets six LLRs of 0.

No step limits ``D``, so every LLR is step 9 applied to the exact distances.
With ``|e_a| <= 511`` and ``|M_ab| <= 512``, ``|w_a|`` is at most 65,408,
``|A|`` and ``|B|`` at most 1,079,296 (an outer point) and ``|C|`` at most
65,536, so ``|D| <= 556,032``. The distances and the minima therefore take
21 bits, and ``h1 - h0`` takes 22.

At the tile's ports a sample and ``llr_scale`` are taken together at T0, and
the LLRs leave T9 nine edges later. A table write taken at an edge lands at the
next edge, so a sample uses every write taken at an earlier edge.

Estimator
---------

A feedback item carries ``{bin[3:0], point[5:0], sample[31:0]}``. Its residual
is ``r_a = clamp(x_a - P_a(point), -63, 63)``.

The statistics of one bin form a 276-bit word:

============ ======= ===================================================
bits         format  field
============ ======= ===================================================
17:0 ...     s18 F10 first moments m0 to m3 (18 bits each, from bit 0)
71:0 end
271:72       s20 F7  second moments s00 s01 s02 s03 s11 s12 s13 s22 s23 s33
275:272      u4      item count, saturating at 15
============ ======= ===================================================

``Fn`` means ``n`` fraction bits. SRAM ``n`` (0 to 5) holds word bits
``46n+45 : 46n``. Each item updates every field with the leaky mean

``new = old + ((X - old + H) >>> k)``, ``H = 2^(k-1)`` for ``k > 0`` and 0 for ``k = 0``

where ``X = r_a << 10`` for ``m_a`` and ``X = (r_a r_b) << 7`` for ``s_ab``, and
``k`` is LEAK (0 to 7). Every field keeps at least seven fraction bits, so the
rounding carries no bias at the largest ``k``.

There are 32 words: address ``{bank, bin}``. Each bin has a bank bit ``B``
(accumulating word ``{B, bin}``, frozen word ``{~B, bin}``), a touched flag and
a fresh flag. Each word has a seeded flag, and a word that is not seeded reads
as the default statistics: ``m = 0``, ``s_aa = SIGMA0SQ``, ``s_ab = 0`` for
``a != b``, count 0. An update reads the frozen word if the bin is fresh and
the accumulating word otherwise, writes the accumulating word, sets its seeded
flag and the bin's touched flag, and clears fresh. Items are applied in the
order in which they were accepted on ``fb_*``.

A freeze is requested by CONTROL.FREEZE, or automatically when AUTO_FREEZE is
set and ``max(FREEZE_COUNT, 1)`` items have been applied since the last
freeze. From the request on, no item is applied until the freeze is taken. It
is taken once the inverter has finished and no update is in flight, and for
every touched bin it flips ``B``, sets fresh, clears touched and marks the
bin for inversion. The count of items since the last freeze restarts at 0
at each freeze and at the adaptation reset, and saturates at 65,535. Where it
already reaches FREEZE_COUNT when FREEZE_COUNT is written or AUTO_FREEZE is
set, the freeze is requested at once and covers every counted item. A FREEZE
written while a freeze is pending joins it. A freeze with no touched bin is
taken and counted, and marks no bin.

Inverter
--------

The inverter works through the marked bins in ascending order. For each it
reads the frozen word, skips the bin (ERR_SKIP) if that word is not seeded or
its count is below MIN_COUNT, and otherwise computes a table entry as below and
writes it to all eight tiles. A failed pivot keeps the old entry and counts in
ERR_PIVOT. All quantities are integers.

1. ``C_ab = s_ab - ((m_a m_b + 2^12) >>> 13)`` for ``a <= b``, then
   ``C_aa += COV_FLOOR`` (F7).
2. For ``j = 0..3``:

   - ``D_j = C_jj - sum_{k<j} ((L_jk E_jk + 2^13) >>> 14)``
   - fail if ``D_j < max(PIVOT_FLOOR, 64)``
   - ``R_j = floor(2^31 / D_j)``
   - for each ``i > j``:
     ``E_ij = C_ji - sum_{k<j} ((L_jk E_ik + 2^13) >>> 14)`` and
     ``L_ij = sat20((E_ij R_j + 2^16) >>> 17)`` (F14)

3. ``X = L^-1`` with ``X_ii = 2^14`` and, for ``i > j``,
   ``X_ij = sat20(-sum_{k=j..i-1} ((L_ik X_kj + 2^13) >>> 14))``.
4. ``W_ab = sum_{k=b..3} T_kab R_k`` for ``a <= b``, with
   ``T_kab = (X_ka X_kb + 2^13) >>> 14``. ``W`` is ``C^-1`` in F38.
5. ``p`` is the bit index of the most significant one of the largest diagonal
   ``W_aa`` (a diagonal of 0 or less fails as a pivot), and
   ``sh = max(p - 8, 0)``.
6. ``M_ab = clamp((W_ab + H) >>> sh, -511, 511)`` with ``H = 2^(sh-1)`` for
   ``sh > 0`` and 0 otherwise.
7. ``lsh = clamp(35 - sh, 0, 31)`` and ``mu_a = clamp((m_a + 2^8) >>> 9, -256, 255)``.

Then ``d = (e - p)' M (e - p)`` equals ``2^(40-sh)`` times the distance in
units of the noise, and with ``lsh = 35 - sh`` the LLR output is
``LLR_SCALE / 16`` LSB per nat. With 64 LSB^2 of noise, for example, the
diagonal is 256, ``sh = 24`` and ``lsh = 11``.

The default entry is the result of these steps on the default statistics. At
the end of a clk_dsp reset, and on CONTROL.LOAD_DEFAULTS, the inverter computes
it once and writes it to every bin of every tile.

Pipeline and latency
--------------------

Edge 0 captures ``sample_data``. The budget is 20 cycles to ``llr_data``, and
the pipeline uses 19: one more than the first plan, because every guard link
may hold one register of the chip's.

====== ======== ====================================================================
edge   unit     register
====== ======== ====================================================================
0      top      sample port register, which also drives ``guard_n_out`` and ``guard_s_out``
1-3    pattern  guard port registers (edge ``t + 1 + K + V``), squares of own lanes
4-5    pattern  squares and 4D power of the guard lanes, powers aligned by vector
6      pattern  neighbour sums, threshold compares, bin, with the lane's sample
7      spine    sample, bin and valid beside each tile
8      tile     input register (T0)
9      tile     table read by bin and mean-shift subtraction (T1)
10-11  tile     ``v = M e``, point terms of the entry (T2, T3)
12     tile     ``A``, ``B`` and ``C`` terms (T4)
13     tile     64 distances (T5)
14-16  tile     min reduction, two compare levels a cycle (T6 to T8)
17     tile     LLR subtract, scale, saturate, tile output register (T9)
18     spine    LLR register beside each tile
19     top      ``llr_data`` port register
====== ======== ====================================================================

Clock tree
----------

Skew is at most 100 ps and insertion at most 595 ps for each clock, counted
from the clock port to every register and register-file clock pin across both
levels, at SS with the late derate. Skew is the spread between the earliest
and the latest of those arrivals. The split is about 300 ps on the top's trunk
and 250 ps inside a tile, with 45 ps kept in hand. The tile's port budgets
count from its mean clock arrival, and the top's tree allows for the
insertion that the tile's view gives.

Units
-----

============== ============================================================
module         function
============== ============================================================
gabbro_sdm     top: port registers, spine registers, unit instances
sdm_pattern    pattern unit: guard window, powers, bins
sdm_config     cfg_in skid buffer, packet decoder, registers, cfg_out register
sdm_broadcast  table write arbiter and broadcast register
sdm_fb_port    clk_fec port registers, skid buffer and FIFO write side
sdm_fb_fifo    8-entry feedback FIFO with Gray pointers
sdm_reset      reset synchronizers and the adaptation reset handshake
sdm_estimator  residuals, moments, SRAM read-modify-write, banks and freeze
sdm_inverter   LDL' inversion and table entry
sdm_tile       one lane: table, metric, distances, min reduction, LLR
sdm_sync       two-stage synchronizer
sdm_clock_gate integrated clock gate with test enable
sdm_sram_32x46 wrapper of one 32 x 46 two-clock register file
============== ============================================================

Size and the number of bins
---------------------------

The first synthesis of the tile at 909 ps (ABC's delay script, ASAP7 LVT, RVT
and SLVT) gave 59,051 cells and 7,188 um2, of which 5,789 are flops. A
separate synthesis of each unit (RVT only, for the split) gave:

==================== ======= =======
unit                 cells   flops
==================== ======= =======
sdm_tile_distance    17,001  1,024
sdm_tile_metric      10,995  1,401
sdm_tile_min         5,913   448
sdm_tile_llr         5,364   312
sdm_tile_table       3,795   2,272
==================== ======= =======

The plan expected about 30,000 cells a tile and asked for ``N_BINS`` (4 to 16)
to be set nearest to that. Only the table scales with ``N_BINS``: 4 bins would
save about 2,800 cells and 700 um2, and leave the tile near 56,000 cells.
``N_BINS`` stays at 16, because no allowed value comes near 30,000 and folding
the bins would weaken every table. The count stays listed as a miss against the
estimate. The top synthesizes to 49,866 cells, against an estimate of 17,000.

RTL freeze
----------

The RTL is frozen from the first full pass through both levels. The outlines
are fixed with it, as derived in the floorplan notes (sections Tile outline
and Top level):

========== =================== ======================================
level      die                 reason
========== =================== ======================================
sdm_tile   114.75 x 142.83 um  core 15,838 um2 from the first netlist's
                               7,101 um2 with 16% growth at 52%; the
                               routed tile ends at 51.9%
gabbro_sdm 488.43 x 394.20 um  four tiles across and two rows with the
                               spine between, aspect 0.807
========== =================== ======================================

The synthesized sizes stay as in the section above, except that the top now
has 50,880 cells after its response skid buffer and the inverter's second
low sum. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

Changes after the freeze:

- The clock gate wrapper (``sdm_clock_gate``) instantiates the kit's
  ``ICGx5`` in SLVT in place of the LVT ``ICGx2``. Reason: the flat clock
  report of run top-12 found clk_dsp's insertion at 697.0 ps against 595 ps;
  in trials of the tree step on tile-05's placement the root gate's output
  had 110 ps of slew and the gate and the buffer behind it took 116 ps, and
  with the stronger gate the tile's registers came 38 ps earlier (run
  top-13's record). The gate's function and pins are unchanged.
