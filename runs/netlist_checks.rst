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
and once with a stuck bit in ``u_inv_delay128``. ``make routed-checks`` runs
the last three on the routed netlist (``build/flow/final.v``) and its chain
descriptions, and ``make check-layout`` holds the routed layout to the targets
that sign-off does not judge. The make rules are in ``tools/``, the benches in
``tests/netlist``.

The simulations run in four states from X with the kit's RVT cell models, our
own clock gate and macro models and no timing. LVT cells are mapped onto their
RVT models by a generated wrapper file in the build folder.

Placed netlist
--------------

The sources of 478ef0e (the 270-cycle FFTs) were synthesized and placed with
the flow scripts of that time, in a build folder of its own. Synthesis gave
60,391 cells. The placed netlist has 62,742 cells besides 3,541 tap cells,
with 10,547 scan flops on 16 chains of 659 and 660 flops and one lockup
latch. All checks below ran in one ``make -k
netlist-checks`` call on that netlist, which took 1 min 42 s.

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
A stuck 1 at word 99 of ``u_sig1`` read ``0x6316``, the example of the
specification's test logic section. Both MBIST runs also passed on the synthesized netlist
(``MBIST_NETLIST`` set to it), in 11 s each.

Routed netlist
--------------

The routed layout was built from the sources of 92d4261, whose flow inputs
(RTL, constraints, settings and scripts) are unchanged up to 1eba19f. The
final stage wrote ``final.v`` (SHA-256 ``b7a7fcab``) and ``final.def``
(``f1408eed``). Both, with the chain descriptions, the database and
the parasitics, were copied to a folder of their own before the layout was
rebuilt, and every run below read the copies. The netlist has 66,380 cells
(48,037 RVT, 18,343 LVT, no SLVT) without fill and taps, with 10,547 scan
flops on 16 chains of 659 and 660 flops and one lockup latch. One
``make routed-checks`` call ran the three simulations in 33 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
     - Time
   * - ``scan-sim``
     - routed
     - pass, 10,717 output bits and 337,504 flop reads
     - 2.2 s
   * - ``mbist-sim``, clean
     - routed
     - pass, status ``0x0002``
     - 11.9 s
   * - ``mbist-sim``, stuck 0 at bit 40 of word 77 of memory 7
     - routed
     - pass, status ``0x4D76``
     - 10.9 s
   * - ``xprop``
     - routed
     - **fail**: 8 of 16 ``scan_out`` bits unknown, all else known
     - 1.3 s
   * - ``xprop`` with ``+scan_out_free``
     - routed
     - pass, 3,627 checks, ``scan_out`` unknown in 513 and not judged
     - 1.4 s
   * - ``equiv``
     - placed, same layout
     - pass, proved equal
     - 59 s
   * - ``equiv`` (``EQUIV_NETLIST`` set)
     - routed
     - pass, proved equal
     - 55 s

The routed netlist behaves as the placed one did. After the resets
``scan_out`` reads ``1xxxxx1x11xx0111``, unknown on chains 4, 5, 8 and 10 to 14,
and 512 cycles later still on chains 5, 8 and 10. Each of those eight chains
ends on a clk_core datapath register without a reset, such as
``u_fft_dif.u_bf6_line.line[1][9]`` on chain 11, or
``u_input.fifo[13][5]`` on chain 8.

Synthesis now writes its inner stages beside ``synth.v``, so ``make equiv``
no longer runs synthesis again. A synthesis with the stages gave the flow's
``synth.v`` byte for byte. On 4 threads it took 11.8 s against 10.1 s
without them, and ``make equiv`` took 63 s in all on the placed netlist,
where the rerun of synthesis used to add 11.8 s on top of it.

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

Layout targets
--------------

``scripts/check_layout.py`` reads the routed DEF, the flow settings, the
limits and the flow's logs. It also reads the mean clock arrival of the
registers of clk_core and clk_axi at SS and FF, which a short session of the
layout tool measures on ``final.odb`` with ``final.spef`` read back. Signal
wires above M7 are left to sign-off's routing check, which has ``top_layer``
set to M7. On the copy of the routed layout it gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Routed layout
     - Result
   * - SLVT share
     - at most 25% of cells
     - 0 of 66,380
     - pass
   * - utilization
     - 53% within 1.5 points (cells, taps and macros over the core)
     - 51.46% of 25,500 um2
     - **fail**
   * - outline
     - rectangle, 1.4:1 within 1%, long east-west
     - 193.968 x 138.780 um, 1.398:1
     - pass
   * - pin sides
     - each signal pin within 1 um of its edge
     - 601 pins
     - pass
   * - supply layers
     - VDD and VSS each on M8 and M9, supply pins on M9
     - both nets on M1 to M9, pins on M9
     - pass
   * - clk_axi against clk_core
     - mean arrivals within 8 ps at SS and FF
     - +8.9 ps at SS, +2.5 ps at FF
     - **fail**

The whole check took 14 s, 7 s of them in the timing session.

The bound for the two clocks comes from the clocking plan. clk_core and
clk_axi are timed as one synchronous pair, and the integration notes promise
the SoC that both trees inside the block have the same insertion delay, so
any skew between the pair at the ports comes out of the core clock's
uncertainty. An offset between the trees inside the block acts on every
crossing path in the same way. It may therefore use no more than the smaller
of the two uncertainties, the 8 ps for hold, at either corner. The check
reads that figure from the limits.

The two misses are real. The utilization misses by 0.04 points because clock
tree and repair grew the cell area by 3.9% (9,319 to 9,679 um2) against the
10% that the floorplan set aside. The outline is fixed since the RTL freeze,
and the placed layout meets the target as planned (52.9%). The clk_axi delay
chain is trimmed on global-route estimates, which put clk_axi 4.8 ps ahead
of clk_core at SS; after extraction it is 8.9 ps behind::

    mean arrival clk_core 257.1 / clk_axi 266.0 ps at SS, 146.1 / 148.6 ps at FF,
    so clk_axi +8.9 and +2.5 ps from clk_core (at most 8)

One BUFx2 of that chain is worth about 18 ps at SS (11 of them took clk_axi
from 84.9 to 285.0 ps), so the chain alone can land only within about 9 ps of
the core.

Each check failed on a scratch copy of the routed layout with one change, and
none is kept:

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Outcome
   * - SLVT share
     - every LVT master made SLVT
     - 18,343 of 66,380 cells SLVT (27.6%)
   * - outline
     - die 150.000 um high
     - 1.293:1, and the north pins 11.3 um off their edge
   * - pin sides
     - ``cap_in[0]`` moved to the south edge
     - ``cap_in[0]`` 138.7 um off the north edge
   * - supply layers
     - VSS stripes moved from M8 to M7
     - VSS missing on M8
   * - clk_axi against clk_core
     - arrivals of the slow corner only
     - fails, no figure for both corners
   * - clk_axi against clk_core
     - clk_axi at 262.0 ps at SS (+4.9 ps)
     - passes, so the check is not stuck
   * - utilization
     - target of 52% in a copy of the settings
     - passes at 51.46%, so the check is not stuck

Findings
--------

``scan_out`` is unknown after the resets in functional mode, on the placed and
on the routed netlist. The chains end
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
named. With them it proves the placed and the routed netlist in under a
minute each.

For the shift run the simulator took 2.4 s in all, where Verilator needed
203 s only to convert the netlist with the kit's models (``--lint-only``, one
thread). The three simulations therefore run in the team's simulator.

Not checked
-----------

Scan capture (only shift is simulated), and ``tdo`` outside Shift-IR and
Shift-DR, where the interface specification leaves it undefined. Glitches and clock
crossings, which the equivalence check leaves out because the three clocks are
compared together. Timing, since every simulation is zero-delay with both
shift clocks in phase. The AXI mirror of the MBIST status. On the routed
layout, the clock balance at the typical corner, which the flow does not
load, and the layout that was being rebuilt while these checks ran: every
routed figure above is of the copy described under Routed netlist.
