R10 make signoff from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit ``111f550`` with an empty
build folder and ``NUM_CORES`` = 8. It rebuilt the block from synthesis to
GDS, ran the whole sign-off and then the project's checks, in 33.7 minutes
in all.

The final DEF and netlist are the same as R09's, line for line apart from
the DEF's header, so the layout rebuilds exactly from the committed files.

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.72237 hold_slack_ns=0.094826 power_mw=45.051 cell_area_um2=1.0887e+06
   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   Clock advance: passed for 10 macros
   Port registers: passed, 71 within 150.0 um of their pins
   Read registers: passed for 10 macros
   TopMetal2: passed, nothing drawn
   chains hold 10393 flops, the netlist 10393
   SCAN PASS
   RESET PASS

``record`` compared the run's figures with ``runs/signoff.csv`` from R09 and
found all within its bounds.
