ECO runs: first passes
======================

The ECO of release 1.3 (ERR_INFO and ID version 2) changes the release's
routed top in each grade. Before the first ECO run, ``make eco-goals`` counted
from the synthesized patch what the ECO should change. The patch holds 29
changed endpoints, 14 new registers and 208 cone cells (212 in the 1 GHz
grade):

=====================  ===========  ===========
Count                  850 MHz      1 GHz
=====================  ===========  ===========
Cells to add           222          226
Release gates swept    102          101
Hold cells among them  11           8
Nets to route again    483          487
=====================  ===========  ===========

The goals in each grade's ECO configuration come from these counts, with the
allowances written beside them (``cells_added`` 272 and 270,
``cells_removed`` 112 and 111, ``cells_resized`` and ``cells_moved`` 0,
``nets_rerouted`` 666 and 660). The 1 GHz goals were counted before its
first run but written into its configuration after the runs below; they
were not changed on their results. The 850 MHz goals were committed
(``90626f0``) before its first run.

First run, 1 GHz (``eco-1g-first``)
-----------------------------------

The patch went in cleanly and the router finished with no violation, but
the new ``ERR_INFO`` paths missed setup by up to 195.7 ps at SS:

.. code-block:: text

   scene ss setup worst -195.7
   scene ff hold worst 9.5
   u_regs.error_info[0]$_SDFFE_PP0P_/D    setup -195.7 ps
   eco: 227 cells added, 101 removed, 467 nets routed again

Cause. The cone cells come from synthesis at the release's period with
their synthesized sizes, and the grade's 1,000 ps period relies on the
layout's repair, as for the release itself. The worst path also ran from
the fabric-side request registers through 13 ECO cells (a ``set_max_delay``
of 1,000 ps missed by 85.8 ps). The top's control area has no free room
next to every cone, so 95 new cells were placed up to 25.7 um from their
starting point.

Fix. The ECO stage repairs setup and slew on its own cells only: every
other cell and net is held with ``dont_touch`` for the repair and set free
after it. Repair resized 69 ECO cells (47 of them to another threshold
voltage) and added five buffers; hold then added one cell.

Frozen check
------------

The first list under ``except`` (cells added and removed) failed, because
with ports, pins, order, outline, placement and clock tree kept an added
cell changes nothing that is kept:

.. code-block:: text

   fail listed: 218 frozen.except names that match no change: eco_0, eco_1, ...

With the netlist kept as well, every added and removed cell is a change, and
the check named the 30 cells that the ECO rewires (29 changed registers'
``D`` pins and the scan input of the chain flop after the new flops). Those
were added to the list, and the check passed with 8 of 8 items.

First full sign-off of both grades
----------------------------------

Both grades' ECO sign-off failed the same new item, besides the bench, which
still ran the release's expectations (``ID reads 534e0210``), and the record
and partition items that only ``make signoff-eco`` fills:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 21 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   FAIL  mutants      keep/tile_*: the design has 0 instances of this module

Every input port of the top meets one buffer, and the patch had connected
new cells to the port nets. New cells now take the buffer's output. The
partitions' inner modules are not part of the top's mutant draw, so their
keep entries were dropped. Slack, equivalence with the patched synthesis,
LVS, DRC, routing, clocks and the frozen check passed in both grades.

Before and after
----------------

Figures of the ECO stage's own extraction, worst over the top, and of the
frozen check:

=====================================  ==============  ==============  ==============
Figure                                 1 GHz first     1 GHz now       850 MHz now
=====================================  ==============  ==============  ==============
Setup at SS                            -195.7 ps       +42.2 ps        +76.6 ps
Hold at FF                             +9.5 ps         +9.8 ps         +11.2 ps
Cells added                            227             231             229
Cells removed                          101             101             102
Nets routed again (ECO stage)          467             467             467
Port buffer item                       failed          passed          passed
=====================================  ==============  ==============  ==============

Sign-off's own timing of the repaired layouts (``--only frozen,electrical,slack``)
gave setup +81.4 ps and hold +6.6 ps in the 1 GHz grade, +75.7 ps and
+10.8 ps in the 850 MHz grade. The 1 GHz hold figure is an ECO scan hop
(``u_sequencer.message_sb_kind[1]`` into ``u_sequencer.stage_valid[2]``
``SI``, on clock leaves 40 ps apart), which the ECO stage's own extraction
reads as +12.6 ps, above its 10 ps margin. It is met, but below the
release's +10.8 ps.

Not checked in these runs: the bench, gatesim, coverage, mutants, power and
IR drop (they wait for the bench patch), and the partition and record items.
