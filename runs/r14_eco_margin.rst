R14 ECO with the dropped cells' Liberty and a late repair margin
================================================================

R14 reran ``make eco`` (commits ``ef0c83b`` to ``a1a18ec``) on the database
of R10 and judged it with ``signoff run --only logic,timing,goals`` and
``--only frozen,size``, each with its own ``--out``. Layout and decks were
not run here; the release run R15 runs them.

Frozen logic
------------

R11 to R13 failed ``frozen`` logic with 1,224 changes, beginning
``hold13631 (removed)``. The check read the signed-off start with the
updated Liberty alone, which lacks the five dropped cells, so every swapped
cell and every register behind one read as changed. The kit-update step now
also writes a Liberty of the dropped cells alone, from the kit, for each
corner, and the ECO's corners take it as ``extra_lib``. The ECO itself is
still timed with the updated Liberty, since none of its instances uses those
cells.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 172 s
   PASS  size         2 of 2 items passed, 14 s

The eight items are logic, ports, pins, pin order, outline, clock tree and
the layers TopMetal1 and TopVia1, with nothing under ``except``. The pending
row ``prach_detector_eco:frozen:logic`` is removed. The row's ``tool:``
reason was wrong: the command read what the configuration gave it.

Capacitance margin
------------------

R13 left ``max_cap15424/X`` (a ``sg13g2_buf_1`` added by the ECO) at 291 fF
against 300 fF. The buffer sits at (450, 544) um, and its five loads at
y 832 to 900 um. We stopped a copy of the ECO right after its first repair
and read the new nets as the repair saw them.

.. list-table::
   :header-rows: 1

   * - driver
     - at the repair
     - placement estimate
     - sign-off, slow
   * - ``max_cap15424/X``
     - 158 fF
     - 266 fF
     - 291 fF
   * - ``u_lane[1].u_unit._11641_/Y``
     - 
     - 197 fF
     - 243 fF
   * - ``rebuffer3493/X``
     - 
     - 179 fF
     - 238 fF
   * - ``u_cancel.g_write[5].chip_q[5]`` Q
     - 
     - 233 fF
     - 241 fF

The repair before routing saw the net that it had just made at 158 fF, about
half its routed weight, and a buffer of drive 1 passed its 20% margin. The
placement estimate of the finished net is closer but still short, because
the estimate takes the nominal wire RC while sign-off times the slow corner
at 1.12 times the extracted capacitance, and routed wires run longer than
the estimate's Steiner trees. The repair after routing acted only on nets over their
limit.

After routing, ``flow/eco.tcl`` now repairs slew and capacitance once more on
the extracted wires with a margin of 15%, and routes again only where a cell
changed. In R14 the first round resized one cell and the second changed
nothing:

.. code-block:: text

   Electrical violations after routing: 0
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   Late repair at a margin of 15%: nothing to change
   Changed instances: 369 of 56452 (0.65%), 203 added, 0 removed, 165 resized, 1 moved

The worst shares below are read from sign-off's own parasitics, at every
driver and load pin, against the Liberty limit of each pin.

.. list-table::
   :header-rows: 1

   * - figure
     - first close (R09)
     - ECO (R13)
     - ECO (R14)
   * - worst capacitance, slow
     - 79.4% (``max_cap15332/X``)
     - 97.0% (``max_cap15424/X``)
     - 81.1% (``u_lane[1].u_unit._11641_/Y``)
   * - worst slew, slow
     - 71.8%
     - 74.9%
     - 72.9%
   * - worst capacitance, fast
     - 63.8%
     - 77.6%
     - 64.3%
   * - pins above 90%
     - 0
     - 1
     - 0
   * - setup slack, slow
     - +0.722 ns
     - +0.431 ns
     - +0.431 ns
   * - hold slack, fast
     - +0.095 ns
     - +0.099 ns
     - +0.099 ns
   * - changed cells (sign-off's count)
     - 
     - 386
     - 386

The resized buffer keeps the change count where it was, since
``max_cap15424`` is an added cell in both runs.

Not run here
------------

``size`` and ``equiv`` failed in the first partial run because the copy had
no ``1_synth.v``; ``size`` passed once it was linked, and ``equiv`` was left
to R15. The goals ``bench_latency_cycles`` and ``die_area_um2`` are measured
by groups that were not run.
