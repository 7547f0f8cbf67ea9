Netlist checks
==============

Four checks run on the netlists of the layout flow. ``make equiv`` proves the
netlist after detailed placement (``build/flow/dplace.v``, written by the
detailed placement stage) equal to the RTL with scan held off. ``make xprop``
resets the synthesized and the placed netlist from X and requires every
control output to be known afterwards. ``make scan-sim`` shifts a random
pattern through all 16 chains of the placed netlist at 10 ns and checks both
``scan_out`` and every flop against the chain descriptions. ``make mbist-sim``
starts MBIST through the TAP, waits for DONE and reads the status, once clean
and once with a stuck bit in ``u_inv_delay128``. The make rules are in
``tools/``, the benches in ``tests/netlist``.

The simulations run in four states from X with the kit's RVT cell models, our
own clock gate and macro models and no timing. LVT cells are mapped onto their
RVT models by a generated wrapper file in the build folder.

Netlist
-------

The sources of 478ef0e (the 270-cycle FFTs) were synthesized and placed with
the flow scripts of that time, in a build folder of its own. Synthesis gave
60,391 cells. The placed netlist has 62,742 cells besides 3,541 tap cells,
with 10,547 scan flops on 16 chains of 659 and 660 flops and one lockup
latch. All checks below ran in one ``make -k
netlist-checks`` call on that netlist, which took 1 min 42 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
     - Time
   * - ``equiv``
     - placed
     - pass, proved equal
     - 53 s, plus 12 s for the synthesis stages
   * - ``xprop``
     - synthesized
     - pass, 4,140 checks
     - 0.8 s
   * - ``xprop``
     - placed
     - **fail**: 8 of 16 ``scan_out`` bits unknown, all else known
     - 2.0 s
   * - ``scan-sim``
     - placed
     - pass, 10,717 output bits and 337,504 flop reads
     - 2.4 s
   * - ``mbist-sim``, clean
     - placed
     - pass, status ``0x0002``
     - 13.3 s
   * - ``mbist-sim``, stuck 0 at bit 40 of word 77 of memory 7
     - placed
     - pass, status ``0x4D76``
     - 12.7 s

Times are wall clock and include compilation. An MBIST run simulates about
113,000 core cycles (DONE is seen 106 us after START at the TAP's 10 us polls).
A stuck 1 at word 99 of ``u_sig1`` read ``0x6316``, the example of the test
logic document. Both MBIST runs also passed on the synthesized netlist
(``MBIST_NETLIST`` set to it), in 11 s each.

Each check fails on a bad netlist
---------------------------------

Each netlist was a scratch copy of the placed one with one change, and none
is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Outcome
   * - ``equiv``
     - the AND2 in front of ``u_regs.axi_bresp[0]`` made an OR2
     - fail, a difference found at ``axi_bresp[0]`` in 89 s
   * - ``xprop``
     - the ``engine_rst_n`` inputs of the AO32 in front of ``u_output.out_valid`` tied high
     - ``out_valid`` unknown after the resets
   * - ``scan-sim``
     - flops 100 and 200 of chain 3 swapped
     - 32 flop read errors at positions 100 and 200, while ``scan_out`` was right
   * - ``scan-sim``
     - SI of flop 300 of chain 7 tied low
     - output and flop read errors on chain 7
   * - ``mbist-sim``
     - bit 5 of ``u_mask1``'s write data tied low
     - status ``0x0036`` (FAIL, memory 3, word 0) instead of ``0x0002``

The swapped pair shows why the bench reads the flops back after each of the
last 32 shifts: a single read left both flops with the expected value by
chance, since only the order and not the length of the chain had changed.

Findings
--------

``scan_out`` is unknown after the resets in functional mode. The chains end
on whatever flop the placement order puts last, and eight of them end on
datapath registers without reset (``u_fft_dif.u_bf6_line.line[1][9]``, for
example), so those ``scan_out`` bits stay X until the engine runs, where the
RTL ties them low. ``make xprop`` fails on this. With
``XPROP_ARGS=+scan_out_free`` it is reported as a note and every other control
output passes. Gating each ``scan_out`` with ``scan_mode`` in the stitching
stage, or ending each chain on a flop with a reset, would clear it.

The equivalence check needs the inner stages of the synthesis run as hints.
Without them the checker gave no answer, after 7.7 minutes with registers
compared from any power-up state and after 21 minutes with the three resets
named. With them it proves the placed netlist in under a minute. Synthesis
keeps no stages yet, so ``make equiv`` runs synthesis again to write them and
requires the very same ``synth.v`` byte for byte before it uses them.

For the shift run the simulator took 2.4 s in all, where Verilator needed
203 s only to convert the netlist with the kit's models (``--lint-only``, one
thread). The three simulations therefore run in the team's simulator.

Not checked
-----------

The routed netlist, which does not exist yet. Scan capture (only shift is
simulated), and ``tdo`` outside Shift-IR and Shift-DR, where the interface
document leaves it undefined. Glitches and clock crossings, which the
equivalence check leaves out because the three clocks are compared together. Timing, since every
simulation is zero-delay with both shift clocks in phase. The AXI mirror of
the MBIST status.
