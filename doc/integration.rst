=============================
Brodick-CFR integration notes
=============================

Brodick-CFR is the crest factor reducer of one transmit path, and the SoC carries
eight copies, one per path. Each is one flat hard block, ``brodick_cfr``, of
191.268 x 136.620 um in ASAP7 (core 186.948 x 132.300 um, 53.1% utilized after
routing), an outline set from the measured synthesis and the area that layout
adds to it. The block sits between the carrier
combiner on its west side and the DPD on its east side, and the DPD's capture
bus runs straight through it from north to south. These notes give what the SoC
must supply and what it can assume. The behaviour at the ports is in the
interface specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Port
     - Frequency
     - What the SoC supplies
   * - clk_core
     - 1.0625 GHz
     - the core clock
   * - clk_axi
     - 531.25 MHz
     - clk_core divided by two in the SoC's clock controller, rising edges
       aligned with every other clk_core rising edge at the block's ports
   * - tck
     - 50 MHz
     - the test clock, asynchronous to both

The block times clk_core and clk_axi as one synchronous pair, and signals cross
between them without synchronizers. The SoC must therefore deliver both clocks
to the block's ports with their rising edges aligned, from trees balanced to the
same insertion delay. Inside the block both trees are balanced to the same
insertion delay as well. Any skew between the two at the ports comes straight
out of the 30 ps setup and 8 ps hold uncertainty of the core clock.

In scan shift the tester drives clk_core and clk_axi at 10 ns (100 MHz) with
aligned edges, and tck at 20 ns. In scan capture both run at their functional
periods (launch on capture), again with aligned edges, so the SoC's test clock
controller gives clk_axi one pulse for every two on clk_core. MBIST runs on
clk_core at full speed.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What the SoC supplies
   * - rst_core_n
     - Asserted at any time, released at any time. It is synchronized inside,
       and clk_core must run while it is low, for at least four clk_core
       cycles.
   * - rst_axi_n
     - The AXI bus reset. Asserted at any time, released at any time, with
       clk_axi running while it is low, for at least four clk_axi cycles. The
       AXI master must be reset with it, since transfers in flight are dropped.
   * - trst_n
     - Asserted at any time, with or without tck. TMS must be high while trst_n
       rises.

No order is needed between the resets. At power-up all three are held low with
clk_core and clk_axi running, and are then released in any order. Software then
writes CLIP_LEVEL and a mask bank, selects that bank with BANK_SEL, and sets
RUN. Note that an AXI reset alone also resets the datapath and clears RUN, while
a core reset alone keeps the settings and restarts the stream by itself.

Where the SoC does not use the TAP, trst_n is held low, which keeps the TAP in
Test-Logic-Reset and MBIST idle. In scan mode the TAP is held in reset whatever
trst_n does. During scan shift and capture, rst_core_n and rst_axi_n are held
high.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Pins
   * - west
     - in_data, in_valid, in_ready (from the carrier combiner)
     - 34
   * - east
     - out_data, out_valid, out_ready (to the DPD)
     - 34
   * - north
     - cap_in
     - 192
   * - south
     - cap_out, AXI4-Lite, TAP, scan, clocks and resets
     - 341

The in_* and out_* pins lie in the middle of their edges. cap_out[i] lies
directly below cap_in[i], so the bus passes straight through. We plan pins on
the vertical layers M5 and M7 on the north and south edges, and on the
horizontal layers M4 and M6 on the east and west edges. The exact pin positions
and layers are those of the LEF abstract handed over with the block.


Port timing
===========

Each interface has a budget for the time outside the block, counted from the
mean clock arrival at the block's registers. The SoC's own path to or from the
pin must fit in that budget. All of these budgets are the specification's,
the ready signals and the scan ports included. in_ready takes the output
budget of the samples it answers and out_ready their input budget, in every
mode, and the scan ports keep 40% of their period in every mode.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Ports
     - Outside budget
     - Clock
   * - in_data, in_valid (in), in_ready (out)
     - 376 ps
     - clk_core
   * - out_data, out_valid (out), out_ready (in)
     - 424 ps
     - clk_core
   * - cap_in, cap_out
     - 470 ps each way
     - clk_core
   * - axi_*
     - 847 ps
     - clk_axi
   * - tms, tdi, tdo
     - 40% of the tck period (8 ns)
     - tck
   * - scan_in, scan_out
     - 40% of the period (4 ns in shift)
     - clk_core

Every output on clk_core and clk_axi comes straight from a flop, through a port
buffer. The constraints assume that every input, clocks included, is driven by
a BUFx4_ASAP7_75t_R of the neighbouring block through a short abutted wire, and
that every output drives 7 fF: about 30 um of M5 or M7 (6 fF) and the input of
a buffer in the neighbour (0.6 fF). A driver that is weaker, or a load that is
heavier, eats into the budgets above.


Power
=====

The block has one supply, VDD and VSS. Its grid uses M1 and M2 rails, straps
on M5 to M7, and a mesh on M8 and M9, which carry power alone. The block uses
every routing layer up to M9, so no SoC signal may pass over it.

The drop analysis feeds the block from VDD and VSS bumps, each rail on a 50 um
grid, the VSS grid shifted half a pitch east of the VDD grid. Over the block
this gives four columns and three rows of each, 12 VDD and 12 VSS bumps, with
the first VDD column 12.5 um from the west edge and the first row 25 um from
the south edge. The SoC must confirm the bump positions before the power grid
is frozen. The static IR drop of the block is at most 3% per rail at 1.25 times
the peak workload power, measured from the bumps down. Any drop above the bumps,
in the package and the SoC's own grid, adds to it and is the SoC's share.

The workload run of the testbench (full rate, nearly every window clipping)
gave 92.0 mW in the first sign-off run (run 02), 60.8 mW of it in the macros,
since the sign-off adds the specification's SRAM power (13.6 mW) to the macro
views' own. At 1.25 times 92 mW and 0.63 V that is about 183 mA, about 15 mA
for each of the 12 VDD bumps (derived).


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - shift
     - 1
     - 1
     - clk_core and clk_axi at 10 ns, aligned
   * - capture
     - 1
     - 0
     - clk_core and clk_axi at their functional periods, aligned
   * - mission
     - 0
     - 0
     - functional

The block has 16 scan chains, from scan_in[i] to scan_out[i], stitched in
placement order, whose lengths agree within 2%. In run 02 they hold 659 or 660
flops each, 10,547 in all. Every flop outside the TAP is on a chain, the
capture-bus stages included. A lockup latch sits where a chain passes between
clk_core and clk_axi, which happens once. scan_en is also the test enable of
every clock gate outside the TAP. The chain description (order and length of each chain) is handed over with the
layout for the test program. The SRAMs are not tested by scan.


MBIST
=====

The ten SRAMs are tested by March C- at full speed through the TAP. A test
needs clk_core at 1.0625 GHz, rst_core_n released, scan_mode and scan_en at 0,
and trst_n high. The test program runs it as follows.

1. Reset the TAP, either with trst_n low and TMS high while it rises, or with
   five tck edges with TMS high. This clears START.
2. Load the instruction MBIST_CTRL (4'b1000), and shift and update a 1 into
   START. The test starts on this rising edge.
3. Load MBIST_STATUS (4'b1001) and capture and shift its 16 bits until DONE
   (bit 1) is 1. Bit 0 of the status comes out first.
4. The memories pass when DONE is 1 and FAIL (bit 2) is 0. On a failure, bits
   7:4 give the first failing memory and bits 15:8 its word address.

The run time of a test, about 0.1 ms, and the delay of the TAP's copy of the
status are given exactly in the interface specification (section TAP and
MBIST). The program polls DONE with a time-out of a few times the run time. To run again, START is written 0 and then 1. The
status is also readable over AXI at address 0x010.

A test halts the datapath and leaves test patterns in the masks, which no reset
clears. Before the block returns to mission use, software rewrites the mask bank
that it selects and then sets RUN.


Hand-off
========

The block is handed over as GDS, a LEF abstract, Liberty timing models, the
netlist, SPEF, the constraints by mode, and the chain and MBIST descriptions
for the test program.
