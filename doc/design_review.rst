Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. Each worked concrete cases
through it and reported only faults that they could show. A second reading
of the plan and the requirements added the cases R2-1 to R2-4. Each fault
below was fixed in the plan or the specification before the RTL, and each
has a test or run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A key and a value of one slot shared one scale word, so a value load
       wrote zero key scales and the slot scored about 0.
     - high
     - Key scales at word ``slot``, value scales at word ``64 + slot``, read
       twice per slot.
     - every bench run's window load (one slot's key and value in both
       orders and far apart), ``replay`` with the edges stream
   * - DR-2
     - In back-to-back rows the next row overwrote a tile's maximum and sum
       before the tile was drained.
     - high
     - At row end the set moves to the partial output register; only
       unpulled accumulator beats hold off the next row.
     - bench ``workload`` (first key of each row differs from the last
       row's maximum)
   * - DR-3
     - NORM needed the largest maximum before its first add, but tiles
       arrived one at a time.
     - high
     - The four sets go to NORM in one beat ahead of every accumulator beat.
     - bench ``review_cases`` (tile 3 holds the largest maximum by six
       units), ``replay`` with the workload stream
   * - DR-4
     - The merge ignored each tile's value reference, giving 1.0 or 8.0
       where 2.75 is right.
     - medium
     - Accumulators shift by ``(M - m) + (Rm - R)``, sums by ``M - m``.
     - bench ``review_cases`` (value scales differ between tiles)
   * - DR-5
     - A lane count other than 8 or 16 splits words and blocks across
       cycles.
     - medium
     - ``LANES`` is 16 or 8, checked at elaboration.
     - elaboration check, bench at the chosen value
   * - DR-6
     - With the gate test enables held at 1 the flow times no shift path,
       so shift hold is never repaired.
     - high
     - The flow's shift constraints leave ``scan_en`` free; only sign-off
       holds it at 1.
     - sign-off hold in ``shift`` at FF, scan shift simulation
   * - DR-7
     - The kit's memory models OR a write into the old word, so the first
       load reads X and a reload cannot clear a bit.
     - high
     - Own overwrite models of both shapes, named as the macros in every
       simulation.
     - bench ``errors`` (reload with fewer 1 bits)
   * - DR-8
     - A port took a transfer in the first cycle of its own reset, and the
       fabric answered OKAY to a write that never landed.
     - medium
     - ``rx_ready`` and ``tx_valid`` fall with the synchronized reset; a
       core access during a core reset answers ERROR.
     - bench ``core_reset``, ``fab_reset``, ``reset_lengths``
   * - DR-9
     - ``score - max`` wrapped at the format's extremes, so the maximum
       never rose or rose falsely.
     - medium
     - The difference is one bit wider than the score; the first key loads
       the maximum; shifts are clamped.
     - bench ``review_cases`` (saturated scores, a rise on every key)
   * - DR-10
     - Over the keep-out only M6 runs east to west, too few tracks for
       ``u_tile3``'s buses.
     - high
     - Bus pins and clock port in the upper half of every tile's pin edge.
     - floorplan check in CI, top global route
   * - DR-11
     - A register behind a gate that is closed during reset is never reset.
     - medium
     - Every clock gate is forced open while its domain is in reset.
     - bench ``core_reset``, gate simulation from random start states
   * - DR-12
     - A block holding Inf or NaN would take the E8M0 NaN code as its
       scale.
     - medium
     - Inf and NaN convert as the largest finite value and set
       ``STATUS.NAN``.
     - bench ``errors``, ``replay`` with the edges stream, model test
   * - R2-1
     - With a fractional maximum a rise of 0.5 needs a factor of 0.707
       that a shift cannot give; scores 0 and 0.5 with values 1 and 0 gave
       0.5 or 0.333 where 0.414 is right.
     - high
     - The maximum is a whole number (the first key loads ``ceil(s)``), so
       every rise is an exact shift and weights take the fraction.
     - model test, bench ``replay`` with the integer-maximum stream
       (scores 0 and 0.5 give 0.414)
   * - R2-2
     - An asynchronously asserted reset reached running logic inside its
       setup window, so flops disagreed on the AHB response and on a beat.
     - high
     - Each reset pin is synchronized in its own domain for assertion as
       well as release, and that signal resets the domain and clears
       ``rx_ready`` and ``tx_valid``.
     - bench ``reset_lengths``, ``core_reset``, crossing check of the top
   * - R2-3
     - A value reference kept across loads could not fall after its largest
       value was overwritten, so later rows read about zero.
     - high
     - The reference restarts each row as the running maximum of the value
       scales read; each rise shifts the accumulators only.
     - bench ``review_cases`` (large value overwritten), ``replay`` with the
       edges stream, model test
   * - R2-4
     - No rule said which slot a load writes, so a single pointer paired
       keys and values wrongly.
     - medium
     - Separate key and value slot pointers per tile, advancing after a
       complete vector, wrapping at 64, 0 after a core reset, unchanged by
       queries.
     - bench ``errors``, ``registers`` (``KEY_PTR``, ``VAL_PTR``)

ERR_INFO change (release 1.3)
-----------------------------

The ERR_INFO register and ID version 2 were reviewed as a change of the
frozen block before its RTL patch was written. The review was given only
the interface note and the proposed change, and worked concrete cases
through them. That review's findings led to the capture rule (an error in
the cycle of the clearing write is recorded) and the wording of the
interface note in ``fe21317``, but its written list was lost with its
working folder before it was committed. The review was therefore made
again on the same two inputs, the interface note as then committed and
the change written out as behaviour, and the table below is that second
review's. It found no case in which the change differs from the
specification, two rules that could be read two ways and six hazards for
software. The wording they asked for went into the interface note
(``8329c39``); the RTL patch was not changed.

Each finding is covered by a check of the patched testbench (``eco/tb.patch``
at ``bccc843``, now part of ``tb/``),
named by its bench run. ``STATUS`` values are its bits ``[2:0]`` (1 NAN,
2 FRAME, 4 KIND).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Id
     - Case
     - Verdict
     - Covered by
   * - E-1
     - A held FRAME record (0x8001_0421) meets a framing error, a reserved
       kind and both.
     - agrees
     - ``errors``: held record, later errors (record unchanged, ``STATUS``
       the OR)
   * - E-2
     - A held RSVD record (0x8002_0115) meets the same errors; ``RSVD`` must
       land in bit 17.
     - agrees
     - ``errors``: held record, later errors, compared exactly
   * - E-3
     - A held FRAME and RSVD record (0x8003_0134) meets the same errors.
     - agrees
     - ``errors``: held record, later errors
   * - E-4
     - A write of 6 in the core cycle of a new framing error: the new
       message is recorded (0x8001_0221, ``STATUS`` 2).
     - agrees
     - ``errors``: sweep of the error across a write of 6, one turn at the
       write's own cycle
   * - E-5
     - A write that clears one of two set bits keeps the record.
     - agrees
     - ``errors``: sweeps with writes of 2 and 4
   * - E-6
     - A write of 2 with FRAME alone set empties the record; "Requests that
       meet" read as a write of 6 only.
     - spec unclear
     - interface note reworded; ``errors``: sweep with a write of 2
       (0x8002_0106, 4)
   * - E-7
     - A write that clears only NAN keeps the record.
     - agrees
     - ``errors``: sweeps with a write of 1, with and without a record
   * - E-8
     - A core reset in the middle of a message empties ``ERR_INFO``.
     - agrees
     - ``core_reset``: key cut after each of its beats, reads ERROR during
       the reset and 0 after it
   * - E-9
     - The first beats after a core reset start a new message.
     - agrees
     - ``core_reset``: beats 3 and 4 queued during the reset, reads 0 to 10
       fabric cycles after it, then 0x8001_0221 (0x8002_0100 for kind 0)
   * - E-10
     - A read in the capture cycle returns the value from before it.
     - agrees
     - ``errors``: read sweep, which must turn at the same step as a write
       sweep
   * - E-11
     - A read under way when a core reset asserts may return the old record.
     - hazard
     - interface note (discard such a read); ``core_reset``: reset at each
       core cycle of a read accepts ERROR, the old record or 0
   * - E-12
     - A badly framed query (0x8001_0213, 0x8001_0403), also with an Inf.
     - agrees
     - ``errors``: one error at a time
   * - E-13
     - The tile must be kept on every first beat, queries and reserved kinds
       included.
     - hazard
     - ``errors``: a query and a kind-5 message after a key for tile 2
       (0x8001_0213, 0x8001_0315)
   * - E-14
     - Reserved kind with ``last`` on beat 1 (0x8003_0134).
     - agrees
     - ``errors``: one error at a time, and on a held record
   * - E-15
     - Reserved kind with ``last`` on beat 3: recorded at beat 1, FRAME at
       beat 3.
     - agrees
     - ``errors``: kind 4 read after beat 1 and after beat 3
   * - E-16
     - Reserved kind with no ``last`` by beat 4; a fifth beat starts a new
       message.
     - agrees
     - ``errors``: eight kind-4 beats (0x8002_0134, 6)
   * - E-17
     - A record emptied between a reserved kind's first and ending beat
       records the same message again, for its framing.
     - hazard
     - ``errors``: record emptied before the end (0x8001_0334, 0x8001_0434),
       and a sweep with a write of 4
   * - E-18
     - ``BEATS`` of 4 needs three bits; a kind-0 record reads 0x8003_0100.
     - agrees
     - ``errors``: one error at a time, every unused bit 0
   * - E-19
     - The opening sentence called ``BEATS`` the message's beat count.
     - spec unclear
     - interface note reworded; ``errors``: kind 4 read after beat 3
       (``BEATS`` 1)
   * - E-20
     - Kind and tile of later beats are ignored.
     - agrees
     - ``errors``: kind and tile of later beats (0x8001_0221)
   * - E-21
     - ``VALID`` equals FRAME or KIND, but the two are read by separate
       accesses.
     - hazard
     - interface note (read ``STATUS`` first); ``errors``: 40 random errors
       and writes, ``VALID`` checked at every read pair with the stream idle
   * - E-22
     - A new error between the handler's read and its write-back.
     - hazard
     - interface note (handler sequence); ``errors``: handler write-back of
       2 and of 6
   * - E-23
     - A fabric reset during a clearing write.
     - agrees
     - ``fab_reset``: write of 6 cut at each fabric cycle of its access
   * - E-24
     - ``ID`` reads 0x534E_02 and ``LANES``; software tests for 0x02 or more.
     - agrees
     - every run's ``ID`` check, ``[31:8]`` exactly
   * - E-25
     - Only 0x024 leaves the unmapped set.
     - hazard
     - ``registers``: every word from 0x000 to 0xFFC; ``core_reset``:
       0x024 during a reset answers ERROR
   * - E-26
     - A write to ``ERR_INFO`` changes nothing and is not a ``STATUS`` write.
     - agrees
     - ``errors``: write of 6 to 0x024 with a record held

Three of the review's proposed tests cannot be built as written, because the
testbench may not look inside the design: the core-side strobe of E-4 and
E-10, for which the phase-aligned sweeps stand in, and the every-edge
assertion of E-21, which is checked at the ports instead.
