Third verification pass
=======================

NORM's ``pt_ready`` tells the top's partial station that the merge register
can take a new row. The station registers it, takes a row only when all four
tiles and NORM show ready, and then pulls the sixteen accumulator beats one
per cycle, so its next take comes 16 cycles after the last one at the
earliest. The top does wait on ``pt_ready``. While the output is held, NORM
keeps the merge register busy until the output stage releases it, and the
output-stall parts of ``review_cases``, ``backpressure`` and ``workload``
hold the next row at the station for that time.

The term behind NORM survivor 90 (``accept`` stuck at 0 in ``ready``) was
another matter. It only lowered ``ready`` one cycle sooner after a
set beat, inside the 16 cycles in which the top never sends one, so no port
of the chip could depend on it. Commit ``58e54f4`` dropped the term from
``rtl/norm_merge.sv`` and changed the interface note to say that
``pt_ready`` falls within three cycles of the set beat. The comment on the
take and pull sequence in ``rtl/top_partial_station.sv`` gives the same
margin (three cycles of stale ready against sixteen pulls). The mutant
settings in ``signoff/`` stay as they were.

We then ran the mutant check at every level on that tree and read each
survivor against the interface note, looking for a legal stimulus at the
ports that would show it.

Runs
----

All runs are on commit ``58e54f4`` with the bench of ``0577002``, unchanged.

===============  ============  ==========================  =============================
Output folder    Level         Checks                      Result
===============  ============  ==========================  =============================
so-mut-top       sosnar_attn   design, bench, mutants      27 of 30, 16 of 20 caught
so-mut-norm      attn_norm     design, bench, mutants      27 of 30, 16 of 20 caught
so-mut-tile      attn_tile     design, bench, mutants      30 of 30, 19 of 20 caught
so-cov-norm      attn_norm     design, coverage            99.3% lines, 99.0% branches
so-cov-top       sosnar_attn   design, coverage            99.3% lines, 99.2% branches
===============  ============  ==========================  =============================

The folders are under ``build/``. The twelve bench runs took 2.3 s of
simulation in all at the top and at NORM and 3.1 s at the tile, against the
40 s allowed. The top's mutant check took 592 s.

NORM's draw moved with the RTL. Control mutant 90 left it with its
expression, and control mutant 110 (``step == 4'd15`` stuck at 0 in the
reciprocal's ``done``) took its place. The ``fab_reset`` run catches 110,
because no row leaves NORM:

.. code-block:: text

   54260553 ns: 3 rows still expected after 40000 cycles
   BENCH FAIL fab_reset

Every other NORM mutant is the one of ``signoff-third``, and the control
survivors after the removed one are numbered one lower. The tile's and the
top's draws are unchanged.

Survivors
---------

============  ==================================  ==================================
Level         signoff-third                       This pass
============  ==================================  ==================================
attn_tile     98                                  98
attn_norm     8, 18, 26, 90, 93, 94, 98, 105      8, 18, 26, 92, 93, 97, 104
sosnar_attn   6, 15, 26, 90, 93, 94, 103          6, 15, 26, 90, 93, 94, 103
============  ==================================  ==================================

NORM 92, 93, 97 and 104 are the former 93, 94, 98 and 105. No survivor is
new, and the bench gained no test in this pass, because we found no legal
stimulus at the ports that shows any of the fifteen.

As a further look, we ran ``backpressure`` with seeds 3 to 8 (random gaps
on ``rx``, random ``tx_ready``, loads behind queries, badly framed
messages and a held output) against each survivor, with the mutant benches
that the check had built. All 90 runs passed. The same bench failed on top
mutant 21 (``tx_valid`` dropped before its beat was taken) and passed with
no mutant.

Reading of each survivor
------------------------

This is a reading of the RTL against the interface note, not a proof.

NORM's merge and reciprocal depend on the top's fixed timing. The station
sends the set beat and pulls the accumulators from the same take, and each
tile answers exactly two cycles after a pull reaches its pin. So the last
merge write and the reciprocal's ``done`` rise in the same cycle of every
row, whatever the streams, stalls or register accesses at the ports.

- NORM 26 inverts ``merged`` where it is read. Take then waits for
  ``done`` and comes at most one cycle later, when every accumulator is
  merged, and output timing on ``tx`` is free.
- NORM 93 sets ``merged`` in every cycle, so take waits only for ``done``,
  which rises with the last merge write.
- NORM 97 resets ``done`` to 1. ``merged`` is 0 after reset, and the first
  row's start clears ``done`` long before ``merged`` can rise.
- NORM 104 loads ``sum_position`` in every cycle but the start. The merged
  sum holds from the cycle after accept until the next accept, which waits
  for the row's release, so take sees the same position.
- NORM 8 takes the reset term out of the clock gate of the converter's
  second-beat hold. Those registers carry no reset, and a second beat loads
  each of them before the word stage reads it.
- NORM 18 enables the converter's output gate in every cycle. The output
  register then reloads the same word register, so it holds the same word
  in every cycle with ``cv_out_valid`` high, and the top reads it only then.
- NORM 92 takes the reset from ``first_turn``, which still clears two
  cycles into any reset (from ``beat_valid``), well inside the 16-cycle
  minimum.
- Tile 98 enables the value memory's read capture in every cycle. The value
  side uses read data only two cycles after its read, and a load never
  meets a read, since loads wait until every earlier row's set is taken.
- Top 6 takes the reset term out of the gate of tile 2's branch station.
  The station holds data only, and the tile uses it only with ``bc_valid``,
  which is reset.
- Top 15 holds bit 4 of the divisor shift at 0, which matters only for a
  merged sum below 128. The tile that holds the row maximum adds its sum
  unshifted, and the key that sets its maximum has a weight of at least
  8,192.
- Top 26 and 90 load the set register of tile 2 on every update but the row
  end, and that of tile 3 on every update. ``pt_ready`` then rises early and
  holds the row-end group until the take. By then the set register holds
  the final maximum, sum and reference, and the row-end group updates its
  entries about ten cycles before their beat is pulled. Tiles 2 and 3 come
  after tile 0 in the pull order, so they lag it by at most two and three
  cycles. These margins come from the station's pipeline, and no
  port timing moves them.
- Top 93 sets ``done`` right after the start, so take waits only for
  ``merged``, which rises when ``done`` would.
- Top 94 pops the first beat of a message without waiting for
  ``start_allowed``. That beat waits in the converter's first-beat hold and
  the rest of the message still waits, so every tile write and every framed
  query happens as before. Only ``rx_ready`` timing changes, and the time at
  which a one-beat message of a load or query kind sets ``STATUS.FRAME``.
  The interface note gives no time for either, so a check would hold the
  design to an order that the specification does not state.
- Top 103 loads word 0 of tile 3's query buffer 0 whenever the held chunk
  is 0 and that buffer is next. Words reach a tile in block pairs and only a
  fourth word is ever dropped, so chunk 0 stays at the tile's input for one
  cycle, or after a core reset. Buffer 0 is then not in use, and every
  query rewrites that word before its row reads it.

Not run
-------

- The NORM netlist and layout were not rebuilt from ``58e54f4``, so
  synthesis, gate-level simulation, equivalence and the layout checks of
  ``signoff-third`` stand for the RTL before the change. A full
  ``make signoff`` is needed before NORM can be called signed off again.
- The tile's coverage and the lock check were not run in this pass.
- The listed misses stay open: the wrap of ROWS, and a STATUS event meeting
  a clearing write in the same core cycle.
