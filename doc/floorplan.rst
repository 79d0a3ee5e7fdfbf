Floorplan, power grid and clock plan
====================================

The block is a 3:2 rectangle with its ten SRAMs in three bands. Three buffer
macros run along the north edge with their pins facing down, three along the
south edge with their pins facing up, and two facing pairs sit at the west and
east middle. The lanes, code generator, transform and cancellation fill the
centre, at the centroid of the eight buffer macros, because 512 bits are read
from them and 512 written back every block. Capture sits at the west pins, and
peak search, the FIFO and the port flops at the east pins.

.. code-block:: text

                 north pins (clk, ring_clk, rst_n, ring_*, scan_*, test_mode)
   +-----------------------------------------------------------------------+
   | [ sram0 R0 ][ sram1 R0 ]   north gap   [ sram2 R0 ]   pins face down  |
   |  read and write registers along each pin edge                         |
   W  [ sram6 R0 ]        lanes, code, transform,       [ map0 R0 ]        E
   W   register channel      cancellation,               register channel  E
   W  [ sram7 MX ]        sequencer, ring               [ map1 MX ]        E
   |  read and write registers along each pin edge                         |
   | [ sram3 MX ][ sram4 MX ]               [ sram5 MX ]   pins face up    |
   +-----------------------------------------------------------------------+

``flow/floorplan.tcl`` builds the floorplan, swaps the flops for their scan
twins (``flow/scan_swap.tcl``) and lays the grid (``flow/pdn.tcl``).
``flow/place.tcl`` places the cells and stitches the chains
(``flow/scan_stitch.tcl``). The settings stand in ``flow/flow.mk`` by stage.

The figures below are those of the frozen layout, signed off in R09 and
rebuilt line for line in R10. Each names its source: the logs and reports of
the R09 build, its final DEF, or the R09 sign-off.

Outline
-------

Utilization is the area of the standard cells and macros of the synthesized
netlist over the core area, 53%. The macros are ten
RM_IHPSG13_1P_512x64_c2_bm_bist of 784.48 x 191.34 um, 1,501,024 um2 in all.
The netlist of the frozen RTL holds 2,333,141 um2 with the macros (832,117 um2
of cells, floorplan log of R09), so the core must hold 2,333,141 / 0.53 =
4,402,153 um2. At 3:2 the width is the square root of 1.5 times that area,
2,569.7 um.

The width is rounded to whole sites (0.48 um) and the height to whole rows
(3.78 um). The die adds a margin on each side that keeps the core origin on the
site and row grids. Pins sit on the die edge, and the margin is all the space
that they need, because the grid has no ring.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - core
     - 2,569.44 x 1,712.34 um (5,353 sites by 453 rows)
     - R09 DEF
   * - margin, x and y
     - 10.08 um and 11.34 um
     - R09 DEF
   * - die
     - 2,589.60 x 1,735.02 um
     - R09 DEF
   * - utilization of the netlist
     - 53.0%
     - R09 floorplan log
   * - utilization after placement, scan and port buffers
     - 57.5%
     - R09 placement log
   * - utilization of the final layout
     - 58.9%
     - R09 sign-off

The outline was frozen with the RTL. ``DIE_AREA`` and ``CORE_AREA`` stand in
``flow/flow.mk``, and the floorplan takes them as they are. Without them the
floorplan step computes the outline from the netlist as above and prints it
(the ``Outline:`` lines of its log).

The top row must hold three macros, the two edge bands, the slot between the
first two macros and a north gap of at least 60 um, so the core must be at
least 3 x 784.48 + 2 x 10.08 + 9.60 + 60 = 2,443.2 um wide. At 53% and 3:2 that
needs 608,000 um2 of cells or more, 27% under the frozen netlist. The
floorplan step stops if the gap comes out narrower.

Macros and channels
-------------------

Every macro edge lies on the 5 nm manufacturing grid, its x on the site grid
and its pin edge on a row boundary. The rows beside it are then whole, and the
Metal2 pins meet the 0.48 um track grid the same way in every macro. The top
and bottom rows stand 20.34 um off the core edge, and the rows left there let
the router pass along the edge.

The places below are those of the R09 DEF, lower left corner from the die
origin.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - ``u_buffer.sram[0]``
     - R0
     - 20.16, 1512.00
     - down
   * - ``u_buffer.sram[1]``
     - R0
     - 814.56, 1512.00
     - down
   * - ``u_buffer.sram[2]``
     - R0
     - 1784.64, 1512.00
     - down
   * - ``u_buffer.sram[3]``
     - MX
     - 20.16, 31.68
     - up
   * - ``u_buffer.sram[4]``
     - MX
     - 814.56, 31.68
     - up
   * - ``u_buffer.sram[5]``
     - MX
     - 1784.64, 31.68
     - up
   * - ``u_buffer.sram[6]``
     - R0
     - 90.72, 941.22
     - down
   * - ``u_buffer.sram[7]``
     - MX
     - 90.72, 598.68
     - up
   * - ``u_map.sram[0]``
     - R0
     - 1714.08, 941.22
     - down
   * - ``u_map.sram[1]``
     - MX
     - 1714.08, 598.68
     - up

The channels are sized from the signals that cross them. Horizontal signals
run on Metal3 and Metal5 and vertical ones on Metal2 and Metal4, each layer with
a track every 0.42 um or 0.48 um. We count 70% of those tracks as usable beside
the grid's via landings and local wiring, which gives 3.3 horizontal tracks per
um of channel height and 2.9 vertical tracks per um of width. The widths below
are measured on the R09 DEF.

- **Register channel, 151.20 um (40 rows).** Each middle pair has
  2 x (64 read + 64 write + 9 address + 3 control) = 280 signals passing the
  channel's mouth toward the lanes, which need 280 / 3.3 = 84 um of tracks. The
  two strips of wrapper registers (below) take 2 x 22.7 um and the two pin-edge
  halos 2 x 7.56 um. That is 144 um, and 40 rows leave 5% on top.
- **North gap, 185.60 um.** It holds the 39 north pins on Metal4 at two tracks
  apart (37 um) with 10 um kept from each macro corner, which sets the 60 um
  minimum. The roots of the ``clk`` and ``ring_clk`` trees and the north-south
  routes from the pins also pass here.
  Its width is what the top row leaves after the edge bands (10.08 um and
  10.40 um), the slot and three macros.
- **Slot between sram0 and sram1, 9.92 um.** The 9.60 um that the floorplan
  asks for is rounded up to the site grid. Nothing needs to pass between them
  below Metal5, so the halos close it to cells. The same holds for sram3 and
  sram4.
- **North and south channels, 379.44 um and 375.66 um.** The top and bottom
  rows send 3 x 128 = 384 read and write bits each toward the centre, which
  need 384 / 3.3 = 116 um of tracks. The rest of the height is placement room
  for the logic, since the centre between the pairs is only 839 x 534 um.
- **West and east columns, 80.64 um and 80.96 um.** Capture (8,383 um2 of
  cells at the synthesis of R09) sits in the west column at 60% density in
  26 um of its width. Its 64-bit word, address and controls go to the north
  and the south row, 76 wires each way past the pair, which blocks Metal1 to
  Metal4, and those need 26 um of vertical tracks. The east column holds the
  result port (20,828 um2 at the same synthesis) beside the east pins and has
  the same width.

Only Metal5 crosses a macro, and only east to west.

Halos and register strips
-------------------------

Rows are cut 15.36 um (32 sites) beside each macro and 7.56 um (2 rows) above
and below it. At the pin edge the two free rows let the 348 Metal2 pins of a
macro (141 that carry signals and 207 tied low or high) drop into the channel
without meeting cell pins.

The registers of each ``sram_512x64`` wrapper are held to a strip of 30.24 um
(8 rows) along the pin edge of their macro, six rows past the halo. A wrapper
has 141 flops (64 read data, 64 write data, 9 address, 3 control and the read
flag), 8,950 um2 as scan flops, so the strip of 6 x 754 um of rows is 52%
full. After global placement every register on a macro pin moves to the column
of its pin, the read data into the two rows next to the pins and the request
into the two behind them (1,390 registers in R09). Read data is then
registered within 30 um of its pin (24.5 um at most in R09) and the request
within 60 um.

The nets between the macro pins and these registers are marked don't-touch.
They take no buffer or delay cell, because hold at the macro inputs comes from
the early macro clock (below). A request register's scan link of over 50 um
gets a buffer of its own beside the register before placement's repair, and a
short link that misses hold gets one before hold repair, so that a repair
never puts a cell ahead of an SRAM pin. Placement's repair still opens the
request nets once, since a mask register of the derivative drives 32 pins.

Pins
----

Signal pins lie on Metal3 on the west and east edges and on Metal4 on the
north edge, and every signal is routed on Metal1 to Metal5. The spans are the
pin centres in the R09 DEF. Since release 2.1 every level built from RTL takes
its pins from ``flow/pins_release13.txt``, the pins of release 1.3's final
DEF, which are those of R09.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
   * - west
     - ``sample_data``, ``sample_valid``
     - Metal3
     - y 599.34 to 1,131.90, within the height of the west pair (598.68 to
       1,132.56)
   * - east
     - ``slot_strobe``, ``result_valid``, ``result_ready``, ``result_data``
     - Metal3
     - y 1,103.34 to 1,131.90, within the height of the east pair
   * - north
     - ``scan_en``, ``clk``, ``scan_in``, ``scan_out``
     - Metal4
     - x 1,609.44 to 1,635.36, in the north gap
   * - north
     - ``rst_n``, ``ring_in``, ``test_mode``, ``ring_out``, ``ring_clk``
     - Metal4
     - x 1,755.36 to 1,774.56, in the north gap

The floorplan gives each edge a region (the height of the pair, or the north
gap less 10 um at each corner, x 1,609.04 to 1,774.64), and the placer orders
the pins within it. Every port that switches gets a buffer at the pin.

Tracks and layers
-----------------

The cells are drawn on 0.48 um in x and 0.42 um in y, so Metal1 to Metal5 carry
tracks at exactly those pitches from the die origin. The platform's own pitches
miss the cells' grid. Signals route on Metal2 to Metal5 and reach Metal1 at the
cell pins. TopMetal1 carries only the grid, and TopMetal2 is left to the chip.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - joins
   * - Metal1
     - rails on every row boundary
     - 0.44 um
     - 3.78 um (7.56 um per net)
     - TopMetal1 by stacked vias
   * - Metal5
     - horizontal straps over each SRAM only
     - 3.0 um
     - 72 um per net, VDD at 23.67, 95.67 and 167.67 um and VSS at 59.67 and
       131.67 um from the macro's lower edge
     - the SRAMs' Metal4 pins below, TopMetal1 above
   * - TopMetal1
     - vertical straps over the whole core, the block's supply pins
     - 4.0 um
     - 100.32 um per net, VSS 12 um from the core's west edge and VDD 50.16 um
       east of each
     - the chip's TopMetal2
   * - TopMetal2
     - none
     -
     -
     -

The SRAM straps are symmetric about the macro's middle, so one pattern serves
R0 and MX. In either orientation one VDD strap crosses the periphery pins
(VDD!, the 38.8 um band at the pin edge), two cross the array pins
(VDDARRAY!), and both VSS straps cross the VSS! pins, which run the full
height. Outside the macros Metal5 carries no strap, because it is the second
horizontal signal layer that the read and write buses need.

The rows beside the macros form islands narrower than the strap pitch: the
side columns and the gaps in the top and bottom rows. Where the pattern misses
a net in such an island, ``flow/pdn.tcl`` adds a strap of that net 12 um from
the other net's strap, or a pair in its middle. The frozen outline needs one
VDD strap, at x 2,542.08 um for the rows of the east column (R09 floorplan
log). The R09 DEF then holds 26 TopMetal1 straps of each net.

Static drop
~~~~~~~~~~~

The limit is 3% of 1.2 V, 36 mV, on each rail, fed where the chip's TopMetal2
straps cross our TopMetal1 straps. We sized the grid for a current density of
J = 0.1 A/mm2 (120 mW/mm2) everywhere, about twice that of a buffer macro
reading every cycle (69 pJ x 117.5 MHz = 8.1 mW over 0.15 mm2). The kit gives
0.135 ohm/sq on Metal1, 0.103 on Metal5, 0.021 on TopMetal1, 20 ohm per Via1
to Via4 cut and 4 ohm per TopVia1 cut. With P = 100.32 um the drop on one rail
is made of three parts.

- **Metal1 rail between straps.** A VDD rail feeds 7.56 um of row height, so it
  carries J x 7.56 um per um of length and has 0.135 / 0.44 = 0.31 ohm/um. Fed
  from both ends it drops J x 7.56 x 0.31 x P^2 / 8 = 0.29 mV.
- **Via stack at each rail crossing.** Each of Via1 to Via4 has 10 cuts (2 ohm)
  and TopVia1 has 4 (1 ohm), 9 ohm in all. One crossing carries
  J x 7.56 x P = 76 uA, which drops 0.68 mV.
- **TopMetal1 strap between feeds.** A strap collects J x P = 10 uA per um and
  has 0.021 / 4 = 5.3 mohm/um. Between feeds Q apart it drops
  J x P x 5.3 mohm/um x Q^2 / 8.

.. list-table::
   :header-rows: 1

   * - chip's TopMetal2 pitch Q
     - strap
     - total per rail
   * - 100 um
     - 0.07 mV
     - 1.0 mV (0.09%)
   * - 200 um
     - 0.26 mV
     - 1.2 mV (0.10%)
   * - 500 um
     - 1.65 mV
     - 2.6 mV (0.22%)
   * - north and south edges only (1,712 um)
     - 19.3 mV
     - 20.3 mV (1.7%)

An SRAM draws at most 6.8 mA. About eight VDD straps of TopMetal1 cross each
macro, each meeting three Metal5 VDD straps through 12 TopVia1 cuts
(0.33 ohm), and the Metal5 strap between two TopMetal1 straps drops 0.13 mV, so
a macro adds well under 1 mV. The block therefore stays near 0.1% wherever the
chip places its TopMetal2 straps, and inside 3% even if the chip feeds it from
two edges. That leaves most of the drop budget to the chip, since the drops of
the two levels add.

The R09 sign-off measured 0.661 mV (0.055%) on VDD and 0.547 mV (0.046%) on
VSS with the power of the workload run (45.05 mW at typical), holding every
TopMetal1 strap at the supply along its whole length. That power is
10.2 mW/mm2 over the core, about a twelfth of the density that we sized for,
so the strap term of the table is pessimistic by the same factor.

Current density is far inside the kit's limits. A TopMetal1 strap carries at
most 8.6 mA when fed from the edges only (60 mA allowed), a rail crossing
76 uA over ten Via1 cuts (4 mA allowed) and a Metal5 strap under 1 mA (6 mA
allowed).

The price is routing. Each TopMetal1 strap lands a 4 um via stack on every
rail of its net, which closes 4 um of Metal2 and Metal4 tracks, so two straps
per 100.32 um take 8% of the vertical tracks.

Note that the kit's rules ask for 25% global density on TopMetal1 and on
TopMetal2. The straps give 8% of TopMetal1, and fill must add the rest. A
block that leaves TopMetal2 to the chip fails TopMetal2 density on its own.

Clock plan
----------

- ``clk`` enters at the north gap, and its tree is rooted there. The tree is
  built with fanout 8 at most (the kit's Liberty limit), from a chosen list of
  buffers without drive-16 cells.
- The SRAM clock pins hang on an early branch of four stages that leaves the
  ``clk`` port ahead of the register tree's root: a root buffer just below
  the north gap in line with the pin, a hub at the core's centre, one buffer
  for each column of macros and a leaf at each macro's clock pin. Buffers go
  in ahead of the register tree's root until every macro leads the flops that
  launch into it by 1.3 ns at the slow corner and 0.6 ns at the fast corner
  (5 buffers in R09). That keeps 0.2 ns and 0.1 ns in hand for routing over
  the 1.1 ns and 0.5 ns that the macros need. The advance gives the 6.4 to
  6.7 ns read access its margin and covers the macros' input hold of up to
  1.22 ns on data and mask and 1.38 ns on address at slow, so no delay cell is
  needed there.
- ``ring_clk`` gets its own small tree beside the north pins.
- The port flops sit within 300 ps of the mean clock arrival at the registers,
  because the port budgets count from that mean.

The R09 layout gives the figures below. The mean arrival is that of the R09
sign-off, which extracts with maximum RC at slow and minimum RC at fast and
drives the clock pin with a drive-4 buffer. The spread comes from the clock
report of ``make layout-checks`` on the same layout, which extracts with the
kit's nominal rules and takes the arrival midway between early and late.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean arrival, R09 sign-off
     - mean, least and most, R09 clock report
     - register skew, R09 clock report
   * - ``clk``
     - slow
     - 10,320
     - 2.771 ns
     - 2.690, 2.488 and 3.039 ns
     - 0.550 ns
   * - ``clk``
     - fast
     - 10,320
     - 1.142 ns
     - 1.157, 1.086 and 1.359 ns
     - 0.273 ns
   * - ``ring_clk``
     - slow
     - 73
     - 0.945 ns
     - 0.923, 0.918 and 0.927 ns
     - 0.009 ns
   * - ``ring_clk``
     - fast
     - 73
     - 0.385 ns
     - 0.386, 0.380 and 0.390 ns
     - 0.010 ns

The SRAM clock pins are reached at 1.025 to 1.202 ns at slow and 0.441 to
0.576 ns at fast (R09 clock report). Each macro leads the mean of the 76
registers that launch into it by 1.43 to 1.66 ns at slow and 0.55 to 0.73 ns
at fast (R09 clock advance report). The timer's own skew report is therefore
dominated by this branch on purpose, and we read register skew from the
spread above.

In the R09 sign-off every port register of ``clk`` lies within 0.153 ns of the
mean at slow and 0.062 ns at fast (68 registers, 0.5 ns allowed), and those
of ``ring_clk`` within 0.006 ns.

Resets and tie cells
--------------------

About 9,100 registers have no asynchronous reset, and their reset pins are
tied high. The tie cells' nets are held while the placer runs, because timed
placement buffers them for fanout like any other net. The repair after
placement then gives each small group of registers a tie cell beside it
(3,220 in the R09 DEF), and no buffer carries a constant.

Three resets reach many registers: the core reset (992 loads in R09), the
``clk`` domain's synchronized reset (187) and the ring reset (71). Once the
registers have reached their final places, the buffers that synthesis and
placement put on these nets are taken out, and each net is rebuilt as a tree
by location. The loads are split into groups of eight, the kit's fanout
limit, by halving each set across its longer side, each group is driven by a
buffer at its centre, and the buffers are grouped the same way until the
driver sees eight or fewer. The core reset then takes three levels (142
buffers in R09) and arrives with 1.80 ns of recovery slack at placement
(R09), where the repair's own slew buffering had left a chain of about 40
buffers.

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the
grid, because scan replacement fails once the grid exists on this kit. The
masters differ in pin count, so each flop is rebuilt under its own name with
the same connections and its scan enable on ``scan_en``.

After the first global placement the chains are stitched by location, 7 on
``clk`` (``scan_in[0..6]`` to ``scan_out[0..6]``) and 1 on ``ring_clk``
(``scan_in[7]``, ``scan_out[7]``), with the flops of each clock split evenly.
The order follows a serpentine over horizontal bands, two bands per chain, so
neighbours on a chain are neighbours on the die. The flops behind one clock
gate are kept together and ordered among themselves, so a shift path rarely
crosses between branches of the tree. No chain ends on a synchronizer's first
stage (``*stage1_q*``), whose output is metastable in shift. Logic that drove
only a ``scan_out`` port in the netlist (its tie cell) is removed. ``scan_en``
is released from its case analysis while the placement is repaired, so it gets
a buffer tree of its own (fanout 8 at most).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, R09 placement log
   * - 0 to 6
     - ``clk``
     - 1,474 or 1,475
   * - 7
     - ``ring_clk``
     - 73

The chains hold all 10,393 flops. Where a band ends beside a macro, a link can
run over 1 mm (1,726 um at most in R09), and repair buffers it.

Spare cells
-----------

Release 1.2 puts spare cells into the base layers, so that a later change of
function can be made in the metal layers alone. They are added by a placement
ECO on release 1.1's final database as the level ``prach_detector_spares``
(``flow/spares.tcl``). Every cell of release 1.1 keeps its master and place,
and only fill gives way.

Clusters
~~~~~~~~

A cluster holds 18 spares, tied as below, for glue logic anywhere on the die.

.. list-table::
   :header-rows: 1

   * - cells
     - for
   * - 2 ``sg13g2_sdfrbpq_1``
     - a status bit or a saturating count, as the design's own scan flop
   * - 1 ``sg13g2_slgcp_1``
     - a gated clock for a new register, as the design's ``clock_gate``
   * - 2 ``nand2_1``, 2 ``nor2_1``, 1 ``a21oi_1``, 1 ``o21ai_1``
     - enables, a wrap turned into a saturation, a read-mux entry
   * - 4 ``inv_1``
     - an enable's polarity, or a reset value of 1 (one inverter on each side
       of a flop that resets to 0)
   * - 1 ``mux2_1``, 1 ``xor2_1``
     - a read-mux entry, a parity or a changed compare
   * - 1 ``buf_4``
     - a long wire rebuffered
   * - 2 ``sg13g2_antennanp``
     - a rerouted input that breaks the antenna rule, since a metal-only
       change cannot add a diode
   * - 1 ``sg13g2_tiehi``
     - a constant 1, with its output left free

The 39 spare inputs of a cluster are tied low through five ``sg13g2_tielo``
cells of the cluster, eight inputs a tie at most, because the kit's fanout
limit binds tie nets too. CLK and RESET_B are tied low as well, so each spare
flop holds 0, none shows X in a four-state run, and none loads the clock
tree. Outputs are left unconnected. A cluster is 24 cells and about 87 um of
row.

Spare register bank
~~~~~~~~~~~~~~~~~~~

Two spare flops a cluster cannot build a register: a change the size of
release 1.1 would take flops from 16 clusters, and one drive-1 gate would feed
them across 1 mm2. One bank of 32 ``sg13g2_sdfrbpq_1`` therefore sits beside
the register file, in two groups of 16. Each group is wired as release 1.1's
new registers are: an ``slgcp_1`` drives a ``buf_8``, which drives four
``buf_2`` leaves of four flops each. The gates' CLK, GATE and SCE and the
flops' D, SCD, SCE and RESET_B are tied low. 16 ``mux2_1``, 8 ``a21oi_1`` and
8 ``o21ai_1`` beside them serve the read multiplexer and the load logic, and
29 ties hold the bank's 230 inputs. The bank's target is the nearest place
with room to the register file's centroid, 115 um south of it.

Covering
~~~~~~~~

Every placed logic cell must have a whole cluster within 250 um (Manhattan
distance, cell to cluster centre). A square grid of pitch *p* leaves no point
further than *p* from a grid point, since the centre of a square is *p*/2 +
*p*/2 away, so a pitch of 200 um leaves 50 um for a target that must move
into free rows and for the spread of a cluster once legalized. The rows
outside macros and halos hold about 2.7 mm2, which at 200 um gives about 68
clusters. The plan's rule of one square grid fails in the register channels
between facing macros: a read register halfway along the west channel is
about 390 um from the nearest grid point outside the channel.

``scripts/spare_cover.py`` reads release 1.1's DEF and places targets over
the real free area:

- a target at the middle of each channel between facing macros, found from
  the macro placements (four channels; the 9.9 um gap between
  ``u_buffer.sram[0]`` and ``[1]`` holds no rows),
- a grid of 13 by 9 points at 197.6 by 190.3 um over the core. A point in
  free rows moves to the nearest place with room for a cluster and one more
  flop within 30 um, with sites under clock wires counted as full. A point in
  a macro or halo moves out only where cells beside the macro would be out
  of reach, and is dropped otherwise,
- a target beside every logic cell still beyond 230 um of all targets.

On release 1.1 this gives 81 clusters: 4 in channels, 76 on the grid and 1
for cover. The count is above the plan's 65 because the pitch holds on the
thin rows along the die's edges and the macro ends. ``spare_cover.py check``
judges the placed layout: it takes each cluster's centre as the mean of its
cells, requires every cluster whole and within 50 um of its centre, and
fails on any logic cell beyond 250 um of a whole cluster.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The stage removes the fill, seeds each cluster's cells in a block of rows at
its target, and legalizes them with every cell of release 1.1 locked, so the
spares take free sites only. Each tie then takes the eight nearest open
inputs of its group. The spares are marked dont_touch in the database, so
no later repair sizes, moves or removes them. They stay out of the chains and
off the tree.

Laying the tie nets on a routed block makes the router move neighbouring
wires. In a first run it rewired 424 nets, 34 of them clock nets, which would
move the insertion delays that the chip balances its three copies to. The
stage therefore turns each of release 1.1's 4,606 clock nets into special
wiring before it places anything, which the router keeps out of and never
changes, and blocks the sites under their Metal1 and Metal2 shapes while the
spares are legalized, since a spare pin under such a wire has no access. After
the route, ``scripts/splice_nets.py`` puts back every clock net's original
wiring from release 1.1's DEF, checking that it joins the same pins, and the
spliced layout is read back for its checks and the database. Holding every
net in this way left 451 spare pins without access, so signal nets stay free,
and the router moved 351 of them in the final run. Sign-off judges their
timing.

Hooking a spare
~~~~~~~~~~~~~~~

``make eco3-list`` writes ``eco/spare_inventory.txt`` (every spare and tie
with its group, cell, place and, once used, its RTL signal, and for each group
its free cells and its distance to the nearest logic cell) and
``eco/spare_hookup.txt``, which ranks for each cluster and the bank the three
nearest nets of each kind that a metal-only change must use, with their
loads, room under the fanout limit of 8 and hookup length. Both come from the
newest layout, release 1.3's, whose change used 13 spares of the bank
(``eco/spare_used.txt``, and the ECO note). ``make spares-list`` writes
release 1.2's own lists into its build folder. The kinds are:

- free-running ``clk`` and ``ring_clk`` leaves, and gated leaves with the
  gate and the net on its GATE pin,
- the ``rst_n``-only nets of each clock domain and the core-reset nets,
- the ``scan_en`` tree.

A spare flop is hooked to a leaf of the clock that its RTL register uses,
behind the same gate and enable, never to the nearest leaf: a status bit
under a cancellation bank's gate would load only about 2,110 cycles a search.
It takes ``rst_n``-only or the core reset as its RTL register does, and a
used spare gate takes its SCE from ``scan_en``, or it stays shut in shift.
Hookups of 250 um add load to a leaf and cut hold into its other sinks at
fast, so the change must be timed at every corner before it is released.
Two gaps are known: the ``rst_n``-only nets lie within about 300 by 250 um
around the register file and ring logic (76 of the 82 groups are more than
250 um from one with room), and no core-reset net with room lies below y =
433 um (28 groups are more than 250 um from one, up to 710 um).

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
DEF. It holds the flow's settings (53%, 3:2, Metal5 as the top signal layer),
the utilization of the placed design (52% to 60%), the macros' names,
orientations, grids and arrangement, the halos, the 30 um and 60 um rules of
the macro registers, the pin sides and layers, the grid's layers and each
SRAM supply pin against its Metal5 strap, and the chains (ports, one clock
each, every flop on a chain, scan enable from ``scan_en``, each clock-gate group
in one run, no synchronizer at the end, even lengths). It exits 1 on any
failure. ``tests/cases/floorplan_bad.def`` is a floorplan with the east pair
swapped, ``u_buffer.sram[7]`` in R0, ``sample_valid`` on the north edge and no
cells, and the check fails on it in seven of its nine parts.

When ``START_DEF`` names a start layout, the same check also compares every
macro's place and orientation with that layout's. ``make eco-floorplan`` runs
it on the ECO's DEF against the signed-off DEF, so the ECO cannot move a macro
unseen. It fails on the layout that ``tests/cases/eco_macro_moved.sed`` makes
from the ECO's DEF, with ``u_buffer.sram[1]`` moved east by one site
(0.48 um).

``make count-banned`` runs ``scripts/count_banned.tcl``, which counts the delay
gates and drive-16 cells that the kit update removes, on a DEF or a database.
It fails above 300 delay gates or 150 drive-16 cells, and ``BANNED_LIMITS``
sets other limits (0 0 for the ECO). The placed design holds none of them.

``make scan-flush`` shifts the final netlist in the simulator with
``scan_en`` and ``test_mode`` high and both clocks at 40 ns. A single marker
gives each chain's length, a random 64-bit pattern must then leave every
chain exactly that many shifts after it enters, and the chains together must
hold every flop of the netlist. The kit's scan flop models are replaced by
copies with a 0.1 ns clock-to-output delay, because in a zero-delay netlist a
flop behind a deeper branch of the tree would otherwise take its neighbour's
new value. ``tests/scan/scan_fault.sh`` writes a copy of the netlist with one
scan enable tied low or two scan inputs swapped, and the flush fails on
either.

``make four-state-reset`` runs the final netlist from an unknown state
through a reset of the minimum length (100 ns). WINDOW_LENGTH is then set to
1, THRESHOLD to 0 and ENABLE to 1 over the ring. Chips arrive every 24 cycles,
and one strobe starts a search, which ends with four detections in each pass
after about 106,600 cycles. ``result_valid`` must be known in every ``clk``
cycle, ``result_data`` whenever ``result_valid`` is 1, and ``ring_out`` in
every ``ring_clk`` cycle, and every register is read at the end.
``tests/cases/reset_skid_valid_unreset.sed``,
``reset_slot_tail_unreset.sed`` and ``reset_next_search_unreset.sed`` each
leave one register without its reset, and the run fails on each.

``make spares-checks`` runs release 1.1's layout checks, the scan flush and
the four-state reset on the spare level, and adds its own:

- ``make spares-cover`` (``scripts/spare_cover.py check``): every cluster
  whole and within 50 um of its centre, and every logic cell within 250 um
  of a whole cluster. It fails on the layout that
  ``tests/cases/spares_cluster_removed.sed`` makes, with cluster c24 taken
  out and 165 cells left beyond 250 um.
- ``make spares-structure`` (``scripts/check_spares.py``): the mix of every
  cluster and of the bank, every spare input on a tie of its own group with
  eight loads at most, the bank's clock wiring, no spare output connected, no
  spare pin on a net of the design and no design pin on a spare net (so no
  spare is on a chain or the tree), and none of the kit update's dropped
  cells. It fails on each of ``tests/cases/spares_output_connected.sed``,
  ``spares_input_untied.sed``, ``spares_bank_short.sed`` and
  ``spares_on_chain.sed`` (a spare flop's SCD moved onto ``scan_in[0]``).
- ``make spares-floorplan``: this check against release 1.1's DEF. Spare
  flops are counted apart from the chains here, and a spare on a chain shows
  as one flop too many.
- ``make spares-wiring`` (``scripts/compare_wiring.py``): every clock net's
  wiring as in release 1.1, no net removed and every new net routed. It fails
  on ``tests/cases/spares_clock_rewired.sed``.
- ``make spares-clock`` (``scripts/compare_insertion.py``), with the views:
  the insertion delays at slow, typical and fast against release 1.1's. It
  fails on a log edited by ``tests/cases/spares_insertion_moved.sed``.

The scan flush counts only flops outside the spares, and the four-state reset
run passes with the spare flops' RESET_B tied low.

Open points
-----------

- The SRAM views give ``A_DOUT`` a capacitance limit of 6.4e-14 in a library
  whose unit is the picofarad. The flow reads a copy with 0.064 pF, and the
  R09 sign-off read the same 64 fF limit, against a worst ``A_DOUT`` load of
  8.4 fF at slow.
- The chip's TopMetal2 pitch is not known yet. Sign-off needs the crossing
  points as the grid's sources, or it feeds every strap along its length, as
  it did in R09.
