Interface
=========

This note gives what is seen at the ports and registers of ``prach_detector``,
fully enough to verify the block from its pins. The search arithmetic behind
the results is in the specification.

The low-power derivative of release 2.0, ``prach_detector_lp``, changes
nothing in this note. Its ports, pins, registers, record formats and every
outcome below are release 1.3's, and a search gives the same records in the
same order. Only the cycles of some searches differ. At an odd WINDOW_LENGTH
each pass takes one group of 257 block reads more, and a pass-1 detection at
hypothesis 0 or 255 takes one gain group more, so such a search's records
leave later. The longest search takes as long as in release 1.3, since a
full-length pass has 128 groups in both and no detection takes more than two
gain groups.

Sample port
-----------

A chip is taken at each rising edge of ``clk`` at which ``sample_valid`` is 1.
The port has no ready, so every chip is taken unless the ``clk`` domain is in
reset. ``sample_valid`` may be 1 at most once in any 24 consecutive cycles. At a
closer spacing every chip is still written, but the search may be overrun and
flags it (see Overrun).

Sample format
~~~~~~~~~~~~~

One ``sample_valid`` carries one chip. ``sample_data`` holds four bytes, each a
complex sample with 4-bit two's complement I in the low nibble and Q in the high
nibble.

.. list-table::
   :header-rows: 1

   * - bits
     - antenna
     - phase
   * - 7:0
     - 0
     - on-time (phase 0)
   * - 15:8
     - 0
     - half-chip late (phase 1)
   * - 23:16
     - 1
     - on-time (phase 0)
   * - 31:24
     - 1
     - half-chip late (phase 1)

``sample_valid`` may be high at most once in any 24 consecutive cycles. The
front end delivers a chip every 30.6 cycles on average (3.84 Mchip/s).


Slot strobe
-----------

A slot starts at each rising edge of ``clk`` at which ``slot_strobe`` is 1. The
window start is the capture pointer at that edge plus WINDOW_OFFSET, where the
capture pointer counts the chips taken before that edge. A strobe at the same
edge as a chip does not count that chip.

Result port
-----------

A record is transferred at each rising edge of ``clk`` at which both
``result_valid`` and ``result_ready`` are 1. While ``result_valid`` is 1 and
``result_ready`` is 0, ``result_valid`` and ``result_data`` hold. Records leave
in the order in which they were queued, each exactly once. ``result_ready`` may
change in any cycle and may be 1 while ``result_valid`` is 0.

The port holds 10 records: 8 in the FIFO, one in the skid register and one on
the output flops. A record queued while 10 are held is dropped and counted in
DROPPED_RECORDS, even when a transfer happens at the same edge. The search that
produced it carries on.

Record format
~~~~~~~~~~~~~

Every record is 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - detection record
     - end record
   * - 31
     - overrun
     - the search's overrun state when the record was queued
     - the same
   * - 30:29
     - search
     - search number, modulo 4
     - the same
   * - 28
     - pass
     - 0 for pass 1, 1 for pass 2
     - the same
   * - 27:24
     - signature
     - s
     - 0
   * - 23:16
     - hypothesis
     - h
     - number of detections of the pass (0 to 4)
   * - 15:0
     - energy
     - E[h][s], at least 1
     - 0

Energy 0 marks an end record, since a detection always has energy of at least
1. Each pass queues its detection records in rank order and then its end
record, so each search gives exactly two end records. The count in an end
record is the number of detections that the pass found, whether or not the
result FIFO took them. The overrun bit of a record is fixed when the record is
queued and never changes afterwards. The pass-2 end record is queued after the
overrun check has closed, so its overrun bit gives the result for the whole
search.

The first search after reset has search number 0, and each search that starts
takes the next number.


Ring
----

The ring runs on ``ring_clk`` and carries one byte and a flag per cycle on
``ring_in`` and ``ring_out``. ``ring_in[8]`` is 1 on the first byte of a frame
and 0 on every other byte. Each byte sampled at a rising edge appears on
``ring_out`` after the next rising edge, with its flag. Bytes outside a frame
pass unchanged.

A frame is ten bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - content
     - forwarded as
   * - 0
     - hop count
     - see below
   * - 1
     - bit 7 write, bits 6:5 zero, bits 4:0 register address
     - received
   * - 2 to 5
     - filler
     - received
   * - 6 to 9
     - data, bits 31:24 first
     - received, or the register value for a read served here

Frames address a copy of the block by hop count, so the three copies need no
identity strap.

- Hop byte with bit 7 set: the frame has been served, and passes unchanged.
- Hop byte 0: this copy is the target. It forwards 0x80 and serves the frame.
- Any other hop byte: it forwards the hop count less one.

A read takes the register value after byte 1 and returns it in bytes 6 to 9.
Only bits 15:0 of any register are implemented, so bytes 6 and 7 of a read are
0. A write takes effect after byte 9 has been received. A command with bits 6:5
not zero is served but addresses no register, and a read of it returns 0.

An access is launched after byte 1 of a read and after byte 9 of a write, and
is complete 5 ``ring_clk`` cycles after its launch. Frames to one copy must
therefore start at least 14 ``ring_clk`` cycles apart. A target frame whose
first byte arrives before the previous access of this copy is complete is not
performed and leaves with hop byte 0xC0. A first-byte flag before the tenth
byte abandons the frame, and a write of an abandoned frame is not performed.

Registers
---------

Registers are 32 bits and are reached over the ring.
Unused bits read 0. Writes to read-only or unused addresses are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE, bit 1 CORE_RESET (writing 1 starts a core reset, reads 0),
       bit 2 CLEAR_WRAP (writing 1 clears ERROR_WRAP, reads 0; release 1.3)
   * - 0x01
     - THRESHOLD
     - RW
     - 0x0200
     - bits 15:0, u8.8
   * - 0x02
     - WINDOW_OFFSET
     - RW
     - 0
     - bits 12:0, chips; the whole 32-bit value written is clamped, so a
       write above 5119 stores 5119. With strobes 5,120 chips apart it may
       fall by at most 1,945 from one strobe to the next (specification,
       Latency)
   * - 0x03
     - WINDOW_LENGTH
     - RW
     - 128
     - bits 7:0, chip delays searched; the whole 32-bit value written is
       clamped, so a write stores min(max(value, 1), 128)
   * - 0x04
     - CODE_NUMBER
     - RW
     - 0
     - bits 12:0
   * - 0x05
     - SIGNATURE_MASK
     - RW
     - 0xFFFF
     - bit s enables signature s
   * - 0x06
     - STATUS
     - RO
     - 0
     - bit 0 search active, bits 2:1 slot records in use, bit 3 core reset
       active, bits 5:4 number of the next search, bit 6 ERROR_WRAP (an error
       counter wrapped; release 1.3)
   * - 0x07
     - CHIP_COUNT
     - RO
     - 0
     - bits 12:0, capture pointer
   * - 0x08
     - SEARCHES
     - RO
     - 0
     - bits 15:0, searches ended. A search is counted before its pass-2 end
       record can be transferred.
   * - 0x09
     - DETECTIONS_1
     - RO
     - 0
     - bits 15:0, detections reported in pass 1, at most four a search, as
       in its end record
   * - 0x0A
     - DETECTIONS_2
     - RO
     - 0
     - bits 15:0, detections reported in pass 2, at most four a search, as
       in its end record
   * - 0x0B
     - DROPPED_STROBES
     - RO
     - 0
     - bits 15:0
   * - 0x0C
     - OVERRUNS
     - RO
     - 0
     - bits 15:0, searches whose overrun state was set, counted when the
       search's state is set: at its start if its record's check has fired,
       else when its own check fires (specification, Overrun). A core reset
       leaves the count, and a record that a core reset clears before its
       search starts is not counted.
   * - 0x0D
     - DROPPED_RECORDS
     - RO
     - 0
     - bits 15:0, records lost because the result FIFO was full
   * - 0x0E
     - FLOOR_1
     - RO
     - 0
     - bits 15:0, noise floor F of pass 1 of the last search that ended
       (release 1.1)
   * - 0x0F
     - FLOOR_2
     - RO
     - 0
     - bits 15:0, noise floor F of pass 2 of the last search that ended
       (release 1.1)

Counters wrap at 65,536. The register file, the counters and ERROR_WRAP are
cleared only by ``rst_n``. CHIP_COUNT and STATUS bits 5:0 follow the ``clk``
datapath.

Release 1.0 has no FLOOR_1 or FLOOR_2. In it, addresses 0x0E and 0x0F are
unused and read 0, like every address above 0x0D. Releases 1.0 to 1.2 have no
ERROR_WRAP or CLEAR_WRAP: STATUS bit 6 reads 0, and CONTROL bit 2 is ignored.
Release 2.1's ``prach_detector`` and ``prach_detector_eco`` have release 1.0's
registers, and its ``prach_detector_lp`` has release 1.3's.

Each register is written and read whole. A write changes the register file
at once, but a search in progress keeps its snapshot of THRESHOLD, WINDOW_LENGTH,
CODE_NUMBER and SIGNATURE_MASK. WINDOW_OFFSET is used at each strobe.

Noise floor registers
---------------------

Release 1.1 adds FLOOR_1 and FLOOR_2, so that software can follow the uplink
interference level and set THRESHOLD from it. They hold the noise floor F of
pass 1 and of pass 2 of one search, the last one that ended, where F is the
value that the search compared with THRESHOLD (see the specification,
Peak search). F fits bits 15:0 for every window length, and bits 31:16 read
0. The specification gives F's range and what a floor sum past 27 bits does.

- Each pass's F is staged inside the block when the pass's floor division
  ends, in the first cycle of the threshold product.
- Both registers are written from the staging at the edge at which SEARCHES
  counts the search, so the pair always belongs to one search.
- A search that a core reset abandons writes neither register, and the pair
  of the last search that ended stays. The next search stages both floors
  afresh before it ends.
- ``rst_n`` clears both registers to 0, like the counters. A core reset
  leaves them.

Software reads SEARCHES, FLOOR_1, FLOOR_2 and SEARCHES again, and keeps the
pair when all four frames return with hop byte 0x80 and the two counts are
equal. Equal counts show that no search ended between the two floor reads. A
frame that returns 0xC0 was not performed and carries the bytes that were
sent, so its read must be repeated. Until the first search ends, both read 0
with SEARCHES 0.

Error counter wrap flag
-----------------------

Release 1.3 adds ERROR_WRAP (STATUS bit 6), so that software which collects
the error counters once per measurement period can tell a difference of two
reads that is exact from one that is only a lower bound. In a fault,
DROPPED_RECORDS can count 7,500 records a second (750 searches with up to 10
records each), and wraps within about ten seconds.

- ERROR_WRAP is set at the edge at which DROPPED_STROBES, OVERRUNS or
  DROPPED_RECORDS wraps from 0xFFFF to 0, that is when an event of that
  counter arrives while it holds 0xFFFF. The counters keep wrapping.
- SEARCHES, DETECTIONS_1 and DETECTIONS_2 never set it. SEARCHES counts at
  the known slot rate, and the floor read procedure compares two of its reads.
- A CONTROL write with CLEAR_WRAP (bit 2) set clears it. The same write also
  writes ENABLE, and starts a core reset if CORE_RESET is set, as before.
- ``rst_n`` clears it. A core reset leaves it, like the counters.

Once a period, software reads STATUS, writes CONTROL with CLEAR_WRAP set and
ENABLE as it stands, and then reads the three counters. It takes each
difference from the previous period's read modulo 65,536. If ERROR_WRAP read 1,
a counter wrapped since the previous clear, and the differences are only lower
bounds. The flag has no read-and-clear, so a wrap between the STATUS read and
the clear, one ring access later, is not seen, and one between the clear and
the counter reads shows a period late. At the highest event rate a counter
wraps at most once in about nine seconds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - capture write and a search read on the buffer
     - Capture writes, and the read waits one cycle. No data is lost.
   * - capture write and cancellation on the buffer
     - Capture writes, and cancellation waits one cycle. A pair that capture
       writes into a block after the cancellation has read it is left out of
       that block's write, so every captured chip is kept.
   * - map write and map read
     - They never meet. The map is written only during a pass and read only by
       peak search after it.
   * - ring write during a search
     - The register changes at once. The search in progress keeps its
       snapshot, and the next search uses the new value.
   * - ring read of a counter in the cycle it counts
     - The read returns the value before or after the count. The order is
       free.
   * - ring read of STATUS in the cycle in which a counter wraps
     - The read returns ERROR_WRAP before or after it is set. The order is
       free.
   * - counter wrap at the edge of a CONTROL write with CLEAR_WRAP
     - ERROR_WRAP stays set, and the counter wraps. The wrap is not lost.
   * - ring read of FLOOR_1 or FLOOR_2 in the cycle in which they are
       written
     - The read returns the value before or after the write. The order is
       free. Reading SEARCHES before and after the pair shows which search it
       belongs to.
   * - core reset between the two floor stagings of a search
     - The search is abandoned and neither register is written. A later
       search stages both floors again before SEARCHES counts it.
   * - core reset after SEARCHES has counted a search whose pass-2 end
       record is still held in the result port
     - SEARCHES, FLOOR_1 and FLOOR_2 keep that search, but the held records
       are cleared, so software may hold floors of a search whose end record
       it never sees. A core reset whose first cycle is the cycle in which
       the search would be counted stops the count and both writes.
   * - strobe with all three slot records in use
     - The strobe is dropped and counted in DROPPED_STROBES.
   * - strobe in the cycle in which a search ends
     - The strobe may or may not take the record that is freed. The order is
       free, and a strobe that finds no record is counted as dropped.
   * - record queued while 10 are held
     - The record is dropped and counted. Later records of the search are
       queued if there is room.
   * - ``rst_n`` during a ring frame
     - The frame is lost, and ``ring_out`` is 0 until the ring domain leaves
       reset.
   * - ``rst_n`` during a transfer on the result port
     - ``result_valid`` falls at once and the record is lost.
   * - core reset during a ring access
     - The access completes normally, since the ring, the register file and
       the ``clk`` half of the handshake are not reset.
   * - core reset during a search or a transfer on the result port
     - The search is abandoned, the slot records and held records are
       cleared, ``result_valid`` is 0 from the first cycle of the core reset,
       and the capture pointer restarts at 0.
   * - CONTROL write with CORE_RESET during a core reset
     - Cannot happen, since a ring access takes longer than the 4-cycle core
       reset.
