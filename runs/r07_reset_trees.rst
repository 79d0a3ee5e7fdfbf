R07 Reset trees and tie cells at placement
==========================================

R06 met timing after the clock tree, but not at placement. The placed report
at slow in ``func`` (R06, ``3_place``) ended on the core reset:

.. code-block:: text

   Startpoint: core_reset_q$_DFF_PP0_
   Endpoint: u_lane[0].u_unit.shift_q[6]$_DFF_PP0_
             (recovery check against rising-edge clock clk)
      0.405    0.405 v core_reset_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.170    0.576 v rebuffer6016/X (sg13g2_buf_2)
      ...
      0.199    8.538 ^ load_slew14404/X (sg13g2_buf_8)
      0.260    8.798 ^ rebuffer9988/X (sg13g2_buf_2)
             -0.842   slack (VIOLATED)

Forty buffers stood in series between the reset mux and the register. Timed
placement had buffered the reset for fanout, the scan stitching and the
register moves then took the loads away from those buffers, and the repair
mended the slew misses one segment at a time.

Reading the same netlist showed a second fault: the net of the one tie cell
that holds the reset pins of the 9,204 registers without a reset had also
been buffered by timed placement. R06's final netlist held 1,909 buffers and
inverters that carry a constant.

Fixes (commits ``521c69e`` and ``706098e``):

- The tie cells' nets are held while the placer runs, and the repair after
  placement gives them tie cells near their loads.
- After the register moves, every reset with 64 loads or more is taken back
  to its driver and rebuilt as a tree by location, in groups of eight
  (``flow/reset_tree.tcl``). The core reset (992 loads) takes 142 buffers in
  three levels, the ``clk`` domain's reset (187) 27 in two and the ring reset
  (71) 11 in two.
- The macro registers are legalized before that repair and held during it.
- The closure stage counts electrical violations on the extracted routes and
  repairs and reroutes again while any remain, for the pin that failed R06.
- Scan shift is timed on the placed block in its own session.

R07 kept the incremental global placement after the stitching. Its strips at
the macro pins then passed the target density of 0.60 (up to 61.1%, GPL-0302),
so it ran at 0.63. The layout routed cleanly, but one read register was
legalized 32.8 um from its pin at placement and stayed there (limit 30 um).
A build just before it, without the macro registers held during the repair,
had another at 30.2 um.
The incremental pass was then dropped (commit ``95cdd64``), and that layout
is R08.

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
     - R08
   * - placed WNS at slow, ``func``
     - -0.842 ns (reset recovery)
     - +0.717 ns
     - +1.169 ns
   * - placed recovery slack
     - -0.842 ns
     - +1.511 ns
     - +1.798 ns
   * - placed WNS in ``shift``
     - not timed
     - +27.22 ns
     - +27.12 ns
   * - buffers behind tie cells, final
     - 1,909
     - 0
     - 0
   * - tie cells, final
     - 2,072
     - 3,221
     - 3,220
   * - routed WNS at slow, flow's extraction
     - +0.82 ns
     - +1.26 ns
     - +1.33 ns
   * - electrical violations after routing
     - 1
     - 0
     - 0
   * - farthest read register
     - 22.5 um
     - 32.8 um
     - 24.5 um at placement

R07 had no sign-off run. Its figures are the flow's own reports and the
project's read-register check.
