Closure findings
================

After the first full pass (run ``signoff-third``) a reading of the landed
design found four gaps, and the outline was frozen into the limits. This
record gives each finding with the run or test that shows it before and
after, then what the changes broke and how each class was mended. The full
sign-off of the result is run ``signoff-fourth`` (record
``signoff-fourth.rst``).

Frozen outline
--------------

The limits now hold each level's die area at its outline of the RTL
freeze. The layouts were already those outlines and stay so:

============  ============  =================  ==================
Level         Goal (um2)    signoff-third      signoff-fourth
============  ============  =================  ==================
attn_tile     11,080        11,075.8           11,076
attn_norm     5,470         5,466.6            5,466.6
sosnar_attn   76,770        76,762.8           76,763
============  ============  =================  ==================

Findings
--------

=====================  ===================================  ===================================  ===============================
Finding                Before                               After                                Run or test
=====================  ===================================  ===================================  ===============================
No clock slew limit    no SDC limit; worst tree pin         100 ps at SS in every SDC and        ``make clock-slew`` in
                       84.1 ps at SS (an SRAM leaf),        mode; worst pin 68.4 ps at SS,       ``signoff-fourth``;
                       read by nothing                      56.7 ps at FF, none over             ``clock-slew.rst``
Final netlists not     CI proved the placed tile only       every level's final netlist proven   ``equiv-final`` and
proven                                                      equal to its RTL, no point open;     ``equiv-planted`` in
                                                            a planted gate fails                 ``signoff-fourth``
NORM ``pt_ready``      survivor 90 alive: the set-beat      term removed (``58e54f4``); 15       ``verification-third.rst``
                       term of ``ready`` served no port     survivors, none showable at the
                                                            ports by our reading
Model test not in CI   ``test_model.py`` run by hand;       ``make test`` step ``model-test``    ``.ci/run`` dry run
                       ``.ci/run`` did not install NumPy    (980 checks); NumPy installed
=====================  ===================================  ===================================  ===============================

Clock slew
~~~~~~~~~~

The limit and its derivation are in the plan (section "Clock slew limit")
and the builds that reached it in ``clock-slew.rst``. The check walks every
clock tree flat, from the chip's clock pins through the top's buffers and
gates into each partition, and reads the slew at every pin at SS and FF in
both modes. It was seen to fail on a doctored parasitics file (192.4 ps at
``u_tile0``'s clock port) and on an SDC with a 60 ps limit (73 pins over).

Final-netlist equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` now proves the netlists that sign-off timed, which are
also the hand-off netlists, with the equivalence checker: the tile and NORM
against their RTL, the top against its RTL with both partitions as black
boxes. Only a complete proof passes, and no answer fails. Then it turns the
tile's first ``XOR2x1`` into an ``XNOR2x1`` and requires the proof to find
the difference. On the dev build before the NORM netlist had been rebuilt,
the proof of NORM's old netlist against the new RTL failed at
``pt_ready``, as it must.

=============  ==============  =================  ====  ============
Level          Compare points  Of them, box pins  Open  Proof (wall)
=============  ==============  =================  ====  ============
attn_tile      851             321                0     8.2 s
attn_norm      435             0                  0     7.2 s
sosnar_attn    1,844           1,509              0     2.5 s
=============  ==============  =================  ====  ============

No structure defeated the proof, so none had to be kept apart. Sign-off's
own equivalence check, which we do not change, still settles some points
by random simulation (2,402 of the tile's 17,642 and 226
of NORM's 14,754, in the multiplier's slope and the merge's shift
amounts). It passes, and our proof covers those points.

What the changes broke
----------------------

Clock, by NORM's root delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sizing the tiles' SRAM leaves for the macro's clock pin made the tile's
tree about 15 ps shorter. NORM's BUFx4 root delay then put its port 23 ps
before the tiles' (22.9 ps spread against the plan's 20, run
``slew-second``), and removing it left NORM's sinks 20 ps early, the flat
skew at 46.5 ps and the top's hold at +3.4 ps (``slew-third``). The cause
was the size of the delay, and a BUFx6f, about 14 ps faster into the root,
fits NORM's tree to a tile's within 2 ps.

Setup, by a clump of repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dev build with the BUFx6f (``slew-fourth``) read +17.7 ps flat, on
tile 3's scan output to the chip's ``scan_out[14]``. The top's repair had
strung eight buffers within 2 um of the tile's pin. The top now repairs
setup to 40 ps, under which only three scan outputs lay, and the chain
became three buffers.

========================  ==============  ==============  ==============
Figure (ps)               signoff-third   slew-fourth     signoff-fourth
========================  ==============  ==============  ==============
flat setup at SS          +30.6           +17.7           +40.5
flat hold at FF           +7.7            +8.6            +7.2
flat hold at FF, reg.     +7.7            +9.2            +9.2
port spread at SS         13.5            3.9             6.2
insertion at SS           387.7           337.6           337.4
skew at SS                41.5            32.0            33.3
========================  ==============  ==============  ==============

Not run or still open
---------------------

- Flat hold at FF is +7.2 ps, 0.5 ps under the +7.7 ps of
  ``signoff-third``, on one stream input (``rx_data[41]`` into ``u_rx``).
  The flat session counts the stream's input delay from the register
  nearest the mean arrival over every core sink, 34 ps before ``u_rx``'s
  clock at FF, while the top alone counts it from its own registers, which
  run 9 ps after the partitions' sinks. The top's repair, which sees the
  path above +9.6 ps, has no reason to touch it, and a hold margin large
  enough to reach it would buffer the whole stream buses, as a 10 ps margin
  did before. Register to register the flat hold is +9.2 ps. We list it and
  did not change it. (Corrected in ``findings-fifth.rst``: at FF the top's
  registers and the partitions' sinks arrive within 0.3 ps of each other;
  the gap came from the flow picking the budgets' reference register
  before its wires were extracted.)
- Sign-off's own clock check is the one at the typical corner, and its
  electrical check did not appear to hold clock pins to the clock path
  limit (see ``clock-slew.rst``); ``make clock-slew`` is the reading of
  the limit.
