Control cluster
===============

Three units move samples between the ports, the signal memory and the engine.
``cfr_input`` takes samples from the ``in_*`` port into a 16-entry FIFO and packs
two of them into each 64-bit memory word. ``cfr_iteration`` owns the two signal
macros (``u_sig0``, ``u_sig1``): it writes the input words into hop regions,
schedules the passes, streams words to the clipper and the subtractor, writes the
results back and hands finished central words to ``cfr_output``, which unpacks
them into the ``out_*`` port. The input and output units and the memory frame run
on clk_core and never stop. The engine side of ``cfr_iteration`` runs on the
gated engine clock, which we stop for whole four-cycle frames when the output
falls too far behind.

All times below are engine cycles counted from t0, the cycle in which position 0
of a pass is at the clipper input. A word holds two samples, the even position in
bits 31:0 and the odd one in bits 63:32, and each sample has Q in 31:16 and I in
15:0. Word k of a pass holds positions 2k and 2k+1.

Slots
-----

The engine runs one pass of 256 cycles per slot, back to back, in the slot
schedule given above (Windows, hops and the slot schedule).

The slot table has one entry per slot modulo four. Nine cycles before a slot
starts (t0-9) the scheduler writes the entry for it. For an even slot the entry
says whether the window starts, and it records the window number (low four
bits), its central region, whether it is the first window since reset, BANK_SEL,
and both clip levels. For an odd slot the entry is a copy of the entry three
slots back, marked as iteration 2. Every stream reads the entry of its own pass,
and an entry is overwritten only 1,024 cycles later, after the last stream of its
pass (the result writer, until t0+829) has finished.

An even slot starts window n only if RUN = 1 and hop n is complete in memory,
that is, the input writer has written 64(n+1) hop words since reset. Otherwise
the slot is a bubble. A bubble feeds zeros with level 0 to the clipper, tags the
weighting inactive, and makes no memory access and no write. The odd slots go on
regardless, so the iteration 2 of a started window always follows, and the
iteration 2 slot of a bubble is a bubble too. The start pulses ``fwd_start`` and
``inv_start`` come every 256 cycles in bubbles as well.

Memory frame
------------

Every access to the signal macros falls into a fixed four-cycle frame on
clk_core, which never stops. Each stream owns one cycle of each macro per frame.
A stream with nothing to do leaves its cycle idle, and no stream uses another's
cycle. The phase is the low two bits of the frame counter. Engine time advances
only in whole frames, so engine cycle t0+p always falls in phase p mod 4, and an
assertion checks this.

.. list-table:: Frame assignment
   :header-rows: 1

   * - phase
     - ``u_sig0`` (even words)
     - ``u_sig1`` (odd words)
   * - 0
     - clipper read
     - subtractor read
   * - 1
     - result write
     - result write
   * - 2
     - subtractor read
     - clipper read
   * - 3
     - input write or output read
     - output read or input write

The shared cycle (phase 3) alternates by frame. In frames where bit 2 of the
frame counter is 0, the input writer has ``u_sig0`` and the output reader
``u_sig1``, and the other way round in the next frame. Both streams work through
words in order, alternating macros, so each moves one word (two samples) a frame
when it keeps up, which is one sample every two cycles.

Read data from a macro is valid only in the cycle after the read. Each stream has
its own holding register per macro on clk_core, loaded only in the cycle after its
own read (``clip_hold0/1``, ``signal_hold0/1``, ``out_word_data``). Engine reads
fall in phases 0 and 2, so the holding register loads in phase 1 or 3 of the same
frame. A stall therefore never separates a read from its load, and the held word
waits over any number of stalled frames until the engine takes it. The bench
stalls the engine a few hundred times while the read streams are busy and checks
every output sample.

Regions
-------

The two macros hold 512 words, eight regions of 64 words (128 samples). Bit 0 of
a word's index within its region selects the macro, so every sequential stream
alternates macros. Word w of region r is at row ``{r, w[5:1]}`` of macro
``w[0]``, and region r covers rows 32r to 32r+31 of both macros.

.. list-table:: Signal-memory regions
   :header-rows: 1

   * - region
     - name
     - rows
     - contents
   * - 0 to 3
     - H0 to H3
     - 0 to 127
     - hop m in H(m mod 4), original samples
   * - 4 to 6
     - C0 to C2
     - 128 to 223
     - window n positions 64 to 191 in C(n mod 3), iteration 1 result and then iteration 2 result in place
   * - 7
     - E
     - 224 to 255
     - positions 0 to 63 (words 0 to 31) and 192 to 255 (words 32 to 63) of the newest iteration 1 result

For window n, pass word k maps to memory as follows. Iteration 1 reads word k of
H((n-1) mod 4) for k < 64 and word k-64 of H(n mod 4) otherwise. For the first
window after reset, words 0 to 63 (hop -1) are not read and give zeros. Results
go to E word k for k < 32, to C(n mod 3) word k-32 for 32 <= k < 96, and to E word
k-64 for k >= 96. Iteration 2 reads from the same places it writes to. For
example, window 5 iteration 1 reads positions 0 to 127 from H0 and 128 to 255
from H1, and writes its central result to C2.

Streams
-------

.. list-table:: Stream timing (engine cycles from t0)
   :header-rows: 1

   * - stream
     - what happens
     - macros and phases
   * - slot entry
     - written at t0-9
     -
   * - clipper read
     - word k read at t0-4+2k
     - even k on ``u_sig0`` in phase 0, odd k on ``u_sig1`` in phase 2
   * - clipper input
     - position p on ``clip_i``, ``clip_q``, ``clip_level`` at t0+p
     -
   * - forward FFT start
     - ``fwd_start`` at t0+24
     -
   * - weighting tags
     - ``weight_pos`` = j at t0+294+j
     -
   * - inverse FFT start
     - ``inv_start`` at t0+300
     -
   * - subtractor read
     - word k read at t0+566+2k
     - even k on ``u_sig0`` in phase 2, odd k on ``u_sig1`` in phase 0
   * - subtractor signal
     - position p on ``sub_sig_i``, ``sub_sig_q`` at t0+570+p
     -
   * - subtractor result
     - position p on ``sub_out_i``, ``sub_out_q`` at t0+572+p
     -
   * - result write
     - words 2j and 2j+1 (positions 4j to 4j+3) at t0+577+4j
     - both macros in phase 1

A position is written at most 577 cycles after it entered the clipper, within the
planned L = 580, and an assertion checks the noise path against 640 cycles. In
iteration 2 the subtractor reads only the central words, and only the central
words are written back.

The margins between streams follow from this table. S is the start of window n's
iteration 1 slot, and S+768 that of its iteration 2.

.. list-table:: Margins
   :header-rows: 1

   * - hazard
     - first access
     - second access
     - margin
   * - iteration 2 reads what iteration 1 wrote
     - write of word k at S+577+2k (even k), S+575+2k (odd k)
     - clipper read at S+764+2k
     - 187 cycles
   * - iteration 2 writes in place after its own read
     - subtractor read of word k at S+1334+2k
     - write at S+1345+2k (even k), S+1343+2k (odd k)
     - 9 cycles
   * - window n+1 overwrites E
     - window n iteration 2 clipper read at S+764+2k
     - window n+1 write at S+1089+2k (even k), S+1087+2k (odd k)
     - 323 cycles
   * - input overwrites hop m
     - window m+1 subtractor read of hop m word k
     - input write of hop m+4 word k
     - released word by word
   * - window n+3 overwrites C(n mod 3)
     - output read of window n central word i
     - window n+3 write of word i, from S+2177+2i
     - stall rule

Assertions in ``cfr_iteration`` check that no two requests reach one macro in one
cycle, that every iteration 1 writes its pairs in order, that an iteration 2 read
never comes before the iteration 1 write of its word, and that window n+1 has not
overwritten an edge word that window n still has to read.

The input writer takes a word from ``cfr_input`` in phase 2 and writes it in
phase 3. Hop words are released one at a time as the subtractor of window m+1
reads hop m in iteration 1 (positions 0 to 127), and the writer may write hop
word I (64m + w) while I minus the released count is below 256. The output reader
reads central word i of a window once iteration 2 has written it and
``cfr_output`` has room, and the word reaches ``cfr_output`` two cycles after the
read.

Stall
-----

The output buffer is the set of central regions: window n+3 overwrites C(n mod 3)
with its iteration 1 result. At the end of each frame (phase 3) the control
decides ``engine_enable`` for the next frame. It stalls when the next engine frame
writes iteration 1 central words whose previous contents, window n-3's output,
have not all been read. With G = 64n + i the index of central word i of window n
and R the number of central words the output reader has read since reset, the
engine stalls when ``G - R >= 192`` for the odd word of the pair. The write is
planned in phase 2 of the frame before it and kept over stalled frames, so the
decision sees the write of the frame it decides for. ``engine_enable`` is
registered, changes only at frame ends and is 1 in reset.

At the composite rate (4.32 cycles a sample) the DPD takes 553 cycles for a
window's 128 output samples. Window n's first central word is written at S+1409,
so a DPD that starts on it at once has read all of it by S+1962. Window n+3
starts writing C(n mod 3) at S+2177 at the earliest (no bubbles between). The
output can therefore fall 215 cycles further behind before the engine stalls.
This bound counts the whole window against the first write. Word by word the slack
is larger, 341 cycles for the last word plus about 35 cycles for the output FIFO
(derived). A scratch run of the unit bench with a single sink pause, not kept,
first stalled the engine at a pause between 360 and 380 cycles.

Stalls do not starve the input at the composite rate, because the engine has one
bubble in about thirteen even slots to spare. In the bench the sink falls 200 and
then 700 cycles behind the source: the first delay causes no stall, the second
does, and in_ready stays high throughout.

Input readiness
---------------

``in_ready`` is registered. It is low in reset (one edge after ``rst_n`` falls),
while RUN = 0, from the edge after a flush request until the last padding word is
written, and when the FIFO could be full after the current cycle.

At the composite rate in_ready should never fall. The input writer can move 0.5
samples a cycle and the source brings 0.23. The only wait is for released hop
words. Hop m+1 completes at A, window m+1 starts by A+521 (the next even slot,
when the hop just missed one), and its subtractor releases hop m word k by
A+1087+2k. Word k of hop m+4 cannot be complete before about A+1115+8.6k, since
hops m+2 and m+3 take 1,107 cycles to arrive and each word holds two samples.
Every word is therefore released before it is complete, and the writer waits at
most about 8 cycles for its frame, which the FIFO covers with 16 entries
(69 cycles at this rate). These figures are derived. The unit bench measures
the longest in_ready low stretch over 34 windows at the composite rate,
including the stalled part, and requires at most 16 cycles. It measured none.

At full rate (in_valid and out_ready always high) windows start in every even
slot and the output runs at 128 samples per 512 cycles. The bench sees 1,536
outputs in exactly 6,144 cycles once running.

Flush
-----

A flush request (one clk_core cycle, ignored in reset and while a flush is busy)
sets ``flush_busy`` and drops in_ready. ``cfr_input`` first moves every accepted
sample from the FIFO into the packer, then feeds zeros until the open hop is
complete and one more hop is added, or only the one more hop when the open hop is
empty. ``flush_busy`` falls in the cycle after the last padding word has been
written. The output then carries every accepted sample: after a flush that ends
hop H, exactly 128(H+1) output samples leave. Padding is written like any other
hop, so with RUN = 0 and all four hop regions full the flush stays busy until RUN
is set again and windows release the regions.

Mask bank in use
----------------

``bank_in_use[b]`` is 1 while RUN = 1 and BANK_SEL = b, or while a slot-table
entry tagged with bank b is pending. An iteration 1 entry is pending from its
decision at S-9 until it is overwritten at S+1015, and the iteration 2 entry of
the same window from S+759 until S+1326. The weighting reads the last bin of
window n at S+1317, so the bank stays in use for nine cycles after it. Both parts
are combinational from registers, so a bank selected by a CTRL write is in use in
the next cycle and has no gap at the window's start. The top adds the MBIST term.

Ports between the units
-----------------------

``rst_n`` of all three units is the datapath reset (``engine_rst_n``). The FIFOs,
counters and status clear in reset, the memory contents do not.

.. list-table:: cfr_input
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk
     - in
     - 1
     - clk_core
   * - rst_n
     - in
     - 1
     - datapath reset
   * - in_data, in_valid, in_ready
     - in, in, out
     - 32, 1, 1
     - sample port, in_ready registered
   * - run
     - in
     - 1
     - CTRL.RUN
   * - flush_req
     - in
     - 1
     - one-cycle flush request
   * - flush_busy
     - out
     - 1
     - registered, 1 until the last padding word is written
   * - word_valid, word_data
     - out
     - 1, 64
     - next word for the input writer, registered
   * - word_ready
     - in
     - 1
     - the iteration control takes the word in this cycle

.. list-table:: cfr_iteration
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_core, clk_engine
     - in
     - 1, 1
     - core clock and gated engine clock
   * - rst_n
     - in
     - 1
     - datapath reset, synchronous on both clocks
   * - engine_enable
     - out
     - 1
     - registered engine enable, to the engine clock gate and the mask and delay wrappers
   * - run, bank_sel, clip_level1, clip_level2
     - in
     - 1, 1, 16, 16
     - control registers
   * - in_word_valid, in_word_data, in_word_ready
     - in, in, out
     - 1, 64, 1
     - words from ``cfr_input``; in_word_ready is combinational
   * - out_word_valid, out_word_data
     - out
     - 1, 64
     - one-cycle word to ``cfr_output``, registered
   * - out_word_ready, out_busy
     - in
     - 1, 1
     - ``cfr_output`` has room for a word, and holds samples
   * - clip_i, clip_q, clip_level
     - out
     - 16 each
     - clipper stream
   * - fwd_start
     - out
     - 1
     - to ``cfr_fft_dif``
   * - weight_pos, weight_bank, weight_iteration, weight_active
     - out
     - 8, 1, 1, 1
     - to ``cfr_bin_weight``
   * - inv_start
     - out
     - 1
     - to ``cfr_fft_dit``
   * - sub_sig_i, sub_sig_q
     - out
     - 16 each
     - delayed signal to ``cfr_subtract``
   * - sub_out_i, sub_out_q
     - in
     - 16 each
     - subtractor result
   * - sig0_req, sig0_we, sig0_addr, sig0_wdata, sig0_rdata
     - out, out, out, out, in
     - 1, 1, 8, 64, 64
     - ``u_sig0``; ``sig1_*`` likewise for ``u_sig1``
   * - bank_in_use
     - out
     - 2
     - without the MBIST term
   * - active
     - out
     - 1
     - a window is in flight or output is pending
   * - window_count
     - out
     - 16
     - windows started since reset, wrapping

.. list-table:: cfr_output
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1, 1
     - clk_core, datapath reset
   * - word_valid, word_data
     - in
     - 1, 64
     - central word from the iteration control
   * - word_ready
     - out
     - 1
     - room for one more word, combinational from the FIFO count
   * - busy
     - out
     - 1
     - samples held
   * - out_data, out_valid, out_ready
     - out, out, in
     - 32, 1, 1
     - sample port, out_data and out_valid registered

Verification
------------

``make unit-cfr_control`` runs the unit bench (``tests/unit/cfr_control_tb.sv``),
which connects the three units to two behavioural macros and a datapath stand-in
with the engine's latencies. The stand-in's noise is a quarter of each sample plus
the level, 5 on I for mask bank 1, and the low six bits of the pass's sample sum,
so every position of a pass, edge words included, shows in the central output.
The bench computes the expected stream from the inputs and the parameters
recorded at each window start, and checks every output sample. Its runs cover
full rate, the composite rate with two sink delays, random backpressure with long
holds (the engine stalls a few hundred times), a flush at the end of a burst and a
flush at a hop boundary, RUN cleared and set again with new clip levels, and a
bank swap with a lone window. All runs also check that out_* holds while not
taken, in_ready and out_valid in reset, in_ready with RUN = 0, and that a bank is
in use while any window tagged with it is in flight.

From release 4.0 each group of registers behind a clock gate is checked after
every edge against the enable that its gate replaced: it loads when the
enable is high and holds otherwise, and the slot-table entries clear in
reset. No gated engine register sees an edge in a stall, and a load due in a
stall happens in the first engine cycle after it. The ``reset`` run asserts
the reset alone four times in mid-traffic, twice in a stall, and pushes a
sample in the first cycle after each. ``make unit-cfr_input`` and ``make
unit-cfr_output`` test the two port units alone: the FIFO words at full
rate, with in_valid and out_ready toggling, after 1- to 4-cycle resets with
an access in the first cycle after them, and with scan_en opening every
gate.
