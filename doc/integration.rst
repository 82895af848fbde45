Integration notes
=================

The chip carries sixteen gabbro-sdm instances. Instance ``n`` (0 to 15) takes
symbols ``8n`` to ``8n+7`` of each 128-symbol vector on ``sample_data``, all
instances on the same clk_dsp edge, and returns their LLRs on ``llr_data`` 19
cycles later. Every instance is identical. The differences between instances
are set in the GUARD register after reset.

Guard links
-----------

Each instance sends its lanes 0 and 1 north on ``guard_n_out`` and its lanes 6
and 7 south on ``guard_s_out``, straight from its sample register. The chip
wires them as a ring:

- ``guard_n_in`` of instance ``n`` comes from ``guard_s_out`` of instance
  ``n - 1``, and that of instance 0 from instance 15.
- ``guard_s_in`` of instance ``n`` comes from ``guard_n_out`` of instance
  ``n + 1``, and that of instance 15 from instance 0.

The two links between instances 0 and 15 carry the previous and the next
vector. A link may hold one register of the chip's, and the pattern unit waits
for it when the link flag ``K`` is set. In a straight column the links between
0 and 15 cross the whole column and need that register. In a column folded in
two, instances 0 and 15 sit side by side and no link needs one.

============ ======= ============== ==================== ===================
instance     side    V              K (straight column)  K (folded column)
============ ======= ============== ==================== ===================
0            north   previous (0)   1                    0
1 to 15      north   current (1)    0                    0
0 to 14      south   current (1)    0                    0
15           south   next (2)       1                    0
============ ======= ============== ==================== ===================

The values in parentheses are the GUARD field codes. Any link that holds a
register must have its ``K`` set. With ``K`` = 0 a link has one clk_dsp cycle
from the neighbour's sample register to the guard register, less the 320 ps
output and input budgets at its two ends, so it must be short.

Feedback
--------

``fb_data`` carries ``{bin, point, sample}`` for each decoded symbol that the
chip returns to the instance that demapped it. The chip keeps each symbol's
sample and bin from the demapper side, or recomputes the bin by the rule of the
pattern unit, with the same THRESH values and the same guard symbols. A
neighbour from an invalid vector counts as power 0 there too. Items may come on
every clk_fec cycle. Items of one bin must keep their order. With AUTO_FREEZE
set, the order across bins also decides which freeze each item falls in.

Resets
------

``rst_dsp_n`` and ``rst_fec_n`` may be asserted and released independently and
asynchronously. Each must stay low for at least 16 clk_dsp cycles and 12 clk_fec
cycles, with both clocks running. After a clk_dsp reset the default table lands
within the bound given in the interface document (Resets), and LLRs are 0 until then
(STATUS[3] shows it).

Scan and test
-------------

``test_mode`` holds every clock gate open. With ``scan_en`` high the 36 chains
shift from ``scan_in`` to ``scan_out`` at up to 100 MHz. Chains 0 to 31 belong
to the tiles (four to a tile) and 32 to 35 to the top. ASAP7 scan flops have
only an inverting output, so a chain may invert its data.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` from the routed top.

============================= ============================================
file                          contents
============================= ============================================
``gabbro_sdm.gds``            layout, with the eight tiles merged in
``gabbro_sdm.lef``            abstract, pins and obstructions on M1 to M7
``gabbro_sdm_slow.lib``       timing model at SS, 0.63 V, 100 C
``gabbro_sdm_typical.lib``    timing model at TT
``gabbro_sdm_fast.lib``       timing model at FF
``gabbro_sdm.v``              top netlist, which instantiates ``sdm_tile``
``gabbro_sdm.spef``           top parasitics, the tiles excluded
``gabbro_sdm_func.sdc``       functional mode constraints (the common
                              constraints and the mode's case analysis)
``gabbro_sdm_shift.sdc``      scan shift mode constraints
``sdm_tile/``                 tile netlist, parasitics, LEF and Liberty
============================= ============================================

Both SDC files are plain SDC, written by OpenSTA's ``write_sdc`` from the
routed top at the slow corner with its parasitics (flow/top/handoff_sdc.tcl):
every object named and every value a number, times in ps and capacitances in
fF as in the libraries. The modes' own SDC files in flow/top measure the port
budgets from the mean clock arrival at the registers with the sign-off
command's helper, which exists only on the machine that built the block; in
the plain files each port budget names, as ``-reference_pin``, the register
clock pin that the helper chose. ``make handoff`` reads each plain file back
in a session of its own and stops unless that session writes the same file
again and reports the same worst slack, total negative slack and slack at
every port.

Each Liberty view is written in a functional mode session that loads only its own corner,
and from the constraints without a driving cell on the inputs, so the chip's
own input transitions apply. The register files have only a typical view, so
their timing at SS and FF is estimated (the constraints derate them).
