R09 Sign-off of the closed layout
=================================

The layout was built from commit ``82a283d``, which adds to R08 the port
registers and clock gates held in place through the clock tree. The whole
sign-off ran on it at the same commit with ``--record``, and
``runs/signoff.csv`` holds its figures.

Placement at slow with ideal clocks, before any timing repair (``3_place``):

.. code-block:: text

   group asynchronous   1.798 slack (MET)   u_rst_clk.u_sync.stage2_q to u_capture.even_chip_q[12]/RESET_B
   group clk            1.169 slack (MET)
   Shift mode at placement: worst slack max 27.116
   Shift mode at placement: worst slack min 0.087

Sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.72237 ns, result_ready to u_result.u_output_gate.u_cell/GATE
         recovery/func/slow_1p08V_125C 0.93098 ns
         hold/func/fast_1p32V_m40C 0.094826 ns, ring_in[0] to u_ring.u_shifter.ring_in_q[0]
         setup/shift/slow_1p08V_125C 27.742 ns
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed   (clock-pin slew 58.7 ps at typical, at most 150)
   PASS  size         cells 41227 (at most 93000), buffers and ties aside; 62000 planned
   PASS  ir           drop/VDD 0.055 % (0.661 mV), drop/VSS 0.046 %
   PASS  power        45.05 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  mutants, coverage, gatesim, equiv, rtl, crossings, routing, antenna, grid, drc, lvs
   SIGNOFF PASS prach_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 21.4 minutes.

The project's checks on the same layout (``make layout-checks scan-flush
four-state-reset``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SRAM clock advance
     - 1.43 to 1.66 ns at slow, 0.55 to 0.73 ns at fast
   * - clock insertion, ``clk``, slow and fast
     - mean 2.69 and 1.16 ns, register skew 0.55 and 0.27 ns
   * - port registers within 150 um of their pins
     - 71 of 71
   * - read registers within 30 um of their pins
     - all 640, farthest 24.5 um
   * - TopMetal2
     - nothing drawn
   * - delay gates and drive-16 cells
     - 124 and 6 (limits 300 and 150)
   * - scan flush
     - 8 chains, 10,393 flops, SCAN PASS
   * - four-state reset
     - 2,000 ``clk`` and 340 ``ring_clk`` cycles, RESET PASS

Against R06 the setup slack at slow rose from +0.38 to +0.72 ns, the cell
area rose from 1.087 to 1.089 mm2 (3,220 tie cells in place of 2,072 tie
cells and 1,909 buffers behind them), and power rose from 44.8 to 45.1 mW.

What was not checked: the kit's extra DRC rules (``[decks] extra_rules``
is false), glitch power (the activity comes from a run without cell
delays), and IR drop at the chip's TopMetal2 crossings, which are not known
yet.
