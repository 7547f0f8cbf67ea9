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

The routed layout of run 04 was built from 4c72c38 with the run 04 flow
changes (outline at 53%, clk_axi trim and hold repair after detailed
routing). The final stage wrote ``final.v`` (SHA-256 ``27c0aeb4``) and
``final.def`` (``c0b77dcb``), and every check below read those files. The
netlist has 66,675 cells (46,142 RVT, 20,533 LVT, no SLVT) without fill and
taps, with 10,547 scan flops on 16 chains of 659 and 660 flops and one lockup
latch. One ``make routed-checks`` call ran the three simulations in 38 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
     - Time
   * - ``scan-sim``
     - routed
     - pass, 10,717 output bits and 337,504 flop reads
     - 2.3 s
   * - ``mbist-sim``, clean
     - routed
     - pass, status ``0x0002``
     - 13.9 s
   * - ``mbist-sim``, stuck 0 at bit 40 of word 77 of memory 7
     - routed
     - pass, status ``0x4D76``
     - 15.6 s
   * - ``xprop``
     - routed
     - pass, 4,140 checks, no unknown control output
     - 1.2 s
   * - ``equiv``
     - placed, same layout
     - pass, proved equal
     - 49 s
   * - ``equiv`` (``EQUIV_NETLIST`` set)
     - routed
     - pass, proved equal
     - 55 s

Since run 03 the stitching gates each ``scan_out`` with ``scan_mode``, so
``xprop`` passes without ``+scan_out_free``. On the routed netlist of 92d4261,
before that change, ``scan_out`` read ``1xxxxx1x11xx0111`` after the resets,
unknown on the eight chains that end on a clk_core datapath register without
a reset (``u_fft_dif.u_bf6_line.line[1][9]`` on chain 11, for example).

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
set to M7. Utilization is counted as sign-off's ``utilisation_pct`` counts
it: every cell but the LEF class CORE SPACER (fill and decap), with the taps
and macros, over the core that the floorplan sets (the die less 2.16 um on
every side). On the run 04 layout it gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Routed layout
     - Result
   * - SLVT share
     - at most 25% of cells
     - 0 of 66,675
     - pass
   * - utilization
     - 53% within 1.5 points (cells, taps and macros over the core)
     - 53.13% of 24,733 um2
     - pass
   * - outline
     - rectangle, 1.4:1 within 1%, long east-west
     - 191.268 x 136.620 um, 1.400:1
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
     - +1.1 ps at SS, -1.0 ps at FF
     - pass

The whole check took 17 s, most of it in the timing session::

    mean arrival clk_core 254.7 / clk_axi 255.8 ps at SS, 145.4 / 144.4 ps at FF,
    so clk_axi +1.1 and -1.0 ps from clk_core (at most 8)

The bound for the two clocks comes from the clocking plan. clk_core and
clk_axi are timed as one synchronous pair, and the integration notes promise
the SoC that both trees inside the block have the same insertion delay, so
any skew between the pair at the ports comes out of the core clock's
uncertainty. An offset between the trees inside the block acts on every
crossing path in the same way. It may therefore use no more than the smaller
of the two uncertainties, the 8 ps for hold, at either corner. The check
reads that figure from the limits.

The run 03 layout failed both targets. Its utilization read 51.36%, the same
figure as sign-off's ``utilisation_pct`` on that layout, because the floorplan
had set aside 10% for the growth after the scan swap and the layout took 5.8%.
Its clk_axi chain was trimmed only in whole BUFx2 cells (about 18 ps each at
SS) on global-route estimates, and landed 8.9 ps late at SS. Run 04 sizes the
core with a 5.8% allowance and trims the chain by buffer sizes on the
extracted wires (Runs, run 04).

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
   * - utilization
     - the run 03 layout, with the count of sign-off
     - 51.36%, fails

Findings
--------

``scan_out`` was unknown after the resets in functional mode, on the placed
and on the routed netlist of 92d4261. The chains end on whatever flop the
placement order puts last, and eight of them ended on datapath registers
without reset, so those ``scan_out`` bits stayed X until the engine ran, where
the RTL ties them low. Since run 03 the stitching stage gates each
``scan_out`` with ``scan_mode``, and ``make xprop`` passes on the placed and
the routed netlist.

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
load.
