NORM through routing and sign-off
=================================

We took ``attn_norm`` from its placed database through the clock tree,
routing, fill and GDS, and ran the whole sign-off command on it.

Clock tree stage
----------------

Hold repair after the first tree stopped at its buffer cap:

.. code-block:: text

   [INFO RSZ-0046] Found 1551 endpoints with hold violations.
     final | -87.354 | -28427.070 | u_merge.acc_data_q[196]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Every miss sits behind an input port. The port budget allows an input to
change 40 ps before the mean register arrival. With 5% derates on about
440 ps of latency (260 ps assumed outside and about 175 ps of tree) and no
common path credited, each input register needs about 90 ps of hold delay
(``pt_acc_data[189]``: 415.8 ps early reference, 447.2 ps late capture,
slack -89.3 ps). NORM has 448 accumulator bits and the converter inputs
behind such ports, and a ``BUFx2`` gives only a few ps at FF.

The platform's HB delay cells are now free for hold repair after placement,
and the buffer cap is 40%.

=========================  ======================  ==========
Figure                     Before                  After
=========================  ======================  ==========
hold WNS at FF             -87.4 ps, stopped       +10.0 ps
hold cells added           3,959, then the error   2,358
hold cell area share       --                      7.6%
=========================  ======================  ==========

Sign-off
--------

Every layout and timing check passed: setup slack +30.9 ps, hold slack
+9.8 ps, clock latency 424 ps from the chip port, skew 16.5 ps, clock slew
32.3 ps, port skew 8.3 ps, IR drop 0.20%, no router violation, DRC clean
(15,440 markers of the kit's own class), LVS and electrical pass. The run
failed ``mutants`` (24 of 30, before the bench additions of the first
verification pass) and ``record``.

The hold cell share of 7.6% is close to the 8% target, and it comes from the
port budget, not from the tree. The plan's port budget leaves the derates
out; a later rebudget should count them.
