First passing sign-off of the partitions
========================================

We ran the whole sign-off command with ``--record`` on the routed
partitions of ``route-first`` (the tile with its port buffers, NORM with
delay cells for hold), with the bench of the first verification pass. Both
levels are signed off. The run wrote ``runs/signoff.csv``, against which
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
