Release 2.0
===========

Release 2.0 is revision 2 of the block, commit ``f00c32c``: release 1.3's
function with the ERR_INFO change in the RTL, the hold budgets at the
partition boundaries, repairs that give hold cells only to endpoints under
their margin, the skid's reader under its clock gates' branch of the tree,
and spare cells at every level. Its record is runs ``rev2-record-2``
(850 MHz, ``42b1895``) and ``rev2-record-3`` (1 GHz, ``2bede61``) (run
record "Revision 2: second record run"); ``f00c32c`` adds the record file,
and the commits between change only documents, the runs table, and the
spare trial, which ``make measure`` runs after the layouts are built.

Run
---

Run ``release-2.0-second`` cloned ``f00c32c`` once into
``/work/release-2.0-second``, beside the lock, and ran both grades side by
side in that clone, each on 4 flow threads and 7 sign-off cores:

.. code-block:: text

   make signoff SIGNOFF_RELEASE=--release                 (64 min 9 s)
   make signoff GRADE=1g SIGNOFF_RELEASE=--release         (63 min 52 s)
   make handoff HANDOFF_RUN=release-2.0-second            (and with GRADE=1g)
   make clock-table CLOCK_TABLE_RUN=release-2.0-second    (and with GRADE=1g)

Every command ended 0, 65 min 37 s in all:

.. code-block:: text

   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS attn_tile-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm-1g: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn-1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and the record check passed at every level. Every project script
in ``make signoff`` passed in both grades: the bump check, scan shift
through 24 chains of the final netlists, the reset check, the final
netlists' proofs with the planted gate failing as it must, flat timing,
clock slew, the layout measures, ``make measure-hold-renamed`` (819 cells,
60 um2, 2.20% and 738, 55 um2, 2.04%, renamed and as built) and ``make
spare-trial``:

.. code-block:: text

   register u_sequencer.cv_in_second$_SDFF_PP0_ spare spare_5_INVx1_1 distance 13.9 um
   router violations 0
   instances moved 0, added 0
   ss max slack through the spare 749.9 ps
   ff min slack through the spare 81.2 ps

(1 GHz: ``spare_5_INVx1_0`` 16.4 um away, 0 violations, 0 moved, +658.7
and +71.6 ps.) ``make handoff`` wrote 45 files and the manifest in each
grade (``build/handoff``, ``build/1g/handoff``), each manifest naming
``f00c32c`` and the run. ``make clock-table`` wrote ``runs/clock-table.rst``
and ``runs/clock-table-1g.rst``: the partition ports arrive 9.4 ps apart at
SS (850 MHz) and 20.0 ps apart (1 GHz).

Every level's final DEF and both grades' flat timing reports are byte for
byte those of runs ``rev2-record-2`` (850 MHz) and ``rev2-record-3``
(1 GHz), so the record's figures stand for the release (README, "Targets").

Continuous integration
----------------------

CI runs no layout past the tile's placement, so the tree stage's change
does not reach it. A dry run of ``.ci/run`` on a clean clone of
``5acffe5`` (the release's tree with later documents and clock tables),
beside the lock, with an empty HOME and nothing else running, passed 18
steps and failed none in 14 min 24 s:

.. code-block:: text

   PASS ci-partitions 289s        PASS early-attn_tile 55s
   PASS ci-top 327s               PASS early-attn_norm 24s
   PASS synth-attn_tile 22s       PASS early-sosnar_attn 22s
   PASS synth-attn_norm 16s       PASS check-attn_tile 2s
   PASS synth-sosnar_attn 4s      PASS reset-check 0s
   PASS place-attn_tile 11s       PASS scan-shift-attn_tile 3s
   PASS equiv-attn_tile 8s        PASS grade-1g-synth 33s
   PASS validate 5s               PASS grade-1g-early 35s
   PASS model-test 8s             18 passed, 0 failed

Not checked
-----------

- The spare trial changes one gate and is thrown away; fill, the supply
  connection, sign-off's decks on the changed layout and a spare flop's
  scan splice were not tried.
- The skid's reader moves only where the tree gives a buffer near a gate
  that a chain of two buffers can match (README, "Open and known
  weaknesses").

First cut (superseded)
----------------------

The first cut left the top's skid-to-sequencer hold group explained but
not fixed, with 231 and 90 cells and the top's worst sign-off hold, and
is superseded by ``f00c32c``. It was commit ``097f39a``: release 1.3's
function with the ERR_INFO change in the RTL, the hold budgets at the
partition boundaries, repairs that give hold cells only to endpoints under
their margin, and spare cells at every level. Its record is run
``rev2-record`` on ``6fc12d3`` (run record "Revision 2: record run"). The
commits between them add the record file, run records and tool notes, and
make the hold-group report leave the spares out; none of these is read by
``make signoff``.

First cut: run
~~~~~~~~~~~~~~

Run ``release-2.0`` cloned ``097f39a`` once into ``/work/release-2.0``,
beside the lock, and ran both grades side by side in that clone, each on
4 flow threads and 7 sign-off cores:

.. code-block:: text

   make signoff SIGNOFF_RELEASE=--release          (72 min 2 s)
   make signoff GRADE=1g SIGNOFF_RELEASE=--release  (72 min 37 s)
   make handoff HANDOFF_RUN=release-2.0            (and with GRADE=1g)
   make clock-table CLOCK_TABLE_RUN=release-2.0    (and with GRADE=1g)

Every command ended 0, 74 minutes in all:

.. code-block:: text

   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS attn_tile-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_norm-1g: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sosnar_attn-1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and the record check passed at every level. Every project script
in ``make signoff`` passed in both grades: the bump check, scan shift
through 24 chains of the final netlists, the reset check, the final
netlists' proofs with the planted gate failing as it must, flat timing,
clock slew, the layout measures and ``make measure-hold-renamed`` (990
cells, 72 um2, 2.63% and 793, 58 um2, 2.14%, renamed and as built).
``make handoff`` wrote 45 files and the manifest in each grade
(``build/handoff``, ``build/1g/handoff``); NORM's budget file carries the
new output minimums (-40 ps on ``nm_*``, -60 ps on ``cv_out_*``).
``make clock-table`` wrote ``runs/clock-table.rst`` and
``runs/clock-table-1g.rst``.

Every level's final DEF and both grades' flat timing reports are byte for
byte those of run ``rev2-record``, so the record's figures stand for the
release (README, "Targets").

First cut: continuous integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ECO stage gone, CI no longer runs the ECO top's bench, coverage
and mutants or its reset check, and ``ci-top`` judges the top alone on 14
cores. A dry run of ``.ci/run`` on a clean clone of ``a74aea1`` (the tree of
``097f39a`` with later documents), beside the lock, with an empty HOME and
nothing else running, passed 18 steps and failed none in 15 min 7 s:

.. code-block:: text

   PASS ci-partitions 294s        PASS early-attn_tile 57s
   PASS ci-top 340s               PASS early-attn_norm 29s
   PASS synth-attn_tile 20s       PASS early-sosnar_attn 25s
   PASS synth-attn_norm 12s       PASS check-attn_tile 3s
   PASS synth-sosnar_attn 4s      PASS reset-check 0s
   PASS place-attn_tile 11s       PASS scan-shift-attn_tile 3s
   PASS equiv-attn_tile 9s        PASS grade-1g-synth 39s
   PASS validate 5s               PASS grade-1g-early 48s
   PASS model-test 7s             18 passed, 0 failed

Release 1.3's tree took 16 min 1 s with the ECO top's steps, beside a
sign-off run at the lowest priority. The tile's floorplan check now also
holds that no spare flop is on a chain (17 spare flops) and that every
other scan flop is (5,611).

First cut: not checked
~~~~~~~~~~~~~~~~~~~~~~

- No metal-only change was tried on the spares.
- The top's ``u_rx -> u_sequencer`` hold group is explained, not fixed at
  the tree (README, "Open and known weaknesses").
