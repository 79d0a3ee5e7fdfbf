Interface
=========

This note gives what is seen at the ports and registers of ``prach_detector``,
fully enough to verify the block from its pins. The search arithmetic behind
the results is in the specification.

Sample port
-----------

A chip is taken at each rising edge of ``clk`` at which ``sample_valid`` is 1.
The port has no ready, so every chip is taken unless the ``clk`` domain is in
reset. ``sample_valid`` may be 1 at most once in any 24 consecutive cycles. At a
closer spacing every chip is still written, but the search may be overrun and
flags it (see Overrun).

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
not zero is served but addresses no register.

An access is launched after byte 1 of a read and after byte 9 of a write, and
is complete 5 ``ring_clk`` cycles after its launch. Frames to one copy must
therefore start at least 14 ``ring_clk`` cycles apart. A target frame whose
first byte arrives before the previous access of this copy is complete is not
performed and leaves with hop byte 0xC0. A first-byte flag before the tenth
byte abandons the frame, and a write of an abandoned frame is not performed.

Registers
---------

The registers are listed in the specification (section Registers). Each
register is written and read whole. A write changes the register file at once,
but a search in progress keeps its snapshot of THRESHOLD, WINDOW_LENGTH,
CODE_NUMBER and SIGNATURE_MASK. WINDOW_OFFSET is used at each strobe.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - capture write and a search read on the buffer
     - Capture writes, and the read waits one cycle. No data is lost.
   * - capture write and cancellation on the buffer
     - Capture writes, and cancellation waits one cycle. They never touch one
       block: cancellation starts after pass 1, by which time capture is over
       1,300 chips past the window's last chip.
   * - map write and map read
     - They never meet. The map is written only during a pass and read only by
       peak search after it.
   * - ring write during a search
     - The register changes at once. The search in progress keeps its
       snapshot, and the next search uses the new value.
   * - ring read of a counter in the cycle it counts
     - The read returns the value before or after the count. The order is
       free.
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
