Run 07: mutant survivors of the draws with seeds 2 and 3
========================================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every run of the top-level testbench against each.
The default draw left one survivor, and the review draws with ``--seed 2``
and ``--seed 3`` left three and six. This run gives each survivor a test where
a test at the ports can see it, and the reason where none can. Every draw was
made on e7fc0b0 (FFT width 18) with 4 cores, once with that commit's
testbench and once with this change, and took 3.5 to 6.5 minutes.

Survivors
---------

The last column is a draw on a scratch copy of the project in which the
``mbist`` run carries ``+sram_fault=u_fwd_delay64:short:41:62:63``. The
second fault and the tone that kill seed 2, 4 and 12 came later (see Second
MBIST fault and bin 1 tone).

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - after, with the fault in the mbist run
   * - default
     - 1 (49 caught, 1 equivalent)
     - 1 (49 caught)
     - 1 (49 caught)
   * - seed 2
     - 3 (47 caught, 1 equivalent)
     - 3 (47 caught)
     - 3 (47 caught)
   * - seed 3
     - 6 (44 caught, 2 equivalent)
     - 4 (46 caught)
     - 3 (47 caught)

The mutant numbers are the draws' own, and the lines are those of the
sign-off report, for example::

    note: survivor 90 (control): rtl/cfr_input.sv:123: 'fifo_count == 5'd0' stuck at 1, in the logic of u_input.flush_wait
    note: survivor 29 (all): bit 1 of 'not' stuck at 1 in 'and', in the logic of u_iteration.slot_pending

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - what it changes
     - answer
   * - seed 3, 90
     - A flush starts padding at once, while samples still wait in the input
       FIFO. The zeros then go into memory ahead of those samples.
     - Killed by ``flush``. The first flush is now written as soon as the
       last sample of the burst is accepted, and the stream must still
       carry every accepted sample before the padding.
   * - seed 3, 29
     - Slot 1 of the slot table is never released after its last bin is
       read, so a window whose second iteration falls in slot 1 holds its
       bank until the next decision for that slot, about 460 cycles too
       long.
     - Killed by ``banks``. With the input paused, BANK_SEL is moved to the
       other bank once WINDOWS shows the last window started, and the old
       bank must read free once that window's first output sample has left,
       since by then it has read all its bins. ``backpressure`` makes the
       same check after RUN is cleared, which sees the mutant only when the
       last window's second iteration is in slot 1.
   * - seed 3, 96
     - The fail flag of the ``u_fwd_delay64`` collar never sets.
     - Killed by the ``mbist`` run with the fault above, which must report
       memory 5 at word 41 (status ``0x2956``). Bits 62 and 63 differ only
       in bit 0, and the forward FFT writes both as zero, so the stream after
       the test still matches the vectors.
   * - seed 2, 12
     - The case item of background 1 becomes 0 in the ``u_fwd_delay64``
       collar, so background 0 is the alternating one (0xAAAA...) and
       background 1 the solid one. The set of backgrounds is unchanged.
     - Killed by ``mbist``, which now also has bit 63 of word 50 stuck at
       0. The solid background finds the stuck bit in its second read pass,
       and only the alternating one finds the short, so the right order
       reports word 50 (status ``0x3256``) and the mutant word 41
       (``0x2956``). The forward FFT writes bit 63 as zero, so the stream
       after the test is unchanged. The ``cfr_mbist`` unit bench also kills
       it, by checking in which background the short is first found.
   * - seed 2, 4
     - The weighting wraps the imaginary part of a bin instead of saturating
       it.
     - Killed by ``composite``. The run now ends with four hops of a
       full-scale square wave at bin 1 and loads the flat mask, whose bin 1
       now has weight 0xFFFF in both halves. At LEVEL1 = 6900 the tone
       leaves -71,017 in the imaginary part of bin 1, and any weight from
       0xEC40 up takes it past the 18-bit range, so windows 21 to 23
       saturate in the model. The unit bench ``cfr_bin_weight`` kills it
       as well, with its corner weights.
   * - seed 2, 91
     - The mask port raises ``mask_ack`` one clk_core cycle early on a mask
       read, with ``mask_rdata`` still 0, and loads the data in the next
       cycle.
     - No test at the ports can see it. ``mask_req`` always rises on a
       clk_axi edge, so the early acknowledge appears right after a clk_axi
       edge and the data follows before the next one, where the slave first
       samples it. A core reset in either of the two cycles leaves both
       designs in the same state. The ``cfr_axi_regs`` unit bench now checks
       that the answer holds while ``mask_ack`` is high, which kills it
       there, while all its AXI checks still pass.
   * - seed 3, 93
     - The write address of the ``u_inv_delay32`` ring starts at 8 instead
       of 0 after a datapath reset.
     - No test at the ports can see it. Read and write addresses keep their
       distance, so only the stale words read in the first 32 engine cycles
       after the reset change. The first window reaches the inverse FFT more
       than 500 cycles after the reset (hop 0 takes 256 cycles to write, and
       the inverse starts at t0 + 300), and the passes before it are
       bubbles, which write nothing.
   * - seed 3, 98
     - Stage 2 of the weighting's active pipeline keeps its value through a
       reset, so a reset in mid-pass lets one bin out a few cycles after the
       reset ends.
     - No test at the ports can see it, for the same reason: that bin goes
       into an inverse FFT pass that is a bubble. The ``cfr_bin_weight`` unit
       bench now resets in mid-pass and requires a zero output afterwards,
       which kills it there.
   * - seed 3, 110
     - The ``u_sig0`` collar's compare flag is not cleared by the core
       reset, so the collar still compares a test read that the reset cut
       off.
     - No test at the ports can see it. The compare checks real read data,
       a fail flag it could set is cleared by the reset or by the clear
       cycle that starts every test, and the status is read from the flags
       only at the end of a test.
   * - default, 6
     - Bit 2 of the position in ``position - 128`` for the second forward
       butterfly.
     - No test can see it. Only bits 7 and 6 of the difference are used,
       and subtracting 128 never borrows from the low bits.

Testbench changes
-----------------

The ``flush``, ``banks`` and ``backpressure`` runs carry the checks in the
table. The ``mbist`` run now accepts ``+sram_fault`` and then expects the
fault's status instead of a pass, so the fault must leave the stream intact.
trst_n starts high and falls 1 ns after time 0. The TAP flops see their
asynchronous reset only on that edge, and from an all-ones start the
unchanged ``mbist`` run failed on the unchanged design (``START reads 1
after a DR scan without shift``). The bench still has twelve runs, which
took 3.6 s together, and the ``mbist`` run with the fault took 0.6 s.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - bench
     - added
     - kills (as a copy of the RTL with the change)
   * - ``cfr_bin_weight``
     - reset in mid-pass, zero output for 12 cycles after it
     - seed 3, 98 (seed 2, 4 was killed already)
   * - ``cfr_mbist``
     - bits 62 and 63 of ``u_fwd_delay64`` word 41 shorted, memory 5,
       found first in background 1
     - seed 2, 12 (found in background 0 instead of 1)
   * - ``cfr_axi_regs``
     - ``mask_error`` and ``mask_rdata`` held while ``mask_ack`` is high
     - seed 2, 91

Unit benches do not count for the sign-off check. The mutants were applied
to copies of the RTL by hand, to every instance, where the draw mutates one.

Second MBIST fault and bin 1 tone
---------------------------------

Seed 2, 12 needed two faults in one memory, so every SRAM model now takes up
to two ``+sram_fault`` entries for one instance (a third stops the run with
an error), and the single-entry form works as before. The ``mbist`` run adds
bit 63 of word 50 stuck at 0 to the short in word 41. The testbench derives
the expected word from the order in which March C- meets the faults, which
gives word 50 and status ``0x3256``. On a scratch copy of the RTL with
background 1 decoded as 0 in every collar, the run fails with::

    ERROR MBIST mirror 00002956, expected 3256
    ERROR MBIST status 2956 through the TAP, expected 3256

and the same copy still passes with the short alone.

Seed 2, 4 needed a weighted bin above the 18-bit range. The ``composite``
vectors now end with four hops of a full-scale square wave at bin 1, and the
run loads the flat mask, which has weight 0xFFFF at bin 1 in both halves.
At LEVEL1 = 0 the bin would hold 83,438 and need 0xC913 or more. The run
keeps LEVEL1 = 6900, which leaves -71,017 in the imaginary part and needs
0xEC40 or more. The model saturates one component in each of windows 21
to 23, and a model with wrapping changes exactly those windows. On a scratch
copy of the RTL with the saturation condition tied to 0, both ``composite``
runs fail::

    ERROR output mismatch in segment 0 window 21 position 0: got 410b7fff, expected 48af03c7

The mask change also moves the ``banks`` expectations after the rewrite of
bank 0, and only the bench vectors changed when all vectors were
regenerated. All twelve runs passed on the unchanged RTL in 3.2 s together.

.. list-table:: Draws with 4 cores, bench, design and mutants only
   :header-rows: 1

   * - draw
     - before
     - after
     - time
   * - default
     - 1 (49 caught)
     - 1 (49 caught, 1 equivalent), default 6
     - 3.4 min
   * - seed 2
     - 3 (47 caught)
     - 1 (49 caught, 1 equivalent), seed 2, 91
     - 4.3 min

Seed 3 was not drawn again.

Open
----

* The ``mbist`` run carries two faults in ``u_fwd_delay64``, so it no longer
  shows a clean pass at the top level. A clean March C- pass is
  shown by the ``cfr_mbist`` unit bench and by the MBIST simulations of the
  placed and routed netlists. The two fault runs still catch a false failure in any memory
  below theirs, as they caught seed 3, 7 (a mismatch bit of the
  ``u_fwd_delay64`` collar), and on the scratch copy every mutant caught
  before was still caught. Putting the fault into the second fault run
  instead would lose the ``u_inv_delay32`` collar, which caught seed 2, 18
  and seed 3, 21.
* The gate-level simulations were not run with the two-fault SRAM models
  or the new ``composite`` vectors.
* The bank check relies on the documented release of a bank at S + 1326
  and the first central write at S + 1409. Its margin against a late
  release was not measured.
