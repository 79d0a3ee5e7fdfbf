Releases
========

Releases 1.1 to 1.3 each added one level, built by ECO on the final
database of the release before it, and their release runs rebuilt the
earlier levels from a clean clone and compared their DEFs with the release
before, byte for byte. Release 2.0 added a new layout from RTL, and release
2.1 lays out all of its levels anew. The README gives each release's
commit, levels and runs in one table.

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

Release 2.0
-----------

Release 2.0 is the low-power derivative ``prach_detector_lp``, a new
implementation of release 1.3's function from RTL on the updated kit, pin for
pin with release 1.3. Its RTL is release 1.3's patched copy with
``eco/rtl_lp.patch`` (``doc/specification.rst``, Release 2.0 low-power
derivative): the buffer is split by phase, so each buffer macro runs half of
the reads, the SRAM wrappers gate their request registers and reset their
enable and write flag, and each lane's input register loads only on a
returned read. The locked bench passes on it unchanged, with the workload's
latency at 79,836 cycles as before.

Every power figure of the project is now sign-off's power over one window of
two whole slots with the SRAM accesses counted (``doc/integration.rst``,
Power). Release 1.3 draws 67.28 mW there, and the derivative 45.70 mW
against the goal of 46.0.

The layout keeps release 1.3's outline, macro places, rows, grid and pins
(``flow/pins_release13.txt``, generated from release 1.3's final DEF), and
places the standard cells anew. Its clock tree takes leaf clusters of 100 um
(2,714 buffers for 10,408 sinks against release 1.3's 4,442), cells with
setup slack are sized down on the routes, and release 1.2's spare stage adds
84 clusters of 18 and the bank of 32 flops, whose 12 clock nets are
typed CLOCK; each spare starts in a gap that the covering script planned for
it. The inventory and hookup list are ``eco/lp/spare_inventory.txt`` and
``eco/lp/spare_hookup.txt`` (``make lp-list``).

R34, the derivative's whole sign-off at commit ``c90f5ca``, gave SIGNOFF
PASS with 30 checks (setup +0.313 ns, hold +0.105 ns, 45.70 mW, IR 0.046%),
and its project checks passed (``make lp-checks``): the floorplan check
against release 1.3, the layout checks, the spare checks, the scan flush
through all eight chains and the four-state reset. ``make lp-views lp-lef``
wrote its views, and its abstract's size and all 109 pins equal release
1.3's. R35 is the release run: ``make signoff`` over all six levels from a
clean clone of ``c90f5ca`` in 11,029 s gave SIGNOFF PASS on each (30, 31,
31, 31, 31, 31) with the project's checks passing; the released levels'
DEFs were equal byte for byte to release 1.3's run and the derivative's to
R34's. In the same clone (R36) ``signoff run --release`` passed on
``prach_detector_lp`` (31), and ``make handoff`` wrote and read back the
views of all six levels: the derivative's abstract has release 1.3's size
and pins, its Liberty models are within 7.5 ps of flat timing, release
1.3's port timing is unchanged, and the lists in ``eco/`` were rewritten
equal (``runs/r31_low_power.rst``).

What release 2.0 closed:

- Power over the window with the accesses counted, on every level, and the
  released levels' figures restated (design review U2, U4, V2, V4).
- The derivative within 46.0 mW, pin for pin (U1, U3, U5, V1, V3, V5).
- The bank's clock nets typed CLOCK on the derivative (release 1.3's R7).
- The README shortened, with the release narratives here, and
  ``doc/eco3.png`` captioned with what it draws (``doc/eco.rst``).

The runs that decided the measures, with the power table of each, are in
``runs/r31_low_power.rst``.

Release 2.1
-----------

Release 2.1 mends two faults of the RTL that were seen at the pins, in every
level's copy: the frozen RTL at ``LANES`` = 2 and 3, release 1.3's patched
copy and the derivative's.

- A source that pauses after its window is ready can still be writing the
  chips past the window's last chip while the search cancels, and the
  cancellation wrote back whole blocks read a few cycles before, so a pair
  that capture wrote in between was lost. The cancellation now tracks the
  pairs captured into each block it has read and not yet written, and the
  buffer leaves those words (in the derivative, those half words) out of the
  block's write.
- A search that waited behind another ran with overrun 0 over a window that
  capture had overwritten, since the check was armed only from its start.
  Each slot record now has its own check, armed once its window is ready,
  and the search takes that state when it starts.

The fault bench ``tests/faults/prach_detector_faults_tb.sv`` fails on both
before the mend and passes after it on every level, and CI runs it with
copies taken back before the mend. A review of the two rules found no fault
in either, and found that the latency condition of the specification had to
cover two searches waiting one behind the other (design review, W1 and W2).

The RTL change needs new layouts. The first close was placed and routed
again from synthesis with release 1.3's pin list, the kit ECO was rerun on
it, and the derivative was laid out again; the flow now splits far scan
links off the SRAM request nets at placement and short ones before hold
repair on every level, and moves the cells on each port's net beside its
pin (``runs/r37_mend.rst``). Releases 1.1 to 1.3 were ECOs on release 1.0's
database, with hand-made lists that name its instances and nets, so they are
not rebuilt: their stages stay in the tree and run at ``c90f5ca``, and the
derivative, which holds their function pin for pin, is their replacement.
Release 2.1's first close and kit ECO level have release 1.0's registers.

R39, the whole sign-off of each new layout at commit ``d8c5807`` with
``--record``, gave SIGNOFF PASS on ``prach_detector`` (29 checks, setup
+1.069 ns, hold +0.091 ns), ``prach_detector_eco`` (30, +0.478 ns, +0.082 ns,
440 instances changed) and ``prach_detector_lp`` (30, +0.260 ns, +0.089 ns,
45.07 mW), and the project's checks and the views' read-back passed on each:
the derivative's abstract has the kit ECO's size and pins, and its Liberty
models are within 7.1 ps of flat timing.

Release 2.1 is commit ``e3cbb26``. A clean clone of it with an empty
``build/`` ran ``make signoff`` in 68 minutes (R40): SIGNOFF PASS on the
three levels (30, 31 and 31 checks), the project's checks passing, and the
DEFs and netlists equal byte for byte to R39's. In the same clone (R41)
``signoff run --release`` passed on ``prach_detector_eco`` and
``prach_detector_lp`` (31 each), and ``make handoff`` wrote and read back the
views of all three levels, with the lists in ``eco/`` rewritten equal
(``runs/r37_mend.rst``).

What release 2.1 closed:

- Both faults, on every level, with the fault bench in CI.
- The latency bound's condition for searches that wait, and the overrun
  rule and the OVERRUNS count stated as the design behaves.
- The document gaps in the register rows, resets, error feedback and the
  ring delay of the integration notes.

After the release, the fault bench's ``overrun_reset`` case also runs a
search with detections after the core reset and checks its records, numbered
from search 0, and the counters that the reset kept. ``make faults`` runs
every case at a second source seed on ``LANES`` = 2, and
``tests/cases/overrun_reset_search_number.patch`` (the next search number
kept through a core reset) must fail the new part. The bench alone changed,
so release 2.1's layouts and sign-off stand.

Targets and results of releases 1.0 to 1.3
------------------------------------------

The README's targets table held a column for each level up to release 1.3.
It keeps release 1.3's and release 2.0's; the whole table stands here. The
power row is sign-off's figure over the whole workload run as it was booked
then; ``doc/integration.rst``, Power, restates every level over the window
with the SRAM accesses counted.

Figures of the first close and the ECO come from the release 1.0 runs R15
and R16 at commit ``a3bf9d7``, and the release 1.1 run R20 at commit
``6efcbb4`` and the release 1.2 run R25 at commit ``8600388`` gave the same
on those two levels. Figures of release 1.1 come from R20
(``runs/r20_release.rst``), and R25 gave the same on that level. Figures of
release 1.2 come from R25 (``runs/r25_release.rst``) on the layout that R23
and R24 signed off, whose DEF R25 rebuilt byte for byte, and which R28
rebuilt byte for byte again with the three levels before it. Figures of
release 1.3 come from R29 at commit ``f4e01a3`` (``runs/r28_release.rst``),
on the layout that R27 signed off and R28 rebuilt byte for byte, and equal
R27's.
Setup is at the slow corner in ``func`` and hold at the fast corner, on
extracted parasitics with 5% OCV, unless the row says otherwise. Port
figures are the worst sign-off slack of each interface against its budget.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - first close
     - ECO, updated kit
     - release 1.1, floor registers
     - release 1.2, spare cells
     - release 1.3, wrap flag
   * - core clock 117.5 MHz, setup at slow, 1.08 V, 125 C
     - 8.51 ns with 250 ps uncertainty
     - +0.722 ns
     - +0.431 ns
     - +0.435 ns
     - +0.433 ns
     - +0.435 ns
   * - hold at fast and slow, both modes
     - 50 ps uncertainty
     - +0.095 ns at fast
     - +0.099 ns at fast
     - +0.099 ns at fast
     - +0.099 ns at fast
     - +0.099 ns at fast
   * - scan shift at 25 MHz, ring clock at 20 MHz
     - 40 ns and 50 ns
     - +27.74 ns setup in ``shift``
     - +27.76 ns setup in ``shift``
     - +27.77 ns setup in ``shift``
     - +27.77 ns setup in ``shift``
     - +27.77 ns setup in ``shift``
   * - sample bus input delay
     - 3.83 ns
     - setup +2.884 ns, hold +0.228 ns
     - setup +2.977 ns, hold +0.178 ns
     - setup +2.916 ns, hold +0.201 ns
     - setup +2.916 ns, hold +0.201 ns
     - within 2 ps of release 1.2 at each corner (``make eco3-port-timing``)
   * - east port input and output delay
     - 5.53 ns each
     - ``slot_strobe`` +1.368 ns, ``result_ready`` +0.722 ns, outputs
       +1.907 ns, hold +0.164 ns
     - ``slot_strobe`` +1.456 ns, ``result_ready`` +1.145 ns, outputs
       +1.873 ns, hold +0.172 ns
     - ``slot_strobe`` +1.462 ns, ``result_ready`` +1.151 ns, outputs
       +1.866 ns, hold +0.174 ns
     - ``slot_strobe`` +1.462 ns, ``result_ready`` +1.151 ns, outputs
       +1.866 ns, hold +0.174 ns
     - within 2 ps of release 1.2 at each corner
   * - ring input and output delay
     - 20 ns
     - setup +28.507 ns, hold +0.095 ns (``ring_in``)
     - setup +28.430 ns, hold +0.099 ns (``ring_in``)
     - setup +28.430 ns, hold +0.099 ns (``ring_in``)
     - setup +28.430 ns, hold +0.099 ns (``ring_in``)
     - within 2 ps of release 1.2 at each corner
   * - SRAM read data registered at the macro
     - within 30 um of the pin
     - all 640 read registers, farthest 24.5 um
     - same places
     - same places
     - same places
     - same places
   * - SRAM clock advance over the launching registers
     - 1.1 ns at slow, 0.5 ns at fast
     - 1.427 to 1.661 ns, 0.549 to 0.732 ns
     - 1.435 to 1.680 ns, 0.544 to 0.755 ns
     - 1.435 to 1.680 ns, 0.544 to 0.760 ns
     - 1.435 to 1.680 ns, 0.544 to 0.760 ns
     - 1.435 to 1.680 ns, 0.544 to 0.760 ns
   * - rectangle, 3:2, starting utilization 53%, outline frozen
     - die at most 4,493,100 um2
     - 2,589.60 x 1,735.02 um (4,493,008 um2), 53.0% at synthesis
     - same outline (``[frozen]``)
     - same outline (``[frozen]``), 59.0% placed
     - same outline (``[frozen]``), 59.7% placed with the spares
     - same outline and cells (``[frozen]`` ``base_layers``)
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2
       free
     -
     - ``routing`` and ``grid`` pass, nothing on TopMetal2
     - TopMetal1 and TopVia1 unchanged (``[frozen]``)
     - TopMetal1 and TopVia1 unchanged (``[frozen]``)
     - TopMetal1 and TopVia1 unchanged (``[frozen]``)
     - base layers, TopMetal1 and TopVia1 unchanged (``[frozen]``)
   * - static IR drop per rail
     - 3%
     - 0.055% (0.661 mV) on VDD, 0.046% on VSS
     - 0.058% (0.69 mV) on VDD, 0.048% on VSS
     - 0.057% (0.681 mV) on VDD, 0.048% on VSS
     - 0.057% (0.681 mV) on VDD, 0.048% on VSS
     - 0.057% (0.681 mV) on VDD, 0.048% on VSS
   * - both passes out within 90,000 cycles of the last window sample
     - 90,000 cycles
     - 79,836 cycles (workload run)
     - same RTL
     - 79,836 cycles, patched RTL
     - same netlist as release 1.1
     - 79,836 cycles, patched RTL
   * - port registers at their pins
     - 150 um
     - 71 of 71 within
     - same places
     - 71 of 71 within
     - 71 of 71 within
     - 71 of 71 within
   * - correlator lanes
     - 2 to 3
     - 2 (``LANES`` = 2), and a bench of 3 (``make lanes3``)
     - same RTL
     - same, and the patch leaves the lanes as they are
     - same
     - same
   * - cells: synthesis's count of every instance (the ten SRAMs included),
       sign-off's ``synth_cells`` (standard cells) and ``logic_cells``
       (buffers and ties aside)
     - about 43,800 planned at ``LANES`` = 2 (corrected by R01), ceiling
       62,000
     - 43,805, 43,795 and 41,227 (synthesis log of R15, sign-off of R15)
     - same netlist, 386 cells changed by sign-off's count
     - 42,726, 42,716 and 40,200 for the patched RTL (synthesis log and
       sign-off of R20), 592 cells changed by sign-off's count
     - release 1.1's netlist, and 2,049 spare instances placed (1,534
       spares and 515 ties): 58,928 placed cells against 56,879, 1,806
       changed by sign-off's count
     - 42,713 standard cells for the patched RTL (sign-off), 0 cells changed by
       sign-off's count, 13 spares hooked up
   * - late kit update: banned cells left
     - none
     - 124 delay gates and 6 drive-16 cells (before the update)
     - 0
     - 0
     - 0
     - 0
   * - instances changed by each ECO, fill aside
     - under 10%; release 1.1 at most 1,500 by sign-off's count
     -
     - 369 of 56,452 (0.65%)
     - 588 of 56,655 (1.04%)
     - 2,049 of 56,889 added, none moved, resized or removed; at
       most 2,200 by sign-off's count
     - 0 added, removed, resized or moved; 13 spares and 2 cells with moved
       pins (at most 0 by sign-off's count), 43 nets rerouted (at most 82)
   * - FLOOR_1 and FLOOR_2: new flops' clock against the register file's
     - 0.10 ns
     -
     -
     - +0.075 ns at slow, +0.026 ns at fast (64 flops, 4 gates)
     - same flops
     - same flops
   * - ``clk`` scan chains within 2% of each other
     - 2%
     - 1,474 to 1,475 flops
     - same chains
     - 1,474 to 1,490 flops (1.09%)
     - same chains, spares off them
     - 1,474 to 1,490 flops, chain 6 at 1,476 with the flag's flop
   * - drivers below 90% of their capacitance and slew limits
     - 90%
     - 79.4% and 71.8% at slow (R09 parasitics, same layout)
     - 81.1% and 72.9% at slow (R14, same layout)
     - 80.7% and 73.1% at slow (R22c on R20's parasitics, and R25)
     - 80.7% and 73.1% at slow (R25 parasitics)
     - 80.7% and 73.1% at slow (R29 parasitics)
   * - power on the workload, typical corner
     -
     - 45.05 mW
     - 45.88 mW
     - 45.90 mW
     - 45.90 mW
     - 45.91 mW
   * - hand-off views read back, Liberty against flat timing
     - 20 ps
     - worst 6.6 ps of 72 arcs
     - worst 6.7 ps of 72 arcs
     - worst 6.7 ps of 72 arcs
     - worst 6.7 ps of 72 arcs
     - worst 6.7 ps of 72 arcs
   * - spare clusters: every logic cell within 250 um of a whole cluster
     - 250 um, pitch 200 um
     -
     -
     -
     - 81 clusters of 18 spares and a bank of 32 flops, worst 220.8 um
     - 13 spares of the bank used, 1,521 left, cover unchanged (220.8 um)
   * - the previous release's clock wiring and insertion delay
     - unchanged
     -
     -
     -
     - 0 of 4,606 clock nets rewired, insertion equal at slow, typical and
       fast
     - 1 of 4,606 clock nets rewired (the leaf that gains the flop), insertion
       within 1 ps at slow, typical and fast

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
- The early sign-off of the ECO levels runs on the synthesized netlist,
  whose chains are not stitched yet, and judges whether the false path to
  ``scan_out`` matches a path, which its help (``signoff help early``) says
  it leaves out for unstitched chains. The item still fails on sign-off
  1.6d, retried on release 2.1's kit ECO, and is listed with a ``tool:``
  reason in ``signoff/pending``, for the early runs alone (R22a quotes the
  report); the rows of the three retired levels stand for their runs at
  ``c90f5ca``. Every whole run finds the path.
- The items below on spares, the bank, the connection list and the
  metal-only stage are about releases 1.2 and 1.3, which are built at
  ``c90f5ca``.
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
- The fault bench reads the cancellation's block accesses and the SRAM
  model's array to time and check the capture fault, so it runs on the RTL
  alone. Its searches before the core reset in ``overrun_reset`` have no
  detections, so the detection counters kept through a core reset rest on
  the top bench's ``hold`` run.
- The bench cannot see at the pins the cycle in which SEARCHES counts, so a
  core reset in exactly that cycle that failed to stop the count would pass
  as a count one cycle earlier (see the design review, N14).
- The new flops' scan links of release 1.1 reach chains 0 and 1 about
  460 um away, so four scan wires of about that length cross the core.
  Shift timing has over 27 ns in hand.
- The block is one flat level, so flat timing across a hierarchy does not
  apply. The SDC sets no clock-path slew limit, so there is no clock-slew
  measurement of our own beside the sign-off ``clocks`` check.
