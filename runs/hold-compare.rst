Hold at FF: the flow's extraction against sign-off's parasitics
===============================================================

At 1 GHz, release 1.3's worst hold at FF was an ECO scan hop at +6.6 ps in
sign-off, which the ECO stage's own extraction read at +12.6 ps, while an
earlier comparison on one path had put the flow about 1 ps from sign-off.
``make hold-compare`` times every endpoint of the top's final database for
hold at FF in three readings:

- (a) the finish stage's session, both corners and both modes, on the
  router's own extraction, with the modes read again on its wires;
- (b) the same session with sign-off's SPEF of each corner read in place of
  the extraction, every scene named;
- (c) one corner and one mode a session, FF libraries and sign-off's SPEF,
  with the SDC files that sign-off reads for the mode, as sign-off times.

It also reads sign-off's own slack per endpoint from its timing facts (d).
Gaps are (a) minus (c): a positive gap is slack that the flow reads and
sign-off does not.

Release 1.3
-----------

Run on release 1.3's ECO top, whose routed database came from the ECO
stage, against run ``release-1.3``'s sign-off parasitics. Reading (a)
reproduced the ECO stage's log (worst +11.2 ps at 850 MHz, +9.8 ps at
1 GHz), and reading (c) reproduced sign-off's worst (+6.58 ps against
+6.64 ps at 1 GHz, +10.8 ps at 850 MHz) on the same 9,523 endpoints.

=====  ===============  =====  ======  =====  =====  =====  =====  ======  ======
Grade  Group            Count  Median  p5     p95    Min    Max    > 2 ps  > 5 ps
=====  ===============  =====  ======  =====  =====  =====  =====  ======  ======
850    scan (SI)        3,845  +0.38   +0.09  +0.89  -3.17  +4.22  22      0
850    partition pins   1,494  -0.76   -3.44  +0.48  -4.77  +4.99  260     0
850    top registers    3,867  +0.63   -1.32  +5.67  -5.50  +8.42  1,418   375
850    ports            317    +1.73   +0.34  +3.00  -5.76  +5.78  106     2
1 GHz  scan (SI)        3,845  +0.38   +0.08  +0.91  -3.05  +6.15  25      2
1 GHz  partition pins   1,494  +1.34   -4.06  +2.28  -4.61  +7.53  349     2
1 GHz  top registers    3,867  +0.68   -0.45  +4.61  -4.88  +9.56  589     173
1 GHz  ports            317    +0.27   -1.46  +1.44  -3.78  +3.41  21      0
=====  ===============  =====  ======  =====  =====  =====  =====  ======  ======

No endpoint's gap reached the 10 ps margin, but the worst came within
0.4 ps of it. The largest gaps all lie on the query broadcast, from
``u_sequencer.stage_data[*]`` to ``g_branch[N].u_station.bc_data[*]``, long
routes through four or five buffers, launched and captured on separate
branches of the tree. The 1 GHz scan hop into
``u_sequencer.stage_valid[2]/SI`` read +12.56 ps in (a) and +6.58 ps in
(c): its capture branch is 4.9 ps later on sign-off's wires.

The gap comes from the parasitics, not from the session: (b) and (c) agree
within 0.4 ps (850 MHz) and 1.4 ps (1 GHz) at every register, scan and
partition endpoint. On ``g_branch[1].u_station.bc_data[7]`` at 850 MHz the
data arrives 5.4 ps earlier on sign-off's wires, more at each routed
buffer, and the capture clock 3.1 ps later:

=================================  ================  ================
Point                              Flow extraction   Sign-off SPEF
=================================  ================  ================
launch clock, ``stage_data[7]``    171.92 ps         171.90 ps
``_14991_/Y``                      212.87 ps         212.40 ps
``load_slew11134/Y``               290.68 ps         286.68 ps
data arrival                       312.71 ps         307.26 ps
capture clock, ``bc_data[7]``      209.56 ps         212.70 ps
slack                              +94.20 ps         +85.78 ps
=================================  ================  ================

Sign-off's extraction keeps 259,309 coupling capacitors and writes vias as
resistors of their own. The router's extraction for timing reports none,
every capacitance to ground. On the clock nets compared, total resistance
and capacitance agree within 2%, so the difference lies in how each
spreads the capacitance along a long wire. That is inferred from these
nets, not shown net by net. Giving the cut layers sign-off's resistance
before the router's extraction changed no slack by more than 0.1 ps.

Two session effects came up on the way. A SPEF read for one corner reaches
only that corner's scene, so a shift scene keeps its old wires unless it is
named too (the script names every scene). In reading (b) the reconvergence
credit on output ports differs from (a) and (c) for a reason we did not
find, so ports are judged by (c).

Revision 2
----------

Run on the final tops of run ``rev2-record`` against their own sign-off
parasitics, both grades (``make hold-compare`` in each clone, 18 s). Gap
(a) minus (c), func at FF:

=====  ==============  =====  ======  =====  =====  ======  ======  ======  ======  =======
Grade  Group           Count  Median  p5     p95    Min     Max     > 2 ps  > 5 ps  > 10 ps
=====  ==============  =====  ======  =====  =====  ======  ======  ======  ======  =======
850    scan (SI)       3,845  +0.36   +0.07  +0.84  -3.07   +7.32   19      3       0
850    partition pins  1,494  +1.09   -0.16  +2.04  -6.76   +3.04   98      3       0
850    top registers   3,867  +0.59   -0.88  +2.27  -5.33   +12.38  411     10      1
850    ports           317    +3.34   +0.64  +4.06  -11.75  +7.12   298     5       1
1 GHz  scan (SI)       3,845  +0.36   +0.06  +0.84  -8.35   +3.73   11      1       0
1 GHz  partition pins  1,494  -0.05   -2.04  +1.86  -3.73   +4.26   115     0       0
1 GHz  top registers   3,867  +1.01   -0.33  +2.63  -5.78   +8.21   464     8       0
1 GHz  ports           317    -2.86   -3.52  +2.89  -6.57   +6.32   282     4       0
=====  ==============  =====  ======  =====  =====  ======  ======  ======  ======  =======

One endpoint has a gap over the 10 ps margin: ``u_partial.tile_beat[6]``
at 850 MHz reads +189.6 ps on the router's wires and +177.2 ps on
sign-off's, a long route from a tile into the partial station, the kind of
path that gave the largest gaps in release 1.3. The port with -11.75 ps is
``scan_out[21]``, which sign-off reads 11.8 ps better than the flow. Every
gap above 7 ps sits on an endpoint with more than 40 ps of slack. Among the
421 (850 MHz) and 449 (1 GHz) endpoints that read under 12 ps in (c), the
largest gap is 3.5 ps and 2.6 ps. The worst hold in (c) is +7.0 ps at
``u_sequencer.line_info[2][3]`` (850 MHz, the flow reads +10.5 ps) and
+7.6 ps at ``u_sequencer.cv_in_data[183]`` (1 GHz, +10.2 ps), both of the
skid-to-sequencer group, and sign-off's own report gives the same (+7.0 and
+7.7 ps, top level). The 10 ps margin therefore covers the gap on every
endpoint that is near it, and the one gap beyond it lies on an endpoint far
from it.

Reading (c) agrees with sign-off's own per-endpoint slack within 0.5 ps at
every scan and partition endpoint, and within 2 ps at all registers but 271 (850 MHz) and
110 (1 GHz), which (c) reads up to 8.4 ps lower. It reads the output ports
16 to 22 ps lower than sign-off does. Both are on the safe side, and we did
not trace them.

Not checked
-----------

- Hold at SS, setup, and endpoints inside the partitions.
- The cause of the capacitance difference net by net.
- The flow has no ECO stage any more, so no stage times hold on sign-off's
  parasitics; ``make hold-compare`` is the reading of a routed top against
  them.
