Runs
====

One row per run that reached a stage. Slack is in ns at the slow corner in
``func`` (setup) and the fast corner (hold), area is the standard cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - R01
     - b7a7192
     - synthesis
     - -1.58 (ideal clocks, unbuffered)
     - 
     - 
     - 
     - 
     - 0.79
     - ``r01_first_synthesis.rst``
   * - R02
     - b7a7192
     - GDS, trial sign-off
     - +0.118
     - 0
     - +0.006
     - none
     - 0
     - 1.032
     - ``r02_first_route.rst``
   * - R03
     - 9dd1531
     - GDS, sign-off stopped at 19 min
     - met
     - 0
     - met
     - none
     - 0 (router)
     - 
     - ``r03_electrical.rst``
   * - R05
     - c08ae76
     - GDS, sign-off stopped at 22 min
     - -0.029
     - -0.055
     - met
     - none
     - 0 (router)
     - 
     - ``r05_routed_closure.rst``
   * - R06
     - 1fc3a25
     - GDS, whole sign-off
     - met
     - 0
     - met
     - none
     - 0
     - 1.087
     - ``r06_signoff.rst``
   * - R07
     - 706098e
     - GDS, project checks
     - +1.26 (flow)
     - 0
     - met
     - none
     - 0 (router)
     - 
     - ``r07_reset_trees.rst``
   * - R08
     - 95cdd64
     - GDS, whole sign-off (PASS)
     - +0.675
     - 0
     - +0.096
     - none
     - 0
     - 1.081
     - ``r08_signoff.rst``
   * - R09
     - 82a283d
     - GDS, whole sign-off (PASS)
     - +0.722
     - 0
     - +0.095
     - none
     - 0
     - 1.089
     - ``r09_signoff.rst``
   * - R10
     - 111f550
     - make signoff, clean checkout (PASS)
     - +0.722
     - 0
     - +0.095
     - none
     - 0
     - 1.089
     - ``r10_clean_signoff.rst``
   * - R11
     - 2c82edd
     - ECO, whole sign-off (FAIL: lvs, frozen)
     - 
     - 
     - 
     - none
     - 0 (router)
     - 1.089
     - ``r12_eco_signoff.rst``
   * - R12
     - 8b54148
     - ECO, whole sign-off (OPEN: frozen, tool)
     - +0.431
     - 0
     - +0.099
     - none
     - 0
     - 1.089
     - ``r12_eco_signoff.rst``
   * - R13
     - 3ce603a
     - ECO, whole sign-off with its own target (OPEN: frozen, tool)
     - +0.431
     - 0
     - +0.099
     - none
     - 0
     - 1.089
     - ``r12_eco_signoff.rst``
   * - R14
     - a1a18ec
     - ECO with the dropped cells' Liberty and a late repair margin, sign-off logic, timing and frozen only
     - +0.431
     - 0
     - +0.099
     - none
     - not run
     - 1.089
     - ``r14_eco_margin.rst``
   * - R15
     - a3bf9d7
     - release: ``make signoff`` from a clean clone, both levels (PASS, PASS), then ``make handoff``
     - +0.722 / +0.431 (ECO)
     - 0
     - +0.095 / +0.099 (ECO)
     - none
     - 0
     - 1.089
     - ``r15_release.rst``
   * - R16
     - a3bf9d7
     - release: ``signoff run --release`` on both levels
     - +0.722 / +0.431 (ECO)
     - 0
     - +0.095 / +0.099 (ECO)
     - none
     - 0
     - 1.089
     - ``r15_release.rst``
   * - R17
     - 4a594f2
     - release 1.1: functional ECO runs 1 to 6 on the released ECO (``make eco2``), project checks
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 1.095
     - ``r17_floor_eco.rst``
   * - R18
     - 46f8d0d
     - release 1.1: first whole sign-off of ``prach_detector_eco2`` (FAIL: ``frozen``, ``record``)
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.095
     - ``r17_floor_eco.rst``
   * - R19
     - 41d5303
     - release 1.1: whole sign-off of ``prach_detector_eco2`` with ``--record`` (PASS)
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.095
     - ``r17_floor_eco.rst``
   * - R20
     - 6efcbb4
     - release 1.1: ``make signoff`` from a clean clone, three levels (PASS, PASS, PASS), then ``make handoff``
     - +0.722 / +0.431 / +0.435
     - 0
     - +0.095 / +0.099 / +0.099
     - none
     - 0
     - 1.095
     - ``r20_release.rst``
   * - R21
     - 6efcbb4
     - release 1.1: ``signoff run --release`` on ``prach_detector_eco2``
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.095
     - ``r20_release.rst``
   * - R22
     - cea9627
     - release 1.1 review findings: early runs, floors from the model,
       limit shares, trial syntheses (no new layout)
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.095
     - ``r22_review_findings.rst``
   * - R23
     - d92c6ba
     - spare stage on release 1.1 and whole sign-off of
       ``prach_detector_spares``: 30 passed, ``record`` failed (no row)
     - +0.433
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r23_spare_stage.rst``
   * - R24
     - d92c6ba
     - the same layout with ``--record``: SIGNOFF PASS, 30 checks
     - +0.433
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r23_spare_stage.rst``
   * - R25
     - 8600388
     - release 1.2: clean clone, ``make signoff`` on all four levels
       (SIGNOFF PASS 30, 31, 31, 31) and ``make handoff``; figures of the
       spare level
     - +0.433
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r25_release.rst``
   * - R26
     - 8600388
     - release 1.2: ``signoff run --release`` on ``prach_detector_spares``
     - +0.433
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r25_release.rst``
   * - R27
     - a6107e7
     - release 1.3: metal-only stage on release 1.2's database and the whole
       sign-off of ``prach_detector_eco3`` with ``--record`` (SIGNOFF PASS,
       30 checks)
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r27_metal_only.rst``
   * - R28
     - d224ef9
     - release 1.3: clean clone, ``make signoff`` on all five levels (SIGNOFF
       PASS 30, 31, 31, 31 on the first four; the new level failed on the
       missing patched netlist)
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r28_release.rst``
   * - R29
     - f4e01a3
     - release 1.3: ``make signoff-eco3`` (SIGNOFF PASS 31), ``make
       handoff`` and ``signoff run --release`` (PASS 31) in R28's clone
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r28_release.rst``
   * - R30
     - f4e01a3
     - release 1.3: second clean clone, ``make signoff`` on all five levels
       (SIGNOFF PASS 30, 31, 31, 31, 31)
     - +0.435
     - 0
     - +0.099
     - none
     - 0
     - 1.124
     - ``r28_release.rst``
   * - R31
     - f277896
     - power over the window, accesses counted: ``--only power,ir --record``
       on the five released levels (66.33 to 67.28 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r31_low_power.rst``
   * - R32
     - 79bbf28 to c55e4f3
     - derivative: layouts r1, d100, r2, b24, A and B through GDS, sign-off's
       power on each (45.76 down to 44.28 mW before the pin fix)
     - +0.39 to +0.42 (flow)
     - 0
     - met
     - none
     - 0 (router)
     - 
     - ``r31_low_power.rst``
   * - R33
     - 12de8d6
     - derivative with release 1.3's pins, tree of buf_2 and buf_4: whole
       sign-off (SIGNOFF PASS 30, 45.03 mW), utilization 60.12% over the
       floorplan check's 60%
     - +0.277
     - 0
     - +0.093
     - none
     - 0
     - 1.144
     - ``r31_low_power.rst``
   * - R34
     - c90f5ca
     - derivative, final layout: whole sign-off (SIGNOFF PASS 30, 45.70 mW)
       and ``make lp-checks``
     - +0.313
     - 0
     - +0.105
     - none
     - 0
     - 1.115
     - ``r31_low_power.rst``
   * - R35
     - c90f5ca
     - release 2.0: clean clone, ``make signoff`` on all six levels (SIGNOFF
       PASS 30, 31, 31, 31, 31, 31), every DEF equal to the one before
     - +0.313
     - 0
     - +0.105
     - none
     - 0
     - 1.115
     - ``r31_low_power.rst``
   * - R36
     - c90f5ca
     - release 2.0: ``signoff run --release`` on ``prach_detector_lp`` (PASS
       31) and ``make handoff`` on all six levels in R35's clone
     - +0.313
     - 0
     - +0.105
     - none
     - 0
     - 1.115
     - ``r31_low_power.rst``
   * - R37
     - 8f8600b to 87480c3
     - mended RTL, all three layouts; first close's route stage stopped on
       hold repair, then sign-off FAIL on slew at one SRAM pin and record
     - +0.026
     - 0
     - +0.079
     - none
     - 0
     - 1.084
     - ``r37_mend.rst``
   * - R38
     - 87480c3
     - request nets held through placement repair (derivative: 680 mask pins
       over slew), then opened again; first close's port register check
       failed on a stranded buffer
     - +0.72 (close stage)
     - 0
     - +0.11 (close stage)
     - none
     - 0
     -
     - ``r37_mend.rst``
   * - R39
     - d8c5807
     - release 2.1's layouts: whole sign-off with ``--record`` on
       ``prach_detector`` (PASS 29), ``prach_detector_eco`` (PASS 30) and
       ``prach_detector_lp`` (PASS 30), the project's checks and views
     - +0.478 (kit ECO), +0.260 (derivative)
     - 0
     - +0.082, +0.089
     - none
     - 0
     - 1.082, 1.107
     - ``r37_mend.rst``
   * - R40
     - e3cbb26
     - release 2.1: ``make signoff`` on a clean clone, three levels (PASS 30,
       31, 31), DEFs equal to R39's
     - +0.478 (kit ECO), +0.260 (derivative)
     - 0
     - +0.082, +0.089
     - none
     - 0
     - 1.082, 1.107
     - ``r37_mend.rst``
   * - R41
     - e3cbb26
     - release 2.1: ``signoff run --release`` on ``prach_detector_eco`` and
       ``prach_detector_lp`` (PASS 31 each) and ``make handoff`` in R40's
       clone
     - +0.478, +0.260
     - 0
     - +0.082, +0.089
     - none
     - 0
     - 1.082, 1.107
     - ``r37_mend.rst``
