Integration notes
=================

These notes are for the chip team that places Sosnar-ATTN in a compute core.
The engine's ports, registers and reset rules are in the interface note; the
clocking, floorplan and budgets are in the plan.

Release 1.3 (run ``release-1.3``) is release 1.2 with one functional change,
made as an ECO on release 1.2's routed top in each grade: the ``ERR_INFO``
register at 0x024 and ``ID[15:8]`` 0x02 (interface note, "First stream
error"). The partitions, ports, pins, outline, placement and clock tree are
release 1.2's, so every figure below that does not concern the top's own
logic holds for both releases. The ECO has a section of its own near the
end. Release 1.2 (run ``release-1.2``) carries two speed grades. Its 850 MHz
layouts are those of release 1.1 byte for byte, so the figures of run
``release-1.1`` below hold for it; the 1 GHz grade has a section of its own.

Placement in the core
---------------------

- The block is a 1.6:1 rectangle of 350.40 x 219.07 um (76,763 um2, the
  outline frozen with the RTL). Both streams and ``core_clk`` are on the south edge, with the
  clock pin at the middle, so the network router should sit to the south.
  The AHB-Lite pins, ``irq``, ``fab_clk`` and ``fab_rst_n`` are on the west
  edge, and the test pins on the north edge.
- Inside it the partitions are hard macros at fixed places (lower-left
  corners in um):

  ===========  =============  ================  ===========
  Instance     Partition      Place             Orientation
  ===========  =============  ================  ===========
  ``u_tile0``  ``attn_tile``  (2.16, 2.18)      N
  ``u_tile1``  ``attn_tile``  (239.42, 2.18)    FN
  ``u_tile2``  ``attn_tile``  (2.16, 115.01)    N
  ``u_tile3``  ``attn_tile``  (239.42, 115.01)  FN
  ``u_norm``   ``attn_norm``  (121.15, 13.06)   N
  ===========  =============  ================  ===========

  A tile is 108.81 x 101.79 um and NORM 108.27 x 50.49 um. Each routes M1
  to M6 with its signal pins on M5 and M6. A tile's pins lie on its east
  edge (west edge when mirrored), broadcast and partial ports in the upper
  half and reset and test ports in the lower. NORM's converter inputs and
  output stream are on its south edge and its partial, reset and test
  ports on the north edge.
- The process and temperature monitor goes in the 40 x 40 um keep-out whose
  south-west corner lies 10 um east and 10 um north of the block's centre.
  The block places no cell there and routes nothing on M1 to M4 over it.
- The block routes signals up to M7 and carries its power grid on M7 to M9.
  It expects supply bumps on M9 at a 40 um pitch, VDD and VSS in a
  checkerboard from (20, 20) um, each pad 16 um wide. M8 and M9 carry a
  2.0 um VDD and VSS strap every 10 um, so at least one strap of each
  bump's net lies under its pad.

Clocks and resets
-----------------

- ``core_clk`` (850 MHz) and ``fab_clk`` (500 MHz) are asynchronous to each
  other. The block owns the tree of each from its pin. In scan shift both
  run at 100 MHz.
- The block's SDC assumes no source latency at its clock pins and an ideal
  edge there. Its own insertion from the ``core_clk`` pin to any flip-flop or
  SRAM clock pin is at most 600 ps (530 ps planned), with every core-domain
  sink within 100 ps (80 ps planned). Every pin of the clock trees, the
  partitions' included, is held to 100 ps of transition at SS, which the
  SDC of each level sets with ``set_max_transition -clock_path``.
- Each partition was built with 200 ps assumed at its clock port and may
  take up to 240 ps from there to its sinks. The top's tree brings every
  partition port within 20 ps of the others and no later than 200 ps.
- ``core_rst_n`` and ``fab_rst_n`` may assert and release at any time. Each
  is synchronized in its own domain, for assertion as well as release, and
  must stay low for at least 16 ``core_clk`` or 8 ``fab_clk`` cycles with
  both clocks running.
- A core reset alone drops ``rx_ready`` and ``tx_valid`` two core edges after
  the pin falls and discards any partly sent row, so the router must not
  expect the rest of a row after it. Keys and values must be loaded again.

Streams
-------

- Both streams are valid/ready with 470 ps of outside delay at each end, on
  ``core_clk``. Every stream pin is driven from, or captured by, a register
  beside the pin.
- The producer pre-scales each query by log2(e)/8, so the engine's base-2
  weights give the usual softmax for a head of dimension 64.
- A row's four output beats follow in order, one row per query, in query
  order. With the next query already sent, a new row leaves every 275 core
  cycles at 16 lanes (bench ``workload``).

Test
----

- ``test_mode`` and ``scan_en`` must be 0 in functional use. In shift both
  are 1, ``test_mode`` bypasses the reset synchronizers, and the 24 chains run
  from ``scan_in[k]`` to ``scan_out[k]``: bits 0 to 15 are the tiles' chains
  (four each, tile ``t`` on bits ``4t`` to ``4t+3``), bits 16 to 19 NORM's,
  bits 20 to 22 the top's core-clock chains and bit 23 its fabric-clock
  chain.
- Scan flip-flops have only an inverted output, so each chain inverts at
  every stage; the pattern tool must follow the chain order written by the
  flow, which the hand-off carries as ``LEVEL_chains.txt``. At the top, the
  chains of ``u_tile0`` to ``u_tile3`` and ``u_norm`` are those of their
  partition's file under the instance's name.

Hand-off files
--------------

We hand over one folder, ``build/handoff/``, which ``make handoff`` writes
from the outputs of the last full ``make signoff`` and the flat timing of
the same layouts. Release 1.3's hand-off comes from its own commit
(``bccc843``), where ``make handoff ECO=1`` writes ``build/handoff-eco/``
after ``make signoff-eco``. None of these files is committed. Each level has a folder of
its own (``attn_tile``, ``attn_norm`` and ``sosnar_attn``) with these files:

============================  ===============================================
File                          Contents
============================  ===============================================
``LEVEL.gds``                 the final layout merged with the layout of every
                              cell, and at the top with the partitions' GDS
``LEVEL.v``                   the netlist that sign-off timed, without taps
                              and fillers
``LEVEL_lvs.v``               the same netlist with taps, fillers and the
                              ``VDD`` and ``VSS`` pin of every cell
``LEVEL_CORNER.spef``         extracted parasitics of each sign-off corner
                              (``SS``, ``TT``, ``FF``)
``LEVEL_MODE.sdc``            the constraints of each mode (``func``,
                              ``shift``), resolved
``LEVEL_chains.txt``          the level's scan chains in shift order, one
                              flip-flop a line (chain, position, register)
============================  ===============================================

The folder also holds ``timing/`` with the flat timing reports,
``clock-table.rst`` and ``manifest.tsv``, which lists every file with its
size, SHA-256, the commit that made it (marked ``modified`` when the work
tree had changes) and the run name given as ``HANDOFF_RUN``.

- The SRAMs have no layout in the platform and stay empty cells in the GDS.
- One set of RC rules serves every corner, so the three SPEF files of a
  level are equal.
- The SDCs need nothing beyond the netlist and the libraries. Every port
  budget that counts from the mean clock arrival is written as a number
  against one reference register, the one nearest the mean arrival at both
  SS and FF, and the clocks are propagated. The ``shift`` SDC holds
  ``scan_en`` and ``test_mode`` at 1, as sign-off times it.
- Each SDC was read back against its netlist with no warning, and it gives
  the same worst slack in every path group at SS and FF as the constraints
  it was resolved from.

Partition abstracts and budgets
-------------------------------

Each partition folder adds the abstract and the budget it was built to:

- ``LEVEL.lef``, with M1 to M6 blocked over the partition and pins on M5 and
  M6;
- ``LEVEL_ss.lib``, ``LEVEL_tt.lib`` and ``LEVEL_ff.lib``, written from the
  routed database with extracted wires and the built tree, and from an SDC
  without driving cells;
- ``LEVEL_budget.toml``, the clock and port budget.

The budget file gives the latency assumed at the partition clock port
(200 ps, the same at every corner), the planned insertion from that port to
any sink (240 ps) and spread (60 ps), the measured insertion and spread of
every instance at SS and FF from the flat run, and the port delays by mode
and group against the reference register of the hand-off SDC. The port
groups are those of the plan's port budgets, and NORM's output buses carry
their own minimums (-40 ps on ``nm_*``, -60 ps on ``cv_out_*``). Flat over
both levels in run ``rev2-record`` (release 2.0's partitions, unchanged
since), from each partition's clock port to its sinks:

==============  ==============  ==============  ==============  ==============
Partition       Insertion, SS   Spread, SS      Insertion, FF   Spread, FF
==============  ==============  ==============  ==============  ==============
``attn_tile``   186.5 ps        16.8 ps         116.6 ps        19.7 ps
``attn_norm``   188.9 ps        13.9 ps         112.8 ps        14.7 ps
==============  ==============  ==============  ==============  ==============

Timing the block flat
---------------------

The block times flat as one design. We link the top's netlist over the
partitions' netlists, keeping the hierarchy, read the top's SPEF and each
partition's SPEF under its instance (``u_tile0`` to ``u_tile3``,
``u_norm``), and read the top's SDC of the mode. The SRAMs have a typical
view only and take a 10% cell derate both ways. ``timing/`` holds the ten
worst paths of every path group for setup at SS and hold at SS and FF in
``func`` and ``shift``, and ``summary.txt``. Run ``rev2-record-2`` gave, and
run ``release-2.0-second`` rebuilt:

=======  ============  ============  ==========  ==========
Mode     Clock         Setup at SS   Hold at SS  Hold at FF
=======  ============  ============  ==========  ==========
func     ``core_clk``  +39.0 ps      +26.0 ps    +8.2 ps
func     ``fab_clk``   +399.0 ps     +32.7 ps    +10.7 ps
shift    ``core_clk``  +3,406.4 ps   +26.0 ps    +8.2 ps
shift    ``fab_clk``   +6,499.0 ps   +32.7 ps    +10.7 ps
=======  ============  ============  ==========  ==========

The worst setup paths in ``func`` run inside NORM's converter and a tile's
dot products. The worst hold path at FF runs inside a tile, from its input
register to the value SRAM; the top's own worst is +9.0 ps at a branch
station's query register. On global routes at the top's route stage
(``make hold-groups HOLD_GROUPS_STAGE=route``) the stream data inputs keep
+12.3 ps of hold at FF or more with their delay cells, and NORM's outputs
reach the top's registers with +24.7 ps or more.

Clock table
-----------

The arrival of ``core_clk`` at the five partition clock ports and the
twelve SRAM clock pins, at SS and FF in ``func``, is kept with the runs as
a generated table (``make clock-table``). Each port is set against 200 ps
or less, with the five within 20 ps, and each SRAM clock pin against the
440 ps of port latency and insertion. In run ``release-2.0-second`` at
SS:

- the partition ports arrive at 135.7 to 145.1 ps, 9.4 ps apart;
- the SRAM clock pins arrive at 312.2 to 323.9 ps, 172.4 to 180.4 ps after
  their tile's port;
- the worst insertion over every core-domain sink is 343.3 ps (limit
  600 ps) and the skew 33.9 ps (limit 100 ps).

The 1 GHz grade
---------------

The same block is also delivered as a faster grade with ``core_clk`` at
1 GHz (1,000 ps) at SS, 0.63 V, 100 C, built by ``make GRADE=1g`` from the
same RTL, netlists and scripts (the plan, "Speed grades"). For the chip:

- Ports, pins, outline, partition places, bumps, grid and keep-out are
  those above. Every cycle count of the interface note holds; a row leaves
  every 275 cycles, 275 ns at 1 GHz.
- Clocks: ``fab_clk`` 500 MHz and scan shift 100 MHz as above. The stream
  ports keep 470 ps of outside delay and the AHB-Lite ports 1,100 ps. The
  resets and the crossings into ``core_clk`` are bounded by one core period,
  1,000 ps.
- The chip's ``scan_in`` pins are timed for setup in shift only; in
  functional use they carry no data, and their hold is timed in both
  modes.
- Partition budgets: every partition port has 480 ps each way in ``func``
  (570 ps in the release), the same minima, and the same clock budget:
  200 ps to the port within 20 ps, 240 ps from port to sinks.
- Hand-off: ``make handoff GRADE=1g`` writes ``build/1g/handoff/`` with the
  same files as above, from the grade's last ``make signoff GRADE=1g``; the
  grade's clock table is ``runs/clock-table-1g.rst``.
- Limits: the grade is judged against the same locked limits as the
  release, with a goal that holds its core period to 1.0 ns, by
  ``signoff/LEVEL-1g.toml``.

Run ``rev2-record-3`` gave, and run ``release-2.0-second`` rebuilt, flat
over both levels (the same SDCs with the grade's period):

=======  ============  ============  ==========  ==========
Mode     Clock         Setup at SS   Hold at SS  Hold at FF
=======  ============  ============  ==========  ==========
func     ``core_clk``  +30.0 ps      +29.5 ps    +8.9 ps
func     ``fab_clk``   +369.2 ps     +32.6 ps    +9.5 ps
shift    ``core_clk``  +3,445.8 ps   +29.5 ps    +8.9 ps
=======  ============  ============  ==========  ==========

The worst setup path runs from a tile's value SRAM read register into its
value products, and the worst hold paths from the ``tx_ready`` input into
the transmit port's register and inside each tile into the value SRAM. The partition clock ports are 20.0 ps apart at
SS, at the plan's 20 ps (17.6 ps at FF): the 1 GHz tile's own tree is
173.0 ps from its port and NORM's 183.7 ps, so the top feeds NORM's port
earlier. The worst insertion is 345.5 ps and the skew 37.0 ps (29.1 ps at
FF); the worst clock tree pin reads 77.7 ps at SS. Static drop is 0.32%
(tile), 0.23% (NORM) and 1.49% (top), with 26.28, 4.34 and 112.83 mW of
typical power; the SLVT share is 9.81%, 9.04% and 5.48%, the hold-cell
share 1.34%, 5.87% and 2.04%.

Revision 2.2: score terms and the NaN event
-------------------------------------------

Release 2.2 (commit ``040bec5``) is revision 2.1 with two functional
repairs. A score's block terms now reach
the sum without limit and only the sum saturates, so keys whose block terms
lie outside the Q8.8 range and cancel get their exact score. One block with
Inf or NaN sets ``STATUS.NAN`` on one core edge, so a write of 1 right after
it clears the bit. Nothing changes at the block's ports, pins, outline,
budgets or registers, and the partitions' views differ from revision 2.1's
only by the tile's changed score stage. ``make handoff`` on the release
run ``release-2.2`` writes its hand-off, whose manifest names ``040bec5``.

Revision 2.1: clock gates
-------------------------

Revision 2.1, on the repository's main line and not yet released, changes
nothing at the block's ports, pins, outline or budgets. Inside each tile
every SRAM's clock and read register and most pipeline registers load
through clock gates, and so do NORM's input, divider and output-lane
registers; every gate has its test enable on ``scan_en``, so scan shift
clocks every register as before. The gates are inside the partitions and
appear in their timing views only as changed insertion: in run
``rev21-record`` the partitions' sinks lay 344 to 374 ps from the block's
clock port at SS and 850 MHz, the five partition clock ports 4.8 ps apart
(12.0 ps at 1 GHz). Typical power on the bench's workload fell to 18.34 mW
a tile, 1.64 mW for NORM and 78.04 mW for the block (19.99, 1.92 and 85.23
mW at 1 GHz), against release 2.0's 23.74, 3.68 and 101.59 mW.

Release 1.3: ERR_INFO by ECO
----------------------------

Release 1.3 adds one read-only core register and changes the ``ID``
version. Nothing else changes for the chip: no port, pin, timing budget,
partition or other register.

=============  ============  =========================================================
Register       Change        Fields
=============  ============  =========================================================
``ERR_INFO``   new, 0x024    ``[2:0]`` KIND, ``[5:4]`` TILE, ``[10:8]`` BEATS,
                             ``[16]`` FRAME, ``[17]`` RSVD, ``[31]`` VALID; 0 when empty
``ID``         ``[15:8]``    0x02 (0x01 in releases 1.0 to 1.2)
=============  ============  =========================================================

Software should test ``ID[15:8]`` for 0x02 or more before reading 0x024,
which earlier releases answer with ERROR.

The change was made on release 1.2's routed top database of each grade, not
by a new build. ``make`` without the ECO still builds release 1.2 exactly,
and the ECO checks that its starting top DEF has release 1.2's checksum
(``make eco-base`` at ``bccc843``). The patched RTL was synthesized at the release's
period with the project's synthesis script, and the fan-in cones of the 29
changed and 14 new registers were copied into the database by register
name. Gates that then drove nothing were removed. Every other cell was
locked while the new ones were legalized, the new flops joined the nearest
core-clock leaf of the existing tree and the nearest top scan chain (chain
21, now 1,169 flops), and setup and hold were repaired on the ECO's own
cells only. Only the touched nets were routed again, then fill and the
supply connection were redone.

===================================  ==============  ==============
Figure (frozen check of sign-off)    850 MHz         1 GHz
===================================  ==============  ==============
Cells added                          229             231
Cells removed                        102             101
Cells resized                        0               0
Cells moved                          0               0
Nets routed again                    579             582
New clock sinks                      14              14
Hold cells among the added           0               0
Top hold-cell share (limit 8%)       7.09%           4.96%
Same in release 1.2                  7.13%           4.99%
Top SLVT share (limit 28%)           6.91%           7.41%
Top setup at SS (sign-off)           +75.7 ps        +81.4 ps
Top hold at FF (sign-off)            +10.8 ps        +6.6 ps
===================================  ==============  ==============

Flat over both levels (run ``eco-record``), the ECO's top gives setup at SS
of +42.1 ps (850 MHz) and +33.2 ps (1 GHz) and hold at FF of +9.7 ps and
+6.6 ps. The 14 new flops all joined the clock leaf of ``u_regs.status[1]``,
whose extra load makes its sinks later: the worst insertion at SS is
340.6 ps and 374.9 ps and the skew 33.6 ps and 44.0 ps (release 1.2:
337.9 and 367.1 ps, 30.9 and 36.2 ps). At 1 GHz the worst hold at FF is an
ECO scan hop (``u_sequencer.message_sb_kind[1]`` into
``u_sequencer.stage_valid[2]``). The worst clock tree pin at SS reads
77.4 ps at 850 MHz (75.3 ps in release 1.2) and 69.5 ps at 1 GHz.

Sign-off of each grade's ECO compares the final layout with release 1.2's
top DEF and keeps its ports, pins, pin order, outline, placement, clock
tree and netlist, except for the cells that the ECO adds and removes and
the 30 cells whose inputs it rewires (29 changed registers and one chain
flop), which its configuration lists with the reason. The new flops are
the only new sinks of the tree, and no tree cell was added or moved.

Release 1.3 carried no spare cells, so that change, made by adding cells,
changed the base layers. From revision 2 on, every level carries spares
(below, "Spare cells").

Spare cells
-----------

Every level carries spare cells for a change in metal only. The tile's
spares are in every tile instance, since the four are one layout, so a
change inside the tile changes all four alike.

===========  ======  =========  ==========================================
Level        Groups  Instances  Where
===========  ======  =========  ==========================================
attn_tile    17      289        a grid over the core, in each instance
attn_norm    14      238        a grid over the core
sosnar_attn  12      204        9 in the spine around ``u_sequencer``, the
                                branch stations and ``u_partial``, 3 beside
                                ``u_ahb`` and ``u_regs``
===========  ======  =========  ==========================================

A group is 16 cells and a tie cell: ``INVx1`` (2), ``INVx2``, ``INVx4``,
``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR3x1``, ``OAI22x1``,
``AO21x1``, ``OA211x2``, ``OA332x1``, ``FAx1``, ``HB1xp67`` (all RVT) and
one ``SDFHx1`` flop (LVT). Every instance is named ``spare_G_MASTER_K`` (the
tie ``spare_G_tie``, its net ``spare_G_tie_low``), so a script finds them
with ``get_cells spare_*``. Every input is on the group's tie net, every
output is open, and every cell is ``dont_touch``. The flop's clock pin is a
sink of the built tree: ``core_clk`` in the partitions and in the top's
spine groups, ``fab_clk`` in the top's three groups beside the AHB slave.
No spare flop is on a scan chain.

A metal-only change:

- Reads the spares of the level from its final database and picks the
  group nearest the logic to change.
- Clears ``dont_touch`` on the used spares and on the group's tie net,
  which the database otherwise refuses to edit, and sets it again after.
- Cuts each used input from the tie net and wires it to the new logic. The
  flop's ``D`` takes the new function, its clock stays as it is, and
  ``QN`` drives the new loads.
- Splices a used flop into the nearest chain on the same clock leaf:
  ``SE`` to the nearest ``scan_en`` buffer, ``SI`` from a chain flop's
  output, and that flop's old successor from the spare's ``QN``. The chain
  then grows by one bit and inverts once more, so the chain file and the
  scan patterns change with it. Where the new hop's hold falls short, the
  group's ``HB1xp67`` goes into it.
- Routes the changed nets again, then fill and the supply connection, and
  leaves every base layer as it was.

``make spare-trial``, part of ``make measure``, makes one such change on
the routed top and throws it away: ``u_sequencer.cv_in_second`` takes the
inverse of its ``D`` input through the nearest spare inverter, the two
changed nets are routed incrementally, and the target fails unless the
router reports no violation and no instance moved. In the builds of the
release the inverter stood 13.9 um (850 MHz) and 16.4 um (1 GHz) from the
register, and the path through it kept +81.2 and +71.6 ps of hold at FF
on the router's extraction.

``make spare-eco`` carries out the whole procedure on the routed top and
keeps the result (run record "Revision 2: a metal-only change on the
spares, kept and judged", runs ``spare-eco-first`` and ``spare-eco-1g``):
the same inverter, and the group's flop as a new register on the inverted
net, spliced into chain 21 ahead of the nearest chain flop on the same
clock leaf (``u_partial.acc_valid`` at 850 MHz,
``u_sequencer.word_data[112]`` at 1 GHz). In each grade six nets were
routed again with no router violation and no instance moved or added, the
new scan hop kept +12.0 ps (850 MHz) and +17.1 ps (1 GHz) of hold at FF
in sign-off without the delay cell, and the scan shift passed through the
grown chain (and failed with the old chain file). Sign-off judged each
changed layout against its routed top as the start of a metal-only
change: frozen ports, pins, outline, placement, base layers and clock tree
with 0 changes, and its placement, grid, routing, DRC, LVS, parasitics,
slack, electrical, clock and structure checks passed. With a 15 ps margin
the group's ``HB1xp67`` went into the hop (850 MHz, +29.9 ps on the
router's extraction). ``make spare-eco SPARE_ECO_LEVEL=attn_tile`` made
the same change on the tile's spares (run ``spare-eco-tile``, 850 MHz):
``u_score.weight_valid`` through a spare inverter, the group's flop spliced
into chain 0, six nets routed again, nothing moved or added, the new hop
+11.0 ps of hold at FF in sign-off, the scan shift and the same sign-off
checks passed. The same on NORM's spares (``u_merge.sum_valid``) and on
both partitions at 1 GHz (runs ``spare-eco-norm``, ``spare-eco-tile-1g``,
``spare-eco-norm-1g``) passed alike, with the new hop's hold at FF between
+10.9 and +13.9 ps in sign-off, and so did a change beside the AHB slave
(``u_ahb.irq_enable_write``, runs ``spare-eco-fab`` and
``spare-eco-fab-1g``), whose spare flop on the ``fab_clk`` tree joined
chain 23 with +11.7 and +11.8 ps of hold. More than one group in a level
and a top run over a changed partition were not tried.

Hold cells at the boundaries
----------------------------

Release 1.2 and 1.3 spent most of the top's hold cells on two boundaries
that sat at the margin by construction, and the top's count swung with
NORM's clock insertion (run record "Top hold cells and NORM's clock
insertion"). Revision 2 pays for them where they start, and the chip sees
it at two places:

- NORM's ``nm_*`` and ``cv_out_*`` outputs are delayed inside NORM, once a
  bit, against minimum output delays of -40 and -60 ps. NORM's abstract and
  budget file carry them. A chip top that moves NORM's clock port by up to
  about 14 ps (``nm_*``) and 21 ps (``cv_out_*``) against its own registers
  needs no hold cell on them.
- Each ``rx_data`` and ``rx_sb`` input has a delay cell (``HB4xp67``) as
  its port buffer. The stream inputs' minimum input delay stays 0 ps after
  the top's mean clock arrival.

With the route and finish repairs padding no endpoint that meets the
margin, the top held 2.63% (850 MHz) and 2.14% (1 GHz) hold cells in run
``rev2-record``, and stayed at 2.50% and 2.35% when NORM's root delay cell
was changed to a BUFx12f and a BUFx4 (run record "Revision 2: NORM
root-delay trials"). With the skid's reader under its gates' branch of the
tree it holds 2.20% and 2.04% (runs ``rev2-record-2`` and
``rev2-record-3``).

Known limits
------------

- The SRAM models have typical timing only. Every figure that rests on them
  is an estimate and carries a 10% derate at sign-off.
- The stream inputs' hold is met with the router's minimum input delay
  taken as 0 ps after the mean clock arrival, with +12.3 ps (850 MHz) and
  +11.9 ps (1 GHz) to spare at FF behind their port delay cells on the
  top's global routes. A router that launches earlier than that must
  add its own hold delay.
- The bench does not reach the wrap of ``ROWS`` or a STATUS event that meets
  a clearing write in the same cycle. Both follow the rules of the interface
  note by reading of the RTL only.
- A badly framed key or value message may leave some mantissa words of its
  slot written. The slot must be loaded again before a query reads it.
- A window that holds an infinite or NaN value converts it as the largest
  finite BF16 value and sets ``STATUS.NAN``. The accumulators then align to
  that value's scale, so the other values of the window lose their
  precision, and because arithmetic shifts round toward minus infinity a
  small negative term reads as one unit of that scale. Rows over such a
  window are not usable until it is reloaded.
