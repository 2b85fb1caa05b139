Revision 2.2: score terms and the NaN event
===========================================

Revision 2.2 is revision 2.1 with two functional faults mended, one in the
tile's score arithmetic and one in the top's status logic, laid out again
in both grades and signed off at every level. Ports, registers, ``LANES``
16, the 275 row cycles and the fill of 19 are unchanged.

Block terms saturated before the sum
------------------------------------

The plan's "Score" saturated each block term to 17 bits (and clamped the
left shift at 17) before adding the two terms, and the tile, the model and
the bench's reference all followed it. A block term beyond +-256 units
that the other block cancels then gave a wrong score. In the row of the
bench's ``sum_range`` run (tile 0's key A with block terms of +508.0 and
-436.375 units, exact score +71.625; key B at +38.0), the old tile
saturated the terms at 65535 and -65536, scored key A at -1/256, and every
element of the row came out -1.0 where +1.0 is right.

The rule is now that each term is the block sum times ``2^x`` floored,
without limit, and only the sum saturates. The tile forms it in bounded
width (plan, "Score"): both exponents are lowered by
``max(0, min(x0, x1) - 16)``, each term is shifted left by up to 37 or
right by up to 31 and saturated to 38 bits, and the score stage adds the
two 38-bit terms. A scratch model of that scheme agreed with the exact
rule on 2,000,000 random and cancelling cases over the whole exponent
range. The exponents are registered with the step-1 scale read, so the
term stage starts from registers. The tile synthesized to 24,488 cells
(23,910 before).

The model (``model/attn_model.py``) follows the rule; its test adds the row
above, 1 at ``x = 30`` against -8192 at ``x = 17`` (score 0; the old rule
gave -1/256), and 3,000 random scores over scales 0 to 255 against the
exact dequantized product, each of which fails on the previous model. The
replay cases regenerate unchanged, since no term in them saturated.

STATUS.NAN set on two edges by one block
----------------------------------------

The converter carries a block's NaN flag with both of its words, and the
sequencer raised the ``NAN`` event on ``word_valid && word_nan``, so one
block set ``STATUS.NAN`` on two consecutive core edges. A write of 1 to
``STATUS`` on the edge between them was undone, and software that clears
``NAN`` as soon as it sees it could find it set again with no new NaN
block. The event is now raised with the block's first word only. No other
event is raised per word: ``FRAME`` and ``KIND`` come from the stream's
beats, once each.

Tests
-----

The bench's reference forms each term at 274 bits and saturates only the
sum. ``sum_range`` gains seven rows in which a probe key outweighs or
loses to a rival only under the corrected rule, each checked against
hand-written outputs as well as the reference:

=========================================================  ========  ==============
Row                                                        Expected  Previous RTL
=========================================================  ========  ==============
terms +508.0 and -436.375 units (71.625) against 38.0      0x3F80    0xBF80
1 at x = 30 against -8192 at x = 17 (0) against 0          0x0000    0xBAB0
1 at x = 20 against -4046 at x = 8 (50) against 30         0x3F80    0xBF80
300 and -250 at x = 8 (50) against 30                      0x3F80    0xBF80
-300 and 250 at x = 8 (-50) against -30                    0xBF80    0x3F80
-1 at x = 67 against 8255 at x = 8 (-128) against -30      0xBF80    0x3F80
1 at x = 230 against -8192 at x = 217 (0) against +128     0xBF80    0x0000
=========================================================  ========  ==============

The row at ``x = 67`` reaches the tile's clamp of the left shift: a
scratch copy of the RTL without the clamp fails it.

``errors`` sweeps a ``STATUS`` read and a write of 1 over every core edge
against a query cut after its second beat with NaN in element 3, and
against a good key load with -Inf in element 50, and requires the read
and the write to turn at the same step. On the previous RTL the write
turned one step off (``STATUS read turned at step 13, a write of 1 at step
12``; 11 and 10 for the key), where ``STATUS`` ended 0x3 or 0x1 in place
of 0x2 or 0x0.

On the previous RTL ``sum_range``, ``errors`` and ``special_values`` fail
(the last two on rows whose keys hold Inf, which converts to the largest
finite value and so to large terms); on revision 2.2 all 12 runs pass at
1.176 and 1.0 ns, with 11.4 s of simulation in sign-off's bench.

Two examples in the fault's first description did not hold and were not
used as written: terms of +300 and -100 units sum to 200, outside the
Q8.8 range, so both rules saturate (the bench uses +300 and -250), and
1 at ``x = 30`` against -8192 at ``x = 17`` gave -1/256 under the old rule,
not -128.

Stream inputs against the chip's mean arrival
---------------------------------------------

The chip counts the stream inputs from the register nearest the mean
clock arrival of all its registers, nine in ten of them in the partitions,
while the top's layout and sign-off count from the top's own registers.
In run ``rev22-first`` (the main builds of the repaired RTL before this
change) the top's reference launched 6.7 ps later at FF than the chip's:

::

    flat, FF:     u_tile0/u_value.low_products[12][7]  211.9 ps   slack +2.8 ps
    top alone:    u_tx.tx_data[124]                     218.6 ps   slack +9.7 ps
    endpoint:     rx_data[210] -> u_rx.g_entry[1].stored[210]

From the tree stage on, the top's layout now estimates the chip's mean
early arrival at FF and lowers the stream inputs' minimum delay by the
amount that its own reference launches later (plan, "Stream inputs").
Sign-off keeps the specification's minimum of 0.

Runs
----

``rev22-first`` is the main builds of the repaired RTL before the stream
inputs' change, with sign-off of the 850 MHz tile (28 of 29 checks; the
record check failed on ``synth_cells``, 24,485 against the recorded
23,910) and flat timing at FF in ``func`` only. A trial on it with the
change rebuilt the top with 1,005 delay cells (1,007 before).

``rev22-record`` is ``make signoff`` of ``615e784`` with ``--record``,
850 MHz in the main build and 1 GHz from a clean clone, side by side on 6
sign-off cores each (tile 4, NORM 2, top 6). Every level passed in both
grades. At 1 GHz every project script passed; at 850 MHz all but
``make equiv-planted`` (below). The 1 GHz clone's final DEFs equal the
main build's 1 GHz DEFs byte for byte, though the main build was made
stage by stage with other thread counts. ``runs/signoff.csv`` holds both
grades' figures.

=============================  ==================  ==================  ==================
Item                           rev21-record        rev22-record        rev22-record-1g
                               (850 MHz)           (850 MHz)           (1 GHz)
=============================  ==================  ==================  ==================
verdicts, tile / NORM / top    PASS 28 / 27 / 29   PASS 28 / 27 / 29   PASS 28 / 27 / 29
sign-off setup at SS (ps)      +39.0 / +39.7 /     +56.6 / +39.7 /     +25.2 / +37.1 /
                               +85.8               +103.2              +77.0
sign-off hold at FF (ps)       +8.0 / +9.0 / +6.9  +7.6 / +9.0 / +9.4  +6.8 / +8.4 / +8.4
power (mW)                     18.34 / 1.64 /      18.50 / 1.64 /      20.16 / 1.92 /
                               78.04               78.55               85.90
synthesized cells              23,910 / 18,829 /   24,485 / 18,829 /   24,485 / 18,829 /
                               8,636               8,651               8,624
flat setup at SS, func (ps)    +33.4               +33.4               +25.1
flat hold at FF (ps)           -1.1                +2.8                +3.1
flat hold at SS (ps)           +28.2               +26.2               +29.8
insertion at SS (ps)           379.5               403.3               367.2
skew at SS (ps)                35.5                45.6                53.2
partition ports apart, SS/FF   4.8 / 3.0           7.7 / 6.7           3.0 / 5.6
clock slew, worst pin (ps)     66.5                65.8                77.7
hold share, tile / NORM / top  1.30 / 5.90 /       1.39 / 5.90 /       1.25 / 5.74 /
                               3.12%               2.64%               2.51%
=============================  ==================  ==================  ==================

NORM's RTL did not change, and its figures equal revision 2.1's record.
The top's worst flat hold at FF moved to ``rx_sb[5]`` into the skid's
first entry:

::

    endpoint:     rx_sb[5] -> u_rx.g_entry[0].stored[261]
    flat, FF:     reference u_tile1/u_value_ram.rdata[113] at 211.4 ps, slack +2.8 ps
    top alone:    sign-off's top run, slack +10.8 ps

The top's estimate at the finish read 4.3 ps (850 MHz) and 0 ps (1 GHz),
against 8.0 ps measured flat at 850 MHz, so the margin is thin. Why the
estimate falls short was not traced.

Checks that missed or were left out
-----------------------------------

- ``make equiv-planted`` at 850 MHz: the first ``XOR2x1`` of the tile's
  final netlist (``_28354_``, in the accumulator's output path) was made
  an ``XNOR2x1``, and the equivalence tool ended with no answer after
  720 s. It named the 16 ``pt_data`` outputs as differing but found no
  trace, where the check requires a proven difference. At 1 GHz the same
  check proved the difference.
- The top's mutant 30 (bit 8 of a tile's score register load value,
  inverted) survives in both grades. By our reading of the netlist it
  also inverts the register's hold path, so the bit is wrong only in the
  cycle in which the weight stage reads bits 7 to 0; that is reasoning,
  not a proof.
- NORM's mutant 28 (``row_exponent[8]`` stuck at 0) survived in this run
  as in every earlier one. A later commit, ``37058a6``, adds rows of tiny
  values whose exponent base is negative; NORM's draw from a clean clone of
  it caught 27 of 30 and 17 of 20, that mutant included. Placed before the
  reciprocal rows, the same test had shifted their random data and let the
  divider's mutant 23 through, so it runs after them.
- The tile's starting utilization is 52.5% against the plan's 52%, since
  the outline is frozen.
- The skid's reader group ``u_rx -> u_sequencer`` (``make hold-groups``
  on this run's layouts) took 216, 216 and 217 cells at the tree, route
  and finish at 850 MHz and 254, 256 and 256 at 1 GHz (revision 2.1: 191,
  214, 214 and 228, 229, 251; release 2.0: 7 and 6 final). The stream
  inputs' group ``rx_* -> u_rx`` took 563 and 521 final cells.

Hand-off and clock tables: ``make clock-table`` and ``make handoff`` from
this run wrote ``runs/clock-table.rst``, ``runs/clock-table-1g.rst`` and
45 files with a manifest per grade; the 850 MHz manifest names
``37058a6`` (the bench change, which no hand-off file depends on), the
1 GHz one ``615e784`` with the run's own ``runs/`` changes.
