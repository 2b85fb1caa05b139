First sign-off of every level
=============================

We ran the whole sign-off command with ``--record`` on the routed
partitions of ``route-first`` (the tile with its port buffers, NORM with
delay cells for hold), with the bench of the first verification pass, and
then on the top rebuilt over their routed views with the shift reset bound
of 7.0 ns. Both partitions are signed off; the top fails only ``ir``. The run wrote ``runs/signoff.csv``, against which
later runs are compared.

``attn_tile``
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 550 s
   PASS  clocks       10 of 10 items passed, 683 s
   PASS  electrical   13 of 13 items passed, 549 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  lvs          7 of 7 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 781 s
   PASS  gatesim      24 of 24 items passed, 1081 s
   PASS  mutants      2 of 2 items passed, 1126 s
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=23888 cell_area_um2=4464.9 power_mw=23.895 setup_slack_ns=0.082666 hold_slack_ns=0.010301

``attn_norm``
-------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1029 s
   SIGNOFF PASS attn_norm: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=18537 cell_area_um2=3720.7 power_mw=3.6769 setup_slack_ns=0.030905 hold_slack_ns=0.009756

=====================  ============  ============
Figure                 attn_tile     attn_norm
=====================  ============  ============
setup slack, SS        +82.7 ps      +30.9 ps
hold slack, FF         +10.3 ps      +9.8 ps
power, workload, TT    23.9 mW       3.7 mW
sign-off verdict       PASS          PASS
=====================  ============  ============

SRAM timing and power rest on the macros' typical-only views and the powers
of the specification, so those figures are estimates. The DRC deck is the
flow's own for ASAP7, as the command runs it, and LVS traces metal to the
cells' pins with no device extraction.

``sosnar_attn``
---------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 81 s
   PASS  crossings    7 of 7 items passed, 161 s
   PASS  clocks       16 of 16 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 319 s
   FAIL  ir           0 of 2 items passed, 433 s
         fail drop/VDD: 5.2336 % (at most 2), 36.6 mV at u_tile2 (56.565, 166.422)
         fail drop/VSS: 4.4996 % (at most 2), 31.5 mV at u_tile2 (56.565, 166.038)
         note: static, with ideal supplies: VDD at the 23 points of power.sources; VSS at the 22 points of power.sources
   SIGNOFF FAIL sosnar_attn (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=8593 cell_area_um2=2948.1 power_mw=102.36 setup_slack_ns=0.060707 hold_slack_ns=0.01099 row_fill_cycles=19

The earlier run of ``route-first`` read 0.65% of drop because no partition
run had judged the GDS yet, so the partitions drew no current. With their
runs in place each tile draws its 23.9 mW through the top's grid. The
sources then stood at one point a bump, which crowds each bump's current into
one spot of thin M9; the plan models a bump as points on the strap under the
pad, so each is now five points across the 16 um pad. A run of ``ir`` alone
then read:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 335 s
         fail drop/VDD: 3.3436 % (at most 2), 23.4 mV at u_tile3 (293.829, 166.422)
         fail drop/VSS: 2.7977 % (at most 2), 19.6 mV at u_tile3 (293.829, 166.038)

A tile's own drop at ideal pins is 0.33%, so most of the rest lies in the
top's M7 to M9 grid and its joins to the tiles' M6 pins. The top's grid is
the next work; the drop stands in the pending list.
