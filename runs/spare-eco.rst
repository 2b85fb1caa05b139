Revision 2: a metal-only change on the spares, kept and judged
===============================================================

``make spare-trial`` wires one spare inverter in on the routed top and
throws the change away, so fill, the supply connection, sign-off's decks on
a changed layout and a spare flop's scan splice were not tried (run record
"Release 2.0", "Not checked"). ``make spare-eco`` carries out the whole
procedure of the integration notes ("Spare cells") on the routed top and
keeps the result for sign-off. This record gives its first runs on the
top at 850 MHz (``spare-eco-first``) and at 1 GHz (``spare-eco-1g``), on
the tile at 850 MHz (``spare-eco-tile``), on NORM and the 1 GHz
partitions (``spare-eco-norm``, ``spare-eco-tile-1g``,
``spare-eco-norm-1g``), and on a fabric-clock group of the top in both
grades (``spare-eco-fab``, ``spare-eco-fab-1g``).

The change
----------

``flow/spare_eco.tcl`` starts from the routed top's database:

- ``u_sequencer.cv_in_second`` takes the inverse of its ``D`` input through
  the nearest spare inverter (the change of ``make spare-trial``);
- the spare flop of that inverter's group becomes a new register on the
  inverted net. Its clock pin stays on the tree leaf it was built on;
  ``SE`` joins the ``scan_en`` net of the nearest chain flop past a chain's
  head on the same leaf, ``SI`` takes that flop's scan input, and the flop
  takes its scan input from the spare's ``QN``;
- where the new hop's hold at FF, on estimated wires, is under
  ``SPARE_ECO_HOLD_MARGIN`` (10 ps), the group's ``HB1xp67`` goes into
  the hop;
- the wires of every net whose pins changed are taken away and routed
  again incrementally, the supplies are connected and checked, and the
  change's report, the grown chain file, the netlist, DEF and a merged GDS
  are written to ``build/measure/spare_eco`` (``build/1g/...`` for the
  1 GHz grade).

``make spare-eco-check`` fails the report unless the router reports no
violation and no wiring fault, no instance moved or was added, and all
eight new paths (both ``D`` pins in ``func`` at SS and FF, both new scan
hops in ``shift`` at SS and FF) have slack of zero or more. The scan shift
then runs through every chain of the changed top over the partitions'
final netlists, with the grown chain file, and sign-off runs on the
changed layout with ``signoff/sosnar_attn-spare.toml`` (``-1g`` for the
1 GHz grade, with that grade's design, modes, period goal and scan-input
crossing): the top's limits,
with ``[frozen]`` started from the routed top's DEF and keeping ports,
pins, pin order, outline, placement, base layers and clock tree, and
``--only`` placement, grid, routing, drc, lvs, parasitics, slack,
electrical, clocks, structure and frozen.

Run ``spare-eco-first``
-----------------------

``make spare-eco`` on ``3e7376a`` in the main build, whose every final
DEF is byte for byte that of run ``release-2.0-second`` (850 MHz), with 4
layout threads and 14 sign-off cores: 11 min 14 s, ending 0. A first run
of the same command before the commit, whose script differed only in the
wording of one report line, wrote the same DEF, GDS, netlist and chain
file byte for byte.

The change's report (``eco.txt``):

.. code-block:: text

   register u_sequencer.cv_in_second$_SDFF_PP0_ inverter spare_5_INVx1_1 13.9 um
   flop spare_5_SDFHx1_0 leaf clknet_leaf_79_core_clk successor u_partial.acc_valid$_SDFF_PP0_ chain 21 bit 943 2.1 um
   delay cell not used
   tie net spare_5_tie_low inputs left 36
   router violations 0
   wiring faults 0
   instances moved 0, added 0
   slack ss max spare_5_SDFHx1_0/D 717.9 ps
   slack ff min spare_5_SDFHx1_0/D 83.8 ps
   slack ss max u_sequencer.cv_in_second$_SDFF_PP0_/D 740.6 ps
   slack ff min u_sequencer.cv_in_second$_SDFF_PP0_/D 84.3 ps
   slack ss_shift max spare_5_SDFHx1_0/SI 9766.1 ps
   slack ff_shift min spare_5_SDFHx1_0/SI 24.6 ps
   slack ss_shift max u_partial.acc_valid$_SDFF_PP0_/SI 9881.0 ps
   slack ff_shift min u_partial.acc_valid$_SDFF_PP0_/SI 12.3 ps

The new hop's hold on estimated wires was 11.7 ps, over the 10 ps margin,
so the delay cell was not used.

Scan shift through the changed top:

.. code-block:: text

   scan_shift: 24 chains, longest 1504 flops
   SCAN SHIFT PASS: 24 chains, 6556 bits compared

Chain 21 is one bit longer, so one bit fewer is compared than in the
release (6,557). With the release's chain file on the changed netlist the
bench fails, as it must: ``213 of 6557 scan bits wrong``.

Sign-off on the changed layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 92 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  frozen       7 of 7 items passed, 104 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  drc          3 of 3 items passed, 630 s
   SIGNOFF PARTIAL sosnar_attn-spare (not signed off): 11 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, equiv, rtl, crossings, macros, antenna, power, ir, corners,
   sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The frozen check read 0 changes on each of its seven items, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0 and ``nets_rerouted`` at 6 (the two new nets, the register's old data
net, the scan net and the ``scan_en`` net that the spare joined, and the
group's tie net). The top's worst setup and hold stay those of the release
(+105.2 ps at SS, +9.0 ps at FF). Sign-off's own slack at the new paths
(``timing/MODE/CORNER/sta.tsv`` of the run):

=====================================  ============  ===========  ==========
Endpoint                               Setup, SS     Hold, FF     Flow, FF
=====================================  ============  ===========  ==========
``spare_5_SDFHx1_0/D`` (func)          +727.8 ps     +77.9 ps     +83.8 ps
``u_sequencer.cv_in_second/D`` (func)  +746.4 ps     +82.2 ps     +84.3 ps
``spare_5_SDFHx1_0/SI`` (shift)        +9,769.7 ps   +21.4 ps     +24.6 ps
``u_partial.acc_valid/SI`` (shift)     +9,881.9 ps   +12.0 ps     +12.3 ps
=====================================  ============  ===========  ==========

The last column is the change's own report on the router's extraction.

.. image:: pictures/sosnar_attn-spare-eco.svg

The picture (``make spare-eco-picture``, generated from the change's DEF)
frames spare group 5, the changed register and the chain flop after the
spare, filled, with every other placed cell as an outline, and draws the
two new nets and the rerouted data, scan and ``scan_en`` nets by layer.

Run ``spare-eco-1g``
--------------------

``make spare-eco GRADE=1g`` on ``a0e20d9`` in the main build, whose every
1 GHz final DEF is byte for byte that of run ``release-2.0-second``, with
4 layout threads and 14 sign-off cores: 9 min 47 s, ending 0. The layout
script is that of ``3e7376a``.

.. code-block:: text

   register u_sequencer.cv_in_second$_SDFF_PP0_ inverter spare_5_INVx1_0 16.4 um
   flop spare_5_SDFHx1_0 leaf clknet_leaf_54_core_clk successor u_sequencer.word_data[112]$_DFF_P_ chain 21 bit 897 11.3 um
   delay cell not used
   tie net spare_5_tie_low inputs left 36
   router violations 0
   wiring faults 0
   instances moved 0, added 0
   slack ss max spare_5_SDFHx1_0/D 646.8 ps
   slack ff min spare_5_SDFHx1_0/D 75.9 ps
   slack ss max u_sequencer.cv_in_second$_SDFF_PP0_/D 647.4 ps
   slack ff min u_sequencer.cv_in_second$_SDFF_PP0_/D 75.1 ps
   slack ss_shift max spare_5_SDFHx1_0/SI 9830.7 ps
   slack ff_shift min spare_5_SDFHx1_0/SI 23.4 ps
   slack ss_shift max u_sequencer.word_data[112]$_DFF_P_/SI 9866.8 ps
   slack ff_shift min u_sequencer.word_data[112]$_DFF_P_/SI 17.6 ps

The scan shift passed (``SCAN SHIFT PASS: 24 chains, 6556 bits
compared``). Sign-off passed the same eleven checks (``SIGNOFF PARTIAL
sosnar_attn-spare-1g (not signed off): 11 passed``; drc 549 s), the frozen
check with 0 changes on each item and ``nets_rerouted`` 6. The top's worst
setup at SS read +75.8 ps against the release's +76.2 ps (which path moved
was not read), and its worst hold at FF +9.2 ps, as in the release.

=====================================  ============  ===========  ==========
Endpoint, 1 GHz                        Setup, SS     Hold, FF     Flow, FF
=====================================  ============  ===========  ==========
``spare_5_SDFHx1_0/D`` (func)          +653.1 ps     +73.7 ps     +75.9 ps
``u_sequencer.cv_in_second/D`` (func)  +653.4 ps     +73.1 ps     +75.1 ps
``spare_5_SDFHx1_0/SI`` (shift)        +9,834.5 ps   +22.1 ps     +23.4 ps
``u_sequencer.word_data[112]/SI``      +9,868.1 ps   +17.1 ps     +17.6 ps
=====================================  ============  ===========  ==========

.. image:: pictures/sosnar_attn-1g-spare-eco.svg

Run ``spare-eco-tile``
----------------------

``make spare-eco SPARE_ECO_LEVEL=attn_tile`` on ``ba1788f`` in the main
build, whose tile DEF is byte for byte that of run ``release-2.0-second``
(850 MHz), with 4 layout threads and 14 sign-off cores: 3 min 29 s, ending
0. The register is ``u_score.weight_valid``; the change is the same
procedure, on the tile's spares, which every tile instance carries.
``ba1788f`` made the target take the level; the top's layout from it is
byte for byte that of run ``spare-eco-first``.

.. code-block:: text

   register u_score.weight_valid$_SDFF_PP0_ inverter spare_2_INVx1_1 6.7 um
   flop spare_2_SDFHx1_0 leaf clknet_leaf_105_core_clk successor u_queue.weight_entry[2][6]$_DFFE_PP_ chain 0 bit 282 0.3 um
   delay cell not used
   tie net spare_2_tie_low inputs left 36
   router violations 0
   wiring faults 0
   instances moved 0, added 0
   slack ss max spare_2_SDFHx1_0/D 725.3 ps
   slack ff min spare_2_SDFHx1_0/D 82.6 ps
   slack ss max u_score.weight_valid$_SDFF_PP0_/D 711.8 ps
   slack ff min u_score.weight_valid$_SDFF_PP0_/D 87.1 ps
   slack ss_shift max spare_2_SDFHx1_0/SI 9869.0 ps
   slack ff_shift min spare_2_SDFHx1_0/SI 15.7 ps
   slack ss_shift max u_queue.weight_entry[2][6]$_DFFE_PP_/SI 9880.3 ps
   slack ff_shift min u_queue.weight_entry[2][6]$_DFFE_PP_/SI 11.5 ps

The scan shift through the tile's four chains passed (``SCAN SHIFT PASS:
4 chains, 660 bits compared``, one fewer than the release's 661). Sign-off
passed the same eleven checks (``SIGNOFF PARTIAL attn_tile-spare (not
signed off): 11 passed``), the frozen check with 0 changes on each item
and ``nets_rerouted`` 6, and the tile's worst setup and hold are the
release's (+40.0 ps at SS, +8.2 ps at FF).

=========================================  ============  ===========  ==========
Endpoint, tile                             Setup, SS     Hold, FF     Flow, FF
=========================================  ============  ===========  ==========
``spare_2_SDFHx1_0/D`` (func)              +731.5 ps     +81.0 ps     +82.6 ps
``u_score.weight_valid/D`` (func)          +718.3 ps     +85.5 ps     +87.1 ps
``spare_2_SDFHx1_0/SI`` (shift)            +9,870.1 ps   +15.4 ps     +15.7 ps
``u_queue.weight_entry[2][6]/SI`` (shift)  +9,881.9 ps   +11.0 ps     +11.5 ps
=========================================  ============  ===========  ==========

Sign-off's DRC read the
same 36 of the tile's 121 windows as in the release's run; compared marker
by marker, the change added one ``V5.M6.AUX.2`` at (77.66, 6.78) um and
took away two ``M4.W.5`` at (79.73, 3.17) um, both rules that stock blocks
break too and that sign-off does not judge, whose count its note gives as
15,818 against the release's 15,817 (the two counts were not reconciled).

.. image:: pictures/attn_tile-spare-eco.svg

Runs on NORM and the 1 GHz partitions
-------------------------------------

``make spare-eco`` with ``SPARE_ECO_LEVEL=attn_norm``, then
``SPARE_ECO_LEVEL=attn_tile GRADE=1g`` and ``SPARE_ECO_LEVEL=attn_norm
GRADE=1g``, one after the other on ``ab02d9e`` in the main build (each
final DEF byte for byte that of run ``release-2.0-second``), 4 layout
threads and 14 sign-off cores: 6 min 15 s, 3 min 46 s and 6 min 0 s, each
ending 0. ``ab02d9e`` adds the three configurations (each the level's own
with the changed layout and ``[frozen]``) and NORM's register,
``u_merge.sum_valid``. In every run the router reported no violation and
no wiring fault, no instance moved or was added, the delay cell was not
needed, the scan shift passed through the grown chain (NORM: ``4 chains,
741 bits compared``; tile: ``660``), and sign-off passed the same eleven
checks, frozen with 0 changes on each item and ``nets_rerouted`` 6.

=================  ===================  ======================  ===========  ===========  ==========
Run                Spare, distance      Chain flop after it     Hop hold FF  Level setup  Level hold
=================  ===================  ======================  ===========  ===========  ==========
spare-eco-norm     ``spare_8``, 9.5 um  ``acc_beat_q[0]``       +11.8 ps     +46.1 ps     +9.2 ps
spare-eco-tile-1g  ``spare_2``, 8.6 um  ``weight_entry[2][6]``  +10.9 ps     +30.5 ps     +8.8 ps
spare-eco-norm-1g  ``spare_8``, 9.8 um  ``acc_beat_q[1]``       +13.9 ps     +28.5 ps     +9.5 ps
=================  ===================  ======================  ===========  ===========  ==========

The distance is from the register to the used inverter; the hop's hold is
sign-off's at FF into the chain flop after the spare (the hop into the
spare's own ``SI`` read +19.2, +15.7 and +17.7 ps), and the new register's
``D`` kept +36.3, +91.0 and +34.0 ps of hold at FF. Each level's worst
setup at SS and hold at FF are the release's but for the 1 GHz NORM,
whose setup read +28.5 ps against +28.7 ps (which path moved was not read)
and hold +9.5 ps as before. Against the release's runs, marker by marker in
the same windows: NORM at 850 MHz none added or removed; the 1 GHz tile
four ``M4.W.5`` and ``M4.S.5`` markers removed; the 1 GHz NORM seven
added (five ``V5.M6.AUX.2``, two ``M4.S.5``) and four ``M4.S.5`` removed,
all of rules that stock blocks break too and that sign-off does not judge.
Pictures: ``runs/pictures/attn_norm-spare-eco.svg``,
``attn_tile-1g-spare-eco.svg`` and ``attn_norm-1g-spare-eco.svg``.

Runs on a fabric-clock group
----------------------------

``make spare-eco SPARE_ECO_REGISTER='u_ahb.irq_enable_write*'``, then the
same with ``GRADE=1g``, on ``fd91ba6`` (scripts and configurations those
of ``ab02d9e``) in the main build: 9 min 57 s and 10 min 9 s, each ending
0. The register is in the AHB slave, so the nearest spare inverter and
flop are those of group 10, beside ``u_ahb``, whose flop hangs from the
``fab_clk`` tree; the flop joined chain 23, the fabric clock's chain.

==================  =====================  ==========================  ===========  ===========
Run                 Spare, distance        Chain flop after it         Hop hold FF  ``D`` hold FF
==================  =====================  ==========================  ===========  ===========
spare-eco-fab       ``spare_10``, 3.2 um   ``u_ahb.ahb_hrdata[25]``    +11.7 ps     +33.6 ps
spare-eco-fab-1g    ``spare_10``, 3.8 um   ``u_ahb.ahb_hrdata[26]``    +11.8 ps     +34.5 ps
==================  =====================  ==========================  ===========  ===========

In both runs the router reported no violation and no wiring fault, no
instance moved or was added, the delay cell was not needed, the scan shift
passed (``24 chains, 6556 bits compared``), and sign-off passed the same
eleven checks, frozen with 0 changes on each item and ``nets_rerouted`` 6;
the top's worst setup and hold are the release's in both grades, and its
DRC sample read the same markers as the release's runs. These runs wrote
into the same folders as ``spare-eco-first`` and ``spare-eco-1g``; those
folders were restored from copies afterwards.

.. image:: pictures/sosnar_attn-fab-spare-eco.svg

The delay cell
--------------

At 850 MHz, the same target with ``SPARE_ECO_HOLD_MARGIN=15`` and
``SPARE_ECO_DIR=build/measure/spare_eco_delay`` put the group's
``HB1xp67`` into the hop (estimated hold 11.7 ps, then 27.9 ps): 0 router
violations, 0 wiring faults, no instance moved or added, and the hop's
hold at FF +29.9 ps on the router's extraction (the spare's own ``SI``
+24.2 ps). Sign-off and the scan shift were not run on that layout.

The check seen to fail
----------------------

``make spare-eco-check SPARE_ECO_REPORT=FILE`` failed on three copies of
the report: one with the hop's hold set to -0.4 ps, one with an instance
moved, and one with a slack line taken out.

Not checked
-----------

- More than one group a level: one group was used in each level and
  grade (the top's group 5 of the spine and group 10 beside the AHB slave,
  the tile's group 2, NORM's group 8). A tile change reaches all four
  instances; the top was not run again over a changed partition.
- The delay cell was tried at 850 MHz only, and neither sign-off nor the
  scan shift ran on that layout.
- The equivalence checks, the bench, gate-level simulation, power and the
  drop were not run on the changed layout: the change alters the function
  on purpose, and the base layers and the supply are unchanged (frozen,
  grid).
- Sign-off's DRC ran on 159 of the die's 792 windows, as in every top run;
  by the extent of their markers, window 20 (x 145.4 to 156.3 um, y 79.1
  to 90.2 um) holds the spare group, window 86 the wires west of it, and
  window 16 (y 58.9 to 70.3 um) the changed register; the stretch of the
  data net between them was not in the sample. Compared window by window with the
  release's top run, the change added two markers of ``V5.M6.AUX.2``, one
  of the rules that stock blocks break too and that sign-off does not judge
  (125,078 markers in the release, 125,080 here), at (153.41, 81.98) and
  (139.63, 81.98) um, on the rerouted wires' M6 row. They were not traced
  further. At 1 GHz the sample held the same windows as the release's run,
  and the change added no marker and took away four of those rules'
  (two ``V5.M6.AUX.2``, two ``M4.S.5``) near the changed register.
- The changed layout is a trial and is not released.
