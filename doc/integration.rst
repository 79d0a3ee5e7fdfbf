Integration notes
=================

The chip places ``prach_detector`` three times, once for each sector. Each copy
takes the sample bus of its sector's antenna front end on the west edge, sends
its results to the L1 controller from the east edge, and joins the register
ring, the clocks, the reset and the scan controls on the north edge. The three
copies are the same hard macro, delivered as GDS, abstract LEF, netlist,
Liberty timing models, SPEF and constraints. It uses Metal1 to TopMetal1 and
leaves TopMetal2 to the chip.

The figures here belong to the first close, signed off in R09 and rebuilt line
for line in R10 and in the release run R15, and each names the report that
gave it. A figure of the ECO on the late kit update comes from R15 and is
marked so. The sides below are for orientation R0.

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
     - span of pin centres (um)
   * - west
     - ``sample_data[31:0]``, ``sample_valid``
     - Metal3
     - y 599.34 to 1,131.90
   * - east
     - ``slot_strobe``, ``result_valid``, ``result_ready``, ``result_data[31:0]``
     - Metal3
     - y 1,103.34 to 1,131.90
   * - north
     - ``scan_en``, ``clk``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal4
     - x 1,609.44 to 1,635.36
   * - north
     - ``rst_n``, ``ring_in[8:0]``, ``test_mode``, ``ring_out[8:0]``, ``ring_clk``
     - Metal4
     - x 1,755.36 to 1,774.56

The spans are those of the R09 DEF, and the ECO keeps every pin in place. The
abstract gives each pin exactly. A copy mirrored about the vertical axis puts
the result port on its west edge, and a copy turned by 90 degrees turns its
TopMetal1 straps with it, so the chip's TopMetal2 must then cross them
vertically.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - inside the block
   * - ``sample_data``, ``sample_valid``
     - ``clk``
     - registered at the pin (capture input flops)
   * - ``slot_strobe``
     - ``clk``
     - registered at the pin (sequencer strobe flop)
   * - ``result_ready``
     - ``clk``
     - not registered, drives the load enables of the output and skid
       registers and their valid flops
   * - ``result_data``, ``result_valid``
     - ``clk``
     - straight from the output flops
   * - ``ring_in``
     - ``ring_clk``
     - registered at the pin
   * - ``ring_out``
     - ``ring_clk``
     - straight from the ring's output flops
   * - ``rst_n``
     - none
     - asserts asynchronously, released through a synchronizer in each clock
       domain
   * - ``scan_en``, ``test_mode``
     - none
     - static in both modes
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - first and last flop of chains 0 to 6
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - first and last flop of chain 7

Every port that switches has a buffer at its pin. The 71 registers and clock
gates on the sample bus and the east port all lie within 150 um of their pins
(R09 layout checks).

Port budgets
------------

Each path between the block and the chip shares one period less the 250 ps of
setup uncertainty. The chip's share is the port delay of the block's
constraints, counted from the mean clock arrival at the block's registers (see
Clocks), and every hold budget is 0 ns from that mean. The block was closed
with a drive-4 buffer (``sg13g2_buf_4``) on every input and 20 fF on every
output, which is about 100 um of wire and the input of a drive-4 repeater.
Where the chip's first repeater sits further away, the chip times the larger
load with the views.

.. list-table::
   :header-rows: 1

   * - ports
     - chip's share, func
     - block's share, func
     - chip's share, shift
     - R09 setup slack, slow
     - R09 hold slack, fast
   * - ``sample_data``, ``sample_valid``
     - 3.83 ns
     - 4.43 ns
     - 10 ns
     - 2.884 ns
     - 0.228 ns
   * - ``slot_strobe``
     - 5.53 ns
     - 2.73 ns
     - 10 ns
     - 1.368 ns
     - 0.223 ns
   * - ``result_ready``
     - 5.53 ns
     - 2.73 ns
     - 10 ns
     - 0.722 ns
     - 0.276 ns or more
   * - ``result_data``, ``result_valid``
     - 5.53 ns
     - 2.73 ns
     - 10 ns
     - 1.907 ns
     - 0.164 ns
   * - ``ring_in``
     - 20 ns
     - 29.75 ns
     - 10 ns
     - 28.799 ns
     - 0.095 ns
   * - ``ring_out``
     - 20 ns
     - 29.75 ns
     - 10 ns
     - 28.507 ns
     - 0.237 ns
   * - ``scan_in``
     - held at 0
     -
     - 10 ns
     - 27.993 ns (shift)
     - 0.111 ns (shift)
   * - ``scan_out``
     - false path
     -
     - 10 ns
     - 27.995 ns (shift)
     - 0.234 ns (shift)

The slacks are the worst of each group in the R09 sign-off, in ``func`` unless
marked, with the block's driver and load. The ``result_ready`` path into the
output clock gate is the worst setup path of the whole block. For
``result_ready`` the hold figure is the worst hold slack of the flops that it
reaches, whose worst paths start elsewhere.

In ``shift`` both clocks run at 25 MHz (40 ns) from the tester, and the
tester's 10 ns on every port leaves 29.75 ns to the block. The R09 sign-off
gave at least 27.74 ns of setup slack and 0.095 ns of hold slack at every port
in that mode. ``scan_en`` and ``test_mode`` are held by case analysis in both
modes and have no budget.

In the ECO (R15) none of the ``func`` margins above moved by more than
0.08 ns, except that ``result_ready`` gained 0.42 ns. ``ring_in`` hold stays
the smallest at 0.099 ns, and in ``shift`` every port keeps at least 27.76 ns
of setup slack.

What the chip registers
~~~~~~~~~~~~~~~~~~~~~~~

- **Sample bus.** The front end launches from its own flops, and the route
  with the front end's clock-to-output must fit in 3.83 ns. The block
  registers every bit at the pin.
- **East port.** The L1 controller sits at the far side of the die and nothing
  is registered on the route, in either direction. The chip's 5.53 ns (65% of
  the period) covers the controller's clock-to-output or setup, the
  repeaters and the wire, and the controller's clock must be balanced with
  the block's mean arrival for the budget to hold. The block puts
  ``result_data`` and ``result_valid`` straight out of flops and takes
  ``result_ready`` through one small buffer tree, so it spends at most
  2.73 ns of the period. The transfer rules are in Interface, section Result
  port.
- **Ring.** The chip registers nothing between copies or between a copy and
  the controller. Each copy registers ``ring_in`` at its pin and drives
  ``ring_out`` from flops.
- **Scan.** The chains run to the tester's pins or from copy to copy with no
  register between them.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip must therefore deliver ``clk`` and ``ring_clk``
to each copy early by the mean arrival below, so that the block's registers
line up with the chip registers that they talk to. The three copies are the
same layout with the same insertion delay, so the chip's tree treats the clock
pin of each copy as one sink with that delay and balances the three pins with
each other. A timer that reads the Liberty views does this by itself, since
their arcs run from the clock pin and include the block's tree.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival, R09 sign-off
     - register skew, R09 clock report
     - mean arrival, R15 sign-off (ECO)
   * - ``clk``
     - slow
     - 2.771 ns
     - 0.550 ns (2.488 to 3.039 ns)
     - 2.854 ns
   * - ``clk``
     - fast
     - 1.142 ns
     - 0.273 ns (1.086 to 1.359 ns)
     - 1.171 ns
   * - ``ring_clk``
     - slow
     - 0.945 ns
     - 0.009 ns (0.918 to 0.927 ns)
     - 0.969 ns
   * - ``ring_clk``
     - fast
     - 0.385 ns
     - 0.010 ns (0.380 to 0.390 ns)
     - 0.393 ns

The mean arrivals are those of the sign-off, with maximum RC at slow, minimum
RC at fast and a drive-4 buffer at the clock pin. The skew is the spread over
every register of the clock in the clock report of ``make layout-checks``,
which extracts with the kit's nominal rules. Within that spread the port
registers of ``clk`` lie within 0.153 ns of the mean at slow and 0.062 ns at
fast, and those of ``ring_clk`` within 0.006 ns (R09 sign-off).

The SRAM clock pins hang on an early branch that leaves the ``clk`` port ahead
of the register tree. They are reached at 1.025 to 1.202 ns at slow and 0.441
to 0.576 ns at fast (R09 clock report), 1.43 to 1.66 ns and 0.55 to 0.73 ns
ahead of the registers that launch into them (R09 clock advance report). The
branch stays inside the block and counts in no port budget, but it makes the
timer's skew report between joined registers far larger than the register
skew above. The chip must not balance on it.

Supply
------

The block's supply pins are its TopMetal1 straps. They run vertically over the
whole core height, and the chip joins them from TopMetal2 straps that cross
them, with TopVia2 at each crossing of the same net. Nothing inside the block
reaches TopMetal2 (R09 TopMetal2 check), and the block adds no metal fill.
The grid is set in ``flow/pdn.tcl`` (4.0 um straps at 100.32 um per net, VSS
12 um from the core's west edge and VDD half a pitch east of each), and the
R09 DEF holds these straps.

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
pattern misses. The ECO keeps every strap in place.

The chip's TopMetal2 straps cross the block horizontally, anywhere between
y 11.12 and 1,723.90 um, so each of them meets every strap of its net. Over
the block the chip must keep the kit's rule TM2.bR: TopMetal2 lines of which
one is wider than 5 um and which run side by side for over 50 um must stay
5 um apart. It applies to the chip's straps and rings alike, and since the
straps run side by side across the whole 2,590 um of the block, wide straps
of VDD and VSS must keep 5 um between them over it. The block draws no
TopMetal2, so the rule concerns the chip's shapes alone.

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

The R09 sign-off measured 0.661 mV (0.055%) on VDD and 0.547 mV (0.046%) on
VSS with the workload's power over the whole run, feeding every TopMetal1
strap along its whole length (R15 gave 0.69 mV on VDD). With the power over
the window and the SRAM accesses counted (R31) the worst drop is 0.69 mV
(0.058%) on the first close and 0.71 mV (0.059%) on release 1.3; each map
macro is charged about 1.5 mW that it does not draw there. A strap fed only at crossings Q apart adds
its own drop between them. Floorplan, power grid and clock plan, section
Static drop, puts the whole block at 2.6 mV (0.22%) for Q = 500 um and
20.3 mV (1.7%) for feeds at the north and south edges only. That estimate
sizes for 120 mW/mm2, about twelve times the density of the workload, so the
block stays inside its share up to 500 um with a wide margin.

Power
~~~~~

Sign-off's power runs the workload (``test=workload``) on the final netlist
at typical. Up to release 1.3 the README and these notes gave its figure
over the whole run. That figure is low for two reasons. It books an SRAM
read on ``A_CLK`` only while ``A_MEN``, ``A_REN`` and not ``A_WEN`` hold,
and takes that probability as the product of the pins' duties, so a read
duty of 0.44 is booked as about 0.19. And the run holds three searches in
17,147 chips, where the field brings one search a slot of 5,120 chips.

Every level is therefore measured over one window of two whole slot
periods, 10,240 chips or 2,666,557.44 ns (a chip lasts 260.406 ns, 30.6
cycles of 8.51 ns on average), from 896,000 to 3,562,557.44 ns. The strobes
come every 5,120 chips from chip 16; search 0 runs from 1,339,691 to
2,018,798 ns, search 1 from 2,672,970 to 3,352,093 ns and search 2 starts
at 3,772,394 ns. A window of that length holds searches 0 and 1 whole and
none of search 2 when it starts between 685,536 and 1,105,836 ns, and the
middle of that range, rounded to a whole microsecond, is taken. Search 1
then ends 24,731 cycles before the window ends. The derivative's searches
start on the same chip pairs and are no longer, so the window fits it too.

The SRAM accesses in the window are counted on the workload run by
``tests/power/sram_access_monitor.sv`` and priced at the macro's typical
``A_CLK`` energies (68.90 pJ a read, 80.02 pJ a write, nothing for an
enabled idle cycle) by ``scripts/sram_access.py``. What sign-off's figure
leaves out is added to each level's configuration as ``macro_mw``
(``signoff/power/<level>.toml``, generated with its counts), so sign-off's
``power_mw`` is the block's power over the window with the accesses
counted. The counted reads equal sign-off's ``A_REN`` duty on the final
netlist to six digits on every released level.

.. list-table::
   :header-rows: 1

   * - level
     - whole run, as given before
     - window, as sign-off books it
     - window, accesses counted
     - three copies
   * - first close
     - 45.05 mW
     - 49.93 mW
     - 66.33 mW
     - 199.0 mW
   * - ECO, updated kit
     - 45.88 mW
     - 50.83 mW
     - 67.23 mW
     - 201.7 mW
   * - release 1.1
     - 45.90 mW
     - 50.86 mW
     - 67.26 mW
     - 201.8 mW
   * - release 1.2
     - 45.90 mW
     - 50.87 mW
     - 67.27 mW
     - 201.8 mW
   * - release 1.3
     - 45.91 mW
     - 50.88 mW
     - 67.28 mW
     - 201.8 mW

The released designs are unchanged; only their measure is. The restated
figures were recorded by sign-off's power and IR checks on each level's
final layout (R31). Over the window release 1.3's ten SRAMs draw 29.46 mW
on ``A_CLK`` where 13.06 mW was booked. A copy of release 1.3 therefore
draws about 67 mW at the field's rate, and three copies about 202 mW,
against the 138 mW that the chip was given on the old figure. Release 2.0
(below) is the derivative that brings a copy within 46.0 mW. Activity comes
from a run without cell delays, so glitch power is left out; the SRAM
energies are the macro's typical Liberty, an estimate of the kind that the
macro's views give.

Reset
-----

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer in each clock domain, so the chip may release it at any time and
may share one reset among the three copies. It must stay low for at least
100 ns with both clocks running (the specification, section Resets). Inputs are
taken from the third rising edge of ``clk`` after the release, and the first
byte of a frame may arrive at the third rising edge of ``ring_clk``. While a
copy's ring is in reset its ``ring_out`` is 0 and arriving frames are lost, so
the controller must not send frames around the ring until every copy is out
of reset. In ``test_mode`` the synchronizers are bypassed and ``rst_n``
controls every flop directly.

Ring
----

The three copies and the controller form one ring on ``ring_clk``. The
controller drives ``ring_in`` of the first copy, each copy's ``ring_out``
drives the next copy's ``ring_in``, and the last copy's ``ring_out`` returns to
the controller. A frame's hop byte counts copies along the ring.

.. list-table::
   :header-rows: 1

   * - hop byte sent
     - served by
     - hop byte back at the controller
   * - 0
     - first copy on the ring
     - 0x80, or 0xC0 if that copy was still busy and did not perform it
   * - 1
     - second copy
     - 0x80 or 0xC0
   * - 2
     - third copy
     - 0x80 or 0xC0
   * - 3 or more, bit 7 clear
     - none
     - the byte sent less 3, bit 7 clear

No copy needs an identity strap, and the wiring order of the ring alone sets
the address of each copy. A served frame passes the later copies unchanged.
Each copy delays the byte stream by two ``ring_clk`` cycles, so the controller
sees its frames back 6 cycles later. Frames must start at least 10 cycles
apart on the ring, and frames to one copy at least 14 cycles apart. The frame
format is in Interface, section Ring.

Setup on the ring has over 28 ns in hand at every port (R09). Hold between
neighbours depends on how well the chip balances ``ring_clk`` between the
copies. The ``ring_out`` hold margin (0.237 ns), the ``ring_in`` hold margin
(0.095 ns) and the 0.05 ns of hold uncertainty that both checks charge let
``ring_clk`` reach the downstream copy up to about 0.38 ns later than the
upstream one at fast, plus the delay of the route between them (R09). The
chip checks this with the views at the fast corner.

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
     - chains 0 to 6 on ``clk``, 1,474 or 1,475 flops each (R09)
   * - ``scan_in[7]``, ``scan_out[7]``
     - chain 7 on ``ring_clk``, 73 flops (R09)

The chains hold all 10,393 flops, and no chain crosses between the clocks. In
shift both clock ports run at 25 MHz from the tester, so one load of a copy
takes 1,475 cycles (59 us). The chip may bring out all 24 chains of the three
copies or join each chain to the same chain of the next copy, which gives
4,425 cycles (177 us) a load. Joined chains meet the same hold question as
the ring. The worst ``scan_out`` and ``scan_in`` hold margins in shift at fast
(0.234 ns and 0.111 ns, R09) allow at least about 0.39 ns of clock skew
between neighbours, plus the route.

In functional operation ``scan_out`` shows the last flop of each chain, and the
block's constraints hold it false. The Liberty views cannot hold an exception,
so they give ``scan_out`` arcs from its clock, and the chip must hold those
paths false in its functional mode.

Release 1.1
-----------

Release 1.1 adds FLOOR_1 (0x0E) and FLOOR_2 (0x0F), read-only, reset to 0 by
``rst_n`` (see the interface note, Noise floor registers). It is a functional
ECO on the ECO of the late kit update, on the updated kit
(``prach_detector_eco2``, see the ECO note). For the chip it changes:

- the views, which come from ``build/prach_detector_eco2/views/`` and replace
  the ECO's set whole,
- the register map, with the two registers and the read procedure of the
  interface note,
- scan: the chains hold 10,457 flops, and chains 0, 1, 4 and 5 grow by 16
  flops each,
- nothing at the pins: outline, pin shapes and order, macros, TopMetal1
  straps and modes stay, and the port budgets are met as given below.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, release 1.0
     - flops, release 1.1
   * - 0, 1, 4, 5
     - ``clk``
     - 1,474
     - 1,490
   * - 2
     - ``clk``
     - 1,474
     - 1,474
   * - 3, 6
     - ``clk``
     - 1,475
     - 1,475
   * - 7
     - ``ring_clk``
     - 73
     - 73

One load of a copy now takes 1,490 shift cycles (59.6 us at 25 MHz), and
4,470 cycles where the chip joins the same chain of its three copies. The
chip's test views (chain lengths and the pattern files made from the
netlist) must be made again from the release 1.1 netlist.

The mean clock arrival at the registers, which the port budgets count from,
moved from 2.765 to 2.770 ns at slow and from 1.189 to 1.191 ns at fast.
The new flops arrive 0.075 ns (slow) and 0.026 ns (fast) after the register
file's mean (``make eco2-register-skew``).

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers (``prach_detector_spares``,
see the floorplan note, Spare cells): 81 clusters of 18 spares and a bank of
32 spare flops, 2,049 instances with their ties, all tied and unconnected
at their outputs. It is a placement ECO on release 1.1's final database.
For the chip it changes:

- the views, which come from ``build/prach_detector_spares/views/`` and
  replace release 1.1's set whole,
- the base layers under the block, where fill gave way to the spares,
- nothing else: function, register map, pins, outline, macros, TopMetal1
  straps, modes, scan chains (10,457 flops, lengths as in release 1.1) and
  the clock tree are release 1.1's.

The abstract holds the same pins, supply straps and obstructions as release
1.1's, and only the order of the VDD and VSS pins in the file differs. The
Liberty models stay within the view check's tolerance of flat timing, as
before. Release 1.1's clock wiring is held through the stage, so the
insertion delays that the chip balances the three copies to did not move at
the views' resolution (R25, ``make spares-clock``):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.644 ns
     - 1.680 ns
     - 1.133 ns
   * - ``ring_clk``
     - 0.791 ns
     - 0.503 ns
     - 0.343 ns

The port constraints name a register near the mean arrival as their
reference pin, and the release 1.2 SDC names another one than release 1.1's,
because the signal wires that the router moved shift the arrivals by under
1 ps. The spare flops are outside the chains and hold 0, so the chip's test
patterns see them as constant. ``eco/spare_inventory.txt`` and
``eco/spare_hookup.txt`` are what a later metal-only change of the block
starts from.

Release 1.3
-----------

Release 1.3 adds the error counter wrap flag ERROR_WRAP (STATUS bit 6, cleared
by CONTROL bit 2, see the interface note) by a metal-only change on release
1.2's final database (``prach_detector_eco3``, see the ECO note, Release 1.3
metal-only change). Thirteen spares of the bank are hooked up, and every cell
of release 1.2 keeps its master, orientation and place, fill too. For the chip
it changes:

- the GDS and the netlist of the block, in the metal and via layers alone.
  The base layers are release 1.2's, which sign-off's ``frozen`` check holds
  (``base_layers``),
- the Liberty models, SPEF and SDC views, which come from
  ``build/prach_detector_eco3/views/`` and replace release 1.2's set whole,
- the register map (STATUS bit 6 and CONTROL bit 2), which the software
  reads as the interface note gives,
- chain 6, which grows from 1,475 to 1,476 flops. The design holds 10,458
  scan flops, and the ``clk`` chains stay at 1,474 to 1,490 flops.

The abstract (LEF) is the same file as release 1.2's. Pins, outline, macros,
TopMetal1 straps and modes are unchanged. One more sink on a ``clk`` leaf and
the two signal nets that the router moved beside the new wires move the
insertion delays by at most 1 ps (``make eco3-clock``, within 5 ps):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.645 ns (+0.001)
     - 1.680 ns
     - 1.134 ns (+0.001)
   * - ``ring_clk``
     - 0.792 ns (+0.001)
     - 0.503 ns
     - 0.343 ns

The port slacks of the flat view check move by at most a few picoseconds
against release 1.2's at each corner (``make eco3-port-timing``, within
5 ps), so the port budgets and the Liberty arcs stand. The reference pins of
the SDC views are chosen afresh, as in release 1.2. The free spares left for
a later change are in ``eco/spare_inventory.txt`` and
``eco/spare_hookup.txt``, and the used ones in ``eco/spare_used.txt``.

Release 2.0
-----------

Release 2.0 is a drop-in for release 1.3: the low-power derivative
``prach_detector_lp`` has release 1.3's ports, registers, records and
function, its pins, pin order, outline, macro places and TopMetal1 and
TopVia1 grid, and its own standard cells and wiring (the specification,
Release 2.0 low-power derivative). Sign-off's ``frozen`` check holds ports,
pins, pin order, outline, TopMetal1 and TopVia1 against release 1.3's final
DEF, and the abstract's size and all 109 pins equal release 1.3's
(``make lp-lef``). For the chip it changes:

- the GDS, the netlist, the Liberty models, SPEF and SDC views, which come
  from ``build/prach_detector_lp/views/`` and replace release 1.3's set
  whole; the chip's TopMetal2 straps and floorplan stay,
- the abstract's antenna figures on 81 of its pins, which the chip's
  antenna check reads anew; the pin shapes themselves are release 1.3's,
- the clock insertion delay, which the chip balances its three copies to:

  .. list-table::
     :header-rows: 1

     * - clock
       - corner
       - release 1.3
       - release 2.0
     * - ``clk``
       - slow
       - 2.645 ns
       - 2.889 ns
     * - ``clk``
       - typical
       - 1.680 ns
       - 1.826 ns
     * - ``clk``
       - fast
       - 1.134 ns
       - 1.228 ns
     * - ``ring_clk``
       - slow
       - 0.792 ns
       - 0.523 ns
     * - ``ring_clk``
       - typical
       - 0.503 ns
       - 0.336 ns
     * - ``ring_clk``
       - fast
       - 0.343 ns
       - 0.231 ns

- the scan chains: 10,481 scan flops in seven ``clk`` chains of 1,486 and
  1,487 flops and one ``ring_clk`` chain of 73, on the same ports,
- the search time for odd window lengths, which costs one lane group more
  a pass (the interface note); at even lengths and on the workload the
  latency is release 1.3's, 79,836 cycles.

Power over two whole slots of the workload at typical, with the SRAM
accesses counted (Power, above; R34):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3 (R31)
     - release 2.0 (R34)
   * - SRAMs
     - 29.72 mW
     - 15.79 mW
   * - flip-flops
     - 22.53 mW
     - 16.59 mW
   * - clock buffers and gates
     - 9.74 mW
     - 7.89 mW
   * - logic, repair buffers and inverters
     - 5.29 mW
     - 5.43 mW
   * - one copy
     - 67.28 mW
     - 45.70 mW
   * - three copies
     - 201.8 mW
     - 137.1 mW

Three copies of the derivative draw 137.1 mW against the 138 mW that the
chip was given. The goal for one copy is 46.0 mW, so a copy has 0.30 mW in
hand; the SRAM energies are the macro's typical Liberty and glitch power is
left out, so the figures are estimates of that kind. Static IR drop is
0.046% on VDD. The spares are release 1.2's plan on the new layout (84
clusters and the bank, the bank's clock nets typed CLOCK), with their lists
in ``eco/lp/``.

Release 2.1
-----------

Release 2.1 mends two faults in every level and lays out the first close,
the kit ECO and the derivative anew. Ports, pins (release 1.3's list), pin
order, outline, macro places and the TopMetal1 grid are unchanged, and sign-off's
``frozen`` check holds the derivative's to the kit ECO's. For the chip it
changes:

- what is seen at the pins: a chip that the source sends while a search
  cancels is kept in the buffer however the source pauses, and a search whose
  window capture overwrote while it waited carries overrun 1 in its records
  and is counted in OVERRUNS when it starts. Searches meet the 90,000-cycle
  bound while WINDOW_OFFSET falls by at most 1,945 chips from one strobe to
  the next at strobes 5,120 chips apart (specification, Latency),
- every view of the three levels, which replace the earlier sets whole,
- the registers: the kit ECO level has release 1.0's registers, without
  FLOOR_1, FLOOR_2 and ERROR_WRAP; release 1.3's registers are the
  derivative's,
- the clock insertion delay that the chip balances its copies to:

  .. list-table::
     :header-rows: 1

     * - clock
       - corner
       - kit ECO
       - derivative
     * - ``clk``
       - slow
       - 2.629 ns
       - 2.752 ns
     * - ``clk``
       - typical
       - 1.668 ns
       - 1.742 ns
     * - ``clk``
       - fast
       - 1.129 ns
       - 1.178 ns
     * - ``ring_clk``
       - slow
       - 0.628 ns
       - 0.642 ns
     * - ``ring_clk``
       - typical
       - 0.401 ns
       - 0.410 ns
     * - ``ring_clk``
       - fast
       - 0.276 ns
       - 0.281 ns

- the scan chains: seven ``clk`` chains of 1,479 to 1,480 flops on the kit
  ECO and 1,491 to 1,492 on the derivative, and one ``ring_clk`` chain of 73,
  on the same ports.

Over two whole slots of the workload at typical, with the SRAM accesses
counted, the kit ECO draws 67.54 mW and the derivative 45.07 mW a copy
(R39), so three copies of the derivative draw 135.2 mW against the 138 mW
that the chip was given.

Closes and views
----------------

Release 2.1's first close is the layout of R39, made from the mended RTL
with the released pins. The ECO on the late kit update (see Late kit update
ECO) started from that database and changed cells only: it swapped the
banned delay gates and drive-16 cells in place, added 294 buffers and
resized 146 cells, 440 of 54,723 instances (0.80%, fill aside, R39), listed
with their cells in ``eco/changed_instances.txt``. Outline, pins, macros and
straps are those of the first close, and the ECO is signed off on the
updated kit with the logic, pins, outline, clock tree and grid layers held
to the first close by the sign-off's ``[frozen]`` table.

The chip takes the first close's views with the installed kit, and the ECO's
views once it moves to the updated kit, or the derivative's in their place;
only the derivative's have FLOOR_1, FLOOR_2 and ERROR_WRAP.
The sets must not be mixed. The views of releases 1.1 to 2.0 are built at
their release commits.

.. list-table::
   :header-rows: 1

   * - close
     - kit
     - made by
     - folder
   * - first close
     - as installed
     - ``make views``
     - ``build/prach_detector/views/``
   * - kit ECO
     - updated, without the delay gates and drive-16 cells and with 12% more
       capacitance on Metal1 to Metal5
     - ``make eco-views``
     - ``build/prach_detector_eco/views/``
   * - low-power derivative
     - updated
     - ``make lp-views``
     - ``build/prach_detector_lp/views/``

Each folder holds the same set of files.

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

- One session of the router for each corner writes that corner's Liberty
  model and SPEF with that corner alone loaded, because with several corners
  loaded every view gets the slow corner's clock-to-output. One more session
  writes the abstract and the constraints. No session changes the database.
- The Liberty models are written from the functional constraints without the
  block's input driver, since the chip times its own driver into each arc.
  They hold no OCV derate, port delay or path exception, and the chip applies
  its own. Of the exceptions, the crossings between ``clk`` and ``ring_clk``
  never reach a port, and ``scan_out`` is covered above.
- Each SPEF comes from one extraction with the kit's rules (the updated rules
  for the ECO), which have a single nominal corner, so all three hold the same
  RC. Sign-off extracts slow with maximum RC and fast with minimum RC by its
  own rules, about 11% from nominal, and the block is judged by its timing.
- The constraints are written after reading, with the clocks propagated. Each
  port delay refers to the clock pin of one register near the mean arrival at
  slow (``-reference_pin``). They keep the block's drive-4 input driver and
  20 fF loads, which the chip replaces with its own.
- The make fails if the abstract holds any TopMetal2 shape.

``make views-check``, ``make eco-views-check``, ``make eco2-views-check`` and
``make spares-views-check`` (``scripts/check_views.tcl``) read each set of views back as the chip reads
it, and fail where a view is missing, cannot be read or disagrees:

- The netlist is linked with the kit's cells and the SRAM, and its ports are
  the abstract's pins and the Liberty model's pins.
- The abstract has the die's size, each port as one pin on its edge and
  layer, VDD and VSS as TopMetal1 straps over the core, obstructions over
  the outline on Metal1 to TopMetal1, and nothing above TopMetal1.
- Each corner's Liberty model is timed as a cell in a small top with
  ``constraints/func.sdc``, and its setup and hold slack at 12 ports of every
  interface is compared with flat timing of the netlist and that corner's
  SPEF. The mean arrival at the budgets' reference register is added to the
  top's slack, since the budgets count from it. The tolerance is 20 ps. The
  largest difference on the release views is given in the README.

Each check was seen to fail on a bad copy of a view made by one of
``tests/cases/views_*``. The GDS and the SDC views are not checked there, and
neither is shift-mode timing.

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
- The strap term of the drop rests on the floorplan's sizing density, and the
  measured drop on feeds along every strap, until the chip gives its TopMetal2
  pitch.

Open points
-----------

- The kit asks for 25% density on TopMetal1 and TopMetal2. Our straps give 8%
  of TopMetal1 and the block has no fill, so fill at chip level must bring both
  layers up over the block.
- The chip's TopMetal2 pitch is not known yet. The drop share of the block
  holds up to 500 um.
