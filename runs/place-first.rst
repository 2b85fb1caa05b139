First placement
===============

We took every level through floorplan, grid, scan swap, global placement,
chain stitching and detailed placement at the real clock of 1,176 ps, with
the synthesized netlists of ``synth-first`` and LANES at 16. Placement is
timed at SS in ``func`` with ideal clocks (260 ps of source latency at the
partitions), 5% derates and 35 ps of setup uncertainty. The top is placed
over views of the placed partitions, so its paths into and out of them are
estimates and SRAM timing rests on the typical-only macro models.

Results
-------

============  ===================  =============  ======  ======  =======  ======  =====
Level         Die (um)             Cells placed   Util.   WNS     TNS      Hold    SLVT
============  ===================  =============  ======  ======  =======  ======  =====
attn_tile     108.81 x 101.79      24,528 + 3     52.0%   +78.3   0        -48.9   4.1%
attn_norm     108.27 x 50.49       18,852         57.7%   +50.3   0        -49.4   8.8%
sosnar_attn   350.40 x 219.07      12,887 own     --      +109.5  0        -8.0    0.1%
============  ===================  =============  ======  ======  =======  ======  =====

Slacks are in ps. Cells exclude taps and end caps (1,638 in a tile, 720 in
NORM, 2,659 at the top). Utilization is our own measure at the floorplan
stage: standard-cell area over the core less macros and their 1.08 um halos.
Hold is read with ideal clocks, before any hold repair; every miss is at a
partition input with the -40 ps minimum input budget, which the tree and the
hold stage take up.

The worst paths are the query operand into the first partial products of the
dot product in the tile (+78.3 ps), the reciprocal into a BF16 lane's
half-products in NORM (+50.3 ps) and the handshake's held address into the
core-side read mux at the top (+109.5 ps). None needs an RTL change.

.. code-block:: text

   Startpoint: u_query.operand[105]$_DFF_P_
   Endpoint: u_score.u_dot.products[13][14]$_DFF_P_
                              78.3   slack (MET)

Floorplan and scan
------------------

The floorplan check passes at every level: 46 items in the tile, 22 in NORM
and 53 at the top. It reads the placed DEF and holds it to the utilization,
macro orientations and clearances, pin sides, routing layers, the keep-out
and the chains. It failed as it should on a key macro flipped to MY, on a cut
scan connection and on an unreadable DEF.

============  ======  =====================================
Level         Chains  Flops per chain
============  ======  =====================================
attn_tile     4       1,403, 1,360, 1,344, 1,504
attn_norm     4       1,076, 1,317, 1,197, 1,196
sosnar_attn   4       1,292, 1,155, 1,334 (core), 50 (fabric)
============  ======  =====================================

The 16 synchronizer flops at the top stay plain flip-flops and join no
chain. The top's channels are 10.18 and 10.00 um between NORM and the tiles
and 11.06 um between the tile rows. The keep-out holds no cell and carries
M1 to M4 blockages.

Tried and dropped
-----------------

Timing-driven global placement ended with less slack and more cells after
the place stage's repair than placement by wire length (tile +13 against
+66 ps, NORM +32 against +82 ps, 790 more buffers at the top), so it is off
at every level.

Not yet run
-----------

No clock tree, routing, extraction or sign-off timing. The top carries 4,257
long-wire buffers, so its own cells are 12,887 against the 9,000 planned.
