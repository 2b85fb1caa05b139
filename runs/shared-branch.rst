Revision 2: the skid's reader under its gates' branch
=====================================================

Run record "Hold padding in the repairs, and the skid's hold into the
sequencer" named the cause of the top's group ``u_rx -> u_sequencer`` but
left it unfixed: leaf skew between tree branches on a path that is short by
design. Release 2.0's first cut (``097f39a``, run ``release-2.0``) still
gave the group 231 final cells at 850 MHz and 90 at 1 GHz, and it held the
top's worst sign-off hold. This record fixes it in the tree stage. It also
tried to bring the 1 GHz grade's partition clock ports back within the
plan's 20 ps by taking out NORM's root delay cell, which was reverted.

Cause
-----

The skid's two entries (``u_rx.g_entry[*].stored``) are clocked behind
their clock gates, and ``u_sequencer.cv_in_data`` captures the skid's read
mux every cycle. Gates and readers sit side by side at the south edge, but
the tree builder clusters by place and hung them from branches that part
high in the tree. In the 850 MHz top of run ``rev2-record`` the readers'
clock came down through ``clkbuf_3_0_0`` (193, 68 um), ``clkbuf_4_1__f``
and ``clkbuf_leaf_5`` to ``clkbuf_6_0_0`` (133, 9 um), the gates' through
``clkbuf_3_1_0`` (128, 79 um) to ``clkbuf_leaf_8`` and ``clkbuf_leaf_9``
(131, 11 um). They shared the tree only down to ``clkbuf_2_0__f`` at
73 ps, out of about 190 ps to the registers at FF, so the derates acted on
more than 100 ps of each side. In the 1 GHz top, 105 readers came down a
branch through NORM's side (``clkbuf_4_9_0`` at 129, 65 um), 90 of them
back to the south edge, and shared the tree with the gates only down to
``clkbuf_3_2_0``.

The group's worst slack at FF before the tree's repair, by the readers'
branch, in the main build that run ``rev2-record`` matched cell for cell:

=====  ======================================================  =========  =====
Grade  Readers' branch (levels 5 to 7)                         Endpoints  Worst
=====  ======================================================  =========  =====
850    ``clkbuf_4_1__f``, ``clkbuf_leaf_5``, ``clkbuf_6_0_0``  242        +4.0
850    four other branches                                     14         +3.1
1 GHz  ``clkbuf_4_9_0``, ``clkbuf_5_7_0``, ``clkbuf_6_4_0``    105        +5.8
1 GHz  ``clkbuf_4_10__f``, ``clkbuf_5_8_0``, ``clkbuf_6_5_0``  151        +10.6
=====  ======================================================  =========  =====

Fix
---

The tree stage (``flow/shared_branch.tcl``, run where the level's settings
name gates and readers) drives each tree buffer that clocks readers only
and lies within 20 um of a gate from the gate's clock net. It moves the
buffer directly where the late arrivals at FF differ by 4 ps or less, or
puts one or two tree buffers in front of it that bring the arrival back
within 4 ps, and removes any tree buffer left without a load. A move that
shifts the moved buffer or either gate by more than 4 ps is undone, so the
skid's registers keep their arrival against the stream inputs. The top
names ``u_rx.g_entry*.u_gate.u_icg`` and ``u_sequencer.cv_in_data*``.

We first tried the moves by hand in scratch sessions on the main build's
tree databases with the tree's hold cells taken out. Moving
``clkbuf_6_0_0`` onto ``clkbuf_leaf_8``'s net took its input from 145.9
to 147.1 ps and the group from 222 endpoints under the margin to 1;
moving also the second gate onto that net made it worse (12 under, worst
-2.6 ps), since that gate then ran 7.5 ps earlier.

The first version (``5e2343b``) was reviewed by reading the code and the
tree logs. The review found that arrivals were not read again after a
move, that pruning could remove any driver left without loads, and that a
subtree holding other sinks could have moved. The second version
(``c6cb674``) times each
move again and undoes it where a gate shifts, moves only subtrees of
readers, prunes only tree buffers and prefers a direct move to a chain.
At 850 MHz both versions built the same tree database. The review's other
points stand as limits below.

Builds
------

Main build folder, ``make gds-*`` and ``make views`` at
``FLOW_VIEWS_FROM=final``, 7 threads a grade; the partitions were byte for
byte those of ``rev2-record``. Top, tree stage log of ``c6cb674``:

.. code-block:: text

   850 MHz:  shared branch: clkbuf_6_0_0_core_clk (242 readers) under u_rx.g_entry\[1\].u_gate.u_icg
             through 0 buffers, input 146.9 ps, was 146.0 ps
   1 GHz:    shared branch: clkbuf_6_5_0_core_clk (151 readers) under u_rx.g_entry\[1\].u_gate.u_icg
             through 0 buffers, input 146.8 ps, was 147.8 ps
             shared branch: clkbuf_5_8_0_core_clk has no load left and is removed
             shared branch: clkbuf_8_3__f_core_clk (90 readers) under u_rx.g_entry\[1\].u_gate.u_icg
             through 2 buffers, input 172.9 ps, was 173.1 ps
             shared branch: gate u_rx.g_entry\[1\].u_gate.u_icg at 147.6 ps, was 145.4 ps

``make hold-groups`` at the tree (before its repair), against
``rev2-record``:

=====  =========================  ======================  ==================
Grade  Group at the tree          ``rev2-record``         With the fix
=====  =========================  ======================  ==================
850    ``u_rx -> u_sequencer``    222 under, +3.1, 231    1 under, +4.1, 7
850    top, all delay cells       915 / 931 / 990         741 / 759 / 819
1 GHz  ``u_rx -> u_sequencer``    74 under, +5.8, 90      1 under, +9.5, 6
1 GHz  top, all delay cells       726 / 739 / 793         680 / 686 / 738
=====  =========================  ======================  ==================

Group cells are final cells; the top's row is tree / route / final, spares
left out. The record runs (run record "Revision 2: second record run")
reproduced these layouts byte for byte.

NORM's root delay at 1 GHz
--------------------------

With NORM's BUFx6f between its clock port and its tree, the 1 GHz NORM
reached its sinks in 177.2 to 188.1 ps at SS against the tile's 173 ps,
and the top fed NORM's port 22.4 ps ahead of the latest tile port in flat
timing (run ``release-2.0``). A trial clone of ``5e2343b`` without the
cell (6 min 27 s at 4 threads) gave NORM 166.3 to 177.4 ps, and the top's
own view put the five ports 9.6 ps apart at SS, against 16.8 ps with the
cell. We built it in ``18a8f96``:

==========================  ======================  ======================
1 GHz                       BUFx6f (``5e2343b``)    none (``18a8f96``)
==========================  ======================  ======================
NORM insertion, SS          177.2 to 188.1 ps       166.3 to 177.4 ps
ports, top's view, SS       135.8 to 152.6 ps       134.1 to 143.7 ps
NORM setup at SS (flow)     +24.0 ps                +25.4 ps
NORM hold cells, share      2,601, 5.87%            2,601, 5.79%
NORM SLVT share             9.04%                   6.64%
top hold cells, share       738, 2.04%              864, 2.48%
==========================  ======================  ======================

The top's extra cells sat on ``u_sequencer -> g_branch[*].u_station`` (the
query broadcast), which had 32 endpoints under 10 ps (worst -0.0 ps) at
the route stage and took 145 cells there. The commit message of
``18a8f96`` gives the top 2.37%, a figure worked out by hand; the layout
measure of that build reads 2.48%.

Its sign-off (run ``rev2-record-2``, 1 GHz) passed at every level and put
the ports 8.2 ps apart, but ``make clock-slew`` failed on the top:

.. code-block:: text

   clock slew: limit missed: func SS: clkbuf_4_0__f_core_clk/A 129.7 ps over 100 ps
   clock slew: limit missed: func FF: clkbuf_4_0__f_core_clk/A 118.1 ps over 100 ps

NORM's new view changed the top's synthesis, so the top was placed and its
tree built anew, and the tree's third-level net ``clknet_3_0_0_core_clk``
ran 254 um from one BUFx12f to three buffers. The top's hold at FF also
fell to +2.0 ps in sign-off. We reverted the setting (``b80a035``); the
1 GHz NORM is release 2.0's first cut's again, and the top's netlist with
it. Its ports then came 20.0 ps apart in flat timing (run ``rev2-record-3``),
at the plan's limit.

Trials on NORM's root delay
---------------------------

The two trials of run record "Revision 2: NORM root-delay trials" again, on
``18a8f96``, whose 1 GHz NORM had no root delay cell (clones with the cell
set in the grade's settings, on a copy of the main build's 1 GHz build,
``make gds-attn_norm``, ``views``, ``gds-sosnar_attn``, ``measure-layout``
and both ``hold-groups``, 4 threads, 6 min 5 s and 5 min 58 s):

========================  =================  =================  =================
1 GHz                     none               BUFx12f            BUFx4
========================  =================  =================  =================
NORM insertion, SS        166.3 to 177.4 ps  178.6 to 189.1 ps  189.0 to 200.7 ps
ports, top's view, SS     9.6 ps apart       11.9 ps apart      29.2 ps apart
readers moved             152 of 256         127 of 256         163 of 256
skid group, tree          0 under, +17.9     147 under, +0.4    39 under, -5.0
skid group, final cells   0                  166                62
top tree / route / final  650 / 805 / 864    750 / 767 / 816    687 / 703 / 745
top share                 2.48%              2.18%              2.05%
========================  =================  =================  =================

The top stays near 2% with every cell. The column without a cell is
``18a8f96``, reverted since; with the release's BUFx6f the top holds 2.04%
(run ``rev2-record-3``). The fix does not always catch the whole group:
with the BUFx12f the readers' leaves arrived 18 to 20 ps from any chain of
two buffers off a gate's net, and 129 readers stayed on their own branch.

Not checked
-----------

- Timing after the chain buffers are legalized: detailed placement moves
  them up to 1.9 um, and only the later repairs read the result.
- Only one gate's net takes the readers. At 850 MHz the worst paths of the
  group start in the other entry, whose tree still parts from the readers'
  at ``clkbuf_3_1_0``, with all of its endpoints above the margin.
- Chains of three or more buffers, or moving readers' clock pins rather
  than tree buffers.
