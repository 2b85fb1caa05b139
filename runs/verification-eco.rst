ERR_INFO testbench for release 1.3
==================================

Release 1.3 adds ``ERR_INFO`` at 0x024, a read-only core-domain register that
records the kind, tile and beat number of the message that raised the first
framing or reserved-kind error, and raises ``ID[15:8]`` to 0x02. The RTL change
stands in ``eco/rtl.patch``. We wrote the testbench change from the interface
specification (*First stream error*, the register table, *Requests that meet*
and *A core reset alone*) as ``eco/tb.patch``, which ``make eco-src`` applies
with the RTL patch to ``build/eco/src``. The twelve runs of
``designs/sosnar_attn-eco.json`` are unchanged.

How the bench checks the register
---------------------------------

- The reference model keeps ``ERR_INFO`` beat by beat. A reserved kind is
  found on the first beat of its message and a framing error on the beat that
  ends it, so the model now also sets ``STATUS.KIND`` on the first beat rather
  than at the end of the message. A write that leaves FRAME and KIND clear
  empties the model's record.
- ``check_core_registers`` compares ``ERR_INFO`` with the model, so every run
  checks the register at each point where it already checked ``STATUS`` and
  the pointers. This catches most bad records in the release's own tests
  (query framing, the random mix of the backpressure runs, the replay sets).
- ``check_id`` and the pipelined ID read expect version 0x02. 0x024 is
  removed from the unmapped list and added to the mapped registers.
- The new test ``test_error_info`` runs in ``test=errors`` after the
  release's error tests. The core reset cases are in ``test=core_reset`` and
  the fabric reset case in ``test=fab_reset``.

An error and an access that meet in one core cycle cannot be placed from the
ports in a single try, and the bench may not probe the core-side strobe. Each
sweep therefore starts every try at the same phase of the two clocks (they
come back to the same phase every 250 core cycles at 1.176 ns, every 2 at
1.0 ns), and moves the message by one core edge per step. The outcome can
then turn at one step only, which is the one whose error falls in the
access's own core cycle. Errors on a first beat turned at step 4 and errors on
a second beat at step 3, for writes and reads alike.

Checks added
------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus
     - Expected
   * - every run
     - ``check_core_registers`` at each idle point
     - ``ERR_INFO`` equals the model
   * - workload, registers, fab_reset
     - ``ID`` read, also behind a core access
     - ``[31:8]`` 0x534E02, ``[7:0]`` LANES
   * - registers
     - reset values, then ``ERR_INFO`` among the mapped words for the size
       and alignment errors (0x026 added), 0x02C added to the unmapped list
     - 0 after reset, ERROR for a size other than word and for 0x026
   * - registers
     - read of every word from 0x000 to 0xFFC
     - OKAY at 0x000, 0x004 and 0x010 to 0x024, ERROR elsewhere
   * - registers
     - writes of 0xFFFF_FFFF (record empty) and of 0 (kind 0 recorded) to 0x024
     - OKAY, ``ERR_INFO`` unchanged (0, then 0x8002_0100)
   * - errors
     - well-framed query with a NaN
     - ``STATUS`` 1, ``ERR_INFO`` 0
   * - errors
     - fifteen messages, one at a time from empty registers: all eight kind
       codes, tiles 0 to 3, BEATS 1 to 4, FRAME, RSVD and both
     - the record of each, among them 0x8001_0213, 0x8003_0134 and
       0x8002_0134 of the specification's examples
   * - errors
     - records 0x8001_0421, 0x8002_0115 and 0x8003_0134 held, then each of
       four later errors
     - record unchanged, ``STATUS`` the OR of both
   * - errors
     - kind 4 for tile 3, read after beat 1 and after beat 3 (``last``), with
       the record empty and with 0x8001_0421 held
     - 0x8002_0134 with 4 then 6, or 0x8001_0421 with 6
   * - errors
     - eight kind-4 beats without ``last``
     - 0x8002_0134, ``STATUS`` 6
   * - errors
     - key for tile 2 whose beat 2 carries kind 6, tile 0 and ``last``, and a
       query for tile 1 after a key for tile 2
     - 0x8001_0221 and 0x8001_0213, ``STATUS`` 2
   * - errors
     - writes of 0, 1, 2, 4 with the record held and ``STATUS`` 7, and a
       write of 4 with ``STATUS`` 6
     - record kept until FRAME and KIND are both clear
   * - errors
     - handler reads 0x8001_0421, a kind-5 error arrives, handler writes back
       2 (or 6)
     - 0x8001_0421 with 4 (or 0 with 0)
   * - errors
     - write of 6 to 0x024 with 0x8001_0421 held
     - OKAY, both registers unchanged
   * - errors
     - kind 4 held open after beat 2, emptied by a write of 4, then one beat
       with ``last`` or two without; kind 5 the same after a key for tile 2
     - ``BUSY`` 1 while open, then 0x8001_0334, 0x8001_0434 and 0x8001_0315
       with ``STATUS`` 2
   * - errors
     - 40 random messages with random ``STATUS`` writes
     - ``VALID`` equals FRAME or KIND, both registers equal the model
   * - errors
     - eight sweeps of an access against an error (table below)
     - one turn, at the access's own cycle, and the read at the write's step
   * - core_reset
     - record held into a 40-cycle reset, ``ERR_INFO`` read during it
     - 0x8002_0116 before, ERROR during, 0 after
   * - core_reset
     - 0x8001_0421 held, key for tile 2 cut after each of beats 1 to 4 by a
       16-cycle reset, ``STATUS`` and ``ERR_INFO`` read during it
     - ERROR during, 0 and 0 after, ``rx_valid`` low
   * - core_reset
     - key cut after beat 2, beats 3 and 4 queued during the reset (kind 1
       tile 2, or kind 0 tile 0), ``ERR_INFO`` read 0 to 10 fabric cycles
       after the pin rises
     - beat 3 taken on the fourth edge after the pin rises, read ERROR or
       OKAY with 0 or the new record, then 0x8001_0221 with 2 (0x8002_0100
       with 6)
   * - core_reset
     - 16-cycle reset asserted at each core cycle of an ``ERR_INFO`` read
       with 0x8001_0421 held
     - ERROR, or OKAY with 0x8001_0421 or 0, then 0 and 0
   * - fab_reset
     - write of 6 with 0x8001_0421 held, cut by ``fab_rst_n`` at fabric
       cycles 0 to 9 of its access
     - 0x8001_0421 with 2, or 0 with 0

.. list-table:: Sweeps in ``test=errors``
   :header-rows: 1
   :widths: 16 12 22 25 25

   * - Held record
     - Access
     - Error
     - Error before the access
     - Error from the access's cycle on
   * - 0x8003_0134
     - write 6
     - key tile 2, ``last`` on beat 2
     - 0, ``STATUS`` 0
     - 0x8001_0221, 2
   * - 0x8003_0134
     - write 2
     - key tile 2, ``last`` on beat 2
     - 0x8003_0134, 4
     - 0x8003_0134, 6
   * - 0x8003_0134
     - write 4
     - kind 6 tile 0
     - 0x8003_0134, 2
     - 0x8003_0134, 6
   * - 0x8001_0421
     - write 2
     - kind 6 tile 0
     - 0x8001_0421, 4
     - 0x8002_0106, 4
   * - 0x8001_0421, NAN set
     - write 1
     - kind 5 tile 1
     - 0x8001_0421, 6
     - 0x8001_0421, 6
   * - empty, NAN set
     - write 1
     - kind 5 tile 1
     - 0x8002_0115, 4
     - 0x8002_0115, 4
   * - 0x8002_0134, open
     - write 4
     - beat 3 with ``last``
     - 0x8002_0134, 2
     - 0x8001_0334, 2
   * - empty
     - read
     - kind 5 tile 1
     - read gives 0x8002_0115
     - read gives 0

The two sweeps whose outcome does not depend on the order show only that the
outcome is the same on every step.

The four-state reset check (``tb/reset_unknown_tb.sv``) now reads ``STATUS``
and ``ERR_INFO`` over AHB after both resets and requires OKAY and a known 0.

Results
-------

Bench, coverage and mutants on the patched RTL, as CI runs them
(``make ci-eco``, the ECO's 850 MHz configuration with ``--only
lock,design,bench,coverage,mutants``, run on the tree of this change with
6 cores, 310 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  mutants      11 of 11 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 310 s

The 1 GHz configuration ran the same bench at 1.0 ns (``--only
design,bench``): 16 of 16 items passed. The twelve runs took 3.8 s together
at 1.176 ns, against 2.4 s before the patch. Before the patch the same RTL
failed three runs on ``ID reads 534e0210``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First bench patch
     - Final bench patch
     - Bar
   * - mutants caught, all
     - 27 of 30 (90.0 %)
     - 29 of 30 (96.7 %)
     - 85 %
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 70 %
   * - lines
     - 909 of 915 (99.34 %)
     - 909 of 915 (99.34 %)
     - 90 %
   * - branches
     - 363 of 366 (99.18 %)
     - 363 of 366 (99.18 %)
     - 90 %

The mutant draw is kept to the four patched modules (``sosnar_attn``,
``top_ahb_slave``, ``top_core_regs``, ``top_sequencer``); every other module
is release 1.2's and its mutants were judged by the release's sign-off.
``coverage/uncovered.txt`` lists no line or branch of the patched files, so
every line and branch of the new logic is reached. Its entries are in the
frozen ``norm_bf16_lane`` and ``tile_score``.

The four-state reset check, as ``make eco-reset-check`` runs it on the
patched RTL and reset testbench::

   RESET CHECK PASS: 200 core cycles, every control output known, STATUS and ERR_INFO read 0

Survivors
---------

The first mutant run left three survivors, all in patched modules but in
logic of release 1.2.

- Survivor 10, ``busy`` without ``head_valid || in_message || cv_in_valid``.
  A reserved-kind message held open after beat 2 has nothing else in the
  engine, so ``STATUS.BUSY`` must read 1. We added that read. Caught by
  ``test=errors`` in the final run.
- Survivor 25, ``ack_rdata`` loaded on every cycle but the read's. The read
  then returns a value from a few core cycles after its own cycle. The read
  sweep now must turn at the same step as a write sweep with the same error
  timing, since both accesses use the same handshake. Caught by
  ``test=errors`` (``ERR_INFO read turned at step 8, a STATUS write at step 4``).
- Survivor 6, the staging clock gate enable stuck on. The staging registers
  then load on cycles without a word, but every tile takes them only with
  ``stage_valid``, which has its own reset. No port can show it.

Seeded faults
-------------

Each fault was put into a scratch copy of ``build/eco/src`` and run with
``--only design,bench`` through a scratch design file. The copies have been
deleted. All thirteen faults failed the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Fault
     - Failing runs
     - First message of the check that was aimed at it
   * - clearing write wins over the error
     - errors
     - ``write of 6 meets a key framing error: STATUS 00000002 and ERR_INFO
       00000000 with the message sent 3 core cycles into the access``
   * - every error recorded (no first-wins)
     - replay, backpressure (both), errors, core_reset
     - ``ERR_INFO reads 80010433, expected 80010203``
   * - ID version 0x01
     - workload, registers, fab_reset
     - ``ID reads 534e0110``
   * - BEATS one low
     - seven runs
     - ``ERR_INFO before a core reset reads 80020016, expected 80020116``
   * - NAN records
     - errors, replay
     - ``ERR_INFO reads 80000103, expected 00000000``
   * - BEATS formed in two bits
     - backpressure (seed 2), core_reset, errors, fab_reset
     - ``ERR_INFO of case 3 reads 80010021, expected 80010421``
   * - TILE of the current beat
     - core_reset, errors, fab_reset, replay
     - ``ERR_INFO reads 80010223, expected 80010203``
   * - KIND of the current beat
     - five runs
     - ``ERR_INFO of case 0 reads 80010215, expected 80010213``
   * - every STATUS write empties the record
     - errors
     - ``write that clears NAN: ERR_INFO reads 00000000, expected 80010421``
   * - FRAME and RSVD swapped
     - seven runs
     - ``ERR_INFO reads 80020203, expected 80010203``
   * - record not reset
     - core_reset, replay
     - ``ERR_INFO after a core reset reads 80020116, expected 00000000``
   * - decode up to word 0x00A
     - registers
     - ``read of 028 with size 2 answered 0, not ERROR``
   * - 0x024 left unmapped
     - all twelve
     - ``read of 024 answered 1, not OKAY``

The record-not-reset fault also fails the four-state reset check:
``ERR_INFO read: hreadyout 1 hresp 0 hrdata X00X0XXX after 7 fabric cycles``.
Before the final mutant run we also built survivors 10 and 25 as faults
(the same Verilator options, outside sign-off). Each failed ``test=errors``
alone, with ``STATUS.BUSY low while a message is open`` and with the read
sweep message quoted above.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Check
     - Note
   * - 1, 2, 3
     - errors: held record, later errors
     - exact compare, so no unused bit can be set
   * - 4
     - errors: sweep, write 6
     - phase-aligned sweep in place of a strobe probe
   * - 5
     - errors: sweeps, write 2 and write 4
     -
   * - 6
     - errors: sweep, write 2 with FRAME alone set
     - the wording of *Requests that meet* is for the specification
   * - 7
     - errors: sweeps, write 1 with and without a record
     - outcome is the same on every step
   * - 8
     - core_reset: key cut after each beat
     - reads during the reset answer ERROR
   * - 9
     - core_reset: beats after the reset, read 0 to 10 fabric cycles after
     - both variants, alternating
   * - 10
     - errors: read sweep
     - also tied to the write's step
   * - 11
     - core_reset: reset under an ``ERR_INFO`` read
     - stepped in core cycles, finer than fabric cycles
   * - 12
     - errors: one error at a time (three query cases)
     - ``ROWS`` and ``STATUS`` 3 come from the model
   * - 13
     - errors: query after a key, kind 5 after a key
     -
   * - 14
     - errors: one at a time, and later error on a held record
     -
   * - 15, 19
     - errors: kind 4 read after beat 1 and beat 3
     - the wording of BEATS is for the specification
   * - 16
     - errors: eight kind-4 beats
     -
   * - 17
     - errors: record emptied before the end, sweep with write 4
     -
   * - 18
     - errors: one at a time
     -
   * - 20
     - errors: kind and tile of later beats
     -
   * - 21
     - errors: random errors and writes, ``VALID`` checked at every read pair
     - checked at the ports with the stream idle, not on every edge
   * - 22
     - errors: handler write-back
     -
   * - 23
     - fab_reset: clearing write cut by a fabric reset
     -
   * - 24
     - every ``check_id``
     - ``[31:8]`` compared exactly
   * - 25
     - registers: every word, core_reset: 0x024 during a reset
     -
   * - 26
     - errors: write to ``ERR_INFO``
     -

Not covered
-----------

- The core-side strobe of findings 4 and 10 and the every-edge assertion of
  finding 21 are inside the design, which the bench may not reach. The
  sweeps and the port reads stand in for them.
- The wording points of findings 6 and 19 and the software hazards of
  findings 11, 13, 17, 21, 22 and 25 are for the specification. Their tests
  are in the bench and pass on the patched RTL.
- Survivor 6 cannot be seen at the ports.
- Gate-level runs of the bench on the ECO's final netlists are sign-off's
  ``gatesim`` item of each grade's ECO run, recorded with it.
