Revision 2: record run
======================

Run ``rev2-record`` is ``make signoff`` from two clean clones of
``6fc12d3``, one a grade, side by side (``FLOW_THREADS=4``,
``SIGNOFF_CORES=7``, the partitions' sign-off on 4 and 3 cores), each with
``--record``. It took 72 min 24 s (850 MHz) and 73 min 17 s (1 GHz).
``runs/signoff.csv`` of ``097f39a`` holds its figures. Each level of both
grades gave SIGNOFF PASS, and every project script passed: the bump
check, scan shift through all 24 chains of the final netlists, the reset
check, the final netlists' proofs with the planted gate failing as it
must, flat timing, clock slew and the layout measures, the renamed hold
cells included. Its layouts match the second build of run record
"Revision 2: first builds" cell for cell in every hold count.

Sign-off
--------

=====  ===========  ======  ===========  ==========  ==========  =====  =========
Grade  Level        Passed  Setup at SS  Hold at FF  Hold at SS  Drop   Power
=====  ===========  ======  ===========  ==========  ==========  =====  =========
850    attn_tile    28      +40.0 ps     +8.2 ps     +29.6 ps    0.35%  23.74 mW
850    attn_norm    27      +46.1 ps     +9.2 ps     +28.8 ps    0.22%  3.68 mW
850    sosnar_attn  29      +82.9 ps     +7.0 ps     +29.6 ps    1.34%  101.61 mW
1 GHz  attn_tile    28      +30.5 ps     +8.8 ps     +31.8 ps    0.32%  26.28 mW
1 GHz  attn_norm    27      +28.7 ps     +9.5 ps     +29.5 ps    0.23%  4.34 mW
1 GHz  sosnar_attn  29      +75.9 ps     +7.7 ps     +31.2 ps    1.49%  112.84 mW
=====  ===========  ======  ===========  ==========  ==========  =====  =========

Release 1.3's sign-off read hold at FF of +11.2 / +9.7 / +10.8 ps (850 MHz)
and +11.5 / +9.7 / +6.6 ps (1 GHz); without the padding, the levels now sit
closer to the flow's 10 ps margin, by the gaps that run record "Hold at
FF: the flow's extraction against sign-off's parasitics" gives.

Flat
----

=====  =====  =========  ===================  ========  ==================
Grade  Mode   Setup SS   Hold FF              Hold SS   Insertion, skew SS
=====  =====  =========  ===================  ========  ==================
850    func   +35.8 ps   +7.0 ps (fab +10.8)  +28.8 ps  344.0 ps, 35.3 ps
850    shift  +3,388 ps  +7.0 ps              +28.8 ps  344.0 ps, 35.3 ps
1 GHz  func   +29.9 ps   +7.6 ps (fab +9.9)   +29.5 ps  341.4 ps, 35.1 ps
1 GHz  shift  +3,452 ps  +7.6 ps              +29.5 ps  341.4 ps, 35.1 ps
=====  =====  =========  ===================  ========  ==================

Skew at FF is 32.9 ps and 28.7 ps. The worst clock-tree pin reads 78.9 ps
at SS and 64.8 ps at FF (850 MHz), 81.1 and 69.5 ps (1 GHz), against
100 ps. The five partition clock ports arrive 9.6 ps apart at SS at
850 MHz, but 22.4 ps apart at 1 GHz (19.6 ps at FF), over the plan's
20 ps: the 1 GHz tile's own tree is 173 ps from its port and NORM's
183.7 ps, so the top feeds NORM's port earlier, and the south tiles' ports
arrive 13 ps after the north tiles'. The requirement's insertion and skew
limits are met with room in both grades.

Hold cells
----------

Per level and stage, counted in each stage's DEF as the layout measure
counts them (every delay cell and every cell that hold repair named,
spares left out):

=====  ===========  ==========================  =========================  ===================
Grade  Level        Release 1.3 tree/route/fin  Revision 2 tree/route/fin  Share (release 1.3)
=====  ===========  ==========================  =========================  ===================
850    attn_tile    777 / 1,202 / 2,000         800 / 863 / 896            1.43% (2.84%)
850    attn_norm    2,062 / 2,933 / 3,339       2,448 / 2,544 / 2,589      5.97% (7.05%)
850    sosnar_attn  1,342 / 2,782 / 4,214       915 / 931 / 990            2.63% (9.26%)
1 GHz  attn_tile    762 / 1,214 / 2,013         715 / 795 / 832            1.34% (2.84%)
1 GHz  attn_norm    2,967 / 3,396 / 3,811       2,504 / 2,561 / 2,601      5.87% (7.50%)
1 GHz  sosnar_attn  1,284 / 2,048 / 3,272       726 / 739 / 793            2.14% (7.28%)
=====  ===========  ==========================  =========================  ===================

The flat design holds 7,163 hold cells at 850 MHz and 6,722 at 1 GHz
(tiles counted four times), against release 1.3's 15,553 and 15,135 counted
so, or 14,011 and 13,038 by hold repair's names alone. NORM's tree stage
carries most of its cells: it found 1,610 endpoints under the margin and
inserted 2,395 cells at 850 MHz, mostly on its inputs' -40 ps budget.

At the top's tree (``make hold-groups``, before the tree's repair), against
release 1.2's tree in run record "Top hold cells and NORM's clock
insertion" (under 10 ps / worst at FF / final cells):

=========================  ====================  ===================  ====================  ===================
Group                      Release 1.2, 850      Revision 2, 850      Release 1.2, 1 GHz    Revision 2, 1 GHz
=========================  ====================  ===================  ====================  ===================
``rx_* -> u_rx``           524 / -37.3 SS / 321  38 / -1.0 / 532 [1]  524 / -43.5 SS / 482  22 / +3.8 / 521 [1]
``u_norm -> u_tx``         0 / +11.4 / 958       0 / +32.2 / 0        0 / +10.7 / 742       0 / +21.8 / 0
``u_norm -> u_sequencer``  2 / +9.9 / 405        0 / +35.2 / 0        81 / +4.2 / 212       0 / +27.3 / 0
``u_rx -> u_sequencer``    251 / -14.3 / 552     222 / +3.1 / 231     60 / +7.3 / 242       74 / +5.8 / 90
scan paths (largest)       102 / -0.6 / 400      85 / +7.6 / 122 [2]  106 / -9.2 / 439      61 / +7.2 / 75 [2]
all endpoints              986, 3,172 cells      415, 1,002 cells     784, 2,174 cells      222, 805 cells
=========================  ====================  ===================  ====================  ===================

[1] 264 of them are the port delay cells. [2] ``u_tx -> u_tx`` alone.
Release 1.2's final cells count hold repair's names only; revision 2's
count every delay cell and include the twelve spare delay cells. At the
route stage no endpoint of NORM's groups or of the stream inputs was under
the margin in either grade; ``u_rx -> u_sequencer`` had 22 (850 MHz) and
11 (1 GHz).

Review cases
------------

Each finding of the review (design review, "Revision 2 hold budgets and
spares") against this run:

=====  ===================================================================================
Id     Result
=====  ===================================================================================
H-1    NORM 5.97% / 5.87%, under 8% in both grades.
H-2    NORM's worst output setup at SS: ``nm_*`` +288.2 / +211.8 ps, ``cv_out_*``
       +230.4 / +143.9 ps; the top from NORM's pins +426.2 / +244.5 ps.
H-3    The delay cell drives NORM's pin: 102 ``HB2xp67`` and 272 ``HB1xp67`` (1 GHz
       110 and 262) between the port buffer and the pin, the rest none. NORM reads
       +20.4 / +21.8 ps (``nm_*``) and +15.2 / +20.3 ps (``cv_out_*``) at FF against
       its budgets; the top reads its groups at +32.2 / +21.8 ps at the tree.
H-4    Budgets -40 and -60 ps as derived; no double count.
H-5    In the trials (run record "Revision 2: NORM root-delay trials") NORM's groups
       read +21.8 ps or more at the tree and +11.9 ps or more at the route stage,
       with no cell.
H-6    Not paired bit by bit; no NORM group endpoint came under the margin at the
       tree or the route stage in any run.
H-7    264 ``HB4xp67`` port cells, each alone at its port, none with a ``BUFx2``.
H-8    ``rx_valid`` into the skid's clock gates keeps +164.7 / +121.2 ps at SS
       without a delay cell; the data bits keep +363.9 / +250.4 ps.
H-9    Stream inputs at the tree: 38 / 22 endpoints under the margin, worst at FF
       (-1.0 / +3.8 ps), 268 / 257 cells besides the port cells; none at route.
H-10   Top 2.63% / 2.14%.
H-11   264 port cells; ``rx_ready`` has none (+209.3 / +156.2 ps setup at SS).
H-12   Flat hold at FF in ``shift`` equals ``func`` (+7.0 / +7.6 ps).
H-13   The measure counts every delay cell (``5e5afd0``); renamed cells read the same.
H-14   NORM's sign-off configurations hold -40 / -60 ps; sign-off's sdc check passed.
H-15   Spare flops arrive within the registers' spread at SS at every level (tile
       184.6 to 198.6 ps against 183.1 to 201.4, NORM 179.8 to 191.0 against
       179.2 to 193.4, top 331.3 to 333.9 against up to 335.7). At FF one of the
       850 MHz tile's spare flops arrives with its latest registers (121.4 ps),
       so it adds no insertion; elsewhere none is a latest sink.
H-16   A delay cell sits in every group. No trial metal-only change was made.
H-17   Top: 12 groups, 192 cells, 12 flops (3 on ``fab_clk``).
H-18   Spares leave numerators and denominators; utilization with and without
       spares below.
=====  ===================================================================================

(H-15 gives the 850 MHz figures; elsewhere figures are 850 MHz / 1 GHz
where two are given.)

Spares
------

===========  =========  ======  ===========================  ===========
Level        Instances  Area    Utilization with / without   Sinks added
===========  =========  ======  ===========================  ===========
attn_tile    289        32 um2  61.8% / 61.4% (61.9 / 61.4)  17
attn_norm    238        26 um2  73.2% / 72.7% (74.3 / 73.8)  14
sosnar_attn  204        22 um2  11.7% / 11.6% (11.6 / 11.5)  12
===========  =========  ======  ===========================  ===========

Utilization is final cell area over the free core, 850 MHz (1 GHz in
brackets). The starting utilization, before placement, stays 52.0% (tile)
and 57.8% (NORM), since spares come after the first global placement.
Every spare survived to the final DEF with its ties, the final netlists'
proofs passed with the spares in, and no spare flop is on a chain (top
chains 3,845 flops, release 1.3's 3,831 plus the 14 ``ERR_INFO``
registers).

Not checked
-----------

- No metal-only change was tried on the spares.
- The 1 GHz partition clock ports miss the plan's 20 ps spread by 2.4 ps;
  no rebuild was made for it.
