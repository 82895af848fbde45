top-11: a second ECO pass on top-10's routed database
=====================================================

Run top-11 is top-10's routed database after the ECO's second pass (commit
9747388, flow/top.mk), run as that pass's ECO step in a work area of its own
with top-10's ECO output as its input, then ``make top-finish`` and
``make top-gds`` there. The work area then took the place of build/top, and
sign-off ran as ``signoff run signoff/gabbro_sdm.toml --record``.

The pass's first try (``make top-eco2``) was ended by the kernel for lack of
memory in its detailed route (26 GB), while top-10's own scripts ran beside
it (flat timing, 8 GB, and the power ratio's gate-level compile, 10.7 GB).
The second try ran the ECO step alone on the parasitics that the first try
had extracted.

The pass
--------

On the extracted parasitics of top-10's routed database, before any change,
the pass counted what sign-off had found: setup -2.2 ps, the same 9 slew
misses at SS (worst 375.8 ps at ``u_feedback.u_port.port_data[18]``). Hold
was -1.1 ps by its count, where sign-off had +0.2 ps at SS and +3.3 ps at FF
(not traced). The slew repair put 7 buffers on 7 nets, the driver step made
2 input buffers stronger, setup was repaired from 9 endpoints to +5.0 ps and
hold from 20 endpoints to +10.0 ps with 21 buffers, on the pass's count. 59
nets were routed again; markers 172, 83, 82, 3, 3, then 0 (45.8 minutes for
the detailed route). The flow's final report then gave setup +2.2 ps and 5
slew misses.

Sign-off
--------

``signoff run signoff/gabbro_sdm.toml --record`` at commit 72c8041, which
took the slack row out of signoff/pending for this run: SIGNOFF FAIL.
Three groups (size, equiv, gatesim) stopped with an error, since the work
area had been set up without the synthesized netlist; that file was copied
in from top-10 (the same synthesis) during the run, and
``signoff run --only size,equiv,gatesim`` in a folder of its own then passed
all three (2, 6 and 22 items).

================================= ====================== ======================
item                              top-10                 top-11
================================= ====================== ======================
setup, SS                         -2.2 ps, 2 endpoints   +2.2 ps
hold, SS (TT, FF)                 +0.2 ps (+4.5, +3.3)   -1.9 ps, 1 endpoint
                                                         (+5.4, +7.2)
slew misses at SS (TT, FF)        9 (0, 0)               5 (0, 0)
worst slew at SS                  375.8 ps               354.4 ps
structure                         pass                   pass
routing, LVS, IR                  clean, 1.52%           clean, 1.52%
================================= ====================== ======================

The hold miss is ``cfg_in_data[4]`` into ``u_config.request_data[4]``,
where the pass had counted its 10 ps margin. The five slew misses are the
strip input buffers' nets into the spine again
(``u_feedback.u_port.port_data[18]``, ``u_config.request_data[17]``,
``[12]``, ``[2]`` and ``[18]``). The pass's slew repair put buffers on 7
nets, and these five still break the limit on sign-off's extraction (not
traced in this run).

The record step wrote 14 figures to runs/signoff.csv; the synthesized cell
count is missing there because the size group stopped (the ``--only`` run
gave 50,866, as before). Own scripts were not run on top-11; top-10's
figures stand for them.

Open after this run
-------------------

- Hold at the configuration inputs: the ECO's count and sign-off still
  differ by about 2 ps there at SS.
- The strip input buffers' long nets into the spine: a buffer of their own
  halfway, or the input registers placed nearer the strip.
- clk_dsp's insertion and skew across the hierarchy.
