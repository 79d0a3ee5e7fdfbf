Late kit update ECO
===================

After the first sign-off the kit changed in two ways. The three four-stage
delay gates (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``), the drive-16 buffer (``sg13g2_buf_16``) and the
drive-16 inverter (``sg13g2_inv_16``) were removed, and the unit capacitance
of Metal1 to Metal5 rose by 12%, in both the router's RC values and the
extraction rules. We take the update by ECO on the signed-off database.
Outline, pins, macros, grid, RTL and limits stay as they are.

Updated kit
-----------

``scripts/kit_update.py`` writes the update beside the build
(``build/kit_update``) and never inside the installed kit:

- the cells' Liberty at every corner and the cells' LEF, without the five
  cells,
- ``setRC.tcl`` with the capacitance of Metal1 to Metal5, and of the signal
  and clock wire averages, times 1.12,
- both copies of the extraction rules with every capacitance value of the
  Metal1 to Metal5 tables times 1.12. Resistance is unchanged, and so are the
  TopMetal layers,
- for the slow, typical and fast corners, a Liberty of the five dropped cells
  alone, taken unchanged from the kit under a library name of its own
  (``dropped_cells_<corner>.lib``). Sign-off needs it to read the signed-off
  start, and nothing in the ECO is timed with it.

``--check`` compares a written copy with the kit, and fails on a banned cell
left in, a cell lost, a value that is not exactly 1.12 times the kit's, or a
dropped-cell Liberty that holds other cells, differs from the kit or keeps
the kit's library name. It was seen to fail on a copy with one rules value
left unscaled, and on a dropped-cell Liberty under the kit's library name.

ECO steps
---------

``make eco`` runs ``flow/eco.tcl`` on ``build/prach_detector/6_final.odb`` and
writes ``build/prach_detector_eco``.

1. The signed-off layout is extracted once with the updated rules, while
   every net is whole, and the fill is removed.
2. Each delay gate is swapped in place for ``sg13g2_buf_1``, each drive-16
   cell for its drive-8 twin. The new cells are smaller, so they fit where
   the old ones stood. The nets on a swapped cell lose their wires, because
   the pins sit elsewhere in the new cell.
3. Slew and capacitance, then setup and hold are repaired against the
   updated cells and parasitics with the margins of the closure stage. Hold
   into the SRAMs is still met by clock arrival, so no buffer goes on those
   nets.
4. Every cell that did not change is locked while new and resized cells are
   legalized, so nothing else moves.
5. Only the changed nets are routed again and antennas are repaired.
6. The routed layout is extracted, and slew and capacitance are repaired
   once more on the extracted wires with a margin of 15%. Only where this
   changes a cell are the nets routed again, for at most two rounds. The
   repair before routing sees a net that it creates by its estimate, and
   routing can make that net far heavier, so this margin keeps every driver
   below 90% of its limits at sign-off.
7. Fill is placed again, and the list of changed instances is written. Fill
   cells are left out of that list.

The ECO is signed off by ``signoff/prach_detector_eco.toml``, which has the
limits of the first close, the updated kit's Liberty and extraction rules for
each corner with the dropped cells' Liberty beside them, and a ``[frozen]``
table. That table holds logic, ports, pins, pin order, outline and the clock
tree to the signed-off layout, and the layers that only the grid uses
(TopMetal1 and TopVia1). The ECO swaps no clock buffer, because the tree was
built without the drive-16 cells. A dropped cell left in the ECO would pass
the size check, since its Liberty is now read, so ``make eco-count_banned``
(``scripts/count_banned.tcl`` with limits of 0 and 0) is the check that none
is left. The macros' places and orientations are compared with the
signed-off layout by ``make eco-floorplan``, the floorplan check with
``START_DEF`` set, which fails on a macro moved by one site
(``tests/cases/eco_macro_moved.sed``). ``make signoff`` runs the first close
and then the ECO, each followed by the project's own checks, the two above
included. ``make eco-views`` writes the ECO's hand-off views.

Results
-------

The ECO runs on the signed-off database of the first close. The release run
R15 (``runs/r15_release.rst``) rebuilt both from a clean checkout and gave
SIGNOFF PASS on the ECO with all 31 checks, ``frozen`` and the ECO's own
target on changed cells among them, and the project's ECO checks passed.
R14 (``runs/r14_eco_margin.rst``) found the causes of the two earlier
misses, and R11 to R13 (``runs/r12_eco_signoff.rst``) record the first runs.

.. list-table::
   :header-rows: 1

   * - figure
     - first close (R15)
     - ECO (R15)
   * - setup slack at slow
     - +0.722 ns
     - +0.431 ns
   * - hold slack at fast
     - +0.095 ns
     - +0.099 ns
   * - delay gates and drive-16 cells
     - 124 and 6
     - 0 and 0
   * - instances changed, fill aside
     -
     - 369 of 56,452 (0.65%)
   * - changed cells by sign-off's count (target at most 5,645)
     -
     - 386
   * - worst capacitance and slew, share of the limit at slow
     - 79.4% and 71.8%
     - 81.1% and 72.9%
   * - static drop on VDD
     - 0.055%
     - 0.058%
   * - power on the workload, typical
     - 45.05 mW
     - 45.88 mW

Of the 369 changes, 130 are the swapped cells (124 delay gates, five
buffers and one inverter of drive 16), 35 are cells resized by the repair,
203 are added buffers (178 for hold, 25 for slew and capacitance), and one
buffer moved. No instance was removed. Of the registers, one scan flop was
sized up, and all keep their names. Sign-off's own count is 386, since
it counts the 17 resized cells whose origin moved as moved as well.

The worst added driver of R13, ``max_cap15424/X`` at 97% of its
capacitance limit, was a buffer that the repair before routing sized
against an estimate of half its routed load. The late repair on the
extracted wires now resizes it, and no driver is above 90% of its limits.

Release 1.1 functional ECO
==========================

Release 1.1 adds the noise floor registers FLOOR_1 and FLOOR_2 (see the
interface note, Noise floor registers) by a functional ECO on the released
ECO's database, on the updated kit. Outline, pins, macros and grid stay, and
the chip swaps only the block's views.

Patched sources
---------------

The frozen RTL, model and bench stay as they are. ``eco/rtl.patch`` and
``eco/bench.patch`` hold the change, and ``make eco2-source`` applies them to a
copy in ``build/prach_detector_eco2/source``, which
``eco/prach_detector_eco2.json`` names for the simulator and for sign-off.
The RTL patch gives peak search a floor strobe in the first cycle of the
threshold product, when the quotient holds F, and adds to the register file
two 16-bit staging registers (one for each pass), the two published
registers loaded by the pulse that counts SEARCHES, each behind its own
``clock_gate``, and the two read entries. That is 64 flops and four gates.

``make eco2-synth`` synthesizes the copy as the first close was synthesized,
with the five dropped cells barred. Synthesis optimizes across the whole
block, so the small change moves cells in every unit (42,726 cells against
43,795), and the ECO cannot take the new netlist's cells as they stand.

ECO steps
---------

``scripts/eco_cones.py`` reads the released first close's netlist, from which
the layout was built, and the patched netlist. It gives every register,
port, macro and gate output the same random value over 8,192 patterns in
both, evaluates the logic of each netlist from the cells' Liberty
functions, and compares every register, gate and macro input. A pin whose
values differ, or which is new, is a changed endpoint. For release 1.1 these
are the 192 pins of the 64 new flops, the 12 of the four new gates, and the
data inputs of the 16 ``read_data`` registers, and no other. Sign-off's
equivalence check then proves the result against the patched netlist, so a
match by chance cannot pass unseen.

For each changed endpoint the script writes its fan-in cone back to
registers, ports and macros, 234 cells. A net in the cone whose value equals
an existing register's output is read at that register, and one equal to the
value at an unchanged register or gate pin is read from that pin's net in the
layout, where reset, scan enable and the tree's buffers already serve it.

``make eco2`` then runs ``flow/eco2.tcl`` on
``build/prach_detector_eco/6_final.odb``:

1. The released layout is extracted with the updated rules and the fill is
   removed.
2. The new cells and nets are made, the registers as scan flops. The 16
   ``read_data`` registers move to their new cones, and every cell that only
   the old cones read is removed, back to the first net with other readers
   (173 cells of the old read multiplexer).
3. New registers and gates start beside their loads and cone cells at the
   mean of their neighbours, over 20 rounds, and are legalized with every
   other cell locked. The 64 flops settle in and just south of the register
   file, from 1,824 to 1,996 um in x and 1,228 to 1,418 um in y.
4. Each new gate drives a drive-8 buffer and four drive-2 leaves of four
   flops each, as the tree builder built under the register file's own
   gates, since the kit's fanout limit of 8 binds clock nets too. The gate
   taps a leaf net of the tree that clocks another gate of the register file
   and has room. The tap is chosen by its arrival nearest the mean arrival of
   those gates, with 0.5 ps counted for each micron of the way, and no two
   new gates share one.
5. Each 16-flop gate group goes whole to the shortest ``clk`` chain at the
   time, at the link nearest to it that joins the runs of two other gates, so
   that each gate's flops stay in one run. The four groups go to four of the
   five chains of 1,474 flops, and the chains end at 1,474 to 1,490 flops,
   1.09% apart. The script stops if the spread passes 2%.
6. Every net whose pins changed loses its wires. Repair, legalizing,
   incremental routing, the late repair on extracted wires, fill and the list
   of changed instances follow as in the first ECO.

``signoff/prach_detector_eco2.toml`` signs the level off with the limits of
the other two levels, the updated kit, ``files.synth`` set to the patched
netlist, and a ``[frozen]`` table started from the released ECO's DEF. It
holds ports, pins, pin order, outline, TopMetal1 and TopVia1, and the clock
tree with the new gates, their buffers and the new flops under ``except``.
Logic is not held, since the change adds registers, and the equivalence
with the patched netlist stands in. Placement is left out, as in the first
ECO, because the sweep removes cells. The list of changed instances, held by
its own check, and the macro comparison hold it.

The project's checks on the level (``make eco2-checks``):

- the layout checks of the first close with the kit-update cell count at
  limits of 0 and 0, on the ECO's layout and the updated kit,
- ``make eco2-changes`` (``scripts/check_eco2_changes.py``): every cell of
  the change added with its cell, and nothing else added, removed or moved
  but repair buffers, inverters and diodes, the new clock leaves and dead
  combinational cells, all under 10% of the start. It fails on the list
  edited by ``tests/cases/eco2_changes_bad.sed``,
- ``make eco2-floorplan``: the floorplan and scan check, with every macro
  compared with the released ECO,
- ``make eco2-register-skew`` (``scripts/register_skew.tcl``): the new flops'
  mean clock arrival within 0.10 ns of the register file's at slow and fast,
  and no negative slack into or out of them,
- the scan flush through all eight chains and the four-state reset run
  through a whole search, which ends by reading FLOOR_1 and FLOOR_2, on the
  ECO's netlist with the patched benches.

Results of release 1.1
----------------------

The release run R20 (``runs/r20_release.rst``) rebuilt all three levels from
a clean checkout and gave SIGNOFF PASS on each, with the project's checks
passing. The development runs and the first sign-offs are in
``runs/r17_floor_eco.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO (R20)
     - release 1.1 (R20)
   * - setup slack at slow
     - +0.431 ns
     - +0.435 ns
   * - hold slack at fast
     - +0.099 ns
     - +0.099 ns
   * - registers
     - 10,393
     - 10,457
   * - instances changed, fill aside
     - 369 of 56,452 (0.65%)
     - 588 of 56,655 (1.04%)
   * - changed cells by sign-off's count
     - 386 (target at most 5,645)
     - 592 (target at most 1,500)
   * - new flops' mean clock arrival against the register file
     -
     - +0.075 ns at slow, +0.026 ns at fast
   * - ``clk`` chains
     - 1,474 to 1,475 flops
     - 1,474 to 1,490 flops (1.09%)
   * - static drop on VDD
     - 0.058%
     - 0.057%
   * - power on the workload, typical
     - 45.88 mW
     - 45.90 mW

Of the 588 changes, 302 are the cells of the change (64 flops, 4 gates and
234 cone cells), 20 are the new clock buffers, 173 are the cells of the old
read multiplexer that the change left dead, and the rest are repair cells
(85 added buffers and diodes, 7 resized cells and one moved buffer).
Sign-off counts 592, since it counts as moved the cells whose origin moved
with a resize. ``eco/changed_instances_eco2.txt`` lists every change.

Release 1.2 spare cells
-----------------------

Release 1.2 adds spare cells by a placement ECO on release 1.1's final
database, as the level ``prach_detector_spares``. Unlike the two ECOs above
it changes no cell of the design, and its steps are in the floorplan note
(Spare cells). ``eco/changed_instances_spares.txt`` lists the 2,049 added
instances, which ``make spares-list`` writes with the inventory and the hookup
list.

Release 1.3 metal-only change
=============================

Release 1.3 adds the error counter wrap flag ERROR_WRAP (see the interface
note, Error counter wrap flag) in the metal and via layers alone, on release
1.2's final database, as the level ``prach_detector_eco3``. Every cell of
release 1.2 keeps its name, master, orientation and place, fill too, so the
chip keeps the base layers and swaps only the metal and via masks of the
block.

Patched sources
---------------

``eco/rtl_wrap.patch`` and ``eco/bench_wrap.patch`` go on top of release
1.1's patches, and ``make eco3-source`` applies all four to a copy in
``build/prach_detector_eco3/source``, which ``eco/prach_detector_eco3.json``
names. The RTL patch adds one flop to the register file with its next state
and the STATUS read entry. ``make eco3-synth`` synthesizes the copy as
release 1.1's was, with the five cells that the kit update drops barred, so
that the netlist holds only cells of the updated kit. It serves only as the
netlist that equivalence compares the layout with (42,713 standard cells
against release 1.1's 42,716), and the layout is never synthesized again.

The change
----------

The function needs the wrap of three counters, a clear and a read entry. We
built it from the netlist of release 1.2 and the spares of the bank, which
lies 120 um south of the register file.

- Each counter's incrementer is a ripple of ``nand2`` and ``nor2b`` cells.
  Its carry into bit 15 (``u_ring.u_registers._0329_``, ``_0267_`` and
  ``_0401_`` for DROPPED_STROBES, OVERRUNS and DROPPED_RECORDS) is the AND of
  bits 14:0 and had one load. A spare ``mux2`` with A0 on its tie ANDs it
  with bit 15, and a spare ``o21ai`` with A2 on its tie NANDs that with the
  counter's increment pulse (``_3223_``, ``_3221_`` and ``_3224_``), which
  also enables the counter's clock gate. The counters' gates and data paths
  are not touched.
- The clear uses the inverted CONTROL write decode
  (``u_ring.u_registers._0443_``), inverted again by a spare ``a21oi`` with
  A1 and A2 on its tie, and bit 2 of the held request data (``u_ring._018_``)
  in a NAND.
- The next state, a wrap or the flag while no clear is written, takes one
  more ``o21ai`` NAND of two wraps, an ``a21oi`` and an ``o21ai``.
- ERROR_WRAP is ``spare_bank_g1_ff9``. Its CLK moves from the bank's own
  leaf to ``clknet_leaf_437_clk``, a free-running ``clk`` leaf 15 um away
  with 3 loads, its RESET_B to ``reset_tree_3304_0_16_net`` (the register
  file's ``rst_n``-only reset, 6 loads), and its SCE to ``net332``, the
  bank's ``scan_en`` net, which had room for exactly one more load.
- STATUS bit 6 comes from a spare ``mux2`` whose select is the read
  multiplexer's STATUS select (``eco2_net119``, 6 loads). Its A0 takes the
  multiplexer's old bit 6 (``eco2_net259``), which is 0 whenever STATUS is
  selected, and its output goes to the D input of
  ``u_ring.u_registers.read_data[6]``.
- The flop joins chain 6 between ``u_ring.u_registers.counter[4].count_q[8]``,
  the last flop of OVERRUNS' gate run, and ``u_sequencer.search_number[0]``,
  the first of a free-running run, so no gate's run is split. The chain grows
  from 1,475 to 1,476 flops, and the ``clk`` chains stay at 1,474 to 1,490
  (1.09% apart).

That is 13 spares, all from the bank: 4 ``mux2``, 6 ``o21ai``, 2 ``a21oi``
and one ``sdfrbpq_1``. All drive short wires inside the register file and
the bank, at most 220 um, so no spare ``buf_4`` was needed. The bank was
chosen over clusters c71 and c72 beside the register file, because its
``a21oi``, ``o21ai`` and ``mux2`` cells give NAND gates and inverters with
one input left on its tie, and keep the 13 cells within 100 um of each other.
``eco/wrap_connections.txt`` lists the 45 pin moves with the RTL signal of
each used spare, and ``make eco3-list`` writes ``eco/spare_used.txt`` from it.

The stage
---------

``make eco3`` runs ``flow/eco3.tcl`` on ``build/prach_detector_spares/6_final.odb``:

1. The spares' dont_touch marks are lifted for the change and set again
   after it.
2. Every clock net of release 1.2 but the leaf that gains the flop becomes
   special wiring (4,605 nets), as release 1.2 held release 1.1's.
3. Pin access is checked before anything is connected. The router gives
   access points for each kind of cell, so every listed pin's points are also
   counted free of the held clock wires of Metal1 and Metal2 over its cell.
   ``reports/eco3_pin_access.rpt`` lists every pin of the bank and of
   clusters c58, c59, c71 and c72, and the stage stops on a listed pin
   without a free point. Every listed pin had 36 to 141 points, all free.
4. The list is applied, and the 41 nets whose pins change (13 new) lose
   their wires. Ties whose loads all leave stay placed, unused.
5. Incremental global routing and detailed routing follow, with no repair,
   since no repair can add, size or move a cell here. The router ended with
   0 violations and the antenna check found none, so no diode was hooked.
6. The stage fails on any cell added, removed, resized, moved or turned.
   ``scripts/splice_nets.py`` puts release 1.2's wiring back on the held
   nets, and ``flow/spares_final.tcl`` reads the spliced layout back, checks
   it and extracts it.

The whole stage takes about four minutes on 8 threads.

Rerouted nets
-------------

The 41 nets whose pins change are rerouted by construction: 13 new nets, 27
existing signal nets (the spares' ties, the nets that gain a load and the
two cells' old nets) and the gaining clock leaf. The router may also move
neighbours where a new wire needs the track. We bound those by the same
count again, since each new connection of a few tracks' length displaces
at most about one neighbour (release 1.2 moved 351 neighbours for 3,823 new
pins, under 0.1 a pin). The level's goal is therefore at most 82 rerouted
nets in sign-off's count, and the project's wiring check holds existing
signal nets to at most 68 (27 plus 41). The run rerouted 43 nets in
sign-off's count, 2 of them neighbours.

.. figure:: eco3.png
   :width: 640

   The change as ``make eco3-picture`` draws it from the level's final DEF,
   over a window of 283 by 245 um that holds the 15 cells of the connection
   list (the 13 used spares, ``read_data[6]`` and ``search_number[0]``) and
   every pin of the 30 nets that the list moves pins onto, with 15 um
   around them. These 30 nets are the 13 new nets and 17 existing ones (16
   signal nets and the clock leaf ``clknet_leaf_437_clk``), drawn with all
   their wiring. Grey marks release 1.2 wiring that the change removed, on 11
   of the 17 existing nets. The picture leaves out the 11 nets that only
   lose pins, which are the ten tie nets of the bank whose loads moved and
   the bank's clock net ``spare_bank_g1_clk2``, which lost the flag's flop.
   It also leaves out the 2 neighbours that the router moved. The 30 nets
   and these 11 are the 41 nets whose pins change (13 new, 27 existing
   signal nets and the clock leaf), and with the 2 neighbours they are
   sign-off's 43 rerouted nets. Note that the title's "nets 30 (13 new, 17
   existing)" counts only the nets that gain a pin, so it is not the count
   of changed nets, and its 17 existing nets include the clock leaf.

Sign-off and checks
-------------------

``signoff/prach_detector_eco3.toml`` signs the level off with the limits of
the other levels, the updated kit, ``files.synth`` set to the patched
netlist and the patched copy as its design. Its ``[frozen]`` table starts
from release 1.2's final DEF and keeps ``base_layers``, ports, pins, pin
order, outline, TopMetal1 and TopVia1, the clock tree and logic. Only three
cells are excepted, each with its reason above it: the ERROR_WRAP flop, which
gains a clock, a next state and a place on a chain, ``read_data[6]``, whose D
moves to the STATUS bit 6 mux, and ``u_sequencer.search_number[0]``, whose
scan input moves to the new flop. The twelve combinational spares need no
entry, since ``frozen`` compares registers' next states, and ``equiv``
proves the final netlist against the patched netlist. The level's own goals
are no cell added, removed, resized or moved, and at most 82 rerouted nets.

The project's checks on the level (``make eco3-checks``, ``make eco3-unit``
and ``make eco3-gate-wrap``, all run by ``make signoff``), each seen to fail
on a bad input:

- release 1.2's layout checks with the kit-update cell count at 0 and 0,
  the cover rule, and the macro places against release 1.2,
- the spare check with ``eco/spare_used.txt``: free spares tied and
  isolated as before, every used spare hooked, no hooked spare outside the
  list (fails with the list left out and on ``tests/cases/eco3_used_*.sed``),
- the floorplan check with the list, which counts the used flop as a design
  flop with its SCE, chain, clock and reset checks (fails with the list left
  out),
- the scan flush through all eight chains, which counts the used flop
  (fails with the list left out, 10,458 flops on the chains against 10,457),
- release 1.2's wiring on every clock net but ``clknet_leaf_437_clk``, and
  at most 68 rerouted existing signal nets (fails on
  ``tests/cases/eco3_clock_rewired.sed`` and
  ``tests/cases/eco3_signal_rerouted.sed``),
- the four-state reset run through a whole search, which reads STATUS with
  ERROR_WRAP known 0 after reset,
- the register file's wrap bench and the wrap case on the final netlist
  (each fails on the RTL or netlist broken by ``tests/cases/wrap_*.sed``).

``make handoff`` adds ``make eco3-clock``, the insertion delays of the views'
sessions against release 1.2's within 5 ps (fails on a log edited by
``tests/cases/spares_insertion_moved.sed``), and ``make eco3-port-timing``,
the port slacks of the flat view check against release 1.2's within 5 ps
at each corner (fails on ``tests/cases/eco3_port_slack_moved.sed``).

Results of release 1.3
----------------------

R27 (``runs/r27_metal_only.rst``) signed the level off with SIGNOFF PASS,
and the project's checks passed. Against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells added, removed, resized or moved
     - 2,049 added
     - 0
   * - rerouted nets (sign-off's count)
     -
     - 43 (at most 82), 29 existing signal nets in the wiring check
   * - setup at slow, hold at fast
     - +0.433 ns, +0.099 ns
     - +0.435 ns, +0.099 ns
   * - ``clk`` insertion at slow, typical and fast
     - 2.644, 1.680, 1.133 ns
     - 2.645, 1.680, 1.134 ns
   * - port slacks of the flat view check
     -
     - within 2.0 ps at each corner
   * - ``clk`` chains
     - 1,474 to 1,490 flops
     - 1,474 to 1,490 flops, chain 6 at 1,476
   * - drivers' share of their limits at slow
     - 80.7% and 73.1%
     - 80.7% and 73.1%
   * - static drop on VDD
     - 0.057%
     - 0.057%
   * - power on the workload, typical
     - 45.90 mW
     - 45.91 mW
   * - spares used and left
     - 1,534 free
     - 13 used (bank), 1,521 free

