R17 and R18 Release 1.1 functional ECO
======================================

R17 is the series of ``make eco2`` runs that built the functional ECO for
FLOOR_1 and FLOOR_2 on the released ECO's database, each judged by the
project's checks. R18 is the first whole sign-off of the result. All ran
with ``NUM_CORES=8``, and each ECO run took under two minutes.

Changed registers
-----------------

The patched RTL synthesized to 42,726 instances against 43,805 for the
frozen RTL. Synthesis optimizes across units and mapped unchanged logic
differently (R22d gives the cause), so a structural comparison of the two
netlists flagged most of the design. ``scripts/eco_cones.py`` now
compares logic values over 8,192 random patterns, with every register, port,
macro and gate output given the same pattern in both netlists, and found 220
changed endpoints: the 192 pins of the 64 new flops, the 12 of the four new
gates and the data inputs of the 16 ``read_data`` registers. The first
version of the script took 11 minutes and stopped on ``scan_en``, which
reaches the gates through buffers. Nets whose values equal an existing pin's
are now read from that pin's net in the layout, which covers reset, scan
enable and the synthesized buffers, and the script takes 8 seconds.

ECO runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - first run
     - stopped at the first join: STA-3192 on ``u_peak.quotient[0]``, a net
       with extracted parasitics. ``tools/eco2/hook.tcl`` lets it pass,
       since those nets are routed and extracted again.
   * - 2
     - new cells at the mean of all their neighbours
     - 627 changes. The staging flops sat by the quotient register in peak
       search, 31 cells were legalized over 12 rows away (193 um), and clock
       leaves moved 151 um from their flops.
   * - 3
     - registers and gates pulled by their loads alone
     - 557 changes, the 64 flops beside the register file. New flops 0.111 ns
       (slow) and 0.045 ns (fast) after the register file's mean, so
       ``make eco2-register-skew`` failed on its 0.10 ns bound.
   * - 4
     - drive-4 leaves in place of drive-2
     - +0.115 ns at slow, no gain. Two new gates had tapped
       ``clknet_leaf_44_clk``, which then clocked seven gates at 2.510 ns
       against a mean of 2.38 ns for the register file's gates.
   * - 5
     - drive-2 leaves, taps chosen by arrival, one new gate each
     - +0.076 ns and +0.027 ns, register skew passes. The floorplan check
       failed: three groups went into the middle of another gate's run
       (``u_lane[0].u_unit.u_snapshot_gate`` and two more).
   * - 6
     - groups inserted only where two runs of other gates meet
     - 588 changes (407 added, 173 removed, 7 resized, 1 moved). Every
       project check passes.

Run 6 is the ECO of release 1.1. Its checks:

.. code-block:: text

   ECO changes: 588 of 56655 (1.04%): 407 added, 1 moved, 173 removed, 7 resized; 302 cells of the change, 0 faults
   Floorplan check: passed
   Clock report: mean insertion delay clk 2.770 ns at slow, clk 1.191 ns at fast
   Mean arrival of the added registers at slow: +0.075 ns against the unit's
   Mean arrival of the added registers at fast: +0.026 ns against the unit's
   chain 0: 1490 flops, 0 of 64 pattern bits wrong
   chains hold 10457 flops, the netlist 10457
   checked registers: STATUS 00000010, CHIP_COUNT 4495, SEARCHES 1, DETECTIONS_1 4, DETECTIONS_2 4, FLOOR_1 1723, FLOOR_2 1292
   banned_drive16_cells 0

``make eco2-changes`` fails on the list edited by
``tests/cases/eco2_changes_bad.sed`` with all five of its faults, and the
register skew check failed on run 3's layout. A fresh clone rebuilt run 6's
DEF byte for byte.

R18: first sign-off
-------------------

``signoff run signoff/prach_detector_eco2.toml`` on run 6, in a clone without
the locked limits beside it (``lock`` not applicable):

.. code-block:: text

   FAIL  frozen       7 of 8 items passed
         fail listed: 1 frozen.except names that match no change: clknet_clkbuf_eco2_*
   ERROR record       run: runs/signoff.csv has no row for prach_detector_eco2
   figures: synth_cells=42716 power_mw=45.896 setup_slack_ns=0.43451 hold_slack_ns=0.098998 eco_changed_cells=592
   SIGNOFF FAIL prach_detector_eco2 (not signed off): 28 passed; failed: frozen, record

Every other check passed, ``equiv``, ``rtl``, ``gatesim``, ``mutants``,
``coverage``, ``clocks``, ``electrical``, ``drc``, ``lvs`` and ``ir`` among
them. The ``except`` list named the new clock nets, which the clock tree
check does not count, and now names only the new flops, gates and buffers.
The level then needed its row in ``runs/signoff.csv``.

R19: recorded sign-off
----------------------

The same layout, after the ``except`` fix and with the locked limits beside
the clone, was signed off with ``--record``, which wrote the level's row in
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  goals        3 of 3 items passed
         eco_changed_cells 592 (at most 1500)
   PASS  slack        setup/func/slow_1p08V_125C 0.43451 ns, hold/func/fast_1p32V_m40C 0.098998 ns
   PASS  ir           drop/VDD 0.05675 %, drop/VSS 0.04775 %
   PASS  power        45.9 mW on the run test=workload
   SIGNOFF PASS prach_detector_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 592 changed cells against the ECO's own 588, because it
counts as moved the five cells whose origin changed with a resize, and one
of them as resized too. ``eco_changed_cells`` is held to 1,500: the change's
own 302 cells and 20 clock buffers, the dead multiplexer that it removes
(173), and room for the repairs around them, under 3% of the start.
