R28 to R30 Release 1.3
======================

R28 is the release run of release 1.3 at commit d224ef9: a clean clone with
an empty ``build/`` and ``make signoff NUM_CORES=8`` over all five levels.
It failed on the new level, and commit f4e01a3 fixes the cause. R29 is
``make signoff-eco3``, ``make handoff`` and ``signoff run --release`` on
``prach_detector_eco3`` in the same clone at f4e01a3, which is release 1.3.
R30 is a second clean clone at f4e01a3 with ``make signoff`` over all five
levels.

R28
---

``make signoff`` rebuilt every level from the RTL and the patches in 8,443 s.
The first four levels gave SIGNOFF PASS and their project checks passed, and
their DEFs were equal byte for byte to release 1.2's. The new level's DEF and
GDS were equal byte for byte to the ones that R27 signed off, but its
sign-off failed:

.. code-block:: text

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   ERROR size         error run: files.synth: there is no file build/prach_detector_eco3/1_synth.v
   ERROR equiv        error run: files.synth: there is no file build/prach_detector_eco3/1_synth.v
   ERROR gatesim      error synth/build: files.synth: there is no file build/prach_detector_eco3/1_synth.v
   FAIL  record       fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL prach_detector_eco3 (not signed off): 27 passed; failed: gatesim, size, equiv, record

The metal-only stage never reads the patched copy's netlist, so nothing in a
clean build made it. In the working build it had been made by hand before
the stage. Commit f4e01a3 makes ``signoff-eco3`` depend on it, and changes
nothing else.

R29
---

In the same clone, after ``git pull`` to f4e01a3:

.. code-block:: text

   make signoff-eco3 rc=0 1605 s
   SIGNOFF PASS prach_detector_eco3: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   figures: synth_cells=42713 power_mw=45.91 setup_slack_ns=0.43512 hold_slack_ns=0.099263 eco_changed_cells=0 eco_rerouted_nets=43
   Spare cover check: PASS
   Spare check: PASS
   Floorplan check: passed
   Wiring check: PASS (wiring of the start held on every clock net, 29 signal nets rewired, 1 allowed)
   SCAN PASS
   RESET PASS
   register_file_wrap_tb: PASS register_file_wrap_tb
   BENCH PASS (+test=wrap on the final netlist)
   make handoff rc=0 850 s
   Insertion check: PASS (every insertion delay within 0.005 ns of the start)
   slow: 24 port checks, largest change -2.0 ps (slot_strobe hold)
   typ: 24 port checks, largest change -1.3 ps (slot_strobe hold)
   fast: 24 port checks, largest change -1.3 ps (slot_strobe hold)
   Limit share check: worst capacitance slow 80.7%, slew slow 73.1%, capacitance fast 64.4%, slew fast 41.0%; 0 pins above 90%
   signoff run signoff/prach_detector_eco3.toml --release --out build/signoff_release/prach_detector_eco3
   SIGNOFF PASS prach_detector_eco3: 31 passed; not applicable: rebuilt, levels, faults

The figures equal R27's. ``make handoff`` wrote and read back the views of
all five levels, and the lists in ``eco/`` came out unchanged (``git
status`` clean after it). The view checks of the new level passed with the
same worst differences as release 1.2's (6.7, 5.8 and 5.3 ps at slow,
typical and fast), and its abstract is release 1.2's file.

The first try at R29 started a second whole sign-off: the release script of
R28 went on to ``--release`` after its hand-off was stopped, beside
``make signoff-eco3``. That run was stopped within a minute, and its folder
was emptied by the later ``--release`` run.

CI ran ``.ci/run`` on a clean clone of d224ef9 with an empty ``HOME`` and
passed in 761 s. The early runs of all four ECO levels still fail only
``exceptions:paths`` on sign-off 1.6d, whose help still says that exceptions
are not matched on unstitched chains, so their ``tool:`` rows stay.

R30
---

A second clean clone at f4e01a3, with an empty ``build/``, ran ``make
signoff`` over all five levels in 8,947 s, started after R29 so that no two
whole sign-offs overlapped. Every level gave SIGNOFF PASS and the project's
checks passed after each:

.. code-block:: text

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco3: 31 passed; not applicable: rebuilt, levels, faults
   Wiring check: PASS (wiring of the start held on every clock net, 29 signal nets rewired, 1 allowed)
   SCAN PASS
   RESET PASS
   register_file_wrap_tb: PASS register_file_wrap_tb
   BENCH PASS
   make signoff rc=0 8947 s

The four released levels' DEFs were equal byte for byte to release 1.2's,
and the new level's to the one that R27 signed off.
