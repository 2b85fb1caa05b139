Hold padding in the repairs, and the skid's hold into the sequencer
===================================================================

Release 1.3's route and finish repairs put far more hold cells into every
level than the endpoints they counted as failing, and the run record "Top
hold cells and NORM's clock insertion" left open what bounded that. We
repeated each stage on copies of release 1.3's databases (both grades, the
release top without the ECO), first exactly as the flow runs it and then
with one option changed, and counted the cells and each endpoint's hold
slack before and after. Every repetition without a change reproduced the
release's log lines and hold-cell counts exactly. This record also names
the cause of the top's group ``u_rx -> u_sequencer``. Slacks are the
router's own readings at FF unless marked.

Cause of the padding
--------------------

The router's hold repair pads, by default, endpoints that already meet its
margin, by a rule of its own. The 850 MHz top's route stage shows it
plainly:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 403 endpoints meet hold too narrowly for coupling and variation. ...
   [INFO RSZ-0032] Inserted 889 hold buffers.

Those 403 endpoints read 3.2 to 17.1 ps against a 2 ps margin, and 30.1 to
57.2 ps after (median 48.5 ps). Each got one to three delay cells, 897
cells on 324 driver nets. Where real violations exist, as at the finish
stage and in the partitions, the same padding runs without the message:
the 850 MHz top's finish stage found 24 endpoints and inserted 1,431
cells. Binned by slack before the repair, every endpoint under 6 ps was
padded, part of each bin between 9 and 16 ps, and almost none above
17 ps, so our margin does not bound it. Neither the buffer cap (never
reached; the largest repair was under 10% of the instances) nor the
insertion per endpoint on NORM's fanned-out outputs causes it, although
the second multiplies it: of 256 ``nm_data`` bits, 92 had all four
``u_tx`` entries padded separately at the finish.

The router's option that keeps nothing in hand at endpoints that meet the
margin removes the padding and keeps the margin. Route and finish stages
run end to end with it, on the same tree databases (hold cells counted by
hold repair's name; share of the level's cell area):

=====  ===========  =================================  ================================  ==================
Grade  Level        As released: tree / route / final  With the option                   Worst hold FF
=====  ===========  =================================  ================================  ==================
850    sosnar_attn  844 / 1,741 / 3,172 (7.13%)        844 / 852 / 883 (2.50%)           11.6 -> 10.1 ps
850    attn_norm    2,046 / 2,480 / 2,881 (6.29%)      2,046 / 2,110 / 2,166 (5.23%)     10.2 -> 10.0 ps
850    attn_tile    777 / 1,193 / 1,990 (2.82%)        777 / 845 / 869 (1.38%)           11.4 -> 10.0 ps
1 GHz  sosnar_attn  662 / 1,002 / 2,174 (4.99%)        662 / 684 / 746 (2.01%)           11.0 -> 10.1 ps
1 GHz  attn_norm    2,145 / 2,509 / 2,924 (6.13%)      2,145 / 2,219 / 2,268 (5.17%)     10.1 -> 10.1 ps
1 GHz  attn_tile    740 / 1,187 / 1,985 (2.81%)        740 / 822 / 843 (1.34%)           11.9 -> 10.1 ps
=====  ===========  =================================  ================================  ==================

Worst setup at SS moved by less than 3 ps at every level. Every variant
ended with no router, antenna or wiring fault. Sign-off's slack check on
the 850 MHz variants read hold at 9.37 ps (NORM, 9.70 before), 9.59 ps
(tile, 11.15) and 7.19 ps (top, 11.01). The top's worst is a
``u_rx -> u_sequencer`` endpoint that the router reads at 11.2 ps, so
sign-off is 4 ps more pessimistic there and the padding had hidden it.

With the option at the tree stage too, the top and the tile saved 49 to
85 more cells, but NORM's setup after the finish fell from 35.7 to
16.7 ps (850 MHz) and from 26.0 to 14.2 ps (1 GHz), which we did not
trace. A 10 ps margin on the top's global routes with the option gave
1,033 final cells against 883, so the top keeps 2 ps there.

Fix: the route stage and the finish stage of every level repair only
endpoints under the margin (``pnr_hold_options`` in the tool folder,
``81252f7``). The tree stage was first left as it was. The first build of
revision 2 then changed the top's and the tile's tree stage too (run record
"Revision 2: first builds").

Skid to sequencer
-----------------

In the 850 MHz top at the tree stage, 251 of the 267 ``u_rx ->
u_sequencer`` endpoints sat under the 10 ps margin (worst -14.3 ps), and
they took 552 final cells. The skid entries (``u_rx.g_entry[*].stored``,
behind each entry's clock gate) launch, and ``u_sequencer.cv_in_data``
captures ``head_data``, the skid's two-way read mux, every cycle. At FF,
from the tree database before its repair:

=============================================  ==================  ==================
Figure (ps)                                    850 MHz             1 GHz
=============================================  ==================  ==================
endpoints, under 10 ps, under 0 ps             267, 251, 228       265, 60, 0
slack min / median                             -14.3 / -9.0        +7.4 / +11.2
capture minus launch, derated clock pins       42.2 (median)       35.6 (median)
capture minus launch, nominal                  13.1 (median)       4.7 (median)
reconvergence credit                           6.3                 20.3
last common clock pin                          second tree level   a fourth-level leaf
clock to output, logic after it (median)       33.0, 8.4           33.4, 8.5
=============================================  ==================  ==================

The cause is leaf skew between branches. At 850 MHz launch and capture
share the tree only down to ``clkbuf_1_0_0_core_clk``, so the 5% derates
act on almost the whole insertion and only 6.3 ps come back as credit. The
path itself is the design's, short by construction, with nothing to move.
The 1 GHz tree split the same pair lower, which took the group's worst from
-14.3 to +7.4 ps and its tree cells from 253 to 65.

One extra clock buffer driving the two clock gates and the 264 capture
clock pins, inserted before the tree, raised the group's worst at the tree
to +6.5 ps and cut its tree cells from 253 to 119. It also made the whole
tree about 32 ps later at FF, the stream inputs then took 486 cells in
place of 315, and a scan group of the sequencer fell to -18.4 ps. It was
not kept. With the padding removed the group keeps only its tree-stage
cells.

Not checked
-----------

- The router's own rule for which endpoints it pads; its help does not
  give it.
- Flat timing, and any sign-off at 1 GHz, on the variants. Partitions built
  with the option were not used under the top, whose runs took the release
  views.
- Why NORM's setup fell with the option at the tree stage.
- The extra clock buffer was tried at the tree stage only, not routed.
