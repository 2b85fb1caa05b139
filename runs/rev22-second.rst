Revision 2.2, second sign-off: the planted-gate check
=====================================================

Run ``rev22-second`` is revision 2.2 built to GDS and signed off again on a
new machine, with every build folder empty, to settle the one project
script that had failed in ``rev22-record``: the planted-gate check at
850 MHz.

Runs
----

``rev22-second`` (850 MHz) is the main build: the layout stages of
``7866aa2`` stage by stage (partitions, then views, then the top), then
``make signoff SIGNOFF_CORES=6 SIGNOFF_CORES_attn_tile=3
SIGNOFF_CORES_attn_norm=3`` with ``--record``. The layout, sign-off and
scan and reset parts ran on ``7866aa2``; the equivalence part and the
measures after it ran on ``c021a18``, which changes only the planted-gate
check (``Makefile``, ``tests/plant_gate.py``, ``tools/sim.mk``).
``rev22-second-1g`` is the same ``make signoff GRADE=1g`` from a clean
clone of ``7866aa2`` beside it; that clone was then brought to ``c021a18``
and ``make equiv-planted GRADE=1g`` run on the run's final tile netlist.
Each ``make signoff`` took 1 h 22 min and exited 0.

Every level passed in both grades (``SIGNOFF PASS`` 28, 27 and 29 at
``attn_tile``, ``attn_norm`` and ``sosnar_attn``), and every project
script passed: scan shift at every level, the reset check, the final
netlists' proofs, the planted-gate check, flat timing, clock slew and the
layout measures.

The run repeats ``rev22-record``. Sign-off wrote ``runs/signoff.csv``
byte for byte as committed from ``rev22-record`` in both grades, and the
flat timing, the clock tables (but for the run's name), the hold and SLVT
shares and the spares read the same, so the figures of
``rev22-record.rst`` and of the README stand for this run. The final DEFs
(first 16 hex digits of their SHA-256):

=============  ================  ================
Level          850 MHz           1 GHz
=============  ================  ================
attn_tile      7e3e1c450e6e51da  af33eafc463bd897
attn_norm      a1b25d6bd8143a9b  c640b3c9c532dc63
sosnar_attn    3469e040dbc84a51  80b9e738e336b182
=============  ================  ================

``make clock-table`` and ``make handoff`` from this run wrote
``runs/clock-table.rst``, ``runs/clock-table-1g.rst`` and 45 files with a
manifest per grade (``HANDOFF_RUN=rev22-second`` and ``rev22-second-1g``).

The planted gate at 850 MHz
---------------------------

The check complements one gate of the tile's final netlist (an ``XOR2x1``
made an ``XNOR2x1``) and requires the equivalence proof against the RTL to
end with a difference. It used to take the first ``XOR2x1`` in the
netlist. At 850 MHz that is ``_28354_``, whose output is the data input of
``u_score.block_sum[20]``, the top bit of the 21-bit block sum. On this
run's netlist, before the run, the check under that rule gave
``rev22-record``'s result again: no answer after 654 s, with the sixteen
``pt_data`` outputs named and no trace.

What was tried on this netlist (main build, same final netlist):

===================================================  ======================================
Run                                                  Result
===================================================  ======================================
the check's proof under the first-gate rule          no answer, 654 s: no trace
the same job with the core reset named (4 cycles)    no answer, 1,256 s: budget used up
planted against the good final netlist               no answer, 32 s: ``block_sum[20]``
                                                     differs, no port showed it
ten bench runs with the planted netlist in every     every run passed; tile 0's ports
tile (chip RTL otherwise), tile 0's ports logged     equal the good netlist's on every
on every core edge and compared with the good        cycle of every run
netlist's
===================================================  ======================================

In the ``sum_range`` run the planted ``block_sum[20]`` differed from bit
19 on 13,824 core edges, 5,412 of them on negative sums with a right
shift, and the score terms never differed. The converter limits every
element to +-127, so a block sum from the chip is at most 32 x 127 x 127 =
516,128, under 2^19, and its bit 20 always equals bit 19. That the tile's
netlist reads bit 20 only where the two can differ, so that no input the
chip can give shows the fault, is our reading of these runs, not a proof.
Either way the check asked for a difference that no run had shown. The
``replay`` run was not part of the ten: run outside the bench's folder, it
did not find its case files.

The check as it now stands
--------------------------

``make equiv-planted`` first runs the bench's ``sum_range`` with the final
netlist in every tile and the chip's other RTL, which must pass. It then
complements ``XOR2x1`` instance 0, 1, and so on, up to eight, runs the same
simulation with each, passes over any gate whose run still passes (the log
names it), and asks the proof for a difference on the first gate whose run
fails. A gate that the bench sees is one the proof must find.

==============================  ==============================  ======================================
Grade and commit                Gates                           Result
==============================  ==============================  ======================================
850 MHz, ``c021a18``            0 (``_28354_``) passed over;    ``NOT-EQUIVALENT``; the proof took
                                1 (``_28799_``) fails the run   68 s in a trial before the run
1 GHz, ``7866aa2`` (old rule)   first ``XOR2x1``, ``_28799_``   ``NOT-EQUIVALENT``
1 GHz, ``c021a18``              0 (``_28799_``) fails the run   ``NOT-EQUIVALENT``, 83 s in all
==============================  ==============================  ======================================

Seen to fail on bad inputs, on the 850 MHz build: with ``PLANT_TRIES=1``
(the one gate tried passes the run: "the run passes with each of the first
1 gates planted"), and with a planted netlist given as the final one (the
first run fails: 10 wrong elements in row 2). The proof's own failure
cases are those of ``prove_unequal`` (a proof that ends equal, or with no
answer, fails the check).

Bench rows after the run
------------------------

The top's mutant 30 survived this run as it did ``rev22-record``. Two rows
were added to the bench's score-term test afterwards (``fb4afa2``): a probe
whose sum of 128.0 saturates to 32767 (value +1.0) against a rival at
127.0 (value -1.0), first in tile 0 and then with the same pair in all four
tiles, each reading 0x3EAA in every element. With a scratch copy of the RTL
that loads 0x7EFF in place of 0x7FFF in one tile, the new rows fail:

.. code-block:: text

   mismatch: row 109 beat 0 element 15 expected 3eaa seen bab0     (tile 0)
   mismatch: row 110 beat 0 element 15 expected 3eaa seen 3e8b     (tile 1 or 2)

The earlier rows had passed with that fault in tiles 0 to 2 (tile 3 fails
on row 47). Sign-off's mutant 30 is a different fault: its inversion sits
after the register's load mux, so it also flips bit 8 on every hold cycle,
and the bit is right again when the weight stage reads bits 15 to 8. It
survived the new rows in ``--only lock,design,bench,coverage,mutants`` of
the 1 GHz top on ``fb4afa2`` (SIGNOFF PARTIAL with all five checks passed,
the same six survivors as this run). The same five checks passed on the new
bench at the 1 GHz tile and NORM (``fb4afa2``) and at every 850 MHz level
in the CI dry run of ``83e3f76``, each with this run's survivors.

Not done in this run
--------------------

- No release was cut; revision 2.2 stays unreleased.
- The open items of ``rev22-record.rst`` other than the planted gate stand
  as written there: thin stream-input hold at FF (+2.8 and +3.1 ps), the
  tile's starting utilization of 52.5%, the top's mutant 30 and the other
  survivors, and the skid's reader group.
