First synthesis
===============

We synthesized each level once its RTL list was complete, with ``LANES`` at
16, at the slow corner (SS, 0.63 V, 100 C) and the real clock of 1,176 ps.
Synthesis uses LVT and RVT cells, maps every flip-flop to ``DFFHQN``, keeps
registers by name and holds data paths to a late derate of 1.10. The tile
and NORM are built with 260 ps of source latency at their clock port; the top
treats both partitions as black boxes.

Cell counts
-----------

============  ========  ===========  ==========  ============  =====  =====  =====
Level         Cells     Plan         Flip-flops  Area (um2)    LVT    RVT    SLVT
============  ========  ===========  ==========  ============  =====  =====  =====
attn_tile     23,888    27,000       5,611       3,738         40.5%  59.5%  0%
attn_norm     18,537    18,000       4,786       2,961         41.3%  58.7%  0%
sosnar_attn   8,662     9,000        3,847       1,530         45.4%  54.6%  0%
============  ========  ===========  ==========  ============  =====  =====  =====

Cells and area count standard cells only. The tile also holds two
``fakeram_256x128`` and one ``fakeram7_256x32`` (3,096 um2 together), and
the top holds the five partition instances. Every level has 13 or 14
instantiated clock gates, which synthesis kept.

The tile comes to 23,888 cells at 16 lanes, 12% under the planned 27,000.
Half the lanes would take out about half of the multipliers, trees and
accumulators, so 16 is the nearer value. The tile has 5,611 flip-flops where
the plan expected 3,800, and NORM has 4,786, of which the merge register is
most.

Timing
------

Synthesis times with ideal clocks and an estimate of the layout's wires and
buffers. Its note on each level reads:

.. code-block:: text

   attn_tile:   the clock of 1176 ps is met with 4 ps to spare, by an estimate of the layout
   attn_norm:   the clock of 1176 ps is met with 4 ps to spare, by an estimate of the layout
   sosnar_attn: the clock of 1176 ps is met with 5 ps to spare, by an estimate of the layout

Synthesis spends spare time on area, so these margins are small by design;
the extra 5% of derate is the room left for the layout. The latest paths are
the value multiply into the accumulators in the tile, the merge of the
partial sums in NORM and the inbound queue's read pointer into the
sequencer at the top, which is timed against the partitions' views. Timed
with wires by fan-out alone, before any repair, the worst slacks read
-103 ps (tile) and -114 ps (NORM), which the layout's repair has to recover.

Checks
------

- Each level's synthesized netlist, and the tile's placed netlist with its
  scan flops and chains, were proved equal to the RTL with ``scan_en`` held
  at 0.
- The early sign-off run (constraints and exceptions on the synthesized
  netlist) passed at every level.
- The crossing check of the top, on its synthesized netlist, failed on the
  core reset. Synthesis builds the test bypass of the reset synchronizer as
  a glitch-free mux, and its extra term lets the raw reset pin reach core
  registers with ``test_mode`` at 0. Keeping the bypass and synchronized
  terms apart in ``reset_sync`` passed the check in a trial build. The miss
  stands in the pending list until that change lands.
- The bench and the layout checks were not part of this run.
