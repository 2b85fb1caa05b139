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
