R37 to R39 Release 2.1, the mended RTL laid out anew
====================================================

Two faults of the RTL were mended in every level's copy (commit
``8f8600b``): a pair that capture writes into a block after the
cancellation read it is left out of the block's write-back, and each slot
record has its own overrun check, armed once its window is ready. The
change touches the cancellation, the buffer, the sequencer and the top, so
the first close, the kit ECO and the derivative were laid out anew from
synthesis. The fault bench (``make faults``) fails on each fault before the
mend and passes after it at ``LANES`` = 2 and 3 and on the derivative's
copy; the locked bench passes its nine runs on every level.

Each layout ran the whole flow on 8 threads in about 3 minutes; a whole
sign-off took about 16 minutes.

R37: first layouts of the mended RTL
------------------------------------

The first close's route stage stopped::

   ERROR: repair put a cell ahead of u_buffer.sram[0].u_ram.u_macro/A_DIN[34]

Hold repair opens the request nets so that a short scan link can take a hold
buffer, and on this netlist it padded the request net at its driver. The
derivative already split such links off first (``HOLD_SCAN_LINKS=split``),
and every level now does. The layout then closed, and sign-off failed on two
items::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer.sram[7].u_ram.u_macro/A_DIN[44] 0.6274 ns (at most 0.5952)
   fail setup_slack_ns: 0.026497, recorded as 0.72237 (within 0.17)

The request net of ``din_q[44]`` carried a scan link to
``u_cancel.g_write[7].chip_q[7]``, far across the core. Placement's repair
had put a ``buf_4`` ahead of the SRAM pin that drove both, and the net was
held after it, so no later repair could split it. Placement now gives a
scan link of over 50 um its own buffer beside the register before the
repair (85 links on the first close, 102 on the derivative). The worst setup
path of that run ran from ``cap_wr_valid`` through the buffer's request
multiplexers, with a 450 fF net at 1.5 ns slew; the next layout did not
repeat it.

R38: request nets held, and a stranded port buffer
--------------------------------------------------

Holding the request nets through the placement repair left the derivative
with 680 mask pins at 0.81 ns, because each ``half_q`` register drives 32
``A_BM`` pins. The nets are opened to that repair again, after the far links
are split. The first close then met its limits at the close stage, but its
port register check failed::

   sample_data[5]: ANTENNA_1/A is 654 um from the pin
   Port registers: 1 of 72 further than 150.0 um from their pins

A whole sign-off of that first close, started by hand before its GDS was
rebuilt, read the previous layout's GDS until the checks rebuilt it, and was
stopped; its results were not used. The final runs were started only after
each level's GDS was made.

Timed placement had put a buffer on ``sample_data[5]`` at x = 627 um, where
the register had been before placement moved it to the core edge, and the
antenna repair put a diode beside the buffer. Placement now moves every cell
on a port's own net beside the pin with the port's registers.

R39: the final layouts
----------------------

Commit ``d8c5807``. Whole sign-off of each level with ``--record``, which
renews ``runs/signoff.csv``, and the project's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_detector``
     - ``prach_detector_eco``
     - ``prach_detector_lp``
   * - verdict
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
   * - setup, slow
     - +1.069 ns
     - +0.478 ns
     - +0.260 ns
   * - hold, fast
     - +0.091 ns
     - +0.082 ns
     - +0.089 ns
   * - power over the window, counted
     - 66.64 mW
     - 67.54 mW
     - 45.07 mW
   * - IR drop
     - 0.074%
     - 0.080%
     - 0.054%
   * - synthesis cells
     - 42,579
     - 42,579
     - 42,771
   * - cell area
     - 1.080 mm2
     - 1.082 mm2
     - 1.107 mm2
   * - clock insertion of the views at slow, typical, fast
     - 2.564, 1.626, 1.102 ns
     - 2.629, 1.668, 1.129 ns
     - 2.752, 1.742, 1.178 ns
   * - changed instances
     -
     - 440 of 54,723 (0.80%), sign-off counts 460
     -

Against the figures recorded for release 2.0: the first close had +0.722 ns
setup and 66.33 mW, the kit ECO +0.431 ns and 67.23 mW, the derivative
+0.313 ns and 45.70 mW. The synthesized cell count fell from 43,795 to 42,579 although
the mend adds 35 flops and their logic; sign-off's equivalence passed on
every level, and the count moves with synthesis's restructuring of the
changed netlist.

The SRAM access counts of the workload are unchanged by the mend (137,760
reads and 2,696 writes a buffer macro on the first close and the kit ECO),
so ``macro_mw`` stays 1.6400 on those levels and 1.1978 on the
derivative; the generated files were rewritten with the new booked figures.

The project's checks passed on every level: the layout checks (read
registers at most 26.7 um from their pins, 71 port registers within 150 um,
the clock advance of all ten macros, no TopMetal2), the scan flush through
eight chains (1,479 to 1,480 flops in the seven ``clk`` chains of the kit
ECO, 73 in the ``ring_clk`` chain) and the four-state reset; the kit ECO's
change list (0 faults) and floorplan; the derivative's floorplan check against the kit ECO, its layout checks, its spare checks (82 clusters of 24 cells and the bank of 32 flops, every logic cell within 220.4 um of a whole cluster), its buffer bench with its three broken copies, its scan flush (1,491 to 1,492 flops) and four-state reset.

R40: the release run
--------------------

A clean clone of release 2.1's commit ``e3cbb26`` with an empty ``build/``
ran ``make signoff NUM_CORES=8`` in 68 minutes::

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_lp: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on each level against R39's figures, every project
check passed (``ECO changes: 440 of 54723 (0.80%): 294 added, 146 resized;
0 faults``, three floorplan checks, the spare check, scan flush and
four-state reset on each level), and the three final DEFs and netlists were
equal byte for byte to R39's.

R41: release sign-off and hand-off
----------------------------------

In R40's clone, ``signoff run --release`` with its own ``--out`` passed on
both hand-off levels::

   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_lp: 31 passed; not applicable: rebuilt, levels, faults

in 16 and 20 minutes, and ``make handoff`` (9 minutes, exit 0) wrote and read
back the views of all three levels: all 24 view checks passed, the Liberty
models are within 6.4, 6.6 and 7.1 ps of flat timing at slow on the first
close, the kit ECO and the derivative, the derivative's abstract has the kit
ECO's size and pins (``LEF pins and size: equal``), and the lists in
``eco/`` were rewritten equal to the committed ones.
