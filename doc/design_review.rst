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
