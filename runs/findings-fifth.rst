Flat hold at FF: port budgets counted from wires
================================================

Run ``signoff-fourth`` kept every margin but one: flat hold at FF was
+7.2 ps against the +7.7 ps of ``signoff-third``. This record gives the
cause we found, the fix, the two trials on the way, and the figures before
and after. The full sign-off of the result is run ``signoff-fifth``
(``signoff-fifth.rst``).

The failing line
----------------

Flat timing of ``signoff-fourth`` at FF, ``func`` and ``shift`` alike
(``build/measure/flat/func_FF/hold_paths.rpt``, cut):

.. code-block:: text

   Startpoint: rx_data[41] (input port clocked by core_clk)
   Endpoint: u_rx.g_entry[0].stored[41]$_DFF_P_
                   179.3 ^ u_partial.acc_data[140]$_DFF_P_/CLK
               0.0 179.3 v input external delay
                   234.5   data arrival time
                   213.2 ^ u_rx.g_entry[0].stored[41]$_DFF_P_/CLK
                   227.3   data required time
                     7.2   slack (MET)

It was the only endpoint of the chip under +9.2 ps (a listing of every
hold endpoint under +12 ps in the same session: 572 endpoints, the next
at +9.21 ps).

Diagnosis
---------

The SDC counts the stream inputs' minimum delay of 0 ps from the register
nearest the mean clock arrival, which it picks as it is read. We timed the
same path in four ways on the ``signoff-fourth`` layouts:

=================================================================  ============
Session                                                            Hold at FF
=================================================================  ============
the top's finish stage, modes read before extraction (as built)    +10.63 ps
the same session, modes read again after extraction                +9.32 ps
the top alone, sign-off's SPEF read before the SDC                 +7.52 ps
flat, sign-off's SPEFs (``signoff-fourth``)                        +7.22 ps
=================================================================  ============

Every stage after the tree read its modes before it had wires (before
``estimate_parasitics`` at the tree and on global routes, before extraction
at finish), so its port budgets counted from another register than
sign-off's, here one whose clock came 1.3 ps later. The repair then saw
the stream input with more hold than it had. The rest of the gap is the
router's own extraction, about 1 ps more optimistic than sign-off's on
this path (+8.69 ps with it in place of sign-off's SPEF).

The record of ``signoff-fourth`` put the gap down to the top's registers
running 9 ps after the partitions' sinks. That holds at SS (+9.0 ps) but
not at FF, where the top's mean and the partitions' mean lie 0.3 ps apart
(193.94 and 193.63 ps); that explanation was wrong for this path.

Second, the top repaired hold on extracted wires to 2 ps only
(``routed_hold_margin``), so nothing in the flow aimed at the margin that
was to be kept. That margin had been cut from 10 ps in run
``build-second`` because 10 ps buffered whole buses, then stream inputs
(judged against the port budgets above) and partition outputs (whose view
arcs the top derates twice, see below). Even with the budgets counted from
wires, 10 ps on global routes still buffered 156 endpoints
(``wires-second``); on extracted wires it found 24 (``wires-third``).

Fix
---

- ``flow/load_corners.tcl``: ``read_modes_on_wires`` reads both modes again
  once the stage has wires, and then estimates or extracts again. The tree
  stage (placement estimates), the route stage (global routes) and the
  finish stage (extraction) use it. The partition views do not depend on
  it: a tile view written with the SDC read again after extraction was
  byte for byte the one written without.
- ``flow/settings/*.toml``: the finish stage repairs hold to
  ``extracted_hold_margin``, 10 ps at every level, the margin of the tree
  and of the partitions. Global routes keep ``routed_hold_margin`` (2 ps at
  the top, 10 ps in the partitions).

Trials
------

All three trials rebuilt the layouts of a clone of the release tree with
the lock beside it. The first two were timed flat with the router's own
extraction, the third with sign-off's (``signoff run --only slack``).

===========================================  =================  =================  =================
Figure                                       wires-first        wires-second       wires-third
===========================================  =================  =================  =================
modes read on wires                          yes                yes                yes
top hold margin, global routes / extracted   2 / 2 ps           10 / 10 ps         2 / 10 ps
hold endpoints under the margin, routes      --                 156                --
hold cells inserted, routes / extracted      889 / 941          1,851 / 1,018      889 / 1,431
top hold-cell share (limit 8%)               --                 8.25%, missed      7.13%
flat hold at FF                              +7.9 ps (own RC)   --                 +9.7 ps
flat setup at SS                             +34.8 ps (own RC)  --                 +42.1 ps
===========================================  =================  =================  =================

In ``wires-first`` the stream input rose clear, and the worst flat hold at
FF became a scan hop inside the top (``u_partial.set_sum[82]`` to
``set_sum[66]``, +7.88 ps), which the top's 2 ps margin had no reason to
touch. ``wires-second`` met that margin but buffered 156 endpoints on
global routes with 1,851 cells and missed the hold-cell limit.
``wires-third``, 10 ps on extracted wires only, found 24 endpoints under
it and left the top's flow at +11.6 ps at FF. Its sign-off slacks were
tile +42.6 / +11.2 ps, NORM +43.6 / +9.7 ps and top +76.3 / +11.0 ps.

One more trial, ``views-first``, wrote the partition views without the
partitions' 5% derates, since the top's SDC derates a view's arcs again
(the tile's ``core_clk`` to ``pt_valid`` arc read 301.18 ps without the
top's derates and 316.24 ps with them). The views' clock-tree latencies are
written without derates either way, so the top's tree still balanced
against the same insertion, came out 27 ps later at the top's registers
(placement estimates) and was not kept. The double derate of the views'
arcs at the top stands and is listed.

Correction (``grade-1g.rst``, "Finding: the partition views' derates"): a
later comparison showed that the view writer leaves the derates out of the
delay arcs and keeps them only in the inputs' setup and hold arcs, and that
the top derates only the delay arcs, so each arc is derated once. There is
no double derate, and views written without derates make the input checks
optimistic.

Before and after
----------------

=======================================  =================  =================
Figure                                   signoff-fourth     signoff-fifth
=======================================  =================  =================
flat hold at FF, both modes              +7.2 ps            +9.7 ps
worst flat hold endpoint at FF           ``rx_data[41]``    inside NORM
flat hold at SS                          +30.5 ps           +30.8 ps
flat setup at SS (``func``)              +40.5 ps           +42.1 ps
insertion / skew at SS                   337.4 / 33.3 ps    337.9 / 30.9 ps
top mean less partitions' mean, SS / FF  +9.0 / +0.3 ps     +5.1 / -1.8 ps
worst clock tree pin, SS / FF            68.4 / 56.7 ps     75.3 / 56.6 ps
hold-cell share tile / NORM / top        2.74 / 6.29 /      2.82 / 6.29 /
                                         4.96%              7.13%
hold cells, all levels                   12,728             14,013
routed cells, all levels                 155,156            156,400
=======================================  =================  =================

The worst flat hold at FF is now a register-to-register path inside NORM
(``u_norm/u_merge.acc_data_q[227]`` to ``acc_data_q[249]``), +9.7 ps, as
NORM alone reads it. The cost is 1,005 more hold cells at the top, which
takes its share from 4.96% to 7.13% of its cell area, under the 8% limit.

Not run or still open
---------------------

- The router's extraction reads this path about 1 ps more optimistic than
  sign-off's; both read the platform's rules, and sign-off adds the
  platform's via resistances, which the router's extraction did not take
  from the technology database in a trial. Not mended.
- The top times each partition view's arcs with its own 5% derates on top
  of those written into the view: pessimistic on paths that leave a
  partition. Listed, not changed (sign-off asks for the 5% derates on every
  cell). Withdrawn later: there is no such double derate (see the
  correction above).
