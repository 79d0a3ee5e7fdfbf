R20 and R21 Release 1.1 from a clean checkout
=============================================

Release 1.1 is commit ``6efcbb4``. It was cloned afresh with the locked
limits beside it and ``build/`` linked to an empty folder, all with
``NUM_CORES=8``. The three layouts were built with ``make eco2`` at
``41d5303`` in that clone (11 minutes), and the clone was then pulled to the
release commit, which changes no input of any stage (the sign-off record,
the Makefile's function-check rule and documents), so ``make signoff`` redid
no stage. The DEFs of the first close and of the first ECO were equal byte
for byte to release 1.0's, and so was the functional ECO's to R17's.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
     - time
   * - ``make signoff``
     - R20
     - SIGNOFF PASS on all three levels, every project check passed
     - 91 min
   * - ``make handoff``
     - R20
     - every view of all three levels written and read back,
       ``eco/changed_instances.txt`` equal to the committed list and
       ``eco/changed_instances_eco2.txt`` written
     - 10 min
   * - ``signoff run --release`` on ``prach_detector_eco2``
     - R21
     - SIGNOFF PASS, 31 passed, nothing open
     - 23 min

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
``6efcbb4`` in 23 minutes, run at low priority beside the release run's
sign-off of the first close. A first CI run on ``6dceef7`` failed: the
patched copy's function checks read the updated kit's Liberty for their
corners, which a clean clone had not built, and ``6efcbb4`` gives that rule
the kit update as a prerequisite. A release run started on ``6dceef7`` was
stopped for it ten minutes in, before any result.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco2: 31 passed; not applicable: rebuilt, levels, faults

The first close and the ECO gave release 1.0's figures again (setup +0.722
and +0.431 ns, hold +0.095 and +0.099 ns, 45.05 and 45.88 mW). The
functional ECO gave R19's, and ``record`` compared them with the row that R19
wrote:

.. code-block:: text

   PASS  slack        setup/func/slow_1p08V_125C 0.43451 ns, hold/func/fast_1p32V_m40C 0.098998 ns
   PASS  frozen       8 of 8 items passed (clock_tree: frozen.except allows 88 changes)
   PASS  goals        eco_changed_cells 592 (at most 1500), bench_latency_cycles 79836, die_area_um2 4.493e+06
   PASS  coverage     lines 99.83%, branches 99.76%
   PASS  mutants      100% of all and of control mutants caught
   PASS  ir           drop/VDD 0.05675 %, drop/VSS 0.04775 %
   PASS  record       17 of 17 items passed
   figures: synth_cells=42716 power_mw=45.896 setup_slack_ns=0.43451 hold_slack_ns=0.098998

Port slacks of release 1.1, worst of each interface: sample bus +2.916 ns
setup and +0.201 ns hold, ``slot_strobe`` +1.462 ns, ``result_ready``
+1.151 ns, outputs +1.866 ns and +0.174 ns hold, ring +28.430 ns setup and
+0.099 ns hold at ``ring_in``.

Project checks of release 1.1
-----------------------------

.. code-block:: text

   ECO changes: 588 of 56655 (1.04%): 407 added, 1 moved, 173 removed, 7 resized; 302 cells of the change, 0 faults
   Floorplan check: passed
   Mean arrival of the added registers at slow: +0.075 ns against the unit's
   Mean arrival of the added registers at fast: +0.026 ns against the unit's
   Register skew check: 64 added registers within 0.10 ns of u_ring.u_registers
   banned_drive16_cells 0
   SCAN PASS
   RESET PASS

Views of release 1.1
--------------------

``make handoff`` wrote GDS, LEF, netlist, Liberty and SPEF at slow, typical
and fast and the SDC of both modes for each level, and read each set back.
Release 1.1's netlist linked with 197,863 instances of 54 cells and 10
macros (fill included). Its abstract has the release 1.0 outline
(2,589.60 x 1,735.02 um) and pins (33 west and 35 east on Metal3, 39 north
on Metal4), and its Liberty models differ from flat timing by at most 6.7,
5.8 and 5.3 ps at slow, typical and fast (24 arcs a corner, tolerance
20 ps). The first close's and the ECO's views gave release 1.0's figures.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS prach_detector_eco2: 31 passed; not applicable: rebuilt, levels, faults

R21 gave R20's figures. No ``[[fault]]`` is listed, so ``faults`` had nothing
to judge. Release 1.0's two levels keep their own release run R16, since
their layouts did not change.
