R23 and R24 Spare cells of release 1.2
======================================

R23 is the spare stage's development on release 1.1's final database and
the first whole sign-off of ``prach_detector_spares``. R24 is the same run
with ``--record``, which wrote the level's row in ``runs/signoff.csv``. Both
ran at commit d92c6ba and later commits that change no stage input, on the
layout whose DEF has SHA-256 ``f9f0efcc...1395``.

Routing the new nets
--------------------

The first stage placed the clusters and laid the tie nets with an
incremental global and detailed route on the whole block. It ran in 24 s and
left no violation, but the router moved neighbouring wires to make room.
``scripts/compare_wiring.py`` against release 1.1's DEF:

.. code-block:: text

   Nets rewired: 424, clock nets 34, removed 0
   Wiring check: FAIL (34 clock nets rewired, 390 signal nets rewired)

Rewired clock nets move the insertion delays that the chip balances its
three copies to (finding S5). We tried three ways to hold them:

.. list-table::
   :header-rows: 1

   * - run
     - held as special wiring
     - result
   * - a
     - every net, in a scratch session read from the DEF
     - 451 spare pins without access, route stopped
   * - b
     - clock nets only
     - 31 spare pins without access under held clock wires
   * - c
     - clock nets, with the sites under their Metal1 and Metal2 shapes
       blocked while the spares are legalized
     - routed with no violation, 0 clock nets rewired

Run c is the stage. Two details came up on the way. DEF writes a special
wire as a path with one even side, and a few held patches were 5 nm by an
odd length, so those are widened in the written copy only, whose clock
wiring the splice replaces. The end-of-run route checks then counted the
widened patches, so routing, placement and the grid are checked by the
session that reads the spliced layout back.

The first covered layout failed the cover check: seven clusters had a flop
51 to 72 um from their centre, because the blocked sites pushed them out,
and 602 logic cells lost their cover. ``scripts/spare_cover.py`` now blocks
the same sites when it chooses targets and asks for room for one more flop
within 30 um. The final layout:

.. code-block:: text

   clusters: 81 (4 channel, 76 grid, 1 cover)
   clusters found: 81, whole: 81
   worst distance: 220.8 um, u_lane[1].u_unit._10986_ to c09
   Spare cover check: PASS
   Spare cells: 2049 in 82 groups, 434 tie nets
   Changed instances: 2049 of 56889, 2049 added, 0 removed, 0 resized or moved
   Nets rewired: 351, clock nets 0, removed 0
   Wiring check: PASS (wiring of the start held on every clock net, 351 signal nets rewired)

The largest cluster spread is 43.1 um (c42) against 50, and the bank lies
within 74 um of its target. The stage takes under a minute and rebuilt its
DEF byte for byte from release 1.1's database.

Sign-off
--------

R23 ran every check on the layout. 30 passed, and ``record`` failed because
``runs/signoff.csv`` had no row for the level. R24 ran again with
``--record``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 466 s
           note: clock_tree: frozen.except allows 287 changes
           note: logic: frozen.except allows 194 changes
   PASS  routing      6 of 6 items passed, 804 s
   figures: ... setup_slack_ns=0.43267 hold_slack_ns=0.098998 ... eco_changed_cells=1806
   SIGNOFF FAIL prach_detector_spares (not signed off): 30 passed; failed: record

A first ``--only`` trial of ``frozen`` had ``FILLER_*`` under ``except`` as
well and failed on it (``frozen.except names that match no change:
FILLER_*``): sign-off does not count fill, so removed and new fill need no
entry.

No check counts the tied spares against the design. ``structure`` passes
with the spare outputs unconnected and every spare input on a tie, and
``clocks`` passes with the spare flops' CLK tied low. ``frozen`` lets the
spares through by ``except`` alone: its clock-tree item reads the spare
flops, gates and the bank's buffers as clock-tree cells (287 changes) and
its logic item the new registers (194). ``eco_changed_cells`` is 1,806 of
the 2,049 new instances by sign-off's counting, which leaves out the 162
diodes and the 81 ties high.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R20)
     - spares (R23)
   * - setup, slow
     - +0.435 ns
     - +0.433 ns
   * - hold, fast
     - +0.099 ns
     - +0.099 ns
   * - mean clock arrival, ``clk``, slow
     - 2.8597 ns
     - 2.8604 ns
   * - power
     - 45.896 mW
     - 45.903 mW
   * - leakage
     - 17.4 uW
     - 17.7 uW
   * - cell area
     - 1,094,829 um2
     - 1,124,289 um2
   * - placed cells
     - 56,879
     - 58,928
   * - wire length
     - 5,083,878 um
     - 5,102,929 um
   * - IR drop
     - 0.057%
     - 0.057%

The clock arrival moved by 0.7 ps at slow, from the coupling of rewired
signal neighbours. The views' insertion delays (``make spares-clock``) are
equal to release 1.1's at the views' resolution of 1 ps at every corner.

Limit shares
------------

``make spares-limit-share`` on R23's parasitics, with
``scripts/limit_share.tcl`` now counting outputs that drive no net apart
(1,441 spare outputs, which have nothing to annotate):

.. code-block:: text

   Drivers without parasitics: 0 on nets, 1441 driving no net, 0 only partly annotated
   slow capacitance   54550 pins, worst  80.7% at u_cancel.g_write[5].chip_q[5]$_DFF_P_/Q (242.2 of 300 fF), 0 above 90%
   slow slew         206795 pins, worst  73.1% at u_cancel._10506_/A (1.834 of 2.507 ns), 0 above 90%
   fast capacitance   54550 pins, worst  64.4% at rebuffer6715/X (193.1 of 300 fF), 0 above 90%
   fast slew         206795 pins, worst  41.0% at rebuffer7335/A (1.029 of 2.507 ns), 0 above 90%

The same script still fails on the first ECO's parasitics read with release
1.1's netlist (407 drivers without parasitics).

Incident
--------

A ``make spares-views`` with ``NUM_CORES=4``, started beside R23, began to
rebuild the first close's layout stages, because the thread count is part of
each stage's record. It was stopped before the route stage finished. The
first close's build folder was restored from the release 1.1 build, the
spare stage was rebuilt with ``NUM_CORES=8``, and its DEF came out equal byte
for byte to the one R23 read. No file that R23 read was touched.

Not checked
-----------

- No metal-only change has been made, so the hookup list and the diodes are
  not tested in use.
- The spare picture (``doc/spares.png``) shows the cover but not a gap in
  it. The cover check judges the rule.
