R02 First placement, route and trial sign-off
=============================================

The first full pass ran the RTL of commit ``b7a7192`` through placement, the
clock tree, repair, routing and the GDS, and a trial sign-off (timing, layout,
size, structure, crossings, DRC and LVS) ran on that layout.

Placement
---------

Static timing on the placed design at slow, ideal clocks, before repair:

.. code-block:: text

   tns max -346.36
   wns max -3.12
   u_cancel     284 failing endpoints  -3.125
   u_transform   82 failing endpoints  -1.826
   u_lane[0]      3 failing endpoints  -0.121

The cancellation path ran from ``mask_q`` through about 30 levels of the
eight-chip error-feedback chain into the write registers, 7.3 ns of cells
before two long wires. The transform's ran from the snapshot select through
two chained adders. Both were fixed in the RTL (commits ``8381635`` and
``26133e1``): cancellation now has setup, rounding and execute registers with
a 4-bit feedback loop, and the transform a carry-save tree with registered
selects. Placed worst slack of cancellation went from -3.16 to +0.75 ns.

Trial sign-off
--------------

The layout closed timing after repair (setup +0.12 ns and hold +0.006 ns in
the sign-off's own extraction), and placement, grid, antenna, macros,
routing, power, IR drop, LVS and DRC passed. Two checks failed:

.. code-block:: text

   FAIL  crossings  804 crossings with no [[crossing]] entry: u_ring.u_registers.read_data[7] (clk)
                    to u_ring.u_shifter.ring_out[7] (ring_clk), ...
   FAIL  electrical slew/func/slow_1p08V_125C: 18 pins over; worst u_cancel.g_write[14].u_gate.u_cell/SCE
                    3.181 ns (at most 2.507)
                    capacitance/func/slow_1p08V_125C: 12 pins over; worst rebuffer6231/X 377.4 fF
                    port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[1], ...

The ring's toggles and held data were listed as synchronisers and qualified
data. The SCE slew and the capacitance came from scan_en, which both modes
hold by case analysis so that repair skipped its net, and the scan inputs had
no port buffers for the same reason. Repair now lets scan_en go in both modes,
and placement lets scan_in go for the port buffers (commit ``9dd1531``).

The DRC of this run took 83 minutes with the kit's extra rules. Later runs use
the main rules only, as a release does over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS at slow, before repair (ns)
     - -3.12
     - -0.95 (RTL fixes of R02)
   * - sign-off setup / hold slack (ns)
     - 0.118 / 0.006
     - see R05
   * - electrical items failing
     - 9
     - 2 (R03)
