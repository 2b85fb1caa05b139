Tile through routing and sign-off
=================================

We took ``attn_tile`` from its placed database through the clock tree,
routing, fill and GDS, and ran the whole sign-off command on it twice.

Run 1
-----

The first whole run failed three checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: bc_valid
   ERROR mutants      ... unknown test 'onwards'
   ERROR record       runs/signoff.csv has no row for attn_tile

``bc_valid`` has one load, an AND2 gate. Placement repair buffers only ports
with several loads or a slew problem, and hold repair happened to put no
cell there. The mutant error came from a bench run that had been renamed
while the draw was running, and the run table had no row yet.

The clock-tree stage now puts a ``BUFx2`` on every signal port whose net
reaches anything but a buffer or a delay cell (644 ports on the tile), and
runs the pass again after each repair. The same rebuild frees the
platform's HB delay cells for hold repair.

Run 2
-----

.. code-block:: text

   SIGNOFF FAIL attn_tile (not signed off): 27 passed; failed: record

=============================  ==============  ==============
Figure                         Run 1           Run 2
=============================  ==============  ==============
electrical                     FAIL            PASS, 13 of 13
setup slack, func, SS          +40.5 ps        +82.7 ps
hold slack, FF                 +9.6 ps         +10.3 ps
clock latency from chip port   456.9 ps        456.1 ps
clock skew                     17.9 ps         15.4 ps
clock slew, TT                 31.0 ps         30.7 ps
port skew                      7.8 ps          8.1 ps
IR drop                        0.33%           0.33%
hold cells, share of area      4.3%            2.7%
cells after fill               27,305          27,417
DRC and router violations      0 and 0         0 and 0
=============================  ==============  ==============

The clock latency counts 260 ps assumed outside the partition, so the tree
inside is about 196 ps against the budget of 240 ps, and the SRAM clock pins
sit on leaves of their own at 214 to 226 ps from the port. Global route had
no overflow. Coverage is 98.8% of lines and 98.7% of branches, and the gate
simulations pass from three random starts and from all ones.

Not checked
-----------

The DRC deck ran on 36 of 121 windows, as the command chooses. Paths
through the SRAMs rest on their typical-only views and are estimates. The
``record`` check needs a row in ``runs/signoff.csv``, which the next run,
with ``--record``, writes.
