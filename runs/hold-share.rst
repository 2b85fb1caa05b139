Top hold cells and NORM's clock insertion
=========================================

The top (``sosnar_attn``) times 13,340 hold endpoints at the tree stage in
``func`` and ``shift`` in each of the runs below. They are the data and
scan pins of its own 3,785 core-clock registers, the fabric-clock
registers of ``u_ahb``, the input pins of the five partitions and its
output ports. Its hold cells must stay under 8% of
its cell area, as ``flow/measure_layout.py`` counts them on the final DEF
(cells named ``hold<N>``). In the 1 GHz grade that share moved from 4.99%
to 9.19% when only NORM's root delay cell changed (run record "The 1 GHz
grade: path classes and fixes").
This note explains the move from the hold slack of the top's endpoints at
the tree stage, grouped by source and sink, and recommends what the next
full rebuild should change. The frozen design's flow was not changed.

Runs and databases
------------------

We read four runs. The trials were built in a clone of ``8329c39`` with
``[attn_norm.clock] root_delay`` added to ``flow/settings/grade-1g.toml``
(the floorplan script merges that table into NORM's settings), on the
release's tile, with ``make gds-attn_norm``, ``make views`` and
``make gds-sosnar_attn`` at ``FLOW_VIEWS_FROM=final GRADE=1g``. NORM's
netlist came out byte for byte the release's. Each trial was then copied
to a folder of its own.

==================  ==================  ===============  ==========  =========  =====
Run                 Build folder        NORM root delay  Hold cells  Hold area  Share
==================  ==================  ===============  ==========  =========  =====
release-1.2 850     ``build``           BUFx6f           3,172       204 um2    7.13%
release-1.2 1g      ``build/1g``        BUFx6f           2,174       140 um2    4.99%
trial 1g BUFx12f    ``build/1g-x12f``   BUFx12f          3,307       213 um2    7.43%
trial 1g BUFx4      ``build/1g-x4``     BUFx4            4,176       269 um2    9.19%
==================  ==================  ===============  ==========  =========  =====

Hold cells, area and share are those of ``flow/measure_layout.py`` on each
run's ``sosnar_attn/final/final.def``. Both trials gave exactly the shares
recorded in that run record.

Note that a change of NORM's view reaches the top through its synthesis as
well as through its tree, because the top synthesizes against the
partitions' timing views. The trials' top netlists differ from the
release's (8,598 and 8,589 cells against 8,597, ``sosnar_attn/synth``), so
each trial's top is placed and its tree built afresh.

How the slack was read
----------------------

``flow/hold_groups.tcl`` loads the top's ``cts/cts.odb`` with both corners
and both modes as the flow's late stages do, estimates the wires on
placement and reads the modes again on them, as ``flow/clock_tree.tcl``
does. It writes the worst hold path of every endpoint at SS and FF in
``func`` and ``shift``. The tree stage saves its database after its own
hold repair, so the script then takes out every hold cell that the placed
layout did not have and reads the slack again. That second reading is the
one that decided the tree's repair, and every tree figure below is taken
from it. It agrees with the stage's own ``cts/hold_before.rpt`` of run
release-1.2 1g to 0.1 ps on the AHB inputs and to 1.2 ps on the stream
inputs (-43.5 ps against -42.3 ps at ``rx_data[87]``), whose hold cells
it took out. Counted the same way, the endpoints under the 10 ps margin are
close to what each tree stage reported in its ``cts/cts.log``
("Found N endpoints with hold violations"):

==================  ==================  ==============
Run                 This reading        Tree stage log
==================  ==================  ==============
release-1.2 850     986                 946
release-1.2 1g      784                 778
trial 1g BUFx12f    948                 914
trial 1g BUFx4      1,858               1,845
==================  ==================  ==============

``flow/hold_groups.py`` names each endpoint's group by where its worst path
starts and ends: a port family (``rx_*``), a partition (``u_norm``,
``u_tile*``) or the top's module instance that holds the register (``u_rx``,
``g_branch[*].u_station``). Paths into scan pins, or from and to the scan
ports, are grouped as scan paths, and every path on ``fab_clk`` as a
fabric-clock path. Each hold cell of a layout is followed forward through
hold cells and buffers to the pins that end its chain and counted for the
group of those endpoints. In these runs no more than one cell fed
endpoints of two groups. Hold cells are counted as the layout measure
counts them, by the name that hold repair gives. Each top also has 925 to
1,098 other HB delay cells, repair buffers that later repairs resized, and
10 to 173 hold cells resized to BUFx2 (each run's ``final.def``). Neither
changes the measure.

Clock arrivals at the tree
--------------------------

Arrivals are in ps at SS and FF, midway between early and late as the
flow's clock report counts them, from each run's
``sosnar_attn/cts/cts.odb``. Register groups give the mean. NORM's own
insertion is the ``max_clock_tree_path`` of its view
(``attn_norm/views/attn_norm_ss.lib`` and ``_ff.lib`` of the run, first
slew point), and the ``cv_out_*`` capture row is the median of the
``u_sequencer`` registers that capture NORM's converter outputs.

=========================  =========  ===============  ==============  ================  ==============
Sinks                      Registers  release-1.2 850  release-1.2 1g  trial 1g BUFx12f  trial 1g BUFx4
=========================  =========  ===============  ==============  ================  ==============
NORM's own insertion                  186.8 / 109.4    185.8 / 108.5   183.1 / 108.0     199.8 / 115.6
``u_norm`` clock port                 152.2 / 93.1     179.6 / 115.6   149.3 / 91.1      218.2 / 129.5
``u_tile0`` clock port                147.9 / 92.6     169.1 / 108.0   154.2 / 98.1      214.3 / 131.2
``u_tile1`` clock port                145.0 / 89.8     173.6 / 114.1   147.4 / 94.3      219.3 / 130.2
``u_tile2`` clock port                152.7 / 98.1     174.7 / 113.0   150.7 / 98.9      218.2 / 129.9
``u_tile3`` clock port                152.1 / 97.5     172.9 / 113.1   153.2 / 99.7      221.4 / 132.3
``g_branch[*].u_station``  588        336.3 / 201.7    374.3 / 227.3   335.5 / 200.1     425.8 / 256.0
``u_partial``              647        336.4 / 201.5    370.3 / 221.5   333.7 / 195.6     424.1 / 251.4
``u_regs``                 71         343.8 / 213.2    374.9 / 226.7   338.8 / 206.0     425.6 / 259.3
``u_rx``                   529        334.2 / 197.2    370.7 / 222.6   328.8 / 193.2     421.6 / 250.7
``u_sequencer``            652        337.7 / 204.4    373.1 / 225.8   334.7 / 198.8     422.9 / 255.9
``u_tx``                   1296       334.7 / 198.8    371.1 / 222.8   331.8 / 197.0     421.7 / 251.1
all top registers          3785       335.8 / 200.7    371.8 / 223.8   332.9 / 197.2     423.0 / 252.8
``cv_out_*`` capture       138        333.1 / 200.2    372.8 / 225.1   328.0 / 195.2     429.8 / 265.5
=========================  =========  ===============  ==============  ================  ==============

The tile's view is the same in the three 1 GHz runs (198.1 ps at SS,
120.1 ps at FF).

NORM's own insertion moved by -2.7 ps (BUFx12f) and +14.0 ps (BUFx4) at
SS. The top's tree moved far more. Its registers arrive 38.9 ps earlier
with the BUFx12f and 51.2 ps later with the BUFx4 than in the release. The
builder places the top's registers within about 6 ps of NORM's latest sink
at SS in every run, but it reaches that level by different trees. With the
BUFx4 the second level of the trunk is a BUFx4 (``clkbuf_1_0_0_core_clk``,
48.5 ps at FF) where the release has a BUFx16f (36.9 ps). At FF the top's
registers then land 7.7 ps after NORM's latest sink, where they were 0.3 ps
before it in the release.

Groups at the tree
------------------

Each table gives, per group, the endpoints, those under the 10 ps margin
(setting ``clock.hold_margin``) and under 0 ps, those within 5 ps above the
margin, and the worst slack with its corner, all read before the tree's
repair. "Final cells" and the area are the hold cells of the group in the
run's ``sosnar_attn/final/final.def``.

Run release-1.2 850 (``build/sosnar_attn/cts/cts.odb``,
``build/sosnar_attn/final/final.def``):

======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
Group                                   Endpoints  Under 10 ps  Under 0 ps  10 to 15 ps  Worst (ps)  Final cells  Area (um2)
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
``rx_* -> u_rx``                        528        524          523         0            -37.3 SS    321          29.4
``u_norm -> u_tx``                      1024       0            0           61           11.4 FF     958          58.3
``u_norm -> u_sequencer``               138        2            0           104          9.9 FF      405          23.7
``u_rx -> u_sequencer``                 267        251          228         0            -14.3 FF    552          38.0
``u_sequencer -> u_sequencer``          248        100          1           37           -0.5 FF     136          8.0
``u_sequencer -> g_branch[*]``          592        0            0           7            13.6 FF     34           2.0
``u_tile* -> u_partial``                572        0            0           0            37.9 FF     0            0.0
``u_tx -> u_tx``                        272        0            0           0            19.8 FF     0            0.0
``u_tx -> tx_*``                        257        0            0           0            16.8 FF     345          20.1
scan paths                              7619       102          1           1723         -0.6 FF     400          23.5
fabric-clock paths                      192        6            0           38           8.4 FF      9            0.5
other groups                            1631       1            0           3            9.8 FF      12           0.7
total                                   13340      986          753         1973                     3172         204.2
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========

Run release-1.2 1g (``build/1g/sosnar_attn/cts/cts.odb``,
``build/1g/sosnar_attn/final/final.def``):

======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
Group                                   Endpoints  Under 10 ps  Under 0 ps  10 to 15 ps  Worst (ps)  Final cells  Area (um2)
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
``rx_* -> u_rx``                        528        524          524         0            -43.5 SS    482          39.0
``u_norm -> u_tx``                      1024       0            0           240          10.7 FF     742          45.5
``u_norm -> u_sequencer``               138        81           0           40           4.2 FF      212          12.4
``u_rx -> u_sequencer``                 265        60           0           186          7.3 FF      242          14.1
``u_sequencer -> u_sequencer``          250        4            0           13           5.3 FF      15           0.9
``u_sequencer -> g_branch[*]``          592        0            0           0            18.6 FF     17           1.0
``u_tile* -> u_partial``                586        0            0           0            45.2 FF     0            0.0
``u_tx -> u_tx``                        270        0            0           0            17.3 FF     0            0.0
``u_tx -> tx_*``                        257        0            0           0            40.2 FF     0            0.0
scan paths                              7619       106          4           1833         -9.2 FF     439          25.8
fabric-clock paths                      192        6            0           33           7.5 FF      10           0.6
other groups                            1619       3            0           2            1.9 FF      15           0.9
total                                   13340      784          528         2347                     2174         140.2
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========

Run trial 1g BUFx12f (``build/1g-x12f/sosnar_attn/cts/cts.odb``,
``build/1g-x12f/sosnar_attn/final/final.def``):

======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
Group                                   Endpoints  Under 10 ps  Under 0 ps  10 to 15 ps  Worst (ps)  Final cells  Area (um2)
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
``rx_* -> u_rx``                        526        524          524         0            -34.9 SS    602          52.4
``u_norm -> u_tx``                      1024       70           0           437          6.0 FF      1055         64.0
``u_norm -> u_sequencer``               138        0            0           54           11.0 FF     389          22.7
``u_rx -> u_sequencer``                 263        240          0           8            1.3 FF      292          17.0
``u_sequencer -> u_sequencer``          252        31           0           82           4.4 FF      123          7.2
``u_sequencer -> g_branch[*]``          592        0            0           0            26.8 FF     4            0.2
``u_tile* -> u_partial``                539        0            0           0            51.4 FF     0            0.0
``u_tx -> u_tx``                        270        0            0           3            14.7 FF     68           4.0
``u_tx -> tx_*``                        257        0            0           0            30.1 FF     0            0.0
scan paths                              7619       76           0           1791         1.8 FF      754          44.1
fabric-clock paths                      192        5            0           35           6.0 FF      11           0.6
other groups                            1668       2            0           3            4.0 FF      9            0.5
total                                   13340      948          524         2413                     3307         212.7
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========

Run trial 1g BUFx4 (``build/1g-x4/sosnar_attn/cts/cts.odb``,
``build/1g-x4/sosnar_attn/final/final.def``):

======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
Group                                   Endpoints  Under 10 ps  Under 0 ps  10 to 15 ps  Worst (ps)  Final cells  Area (um2)
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========
``rx_* -> u_rx``                        530        525          525         1            -50.0 SS    1024         78.7
``u_norm -> u_tx``                      1024       928          65          33           -3.1 FF     1037         62.6
``u_norm -> u_sequencer``               138        137          127         0            -17.7 FF    554          36.3
``u_rx -> u_sequencer``                 265        141          9           110          -5.3 FF     400          23.5
``u_sequencer -> u_sequencer``          250        0            0           0            16.1 FF     120          7.0
``u_sequencer -> g_branch[*]``          592        0            0           0            18.3 FF     10           0.6
``u_tile* -> u_partial``                565        0            0           0            17.2 FF     66           3.9
``u_tx -> u_tx``                        269        0            0           0            15.5 FF     199          11.6
``u_tx -> tx_*``                        257        0            0           0            27.7 FF     1            0.1
scan paths                              7619       116          1           1755         -7.7 FF     717          41.8
fabric-clock paths                      192        6            0           33           6.0 FF      18           1.0
other groups                            1639       5            2           4            -20.2 FF    30           1.9
total                                   13340      1858         729         1936                     4176         269.0
======================================  =========  ===========  ==========  ===========  ==========  ===========  ==========

``u_sequencer -> g_branch[*]`` stands for the four broadcast stations
(``g_branch[*].u_station``). The other groups hold the core registers
(``u_regs``), the stations' paths into the tiles and NORM, the resets and
the reverse crossings, none of which comes near the margin except
``tx_ready`` into ``u_tx`` in the BUFx4 trial. The AHB slave is among the
fabric-clock paths.

Which group crosses the margin, and why
---------------------------------------

Three groups hold most of the top's hold-cell area: the stream inputs
(``rx_* -> u_rx``) and NORM's two output buses (``u_norm -> u_tx``, 256
bits into the four entries of the transmit station, and
``u_norm -> u_sequencer``, the converter's ``cv_out_*``). They hold 55% of
the hold area in run release-1.2 850 and 65% to 69% in the three 1 GHz
runs (``final.def`` of each, tables above).

The stream inputs never meet the margin. Their minimum input delay of
0 ps counts from the top's reference register, the one nearest the mean
clock arrival, and the 5% early and late derates apply to the whole
insertion on both sides with no common clock path to credit. At SS the
path from ``rx_data[87]`` (run release-1.2 1g, ``build/1g`` tree database,
before repair) reads:

.. code-block:: text

   343.3  343.3 ^ u_tx.tx_data[173]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  343.3 v input external delay
     0.8  399.5 ^ u_rx.g_entry[1].stored[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  409.5   clock reconvergence pessimism
         -43.5   slack (VIOLATED)

The gap between the capture's required time and the launch grows with the
top's insertion. Its median is 64.6 ps in run release-1.2 850 (335.8 ps of
insertion), 70.8 ps in release-1.2 1g (371.8 ps), 62.2 ps with the BUFx12f
(332.9 ps) and 78.1 ps with the BUFx4 (423.0 ps), each from the run's tree
database at SS. The group therefore costs at least one cell per stream bit
in every run, and more as the top's tree grows. How many more also depends
on where the repair puts them. In run release-1.2 850, 316 of the group's
321 cells sit ahead of the bit's two skid entries, while with the BUFx4
946 of 1,024 feed a single register (each run's ``final.def``).

NORM's outputs are the group that crosses. They leave NORM's output
registers and reach the top's registers through a port buffer and a wire,
so their hold at FF is the offset between NORM's launch (its port arrival
plus its view's clock-to-output arc) and the top's capture, less the
derates and the common clock path credit. In the release the 1,024
``u_tx`` endpoints sit just above the margin. The same path in the three
1 GHz tree databases, at FF and before repair:

.. code-block:: text

   release-1.2 1g (build/1g/sosnar_attn/cts/cts.odb)
     1.9  108.0 ^ u_norm/core_clk (attn_norm)
   144.6  252.6 v u_norm/nm_data[60] (attn_norm)
     0.5  238.6 ^ u_tx.g_entry[3].stored[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -12.0  236.5   clock reconvergence pessimism
           10.7   slack (MET)

   trial 1g BUFx12f (build/1g-x12f/sosnar_attn/cts/cts.odb)
     1.1   85.1 ^ u_norm/core_clk (attn_norm)
   145.3  230.4 v u_norm/nm_data[60] (attn_norm)
     1.3  210.4 ^ u_tx.g_entry[3].stored[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -6.3  214.1   clock reconvergence pessimism
           12.0   slack (MET)

   trial 1g BUFx4 (build/1g-x4/sosnar_attn/cts/cts.odb)
     1.5  121.8 ^ u_norm/core_clk (attn_norm)
   152.6  274.3 v u_norm/nm_data[60] (attn_norm)
     0.4  271.0 ^ u_tx.g_entry[3].stored[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -9.1  271.9   clock reconvergence pessimism
           -1.9   slack (VIOLATED)

With the BUFx4, NORM's launch moved 21.7 ps later (13.8 ps of port arrival,
the rest its longer tree), but the top rebuilt its whole tree later still,
and the ``u_tx`` capture moved 32.4 ps. The ``cv_out_*`` capture registers
landed on a late branch of the new tree and moved 43.0 ps
(``u_sequencer.word_data[5]`` went from 10.2 ps in the release to -13.1 ps
with the BUFx4). So 928 of the 1,024 ``u_tx`` endpoints and 137 of the 138
``u_sequencer`` endpoints fell under the margin, and the tree's repair put
in 1,600 cells where the release's put 661. Of the 1,074 extra endpoints
under the margin, 984 are NORM's.

With the BUFx12f, NORM's launch moved 23.6 ps earlier and the required
time at ``u_tx`` 21.4 ps (medians), and the tree stage changed little, with
948 endpoints under the margin against 784. ``u_norm -> u_tx`` went from 0
to 70 under it and from 240 to 437 within 5 ps above it (median 17.2 to
15.1 ps), while ``u_norm -> u_sequencer`` moved the other way (81 to 0).
``u_rx -> u_sequencer``, which runs between two of the top's own blocks,
went from 60 to 240. Most of this trial's extra cells came at the route
stage (next section).

The tiles' outputs into the partial station (``u_tile* -> u_partial``) and
the stations' paths into the partitions keep 17 ps or more in every run,
because they run through logic. The 3,778 scan hops from one top register
to the next sit at a median of 15 ps in every run. Of all 7,619 scan
endpoints, 76 to 116 are under the margin, and scan paths took 400 to 754
cells.

What the later stages add
-------------------------

The final count is the sum of three repairs, each with its own margin (tree
10 ps, global routes 2 ps, extracted wires 10 ps). Counted in each run's
``cts/cts.def``, ``route/routed.def`` and ``final/final.def``:

==================  ==========  ==============  ===============  ===========
Run                 Tree cells  Added at route  Added at finish  Final cells
==================  ==========  ==============  ===============  ===========
release-1.2 850     844         897             1,431            3,172
release-1.2 1g      662         340             1,172            2,174
trial 1g BUFx12f    905         1,134           1,268            3,307
trial 1g BUFx4      1,603       1,599           974              4,176
==================  ==========  ==============  ===============  ===========

With ``HOLD_GROUPS_STAGE=route`` the script reads the tree database as the
route stage's hold repair saw it. The database is routed globally, and the
stage's design and setup repairs are run again first. They gave the counts
of each run's ``route/routed.log`` (5,967 buffers inserted by the design
repair in run release-1.2 1g, 5,961 with the BUFx12f). For NORM's two
groups:

==================  ===============  ==============  ===========  ===============
Run                 Group            Under 10 ps /   Median (ps)  Cells added at
                                     10 to 15 ps                  route
==================  ===============  ==============  ===========  ===============
release-1.2 1g      ``u_tx``         0 / 101         18.6         142
release-1.2 1g      ``u_sequencer``  2 / 16          19.5         96
trial 1g BUFx12f    ``u_tx``         36 / 433        15.4         745
trial 1g BUFx12f    ``u_sequencer``  11 / 105        13.0         365
trial 1g BUFx4      ``u_tx``         3 / 32          22.4         763
trial 1g BUFx4      ``u_sequencer``  5 / 69          14.7         413
==================  ===============  ==============  ===========  ===============

With the BUFx12f, NORM's groups reach the route stage 3 ps to 7 ps lower
than in the release, and that stage's repair put 1,110 cells on them
against 238. These repairs pad far beyond the endpoints that they count as
failing. The release's route stage logged "Found 4 endpoints with hold
violations" and "Inserted 322 hold buffers", and its finish stage "Found 36
endpoints with hold violations" and "Inserted 1172 hold buffers". On NORM's
``u_tx`` bus the route repair gave cells to endpoints that read up to about
16 ps in the release, 28 ps with the BUFx12f and 40 ps with the BUFx4. We
did not find what sets that bound. One effect we did check is small. In
the release's tree database, a hold cell on one of the four branches of
``nm_data[60]`` made the other three 0.5 ps worse at FF, because NORM's
output arc speeds up with the lighter load.

In short, the share swings because NORM's 1,162 output endpoints and the
528 stream inputs sit at or under the margin by construction, and because
the top's tree, rebuilt around each NORM view, moves them by 2 ps to 22 ps
at FF (group medians in the tree databases). With the BUFx4 NORM's groups
cross at the tree. With the BUFx12f they move a few ps toward the margin,
and the route repair pads them.

Recommendation for the next full rebuild
----------------------------------------

- Give NORM's ``nm_*`` and ``cv_out_*`` outputs their hold margin in NORM's
  own port budget, as a larger minimum output delay in NORM's constraints.
  NORM's repair then delays each output pin once, ahead of the four
  ``u_tx`` entries that each ``nm_data`` bit fans out to, and the top's
  endpoints no longer sit at the margin of whatever tree the top builds.
  The BUFx4 trial moved the median slack of ``u_norm -> u_tx`` by 12.5 ps
  against run release-1.2 1g (``cts/cts.odb`` of both), which sets the
  size of that budget.
- Give the stream inputs a delay cell as their port buffer, so that every
  ``rx_*`` bit pays its hold once, ahead of its two skid entries, and not
  per register as the repair chose with the BUFx4.
- Keep NORM's root delay cell as released until both are in. Then repeat
  the three trials and judge each by this report at the tree and the route
  stage (endpoints under the margin and within 5 ps above it, per group),
  not by the final share alone.

Neither change was built or timed here, and the saving is not measured.

Not checked
-----------

- What bound the route and finish repairs use when they pad endpoints
  above their margins.
- The reading before the tree's repair takes the tree's hold cells out of
  the saved database. It matches ``cts/hold_before.rpt`` only on the ten
  paths per clock that the report holds.
- No sign-off or flat timing was run on the trials. Their databases are
  those of the flow's own stages.
- The release runs were read from their existing databases and not
  rebuilt.

Reproducing
-----------

``make hold-groups`` (with ``GRADE=1g`` for the 1 GHz grade) runs
``flow/hold_groups.tcl`` as a late stage on the top's ``cts/cts.odb`` and
``flow/hold_groups.py`` on its report, and writes the tables of this note
for that build to ``build/measure/hold_groups/tree/groups.txt``, with
``HOLD_GROUPS_RUN`` naming the run and ``HOLD_GROUPS_STAGE=route`` for the
route stage's reading. On the 1 GHz release build it gave the table of run
release-1.2 1g above in 22 s. The trials' databases are not kept; they come
back from a clone with the ``root_delay`` line above.
