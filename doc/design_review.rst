=========================
Brodick-CFR design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every fault below was
shown with a failing case, and the specification now carries the fix. Rows 1 to
12 come from the first review of the plan, rows 13 to 18 from a second
review of the fixed plan, rows 19 to 23 from a reading of the first routed
layout and its records, and rows 24 to 27 from working through the
STATUS.CLIP_SEEN change of release 1.1, made in metal only from spare cells.
Rows 28 to 32 come from the review of the release 2.0 plan (the memory bypass
for scan), and rows 33 to 37 from hazards that the release 2.0 work found.
Rows 38 to 42 come from the review of the release 3.0 plan (the 1.25 GHz
grade), and rows 43 to 49 from what the release 3.0 work found. Rows 50 to
55 come from the review of the release 4.0 plan (power recovery), and rows
56 to 60 from what the release 4.0 work found. Rows 61 to 64 come from the
review of the release 5.0 plan (at-speed test), and rows 65 onwards from what
the release 5.0 work found. Later changes to the
architecture are reviewed the same way and added here.

The covering tests are the runs of the top-level testbench (test=NAME), the unit
benches in tests/unit, the assertions in the iteration control, the four-state
simulation with tck idle, the floorplan script's utilization figure and the
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Window n is the last to select bank A, and its iteration 2 reads A from
       S + 1062 to S + 1317. The plan freed the bank three slots after selection,
       at S + 768 to S + 1024, so software could rewrite A while it was still
       read. The window got mixed weights, and the AXI writes met engine reads
       on the single port.
     - serious
     - A bank is in use until the weighting has read the last bin of the last
       pass tagged with it. An access to a bank in use gets SLVERR and changes
       nothing.
     - test=banks, cfr_axi_regs, cfr_sram_mask
   * - 2
     - A signal-memory read was issued at one edge, with a stall from the next.
       The gated capture register missed the data while the macro output changed or
       went unknown. Up to four samples were corrupted at each backpressure
       event, and the FFT delay lines failed the same way.
     - serious
     - Read data is captured by registers that the stall does not gate, and
       stalls last whole four-cycle frames. Row 13 completes this fix.
     - test=backpressure, cfr_sram_delay, cfr_control
   * - 3
     - With a bubble in slot 2n+2, the subtractor and the result writer still
       used the signal memory, but the input writer could take any free cycle.
       Two accesses met on one single-port macro about once in thirteen hops.
     - serious
     - A fixed four-cycle frame that never stops gives each stream its own access
       to each macro. The input writer and the output reader share the fourth in
       alternate frames, and no stream takes another's.
     - test=composite, assertion of no two requests to one macro in a cycle
   * - 4
     - A sink taking one sample per 4.32 cycles filled an 8-entry output FIFO
       within a window, and the stall then froze the engine. A hop took about
       903 cycles, which is 151 MS/s, below the composite rate.
     - serious
     - The output stays in the signal memory (regions C0 to C2) and is read by
       its own stream. The engine stalls only when the output is more than 215
       cycles behind.
     - test=composite, test=workload (bench_cycles_per_block)
   * - 5
     - A hop that just missed an even slot waited 511 cycles, and its region was
       released as a whole 1258 cycles after that, while hop k+4 started
       arriving after 1107 cycles. With 8 FIFO entries in_ready was low for
       about 117 cycles in about one hop in four at the composite rate.
     - serious
     - Hop regions are released word by word behind the subtractor read, and the
       input FIFO has 16 entries.
     - test=composite (longest in_ready low stretch at most 16 cycles),
       cfr_control
   * - 6
     - Input stopped after hop N. Samples 64 to 127 of hop N belong to window
       N+1, which waits for hop N+1, so the tail of the burst stayed inside.
     - serious
     - A flush completes the open hop with zeros and adds one more hop of zeros.
       The output starts with 64 leading samples, as specified.
     - test=flush
   * - 7
     - With tck idle and trst_n low, synchronous TAP flops never reset. From the
       all-ones start of a gate simulation the START bit read 1, crossed into the
       core, halted the engine and overwrote the SRAMs, and in_ready and
       out_valid were unknown.
     - serious
     - TAP flops, off the chains, are reset asynchronously by trst_n (see row 17).
       The core starts a test only on a rising edge of START seen after its own
       reset.
     - four-state simulation with tck idle, cfr_tap, sign-off gate-level runs
       from all ones
   * - 8
     - With rst_core_n low and rst_axi_n high, a mask write completed with OKAY
       and was dropped, and a read accepted just before the core reset could wait for
       RVALID forever.
     - serious
     - The slave holds its ready signals low for core addresses while the
       datapath is in reset. The outcomes of a transfer already accepted and of
       one in the first cycle after each reset are specified (see row 16).
     - test=resets, test=axi, cfr_axi_regs
   * - 9
     - cap_out seemed to have 941 - 470 - 30 = 441 ps, which a gated tree of about
       410 ps plus clock-to-output would miss by 89 ps.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       registers, so the insertion delay is outside the budget. Clocking port
       registers early would break the sign-off rule that they lie within 30 ps
       of the mean. Port registers are kept off deep clock-gate branches and
       near their pins.
     - sign-off timing
   * - 10
     - The noise-path budget 2 x 255 + 24 + 35 + 6 + 35 + 10 adds up to 620
       cycles, not the 600 stated.
     - minor
     - The budget was corrected to L = 620. Since the FFTs lost their input
       pads, L = 580, which is within 640. The RTL writes each result by 577
       cycles, and iteration 2 reads it at least 187 cycles later.
     - assertions of a noise path of at most 640 cycles and of the iteration 2
       read after the iteration 1 write
   * - 11
     - March C- leaves a solid background in both mask banks, and the engine then
       ran with all-zero or all-one weights.
     - minor
     - After MBIST the engine stays halted with RUN clear until software has
       rewritten a bank and set RUN.
     - test=mbist
   * - 12
     - The kit's LEF sizes give 3,341 um2 of macros, not 3,240, so a core of
       168 x 120 um is at 53.3%.
     - minor
     - The outline is derived from the LEF sizes, first 168.4 x 120.3 um at the
       planned cell area. At RTL freeze it was fixed from the measured
       synthesis, and run 04 set it at 191.268 x 136.620 um (53.1% routed).
     - the floorplan script's utilization figure
   * - 13
     - A delay line is read every engine cycle. With a single ungated holding
       register after the macro, two words are in flight when a stall starts,
       one in the holding register and one on the macro output. The holding
       register takes the second at the first stalled edge, and the engine never
       sees the first. Each stall lost one word on every delay line and on the
       masks.
     - serious
     - The mask wrapper has a save register that takes the macro output at the
       first stalled edge after an engine read, and its read register loads it
       at the first enabled edge after the stall. A delay line keeps reading the
       same word while the engine is stalled, since its addresses move only with
       the engine, so its output still holds the right word at the first enabled
       edge. On the signal memory each stream has its own holding register,
       loaded only after that stream's own access.
     - cfr_sram_delay, cfr_sram_mask, cfr_control, test=backpressure
   * - 14
     - Two bits of one word are shorted. March C- with solid backgrounds always
       writes them the same value, so the short never shows and the memory
       passes.
     - serious
     - March C- also runs with backgrounds alternating every 1, 2, 4, 8, 16 and
       32 bits, which drive any two bits of a word apart.
     - cfr_mbist with a memory model whose two bits of one word are shorted (a
       pass there is a failure), test=mbist
   * - 15
     - RUN = 1 and BANK_SEL selects bank A, and the input pauses. Once the last
       tagged window has read its bins, A read as free. Software began rewriting
       it, the input resumed, and the next window started on a half-written
       mask while software writes met engine reads.
     - serious
     - A bank is in use while RUN is set and BANK_SEL selects it, while a tagged
       window still has bins to read, or while MBIST runs.
     - test=banks (access to the selected bank during an input pause expects
       SLVERR), cfr_axi_regs
   * - 16
     - A mask read accepted just before a core reset never got RVALID, because
       the core side that would answer it was in reset. The outcome of an AXI
       reset alone on RUN and on the datapath was also left open.
     - serious
     - An accepted core access cut off by a core reset ends with SLVERR (read
       data 0). An AXI reset clears CTRL and CLIP_LEVEL, so RUN = 0, and resets
       the datapath. Each reset alone is specified at the ports.
     - test=resets, test=axi, cfr_axi_regs
   * - 17
     - A reset synchronizer on tck held the TAP in reset for two tck edges after
       trst_n rose. A test program that started its TMS sequence at once was two
       edges out of step and loaded the wrong instruction.
     - serious
     - TAP flops are reset directly by trst_n, at assertion and at release, and
       TMS is held high while trst_n rises, so an edge near the release leaves
       the TAP in Test-Logic-Reset.
     - cfr_tap (a sequence from the first tck edge after release), four-state
       simulation with tck idle, test=mbist
   * - 18
     - The limits give budgets only for the in_* inputs and the out_* outputs.
       in_ready, an output, and out_ready, an input, were untimed at the
       boundary.
     - minor
     - The constraints give in_ready an output delay of 376 ps and out_ready an
       input delay of 424 ps, the budgets of their interfaces. The
       specification's limits now carry both budgets in every mode, and the
       scan ports' 40% in every mode.
     - sign-off timing (sdc and ports, on the limits)
   * - 19
     - Synthesis kept every register's RTL polarity. ASAP7's flops have only a
       QN output, so most registers carried an inverter, with a gate delay on
       every path out of a register, for no function.
     - moderate
     - Tried and dropped: with registers free to store their complement the
       block lost 5,590 cells at FFT width 18, and make equiv and sign-off
       equiv still passed, but the sign-off rtl check does not follow a
       stored complement (7,060 next states failed, and 376 still failed with
       the inverted registers listed as retimed). Synthesis keeps the
       same-polarity rule, whose cost is recorded.
     - sign-off rtl, run 05
   * - 20
     - FFT_WIDTH stayed at 20, 8,400 cells above the specification's 52,000,
       while width 18 came within 4,000 but overflowed, since the forward FFT
       grew through stage 3 without halving.
     - moderate
     - The FFTs' halving schedule follows the width, so that no 16-bit input
       can overflow the forward FFT at width 18. The error of the whole noise
       path against floating point is held to a bound derived from the EVM
       the weights spend.
     - model self-test, the error script's bound, FFT unit benches, every
       bench run, run 05
   * - 21
     - Hold repair after the clk_axi trim inserted 683 buffers for 14 ends
       under the margin (run 04). The layout tool's repair also pads ends that
       already meet the margin, mostly scan shift paths.
     - minor
     - The route stage repairs only ends under the margin. The same design
       then needed no buffer there, against 666, and 3 nets were routed again
       instead of 1,507.
     - route stage log, run 08
   * - 22
     - The project's own checks (floorplan and scan targets, layout targets,
       chain shift, MBIST and four-state simulations, the equivalence rule)
       had never been seen to fail on a real fault, so a check that passed
       everything would have gone unnoticed.
     - moderate
     - Each check has a planted fault in ``signoff/brodick_cfr.faults.toml``,
       run on a clean copy and on a copy with the fault. A register file macro
       turned by 90 degrees in the placed DEF failed the macro orientation
       check. in_valid moved to the east edge of the routed DEF failed pin
       sides (191.2 um off the west edge). With the test enable of the engine
       clock gate tied low, every chain shifted X out of scan_out, and the
       MBIST clock gate did the same to chains 5 to 7 of the routed netlist. A
       bit stuck at 1 in word 45 of both 64 x 64 register files gave MBIST
       status 2d56 (memory 5, word 45) where 0002 was expected. The axi_bvalid
       register, cut off from its reset and next-state logic, stayed unknown in
       513 of 4,140 four-state checks. The AND gate of the write response
       handshake, swapped for an OR, made the equivalence rule report a
       difference after 13 s.
     - sign-off faults (the pin and routed chain faults only with
       --release), make check-floorplan, check-layout, scan-sim, mbist-sim,
       xprop and equiv
   * - 23
     - Mutant draws other than the default left survivors: 3 with seed 2 and
       6 with seed 3, two of them not analysed. A flush with samples still in
       the input FIFO, a bank held too long after its last window, and a
       collar whose fail flag never sets went unseen by the bench.
     - moderate
     - The flush, banks and backpressure runs check those cases at the
       ports. The mbist run carries two faults in one memory, a short and a
       stuck bit above it, so a swapped background reports the wrong word,
       and composite ends with a full-scale tone weighted 0xFFFF, so a
       weighting that wraps instead of saturating fails. The survivors that
       no test at the ports can see are each given with the reason, and unit
       benches catch three of them.
     - sign-off mutants (default, seed 2 and seed 3 draws), run 07
   * - 24
     - A STATUS read whose data is loaded at the very edge at which the
       clipper decides on a sample. If the read's clear won over the
       decision, the flag would drop that sample, and no read would ever
       report it.
     - serious
     - The next state is the decision OR (flag AND NOT clear), so a decision
       at the clearing edge sets the flag again and the next read returns
       it. The specification states that every decision is reported by
       exactly one read.
     - bench: test=axi, lone peaks at position 5 + 13k of every even hop
       against back-to-back STATUS reads, so decisions fall on every phase of
       the read period, each returned by exactly one read (16 of 16 in two
       passes); sign-off equiv and rtl on the ECO's netlist; make equiv
   * - 25
     - The flag is a spare flop without a reset pin, and the clipper's
       pipeline has no reset either. After a datapath reset of four cycles,
       samples dropped by the reset still come out of the clipper's first
       stages for up to eight cycles and could set the flag, so a read in the
       first cycle after the reset would not return 0.
     - serious
     - The datapath reset is ANDed into the next state, which clears the
       flag at every edge of the reset. Decisions count only while STATUS.ACTIVE
       is 1, a window in flight, which stays 0 for at least 64 cycles after any
       datapath reset.
     - bench: test=resets (core and AXI reset alone in mid-traffic, STATUS
       read in the first cycle after each) and test=axi (a core reset of four
       cycles at the lowest level); four-state simulation of the routed
       netlist (read data bit 6 known after the reset); gate simulation from
       random starts
   * - 26
     - status_read comes from clk_axi flops and is high for two clk_core
       edges. A clear at the first edge (mid-cycle of clk_axi) would drop a
       decision that falls between it and the clk_axi edge that loads the
       read data, and the clipper could be cleared by a read answered SLVERR.
     - moderate
     - A copy of status_read one clk_core cycle late marks the second edge,
       which is the loading clk_axi edge, and status_read includes
       core_ready, so an SLVERR read neither returns nor clears the flag.
       Both paths from clk_axi flops into the new flops are single
       clk_core cycles, timed in every mode.
     - make eco-report (worst hold +25.9 ps at FF into the copy); sign-off
       slack; bench
   * - 27
     - A decision held in the clipper's decision register over a stall would
       be seen at every clk_core edge of the stall, so a read during the stall
       would clear the flag and it would come back at once.
     - moderate
     - A decision counts only at an edge where the engine clock gate is
       enabled, the edge that moves it on.
     - bench: test=axi, a peak every 11 samples with a random output sink,
       so the engine stalls, and back-to-back STATUS reads that must return
       exactly one 1 for each decision (361 of 361)
   * - 28
     - The bypass leaves faults of its own. With the read-data mux select
       held at 1 by scan_mode, the macro side of each mux and the select's
       stuck-at-1 are never seen, so 90.25% plus the 8.2% behind the macros
       leaves almost no margin over 98%.
     - serious
     - Budgeted: 98.0 to 98.2% expected, with the aborted faults as reserve,
       and write-then-read models of the macros with a scanned test-control
       bit as the fallback. The bypass's own faults came out at 2,751
       (0.81% of the denominator) against the estimate of 0.45%, and the
       release 2.0 netlist passes at 98.22%.
     - make stuck-at on the release 2.0 routed netlist with the bar at 98%
       test coverage, classes by unit before and after (run 12)
   * - 29
     - Keeping the release 1.x outline would route the bypass (about 335 um2)
       at about 54.9%, outside the specification's 53%.
     - serious
     - The outline is derived again at 53% from the release 2.0 netlist
       with the spare cells counted: 189.432 x 135.540 um (25,676 um2),
       against the die-area goal of 26,050 um2. Macro pins are reached
       along M4 whatever the outline (row 33).
     - check-layout utilization and outline; sign-off goal on die area;
       router markers 0 at every macro's pins, also with the outline grown
       (run 10)
   * - 30
     - The bank's clock gate takes scan_mode on its enable, and timing does
       not carry a case value through the gate's latch, so the paths from the
       MBIST pin muxes through the XORs into the bank are timed in func and
       mbist as well.
     - minor
     - Closed as ordinary paths; no exception. The bank flops stand beside
       their macro's pins, so the paths are short. The sign-off timer does
       carry scan_mode = 0 through the gate, so in func and mbist the banks
       have no clock and their inputs no check there; the same paths are
       timed in capture at the functional periods.
     - sign-off slack in capture at SS and FF (worst bank ends +46.2 ps setup,
       +12.6 ps hold) and ``make bank-paths`` with the case value lifted in
       func and mbist (+38.4 ps, +38.1 ps); worst-path excerpt (run 11).
       Release 4.0's layout at 800 ps: sign-off's capture +33.1 ps setup,
       +12.3 ps hold; ``make bank-paths`` +25.1 ps, +38.7 ps (run 18)
   * - 31
     - Using the delay lines' read register as the bank does not fit: it
       loads only with engine_enable, behind the stall gate, and the collar
       would still need bypassed data.
     - minor
     - Dropped. Each delay line has a bank like every other wrapper, and its
       read register reads the bypassed data.
     - bench: test=mbist_fault (a delay line's bypass seen by its collar in
       scan mode); unit benches cfr_sram_delay and cfr_mbist; stuck-at
       classes of the six delay lines (run 12)
   * - 32
     - The XOR count was overstated (300); only addresses and enables need
       one, since the write mask is tied.
     - minor
     - 124 XORs: 10 for each signal and mask macro, 16, 14 and 12 for each
       FFT's register files.
     - synthesized netlist: 124 XOR2x1 cells under ``u_observe``, each
       with both inputs on macro pin nets, and 416 bank flops on a write-data
       pin net (run 10)
   * - 33
     - The router reached a register file's pins by a V4 via on the pin
       where an M5 track crossed it, with a 50 nm M4 patch for minimum area
       that it sometimes turned into the macro's own M4 rails 24 nm away.
       Which access it took depended on where the M5 tracks fell, so on the
       outline: a trial with the outline grown by 0.65 um left about 630
       violations at two register files.
     - serious
     - M5 is blocked over every macro's pin column and each pin's middle is
       on an M4 track, so the pins are reached along M4 alone.
     - run 10: both outlines route with 0 router markers
   * - 34
     - Written as plain XORs, synthesis merged 46 of the 540 observe terms
       into the pin mux logic, so those bank flops read a copy of the pin's
       function and the cells that drive the pins were seen by the macro
       alone.
     - moderate
     - The XORs are kit cells placed in the RTL (``cfr_scan_observe``), and
       every other bank flop reads the write-data pin net itself.
     - structure of the synthesized netlist (run 10); stuck-at classes by
       unit (run 12)
   * - 35
     - Left to the placer, the mask banks sat 18 to 31 um from their macro's
       pins, drawn towards the weighting's read registers, which lengthens the
       observe paths that row 30 times in every mode.
     - minor
     - Each bank is held in an 8 um band beside its macro's pins by a
       placement region that other cells may share.
     - check-floorplan: every bank flop within 11 um of its macro's pins
       (it fails at 35.3 um without the bands; run 10)
   * - 36
     - Cells that layout adds between the bank's tap and a macro pin (hold
       buffers into the macros) are seen by the macro alone, and the bypass
       cannot reach them.
     - minor
     - Accepted; counted in the AU class (run 12).
     - make stuck-at classes (run 12)
   * - 37
     - The pin placer gave the grown outline a new order of pins along every
       edge, although each pin kept its edge, so the SoC floorplan and the
       stacked copies' capture bus would have had to change with the block.
     - serious
     - Every signal pin is placed from a table of release 1.x's pins
       (``flow/pins.tsv``), each edge moved as one by the outline's half
       growth, rounded so that every pin stays on its tracks.
     - check-floorplan: pin order (it fails on the first release 2.0
       layouts); run 11
   * - 38
     - At 307.2 MS/s and 1.25 GHz a sample comes every 4.069 cycles. Just
       after a bubble, hop m+4 starts to arrive about 530 cycles after
       window m+1 starts, while hop m's region is freed only behind the
       subtractor's read, from about S + L. With a noise path of 640 cycles
       about 26 samples would queue against 16 entries, and a source without
       a buffer would lose samples. The locked testbench paces 245.76 MS/s
       against 1.0625 GHz, so it never reaches this case.
     - serious
     - No pipeline stage was added (row 43), so the noise path stays at 580
       cycles. Traced cycle by cycle, the worst bubble placement queues 12
       samples, the top of the 10 to 12 that the slot timing gives (plan,
       section Input FIFO at 307.2 MS/s): 9 in the FIFO and 3 in the packer.
       The FIFO allows about 608 cycles, and the iteration control's
       assertion holds the noise path to 600 cycles.
     - make bench-rate: a bufferless source and a sink at 307.2 MS/s, 1,664
       hops that carry the bubble through every placement (28 bubbles),
       output equal to the model, no sample waiting more than 3 cycles, and
       a FIFO peak of 9 reached in every seed; it fails with a 7-entry FIFO,
       two short of that need (sign-off fault input_fifo_short); the
       noise-path assertion in every run
   * - 39
     - The integration notes gave the SoC 1.67% of VSS at 613 mA for eight
       copies. At about 52 mW a copy in the 1.25 GHz grade eight copies draw
       about 743 mA, the same SoC grid drops about 14.2 mV, and with the
       block's own drop the rail reaches about 3.6% against 3%. The block's
       2.4% check does not see it.
     - serious
     - The integration notes give each grade its own split of the 3%: the
       current per copy and per bump, the block's drop at 1.25 times the
       workload, and the SoC's share at that current as a voltage, with a
       note that the SoC grid must be stiffer for the faster grade.
     - sign-off power and ir under ``brodick_cfr_1250``; integration notes,
       section Power and drop (run 14)
   * - 40
     - Pipeline stages of about 1,500 cells would take the routed layout to
       about 54.05% before upsizing and hold padding, against the check's
       54.5%, and an outline derived again at 53% from 54.5% would be about
       26,400 um2, over both grades' die-area goal, with the pins moved.
     - moderate
     - The outline and pins stay release 2.0's, and the area budget is
       1.9 points for stages, upsizing and hold padding together. No stage
       was needed, and synthesis at maximum effort with the area goal keeps
       the layout at 53.65%.
     - check-floorplan (outline and planned utilization), check-layout
       (routed utilization), sign-off goal die_area_um2 under both
       configurations (run 14)
   * - 41
     - Sign-off carries scan_mode = 0 through the bypass banks' clock gates,
       so only capture checks the 540 bank inputs. The worst of them had
       +46.2 ps at 941 ps, about -95 ps at 800 ps, and nothing before
       sign-off timed them.
     - moderate
     - The flow constraints leave scan_mode free of case analysis, so
       synthesis and every repair step time the capture paths through the
       banks with the functional ones. The port itself gets an input delay
       with a ten-period setup multicycle and no hold check, since it is
       static within a mode (row 48).
     - run 13 (bank ends by the size of the miss); sign-off slack in capture
       at SS and FF under ``brodick_cfr_1250``; worst bank ends in
       ``runs/14_worst_paths.rst``
   * - 42
     - A flop made SLVT for a setup path gives about 14 ps less
       clock-to-output at FF, which breaks a +9.9 ps scan-input hold check
       behind it (u_bin_weight.bin_im[1][9]/SI).
     - minor
     - A threshold swap is kept only where every arc through the cell keeps
       its hold margin at FF in every mode. The closing layout needed no
       SLVT cell, so no swap was made.
     - sign-off hold at FF in every mode under both configurations;
       check-layout SLVT share (0%)
   * - 43
     - The plan's estimate that the release 2.0 paths would be about 110 ps
       short at 800 ps timed release 2.0's netlist, which synthesis had
       built for 941 ps and stopped improving once it met that clock.
       Pipeline stages for it would have spent most of the area budget and
       the FIFO's reserve.
     - moderate
     - The trial synthesizes the same RTL for 800 ps. It missed by 5.7 ps at
       most after placement, 17 endpoints, all under 1% of the period, so
       the RTL stays as release 2.0 froze it.
     - run 13 (failing ends by unit and size of the miss for both netlists)
   * - 44
     - The floorplan derived the outline from the netlist, so the larger
       800 ps netlist gave 191.862 x 137.160 um and moved every pin edge, and
       the faster grade would not have dropped into the SoC floorplan of
       release 2.0.
     - serious
     - The settings fix the outline at release 2.0's 189.432 x 135.540 um,
       and the floorplan check compares the die with it.
     - check-floorplan: outline (it fails on the trial's layout)
   * - 45
     - The floorplan check grew the placed cells by the 5.8% allowance that
       was measured from the scan netlist to routing, although the placed
       cells already hold the port buffers and the placement repair. It
       planned 54.7% for the layout that routed at 53.86% and failed it.
     - minor
     - The check grows the placed cells by the growth from placement to
       routing, 4% (3.5% measured at 800 ps, 2.4% in release 2.0).
     - check-floorplan: 53.6% planned for the closing layout of run 14
       (routed 53.65%) and 54.0% for layout 14b (53.86%); it fails layout
       14a at 54.8%, which routed at 54.55%
   * - 46
     - Synthesis for 800 ps at its default effort gave 404 um2 more cells and
       macros than release 2.0, and that layout routed at 54.55%, just
       outside the check's 54.5%.
     - moderate
     - Synthesis runs at maximum effort with the area goal, 11,367 um2, and
       the layout routes at 53.65%. At high effort synthesis keeps the build
       it rates best by period and area, which was its medium build once the
       scan_mode endpoints were constrained (11,682 um2, 54.52% routed).
       Barring the AO32x1 cells used as AO22 gates cost area and was dropped
       (run 13).
     - check-layout utilization; runs 13 and 14
   * - 47
     - The chain and MBIST descriptions read the functional core period from
       the constraints as a number. With the period in the grade table they
       stopped, and a description with the base grade's period would have
       run the MBIST simulation of the faster grade at 941 ps.
     - minor
     - The descriptions take the period of the grade that make passes in
       CFR_GRADE, the layout's (1.25 GHz).
     - make test-program; make mbist-sim on the routed netlist at 800 ps
   * - 48
     - With scan_mode free and a false path from it, the flow constraints
       left the enables of the ten bank clock gates and the TAP's gate with
       no check, and the CI check of the placed layout failed on 11
       unconstrained endpoints.
     - minor
     - scan_mode gets an input delay in the flow constraints, ten periods
       for setup and no hold check, since it is static within a mode (every
       sign-off mode holds it by case analysis).
     - make flow-ci (check_setup clean)
   * - 49
     - The model writer takes each input's setup arc from the path with the
       latest data arrival, not from the worst slack. Where two endpoints
       have different setup times, such as a rising and a falling D, the
       arc can come out optimistic: out_ready for falling data was 2.2 ps
       under the layout in both models of an intermediate layout.
     - minor
     - None in the flow, since the writer has no option for it. The check
       of the models against flat timing runs on every layout, and the
       closing layout passes it (every figure within 1.1 ps).
     - make check-views (run 14)
   * - 50
     - Gating the enable registers alone gives about 2.6 mW at 1.0625 GHz
       against the 3.53 mW that the goal needs. The mask and delay-line read
       registers load every engine cycle, and the workload is the full-rate
       stream, so the engine has no bubbles to gate.
     - serious
     - Groups are chosen by their enable's duty in the workload, and the
       16- and 8-word flop delay lines of both FFTs became addressed lines
       with a gate per word (plan, section Power).
     - sign-off goal power_mw under both configurations; power by group and
       unit before and after, with each gate's enable duty (runs 16 and 18)
   * - 51
     - The delay-line lever had been dropped for its read muxes' area, but
       the hold muxes that gating removes pay for them.
     - moderate
     - Taken, with the same delay in cycles and the same flop count.
     - FFT unit benches with a delay check of every line on every cycle;
       check-layout utilization; sign-off setup at 800 ps
   * - 52
     - A register fed from a port loses its hold mux's delay: axi_wdata into
       the AXI write group had +9.8 ps at FF with the mux as its slowest
       stage, and in_data into the FIFO words is the same kind.
     - minor
     - Hold repair pads these ends inside the port budgets, and the hold
       buffers are counted by cause.
     - sign-off hold at FF in every mode under both configurations;
       ``make hold-buffers`` (run 18: 88 buffers behind in_data, 2 behind axi_wdata)
   * - 53
     - A gate for engine registers fed from clk_core on its local enable
       alone would load during a stall and break the freeze.
     - moderate
     - Gates of engine registers take the engine gate's enable into their
       own (first built behind the engine gate, see row 56).
     - control bench: no gated engine register sees an edge in a stall, and
       a load due in a stall happens in the first engine cycle after it;
       the top-level testbench's stall runs
   * - 54
     - Gates that only synthesis inserts would exist in the netlist alone.
     - minor
     - No gate is inferred; every gate is a ``cfr_clock_gate`` in the RTL.
     - make equiv on the routed netlist; gates by unit in run 18
   * - 55
     - Gates on the TAP and the MBIST sequencer save nothing: the TAP runs on
       tck and the sequencer is behind its own gate.
     - minor
     - Both left out.
     - power by unit before and after (run 18)
   * - 56
     - With the gates of engine registers behind the engine gate, a word's
       clock passed two gates in a row, and the tree builder delayed every
       other register to match: insertion at SS of 325 ps at the tree stage
       against 281 ps in release 3.0.
     - moderate
     - Those gates run ahead of the engine gate with its enable in their
       own, and 64-bit groups have a gate per half.
     - run 17; control bench (row 53)
   * - 57
     - Gates that drive their registers without a tree of their own (an
       ICGx5 for 32 to 40 registers) give 92 ps of slew at SS, which would
       break the 60 ps clock-slew limit at TT.
     - moderate
     - Every gate keeps a tree (``clock_gate_direct_max`` is 0).
     - run 17 (trial); sign-off clock slew at TT
   * - 58
     - Insertion at SS grew from 261.8 to 284.2 ps on the routed layout,
       since every gated branch carries its gate and a leaf level and the
       builder matches it in every other branch. Clusters of 16 took 17 ps
       off for 0.98 mW.
     - moderate
     - Open in release 4.0: the plan's bound was missed, the power margin
       was kept, and the integration notes gave the new delays. Release 5.0
       found the larger cause (row 65); insertion is 259.6 ps again.
     - make check-layout (clk_axi balance line); run 17
   * - 59
     - Shift paths took 1,712 hold buffers, 1,653 of them where a chain
       passes from one gate's registers to another's (release 3.0: 420 and
       326), since chains are stitched by place and every gated branch has
       its own delay.
     - minor
     - None in release 4.0. Release 5.0 stitches each chain by gate domain:
       shift takes 101 hold buffers (run 21).
     - make hold-buffers (run 18); sign-off hold in shift
   * - 60
     - An addressed delay line is not exact through a reset: for DEPTH
       cycles after it the line gives stale words, where a shifting line gave
       stale samples too. Nothing reads a line's output before the FFT's
       first pass fills it.
     - minor
     - None needed; the FFT unit benches check each line's delay from
       DEPTH cycles after a reset in mid-stream.
     - FFT unit benches; the top-level testbench's reset runs
   * - 61
     - The delay-annotated runs would carry no delay for the LVT cells, the
       clock gates or the SRAMs: LVT masters were thin modules around the
       RVT models and our own ICG, XOR and SRAM models had no specify block.
       The whole clock tree is LVT, so an FF shift run would clock every flop
       at its port edge plus wire delay, and a slowed LVT flop would change
       nothing.
     - serious
     - Every master gets a model with its own paths and checks: LVT and SLVT
       copies of the kit's RVT modules made at run time, specify blocks in
       the ICG, XOR and SRAM models (SRAM figures from the kit's Liberty, as
       estimates). A run fails when any instance is left without delays.
     - make sdf-runs: the annotation count of each run; the planted slow LVT
       flop failing the at-speed transition run (run 23)
   * - 62
     - A 90% bar over all transition faults is out of reach, or reached
       through the shift: SI and SE of every scan cell are 12.4% of the list,
       and launch on capture never moves SE or observes SI.
     - serious
     - The scan-path and clock-pin classes are counted apart and given beside
       the bar's figure with the figure over all faults; the bar applies to
       the rest; shift frames detect nothing at speed. A first grading of
       release 4.0's netlist came before the layout work (run 20).
     - make transition on the closing layout (run 22); the fault simulator's
       known-answer self-test (make faultsim-selftest, in CI)
   * - 63
     - Filling don't-care bits cannot lower the launch toggles of random
       patterns, which switch about twice the workload's register activity,
       while the grid is signed off at 1.25 times its power.
     - moderate
     - The transition set comes from low-toggle pseudo-random loads and
       directed cubes with adjacent fill; each pattern's launch toggles are
       held to a cap derived from 1.25 times the workload's power, and the
       worst patterns' cycle power comes from the layout's power engine.
     - launch toggles per pattern against the cap (runs 20 and 22); make
       capture-power on the worst patterns, with the scaled static drop
   * - 64
     - Timing checks on synchronizers' first stages would fail the MBIST
       runs, since tck edges creep through the core cycle and land in the
       first stage's window.
     - moderate
     - Checks are off by instance on the first stage of each synchronizer,
       from the rule the chain stitching uses; every other violation fails
       the run.
     - make sdf-mbist at both grades' periods at SS and FF, with the count
       of timing-check violations outside the listed first stages (run 23)
   * - 65
     - Each macro's clock buffer stood at the macro pin and hung on the net
       that feeds the nearest register leaf, so up to 65 um of wire loaded
       that net and made every leaf under it up to 30 ps late. Those leaves
       clock the macros' read registers, and release 4.0's worst path at
       800 ps (+5.1 ps) launched there, 52 ps after its capture clock.
     - moderate
     - The buffer stands beside the nearest leaf buffer and drives the wire
       to the macro. Mean insertion at SS fell from 283.3 to 259.6 ps and the
       worst path at 800 ps gained 12 ps.
     - run 21 (worst paths, sign-off clock figures); make check-layout
   * - 66
     - Chains by gate domain lengthen the chain wires: cell-to-cell length
       18.8 to 32.3 mm, routed 51.3 to 69.0 mm.
     - minor
     - None needed: global route overflows on 36 gcell edges, all with free
       tracks, and the capture bus keeps its length.
     - make capture-tracks and make chain-report (run 21)
   * - 67
     - The launch-toggle cap taken from the registers' own switching energy
       (5,750 toggles) let the worst capture window draw 1.54 times the
       workload: a toggle with its fan-out costs about 10.6 fJ, not 0.3 fJ.
       A cap fitted on windows below 1,000 and above 3,750 toggles (2,600)
       still gave 1.32 times.
     - serious
     - The cap is fitted on measured windows, 2,150 toggles, and random
       loads hold half their blocks quiet. The worst windows draw 1.11
       times the workload at both grades. A window that enabled all ten
       SRAMs at the cap would still exceed it; the simulator does not know
       which macros a pattern enables.
     - make capture-power (runs 20 and 22, release build)
   * - 68
     - In the delay-annotated MBIST runs at SS and 800 ps, 67 setup checks
       on engine data flops fire in the first cycles after time zero, though
       sign-off's setup at 800 ps passes by 17.2 ps.
     - moderate
     - Traced with a VCD of the start: the pin that changed was SE, whose
       value of time zero reached it through 20 repair buffers 1.66 ns
       later, at the first, unknown edge of a gated clock. The bench now
       holds the static inputs 10 ns before it starts the clocks, and both
       runs pass with no violation (run 23).
     - make sdf-mbist
   * - 69
     - At SS and 800 ps the MBIST status copy for the TAP took 1,026 core
       cycles with the layout's delays, against the description's 1,025.
     - minor
     - Traced with monitors on the two flops: the bench reads them at the
       port's falling edge, 400 ps after the rise, and at SS the valid flop
       changes 407 to 410 ps after the rise (DONE's at 365 ps), so the read
       counts the copy one cycle late; the design's copy takes 1,025 cycles.
       The bench allows one cycle more in a delay-annotated run.
     - make sdf-mbist (run 23)
   * - 70
     - The release build's groups ran several makes that checked the stage
       input hashes at once and removed each other's temporary files, which
       stopped the layout checks.
     - minor
     - Each make writes its own temporary file.
     - the release build (release note 5.0)
   * - 71
     - The timed SRAM and cell models' checks fired in the zero-delay unit
       benches, where data changes on the clock edge.
     - minor
     - Unit benches run without specify blocks.
     - make units, in CI
   * - 72
     - scan_en reaches the scan flops through the input buffer and a chain
       of up to 20 repair buffers: 650 ps to the median SE pin and 1.66 ns
       to the last at SS, in the delay-annotated start-up.
     - minor
     - Inside the ten core periods that scan_en has before the first capture
       pulse (8 ns at 1.25 GHz) and the 10 ns shift vector; the integration
       notes give the figure. The chain itself was not looked into.
     - make sdf-mbist (run 23), make sdf-patterns
   * - 73
     - The planted slow cell was chosen on release 4.0's transition set; the
       release build's sample launched no transition through it, so the
       at-speed run passed and the check failed.
     - moderate
     - The flop is chosen on the sample itself, graded alone by the fault
       simulator (scripts/patterns/sample_faults.py); the at-speed run then
       fails on 35 bits, all in the flop's reach (run 23).
     - make sdf-planted
