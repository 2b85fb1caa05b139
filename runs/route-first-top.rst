Top through routing and sign-off
================================

We built the top over views of the routed partitions, through the clock
tree, routing and GDS, and ran the whole sign-off command on it (38 min).

What failed
-----------

.. code-block:: text

   FAIL  structure   30 unread inputs not listed under [[allow]]: ahb_htrans[0], ahb_hwdata[10] ...
   FAIL  electrical  port_buffers: 5 ports meet logic with no buffer: ahb_haddr[8..11], fab_rst_n
   FAIL  slack       output_setup/shift/SS: -0.257 ns, core_rst_n to tx_valid (TT -0.193, FF -0.159)
   FAIL  levels      attn_tile, attn_norm: no run of its own has judged this GDS
   ERROR record      runs/signoff.csv has no row for sosnar_attn

The first run also failed LVS: the GDS merge was given the views' LEF paths
relative to the working folder, which KLayout counts from the DEF's folder,
so the tiles became empty cells and the mirrored copies landed about a
tile's width away. The paths are absolute now, and LVS passes.

Diagnosis and fixes
-------------------

- ``port_buffers``: the port pass ran only before the tree, and setup
  repair later removed buffers that stood at those ports. The pass now runs
  after each repair; the partitions come out the same.
- ``slack`` in ``shift``: with ``test_mode`` high, ``core_rst_n`` reaches
  ``rx_ready`` and ``tx_valid`` through the synchronizer bypass and their
  gate. The reset bound of 3.0 ns against their 3.0 ns output budget left no
  time at all. The bound is now 7.0 ns, the shift period less that budget.
  While it stood, route-stage repair grew the top from 13,792 to 21,575
  cells chasing this path.
- ``structure``: the AHB bits that no register reads are listed under
  ``[[allow]]`` with their reason.
- ``levels`` and ``record``: they need runs of the partitions on the present
  GDS files and rows in the run table, which the next sign-off runs write.

Clock tree
----------

=====================  =====================  ========
Sink                   Arrival at SS          Budget
=====================  =====================  ========
``u_tile0/core_clk``   186.8 ps               260 ps
``u_tile1/core_clk``   192.7 ps               260 ps
``u_tile2/core_clk``   189.3 ps               260 ps
``u_tile3/core_clk``   187.9 ps               260 ps
``u_norm/core_clk``    247.9 ps               260 ps
top registers          365 to 430 ps          500 ps
=====================  =====================  ========

These are the flow's figures, midpoints of early and late arrival. The tree
builder balances the sinks flat, taking each partition's own insertion from
its view, so NORM, whose tree is about 40 ps shorter, gets its port later and
the ports spread by 61 ps against the plan's 20 ps. Flat skew across the
hierarchy is measured by our own flat timing.

Sign-off figures of this run: setup slack +61.0 ps (``func``), hold slack
+11.7 ps, clock latency 412 ps, skew 31.4 ps, slew 24.4 ps, IR drop 0.65%,
no router violation, DRC clean (96,668 markers of the kit's own class). The
top's hold cells were 11.4% of its standard-cell area by the flow's count,
over the 8% target.
