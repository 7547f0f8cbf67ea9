=========================
Test program descriptions
=========================

The tester reaches Brodick-CFR in two ways. Sixteen scan chains hold every flop
outside the TAP, and the MBIST controller tests the ten SRAMs when the TAP tells
it to. The layout hands the test program one description of each, written beside
the other hand-off views:

* ``brodick_cfr_chains.json`` lists every chain cell by cell, with the RTL
  register each cell holds and its polarity, and the scan protocol.
* ``brodick_cfr_mbist.json`` gives the TAP's instructions and data registers,
  the TAP vectors that start a test and read its result, and the run time.

We use JSON because a chain with its cells fits in one nested record and every
language a test program is written in reads it with its standard library. Both
files are made by ``make test-program`` into ``build/flow/views/`` and
committed under ``views/`` with the other views. Each opens with the same four
fields.

Release 5.0, like releases 3.0 and 4.0, has one layout for both speed
grades, and the descriptions are written at the 1.25 GHz grade's periods. A
part of the 1.0625 GHz grade takes the same chains, patterns and MBIST
sequence with clk_core and clk_axi at its own periods, as the sections below
give. From release 5.0 the scan patterns come in two sets: the stuck-at set
with one capture pulse, and the transition set, launched and captured at
speed.

.. list-table:: Header of both files
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``description``
     - ``scan chains`` or ``MBIST``
   * - ``format``
     - 1, raised when a field changes meaning
   * - ``generator``
     - ``scripts/test_program.py``
   * - ``inputs_commit``
     - last commit that changed the layout's inputs (RTL, constraints, flow,
       tools, ``design.json`` and the limits)

The same inputs give the same files byte for byte.


Scan chains
===========

How a chain is built
--------------------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Its cells are numbered
from the scan input, so cell 0 takes the bit from ``scan_in`` and the last cell
drives ``scan_out``. A bit applied before shift n sits in cell p after shift
n + p. To load a chain of length L, the bit for cell L - 1 therefore goes in
first and the bit for cell 0 last. ``scan_out`` shows the last cell as soon as
it is loaded, so an unload reads cell L - 1 before the first shift and cell
L - 1 - k after k shifts. Every ``scan_out`` passes through an AND gate with
``scan_mode`` and reads 0 in functional use.

Every scan cell is an SDFH flop, which has only the inverting output QN, and the
next cell's scan input hangs on it. A bit therefore changes polarity at each
cell it passes, and an inverter that the layout added on a scan path flips it
once more. Synthesis may also store the complement of an RTL register where that
saves cells, and the register record of synthesis says which registers it
treated so. The description folds all of this into two polarities per cell.

* ``load`` is ``same`` when a 1 shifted in makes the RTL register read 1, and
  ``inverted`` when a 0 does.
* ``unload`` is ``same`` when ``scan_out`` shows the register's value as the
  cell reaches the end of the chain, and ``inverted`` when it shows the
  complement.

The chain's own ``polarity`` says whether a bit comes out of ``scan_out``
inverted L shifts after it went in. For every cell, ``load`` and ``unload``
differ exactly when the chain inverts.

.. list-table:: Examples from the run 04 layout
   :header-rows: 1
   :widths: 10 10 34 12 12 22

   * - Chain
     - Cell
     - RTL register
     - ``load``
     - ``unload``
     - Bit to shift in for a 1
   * - 0
     - 0
     - ``u_inv_delay64.out_data[9]``
     - same
     - same
     - 1
   * - 0
     - 1
     - ``u_inv_delay64.out_data[7]``
     - inverted
     - inverted
     - 0
   * - 15
     - 513
     - ``u_axi_reset_sync.meta``
     - inverted
     - same
     - 0

In the run 04 layout chain 0 had 660 cells, an even number of inverting
outputs, so it did not invert. Cell 1 is loaded through the QN of cell 0,
hence ``load`` inverted. Chain 15 had 659 cells and inverted, so its cell 513
had opposite polarities. In the release 5.0 layout (run 21), whose description
is in ``views/``, chains 0 to 11 hold 663 cells and chains 12 to 15 hold 662
(10,604 in all), as in release 4.0. The twelve longer chains have an odd
number of cells and invert, the four shorter ones do not, and 5,296 cells are
loaded inverted. Release 5.0 stitches each chain by clock-gate domain, so the
cells of a chain follow each other in a new order, and a test program must
take the chain description of its own release.

A chain that passes from one clock to the other has a lockup latch at the
change. The latch is clocked like the cell before it and is open while that
clock is low, so it adds no shift. In the run 04 layout only chain 15 changes
clock, from clk_core to clk_axi, with the latch ``scan_lockup_15`` between cells
512 and 513. In releases 4.0 and 5.0 chain 15 is again the only one, with
``scan_lockup_15`` between cells 515 and 516.

Protocol
--------

The chain description carries the protocol as data, under ``protocol``.

.. list-table:: Scan protocol
   :header-rows: 1
   :widths: 18 14 12 56

   * - Phase
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - shift
     - 1
     - 1
     - clk_core and clk_axi together at 10 ns, one clk_axi pulse with every
       clk_core pulse, rising edges aligned
   * - capture
     - 1
     - 0
     - launch on capture at the grade's functional periods, clk_core at 800 ps
       and clk_axi at 1,600 ps in the description (941.176 and 1,882.353 ps in
       the 1.0625 GHz grade), one clk_axi pulse for every two clk_core pulses,
       rising edges aligned
   * - functional
     - 0
     - 0
     - ``scan_out`` reads 0

During shift and capture ``rst_core_n`` and ``rst_axi_n`` are held high.
``scan_mode`` holds the TAP in Test-Logic-Reset whatever ``trst_n`` and tck
do, and the TAP's flops are on no chain. ``scan_en`` is also the test enable of
every clock gate outside the TAP, so the gated engine and MBIST clocks pulse in
shift and follow their enables in capture. The chain ports have 40% of the
shift period (4 ns) as their budget.

Fields
------

.. list-table:: Top level
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``design``
     - ``brodick_cfr``
   * - ``netlist``
     - the netlist the cells were traced in, ``final.v`` for the hand-off
   * - ``cell_order``
     - ``from scan_in to scan_out``
   * - ``protocol``
     - ``shift``, ``capture``, ``during_scan`` and ``functional``, with the
       values of the protocol table above
   * - ``chains``
     - the 16 chains in index order

.. list-table:: Chain
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``index``
     - 0 to 15
   * - ``scan_in``, ``scan_out``
     - the chain's ports, such as ``scan_in[3]``
   * - ``length``
     - number of cells, which is the number of shifts to load the chain
   * - ``polarity``
     - ``same`` or ``inverted``, from ``scan_in`` to ``scan_out``
   * - ``clocks``
     - the clocks of the cells in chain order, such as ``["clk_core", "clk_axi"]``
   * - ``lockups``
     - latches, each with ``position`` (the cell it feeds), ``instance`` and
       ``clock``
   * - ``cells``
     - the cells from ``scan_in`` on

.. list-table:: Cell
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``position``
     - 0 next to ``scan_in``
   * - ``instance``
     - flop instance in the routed netlist
   * - ``clock``
     - ``clk_core`` or ``clk_axi``
   * - ``register``
     - RTL register bit, such as ``u_regs.clip_level1[1]``, or ``none`` for a
       flop that holds no RTL register (its polarities are then those of the
       flop's own state)
   * - ``load``, ``unload``
     - polarities as explained above
   * - ``pin``, ``pin_polarity``
     - the flop's output pin and its polarity against the register, which the
       netlist simulation reads
   * - ``also``
     - further RTL registers that synthesis merged into the same flop, each
       with its own ``register``, ``load``, ``unload`` and ``pin_polarity``

Spare flops, which wait unclocked for an ECO, are on no chain and not listed.


MBIST
=====

How a test runs
---------------

A test starts when START in the TAP's MBIST_CTRL register goes from 0 to 1.
The controller synchronizes START to clk_core and runs March C- on memories 0
to 9, one after another, with seven data backgrounds each (Test logic, section
MBIST). The result lands in a 16-bit status word. The TAP keeps its own copy of
that word, which it takes over 1,025 clk_core cycles after every change and only
on tck edges. tck must therefore keep running while the program waits, at
7 MHz or faster at both grades (Test logic, section Status copy for the TAP,
derives the bound for each grade). The MBIST description's ``tck_min_mhz``
gives the same 7 MHz.

The MBIST description gives the test as TAP vectors. Each step is a string of
characters, one per tck cycle in time order, for TMS, for TDI and for the
expected TDO. TDO is compared just before the rising edge of tck, and ``x``
means it is not compared. Data registers shift least significant bit first.

Sequence
--------

The conditions are clk_core at the grade's frequency (the description gives the
800 ps period), ``rst_core_n`` and ``trst_n`` high, and ``scan_mode`` and
``scan_en`` low. The TAP is reset with ``trst_n`` low and TMS high while it
rises, tck idle low. The core reset must have ended before the first step. The
simulation waits 64 clk_core cycles after ``rst_core_n`` rises, and less was
not tried.

.. list-table:: From the TAP reset to a running test
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Step
     - TMS
     - TDI
     - TDO
     - Ends in
   * - leave Test-Logic-Reset
     - ``0``
     - ``0``
     - ``x``
     - Run-Test/Idle
   * - load MBIST_CTRL
     - ``1100000110``
     - ``0000000100``
     - ``xxxx1010xx``
     - Run-Test/Idle
   * - write START = 1
     - ``100110``
     - ``000100``
     - ``xxx0xx``
     - Run-Test/Idle

In the IR step, TMS 1, 1, 0, 0 goes through Select-DR-Scan, Select-IR-Scan and
Capture-IR into Shift-IR. The four shifts put in 4'b1000 (0, 0, 0, 1 on TDI)
while TDO gives the IR capture value 4'b0101 as 1, 0, 1, 0. The last shift
leaves with TMS 1, then Update-IR and Run-Test/Idle follow. The DR step
shifts in the single START bit, and TDO shows START's old value, 0. START rises
on the last rising tck edge of that step, the one that leaves Update-DR.

To poll, the program loads MBIST_STATUS once (``load MBIST_STATUS``, TDI
``0000100100``) and then repeats ``read MBIST_STATUS``. Between reads tck runs
500 cycles (10 us) in Run-Test/Idle with TMS 0. The read step has 16 shift
cycles, which start at its fourth character (``shift_first`` 3), and its TDO
string is that of a passing test. While the test runs the status reads
``0x0001``. The program stops when DONE (bit 1) reads 1, or fails after the
time-out of 250 us. That is three times the run time through the TAP at 800 ps,
and still more than twice the 98.078 us of the 1.0625 GHz grade.

Result
------

.. list-table:: Status word
   :header-rows: 1
   :widths: 14 18 68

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

A passing test reads ``0x0002``. A failing one has DONE and FAIL set, with the
first failing memory and its word. For example, a bit stuck at 0 in word 77 of
``u_inv_delay128`` reads ``0x4D76``: ADDRESS ``0x4D`` (77), MEMORY 7, FAIL and
DONE. The ``memories`` list maps the index to the instance, macro, words and
bits. Note that the status names neither the background nor the bit that
failed, and nothing else in the block records them. The description says so in
``result.background``.

Run time
--------

The controller counts are taken from the RTL and measured again by the
netlist simulation, which must see exactly these figures.

.. list-table:: Run time
   :header-rows: 1
   :widths: 26 24 12 19 19

   * - Figure
     - Field
     - Cycles
     - 800 ps
     - 941.176 ps
   * - RUNNING high
     - ``running_cycles``
     - 103,115
     - 82.492 us
     - 97.049 us
   * - START to DONE
     - ``start_to_done_cycles``
     - 103,119
     - 82.495 us
     - 97.053 us
   * - DONE to the TAP's copy
     - ``status_copy_cycles``
     - 1,025
     -
     -
   * - START to DONE through the TAP
     -
     -
     - at most 83.375 us
     - at most 98.078 us

START to DONE adds the two synchronizer stages, the start pulse and the
sequencer's first cycle to RUNNING. The last row also allows three tck periods
for the TAP's flag synchronizer. The description gives the times at 800 ps
(``running_us``, ``start_to_done_us`` and ``start_to_tap_done_us``). The cycles
are the same in both grades, so at 941.176 ps each time is the cycles times
that period. The RTL testbench reports 103,120 or 103,121 cycles at 800 ps,
since it counts to the first AXI read of the status that returns DONE.

Fields
------

.. list-table:: Sections of the MBIST description
   :header-rows: 1
   :widths: 22 78

   * - Section
     - Contents
   * - ``conditions``
     - clock periods, the lowest tck frequency and the levels of the resets and
       scan pins during a test
   * - ``tap``
     - IR length and capture value, shift order, ``instructions`` (name, code,
       data register) and ``registers`` (name, length, capture, update and bit
       ``fields`` with ``low`` and ``width``)
   * - ``reset``
     - the TAP and core reset before the first step
   * - ``start``
     - the steps from Test-Logic-Reset to a running test
   * - ``poll``
     - ``steps``, the step to ``repeat``, the wait ``between`` reads, the
       status while ``running``, the bit to wait ``until`` and ``timeout_us``
   * - ``result``
     - the passing status and how a failure reads
   * - ``algorithm``
     - March C- elements and the seven backgrounds as 64-bit words
   * - ``memories``
     - index, instance, macro path and cell, words, bits and cycles of each
       memory
   * - ``run_time``
     - the figures of the run time table

Each step has ``step`` (its name), ``tms``, ``tdi``, ``tdo`` and ``end_state``.
A step that reads a register also has ``shift_first`` and ``shift_length``.


How the files are made and checked
==================================

The chain description comes from the stitch stage's chain files, the register
record of synthesis, the routed netlist, the flow settings and the
constraints. The generator follows each chain backwards in the netlist, from
``scan_out`` through the scan-out gate, every cell and lockup latch, and the
buffers and inverters between them, to ``scan_in``. It fails when the netlist
and the chain files disagree, when a cell's clock is not the one its chain file
names, when a clocked scan flop is on no chain, and when the record gives a
cell a fate or polarity it cannot place. The MBIST description comes from the
RTL of the TAP and the controller and from the constraints. The generator reads
the TAP states and transitions, the instruction codes, the data register
lengths and captures, the status word and the memory sizes, and it fails when
one of them is missing, when an instruction takes the BYPASS code or when the
memories of the top level and the controller disagree. It then plays its own
vectors through a model of the TAP built from that RTL.

The gate-level runs read these files and nothing else about the test. ``make
scan-sim`` shifts a random pattern through all chains and checks ``scan_out``
against each chain's polarity, every RTL register (through its flop's output
pin) against its ``load`` polarity after each of the last 32 shifts, and the
unload of every cell against its ``unload`` polarity. ``make mbist-sim`` plays
the start and poll steps with TDO compared, checks the final status, and
measures the three cycle figures on the controller's own registers, which it
finds through the chain description. It runs once clean and once with a stuck
bit. ``make routed-checks`` runs both on the routed netlist with the hand-off
files, and the other runs get descriptions of their own netlist from the same
generator.

.. list-table:: Runs on the run 04 and release 4.0 layouts, and on scratch copies with one change
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - ``scan-sim``, routed netlist
     - pass, 21,261 output bits, 337,504 register reads, 10,547 unloaded bits
       (release 4.0 at 800 ps, run 18: 21,348 output bits, 339,328 register
       reads, 10,604 unloaded bits)
   * - ``mbist-sim``, routed netlist, clean and with a stuck 0 in memory 7
     - pass, ``0x0002`` and ``0x4D76``, 103,115, 103,119 and 1,025 cycles
       (release 4.0 at 800 ps: ``0x0002`` and ``0x4D76``, each after 9 polls)
   * - SI of chain 7 cell 300 moved to the flop's own D
     - the generator stops at chain 7, and ``scan-sim`` with the good
       description fails on chain 7
   * - ``load`` and ``unload`` of chain 3 cell 100 flipped in the description
     - ``scan-sim`` fails, 32 register errors
   * - passing status ``0x0003`` in the description
     - ``mbist-sim`` fails on status ``0x0002``
   * - ``u_mbist.done`` given polarity ``same`` in the register record
     - ``mbist-sim`` fails, START to DONE measured as 11 cycles

Both runs also passed, clean and with the stuck bit, on a trial layout whose
synthesis stores 3,104 registers inverted and merges 205 into other flops, with
48 spare flops off the chains.

Not checked
-----------

Neither run captures. The capture protocol is simulated only with the
stuck-at patterns (section Serial simulation below). The shift run checks the chains' order and inversions and
that the description agrees with itself, but it takes each register's polarity
from the register record. A wrong polarity in the record would pass it
unnoticed. Only the three controller registers that the MBIST run measures
(RUNNING, DONE and the TAP copy's flag) are checked against their behaviour.
Both runs are zero-delay with ideal clocks, and shorter waits after the core
reset or slower tck than in the description were not tried.


Stuck-at coverage
=================

The scan patterns are made and graded by our own fault simulator
(``scripts/faultsim``), which ``make stuck-at`` runs on the routed netlist and
its chain description. The run fails when the test coverage is below 98%
(``FAULTSIM_MIN_TEST_COVERAGE``). It writes ``report.txt`` with the figures,
the classes and the classes by unit, ``faults.txt`` with every fault that was
not detected, and ``patterns.txt`` with the patterns it keeps, all into
``build/faultsim``. The same inputs give the same files byte for byte. The
first release 2.0 routed netlist gave the same files on 3 threads as on 4.

How the patterns are made
-------------------------

The simulator assumes the protocol above. In shift and capture ``scan_mode``
is 1, both resets are held high, ``trst_n`` is held low and tck stays low.
Every other input is set by the pattern in capture and held at 0 in shift.
One capture pulse reaches clk_core and clk_axi together, every output is
strobed before it, and every scan cell is unloaded after it. A flop behind a
clock gate captures only when the gate's enable or test enable is high. The
ten SRAM macros are black boxes whose outputs are unknown (X), and the 112
flops off the chains are unknown unless their reset holds them, as
``scan_mode`` does for the TAP's.

The patterns come in three parts.

* The chain test shifts two loads through every chain, 0011 repeated and then
  pseudo-random bits. Every shift cycle of the second load is simulated as a
  frame of its own, since every cell's value is known there, and a fault seen
  in one of them counts as detected in the shift (class DS).
* 16,384 pseudo-random capture patterns, simulated 64 at a time.
* Directed patterns from PODEM for every fault that is left, with a limit of
  1,000 backtracks. Tests of compatible faults are merged into one pattern. A
  fault on which PODEM gives up stays in the simulation of the directed
  patterns that follow, and counts as aborted (AB) only if none of them
  detects it.

The kept set is every pseudo-random pattern that detects a fault first and
every directed pattern. The patterns are independent of each other, since
each is one load and one capture, so a fault is detected by the kept set
exactly when it is detected by its first pattern. ``make patterns`` checks
this again on the STIL file (section Scan patterns in STIL).

Classes
-------

We quote coverage the way ATPG reports do. Fault coverage is the share of all
collapsed faults that the patterns detect. Test coverage leaves out of its
denominator only the faults that no test can detect in any mode: faults tied to
their stuck value (UT), faults on logic that drives nothing (UU), faults
blocked by a tie (UB) and redundant faults (UR). A fault that only this
protocol keeps from being tested is ATPG-untestable (AU) and stays in the
denominator. The report also gives the test coverage without the AU faults,
for information only. The simulator sorts faults into finer classes of its own
(run 06), which map as below.

.. list-table:: Fault classes, release 4.0 routed netlist
   :header-rows: 1
   :widths: 10 22 48 20

   * - Class
     - Meaning
     - Simulator classes
     - Collapsed faults
   * - DT
     - detected
     - DS, DL, DR, DD
     - 336,442
   * - UT
     - tied
     - UT-tie
     - 1,173
   * - UU
     - unused
     - UO-none
     - 1,298
   * - UB
     - blocked by a tie
     - none
     - 0
   * - UR
     - redundant
     - UR-input, UR, UL
     - 11,965
   * - AU
     - ATPG-untestable
     - UO-macro, UC-macro, UX, UT-protocol, UO-blocked, UO-nonscan,
       UC-nonscan, UC-open
     - 5,355
   * - ND
     - not detected
     - AB, NT
     - 1,019

The simulator proves its UR faults with ``scan_mode`` and the resets held, so
a fault that only the protocol makes redundant would be counted there and not
as AU. On the run 08 netlist all 366 of them were still redundant with those
inputs left free in capture (run 06). The UR-input faults sit on cell inputs
that synthesis tied to the same net, and they are redundant in any mode.

Figures
-------

Release 2.0 added the memory bypass for scan (Test logic, section Memory
bypass for scan). The bank flops observe what each wrapper drives onto its
macro's pins, and every reader of a macro sees the bank, so the logic around
the ten SRAMs is tested by scan. The bypass raised the test coverage from
90.32% on the release 1.1 netlist to 98.22% on release 2.0's. The release 1.1
build itself reported 90.25%, before three changes of the simulator. The chain
test's frames replaced 256 frames of random values, ``trst_n`` came to be held
low, and aborted faults now stay in the simulation of later directed patterns.

Release 3.0 keeps release 2.0's RTL, but its netlist is new. Synthesis aims at
800 ps at maximum effort with the area goal, and repair works against the
1.25 GHz grade (run 14). Release 4.0 adds 108 clock gates and addressed delay
lines in both FFTs (plan, section Power), and its chains hold the 44
write-pointer flops of those lines. The table compares the release 2.0 routed
netlist (``final.v``, SHA-256 ``6cff4363``, chain description ``39a7437e``,
runs 11 and 12), that of the closing release 3.0 layout (``final.v``, SHA-256
``dcd37689``, chain description ``a4b8d1ce``, runs 14 and 15) and that of the
closing release 4.0 layout (``final.v``, SHA-256 ``1f55ce43``, chain
description ``416b5d74``, runs 18 and 19), each graded by ``make stuck-at``
with its own chain description.

.. list-table:: Stuck-at figures, collapsed faults
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.0
     - Release 3.0
     - Release 4.0
   * - faults after collapsing
     - 358,422
     - 368,989
     - 357,252
   * - detected (DT)
     - 334,574
     - 346,360
     - 336,442
   * - undetectable (UT, UU, UB, UR)
     - 17,786
     - 16,416
     - 14,436
   * - ATPG-untestable (AU)
     - 5,091
     - 5,342
     - 5,355
   * - aborted (AB)
     - 971
     - 871
     - 1,019
   * - test coverage
     - 98.22%
     - 98.24%
     - 98.14%
   * - fault coverage
     - 93.35%
     - 93.87%
     - 94.17%
   * - test coverage without the AU faults (for information)
     - 99.71%
     - 99.75%
     - 99.70%
   * - capture patterns applied, pseudo-random and directed
     - 16,384 and 1,312
     - 16,384 and 892
     - 16,384 and 904
   * - patterns kept, pseudo-random and directed
     - 1,795 and 1,312
     - 1,861 and 892
     - 1,953 and 904
   * - run time of ``make stuck-at``
     - 84 s, 4 threads
     - 65 s, 4 threads
     - 86 s, 3 threads

The release 3.0 netlist has 10,567 more collapsed faults than release 2.0's,
from the mix of cells that synthesis picks at maximum effort and the buffers
that repair adds (run 14), and the shares barely move. Of its 13,970 redundant
faults, 13,323 sit on inputs that share a net with another input of the same
cell, mostly on the AO32x1 cells that synthesis uses as AO22 gates (run 13).

The release 4.0 netlist has 11,737 fewer collapsed faults than release 3.0's.
Most of them went with the hold muxes that the clock gates replaced, and those
were nearly all detected or redundant. The AU faults stay at about the same
number in a denominator 9,757 faults smaller, and PODEM gave up on 148 more
faults. Each of the two costs about 0.05 points of test coverage. The only
clock gates with undetected faults are the bypass banks' and the TAP's, with
the same faults as in release 3.0 (run 19).

.. list-table:: Classes by unit where the bypass acts (collapsed faults)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Faults 3.0
     - AU 3.0
     - TC % 3.0
     - Faults 4.0
     - AU 4.0
     - TC % 4.0
   * - ``u_sig0``, ``u_sig1``
     - 8,629
     - 110
     - 98.66
     - 8,670
     - 118
     - 98.57
   * - ``u_mask0``, ``u_mask1``
     - 8,422
     - 378
     - 95.14
     - 7,588
     - 414
     - 94.14
   * - six delay lines
     - 36,152
     - 2,461
     - 92.44
     - 36,210
     - 2,506
     - 92.30
   * - ``u_iteration``
     - 27,276
     - 699
     - 97.24
     - 19,522
     - 651
     - 96.47
   * - every unit
     - 368,989
     - 5,342
     - 98.24
     - 357,252
     - 5,355
     - 98.14

The report gives every unit. ``u_iteration`` lost 7,754 faults with its hold
muxes, nearly all detected, while the AU faults of the read-data muxes that
feed its registers stay, so it loses 0.8 points. The masks lose a point,
``u_mask1`` alone 2.1, and single delay lines move by up to 1.4 points either
way. Most of that comes from faults on cells whose only loads are macro pins
(UO-macro), 684 in release 3.0 and 760 now, whose number follows the layout.
In release 2.0 the two signal memories had 9 AU faults between them, and since
release 3.0 about a hundred of theirs reach only macro inputs.

What stays open
---------------

Of the 6,374 faults that keep the test coverage of release 4.0 from 100%,
5,355 are AU.

* 2,632 belong to the bypass itself. ``scan_mode`` selects the bank at every
  read-data mux, so a 1 stuck on the select and every fault on the mux's
  macro side cannot be seen (UT-protocol and UO-blocked, in the wrappers and in
  ``u_iteration``, whose registers the mux cells feed).
* 760 sit on cells whose only loads are macro pins, between the net that the
  bank observes and the pin (UO-macro).
* 1,403 are in the TAP, which ``scan_mode`` holds in reset and which is tested
  through its own pins.
* 241 reach only the 48 spare flops, 297 more are proved untestable while the
  macros' and the TAP's outputs are unknown (UX, 24 in release 2.0), and 22
  are held by ``scan_mode`` or the resets elsewhere.

PODEM gave up on the other 1,019, 892 of them in the two FFTs. On an earlier
release 2.0 routed netlist (``final.v``, SHA-256 ``efba3902``) a limit of
10,000 backtracks left 849 aborted instead of 1,143 and raised the test
coverage from 98.11% to 98.19%, but the directed patterns took 153 s instead
of 31 s (``FAULTSIM_ARGS="--backtracks 10000"``). Models of
the macros in the simulator, written in one capture and read in the next with
the mux select taken from a scanned bit, would reach the bypass's own faults,
but that needs an RTL change.

The stuck-at patterns grade no transition faults. Their capture runs at the
functional periods, but a launch and capture pair is neither made nor
simulated, so they carry no figure for delay faults.


Transition coverage
===================

``make transition`` grades the routed netlist for transition-delay faults,
launched and captured at speed, with the same fault simulator and the same
holds as the stuck-at grading (plan, section At-speed test). It first runs
the exceptions check (``make exceptions``), and it fails when the test
coverage over the functional faults is below 90%
(``FAULTSIM_TRANSITION_MIN_TEST_COVERAGE``). Its files go to
``build/faultsim/transition``, and the same netlist, seed and thread count
give the same files byte for byte.

How the patterns are made
-------------------------

Every pin of the stuck-at list carries a slow-to-rise and a slow-to-fall
fault, collapsed through buffers and inverters only. The capture is one frame
per pulse of the procedure, from ``constraints/test_procedures.tsv``:
``loc_core`` pulses clk_core at 0 and T, and ``loc_axi`` pulses clk_axi at 0,
clk_core at T and both at 2T. A scan cell takes its next state at a pulse
only when its clock pin pulses, and each clock gate is evaluated per pulse
from the state before it. A fault acts from the first frame in which its site
makes the slow transition, and it is detected only at the unload. Outputs are
never strobed, and the chain test's shift cycles credit nothing.

``loc_core`` is graded first and ``loc_axi`` then takes what it left. Each
starts with 32,768 pseudo-random loads in which every block of 32 cells along
a chain is random in one load out of two and otherwise holds the state that
switches least, then directed patterns for the faults left: PODEM with 10
backtracks, and for the targets it gives up on, a SAT solver in the engine
with a limit of 10,000 conflicts. A solver that finds no test proves the
fault untestable on the frames. Free bits of a directed pattern repeat the
state of the nearest care bit before them. No pattern whose launch pulses
change more than 2,150 scan cells is kept (the cap of plan section At-speed
test, 20% of the cells).

Classes
-------

The classes are those of the stuck-at grading. Two groups are counted apart
from the bar: the scan path (SI and SE of every scan cell, the pins on the
scan_en and scan_mode nets, the scan ports, the lockup latches and the
scan_out gates), which launch on capture can never move or observe, and the
clock pins, whose delay belongs to the tree. A slow fall on a clock pin moves
no rising edge and is ATPG-untestable here.

.. list-table:: Release 5.0 routed netlist, release build (collapsed faults)
   :header-rows: 1
   :widths: 22 12 12 10 10 12 12 10

   * - Faults
     - Count
     - DT
     - UT, UU
     - UR
     - AU
     - ND
     - Test coverage
   * - functional (the bar)
     - 323,900
     - 285,358
     - 4,556
     - 22,739
     - 7,938
     - 3,309
     - 96.21%
   * - scan path
     - 46,332
     - 0
     - 0
     - 0
     - 46,332
     - 0
     - 0.00%
   * - clock pins
     - 22,722
     - 10,871
     - 2
     - 336
     - 11,508
     - 5
     - 48.57%
   * - all faults
     - 392,954
     - 296,229
     - 4,558
     - 23,075
     - 65,778
     - 3,314
     - 81.09%

The 485,406 pin faults collapse to 392,954. Of the functional faults left in
the denominator and not detected, 1.20 points are seen only at ports, 1.12
points are aborted (the solver's limit of 10,000 conflicts), 0.76 points are
held or blocked by the protocol's constants and 0.71 points sit behind the
macros and the non-scan flops. Only a test point would reach the port
faults, most of them in ``u_input``, ``u_regs`` and ``u_capture``. Run 22
gives the classes by unit.

.. list-table:: Transition patterns by procedure
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Procedure
     - Pseudo-random kept
     - Directed kept
     - Over the cap, not kept
     - Faults detected
     - Aborted
   * - ``loc_core``
     - 1,123
     - 7,553
     - 31,337
     - 292,677
     - 5,142
   * - ``loc_axi``
     - 81
     - 620
     - 29,282
     - 3,552
     - 3,310

The kept patterns change 1,166 scan cells at the launch on average and
2,150 at most, the cap. The grading took 29.7 minutes on 6 threads in the
release build, beside the sign-off runs. On the same netlist the stuck-at set
reaches a test coverage of 98.21% with 2,866 patterns.

Capture power
-------------

``make capture-power`` simulates the transition patterns with the most
launch toggles serially, writes a VCD of each window from a launch pulse to
the next pulse, and reads its power with the layout's power engine on the
routed layout at TT, as sign-off does for the workload. The limit is 1.25
times the workload's power, 48.27 mW at 1.0625 GHz and 56.78 mW at 1.25 GHz,
and the static drop is scaled from sign-off's to the worst window.

.. list-table:: Worst capture windows of the release build's transition set
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade
     - Worst window
     - Times the workload
     - Static drop scaled, VDD / VSS
   * - 1.0625 GHz
     - 43.03 mW (limit 48.27 mW)
     - 1.11
     - 0.56% / 0.56%
   * - 1.25 GHz
     - 50.60 mW (limit 56.78 mW)
     - 1.11
     - 0.66% / 0.66%

Both come from ``loc_core_directed_39147``, whose launch changes 2,150 scan
cells and enables five SRAMs. The cap holds what was measured, but a window
that enabled all ten SRAMs at the cap would reach about 51.5 mW at the base
grade, since the fault simulator does not know which macros a pattern
enables.

Scan patterns in STIL
=====================

``make patterns PATTERNS_SETS="stuck-at transition"`` runs both gradings and
writes their kept patterns in STIL (IEEE 1450-1999) to
``build/faultsim/brodick_cfr.stil``, the file the tester program is built
from. The generator (``scripts/patterns/stil.py``) takes the timing from the
procedure table and the grade table (``constraints/grades.sdc``), and it fails
when a chain's cells, order or polarity differ from the chain description or a
pattern names a procedure the table does not hold.

What the file holds
-------------------

.. list-table:: Blocks of the STIL file
   :header-rows: 1
   :widths: 20 80

   * - Block
     - Contents
   * - ``Header``
     - the netlist with its SHA-256 and the graded figures of both sets
   * - ``Signals``
     - every port, ``scan_in[i]`` marked ``ScanIn`` and ``scan_out[i]``
       ``ScanOut``
   * - ``SignalGroups``
     - ``_clocks`` (clk_axi, clk_core), ``_in`` (every other input), ``_pi``
       (the inputs that each pattern sets), ``_po`` (every output), ``_si``
       and ``_so``
   * - ``Timing``
     - one block a grade, ``grade_1062`` and ``grade_1250``, each with the
       waveform tables ``shift``, ``capture`` and ``at_speed``
   * - ``PatternBurst``, ``PatternExec``
     - the bursts ``stuck_at`` and ``transition``, and one PatternExec a set
       and grade: ``stuck_at_1062``, ``stuck_at_1250``,
       ``transition_1062``, ``transition_1250``
   * - ``ScanStructures``
     - the 16 chains, each with ``ScanLength``, ``ScanIn``, ``ScanOut``,
       ``ScanInversion`` and its cells in shift order from ``scan_in``
   * - ``Procedures``
     - ``load_unload`` and the capture procedures ``stuck_at``, ``loc_core``
       and ``loc_axi``
   * - ``MacroDefs``
     - ``test_setup``
   * - ``Pattern``
     - ``brodick_cfr_stuck_at``, with the chain test, every kept stuck-at
       pattern and a last unload, and ``brodick_cfr_transition``, with every
       kept transition pattern and a last unload

In ``ScanCells`` a ``!`` stands before a cell whose QN pin holds the
complement of what the cell before it holds on its own QN pin, both compared
with the bit that came in on ``scan_in``. The chain's ``ScanInversion`` is 1
when a bit leaves ``scan_out`` inverted.

Scan data run in time order. The first character of a ``scan_in`` string is
shifted in first and ends in the last cell, and the first character of a
``scan_out`` string is strobed first and comes from the last cell. Every
string is as long as the longest chain, 663 characters, and chains 12 to 15,
of 662 cells, take one bit of padding at the start of their load and one X
at the end of their unload. Apart from those X and the first load of the
chain test, no expected stuck-at bit is X, since the bypass blocks the
macros' read data and ``scan_mode`` holds the TAP. A transition unload has X
wherever the good value after the last pulse is unknown.

Protocol
--------

``test_setup`` holds ``scan_mode``, ``scan_en`` and both resets at 1, and
``trst_n``, tck and every pattern input at 0. Each pattern is then one
``load_unload`` and one capture procedure.

* ``load_unload`` raises ``scan_en``, holds the pattern inputs at 0 and shifts
  663 times. Each shift drives ``scan_in``, strobes ``scan_out`` and pulses
  both clocks. The unload of the pattern before travels with the load.
* ``stuck_at`` first drops ``scan_en`` and applies the pattern's inputs in a
  shift-table vector with the clocks stopped, and strobes every output. Its
  second vector, in the ``capture`` table, pulses clk_core and clk_axi once,
  together.
* ``loc_core`` and ``loc_axi`` drop ``scan_en`` and apply the inputs in the
  same way, so scan_en has settled for a whole 10 ns vector, more than the
  ten core periods of its multicycle (9.41 ns and 8.0 ns). Then follow one
  ``at_speed`` vector a pulse, one core period each: clk_core, clk_core for
  ``loc_core``, and clk_axi, clk_core, both for ``loc_axi``. No output is
  strobed in these vectors.

.. list-table:: Waveform tables of the 1.25 GHz grade
   :header-rows: 1
   :widths: 25 25 25 25

   * - Event
     - ``shift``, 10 ns
     - ``capture``, 1.6 ns
     - ``at_speed``, 0.8 ns
   * - inputs change
     - 0 ns
     - 0 ns
     - 0 ns
   * - outputs strobed
     - 5 ns
     - not strobed
     - not strobed
   * - clk_core pulse
     - 7 ns to 9 ns
     - 0 ns to 0.4 ns
     - 0 ns to 0.4 ns
   * - clk_axi pulse
     - 7 ns to 9 ns
     - 0 ns to 0.8 ns
     - 0 ns to 0.4 ns

``grade_1062`` has the same tables with the capture table at 1.882352 ns
(clk_core high to 0.470588 ns, clk_axi to 0.941176 ns) and the at-speed table
at 0.941176 ns, each clock high to 0.470588 ns. The tester picks the
PatternExec of its set and grade, and nothing else in the file depends on the
grade. In shift ``scan_in`` changes 3 ns after the last rising edge and
``scan_out`` is strobed 2 ns before the next, inside the 4 ns budgets of the
chain ports.

The first load of the chain test shifts out the power-up state and compares
nothing. The second load compares everything the first put in, and the first
pattern's load compares the second. After the last capture of each burst,
``last_unload`` shifts out the result with ``scan_in`` at 0.

.. list-table:: Release 5.0 routed netlist, release build
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Stuck-at set
     - Transition set
   * - capture patterns
     - 2,866
     - 9,377
   * - tester time at 1.0625 GHz
     - 19.08 ms
     - 62.38 ms
   * - tester time at 1.25 GHz
     - 19.08 ms
     - 62.38 ms
   * - file size, both sets
     - 307.6 MB
     -

The tester time counts 664 shift-table vectors per load at 10 ns and the
capture vectors, which add 5.4 us (stuck-at) and 18.3 us (transition) at the
base grade and less at the faster one. Both sets together take 81.5 ms a
part. Release 4.0's stuck-at set had 2,857 patterns, 73.0 MB and 19.0 ms.

Read back and graded again
--------------------------

After writing the file, ``make patterns`` reads it back with our own STIL
reader and grades it again (``scripts/patterns/regrade.py``). The loads are
turned back into flop states through the chains' polarity, the chain test's
second load becomes the shift frames, and the capture patterns are simulated
against every fault. The target fails unless the file detects exactly the
faults that the grading detected, and unless every expected value in it equals
the fault simulator's good machine. The transition set is read back the
same way and graded by the fault simulator from the file's loads, inputs and
procedures, and each record must equal the grading's. In the release 5.0
build the file's stuck-at set detects the same 336,757 faults (98.21%), with
all 31,205,008 expected bits in agreement, and its transition set detects
the same 296,229 faults, all 9,377 records equal to the grading's. On the placed release 2.0 netlist, before
aborted faults were kept in the simulation, this check failed with 384 faults
that the file detected and the grading had counted as aborted.


Serial simulation
=================

``make pattern-sim`` (``tools/patterns.mk``) runs ``make patterns`` and then
simulates patterns of the STIL file serially on the routed netlist, as a
tester would apply them. ``scripts/patterns/serial.py`` reads the STIL file,
expands its procedures into vectors and writes them for the bench
``tests/netlist/pattern_tb.sv``, which runs in the gate-level simulator with
the kit's cell models, as the other gate-level benches do. Every vector is
applied with the times of its waveform table, every non-X expected output is
compared at its strobe, and any difference fails the run.

The sample is the chain test, every directed stuck-at pattern and the first
64 pseudo-random ones (``PATTERN_SIM_OTHERS``), and of each transition
procedure the first 24 directed and the first 8 pseudo-random patterns
(``PATTERN_SIM_TRANSITION_DIRECTED`` and ``PATTERN_SIM_TRANSITION_OTHERS``),
with the unload of each pattern paired with the next pattern of the sample.
Transition patterns are applied with their at-speed vectors at the grade's
core period, and their outputs are not compared. A second run takes the same
sample with one expected bit flipped, in the unload of the first directed
transition pattern. The target passes only when the clean run passes and the
second run fails on that bit and on nothing else.

.. list-table:: ``make pattern-sim``, release 5.0 build at 1.25 GHz
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - clean
     - pass, 1,041 capture patterns (913 directed and 64 others of the
       stuck-at set, 24 directed and 8 others of each transition
       procedure) and the chain test, 696,060 vectors, 11,337,444 expected
       bits compared, no mismatch, 393 s in the simulator
   * - one expected bit flipped
     - fails on the flipped bit alone, ``scan_out[15]`` in vector 1 of
       ``loc_core_directed_32772``, which carries the unload of the first
       directed transition pattern

The same sample at 1.0625 GHz was not run; the delay-annotated runs apply a
smaller sample at both grades (test logic notes, section Simulation with the
layout's delays).

.. list-table:: ``make pattern-sim``, release 4.0 routed netlist
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - clean
     - pass, 968 capture patterns (904 directed, 64 pseudo-random) and the
       chain test, 646,681 vectors, 10,560,796 expected bits compared, no
       mismatch
   * - one expected bit flipped
     - fails with 1 mismatch, on the flipped bit alone, ``scan_out[15]`` in
       vector 1 of ``directed_16385``, which carries the unload of the first
       directed pattern
   * - release 3.0 netlist, clean
     - pass, 956 capture patterns (892 directed), 635,812 vectors,
       10,387,984 bits compared, no mismatch
   * - release 2.0 netlist, clean
     - pass, 1,376 capture patterns (1,312 directed), 914,272 vectors,
       14,942,464 bits compared, no mismatch

On the release 1.1 netlist the first serial run failed with 2,168,862
mismatches. The capture procedure left the clocks pulsing from the shift, so
the bench clocked the design during the capture's first vector. The procedure now
stops the clocks there, and the runs above pass.

Not checked
-----------

* Transition faults are not graded, and no pattern launches a transition on
  purpose.
* Only 968 of the 2,857 capture patterns are simulated serially. The others
  rest on the second grading, whose good machine is the fault simulator's own.
* The serial simulation is zero-delay with ideal clock edges. The waveform
  times of neither grade are checked against the layout's timing.
* The STIL file was read by our own reader only, not by a tester's tools.
* The untestable classes rest on our structural analysis and on PODEM's
  proofs, which no other tool has checked.
