Interface
=========

Sosnar-ATTN is seen from outside through two streams on the core clock, an
AHB-Lite slave on the fabric clock, one interrupt and the test ports. This
note gives what a user sees at those ports and registers, exactly enough to
write a checker from. The numbers that the data goes through are in the
plan (see *Number formats* there).

Top ports
---------

========================  ====  =====  ================================================
Port                      Dir   Width  Meaning
========================  ====  =====  ================================================
``core_clk``              in    1      core clock, 850 MHz (1 GHz in the 1 GHz grade)
``core_rst_n``            in    1      core reset, active low, may assert at any time
``rx_valid``              in    1      inbound beat offered
``rx_ready``              out   1      inbound beat taken when both are high
``rx_data``               in    256    16 BF16 values, element ``i`` in ``[16i+15:16i]``
``rx_sb``                 in    8      sideband, see below
``tx_valid``              out   1      outbound beat offered
``tx_ready``              in    1      outbound beat taken when both are high
``tx_data``               out   256    16 BF16 values, element ``i`` in ``[16i+15:16i]``
``fab_clk``               in    1      fabric clock, 500 MHz, asynchronous to ``core_clk``
``fab_rst_n``             in    1      fabric reset, active low, may assert at any time
``ahb_hsel``              in    1      AHB-Lite slave select
``ahb_haddr``             in    12     byte address
``ahb_htrans``            in    2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``            in    1      write
``ahb_hsize``             in    3      only word (``3'b010``) is accepted
``ahb_hwdata``            in    32     write data
``ahb_hready``            in    1      bus ready, previous data phase over
``ahb_hrdata``            out   32     read data
``ahb_hreadyout``         out   1      this slave's data phase ends
``ahb_hresp``             out   1      0 OKAY, 1 ERROR
``irq``                   out   1      level interrupt on ``fab_clk``
``test_mode``             in    1      scan test; 0 in functional use
``scan_en``               in    1      scan shift enable; 0 in functional use
``scan_in``               in    24     scan chain inputs
``scan_out``              out   24     scan chain outputs
========================  ====  =====  ================================================

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored.

Both speed grades (the 850 MHz grade and the 1 GHz grade, see the plan's
"Speed grades") behave alike at every port: every latency, order and fill
in this note counts in ``core_clk`` cycles and is the same in both, and the
stream ports keep their 470 ps budget. In the 1 GHz grade the chip's
``scan_in`` pins are timed for setup in scan shift only, since they carry
no data in functional use; their hold is timed in both modes.

Inbound stream
--------------

A beat moves on a rising edge of ``core_clk`` where ``rx_valid`` and
``rx_ready`` are both high. ``rx_valid`` may rise without waiting for
``rx_ready``, and once high it must stay high with ``rx_data`` and ``rx_sb``
unchanged until the beat is taken. ``rx_ready`` may fall at any time that
no beat is taken.

A message is one 64-element vector sent as four beats, elements 0 to 15
first. The sideband is read as follows.

=========  ======  ========================================================
Bits       Name    Meaning
=========  ======  ========================================================
``[2:0]``  kind    1 key, 2 value, 3 query; 0 and 4 to 7 are reserved
``[4:3]``  tile    target tile of a key or value; ignored for a query
``[5]``    last    1 on the fourth beat of a message, 0 on the others
``[7:6]``  --      reserved, ignored
=========  ======  ========================================================

Kind and tile are taken from the first beat of a message; on later beats they
are ignored. Messages take effect in stream order: a query is scored against
every key and value load that came before it in the stream and against none
that came after it.

Framing and reserved codes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The message ends at the first beat with ``last`` set, or at its fourth beat,
whichever comes first. A message whose ``last`` is not on exactly its fourth
beat is a framing error: ``STATUS.FRAME`` is set, a query is discarded, and
a key or value load does not advance its slot pointer and leaves the slot's
scale word unchanged (mantissa words already written stay written). A message
of a reserved kind is taken from the stream and discarded, and sets
``STATUS.KIND`` (and ``STATUS.FRAME`` too if it is badly framed). The next
beat after a message starts a new message.

A badly framed load writes the mantissa words of its complete blocks except
the fourth word, so the slot must be loaded again before a query uses it.
``STATUS.NAN`` is set by every complete block of a key, value or query
message that holds Inf or NaN, even when the message is then discarded for
framing. Reserved kinds are not converted and never set it.

Slots
~~~~~

Each tile has a key slot pointer and a value slot pointer, both 0 after a
core reset. A key message for tile ``t`` writes key slot ``KEY_PTR[t]``;
after its fourth beat the pointer advances by one and wraps from 63 to 0.
Value messages do the same with ``VAL_PTR[t]``. Queries leave the pointers
unchanged. Loading keys and values in any order, or far apart, pairs key
slot ``n`` with value slot ``n`` of the same tile.

A query row is scored over all 64 slots of all four tiles. The user must load
all 256 keys and values after a core reset before the first query; a row that
reads a slot never loaded since the reset gives an undefined result.

Inf and NaN
~~~~~~~~~~~

A BF16 value whose exponent field is 255 (infinity or NaN) is replaced by the
largest finite value of its sign before conversion, and ``STATUS.NAN`` is
set. The rest of its block converts as usual. BF16 subnormals count as zero.

Outbound stream
---------------

Each query gives one output row of four beats, elements 0 to 15 first, in the
order in which the queries were received. ``tx_valid`` follows the same rule
as ``rx_valid``: once high it stays high with ``tx_data`` unchanged until the
beat is taken. There is no sideband; every fourth beat ends a row.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is taken in its address phase where
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
get a zero-wait OKAY. The response is ERROR, in the usual two cycles, for a
size other than word, an address whose two low bits are not 0, an unmapped
address, and any access to a core register while the core is in reset.
Fabric registers answer with no wait state. Core registers are reached
through a handshake with the core clock and add four to seven wait states
in either grade, the most when the access closely follows another core
access; a second access waits for the first.

Registers
~~~~~~~~~

============  ============  ======  ======  ===========  ==========================================================
Offset        Name          Domain  Access  Reset        Fields
============  ============  ======  ======  ===========  ==========================================================
``0x000``     ``ID``        fabric  RO      see fields   ``[31:16]`` 0x534E, ``[15:8]`` 0x02 version, ``[7:0]`` LANES
``0x004``     ``IRQ_EN``    fabric  RW      0            ``[2:0]`` enable of ``STATUS[2:0]`` onto ``irq``
``0x010``     ``CTRL``      core    RW      1            ``[0]`` RX_EN: 0 holds ``rx_ready`` low
``0x014``     ``STATUS``    core    RW1C    0            ``[0]`` NAN, ``[1]`` FRAME, ``[2]`` KIND, ``[8]`` BUSY (RO)
``0x018``     ``ROWS``      core    RO      0            ``[31:0]`` rows sent on ``tx``, wrapping
``0x01C``     ``KEY_PTR``   core    RO      0            ``[6t+5:6t]`` key slot pointer of tile ``t``
``0x020``     ``VAL_PTR``   core    RO      0            ``[6t+5:6t]`` value slot pointer of tile ``t``
``0x024``     ``ERR_INFO``  core    RO      0            first stream error, see below (from release 1.3)
============  ============  ======  ======  ===========  ==========================================================

Unused bits read 0. Writes to read-only registers and read-only fields are
ignored and answered OKAY. ``STATUS[2:0]`` bits are sticky and are cleared
by writing 1. ``BUSY`` is 1 while any message (a message from its first beat taken),
row or output beat is in the engine, and ``STATUS.NAN`` is set before
``BUSY`` falls. ``ROWS`` counts a row on the core edge after its fourth beat
is taken on ``tx``.

``irq`` is high while any ``STATUS[2:0]`` bit and its ``IRQ_EN`` bit are both
set. A status bit reaches ``irq`` two or three fabric cycles after it is set
in the core domain, and leaves it as long after it is cleared.

First stream error
~~~~~~~~~~~~~~~~~~

``ERR_INFO`` holds the kind and tile of the message that raised the first
framing or reserved-kind error, and the number of the beat on which the
error was found. It is empty (reads 0) after a core reset.

==========  ==========  ==============================================================
Bits        Name        Meaning
==========  ==========  ==============================================================
``[2:0]``   ``KIND``    kind field of the message's first beat, reserved codes included
``[5:4]``   ``TILE``    tile field of the message's first beat, also for a query
``[10:8]``  ``BEATS``   beats of the message taken up to the one that raised the error, 1 to 4
``[16]``    ``FRAME``   the error was a framing error
``[17]``    ``RSVD``    the error was a reserved kind
``[31]``    ``VALID``   a message is recorded
==========  ==========  ==============================================================

A message is recorded on the core edge on which it sets ``STATUS.FRAME`` or
``STATUS.KIND`` while ``ERR_INFO`` is empty, or in the core cycle of a write
that empties it. ``FRAME`` and ``RSVD`` show the errors found on that edge,
and ``BEATS`` is the number of that beat. The record then holds, whatever
later messages do, until a write to ``STATUS`` clears each of
``STATUS.FRAME`` and ``STATUS.KIND`` that is set. So ``VALID`` equals
``STATUS.FRAME`` or ``STATUS.KIND`` after every core edge. ``STATUS.NAN``
never records a message, and a write that clears only ``NAN``, or only one of
``FRAME`` and ``KIND`` while the other stays set, leaves the record as it is.
Software should clear ``FRAME`` and ``KIND`` together to record the next
error.

An error handler reads ``STATUS`` first and then ``ERR_INFO``, and writes
back the ``FRAME`` and ``KIND`` bits that it read as set. If ``STATUS`` still
shows ``FRAME`` or ``KIND`` after that write, another error came in between.
It is counted in ``STATUS`` but not recorded, and ``ERR_INFO`` still holds the
record already read, so the handler writes 1 to both bits to empty it for
the next error. A read that meets a core reset may return the record from
before the reset, and should be discarded.

A reserved kind is found on the first beat of its message, so a reserved-kind
message is normally recorded there with ``BEATS`` 1 and ``RSVD`` alone. When
that first beat also has ``last`` set, both errors are found together, and
``FRAME`` and ``RSVD`` are both 1. A framing error of a key, value or query
message is found on the beat that ends the message (the first with ``last``
set, or the fourth), so ``BEATS`` is that beat's number and ``FRAME`` alone is
1. The framing error of a reserved-kind message is an error of its own. It
changes nothing while a record holds, and it is recorded like any other
framing error, with the reserved code in ``KIND``, if the record was emptied
after the message began (or is emptied in that cycle).

For example, a kind-4 message for tile 3 with ``last`` on its first beat
reads 0x8003_0134. With ``last`` on its third beat it reads 0x8002_0134, and
a query for tile 1 with ``last`` on its second beat reads 0x8001_0213.

Kind and tile are taken from the first beat of a message only, but a beat
that follows a message cut by a core reset, or a fifth beat after a message
without ``last``, starts a new message. Producers should repeat kind and tile
on every beat so that such a record names the right target.

``ERR_INFO`` exists from release 1.3, in both speed grades, whose
``ID[15:8]`` reads 0x02. In earlier releases ``0x024`` is unmapped and
answers ERROR, and ``ID[15:8]`` reads 0x01. Software should test ``ID[15:8]``
for 0x02 or more before it reads ``ERR_INFO``.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A STATUS bit that is set by the stream in the same core cycle as an AHB
  write clears it ends set: the event wins.
- An error in the same core cycle as a ``STATUS`` write that clears each of
  ``STATUS.FRAME`` and ``STATUS.KIND`` that is set is recorded in
  ``ERR_INFO`` in place of the record that the write empties, so the event
  wins here too.
- A write to ``CTRL.RX_EN`` takes effect for the beat after the core cycle of
  the write; a beat taken in that cycle is kept.
- ``STATUS``, ``ROWS``, ``KEY_PTR``, ``VAL_PTR`` and ``ERR_INFO`` are read
  in one core cycle, so a read sees either the old or the new value, never a
  mix. A read in the core cycle in which a register changes returns the value
  from before that cycle.
- Key and value loads and query rows never meet on one memory: a load waits
  until every query received before it has finished its row in all tiles, and
  a query starts after every load before it has been written. Loads and
  queries therefore act in stream order, as stated above.
- Two AHB accesses never overlap: a core access holds ``ahb_hreadyout`` low
  until its handshake ends.
- A core register access reads or writes on one core edge, the same for
  every register.

Interrupt and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS[2:0]`` and the core-reset state pass to the fabric domain through
two-flop synchronizers. Register accesses cross by a four-phase request and
acknowledge handshake in which the address, write data and read data are
held stable while they are sampled. The fabric side raises a new request only
while the synchronized acknowledge is low.

Resets
------

Each domain has its own reset pin, which may assert and release at any time
relative to either clock. Inside, each pin passes through a two-flop
synchronizer of its own domain, and the logic of that domain is reset
synchronously from the synchronizer's output, so both assertion and release
are seen by every register on the same edge. ``test_mode`` bypasses the
synchronizers.

==============  ==========================  =============================================
Reset           Minimum length              Held for
==============  ==========================  =============================================
``core_rst_n``  16 ``core_clk`` cycles      core pipelines and FIFOs, two synchronizer
                                            stages, and the fabric side seeing it
``fab_rst_n``   8 ``fab_clk`` cycles        fabric registers and the handshake's
                                            request reaching the core side low
==============  ==========================  =============================================

Both clocks run during a reset. Shorter pulses are not allowed. Outside a
reset ``fab_clk`` may stop; the streams and the core registers do not depend
on it.

A core reset alone
~~~~~~~~~~~~~~~~~~

- ``rx_ready`` and ``tx_valid`` fall on the core edge on which the core
  logic enters reset (two edges after the pin falls), and stay low until the
  edge after it leaves reset. No beat is taken or offered in between. A beat
  can still move on the entry edge; one taken on rx is discarded with the
  messages in flight. The core registers take their reset values on the
  edge after the entry edge.
- Every message in flight, every row and a partly sent output row are
  discarded; the next output beat after the reset is the first beat of the
  row of the first query sent after the reset.
- Slot pointers, ``CTRL``, ``STATUS``, ``ROWS`` and ``ERR_INFO`` return to
  their reset values. Memory contents are kept but count as not loaded.
- Beats of a message cut by the reset that arrive after it are framed as a
  new message, which may raise and record an error of its own.
- An AHB access to a core register while the fabric side sees the core in
  reset ends with ERROR. An access under way when the core reset asserts ends
  with OKAY or ERROR; either way the core registers hold their reset values
  afterwards. Fabric registers stay readable and writable.
- An access in the first fabric cycle after the fabric side sees the core
  leave reset completes normally.

A fabric reset alone
~~~~~~~~~~~~~~~~~~~~

- From the fourth ``fab_clk`` edge after ``fab_rst_n`` falls until the
  fabric logic leaves reset, ``ahb_hreadyout`` is high, ``ahb_hresp`` is
  OKAY and no transfer is taken. An access under way on the edges before
  that may still hold ``ahb_hreadyout`` low. ``IRQ_EN`` returns to 0, so ``irq``
  falls.
- An AHB access under way is abandoned. A core register write that reached
  the core side before the reset completes there; one that did not is lost.
- The streams and the core registers are not affected.
- The first access after the reset waits until the handshake's acknowledge is
  low, then proceeds normally.

Partition ports
---------------

These are internal, listed here because each partition is hardened and
checked on its own. Every partition port is registered inside the
partition, and ``bc_valid``, ``pt_pull``, ``cv_in_valid``, ``pt_set_valid``
and ``pt_acc_valid`` also enable clock gates directly.

``attn_tile``
~~~~~~~~~~~~~

================  ====  =====  =====================================================
Port              Dir   Width  Meaning
================  ====  =====  =====================================================
``core_clk``      in    1      core clock
``core_rst_n``    in    1      synchronous reset from the top's synchronizer
``bc_valid``      in    1      a word for this tile
``bc_kind``       in    2      1 key, 2 value, 3 query
``bc_chunk``      in    2      word index within the vector
``bc_slot``       in    6      slot written by a key or value word
``bc_data``       in    128    16 INT8 values
``bc_scale``      in    8      E8M0 scale of the block holding this word
``pt_ready``      out   1      the row's maximum, sum and reference wait in ``pt_max``, ``pt_sum``, ``pt_ref``
``pt_max``        out   9      row maximum, signed integer
``pt_sum``        out   21     row sum, Q7.14
``pt_ref``        out   8      row value-scale reference
``pt_take``       in    1      the set has been taken; ``pt_ready`` falls
``pt_pull``       in    1      send accumulator beat ``pt_beat``
``pt_beat``       in    2      entries ``16*pt_beat`` to ``16*pt_beat+15``
``pt_valid``      out   1      ``pt_data`` holds the pulled beat
``pt_data``       out   448    16 accumulators, entry ``i`` in ``[28i+27:28i]``
``scan_en``       in    1      scan shift enable
``test_mode``     in    1      scan test
``scan_in``       in    4      scan chain inputs
``scan_out``      out   4      scan chain outputs
================  ====  =====  =====================================================

Words arrive in order of ``bc_chunk`` within a vector. Key and value words
are written as they arrive; the slot's scale word is written with the fourth
word. A query becomes the tile's next row with its fourth word. The tile holds
up to two queries, so the top sends a third only after the first row's set has
been taken. ``pt_valid`` rises exactly two cycles after ``pt_pull`` is seen at
the tile's input pin. ``pt_ready`` rises when a row's last value update is
done. A beat not yet pulled holds off the next row's first update of those
entries.

``attn_norm``
~~~~~~~~~~~~~

==================  ====  =====  =====================================================
Port                Dir   Width  Meaning
==================  ====  =====  =====================================================
``core_clk``        in    1      core clock
``core_rst_n``      in    1      synchronous reset from the top's synchronizer
``cv_in_valid``     in    1      one BF16 beat to convert
``cv_in_second``    in    1      the beat is the second of its block of 32
``cv_in_data``      in    256    16 BF16 values
``cv_out_valid``    out   1      one converted word
``cv_out_data``     out   128    16 INT8 values
``cv_out_scale``    out   8      the block's E8M0 scale
``cv_out_nan``      out   1      the block held Inf or NaN
``pt_ready``        out   1      the merge register is free for a new row
``pt_set_valid``    in    1      the four tiles' sets, once a row
``pt_set_max``      in    36     tile ``t`` in ``[9t+8:9t]``
``pt_set_sum``      in    84     tile ``t`` in ``[21t+20:21t]``
``pt_set_ref``      in    32     tile ``t`` in ``[8t+7:8t]``
``pt_acc_valid``    in    1      one accumulator beat
``pt_acc_tile``     in    2      the beat's tile
``pt_acc_beat``     in    2      the beat's entries, as ``pt_beat``
``pt_acc_data``     in    448    as ``pt_data``
``nm_valid``        out   1      one output beat of 16 BF16 values
``nm_data``         out   256    output values, element ``i`` in ``[16i+15:16i]``
``nm_credit``       in    1      one output beat has left the top
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      scan test
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
==================  ====  =====  =====================================================

A block's first word leaves on ``cv_out_*`` exactly four cycles after its
second beat is at ``cv_in_*``, and its second word one cycle later. The first
beat of a block is the last beat seen with ``cv_in_second`` low. The top sends
a row's set beat only while ``pt_ready`` is high, then the row's sixteen
accumulator beats in any order, one per cycle or with gaps. NORM starts with
four output credits after reset, spends one for each ``nm_valid`` and gets one
back for each ``nm_credit`` pulse. ``pt_ready`` falls within three cycles of the
set beat at NORM's pins, and the top waits 16 cycles before it reads
``pt_ready`` again.
