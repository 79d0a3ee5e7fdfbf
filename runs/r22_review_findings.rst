R22 Review findings on release 1.1
==================================

R22 works the four open findings on release 1.1: the early runs of the two
ECO levels (R22a), the expected noise floors of the four-state reset run
(R22b), the drivers' share of their capacitance and slew limits (R22c) and
the cell count of the patched copy's synthesis (R22d). All ran in a clone of
commit cea9627 with copies of release 1.1's build folders, with
``NUM_CORES=8`` or fewer threads. No layout was rebuilt, and the released
DEFs are untouched.

Early runs of the ECO levels
----------------------------

R22a ran the CI targets ``make early-eco`` and ``make early-eco2``, which
give the sign-off command the synthesized netlist of each level::

   signoff run signoff/prach_detector_eco.toml --early build/prach_detector/1_synth.v --out build/prach_detector_eco/signoff_early
   signoff run signoff/prach_detector_eco2.toml --early build/prach_detector_eco2/1_synth.v --out build/prach_detector_eco2/signoff_early

Both ran on signoff 1.6d and both still fail the same item. The printed
reports give:

.. code-block:: text

   signoff 1.6d: prach_detector_eco (block, ihp-sg13g2)
   OPEN  exceptions   2 of 3 items passed, 35 s
           fail paths: 1 of 12 exceptions match no path in any mode: set_false_path at constraints/func.sdc:50
   SIGNOFF PARTIAL prach_detector_eco (not signed off): 3 passed; open: exceptions; not applicable: placement

   signoff 1.6d: prach_detector_eco2 (block, ihp-sg13g2)
   OPEN  exceptions   2 of 3 items passed, 35 s
           fail paths: 1 of 12 exceptions match no path in any mode: set_false_path at constraints/func.sdc:50
   SIGNOFF PARTIAL prach_detector_eco2 (not signed off): 3 passed; open: exceptions; not applicable: placement

Each ``report.json`` has the item as ``"name": "paths", "status": "fail",
"text": "1 of 12 exceptions match no path in any mode: set_false_path at
constraints/func.sdc:50"``, with the pending row's reason beside it. The
first pair of runs also failed ``lock``, because the clone lacked the new
level's limits file that the locked set already holds. With the file in
place, ``lock`` passed and nothing else changed.

The exception is ``set_false_path -to [get_ports scan_out]``. In both
synthesized netlists every ``scan_out`` bit is driven by a ``sg13g2_buf_1``
from one ``sg13g2_tielo``, because the RTL ties ``scan_out`` low and the
chains are stitched only after the first global placement. No timing path
reaches the port yet, so the false path matches nothing. The command's own
help says that this is not to be judged on such a netlist (``signoff help
early``, section "early: constraints and taps before routing", bullet on
scan chains):

   Scan chains may be unstitched. Inputs that drive nothing yet are then not
   judged, nor whether scan outputs have a delay, nor whether exceptions
   match a path.

The item is therefore still a fault of the command, and the two ``tool:``
rows in ``signoff/pending`` stay. The whole runs of release 1.1 on the
same command version pass the item on all three levels (``paths``: 0 of 12
exceptions match no path in any mode).

Four-state reset floors
-----------------------

Release 1.1's four-state reset bench compared FLOOR_1 and FLOOR_2 with
1,723 and 1,292, typed in from a model run that was never committed. The
patched bench (``eco/bench.patch``) now writes every chip that it sends into
a ``detector_model`` of the patched reference model, notes the window start
at its strobe, and after the search runs the model with the registers as its
frames wrote them (window length 1, threshold 0, code 0, every signature).
The model's published floors are the expected values. The make rule compiles
the model that lies beside the tests folder of the level (the patched copy's
``model/prach_model.sv`` for ``prach_detector_eco2``), and prints the
model's line with its summary. The rest of the patch is byte-identical, and
the RTL patch is unchanged.

R22b, ``make four-state-reset NETLIST_CHECK_DIR=build/prach_detector_eco2
NETLIST_TEST_DIR=build/prach_detector_eco2/source/tests``:

.. code-block:: text

   model floors over chips 64 to 4286: 1723 and 1292
   checked 4533 chips and 1 strobe, search 0 ended at clk cycle 107200 with 10 records (4 and 4 detections)
   checked registers: STATUS 00000010, CHIP_COUNT 4495, SEARCHES 1, DETECTIONS_1 4, DETECTIONS_2 4, FLOOR_1 1723, FLOOR_2 1292
   RESET PASS

The model gives the values that had been typed in. With the floor
division of the patched model copy changed from ``32 * window_length`` to
``16 * window_length`` (a one-line edit, reverted after the run) the same
target fails:

.. code-block:: text

   RESET FAIL: FLOOR_1 and FLOOR_2 read 000006bb and 0000050c after the search, expected 3447 and 2585 at 925951.234 ns

The first level's run (``make four-state-reset``) still passes with the
model compiled in and unused. Each run takes about 15 seconds.

Driver share of the limits
--------------------------

No script for R09's and R14's shares was committed, so
``scripts/limit_share.tcl`` now measures them. It reads the cells' and
SRAM's Liberty at slow and fast, the final netlist, the functional
constraints and the parasitics that sign-off extracts, then lists every pin
with a capacitance or slew limit at each corner and takes the share as value
over limit. It fails when a share is over 100%, when no pin has a limit, or
when a driver lacks parasitics. The functional constraints hold
``scan_en``, ``test_mode`` and ``scan_in`` at 0, which leaves the scan nets
out of the capacitance check, so the script lifts those constants and
measures every pin.

The parasitics come from sign-off's own extraction, run on the electrical
checks alone:

.. code-block:: text

   signoff run signoff/prach_detector_eco2.toml --only electrical --out build/signoff_electrical_eco2
   PASS  electrical   19 of 19 items passed, 138 s

   DESIGN_NAME=prach_detector CHECK_SDC=constraints/func.sdc \
   TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef SC_LEF=build/kit_update/lef/sg13g2_stdcell.lef \
   ADDITIONAL_LEFS=$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
   SLOW_LIB_FILES="build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/prach_detector/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
   FAST_LIB_FILES="build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/prach_detector/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" \
   CHECK_NETLIST=build/prach_detector_eco2/6_final.v \
   SLOW_SPEF=build/signoff_electrical_eco2/parasitics/slow_1p08V_125C.spef \
   FAST_SPEF=build/signoff_electrical_eco2/parasitics/fast_1p32V_m40C.spef \
   openroad -no_init -exit -threads 4 scripts/limit_share.tcl

R22c on ``prach_detector_eco2``:

.. code-block:: text

   Found 0 unannotated drivers.
   Found 0 partially unannotated drivers.
   slow capacitance   54356 pins, worst  80.7% at u_cancel.g_write[5].chip_q[5]$_DFF_P_/Q (242.2 of 300 fF), 0 above 90%
   slow slew         201477 pins, worst  73.1% at u_cancel._10506_/A (1.834 of 2.507 ns), 0 above 90%
   fast capacitance   54356 pins, worst  64.2% at rebuffer6715/X (192.6 of 300 fF), 0 above 90%
   fast slew         201477 pins, worst  41.0% at rebuffer7335/A (1.028 of 2.507 ns), 0 above 90%
   Limit share check: worst capacitance slow 80.7%, slew slow 73.1%, capacitance fast 64.2%, slew fast 41.0%; 0 pins above 90%

The SPEF of this run equals those of R20 and R21 but for its date line. To tie the script to the earlier figures, it also ran on the first
close and on the ECO, with the parasitics of release 1.1's sign-off run
(R20) and each level's own cell Liberty, once as committed and once with
the functional constants kept.

.. list-table::
   :header-rows: 1

   * - figure
     - first close, R09
     - first close, R22c
     - ECO, R14
     - ECO, R22c
     - functional ECO, R22c
   * - worst capacitance, slow
     - 79.4% (``max_cap15332/X``)
     - 79.4% (``max_cap15332/X``)
     - 81.1% (``u_lane[1].u_unit._11641_/Y``)
     - 81.1% (``u_lane[1].u_unit._11641_/Y``)
     - 80.7%
   * - worst slew, slow
     - 71.8%
     - 72.0%
     - 72.9%
     - 73.1%
     - 73.1%
   * - worst capacitance, fast
     - 63.8%
     - 65.1% (63.8% with the constants kept)
     - 64.3%
     - 64.3%
     - 64.2%
   * - worst slew, fast
     - 
     - 36.7%
     - 
     - 41.0%
     - 41.0%
   * - pins above 90%
     - 0
     - 0
     - 0
     - 0
     - 0

With the functional constants kept, the script gives every capacitance
figure of R09 and R14, on the same pins. The fast capacitance of the
first close rises to 65.1% once the scan nets are counted
(``rebuffer1288/X``), and no figure of either ECO moves. The slew figures
come out 0.2 points above the recorded ones in both levels, with or without
the constants, and we have not found why.

The script fails on three bad inputs:

- The updated kit's cell Liberty with every limit halved, made at run time
  by ``sed -f tests/cases/limit_share_halved.sed``: ``ERROR: 1078 pins over
  their capacitance limit at slow``, 1,689 over their slew limit at slow, 480
  over their capacitance limit at fast, then ``Limit share check: 3247 pins
  over their limit`` and exit 1.
- Both Liberty files without limits (``tests/cases/limit_share_no_limits.sed``):
  ``ERROR: no pin with a capacitance limit at slow``, exit 1.
- The ECO's parasitics on the functional ECO's netlist: ``ERROR: 407
  drivers without parasitics and 299 only partly annotated``, exit 1.

Synthesis counts of the patched copy
------------------------------------

Synthesis of the frozen RTL gives 43,795 standard cells and that of the
patched copy 42,716, although the patch adds 64 flops and 4 clock gates.
Both read the installed kit's slow Liberty with the same script and
constraints. The patched copy also bars the five cells that the kit update
drops (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_16``, ``sg13g2_inv_16``), which are
the cells missing from the updated kit's Liberty, so it sees the
updated kit's cell set. Neither netlist uses any of the five.

R22d synthesized the four combinations of RTL and cell list in the build
folder. Synthesis is repeatable: the frozen RTL gave 43,795 again, also from
a copy of the RTL at another path, and the patched copy with the five cells
barred gave 42,716 again.

.. list-table::
   :header-rows: 1

   * - cells
     - frozen RTL, kit's list (release 1.0)
     - frozen RTL, five barred
     - patched RTL, kit's list
     - patched RTL, five barred (release 1.1)
   * - all standard cells
     - 43,795
     - 43,778
     - 44,003
     - 42,716
   * - registers
     - 10,393
     - 10,393
     - 10,457
     - 10,457
   * - ``sg13g2_inv_1``
     - 4,820
     - 4,800
     - 4,660
     - 3,895
   * - ``sg13g2_xnor2_1``
     - 3,813
     - 3,808
     - 3,763
     - 2,896
   * - ``sg13g2_xor2_1``
     - 1,228
     - 1,240
     - 1,234
     - 2,001
   * - ``sg13g2_a21o_1``
     - 448
     - 446
     - 494
     - 720
   * - ``sg13g2_or2_1``
     - 552
     - 546
     - 542
     - 382
   * - ``sg13g2_nand3_1``
     - 76
     - 75
     - 76
     - 200
   * - ``sg13g2_inv_2``
     - 196
     - 193
     - 114
     - 53

Barring the five cells alone removes 17 cells, and the patch alone adds 208
(the 68 new cells, their read and staging logic, and small moves
elsewhere). Only the two together give the drop of 1,079. In that netlist
the units whose RTL the patch does not touch shrink: each lane by about 330
cells, the transform by 230 and cancellation by 180. About 800 pairs of ``sg13g2_xnor2_1`` and
``sg13g2_inv_1`` in their sums each become one ``sg13g2_xor2_1``, and some
or-and groups fold into ``sg13g2_a21o_1`` and ``sg13g2_nand3_1``. The
optimization finds another equivalent mapping of unchanged logic, so the
cell count says nothing about which registers changed. That is why
``scripts/eco_cones.py`` compares every register's inputs by their values
over random patterns, and it found only the 220 endpoints of the change
(R17). Sign-off's equivalence check of the patched netlist against the
patched RTL passed in R18, R19 and R21.

Not checked
-----------

- The limit shares were not measured in the shift mode's own constraints.
  Lifting the constants covers the scan nets, but the shift clock's slews
  were not compared with the functional ones.
- The parasitic annotation count is read once, and whether it covers the
  fast corner's file as well was not checked.
- The cause of the 0.2-point slew difference against R09 and R14 is not
  known, since the commands behind those figures were not kept.
- The first ECO's four-state reset run and the whole ``make signoff`` were
  not rerun. The early runs of the first level were not rerun either.
