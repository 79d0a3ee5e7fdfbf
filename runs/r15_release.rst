R15 and R16 Release 1.0 from a clean checkout
=============================================

Release 1.0 is commit ``a3bf9d7``. It was cloned afresh, ``build/`` was
linked to an empty folder, and three steps ran one after the other with
``NUM_CORES=8``:

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
     - time
   * - ``make signoff``
     - R15
     - SIGNOFF PASS on both levels, every project check passed
     - 81 min
   * - ``make handoff``
     - R15
     - every view of both closes written and read back, change list equal to the committed one
     - 9 min
   * - ``signoff run --release``, each level with its own ``--out``
     - R16
     - SIGNOFF PASS on both levels, nothing open
     - 24 min each

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
``a1a18ec`` in 6 min 43 s, and the later commits up to the release add the
view checks and documents, which CI does not run.

First close
-----------

.. code-block:: text

   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.72237 ns, result_ready to u_result.u_output_gate.u_cell/GATE
         hold/func/fast_1p32V_m40C 0.094826 ns, ring_in[0] to u_ring.u_shifter.ring_in_q[0]$_DFF_PP0_/D
   PASS  ir           drop/VDD 0.055083 % (at most 3), drop/VSS 0.045583 %
   PASS  power        45.05 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  goals        bench_latency_cycles 79836 (at most 90000), die_area_um2 4.493e+06 (at most 4.4931e+06)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DEF and the netlist are equal line for line to R10's, and the GDS is
equal byte for byte to a merge of R10's layout made earlier in another
folder (sha256 ``4afe637e...``), since the merge writes no dates. The
project's checks passed: SRAM clock advance 1.427 to 1.661 ns at slow and
0.549 to 0.732 ns at fast, 71 port registers within 150 um, every read
register within 30 um, nothing on TopMetal2, 124 delay gates and 6 drive-16
cells, the scan flush through all eight chains (10,393 flops), and the
four-state reset run through a whole search (SEARCHES 1, four detections in
each pass).

ECO
---

.. code-block:: text

   Changed instances: 369 of 56452 (0.65%), 203 added, 0 removed, 165 resized, 1 moved
   PASS  frozen       8 of 8 items passed
   PASS  slack        setup/func/slow 0.43101 ns, hold/func/fast 0.099025 ns
   PASS  ir           drop/VDD 0.0575 % (at most 3), drop/VSS 0.04775 %
   PASS  power        45.88 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  goals        bench_latency_cycles 79836, die_area_um2 4.493e+06, eco_changed_cells 386 (at most 5645)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's DEF equals R14's. The ECO checks passed: no delay gate or drive-16
cell (``make eco-count_banned``), the change list within its rules (369 of
56,452, 0 faults), every macro at its signed-off place and orientation
(``make eco-floorplan``), SRAM clock advance 1.435 to 1.680 ns at slow and
0.544 to 0.755 ns at fast, port and read registers in place, nothing on
TopMetal2, the scan flush and the four-state reset run.

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (ECO before)
     - R15 (ECO, release)
   * - verdict
     - OPEN (frozen logic, 1,224 changes)
     - PASS, 31 checks
   * - ``[frozen]`` items
     - 5, logic failing
     - 8, all passing
   * - worst capacitance share at slow
     - 97.0%
     - 81.1%
   * - setup and hold slack
     - +0.431 and +0.099 ns
     - +0.431 and +0.099 ns
   * - changed cells by sign-off's count
     - 386
     - 386

Views
-----

``make handoff`` wrote GDS, LEF, netlist, Liberty and SPEF at slow,
typical and fast, and the SDC of both modes for each close, and
``eco/changed_instances.txt`` came out equal to the committed list. Each
set was read back:

.. list-table::
   :header-rows: 1

   * - check
     - first close
     - ECO
   * - netlist linked with the kit's cells and the SRAM
     - 197,811 instances of 59 cells, 10 macros
     - 198,040 instances of 54 cells, 10 macros
   * - abstract
     - 2,589.60 x 1,735.02 um, 33 pins west and 35 east on Metal3, 39
       north on Metal4, VDD and VSS on 26 TopMetal1 straps each, Metal1
       to TopMetal1 obstructed, nothing above
     - the same
   * - Liberty against flat timing, 24 arcs a corner, tolerance 20 ps
     - worst 6.6, 5.7 and 5.0 ps at slow, typical and fast
     - worst 6.7, 5.8 and 5.3 ps

The instance counts hold fill cells. The arcs are the setup and hold slack
at ``sample_data[0]``, ``sample_data[31]``, ``sample_valid``,
``slot_strobe``, ``result_data[0]``, ``result_data[31]``, ``result_valid``,
``result_ready``, ``ring_in[0]``, ``ring_in[8]``, ``ring_out[0]`` and
``ring_out[8]``.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults

R16 gave the same figures as R15 on both levels. No ``[[fault]]`` is listed,
so the ``faults`` check had nothing to judge.

Not run
-------

The kit's extra DRC rules (``[decks] extra_rules`` is false, as at a release
of over 10,000 cells), IR drop at the chip's TopMetal2 crossings, which are
not known, and shift-mode timing of the Liberty views.
