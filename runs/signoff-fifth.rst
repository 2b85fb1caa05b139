Full sign-off with the port budgets counted from wires
======================================================

We ran ``make signoff`` from a fresh clone of commit ``9633090`` with the
lock folder beside it (44 min 4 s, 15 cores). Against ``signoff-fourth``
the tree changes only the flow: each stage after the tree reads its modes
again once it has wires, and the finish stage repairs hold to 10 ps at
every level (``findings-fifth.rst``). Every level was rebuilt from RTL to
GDS, and each sign-off run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   signoff/sosnar_attn.toml: bump sources match the grid (VDD 23 bumps on 46 straps, VSS 22 bumps on 44 straps)
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_norm: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sosnar_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 24 chains, 6571 bits compared
   RESET CHECK PASS: 200 core cycles, every control output known
   equiv-planted: the proof failed on the planted gate, as it must

The lock and the outline goals passed at every level. The equivalence
checker passed (exit 0) on the final netlists of all three levels, the
ones sign-off timed, and proved each equal to its RTL with no point left
open, the top with the partitions as black boxes. ``make`` ended with
status 0, so every project script in it passed.

Figures
-------

=========================  ==============  ==============  ==============
Figure                     attn_tile       attn_norm       sosnar_attn
=========================  ==============  ==============  ==============
setup at SS (sign-off)     +42.6 ps        +43.6 ps        +76.3 ps
hold at FF (sign-off)      +11.2 ps        +9.7 ps         +11.0 ps
static drop                0.34%           0.23%           1.34%
power (typical)            23.70 mW        3.62 mW         101.29 mW
DRC (judged)               0               0               0
die area                   11,076 um2      5,466.6 um2     76,763 um2
hold-cell share            2.82%           6.29%           7.13%
SLVT share                 3.02%           4.23%           6.77%
routed cells               27,797          23,439          21,773
=========================  ==============  ==============  ==============

Flat over both levels (``make flat-timing``), excerpt:

.. code-block:: text

   Mode   Corner  Check  Clock     WNS (ps)  TNS (ps)  Failing  Result
   func   SS      hold   core_clk  30.8      0.0       0        met
   func   SS      setup  core_clk  42.1      0.0       0        met
   func   FF      hold   core_clk  9.7       0.0       0        met
   func   FF      hold   fab_clk   11.4      0.0       0        met
   shift  SS      setup  core_clk  3580.3    0.0       0        met
   shift  FF      hold   core_clk  9.7       0.0       0        met

   Mode   Corner  Sinks  Least (ps)  Insertion (ps)  Late, derated (ps)  Skew (ps)
   func   SS      31027  306.9       337.9           362.9               30.9
   func   FF      31027  183.1       210.7           225.2               27.7

   all ports  port spread                 4.2             20           within
   top        mean less partitions' mean  +5.1

The worst setup path in ``func`` runs inside each tile (all four at
+42.1 ps), from the value memory's read data into the value products; the worst hold path at FF runs
inside NORM's merge (``acc_data_q[227]`` to ``acc_data_q[249]``). The
partition clock ports lie 4.2 ps apart at SS (7.1 ps at FF), the SRAM clock
pins arrive at 312.9 to 318.6 ps, 170.9 to 172.5 ps after their tile's
port, and the worst clock tree pin reads 75.3 ps at SS and 56.6 ps at FF against 100 ps (a
top branch buffer's input; ``make clock-slew``). Channels 10.00 to
11.04 um, keep-out clean.

Mutant draws: the same 15 survivors as ``signoff-fourth`` (tile 1, NORM 7,
top 7). Sign-off's own equivalence check still rests 2,402 of the tile's
17,642 compare points and 226 of NORM's 14,754 on random cycles.

Not run
-------

- The release bars (``--release``) were not applied in this run, since a
  release run compares with the record and cannot write it.
- ``make handoff`` and the clock table were not made in this run. The
  routed pictures were redrawn from its final DEFs.
