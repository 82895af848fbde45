gabbro-sdm interface
====================

This is what is seen at the ports of ``gabbro_sdm`` and in its registers. Every
port is registered at the edge of the block. Times are in cycles of the clock
named for the port, and edge 0 of a vector is the clk_dsp edge that captures its
``sample_data``.

Ports
-----

=============== ==== ====== ======= =====================================================
port            dir  width  clock   function
=============== ==== ====== ======= =====================================================
clk_dsp         in   1              1.1 GHz symbol clock
clk_fec         in   1              825 MHz FEC clock, asynchronous to clk_dsp
rst_dsp_n       in   1      async   reset of the clk_dsp domain, active low
rst_fec_n       in   1      async   reset of the clk_fec domain, active low
sample_valid    in   1      clk_dsp the eight lanes of sample_data are a symbol vector
sample_data     in   256    clk_dsp lane ``s`` in bits ``32s+31 : 32s``
llr_valid       out  1      clk_dsp llr_data holds the LLRs of one vector
llr_data        out  288    clk_dsp lane ``s`` in bits ``36s+35 : 36s``, LLR bit ``n`` in ``6n+5 : 6n``
guard_n_out     out  64     clk_dsp lanes 0 (bits 31:0) and 1 (63:32) of sample_data, one cycle late
guard_s_out     out  64     clk_dsp lanes 6 (bits 31:0) and 7 (63:32) of sample_data, one cycle late
guard_n_in      in   64     clk_dsp lanes -2 (bits 31:0) and -1 (63:32), from the north neighbour's guard_s_out
guard_s_in      in   64     clk_dsp lanes 8 (bits 31:0) and 9 (63:32), from the south neighbour's guard_n_out
cfg_in_valid    in   1      clk_dsp configuration request stream
cfg_in_ready    out  1      clk_dsp
cfg_in_data     in   32     clk_dsp
cfg_out_valid   out  1      clk_dsp configuration response stream
cfg_out_ready   in   1      clk_dsp
cfg_out_data    out  32     clk_dsp
fb_valid        in   1      clk_fec feedback stream
fb_ready        out  1      clk_fec
fb_data         in   42     clk_fec ``{bin[3:0], point[5:0], sample[31:0]}``
scan_en         in   1      shift   scan shift enable
test_mode       in   1      shift   holds every clock gate open
scan_in         in   36     shift   chains 0 to 31 are the tiles' (four each, tile ``t`` has ``4t`` to ``4t+3``), 32 to 35 the top's
scan_out        out  36     shift
=============== ==== ====== ======= =====================================================

Streams
-------

``cfg_in``, ``cfg_out`` and ``fb`` are valid/ready streams: a word moves on an
edge at which both are high. A source must hold valid and data until the word
moves. ``cfg_out_ready`` goes only to the load enables of the output register
and of a one-word skid register behind it, so ``cfg_out`` moves one word every
cycle under steady ready, and a sink whose ready follows valid one cycle late
sees every word once. The decoder stalls only when the skid register is full.
``cfg_in_ready`` and ``fb_ready`` come from registers and may drop at any time.
``cfg_in_ready`` drops for the cycle after each header word and while a read
response is being sent, because every word is decoded on the edge after it
moves and never waits in a buffer.
``sample_*`` has no back-pressure and is never stalled.

``scan_en`` and ``test_mode`` are static in each mode. They may change only
while both clocks are stopped or run at the shift period of 10 ns, so the
constraints give their paths eleven clk_dsp periods.

Sample to LLR
~~~~~~~~~~~~~

The LLRs of a vector captured at edge ``t`` leave the ``llr_data`` register at
edge ``t + 19``, with ``llr_valid`` high. Every vector with ``sample_valid`` low
gives ``llr_valid`` low 19 cycles later, and ``llr_data`` is then don't-care.

Configuration packets
---------------------

A packet on ``cfg_in`` is a header word and, for a write, its data words.

======== ====== =============================================
bits     field  meaning
======== ====== =============================================
31:28    op     1 write, 2 read; any other value is an error
27:24           0
23:16    count  number of words, 0 to 255
15:8            0
7:0      addr   first register address, incremented per word, modulo 256
======== ====== =============================================

- A write carries ``count`` data words. Writes to read-only or unmapped
  addresses are dropped and counted in CFG_ERRORS. A write gives no response.
- A read carries no data. Its response on ``cfg_out`` is a header with op 0xA,
  the same count and address, then ``count`` words. Unmapped addresses read 0
  and count in CFG_ERRORS. The words of a read are read in address order, so
  CFG_ERRORS in a packet counts the errors of the words before it.
- A header with another op is dropped with its error response, a header word
  with op 0xE, count 0 and the address, and counts in CFG_ERRORS. The words
  after it are taken as a new header.
- Packets are served in order, so a read after a write returns the written
  value. While a response cannot leave, ``cfg_in`` stalls.

Registers
---------

Every register is 32 bits; unused bits read 0. W1 bits act when written with 1
and read 0.

==== ============= ==== ===================== ===============================================
addr name          kind reset                 fields
==== ============= ==== ===================== ===============================================
0x00 ID            RO   0x53444D01
0x01 CONTROL       RW   0x00000002            [0] FREEZE (W1), [1] AUTO_FREEZE, [2] CLEAR_COUNTERS (W1), [3] LOAD_DEFAULTS (W1)
0x02 THRESH        RW   T1 60, T2 82, T3 104  [9:0] T1, [19:10] T2, [29:20] T3
0x03 GUARD         RW   0x00000011            [1:0] north V (0 previous, 1 current, 2 next, 3 as 1), [2] north K, [5:4] south V, [6] south K
0x04 LEAK          RW   5                     [2:0] k
0x05 FREEZE_COUNT  RW   1024                  [15:0] items per automatic freeze (0 acts as 1)
0x06 COV_FLOOR     RW   128                   [15:0] added to the covariance diagonal, F7 LSB^2
0x07 PIVOT_FLOOR   RW   64                    [19:0] least pivot, F7 LSB^2 (values below 64 act as 64)
0x08 SIGMA0SQ      RW   8192                  [19:0] default variance, F7 LSB^2, below 2^19
0x09 LLR_SCALE     RW   32                    [7:0] LLR LSBs per nat, times 16
0x0A MIN_COUNT     RW   1                     [3:0] least item count of a frozen word that is inverted
0x10 STATUS        RO                         [0] feedback queued or in flight, [1] freeze pending, [2] inverter busy, [3] every bin of every tile holds a valid entry
0x11 FB_ITEMS      RO   0                     feedback items applied, wrapping
0x12 FREEZES       RO   0                     freezes taken
0x13 TABLE_WRITES  RO   0                     table writes, inverter and direct
0x14 ERR_PIVOT     RO   0                     bins kept for a failed pivot
0x15 ERR_SKIP      RO   0                     bins skipped as unseeded or below MIN_COUNT
0x16 CFG_ERRORS    RO   0                     bad opcodes and bad addresses
0x20 TABLE_STAGE0  RW   0                     entry bits 31:0 for a direct table write
0x21 TABLE_STAGE1  RW   0                     entry bits 63:32
0x22 TABLE_STAGE2  RW   0                     entry bits 95:64
0x23 TABLE_STAGE3  RW   0                     entry bits 127:96
0x24 TABLE_STAGE4  RW   0                     [12:0] entry bits 140:128
0x25 TABLE_COMMIT  WO                         [3:0] bin, [4] every bin; writes the staged entry to every tile
==== ============= ==== ===================== ===============================================

Counters are cleared by a clk_dsp reset and by CLEAR_COUNTERS. An event in the
same cycle as CLEAR_COUNTERS may or may not be counted. TABLE_WRITES counts one
for each entry broadcast (a TABLE_COMMIT, an inverter entry or a default load),
also for one that writes every bin. A default load whose pivot fails counts
once in ERR_PIVOT and writes no entry. TABLE_COMMIT reads 0, and a read of it
is no error.

SIGMA0SQ must be below 2^19. The statistics fields are s20, so a larger value
would read as a negative variance in an unseeded word while the default entry
takes it unsigned. No learned variance reaches 2^19, because residuals are
clamped to +/-63.

An item that moves on ``fb_*`` enters the FIFO at the first clk_fec edge after
its transfer, or later while the FIFO is full. STATUS[0] is set at most three
clk_dsp cycles after that edge and stays set while an item is in the FIFO or
the estimator. With clk_fec running at its rated frequency it stays set until
every accepted item has been applied, so a 0 read three or more clk_dsp cycles
after the first clk_fec edge that follows the last transfer shows that every
item has been applied. Items still in the port when clk_fec stops (one that
moved at the last edge, and any held there while the FIFO was full, however
many edges before the stop it moved) wait there, unseen by STATUS[0], until
clk_fec runs again. With clk_fec much slower than clk_dsp, STATUS[0] can also
fall for a few cycles while items wait in the port for room in a full FIFO.
FB_ITEMS, against the number of transfers, shows every case.

The table entry is
``{lsh[4:0], mu3, mu2, mu1, mu0, M33, M23, M22, M13, M12, M11, M03, M02, M01, M00}``
with M00 in bits 9:0 and ``mu0`` in bits 108:100 (see the specification).

Resets
------

``rst_dsp_n`` and ``rst_fec_n`` are asynchronous inputs, each passed through a
two-stage synchronizer in its own clock. Each must stay low for at least 16
cycles of clk_dsp and 12 cycles of clk_fec, with both clocks running. That
length covers the synchronizers, the handshake between the domains, the
one-cycle latency of every clock gate and the clearing of every pipeline.
Outside a reset clk_fec may stop. ``fb_*`` then waits and the rest of the block
runs on.

The feedback path has its own reset, the adaptation reset, which both inputs
cause. The clk_fec side enters it first: ``fb_ready`` falls, and one clk_fec
cycle later the FIFO's write side is cleared. The clk_dsp side (FIFO read side,
estimator, bank and seeded flags, inverter) follows only on an acknowledgement
brought back into clk_dsp. It ends when both inputs are high again.

================ ===================================================================
reset            effect
================ ===================================================================
rst_dsp_n alone  ``cfg_in_ready`` falls first and the configuration logic is cleared one
                 cycle later; registers take their reset values; ``llr_valid`` and
                 ``cfg_out_valid`` go low; samples are dropped; every table entry
                 becomes invalid; the adaptation reset follows
rst_fec_n alone  the adaptation reset: queued and in-flight feedback is dropped and the
                 statistics return to the default; tables, registers and the LLR path
                 run on
both             both of the above
================ ===================================================================

A vector captured at one of the first four clk_dsp edges after ``rst_dsp_n``
rises may be dropped, and every later vector is processed.

After a clk_dsp reset, once the adaptation reset has also ended, the inverter
writes the default entry to every bin. It lands, and STATUS[3] rises, within
300 clk_dsp cycles and 4 clk_fec cycles after ``rst_dsp_n`` rises, or after
``rst_fec_n`` rises if that is later, plus the cycles that direct writes hold
the inverter off. The clk_fec cycles are those of the reset handshake. Until then a symbol
gets LLRs of 0 and STATUS[3] is low. A default load that is pending or under
way when an adaptation reset starts lands after that reset ends. No port
accepts a transfer while the logic behind it is in reset, and every port
accepts one in the first cycle after its ready rises.

Order where requests meet
-------------------------

- **Table write against a symbol of its bin.** A symbol captured at edge ``t``
  uses the tables as they stand after edge ``t + 8``. A direct write whose
  TABLE_COMMIT word moves at edge ``m`` lands at edge ``m + 5``, so a vector
  captured at edge ``t`` uses the new entry exactly when ``t >= m - 3``. The inverter takes 280 cycles a bin (one
  more for every cycle that a direct write or the estimator holds it off), so
  the ``k``-th marked bin of a freeze lands at most ``280 k`` cycles after the
  freeze is taken, plus those hold-offs. A freeze is taken once the inverter
  has finished and no update is in flight. With the inverter idle and no update
  in flight, the ``k``-th marked bin lands by ``280 k + 7`` cycles after the
  FREEZE word moves. The entry is written whole in one cycle in all
  tiles, so a symbol sees either the old or the new entry, never a mix.
- **Feedback update against freeze and inverter read.** Items are applied in
  acceptance order, and a freeze takes exactly the items applied before it. An
  automatic freeze covers exactly FREEZE_COUNT items, except where the count of
  items since the last freeze already reaches FREEZE_COUNT when FREEZE_COUNT is
  written or AUTO_FREEZE is set. That freeze is requested at once and covers
  every counted item. The inverter reads frozen words only, which no update
  writes.
- **Default load against marked bins.** A default load is served before every
  marked bin whose inversion has not started, so bins inverted before it end
  with the default entry. Each LOAD_DEFAULTS gives one load, also one written
  while another is being computed.
- **Parameter write against an item or a bin under way.** An item takes one
  value of LEAK and SIGMA0SQ, and a bin or default load one value of
  COV_FLOOR, PIVOT_FLOOR, SIGMA0SQ and MIN_COUNT, old or new. Once STATUS[2:0]
  reads 0, the next one takes the new value.
- **Datapath register write against a vector.** THRESH, GUARD and LLR_SCALE
  change for a whole vector at once. Vectors within 24 cycles of the write may
  use either value. As built, a write whose word moves at edge ``w`` reaches
  LLR_SCALE for vectors with ``t >= w - 5``.
- **cfg_in against a back-pressured cfg_out.** A read response waits in the
  output register and cfg_in stalls; no word is lost or sent twice.
- **A reset against a transfer in flight.** A transfer that moved before the
  ready fell is either applied whole or dropped whole by the reset.
