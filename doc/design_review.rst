Design review
=============

The plan was reviewed against the requirements before design work by reviewers
who had no part in it, and a second set of cases was raised later from the plan
and the requirements alone. Each row gives the failing case, its severity, what
we did, and the test or run that covers it. Testbench runs are named by their
plusargs (``tb/prach_detector_tb.sv``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - With ``result_ready`` only registered, the output flops still hold
       record A in the cycle after A was taken, so the controller takes it
       twice.
     - high
     - ``result_ready`` drives the load enables of the output and skid
       registers directly. The FIFO sees a registered copy.
     - runs ``test=ready`` (ready held high) and ``test=workload`` (random
       ready) with a scoreboard that expects each record once, and the port
       assertion that valid and data hold while ready is low
   * - R2
     - At one valid in 16 cycles the write pointer reaches W in pass 2, after
       the overrun check had closed.
     - high
     - Valid spacing of at least 24 cycles, the check armed until the last
       pass-2 read, the schedule recounted.
     - runs ``test=workload`` (30.6 cycles a chip) and ``test=windows`` (24
       cycles) with clean records, and ``test=overrun`` (12 cycles, flagged)
   * - R3
     - Near threshold the regenerated chip is 0.36 LSB and rounds to 0, so
       cancellation removes nothing.
     - high
     - Error-feedback rounding per antenna, phase and component.
     - ``make cancellation-test`` (the model from -24 to -3 dB, eight trials
       a point: no pass-2 record on h - 1, h or h + 1, and every trial's
       pass-2 residual below the pass-2 floor, at most 0.50 of it), which
       ``make cancellation-test-off`` shows failing with cancellation off, and
       run ``test=windows`` (a preamble at -15 dB, and a strong and a weak one
       on one signature)
   * - R4
     - SRAM input hold of up to 1.38 ns at slow is not covered by a 0.5 ns
       clock advance.
     - high
     - SRAM clock branch at least 1.1 ns early at slow and 0.5 ns at fast, no
       delay cells on SRAM inputs.
     - clock-advance script after the tree and on the routed database, and
       sign-off hold in both modes
   * - R5
     - A pass that finds nothing sends nothing, so an empty pass cannot be
       told from an unfinished one.
     - medium
     - An end record closes each pass, with its detection count.
     - runs ``test=ready`` (0 and 1 detections in a pass) and
       ``test=workload`` (4 and 4), with two end records a search
   * - R6
     - With a window offset above 898 chips every second slot is dropped.
     - medium
     - Slot records with the window start latched at the strobe. See also
       case C3.
     - runs ``test=workload`` (offsets 0, 898 and 899) and ``test=windows``
       (2,000, 4,000 and 5,119), with DROPPED_STROBES read as 0
   * - R7
     - Records of two searches cannot be told apart while ready is low.
     - medium
     - A 2-bit search number in every record.
     - run ``test=hold``
   * - R8
     - With three lanes a lane that crosses a block edge uses the wrong code
       block, and hypothesis 256 writes map address 512.
     - medium
     - Lane shifts count from the group's first block (0 to 16), and lanes
       past the last hypothesis are idle.
     - ``make lanes3`` (``LANES`` = 3, window start on a block edge,
       preambles at hypotheses 32, 161 and 255), and the map-write assertion
       in ``transform_combine``
   * - R9
     - Over about 640 delay gates the kit-update ECO cannot stay under 10% of
       instances changed.
     - medium
     - At most 300 delay gates and 150 drive-16 cells at first close, chains
       ordered within clock-gate groups, no drive-16 cells in the tree.
       Marking the cells don't-use from the start was not adopted, since the
       first close is signed off on the kit as installed.
     - banned-cell count on every layout (124 delay gates and 6 drive-16
       cells in R09), and the ECO's changed-instance count (369 of 56,452,
       0.65%, in R11)
   * - R10
     - The east port's 2.73 ns seemed to leave out clock latency.
     - none
     - Not adopted. Port budgets count from the mean clock arrival at the
       registers, and the port flops are held within 300 ps of it.
     - sign-off timing on the east ports at slow and fast, and the clocks check
   * - R11
     - Capture's write width was given two ways.
     - low
     - One 64-bit word to one macro every second chip.
     - run ``test=ready`` (window starts on both chip parities and on a block
       edge, records bit exact)
   * - R12
     - A core reset that also cleared the register file or the ``clk`` half
       of the ring handshake would replay its own command.
     - medium
     - The core reset clears the ``clk`` datapath and sequencer only.
     - run ``test=hold`` (core reset in mid-search, the next access once, the
       configuration read back)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - A preamble on hypothesis 100 also appears at 0.63 of its amplitude on
       both half-chip neighbours 99 and 101. A gain run over 100 and 101 only
       leaves the part on 99, which pass 2 reports as a new arrival.
     - high
     - Gains are measured on h - 1, h and h + 1, and each detection is
       cancelled before the next is measured.
     - ``make cancellation-test`` (no pass-2 record on h - 1, h or h + 1 at
       any Ec/N0 from -24 to -3 dB, and the residual below the pass-2 floor)
       and run ``test=windows``
   * - C2
     - Every 32-bit pattern was a legal detection record, so an end record
       could not be told from a detection.
     - medium
     - Energy 0 marks an end record, with the count in the hypothesis field.
       A detection has energy of at least 1 by the threshold rule.
     - run ``test=ready`` (end records with counts 0 and 1)
   * - C3
     - With two slot records, window offsets above about 3,410 chips drop
       every third slot.
     - medium
     - Three slot records, and the offset is limited to 0 to 5,119 chips.
     - run ``test=windows`` (offsets 4,000 and 5,119, three records in use)
   * - C4
     - Pass-1 records may have left before an overrun in pass 2, so every
       record of the search cannot carry the flag.
     - medium
     - The flag is the search's overrun state when the record is queued, and
       the pass-2 end record gives the result for the whole search.
     - run ``test=overrun`` (pass-1 records clear, every pass-2 record
       flagged)

Closure review
--------------

A review of the signed-off first close and the ECO raised the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - The ECO's ``[frozen]`` logic item read the signed-off start with the
       updated Liberty alone, which lacks the five dropped cells, so every
       swapped cell and every register behind one counted as changed (1,224
       changes in R13).
     - high
     - The kit-update step writes a Liberty of the dropped cells alone from
       the kit, and the ECO's corners take it as ``extra_lib``. A dropped
       cell left in the ECO is then caught by ``make eco-count_banned`` with
       limits of 0 and 0, not by the size check.
     - R14 (``frozen`` passes with no exception), ``scripts/kit_update.py
       --check``
   * - F2
     - Only logic, ports, pins, pin order and outline were held through the
       ECO. The grid, the clock tree and the macros could move unseen.
     - medium
     - ``[frozen]`` also holds ``clock_tree`` and the layers TopMetal1 and
       TopVia1. The floorplan check compares each macro's place and
       orientation with the signed-off layout.
     - R14 (``frozen``, 8 items), ``make eco-floorplan``, which fails on
       ``tests/cases/eco_macro_moved.sed``
   * - F3
     - R13 left ``max_cap15424/X`` at 291 fF of 300 fF (97%). The repair
       before routing saw the new net at 158 fF, and the repair after
       routing acted only on nets over their limit.
     - medium
     - After routing, slew and capacitance are repaired once more on the
       extracted wires with a margin of 15%, and only changed nets are
       routed again.
     - R14 (worst capacitance 81% and slew 73% of their limits at slow,
       against 97% and 75% in R13)
   * - F4
     - The pending row ``lock_cells`` named no failing check.
     - low
     - The row is removed. The specification gives about 43,800 cells at
       ``LANES`` = 2 as the planned size, as corrected by R01, under the
       ceiling of 62,000.
     - ``size`` in every whole run
   * - F5
     - ``doc/floorplan.rst`` gave the outline, macro places and channels of a
       netlist from before RTL freeze.
     - low
     - Every figure now comes from R09's layout and names its run, with the
       clock figures of R09.
     - ``make check-floorplan`` on the frozen layout, R09
   * - F6
     - Two GDS merges of one layout differed in their timestamps.
     - low
     - The merge writes no dates.
     - two merges of R10's layout equal byte for byte, and R15
   * - F7
     - The four-state reset run kept the ``clk`` side idle, so a capture or
       search register without reset went unseen unless it reached the
       result port.
     - medium
     - The run sets up a search over the ring, feeds chips and a strobe, and
       checks ``result_data`` whenever ``result_valid`` is 1 through a whole
       search of both passes.
     - ``make four-state-reset``, which fails on three bad netlists in
       ``tests/cases/`` (one of them passed the idle run)
   * - F8
     - The cancellation study was a sweep table in ``doc/``, which nothing
       checked, and a regression in the model would have changed its figures
       without failing anything.
     - medium
     - ``tests/model/cancellation_study.sv`` asserts the two results at each
       Ec/N0 point and prints the figures. The table is gone.
     - ``make cancellation-test`` in CI, and ``make cancellation-test-off``,
       which must fail with cancellation off (16 failed checks)
   * - F9
     - The README gave 43,805 cells at synthesis, while sign-off's
       ``synth_cells`` on the release read 43,795.
     - low
     - Each count now names its counting: 43,805 instances in the
       synthesized netlist with the ten SRAMs, 43,795 standard cells
       (``synth_cells``) and 41,227 without buffers and ties
       (``logic_cells``).
     - README, targets table

Release 1.1 review
------------------

The plan for FLOOR_1 and FLOOR_2 was reviewed before the patch was written.
N1 to N8 are the plan's own findings. N9 to N14 came from a reviewer who got
only the requirements and the change's specification and worked cases
through the release 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - N1
     - FLOOR_2 has no source when SEARCHES counts. The quotient holds F for
       one cycle and then shifts out THRESHOLD x F, so at L = 128, THRESHOLD
       0x0200 and F2 = 100, FLOOR_2 read 4,101 cycles later would show 0xC800.
     - high
     - Both floors are staged when their division ends and published
       together, 64 flops in all.
     - run ``test=floors`` and the floor reads after every search of the
       other runs, against the model, at L = 1, 16, 64, 65 and 128 and
       THRESHOLD 0x0100, 0x0200 and 0xFFFF
   * - N2
     - The new flops cannot hang on existing clock leaves. The count's gate
       already clocks 16 flops on four leaves, and the staging registers have
       no gate with their enable.
     - high
     - Four new gates, each with a drive-8 buffer and four drive-2 leaves,
       placed by the ECO script and tapped where the register file's gates
       arrive.
     - sign-off ``clocks`` and ``electrical`` on ``prach_detector_eco2``,
       ``make eco2-register-skew``
   * - N3
     - ``[frozen]`` placement fails with only added cells under ``except``,
       because the sweep removes the old read multiplexer and the repair
       resizes cells.
     - high
     - Placement is left out, as in the first ECO. The change list, its own
       check and the macro comparison hold it.
     - ``frozen`` on ``prach_detector_eco2``, ``make eco2-changes``,
       ``make eco2-floorplan``
   * - N4
     - One chain growing by 48 flops breaks the balance rule: 1,474 + 48 =
       1,522 against 1.02 x 1,474 = 1,503.
     - high
     - Each 16-flop gate group goes whole to one of the shortest ``clk``
       chains, so four chains hold 1,490 flops and the longest is 1.09% over
       the shortest.
     - ``make eco2-floorplan`` (chain check) and ``make scan-flush`` on the
       ECO's netlist
   * - N5
     - A clamp of F at 0xFFFF can never fire, since the floor sum is 27
       bits, and at L of 65 and more a sum past 27 bits would wrap.
     - low
     - The specification states F's range and the wrap, and that no input
       reaches it (N12).
     - the specification, and run ``test=floors`` at the largest floor the
       bench drives (23,114 at L = 1)
   * - N6
     - Synthesis of the patched copy can bring delay gates and drive-16
       cells back into the ECO.
     - medium
     - The patched copy is synthesized with the five dropped cells barred.
     - ``make eco2-count_banned``, limits 0 and 0
   * - N7
     - The first ECO's change check rejects every removed cell and every
       added cell that is not a buffer, inverter or diode.
     - low
     - ``scripts/check_eco2_changes.py`` holds the ECO to the cells of the
       change, repair cells, the new clock leaves and the dead cones.
     - ``make eco2-changes``, which fails on the list edited by
       ``tests/cases/eco2_changes_bad.sed``
   * - N8
     - Chain lengths change with the ECO, so the chip's test views change as
       well as netlist, GDS and timing.
     - low
     - The integration notes give the new lengths and the views to swap.
     - ``doc/integration.rst``
   * - N9
     - The plan spread the 64 flops over the seven chains, nine or ten each,
       which splits every gate group across chains, while the floorplan
       check keeps each group in one run.
     - medium
     - As N4, whole groups of 16 on the shortest chains, each at a link that
       joins two runs of other gates.
     - ``make eco2-floorplan``, which failed on the first ECO2 run where a
       group split a run of another gate
   * - N10
     - The 2% balance rule cannot hold across all eight chains, because the
       ``ring_clk`` chain holds 73 flops.
     - low
     - The rule applies to the seven ``clk`` chains.
     - ``flow/eco2.tcl`` (stops over 2%) and ``make eco2-floorplan``
   * - N11
     - A read frame that arrives before the copy's previous access is
       complete (13 ``ring_clk`` cycles after a write, say) is not performed
       and returns what was sent, so the read procedure can keep a FLOOR_2 of
       0 with equal counts. A read that follows a read by 13 cycles is
       performed, since a read's access ends 5 cycles after its byte 1.
     - low
     - The procedure keeps the pair only when all four frames return hop
       byte 0x80.
     - ``doc/interface.rst``, run ``test=floors`` (the procedure rejects a
       0xC0 frame after a write and retries, and rejects a pair whose counts
       differ)
   * - N12
     - The floor-sum wrap cannot be reached. The transform bounds the mean
       stored energy to 25,905 for any input, so S stays below 2^27 at L =
       128.
     - low
     - The specification gives the bound. The model keeps S modulo 2^27.
     - the specification, run ``test=floors`` (largest floor 23,114)
   * - N13
     - Release 1.1 changes logic, clock tree and scan chains, so a hand-off
       that says nothing else changes misleads the chip's test team, and the
       level needs a sign-off configuration of its own.
     - low
     - ``signoff/prach_detector_eco2.toml`` holds ports, pins, outline, grid
       layers and the clock tree but the new cells. The integration notes give
       10,457 flops and 1,490-cycle loads.
     - whole sign-off of ``prach_detector_eco2``, ``doc/integration.rst``
   * - N14
     - A core reset one cycle after the count leaves FLOOR_1, FLOOR_2 and
       SEARCHES on a search whose held end record is then cleared.
     - low
     - A row of the interface note's table gives both outcomes.
     - run ``test=floors``: a core reset swept cycle by cycle across the
       count with the end record held, checking that SEARCHES and both floors
       change together or not at all and the held records are cleared. The
       count's cycle is not seen at the pins, so a count that a core reset
       in that cycle fails to stop would pass as one a cycle earlier.

Release 1.2 review
------------------

The plan for spare cells was read by one reviewer with no part in it, who
worked cases through a later metal-only change, the sign-off checks on tied
and unconnected cells, the floorplan and the clock tree's limits. S1 to S5
are that reviewer's findings. R1 to R4 came from a review of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The 250 um rule fails in the register channels. A read register
       halfway along the west channel is about 390 um from a cluster at
       either end, and on a square 250 um grid a dropped point leaves cells
       375 um away.
     - high
     - ``scripts/spare_cover.py`` places a cluster at the middle of each of
       the four channels and a grid at a pitch under 200 um over the real
       free area, adds a cluster beside any cell still out of reach, and
       checks the rule over every placed logic cell. 81 clusters, worst
       distance 220.8 um.
     - ``make spares-cover``, which fails on the layout that
       ``tests/cases/spares_cluster_removed.sed`` makes (cluster c24 taken
       out, 165 cells beyond 250 um)
   * - S2
     - Two spare flops a cluster cannot build a register. A change the size
       of release 1.1 would draw flops from about 16 clusters, and one
       drive-1 gate would feed 16 flops, twice the fanout limit.
     - high
     - A bank of 32 flops in two groups, each under its own gate through a
       drive-8 buffer and four drive-2 leaves of four flops, with 16 mux2,
       8 a21oi and 8 o21ai, beside the register file. Clusters hold four
       inverters and a free tie-high.
     - ``make spares-structure`` (the bank's count, clock wiring and ties),
       which fails on ``tests/cases/spares_bank_short.sed``
   * - S3
     - Hooking a spare flop to the nearest leaf with room can put it under an
       unrelated gate, the nearest reset may be the core reset where the
       register needs ``rst_n`` alone, and a used spare gate with SCE on its
       tie stays shut in shift. A 250 um hookup can cut hold into a leaf's
       other sinks at fast.
     - high
     - ``eco/spare_hookup.txt`` gives each cluster and the bank the nearest
       free-running and gated leaves with room (gate and enable named), the
       ``rst_n``-only and core-reset nets and ``scan_en``, each with its
       length. Spare flops keep CLK and RESET_B tied until a change hooks
       them. The list shows ``rst_n``-only nets only around the register
       file and ring logic, and no core-reset net with room below y =
       433 um.
     - the hookup list, generated by ``make spares-list`` and committed. No
       metal-only change has been made yet, so its use is not tested.
   * - S4
     - No antenna diode is among the spares, and a metal-only change cannot
       add one.
     - high
     - Two ``sg13g2_antennanp`` a cluster, listed in the inventory.
     - ``make spares-structure`` (the mix). The antenna check of a
       metal-only change waits for that change.
   * - S5
     - The router also moves neighbouring wires and clock trunks, so placing
       the clusters can shift the insertion delays that the chip balances
       its three copies to. A first run rewired 34 clock nets.
     - medium
     - Release 1.1's clock nets are held as special wiring during the
       stage and their original wiring is spliced back. Signal nets stay
       free (351 rewired).
     - ``make spares-wiring`` (every clock net's wiring as in release 1.1;
       fails on ``tests/cases/spares_clock_rewired.sed``) and ``make
       spares-clock`` (insertion delay at slow, typical and fast against
       release 1.1's views; fails on a log edited by
       ``tests/cases/spares_insertion_moved.sed``)
   * - R1
     - The early-only ``tool:`` rows on the scan_out false path rested on
       no report lines.
     - low
     - ``runs/r22_review_findings.rst`` quotes the failing item from both
       early runs on sign-off 1.6d and the sentence of ``signoff help
       early``. The rows stay, and the spare level's early run has the
       same row.
     - R22a, ``make early-spares`` in CI
   * - R2
     - The four-state reset run's FLOOR_1 and FLOOR_2 were typed in from an
       uncommitted model run.
     - medium
     - The bench feeds its chips into the reference model and checks both
       registers against the model's floors at run time.
     - ``make four-state-reset`` on release 1.1 and on the spare level;
       it failed with the model's floor division broken (R22b)
   * - R3
     - The drivers' share of their capacitance and slew limits was not
       measured for release 1.1.
     - low
     - ``scripts/limit_share.tcl`` reproduces R09's and R14's capacitance
       figures and measures both levels of release 1.1 and 1.2.
     - R22c and R25, and the script fails on halved limits
   * - R4
     - Synthesis of the patched copy gives 42,716 cells against 43,795,
       though the patch adds 64 flops and 4 gates.
     - low
     - The patch and the five barred cells together change the mapping of
       unchanged logic (about 800 ``xnor2_1`` and ``inv_1`` pairs become
       ``xor2_1``). The cone comparison works register by register on
       logic, not on counts.
     - R22d

Release 1.3 review
------------------

T1 to T4 are the findings on the plan for the metal-only change. R5 to R7
came from a review of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - Routing the changed nets with every other net held stops on pin
       access, as release 1.2's first route did with 451 spare pins. The
       spare outputs have never been routed, and no cell may move to free
       them.
     - high
     - Release 1.2's clock nets are held and signal nets may move, under a
       target on rerouted nets. The stage counts every listed pin's access
       points free of the held clock wires over its cell before it connects
       anything, and stops on a pin without one.
     - ``reports/eco3_pin_access.rpt`` (every listed pin had 36 to 141 free
       points; the stage fails on the start edited by
       ``tests/cases/eco3_access_blocked.sed``), the route with 0
       violations, ``frozen`` with ``base_layers`` and the rerouted-net goal
       (43 of at most 82), and ``make eco3-wiring`` on clock nets
   * - T2
     - A used flop keeps its ``spare_`` name, so the scan flush, the
       floorplan check and the spare check would miscount it, and a flop put
       between two neighbours of a chain can split one gate's run.
     - high
     - ``eco/spare_used.txt`` is generated from the connection list and read
       by all three checks. The flop goes where the run of OVERRUNS' gate
       meets a free-running run.
     - ``make scan-flush``, ``make eco3-floorplan`` and ``make
       eco3-structure`` on the new level, each failing with the list left
       out and on ``tests/cases/eco3_used_*.sed``
   * - T3
     - Saturating counters blind the reader for good after a fault.
     - medium
     - The counters keep wrapping, and ERROR_WRAP records a wrap of any of
       the three until CLEAR_WRAP. The counters' gates are untouched.
     - ``make eco3-unit`` (each counter through 0xFFFF, the clear, a wrap at
       the edge of a clear, the other counters), ``+test=wrap`` on the RTL
       and on the final netlist (``make eco3-gate-wrap``), and ``equiv``
       against the patched netlist
   * - T4
     - A bank gate needs a second load on the bank's ``scan_en`` net, which
       has room for one.
     - low
     - ERROR_WRAP is clocked from a free-running leaf and needs no gate. Its
       SCE takes the last load of ``net332``. The regenerated hookup list
       ranks three ``scan_en``, ``rst_n``-only and core-reset nets per
       group. It gives the bank's next ``scan_en`` nets at 34.9 um and
       38.4 um from the bank's centre, nearer than the review's 107 um and
       287 um, which measured from elsewhere.
     - sign-off ``electrical`` on the new level, and ``eco/spare_hookup.txt``
   * - R5
     - The comment in ``signoff/prach_detector_spares.toml`` gave 83
       clusters and a bank of 122 cells.
     - low
     - Corrected to 81 clusters and a bank of 105 cells (76 spares and 29
       ties), 2,049 in all, as the inventory lists.
     - ``eco/spare_inventory.txt``
   * - R6
     - The README gave about ten clusters where no logic cell is within
       50 um, while the picture shows more in logic-free corners.
     - low
     - The inventory now gives each group's distance from its centre to the
       nearest placed logic cell (clock and repair buffers count, fill, taps
       and spares do not) and the exact count: 11 of 81 clusters. The
       picture draws cluster areas, and corners with only buffers read as
       empty there.
     - the ``# GROUPS`` block of ``eco/spare_inventory.txt``
   * - R7
     - The bank's clock nets are typed SIGNAL, not CLOCK, and the README's
       open list did not say so.
     - low
     - Listed as open. Retyping them changes no layer, but it changes which
       nets the stage holds and which the wiring check compares with release
       1.2, where they are signal nets. Release 1.3 keeps release 1.2's
       types, so the bank leaf that lost the flag's flop was rerouted as a
       signal net.
     - README, open points

Release 2.0 review
------------------

U1 to U5 and V1 to V5 are the findings on the plan for the low-power
derivative ``prach_detector_lp``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - U1
     - Gating every request register of an SRAM wrapper on a request, the
       enable among them, leaves the enable at 1 after the last access of a
       pass: the macro keeps reading every cycle until the next search while
       the bench passes, about 8 to 9 mW a macro. The enable has no reset and
       is unknown from power-up to the first request.
     - high
     - The enable and the read flag stay on the free-running clock and
       reset; the write flag, address, data and half sit behind a gate opened
       by a request or the set enable. The write flag resets too, since it
       was unknown until a macro's first access (map macro 0: 52,428 cycles
       of the power window).
     - ``tests/unit_lp/sample_buffer_lp_tb.sv`` (A_MEN known 0 from reset,
       1 only in an access cycle, 0 after a burst; fails on
       ``tests/cases/lp_sram_enable_unreset.patch``), and the access count:
       0 enabled idle cycles on every macro
       (``signoff/power/prach_detector_lp_access.txt``)
   * - U2
     - Sign-off books an SRAM read by the product of the pins' duties, 0.16
       of the cycles where 0.39 is true, so release 1.3's eight buffer
       macros show 10.7 mW where their reads draw about 26.
     - high
     - A monitor beside the bench counts each macro's accesses over the
       window, ``scripts/sram_access.py`` prices them at the typical A_CLK
       energies and writes each level's ``macro_mw`` as the shortfall over
       ten. Every level's figure is restated.
     - ``make power-<level>``; the script fails on
       ``tests/cases/sram_access_macro_missing.sed`` and
       ``sram_access_window_moved.sed``; the counted reads equal sign-off's
       A_REN duty to six digits on all five released levels
   * - U3
     - Moving a macro cannot pass ``frozen`` on TopMetal1 and TopVia1, whose
       straps and stacks follow the macro places.
     - medium
     - Macro places, rows and grid are release 1.3's; the standard cells
       are placed anew.
     - ``frozen`` on ``prach_detector_lp`` against release 1.3's final DEF,
       and ``make lp-floorplan`` (10 macros compared, passed)
   * - U4
     - The run ends about 3,000 cycles after the last record, so a shorter
       search shortens the run and moves each search's energy; a third lane
       adds about 1 mW that the plan left out.
     - medium
     - One fixed window of two whole slot periods on every level,
       896,000 to 3,562,557.44 ns, derived in ``doc/integration.rst``
       (Power). ``LANES`` stays 2.
     - sign-off's ``workload_ns`` over the window on every level, and the
       before-and-after table in ``runs/r31_low_power.rst``
   * - U5
     - "7 clk chains and 1 ring_clk chain within 2% of each other" puts the
       73-flop ring chain against clk chains of about 1,300 flops.
     - low
     - The 2% rule holds for the 7 ``clk`` chains.
     - ``make lp-floorplan`` and the scan flush on the derivative
   * - V1
     - With four chips a word, the word holding a window's last chip is
       complete two chips late, and the locked ``floors`` run, which holds
       the stream at chip 4263, never starts search 1.
     - high
     - Capture writes both halves at every pair under the bit mask, so a
       window is ready on its pair as before.
     - the locked bench's ``floors`` run on the derivative, and the buffer
       bench's read in the cycle after each pair's write (208 reads)
   * - V2
     - The window holds two searches, so release 1.3 draws about 67 mW there
       and a 45.0 mW goal would need measures beyond those priced.
     - medium
     - Release 1.3 was measured over the window first (67.28 mW), and each
       measure against its budget. The goal is 46.0 mW.
     - ``runs/r31_low_power.rst``
   * - V3
     - A split of the energy map by delay breaks the peak search's
       neighbour reads.
     - low
     - The map keeps its split by h mod 2.
     - the locked bench on the derivative
   * - V4
     - ``macro_mw`` adds one value to every instance of the master, so one
       correction for all levels would overstate the derivative by about
       4.4 mW.
     - low
     - The value is each level's own shortfall over ten, generated per
       level; each map macro is charged about 1 mW that it does not draw in
       the IR map.
     - ``signoff/power/<level>.toml`` beside its counts
   * - V5
     - An odd window length costs one group more a pass with one phase a
       group.
     - low
     - The specification states 2 ceil(L / 2) groups a pass.
     - the locked ``floors`` run on the derivative (L = 1 in 5,707 cycles
       against 4,191; L = 65 in 42,699 against 42,203)

Release 2.1 review
------------------

W1 and W2 are the findings on the two rules that release 2.1 mends: a pair
that capture writes into a block after the cancellation read it is left out
of the block's write-back, and each slot record has its own overrun check,
armed once its window is ready. No fault was found in the first rule or in
the arming of the second: at most four blocks are in flight, so the low
address bits tell them apart across address 511, no kept pair can hold a
chip with a contribution, and the derivative's half masks follow its pairs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - W1
     - The latency condition allowed a WINDOW_OFFSET fall of 2,136 chips a
       strobe, but with strobes at 5,120 chips and offsets 5119, 2983 and
       847 at 24 cycles a chip the third search waits for two and ends
       97,196 cycles after its window.
     - high
     - At most two searches wait one behind the other, so the condition is
       derived for that chain: strobes 5,120 chips apart with WINDOW_OFFSET
       falling by at most 1,945 chips a strobe (specification, Latency).
     - the fault bench's ``chain`` case at a fall of 1,945, and
       ``tests/cases/latency_chain_fall.txt`` (a fall of 2,136), which must
       fail
   * - W2
     - OVERRUNS read 0 while a record whose check had fired waited, where
       the register row said it counts when the state is set.
     - low
     - The row says that a search is counted when its own state is set, at
       its start for a record whose check fired, and that a record cleared
       by a core reset before its search starts is not counted.
     - the fault bench's ``queued_offsets`` case, with OVERRUNS read while
       the record waits and after its search starts, and its
       ``overrun_reset`` case, which runs a search after the core reset;
       ``tests/cases/overrun_*.patch`` must fail them
