Revision 2: first builds
========================

Revision 2 was built twice in both grades before its record run, each time
with ``make gds-attn_tile gds-attn_norm``, ``make views`` and ``make
gds-sosnar_attn`` at ``FLOW_VIEWS_FROM=final`` in the main build folder
(850 MHz on 8 threads, 1 GHz on 3 and then 4). The first build carried the
folded RTL, NORM's output budgets, the stream inputs' delay cells, the
spares and the route and finish repairs without padding (``fbb7750``). The
second added the fix below (``9bb5f80``). Each took 5 to 7 minutes a grade.
Shares are those of ``make measure-layout``, which counts every delay cell
and leaves the spares out; release 1.3 is counted the same way.

=====  ===========  ========================  ========================  ========================
Grade  Level        Release 1.3               First build               Second build
=====  ===========  ========================  ========================  ========================
850    attn_tile    2,000 cells, 2.84%        932 cells, 1.47%          896 cells, 1.43%
850    attn_norm    3,339 cells, 7.05%        2,567 cells, 5.80%        2,589 cells, 5.97%
850    sosnar_attn  4,214 cells, 9.26%        1,990 cells, 4.68%        990 cells, 2.63%
1 GHz  attn_tile    2,013 cells, 2.84%        898 cells, 1.42%          832 cells, 1.34%
1 GHz  attn_norm    3,811 cells, 7.50%        3,467 cells, 7.06%        2,601 cells, 5.87%
1 GHz  sosnar_attn  3,272 cells, 7.28%        1,948 cells, 4.59%        793 cells, 2.14%
=====  ===========  ========================  ========================  ========================

Counted so, release 1.3's 850 MHz top held 9.26%, over the 8% limit. Its
record gave 7.09%, because the layout measure then counted only cells named
by hold repair (``5e5afd0`` changed that).

First build: the top missed 4.0%
--------------------------------

The first build met every share but the top's (4.68% and 4.59%). Its
final DEF at 850 MHz held 2,002 delay cells, by name:

.. code-block:: text

    678 hold          HB1xp67_R             381 load_slew     HB1xp67_R
    256 port_delay    HB4xp67_R (rx_data)   152 rebuffer      HB1xp67_R
    133 load_slew     HB1xp67_L             123 load_slew     HB1xp67_SL
     75 rebuffer      HB1xp67_SL             71 rebuffer      HB1xp67_L
     63 port_buffer   HB1xp67_L (tx_data)    ...

1,010 of them were plain buffers of design and setup repair
(``load_slew``, ``rebuffer``, ``max_length``), which took the delay cells
because the late stages freed them for the whole session. Hold repair
needs them, the other repairs do not. Grouped at the tree
(``make hold-groups``), the stream inputs reached the tree at +5.4 ps
worst with their delay cells, 19 of 527 under the margin, yet the tree's
repair padded them with 253 more cells, the padding that the route and
finish stages no longer did.

Fix (``9bb5f80``): the delay cells are free only around hold repair and
the finish stage's routed repair (``repair_hold`` in
``flow/load_corners.tcl``), and the top and the tile repair only endpoints
under the margin at the tree too (``tree_hold_padding``). NORM keeps the
tree's padding, since without it its setup fell 19 ps in the padding
trials (run record "Hold padding in the repairs, and the skid's hold into
the sequencer").

Second build
------------

The top came to 2.63% and 2.14%, and every level kept its setup and hold
in the flow's own final reading:

=====  ===========  ===================  ===================  ======================
Grade  Level        Setup SS (worst)     Hold FF (worst)      Hold cells tree/route/final
=====  ===========  ===================  ===================  ======================
850    attn_tile    +33.4 ps             +10.1 ps             800 / 863 / 896
850    attn_norm    +29.0 ps             +10.1 ps             2,448 / 2,544 / 2,589
850    sosnar_attn  +43.6 ps             +10.0 ps             915 / 931 / 990
1 GHz  attn_tile    +23.0 ps             +10.1 ps             715 / 795 / 832
1 GHz  attn_norm    +24.0 ps             +10.1 ps             2,504 / 2,561 / 2,601
1 GHz  sosnar_attn  +42.0 ps             +10.1 ps             726 / 739 / 793
=====  ===========  ===================  ===================  ======================

Release 1.3 held 777 / 1,202 / 2,000 (tile), 2,062 / 2,933 / 3,339 (NORM)
and 1,342 / 2,782 / 4,214 (top) at 850 MHz, and 762 / 1,214 / 2,013,
2,967 / 3,396 / 3,811 and 1,284 / 2,048 / 3,272 at 1 GHz, counted the same
way in each stage's DEF. The flat design's hold cells, tiles counted four
times, fell from 15,553 to 7,163 at 850 MHz and from 15,135 to 6,722 at
1 GHz (14,011 and 13,038 by hold repair's names alone).

At the top's tree (850 MHz) NORM's two groups read +38.8 ps (``u_tx``) and
more, and took no cell; the stream inputs read -1.0 ps at worst, now at FF,
where their delay cell adds least, and kept 268 cells beside their 264 port
delay cells. ``u_rx -> u_sequencer`` kept 231 final cells.

Not checked
-----------

- Sign-off, flat timing and the project's checks did not run on these
  builds; the record run of the next commit did.
- The first build's stage databases were replaced by the second's; its
  figures above are from its saved measure and group reports.
