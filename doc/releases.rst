Releases
========

Each release after the first adds one level, built by ECO on the final
database of the release before it. The earlier levels stay as they are, and
every release run rebuilds them from a clean clone with an empty ``build/``
and compares their DEFs with the release before, byte for byte. The README
gives each release's commit, level and runs in one table, and the targets
table gives their figures.

Release 1.0
-----------

Release 1.0 is commit ``a3bf9d7``. It holds two levels: the first close
``prach_detector`` and the ECO on the late kit update ``prach_detector_eco``
(see the ECO note, Late kit update ECO).

A clean clone of the release commit, with an empty ``build/``, rebuilt both
layouts with ``make signoff`` (R15). It gave SIGNOFF PASS on both levels, and
the project's own checks passed on both. ``make handoff`` then wrote and read
back every view of both closes, and ``signoff run --release`` passed on both
levels (R16). The first close is the same layout, line for line, as the one
signed off in R09 and R10. The records are in ``runs/r15_release.rst``.

What release 1.0 closed:

- RTL of every unit, frozen at ``c08ae76`` with ``LANES`` = 2, and the
  outline frozen with it (see the specification, RTL freeze).
- Testbench: seven runs in the sign-off bench, coverage 99.8% of lines and
  99.8% of branches, mutants 30 of 30 caught, and gate-level runs on the
  synthesized and final netlists.
- Equivalence of the final netlist to the synthesized one and to the RTL,
  and crossings, structure, constraints, exceptions and port budgets in both
  modes, on both closes.
- Setup, hold and recovery at slow, typical and fast in ``func`` and
  ``shift`` on the extracted layout, electrical limits, clock slew and
  port-register skew, routing, antennas, the grid, power, IR drop, DRC with
  the kit's main rules and LVS, on both closes (R15, R16).
- The ECO on the late kit update: every delay gate and drive-16 cell
  swapped, slew, setup and hold repaired with the updated kit, a late repair
  with a margin of 15% on the extracted wires, and only the changed nets
  rerouted. Its ``[frozen]`` table holds logic, ports, pins, pin order,
  outline, the clock tree and the grid's TopMetal1 and TopVia1 to the
  signed-off layout, and the floorplan check holds every macro in place.
- The project's checks, each seen to fail on a bad input: the scan flush of
  the final netlist through all eight chains (``make scan-flush``), the
  four-state reset simulation through a whole search (``make
  four-state-reset``), SRAM clock advance, read-register distance, port
  registers at their pins, nothing on TopMetal2, the kit-update cell count,
  the ECO's change list and macro places, and the read-back of every view.
- The cancellation study, a self-checking model test
  (``make cancellation-test``), which fails with cancellation off.

Release 1.1
-----------

Release 1.1 is commit ``6efcbb4``. It adds the read-only registers FLOOR_1
(0x0E) and FLOOR_2 (0x0F), which hold the noise floor of each pass of the
last search. They are added by a functional ECO on release 1.0's ECO
database, on the updated kit, as the level ``prach_detector_eco2`` (see the
ECO note, Release 1.1 functional ECO). The frozen RTL and both release 1.0
levels are unchanged. The change is a pair of patches in ``eco/`` that make
applies to a copy.

A clean clone of the release commit, with an empty ``build/``, rebuilt all
three levels and ran ``make signoff`` (R20). It gave SIGNOFF PASS on
``prach_detector``, ``prach_detector_eco`` and ``prach_detector_eco2``, and
the project's own checks passed on each. The first close's and the first
ECO's DEFs were equal byte for byte to release 1.0's. ``make handoff`` wrote
and read back the views of all three levels, and ``signoff run --release``
passed on ``prach_detector_eco2`` (R21). The records are in
``runs/r17_floor_eco.rst`` and ``runs/r20_release.rst``.

What release 1.1 closed:

- FLOOR_1 and FLOOR_2 by a functional ECO on the released ECO. Its bench
  adds a run ``test=floors`` and reads both registers after every search of
  the other runs, and its function checks run in CI on the patched copy.
- The ECO's own change check, the new flops' clock arrival against the
  register file, the chains' balance, and the scan flush and four-state
  reset on its netlist pass, and ``equiv`` proves the final netlist against
  the patched netlist.
- Release 1.1's four-state reset run takes FLOOR_1 and FLOOR_2 from the
  reference model at run time. The drivers' share of their limits is
  measured on release 1.1 and 1.2 (R22, R23).

Release 1.2
-----------

Release 1.2 is commit ``8600388``. It places 81 clusters of 18 spare cells
and a bank of 32 spare flops into release 1.1's final database, by a
placement ECO on the updated kit, as the level ``prach_detector_spares``
(see the floorplan note, Spare cells). Every cell of release 1.1 keeps its
master and place and its clock wiring is held, and function, registers, scan
chains and pins are release 1.1's. Every logic cell has a whole cluster
within 250 um (220.8 um at worst).

Release 1.2's ``make spares-list`` wrote the inventory and the hookup list
that a later metal-only change reads (``eco/spare_inventory.txt``,
``eco/spare_hookup.txt``). Since release 1.3, ``make eco3-list`` writes both
files from the newest layout, and ``make spares-list`` writes release 1.2's
own lists into its build folder.

A clean clone of the release commit, with an empty ``build/``, rebuilt all
four levels and ran ``make signoff`` (R25). It gave SIGNOFF PASS on
``prach_detector``, ``prach_detector_eco``, ``prach_detector_eco2`` and
``prach_detector_spares``, and the project's checks passed on each. The
three released levels' DEFs were equal byte for byte to release 1.1's, and
the spare level's was equal to the one signed off in R24. ``make handoff``
wrote and read back the views of all four levels, and ``signoff run
--release`` passed on ``prach_detector_spares`` (R26). CI passed on the
release commit with an empty ``HOME``. The records are in
``runs/r23_spare_stage.rst`` and ``runs/r25_release.rst``.

.. figure:: spares.png
   :width: 640

   The spare level as ``make spares-picture`` draws it from its final DEF.
   Logic cells are grey, the ten SRAM macros pale blue, the 81 clusters red
   with their names and centres, and the bank dark blue. Each cluster's 250 um
   Manhattan reach is a diamond, cut to the core outside the macros. The
   picture shows the cover but not a gap in it, and the cover check judges
   the rule.

What release 1.2 closed:

- 81 clusters and the spare bank by a placement ECO on release 1.1, every
  spare input tied and every output free, dont_touch, off the chains and the
  tree.
- Its own checks pass, and each fails on a bad input: the cover rule over
  every logic cell, the mix, ties and isolation of every cluster and the
  bank, release 1.1's clock wiring and insertion delays held, macro places,
  and release 1.1's layout checks, scan flush and four-state reset on its
  netlist.
- Its ``[frozen]`` table holds ports, pins, pin order, outline, clock tree,
  placement, logic and the grid's TopMetal1 and TopVia1 to release 1.1, with
  the spares excepted.
- Reproducible results: the DEFs rebuilt by R25 as above, and two GDS merges
  of one layout are equal byte for byte.

Release 1.3
-----------

Release 1.3 is commit ``f4e01a3``. It adds STATUS bit 6 ERROR_WRAP, set when
DROPPED_STROBES, OVERRUNS or DROPPED_RECORDS wraps from 0xFFFF, and CONTROL
bit 2 CLEAR_WRAP, which clears it (see the interface note, Error counter
wrap flag). The change is made in the metal and via layers alone, on release
1.2's final database, as the level ``prach_detector_eco3`` (see the ECO
note, Release 1.3 metal-only change, which also shows the change in a
picture).

13 spares of the bank (4 ``mux2``, 6 ``o21ai``, 2 ``a21oi`` and one scan
flop) are hooked up by 45 pin moves in ``eco/wrap_connections.txt``. Every
cell of release 1.2 keeps its master, orientation and place, fill too, and
sign-off's ``frozen`` check holds ``base_layers`` with no cell changed. The
flop joins chain 6, which grows to 1,476 flops. The access points of all 621
pins of the bank and of clusters c58, c59, c71 and c72 were counted before
the spares were chosen, and 43 nets were rerouted (at most 82).

The release was built three times:

- R28: a clean clone of commit ``d224ef9``, with an empty ``build/``,
  rebuilt all five levels with ``make signoff``. The first four gave SIGNOFF
  PASS with their checks, and their DEFs were equal byte for byte to release
  1.2's. The new level's DEF and GDS were equal to the ones that R27 signed
  off, but its sign-off failed, because no rule built the patched netlist
  that ``equiv`` compares with. Commit ``f4e01a3`` adds that prerequisite and
  nothing else.
- R29: in the same clone at ``f4e01a3``, ``make signoff-eco3`` gave SIGNOFF
  PASS on ``prach_detector_eco3`` (31 checks) with its project checks, ``make
  handoff`` wrote and read back the views of all five levels, and ``signoff
  run --release`` passed on ``prach_detector_eco3``.
- R30: a second clean clone of ``f4e01a3`` ran ``make signoff`` over all
  five levels. It gave SIGNOFF PASS on each with the project's checks
  passing. The four released levels' DEFs were equal byte for byte to
  release 1.2's and the new level's to R27's.

CI passed on ``d224ef9`` with an empty ``HOME`` in 761 s. The records are in
``runs/r27_metal_only.rst`` and ``runs/r28_release.rst``.

What release 1.3 closed:

- ERROR_WRAP and CLEAR_WRAP from 13 spares of the bank, by a connection list
  applied to release 1.2's database with every cell kept.
- ``frozen`` holds ``base_layers`` with 0 cells changed and 43 rerouted nets
  against a bound of 82. The flop, the read register's bit 6 and one scan
  link are excepted, each with its reason.
- Its own checks pass, and each fails on a bad input: pin access of every
  listed pin before the change, the list of used spares read by the scan
  flush, the floorplan check and the spare check (each fails with the list
  left out), release 1.2's clock wiring on every clock net but the leaf that
  gains the flop, insertion delay and port slack within 5 ps of release 1.2
  at slow, typical and fast, and release 1.2's layout checks and four-state
  reset on its netlist.
- The register file's unit bench drives each error counter through 0xFFFF
  with the clear, a wrap at the edge of a clear, and the other counters. The
  top bench's ``+test=wrap`` drives DROPPED_STROBES through a wrap from the
  ports and reads and clears the flag over the ring, on the RTL and on the
  final netlist.

Open points
-----------

The README lists these in one line each. The detail is here.

- DRC runs the kit's main rules only (``[decks] extra_rules`` is false), as
  a release of over 10,000 cells does.
- IR drop is fed over the TopMetal1 straps, since the chip's TopMetal2 pitch
  is not known. The integration notes give the block's share of the drop and
  the strap pitch that the chip must keep for it.
- The block adds no metal fill, and its TopMetal1 straps cover about 8% of
  the layer against the kit's density of 25%. Fill at chip level must bring
  TopMetal1 and TopMetal2 up over the block (see the integration notes).
- Two makes in one build folder can race on the stage records. Run one make
  at a time in a build folder.
- A make with another ``NUM_CORES`` than 8 redoes every layout stage, since
  the thread count is part of each stage's record.
- The view checks compare ``func`` timing only, and do not check the GDS or
  the SDC views.
- The early sign-off of the four ECO levels runs on the synthesized
  netlist, whose chains are not stitched yet, and judges whether the false
  path to ``scan_out`` matches a path, which its help (``signoff help
  early``) says it leaves out for unstitched chains. The item still fails on
  sign-off 1.6d and is listed with a ``tool:`` reason in ``signoff/pending``,
  for the early runs alone (R22a quotes the report). Every whole run finds
  the path.
- Release 1.3 used the bank alone, with short wires and no antenna repair,
  so the cluster spares, their ``buf_4`` and their diodes are still untested
  in use. The hookup list shows ``rst_n``-only nets only around the register
  file and ring logic, and no core-reset net with room below y = 433 um, so
  a register that needs them far from there takes a long route or the bank.
- The top bench can reach a wrap of DROPPED_STROBES only. OVERRUNS needs
  65,536 searches and DROPPED_RECORDS about 6,500, and a wrap at the edge of
  a clear cannot be timed from the ring, so those cases rest on the register
  file's unit bench (``make eco3-unit``), which sign-off's mutants do not
  run. A mutant in those terms of the wrap would survive sign-off's bench.
- ERROR_WRAP has no read-and-clear, so a wrap between the software's STATUS
  read and its clear, one ring access later, is not seen (see the interface
  note).
- The bank's clock nets are typed SIGNAL, not CLOCK, as release 1.2 made
  them. The metal-only stage therefore holds none of them, and the one that
  lost the flag's flop was rerouted as a signal net.
- The connection list reuses the incrementer's carry nets by their
  synthesized names (``_0329_``, ``_0267_``, ``_0401_``), which a new
  synthesis would rename. The list is for this database only.
- The spare stage and the metal-only stage hold the clock nets of the
  release before them but not its signal nets, because holding all of them
  left 451 spare pins without access in release 1.2. The router moved 351
  signal nets in release 1.2 and 29 existing ones in release 1.3, which
  sign-off times.
- 81 clusters stand against the plan's 65, because the 200 um pitch holds
  on the thin rows along the die's edges and the macro ends, and 11 clusters
  have no logic cell within 50 um of their centre (the inventory gives each
  one's distance).
- The slew shares read 0.2 points above R09's and R14's recorded figures
  with the same script, and the cause is not known (R22c).
- The bench cannot see at the pins the cycle in which SEARCHES counts, so a
  core reset in exactly that cycle that failed to stop the count would pass
  as a count one cycle earlier (see the design review, N14).
- The new flops' scan links of release 1.1 reach chains 0 and 1 about
  460 um away, so four scan wires of about that length cross the core.
  Shift timing has over 27 ns in hand.
- The block is one flat level, so flat timing across a hierarchy does not
  apply. The SDC sets no clock-path slew limit, so there is no clock-slew
  measurement of our own beside the sign-off ``clocks`` check.
