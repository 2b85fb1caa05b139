Full sign-off after the closure findings
========================================

We ran ``make signoff`` from a fresh clone of commit ``5ff93dc`` with the
lock folder beside it (42 min 21 s, 15 cores). The tree holds the frozen
outline goals, the clock slew limit with the trees built to it, NORM's new
root delay, the top's 40 ps setup margin, the NORM ``ready`` change and the
final-netlist equivalence. Every level was rebuilt from RTL to GDS, and
each sign-off run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_norm: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sosnar_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 24 chains, 6571 bits compared
   RESET CHECK PASS: 200 core cycles, every control output known
   equiv-planted: the proof failed on the planted gate, as it must

The lock and the outline goals passed at every level, and the final
netlists of all three levels were proven equal to their RTL (851, 435 and
1,844 compare points, none open).

Figures
-------

=========================  ==============  ==============  ==============
Figure                     attn_tile       attn_norm       sosnar_attn
=========================  ==============  ==============  ==============
setup at SS (sign-off)     +40.9 ps        +44.2 ps        +79.2 ps
hold at FF (sign-off)      +11.2 ps        +10.0 ps        +9.1 ps
static drop                0.34%           0.25%           1.34%
power (typical)            23.70 mW        3.62 mW         101.31 mW
DRC (judged)               0               0               0
die area                   11,076 um2      5,466.6 um2     76,763 um2
hold-cell share            2.74%           6.29%           4.96%
SLVT share                 3.03%           4.23%           7.19%
=========================  ==============  ==============  ==============

Flat over both levels (``make flat-timing``): setup +40.5 ps at SS
(+3,594 ps in ``shift``), hold +30.5 ps at SS and +7.2 ps at FF in both
modes, ``fab_clk`` setup +437.1 ps and hold +10.2 ps at FF. Insertion
337.4 ps and skew 33.3 ps at SS (205.4 and 26.5 ps at FF), partition clock
ports within 6.2 ps at SS, worst clock tree pin 68.4 ps at SS and 56.7 ps
at FF against 100 ps. Channels 10.00 to 11.04 um, keep-out clean.

The top's SDC budgets on its stream inputs count from the mean clock
arrival, which flat timing takes over every core sink and the top alone
over its own registers. The worst flat hold, +7.2 ps on ``rx_data[41]``,
comes from that difference (``findings-fourth.rst``).

Not run
-------

- The release bars (``--release``) were not applied in this run, since a
  release run compares with the record and cannot write it.
- ``make handoff``, the clock table and the routed pictures were made in
  the release run, not here.
