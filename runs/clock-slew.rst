Clock slew limit
================

No SDC limited the transition on clock paths, so the trees were held only to
Liberty's 320 ps data limit, and nothing read the slew at an SRAM, clock
gate or register clock pin. We now set 100 ps at SS on every clock path of
every level, in both modes (derived in the plan, section "Clock slew
limit"), and ``make clock-slew`` reads every pin of every clock tree flat on
the final layouts at SS and FF in ``func`` and ``shift``. ``make signoff``
runs it after flat timing and fails where it fails.

Before
------

We measured the layouts of run ``signoff-third`` with the new limit, from
that run's final netlists and sign-off SPEFs (``make clock-slew
MEASURE_SIGNOFF_DIR=...``). Nothing was over, but the worst pins came within
16 ps of the limit: the SRAM leaves of every tile, each a BUFx4 copied from
the nearest register leaf, driving the macro's 25 fF clock pin.

.. code-block:: text

   func   SS   35068 pins   84.1 ps   u_tile1/clkleaf_macro_1/Y   limit 100   0 over
   func   FF   35068 pins   67.5 ps   clkbuf_2_3__f_core_clk/A    limit 100   0 over

Fix
---

- Each SRAM leaf is a BUFx12f (``macro_leaf`` in the tile's flow settings).
- The first build with the SDC limit (run ``slew-first``, tile only) showed
  that the router's tree builder takes ``set_max_transition -clock_path`` as
  its aim at the registers. Its log read "leaves of the tree aim at a slew
  of 75.1 ps at the registers (set_max_transition -clock_path ...)", where
  it had aimed at 37.5 ps, and the tile's largest register slew at the tree
  rose from 44.1 to 68.8 ps and its final skew at SS from 29.3 to 37.7 ps.
  We stopped that build. The leaves now get the earlier aim of 37.5 ps
  (``leaf_slew``), and the limit stays a bound on every pin.
- With the tile's SRAMs no longer its latest sinks, the tile's tree is about
  15 ps shorter from the port, and NORM's delay buffer between its clock
  port and its root (``root_delay``) then put NORM's port up to 23 ps before
  the tiles' (run ``slew-second``, port spread 22.9 ps at SS against the
  plan's 20). Run ``slew-third`` has no delay buffer, and the ports spread by
  9.9 ps.

Neither ``repair_design`` nor ``repair_clock_nets`` mends a clock pin over
the limit: on the tile's tree database with a 40 ps limit, 145 pins were
over before both and after both. The limit is therefore met by the way the
tree is built, and checked by ``make clock-slew``. The flow's own final
reports list no pin over any slew limit at any level, and the router's
timer holds clock pins to the SDC's clock path limit in that report.

After
-----

Run ``slew-third`` rebuilt every level from a clean build folder (tile and
NORM to GDS, views from the final databases, then the top), ran ``signoff
--only slack,electrical`` on each level, then ``make clock-slew`` and ``make
flat-timing`` on those sign-off outputs. ``slew-second`` differs only in
NORM's delay buffer. Worst slew over every clock tree pin, ``func`` and
``shift`` alike:

==============  ======================  ======================  =====================
Level           signoff-third SS / FF   slew-second SS / FF     slew-third SS / FF
==============  ======================  ======================  =====================
``attn_tile``   84.1 / 58.3 ps          68.3 / 56.6 ps          68.4 / 56.6 ps
``attn_norm``   53.0 / 46.5 ps          61.7 / 36.9 ps          60.7 / 37.3 ps
top             80.7 / 67.5 ps          64.8 / 54.1 ps          82.4 / 68.3 ps
limit           100 ps                  100 ps                  100 ps
==============  ======================  ======================  =====================

The tiles' SRAM clock pins fell from 63.2 to 25.7 ps at SS and their
register pins from 43.4 to 38.1 ps. The worst pin of ``slew-third`` is the
input of a top leaf buffer (``clkbuf_leaf_43_core_clk/A``), 17.6 ps under
the limit.

Timing
------

Flow figures come from the final report of each build, sign-off figures
from ``signoff run --only slack,electrical`` (the full run for
``signoff-third``) and flat figures from ``make flat-timing``. Slacks are in
ps, setup at SS and hold at FF.

=============================  ===================  =============  ===================
Figure                         signoff-third        slew-second    slew-third
=============================  ===================  =============  ===================
tile setup / hold, flow        +35.5 / +11.5        +33.6 / +11.4  +33.6 / +11.4
NORM setup / hold, flow        +19.9 / +10.1        +28.4 / +10.0  +38.6 / +10.3
top setup / hold, flow         +56.8 / +7.5         +51.8 / +8.4   +33.1 / +8.7
tile setup / hold, sign-off    +43.2 / +11.3        +40.9 / +11.2  +40.9 / +11.2
NORM setup / hold, sign-off    +33.8 / +10.1        +41.3 / +9.8   +48.4 / +10.1
top setup / hold, sign-off     +51.5 / +7.7         +56.5 / +8.2   +53.6 / +3.4
flat setup / hold              +30.6 / +7.7         +35.9 / +8.4   +34.5 / +4.9
flat insertion, skew at SS     387.7, 41.5          335.9, 29.0    340.7, 46.5
port spread at SS / FF         13.5 / 7.5           22.9 / 16.8    9.9 / 13.1
hold cells, tile               2,142                1,921          1,921
hold cells, NORM               2,942                2,822          2,884
hold cells, top                1,904                2,243          2,455
hold share, tile / NORM / top  3.06 / 6.36 / 4.50%  --             2.74 / 6.17 / 5.59%
=============================  ===================  =============  ===================

Every limit still holds. The top's hold margin at FF is thinner in
``slew-third`` (+3.4 ps at sign-off, +4.9 ps flat), and the top took 551
more hold cells than in ``signoff-third``, because its tree is rebuilt over
the new partition views.

Sign-off's electrical check
---------------------------

Its effective SDC carries the limit (``set_max_transition -clock_path
0.100000 [get_clocks {core_clk}]``), and it passes at every level. Its
report names a data pin as the worst, for example the tile's
``.../group_entries[9][20]$_DFF_P_/SE`` at 0.1953 ns against 0.32 ns, 125 ps
of slack. A clock pin held to 100 ps would have less slack than that, so
that check does not appear to hold the clock pins to the clock path limit,
and ``make clock-slew`` is the only reading of it.

Seen to fail
------------

We doctored a copy of the top's SS SPEF of ``signoff-third``, raising the
ground capacitance of ``clknet_leaf_0_core_clk`` (the net into
``u_tile0``'s clock port) from 0.09 fF to 150 fF, and pointed
``MEASURE_SIGNOFF_DIR`` at that copy. The target failed:

.. code-block:: text

   func   SS   35068   192.4   u_tile0/clkbuf_0_core_clk/A   core_clk 100, fab_clk 100   2
   clock slew: limit missed: func SS: u_tile0/clkbuf_0_core_clk/A 192.4 ps over 100 ps
   clock slew: limit missed: func SS: clkbuf_leaf_0_core_clk/Y 186.9 ps over 100 ps
   make: *** [flow/measure.mk:100: clock-slew] Error 1

A second SDC read after the top's ``func.sdc`` with a 60 ps clock path
limit failed on ``slew-third`` with 73 pins over at SS in ``func`` (worst
``u_tile0/clkbuf_2_0_0_core_clk/A`` at 68.3 ps), and ``shift``, still at
100 ps, passed. A report with the three SRAM clock pins of ``u_tile3``
removed stopped with "9 SRAM clock pins, 12 expected".

Not run
-------

- ``make signoff`` in full on the new layouts: the other sign-off checks
  (clocks, DRC, LVS, power, drop, equivalence, bench) and the scan shift and
  reset checks have not run on them, and ``runs/signoff.csv`` is unchanged.
- Sign-off's own clock check (60 ps at the typical corner) on the new trees.
- ``slew-first`` went no further than the tile's GDS.

NORM's root delay and the top's scan outputs
--------------------------------------------

Neither earlier build kept both the plan's port spread and the margins of
``signoff-third``: ``slew-second`` spread the ports by 22.9 ps against 20,
and ``slew-third`` left the top's hold at +3.4 ps and the flat hold at
+4.9 ps against +7.7 before. In ``slew-third`` the worst hold paths were the
top's stream inputs (``rx_data[88]`` into ``u_rx``), whose margin follows
where the top's tree puts its own registers against NORM's and the tiles'.
The cause lay in NORM's tree, about 11 ps shorter than a tile's once the
SRAM leaves were sized: a BUFx4 in front of its root overshot by 16 ps and
no buffer undershot by 11 ps. A BUFx6f drives NORM's root about 14 ps
sooner than the BUFx4 (the slow Liberty, same input slew and load), so we
put that in its place.

The dev build with the BUFx6f (run ``slew-fourth``, a full ``make
signoff`` on ``a25eaac`` with the BUFx6f not yet committed, every
level SIGNOFF PASS) balanced the clock but lost flat setup:

.. code-block:: text

   u_norm     port to sinks               182.9           240          within
   u_tile0    port to sinks               181.4           240          within
   all ports  port spread                 3.9             20           within
   func   SS      setup  core_clk  17.7      0.0       0        met

The 17.7 ps path runs from tile 3's last scan flop through its
``scan_out[2]`` to the chip's ``scan_out[14]``, which the ``func`` SDC
holds to the stream's 470 ps output delay. The top's repair had strung
eight buffers, alternating BUFx10 and BUFx2, within 2 um of the tile's pin
(about 230 ps), and three more up the channel to the north edge. The same
clump stood in ``signoff-third``, built of SLVT cells, and stayed out of
the ten worst paths there. By the top's own timer only three scan outputs
lay under 40 ps (+25.6, +34.8 and +37.7 ps) and every other path of the top
above 43 ps, so the top now repairs setup to a 40 ps margin. That rebuilt
the chain of ``scan_out[14]`` as three buffers, and the top's worst setup
by its flow report went from +25.6 to +75.7 ps.

=======================  ============  ============  ==============
Figure (ps)              slew-third    slew-fourth   signoff-fourth
=======================  ============  ============  ==============
NORM root delay          none          BUFx6f        BUFx6f
top setup margin         0             0             40
flat setup at SS         +34.5         +17.7         +40.5
flat hold at FF          +4.9          +8.6          +7.2
port spread at SS        9.9           3.9           6.2
insertion / skew at SS   340.7 / 46.5  337.6 / 32.0  337.4 / 33.3
worst clock pin SS / FF  82.4 / 68.3   68.4 / 56.7   68.4 / 56.7
hold share tile (%)      2.74          2.74          2.74
hold share NORM (%)      6.17          6.29          6.29
hold share top (%)       5.59          5.18          4.96
=======================  ============  ============  ==============

The full sign-off of ``5ff93dc`` (run ``signoff-fourth``, see
``signoff-fourth.rst``) rebuilt every level from a clean clone with both
changes. Flat setup rose to +40.5 ps, limited now inside the tiles (SRAM
read data into the value products). Flat hold at FF is +7.2 ps on one
stream input, 0.5 ps under ``signoff-third``; ``findings-fourth.rst`` gives
the cause and why it stays.
