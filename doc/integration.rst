=============================
Brodick-CFR integration notes
=============================

Brodick-CFR is the crest factor reducer of one transmit path, and the SoC carries
eight copies, one per path. Each is one flat hard block, ``brodick_cfr``, of
189.432 x 135.540 um in ASAP7 (core 185.112 x 131.220 um, 52.80% utilized
after routing, release 5.0, run 21). Release 2.0 grew the outline from
release 1.x's 186.732 x 133.380 um for the memory bypass for scan and the
spare cells. Releases 3.0 to 5.0 keep release 2.0's outline and pin places,
and the one layout serves both speed grades, 1.0625 GHz and 1.25 GHz, so one
SoC floorplan takes either. The block sits between the carrier combiner on its west
side and the DPD on its east side, and the DPD's capture bus runs straight
through it from north to south. These notes give what the SoC must supply and
what it can assume. The behaviour at the ports is in the interface
specification.


Clocks
======

One layout serves two speed grades, and the SoC supplies the clocks of the
grade it uses (interface specification, section Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 14 15 15 56

   * - Port
     - 1.0625 GHz grade
     - 1.25 GHz grade
     - What the SoC supplies
   * - clk_core
     - 1.0625 GHz
     - 1.25 GHz
     - the core clock
   * - clk_axi
     - 531.25 MHz
     - 625 MHz
     - clk_core divided by two in the SoC's clock controller, rising edges
       aligned with every other clk_core rising edge at the block's ports
   * - tck
     - 50 MHz
     - 50 MHz
     - the test clock, asynchronous to both

The block times clk_core and clk_axi as one synchronous pair, and signals cross
between them without synchronizers. The SoC must therefore deliver both clocks
to the block's ports with their rising edges aligned, from trees balanced to the
same insertion delay. Inside the block both trees are balanced to the same
insertion delay as well. Any skew between the two at the ports comes straight
out of the 30 ps setup and 8 ps hold uncertainty of the core clock.

The block's own trees have the insertion delays below, from the port to the
mean arrival at the registers behind the ports, as sign-off measures them on
the extracted routed layout of release 5.0 (run 21). The layout is the same in
both grades, and so are these delays. They are back at release 3.0's (260.9
and 260.7 ps at SS), 23.7 ps less than in release 4.0 (283.3 ps), since the
macros' clock buffers no longer load the nets that feed the register leaves
(design review, row 65). An SoC floorplanned for release 4.0 must start the
block's clock that much later. The port budgets count from that mean
arrival, so the SoC's tree must deliver the clock to the block's clock port
early by this much for the budgets to hold as stated. Equivalently, the SoC
may time its side against the Liberty models, whose arcs include these
delays.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Slow corner (SS)
     - Fast corner (FF)
   * - clk_core
     - 259.6 ps
     - 152.3 ps
   * - clk_axi
     - 262.4 ps
     - 150.7 ps

At SS the latest clk_core register behind a port clocks 7.0 ps after the
mean, within the 40 ps that sign-off allows.

In scan shift the tester drives clk_core and clk_axi at 10 ns (100 MHz) with
aligned edges, and tck at 20 ns. In scan capture both run at their functional
periods, again with aligned edges: the stuck-at set takes one pulse of both
clocks together, and the at-speed set the pulses of section At-speed
capture. MBIST runs on
clk_core at full speed. The test program is written at the 1.25 GHz grade's
periods, with capture at 800 and 1,600 ps and MBIST at 800 ps. A part of the
1.0625 GHz grade runs the same patterns and MBIST sequence at 941.176 and
1,882.353 ps (test program notes).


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

Pins on the north and south edges are on the vertical layers M5 and M7, and
pins on the east and west edges on the horizontal layers M4 and M6, each on
the routing tracks (48 nm apart on M4 and M5, 64 nm on M6 and M7). Pins of
one bus alternate between the two layers. The exact positions are those of
the LEF abstract in ``views/``. In release 2.0 and 3.0 they lie as follows (distances
from the south-west corner of the die). Every pin keeps release 1.x's edge,
layer and order, and the pins of each edge moved together with the outline:
1.152 um north on the west and east edges and 1.344 um east on the north and
south edges, multiples of both layers' track pitches (``flow/pins.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Ports
     - Edge
     - Position
   * - in_data
     - west
     - y = 70.8 to 76.5 um, in_valid and in_ready at y = 46.4 and 46.0 um
   * - out_data
     - east
     - y = 43.0 to 45.9 um, out_valid and out_ready at y = 42.4 and 42.4 um
   * - cap_in
     - north
     - x = 94.4 to 110.1 um
   * - cap_out
     - south
     - x = 96.2 to 112.0 um, each bit 1.7 to 1.9 um east of its cap_in bit
   * - axi_*
     - south
     - x = 3.4 to 138.8 um, the data and control pins between 123.2 and
       138.8 um
   * - scan_in, scan_out
     - south
     - scan_in spread over x = 3.5 to 186.0 um, scan_out at x = 71.7 to
       73.5 um
   * - clk_core, clk_axi
     - south
     - x = 61.5 and 129.8 um
   * - tck, tms, tdi, tdo, trst_n, resets, scan_en, scan_mode
     - south
     - x = 101.6 to 123.3 um

The capture bus therefore passes straight through the block, and copies
stacked north to south need only a jog of under 2 um between the cap_out of
one and the cap_in of the next.


Placing the copies
==================

Each copy is placed as drawn (R0) or mirrored about the vertical axis (MY),
which swaps its east and west edges, where the combiner and the DPD of a
path lie the other way round. A copy mirrored about the horizontal axis (MX,
or R180) has its capture bus running south to north and its clock, test and
AXI pins on the north edge, which is allowed where the SoC's capture bus and
AXI run that way. The 90-degree orientations are not allowed, because they
would put pins on layers that run along their edge, and the M8 and M9 power
straps across those of the SoC's grid.

The block has no halo of its own: its cells come to 2.16 um from the die edge
and its pins sit on the edge. The SoC keeps a channel of at least 5 um around
each copy for the wires into its pins on M4 to M7 (more on the south edge,
where 341 pins arrive), and routes no signal over a copy, which uses every
layer up to M9. The static IR drop in these notes assumes the bump grid
described under Power, so each copy should sit at a pitch that is a multiple
of the 50 um bump pitch in both directions (for example 200 x 150 um), which
gives every copy the same bumps that the analysis used.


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
     - 376 ps (320 ps at 1.25 GHz)
     - clk_core
   * - out_data, out_valid (out), out_ready (in)
     - 424 ps (360 ps)
     - clk_core
   * - cap_in, cap_out
     - 470 ps each way (400 ps)
     - clk_core
   * - axi_*
     - 847 ps (720 ps)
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
grid with a 16 um landing pad, the VSS grid shifted half a pitch east of the
VDD grid, with the first VDD column 12.5 um from the west edge and the first
row 25 um from the south edge. Over the release 2.0 outline this gives four
columns and three rows of each, 12 VDD and 12 VSS bumps. Release 1.x's
outline was 2.7 um narrower and left out the fourth VSS column, at 187.5 um,
so it had only 9 VSS bumps. The SoC must confirm the bump positions before
the power grid is frozen.

.. list-table:: Power and drop at the workload (release 5.0, one layout)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0625 GHz, one copy
     - eight copies
     - 1.25 GHz, one copy
     - eight copies
   * - power (full rate, nearly every window clipping)
     - 38.6 mW
     - 309 mW
     - 45.4 mW
     - 363 mW
   * - of it in the SRAM macros
     - 13.7 mW
     - 109 mW
     - 16.1 mW
     - 129 mW
   * - current at 0.7 V
     - 55.2 mA
     - 441 mA
     - 64.9 mA
     - 519 mA
   * - current at 1.25 times the workload
     - 69.0 mA
     - 552 mA
     - 81.1 mA
     - 649 mA
   * - current per bump (12 of each rail) at 1.25 times
     - 5.7 mA
     - --
     - 6.8 mA
     - --
   * - static drop from the bumps at the workload, VDD / VSS
     - 0.50% / 0.50%
     - --
     - 0.59% / 0.59%
     - --

These figures come from the whole sign-off runs of release 5.0 under each
grade's configuration (``make signoff-record``, run 21), on the one layout.
Release 3.0 drew 44.1 and 51.9 mW, and the clock gates of release 4.0 took
5.2 and 6.1 mW out (plan, section Power), most of it from the registers'
clock pins and the clock tree. Release 5.0's smaller clock tree and fewer
hold buffers take another 0.3 and 0.4 mW out (run 21). The figures hold for the full-rate workload of
the locked testbench; the gated registers draw more at a workload that
loads them more often, and the figures approach release 3.0's as the
enables' duties approach one. The SRAM power is the specification's figure for each
macro at the grade's
access rate: 2.0 mW for each 256x64 RAM and 1.2 mW for each of the other
eight macros at 1.0625 GHz, 2.353 and 1.412 mW at 1.25 GHz. Sign-off adds
these to the macros' Liberty power, and the kit's fakeram and fakeregfile
views carry power of their own, so sign-off reads copies of those views with
every power group removed (``make macro-liberty``) and their timing
unchanged. The memory bypass draws no clock power in mission mode, since its
clock gates are shut while scan_mode is 0. Power and drop stay estimates
until the SRAMs have real views.

The specification allows 3% of static drop per rail at 1.25 times the
workload's power, which sign-off checks as 2.4% at the workload. Each copy
draws its current from its own bumps, so eight copies add nothing to one
another's drop as long as each sits over the bump grid as assumed (see
Placing the copies). What the block leaves to the package and the SoC's grid
above the bumps is the SoC's share, and it is a voltage at the current of
eight copies:

.. list-table:: Share of the 3% at 1.25 times the workload
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - block's drop, VDD / VSS
     - 0.62% / 0.63%
     - 0.73% / 0.74%
   * - SoC's share, VDD / VSS
     - 2.38% / 2.37% (16.7 / 16.6 mV)
     - 2.27% / 2.26% (15.9 / 15.8 mV)
   * - current of eight copies
     - 552 mA
     - 649 mA

The SoC grid must still be stiffer for the faster grade. The base grade
leaves the SoC 16.6 mV on VSS at 552 mA, about 30 milliohm from the package
to the bumps, and the 1.25 GHz grade 15.8 mV at 649 mA, about 24 milliohm.
Release 5.0 leaves the SoC more than release 4.0 did (12.8 and 11.4 mV on
VSS), since the block's own worst point moved.

In both grades the worst point of each rail now lies in the middle of the
die among the register tree's drivers, at x = 86.2 to 86.5 um, y = 37.8 to
38.1 um (VDD at ``clkbuf_leaf_66_clk_core``, 3.50 mV at the base grade). In
releases 2.0 to 4.0 it lay at the pin corner of ``u_inv_delay32``, at x =
111.1 to 111.9 um, y = 19.2 to 19.4 um, where the two clock buffers of the
macro's pins stood beside the bank's clock gate and the root buffer of the
bank's gated clock, four clock drivers that switch every cycle in about 3 um
of one row. From release 5.0 each macro's clock buffer stands beside its
register leaf instead (design review, row 65), which took that cluster apart.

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
   * - capture, stuck-at
     - 1
     - 0
     - one pulse of clk_core and clk_axi together
   * - capture, at speed
     - 1
     - 0
     - two or three pulses at the grade's core period (below)
   * - mission
     - 0
     - 0
     - functional

The block has 16 scan chains, from scan_in[i] to scan_out[i], stitched in
placement order and, from release 5.0, by clock-gate domain inside each
chain's band, whose lengths agree within 2%. In release 5.0 (run 21) they
hold 662 or 663 flops, 10,604 in all, as in release 4.0. Every flop outside the
TAP is on a chain, the capture-bus stages and the 540 flops of the memory
bypass banks included, and the 48 spare flops are on none. A lockup latch sits
where a chain passes between clk_core and clk_axi, which happens once. scan_en
is also the test enable of every clock gate outside the TAP, the 108 power
gates of release 4.0 included, so shift clocks every chain flop whatever the
gates' enables hold. The chain
description in ``views/`` gives each chain's cells in shift order with their
clock, RTL register and polarity, and the test program notes explain it.

While scan_mode is 1, each of the ten SRAM wrappers puts a bank of scan flops
in place of its macro: the bank loads, at every clk_core edge, the word that
the wrapper drives onto the macro's pins (the write data, with the control
pins XORed into its low bits), and every reader of the macro sees the bank
instead of the macro one cycle later. The logic around the SRAMs is then
tested by scan like the rest, and the macros themselves by MBIST. The
mapping of each bank bit is given in the test logic notes (section Memory
bypass for scan), and the test program needs nothing else from the SoC:
scan_mode is held at 1 in shift and capture and at 0 in mission mode and
MBIST, when the banks draw no clock.

The stuck-at patterns reach a test coverage of 98.14% in the industry's sense
(fault coverage 94.17%) on the routed netlist of release 4.0 (run 19),
against 98.24% in release 3.0, 98.22% in release 2.0 and 90.25% in release
1.x. Every pin fault of release 4.0's 108 new clock gates is detected. The patterns are
handed over in STIL (IEEE 1450) with their test protocol, written by ``make
patterns`` from the routed netlist with the capture clocks at the 1.25 GHz
grade's periods. The 1.0625 GHz grade applies the same patterns with the
capture clocks at its own periods (test program notes, sections Scan patterns
in STIL and Serial simulation).

At-speed capture
----------------

From release 5.0 a second set of patterns tests transition-delay faults by
launch on capture, and the SoC's clock controller must give the block these
pulses after each load, at the grade's core period T (941.176 ps or 800 ps).
scan_en is not timed at speed, so it must fall at least ten core periods
before the first pulse (the tester's 10 ns shift vector covers 9.41 and
8.0 ns), stay low through the last pulse and rise only after it. In the
layout, scan_en reaches the last of the 10,652 scan flops 1.66 ns after the
port at SS (650 ps for the median flop), as the simulation with the
layout's delays showed (design review, row 72).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Procedure
     - Pulses
     - Clocks
   * - ``loc_core``
     - 0, T
     - clk_core twice, clk_axi held low
   * - ``loc_axi``
     - 0, T, 2T
     - clk_axi at 0, clk_core at T, both at 2T, so clk_axi's rising edges
       fall on every second core edge as in function

Every pulse is a full clock pulse, high for half a core period at least,
with the rising edges at the times above and no other edge on either clock
between the load and the unload. The inputs hold their values from the load
to the unload, and no output is strobed between the last shift and the
unload. A controller that can give only one of the procedures loses the
other's faults: ``loc_axi`` alone covers every relation, but the set was
graded with ``loc_core`` first.

The figures of both sets, their pattern counts and their tester time per grade
are in the test program notes (sections Transition coverage and Scan patterns
in STIL).


Spare cells
===========

The block carries 624 spare cells for metal-only fixes after tapeout. They
sit in 48 clusters of 13 cells spread over the placed logic, and every cluster
holds the same mix. Half of all placed cells lie within 7.4 um of a cluster
and 95% within 12.6 um, so a fix can nearly always be wired from a cluster
right beside the logic it patches.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 8 10 52

   * - Cell
     - Count
     - Block
     - Typical use
   * - ``INVx2_ASAP7_75t_R``
     - 3
     - 144
     - inversion, the select of a mux, a light buffer
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 96
     - any two-input function, with the inverters
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 96
     - any two-input function, with the inverters
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 48
     - 2:1 mux, with an inverter on the select (the kit has no mux cell)
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - 48
     - an enable or a qualifying condition
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - 48
     - an enable or a qualifying condition
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 48
     - a buffer on a long or heavily loaded net
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 48
     - a missed register stage on clk_core
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 48
     - holds the cluster's unused inputs low

The spares take 63.0 um2 in all. They are RVT cells, since they leak for the
whole life of the part and most fixes are not on a critical path. Release 1.1
used 13 of them for STATUS.CLIP_SEEN (run 09). Release 2.0 has that change in
its RTL, so all 624 are free again, 48 of them flops.

Finding them
------------

Every spare and its tie net carry the prefix ``spare_`` followed by the
cluster number (00 to 47), so a query in the layout tool or the timer finds
them directly.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Object
   * - ``spare_NN_tie``
     - the tie cell of cluster NN
   * - ``spare_NN_low``
     - its net, which holds the unused inputs
   * - ``spare_NN_inv_0`` to ``_2``, ``spare_NN_nand2_0`` and ``_1``,
       ``spare_NN_nor2_0`` and ``_1``
     - inverters, NAND2 and NOR2
   * - ``spare_NN_ao22_0``, ``spare_NN_and2_0``, ``spare_NN_or2_0``,
       ``spare_NN_buf_0``
     - mux, AND2, OR2 and buffer
   * - ``spare_NN_sdfh_0``
     - scan flop

For example, ``get_cells spare_*`` returns all 624 cells,
``get_cells spare_*_nand2_*`` the 96 NAND2 and ``get_cells spare_17_*`` one
cluster. The detailed placement log gives the position of each cluster in a
line such as ``spares: spare_17 at 42.8 57.1 um, 13 cells, beside 1297 logic
cells``, and ``final.def`` gives the place of every spare cell.

How they are connected
----------------------

Every input of the spare gates sits on the cluster's tie net, and their
outputs are left open. The spare flop has D, SE and SI on the tie net and its
clock on a clk_core leaf of the clock tree, so it is already a balanced sink
and a fix only wires its data. It is on no scan chain and in no chain
description. The cells and their tie nets are marked dont_touch, so the
flow's repair never resizes, buffers or removes them.

Using a spare in a fix
----------------------

A metal-only fix takes the nearest cluster that has the cell it needs. In the
netlist, the spare's input pins are moved from ``spare_NN_low`` to the nets of
the fix, and its output is connected to the loads. No cell is placed or moved,
so the base layers stay as taped out and only the changed nets are routed
again. The other cells of the cluster stay on the tie net.

As an example, a mux ``y = s ? d1 : d0`` takes ``spare_NN_inv_0`` on ``s``
and ``spare_NN_ao22_0`` with A1 on ``s``, A2 on ``d1``, B1 on the inverter's
output and B2 on ``d0``. A missed register stage takes ``spare_NN_sdfh_0``
with D on the data. Note that SDFH has only an inverted output (QN), so the
fix must absorb one inversion, with a spare inverter or by inverting the logic
that the flop feeds. A register for clk_axi or tck needs its clock pin moved to
a leaf of that tree, and the hold and skew of its paths must then be checked.
A register added this way is not scan tested.

After the change, the layout is extracted again and timed in every mode and
corner, LVS is run, and the sign-off frozen check compares the changed
layout with the taped-out database, keeping placement and base layers.


MBIST
=====

The ten SRAMs are tested by March C- at full speed through the TAP. A test
needs clk_core at the grade's frequency, rst_core_n released, scan_mode and scan_en at 0,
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

The TAP copies the status on tck, so tck must keep running in Run-Test/Idle
between two reads of MBIST_STATUS. The MBIST description in ``views/``
gives the sequence with the tck cycles between polls (500).

A test halts the datapath and leaves test patterns in the masks, which no reset
clears. Before the block returns to mission use, software rewrites the mask bank
that it selects and then sets RUN.


Hand-off views
==============

The text views of the routed block are committed in ``views/``, so a SoC
team can take them from the repository. GDS, the routed netlist and its SPEF
stay in the build (``final.gds``, ``final.v``, ``final.spef``) and are handed
over from there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``brodick_cfr.lef``
     - LEF abstract: the 189.432 x 135.540 um outline, the 601 signal pins
       with their layers and shapes as placed, VDD and VSS on the M9 straps,
       and obstructions over M1 to M9 across the whole block
   * - ``brodick_cfr_slow.lib``
     - timing model at the slow corner (SS, 0.63 V, 100 C)
   * - ``brodick_cfr_fast.lib``
     - timing model at the fast corner (FF, 0.77 V, 0 C)
   * - ``brodick_cfr.sdc``, ``brodick_cfr_1250.sdc``
     - functional constraints of the 1.0625 GHz and the 1.25 GHz grade: the
       three clocks with their uncertainty, the port budgets, the assumed
       drivers and loads, case analysis on scan_mode and scan_en, the
       exceptions on the resets and the TAP crossings, and the derates
   * - ``brodick_cfr_chains.json``
     - the 16 scan chains with their cells in shift order, clock, RTL
       register and polarity, and the shift and capture protocol (test
       program notes)
   * - ``brodick_cfr_mbist.json``
     - the TAP codes and registers, the sequence of a March C- run, the
       status word and the run time (test program notes)

``make handoff`` writes each timing view and the abstract in a layout session
of its own from the final database, and ``make test-program`` writes the two
descriptions from the routed netlist, the chains and the RTL. ``make
views-commit`` copies all six into ``views/``. The LEF, Liberty and SDC files
start with a comment, and the JSON files with fields, that name the generator
and the source commit, which is the last commit that changed the RTL, the
constraints, the flow, the tools or the limits. A rebuild from the same
sources therefore gives the same files, and the sign-off command compares the
committed copies with the build (its rebuilt check).

Timing models
-------------

Each model is written with one corner loaded, from the functional constraints
of ``constraints/model.sdc`` and the extracted parasitics. That SDC leaves out
the driving cells, because a driver on a clock port would be counted into
every arc of the model and then again at the top. The model holds setup and
hold checks at every input, early and late clock-to-output delays at every
output, and the clock tree delays, minimum period and pulse widths of
clk_core, clk_axi and tck. The early arcs are the ones with an ``sdf_cond``,
as the file's own comment says. Note that scan_out, scan_en and scan_mode
have no arcs, since scan is off in this mode.

Two points matter when the block is timed from its model:

* The clock-to-output arcs carry no derate, while the setup and hold arcs
  already include the block's own. The top must therefore derate the
  instance's cell delays by 0.95 early and 1.05 late, as the committed SDC
  does, and must not derate its checks.
* An output pin's capacitance is the block's own port wire, up to 27 fF on
  out_data. A timer adds it to the load outside, so the tables are read at
  that sum (7 fF outside gives about 29 fF on out_data).

The clock tree delays in the models give the spread of the insertion delay at
each corner, and the Clocks section gives the mean at the registers. The budgets in the committed SDC are written against the
clock at the port, but they count from the mean clock arrival at the block's
registers, as in the Port timing section.

Check against the layout
------------------------

``make check-views`` times the routed netlist with its parasitics at each
corner, one corner a session, under the same constraints the models were
written from. For every input it takes the worst setup and hold path of each
data edge and capture clock edge, and for every output the earliest and
latest clock-to-output path of each edge. It turns these into the model's
figures (setup, hold and clock-to-output from the clock edge at the port)
and compares them with the model's tables, read at the load and slew that the
flat timing uses and derated as above. A figure passes within 1% or 1 ps,
whichever is larger. A pin, group or corner that is missing on either side,
an arc without a path or a path without an arc, and any line that the check
cannot read fail it.

On the closing layout of release 4.0 (run 18), 2,298 figures were compared at
each corner and all passed. The worst difference in each group, model minus
layout, was:

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 18 30

   * - Group
     - Pins
     - Slow (ps)
     - Fast (ps)
     - Worst figure at slow
   * - samples in
     - 34
     - +0.471
     - +0.229
     - in_ready, late, rise
   * - samples out
     - 34
     - -0.806
     - -0.262
     - out_data[26], early, rise
   * - capture bus
     - 384
     - -0.698
     - +0.349
     - cap_out[100], early, rise
   * - AXI
     - 106
     - +0.507
     - +0.390
     - axi_awaddr[11], setup, rise
   * - TAP
     - 5
     - +0.306
     - -0.016
     - tdo, late, fall
   * - scan
     - 34
     - -0.005
     - -0.005
     - scan_in[10], hold, fall
   * - resets
     - 2
     - +0.003
     - -0.005
     - rst_core_n, setup, rise

The largest difference is on a clock-to-output delay, out_data[26] early at
slow, where the model gives 436.54 ps and the layout 437.35 ps. That is
0.81 ps, inside the 1% allowed on a figure of that size. Setup figures agree
within 0.51 ps and hold figures within 0.01 ps (release 3.0: 1.09, 0.83 and
0.01 ps).

On an intermediate layout of run 14 the check failed on the setup of out_ready
for falling data, where both models were optimistic by 2.2 ps (slow) and
2.4 ps (fast). The model writer takes the path with the latest data arrival
rather than the one with the worst slack, so we run the check on every layout,
and on the closing layout that arc passes.

The same target holds the abstract to ``final.def``: every pin with its
direction and shapes within the 1 nm manufacturing grid, the outline, VDD and
VSS as the only supply pins and on M8 or M9 only, and obstructions that cover
the wiring of each routed layer (M1 to M9). It also reads the SDC of each grade
for names inside the block (pins, cells, nets, reference pins) and for a clock,
budget or case analysis on every port. Each of the three checks was seen to
fail on a planted fault: one late clock-to-output arc of out_data[0] 5% slower,
the in_data[0] pin moved by 48 nm, and a reference pin on a tdi budget. The
sign-off configuration keeps the three as faults. On the closing layout of
run 14 the abstract matched 667 shapes on 603 pins, and the SDC of each grade
constrained all 601 ports with three clocks and named no pin inside the
block.

The check leaves out the transition tables, pin capacitances and limits, the
clock tree, period and pulse width arcs, loads and slews other than those of
the constraints, and the test modes, which have no model. The GDS is not
compared with the abstract.

GDS, the routed database (``final.odb`` and ``final.def``), the routed netlist
(``final.v``) and its SPEF stay in ``build/flow`` and are handed over from
there. The release note gives their SHA-256 from the release build.
