Design plan
===========

Sosnar-ATTN computes single-head attention of dimension 64 for one compute
core, over a window of 256 keys and values held in on-chip SRAM. It is built
in ASAP7 as a two-level hierarchy: four hardened copies of one tile
(``attn_tile``, ``u_tile0`` to ``u_tile3``), one hardened normalizer
(``attn_norm``, ``u_norm``) and a top level (``sosnar_attn``) that owns the
clock tree, the crossings and the stations between them. The core clock is
850 MHz (1,176 ps) at SS, 0.63 V, 100 C. A second speed grade of the same
block runs the core clock at 1 GHz (1,000 ps); see "Speed grades".

The ports, registers, message rules and resets are in the interface note.
This note gives the data path, the number formats to the bit, the pipeline,
the floorplan and the clocking.

Data flow
---------

- Inbound beats land in the top's ``rx`` boundary register and go to the
  converter in NORM, which turns each block of 32 BF16 values into 32 INT8
  values and one E8M0 scale. It returns one 128-bit word and the block's
  scale per beat.
- The job sequencer sends key and value words to the tile that the sideband
  names, with the slot from that tile's pointer, and broadcasts query words
  to all four tiles. Staging register, branch station and the tile's input
  register make two cycles for every tile.
- Each tile stores keys and values in its two 256x128 macros and the block
  scales in its 256x32 macro. For a query it scores every slot, keeps a
  running maximum, turns each score into a base-2 weight and accumulates
  weighted values into 64 accumulators.
- When a row ends, each tile copies its maximum, sum and value-scale
  reference into its partial output register. The sequencer sends the four
  sets to NORM in one beat, then pulls the accumulators, 16 a beat, through a
  spine station (two cycles from tile to NORM).
- NORM merges the four partial sets into one 64-entry register, forms one
  reciprocal of the merged sum, scales every entry by it and returns BF16
  through the top's ``tx`` station.

Number formats
--------------

Every step below is exact integer arithmetic, so the reference model and the
RTL agree bit for bit. ``>>`` is a logical shift of an unsigned value and
``>>>`` an arithmetic shift of a signed one (rounding toward minus
infinity). ``sat_n(x)`` clamps ``x`` to the range of an ``n``-bit signed
integer.

Conversion to MXINT8
~~~~~~~~~~~~~~~~~~~~

A block is 32 consecutive elements of a vector (elements 0 to 31 or 32 to 63),
which is two beats. For each BF16 value with sign ``s``, exponent field ``e``
and fraction ``f`` (7 bits):

1. If ``e = 255`` the value is replaced by ``e = 254, f = 127`` with its sign,
   and the block's NaN flag is set.
2. If ``e = 0`` the value is zero.
3. The block scale ``E`` is the largest ``e`` of the block (0 for a block of
   zeros).
4. For a value with ``e > 0``, ``d = E - e`` and
   ``mag = min(127, ((128 + f) + (1 << d)) >> (d + 1))`` for ``d <= 8``, and
   ``mag = 0`` for ``d > 8``. The element is ``-mag`` if ``s`` is set,
   else ``mag``.

An element ``q`` with scale ``E`` stands for ``q * 2^(E - 133)``. Rounding is
to nearest with ties away from zero, and the largest magnitude saturates at
127, so -128 never appears. The scale never takes the E8M0 NaN code 255.

Score
~~~~~

With query elements ``q_i``, query scales ``Eq_0, Eq_1``, key elements
``k_i`` and key scales ``Ek_0, Ek_1``:

1. ``P_b`` is the sum of ``q_i * k_i`` over block ``b`` (21-bit signed).
2. ``x_b = Eq_b + Ek_b - 258``.
3. ``t_b = P_b * 2^x_b`` floored to an integer, that is ``P_b << x_b`` if
   ``x_b >= 0`` and ``P_b >>> -x_b`` otherwise, with no limit on the term.
4. ``s = sat_16(t_0 + t_1)``.

``s`` is the score in Q8.8: its value is ``s / 256`` and equals the dot
product of the dequantized vectors in base-2 exponent units, because the
producer pre-scales each query by log2(e)/8 before sending it. Only the sum
saturates, so a block term far outside the Q8.8 range that the other block
cancels still gives the exact score.

The tile forms the same ``s`` in bounded width. It lowers both exponents by
``max(0, min(x_0, x_1) - 16)``, which keeps the lower block's shift within
16, so its term fits 37 bits. Each term is then saturated to 38 bits, with
left shifts clamped at 37 and right shifts at 31. A term that saturates has a
magnitude of at least ``2^37 - 1``, which the other term (at most ``2^36``)
cannot bring back into the Q8.8 range, and when both exponents were lowered every term is a multiple of
``2^16``, so a nonzero sum saturates as the exact one would.

Running maximum
~~~~~~~~~~~~~~~

The maximum ``m`` is a 9-bit signed integer. Keeping it whole means that a
rise is a whole power of two, so the sum and the accumulators rescale by
exact shifts. For the ``n``-th slot of a row:

1. ``d = s - 256 * m`` (17 bits, which cannot wrap).
2. For the first slot of the row, ``m = ceil(s / 256)`` and ``r = 0``.
   Otherwise ``r = ceil(d / 256)`` if ``d > 0``, else ``r = 0``, and
   ``m = m + r``.
3. ``a = s - 256 * m`` with the new ``m``; ``a <= 0``.

The compare, the rise and the update are one loop of one cycle. Because
``m`` is whole, ``ceil(d / 256) = ceil(s / 256) - m``, so the stage ahead of
the loop forms ``ceil(s / 256)`` and the loop itself is one 10-bit compare
and subtract: ``r`` is the positive difference and the new ``m`` the larger
of the two. Nothing else joins the loop.

Base-2 weight
~~~~~~~~~~~~~

``p = exp2(a)`` in Q1.14 (15 bits, at most 16384):

1. ``ip = a >>> 8`` and ``fp = a & 255``, so ``a = 256 * ip + fp``.
2. ``i = fp >> 4`` and ``j = fp & 15``.
3. ``mant = T[i] + (((T[i+1] - T[i]) * j) >> 4)``, with
   ``T[i] = round(16384 * 2^(i/16))``:
   16384, 17109, 17867, 18658, 19484, 20347, 21247, 22188, 23170, 24196,
   25268, 26386, 27554, 28774, 30048, 31379, 32768.
4. ``p = mant >> (-ip)``, which is 0 for ``-ip >= 16``.

Sum
~~~

``l`` is unsigned Q7.14 (21 bits). The first slot gives ``l = p``; each later
slot gives ``l = (l >> min(r, 31)) + p``. Sixty-four weights of at most 1.0
fit.

Value reference and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile aligns its values to a reference ``R``, the largest value scale read
so far in the row. It restarts with each row, so a large value that was
overwritten stops counting at the next row. With value elements ``v_j``
and value scales ``Ev_0, Ev_1`` of the slot:

1. First slot: ``R = max(Ev_0, Ev_1)`` and ``c = 0``. Later slots:
   ``R' = max(R, Ev_0, Ev_1)``, ``c = R' - R``, then ``R = R'``.
2. ``u_j = (p * v_j) >>> min(R - Ev_b, 31)``, with ``b`` the block of
   element ``j`` (22-bit signed product).
3. First slot: ``acc_j = u_j``. Later slots:
   ``acc_j = (acc_j >>> min(r + c, 31)) + u_j``.

``acc_j`` is 28-bit signed and cannot overflow, since its magnitude is at most
128 times the sum. Only the accumulators take ``c``; the sum does not depend
on the value scales.

Normalizer
~~~~~~~~~~

From the four tiles' ``(m_t, l_t, R_t, acc_t)``:

1. ``M = max m_t`` and ``Rm = max R_t``.
2. ``L = sum over t of (l_t >> min(M - m_t, 31))`` (23 bits unsigned, at least
   8192 because the tile holding ``M`` has a weight above one half).
3. ``A_j = sum over t of (acc_t,j >>> min(M - m_t + Rm - R_t, 31))``
   (30-bit signed).
4. ``kL`` is the position of the leading one of ``L``,
   ``Ln = L << (22 - kL)`` and ``rq = floor((2^38 - 1) / Ln)``, which lies in
   32768 to 65535.
5. For ``A_j = 0`` the output is +0. Otherwise ``mag = |A_j|``, ``kA`` is the
   position of its leading one, and ``ma = mag >> (kA - 15)`` if ``kA >= 15``,
   else ``mag << (15 - kA)``.
6. ``prod = ma * rq`` (32 bits). ``h`` is 31 if bit 31 of ``prod`` is set,
   else 30. The BF16 significand is ``prod[h:h-7]``, rounded to nearest even
   on ``prod[h-8]`` with the bits below as sticky. A carry out of the
   rounding gives significand 128 and ``h + 1``.
7. The biased exponent is ``h + kA - kL + Rm - 37``. At 255 or more the
   output is the largest finite value of its sign (``0x7F7F`` or ``0xFF7F``);
   at 0 or less it is zero of its sign.

Widths
~~~~~~

==================  =====================  =============================
Quantity            Format                 Bits
==================  =====================  =============================
INT8 element        signed                 8
block scale         E8M0                   8
chunk partial       signed                 20
block dot product   signed                 21
score ``s``         signed Q8.8            16
difference ``d``    signed Q9.8            17
maximum ``m``       signed integer         9
weight ``p``        unsigned Q1.14         15
sum ``l``           unsigned Q7.14         21
product ``p*v``     signed                 22
accumulator         signed                 28
merged sum ``L``    unsigned               23
merged entry        signed                 30
==================  =====================  =============================

Accuracy
~~~~~~~~

Against double-precision attention over the same dequantized MXINT8 inputs
the bit-exact model stays within the bound given by ``make model-check``,
which the model's own test asserts. The error comes from the Q8.8 score, the
interpolated exponential, truncated weights and shifts, and the BF16
rounding of the result.

Tile pipeline
-------------

With ``LANES`` lanes a tile finishes a key every ``64 / LANES`` cycles, so the
four tiles score one key per cycle at 16 lanes and a row over 256 keys takes
``256 * 16 / LANES`` cycles plus fill.

- **Score side.** The tile reads one key word a cycle (address ``4*slot +
  chunk``) and the slot's key scales, forms ``LANES`` INT8 products and an
  adder tree, adds the chunks of each block, and applies the scales. The
  running maximum follows in one cycle, then the exponential. The same side
  reads the slot's value scales (word ``64 + slot``) and passes them with
  the weight.
- **Value side.** A short queue decouples it from the score side. It reads
  one value word a cycle, multiplies by the weight, aligns to ``R`` and
  updates ``LANES`` accumulators, so four (or eight) cycles cover the 64
  entries.
- **Queries.** Two query buffers per tile let the next row start while the
  previous one drains.
- **Partials.** At row end the set moves into the partial output register at
  once. An accumulator beat that has not been pulled holds off only the next
  row's first update of its entries.

Fill in sustained traffic comes mostly from that hold-off, because the
fourth tile's last beat is pulled about 17 cycles after the row ends. Our
target is 32 cycles or fewer; the bench measures it as ``row_cycles``.

Partitions and sizes
--------------------

==================  ===================  =======  ==========  ===========
Level               Cells (plan)         Macros   Routing     Utilization
==================  ===================  =======  ==========  ===========
``attn_tile`` x 4   27,000               3        M1 to M6    52%
``attn_norm``       18,000               0        M1 to M6    58%
``sosnar_attn``     9,000 of its own     0        M1 to M7    --
==================  ===================  =======  ==========  ===========

Utilization is standard-cell area over the core area less macros and their
halos. Measured counts are in the runs table.

Floorplan
---------

The die is a 1.6:1 rectangle. The tiles form a 2 x 2 array with their pin
edges facing a central column, and NORM sits at the south of that column
beside the stream pins and the clock entry. The spine above NORM holds the
broadcast staging, the branch stations, the result stations and the
sequencer. The AHB slave and the crossing sit at the west end of the channel
between ``u_tile0`` and ``u_tile2``.

- The monitor keep-out is 40 x 40 um, its south-west corner 10 um east and
  10 um north of the die centre. No cell and no M1 to M4 wire lie in it.
- Over the keep-out only M6 runs east to west, too few tracks for the tile's
  bus, so every tile copy has its bus pins and clock port in the upper half
  of its pin edge and ``u_tile3``'s buses pass north of the keep-out.
- The east tiles are mirrored (MY) copies of the one tile layout.
- Plain channels between partitions are 12 um or less.
- Inside a tile the key macro faces the score datapath and the value macro
  faces the value datapath and accumulators, back to back. Every macro lies
  flush with the core edge or leaves 14 um or more beside it.

Clocks
------

``core_clk`` enters at the middle of the south edge and runs up the spine on
M5 to M7. A branch goes to each partition's clock port at the middle of the
upper half of its pin edge, matched in delay.

================================================  ====================================================
Segment                                           Budget at SS
================================================  ====================================================
``core_clk`` port to every partition clock port   200 ps or less (first 260), all five within 20 ps
partition clock port to its sinks                 240 ps, spread 60 ps or less
``core_clk`` port to the top's own flip-flops     500 ps, matched to the partitions
worst insertion delay (limit 600 ps)              530 ps or less
skew over every core-domain sink (limit 100)      80 ps or less
================================================  ====================================================

Each partition was first built and timed with 260 ps assumed at its clock
port; the rebudget below sets 200 ps. SRAM clock pins are taken off the tree before it is built and hung on leaves of
their own afterwards. ``fab_clk`` reaches only the top's fabric region.

Clock budget from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We rebudgeted once from the first flat timing of the routed levels (run
``flat-first``, func at SS, propagated arrivals without derates). The tree
balances every core-domain sink flat, so the partition with the shorter tree
inside gets the later port.

============  ==================  ==================  ==================  ===============
Partition     Assumed at port     Measured at port    Inside, measured    New budget
============  ==================  ==================  ==================  ===============
attn_tile     260 ps              187 to 203 ps       202 ps, spread 37   200 + 240 ps
attn_norm     260 ps              253 to 255 ps       164 ps, spread 16   200 + 240 ps
top flops     500 ps              394 to 425 ps       --                  500 ps
============  ==================  ==================  ==================  ===============

Every sink then lay near 400 ps, the worst insertion was 425.2 ps against 600
and the flat skew 64.4 ps against 100, but the ports spread by 57.8 ps
against 20. Matching the ports with those partitions would have put NORM's
sinks about 40 ps ahead of the tiles', so NORM's own tree was lengthened
instead by one buffer between its clock port and the root of its tree
(``root_delay`` in its flow settings). The SRAM leaves of the clock slew
limit below took the tile's latest sinks about 15 ps earlier, and with a
BUFx4 there NORM's port then came up to 23 ps before the tiles' (run
``slew-second``). Without a buffer NORM's sinks ran 20 ps ahead of the
tiles' and the top's hold margin fell to 3.4 ps (run ``slew-third``). The
buffer is now a BUFx6f, about 14 ps faster into the root, which gives NORM
182.9 ps from port to sinks against a tile's 181.4 ps. Both partitions are built and timed with 200 ps assumed at their clock port,
the measured figure rounded up. Their port budgets count from the mean
arrival at their own registers, so the assumed latency moves only the
absolute figures, not the boundary budgets. The arrival table of each later
flat run is set against these budgets in ``runs/``.

Clock slew limit
~~~~~~~~~~~~~~~~

Every pin of the clock trees is held to 100 ps of transition at SS: the
clock ports, the buffers and clock gates of the trees, and the register and
SRAM clock pins they drive. Each level's SDC sets the limit in both modes
(``set_max_transition -clock_path``), and ``make clock-slew`` reads every
such pin on the final layouts, flat, at SS and FF. The limit follows from
the range over which the sinks are characterized and from what the tree's
cells give at their loads:

=================================================  ==================
Item                                               Clock slew at SS
=================================================  ==================
flop and ICG tables                                5 to 320 ps
SRAM tables (two points)                           9 to 227 ps
BUFx4 into 23 or 46 fF                             74 or 141 ps
BUFx12f into 23 or 46 fF                           29 or 54 ps
BUFx16f into 46 or 92 fF                           45 or 83 ps
worst tree pin, routed (run ``signoff-third``)     84 ps
limit                                              100 ps
=================================================  ==================

- A leaf drives at most 24 flop clock pins of 0.46 fF and the wire of a
  40 um cluster. At a full 25 fF a BUFx4 would give about 80 ps, so the
  builder's leaf aim of 37.5 ps keeps its leaves far lighter, and the
  strong cells take the heavy nets (BUFx12f and BUFx16f give 29 to 83 ps
  up to twice their planned loads). A BUFx4 at twice a full leaf's load
  would give 141 ps, so the limit rests on the built trees, which ``make
  clock-slew`` reads on every layout, and not on the cells alone. The
  earlier rows gave BUFx4 at 23 and 46 fF the slews it has at 11.5 and
  23 fF.
- The SRAM models give the clock timing at 9 and 227 ps only, as a straight
  line between them. 100 ps lies under half of the SRAM's upper point and
  under a third of the flop's.
- 100 ps leaves 16 ps over the worst routed pin, and is 8.5% of the
  1,176 ps period.

An SRAM clock pin loads 25 fF, fifty times a flop's. Its leaf was a copy of
the nearest register leaf, a BUFx4, and gave 84 ps at SS, the worst of every
tree, so each SRAM leaf is now a BUFx12f. The tree builder takes the SDC's
limit as its aim at the registers unless it is given one, so the leaves
keep the aim of 37.5 ps that built the earlier trees. Sign-off's own check
holds the clock pins to 60 ps at the typical corner, which is about 85 ps at
SS by the ratio of 1.4 between the corners at the registers. That check
reads the sinks at one corner, and our limit covers every pin of the trees
at the slow corner.

Test
----

Flip-flops are swapped for scan cells after the floorplan and stitched by
location after global placement. Each tile and NORM has four chains and the
top three core-domain chains and one fabric-domain chain, 24 in all. No chain
mixes clock domains or ends on a synchronizer stage. Clock gates use the
``clock_gate`` wrapper with its test enable on ``scan_en``. In ``shift`` both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Power
-----

Supply grid
~~~~~~~~~~~

Partitions have M1 rails, M5 and M6 straps and pins on M6. The SRAMs get a
macro grid of M5 straps across their M4 supply pins. The top carries M7, M8
and M9 and joins each partition's M6 pins from M7. M8 and M9 carry supply
only, a VDD and a VSS strap of 2.0 um (the widest the rules allow) every
10 um on each, a fifth of each layer for each net. The bumps stand on a
40 um grid from (20, 20) um, VDD and VSS in a checkerboard, with 16 um pads;
the drop check feeds each M9 strap of a bump's net that lies wholly under
its pad at five points, and ``flow/bump_sources.py`` writes that list from
the grid the flow built. The 3% drop limit is shared
as 1.0% inside each partition and 2.0% in the top. SRAM power is 4.0 mW for
each 256x128 and 1.2 mW for each 256x32.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is judged on the bench's ``workload`` run (a window load and ten query
rows, 11,276 cycles at 850 MHz) at the typical corner, with the fixed SRAM
figures above. Release 2.0 drew 23.74 mW a tile, 3.68 mW for NORM and
101.59 mW at the top with its partitions (26.28, 4.34 and 112.83 mW at
1 GHz). Revision 2.1 takes at least 10% off each level in both grades with
the function, the ports, ``LANES``, the throughput and the outline
unchanged. The split of release 2.0's figures is in run record "Release
2.0: where the workload's power goes". Two causes dominate: clocks that run
in cycles when nothing loads, and the SRAMs' clock pins.

- The SRAM macros draw 1.345 pJ on each clock edge whether or not ``ce_in``
  is high, 2.29 mW each at 850 MHz. On the workload the key and value
  SRAMs are enabled 54.5% of the time and the scale SRAM 27.2%.
- 2,294 of the tile's flops and 1,672 of NORM's have no clock gate. Most
  are pipeline and input registers whose value is used only under a valid.
  A free-running flop draws about 1.1 uW, mostly at its clock pin, and the
  tree's leaves that drive it draw as much again.

We propose these changes, tried in this order:

=====  ==========================================================  ================  ================================
Order  Change                                                      Saving, 850 MHz   Basis
=====  ==========================================================  ================  ================================
1      SRAM clock gates: each SRAM wrapper gates the macro's       3.7 mW a tile     2.29 mW a macro times its share
       clock with ``ce``; the read register loads through a                          of cycles with ``ce_in`` low
       gate on ``read_done``                                                         (45.5, 45.5 and 72.8%)
2      Tile pipeline gates: the input register on ``bc_valid``,    1.0 to 1.3 mW     1,700 flops drawing 2.1 mW,
       the operand on its load, the lane products and adder tree   a tile            used in about half the cycles,
       on the operand valid, the value products on ``v2_valid``                      and their leaves
       and the terms on ``v3_valid``
3      NORM gates: the merge's input register, the output lanes'   1.2 to 1.6 mW     1,400 flops used in 1 to 37%
       pipeline, the stream input register and the partial-set                       of cycles, and their leaves
       and divider registers, each on its own valid or load
=====  ==========================================================  ================  ================================

The tile would then draw about 19 mW (-20%), NORM about 2.2 mW (-40%) and
the top, which counts the tile four times, about 80 mW (-21%). The 1 GHz
grade gains in the same proportion. The top's own cells are left alone in
this pass: its largest free-running register, the skid's reader
``u_sequencer.cv_in_data`` (0.32 mW), is the capture side of the skid's hold
group ("Skid to sequencer"), and the broadcast's slew buffers (0.52 mW)
carry data in every cycle that data is sent. Smaller tree buffers are not
proposed either, since the leaves are sized for the register slew aim and
the tree's power falls with the gates below it. The multipliers switch
only when their operand registers change, so once those registers are gated
no operand isolation is needed.

Each gate's enable comes from a flip-flop or a few gates after one, since
the gate sits one level earlier in the tree than its registers and its
latch must close before the clock rises. An SRAM's gate is placed where its
leaf buffer went: on the input net of the register leaf nearest the clock
pin, with the macro leaf after it, so the SRAM clock arrives one gate delay
later than before. Every gate has its test enable on ``scan_en``, so scan
shift clocks every register. In a capture cycle ``scan_en`` is low and a
gated register loads only where its enable is high, as in function, so
the registers that form each enable are on the chains like any other.

Each change is judged before routing by an estimate on the workload's own
activity: the enable duty of each new gate from the simulator's run of the
``workload`` test on the RTL, applied to release 2.0's per-flop and SRAM
power and to the flops that the synthesized netlist puts behind the gate.
The routed level is then judged by sign-off. The three changes are built
together; each one's saving is read from its own units in the breakdown of
the new sign-off run, and a change that costs timing is taken back alone.

In run ``rev21-record`` the three changes, built together, took the tile to
18.34 and 19.99 mW (850 MHz and 1 GHz, 23% less), NORM to 1.64 and 1.92 mW
(56% less) and the top to 78.04 and 85.23 mW (23% and 24% less). None was
taken back. The SRAM wrappers gave 4.0 mW of the tile's 5.4 mW at 850 MHz,
the pipeline gates 1.1 mW and the tree 0.4 mW; NORM's gated registers 1.5
mW and its tree 0.6 mW. The new gates carry no reset term, since no
register behind them has a reset (run record "Revision 2.1: clock gates for
the workload's power").

Port budgets
------------

Every partition port is registered on both sides, so a boundary path is one
hop from a register in the top to a register in the partition, or back. The
budgets count from the mean clock arrival at the partition's own registers,
as sign-off measures them. We take the slow corner for the maximum and the
fast corner for the minimum, with these figures:

- A boundary register (``DFFHQNx2``, LVT, 20 ps slew, 6 fF) takes 81 ps from
  clock to output at SS and 44 ps at FF. Its setup is 12 ps at SS and its
  hold under 3 ps at FF.
- The branch stations and the result station sit at the partitions' pin
  edges, and NORM faces the ``rx`` and ``tx`` strip and the spine, so no
  boundary wire is longer than about 40 um. With one buffer that is about
  30 ps at SS and at least 5 ps at FF.
- A top register may be clocked up to 80 ps (the skew target) away from the
  partition's mean arrival, and a partition register up to 30 ps (half of
  its 60 ps spread).
- The setup uncertainty of 35 ps leaves 1,141 ps for the hop.

For the maximum, the top's half of an input path needs 81 + 30 + 80 ps, or
about 200 ps with the 5% derate. The partition's half needs an input buffer,
the wire to its input register, the setup and that register's own offset,
about 80 ps. Outputs mirror this. The two halves need under 300 ps of the
1,141 ps, so we split the hop evenly at 570 ps, which leaves each side more
than 350 ps for stations that end up further away than planned.

For the minimum, hold is repaired at the receiving register. An input can
change 44 + 5 - 80 = -31 ps from the partition's mean arrival, which we
round to -40 ps. Outputs feed a station of the top, which repairs its own
hold, so their minimum is 0. NORM's two output buses are the exception from
revision 2 on: they pay the top's hold at NORM's pins, with minimums of
-40 ps (``nm_*``) and -60 ps (``cv_out_*``), derived under "NORM's outputs"
below.

The scan ports of a partition run straight to the chip's scan pins without a
station. In ``shift`` they take the test-port budget of 3.0 ns, and their
minimum is -80 ps, because the chip's scan pins count from the top's mean
arrival, which may lie the whole skew target away from the partition's.
Functional ports keep their values in ``shift``, since the tree is the same.

==============================================================  ======  ================  ================
Ports                                                           Mode    Input min, max    Output min, max
==============================================================  ======  ================  ================
``core_rst_n``, ``bc_*``, ``pt_*``, ``cv_in_*``, ``nm_credit``  both    -40, 570 ps [1]   0, 570 ps [1]
``nm_valid`` and ``nm_data``                                    both    --                -40, 570 ps [1]
``cv_out_*``                                                    both    --                -60, 570 ps [1]
``scan_in`` and ``scan_out``                                    func    -40, 570 ps [1]   0, 570 ps [1]
``scan_in`` and ``scan_out``                                    shift   -80, 3,000 ps     0, 3,000 ps
==============================================================  ======  ================  ================

Every partition port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF, a station's data pin and 40 um of wire. ``scan_en`` and ``test_mode``
are held at 0 in ``func``. In ``shift`` they are free in the flow's
constraints, so that hold repair sees every shift path, and held at 1 at
sign-off. The budgets stand in each partition's sign-off configuration.

[1] Half of the period less the 35 ps setup uncertainty, rounded down to
10 ps: 570 ps at 1,176 ps and 480 ps in the 1 GHz grade.

Speed grades
------------

The block is built in two grades from the same RTL, floorplan and scripts.
``make`` builds the 850 MHz release; ``make GRADE=1g`` builds the 1 GHz
grade into ``build/1g`` and judges it with ``signoff/LEVEL-1g.toml``.

=====================================================  =================  =================
Item                                                   850 MHz release    1 GHz grade
=====================================================  =================  =================
``core_clk`` period at SS, 0.63 V, 100 C               1,176 ps           1,000 ps
partition port budgets (maximum, both directions)      570 ps             480 ps
bound of the reset pins and of crossings into
``core_clk``                                           1,176 ps           1,000 ps
chip scan inputs in ``func``                           timed for setup    hold only [2]
=====================================================  =================  =================

Both grades synthesize at 1,176 ps, so the 1 GHz grade starts from the
release's netlists, outlines and starting utilization; its layout repair,
SLVT cells included, meets 1,000 ps from placement on. Synthesized at
1,000 ps the tile and NORM came out 3.3% and 2.4% larger and outgrew the
frozen outlines.

Everything else is the same in both grades: ``fab_clk`` at 500 MHz and
shift at 100 MHz, uncertainty and derates, the stream and AHB-Lite budgets,
the outlines, pin sides, keep-out, partition places and grids, the flow's
settings, the clock budgets and slew limit, and every cycle count of the
interface note. The
constraints of both grades are the same files; ``constraints/grade.tcl``
derives every figure that follows from the period.

[2] The chip's scan inputs carry no data in functional use: with
``scan_en`` at 0 no register or output depends on them, as the proof of
every level's final netlist with ``scan_en`` held at 0 shows. Their paths
hold the hold delay that shift needs (over 400 ps at SS inside a tile), so
the grade times their setup in ``shift`` only; the release meets the
stream budget on them and keeps them timed in ``func``.

Hold budgets at the boundaries
------------------------------

Release 1.3 spent a large part of each level's hold cells on two
boundaries whose hold was set by construction and not by the logic (run
record "Top hold cells and NORM's clock insertion"), and on padding that
the repairs added above the margin. Revision 2 pays for each where it
starts. Every figure below comes from release 1.3's final databases, read
with both corners and modes on the flow's own extracted wires, or from that
run record's tree databases. The review of these changes is in the design
review, "Revision 2 hold budgets and spares".

A hold cell is any delay cell (``HB*xp67``) and any cell named by hold
repair, whatever its name, so port delay cells and repair buffers that
hold repair resized count too. Counted so, release 1.3 holds these shares
of each level's cell area:

===========  ===============  ===============
Level        850 MHz          1 GHz
===========  ===============  ===============
attn_tile    2.84% (2,000)    2.84% (2,013)
attn_norm    7.05% (3,339)    7.50% (3,811)
sosnar_attn  9.26% (4,214)    7.28% (3,272)
===========  ===============  ===============

Padding in the repairs
~~~~~~~~~~~~~~~~~~~~~~

The router's hold repair pads, by default, endpoints that already meet its
margin, by a rule of its own for coupling and variation. Our margin does not
bound it. At the 850 MHz top the route stage found no endpoint under its
2 ps margin and still put 889 cells on 403 endpoints that read 3.2 to
17.1 ps at FF, which then read 30 to 57 ps. The finish stage's 1,431 cells
for 24 failing endpoints are the same effect. The route and finish repairs
of every level now give cells only to endpoints under the margin. Repeated
on release 1.3's databases, route and finish with that setting gave:

===========  =========================  =========================
Level        850 MHz                    1 GHz
===========  =========================  =========================
attn_tile    2.84% -> 1.38%             2.84% -> 1.37%
attn_norm    7.05% -> 5.28%             7.50% -> 6.43%
sosnar_attn  9.26% -> 4.72%             7.28% -> 4.23%
===========  =========================  =========================

The worst hold at FF after the finish stage stays 10.0 to 10.1 ps at every
level. Sign-off reads 9.37 ps at NORM, 9.59 ps at the tile and 7.19 ps at
the top with it (850 MHz), against 9.70, 11.15 and 11.01 ps before. The
tree stage keeps its padding: most of its endpoints truly miss, and without
it NORM's setup after the finish fell from 35.7 to 16.7 ps. The top's
margin on global routes stays 2 ps, since 10 ps there added 150 cells to
the final count with no padding.

NORM's outputs
~~~~~~~~~~~~~~

``nm_valid`` and ``nm_data`` (257 outputs) fan out to the four entries of
``u_tx``, and ``cv_out_*`` (138) to the sequencer's converter registers.
NORM's own check of these outputs, against a minimum output delay of 0,
reads far more hold slack than the top's check of the same paths, because
the top derates its whole tree up to NORM's pin on both sides. At FF:

==============  ===========================  ===========================  ==========
Outputs         NORM, final (850 / 1 GHz)    top, tree (850 / 1 GHz)      Offset
==============  ===========================  ===========================  ==========
``nm_*``        +35.6 / +35.4 ps             +11.4 / +10.7 ps             24.7 ps
``cv_out_*``    +38.1 / +39.5 ps             +9.9 / +4.2 ps               35.3 ps
==============  ===========================  ===========================  ==========

The offset is the larger of the two grades. The top's tree, rebuilt around
each NORM view, moved the capture of these groups against NORM's launch by
up to 13.8 ps (``u_tx``, worst endpoint 10.7 to -3.1 ps) and 21.3 ps
(``cv_out_*``) at FF in the BUFx4 trial of that record. We want the top's
endpoints that far above the 10 ps margin, so each output budget is the
offset plus the move, rounded up to 10 ps:

- ``nm_valid`` and ``nm_data``: minimum output delay -40 ps (24.7 + 13.8 = 38.5 ps).
- ``cv_out_*``: minimum output delay -60 ps (35.3 + 21.3 = 56.6 ps).

Both stand in NORM's ``func`` and ``shift`` constraints and in its sign-off
configurations, since the functional ports keep their budgets in
``shift``. NORM's repair then delays each output bit once, ahead of the
fan-out, by the budget less what it already has: about 15 ps at FF for
``nm_*`` (one ``HB2xp67``) and 32 ps for ``cv_out_*`` (one ``HB4xp67``).
That is 395 cells and about 33 um2, 0.9 point of NORM's 3,742 um2, so NORM
comes to about 6.2% at 850 MHz and 7.3% at 1 GHz with the padding removed.
Run ``rev2-record`` measured 5.97% and 5.87%, with 374 and 372 delay cells
at NORM's output pins.

The setup cost is the cells' slower edge at SS with the 5% late derate,
about 58 ps for the ``HB2xp67`` and 103 ps for the ``HB4xp67``. NORM's worst
output setup slack at SS of +332.0 / +243.4 ps (``nm_*``) and
+330.4 / +235.8 ps (``cv_out_*``) becomes about +274 / +185 ps and
+227 / +133 ps. At the top the worst path from NORM's output pins keeps
about +377 / +173 ps of its +480.1 / +276.6 ps.

Stream inputs
~~~~~~~~~~~~~

Each ``rx_data`` and ``rx_sb`` bit (264 inputs) gets ``HB4xp67`` as its
port buffer, ahead of its two skid entries, placed with the other cells
and kept by ``dont_touch`` so that later repairs neither resize nor remove
it. The port gets no ``BUFx2`` after it. The stream inputs' hold is worst at
SS, where the 5% derates act on the top's whole insertion: at the tree
they read -37.3 / -43.5 ps with a ``BUFx2`` (-50.0 ps in the BUFx4 trial).
The ``HB4xp67`` is 55.6 ps slower than the ``BUFx2`` at SS on its faster
edge with the early derate, so they read about +18 / +12 ps (+6 ps in the
BUFx4 tree) and the repair adds little. In run ``rev2-record`` the stream
inputs met SS with room, and FF, where the cell adds least, became their
worst corner: 38 and 22 endpoints under the margin at the tree (worst
-1.0 and +3.8 ps), which took 268 and 257 more cells. Release 1.3 reached hold on these
inputs with far more: at 1 GHz ``rx_data[32]`` ran through five delay cells
and a resized port buffer, about 240 ps at SS.

After the 470 ps input budget and the 35 ps uncertainty, a stream path has
671 ps at 850 MHz and 495 ps at 1 GHz. The data bits' worst setup slack
at SS of +177 ps (1 GHz) loses at most 84 ps to the cell's falling edge.
``rx_valid`` gets no delay cell. It drives the skid's pointers and the
clock gates of its entries, not two entries, and at 1 GHz its path into a
clock gate keeps only +83.1 ps at SS, which the cell's falling edge would
take. ``rx_ready`` is an output. In ``shift`` the stream inputs keep their
``func`` budgets, so the check at FF is the same in both modes.

The chip counts the stream inputs from the register nearest the mean clock
arrival of all its registers, nine in ten of which lie in the tiles and
NORM, while the top's own layout and sign-off see the partitions as views
and count from the top's registers alone. A hold check launches such an
input at the reference's early arrival, and at FF the top's reference
launched 6.7 ps later than the chip's (218.6 against 211.9 ps in run
``rev22-first``), so the chip read 2.8 ps where the top read
9.7 ps, and in run ``rev21-record`` -1.1 ps where the top read +6.9 ps.
From the tree stage on, the top's layout therefore estimates the chip's
mean early arrival at FF from its own registers and, for each partition,
the early arrival at its clock pin plus the register count and mean early
insertion of its finish report, and lowers the stream inputs' minimum
delay by the amount that its reference launches later. Sign-off keeps the
specification's minimum of 0. In run ``rev22-record`` the estimate read
4.3 ps at the finish at 850 MHz, where the flat timing put the top's
reference 8.0 ps later than the chip's, and the finish repair's 10 ps
margin left the chip's flat hold at FF at +2.8 ps (+3.1 ps at 1 GHz).
Why the estimate falls 3.7 ps short was not traced.

Skid to sequencer
~~~~~~~~~~~~~~~~~

The top's own group ``u_rx -> u_sequencer`` (267 endpoints, 251 under the
margin and 552 final cells at 850 MHz in release 1.2) came from leaf skew on
a path that is short by design. The skid entries launch behind their own
clock gates and ``u_sequencer.cv_in_data`` captures ``head_data``, the
skid's two-way read mux, every cycle: 33.0 ps of clock to output and 8.4 ps
of logic at FF. The gates and the capture registers sit side by side at the
south edge, but the tree builder hung them from branches that part at the
tree's second or third level, so the derates acted on almost the whole
insertion of both sides and only 6.3 ps came back as reconvergence credit.
At FF the derated capture clock arrived 42.2 ps (median) after the launch
clock, 13.1 ps of it nominal.

The tree stage now hangs the readers' branch from a gate's clock net. Each
tree buffer that clocks only ``cv_in_data`` registers and lies within 20 um
of a gate is driven from the gate's clock net, directly where the late
arrivals at FF differ by 4 ps or less, or through one or two tree buffers
that bring the arrival back within 4 ps. A move that shifts either gate by
more than 4 ps is undone, so no register moves against the stream inputs or
the rest of the tree. Launch and capture then share the tree down to the
gate's leaf buffer, and the non-common part is the gate, its own small tree
and the readers' last two levels.

======================================  ===============  ===============
Revision 2 top, tree stage              850 MHz          1 GHz
======================================  ===============  ===============
readers moved under a gate's branch     242 of 256       241 of 256
tree buffers moved, added, removed      1, 0, 0          2, 2, 1
group under 10 ps, before               222 (+3.1 ps)    74 (+5.8 ps)
group under 10 ps, with the move        1 (+4.1 ps)      1 (+9.5 ps)
group's final cells, before, with       231, 7           90, 6
======================================  ===============  ===============

The figures are from the main builds of ``5e2343b``; run record "Revision
2: the skid's reader under its gates' branch" has the builds and the
record run.

Spare cells
-----------

Every level carries spare cells, so that a late change of a few gates can
be made in metal only. The tile's spares serve all four tile instances,
since they are one layout. The one late change this block has seen, the
``ERR_INFO`` register of release 1.3, took 208 gates and 14 flops in its
fan-in cones:

==========  =================================================================  =====
Family      Masters in the cones (count)                                       Cells
==========  =================================================================  =====
inverter    INVx1 (54), INVx2 (2), INVx3 (1), INVx4 (1)                        58
OA          OA332x1 (23), OA331x1 (6), OA211x2 (4), OA22x2 (3), OA21x2 (2),    39
            OA33x2 (1)
AND         AND2x2 (20), AND3x1 (5), AND5x1 (5), AND4x1 (3)                    33
OR          OR2x2 (9), OR4x1 (7), OR3x1 (4), OR5x1 (2), OR2x4 (1), OR3x2 (1)   24
AO          AO21x1 (8), AO32x1 (6), AO33x2 (4), AO221x1 (2), AO332x1 (1)       21
OAI, AOI    OAI22x1 (16), AOI21x1 (2), OAI21x1 (1)                             19
NAND, NOR   NOR2x1 (8), NAND2x1 (4)                                            12
adder       FAx1 (2)                                                           2
flop        SDFHx1 (14)                                                        14
==========  =================================================================  =====

183 of the gates are RVT, the rest LVT, and all but three are x1 or x2
drives. A spare group takes each family's share rounded to whole cells of a
group of 16, with the family's commonest master, and one tie cell:

=======================  =====  =======================  =====
Cell (RVT unless noted)  Count  Cell                     Count
=======================  =====  =======================  =====
INVx1                    2      OAI22x1                  1
INVx2, INVx4             1, 1   AO21x1                   1
BUFx4                    1      OA211x2                  1
NAND2x1, NOR2x1          1, 1   OA332x1                  1
AND2x2                   1      FAx1                     1
OR3x1                    1      HB1xp67                  1
SDFHx1 (LVT)             1      TIELOx1 (LVT, the tie)   1
=======================  =====  =======================  =====

The delay cell is there for hold on a new scan hop, which metal alone cannot
mend otherwise. Each level carries about 1% of its cells as spares, counted
with their ties:

===========  ======  ===========  ==========================================
Level        Groups  Instances    Where
===========  ======  ===========  ==========================================
attn_tile    17      289          a grid over the core
attn_norm    14      238          a grid over the core
sosnar_attn  12      204          9 around the sequencer, stations and
                                  partial station, 3 beside ``u_ahb`` and
                                  ``u_regs`` with their flop on ``fab_clk``
===========  ======  ===========  ==========================================

- Every spare's name starts with ``spare_`` and carries its group, so a
  script finds them by name (``spare_7_NAND2x1_0``, tie ``spare_7_tie`` on
  net ``spare_7_tie_low``).
- Inputs are tied low by the group's tie cell; outputs are open.
- Gates, ties and tie nets are kept by ``dont_touch`` from their creation
  on. Flops are kept too, except while the clock tree is built, since
  OpenROAD's tree builder refuses a kept sink.
- Spares are placed after the scan chains are stitched, which follows the
  first global placement, so the floorplan and the starting utilization
  are those of the netlist without spares, and no spare is on a chain.

A spare flop is the design's scan flop (``SDFHx1``). Its clock pin is on
its clock's port net from the start, so it is a sink of the tree that is
built, and a metal-only change never adds load to a finished leaf. Its
``D``, ``SI`` and ``SE`` pins are tied low and it is on no scan chain. A
change that uses it cuts the ties in metal and connects ``D`` to the new
logic, built from the group's gates, whose inputs are cut from the tie in
the same way. For scan, ``SE`` goes to the nearest ``scan_en`` buffer, the
spare's ``SI`` to the output of a chain flop on the same clock leaf, and
that flop's old successor takes the spare's output. The chain grows by
one bit and inverts once more, since ``SDFHx1`` has only ``QN``, so the
chain files and the scan patterns change with it. Where the new hop's hold
falls short, the group's delay cell sits in it.

Spares cost the tree one sink for each spare flop, within the registers'
spread of arrivals. The hold and SLVT shares of every level are stated
without the spares, in numerator and denominator, so spares never make a
share look smaller than the logic's own, and the utilization is listed with
and without them. In run ``rev2-record`` (850 MHz) they took 32, 26 and
22 um2 of cell area (tile, NORM, top), raised the final utilization from
61.4% to 61.8%, 72.7% to 73.2% and 11.6% to 11.7%, and added 17, 14 and 12
sinks to the trees, none of them a latest sink at SS. Counted in the
denominators, they would have lowered the hold shares by 0.01 to
0.04 points.
