R01 First synthesis and the choice of LANES
===========================================

The first synthesis of the complete RTL ran at the slow corner with registers
and clock gates kept, ``LANES`` = 2, at commit ``b7a7192``. It gave 40,557
cells (10 of them macros) and 10,129 registers, against a plan of about
31,000.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``u_cancel``
     - 10,892
     - 5,000
   * - ``u_lane[0]``
     - 7,819
     - 5,000
   * - ``u_lane[1]``
     - 7,880
     - 5,000
   * - ``u_transform``
     - 5,803
     - 4,000
   * - ``u_buffer`` (with 8 macros)
     - 2,702
     - 3,500
   * - ``u_peak``
     - 1,490
     - 2,000
   * - ``u_sequencer``
     - 1,243
     - 1,500
   * - ``u_ring``
     - 823
     - 1,500
   * - ``u_result``
     - 790
     - 800
   * - ``u_map`` (with 2 macros)
     - 409
     - (in peak search)
   * - ``u_capture``
     - 221
     - 1,000
   * - ``u_code``
     - 191
     - 600
   * - top level and reset synchronizers
     - 294
     -

The three datapath units are over their estimates for the same reason. The
kit has no full-adder cell, so each adder bit costs several cells, and the
registers the data flow needs are large in number: each lane holds 1,952 flops
(input, previous block, descrambled block, 64 accumulators and the snapshot),
and cancellation holds 2,405 (two read entries, the write block and the gain
store of 432 bits). The control units came in under their estimates.

A third lane adds about 7,850 cells to the lanes and about 1,000 to the
transform, which gives about 49,400. Two lanes give 40,557, which is nearest
31,000 within the accepted range of 2 to 3, so ``LANES`` stays at 2. We neither
pad nor cut the function to reach the estimate. The locked size limit of the
specification is 62,000 planned cells, so the netlist is within the 1.5 times
that the sign-off size check allows.

The synthesis estimate met 8.51 ns with 0.26 ns to spare. The plain report
with ideal clocks and no buffering had a worst slack of -1.58 ns inside
cancellation (``operand_q``), which placement repair is expected to take.
