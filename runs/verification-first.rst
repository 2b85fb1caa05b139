First verification pass
=======================

We ran the testbench, the mutant draw, the reset check and the scan shift
simulation on the RTL and placed netlists of the first placement
(``place-first``).

Bench and throughput
--------------------

All twelve bench runs pass in the RTL simulator and four-state, and under
the sign-off command's bench check at every level (2.7 s of simulation for
all runs). The workload run prints:

.. code-block:: text

   FIGURE lanes 16
   FIGURE row_cycles 275

So fill per row in sustained traffic is 275 - 4096 / 16 = 19 cycles, within
the target of 32. The replay run feeds the Python model's three streams and
both references agree on all 19 rows.

Mutants
-------

The first draw at NORM caught 24 of 30 mutants in the general draw, two
short of the bar. Three survivors changed the Inf and NaN detection in lanes
that no test had put a special value in, and three changed the reciprocal
for merged sums whose leading one the bench never reached. We added two runs
(``special_values`` and ``sum_range``) and a sweep of core resets across
NORM's stages.

============  ====================  ====================
Level         General draw          Control draw
============  ====================  ====================
attn_norm     24 -> 26 of 30        14 -> 15 of 20
attn_tile     30 of 30              19 of 20
sosnar_attn   26 of 30              15 of 20
============  ====================  ====================

NORM has no margin in the general draw. Of its survivors, one (a bit of the
restoring divider's trial value) changes the reciprocal by one unit for
about 1% of merged sums with the leading one at bit 20 or 21, and would need
a few hundred more rows built around such a sum. The others change only
data held while not valid, a reset that the 16-cycle minimum clears anyway,
or output timing that the specification leaves free. The tile's survivor is
the value memory's read-capture enable stuck at 1, which changes nothing
while the tile uses read data only in the cycle after a read.

Reset check and scan shift
--------------------------

The four-state reset check starts every flop unknown, holds both resets for
their minimum lengths with the inputs idle, and reads the control outputs
of the top and of every partition for 200 core cycles. It passes, and it
failed on a copy whose NORM busy flag had lost its reset.

The scan shift simulation holds ``test_mode`` and ``scan_en`` at 1 and
compares every chain's output with its input delayed by the chain's length.

=========================================  ======  ================
Netlists                                   Chains  Bits compared
=========================================  ======  ================
attn_tile, placed                          4       661
attn_norm, placed                          4       738
sosnar_attn over both partitions, placed   24      6,571
=========================================  ======  ================

A tile netlist with one scan input tied low failed with 105 wrong bits.

Not run
-------

Coverage and gate-level simulation at the top, and the scan shift on the
routed netlists.
