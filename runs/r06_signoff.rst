R06 Sign-off of the closed layout
=================================

The layout was built from commit ``1fc3a25`` (frozen RTL, frozen outline,
the closure stage on the routes) and the whole sign-off ran on it at commit
``480d33f``, whose testbench holds the tests for the three mutants that
survived R03.

Placement, before repair, at slow with ideal clocks (``3_place``):

.. code-block:: text

   max_delay/setup group clk
   u_transform.transform_high_q[0][13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.86    8.02   -0.15 (VIOLATED)
   max_delay/setup group asynchronous
   u_lane[0].u_unit.shift_q[6]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    7.97    8.87   -0.90 (VIOLATED)

Data paths are within 5% of the period at placement (-0.15 ns). The core
reset's recovery path is not: placement's slew repair strings about 40
buffers along the reset net to 10,000 flops instead of building a tree, and
only the timing repair after the clock tree takes it to a positive slack.
A reset tree built at placement is the better answer and is open.

Sign-off results:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffer.sram[3].u_ram.dout[45]$_DFF_P_/Q 329.8 fF (at most 300)
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  equiv, rtl, crossings, structure, routing, antenna, grid, macros, placement, power
   PASS  ir           2 of 2 items passed   (ir_drop_pct 0.127)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR record       runs/signoff.csv has no row for prach_detector: run once with --record, and commit it
   figures: setup_slack_ns=0.38152 hold_slack_ns=0.085593 power_mw=44.824 cell_area_um2=1.0867e+06
   SIGNOFF FAIL prach_detector (not signed off): 28 passed; failed: electrical, record

The one failing pin drives the read bus from a read register of the south
row to the lanes. The closure stage's own extraction had it under 300 fF, so
it was not repaired. It stays in ``signoff/pending`` for the next layout.

The project's layout checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SRAM clock advance
     - 1.68 to 1.91 ns at slow, 0.66 to 0.85 ns at fast
   * - clock insertion, clk, slow and fast
     - mean 2.94 and 1.25 ns, register skew 0.58 and 0.29 ns
   * - port registers within 150 um of their pins
     - 71 of 71
   * - read registers within 30 um of their pins
     - all, farthest 22.5 um (sram[0])
   * - TopMetal2
     - nothing drawn
   * - delay gates and drive-16 cells
     - 149 and 7 (limits 300 and 150)

A second whole run on the same layout at commit ``474dffb``, with the failing
pin in ``signoff/pending`` and ``--record``, wrote ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prach_detector (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The scan flush of this netlist (``make scan-flush``) passed on the seven
``clk`` chains and failed on the ``ring_clk`` chain: a single marker leaves it
after 72 shifts, but a random pattern comes out one shift later, so 255 of its
bits are wrong. The cause is not found yet.
