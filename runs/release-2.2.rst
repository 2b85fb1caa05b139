Release 2.2
===========

Release 2.2 is revision 2.2 of the block, commit ``040bec5``: release
2.0's function and layout rules with revision 2.1's clock gates for power,
score terms that reach the sum without limit, ``STATUS.NAN`` raised once
per block, and the stream inputs' hold timed against the chip's mean
clock arrival. Its record is run ``rev22-record`` (``615e784``), repeated
figure for figure by ``rev22-second`` (``7866aa2``, checks from
``c021a18``). The commits after ``615e784`` change the bench (rows of tiny
values), the planted-gate check, documents and run records, and no input
of a layout stage.

Run
---

Run ``release-2.2`` cloned ``040bec5`` once, beside the lock, into an empty
build folder and ran both grades side by side in that clone, each on 7
flow threads and 6 sign-off cores (tile 3 and NORM 3, then the top on 6):

.. code-block:: text

   make signoff SIGNOFF_RELEASE=--release                    (96 min 28 s)
   make signoff GRADE=1g SIGNOFF_RELEASE=--release           (94 min 1 s)
   make handoff HANDOFF_RUN=release-2.2                      (and with GRADE=1g)
   make clock-table CLOCK_TABLE_RUN=release-2.2              (and with GRADE=1g)

Every command ended 0:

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
netlists' proofs, the planted-gate check (850 MHz: gate 0 passed over,
gate 1 proven different; 1 GHz: gate 0 proven different), flat timing,
clock slew, the layout measures, ``make measure-hold-renamed`` (1,005
cells, 74 um2, 2.64% and 986, 70 um2, 2.51%) and ``make spare-trial``
(+802.2 / +91.7 ps and +626.0 / +107.0 ps at SS / FF through the spare).
``make handoff`` wrote 45 files and the manifest in each grade, each
manifest naming ``040bec5`` and the run. ``make clock-table`` wrote
``runs/clock-table.rst`` and ``runs/clock-table-1g.rst``.

The final DEFs and the flat timing report of each grade are byte for byte
those of ``rev22-second``, whose figures stand in the README.

Open at the release
-------------------

The release bars pass with nothing on the pending list. The weaknesses
that the README lists stand: thin stream-input hold at FF (+2.8 and
+3.1 ps), the tile's starting utilization of 52.5% against 52%, the
mutant survivors (13 in each grade), and the skid's reader group.
