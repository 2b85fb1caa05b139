Full sign-off of the 1 GHz grade
================================

We ran ``make signoff GRADE=1g`` from a fresh clone of commit ``831c730``
with the lock folder beside it (48 min 49 s, 15 cores, a CI dry run beside
it for part of the time). Every level of the grade was rebuilt from RTL to
GDS in ``build/1g``, judged by ``signoff/LEVEL-1g.toml``, and each sign-off
run wrote its figures to ``runs/signoff.csv`` under the grade's names. The
grade's first full run, ``signoff-1g-first``, failed the outline goals and
the top's crossing check (``grade-1g.rst``, class 3); this is the run after
their fixes.

.. code-block:: text

   signoff/common/sosnar_attn.toml: bump sources match the grid (VDD 23 bumps on 46 straps, VSS 22 bumps on 44 straps)
   SIGNOFF PASS attn_tile-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_norm-1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sosnar_attn-1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 24 chains, 6571 bits compared
   equiv-planted: the proof failed on the planted gate, as it must
   make-rc 0

The lock, the outline goals and the grade's goal of a core period of at
most 1.0 ns passed at every level. The reset check passed, the equivalence
checker proved the final netlist of every level equal to its RTL (the top
with the partitions as black boxes) and failed on the planted gate, and
``make`` ended with status 0, so every project script in it passed: flat
timing, clock slew and the layout measures.

Figures
-------

=========================  ==============  ==============  ==============
Figure                     attn_tile-1g    attn_norm-1g    sosnar_attn-1g
=========================  ==============  ==============  ==============
core period                1,000 ps        1,000 ps        1,000 ps
setup at SS (sign-off)     +39.2 ps        +34.0 ps        +81.6 ps
hold at FF (sign-off)      +11.5 ps        +9.7 ps         +10.8 ps
static drop                0.40%           0.26%           1.49%
power (typical)            26.36 mW        4.23 mW         112.97 mW
DRC (judged)               0               0               0
die area                   11,076 um2      5,466.6 um2     76,763 um2
hold-cell share            2.81%           6.13%           4.99%
SLVT share                 10.55%          6.02%           7.29%
routed cells               28,010          24,052          20,857
=========================  ==============  ==============  ==============

Flat over both levels (``make flat-timing GRADE=1g``), excerpt:

.. code-block:: text

   Mode   Corner  Check  Clock     WNS (ps)  TNS (ps)  Failing  Result
   func   SS      hold   core_clk  32.2      0.0       0        met
   func   SS      setup  core_clk  33.2      0.0       0        met
   func   SS      setup  fab_clk   440.6     0.0       0        met
   func   FF      hold   core_clk  9.7       0.0       0        met
   func   FF      hold   fab_clk   11.2      0.0       0        met
   shift  SS      setup  core_clk  3545.1    0.0       0        met
   shift  FF      hold   core_clk  9.7       0.0       0        met

   Mode   Corner  Sinks  Least (ps)  Insertion (ps)  Late, derated (ps)  Skew (ps)
   func   SS      31027  330.9       367.1           394.2               36.2
   func   FF      31027  202.1       227.0           242.5               24.9

   all ports  port spread                 7.3             20           within
   top        mean less partitions' mean  +6.5

The worst setup path in ``func`` runs inside NORM's merge
(``acc_tile_q[0]`` to ``g_group[3].group_entries[164]``, +33.2 ps); the
tiles' value path that binds in the release no longer does. The worst hold
path at FF also runs inside NORM's merge (``set_sum_q[16]`` to
``tile_sum[0][16]``, +9.7 ps). The partition clock ports arrive at 152.2 to
167.2 ps at SS, 7.3 ps apart, and the worst clock tree pin reads 69.5 ps at
SS and 59.8 ps at FF against 100 ps (``make clock-slew``). Channels 10.00
to 11.04 um, keep-out clean. Routed cells in all: 156,949, of them 13,038
hold cells, without taps and fill.

The grade's netlists are the release's (synthesis at the release's period),
so its extra SLVT cells all come from the layout's repair at 1,000 ps: the
tile's share rose from 3.02% to 10.55%, well under the 28% limit.

Mutant draws: the same 15 survivors as the release (tile 1, NORM 7, top 7),
on the same RTL. Sign-off's own equivalence check rests 2,399 of the tile's
17,642 compare points and 226 of NORM's 14,754 on random cycles; our proof
of the same netlists is complete.

Not run
-------

- The release bars (``--release``) were not applied in this run, since a
  release run compares with the record and cannot write it.
- ``make handoff GRADE=1g`` and the grade's clock table were not made in
  this run; the grade's routed pictures (``runs/pictures/*-1g-routed.png``)
  were drawn from its final DEFs.
