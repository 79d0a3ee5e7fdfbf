R03 Whole sign-off after the scan_en repair
===========================================

A whole sign-off ran on the layout of commit ``9dd1531``, with the port
registers moved to their pins and the ring's refusal window fixed. It was
stopped after 19 minutes, once its one failure was clear, so that the fix
could go into the next layout. Every check that finished passed but one:

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 3 pins over; worst u_cancel._13729_/A1 2.827 ns (at most 2.507)
   PASS  slack       39 of 39 items passed
   PASS  mutants     2 of 2 items passed
         survivor 19 (all): rtl/group_control.sv:43: bit 1 of a constant inverted in 'block_count == 9'd256'
         survivor 96 (control): rtl/transform_combine.sv:549: '|floor_low_carry' stuck at 0
         survivor 106 (control): rtl/result_port.sv:32: u_result.read_pointer is never reset
   PASS  gatesim     14 of 14 items passed

The three pins were 13% over the slew limit on extracted wires, while repair
held a 10% margin on its own estimates. The margins became 30% on slew and 20%
on capacitance (commit ``2d1ac8a``). Power, IR drop, DRC and LVS did not run
in R03.

The project's layout checks passed on this layout: every SRAM's clock
advance (1.59 to 1.80 ns at slow, 0.64 to 0.82 ns at fast), 71 port registers
within 150 um of their pins, the read registers within 30 um, and nothing on
TopMetal2. The three mutant survivors get better tests.
