Verification
============

The top level is checked by one self-checking testbench, ``gabbro_sdm_tb``,
against an untimed bit-exact model of the specification. The bench drives
every port of one ``gabbro_sdm`` instance (``dut``), predicts every output
from the model and prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line.
It uses no DPI, writes no files, overrides no parameters and never looks
inside the design, so the same runs serve the RTL, the synthesized netlist and
the final netlist.

Reference model
---------------

The model is a SystemVerilog package of functions and two classes. It follows
the specification step by step on 64-bit integers, which are wide enough that
no intermediate value of the inverter or the tile wraps.

- The pattern unit gives the bins of a vector from its eight lanes, the two
  guard pairs and their valid flags.
- The tile gives the six LLRs of a symbol from a table entry, the sample and
  LLR_SCALE. An invalid entry gives six zeros.
- The estimator class holds the 32 statistics words with their seeded flags,
  and the bank, touched and fresh flags of every bin. It applies items in
  acceptance order, takes freezes and runs the inverter over the marked bins,
  with ERR_SKIP and ERR_PIVOT outcomes.
- The inverter gives the entry of a statistics word and, on the default
  statistics, the default entry.
- The register file class decodes packets, keeps the registers and counters,
  and returns the response words and the actions of each write.

Every bench run starts by checking the model's inversion on two worked cases:
the specification's, 64 LSB^2 of noise and no floor, whose diagonal is 256
with ``lsh`` 11, and the default entry from the reset values (SIGMA0SQ 8192,
COV_FLOOR 128), whose diagonal is 504 with ``lsh`` 12; neither may have
off-diagonal terms or a mean shift. A mismatch fails the run.

How the bench checks
--------------------

Every input is driven on the falling edge of its clock and every output is
sampled on the rising edge. ``clk_dsp`` takes its period from ``+period_ns``.
``clk_fec`` runs at 1.212 ns and starts 0.377 ns in, so that its edges never
line up with those of ``clk_dsp``. A watchdog ends a run at 400 us.

The LLRs of a vector captured at edge ``t`` must leave at edge ``t + 19`` with
``llr_valid`` equal to the vector's ``sample_valid``. The bin of each lane is
computed from the captured samples and from ``guard_n_in`` and ``guard_s_in``
at edge ``t + 1 + K + V``, with the guard powers taken as 0 when the vector
``t + V`` was invalid. The neighbour model drives the guard inputs with the
neighbours' lanes delayed by one edge plus the link register ``K``.

Table writes do not show at the ports, so the bench keeps, for every bin, the
entries that a symbol may legally use, each with an order. A symbol must match
one of them, and a match on a later entry retires the earlier ones.

- A direct write (TABLE_COMMIT) replaces the entry exactly for symbols with
  ``t + 8`` at or after its landing edge, 5 edges after the commit word moves.
- An inverter write may be used from its freeze request on and must be used
  from its deadline on. The deadline allows 2,000 cycles per bin behind the
  inverter's earlier work.
- Once STATUS shows no freeze pending and the inverter idle, with FREEZES equal
  to the model's count, every requested write has landed and only the newest
  entries stay legal.
- A clk_dsp reset makes every bin invalid, then allows the default entry.
- A configuration freeze while feedback still flows covers an unknown prefix of
  the items. Each prefix gives one alternative entry, and the symbols must
  agree with one of them.

Vectors captured from 19 cycles before to 24 cycles after a write to THRESH,
GUARD or LLR_SCALE are checked for ``llr_valid`` only.

Responses on ``cfg_out`` are predicted when the request word moves on
``cfg_in``, since packets are served in order. Registers that the hardware
changes (STATUS to ERR_SKIP) are compared only where the run knows them, and
CFG_ERRORS is always compared. Counters are read back at quiet points and
compared with the model.

Around a reset the bench checks the following, counting edges from the first
edge after the assertion (``a``) and after the release (``d``) of the input.

====================== =============================================================
item                   rule
====================== =============================================================
``cfg_in_ready``       low from edge ``a + 3`` to ``d + 1`` of a clk_dsp reset
``cfg_out_valid``      low from edge ``a + 5`` to ``d + 1`` of a clk_dsp reset
``fb_ready``           low from clk_fec edge ``a + 3`` (``a + 8`` for ``rst_dsp_n`` alone) to ``d + 1``
``llr_valid``          low for vectors that would leave after ``a + 4`` and are captured up to ``d + 1``
first vectors          captured at ``d + 2`` to ``d + 4``, checked if ``llr_valid`` is high
later vectors          fully checked, with LLRs of 0 until the default lands
held transfers         the read and the item held through the reset are served
statistics             restart from the default, checked through a freeze and its entries
====================== =============================================================

A default load that is due or under way when the adaptation reset starts must
land once that reset has ended, and only once. The ``reset_overlap`` run asserts
``rst_fec_n`` after edge ``R + n``, where ``R`` is the first edge after the
release of ``rst_dsp_n``, and also at a range of offsets after a LOAD_DEFAULTS
write over tables of direct writes. Each input stays low for its minimum
length, and nothing else moves. Within 300 cycles of the release of
``rst_fec_n``, STATUS must show every bin valid (or, after LOAD_DEFAULTS, the
inverter idle). As built the load stands 288 cycles after that release,
counting the STATUS read. The run then requires the default entry's LLRs from
every bin, all 16 of them probed, and TABLE_WRITES grown by exactly what the
load after power-up counted. A lost load and a repeated one both fail.

Runs
----

Each run is one plusargs entry (``+test=NAME``), and ``+period_ns`` is added
last.

============== ===================================================== ==========================================
run            drives                                                checks
============== ===================================================== ==========================================
workload       3,000 cycles of valid vectors whose lanes change      every LLR, ``symbols_per_cycle``,
               ring on every symbol, feedback on every clk_fec       ``latency_cycles``, counters and tables
               cycle, automatic freezes every 8 items                after the feedback stops
idle           clocks only, then register reads                      ``llr_valid`` low, ID, CONTROL, STATUS
reset_dsp      ``rst_dsp_n`` alone at 8 phases of the clk_fec cycle  the reset rules above, the default table,
               in traffic and twice with the link idle, each from    counters cleared, held read and item served,
               a random configuration                                statistics from the default
reset_fec      ``rst_fec_n`` alone, as above                         tables and LLRs run on, held item served,
                                                                     statistics from the default
reset_both     both inputs together, as above                        as reset_dsp
cfg            300 random packets under random ready, ready one      every response word once and in order,
               cycle behind valid, steady ready and a long stall;    register values, CFG_ERRORS, ``cfg_in``
               bad opcodes, unmapped and read-only addresses         stalling behind a blocked ``cfg_out``
freeze         a configuration freeze at 20 offsets across a burst   frozen statistics through the entries and
               of 6 items of one bin, then a freeze after the        the LLRs, FREEZES and FB_ITEMS; automatic
               feedback stops; automatic freezes at FREEZE_COUNT     freezes covering exactly FREEZE_COUNT items
               0 to 4
table          direct writes to the bin of every symbol, repeated    the exact landing edge of every write,
               and to other bins, with gaps in ``sample_valid``,     whole-entry updates, TABLE_WRITES, every
               then whole-table writes under symbols of all bins     lane and bin seen at a landing edge and
                                                                     at the edge before it (must occur)
corner         extreme entries and samples, LLR_SCALE 0 and 255,     saturated LLRs, and distances and bit
               singular covariance, a copied component in each row,  metrics beyond 16 bits (all must occur),
               MIN_COUNT 15 and 0, LEAK 0 and 7, COV_FLOOR 0,        ERR_PIVOT, ERR_SKIP, kept entries,
               PIVOT_FLOOR below 64, an empty freeze, LOAD_DEFAULTS  reloaded defaults
guard          every ``V`` and ``K`` on each side with a neighbour   bins through distinct entries in all 16
               model, valid vectors and 35 % gaps                    bins, ``guard_n_out`` and ``guard_s_out``
tile           four full-scale vectors on the default entry,         the four vectors' LLRs as worked by hand
               full-scale samples on entries with large mantissas    and by the model, every LLR, bit metrics
               and mean shifts and on a learned entry, LLR_SCALE     beyond 16 bits (must occur), and after the
               through every Booth digit window with varied entry    idle reset LLRs of 0 for at least 300
               shifts, then a clk_dsp reset of idle tiles and        symbols ahead of the default table
               symbols ahead of the default table
reset_overlap  ``rst_fec_n`` asserted 0 to 320 edges after the       STATUS within 300 cycles of the later
               release of ``rst_dsp_n``, and 0 to 300 edges after    release, the default entry in all 16 bins,
               a LOAD_DEFAULTS write                                 TABLE_WRITES up by one default load
============== ===================================================== ==========================================

On the RTL the runs take 14.4 s together on one core of the shared machine.

===== ======== ===== ========= ========= ========== ===== ====== ===== ====== ===== ===== =============
run   workload idle  reset_dsp reset_fec reset_both cfg   freeze table corner guard tile  reset_overlap
===== ======== ===== ========= ========= ========== ===== ====== ===== ====== ===== ===== =============
time  1.7 s    0.1 s 1.4 s     0.9 s     1.9 s      0.2 s 3.4 s  1.4 s 0.3 s  0.5 s 0.9 s 1.7 s
===== ======== ===== ========= ========= ========== ===== ====== ===== ====== ===== ===== =============

The review cases are covered as follows.

========================================================= ==================================
review case                                               runs
========================================================= ==================================
``rst_dsp_n`` with the link idle                          reset_dsp, reset_both (idle rounds)
reset exit with no default table                          every run (power-up), reset runs
rounding and bias of the leaky update                     workload, freeze, corner, reset runs
two-word read under registered ready                      cfg
items lost on ``rst_dsp_n`` alone                         reset_dsp
freeze between the read and write of an update            freeze
tile size of the min trees                                no run (synthesis)
first item at full weight, MIN_COUNT                      freeze, corner
guard link with no register                               guard
estimator clock stopping inside an update                 freeze
gaps in ``sample_valid``                                  guard, table, reset runs
ready on the edge the logic enters reset                  reset runs
========================================================= ==================================

Figures
-------

The workload run prints two figures.

===================== =====================================================================
figure                meaning
===================== =====================================================================
``symbols_per_cycle`` LLR vectors out per cycle over the 3,000-cycle window, times 8 (must be 8)
``latency_cycles``    edges from the capture of the first vector of the window to its LLRs (19)
===================== =====================================================================

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and runs every bench run against each. The bars are 26 and 14.
The tile is checked through the top's bench, with the mutants placed in
``dut.g_lane[0].u_tile`` and the ``workload`` and ``tile`` runs.

====== ============= ================= =========
level  all, of 30    control, of 20    survivors
====== ============= ================= =========
top    30 caught     18 caught         2
tile   30 caught     19 caught         1
====== ============= ================= =========

Three more mutants of the tile's draw were proved to change no output and
were replaced.

With the workload run alone, five tile mutants survived. The
``tile`` run was added for them. It drives the cases below and checks every LLR against
the model as the other runs do.

- A Booth window of 000 taken as a digit of two in digit 1 or 2, and bit 9 of
  the doubled difference of the first LLR stuck at 0 in digit 3. The
  workload's LLR_SCALE of 12 has no window of 000 in digits 1 and 2, and its
  digit 3 is 0. The run steps LLR_SCALE through the 16 values with two equal
  nibbles, which puts every window in digits 1 to 3 and every even window in
  digit 0. The entries have ``lsh`` from 6 to 17, so that enough products
  stay inside the clamp.
- The write enable of bin 5 stuck at 1 in the update of the valid flags, and
  the reset term of the root clock-gate enable inverted. Both leave a written
  entry valid through a clk_dsp reset, the second only when no symbol or write
  keeps the tile's clock running. The run writes every bin, lets the tiles go
  idle, resets clk_dsp alone, and sends symbols of bin 5 and of the reset
  thresholds before the default lands. Each must get LLRs of 0. The run fails
  if STATUS[3] is already high after them, because the check then proves
  nothing.

The ``table`` run ends with whole-table writes under symbols of every bin. It
keeps writing until each lane and bin has been checked one edge before a
landing and at the landing, with LLRs that differ between the old and the new
entry, which takes 73 writes. A clock inverted at the gate of one entry, which
makes that entry's writes land one edge early, is caught there.

The reset value of the LOAD_DEFAULTS request inverted, in ``sdm_config``, is
caught. The inverter keeps a pending default load through the adaptation
reset, so the request held high gives a second load after every clk_dsp reset,
and TABLE_WRITES shows it.

Three mutants stay as survivors.

- ``sdm_broadcast``: the reset term of the broadcast register's clock-gate
  enable inverted. Outside a reset the gate is then always open. In a reset
  it stays shut only while nothing loads and ``bus_valid`` is low, which is
  the value that the reset would give it.
- ``sdm_tile`` in the top's draw: the root clock gate's enable stuck at 1. An
  open gate loads every register as an ungated clock would.
- ``sdm_tile`` in the tile's draw: ``write_valid_q`` stuck at 0 in the root
  clock-gate enable. A write held in T0 then lands on the next edge that
  something else lets through, instead of on the edge after its capture. Only
  a valid symbol shows an entry at the ports, and it opens the gate on the
  edge that captures it into T0, so the write has landed before the table is
  read for it. A clk_dsp reset also opens the gate. It lands the write while
  it clears the valid flags, which leaves the state of the unmutated tile.

All three change only when a clock runs, not what any port or register read
shows. The idle power figure is what measures the gates.

Coverage
--------

Sign-off's coverage check runs in CI with the other function checks. The
bench reaches 99.8% of the RTL's lines and 99.6% of its branches. Two points
stay uncovered:

- the else arm of the inverter's wait for its SRAM word. The estimator raises
  its read valid exactly one cycle after the accept that starts the wait, and
  the adaptation reset clears both, so no input reaches it.
- the inverter's mantissa rounding to -512. It needs a correlation above
  0.999 with the largest diagonal in the top 1/1024 of its octave, and a
  search with the reference model found no such case.

Reset with unknown state
------------------------

``scripts/reset_x_sim.sh`` (``make reset-sim``) simulates the RTL in Icarus
Verilog with every register unknown at the start, holds both resets for their
minimum length, and fails if ``llr_valid``, ``cfg_in_ready``,
``cfg_out_valid`` or ``fb_ready`` is unknown in any sample from the end of the
reset through 800 idle cycles. Icarus rejects some whole-array assignments in
the tile's RTL, so the script converts the RTL with Yosys (read_slang, proc,
write_verilog) first, which keeps the registers' unknown start. With
``--self-test`` it removes the reset of ``cfg_out_valid`` in a copy of the RTL
and expects the failure.
