=========================
Brodick-CFR specification
=========================

Brodick-CFR lowers the crest factor of one transmit path of the radio SoC. It
takes complex samples from the carrier combiner, cuts them into 256-sample
windows that overlap by half, and cleans each window twice with the same engine.
In each pass the clipper takes the part of the signal above a programmed
magnitude as clipping noise, the forward FFT moves that noise into bins, every
bin is weighted by a programmed mask, the inverse FFT brings the shaped noise
back, and the subtractor takes it off the delayed signal. The weights spend each
carrier's EVM budget and zero the out-of-band bins. The central 128 samples of
each twice-cleaned window go on to the DPD block.

The block is one flat level, ``brodick_cfr``, in ASAP7 at 1.0625 GHz (941.176 ps),
with ten SRAM macros and an estimate of 52,000 cells. The ports and registers are specified
in the interface specification, and the SoC's side in the integration notes.


Design
======

The engine streams one sample a cycle. Both iterations of a window run through
one clipper, one forward FFT, one weighting stage, one inverse FFT and one
subtractor, and the iteration control interleaves windows so that the engine is
never idle while input is waiting. A signal memory of two single-port macros
holds the input hops, the results of the first iteration and the output until the
DPD takes it.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 20 48 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - input
     - ``cfr_input``
     - in_* handshake, 16-entry FIFO, two samples a word, hop writes, flush padding
     - 1,500
   * - iteration control
     - ``cfr_iteration``
     - slot schedule, bubbles, stall, signal-memory frame and addresses, window tags
     - 2,500
   * - clipper
     - ``cfr_clipper``
     - power, reciprocal square root, scale, noise is x minus clip(x)
     - 7,000
   * - forward FFT
     - ``cfr_fft_dif``
     - radix-2^4 single-path delay feedback, natural in, bit-reversed out
     - 13,000
   * - bin weighting
     - ``cfr_bin_weight``
     - real weight per bin and iteration from the window's mask bank
     - 2,500
   * - inverse FFT
     - ``cfr_fft_dit``
     - radix-2^4 single-path delay feedback, bit-reversed in, natural out
     - 13,000
   * - subtractor
     - ``cfr_subtract``
     - delayed signal minus shaped noise, saturated to 16 bits
     - 1,200
   * - output
     - ``cfr_output``
     - output read stream from the signal memory, small FIFO, out_* handshake
     - 1,000
   * - registers
     - ``cfr_axi_regs``
     - AXI4-Lite slave, control and status, mask window
     - 2,500
   * - TAP
     - ``cfr_tap``
     - TAP controller (IEEE 1149.1 state machine), IDCODE, BYPASS, MBIST
       registers
     - 600
   * - MBIST
     - ``cfr_mbist``
     - one March C- controller, a collar per SRAM with local compare
     - 3,500
   * - capture bus
     - ``cfr_capture_pipe``
     - 192 bits of the DPD capture bus, two clk_core stages, scanned
     - 450
   * - wrappers
     - ``cfr_sram_*``, ``cfr_clock_gate``, ``cfr_sync``
     - SRAMs with their MBIST muxes, clock gates, synchronizers
     - 1,000

The estimates add up to about 49,750 cells before scan, clock tree and repair,
against the 52,000 of the specification. The FFT component width ``FFT_WIDTH``
moves the total the most and may be set from 18 to 22 without changing the
throughput. It is 18, which synthesizes to 55,995 cells against 60,391 at 20
and 62,528 at 22 (run 05). Width 18 needs the FFTs' own halving schedule (FFT
numerics, section Scaling and rounding), so that no 16-bit input can overflow
the forward FFT. The measured 55,995 replaces the estimate. It includes an
inverter behind most registers, because synthesis keeps each register's RTL
polarity for the sign-off rtl check (run 05). Release 2.0's memory bypass
for scan brings it to 57,613 (run 10).


Engine data flow and the noise path
===================================

A pass is 256 consecutive engine cycles that carry positions 0 to 255 of one
window at one iteration, or nothing (a bubble). Passes follow each other without
a gap, so every FFT stage sees a continuous stream and gets a ``start`` pulse
exactly every 256 cycles. With t0 the engine cycle at which position 0 of a pass
is at the clipper input, the units line up as follows.

.. list-table:: Latency of each point, position or index 0
   :header-rows: 1
   :widths: 60 40

   * - Point
     - Engine cycle
   * - clipper input (sample and clip level)
     - t0
   * - clipper output, forward FFT input
     - t0 + 24
   * - forward FFT output (bit-reversed), weighting input
     - t0 + 294
   * - weighting output, inverse FFT input (bit-reversed)
     - t0 + 300
   * - inverse FFT output (natural order), subtractor noise input
     - t0 + 570
   * - subtractor output
     - t0 + 572

Each FFT needs its whole block before its first output, so 255 of its 270 cycles
are the block itself and 15 are pipeline. The noise path L runs from the clipper
input of a position to the write of its result into the signal memory. Results
are written two words at a time, in the result writer's own cycle of the memory
frame, and we budget 8 cycles for that alignment.

.. list-table:: Noise path budget
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Cycles
     - Pipeline
   * - clipper
     - 24
     - 24
   * - forward FFT
     - 270
     - 15
   * - bin weighting
     - 6
     - 6
   * - inverse FFT
     - 270
     - 15
   * - subtractor
     - 2
     - 2
   * - memory alignment
     - 8
     - 8
   * - **L**
     - **580**
     - **70**

The specification allows L up to 640. The RTL uses 5 of the 8 alignment
cycles (Control cluster, section Streams). A window's second iteration starts
768 cycles after its first (see the slot schedule below), so every result is in
memory well before iteration 2 reads it, and the exact margins between the
streams are derived in the control cluster section. Because a pass is exactly
64 four-cycle frames and stalls last whole frames, each stream keeps a fixed
phase in the frame, so the alignment is a constant and not a range.

.. include:: fft_numerics.rst

.. include:: datapath_numerics.rst


Windows, hops and the slot schedule
===================================

A hop is 128 new input samples. Window n is hop n-1 followed by hop n, in
positions 0 to 255. One pass of one window takes a slot of 256 cycles, and every
window needs two passes, so a hop costs two slots. Even and odd slots
alternate. Even slot 2n carries iteration 1 of window n, and odd slot 2n+3
carries iteration 2 of the same window.

.. list-table:: Slot schedule (S is the start of slot 2n)
   :header-rows: 1
   :widths: 15 20 65

   * - Slot
     - Starts at
     - Pass
   * - 2n
     - S
     - window n, iteration 1
   * - 2n+1
     - S + 256
     - window n-1, iteration 2
   * - 2n+2
     - S + 512
     - window n+1, iteration 1
   * - 2n+3
     - S + 768
     - window n, iteration 2

The engine therefore takes 128 new samples every 512 cycles, which is
1.0625 GHz / 4 = 265.6 MS/s. That is 8.1% above the composite rate of
245.76 MS/s. At the composite rate a sample arrives every 4.323 cycles and a hop
every 553.4 cycles.

An even slot whose hop is not yet complete in the signal memory, or that finds
RUN clear, is a bubble. The odd slots go on regardless, so windows already in
flight still finish. At the composite rate the share of bubbles is
1 - 512 / 553.4 = 7.5%, about one even slot in 13.4. The phase between a hop's
arrival and the next even slot moves by 41.4 cycles a hop, so it sweeps the
whole 0 to 511 cycles, and each bubble resets it by 512.

The life of window n, counted from S, is the main timing rule of the design.
The cycles follow from the stream timing in the control cluster section and
assume no stall.

.. list-table:: Window n, from the start S of its first pass
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - S - 9
     - the slot is decided, so RUN and a complete hop n start the window, and CLIP_LEVEL and BANK_SEL are sampled
   * - S
     - iteration 1 starts
   * - S + 294 to S + 549
     - weighting reads the window's mask bank for iteration 1
   * - S + 577 to S + 829
     - iteration 1 results are written (E for positions 0 to 63 and 192 to 255, C for 64 to 191)
   * - S + 768
     - iteration 2 starts, its clipper stream reading the iteration 1 results from S + 764
   * - S + 1062 to S + 1317
     - weighting reads the mask bank for iteration 2, last use of the bank
   * - S + 1409 to S + 1533
     - iteration 2 results of positions 64 to 191 are written over C in place
   * - after S + 1409
     - the output stream reads the window's 128 output samples from C, each word once it is written
   * - S + 1962
     - last output read when the DPD takes samples at the composite rate (derived)

The output of window n is its positions 64 to 191 after iteration 2, so
consecutive windows tile the stream. After the datapath reset hop -1 reads as
zero. The output is therefore the cleaned input delayed by 64 samples, and its
first 64 samples are the cleaned zeros of hop -1.


Signal memory
=============

The signal memory is ``u_sig0`` and ``u_sig1``, two 256 x 64 single-port macros
with two samples in each word. Word address bit 0 selects the macro, so every
sequential stream alternates between the two. The 512 words form eight regions
of 64 words, each holding 128 samples: four hop regions H0 to H3 for the input,
three central regions C0 to C2 for the iteration 1 results of positions 64 to
191 and then the output, and one edge region E for the iteration 1 results of
positions 0 to 63 and 192 to 255. The region map, the address of every word and
the margins between the streams are given in the control cluster section below.

A hop region is released word by word as window m+1's subtractor reads hop m,
and the input writer fills hop m+4 behind that read. The subtractor reads a
sample a cycle and the writer writes at most one every two cycles, so once the
writer is behind the release it never catches up with it.

The macros run a fixed frame of four cycles, which never stops, not even during
a stall. In each frame the clipper read, the subtractor read and the result
write each get one access to each macro, which moves one sample a cycle for
each of them. The fourth access goes to the input writer and the output reader
in alternate frames, one sample every two cycles for each. Every cycle of both
macros is booked. A stream whose pass is a bubble leaves its access unused, and
no stream ever takes another's.


Mask banks
==========

The masks are ``u_mask0`` and ``u_mask1``, two 256 x 32 single-port macros used
ping-pong. Word k holds bin k, with the iteration 1 weight in bits 15:0 and the
iteration 2 weight in bits 31:16. Software addresses bins by natural number,
and the engine reads them in bit-reversed order as the forward FFT delivers them.

The bank is sampled with BANK_SEL when iteration 1 of a window is decided and
travels with the window to its iteration 2, whose weighting reads the last bin
at S + 1317. A bank is in use while any of these holds:

* RUN is set and BANK_SEL selects it,
* a window tagged with it still has bins to read in the weighting stage,
* MBIST runs.

The first condition matters when the input pauses. Without it, the selected bank
would read as free while no window is tagged, software could start rewriting it,
and the next window would start on a half-written mask. An access to a bank in
use gets SLVERR and leaves the bank unchanged. The engine and software
therefore never reach one bank in one cycle, and the mask wrapper carries an
assertion that they don't.

For example, software that wants new weights writes them into the free bank,
then flips BANK_SEL. Windows that started before the flip keep the old bank, and
the old bank shows free in STATUS 1,326 cycles (1.25 us) after the last window
that selected it started, ready for the next update.


Output buffer and stalls
========================

The engine produces a window's 128 output samples in 128 cycles, but the DPD may
take them as slowly as the composite rate. The output therefore stays in its C
region and is read out by the output stream at up to one sample every two
cycles, until window m+3 overwrites C(m mod 3) with its iteration 1 result. The
slack this leaves at the composite rate for further DPD delay is derived in the
control cluster section (Stall).

Only when the output falls further behind does the engine stall. One registered
enable, ``engine_enable``, stops the engine clock through the engine clock gate
for whole frames. This freezes every engine register, every engine memory access
and the slot counters, while the frame counter, the input and output streams and
the holding registers keep running on clk_core. The input side never stalls the
engine.

A stall must not lose a read that is in flight. The mask and delay-line
wrappers give the engine read ports that keep their data over any stall
(Test logic, section Stall-safe reads). On the signal memory each stream has
its own holding register on clk_core, which loads only in the cycle after that
stream's own access and holds the word until the engine takes it.

That slack is counted from each window's own results. A sink that takes
samples at exactly the composite rate also inherits the wait of each hop for its
even slot, which sweeps 0 to 511 cycles. By our estimate the buffer can then be
a few tens of cycles short at the worst phase, and the engine stalls for a few
frames. Such a stall takes the place of bubble time and would have to last about
430 cycles before it held back a hop region long enough to stop the input. This
estimate is checked by the composite run.

.. include:: control.rst


Memories
========

.. list-table:: SRAM macros (sizes from the kit's LEF)
   :header-rows: 1
   :widths: 28 22 14 20 16

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Area (um2)
   * - ``u_sig0``, ``u_sig1``
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - 2 x 702.2
   * - ``u_mask0``, ``u_mask1``
     - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42.0
     - 2 x 351.1
   * - ``u_fwd_delay128``, ``u_inv_delay128``
     - fakeregfile_128x64
     - 128 x 64
     - 8.36 x 33.6
     - 2 x 280.9
   * - ``u_fwd_delay64``, ``u_inv_delay64``
     - fakeregfile_64x64
     - 64 x 64
     - 8.36 x 28.0
     - 2 x 234.1
   * - ``u_fwd_delay32``, ``u_inv_delay32``
     - fakeregfile_32x46
     - 32 x 46
     - 6.08 x 16.8
     - 2 x 102.1
   * - total
     -
     -
     -
     - 3,341

The two-clock register files are the FFT delay lines of 128, 64 and 32. Both of
their clocks are clk_core. A delay line is written and read every engine cycle,
with the read address two ahead of the write address, so it never reads and
writes one address in the same cycle. The 32 x 46 macro holds 23 bits a
component, which bounds the width at that stage to FFT_WIDTH + 1. Delays of 16
and below are flops inside the FFTs.

The kit's models make a macro's output unknown while it is not enabled, so read
data is always registered in the cycle after the access, or saved over a
stall. The kit's register file models have the wrong ports, and the project
writes its own models for the three register files. Every macro sits in a wrapper
with its MBIST collar, and the functional and MBIST inputs meet in one mux right
at the macro pins. SRAM contents are never cleared by a reset.


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Period
     - Use
   * - clk_core
     - 941.176 ps (1.0625 GHz)
     - engine, memories, input and output streams, MBIST, capture bus, core side of the mask port
   * - clk_axi
     - 1882.353 ps (531.25 MHz)
     - AXI slave, CTRL and CLIP_LEVEL
   * - tck
     - 20 ns (50 MHz)
     - TAP only, asynchronous to both
   * - clk_engine
     - gated from clk_core
     - every engine register and engine memory access

clk_axi is divided from clk_core in the SoC's clock controller and enters on its
own port, with its rising edges on every other clk_core rising edge. We time the
two clocks together, so a path from clk_core to clk_axi gets one core period, and
their trees are balanced to the same insertion delay. Signals cross between them
without synchronizers. The engine clock gate is enabled by ``engine_enable`` or by
the datapath reset, so the engine clock runs during a reset and the synchronous
resets take effect.

tck is asynchronous. The MBIST start command crosses into clk_core through a
two-flop synchronizer, and the status crosses back the same way, with the data
held stable and qualified by the synchronized flag.

There is one reset for each clock. ASAP7 has no scan flop with an asynchronous
reset, so every scanned flop resets synchronously, and clk_core and clk_axi must
run while their resets are asserted. ``rst_core_n`` and ``rst_axi_n`` pass through
a two-flop synchronizer in their own domain, which gives ``core_rst_n`` and
``axi_rst_n``. The datapath reset ``engine_rst_n`` is a clk_core register that is
low while either is asserted or while MBIST runs. The TAP must reset without tck
(IEEE 1149.1), so its flops, which are off the chains, are reset directly by
``trst_n``, at assertion and at release, with no synchronizer. A synchronizer on
the release would keep the TAP in reset for two tck edges after trst_n rises,
and a test program that starts its sequence at once would be two edges out of
step. The SoC holds TMS high while trst_n rises, so a tck edge near the release
leaves the TAP in Test-Logic-Reset whichever way it falls. In scan mode the TAP
is held in reset too.

What each reset alone clears and keeps, and the outcome at the ports for a
transfer already accepted and for an access in the first cycle after the reset
ends, is given in the interface specification (section Resets of one domain).


Speed grades
============

One RTL and one layout serve two speed grades. The 1.25 GHz grade is for
radio units whose carrier combiner delivers a 307.2 MS/s composite, which
needs 4 x 307.2 = 1,228.8 MHz at four cycles a sample. Ports, pin places,
outline, registers, test access and every count in cycles are the same in
both. The layout is closed against the faster grade's constraints, whose
budgets are tighter everywhere, and it is signed off under both grades'
configurations, ``brodick_cfr`` and ``brodick_cfr_1250``. The constraints of
every mode take the grade's periods and port budgets from one table
(``constraints/grades.sdc``), chosen by ``CFR_GRADE``.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - clk_core period
     - 941.176 ps
     - 800 ps
   * - clk_axi period (edges on every other clk_core edge)
     - 1,882.353 ps
     - 1,600 ps
   * - tck, scan shift
     - 20 ns, 10 ns
     - 20 ns, 10 ns
   * - throughput, 128 samples per 512 cycles
     - 265.6 MS/s
     - 312.5 MS/s
   * - composite rate, cycles a sample
     - 245.76 MS/s, 4.323
     - 307.2 MS/s, 4.069
   * - even slots that are bubbles at the composite rate
     - 7.5% (1 in 13.4)
     - 1.7% (1 in 59)
   * - samples in and in_ready, 40%
     - 376 ps
     - 320 ps
   * - samples out and out_ready, 45%
     - 424 ps
     - 360 ps
   * - capture bus each way, 50%
     - 470 ps
     - 400 ps
   * - AXI, 45% of clk_axi
     - 847 ps
     - 720 ps
   * - TAP and scan ports
     - 40% of their period
     - 40% of their period
   * - SRAM power, 256x64 and other macros
     - 2.0 and 1.2 mW
     - 2.353 and 1.412 mW (scaled with the access rate)
   * - noise path, clipper to subtractor
     - 580 cycles
     - 580 cycles

Timing at 800 ps
----------------

Release 2.0's netlist, synthesized for 941 ps, misses 800 ps by up to
118.5 ps once placed, in the twiddle and W16 multipliers, the weighting, the
clipper's Newton step and the bypass banks of the inverse FFT's delay lines
(run 13). The same RTL synthesized for 800 ps misses by 5.7 ps at most, with
RVT and LVT cells alone, and repair closes it after the clock tree. The
earlier figure measured the cell choice of the slower grade, not the depth of
the logic, so no pipeline stage was added. The noise path stays at 580
cycles, and the model and the unit benches are unchanged.

Synthesis maps to RVT and LVT only. The flow's repair may use SLVT after
placement, and so may a routed ECO, both only on failing paths, under a working
ceiling of 20% of the cells that keeps 5 points of the specification's 25% for
a last ECO. A threshold swap is kept only if every arc through the cell
keeps its hold margin at FF in every mode, since a flop made SLVT gives about
14 ps less clock-to-output at FF and can break a hold check behind it. The
closing layout needed no SLVT cell (run 14), so the swap rule was not
exercised.

The flow constraints leave scan_mode free besides scan_en, so repair times the
capture paths through the bypass banks together with the functional ones.
Sign-off carries scan_mode = 0 through the banks' clock gates in func and
mbist, so capture is the only mode that checks the 540 bank inputs.

Input FIFO at 307.2 MS/s
------------------------

A hop region of the signal memory is freed word by word as the subtractor of
window m+1 reads hop m, L cycles and more after the window starts. At
307.2 MS/s a hop takes 520.8 cycles, 8.8 more than two slots, so the time
from a hop's completion to the start of its window shrinks by 8.8 cycles a
hop until an even slot finds its hop incomplete and runs empty. Just after
such a bubble the window starts almost a whole slot after its hop completed,
and hop m+4 starts to arrive about 530 to 540 cycles after window m+1
started. Its samples queue in the input FIFO until the subtractor frees the
first words of hop m's region, so the queue grows by one sample every 4.069
cycles of noise path beyond that point. With L = 580 this estimate gives 10
to 12 samples.

Traced cycle by cycle in the rate bench, the worst bubble placement has the
first sample of hop m+4 arrive 522 cycles after window m+1 starts, and the
input writer takes its first word 570 cycles after that start, once the
subtractor has read word 0 of hop m, so 12 samples queue, the top of the
estimate. The packer holds 3 of them, so the FIFO itself fills 9 of its 16
entries. The bench reaches that in every seed, because its 1,664 hops move
the bubble through every placement, and a FIFO of 8 entries loses a sample
there (design review, row 38). With 16 entries the FIFO keeps 7 samples,
about 28 cycles of noise path, in reserve, so it allows a noise path of
about 608 cycles at this rate, less than the specification's 640, and the
iteration control's assertion holds the noise path to 600 cycles, so a later
stage that would overrun the FIFO fails the benches. A longer noise path
would need the FIFO derived again (32 entries cost about 512 flops).

Area budget
-----------

The faster grade keeps release 2.0's outline (189.432 x 135.540 um) and pin
table, so both grades drop into one SoC floorplan, and the routed utilization
must stay within the floorplan check's 53 +- 1.5 points. An outline derived
again at 53% from 54.5% would be about 26,400 um2, over the die-area goal of
both grades, so it is no fallback. Release 2.0 routes at 52.59%, which
leaves 1.9 points, about 460 um2 of routed cells, for the faster grade.

Synthesis for 800 ps costs that area, not pipeline flops. At the default
effort it gave 11,698 um2 of cells and macros with the flow constraints,
404 um2 over release 2.0, and that layout routed at 54.55%, just outside the
budget (run 14). At maximum effort with the area goal synthesis gives
11,367 um2, and the layout routes at 53.65% (64,666 cells, 43.3% LVT). The
floorplan check plans the routed figure from the placed cells with a growth
of 4% to routing (3.5% measured at 800 ps, 2.4% in release 2.0).


.. list-table:: Timing modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_mode
     - scan_en
     - Clocks and state
   * - func
     - 0
     - 0
     - functional periods, MBIST logic idle
   * - shift
     - 1
     - 1
     - clk_core and clk_axi at 10 ns from the tester, tck at 20 ns, TAP held in reset
   * - capture
     - 1
     - 0
     - functional periods, launch on capture
   * - mbist
     - 0
     - 0
     - functional periods, the memories driven by their collars

All four modes are closed at the slow corner for setup and at the slow and fast
corners for hold, with the uncertainties of the specification (setup 30 ps on
clk_core and 55 ps on clk_axi, hold 8 ps).


Power
=====

Release 4.0 takes power out of the block without changing its function,
ports, pin places, outline, registers, test access, latency or throughput.
One RTL and one layout still serve both grades. Eight copies of the faster
grade drew about 415 mW at the workload in release 3.0, and most of what was
not SRAM was clock.

Where the power went
--------------------

Sign-off power of release 3.0 at the base grade was 44.14 mW (TT, the locked
testbench's workload). Run 16 breaks it down by group from the sign-off
run's power per instance:

.. list-table:: Release 3.0 at 1.0625 GHz
   :header-rows: 1
   :widths: 50 15 15

   * - Group
     - mW
     - Share
   * - SRAM macros (the specification's figures)
     - 13.65
     - 31%
   * - registers (10,625)
     - 15.38
     - 35%
   * - clock tree (576 cells)
     - 5.86
     - 13%
   * - repair and hold buffers
     - 2.22
     - 5%
   * - combinational cells and the rest
     - 7.04
     - 16%

A register whose clock runs costs about 1.53 uW with its data still (1.80 uW
at 1.25 GHz), almost all of it internal power of its clock pin, and each
clock sink carries about 0.55 uW of the tree. So a register that is clocked
only when it loads saves nearly all of its power. The block had 13 clock
gates, the engine gate stayed open through the workload, and 2,583 registers
loaded through a hold mux on a flop clocked every cycle.

Targets
-------

Workload power must be at most 40.6 mW at 1.0625 GHz and 47.7 mW at
1.25 GHz, 8% below release 3.0 (12% of the power outside the SRAMs). Every
other figure of release 3.0 holds: sign-off in every mode at both grades,
the outline (die area at most 25,700 um2) and pin table, routed utilization
53 +- 1.5 points, the SLVT cap, the drop limit and each grade's SoC share,
stuck-at test coverage of at least 98%, 16 chains within 2%, MBIST at speed,
the noise path and the rate bench. The clock tree's insertion delay at SS
(260.9 ps in release 3.0) must not grow.

Clock gating
------------

Each group of registers that loads on one enable, eight bits or more, and
whose enable is low in most cycles of the workload has a clock gate in the
RTL, a ``cfr_clock_gate`` with scan_en as its test enable, and lost its hold
mux. The duties below are the enables' static probabilities in the sign-off
workload, read by ``scripts/power_groups.py`` from the activity of the
gate-level run (run 18). The delay-line words of the next section add 44
gates and 1,628 registers, with duties of 0.067 (15 words) and 0.143
(7 words).

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 16 36 12 12 24

   * - Unit
     - Group
     - Registers
     - Gates
     - Enable and duty
   * - u_input
     - FIFO words
     - 512
     - 16
     - push to the word, 0.007
   * - u_input
     - packer word and low sample
     - 96
     - 3
     - a sample accepted, 0.05
   * - u_output
     - FIFO words, a gate per sample
     - 256
     - 8
     - word written to the entry, 0.013
   * - u_output
     - out_data
     - 32
     - 1
     - sample loaded, 0.11
   * - u_iteration
     - holding registers, a gate per half
     - 256
     - 8
     - capture of the read, 0.08 to 0.11
   * - u_iteration
     - slot-table entries
     - 168
     - 4
     - decision for the slot, 0.002
   * - u_iteration
     - result pair, write data, plan and write registers
     - 220
     - 8
     - one phase of the frame, 0.25
   * - u_iteration
     - result_low
     - 32
     - 1
     - two phases of the frame, 0.5
   * - u_iteration
     - shared-slot request and write data, output word
     - 147
     - 5
     - frame phase 2 or a capture, 0.05 to 0.25
   * - u_regs
     - write, read, read data and the clip-level lanes
     - 124
     - 7
     - an AXI access, below 0.06
   * - u_mask_port, u_mask0, u_mask1
     - mask read data, saved read data
     - 96
     - 3
     - an access ending, a stall after a read, below 0.03

Groups whose enable is high nearly always are left alone: the mask read
registers and the delay-line wrappers' read registers, which load on every
engine cycle. The TAP (on tck) and the MBIST sequencer (behind its own gate)
are left alone too, since a gate there only adds cells (design review,
finding 30). The capture bus has no valid, and the engine pipelines load
every cycle of the full-rate workload, so neither is gated.

Every gated group is 42 registers or fewer, since 64-bit words have a gate
per half. This keeps each gate's own tree to one level of leaves.

Addressed delay lines
---------------------

The 16-word and 8-word flop delay lines of both FFTs shifted every word
every engine cycle. Each is now DEPTH - 1 words written in turn, each behind
its own gate on a one-hot write pointer, and the word about to be
overwritten is read into the output register in the same cycle. A sample
written in cycle t is read in cycle t + DEPTH - 1 and leaves the register in
cycle t + DEPTH, so the delay in cycles and the flop count stay (the pointer
adds 15 or 7 flops a line, 44 in all). Only one word and the output register
load in a cycle, and the 15:1 read mux sits between flops, off the FFT's
longest paths. The lines of four words and less still shift. The FFT unit
benches check every line's delay against its input on every cycle.

Gates of engine registers
-------------------------

Registers on clk_engine freeze for whole frames in a stall. A gate of its own
behind the engine gate would put two gates in a row into their clock, and
the tree builder would then delay every other register by that gate and a
leaf level: 325 ps of insertion at SS against 281 ps at the same stage of
release 3.0 (run 17). The gates of engine registers therefore run from
clk_core ahead of the engine gate and take its enable into their own
(``engine_enable | ~engine_rst_n``, the engine gate's own), so a stall still
freezes them (design review, finding 28).

Clock tree
----------

Each gate with up to 100 registers is moved to the centre of its registers
before the tree is built (mean offset from 15.2 to 0.9 um). The engine gate,
which roots a tree of thousands, stays where placement put it. Leaf
clustering and the leaf buffer were chosen from a trial of seven settings at
the tree stage (run 17, ``make cts-trial``), and the builder's own clustering
with BUFx8 leaves was kept. Small gates driving their registers without a
tree of their own lowered insertion by 11 ps but left 92 ps of slew at SS, so
every gate keeps a tree. Clusters of 16 lowered insertion by 17 ps for
0.98 mW, most of the margin to the power goal.

Every gated branch still carries its gate and one leaf level more than an
ungated one, and the builder delays the ungated branches to match, so
insertion at SS grew from 261.8 to 284.2 ps (layout check, run 18). The
plan's bound that it must not grow is missed, and the integration notes give
the new figures.

Result
------

The closing layout draws 38.94 mW at 1.0625 GHz and 45.80 mW at 1.25 GHz,
5.20 and 6.12 mW less than release 3.0 (11.8%), and meets both goals (run
18). Registers take 4.07 mW of the base grade's saving, the tree 0.91 mW and
repair buffers 0.21 mW, and the gates add 0.07 mW. Every other figure of
release 3.0 holds but the tree's insertion delay (section Clock tree). The
engine's 5,291 ungated registers and their tree, 11.47 mW, are now the
largest share outside the SRAMs, and only a workload with engine bubbles
would let the engine gate save any of it.

Hazards
-------

* Reset. A register with a synchronous reset behind a gate has the gate open
  while reset is asserted (slot entries, AXI and mask registers). The unit
  benches assert each reset alone in mid-traffic and access the unit in the
  first cycle after it.
* Port registers. The FIFO words take in_data and out_data leaves from a
  gated register. The tree balances them with the rest, and sign-off's
  check of port registers against the mean arrival holds them.
* Engine stall. See above; the control bench checks that no gated engine
  register sees an edge in a stall and that a load due in a stall happens
  in the first engine cycle after it.
* Hold at the ports. Without its hold mux a register fed from a port loses
  that delay at FF (axi_wdata into the AXI write group, in_data into the
  FIFO words). Hold repair pads those ends at their registers, inside the
  port budgets, and the hold buffers are counted by cause in the run record.
* Enable timing. A gate's clock arrives earlier than its registers' by the
  subtree behind it, so its enable has less than a period. Clock-gating
  checks stay on in every mode of both grades.
* Hold between gated and ungated registers, and in shift, where scan_en
  opens every gate and chains pass from one gate's registers to another's.
* Test. A gate's enable logic is observed only through the registers behind
  it, and its test pin through the chain test.
* Measurement. The workload is the locked testbench's, unchanged, at each
  grade's period, so any gain is the design's.


Test
====

Every flop outside the TAP is scanned, the capture-bus stages included. The TAP
holds the test state, so its own flops stay off the chains and are tested
through the TAP. Sixteen chains are stitched in placement order after the first
global placement, with lengths within 2% of each other. A DLLx1 lockup latch sits
wherever a chain passes from one clock to the other, and no chain ends on the
first stage of a synchronizer. The clock gates are ICGx1 cells behind
``cfr_clock_gate``: the engine clock, the MBIST controller's march clock, the
TAP's shift register, from release 2.0 one for each memory bypass bank, and
from release 4.0 the 108 gates of section Power. All but the TAP's take
scan_en as their test enable, and the TAP's takes scan_mode, so shift clocks
every chain flop. From release 2.0 the logic around the SRAMs is reached by scan
through a memory bypass in each wrapper (section Memory bypass for scan), and
the chains hold 10,560 flops, 660 in each. The 44 write-pointer flops of
release 4.0's addressed delay lines make 10,604, 662 or 663 in each.

One March C- controller tests all ten SRAMs at speed on clk_core, one after
another, with the solid background and six alternating ones, so that a short
between two bits of one word shows. The test started from the TAP halts the
engine and drops the data in flight. March C- leaves its last background in
every memory, so after MBIST the engine stays halted, with RUN clear, until
software has rewritten the masks and set RUN again. The algorithm, the
backgrounds and the run time are given in the test logic section below.

.. include:: test_logic.rst


At-speed test
=============

Release 4.0's patterns grade stuck-at faults with one capture pulse, so a
part with a slow cell at 800 ps passes them, and every simulation of the test
logic on the routed netlist was zero-delay. Release 5.0 adds a
transition-delay pattern set, applied by launch on capture, and runs the test
logic's simulations with the layout's delays. Function, ports, pin places,
outline, registers, clock gates and test access stay as in release 4.0, and the
RTL does not change. The chains are stitched again by clock-gate domain, so
the layout is built again and signed off under both grades.

Fault model
-----------

Each cell pin of the stuck-at list carries a slow-to-rise and a slow-to-fall
fault, collapsed through buffers and inverters only. The project's fault
simulator grades them on the routed netlist with the classes of the
industry, as for stuck-at, and AU faults count against the coverage.

Launch on capture can never move a scan cell's SE pin or observe its SI pin,
and a clock pin's delay belongs to the tree, which timing sign-off covers. So
two classes are counted apart from the rest and given beside the bar's figure
with the figure over all faults:

* the scan path: SI and SE pins of the scan cells, the pins on the scan_en and
  scan_mode nets, the scan ports, the lockup latches and the scan_out gates;
* the clock pins: every pin on the clock network, the clock pins of flops,
  latches and gates and the tree's buffers.

A fault that only the chain test's shift cycles see is not detected at speed
and does not count. The macros stay black boxes with the bypass banks
selected by scan_mode, since MBIST tests the paths through them at speed.
Faults that only a port can launch or observe are untestable here, because
the tester holds the inputs and strobes no output between launch and capture.

Capture procedures
------------------

scan_en is not timed at speed (it has a multicycle of ten core periods), so
launch off shift is not possible. After the load scan_en falls, and at least
ten core periods later the procedure's pulses follow. The shift period of
10 ns gives that room at both grades (8.0 and 9.41 ns are needed). Every
relation that capture mode times is launched and captured at its functional
spacing: core to core, core to AXI and AXI to core one core period, AXI to
AXI two. The fault simulator's frames and the STIL timing both read the one
table of pulses, ``constraints/test_procedures.tsv``:

.. list-table:: Capture procedures (T is the grade's core period)
   :header-rows: 1
   :widths: 14 10 12 26 38

   * - Procedure
     - Pulse
     - Time
     - Clocks
     - Relations launched and captured
   * - stuck_at
     - 1
     - 0
     - clk_core, clk_axi
     - one capture, the stuck-at set
   * - loc_core
     - 1, 2
     - 0, T
     - clk_core, clk_core
     - core to core
   * - loc_axi
     - 1, 2, 3
     - 0, T, 2T
     - clk_axi, clk_core, both
     - AXI to core (0 to T), core to core and core to AXI (T to 2T), AXI to
       AXI (0 to 2T)

Inputs hold their values from the load to the unload and outputs are strobed
only in shift. Each clock gate's latch takes its enable in the low phase
before a pulse, so the simulator evaluates every gate per pulse from the state
at that time, and a group whose gate is shut at the launch cannot launch.
scan_mode, scan_en and the resets are static from launch to capture and the
TAP is held in Test-Logic-Reset with tck still, so no capture needs a mask.
The pattern generator checks that against the constraints (``make
exceptions``) rather than assuming it.

Targets
-------

Coverage. Transition test coverage must be at least 90% over every fault
outside the scan-path and clock-pin classes, on the closing layout. A bar over
all faults would sit above the ceiling: SI and SE of 10,604 scan cells are
42,416 faults, 12.4% of the list, and with stuck-at's AU and aborted faults
that leaves about 85.7%. Stuck-at coverage stays at 98% or more.

Capture power. The grid is signed off at 1.25 times the workload's power, so
no pattern's launch-to-capture cycle may draw more, which is 48.27 mW at
1.0625 GHz and 56.78 mW at 1.25 GHz on release 5.0's layout. The cap on
launch toggles is fitted to the power that the layout's power engine gives
for simulated capture windows. Fifteen windows a grade from run 22's first
set, 5 to 4,619 toggles in both procedures, fit the cells' power as 3.10 mW
plus 11.27 uW a toggle at 1.0625 GHz and 3.64 mW plus 13.25 uW a toggle at
1.25 GHz (r squared 0.992, a window at most 2.3 and 2.7 mW above the fit).
A toggle with its fan-out thus costs about 10.6 fJ, where the register alone
was taken at 0.3 fJ before. One window accessed all ten SRAMs, so their
whole figures, 13.60 and 16.00 mW, are added to every pattern. The bound
then allows 2,802 toggles at either grade, 2,602 with the largest excess
over the fit, and the cap was set at 2,600. The first windows had no point
between 1,000 and 3,750 toggles, though, and the set graded at 2,600 draws
38.7 to 40.7 mW in its cells at 1.0625 GHz where the line gives 32.4 mW. Its
worst window is 1.32 times the workload at both grades, so the cap fell
further, to 2,150 by a line through those windows. The release build graded
the netlist at that cap (96.21% over the functional faults, run 22), and its
worst windows drew 43.03 mW at 1.0625 GHz and 50.60 mW at 1.25 GHz, 1.11
times the workload, within the limit. The static drop scaled to them is
0.56% and 0.66%. The SRAMs that a window enables still add up to 9.2 mW of
the 13.6 mW the cap allows for at the base grade, since the simulator does
not know which macros a pattern enables.

Shift hold. At most 500 hold buffers on shift paths, against 1,712 in release
4.0 and 420 in release 3.0.

Tester time. Both sets at both grades' capture periods with the 10 ns shift,
given in the test program notes.

Every other figure of release 4.0 holds: sign-off under both configurations in
every mode, the outline and die-area goal, the pin table, utilization 53 +-
1.5, the SLVT cap, the drop limits, the power goals (40.6 and 47.7 mW), 16
chains within 2%, the noise path and the rate bench.

Chains by gate domain
---------------------

Chains are stitched after the first global placement in serpentine bands,
one band per chain, with a lockup latch only where the clock changes. Inside a
band the flops of one gate domain (the first gate or clock port behind the
clock pin) are stitched in a row, and the domains follow each other along the
band by their centroid. A chain then changes domain only where its band
does, and a shift path that crosses the skew between two gated branches is
the exception rather than the rule. Lengths stay within 2%, and no chain ends
on the first stage of a synchronizer.

Simulation with the layout's delays
-----------------------------------

The SDF comes from the routed layout's parasitics at SS and at FF, one corner
a session. Every cell and macro master in the netlist gets a model with its
own paths and checks. The LVT and SLVT variants are made at run time from the
kit's RVT models, and the clock-gate, XOR and SRAM models carry specify
blocks (the SRAM figures are the kit's Liberty estimates). A run fails when
any instance is left without delays. The first stage of each synchronizer has
its checks turned off by instance, since its data is asynchronous by design,
and any other violation fails the run. Each run is made at SS and at FF:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Clocks
   * - chain shift of every chain
     - 10 ns
   * - MBIST, March C- on all ten SRAMs, clean and with a stuck bit
     - each grade's core period
   * - a serial sample of stuck-at and transition patterns
     - each grade's capture periods, 10 ns shift

A copy of the SDF with one cell on a tested path slowed past the period must
make the at-speed transition run fail on the expected bits, while the
stuck-at run with it still passes.

Hazards
-------

* Capture spacing. A procedure that captured an AXI end one core period after
  its launch, or a core end less than a period after, would fail good parts.
  The STIL timing and the simulator's frames come from one table.
* Unknowns over two pulses. Unknowns from the macros and the unreset flops off
  the chains spread further in two frames. The bypass banks keep the read data
  known in scan_mode, and what stays unknown is counted.
* Gates at launch. A group whose gate is shut at the launch cannot launch, and
  its enable often depends on other groups' state. Directed patterns set the
  enable as part of the launch condition.
* Chain wiring. Stitching by domain lengthens chain wires across the crowded
  middle, so congestion and the capture bus's tracks are checked at global
  route before detailed routing (``make capture-tracks``).
* Hold in shift still crosses domains where a band changes domain and where a
  chain changes clock, at FF.
* Run time. The transition grading and the delay-annotated runs go into the
  release build. CI keeps the fault simulator's self-test, extended to
  transition faults with a known answer.

First floorplan
===============

The outline is a rectangle of 1.4:1, long east-west, at 53% utilization. The
first plan started from the cell estimate and gave 168.4 x 120.3 um.

Spare cells
-----------

The layout flow adds 48 clusters of 13 spare cells (624 cells, 63.0 um2)
after the scan chains are stitched and before detailed placement. That is
0.7% of the scan netlist's cell area and 0.9% of the routed cells. The cluster
mix, the names and the use in a fix are given in the integration notes
(section Spare cells).

We place the clusters from the globally placed logic. The placed cells are cut
into six bands of equal cell count from south to north, and each band into
eight columns of equal count. That gives 48 shares of about 1,300 cells each,
small where the logic is dense and large where it is sparse, and a cluster
goes to the placed cell nearest the middle of its share. Since that cell is
logic, no cluster can land in a macro, its halo or an empty corner. Detailed
placement then finds legal sites for the cluster and the cells around it.

.. list-table:: Spread of the clusters after detailed placement
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - distance from a placed cell to the nearest cluster, median
     - 7.4 um
   * - the same, 95th percentile
     - 12.6 um
   * - the same, largest
     - 23.3 um
   * - cluster centre to the nearest logic cell, largest
     - 3.5 um
   * - spare cells inside a macro or its 2 um halo
     - none

The spare flops stay off the scan chains. A spare flop holds no state of the
design, so scanning it would test nothing the part needs. Putting it on a
chain would also tie every spare to the chain order and lengths that the test
program is given. Their clock is on clk_core instead of tied low, for two
reasons. A flop with a constant clock is an unclocked register in timing,
which the constraints check fails and cannot list. A spare on the tree also
needs no clock edit in a metal-only fix, which could not rebalance the tree.

Up to release 1.1 the outline was not grown for the spares. Sized with them,
the die moved ``u_inv_delay128`` 0.162 um east, and the router left about
480 violations at that macro's east pins, because no M3 or M5 track then
crossed them. From release 2.0 the floorplan puts every macro's pins on their
tracks whatever the outline (section Outline below), and the spares are
counted in the sizing at their 0.7% share.

RTL freeze
----------

The RTL was first frozen at commit 297492e. A reading of the first routed
layout then asked for the FFT width that comes nearest the specification's
cell count (design review, row 20), which changed the FFTs' halving schedule
and set FFT_WIDTH to 18 (run 05). The RTL is frozen again at commit e7fc0b0.
From here on an RTL change needs a reason from a report, a review or a failing
test, and it is recorded in a run record.

Release 1.0 was taped out in its base layers, so release 1.1 added
STATUS.CLIP_SEEN in metal only, with spare cells, as a patch and a script on
release 1.0's routed database (run 09, design review rows 24 to 27). Both
releases build from their own commits (release notes 1.0 and 1.1).

The stuck-at report of run 06 lifted the freeze. It gave 90.25% test
coverage, because 8.2% of the collapsed faults sit around the ten SRAMs: seen
only at macro inputs, set only by macro outputs, or needing a known macro
output. That is too low for production test at this speed, so release 2.0 is
a base-layer revision for test. It adds the memory bypass for scan (section
Memory bypass for scan) and takes STATUS.CLIP_SEEN into the RTL with release
1.1's behaviour, so the metal-only patches retire and the 48 spare clusters
are all free again for the next metal-only change. The release 2.0 RTL is
frozen again at commit 78f448a, the commit whose RTL passes the sign-off
function group, equivalence and the stuck-at bar (runs 10 to 12).

Release 3.0 adds the 1.25 GHz grade (section Speed grades). Its trial
(run 13) placed the frozen RTL against the 800 ps constraints, and once
synthesis aimed at 800 ps no path missed by more than 1% of the period, well
within the 5% that the freeze asks of a trial. No pipeline stage was needed,
so the RTL of release 3.0 is release 2.0's but for the bound of the
iteration control's noise-path assertion (600 cycles, section Input FIFO at
307.2 MS/s), which synthesis drops, so the netlist is the same. The RTL is
frozen again at 054fd53, and otherwise only the constraints, synthesis and
the layout flow changed.

Release 4.0 lifts the freeze for power (section Power). The gated RTL went
through three layouts on the way: gates of engine registers behind the engine
gate, then 64-bit groups split in halves, then the gates of engine registers
fed ahead of the engine gate (runs 17 and 18). On the last, placed timing at
800 ps with scan, the gates, derates and uncertainty missed by 0.9 ps after
the tree stage's repair (0.1% of the period) and met at global route, and
the routed
layout drew 38.94 mW at the base grade against the 40.6 mW goal. The RTL is
frozen again at fbb4b20.

Outline
-------

The outline comes from the measured synthesis of the frozen RTL (runs 10
and 11), 8,056 um2 of cell area. The floorplan script adds the growth of the scan flop
swap (770 um2) and an allowance of 6.5% (5.8% for the port buffers, the clock
tree and repair, as the routed layout of run 03 grew from the scan netlist,
and 0.7% for the spare cells), adds the 3,341 um2 of macros, and counts the
tap cells (0.108 um every 25 um of row, 0.43% of the core) at their share.
This plans (1.065 x (8,056 + 770) + 3,341) / (0.53 - 0.0043) = 24,235 um2 of
core, which rounds up to whole sites and rows and, with a 2.16 um margin for
the rings, gives the outline below (derived). Release 1.x had 186.732 x
133.380 um without the bypass and the spares' share. Kept for release 2.0,
that outline would have routed at about 54.9%.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 189.432 x 135.540 um (1.398:1, 25,676 um2)
   * - core
     - 185.112 x 131.220 um (24,290 um2)
   * - planned utilization, taps included
     - 52.9%

The macro pins are 24 nm squares on one long side, 24 nm from the macro's
own M4 rails. The router reaches a pin either along its M4 track from
outside, which is clean, or by a via up to an M5 track that crosses the pin,
with a 50 nm M4 patch for minimum area that it sometimes turned into the
rails. Which of the two it took depended on where the M5 tracks fell, so on
the outline: run 08 left about 480 violations at one register file, and a
trial in run 10 with the outline grown to 190.512 x 136.080 um about 630 at
two. The floorplan therefore places each macro on the site grid with every
pin's middle on an M4 track, both read from the database, and blocks M5 over
the pin column (two M5 tracks either side of it). The pins are then reached
along M4 alone, whatever the outline. The three outlines tried since
(runs 10 and 11) routed with no router marker.

Each scan bypass bank is held in an 8 um band beside its macro's pins,
outside the 2 um halo, by a placement region that other cells may share. The
observe paths from the pin mux into the bank and the read paths out of it
then stay short (the floorplan check allows 11 um from the pins).

Data flows west to east along the north half and back west along the south half.
In the sketch FD and ID are the forward and inverse delay lines.

.. code-block:: text

                         north: cap_in[191:0]
     +-------------------------------------------------------------+
     | SIG0 | clipper   FD128  FD64  FD32 |cap|  fwd FFT    | MASK0 |
     |      |  ------------------------>  | 1 | ----------> |       |
  W  |      |                             |   |  weighting  |       |  E
  in | input FIFO                         | c |     output FIFO     | out
     | iteration control                  | o |                     |
     | subtractor                         | r |  AXI, MBIST | MASK1 |
     | SIG1 |  <------------------------  | r | <---------- |       |
     |      |     ID128  ID64  ID32       |cap|  inv FFT    |       |
     +-------------------------------------------------------------+
          south: scan, TAP, clocks and resets, cap_out[191:0], AXI

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 32 22 46

   * - Macros
     - Edge
     - Placement
   * - ``u_sig0``, ``u_sig1``
     - west
     - north-west and south-west corners, pins facing east (mirrored), input
       FIFO, iteration control and subtractor between them
   * - ``u_fwd_delay128``, ``_64``, ``_32``
     - north
     - west of the corridor in stage order, next to their butterflies
   * - ``u_inv_delay128``, ``_64``, ``_32``
     - south
     - below their forward twins, in reverse stage order from the east
   * - ``u_mask0``, ``u_mask1``
     - east
     - north-east and south-east corners beside the weighting, pins facing west

The three macro stages of each FFT lie west of the middle, and the stages with
flop delays of 16 and below, with the twiddle multiplier, lie east of it. The inverse FFT's output reaches the subtractor beside the signal
memory, and the output stream runs east in two register stages to the output
FIFO at the middle of the east edge. Macros stay at least 5 um apart, with their
pins facing placeable area. None is turned by 90 degrees. All of them have their
pins on one long side, so a mirror is enough.

A corridor about 12 um wide is kept free of macros down the middle of the die
for the capture bus. The first stage is placed near the north edge and the
second near the south edge. The bus runs on M5 and M7, both vertical, which
give 250 and 187 tracks in 12 um, and it may pass over macros, which block only
M1 to M4.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Pins
   * - west
     - in_data, in_valid, in_ready
     - 34
   * - east
     - out_data, out_valid, out_ready
     - 34
   * - north
     - cap_in
     - 192
   * - south
     - cap_out, AXI (106), TAP (5), scan (34), clocks and resets (4)
     - 341

The south edge holds 341 pins over 191 um, about 0.56 um a pin on M5 and M7.
The in_* and out_* pins sit in the middle of their edges, between the two
macros on each side, and cap_out lies below cap_in so that the bus runs
straight. From release 2.0 every pin keeps the edge, layer and order that
the pin placer gave release 1.0 (``flow/pins.tsv``), and the pins of each
edge move together with the outline by a multiple of both layers' track
pitches, so the SoC floorplan keeps its order of wires to every copy.

The power grid joins the M1 and M2 rails through straps on M5 to M7 to a mesh
on M8 and M9 that carries power alone (Layout flow, section Power grid).
Signal routing stops at M7. The supply comes from the VDD and VSS bumps over
the block, which are the sources in the drop analysis.


Budgets and risks
=================

.. list-table:: Budgets (derived)
   :header-rows: 1
   :widths: 34 36 30

   * - Budget
     - Derivation
     - Margin
   * - throughput
     - 128 samples per 512 cycles, 265.6 MS/s (312.5 MS/s at 1.25 GHz)
     - 8.1% over 245.76 MS/s (1.7% over 307.2 MS/s)
   * - noise path
     - 24 + 270 + 6 + 270 + 2 + 8 = 580
     - 60 cycles to 640
   * - signal-memory streams
     - stream times of the control cluster
     - every margin positive (Control cluster, Margins)
   * - input FIFO at the composite rate
     - 16 x 4.323 = 69 cycles of input against a wait of at most about 8
     - about 61 cycles
   * - input FIFO at 307.2 MS/s
     - at most 9 of 16 entries filled after a bubble (rate bench)
     - 7 entries, about 28 cycles of noise path
   * - utilization
     - (1.065 x (8,129 + 770) + 3,341) / 24,290 + 0.43% taps
     - 53.2% planned, 53.65% routed (release 3.0, run 14)
   * - SRAM power
     - 2 x 2.0 + 8 x 1.2 mW (2 x 2.353 + 8 x 1.412 mW at 1.25 GHz)
     - 13.6 mW (16.0 mW)

Static IR drop at 1.25 times the peak workload power must stay within 3% per
rail, so within 2.4% at the workload's own power. The plan estimated peak power
at 50 to 70 mW, 13.6 mW of it in the SRAMs. The first sign-off run (run 02)
measured 92.0 mW on the workload run over the 0.027 mm2 die, about 3.4 W/mm2, because
the sign-off adds the specification's SRAM power to the macro views' own
(60.8 mW of macro power in all). The M8 and M9 mesh needs wide straps, and
every bump over the block is a source.

The specification allows SLVT for at most 25% of the cells. The twiddle
multipliers, the clipper's multipliers and the MBIST muxes ahead of each SRAM
are pipelined for 941 ps with RVT and LVT cells first, and close at 800 ps
with the same stages once synthesis aims at that period (run 13).

The capture bus needs M5 to M7 tracks through a middle that the FFT paths
crowd, with 470 ps budgets at each end (400 ps at 1.25 GHz). Its stages sit
near their pins, and the corridor keeps macros out of its way.

Shift hold at the fast corner across clk_core, clk_axi and the capture-bus
flops is closed by the lockup latches and by hold repair with scan_en free in the
flow.

Port budgets count from the mean clock arrival at the registers, and sign-off
wants every register on a port path within 30 ps of that mean (or 5% of the
period). Port registers (capture stages, in_* and out_* registers, AXI port
registers) are kept off deep clock-gate branches and placed near their pins.
in_ready and out_ready take the budget of the interface each belongs to
(interface specification, section Ports), since the limits give none of
their own.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and the
uncertainties in, must come within about 5% of the period before a trial netlist
is accepted.

The cell count stays above the estimate of 52,000 (see Design above), because
the FFTs came out larger than planned and synthesis keeps each register's
polarity, which costs an inverter behind most registers.
Figures that rest on the kit's abstract or typical-only SRAM views are
estimates until sign-off.
