Register interface
==================

Software controls Brodick-CFR through a 4 KB AXI4-Lite window on ``clk_axi``
(531.25 MHz). The control registers start at 0x000, mask bank 0 at 0x800 and
mask bank 1 at 0xC00. Addresses are byte addresses of 12 bits and data is 32
bits wide. Address bits 1:0 are ignored, so every access is treated as a whole
word.

The slave is ``cfr_axi_regs``. It holds CTRL and CLIP_LEVEL in ``clk_axi``
flops and reads the core status directly, because ``clk_axi`` is divided from
``clk_core`` and the two are timed together. Mask words live in the two
single-port mask SRAMs, so the slave passes every mask access to
``cfr_mask_port``, a small unit on ``clk_core`` that drives the software port
of both mask wrappers and answers back. The same unit turns a FLUSH write into
the one-cycle ``flush_req`` pulse that the input stage expects.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4346_5231
     - Constant identification word
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] BANK_SEL, [8] FLUSH, other bits read 0
   * - 0x008
     - STATUS
     - RO, core
     - see below
     - [0] CORE_READY, [1] FLUSH_BUSY, [2] BANK0_IN_USE, [3] BANK1_IN_USE,
       [4] ACTIVE, [5] MBIST_RUNNING, [6] CLIP_SEEN, other bits read 0
   * - 0x00C
     - CLIP_LEVEL
     - RW
     - 0
     - [15:0] LEVEL1 for iteration 1, [31:16] LEVEL2 for iteration 2,
       unsigned magnitudes
   * - 0x010
     - MBIST
     - RO, core
     - 0
     - [15:0] MBIST status, in the format of the TAP's MBIST_STATUS
       register, [31:16] read 0
   * - 0x014
     - WINDOWS
     - RO, core
     - 0
     - [15:0] windows started since the datapath reset, wrapping
   * - 0x800 to 0xBFF
     - MASK0
     - RW, core
     - not reset
     - Word k at 0x800 + 4k holds bin k of bank 0: [15:0] iteration 1
       weight, [31:16] iteration 2 weight (32768 = 1.0)
   * - 0xC00 to 0xFFF
     - MASK1
     - RW, core
     - not reset
     - Bank 1, same layout

"Core" marks the addresses whose contents come from the datapath clock
domain. Their handling during a datapath reset is given under Resets below.
Every other address from 0x018 to 0x7FC is unmapped.

CTRL fields
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Field
     - Meaning
   * - 0
     - RUN
     - 1 lets an even slot start the next window. At 0 no new window starts,
       windows already started finish and drain. Cleared by an AXI reset and
       held at 0 while MBIST runs.
   * - 1
     - BANK_SEL
     - Mask bank for windows started from now on. Sampled with CLIP_LEVEL when
       iteration 1 of a window starts.
   * - 8
     - FLUSH
     - Writing 1 requests a flush. Reads 1 from the write until the last
       padding sample is in memory (FLUSH_BUSY falls). A FLUSH with no effect
       (datapath in reset or MBIST running) reads 0, and a datapath reset or
       MBIST clears it. Writing 0 does nothing.

STATUS fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - CORE_READY
     - The datapath is out of core and AXI reset. MBIST does not clear it. It
       always reads 1, because STATUS is not served while it is 0.
   * - 1
     - FLUSH_BUSY
     - A flush has been requested and is still padding (same as CTRL.FLUSH).
   * - 2
     - BANK0_IN_USE
     - Bank 0 may not be accessed by software (see below).
   * - 3
     - BANK1_IN_USE
     - Bank 1 may not be accessed by software.
   * - 4
     - ACTIVE
     - A window is in flight or output is pending.
   * - 5
     - MBIST_RUNNING
     - The memory test is running. The engine is halted and both banks are in
       use.
   * - 6
     - CLIP_SEEN
     - The clipper has limited at least one sample, in either iteration, since
       the last STATUS read that returned this bit as 1, or since the datapath
       reset. A STATUS read clears it (see below). Added in release 1.1.

CLIP_SEEN
~~~~~~~~~

CLIP_SEEN tells software whether the carriers are strong enough for the
clipper to cut peaks. The flag lives in ``clk_core`` and is set when the
clipper decides that a sample of a window is above its level, that is, when
the sample's power exceeds the square of its iteration's level (LEVEL1 in
iteration 1, LEVEL2 in iteration 2). The decision
counts at the engine cycle that moves it on, seven engine cycles after the
sample enters the clipper. Engine cycles that a stall holds back do not
count, so each limited sample is seen once. Only samples of a window in
flight count (STATUS.ACTIVE is 1 for all of them), so samples that a datapath
reset leaves in the clipper's pipeline never set the flag.

A STATUS read returns the flag and clears it at the ``clk_axi`` edge that
loads the read data, the first edge after the accepting edge. A decision at
that same edge sets the flag again, so no limited sample is lost between two
reads: every decision is reported by exactly one STATUS read, the first whose
data is loaded after it. As an example, a read accepted at ``clk_axi`` edge A0
loads its data at A1. A sample decided at the core edge just before A1 is in
that read's data. One decided at A1 itself is not, and the next read returns
it. A STATUS read answered SLVERR, because the datapath is in reset, neither
returns nor clears the flag.

The flag has no reset of its own. The datapath reset clears it on every
``clk_core`` edge while it lasts, so it reads 0 after a core reset, an AXI
reset or an MBIST run. Because no window is in flight for at least 64
``clk_core`` cycles after a datapath reset, a STATUS read accepted in the
first cycle after either reset returns CLIP_SEEN = 0. A TAP reset does not
touch it.

Transfers
---------

The slave takes the write address and write data together and keeps at most
one write and one read in flight. Its ready signals are registered, so AWREADY
and WREADY rise together one cycle after both valids are seen, and ARREADY one
cycle after ARVALID. The earliest acceptance is therefore at the second
``clk_axi`` edge after the valid rises. A channel accepts its next transfer at
the second edge after the previous response handshake. All AXI outputs come
from flops.

Register writes take effect at the edge that accepts them. A register read
takes its data one edge after the accepting edge, so a write accepted in the
same cycle as a read is already visible to that read. Mask accesses take a
round trip to the core domain, as shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response valid (BVALID or RVALID) from
   * - Register write
     - The accepting edge
   * - Register read
     - The first edge after the accepting edge
   * - Mask write or read
     - The third edge after the accepting edge
   * - Any access answered SLVERR for its address or strobes
     - As for a register write or read

A response is held, with its data and code, until BREADY or RREADY is seen
high.

Write strobes
~~~~~~~~~~~~~

Register writes honour WSTRB per byte. A write to CTRL changes RUN and
BANK_SEL only with WSTRB[0] set and requests a flush only with WSTRB[1] set and
bit 8 at 1. A write with WSTRB of 0 to a writable register is answered OKAY
and changes nothing. A mask word can only be written whole: a mask write with
any WSTRB other than 4'b1111 is answered SLVERR at once and never reaches the
bank.

Error responses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Response
   * - Read of an unmapped address
     - SLVERR, data 0
   * - Write to an unmapped address or to ID, STATUS, MBIST or WINDOWS
     - SLVERR, nothing changes
   * - Mask write with partial strobes
     - SLVERR, the bank is unchanged
   * - Mask access to a bank in use
     - SLVERR, read data 0, the bank is unchanged
   * - Core address accepted and cut off by a datapath reset
     - SLVERR, read data 0

Mask banks in use
-----------------

A bank is in use while RUN is 1 and BANK_SEL selects it, while any window
tagged with it still has bins to read in the weighting stage, and while MBIST
runs. The selected bank therefore stays in use while RUN is 1 even if the
input pauses and no window is in flight. The iteration control forms the RUN
term and the windows' term, and the top adds the MBIST term, so
``bank_in_use`` carries all three. The slave (for STATUS) and the mask port
(for its check) add the RUN term again from their own inputs, which changes
nothing.

The rule is checked in the ``clk_core`` cycle in which ``cfr_mask_port`` would
drive ``sw_req``, so the engine and software can never meet on one bank. A
refused access does not touch the SRAM. Because of this, a mask read accepted
just before a CTRL write that selects its bank with RUN = 1 may still be
refused, since the check happens when the word is accessed.

To rewrite a bank while the engine runs, software selects the other bank,
waits until the old bank's BANKn_IN_USE bit reads 0, and then writes it. After
MBIST both banks are free and RUN is 0. The test leaves patterns in the masks,
so a bank must be rewritten before RUN is set again.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Write and read accepted in the same cycle, registers
     - The write lands first and the read returns the new value
   * - Write and read accepted in the same cycle, mask words
     - The write goes to the core first and the read returns the newly
       written word
   * - CTRL write setting RUN and a mask read of the selected bank accepted in
       the same cycle
     - The read is answered SLVERR with data 0
   * - Second write or read while one is in flight on the same channel
     - Ready stays low until the first response has been taken
   * - Mask write and mask read waiting at once
     - The write is sent to the core first
   * - Software write of RUN = 1 while MBIST runs, or in the cycle that MBIST
       clears RUN
     - OKAY. RUN stays 0, and BANK_SEL takes the written value
   * - FLUSH written while a flush is busy
     - Another ``flush_req`` pulse is sent, which the input stage ignores while
       it is busy. FLUSH reads 1 until the running flush ends

Resets
------

What each reset clears and keeps is given in the table of resets of the
interface specification (section Resets of one domain). The slave is reset by
the synchronized AXI reset. While it is in reset every AXI ready and valid
output is low and any transfer in flight is dropped without a response, as the
AXI master is reset too.

While the datapath is in reset (core or AXI reset, not MBIST), the slave holds
AWREADY and WREADY low for a write to a core address and ARREADY low for a
read of one. The transfer waits and is accepted
once the datapath is out of reset. ID, CTRL, CLIP_LEVEL and unmapped addresses
are served as usual.

An access to a core address that has been accepted and is cut off by a
datapath reset before its response is answered SLVERR with read data 0, and the
bus never hangs. This covers the following cases:

- a STATUS, MBIST or WINDOWS read whose data cycle sees the reset,
- a mask access waiting for the channel or in the round trip to the core,
- a transfer accepted in the very cycle the reset begins, because ready was
  already high.

A mask write cut off this way may or may not have reached the bank. A mask
access that was answered before the reset keeps its answer.

A datapath reset seen by the core for a single ``clk_core`` cycle that falls
between two ``clk_axi`` edges is not seen by the slave. A mask access in flight
is still answered SLVERR (the core side remembers the reset), but a FLUSH
written just before such a reset can keep reading 1 until the next flush has
ended. Resets are expected to last at least one ``clk_axi`` cycle.

Clock crossing
--------------

``clk_axi`` rises on every other ``clk_core`` rising edge and the two are timed
together, so signals pass between them without synchronizers. Two rules keep
the crossings safe. A ``clk_axi`` flop read in the core domain changes only on
``clk_axi`` edges, so the core sees each value for two of its cycles. A core
signal read by the slave must stay valid across a ``clk_axi`` edge, so every
core-to-AXI signal is either a level held until it is acknowledged or a status
level. ``mbist_clear_run`` is the one exception, a pulse of one ``clk_core``
cycle that the slave misses when it falls between two ``clk_axi`` edges. RUN
is therefore also held at 0 for as long as ``mbist_running`` is high, which
rises in the cycle after the pulse and covers it.

``status_read``, the strobe that clears CLIP_SEEN, comes from ``clk_axi``
flops and is high for one ``clk_axi`` cycle, two ``clk_core`` edges. The core
side keeps a copy one ``clk_core`` cycle late, so the flag clears only at the
second edge, which is the ``clk_axi`` edge that loads the read data.

Mask handshake
~~~~~~~~~~~~~~

Mask accesses use a four-phase request and acknowledge. The slave raises
``mask_req`` with ``mask_bank``, ``mask_word``, ``mask_write`` and
``mask_wdata`` and holds them until it has seen ``mask_ack``. The core side
raises ``mask_ack`` with ``mask_error`` and ``mask_rdata`` and holds them
until it sees ``mask_req`` low. The slave starts a new request only when it
sees ``mask_ack`` low. The table traces a mask read accepted at ``clk_axi``
edge A0, with core edges counted from A0 (one ``clk_axi`` cycle is two core
cycles).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clk_axi
     - clk_core
     - Event
   * - A0
     - C0
     - Read accepted and queued for the mask channel
   * - A1
     - C2
     - ``mask_req`` rises with the bank, word and direction
   * - 
     - C3
     - The core side sees the request and starts the access cycle. During
       this cycle ``sw_req`` of the addressed bank is high unless that bank
       is in use.
   * - A2
     - C4
     - The SRAM performs the access. A write, or a refused access, raises
       ``mask_ack`` here.
   * - 
     - C5
     - Read data (``sw_rdata``, valid in the cycle after the read) is
       captured into ``mask_rdata`` and ``mask_ack`` rises
   * - A3
     - C6
     - The slave sees ``mask_ack``, sets RVALID or BVALID and drops
       ``mask_req``
   * - 
     - C7
     - The core side sees ``mask_req`` low and drops ``mask_ack``
   * - A4
     - C8
     - The channel is free for the next request

A datapath reset of the core side clears its state and holds ``sw_req`` low
in the cycle it is seen. The slave drops
``mask_req`` and answers SLVERR when it sees ``core_ready`` low. If the reset
was too short for the slave to see, the core side keeps a flag from its reset
until it sees ``mask_req`` low, and answers a request that is still high with
``mask_error`` set, without touching the SRAM. The slave ignores a stale
``mask_ack``, because it only completes while its own ``mask_req`` is high and
only starts a new request once ``mask_ack`` is low.

Flush request
~~~~~~~~~~~~~

The slave flips ``flush_toggle`` once for every accepted FLUSH request. The
core side compares it with a copy taken every ``clk_core`` cycle and issues
``flush_req`` high for exactly one ``clk_core`` cycle per flip. The copy
follows the toggle through every reset, so a reset never produces a pulse.
CTRL.FLUSH and STATUS.FLUSH_BUSY read 1 from the accepting edge until
``flush_busy`` from the input stage has been seen high and has fallen again.
The input stage may raise ``flush_busy`` any number of cycles after the pulse.
A FLUSH written while the datapath is in reset or MBIST runs flips nothing and
reads 0, and a datapath reset or MBIST, which resets the input stage, clears
both a pending request and ``flush_busy``.

Signals between the units
-------------------------

The slave connects to the core through these signals. All of them cross
between ``clk_axi`` and ``clk_core`` directly.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - Signal
     - Width
     - From
     - Meaning
   * - ``core_ready``
     - 1
     - top
     - Datapath out of core and AXI reset (MBIST ignored). The same net is the
       reset (``rst_n``) of ``cfr_mask_port``.
   * - ``flush_busy``
     - 1
     - input stage
     - A flush is padding
   * - ``bank_in_use``
     - 2
     - iteration control
     - Banks in use by the engine: the RUN term, windows in flight and the
       MBIST term, combinational from flops
   * - ``active``
     - 1
     - iteration control
     - STATUS.ACTIVE
   * - ``mbist_running``
     - 1
     - MBIST controller
     - STATUS.MBIST_RUNNING. Holds RUN at 0 and blocks FLUSH.
   * - ``mbist_status``
     - 16
     - MBIST controller
     - MBIST mirror
   * - ``window_count``
     - 16
     - iteration control
     - WINDOWS
   * - ``mbist_clear_run``
     - 1
     - MBIST controller
     - Clears RUN, a one-cycle pulse at the start of a test
   * - ``run``, ``bank_sel``
     - 1, 1
     - slave
     - CTRL fields
   * - ``clip_level1``, ``clip_level2``
     - 16, 16
     - slave
     - CLIP_LEVEL fields
   * - ``flush_toggle``
     - 1
     - slave
     - Flips once per FLUSH request, to ``cfr_mask_port``
   * - ``flush_req``
     - 1
     - ``cfr_mask_port``
     - One ``clk_core`` cycle pulse per request, to the input stage
   * - ``mask_req``, ``mask_bank``, ``mask_word``, ``mask_write``,
       ``mask_wdata``
     - 1, 1, 8, 1, 32
     - slave
     - Mask request
   * - ``mask_ack``, ``mask_error``, ``mask_rdata``
     - 1, 1, 32
     - ``cfr_mask_port``
     - Mask answer
   * - ``sw_req0``, ``sw_req1``, ``sw_we``, ``sw_addr``, ``sw_wdata``
     - 1, 1, 1, 8, 32
     - ``cfr_mask_port``
     - Software port of ``u_mask0`` and ``u_mask1`` (``sw_we``, ``sw_addr``
       and ``sw_wdata`` go to both)
   * - ``sw_rdata0``, ``sw_rdata1``
     - 32, 32
     - mask wrappers
     - Raw read data of each bank

Verification
------------

The unit testbench (``make unit-cfr_axi_regs``) runs the slave, the mask port,
the capture pipe and a behavioural model of each mask bank's software port
with both clocks. It checks every register and reset value, the write strobes,
unmapped and read-only writes, mask write and read-back in both banks, the bank
rule (from the core and from RUN with a paused input, and during MBIST),
partial-strobe mask writes, a write and a read accepted together, back-to-back
transfers with BREADY and RREADY held low, core resets of one and four cycles
at every phase of an accepted mask read or write, ready held low during a core
reset, and an access in the first cycle after each reset. A monitor checks in
every cycle that the outputs are low in AXI reset, that responses are held,
that no ready rises for a core address in reset, and that no ``sw_req`` reaches
a bank in use.
