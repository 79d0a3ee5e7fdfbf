R05 Sign-off after the margin change, and the closure stage
===========================================================

A whole sign-off ran on the layout of commit ``c08ae76`` and was stopped after
22 minutes, once the layout checks had reported. Three checks failed:

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 2 pins over; worst u_lane[0].u_unit._11890_/A 2.636 ns (at most 2.507)
   FAIL  slack       setup/func/slow_1p08V_125C: -0.029381 ns (at least 0), u_cancel.high_q[31]$_DFF_P_/Q
                     to u_cancel.g_write[14].chip_q[14]$_DFF_P_/D; 2 of 21661 endpoints miss, by 0.05507 ns in all
   FAIL  clocks      slew/func/typ_1p20V_25C: 164.65 ps (at most 150), u_cancel.g_entry[1].data_q[259]$_DFF_P_/CLK

The failing setup path carried two inv_1 cells driving 127 and 214 fF, with
slews of 0.8 and 1.16 ns, that the flow had sized on its own estimate of the
wires. The flow's routed report on the nominal extraction showed +0.47 ns
for the same layout. Sign-off times the slow corner with the kit's
capacitance times 1.12 and the fast one times 0.88, and on extracted rather
than estimated wires.

The fix was a closure stage after routing (commit ``1fc3a25``). It extracts the
routed block, scales the capacitance as sign-off does per corner, repairs
slew, setup and hold against those parasitics, and routes only the nets that
changed. The register clock pin sat at the far end of a wide leaf cluster
behind a clock gate, so leaf clusters now span at most 50 um.

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R06 flow report
   * - setup at slow, flow's own extraction (ns)
     - +0.47 (nominal)
     - +0.82 (capacitance x 1.12)
   * - hold at fast, flow's own extraction (ns)
     - +0.08
     - +0.11
   * - delay gates and drive-16 cells
     - 132 and 2
     - 149 and 7
