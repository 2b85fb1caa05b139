Revision 2: second record run
=============================

After the skid's reader moved under its gates' branch (run record
"Revision 2: the skid's reader under its gates' branch"), the block was
signed off again from clean clones with ``--record``:

- Run ``rev2-record-2``: ``make signoff`` from two clean clones of
  ``42b1895``, one a grade, side by side (``FLOW_THREADS=4``,
  ``SIGNOFF_CORES=7``, the partitions on 4 and 3 cores). The 850 MHz grade
  passed in 63 min 32 s. The 1 GHz grade, built with NORM's root delay cell
  taken out, gave SIGNOFF PASS at every level but failed ``make
  clock-slew`` on the top (129.7 ps at SS on a third-level tree pin), so
  ``make signoff`` ended 2 after 63 min 10 s.
- Run ``rev2-record-3``: the 1 GHz grade alone from a clean clone of
  ``2bede61``, after the root delay setting was reverted (``b80a035``),
  on 8 flow threads and 14 sign-off cores (the partitions on 8 and 6),
  41 min 2 s.

The commit messages of ``2bede61`` and ``f00c32c`` call the two runs
``rev2-second`` and ``rev2-third``; a routed build of run record "Revision
2: first builds" already had the first name, so the records call them
``rev2-record-2`` and ``rev2-record-3``.

``runs/signoff.csv`` of ``f00c32c`` holds the 850 MHz rows of
``rev2-record-2`` and the 1 GHz rows of ``rev2-record-3``. The 850 MHz
design is the same at both commits, since the grade's settings file is read
only with ``GRADE=1g``. In both recorded grades each level gave SIGNOFF
PASS and every project script passed: the bump check, scan shift through
all 24 chains of the final netlists, the reset check, the final netlists'
proofs with the planted gate failing as it must, flat timing, clock slew
and the layout measures, the renamed hold cells included. The partitions'
final DEFs are byte for byte those of ``rev2-record``, and the tops' those
of the main builds of ``5e2343b`` (850 MHz) and ``b80a035`` (1 GHz).

Sign-off
--------

=====  ===========  ======  ===========  ==========  ==========  =====  =========
Grade  Level        Passed  Setup at SS  Hold at FF  Hold at SS  Drop   Power
=====  ===========  ======  ===========  ==========  ==========  =====  =========
850    attn_tile    28      +40.0 ps     +8.2 ps     +29.6 ps    0.35%  23.74 mW
850    attn_norm    27      +46.1 ps     +9.2 ps     +28.8 ps    0.22%  3.68 mW
850    sosnar_attn  29      +105.2 ps    +9.0 ps     +26.0 ps    1.34%  101.59 mW
1 GHz  attn_tile    28      +30.5 ps     +8.8 ps     +31.8 ps    0.32%  26.28 mW
1 GHz  attn_norm    27      +28.7 ps     +9.5 ps     +29.5 ps    0.23%  4.34 mW
1 GHz  sosnar_attn  29      +76.2 ps     +9.2 ps     +30.8 ps    1.49%  112.83 mW
=====  ===========  ======  ===========  ==========  ==========  =====  =========

The top's hold at FF rose from +7.0 and +7.7 ps in ``rev2-record``, where
the skid group held the worst endpoint, to +9.0 and +9.2 ps.

Flat
----

=====  =====  =========  ===================  ========  ==================
Grade  Mode   Setup SS   Hold FF              Hold SS   Insertion, skew SS
=====  =====  =========  ===================  ========  ==================
850    func   +39.0 ps   +8.2 ps (fab +10.7)  +26.0 ps  343.3 ps, 33.9 ps
850    shift  +3,406 ps  +8.2 ps              +26.0 ps  343.3 ps, 33.9 ps
1 GHz  func   +30.0 ps   +8.9 ps (fab +9.5)   +29.5 ps  345.5 ps, 37.0 ps
1 GHz  shift  +3,446 ps  +8.9 ps              +29.5 ps  345.5 ps, 37.0 ps
=====  =====  =========  ===================  ========  ==================

Skew at FF is 31.2 ps and 29.1 ps. The worst clock-tree pin reads 76.3 ps
at SS and 62.2 ps at FF (850 MHz), 77.7 and 64.8 ps (1 GHz), against
100 ps. The five partition clock ports arrive 9.4 ps apart at SS at
850 MHz and 20.0 ps apart at 1 GHz (17.6 ps at FF), which meets the plan's
20 ps with nothing to spare; ``rev2-record`` read 22.4 ps there.

Hold cells
----------

Per level and stage, counted in each stage's DEF as the layout measure
counts them (every delay cell and every cell that hold repair named,
spares left out):

=====  ===========  ==========================  =====================  ===============  ===================
Grade  Level        Release 1.3 tree/route/fin  ``rev2-record``        This run         Share (release 1.3)
=====  ===========  ==========================  =====================  ===============  ===================
850    attn_tile    777 / 1,202 / 2,000         800 / 863 / 896        the same         1.43% (2.84%)
850    attn_norm    2,062 / 2,933 / 3,339       2,448 / 2,544 / 2,589  the same         5.97% (7.05%)
850    sosnar_attn  1,342 / 2,782 / 4,214       915 / 931 / 990        741 / 759 / 819  2.20% (9.26%)
1 GHz  attn_tile    762 / 1,214 / 2,013         715 / 795 / 832        the same         1.34% (2.84%)
1 GHz  attn_norm    2,967 / 3,396 / 3,811       2,504 / 2,561 / 2,601  the same         5.87% (7.50%)
1 GHz  sosnar_attn  1,284 / 2,048 / 3,272       726 / 739 / 793        680 / 686 / 738  2.04% (7.28%)
=====  ===========  ==========================  =====================  ===============  ===================

The flat design holds 6,992 hold cells at 850 MHz and 6,667 at 1 GHz
(tiles counted four times), against release 1.3's 15,553 and 15,135
counted so, or 14,011 and 13,038 by hold repair's names alone.
``make measure-hold-renamed`` read the same share with the top's hold
cells renamed (2.20% and 2.04%).

At the top's tree (``make hold-groups``, before the tree's repair), under
10 ps / worst at FF / final cells:

=========================  ====================  ===============  ======================  ===============
Group                      ``rev2-record``, 850  This run, 850    ``rev2-record``, 1 GHz  This run, 1 GHz
=========================  ====================  ===============  ======================  ===============
``rx_* -> u_rx``           38 / -1.0 / 532       22 / +0.1 / 561  22 / +3.8 / 521         42 / +0.8 / 532
``u_norm -> u_tx``         0 / +32.2 / 0         0 / +32.1 / 0    0 / +21.8 / 0           0 / +21.8 / 0
``u_norm -> u_sequencer``  0 / +35.2 / 0         0 / +35.2 / 0    0 / +27.3 / 0           0 / +31.0 / 0
``u_rx -> u_sequencer``    222 / +3.1 / 231      1 / +4.1 / 7     74 / +5.8 / 90          1 / +9.5 / 6
all endpoints              415                   197              222                     189
=========================  ====================  ===============  ======================  ===============

The stream group's final cells include its 264 port delay cells in every
column. At the route stage the skid group had 3 endpoints under the margin
at 850 MHz (worst +7.6 ps) and 1 at 1 GHz (+9.6 ps), and all endpoints 47
and 44.

Hold against sign-off's parasitics
----------------------------------

``make hold-compare`` in each clone, func at FF, the router's extraction
(a) against sign-off's parasitics with one corner and one mode a session
(c):

=====  ==============  =====  ======  =====  =====  =====  ======  ======  ======  =======
Grade  Group           Count  Median  p5     p95    Min    Max     > 2 ps  > 5 ps  > 10 ps
=====  ==============  =====  ======  =====  =====  =====  ======  ======  ======  =======
850    scan (SI)       3,845  +0.36   +0.07  +0.84  -4.02  +8.28   23      2       0
850    partition pins  1,494  +1.20   -0.08  +1.91  -6.45  +2.73   58      3       0
850    top registers   3,867  +0.52   -1.01  +2.28  -5.04  +15.05  356     13      2
850    ports           317    -1.31   -1.83  +2.90  -5.20  +4.54   33      1       0
1 GHz  scan (SI)       3,845  +0.36   +0.07  +0.84  -3.48  +5.26   21      2       0
1 GHz  partition pins  1,494  +1.11   +0.31  +2.11  -2.75  +5.67   117     1       0
1 GHz  top registers   3,867  +0.44   -0.88  +2.84  -5.08  +11.32  449     23      1
1 GHz  ports           317    +4.56   -1.00  +5.36  -4.22  +6.97   271     46      0
=====  ==============  =====  ======  =====  =====  =====  ======  ======  ======  =======

The largest gap, +15.05 ps at 850 MHz, is ``u_partial.tile_beat[6]`` again,
with +215.3 ps of slack. Among the 498 (850 MHz) and 505 (1 GHz)
endpoints that read under 12 ps in (c), the largest gap is 1.7 and 4.6 ps,
so the 10 ps margin covers every endpoint near it. The worst hold in (c)
is +9.0 ps at ``g_branch[0].u_station.bc_data[85]`` (850 MHz) and
+9.2 ps at the scan input of ``u_tx.g_entry[1].stored[92]`` (1 GHz); the
skid group no longer holds it.

Partition views
---------------

The sign-off command's notes now warn that a block's timing view written
with several corners loaded gets the slow clock-to-output at the fast
corner and hides hold at the top. The flow writes each partition view in a
session of its own corner (``flow/flow.mk``, "Partition views"), from an
SDC without drivers. We read the views of these builds by hand: NORM's
``nm_valid`` clock-to-output arc starts its table at 304.1, 217.2 and
167.0 ps in the SS, TT and FF views (850 MHz), and the first clock arcs of
NORM and the tile read 164.8 / 119.2 / 93.3 ps and 161.9 / 117.8 /
92.6 ps, so each view carries its own corner's delays. This reading is not
a project check.

Not checked
-----------

- The failed 1 GHz build of ``rev2-record-2`` was not signed off again with
  a tree repair; it was reverted instead.
- The review cases of run record "Revision 2: record run" were not worked
  again. The change touches only the top's tree at the skid, and the
  figures they rest on (NORM's budgets, the stream inputs, the spares) are
  those of that run at the partitions and within the tables above at the
  top.
