ECO sign-off of both grades
===========================

Run ``eco-record`` is ``make signoff-eco`` and ``make signoff-eco GRADE=1g``
from one clean clone of ``da6f86d`` with the lock beside it, the 1 GHz grade
started once the 850 MHz grade's ECO stage had finished, with
``SIGNOFF_CORES=7``, ``SIGNOFF_CORES_attn_tile=4`` and
``SIGNOFF_CORES_attn_norm=3``. It took 61 min for each grade and 69 min for
both. Each run rebuilt the release's databases, checked the top DEF against
release 1.2's checksum, made the ECO, signed off both partitions and the ECO
top with ``--record``, and ran every project script on the ECO's layout.
Both ended with status 0. The ECO DEFs are byte for byte those of the runs
in the ECO's first record.

.. code-block:: text

   build/sosnar_attn/final/final.def: OK
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 24 chains, 6557 bits compared
   equiv-planted: the proof failed on the planted gate, as it must
   eco-equiv-planted: the proof failed on the planted gate, as it must

   build/1g/sosnar_attn/final/final.def: OK
   SIGNOFF PASS attn_tile-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm-1g: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn-eco-1g: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 24 chains, 6557 bits compared

The record item had nothing to compare with, since this run wrote the ECO
configurations' first rows (``signoff.csv``, ``bccc843``). The partitions
were judged without ``--record`` and compared with their release rows. The
scan shift compares 14 bits fewer than the release's 6,571 because chain 21
is 14 flops longer and every chain shifts for the same number of cycles.

Frozen check and goals
----------------------

======================  ===========  ===========  ===========  ===========
Figure                  850 MHz      Goal         1 GHz        Goal
======================  ===========  ===========  ===========  ===========
Cells added             229          272          231          270
Cells removed           102          112          101          111
Cells resized           0            0            0            0
Cells moved             0            0            0            0
Nets routed again       579          666          582          660
======================  ===========  ===========  ===========  ===========

The frozen check kept ports, pins, pin order, outline, placement, clock
tree and netlist against release 1.2's top DEF (8 of 8 items in each grade),
with the added, removed and rewired cells listed.

ECO top against release 1.2
---------------------------

Sign-off figures of the top and the project's flat timing and measures:

==============================  ==============  ==============  ==============  ==============
Figure                          850 MHz, 1.2    850 MHz, ECO    1 GHz, 1.2      1 GHz, ECO
==============================  ==============  ==============  ==============  ==============
Top setup (sign-off)            +76.3 ps        +75.7 ps        +81.6 ps        +81.4 ps
Top hold (sign-off, FF)         +11.0 ps        +10.8 ps        +10.8 ps        +6.6 ps
Flat setup at SS, func          +42.1 ps        +42.1 ps        +33.2 ps        +33.2 ps
Flat hold at FF                 +9.7 ps         +9.7 ps         +9.7 ps         +6.6 ps
Insertion at SS                 337.9 ps        340.6 ps        367.1 ps        374.9 ps
Skew at SS                      30.9 ps         33.6 ps         36.2 ps         44.0 ps
Worst clock tree pin at SS      75.3 ps         77.4 ps         69.5 ps         69.5 ps
Top hold-cell share             7.13%           7.09%           4.99%           4.96%
Top SLVT share                  6.77%           6.91%           7.29%           7.41%
Top static drop                 1.34%           1.34%           1.49%           1.49%
Top cell area                   2,859 um2       2,875 um2       2,803 um2       2,819 um2
==============================  ==============  ==============  ==============  ==============

The release 1.2 columns are those of runs ``release-1.1`` and
``signoff-1g-second`` (sign-off figures from the committed record), whose
layouts release 1.2 rebuilt byte for byte. The static drop of the 1 GHz ECO
top reads 1.49% and its typical power 113.0 mW (112.98 mW in release 1.2).

Two figures moved. The 14 new flops all joined one clock leaf, the one of
``u_regs.status[1]``, their nearest core flop, and the leaf's extra load
makes its sinks later: the top's latest flop arrives 2.7 ps later at
850 MHz and 7.8 ps later at 1 GHz, which widens the skew by as much
(limit 100 ps). The new flops' clock pins read 41.0 ps of slew against the
tree's 37.5 ps aim (limit 100 ps). At 1 GHz the worst hold at FF, flat and
in sign-off, is now the ECO's scan hop from ``u_sequencer.message_sb_kind[1]``
into ``u_sequencer.stage_valid[2]`` ``SI``, on leaves 40 ps apart, at
+6.6 ps. The ECO stage's own extraction reads it as +12.6 ps, above its
10 ps margin, so it took no hold cell. Both are met and listed as
weaknesses.

Not checked in this run: the hand-off and the clock table, which the
release run makes.
