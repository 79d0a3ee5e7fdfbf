R31 to R33 Release 2.0, the low-power derivative
================================================

R31 measured the released levels over the power window with the SRAM
accesses counted, R32 made the derivative ``prach_detector_lp`` and judged
each measure by sign-off's power over the window, and R33 is the
derivative's first whole sign-off. Powers are over the window 896,000 to
3,562,557.44 ns at typical, "counted" with the generated ``macro_mw``.

R31: the released levels
------------------------

Commits d9a5888 to f277896. A monitor bound to every macro counted the
accesses of each level's workload on its RTL, sign-off's power ran over the
window (``signoff run --only power,ir --record``), and
``scripts/sram_access.py`` wrote each level's correction. Every released
level's RTL gives the same counts, 137,760 reads and 2,696 writes a buffer
macro, so ``macro_mw`` is 1.6400 on each.

.. list-table::
   :header-rows: 1

   * - level
     - whole run, booked
     - window, booked
     - window, counted
     - IR drop
   * - ``prach_detector``
     - 45.05 mW
     - 49.93 mW
     - 66.33 mW
     - 0.058%
   * - ``prach_detector_eco``
     - 45.88 mW
     - 50.83 mW
     - 67.23 mW
     - 0.060%
   * - ``prach_detector_eco2``
     - 45.90 mW
     - 50.86 mW
     - 67.26 mW
     - 0.059%
   * - ``prach_detector_spares``
     - 45.90 mW
     - 50.87 mW
     - 67.27 mW
     - 0.059%
   * - ``prach_detector_eco3``
     - 45.91 mW
     - 50.88 mW
     - 67.28 mW
     - 0.059%

Release 1.3 by group (``scripts/power_breakdown.py``): SRAMs 29.72 mW
counted (13.32 booked), flip-flops 22.53, clock buffers 9.48, clock gates
0.25, logic 3.24, repair buffers and inverters 2.05. By unit: ``u_buffer``
35.10 mW, the tree's ``clkbuf_*`` 9.15, ``u_lane[1]`` 7.06, ``u_lane[0]``
6.98, ``u_cancel`` 2.49. The counted reads divided by the window's cycles
equal sign-off's ``A_REN`` duty on the final netlist to six digits
(0.439645 on each buffer macro), which ties the RTL count to the netlist run.

R32: the derivative's measures
------------------------------

Each layout ran the whole flow from synthesis on the updated kit (about 4
minutes to the final database on 8 threads) and sign-off's power check
(about 13 minutes). The RTL measures (buffer split by phase, one-phase
gain groups, gated request registers, lane input registers loading on a
returned read) are one patch and were measured together.

.. list-table::
   :header-rows: 1

   * - layout
     - SRAMs
     - flip-flops
     - clock buffers (and gates in R34)
     - logic and repair
     - total counted
   * - release 1.3 (budget start)
     - 29.72
     - 22.53
     - 9.48
     - 5.54
     - 67.28
   * - r1: the RTL patch, release 1.3's tree (buf_2/4/8, leaf clusters of 50 um)
     - 15.79
     - 16.95
     - 7.73
     - 5.29
     - 45.76
   * - d100: leaf clusters of 100 um
     - 15.79
     - 16.94
     - 7.38
     - 5.27
     - 45.38
   * - r2: d100, sizing down on the routes, write flag reset
     - 15.79
     - 16.50
     - 7.54
     - 5.40
     - 45.23
   * - b24: r2 with buf_2 and buf_4 only in the tree
     - 15.79
     - 16.60
     - 6.55
     - 5.33
     - 44.28
   * - R33: b24 with release 1.3's pins and the spares
     - 15.79
     - 
     - 
     - 
     - 45.03
   * - A: R33 with buf_8 in the tree again
     - 15.79
     - 
     - 
     - 
     - 45.70
   * - B: R33 with the tree's skew bounded at 0.1 ns
     - 15.79
     - 
     - 
     - 
     - 45.76
   * - R34: A with the spares, the final layout
     - 15.79
     - 16.59
     - 7.89
     - 5.43
     - 45.70

Against the plan's budgets (design review V2): the phase split and the
gating took 13.9 mW off the SRAMs (budget 13.6) and 5.6 mW off the flops
(budget 2.0 + 1.2 + 2 + 0.4 = 5.6); the tree took 2.9 mW off the clock
buffers (budget 2), 1.2 mW of it by the tree settings alone; sizing down
took 0.15 mW (budget 0.5). The derivative's clock tree has 3,047 buffers
for 10,408 register clock pins (0.29 a sink, release 1.3 0.43), a mean leaf
fill of 4.6 of 8 (release 1.3 3.0), and by level (``scripts/
clock_tree_levels.py``): root to the gates 1.52 mW, the 138 gates 0.28,
their subtrees 3.43, free-running leaves 1.26 (471 sinks, release 1.3
1,721), SRAM branch 0.31.

Failures on the way, each with its fix:

- Leaf clusters of 150 um: hold repair at routing put a buffer ahead of
  ``u_buffer.sram[2]/A_DIN[32]``, which the flow refuses. The same happened
  in r2 at 100 um on ``sram[0]/A_DIN[32]``: the request registers now sit
  behind their own gate, and a scan link from a request net missed hold.
  ``HOLD_SCAN_LINKS = split`` keeps the request nets held and gives such a
  link a buffer at its scan input; r2 then routed with none needed.
- The access count refused map macro 0: its write flag sat behind the
  request gate without a reset and was unknown for 52,428 cycles of the
  window. The write flag now resets (commit 4bcff89).
- The spare cover check failed on the derivative (clusters c08 and c59, one
  flop each over 50 um from the centre; two logic cells beyond 250 um of a
  whole cluster). The legalizer on the routed layout moved flops out of free
  gaps by up to 129 um; a pitch of 180 or 190 um, or more room reserved,
  failed too. With planned gaps the cells start in free gaps that the
  covering script chose and stay there, and the check passes (commit
  d77b607).

R33 and R34: pins, hold buffers and the final tree
---------------------------------------------------

The layouts above placed their pins anew. A whole sign-off begun on layout
b24 had passed 20 checks when the views showed pins that differed from
release 1.3's everywhere (``slot_strobe`` at y = 777.32 um against
1,103.24), which ``frozen`` on pins and ``make lp-lef`` refuse, and it was
stopped. Commit 12de8d6 places the pins from ``flow/pins_release13.txt``,
generated from release 1.3's final DEF. On that layout R33 gave SIGNOFF PASS
with 30 checks and 45.03 mW, but its tree of buf_2 and buf_4 (latency 3.13
to 3.35 ns at slow, skew 225 ps) left scan links between branches up to
0.33 ns short of hold in ``shift`` (469 endpoints at routing): repair put in
4,815 hold buffers, 35,800 um2, and the floorplan check's utilization came
to 60.12% against its 60%. Two trees were tried at routing, each with the
pins: A, buf_8 allowed again (1,247 hold buffers, 59.46%, 45.70 mW), and B,
buf_2 and buf_4 with the skew bounded at 0.1 ns (2,081 hold buffers,
59.73%, 45.76 mW). A was taken (commit c55e4f3).

R34 is the whole sign-off of that final layout at commit c90f5ca: SIGNOFF
PASS with 30 checks, recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_latency_cycles=79836 synth_cells=43916 die_area_um2=4.493e+06
     cell_area_um2=1.1155e+06 wire_length_um=5.1817e+06 power_mw=45.701
     setup_slack_ns=0.31334 hold_slack_ns=0.1049
   SIGNOFF PASS prach_detector_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its tree has 2,714 buffers for 10,408 register clock pins (0.26 a sink), a
mean leaf fill of 5.6 of 8, and by level: root to the gates 2.25 mW, the
138 gates 0.28, their subtrees 3.63, free-running leaves 1.40, SRAM branch
0.32. Clock insertion at slow, typical and fast is 2.889, 1.826 and
1.228 ns (release 1.3: 2.645, 1.680 and 1.134).

The derivative's own checks on the final layout (``make lp-checks``): the
floorplan check against release 1.3 (10 macros, keep-outs, pins, layers,
chains), clock advance, port registers (71 within 150 um), read registers,
nothing on TopMetal2, spare cover and structure (84 clusters, worst
211.4 um, the bank's 12 clock nets typed CLOCK), wiring against the
pre-spare layout, the scan flush (chains of 1,486 and 1,487 flops and one of
73) and the four-state reset all passed, and the buffer bench passed and
failed on its three broken copies. The abstract's size and all 109 pins
equal release 1.3's, and the views read back as the chip reads them (``make
lp-views-check``): Liberty against flat timing within 7.5 ps over 72 arcs.

CI on a clean clone of commit ec95301, with an empty ``HOME``, passed in
23.6 minutes on a loaded machine, and on one of c751866, without
``function-eco3``, in 15.8 minutes beside the release run. The early runs of the four ECO levels
still end SIGNOFF OPEN on ``exceptions`` (their ``tool:`` rows, tried again
on sign-off 1.6d), and the derivative's early run on its placed DEF passes.

R35: the release run
--------------------

A clean clone of c90f5ca with an empty ``build/`` ran ``make signoff
NUM_CORES=8`` over all six levels in 11,029 s. Every level gave SIGNOFF PASS
and every project check after it passed, among them the scan flush and the
four-state reset on each level's netlist:

.. code-block:: text

   SIGNOFF PASS prach_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS prach_detector_lp: 31 passed; not applicable: rebuilt, levels, faults

The five released levels' DEFs were equal byte for byte to release 1.3's run
(R30), though the layout scripts now carry the derivative's options, and the
derivative's DEF was equal byte for byte to R34's, so R34's figures are the
release run's. The record check now passes on every level with the
restated power.

R36: release sign-off and hand-off
----------------------------------

In R35's clone, ``signoff run signoff/prach_detector_lp.toml --release`` with
its own ``--out`` gave ``SIGNOFF PASS prach_detector_lp: 31 passed`` in 1,363
s, and ``make handoff`` (1,318 s) wrote and read back the views of all six
levels and ended with exit 0: the derivative's abstract against release
1.3's, "LEF pins and size: equal" (81 pins with other antenna figures), its
Liberty models within 7.5, 6.2 and 5.4 ps of flat timing at slow, typical
and fast, its insertion 2.889, 1.826 and 1.228 ns, release 1.3's port
timing within 2.0 ps of release 1.2's, and every list in ``eco/`` rewritten
equal to the committed one.

Power by unit
-------------

Both tables are written by ``scripts/power_breakdown.py`` from sign-off's
per-instance report and the level's access table: release 1.3 from its R31
power run, the derivative from R34. Cells without a unit, such as the
tree's buffers and the repair buffers, stand in rows of their own by name.

.. table:: Release 1.3 over the power window, by unit

   ===========================  =======  ===========  =====================
   unit                           cells  sign-off mW  with SRAM accesses mW
   ===========================  =======  ===========  =====================
   u_buffer                       4,130       19.030                 35.104
   clkbuf_* (top)                 4,456        9.147                  9.147
   u_lane[1]                      7,932        7.057                  7.057
   u_lane[0]                      7,921        6.977                  6.977
   u_cancel                      11,746        2.489                  2.489
   rebuffer_* (top)               5,477        1.777                  1.777
   u_transform                    5,846        1.665                  1.665
   u_map                            795        0.762                  1.088
   u_sequencer                    1,229        0.383                  0.383
   sram_clock_* (top)                15        0.305                  0.305
   u_code                           195        0.301                  0.301
   u_capture                        219        0.227                  0.227
   u_peak                         1,456        0.123                  0.123
   u_ring                           989        0.111                  0.111
   max_cap_* (top)                  101        0.107                  0.107
   u_result                         748        0.085                  0.085
   remap_* (top)                    510        0.082                  0.082
   fanout_* (top)                 1,653        0.058                  0.058
   load_slew_* (top)                225        0.053                  0.053
   hold_* (top)                     764        0.040                  0.040
   synthesized cells (top)          179        0.038                  0.038
   register_tree_delay_* (top)        5        0.029                  0.029
   u_rst_clk                          2        0.010                  0.010
   input_* (top)                     54        0.007                  0.007
   spare_* (top)                  2,049        0.005                  0.005
   core_reset_q_* (top)               1        0.005                  0.005
   output_* (top)                    50        0.003                  0.003
   u_rst_ring                         3        0.002                  0.002
   eco_* (top)                        8        0.000                  0.000
   reset_tree_* (top)               180        0.000                  0.000
   FILLER_* (top)               139,042        0.000                  0.000
   total                        197,980       50.878                 67.278
   ===========================  =======  ===========  =====================

.. table:: prach_detector_lp over the window (R34), by unit

   ===========================  =======  ===========  =====================
   unit                           cells  sign-off mW  with SRAM accesses mW
   ===========================  =======  ===========  =====================
   u_buffer                       3,526        6.164                 17.816
   clkbuf_* (top)                 2,708        7.256                  7.256
   u_lane[1]                      7,678        6.330                  6.330
   u_lane[0]                      7,680        6.200                  6.200
   u_cancel                      11,902        1.956                  1.956
   rebuffer_* (top)               6,050        1.775                  1.775
   u_transform                    5,827        1.688                  1.688
   u_map                            680        0.128                  0.453
   u_sequencer                    1,232        0.391                  0.391
   remap_* (top)                  1,209        0.336                  0.336
   sram_clock_* (top)                15        0.317                  0.317
   u_code                           189        0.300                  0.300
   u_capture                        220        0.228                  0.228
   load_slew_* (top)                327        0.137                  0.137
   u_peak                         1,451        0.122                  0.122
   u_ring                           965        0.115                  0.115
   u_result                         759        0.085                  0.085
   max_cap_* (top)                   88        0.043                  0.043
   hold_* (top)                   1,247        0.041                  0.041
   register_tree_delay_* (top)        6        0.035                  0.035
   fanout_* (top)                   671        0.029                  0.029
   synthesized cells (top)          183        0.019                  0.019
   u_rst_clk                          2        0.010                  0.010
   input_* (top)                     53        0.006                  0.006
   core_reset_q_* (top)               1        0.005                  0.005
   output_* (top)                    50        0.003                  0.003
   u_rst_ring                         3        0.002                  0.002
   spare_* (top)                  2,121        0.000                  0.000
   reset_tree_* (top)               197        0.000                  0.000
   u_cancel_feedback_q_* (top)        1        0.000                  0.000
   ANTENNA_* (top)                    1        0.000                  0.000
   FILLER_* (top)               140,502        0.000                  0.000
   total                        197,544       33.723                 45.701
   ===========================  =======  ===========  =====================
