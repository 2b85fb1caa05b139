Release 1.3
===========

Release 1.3 is commit ``bccc843``: release 1.2 with ``ERR_INFO`` at 0x024
and ``ID[15:8]`` 0x02, made as an ECO on release 1.2's routed top in both
speed grades. From one clean clone of it, with the lock folder beside it,
we ran (run ``release-1.3``), the 1 GHz grade started once the 850 MHz
grade's ECO stage had finished:

- ``make signoff-eco SIGNOFF_RELEASE=--release`` (51 min), then
  ``make handoff ECO=1 HANDOFF_RUN=release-1.3`` (61 s) and
  ``make clock-table ECO=1 CLOCK_TABLE_RUN=release-1.3``, which wrote
  ``clock-table-eco.rst``;
- the same with ``GRADE=1g`` (50 min and 70 s), which wrote
  ``clock-table-eco-1g.rst``.

Both took ``SIGNOFF_CORES=7``, ``SIGNOFF_CORES_attn_tile=4`` and
``SIGNOFF_CORES_attn_norm=3``, and both grades together took 57 min. Every
``make`` call ended with status 0, so every project script in
``make signoff ECO=1`` passed: bump check, scan shift, reset check,
final-netlist equivalence of the partitions and of the ECO top with a
planted gate in each, flat timing, clock slew and layout measures. The
commits after ``bccc843`` change only ``runs/`` and documents.

.. code-block:: text

   build/sosnar_attn/final/final.def: OK
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS: 24 chains, 6557 bits compared
   equiv-planted: the proof failed on the planted gate, as it must
   eco-equiv-planted: the proof failed on the planted gate, as it must

   build/1g/sosnar_attn/final/final.def: OK
   SIGNOFF PASS attn_tile-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm-1g: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn-eco-1g: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS: 24 chains, 6557 bits compared

The release bars left nothing open, and the record check compared every
level with the committed record: the partitions with release 1.2's rows,
the ECO tops with the rows of run ``eco-record``. The base top DEFs matched
release 1.2's checksums in both grades (``make eco-base``), so the ECO
started from release 1.2's database byte for byte. The ECO DEFs, the base
DEFs and the flat timing reports of both grades are byte for byte those of
run ``eco-record``, so its figures (``eco-record.rst``) hold for this
release.

Hand-off
--------

``make handoff ECO=1`` wrote ``build/handoff-eco`` (and
``build/1g/handoff-eco``), 45 files and the manifest in each grade, every
one marked with commit ``bccc843`` and run ``release-1.3``. The top's GDS is
the ECO's, and its chain file gives chain 21 with its 1,169 flops. Each SDC
was read back against its netlist with no warning and the same worst slack
in every path group. At the partition ports and SRAM pins the clock tables differ
from release 1.2's by at most 0.1 ps at 850 MHz and 1.3 ps at 1 GHz. No
tree cell changed, so the difference lies in the top's clock wires and
loads after the incremental route, which we did not trace further. Their
insertion
and skew rows carry the loaded leaf of the ECO's flops (``eco-record.rst``).

CI
--

``.ci/run`` on a clean clone of ``d86abfe`` (this release's record and
README) with the lock beside it and an empty ``HOME``: 19 steps passed, 0
failed, in 16 min 1 s. The sign-off parts ran as two steps, the partitions
side by side (242 s) and the release top beside the ECO top on the patched
RTL (488 s). An earlier dry run on ``da6f86d`` passed the same 19 steps in
19 min 36 s (285 s and 591 s). Both had a full sign-off run beside them at
the lowest priority, so the machine was not idle.

Not run
-------

- ``--record`` was not given: a release run compares with the record and
  cannot write it.
- The ECO pictures in ``runs/pictures`` were drawn from the ECO DEFs of the
  first passes, which these runs rebuilt byte for byte, and were not drawn
  again.
