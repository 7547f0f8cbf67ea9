===================================
Brodick-CFR interface specification
===================================

Brodick-CFR takes a stream of complex samples on its west edge and returns the
same stream, cleaned and delayed by 64 samples, on its east edge. Software sets
the clip levels, the mask banks and the run state over AXI4-Lite, and the test
program reaches the memory test through a TAP (section TAP and MBIST). The
192-bit capture bus of the DPD adaptation block passes through from north to
south. This document gives everything seen at the ports and in the registers,
and the testbench is written from it.


Ports
=====

Every output on clk_core or clk_axi comes straight from a flop, and none
depends combinationally on an input. Port budgets are the time outside the block
for the clock period, counted from the mean clock arrival at the block's
registers. The table gives them for the 1.0625 GHz grade. The block also comes
as a 1.25 GHz grade with the same ports, pins and behaviour, whose budgets keep
the same share of the shorter period (section Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 9 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning and budget outside
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 1.0625 GHz
   * - clk_axi
     - in
     - 1
     -
     - south
     - AXI clock, 531.25 MHz, divided from clk_core, rising edges on every other clk_core rising edge
   * - tck
     - in
     - 1
     -
     - south
     - TAP clock, 50 MHz, asynchronous
   * - rst_core_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - rst_axi_n
     - in
     - 1
     - async
     - south
     - AXI reset, active low
   * - trst_n
     - in
     - 1
     - async
     - south
     - TAP reset, active low
   * - in_data
     - in
     - 32
     - clk_core
     - west
     - Q in 31:16, I in 15:0, two's complement, 376 ps
   * - in_valid
     - in
     - 1
     - clk_core
     - west
     - 376 ps
   * - in_ready
     - out
     - 1
     - clk_core
     - west
     - registered, 376 ps
   * - out_data
     - out
     - 32
     - clk_core
     - east
     - Q in 31:16, I in 15:0, registered, 424 ps
   * - out_valid
     - out
     - 1
     - clk_core
     - east
     - registered, 424 ps
   * - out_ready
     - in
     - 1
     - clk_core
     - east
     - 424 ps
   * - cap_in
     - in
     - 192
     - clk_core
     - north
     - capture bus from the north, 470 ps
   * - cap_out
     - out
     - 192
     - clk_core
     - south
     - capture bus to the south, two stages later, 470 ps
   * - axi_awaddr
     - in
     - 12
     - clk_axi
     - south
     - write address, 847 ps
   * - axi_awvalid, axi_awready
     - in, out
     - 1
     - clk_axi
     - south
     - 847 ps
   * - axi_wdata
     - in
     - 32
     - clk_axi
     - south
     - 847 ps
   * - axi_wstrb
     - in
     - 4
     - clk_axi
     - south
     - 847 ps
   * - axi_wvalid, axi_wready
     - in, out
     - 1
     - clk_axi
     - south
     - 847 ps
   * - axi_bresp
     - out
     - 2
     - clk_axi
     - south
     - OKAY or SLVERR, 847 ps
   * - axi_bvalid, axi_bready
     - out, in
     - 1
     - clk_axi
     - south
     - 847 ps
   * - axi_araddr
     - in
     - 12
     - clk_axi
     - south
     - read address, 847 ps
   * - axi_arvalid, axi_arready
     - in, out
     - 1
     - clk_axi
     - south
     - 847 ps
   * - axi_rdata
     - out
     - 32
     - clk_axi
     - south
     - 847 ps
   * - axi_rresp
     - out
     - 2
     - clk_axi
     - south
     - OKAY or SLVERR, 847 ps
   * - axi_rvalid, axi_rready
     - out, in
     - 1
     - clk_axi
     - south
     - 847 ps
   * - tms, tdi
     - in
     - 1
     - tck
     - south
     - 40% of the tck period
   * - tdo
     - out
     - 1
     - tck
     - south
     - changes on the falling edge of tck, 40% of the period
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable, test enable of every clock gate outside the TAP
   * - scan_mode
     - in
     - 1
     -
     - south
     - 1 in shift and capture
   * - scan_in
     - in
     - 16
     -
     - south
     - chain inputs, 40% of the clk_core period in every mode (4 ns in shift)
   * - scan_out
     - out
     - 16
     -
     - south
     - chain outputs, 0 while scan_mode is 0, 40% of the clk_core period in
       every mode (4 ns in shift)

in_ready and out_ready have no budget of their own in the limits, which give one
only for the in_* inputs and the out_* outputs. Each takes the budget of its
interface, so in_ready gets an output delay of 376 ps and out_ready an input delay
of 424 ps (320 ps and 360 ps in the 1.25 GHz grade).

Speed grades
------------

Both grades are one layout. The SoC runs clk_core at the grade's frequency and
clk_axi at half of it, and the neighbouring blocks run on the same clocks, so
every budget is the same share of the period in both grades. TCK and the scan
shift clock do not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - clk_core
     - 941.176 ps
     - 800 ps
   * - clk_axi
     - 1,882.353 ps
     - 1,600 ps
   * - in_data, in_valid, in_ready (40% of clk_core)
     - 376 ps
     - 320 ps
   * - out_data, out_valid, out_ready (45%)
     - 424 ps
     - 360 ps
   * - cap_in, cap_out (50%)
     - 470 ps
     - 400 ps
   * - AXI (45% of clk_axi)
     - 847 ps
     - 720 ps
   * - tms, tdi, tdo
     - 8 ns (40% of tck)
     - 8 ns
   * - scan_in, scan_out
     - 40% of clk_core, 4 ns in shift
     - 40% of clk_core, 4 ns in shift

Each grade has its own integration SDC (integration notes, section Hand-off
views). The throughput in cycles, the latencies in cycles and every register
are the same in both grades.

In functional use scan_mode and scan_en are 0, and scan_in is ignored.


Clocks and resets at the boundary
=================================

clk_core and clk_axi are one clock system. clk_axi has exactly twice the period
of clk_core, and each clk_axi rising edge coincides with a clk_core rising edge
at the ports. tck is asynchronous to both.

The three resets are asserted asynchronously at any time, and each is released
inside the block in its own domain. rst_core_n and rst_axi_n are synchronous
resets behind a two-flop synchronizer, so their clocks must run while they are
low, and each must stay low for at least four cycles of its own clock.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Takes effect
     - Released
   * - rst_core_n
     - the datapath is in reset from the third or fourth clk_core edge after the fall
     - the datapath leaves reset on the third or fourth clk_core edge after the rise
   * - rst_axi_n
     - the AXI slave is in reset from the second or third clk_axi edge after the fall, the
       datapath one clk_core edge later
     - the AXI slave leaves reset on the second or third clk_axi edge after the
       rise, the datapath at most one clk_core edge later
   * - trst_n
     - at once, without tck
     - at once, without tck, with TMS held high while trst_n rises

Tests should not rely on an exact count. They wait on the handshakes
(in_ready, the AXI ready signals) or on STATUS.CORE_READY.


Sample stream
=============

Protocol
--------

Both streams use valid and ready in the usual way. A sample moves in a cycle in
which valid and ready are both high at the rising edge of clk_core. out_data and
out_valid hold while out_ready is low. in_ready is low while the datapath is in
reset, while RUN is 0, while a flush writes its padding, and whenever the input
FIFO is full.

Windows and output
------------------

Input samples form hops of 128, counted from 0 after the datapath reset. Window
n is hop n-1 followed by hop n, in positions 0 to 255, and hop -1 reads as zero.
Each window gets two iterations of clip, forward FFT, weighting, inverse FFT and
subtraction, and its output is positions 64 to 191 after iteration 2, in order.
Output sample j is therefore input sample j - 64 after cleaning, and the first 64
output samples are the cleaned zeros of hop -1. They are zero unless clipping
noise from hop 0 spreads into them. The numerics are defined bit-exactly by the
reference model in ``model/cfr_model.py``, and the testbench compares the output
with it.

Window n depends only on hops n-1 and n, on its two clip levels and on its mask
bank. CLIP_LEVEL (both levels) and BANK_SEL are sampled once per window, when
its iteration 1 is scheduled shortly before it starts, and apply to both
iterations of that window.

RUN
---

With RUN = 1, each 512-cycle engine period starts the next window if its hop is
complete in memory. With RUN = 0, no new window starts, windows already started
finish both iterations and their output drains, and samples already accepted
stay in memory. in_ready falls one clk_core edge after the edge that accepts a
RUN = 0 write, so a sample can still be taken at those two edges, and it is
kept. Setting RUN again continues the stream seamlessly, as if it had never
stopped.

Flush
-----

A hop's second half leaves only with the next window, so the last 64 to 191
samples of a burst stay inside until more input comes. Writing CTRL with FLUSH
set completes the open hop with zeros and then adds one whole hop of zeros. If
the open hop is empty, only the whole hop is added. in_ready is low while the
padding is written, and CTRL.FLUSH and STATUS.FLUSH_BUSY read 1 until the last
padding sample is in memory. The stream then goes on as if those zeros had been
input, so after a flush with RUN = 1 every sample accepted before it leaves.
Software writes FLUSH again only after CTRL.FLUSH reads 0.

For example, after a reset 300 samples are accepted and then FLUSH is written.
Hop 2 holds 44 samples, so 84 zeros complete it and 128 more form hop 3. Windows
0 to 3 run and give 512 output samples. These are the 64 leading samples, the
300 input samples and 148 cleaned padding samples, and the last 64 padding
samples stay inside.

Throughput
----------

At full rate (in_valid and out_ready always high) the block gives 128 output
samples every 512 cycles once running. The workload run measures this as
bench_cycles_per_block, which must not exceed 512.

At the composite rate the source offers and the sink takes one sample per 4.323
cycles on average (245.76 MS/s). Each keeps a credit of one sample per 4.323
cycles and spends it when the other side is ready, so a cycle missed is made up
later. Then no sample is lost, and in_ready is never low for more than 16 cycles
in a row. The engine may skip about one even slot in thirteen, and may stall for a
few frames when the output runs late, and neither is seen at the ports apart
from the handshakes.

In the 1.25 GHz grade the composite rate is 307.2 MS/s, one sample per 4.069
cycles, and only about one even slot in 59 is a bubble. A source with no buffer
of its own offers each sample from its arrival and must have it taken before
the next one arrives 4 or 5 cycles later. With such a source and a sink at the
same rate, no sample waits more than 3 cycles, so none is lost. The input FIFO
fills most just after a bubble, when a whole hop region is still being read
for the window in flight, and then holds at most about 9 samples of its 16.

The first output sample of window 0 leaves about 1,420 cycles after the window
starts, and the window starts at the first 512-cycle boundary after hop 0 is in
memory. This latency is derived from the stream timing of the specification
and is not checked.

Capture bus
-----------

cap_out is cap_in delayed by exactly two clk_core cycles, in every mode except
scan shift, where the stage flops are on the chains. The stages have no reset,
and no reset, stall or MBIST test affects them.


.. include:: registers.rst


TAP and MBIST
=============

The TAP uses the IEEE 1149.1 state machine and register protocol with the
instructions below only. It has no boundary-scan register, and the IDCODE
manufacturer field is 0. The 4-bit instruction register captures 4'b0101. Data
registers shift least significant bit first. tdo changes on the falling edge of
tck. It carries the shifted bit in Shift-IR and Shift-DR, and tdo is 0 outside
Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 12 68

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001
     - 32 bits, captures 0x1CF0_1001, selected after a TAP reset
   * - MBIST_CTRL
     - 4'b1000
     - 1 bit, START, captures START and is written by Update-DR
   * - MBIST_STATUS
     - 4'b1001
     - 16 bits, captures the MBIST status, Update-DR has no effect
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit, captures 0

A test starts when START changes from 0 to 1 and the core has seen START = 0
since its own reset. The core synchronizes START and acts on its rising edge, so
a START that is already 1 when the core leaves reset starts nothing until it has
been written 0 and then 1. Between the two writes at least four clk_core cycles
must pass, which any two Update-DR states at 50 MHz give.

A test halts the engine. CTRL.RUN is cleared and held at 0 while the test runs,
the datapath is held in reset (data in flight is dropped, in_ready and out_valid
are low), and both mask banks count as in use. The test runs March C- on all ten
SRAMs one after another, at speed, with the solid background and with
backgrounds alternating every 1, 2, 4, 8, 16 and 32 bits. RUNNING is high for
103,115 clk_core cycles (97.0 us), counted in the test logic section of the
specification, and DONE rises as it falls. When the test ends the engine stays
halted with RUN = 0 until software sets RUN, and software rewrites the masks
first, because the test leaves patterns in them.

.. list-table:: MBIST status (TAP register and AXI mirror at 0x010)
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - RUNNING
     - a test is running
   * - 1
     - DONE
     - the last test has ended
   * - 2
     - FAIL
     - the last test found a fault
   * - 3
     -
     - reads 0
   * - 7:4
     - MEMORY
     - index of the first failing memory
   * - 15:8
     - ADDRESS
     - word address of the first failure

The test passes when DONE is 1 and FAIL is 0, which reads 0x0002. The status
holds until the next test starts or the core is reset, which clears it. The
TAP register follows the mirror about 1,024 clk_core cycles later. The memory
index is 0 for u_sig0, 1 for u_sig1, 2 for u_mask0, 3 for u_mask1, 4 to 6 for
the forward delay lines of 128, 64 and 32, and 7 to 9 for the inverse ones.


Resets of one domain
====================

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Reset
     - Clears and keeps
     - Transfer already accepted
     - Access in the first cycle after it ends
   * - rst_core_n
     - Clears the datapath, FIFOs, counters, STATUS.CLIP_SEEN, the MBIST
       controller and its status. Keeps CTRL, CLIP_LEVEL, the masks and the
       TAP, so with RUN = 1 the stream restarts by itself at hop 0.
     - Accepted samples are dropped, and out_valid falls without a handshake. An
       AXI access to a core address ends with SLVERR (read data 0). An access
       to ID, CTRL or CLIP_LEVEL completes normally.
     - An AXI access whose valid rises in that cycle is served normally, and
       accepted at the second clk_axi edge, except that a core address waits
       until the datapath is out of reset, at most five clk_axi cycles after
       rst_core_n rises.
       in_ready rises once the datapath is out of reset with RUN = 1, and the
       first sample accepted is sample 0 of hop 0. A STATUS read returns
       CLIP_SEEN = 0.
   * - rst_axi_n
     - Clears CTRL and CLIP_LEVEL (RUN = 0), the AXI slave, and the datapath,
       whose data in flight is discarded, with STATUS.CLIP_SEEN. Keeps the masks, the MBIST controller
       and its status, and the TAP.
     - An AXI transfer in flight is dropped without a response, since the bus
       itself is in reset. Stream transfers behave as for a core reset.
     - An AXI access whose valid rises in that cycle is accepted at the second
       clk_axi edge and served normally for every address, and the registers
       read their reset values (STATUS.CLIP_SEEN = 0). The datapath leaves reset on the same edge as
       the slave, and in_ready stays low until software sets RUN.
   * - trst_n
     - Puts the TAP in Test-Logic-Reset, loads IDCODE into the IR and clears
       START. A running test goes on, with its status readable. STATUS and
       CLIP_SEEN are not touched.
     - A TAP scan in progress is abandoned and its Update has no effect.
     - The first tck edge is acted on. With TMS high the TAP stays in
       Test-Logic-Reset, and with TMS low it enters Run-Test/Idle.

In scan mode the TAP is held in reset as if trst_n were low.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free. Collisions between AXI transfers, and
accesses during a reset, are given in the register interface (sections
Collisions and Resets) and in the table of resets above.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Mask access to a free bank
     - Served normally. A bank that STATUS shows free stays free until software
       selects it with RUN set or an MBIST test starts.
   * - Mask access in the cycle its bank stops being in use
     - The order is free, and the access gets SLVERR or is served. Either is
       safe, because the engine has read its last bin.
   * - Engine read and software access to one bank in one cycle
     - Cannot happen under the bank rule. The mask wrapper would give the engine
       priority, and an assertion flags it.
   * - Write to CLIP_LEVEL or BANK_SEL in the cycle a window is scheduled
     - The window takes the value held before that edge, and the new value
       applies from the next window. Software cannot see the slot edges, so it
       changes settings with RUN = 0, or uses the other bank and BANK_SEL.
   * - CLIP_LEVEL or BANK_SEL changed while a window is in flight
     - The window keeps the values it sampled, for both iterations.
   * - RUN cleared while a window is in flight
     - As described under RUN above. in_ready falls, and the selected bank
       becomes free once the last tagged bin has been read.
   * - FLUSH written during traffic
     - Samples accepted before in_ready falls for the flush precede the padding,
       and samples accepted after it rises again follow it. Nothing is lost.
   * - FLUSH written with RUN = 0
     - The padding is written as hop space frees up, and FLUSH_BUSY stays 1 until
       it is in. The padded windows start when RUN is set.
   * - FLUSH written while the datapath is in reset or MBIST runs
     - No effect, OKAY response.
   * - out_ready low for a long stretch during traffic
     - The engine stalls in whole frames once the output buffer is full, input is
       accepted until the hop space is full, and then in_ready falls. No sample is
       lost or reordered.
   * - MBIST started during traffic
     - The engine halts at once, as described under TAP and MBIST. ID, CTRL,
       CLIP_LEVEL, STATUS, MBIST and WINDOWS are still served, because a test
       does not hold the AXI ready signals low.
   * - Mask access accepted as an MBIST test starts
     - The order is free. The access is served before the test (and then
       overwritten by it), or gets SLVERR.
   * - Clipper decision at the edge that loads a STATUS read's data
     - The read returns the flag as it was before that edge, and CLIP_SEEN
       stays set for the next read (registers, section CLIP_SEEN).
   * - MBIST started while CLIP_SEEN is set
     - The flag clears with the datapath, and a STATUS read during the test
       returns CLIP_SEEN = 0.
   * - START rising near the release of rst_core_n
     - START rising one clk_core cycle or more before rst_core_n rises is
       ignored, and START must be written 0 and then 1 after the reset. One
       rising three or more clk_core cycles after it starts a test, and one in
       between may do either.
   * - Stream during any datapath reset
     - in_ready and out_valid are low.
   * - TAP reset while MBIST runs
     - The test goes on. Its status stays readable through the AXI mirror, and
       through the TAP once MBIST_STATUS is loaded again.
