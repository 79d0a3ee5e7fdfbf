R25 and R26 Release 1.2
=======================

R25 is the release run of release 1.2 at commit 8600388: a clean clone with
an empty ``build/``, ``make signoff NUM_CORES=8`` over all four levels, then
``make handoff``. R26 is ``signoff run --release`` on
``prach_detector_spares`` in the same clone, with its own ``--out``.

Sign-off
--------

``make signoff`` rebuilt every level from the RTL and the patches and took
6,549 s. Each level gave SIGNOFF PASS and the project's checks passed after
it:

.. code-block:: text

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   figures: ... setup_slack_ns=0.43267 hold_slack_ns=0.098998 ... eco_changed_cells=1806
   Spare cover check: PASS
   Spare check: PASS
   Floorplan check: passed
   Wiring check: PASS (wiring of the start held on every clock net, 351 signal nets rewired)
   SCAN PASS
   RESET PASS

The spare level's ``record`` check compared the run with R24's row and
passed. The three released levels' DEFs were equal byte for byte to release
1.1's, and the spare level's to the one that R23 and R24 signed off.

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow
     - hold, fast
     - power
     - changed cells (sign-off)
   * - ``prach_detector``
     - +0.722 ns
     - +0.095 ns
     - 45.05 mW
     -
   * - ``prach_detector_eco``
     - +0.431 ns
     - +0.099 ns
     - 45.88 mW
     - 386
   * - ``prach_detector_eco2``
     - +0.435 ns
     - +0.099 ns
     - 45.90 mW
     - 592
   * - ``prach_detector_spares``
     - +0.433 ns
     - +0.099 ns
     - 45.90 mW
     - 1,806

Hand-off
--------

``make handoff`` took 820 s. It wrote and read back the views of all four
levels, and the lists that it writes into ``eco/`` came out equal to the
committed ones. On the spare level the Liberty models stay within 6.7 ps of
flat timing (24 arcs at each corner, 6.7, 5.8 and 5.3 ps), as release 1.1's
do, and the insertion delays equal release 1.1's:

.. code-block:: text

   clk       fast      1.133    1.133   +0.000
   clk       slow      2.644    2.644   +0.000
   clk       typ       1.680    1.680   +0.000
   ring_clk  fast      0.343    0.343   +0.000
   ring_clk  slow      0.791    0.791   +0.000
   ring_clk  typ       0.503    0.503   +0.000
   Insertion check: PASS (every insertion delay within 0.000 ns of the start)

The limit shares on R25's parasitics:

.. code-block:: text

   prach_detector_spares: worst capacitance slow 80.7%, slew slow 73.1%, capacitance fast 64.4%, slew fast 41.0%; 0 pins above 90%
   prach_detector_eco2:   worst capacitance slow 80.7%, slew slow 73.1%, capacitance fast 64.2%, slew fast 41.0%; 0 pins above 90%

CI
--

``.ci/run`` on a clean clone of 8600388 with an empty ``HOME`` passed in
1,050 s, at low priority beside R25. Its early run of the spare level is
open on the listed ``tool:`` row alone, as those of the other ECO levels.

Release bar
-----------

R26 ran the release bars on the spare level in 1,250 s, with nothing open and
the record compared with R24's row:

.. code-block:: text

   signoff run signoff/prach_detector_spares.toml --release --out build/signoff_release/prach_detector_spares
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prach_detector_spares: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true.

Not checked
-----------

- No metal-only change has been made on the spare level.
- The view checks compare ``func`` timing only, and do not check the GDS or
  the SDC views.
