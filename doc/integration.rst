Integration notes
=================

The chip places ``prach_detector`` three times, once for each sector. Each copy
takes the sample bus of its sector's antenna front end on the west edge, sends
its results to the L1 controller from the east edge, and joins the register
ring and the clocks on the north edge. The block is delivered as a hard macro:
GDS, abstract LEF, netlist, Liberty timing models, SPEF and constraints. It
uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip.

Unless a figure names another source, the figures here come from the layout
built on commit 2d1ac8a, read from its final DEF, from ``make layout-checks``
and from ``make views``. The outline has since been frozen with the RTL at the
same size, so the outline and pin figures hold. Insertion delays and skew of
the signed-off layout of run R09 are in ``runs/r09_signoff.rst``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die, origin at the lower left
     - 2,589.60 x 1,735.02
   * - core
     - 10.08, 11.34 to 2,579.52, 1,723.68
   * - signal pins
     - on the die edge, 0.20 um wide and 0.72 um deep

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
   * - west
     - ``sample_data``, ``sample_valid``
     - Metal3
     - y 599.34 to 1,131.90
   * - east
     - ``slot_strobe``, ``result_valid``, ``result_ready``, ``result_data``
     - Metal3
     - y 1,103.34 to 1,131.90
   * - north
     - ``scan_en``, ``clk``, ``scan_in``, ``scan_out``
     - Metal4
     - x 1,609.44 to 1,635.36
   * - north
     - ``rst_n``, ``ring_in``, ``test_mode``, ``ring_out``, ``ring_clk``
     - Metal4
     - x 1,755.36 to 1,774.56

The placer orders the pins within each span, and the abstract gives every pin
exactly. The sides above are for orientation R0. A copy mirrored about the
vertical axis puts the result port on its west edge.

Supply
------

The block's supply pins are its TopMetal1 straps. They run vertically over the
whole core height, and the chip joins them from TopMetal2 straps that cross
them, with TopVia2 at each crossing of the same net. Nothing inside the block
reaches TopMetal2, and the block's GDS holds neither TopMetal2 nor metal fill.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - x of strap centres (um)
     - y (um)
   * - ``VSS``
     - 26
     - 4.0 um
     - 22.08 + 100.32 k, k = 0 to 25
     - 10.71 to 1,723.90
   * - ``VDD``
     - 26
     - 4.0 um
     - 72.24 + 100.32 k, k = 0 to 24, and 2,542.08
     - 11.12 to 1,724.31

The last ``VDD`` strap feeds the rows of the east column, which the regular
pattern misses. The chip's TopMetal2 straps cross the block horizontally, so
each of them meets every strap of its net.

The static drop limit of 3% (36 mV at 1.2 V) holds for each rail from the chip's
supply to the cells, and the drops of the two levels add. We share it as
follows.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - condition
   * - block, from a TopMetal2 crossing to the cells
     - 0.5% (6 mV)
     - chip's TopMetal2 straps of each net at most 500 um apart
   * - chip, from its supply to the crossings
     - 2.5% (30 mV)
     -

Our estimate for the block is 0.22% at a TopMetal2 pitch of 500 um and 1.7% if
the chip fed it from the north and south edges only (Floorplan, power grid and
clock plan, section Static drop). The estimate assumes 0.1 A/mm2 everywhere,
about twice the density of an SRAM read every cycle.

Clocks and reset
----------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip must deliver ``clk`` and ``ring_clk`` to each copy
early by the insertion delay below, so that the block's registers are
balanced with the chip registers that they talk to. A timer that reads the
Liberty views does that by itself, since their arcs run from the clock pin and
include the block's tree.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion, drive-4 driver at the pin
     - mean insertion, ideal edge at the pin
   * - ``clk``
     - slow
     - 2.801 ns
     - 2.685 ns
   * - ``clk``
     - typ
     -
     - 1.696 ns
   * - ``clk``
     - fast
     - 1.191 ns
     - 1.144 ns
   * - ``ring_clk``
     - slow
     - 0.651 ns
     - 0.513 ns
   * - ``ring_clk``
     - typ
     -
     - 0.329 ns
   * - ``ring_clk``
     - fast
     - 0.272 ns
     - 0.226 ns

The first column is the clock report of ``make layout-checks``
(``build/prach_detector/reports/6_final_clock_report.rpt``), which drives the
pin as sign-off does. The second is the ``Clock insertion`` line of each view
session's log, with the clock pin driven by an ideal edge as in the views. The
registers' arrivals spread over 0.456 ns of ``clk`` at slow, and the clock
plan holds the port registers within 300 ps of the mean. The SRAM clock pins are
tapped about 1.7 ns earlier at slow on purpose, and count in no port budget.

``rst_n`` asserts asynchronously and is released through a synchronizer in each
clock domain, so the chip may release it at any time. Its minimum length is
given in the specification, section Resets.

Port budgets
------------

Each path between the block and the chip shares one period less the 250 ps of
setup uncertainty. The chip's share is the port delay of the block's
constraints (``constraints/func.sdc``), and every hold budget is 0 ns from the
mean clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chip's share
     - block's share
   * - ``sample_data``, ``sample_valid``
     - ``clk``
     - 3.83 ns
     - 4.43 ns
   * - ``slot_strobe``, ``result_ready``
     - ``clk``
     - 5.53 ns
     - 2.73 ns
   * - ``result_data``, ``result_valid``
     - ``clk``
     - 5.53 ns
     - 2.73 ns
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 20 ns
     - 29.75 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - ``clk``, ``ring_clk`` at 40 ns
     - 10 ns
     - 29.75 ns

The block was closed with a drive-4 buffer (sg13g2_buf_4) on every input and
20 fF on every output, which is about 100 um of wire and the input of a
drive-4 repeater. Where the chip's first repeater sits further away, the chip
times the larger load with the views. ``scan_en`` and ``test_mode`` are static
in both modes and have no budget.

East port
---------

The result port and ``slot_strobe`` face the L1 controller at the far side of
the die, and nothing is registered on that route. Every east output comes
straight from a flop at the pin, and ``result_ready`` goes straight to the load
enables of the output and skid registers through one small buffer tree. Each
path therefore spends at most 2.73 ns inside the block, and the chip has
5.53 ns (65% of the period) for the route and the controller's own clock to
output or setup. The route needs repeaters, and the controller's clock must be
balanced with the block's mean arrival for the budget to hold. The slow view
gives 3.49 ns from an ideal edge at the ``clk`` pin to ``result_valid`` into
39 fF. The mean insertion delay is 2.69 ns of that, so the block uses about
0.8 ns of its 2.73 ns there. The transfer rules are in the Interface note, section Result
port.

Ring
----

The three copies and the controller form one ring on ``ring_clk``. The
controller drives ``ring_in`` of the first copy, each copy's ``ring_out`` drives
the next copy's ``ring_in``, and the last copy's ``ring_out`` returns to the
controller. A frame's hop byte counts copies along the ring, so hop 0 is
served by the first copy, hop 1 by the second and hop 2 by the third, and no
copy needs an identity strap. Each copy delays the byte stream by one
``ring_clk`` cycle, so the controller sees its frames back 3 cycles later. The
frame format and the spacing of frames are in the Interface note, section Ring.

A copy takes ``ring_in`` up to 20 ns after its clock, and the slow view gives
1.34 ns from an ideal edge at the ``ring_clk`` pin to ``ring_out`` into 39 fF,
so the route between neighbours has ample time. Hold on that route depends on
how well the chip balances ``ring_clk`` between the copies, and the chip checks
it with the views at the fast corner.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - 1 in shift, 0 in functional operation
   * - ``test_mode``
     - 1 in shift, which bypasses the reset synchronizers so that ``rst_n``
       controls every flop
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - chains 0 to 6 on ``clk``, 1,474 or 1,475 flops each
   * - ``scan_in[7]``, ``scan_out[7]``
     - chain 7 on ``ring_clk``, 73 flops

The chain lengths are those of the placement log of this build. No chain
crosses between the clocks. In shift both clock ports run at 25 MHz from the
tester, so one load takes 1,475 cycles (59 us). The chip may join the copies'
chains or bring out all 24.

In functional operation ``scan_out`` shows the last flop of each chain, and the
block's constraints hold it false. The Liberty views cannot hold an exception,
so they give ``scan_out`` arcs from its clock, and the chip must hold those
paths false in its functional mode.

Views
-----

``make views`` writes the views of the final database into
``build/prach_detector/views/``. One session of the router for each corner
writes that corner's Liberty model and SPEF with that corner alone loaded,
because with several corners loaded every view gets the slow corner's clock to
output. One more session writes the abstract and the constraints.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``prach_detector.gds``
     - the final layout with the cells and SRAMs merged
   * - ``prach_detector.lef``
     - abstract: pins, supply pins and antenna figures, with Metal1 to
       TopMetal1 obstructed over the whole outline
   * - ``prach_detector.v``
     - final netlist, without supply connections
   * - ``prach_detector_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - functional timing models at 1.08 V and 125 C, 1.2 V and 25 C, and
       1.32 V and -40 C
   * - ``prach_detector_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires
   * - ``prach_detector_func.sdc``, ``prach_detector_shift.sdc``
     - the block's constraints of each mode as the layout was closed

- The Liberty models are written from the functional constraints without the
  block's input driver, since the chip times its own driver into each arc.
  They hold no OCV derate, port delay or path exception, and the chip applies
  its own. Of the exceptions, the crossings between ``clk`` and ``ring_clk``
  never reach a port, and ``scan_out`` is covered above.
- Each SPEF comes from one extraction with the kit's rules, which have a single
  nominal corner, so all three hold the same RC. Sign-off extracts slow with
  maximum RC and fast with minimum RC by its own rules, about 11% from
  nominal, and the block is judged by its timing.
- The constraints are written after reading, with the clocks propagated. Each
  port delay refers to the clock pin of one register near the mean arrival at
  slow (``-reference_pin``). They keep the block's drive-4 input driver and
  20 fF loads, which the chip replaces with its own.
- The make fails if the abstract holds any TopMetal2 shape.

Each session reads the database and changes nothing in it. Two builds from the
same database gave the same files byte for byte, with 4 threads and with 2,
and the views take about 40 s with 4 threads. We read the abstract and the
three models back in OpenROAD, and timed the netlist view with the functional
constraints and the slow SPEF, without an error. No chip-level run has used
the views yet.

``make eco-views`` writes the same set of views for the ECO on the late kit
update into ``build/prach_detector_eco/views/``, with the updated kit's cell
Liberty and extraction rules (``doc/eco.rst``). Outline, pins, abstract and
port timing are those of the first close within the ECO's changes, and the
chip takes the ECO's views once it moves to the updated kit.

Estimates
---------

- The SRAM views are the kit's Liberty of RM_IHPSG13_1P_512x64_c2_bm_bist
  (revision 1.0.4) as delivered, and we have no characterization of our own.
  The flow reads ``A_DOUT``'s capacitance limit as 64 fF, because the file gives
  it in farads in a library whose unit is the picofarad. Every figure that
  passes through a macro, such as read timing, the macro clock advance and the
  macros' power, rests on these views and is an estimate to that extent. The
  SRAM's fast view is at -55 C, while the cells' is at -40 C.
- No path between a port and its register passes through a macro, so the
  port arcs of the views rest on the cells' views alone.
- The drop shares above rest on the estimate of the floorplan note, until the
  workload gives the power and the chip gives its TopMetal2 pitch.

Open points
-----------

- The kit asks for 25% density on TopMetal1 and TopMetal2. Our straps give 8%
  of TopMetal1 and the block has no fill, so fill at chip level must bring both
  layers up over the block.
- The chip's TopMetal2 pitch is not known yet. The drop share of the block
  holds up to 500 um.
