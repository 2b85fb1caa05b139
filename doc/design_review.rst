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
     - Every clock gate in front of registers with a reset is forced open
       while its domain is in reset. Revision 2.1's data gates hold
       registers without a reset and are not.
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

Revision 2 hold budgets and spares
----------------------------------

Revision 2's hold budgets at the partition boundaries, the stream inputs'
delay cells and the spare cells were reviewed before the first build. The
review was given only the specification, the run record "Top hold cells
and NORM's clock insertion" and the proposed changes (the plan's sections
on NORM's outputs, the stream inputs and spare cells as first written, and
the diff of NORM's constraints, the placement script and the top's
settings). It worked the cases below with figures from the record and from
the cell library, and ran nothing of the design. Its diff did not hold the
layout measure's change (``5e5afd0``), which already counts every delay
cell, so H-13 had been met before the review. The table is the review's
own, with its ids.

.. list-table::
   :header-rows: 1
   :widths: 5 15 60 8 12

   * - Id
     - Case
     - Finding
     - Verdict
     - Covered by
   * - H-1
     - NORM output budget against NORM's hold share
     - At the load the plan assumes (the cell ahead of NORM's port buffer,
       about 0.72 fF), ``nm_*`` needs 60 - 35.6 = 24.4 ps (850) and 24.6 ps
       (1 GHz) at FF. One HB3xp67 does it (27.9 ps, 26.5 ps early).
       ``cv_out_*`` needs 31.9 and 30.5 ps, and one HB4xp67 does it
       (36.4 ps, 34.6 ps early). The diff constrains ``nm_valid`` and
       ``nm_data*``, which are 257 outputs. The plan's 258 is 256 data bits
       plus valid and ready, and ready is an input. That makes 257 HB3 and
       138 HB4, 395 cells and 36.4 um2. NORM then reads 7.95% to 8.02% at
       850 MHz and 8.39% to 8.47% at 1 GHz. The lower figure counts the new
       cells in the denominator too. With any mix of HB cells the range is
       7.62% (all HB1) to 8.13% (all HB4) at 850 MHz and 8.06% to 8.58% at 1 GHz, so
       the 1 GHz grade is over 8% in every case. To stay under 8% at 1 GHz,
       16.1 to 17.7 um2 must be freed inside NORM, about 220 to 240 cells at
       NORM's mean of 0.074 um2. The plan relies on padding "below" to free
       it, but none of the sections reviewed frees anything inside NORM.
     - fault
     - first build: NORM hold share in make measure, 850 MHz and 1 GHz
   * - H-2
     - NORM output budget against setup at SS
     - The plan's 56 to 83 ps are cell_rise values. At SS, cell_fall is
       larger: HB3xp67 72.7 ps and HB4xp67 98.3 ps at 0.72 fF, and 107.8 ps
       for HB4 at 1.44 fF. With the late derate, the worst case at 0.72 fF
       leaves ``nm_*`` at +255.7 / +167.1 ps and ``cv_out_*`` at
       +227.2 / +132.6 ps (850 / 1 GHz). The top's worst path from NORM's
       pins keeps +376.9 / +173.4 ps. Setup is met, but the plan's "above
       +150 ps" (``cv_out_*`` at 1 GHz) and "more than +190 ps" (top at
       1 GHz) are not. If the cell drives NORM's 10 fF port load (H-3), the
       HB4 costs 180.7 x 1.05 = 189.7 ps, and ``cv_out_*`` keeps +46.1 ps at
       1 GHz (top +86.9 ps).
     - fault
     - first build, 1 GHz: NORM output setup at SS and the top's paths from
       ``u_norm`` at SS, both edges
   * - H-3
     - Load behind NORM's output delay cells
     - NORM times its outputs into the 10 fF of its budget, while the top
       times NORM's view at the real pin load. If the hold cell drives the
       pin, the difference is large, because HB cells are weak. At FF one
       HB1xp67 gives 50.2 ps at 10 fF but only 22.2 ps at 2.88 fF (BUFx2
       25.0 and 15.1 ps). At 10 fF one HB1 clears both buses in NORM's own
       check (44.3 ps early on its faster edge, against 24.6 and 31.9 ps). The top would then
       get about 3.9 ps less than NORM counted for every fF by which its pin
       load is below 10 fF. At 2.88 fF that shortfall is 28.0 ps, more than
       the 22 ps move in the budget. The output slew of an HB cell at 10 fF
       at SS is 217 to 225 ps, against the library's 320 ps limit.
     - hazard
     - first build: master and load of each NORM output cell from its final
       DEF, and the top's ``u_norm`` groups in make hold-groups at the tree
   * - H-4
     - Budget derivation: double counting, both grades
     - There is no double count. The offsets (24.7 and 35.3 ps) come from
       the release trees. The 22 ps move is the BUFx4 tree against
       release-1.2 1g. Their sum is therefore the BUFx4 tree's own offset,
       and for ``cv_out_*`` that is 39.5 - (-17.7) = 57.2 ps against 57.3.
       NORM's 10 ps margin replaces the top's, so offset plus move puts the
       top exactly at its margin in a tree that moves by that much. The
       budget is in ps and uses the larger offset (1 GHz), so it holds in
       both grades. The 22 ps, however, is the ``cv_out_*`` group's move.
       The worst ``nm_*`` endpoint moved 13.8 ps (10.7 to -3.1), which gives
       24.7 + 13.8 = 38.5, or 40 ps. At 40 ps an HB2 would do instead of an
       HB3 on 257 bits, saving 3.6 um2 (0.1 point of NORM). The SDC comment
       says the top's capture moved 22 ps, but the record has 32.4 ps
       (``u_tx``) and 43.0 ps (``cv_out_*`` capture). The 22 ps is the move
       relative to NORM's launch.
     - agrees
     - (derivation only)
   * - H-5
     - Top groups ``u_norm -> u_tx`` and ``u_norm -> u_sequencer`` in the
       record's trees
     - We take NORM's own slack as unchanged by its root cell, since its
       budget counts from its own mean register arrival. The top's worst
       slack at the tree after NORM's padding is then as follows (release
       850, release 1g, BUFx12f, BUFx4). ``u_tx``: +35.8 / +35.3 / +30.6 /
       +21.5 ps. ``u_sequencer``: +41.8 / +34.7 / +41.5 / +12.8 ps. All of
       these clear the 10 ps margin, so the tree's repair adds nothing there.
       In the BUFx4 tree, however, ``cv_out_*`` sits 2.8 ps above the margin,
       inside the 10 to 15 ps band. The route repair padded the ``u_tx`` bus
       up to about 16 ps (release), 28 ps (BUFx12f) and 40 ps (BUFx4). Both
       NORM groups are below 40 ps in the BUFx4 tree, and ``u_tx`` clears
       the BUFx12f bound by only 2.6 ps. A tree like the BUFx4 trial's
       therefore still gets route-stage cells on NORM's 1,162 endpoints.
     - hazard
     - make hold-groups at the tree and with HOLD_GROUPS_STAGE=route, on the
       three trials rebuilt with the budget
   * - H-6
     - Offset taken worst against worst
     - NORM pads each bit only until its own slack reaches 60 / 70 ps. Two
       kinds of bit can therefore end up lower at the top than H-5 shows. A
       bit whose own offset is larger than 24.7 / 35.3 ps ends up lower by
       the excess. A bit already above 60 / 70 ps in NORM gets no cell and
       keeps its present top slack. In release-1.2 1g, 240 ``u_tx``
       endpoints were within 10 to 15 ps. The record does not pair the bits,
       and it reads NORM on extracted wires but the top at the tree.
     - open
     - make hold-groups at the tree: each bit's NORM slack against its
       worst top endpoint
   * - H-7
     - Port delay cell, as inserted
     - The text puts HB4xp67 in place of the BUFx2. The diff instead runs
       ``insert_buffer -net`` on the pin's net. In our trial this gave pin,
       then HB4xp67, then the existing BUFx2, in both the router and
       OpenROAD. It returned the instance, so ``set_dont_touch`` took. It
       appended a 1 to the given name (``port_delay_a1``). The router warned
       that HB4xp67 is dont_use (the platform's list has ``*xp*``) and put
       it in anyway. Every port therefore keeps its BUFx2, and the HB4
       drives only the BUFx2's 0.51 fF input: 69.6 ps rise and 94.8 ps fall
       at SS, not the plan's 52 ps. A script that looks for
       ``port_delay_<port>`` by its exact name will miss the cells.
     - fault
     - first build: master, name and fan-out of the port cells in the
       placed DEF
   * - H-8
     - Stream input setup at SS, both grades
     - After the 470 ps input delay and 35 ps of uncertainty, the path has
       671 ps at 850 MHz and 495 ps at 1 GHz. ``rx_valid`` into the skid
       entry's clock gate keeps +234.5 / +83.1 ps today. In place of the
       BUFx2 at 1.44 fF, the HB4 costs (82.9 - 24.4) x 1.05 = 61.4 ps rising
       and (107.8 - 27.7) x 1.05 = 84.1 ps falling. In series, as the diff
       inserts it, it costs 73.1 and 99.5 ps. At 1 GHz that leaves
       +21.7 / -1.0 ps in place of the BUFx2 and +10.0 / -16.4 ps in series,
       at worst, against the plan's +30 ps. At 850 MHz, +135.0 ps or more
       remains. The data bits' +177 ps becomes +129.5 ps (falling, in
       series). The placement's setup repair runs before the insertion, and
       dont_touch keeps later repairs from resizing the cell, so a miss has
       to be mended on the clock gate's path. The record does not show that
       ``rx_valid`` needs the delay at all: its endpoints are not among the
       528 skid-entry endpoints (264 bits x 2).
     - fault
     - first build, 1 GHz: setup at SS on ``rx_valid`` into the ``u_rx``
       clock gates after the tree and on the final layout
   * - H-9
     - One HB4 against the stream inputs' hold at SS
     - The worst slack at the tree is -37.3 / -43.5 / -50.0 ps (release 850,
       release 1g, BUFx4). The early rising-edge gain is 55.6 ps in place of
       the BUFx2 and 66.1 ps in series, against 49.4 ps from the plan's
       52 ps. The worst after is +18.3 / +12.1 / +5.6 ps in place of the
       BUFx2 (the BUFx4 tree is 4.4 ps under the margin) and
       +28.8 / +22.6 / +16.1 ps in series. The plan's figure would give
       +12.1 / +5.9 / -0.6 ps. In the diff's form, one HB4 clears the tree's
       margin in all three trees. All three results lie below the 28 to
       40 ps up to which the route repair padded in the 1 GHz trials, so
       "the repair adds little" holds only at the tree. At FF the cell adds
       26.5 or 33.2 ps early, and the group was worst at SS in every run.
     - hazard
     - make hold-groups on ``rx_* -> u_rx`` at the tree and at the route
       stage, with the cells counted per group in the final DEF
   * - H-10
     - Top hold share against the 4.0% target
     - The 266 port cells take 27.1 um2, 0.95 point of the top. The repair
       put 29.4 / 39.0 / 52.4 / 78.7 um2 on ``rx_* -> u_rx`` in the record's
       four runs, so the saving is at most 2.3 um2 at 850 MHz. The groups
       that neither change touches (``u_rx -> u_sequencer``, sequencer and
       station groups, ``u_tx``, scan, fabric clock, others) held 92.8 /
       43.3 / 73.6 / 91.4 um2. Even with NORM's buses at zero, the top would
       be at 4.19% / 2.51% / 3.52% / 4.05% by the record's count. That is
       over 4.0% at 850 MHz and in the BUFx4 tree. The plan's own count also
       takes in the 925 to 1,098 other HB cells of each top, 1.9 to 2.2
       points at HB1 area. NORM's fallback, with the cells on the top's
       side, adds 36.4 um2, or 1.27 points (5.46% at 850 MHz). The plan
       gives no mechanism for that fallback.
     - hazard
     - first build: top hold share in make measure, 850 MHz and 1 GHz, and
       make hold-groups per group
   * - H-11
     - Which ports get the delay cell
     - The inbound interface has 256 data bits, an 8-bit sideband, valid and
       ready, which is the plan's 266. The skid entries take 264 of them, so
       the 266 include ``rx_valid`` and the ready output. The diff's loop
       matches every pin named ``rx_*`` and does not test its direction. On
       an output net, ``insert_buffer -net`` put the cell between the driver
       and the pin in our trial. The ready output therefore takes an HB4 that drives its pin, at up to
       123.0 to 148.0 ps at SS (HB4 falling at 2.88 to 5.76 fF), against its
       470 ps output budget, although it has no hold need.
     - fault
     - first build: the placement log's "port delay cells" count (265, or
       264 without ``rx_valid``), and setup at SS on the ready output
   * - H-12
     - Both changes in shift mode at FF
     - NORM's shift constraints carry the same -50 / -60 ps, and the top
       keeps the ``func`` budgets of ``rx_*`` in shift. The functional
       paths' hold at FF is therefore the same in both modes. The new cells
       only add delay at FF: 26.5 ps (HB3) and 34.6 ps (HB4) early in NORM,
       and 26.5 to 33.2 ps at the top's pins. They sit on the port branch,
       not on a scan hop, so no shift path loses hold because of them.
     - agrees
     - flat timing, hold at FF in shift
   * - H-13
     - What the layout measure counts
     - The measure counts cells named ``hold<N>``. The plan now counts every
       HB*xp67 and every cell that hold repair named, but the diff leaves
       the measure as it is. The 266 ``port_delay_*`` cells (0.95 point of
       the top) and the 925 to 1,098 other HB cells per top (1.9 to 2.2
       points) would be left out. Against the plan's own definition, make
       measure would read the top about 3 points low.
     - fault
     - first build: make measure against a count of HB*xp67 masters in the
       final DEF
   * - H-14
     - Where NORM's new budget is held
     - The diff changes NORM's flow constraints only. The port-budget table
       still gives ``nm_*`` and ``cv_*`` a minimum output delay of 0, and the
       budgets also stand in each partition's sign-off configuration, which
       the diff does not touch. NORM's sign-off would therefore check 0 ps
       and pass with +35.6 ps or more even if a rebuild lost the cells. The
       abstract handed over would also carry 0 ps. That leaves the top's
       flat timing as the only check, and it reads +10.7 / +4.2 ps today.
     - fault
     - sign-off on ``attn_norm`` with the port budgets at -50 / -60 ps;
       flat timing, hold at FF
   * - H-15
     - Spare flops as clock sinks
     - At 1% and about 14 cells a group, the tile carries about 19 spare
       flops (270 spares), NORM about 13 (180) and the top about 6 (90). At
       0.46 fF a clock pin that is 8.9 fF on the tile, against about 920 fF
       of its 2,000 flops (1%), and 0.2% of the top's 3,785 registers. The
       load barely matters, but placement does. The record places the top's
       registers within about 6 ps of NORM's latest sink in every run, and
       NORM's +14.0 ps with the BUFx4 moved them +51.2 ps and the share from
       4.99% to 9.19%. A spare flop on a branch of its own that becomes
       NORM's or the tile's latest sink would move the whole top tree in the
       same way.
     - hazard
     - clock report per level with and without ``spare_*`` sinks: the
       view's max_clock_tree_path and the name of the latest sink
   * - H-16
     - Using a spare flop in metal only
     - SDFHx1 has one output, QN. After the spare, the spliced chain is
       therefore inverted, and the chain files need a polarity change as
       well as the new entry. The new function also needs an inversion from
       a spare gate. Connecting SE puts 1.05 fF on a leaf of the
       ``scan_en`` tree. The splice makes two new scan hops. At FF the top's
       scan hops have a median of 15 ps, and 76 to 116 of its 7,619 scan
       endpoints were under the margin at the tree (1.0 to 1.5%). In metal
       only, a hop under the margin can be mended only with a spare delay
       cell, and the groups list none. The plan also does not say whether
       chains are stitched before or after the spares are placed, and both
       happen after the first global placement.
     - hazard
     - scan shift simulation and hold at FF in shift on a trial metal-only
       change that uses one spare flop
   * - H-17
     - Enough spares for a late change
     - At 1%, the top has about 90 spares in about 6 groups: 6 flops and
       about 84 gates. The one late change so far (``ERR_INFO``) took 208
       gates and 14 flops. Every spare flop is on the core clock, yet some
       of the top's groups sit at the AHB slave, whose registers are on the
       fabric clock (192 endpoints). A change on the fabric side therefore
       has no spare flop it can use.
     - hazard
     - (plan: spare count and clock per level)
   * - H-18
     - Spares in the denominators
     - Leaving spares out of the hold and SLVT denominators makes each share
       larger. At about 1% of area, NORM's 8.39% at 1 GHz would read 8.31%
       with spares included, so the choice is conservative. Two points must
       be stated. First, spares must leave the numerators too, because under
       the plan's definition a spare HB cell would count as a hold cell, and
       a spare SLVT cell as SLVT. Second, with spares, utilization is about
       0.5 point above the starting figure (52% becomes about 52.5% on the
       tile), and the floorplan check must know which figure it compares.
     - agrees
     - first build: make measure with and without ``spare_*``

What changed after the review:

- H-1: the padding of the route and finish repairs is removed at every
  level (plan, "Padding in the repairs"), which frees 1.8 points of NORM
  at 850 MHz and 1.1 at 1 GHz, and H-4's tighter ``nm_*`` budget (-40 ps)
  needs an ``HB2xp67`` in place of an ``HB3xp67``.
- H-2 and H-8: setup costs are taken on the slower edge with the late
  derate. ``rx_valid`` gets no delay cell (H-8).
- H-7 and H-11: the delay cell is inserted at placement, before any port
  buffer exists, so it is the port buffer. Only inputs matching
  ``rx_data*`` and ``rx_sb*`` get one, and the count is checked in the
  placement log (264).
- H-14: NORM's sign-off configurations of both grades hold the new output
  minimums, and the plan's port-budget table gives them.
- H-16 and H-17: each spare group also holds a delay cell for hold in a
  metal-only change, the top's spares are sized at 1% of its cells like
  the other levels', and the groups beside the AHB slave carry flops on
  ``fab_clk``. Chains are stitched before the spares are placed.
- H-3, H-5, H-6, H-9, H-10, H-15 and H-18 are checked on the first build by
  the run or test in their row.


Revision 2.1 clock gates
------------------------

Revision 2.1's clock gates (the plan, "Power on the workload") were reviewed
before the first build. The review was given only the requirements, the
plan with the proposed changes, the interface note and the run record
"Release 2.0: where the workload's power goes", with the cell library's
views and the sign-off command's description of its checks. It ran nothing
of the design. The text and table below are the review's own, with its ids.

This review covers the clock gates that the plan proposes for revision 2.1
under "Power on the workload". They gate the SRAM macros' clocks (with
``ce``) and their read registers (with ``read_done``), the tile's pipeline
registers and NORM's free-running registers. We worked from the requirements, the plan,
the interface note and the breakdown of release 2.0's power on the workload,
with the ASAP7 Liberty views (sequential and buffer cells in LVT and RVT at
SS, TT and FF, and the ``fakeram_256x128`` and ``fakeram7_256x32`` views and
model) and the sign-off command's description of its mutant, timing and
gating checks. Library figures were interpolated from the tables at the
stated slew and load. We ran nothing of the design, so there was no
simulation, synthesis, layout or sign-off run, and every figure below comes
from those documents or the library. Where a row says nothing else, cells
are LVT at SS (0.63 V, 100 C) with a 40 ps input slew, a gate drives one
``BUFx4`` leaf through about 2.5 fF, the wire from the SRAM gate to its macro
leaf is taken as 2 fF, and 15 ps is allowed for the 5% derates on the clock
paths that a launch and its gate do not share.

Library figures used
~~~~~~~~~~~~~~~~~~~~

=====================================================  ====================  =============
Figure                                                 LVT                   RVT
=====================================================  ====================  =============
``ICGx1`` enable setup, clock slew 40 to 80 ps         52 to 60 ps           71 to 79 ps
``ICGx1`` enable hold at FF                            -14 to -22 ps         -17 to -25 ps
``ICGx1`` clock to output into 2.5 fF                  29 ps                 40 ps
``ICGx1`` clock to output into 4.3 fF, SS and FF       38 and 19 ps          51 and 24 ps
``ICGx1`` load at which its output slew is 100 ps      8.3 fF                6.7 fF
``ICGx4`` into 23 fF, delay and slew                   56 and 72 ps          not read
``ICGx8DC`` into 23 to 30 fF, SS and FF                35 to 39, 19 to 21    not read
``ICGx8DC`` enable setup, clock slew 40 to 80 ps       92 to 102 ps          not read
``BUFx12f`` into 23 to 30 fF, SS and FF                34 to 37, 19 to 21    not read
``BUFx4`` into 23 and 46 fF, slew                      74 and 141 ps         not read
``BUFx4`` into 23 fF, delay at 40 to 80 ps input       64 to 73 ps           not read
``SDFHx1`` clock to ``QN``, SS and FF                  71 and 38 ps          96 and 48 ps
``HB1xp67`` into 3 fF, SS and FF                       47 and 24 ps          61 and 30 ps
fakeram clock to ``rd_out`` (typical view only)        218 ps                same view
fakeram input setup and hold (typical view only)       50 and 50 ps          same view
fakeram clock energy, 256x128 and 256x32               1.345 pJ an edge      same view
=====================================================  ====================  =============

The fakeram views are characterized at one point (0.7 V, 25 C), so sign-off
uses them at every corner with its 10% derate.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 20 57 7 18

   * - Id
     - Case
     - Finding
     - Verdict
     - Covered by
   * - P-1
     - Enable from a stage register of the same partition, gate one tree
       level before its registers, both grades.
     - The gate needs its enable 52 to 60 ps (RVT 71 to 79 ps) before the
       rising edge at its own clock pin, and that pin leads the registers
       that launch the enable by one gate and one leaf, about 100 ps. From a
       register (71 ps to ``QN``) this leaves about 720 ps for logic and wire
       at 1,000 ps and 895 ps at 1,176 ps, about 690 and 870 ps with RVT
       gates, and 70 ps less where a tree level sits under the gate (P-6).
       The plan should require that every enable is a register of the same
       partition and clock plus logic within that budget, timed at the
       gate's own clock pin, with an enable slew of 40 ps or less (from 40
       to 80 ps of slew the setup grows by 5 to 9 ps).
     - holds
     - Sign-off setup at SS in func, both grades. The early run of each
       level.
   * - P-2
     - Gates whose enable is a partition input port (tile ``in_data`` on
       ``bc_valid``, NORM ``beat_data``, ``acc_data_q`` and ``set_*_q`` on
       ``cv_in_valid``, ``pt_acc_valid`` and ``pt_set_valid``).
     - These groups are the partitions' port registers, so the first
       sequential point of each valid port becomes a gate. The port budgets
       give the partition's half of an input path about 80 ps for a
       register. With a gate it needs the input buffer, 52 to 79 ps of gate
       setup and the gate's 100 to 170 ps lead on its registers, 190 to
       290 ps of the 480 ps at 1 GHz. The top's ``rx_valid`` into the skid's
       gates, the same structure with a 470 ps input delay, keeps only
       +83.1 ps at 1 GHz. If sign-off's port-skew item counts the gate, its
       clock pin lies 100 to 170 ps from the mean, outside the ASAP7 window
       of 5% of the period or 30 ps. We propose that these four gates are
       either dropped, which costs about 0.12 mW of the tile's saving and
       0.8 mW of NORM's (NORM still saves about 20%), or timed as port
       endpoints with their inside half written into the port budgets, and
       that the early run settles which before layout.
     - hazard
     - Early run of the tile and NORM. Sign-off clocks (port skew) and
       setup at SS in the 1 GHz grade.
   * - P-3
     - SRAM gate enabled by ``ce``, setup at the gate's clock pin.
     - In release 2.0 ``ce`` had to reach ``ce_in`` 50 ps before the macro's
       clock pin, which sits one ``BUFx12f`` (34 to 37 ps) after the input
       net of the register leaf. The gate moves the check onto that net with
       52 to 60 ps of setup (71 to 79 ps RVT), so ``ce`` must settle 37 to
       64 ps earlier than before, while the address and data gain the gate's
       delay. A ``ce`` launched by a register still has about 750 ps at
       1 GHz, but the read scheduler's ``ce`` may be deeper than that today.
       The plan should require ``ce`` from a register plus at most the logic
       of P-1, with its slack at the gate read from the early run in both
       grades.
     - hazard
     - Sign-off setup at SS on each SRAM gate's enable, both grades. Early
       run of the tile.
   * - P-4
     - SRAM gate placed on the input net of the register leaf nearest the
       macro's clock pin.
     - In release 2.0 every register leaf was free-running, so that net was
       ungated. In revision 2.1 the nearest registers will often be the
       macro's own ``rdata`` (the fakeram clock and ``rd_out`` pins lie on
       the same edge), and the input net of their leaf is the output of the
       new ``rdata`` gate on ``read_done``. The macro's clock is then gated
       by ``ce`` and ``read_done`` together and gets an edge only where the
       cycle before also enabled it, so at least the first access of every
       burst is lost (every write, if ``read_done`` follows reads only). The
       flow step that takes SRAM clock pins off the tree and hangs them on
       new leaves must change as well, because reconnecting the macro's pin
       would bypass the gate. We propose that the flow moves the gate's
       clock pin onto a net that no clock gate drives, found by query, with
       the ``BUFx12f`` leaf between the gate and the macro.
     - fault
     - Sign-off equiv (macro inputs and clock source), gatesim of the
       ``workload`` run on the final netlist, the SRAM arrival table.
   * - P-5
     - SRAM clock pins arrive one gate delay later than in release 2.0.
     - ``ICGx1`` into the ``BUFx12f`` pin and 2 fF of wire adds 38 ps at SS
       and 19 ps at FF (RVT 51 and 24 ps). Insertion stays within its limits,
       since the first flat worst of 425.2 ps becomes about 476 ps against
       530 and 600 ps. Every macro input (318 a tile) needs 19 to 24 ps more
       hold at FF, about one more ``HB1xp67`` each (24 ps at FF, 47 ps of
       setup at SS), 36% over the tile's 895 hold cells. The SRAM pins were
       at the late end of the tile's sinks (the ``BUFx4`` leaves made them
       the latest, and ``BUFx12f`` moved them 15 ps earlier), so the extra
       delay can take the 37 ps spread past the 60 ps budget, and with
       181.4 ps as the mean inside delay the pins can reach 238 to 251 ps
       against the 240 ps inside budget. We propose making the gate the macro's leaf
       instead. ``ICGx8DC`` into 23 to 30 fF gives 35 to 39 ps at SS and 19
       to 21 ps at FF with 38 to 48 ps of slew, against ``BUFx12f``'s 34 to
       37 and 19 to 21 ps, so arrival, spread and hold stay as measured, at
       the cost of 92 to 102 ps of setup for ``ce`` (P-3).
     - hazard
     - Flat arrival table of the SRAM clock pins against 240 ps and the
       60 ps spread. Sign-off hold at FF. Hold cell share per level.
   * - P-6
     - Drive of each pipeline gate, and the claim that it sits one tree
       level before its registers.
     - ``ICGx1`` reaches the 100 ps clock slew limit at about 8.3 fF (LVT)
       or 6.7 fF (RVT) at SS, and gives 142 ps at 12 fF. The gate over
       ``u_value.terms`` (352 flops, about 15 leaves of 24) carries 8 fF of
       ``BUFx4`` pins before any wire, and ``high_products``,
       ``low_products`` and NORM's ``acc_data_q`` are of the same size. Those
       gates need ``ICGx4`` (72 ps at 23 fF) or larger, or a tree level
       under them, and with that level the gate leads its registers by about
       170 ps. The plan should name the gate cell by group size (``ICGx1``
       only up to about 6 fF) and budget the enables of large groups for two
       levels.
     - hazard
     - ``make clock-slew`` on every gate output at SS and FF. Sign-off
       electrical.
   * - P-7
     - The slew table's ``BUFx4`` row, from which the leaves under the gates
       will be sized.
     - The table gives ``BUFx4`` into 23 or 46 fF as 41 or 74 ps. In the LVT
       SS view those are its slews at 11.5 and 23 fF, and at 23 and 46 fF it
       gives 74 and 141 ps. A register leaf of 25 fF then reads about 80 ps
       rather than 44 ps, and twice a ``BUFx4``'s planned load is over the
       100 ps limit. The routed worst pin of 84 ps (the SRAM's former
       ``BUFx4`` leaf at about 27 fF) agrees with the library. We propose
       correcting the row and the note on the 25 fF leaf.
     - fault
     - ``make clock-slew`` on the final layouts.
   * - P-8
     - Partition clock ports in the 1 GHz grade, whose five ports arrive
       20.0 ps apart at SS against the 20 ps budget.
     - The top's tree balances the sinks flat, so a partition's port arrives
       earlier by whatever its inside insertion grows. The gates change the
       tile's inside (about 1,700 flops behind new gates) and NORM's (about
       1,400) by different amounts, and every picosecond of difference in
       the wrong direction takes the ports past 20 ps. The plan's own history
       shows the scale, since a root buffer 14 ps faster was the difference
       between 23 ps and the budget. The proposal has no step that matches
       the insides again. We propose that, once both partitions carry their
       gates, each inside insertion is measured at SS, NORM's
       ``root_delay`` cell (or the tile's) is chosen again to match them,
       the top's tree is rebuilt, and the five port arrivals of both grades
       are listed in the arrival table.
     - fault
     - Flat arrival table of the five partition clock ports, both grades.
       Sign-off clocks at the top.
   * - P-9
     - NORM's output hold budgets (minimum output delay -40 ps on ``nm_*``
       and -60 ps on ``cv_out_*``).
     - The budgets keep 1.5 and 3.4 ps over the figures they came from
       (24.7 + 13.8 and 35.3 + 21.3 ps), which were measured on release
       1.3's trees. Port budgets count from the mean arrival at NORM's port
       registers, and three of those groups (``beat_data``, ``acc_data_q``,
       the set registers) move behind new gates, so that mean moves with
       their gates, and the top's tree is rebuilt around the new NORM view. A
       2 ps move uses up the spare on ``nm_*``. We propose that both offsets
       and the top's move are measured again on the revision 2.1 trees and
       the two minimums derived again before the budgets are frozen.
     - hazard
     - Top hold at FF on the ``u_tx`` entries and the sequencer's converter
       registers in both modes. NORM's port budgets in its sign-off configuration.
   * - P-10
     - Scan shift through the new gates, and the SRAMs in shift.
     - With the test enable on ``scan_en`` every gate is open in shift, so
       every chain shifts as in release 2.0. The SRAM gates are open too, so
       the macros are clocked in every shift cycle with whatever ``ce``,
       ``we_in`` and address the shifting registers give, as the ungated
       macros were. The flow's shift constraints leave ``scan_en`` free, so
       the gated registers stay timed there (a gate whose test enable is
       held at 1 passes no rising edge in the flow's timer), and sign-off
       holds it at 1.
     - holds
     - Scan shift simulation through every chain. Sign-off slack in shift.
   * - P-11
     - The plan's statement that scan shift and capture clock every
       register as before.
     - In capture ``scan_en`` is low, so a gated register captures only
       where its functional enable is 1. In release 2.0 the tile's 2,294
       and NORM's 1,672 free-running flops captured on every capture pulse.
       After the change about 1,700 and 1,400 of them capture only when the
       pattern sets their stage valid. We propose that the plan says so,
       that the source register of every enable is on a chain, and that the
       scan simulation adds one capture cycle with the enables set both
       ways.
     - fault
     - Scan shift simulation with one capture cycle.
   * - P-12
     - Hold at FF on shift hops between registers behind different gates.
     - Chains are stitched by location, so a chain crosses between one
       gate's group and a free-running neighbour or another gate's group
       many times. Each hop is ``QN`` to ``SI`` with no logic, 38 ps at FF,
       against 5 ps of ``SI`` hold and the 10 ps uncertainty, and its clock
       paths now part at or above the gates. In the plan's skid case the
       same pairing in func (33.0 ps to output and 8.4 ps of logic, capture
       42.2 ps late at FF) put 251 of 267 endpoints under the margin. We
       propose that a chain runs through one gate's group before it moves
       on, that neighbouring groups' gates hang from one tree buffer, and
       that each level's hold cell share is compared with release 2.0's.
     - hazard
     - Sign-off hold in shift at FF. Hold cell share per level. Scan shift
       simulation.
   * - P-13
     - Hold at FF on direct paths that now launch and capture behind
       different gates.
     - NORM's ``beat_data`` (new gate on ``cv_in_valid``) is copied into
       ``first_data`` and ``second_data`` (existing gates), 512 direct paths,
       and the tile's ``in_data`` (new gate on ``bc_valid``) feeds the
       macros' ``wd_in`` and the query buffer words directly. The clock paths
       of each pair now part above both gates, which is the structure of
       "Skid to sequencer" (251 of 267 endpoints under the margin, 552
       cells). We propose the skid's remedy for these pairs, with both gates
       hung from one tree buffer so that their late arrivals at FF differ by
       4 ps or less.
     - hazard
     - Sign-off hold in func at FF. Hold cell share per level.
   * - P-14
     - Hold on the enables, and the SRAM read path.
     - Enable hold at FF is -14 to -25 ps and the gate's clock leads the
       launching register by 100 ps or more, so enable hold cannot fail. The
       read path now launches one gate later into ``rdata`` behind its own
       gate. Its 218 ps clock to output (196 ps with the 10% early derate of a
       typical-only view) covers any skew at FF. At 1 GHz setup keeps about
       630 ps after the derated 240 ps, the gate's 51 ps, the 35 ps
       uncertainty, 23 ps of setup and 20 ps of derate.
     - holds
     - Sign-off slack at SS and FF.
   * - P-15
     - Lane products and adder tree gated on the operand valid, at a row end.
     - The adder tree's registers (``u_score.u_dot.partial`` and
       ``block_sum``) load one and two stages after ``products``, and in
       release 2.0 they are free-running, so the data in each stage is valid
       only under its own stage valid. With the operand valid as their
       enable they miss the last item of every burst. The last word of a row
       (slot 63, chunk 3) enters ``products`` on edge k, but the operand
       valid is already low on edge k+1 where ``partial`` must take it, so
       the last slot waits for the next row, and the last row never ends.
       Each gated stage must take the valid of the data at its inputs,
       delayed one stage per register, as the value side does with
       ``v2_valid`` and ``v3_valid``.
     - fault
     - Bench ``workload`` run (every row's last slot counts, and the last
       row must end).
   * - P-16
     - Valid and control registers placed behind the gate of the data they
       qualify.
     - A register behind a gate cannot change while the gate is closed. If
       ``v3_valid`` sits behind the gate of ``terms`` (enabled by
       ``v2_valid``), it stays high after the last slot and the accumulators
       add the last term again in every cycle until the next row. The same
       holds for a first-slot flag, ``R``, a pointer or a counter. The plan
       should require that only data registers go behind the new gates, and
       that valid and control registers stay on the free clock.
     - hazard
     - Bench ``workload`` run and its stall runs.
   * - P-17
     - Core reset in mid-row with a gated register that has a synchronous
       reset.
     - The core reset acts on clock edges, so a register behind a gate that
       is closed during reset keeps its old value. NORM's divider and
       partial-set registers are the likeliest to carry a reset or a count.
       A core reset in mid-division, with the divider's step count behind a
       gate on its load, leaves the count where it stopped, and the first
       division after the reset starts from it. The plan should require that
       a gated register with a reset has the synchronized core reset in its
       gate's enable (load or reset), or stays ungated.
     - hazard
     - Bench runs with a core reset alone in mid-row and after a random
       start. Gatesim from random starts and from all ones.
   * - P-18
     - A macro whose output is undefined after an enabled edge with
       ``ce_in`` low.
     - The fakeram model drives ``rd_out`` to X after such an edge. With the
       clock gated by ``ce`` no such edge occurs and ``rd_out`` holds the
       last read, so the simulations lose their check that nothing uses
       ``rd_out`` after an idle cycle. This is sound as long as ``ce_in``
       stays driven by ``ce`` (not tied high), so that a gate stuck open
       behaves as release 2.0, and ``rdata`` loads only in the cycle after an
       enabled edge. We propose an assertion in the SRAM wrapper that
       ``read_done`` is high only in the cycle after ``ce``.
     - holds
     - The wrapper's assertion in every bench run and in gatesim.
   * - P-19
     - Output backpressure, stalls, operands held while a lane is idle, and
       the formats' special values.
     - Release 2.0 clocks these registers in every cycle, so none of their
       pipelines can hold a stage. Stalls act where reads are issued, and
       NORM's output waits for credits before it starts, so gating each stage
       on the valid of its own data changes nothing under ``tx_ready`` low
       or a stall. Both multiplier inputs (``operand`` and ``rdata``) are
       gated, so the multipliers hold between valids. No proposed enable
       depends on a data value, so zeros, saturation, the Inf and NaN
       substitution and the zero output take the same path as before.
     - holds
     - Bench runs with ``tx_ready`` held low and with stalls, and the
       ``row_cycles`` figure.
   * - P-20
     - What the mutant draw does with each new enable.
     - Stuck at 0 or inverted, an enable stops or misplaces loads, and the
       ``workload`` run catches it, since every row uses every gate. Stuck at
       1, or widened, it restores release 2.0's clock and changes no port,
       so no bench can catch it. The proof replaces it only if it closes in
       about a minute with the macros cut out, which for the pipeline gates
       needs an invariant along the valid pipeline and for ``rdata``'s gate
       cannot use the macro's held output. At tile size we expect survivors.
       The SRAM gate stuck at 1 changes only the macro's pins while idle and
       is set aside, if ``ce_in`` stays on ``ce``, and test-enable mutants
       are set aside where ``[[inserted]]`` holds ``scan_en`` at 0. Each
       survivor costs one of the 4 misses allowed over 30 or the 6 over 20.
       We propose that each gate is driven by a signal that already has a
       functional use (the stage valid or ``ce``), with no logic of its own
       in the parent or the wrapper, so the draw finds no power-only
       expression, and that a reset term added for P-17 is caught by the
       mid-row reset run.
     - hazard
     - Sign-off mutants on the revision 2.1 RTL in CI.
   * - P-21
     - Whether the expected savings follow from the breakdown.
     - Each macro draws 2 x 1.345 pJ a cycle, 2.287 mW at 850 MHz and
       2.69 mW at 1 GHz. With ``ce_in`` low for 45.5, 45.5 and 72.8% of the
       workload the tile saves 3.75 mW (4.42 mW at 1 GHz), all of it from the
       Liberty part, so the fixed 9.2 mW a tile is not counted twice. The
       tile then draws 18.7 to 19.0 mW (-20 to -21%), NORM 2.1 to 2.5 mW
       (-33 to -43%) and the top, with its own 2.94 mW unchanged, 79.8 to
       81.4 mW (-20 to -21%). The 10% is reached at every level in both
       grades, subject to P-22.
     - holds
     - Sign-off power per level in both grades. ``make power-breakdown``.
   * - P-22
     - The tile's 10% without the SRAM line.
     - Without the SRAM gates the tile saves 1.0 to 1.3 of 23.74 mW, 4.2 to
       5.5% (4.5 to 5.8% at 1 GHz), so its 10% rests on the macros' clock
       energy. That energy is the fakeram views' 1.345 pJ on each edge, the
       same for the 256x128 (1,376 um2) and the 256x32 (344 um2), in views
       characterized at one typical point. We propose that the plan marks
       the SRAM saving and the tile's 10% as estimates that rest on the
       macro views, and gives the tile's saving without them.
     - hazard
     - The plan's power section. Sign-off power.
   * - P-23
     - Reading each change's saving from its own units of the breakdown.
     - The breakdown keeps the clock tree (1.352 mW in the tile) and the
       gates in units of their own and puts ``rdata`` (272 flops, 0.430 mW)
       in the SRAM units, so changes 2 and 3 would read without their
       leaves, and change 1 with ``rdata``. The named groups of change 2 hold
       1,481 flops and 1.97 mW (1,753 and 2.40 with ``rdata``), not 1,700 and
       2.1. The basis says a flop's leaves draw as much again as the flop,
       but the whole tree draws 0.59 uW per free-running flop in the tile
       (1.352 mW over 2,294) and 0.58 uW in NORM, trunk included, against
       1.30 and 1.06 uW a flop. We propose that the breakdown gives each leaf
       buffer to the gate or group it drives, that each change is judged on
       its flops and those leaves, and that ``rdata`` is booked once.
     - fault
     - ``make power-breakdown`` on the revision 2.1 sign-off run.
   * - P-24
     - Free-running groups that the proposal leaves in the tile.
     - ``u_queue.weight_entry``, ``scale0_entry``, ``scale1_entry`` and
       ``rise_entry`` (144 flops, 0.148 mW) load in every cycle with 0.006
       data toggles or fewer, so they hold between pushes like the top's skid
       entries, which are gated. Gating each entry on its push would save
       about 0.14 mW a tile (0.6%), with a pointer decode as its enable. We
       leave the choice open.
     - open
     - ``make power-breakdown``.
