Test logic
==========

The test logic of Brodick-CFR has three parts. A TAP on ``tck`` (its scope
against IEEE 1149.1 is given in the interface specification, section TAP and
MBIST) holds the test state and gives access to MBIST. One MBIST controller on
``clk_core`` runs March C- on the ten SRAMs, one memory after another at speed.
Each SRAM sits in a wrapper with its own collar, which registers the
controller's commands, drives the macro pins through one mux and compares the
read data locally. The wrappers also give the engine its stall-safe read ports.

TAP
---

The TAP (``cfr_tap``) follows the standard state machine with the instructions,
codes and data registers of the interface specification (section TAP and
MBIST). IR and DR updates take effect at the rising TCK edge that leaves
Update-IR or Update-DR. TDO comes from a flop on the falling edge of TCK and
reads 0 outside the shift states.

The data registers share one 32-bit shift register. TDI enters at bit 31 for
IDCODE, at bit 15 for MBIST_STATUS and at bit 0 for the one-bit registers, and
TDO always comes from bit 0. The shift register is clocked through
``cfr_clock_gate`` only in Capture-DR and Shift-DR.

Every TAP flop is reset asynchronously by ``trst_n``, with no synchronizer,
and the assertion and the release both act directly. The two flops of the
status synchronizer are the exception, since they carry only a flag that
settles within two TCK edges. The TAP therefore resets
with TCK stopped, and the first TCK edge after the release already moves the
state machine. TMS must be high while ``trst_n`` rises, as IEEE 1149.1 asks, so
the TAP stays in Test-Logic-Reset. For example, right after the release the
TMS sequence 0, 1, 1, 0, 0 on five rising edges reaches Shift-IR, and the next
four falling edges put 1, 0, 1, 0 on TDO. A synchronizer on the release would
swallow the first two of those edges. ``scan_mode`` = 1 holds the TAP in reset
too. A TAP reset (by ``trst_n`` or by five TMS ones) sets IR to IDCODE and
clears START. An MBIST run already going is not stopped by it.

Note that a simulator sees an asynchronous reset only on its edge, so
testbenches drive ``trst_n`` high at time 0 and take it low afterwards.

MBIST
-----

Start
~~~~~

START is the TAP's ``mbist_start`` level. The controller (``cfr_mbist``)
synchronizes it with ``cfr_sync`` and starts a run on a rising edge, provided
it has seen START at 0 since its own reset. A START that is already 1 when the
core reset ends therefore starts nothing, whatever state the TAP came up in.
START edges during a run are ignored. The start gives a one-cycle
``mbist_clear_run`` pulse (which clears CTRL.RUN) and raises ``mbist_running``
one cycle later. ``mbist_running`` holds the engine in reset and marks both
mask banks in use until the run ends. A core reset stops a run and clears the
status.

Algorithm
~~~~~~~~~

Each memory gets March C- with every background in turn, before the next
memory starts. The memories are taken in index order.

.. list-table:: March C-
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

Here 0 is the background word and 1 its inverse. With a solid background the
bits of a word always hold equal values, so two bits of one word shorted
together are never seen. The six alternating backgrounds give every pair of
bit positions opposite values in at least one background, because the two
positions differ in at least one bit of their index.

.. list-table:: Backgrounds (bit ``j`` of the word)
   :header-rows: 1

   * - Code
     - Background
     - Bit ``j``
     - 64-bit word
   * - 0
     - solid
     - 0
     - ``0x0000_0000_0000_0000``
   * - 1
     - alternating every bit
     - ``j[0]``
     - ``0xAAAA_AAAA_AAAA_AAAA``
   * - 2
     - every 2 bits
     - ``j[1]``
     - ``0xCCCC_CCCC_CCCC_CCCC``
   * - 3
     - every 4 bits
     - ``j[2]``
     - ``0xF0F0_F0F0_F0F0_F0F0``
   * - 4
     - every 8 bits
     - ``j[3]``
     - ``0xFF00_FF00_FF00_FF00``
   * - 5
     - every 16 bits
     - ``j[4]``
     - ``0xFFFF_0000_FFFF_0000``
   * - 6
     - every 32 bits
     - ``j[5]``
     - ``0xFFFF_FFFF_0000_0000``

Narrower words use the low bits. For the 32-bit masks background 6 is the same
as the solid one, and we run it anyway to keep the sequence uniform.

Run time
~~~~~~~~

One operation is issued every cycle. March C- takes 10 N cycles on N words,
and one idle cycle follows each background (see the collar below), so a memory
takes 7 (10 N + 1) cycles. One clear cycle at the start and four drain cycles
at the end are added. ``mbist_running`` is high for exactly the total below,
and DONE rises as it falls.

.. list-table:: Run time at 1.0625 GHz (derived)
   :header-rows: 1

   * - Index
     - Instance
     - Words
     - Cycles
   * - 0, 1
     - ``u_sig0``, ``u_sig1``
     - 256
     - 17,927 each
   * - 2, 3
     - ``u_mask0``, ``u_mask1``
     - 256
     - 17,927 each
   * - 4, 7
     - ``u_fwd_delay128``, ``u_inv_delay128``
     - 128
     - 8,967 each
   * - 5, 8
     - ``u_fwd_delay64``, ``u_inv_delay64``
     - 64
     - 4,487 each
   * - 6, 9
     - ``u_fwd_delay32``, ``u_inv_delay32``
     - 32
     - 2,247 each
   * - all
     -
     - 1,472
     - 103,115 (97.0 us)

Status
~~~~~~

The status has the same format in the TAP's MBIST_STATUS register and in the
AXI mirror (interface specification, section TAP and MBIST). The controller
compares nothing itself. When the run ends, it reads the collars' fail flags,
and the lowest failing index is the memory that failed first, because the
memories run in index order. A clean run reads ``0x0002``. For example, a bit
stuck at 1 in word 99 of ``u_sig1`` reads ``0x6316``.

Status copy for the TAP
~~~~~~~~~~~~~~~~~~~~~~~

``mbist_status`` (to the AXI mirror) follows the controller at once, since
the AXI clock is synchronous. The TAP gets a separate copy, ``tap_status``,
with a flag ``tap_status_valid``. While the flag is high the copy is stable.
When the status changes, the controller drops the flag, waits 512 cycles,
loads the copy, waits 512 more and raises the flag again. The TAP passes the
flag through ``cfr_sync`` on TCK and loads its own hold register from
``tap_status`` only while the synchronized flag is high. Its Capture-DR reads
that hold register. The copy changes 512 clk_core cycles after the flag falls,
481.9 ns at 1.0625 GHz and 409.6 ns at 1.25 GHz. The hold register loads for
the last time at the second rising TCK edge after the flag falls, the edge at
which the synchronized flag falls, so at most two TCK periods after it. TCK
must therefore run faster than 4.2 MHz at 1.0625 GHz (two periods within
481.9 ns) and 4.9 MHz at 1.25 GHz (within 409.6 ns). The test program and the
MBIST description ask for 7 MHz or faster at both grades, where two periods take
286 ns (50 MHz is planned).

Collars
-------

One collar (``cfr_mbist_collar``) serves every macro kind. The controller
sends each wrapper a 16-bit command (``mbist_cmd_t``) and gets back a 9-bit
response (``mbist_rsp_t``), both from flops, so no long path leads back.

.. list-table:: Command fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``clear``
     - 1
     - clear the fail record (first cycle of a run)
   * - ``select``
     - 1
     - the collar drives the macro pins (the whole run, every memory)
   * - ``read``, ``write``
     - 1, 1
     - operation, only for the memory under test
   * - ``invert``
     - 1
     - data is the inverted background
   * - ``background``
     - 3
     - background code
   * - ``addr``
     - 8
     - word address

The collar registers the command. From that register it drives the test side
of the pin mux, with write data decoded from the background code, so no wide
data bus leaves the controller. The read data is compared in the next cycle,
and the first failing address is kept until the next run starts.

Write data and expected data share one pattern decoder, which reads the
background from the command register at compare time. The command register
then already holds the operation after the read, so the controller keeps the
background for one idle cycle after the last read of each background. The
inversion of the read is kept in its own flop.

Stall-safe reads
----------------

The engine clock stops for whole four-cycle frames, and the macros give
unknown data after any edge without a read, so every engine read port goes
through a read register that only loads at edges with ``engine_enable`` = 1.
A read issued in engine cycle k is in the read register in engine cycle k + 2,
however the stalls fall.

The mask wrapper (``cfr_sram_mask``) uses a save register. The read register
R loads the macro output Q at enabled edges, except at the first enabled edge
after a stall, where it loads the save register S. S loads Q at the first
stalled edge after an engine read. The software port may then use the macro
during the stall without disturbing the engine's data.

.. list-table:: Example, engine read of word A at edge 1, stall over edges 2 to 5
   :header-rows: 1

   * - Edge
     - ``engine_enable``
     - Macro
     - Q after the edge
     - S
     - R after the edge
   * - 1
     - 1
     - read A
     - A
     -
     - previous read
   * - 2
     - 0
     - idle or software
     - unknown
     - loads A
     - previous read
   * - 3 to 5
     - 0
     - idle or software
     - unknown
     - A
     - previous read
   * - 6
     - 1
     - next read
     - next word
     - A
     - A (from S)

The delay wrappers (``cfr_sram_delay``) have no software port, so they do
without S. In an engine cycle the macro writes ``in_data`` at the write
address and reads the write address plus two. In a stalled cycle it writes
nothing and reads the last engine read's word again, so Q is valid when R
loads at the first enabled edge after the stall. The read leads the write by
two rather than one because R adds a cycle, and ``out_data`` is then
``in_data`` delayed by exactly DEPTH engine cycles. This saves a save register
and a mux per bit, 348 flops over the six delay lines.

Scan
----

The scan chains take every flop outside the TAP, including the controller,
the collars and the read registers. The TAP's flops (all of ``u_tap``,
including its status synchronizer and its gated shift register) stay off the
chains. Apart from the status synchronizer, they are the only flops with an
asynchronous reset, and ASAP7 has no scan flop with one. The TAP also holds the test state, so shifting through it
would disturb the very access that runs the test, and ``scan_mode`` holds it in
reset during scan. The TAP is tested through its own pins instead (IDCODE,
BYPASS and the MBIST registers). The macros themselves are covered by MBIST,
not by scan; the logic around them is reached through the memory bypass.

Memory bypass for scan
----------------------

From release 2.0 every SRAM wrapper (``u_sig0``, ``u_sig1``, ``u_mask0``,
``u_mask1`` and the six delay lines) has a bypass (``cfr_scan_bypass``, one
instance ``u_bypass`` in each wrapper) that stands in for the macro while
``scan_mode`` is 1. It makes the logic that drives the macro's pins
observable, and the logic that reads the macro's data controllable, by scan.

Bank
  A register of W scan flops (``u_bypass.bank``), W being the macro's read
  width: 64 for the signal memories and the 128 and 64 delay lines, 32 for
  the masks, 46 for the 32 delay lines. It loads at every rising clk_core
  edge at which its clock runs, with the word O defined below.

Clock
  The bank has its own clock gate (``u_bypass.u_bank_gate``, a
  ``cfr_clock_gate``) on clk_core with enable ``scan_mode`` and test enable
  ``scan_en``. So the bank is clocked in shift (it is on the chains) and in
  capture, and not at all in function or MBIST, where ``scan_mode`` and
  ``scan_en`` are 0.

Observe word O
  O is taken from the macro's input pins as driven, after the MBIST pin mux,
  so it follows the functional inputs in function and capture and the
  collar's inputs while MBIST selects the memory. With D the write data and
  C the list of control pins below, bit k of O is D[k] XOR C[k] for k less
  than the length of C, and D[k] above. Each bit sees at most one control
  pin; the write mask of the delay macros is tied to ones and is not
  observed.

  ==========================  ====================================================
  wrapper                     C, from bit 0 upwards
  ==========================  ====================================================
  signal memory, mask         ``ce``, ``we``, ``addr[0]`` .. ``addr[7]``
  (W = 64 and 32)             (10 bits: O[0] = D[0] ^ ce, O[1] = D[1] ^ we,
                              O[2 + i] = D[2 + i] ^ addr[i])
  delay line of depth N,      ``ren``, ``wen``, ``raddr[0]`` .. ``raddr[A-1]``,
  A = log2 N                  ``waddr[0]`` .. ``waddr[A-1]`` (2 + 2A bits:
                              O[2 + i] = D[2 + i] ^ raddr[i],
                              O[2 + A + i] = D[2 + A + i] ^ waddr[i]);
                              A is 7, 6 and 5 for depths 128, 64 and 32, so
                              16, 14 and 12 bits
  ==========================  ====================================================

  Each XOR is a kit cell (``XOR2x1_ASAP7_75t_R``, instance
  ``u_observe.g_xor[k].u_xor``) placed in the RTL, and the bits without one
  take the write-data net itself, so every bank flop reads the net that
  drives its macro pin. Written as plain XORs, synthesis merged 46 of the
  540 terms into the pin mux logic, and the drivers of those pins were then
  seen by the macro alone (run 10).

  The macro pins are those of the kit's views: ``ce_in``, ``we_in``,
  ``addr_in`` and ``wd_in`` on the single-port SRAMs; ``ren_in``,
  ``wen_in``, ``raddr_in``, ``waddr_in`` and ``wdata_in`` on the register
  files. In the delay lines ``ren`` is 1 outside MBIST.

Read data
  Every reader of the macro's data sees R = ``scan_mode ? bank : Q``, Q
  being the macro's read data: the collar's compare, the signal memory's
  readers (``rdata``), the mask's software data and its engine read and save
  registers, and the delay line's read register. With ``scan_mode`` at 1 the
  data read in cycle k + 1 is therefore the word O that the wrapper put on
  the macro's pins in cycle k, whether that cycle read, wrote or did
  neither, as the macro's data follows its access by one cycle.

With ``scan_mode`` at 0 the readers see the macro and the bank's clock is
stopped, so the design behaves as release 1.1 cycle for cycle. ``scan_mode``
is static in every mode; the capture mode times the bypass at the functional
periods. In func and mbist the timing analysis does not carry ``scan_mode``
= 0 through the bank's clock gate, so the paths from the macro's input nets
into the bank are timed there as well and are closed as ordinary paths
(plan review, finding 15).

In scan mode the macros themselves are not read: their outputs are blocked
by the read-data mux. The select's stuck-at-1 fault and the macro-side input
of each mux are therefore not testable by the stuck-at patterns (test program
notes, section Stuck-at coverage).

Verification
------------

The unit testbenches run with ``make unit-NAME`` and were also run in
Verilator (``--binary --timing``).

.. list-table:: Unit testbenches
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``cfr_mbist``
     - controller with the ten wrappers: no start from a START already high at
       reset, a clean run passes in 103,115 cycles, a stuck bit in
       ``u_inv_delay64`` reports memory 8 and its address, bits 3 and 5
       shorted in ``u_mask1`` fail first in background 2 and are reported
       before memory 8, bits 12 and 44 shorted in ``u_fwd_delay32`` fail
       only in background 6, a core reset stops a run, and the TAP copy
       follows the status; with scan_mode at 1 for 300 cycles inside memory
       4's first element only memory 4 fails, at word 0, and random
       ``u_sig0`` accesses in scan mode read the observe word of the cycle
       before
   * - ``cfr_tap``
     - reset with TCK idle, TMS 0, 1, 1, 0, 0 after the release reaching
       Shift-IR, IDCODE, BYPASS, an unused code as BYPASS, MBIST start and
       status read through the TAP, a TAP reset during a run, and scan mode
   * - ``cfr_sram_delay``
     - the three delay depths under random stalls in whole frames, output
       against the input DEPTH engine cycles earlier; 20,000 cycles in scan
       mode, the read register loading the observe word of the cycle before
       at every engine edge
   * - ``cfr_sram_mask``
     - engine reads under random stalls with software accesses in the free
       cycles, and with ``+collide`` the assertion that both ports never ask
       in one cycle; 20,000 cycles in scan mode and 3,000 collar commands,
       every bit of the software and engine data against the observe word,
       bits 0 to 9 seen with all four combinations of control and data bit

In the MBIST, TAP, delay and mask testbenches every bypass bank's clock must
pulse at an edge exactly when scan_mode or scan_en was 1 before it. The top
testbench's bypass checks are listed in the testbench notes.

Simulation with the layout's delays
-----------------------------------

The shift, MBIST and pattern benches of ``tests/netlist`` also run on the
routed netlist with the delays of the routed layout. ``make sdf`` writes an
SDF file for each corner from the final database and its SPEF, one corner a
session, and every arc gets values whether or not the constraints time it.
Runs at SS take the file's late values and runs at FF its early ones.

Every cell and macro master of the netlist has a model with its own paths and
timing checks, so that each SDF entry annotates something.

.. list-table::
   :header-rows: 1

   * - Masters
     - Model
   * - RVT cells
     - the kit's models, copied at run time at a precision of 1 ps
   * - LVT and SLVT cells
     - the RVT model renamed, with its specify block, made at run time in the
       build folder
   * - ``ICGx1_ASAP7_75t_R``, ``XOR2x1_ASAP7_75t_R`` and their variants
     - ``sim/cells``, with the paths and checks of the kit's model under the
       condition names of the Liberty
   * - SRAM macros
     - ``sim/macros``, with paths and setup, hold, period and width checks
       from the kit's Liberty view
   * - tie cells, taps and fillers
     - no delays (taps and fillers are not in the netlist)

The SRAM figures are estimates, since the macros are placeholders whose one
Liberty view carries nominal figures: 218 ps from clock to read data, 50 ps of setup
and hold on every input, a 157 ps period, and half that period as the
shortest pulse, which the Liberty does not give.

A run fails unless every cell with delays has an SDF entry of its own type,
every entry names such a cell, and the simulator reports every entry applied
and no instance left without delays. Timing checks are on, negative limits
included, and a violation sets the cell's state unknown. The first stage of
each synchronizer reads asynchronous data by design, so its checks are off:
the bench holds its notifier, and its violations are counted apart. The first
stages are found on the netlist by the rule of the chain stitching: a flop
whose D reads ``rst_core_n``, ``rst_axi_n`` or ``trst_n``, a flop of another
clock or a ``DFFASRHQN``. Here the rule covers the TAP's flops as well, and it
follows the buffers and inverters that the routed netlist puts between two
flops.

.. list-table:: First stages on the layouts of releases 4.0 and 5.0
   :header-rows: 1

   * - Flop
     - Reads
   * - ``u_core_reset_sync.meta``
     - ``rst_core_n``
   * - ``u_axi_reset_sync.meta``
     - ``rst_axi_n``
   * - ``u_mbist.u_start_sync.meta``
     - START from ``u_tap.mbist_start`` on ``tck``
   * - ``u_tap.u_status_sync.meta``
     - ``u_mbist.tap_status_valid`` on ``clk_core``
   * - ``u_mask_port.flush_seen``
     - ``u_regs.flush_toggle`` on ``clk_axi``

Any other violation fails the run. The runs are these, each at SS and FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Bench
     - Clocks
   * - ``sdf-shift``
     - every chain shifted and read back (``scan_tb``)
     - 10 ns
   * - ``sdf-mbist``
     - March C- on all ten SRAMs from the TAP, clean and with the stuck bit of
       ``mbist-sim`` (``mbist_tb``)
     - 941 ps and 800 ps core period, 20 ns ``tck``
   * - ``sdf-patterns``
     - the chain test and the first four directed and four other stuck-at
       patterns, and the first four directed and two other transition
       patterns of each procedure, serially (``pattern_tb``)
     - each grade's Timing block of the STIL file, 10 ns shift
   * - ``sdf-planted``
     - the transition sample at 800 ps with one LVT flop's clock to output
       1200 ps late, which must fail on scan cells that the flop reaches, and
       the stuck-at sample with the same file, which must pass; the flop is
       the first LVT flop on clk_core whose QN the sample itself detects
       slow to rise and slow to fall, by the fault simulator
       (``scripts/patterns/sample_faults.py``)
     - 800 ps capture, 10 ns shift

The bench's clocks step in whole picoseconds, so the base grade runs at
941 ps. The MBIST bench holds the static inputs for 10 ns before it starts
the clocks, since scan_en's value of time zero takes up to 1.66 ns at SS to
reach the scan flops (design review, row 72). ``make sdf-runs`` runs them all and ``make sdf-checks`` shows each
check failing on a small case of its own (``tests/cases/sdf``).
