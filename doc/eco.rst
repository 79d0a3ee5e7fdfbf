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
