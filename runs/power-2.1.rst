Revision 2.1: clock gates for the workload's power
===================================================

Revision 2.1 takes power off every level on the bench's ``workload`` run
with the function, ports, ``LANES``, throughput, outline and spares of
release 2.0. The split of release 2.0's power and the causes are in run
record "Release 2.0: where the workload's power goes"; the proposed
changes and their order are in the plan, "Power on the workload", and
the review of them before the first build in the design review,
"Revision 2.1 clock gates". This record gives what was built, each run
and what it measured.

What was built
--------------

RTL (``a03633f``, ``440198a``):

- Tile, change 1: each SRAM wrapper gates its macro's clock with ``ce``
  (``u_macro_gate``) and its read register with ``read_done``
  (``u_read_gate``), with a new ``test_enable`` port on ``scan_en``.
- Tile, change 2: the input word on ``bc_valid``, the beat on
  ``pt_pull``, the operand, the lane products and the partial sum each on
  its own stage valid, the value products and terms on ``v2_valid`` and
  ``v3_valid``, and the score's block sum, terms and weight stage and the
  queue's scale and weight entries on the load enables they already had.
  28 gates and 2,076 flops. The running-maximum loop's registers and the
  ``v1_*`` fields stay on the free clock.
- NORM, change 3: the stream beat, the partial-set and accumulator inputs
  on their port valids (``cv_in_valid``, ``pt_set_valid``,
  ``pt_acc_valid``; the registered valids rise on the edge that must
  capture the data), the merged sum, the divider's registers, the output
  row registers and one gate per output lane stage shared by the four
  lanes. 12 gates and 1,609 flops.

Flow (``0040b56``): an SRAM behind its own gate keeps its pin on the gate,
whose clock input comes off before the tree is built; afterwards the gate
takes the input net of one of the four register leaves nearest the pin,
or of the tree buffer above one, whichever brings the SRAM's clock
nearest the registers' mean arrival at SS, and drives the macro leaf
(``BUFx12f``) beside the pin. The tile's and NORM's outlines are set in
the settings to release 2.0's (108.81 x 101.79 um and 108.27 x 50.49 um),
since the gated netlists are smaller and the floorplan would otherwise
shrink them. Starting utilization is then 51.6% (tile, 3,707.7 um2 of
cells) and 58.1% (NORM, 2,979.1 um2), within a point of 52% and 58%.

Early estimates
---------------

``make power-estimate`` judges each level before layout: the simulator
runs the ``workload`` test on the RTL with a counter bound to every clock
gate (``flow/gate_duty.sv``), and each flop and SRAM of the synthesized
netlist takes its power in release 2.0's sign-off run scaled by its gate's
open share; the tree scales with its sinks' clocked share. On release
2.0's own netlists it reads 23.737, 3.680 and 101.570 mW against sign-off's
23.742, 3.682 and 101.593 mW. On the revision 2.1 netlists (``0040b56``):

===============  =========  =========  =========  ===========  ============
Level            Grade      2.0 (mW)   estimate   sign-off     estimate off
===============  =========  =========  =========  ===========  ============
``attn_tile``    850 MHz    23.742     17.121     18.341       -1.22 mW
``attn_tile``    1 GHz      26.279     18.551     19.990       -1.44 mW
``attn_norm``    850 MHz    3.682      1.384      1.600        -0.22 mW
``attn_norm``    1 GHz      4.344      1.656      1.900        -0.24 mW
``sosnar_attn``  850 MHz    101.593    72.810     77.758       -4.95 mW
``sosnar_attn``  1 GHz      112.835    79.234     85.209       -5.97 mW
===============  =========  =========  =========  ===========  ============

The sign-off figures are those of run ``rev21-first`` below. The estimate
is low by 7 to 14%, mostly in the clock tree: it scales release 2.0's tree
by the clocked share of its sinks (tile 1.352 to 0.701 mW), while the
rebuilt tree draws 0.943 mW, with more and larger leaves (220 ``BUFx8``
against 117) and the new gates and their leaves running whenever their
enables are high. The estimate counts neither the gates' own power nor
new repair buffers (tile 0.202 to 0.279 mW). Its ranking of the changes
held, and every level cleared its target by a wide margin in both.

First trial: the SRAM clocks
----------------------------

The first build of the gated tile (850 MHz, trial clone of ``a03633f``
with the gate placed on the nearest register leaf's input net) left the
SRAM clocks at 262.6, 161.6 and 259.0 ps at SS against registers between
them, a tile skew of 101.0 ps (release 2.0: 18.3 ps). The key and value
SRAMs came one gate delay late; the scale SRAM's nearest leaf hung from a
buffer two levels up, so it came 60 ps early. With the depth chosen by
arrival (``0040b56``) the same tile gave 224.8 to 225.3 ps against a
register mean of 220.8 ps, skew 24.7 ps; setup +33.0 ps and hold +10.0 ps
on the flow's extraction (release 2.0: +33.4 / +10.1 ps) and 752 hold
cells (890). Its sign-off power run gave 18.341 mW.

Run rev21-first
---------------

``make signoff`` of ``0040b56`` with ``--record``, 850 MHz in the main
build and 1 GHz in a clean clone, side by side, each on seven cores
(``SIGNOFF_CORES=6``, partitions 4 + 2). The tile passed in both grades;
NORM failed one check, so the top failed ``levels``; every other check
passed at every level, and every project script passed (scan shift of all
24 chains, the reset check, equivalence of the final netlists and the
planted gate, flat timing, clock slew, the layout measures and the spare
trial).

=================  =========  =========  ===============  ==============
Level              Grade      Verdict    power (mW)       saving
=================  =========  =========  ===============  ==============
``attn_tile``      850 MHz    PASS       18.341           22.7%
``attn_tile``      1 GHz      PASS       19.990           23.9%
``attn_norm``      850 MHz    FAIL       1.600            56.6%
``attn_norm``      1 GHz      FAIL       1.900            56.3%
``sosnar_attn``    850 MHz    FAIL       77.758           23.5%
``sosnar_attn``    1 GHz      FAIL       85.209           24.5%
=================  =========  =========  ===============  ==============

NORM's mutant draw caught 25 of 30 (26 needed) in both grades::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    survivor 24 (all): rtl/norm_reciprocal.sv:65: u_convert.rst_n stuck at 0 in '!rst_n',
      in the logic of u_reciprocal.u_divisor_gate.enable
    survivor 29 (all): rtl/norm_output.sv:79: u_output.row_exponent[8] stuck at 0

The new NORM gates carried a reset term (``enable || !rst_n``, the pattern
of release 2.0's gates), although none of the registers behind them has a
reset. The term opens a gate in reset for nothing, and its mutants change
no output, which is what review finding P-20 asked the enables to avoid.
``440198a`` takes the term out of the twelve new gates (release 2.0's
gates are unchanged). On that tree the RTL draw catches 26 of 30 and 17 of
20. Survivor 29 is a gap of the locked bench, which never gives a row a
negative exponent base (``top_reference`` of 28 or less); it stays in the
new draw, and the bench cannot take a better test while it is locked.
Survivors 8 and 19 (release 2.0's own gates) and 28 (``u_merge.merged``)
were survivors of release 2.0's draw too.

Flat figures of ``rev21-first`` against the release (``rev2-record-2`` /
``rev2-record-3``):

==========================================  ==================  ==================
Item (850 MHz / 1 GHz)                      release 2.0         rev21-first
==========================================  ==================  ==================
setup at SS, func (ps)                      +39.0 / +30.0       +26.6 / +25.6
hold at FF, func (ps)                       +8.2 / +8.9         +8.0 / +7.2
hold at SS, func (ps)                       +26.0 / +29.5       +28.9 / +28.1
insertion at SS (ps)                        343.3 / 345.5       364.2 / 363.1
skew at SS (ps)                             33.9 / 37.0         45.5 / 44.3
partition clock ports apart at SS (ps)      9.4 / 20.0          13.9 / 10.5
clock slew, worst pin at SS (ps)            76.3 / 77.7         97.3 / 76.0
hold cells, tile (share)                    1.43 / 1.34%        1.30 / 1.19%
hold cells, NORM (share)                    5.97 / 5.87%        5.93 / 5.82%
hold cells, top (share)                     2.20 / 2.04%        1.99 / 2.12%
SLVT share, tile / NORM / top (850)         4.32 / 4.49 / 4.70  3.43 / 4.00 / 5.24
==========================================  ==================  ==================

Every figure is within its limit. The 850 MHz top's worst tree pin
(``clkbuf_5_7__f_core_clk/A``, 97.3 ps) leaves 2.7 ps under the 100 ps
limit, against 23.7 ps in the release; its tree was rebuilt around the new
partition views and not traced further. The 1 GHz ports now arrive
10.5 ps apart (release 2.0: 20.0 ps, the plan's spread with nothing to
spare), with NORM's root delay cell still in place.

Run rev21-record
----------------

``make signoff`` of ``3380cc6`` (``440198a`` plus a review-table wording)
with ``--record``, 850 MHz in the main build (tile reused, NORM and top
rebuilt) and 1 GHz from a clean clone, side by side on the same cores as
``rev21-first`` (77 and 74 minutes). Every level passed in both
grades; at 1 GHz every project script passed, and at 850 MHz every one but
the flat timing, whose hold at FF missed by 1.1 ps on five endpoints.
``runs/signoff.csv`` holds the record's figures.

=================  =========  ============  ===========  ================  ============
Level              Grade      Verdict       power (mW)   saving on 2.0     target (mW)
=================  =========  ============  ===========  ================  ============
``attn_tile``      850 MHz    PASS (28)     18.341       22.7%             <= 21.37
``attn_tile``      1 GHz      PASS (27)     19.990       23.9%             <= 23.65
``attn_norm``      850 MHz    PASS (27)     1.640        55.5%             <= 3.31
``attn_norm``      1 GHz      PASS (26)     1.924        55.7%             <= 3.91
``sosnar_attn``    850 MHz    PASS (29)     78.042       23.2%             <= 91.43
``sosnar_attn``    1 GHz      PASS (28)     85.234       24.5%             <= 101.55
=================  =========  ============  ===========  ================  ============

Energy per query row: tile 5.93 / 5.50 nJ, NORM 0.53 / 0.53 nJ, the top
with its partitions 25.24 / 23.44 nJ (850 MHz / 1 GHz; release 2.0 7.68 /
7.23, 1.19 / 1.19 and 32.86 / 31.03 nJ). NORM's draw caught 26 of 30 and
17 of 20 in both grades; its survivors are release 2.0's 8, 19 and 27
(renumbered) and ``row_exponent[8]`` stuck at 0, for which the locked
bench has no row with a negative exponent base.

==========================================  ==================  ==================
Item (850 MHz / 1 GHz)                      release 2.0         rev21-record
==========================================  ==================  ==================
sign-off setup, tile / NORM / top (ps)      +40.0 / +46.1 /     +39.0 / +39.7 /
                                            +105.2              +85.8
same, 1 GHz                                 +30.5 / +28.7 /     +33.3 / +37.1 /
                                            +76.2               +77.3
sign-off hold at FF, top (ps)               +9.0 / +9.2         +6.9 / +9.4
flat setup at SS, func (ps)                 +39.0 / +30.0       +33.4 / +20.8
flat hold at FF, func and shift (ps)        +8.2 / +8.9         -1.1 / +6.2
flat hold at SS (ps)                        +26.0 / +29.5       +28.2 / +21.7
insertion at SS (ps)                        343.3 / 345.5       379.5 / 364.9
skew at SS (ps)                             33.9 / 37.0         35.5 / 52.5
partition clock ports apart, SS / FF (ps)   9.4 / 20.0 at SS    4.8, 3.0 /
                                                                12.0, 13.2
clock slew, worst pin at SS (ps)            76.3 / 77.7         66.5 / 71.7
hold cells, tile (share)                    1.43 / 1.34%        1.30 / 1.19%
hold cells, NORM (share)                    5.97 / 5.87%        5.90 / 5.74%
hold cells, top (share; limit 4.0%)         2.20 / 2.04%        3.12 / 2.87%
SLVT share, tile / NORM / top               4.32 / 4.49 /       3.43 / 3.79 /
                                            4.70% (850)         4.61% (850)
starting utilization, tile / NORM           52.0 / 57.8%        51.6 / 58.1%
==========================================  ==================  ==================

The flat hold miss at 850 MHz is five stream inputs into the second skid
entry (``rx_data[134]`` into ``u_rx.g_entry[1].stored[134]``, and bits 92,
156, 234 and 241). The flat timing counts the input's external delay from
a register's clock in a tile (201.4 ps), while the entry's capture clock
comes through its gate and four tree levels below it (257.1 ps); the
port's delay cell and one hold cell give 69.4 ps, against 70.5 ps
required. Sign-off's top run, with the partitions as views, passed with
+6.9 ps. The group ``rx_* -> u_rx`` needed 814 cells at the route stage
in this build (``make hold-groups``). It is the same skid whose gates'
sub-trees the tree builder reshaped, below; it is open, and a release of
revision 2.1 needs it closed.

Metal-only change on revision 2.1
---------------------------------

``make spare-eco SPARE_ECO_LEVEL=attn_tile`` on the tile of
``rev21-record`` (850 MHz): the spare inverter ``spare_4_INVx1_0``
(8.4 um from ``u_score.weight_valid``) and its group's flop
``spare_4_SDFHx1_0`` on leaf ``clknet_leaf_22_core_clk``, spliced before
``u_score.ceiling[8]`` on chain 0 at bit 616; router violations 0, nothing
moved or added, scan shift passed through the grown chain (4 chains, 800
bits), sign-off ``--only`` with the frozen table passed 11 checks
(``nets_rerouted`` 6, ``cells_moved`` 0); hold at FF in shift through the
new hop +22.6 and +12.2 ps on the router's extraction.

``make spare-eco`` on the top of ``rev21-record`` (850 MHz), as in
release 2.0's trial (``u_sequencer.cv_in_second`` through
``spare_3_INVx1_1``, 17.4 um, and the group's flop on leaf
``clknet_leaf_62_core_clk`` before that register on chain 21 at bit 774):
router violations 0, nothing moved, added or removed, ``nets_rerouted``
6, scan shift through all 24 chains passed (7,396 bits), and sign-off
``--only`` passed its 11 checks with the frozen table, level setup
+86.7 ps and hold +6.9 ps; hold at FF in shift through the new hop +76.9
and +17.9 ps on the router's extraction. The 1 GHz grade and NORM were not
run on revision 2.1. Pictures: ``runs/pictures/attn_tile-2.1-spare-eco.svg``
and ``runs/pictures/sosnar_attn-2.1-spare-eco.svg``; the routed tile and
NORM of the record are ``runs/pictures/attn_tile-2.1-routed.png`` and
``attn_norm-2.1-routed.png``.

After these runs a ``make routed-pictures`` without
``FLOW_VIEWS_FROM=final`` rebuilt the partitions' views from another source
and the top after them; a second call with it rebuilt the top again, whose
synthesis then gave 8,656 cells against the record's 8,636, and whose
layout differs from the record's. The record's top stands in its sign-off
folder; the second build was not traced and is not used here. So this
record has not shown that the top rebuilds byte for byte.

Saving by change
----------------

Each change's saving is read from its own units in ``make power-breakdown``
of ``rev21-first`` against release 2.0 (mW, 850 MHz / 1 GHz). The tree
and the repair buffers serve every change and are given apart; the gates
and the cells of their enables are in "clock gates and enables".

=================================================  ================  ================
Units                                              850 MHz           1 GHz
=================================================  ================  ================
tile, change 1: SRAM wrappers (macros, read regs)  -4.000            -4.707
tile, change 2: tile_value, tile_dot, tile_query,  -1.067            -1.220
tile_score, tile_queue, attn_tile's own registers
tile_accum and output logic (not changed)          -0.027            -0.008
tile clock tree                                    -0.409            -0.426
tile clock gates and enables                       +0.028            +0.030
tile repair, hold, port and spare cells            +0.074            +0.042
NORM, change 3: norm_merge, norm_bf16_lane,        -1.458            -1.689
norm_convert, norm_reciprocal, norm_output
NORM clock tree                                    -0.637            -0.734
NORM other cells                                   +0.012            -0.024
top's own cells, no change                         -0.149            -0.028
=================================================  ================  ================

The tile's SRAM line rests on the SRAM views' clock energy (1.345 pJ an
edge, whether or not ``ce_in`` is high), which the plan's power figures
and the review (P-22) note as a typical-only estimate. Without it the
tile's cells saved 1.61 mW at 850 MHz, 6.8% of its level figure, so the
tile's 10% depends on that view; NORM's and the top's do not. The top's
own cells drew 2.94 mW before and 2.79 mW after; its level figure moves
with four tiles and NORM. Energy per query row (power x 275 cycles x
period): tile 7.68 to 5.93 nJ (850 MHz) and 7.23 to 5.50 nJ (1 GHz), NORM
1.19 to 0.52 and 1.19 to 0.52 nJ, the top with its partitions 32.86 to
25.15 and 31.03 to 23.43 nJ.

Cost of the changes (``rev21-first`` against release 2.0, 850 MHz / 1 GHz):
sign-off setup at SS tile +40.0 to +39.0 / +30.5 to +33.3 ps, NORM +46.1
to +27.1 / +28.7 to +25.6 ps, top +105.2 to +120.5 / +76.2 to +85.7 ps;
flat setup +39.0 to +26.6 / +30.0 to +25.6 ps. Cell area tile 4,442 to
4,413 / 4,448 to 4,431 um2, NORM 3,753 to 3,778 / 3,811 to 3,817 um2.
Hold cells tile 896 to 763 / 832 to 698, NORM 2,589 to 2,621 / 2,601 to
2,523, top 819 to 739 / 738 to 803. The NORM setup drop at 850 MHz
(19 ps) was not traced to a path class in this run.

Review findings
---------------

The design review's table ("Revision 2.1 clock gates") names a run or
test for each finding. What those gave:

=====  ========  ==================================================================
Id     Verdict   Outcome
=====  ========  ==================================================================
P-1    holds     Every enable is a register or a few gates after one; sign-off's
                 slack (setup, hold and gating checks) passed at every level in
                 both grades.
P-2    hazard    The tile's input gates and NORM's three input gates take port
                 valids; slack, sdc and constrained passed at both levels and
                 grades with release 2.0's port budgets.
P-3    hazard    ``ce`` into the SRAM gates: slack passed; not read apart.
P-4    fault     The flow takes the SRAM gate's clock only from the free tree
                 (the leaf search does not descend through gates). The first
                 trial showed a different fault, the depth: skew 101 ps, mended
                 by choosing the net by arrival (``0040b56``).
P-5    hazard    SRAM clocks within 5 ps of the registers' mean at SS; tile hold
                 cells fell (896 to 763 at 850 MHz).
P-6    hazard    The builder buffers below each gate; make clock-slew met in both
                 grades (worst 97.3 / 76.0 ps, at the top's tree).
P-7    fault     The plan's slew table corrected (``7c311a3``).
P-8    fault     1 GHz ports 10.5 ps apart at SS (release 2.0: 20.0 ps); the
                 clock table of the record run gives all five.
P-9    hazard    Flat hold at FF +8.0 / +7.2 ps; NORM's output budgets unchanged.
P-10   holds     Scan shift through all 24 chains passed in both grades.
P-11   fault     The plan's capture text corrected (``7c311a3``).
P-12   hazard    Hold in shift met at every level; hold shares fell or held.
P-13   hazard    Hold met; see P-5 and P-12 for the cell counts.
P-14   holds     As above.
P-15   fault     Each of the dot product's stages takes its own valid; the bench
                 passes with 275 row cycles.
P-16   hazard    Only data registers sit behind the new gates; valids and control
                 stay on the free clock.
P-17   hazard    No gated register has a reset; NORM's reset terms removed
                 (``440198a``); ``core_reset`` passes.
P-18   holds     No assertion was added to the SRAM wrapper.
P-19   holds     Bench ``backpressure`` and ``special_values`` pass.
P-20   hazard    Confirmed in ``rev21-first`` (NORM 25 of 30); see above.
P-21   holds     Measured savings exceed the plan's in every level.
P-22   hazard    See "Saving by change": the tile's 10% rests on the SRAM view.
P-23   fault     The breakdown still books the tree as one unit; the leaves are
                 not given to the groups they drive.
P-24   open      The queue's scale and weight entries were gated; the rise field
                 stays on the free clock.
=====  ========  ==================================================================

Skid to sequencer on the new trees
----------------------------------

The gates changed the partitions' insertion, and the top's tree builder,
working around the new views, gave the skid's gates and their reader a
different shape. The shared-branch step then moved far fewer readers, and
the group ``u_rx -> u_sequencer`` (``make hold-groups``, tree and route
stage) grew well past release 2.0's 7 and 6 final cells:

==================================  ===============  ===============
Top, ``rev21-record`` builds        850 MHz          1 GHz
==================================  ===============  ===============
readers under the gates' branch     0 of 256         128 of 256
group cells tree / route / final    191 / 214 / 214  228 / 229 / 251
group endpoints under 10 ps (tree)  179              223
==================================  ===============  ===============

The step's log gives the causes: of the readers-only leaves, ten lay 5 to
8.5 ps in arrival from the nearest gate (the tolerance is 4 ps), three
lay beyond the 20 um reach, and the rest also clock other sinks; at
1 GHz one buffer over 126 readers lay beyond reach. Two trials on copies
of these builds, not kept: with a tolerance of 10 ps for the moved
buffer's own arrival (4 ps kept for the gates) and a reach of 30 um, the
850 MHz top moved 97 readers and the group needed no cell at the tree
stage, but the gates' net then shifted by more than 4 ps for every
further move; at 1 GHz a reach of 60 um moved 254 readers under one
buffer and the group got worse (252 endpoints under 10 ps at the tree),
since the readers' deeper sub-tree came later than the skid's flops. So
hanging the readers under a gate's net is not enough by itself; their
arrival below that net must also match the skid flops'. This item is
open.
