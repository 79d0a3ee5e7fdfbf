R08 Sign-off with reset trees
=============================

The layout was built from commit ``95cdd64`` (reset trees and tie cells at
placement, no incremental placement after the stitching, the late
electrical repair in the closure stage). The whole sign-off ran on it at
commit ``678f0cd`` with ``--record``, with the electrical, scan flush and
reset simulation rows taken off ``signoff/pending``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.67472 hold_slack_ns=0.095616 power_mw=45.129 cell_area_um2=1.0808e+06
   SIGNOFF PASS prach_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 22.7 minutes. The read-bus pin that failed R06 is now
under its limit, and setup slack at slow rose from +0.38 to +0.67 ns.

The project's own checks on the same layout passed the scan flush (eight
chains, 10,393 flops), the four-state reset run, the SRAM clock advance, the
read registers (farthest 24.5 um), TopMetal2 and the kit-update cell count,
but not the port registers:

.. code-block:: text

   result_ready: u_result.u_skid_gate.u_cell/GATE is 155 um from the pin
   Port registers: 1 of 71 further than 150.0 um from their pins

The clock gate stood at its pin after placement (``3_place``) and had moved
128 um by the end of the clock tree stage (``4_1_cts``), toward the skid
registers that it clocks. The CTS stage now holds the port registers and
gates in place as it already held the macro registers (commit ``82a283d``).
The CTS stage alone on R08's placement kept the gate at its pin, and the
layout built from that commit is R09.
