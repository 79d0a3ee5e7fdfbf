R11 and R12 ECO on the late kit update
======================================

``make eco`` ran at commit ``2c82edd`` on the database of R10 (the same
layout as R09). It swapped 130 cells in place, repaired and rerouted what
changed, and listed 369 changed instances of 56,452, fill aside (0.65%).

.. code-block:: text

   Banned cells: 130 swapped in place
   [INFO RSZ-0036] Found 46 capacitance violations.
   [INFO RSZ-0038] Inserted 25 buffers in 25 nets.
   [INFO RSZ-0046] Found 34 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 178 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   Electrical violations after routing: 0
   Changed instances: 369 of 56452 (0.65%), 203 added, 0 removed, 165 resized, 1 moved

With the updated cells and rules the swapped layout had 17 slew and 46
capacitance violations and 34 endpoints short of hold, which the repair
closed.

R11 is the first whole sign-off of the ECO. It failed on ``lvs`` and on
``frozen``, and was stopped during DRC once the cause was found. A second
whole run after the two fixes below passed everything but ``frozen`` (item
logic) and ``record``:

- ``lvs``: 195,974 cells differed between GDS and database. The ECO's GDS
  rule passed the updated cell LEF by a relative path, which the stream
  reader takes from the DEF's folder. It went on without the file, and every
  flipped cell landed one row off. ``scripts/merge_gds.py`` now makes its
  paths absolute and fails on a missing file (commit ``3f68290``).
- ``frozen``: with the updated cell LEF as the platform LEF, the check could
  not read the signed-off start, which holds the dropped cells. The layouts
  are now read with the kit's cell LEF, whose only difference is those five
  cells. A dropped cell left in the ECO would still fail ``size``, since it
  has no Liberty at any corner.
- ``frozen``, item logic, after that: 1,224 changes, beginning
  ``hold13631 (removed)``. The check reads the start with the updated
  Liberty, so every swapped cell reads as removed. With the 130 swapped
  cells under ``except`` in a trial run it still found 1,094, each a register
  behind a swapped cell (``u_buffer.sram[0].u_ram.din_q[12] (its cell or an
  input differs)``). The item is listed in ``signoff/pending`` with a
  ``tool:`` reason, and ``make eco-changes`` stands in for it.

R12 is the whole sign-off of the same ECO layout at commit ``8b54148``, with
``--record``.

.. code-block:: text

   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.43102 ns, u_capture.cap_wr_valid to u_buffer.sram[2].u_ram.din_q[53]/D
         recovery/func/slow_1p08V_125C 0.68478 ns
         hold/func/fast_1p32V_m40C 0.099025 ns, ring_in[0] to u_ring.u_shifter.ring_in_q[0]/D
   PASS  electrical   19 of 19 items passed
         capacitance/func/slow_1p08V_125C 0 pins over; worst max_cap15424/X 291 fF (at most 300)
   PASS  size         0 cell types with no Liberty and no [[macro]] entry
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           drop/VDD 0.0575 % (0.69 mV), drop/VSS 0.048 %
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  frozen       logic: 1224 changes (pending, tool:)
         cells_added 203, cells_removed 0, cells_resized 165, cells_moved 18, nets_rerouted 777
   figures: setup_slack_ns=0.43102 hold_slack_ns=0.099025 power_mw=45.876 cell_area_um2=1.0892e+06
   SIGNOFF OPEN prach_detector_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The command counts 18 moved cells where our list has one, because it also
counts resized cells that moved in legalizing, which our list gives as
resized.

The project's checks on the ECO layout (``make eco-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - delay gates and drive-16 cells (limits 0 and 0)
     - 0 and 0
   * - changed instances (``make eco-changes``)
     - 369 of 56,452 (0.65%), 0 faults
   * - SRAM clock advance
     - 1.44 to 1.68 ns at slow, 0.54 to 0.76 ns at fast
   * - clock insertion, ``clk``, slow and fast
     - mean 2.77 and 1.19 ns, register skew 0.59 and 0.30 ns
   * - port registers, read registers, TopMetal2
     - 71 of 71 within 150 um, farthest read register 24.5 um, nothing drawn
   * - scan flush and four-state reset
     - SCAN PASS (10,393 flops), RESET PASS

The ECO costs 0.29 ns of setup slack at slow and 0.8 mW, and the worst
capacitance is now 291 fF against 300, which leaves little room for a
further change. The whole run took 31 minutes, slowed by a build of the ECO's views beside
it in the same folder. That build was started with 4 threads in place of 8,
which changes every layout stage's record, so it rebuilt the first close and
the ECO while the sign-off ran. The sign-off had taken its own copy of the
layout at its start, DRC and LVS made their copies of the GDS at 08:46 and
08:47, and the rebuilt ECO was written at 08:53, so the run judged the ECO of
``make eco`` at 07:31. The first close was then restored from R10 and the ECO
made again with 8 threads: its list of changed instances is the same, and
its DEF equals the sign-off's copy in every component and net.

R13 repeated the whole run on the same layout at commit ``3ce603a``, with
the ECO's own target added to its configuration, and ``--record``:

.. code-block:: text

   OPEN  frozen       4 of 5 items passed
   PASS  goals        2 of 2 items passed
   figures: setup_slack_ns=0.43102 hold_slack_ns=0.099025 power_mw=45.876 eco_changed_cells=386
   SIGNOFF OPEN prach_detector_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

``eco_changed_cells`` sums the command's added, removed, resized and moved
cells (203, 0, 165 and 18) against the target of 5,645, 10% of the
signed-off layout's instances.
