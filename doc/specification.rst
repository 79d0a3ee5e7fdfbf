PRACH preamble detector specification
=====================================

The block detects WCDMA PRACH preambles for one sector of an uplink baseband
chip. The chip holds three copies of it. Chips from two antennas are captured
into a circular buffer. At each access slot we search 256 half-chip delay
hypotheses against all 16 signatures, report up to four detections, cancel
them from the buffer and search the residual once more for weaker arrivals
that collided with them. Results of both passes leave through a valid/ready
port to the L1 controller.

The block is one flat level, ``prach_detector``, of about 43,800 cells and ten
512x64 single-port SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist) in IHP SG13G2.
The first estimate of about 31,000 cells was corrected by the first synthesis
(R01) at ``LANES`` = 2, the smallest accepted setting. The specification's
size limit of 62,000 is a ceiling, set at twice the first estimate. The
chip hardens the block once and places it three times, so there is no lower
level.

This document is the specification of record. The testbench and its reference
model are written from it, and where the RTL and this text disagree the RTL is
wrong.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 8.51 ns (117.5 MHz)
     - everything but the ring
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - register ring frame shifter

We have two modes. In ``func`` the clocks run as above with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both clock ports run at 25 MHz (40 ns) from the
tester, and ``scan_en`` and ``test_mode`` are 1. No scan chain crosses between
the clocks. Setup uncertainty is 250 ps and hold uncertainty 50 ps on every
clock in both modes. Setup and hold are closed at the slow corner (1.08 V,
125 C, maximum RC) and the fast corner (minimum RC) with 5% OCV.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - timing
   * - west
     - ``sample_data``
     - in
     - 32
     - ``clk``, 3.83 ns input delay
   * - west
     - ``sample_valid``
     - in
     - 1
     - ``clk``, 3.83 ns
   * - east
     - ``slot_strobe``
     - in
     - 1
     - ``clk``, 5.53 ns
   * - east
     - ``result_data``
     - out
     - 32
     - ``clk``, 5.53 ns output delay
   * - east
     - ``result_valid``
     - out
     - 1
     - ``clk``, 5.53 ns
   * - east
     - ``result_ready``
     - in
     - 1
     - ``clk``, 5.53 ns
   * - north
     - ``clk``, ``ring_clk``, ``rst_n``
     - in
     - 1 each
     - clocks and reset
   * - north
     - ``ring_in``
     - in
     - 9
     - ``ring_clk``, 20 ns
   * - north
     - ``ring_out``
     - out
     - 9
     - ``ring_clk``, 20 ns
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``shift`` only

``doc/interface.rst`` gives the sample and record formats, the registers, the
transfer rules at each port and the outcome wherever requests meet on one
resource.

Sample buffer
-------------

The buffer holds 8,192 chips of 32 bits in eight macros. Chip c (counted from
reset, modulo 8,192) lies in macro (c >> 1) mod 8 at address c >> 4, in the low
half of the word when c is even and the high half when c is odd. A block is the
16 chips 16B to 16B + 15, which is one address B in all eight macros. On the
read bus, chip i of a block sits at bits 32i + 31 down to 32i of the 512-bit
word, so macro m drives bits 64m + 63 down to 64m.

Capture keeps the even chip of each pair and writes the pair as one 64-bit word
to one macro in the cycle after the odd chip arrives. Capture has priority on
the buffer because the sample bus has no ready. In a cycle in which capture
writes, the search read stream and the cancellation hold.

The chip index of the next chip to be captured is the capture pointer. It is
readable as CHIP_COUNT.

Preamble code
-------------

The preamble of scrambling code number n (0 to 8191) and signature s (0 to 15)
is, for chip k = 0 to 4095,

  C(k) = Z(k) P_s(k mod 16) exp(j (pi/4 + pi k / 2))

as in 3GPP TS 25.213, section 4.3.3 (PRACH preamble codes). Z(k) = 1 - 2 z(k),
where z(k) is the real long scrambling sequence of section 4.3.2.2 (Long
scrambling sequence):

- x(0) to x(23) are the bits of n, least significant first, and x(24) = 1
- y(0) to y(24) are all 1
- x(i + 25) = x(i + 3) xor x(i)
- y(i + 25) = y(i + 3) xor y(i + 2) xor y(i + 1) xor y(i)
- z(i) = x(i) xor y(i)

The signatures are the rows of the 16-point Sylvester Hadamard matrix,
P_s(k) = (-1)^popcount(s and k), as in Table 3 (Preamble signatures) of the same
specification.

The receiver drops the constant exp(j pi/4), which the complex gain absorbs.
The code generator supplies 16 consecutive bits z(16j) to z(16j + 15) per step.

Search arithmetic
-----------------

All arithmetic is integer and exact. The reference model matches it bit for bit.

Hypotheses
  Hypothesis h = 2d + p is chip delay d (0 to 127) at phase p. With window
  start W, it correlates buffer chip W + d + k at phase p with preamble chip k,
  for k = 0 to 4095. The window's last chip is W + 4222. The window length
  register L (1 to 128) limits the search to hypotheses h < 2L.

Descrambling
  For antenna a, the sample r(k) = I + jQ of chip W + d + k at phase p is
  descrambled as y(k) = Z(k) (-j)^(k mod 4) r(k). That is (I, Q), (Q, -I),
  (-I, -Q) and (-Q, I) for k mod 4 = 0, 1, 2, 3, negated when z(k) = 1. Each
  component lies in -8 to 8.

Partial sums
  Segment g (0 to 3) is chips k = 1024 g to 1024 g + 1023. For each antenna and
  position q = 0 to 15, A[g][a][q] is the sum of y(k) over the 64 chips of the
  segment with k mod 16 = q. Each component fits 11 bits signed.

Transform
  At each segment end the 16-point Hadamard transform gives
  X[g][a][s] = sum over q of P_s(q) A[g][a][q] for every signature s. Each
  component fits 15 bits signed.

Magnitude
  m = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1), with I and Q the components of X.

Energy
  E[h][s] = min(65535, sum over g = 0..3 and a = 0..1 of m). The unsaturated
  sum fits 17 bits.

Energy map
  E[h][s] is stored in map macro h mod 2, at address 4 (h >> 1) + (s >> 2), in
  bits 16 (s mod 4) + 15 down to 16 (s mod 4). Entries of hypotheses 2L and
  above are not written in that pass.

Peak search
~~~~~~~~~~~

Noise floor
  F = floor(S / (32 L)), where S is the sum of the stored (saturated) energies
  E[h][s] of the pass over h < 2L and all 16 signatures, kept in 27 bits. For
  L up to 64 the 32 L entries sum to at most 32 L x 65,535, which fits, and F
  is at most 65,535. For L of 65 and more a sum of 2^27 or more wraps, so S is
  the sum modulo 2^27 and F is at most floor((2^27 - 1) / (32 x 65)) = 64,527.
  A wrap needs a mean stored energy above 2^22 / L (32,768 at L = 128). The
  transform bounds it lower for any input: the 16 outputs of a segment carry
  16 times its input energy, at most 16 x 16 x 2 x 512^2 = 2^27, so the mean
  of \|X\| over the signatures is at most 2,896, the magnitude at most 1.118
  \|X\|, and the mean stored energy at most 8 x 1.118 x 2,896 = 25,905. S
  therefore stays below 2^27 at every L, and the wrap cannot be reached from
  the ports. F fits 16 bits for every window length.

Threshold
  THRESHOLD is unsigned with 8 fraction bits (u8.8). An entry passes when
  256 E[h][s] > THRESHOLD x F.

Local maximum
  An entry is a local maximum when E[h][s] > E[h - 1][s] (or h = 0) and
  E[h][s] >= E[h + 1][s] (or h + 1 = 2L).

Detection
  An entry is a detection when it passes the threshold, is a local maximum, and
  bit s of SIGNATURE_MASK is set. A detection therefore always has E >= 1.

Ranking
  The detections are ranked by energy, highest first. Of two with equal
  energy, the one met first in scan order (h ascending, then s ascending) ranks
  higher. The four highest are reported in rank order. The rest are discarded.

Gain measurement and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preamble on hypothesis h = 2d + p also appears on the other phase, at the two
half-chip neighbours h - 1 and h + 1, because the pulse spans two half-chips.
With a roll-off of 0.22 each neighbour carries about 0.63 of the amplitude. So
each detection is measured and cancelled on the set N(h) = {h - 1, h, h + 1}
limited to 0 to 255. The detections of a pass are processed one at a time in
rank order, and each is cancelled before the next is measured, so that a later
measurement sees the residual.

Gain
  For each hypothesis h' in N(h), antenna a and segment g, the gain is
  X[g][a][s] of the detected signature s, computed on the buffer as it is at
  that moment. It is quantized as v = (X + 32) >>> 6 on each component
  (arithmetic shift, so floor), giving units of 1/16 LSB per chip in -128 to 128.

Regeneration
  For hypothesis h' = 2d' + p', chip x of the buffer at phase p' has preamble
  index k = x - W - d'. When 0 <= k <= 4095, its contribution is
  V = sigma j^(k mod 4) v[h'][a][k >> 10], with sigma = Z(k) P_s(k mod 16) and
  v taken as the complex number (vI, vQ). The rotation gives (vI, vQ), (-vQ,
  vI), (-vI, -vQ) and (vQ, -vI) for k mod 4 = 0, 1, 2, 3. Outside that range
  the contribution is 0. The contributions of the hypotheses of N(h) on phase
  p' add, so a chip on the other phase can take two.

Error-feedback rounding
  Each antenna, phase and component has its own feedback value f in 0 to 15,
  set to 8 at the start of each detection's cancellation. Chips are processed
  in the order of the cancelled range, from block B0 on, across the end of
  the buffer. For each chip,
  q = floor((V + f) / 16) and then f = (V + f) mod 16. The remainder of each
  chip is carried into the next, so the subtracted values average the true
  gain, even when the gain is far below one LSB.

Subtraction
  The stored component becomes min(7, max(-8, old - q)).

Cancelled range
  The cancellation reads and writes blocks B0 to B0 + 256, where
  B0 = floor((W + d_min) / 16) and d_min is the least chip delay in N(h). Chips
  of those blocks with no contribution are written back unchanged. One more
  read of B0 comes first and only loads the code generator, so that during
  cancellation the code of a block is ready in the cycle that block returns.
  A pair that capture writes into a block after the cancellation has read
  it is left out of that block's write, so capture's chips are kept. Such a
  pair lies past the window and has no contribution.

Slot records and windows
------------------------

A ``slot_strobe`` with ENABLE set takes a free slot record and latches its
window start W = (capture pointer + WINDOW_OFFSET) mod 8192. There are three
slot records. Each is in use from its strobe until its search ends, and records
are searched in strobe order. A strobe that finds all three in use is dropped
and counted in DROPPED_STROBES. A strobe while ENABLE is clear is ignored and
not counted.

A record's window is ready once the buffer holds chip W + 4222, that is, once
capture has written the pair that holds it. A search starts in the first cycle
in which the oldest record is ready and no search is active. It takes a
snapshot of THRESHOLD, WINDOW_LENGTH, CODE_NUMBER and SIGNATURE_MASK, which it
uses to its end.

WINDOW_OFFSET is limited to 0 to 5119 chips. With strobes every 5,120 chips a
record is then in use for at most 5,119 + 4,223 chips of wait and fill plus the
search, which takes under 3,400 chips at the fastest legal sample rate. That is
12,742 chips, under the 15,360 chips that three records cover, so every slot is
served. A search meets the latency bound only when its window ends far enough
after the window before it, as Latency derives.

Overrun
  Each slot record has an overrun check, armed once its window is ready. It
  sets the record's overrun state when capture writes a word to block
  floor(W / 16) - 1 (modulo 512), one block short of the window, since the
  next writes then overwrite the window. A search takes its record's state
  when it starts, and its own check then runs until the last block read of
  its pass 2 is issued. Every record of the search carries the flag as
  queued. At legal sample rates, with windows spaced as Latency states, this
  cannot happen (Buffer margin).

Search sequence
---------------

A search runs these steps. The numbers are cycles for ``LANES`` = 2 and
L = 128, before capture stalls, and each step takes at most the cycles given.

.. list-table::
   :header-rows: 1

   * - step
     - work
     - cycles
   * - pass 1
     - ceil(2L / LANES) groups of 257 block reads
     - 32,896 + 100
   * - peak search 1
     - floor division, threshold product, one energy per cycle over 2L x 16
     - 4,096 + 100
   * - per detection
     - gain groups over N(h), then cancellation reading and writing 257 blocks
     - 2 x 257 + 516 + 150
   * - pass 2
     - as pass 1 on the residual
     - 32,896 + 100
   * - peak search 2
     - as peak search 1, then the pass-2 end record
     - 4,096 + 100

Lane groups
  In a pass, group g assigns hypothesis h = LANES g + l to lane l, which is
  idle when h >= 2L. For gain measurement, the n hypotheses of N(h) in
  ascending order fill the lanes of ceil(n / LANES) groups. A group with first
  chip delay d_f reads blocks B to B + 256, B = floor((W + d_f) / 16) mod 512. Lane
  l shifts its phase's chips by W + d_l - 16 B, which lies in 0 to 16 for up
  to three lanes, so every lane of a group meets preamble block j in the same
  cycle and shares one code block and one segment end.

Latency
  With four detections, the search takes 32,996 + 4,196 + 4 x 1,180 +
  32,996 + 4,196 = 79,104 cycles before stalls. Capture writes one word per two
  chips, and at the fastest legal rate of one chip in 24 cycles that stalls
  the buffer for 1 cycle in 48, about 1,650 cycles over the search. The wait
  for the pair that holds the window's last chip is at most 25 cycles. The
  total is about 80,800 cycles against the bound of 90,000, which leaves
  about 10% margin.

  A search starts only when no search is active, so a window that ends less
  than one search, D = 80,800 cycles, after the one before it waits. With
  strobes 5,120 chips apart that takes a fall of WINDOW_OFFSET of over 1,753
  chips at the fastest legal rate, and three such falls in a row would exceed
  the offset's range, so at most two searches wait one behind the other. With
  windows ending G cycles apart, the second of them ends D + 2(D - G) after
  its window, which meets the bound for G of at least 76,200 cycles, 3,175
  chips at one chip in 24 cycles. WINDOW_OFFSET may then fall by at most
  1,945 chips from one strobe to the next. A larger fall, or strobes closer
  than the slot period, delays a later search past the bound and can let
  capture overrun it.

  The workload run prints ``FIGURE latency_cycles N`` as the
  largest, over its searches, of the cycles from the ``sample_valid`` of chip
  W + 4222 to the cycle in which the pass-2 end record is accepted.

Buffer margin
  During a search at 24 cycles a chip about 3,370 chips arrive, and a search
  that waits as Latency allows waits at most 9,200 cycles, 383 chips. The
  window holds 4,223 chips, so capture reaches W + 7,976 at most, below the
  overrun mark of W + 8,161 at the earliest. At one chip in 12 cycles, capture reaches
  the mark in about 47,000 cycles and the search is flagged.

Resets
------

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer in each clock domain. Its minimum low time is 100 ns (two
``ring_clk`` periods) with both clocks running. It clears the whole block.

Let E1 be the first rising edge of ``clk`` after ``rst_n`` rises. The ``clk``
domain leaves reset at E2, and inputs sampled at E3 and later are taken. The
same holds for ``ring_clk`` and the ring: the first byte of a frame may arrive
at the third rising edge of ``ring_clk`` after ``rst_n`` rises.

Writing CONTROL with bit 1 set starts a core reset of exactly 4 ``clk`` cycles.
It clears the ``clk`` datapath and sequencer: capture and its pointer, the slot
records, the search in progress, the result FIFO and the port flops. It leaves
the ring, the register file, the counters and the ``clk`` half of the ring
handshake intact, so the write that caused it completes once and is not
replayed. A ring access that overlaps a core reset completes normally. Chips
and strobes of the core reset's four cycles, the first being the first in
which ``result_valid`` is 0, are ignored, and those of the next cycle are
taken.

While a domain is in reset no port accepts a transfer. ``result_valid`` is 0,
``sample_valid`` and ``slot_strobe`` are ignored, and in ring reset
``ring_out`` is 0 and arriving frames are lost.

In ``test_mode`` the reset synchronizers are bypassed so that ``rst_n``
controls every flop directly, and the core reset is not applied.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - work
   * - ``sample_capture``
     - ``u_capture``
     - input flops, pair register, capture pointer, overrun check
   * - ``sample_buffer``
     - ``u_buffer``
     - eight ``sram_512x64``, write arbitration, read tag pipeline
   * - ``code_generator``
     - ``u_code``
     - x and y registers stepped 16 chips a cycle
   * - ``correlator_lane``
     - ``u_lane[l]``
     - input register, funnel shift, descrambling, 32 complex accumulators,
       snapshot
   * - ``transform_combine``
     - ``u_transform``
     - Hadamard outputs two signatures a cycle, magnitude, energy sums, map
       writes, floor sum, gain outputs
   * - ``energy_map``
     - ``u_map``
     - two ``sram_512x64``
   * - ``peak_search``
     - ``u_peak``
     - floor division, threshold product, local maxima, top four, records
   * - ``cancellation``
     - ``u_cancel``
     - gains, regeneration on both phases, error feedback, saturating write back
   * - ``sequencer``
     - ``u_sequencer``
     - slot records, search steps, group reads and lane settings
   * - ``register_ring``
     - ``u_ring``
     - frame shifter on ``ring_clk``, handshake, register file and counters
   * - ``result_port``
     - ``u_result``
     - 8-record FIFO, skid register, port flops

Every SRAM, clock gate and synchronizer sits behind a wrapper: ``sram_512x64``,
``clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``) and ``sync_cell``.
``reset_sync`` builds the per-domain reset from ``sync_cell``.

SRAM wrapper
~~~~~~~~~~~~

``sram_512x64`` registers its request (``men``, ``wen``, ``ren``, ``addr``,
``din``) at the macro and registers the read data at the macro. A request in
cycle t is taken by the input registers at edge t + 1, the macro runs it at
edge t + 2 and read data is in the read register after edge t + 3, where it
stays until the next read. ``A_DLY`` is tied to 1, ``A_BM`` to all ones and the
BIST inputs to 0. ``A_MEN`` is held low while ``scan_en`` is 1.

Buffer port
~~~~~~~~~~~

``sample_buffer`` has three requesters. The capture write (``cap_wr_valid``,
``cap_wr_macro``, ``cap_wr_addr``, ``cap_wr_data``) is always taken. A block
write (``wr_req``, ``wr_addr``, 512-bit ``wr_data``) is granted in a cycle
without a capture write. A block read (``rd_req``, ``rd_addr``, 8-bit
``rd_tag``) is granted in a cycle with neither. Grants are combinational, and a
requester holds its request until granted. A granted read returns
``rd_valid``, ``rd_tag`` and ``rd_data`` in cycle t + 3. A read issued after a
write has been granted returns the written data.

Read tags
  Bit 0 first block of a group or cancellation, bit 1 code step, bit 2 segment
  end, bit 3 last block, bits 5:4 segment, bits 7:6 user (0 search or gain
  group, 1 cancellation). The code generator loads on a returned read with bit
  0 and steps on one with bit 1.

Code generator
~~~~~~~~~~~~~~

On ``load`` the state returns to chip 0 of ``code_number``. On ``step`` the
register ``code_bits`` takes z(16j) to z(16j + 15) of the current state (bit i
is z(16j + i)) and the state advances 16 chips. ``code_ahead`` shows the next
block of the current state. In a group, the lanes meet preamble block j in the
cycle after the read of block B + j + 1 returns, when ``code_bits`` holds block
j.

Correlator lane
~~~~~~~~~~~~~~~

Each lane registers the read bus when it returns, keeps the previous block of
its phase, and at a returned read k >= 1 forms the 16 chips starting at chip
16(B + k - 1) + shift. It descrambles them with ``code_bits`` and adds them into
its accumulators. At a segment end it loads its snapshot with the completed
sums, clears its accumulators and pulses ``snap_valid`` with the segment
number. Each lane takes its hypothesis, phase, shift and activity when the
first block of a group returns. The snapshot holds 2 antennas x 16 positions x
(11-bit I, 11-bit Q), bits 22(16a + q) + 21 down to 22(16a + q), with I in the
low half.

Transform and combine
~~~~~~~~~~~~~~~~~~~~~

At each snapshot ``transform_combine`` takes every active lane and antenna in
turn and computes two signatures a cycle, so ``LANES`` x 2 x 8 cycles, at most
48, within the 64 block cycles of the next segment. In a pass it adds
magnitudes into the energy sums of each lane and signature. After segment 3 it
writes the saturated energies of each active lane to the map, four words per
hypothesis, and adds them into the floor sum. In gain measurement it writes no
map word and passes X of the requested signature to ``cancellation`` with its
hypothesis, antenna and segment.

Sequencer
~~~~~~~~~

The sequencer holds the slot records, arms the overrun check and runs the
steps of each search. For each group it issues the 257 block reads with their
tags and holds the lane settings from the first read of the group until the
first read of the next. After the last group of a pass it waits until
``transform_combine`` is idle. It starts peak search, then for each detection
the gain groups and the cancellation, and counts searches, detections, dropped
strobes and overruns through increment strobes to the register file.

Register ring
~~~~~~~~~~~~~

See ``doc/interface.rst`` for the frame format. The ``ring_clk`` half parses
frames and forwards them a byte a cycle. An access crosses to ``clk`` as a
request held stable with a toggle through a ``sync_cell``, and returns as an
acknowledge toggle through a ``sync_cell`` in ``ring_clk``. Read data is
qualified by the acknowledge. The register file is on the ``clk`` side.

From release 1.3 the register file also holds ERROR_WRAP, one flop on the
free-running ``clk`` with no clock gate. Its next state is 1 when the
increment strobe of DROPPED_STROBES, OVERRUNS or DROPPED_RECORDS arrives
while that counter holds 0xFFFF, and otherwise its own state, cleared by a
CONTROL write with bit 2 set. It resets with ``rst_n`` only, and STATUS bit 6
reads it. The interface note gives what software sees.

Result port
~~~~~~~~~~~

The port holds 10 records, the four detections and the end record of each
pass: 8 in a FIFO, one in the skid register and one on the output flops. A
record that arrives with all 10 held is dropped and counted.

The output register drives ``result_data`` and ``result_valid`` straight from
flops, and a skid register behind it takes the record that was already on its
way when ``result_ready`` fell. ``result_ready`` drives the load enables of the
output and skid registers directly. The FIFO never sees ``result_ready`` itself,
only registered state (the skid register's valid flop), so the pin has one
short path into the block.

Test
----

Every flop is a scan flop. There are 7 chains on ``clk`` and 1 on
``ring_clk``, stitched by location after the first global placement and ordered
within each clock-gate group. No chain ends on a synchronizer's first stage.
Every enabled register bank is clock-gated through ``clock_gate``, whose test
enable is ``scan_en``. ``scan_out`` is tied low in the RTL and driven by the
chains after stitching.

RTL freeze
----------

The RTL is frozen at commit ``c08ae76``, with ``LANES`` = 2. Its netlist of
43,805 cells (2,332,912 um2 with the macros) at 53% utilization and 3:2 gives
the frozen outline below, which ``flow/flow.mk`` holds. Later RTL changes need
a reason from a report, a review or a failing test, and those made by ECO go
into ``eco/`` as patches.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,589.60 x 1,735.02 um, 4.493 mm2
   * - core
     - 2,569.44 x 1,712.34 um, 4.400 mm2
   * - core offset from the die origin
     - 10.08 um, 11.34 um

Floorplan, grid and clock tree are described in ``doc/floorplan.rst``.

Release 2.0 low-power derivative
--------------------------------

Release 2.0 adds the level ``prach_detector_lp``, which has release 1.3's
function, pin for pin, at ``LANES`` = 2. Its RTL is release 1.3's patched
RTL with ``eco/rtl_lp.patch`` applied to a copy. It draws less power at the
same clock, kit and targets, mainly because a search reads only the phase
that its lanes use. The rest of this document holds for it except where
this section says otherwise.

Buffer map
  Macros 0 to 3 hold phase 0 and macros 4 to 7 phase 1, 16 bits a chip and
  four chips a word. Phase p of chip c lies in macro 4p + ((c >> 2) mod 4) at
  address c >> 4, in bits 16 (c mod 4) + 15 down to 16 (c mod 4). Antenna a
  takes bits 8a + 7 down to 8a of the chip's 16 bits. A block of one phase is
  one address in four macros.

Buses
  The capture word and the 512-bit read and write buses keep release 1.3's
  layout, with antenna a, phase p of chip i of a block at bits
  32i + 16a + 8p + 7 down to 32i + 16a + 8p. The map between the buses and
  the macros is wiring only. A block read carries ``rd_half``, whose bit p
  enables the four macros of phase p. The read registers of a phase that is
  not read hold their last data, so that part of ``rd_data`` is stale and no
  lane selects it.

Capture writes
  Capture writes at every pair, in the cycle after the odd chip arrives, as
  in release 1.3. For the pair of even chip c, both phases are written in
  that one cycle, to macros (c >> 2) mod 4 and 4 + ((c >> 2) mod 4) at
  address c >> 4. Bit 1 of c selects the 32-bit half of the word through
  ``A_BM``, and the other half is left as it is. A window is therefore ready
  on the pair that holds chip W + 4222, and capture still stalls the buffer
  for one cycle a pair. Writing only whole words would make a window wait up
  to two chips longer, and a source that pauses after the window would leave
  it waiting (design review V1).

Lane groups
  A group has one phase p and a lead delay d. Lane l takes hypothesis
  2(d + l) + p, the lead hypothesis plus 2l, and shifts its phase's chips by
  (W + d) mod 16 + l, which lies in 0 to 16. The group reads blocks B to
  B + 256, B = floor((W + d) / 16) mod 512, from the four macros of phase p.
  A pass runs the groups (d, 0) and (d, 1) in turn for d = 0, 2, 4 and so on,
  up to the group after which the next lead hypothesis is 2L or more. Lanes
  at hypotheses of 2L and above are idle. A pass has 2 ceil(L / 2) groups,
  as many as release 1.3 for even L and one more for odd L. The energy map
  keeps its split by h mod 2, which the peak search's neighbour reads rely
  on (design review V3), and a group's lanes write one map macro a word at a
  time.

Gain groups
  The neighbours h - 1 and h + 1 are consecutive delays on the other phase.
  They form the first gain group, led by h - 1, and h follows alone in the
  second. At h = 0 the groups are {0} and then {1}, and at h = 255 {254} and
  then {255}, one lane each, which is one group more than release 1.3.

Cancellation
  Cancellation reads and writes whole blocks of both phases. Its first read,
  which only loads the code generator, has ``rd_half`` 0 and enables no
  macro. Its tag still returns three cycles after the grant.

SRAM wrapper
  ``sram_512x64`` takes a reset and ``req_half``, whose bits drive the upper
  and lower 32 bits of ``A_BM``. The registered enable and both read flags
  stay on the free-running clock and are cleared by reset, so ``A_MEN`` is 0
  from reset and falls in the cycle after the last access (design review
  U1). The write flag, address, data and half registers share one clock
  gate, enabled by a request or by the registered enable, so they take the
  inputs of the first idle cycle and then hold. Request timing and the read
  register at the macro are release 1.3's. The energy map writes whole words.

Lane input register
  Each lane's 256-bit input register loads only in a cycle in which a search
  or gain-group read returns (user 0 in the tag), through its own clock gate,
  instead of every cycle.

The step table of Search sequence holds, with a pass taking
2 ceil(L / 2) x 257 + 100 cycles for odd L. At even L a pass has release
1.3's number of groups, and a detection at h = 0 or 255 stays within its
step's two gain groups. The figures below are from the locked bench's ready
and floors runs on the derivative's RTL, and from its workload run.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - derivative
     - release 1.3
   * - ``ready``
     - full-length search, cycles to the two end records (budgets 37,217
       and 74,409)
     - 37,121 and 74,213
     - 37,121 and 74,213
   * - ``floors``
     - search at L = 1 with four detections in each pass, cycles
     - 5,707
     - 4,191
   * - ``floors``
     - search at L = 65 with four detections in each pass, cycles
     - 42,699
     - 42,203
   * - ``workload``
     - ``latency_cycles``
     - 79,836
     - 79,836
   * - ``workload``
     - reads of each buffer macro in one search
     - 34,952
     - 68,880

The workload's searches run at L = 128 with four detections in pass 1. Two
passes read each buffer macro 32,896 times, and each pass-1 detection adds
one gain group and 257 cancellation reads.

What stays from release 1.3:

- ports, pins, registers and record formats, FLOOR_1, FLOOR_2 and
  ERROR_WRAP included, and the records that a search gives
- the search arithmetic, the energy map and the peak search
- the step table, the latency bound and ``LANES`` = 2
- this document's figures for release 1.3's levels

``LANES`` = 3 is not supported. The lanes of a group would span three
delays, so the shift would reach 17, one chip past the two blocks that a
lane holds.

The locked bench runs unchanged on the derivative's RTL, with release 1.3's
runs. The unit bench ``tests/unit_lp/sample_buffer_lp_tb.sv`` (``make
lp-unit``) checks the map with a write and read of each chip of a word, the
macro enables of each phase and ``A_MEN`` in, after and between accesses.
``make lp-unit-cases`` runs it on two broken copies (two slots of the map
swapped, the enable without reset) and expects it to fail on both.
