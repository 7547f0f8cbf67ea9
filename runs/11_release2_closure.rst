Run 11: closing layout of release 2.0
=====================================

This is the layout of the frozen release 2.0 RTL (commit 78f448a, with the
kit XORs of run 10), from synthesis to GDS with the flow of the release
commit. It closed without an ECO round: the flow's own timing after the
final stage read setup +25.2 ps and hold +10.0 ps, and the router left no
marker. ``make signoff-record`` then gave the whole sign-off run that
``runs/signoff.csv`` records::

    SIGNOFF PASS brodick_cfr: 30 passed; not applicable: frozen, antenna, levels, record

and the release build of the same sources gave the same layout, byte for
byte, and ``SIGNOFF PASS`` with the release bars (release note 2.0).

Floorplan
---------

The outline came from the kit-XOR netlist (8,056.1 um2 of cells) at 53%
with the spares counted: 189.432 x 135.540 um (25,676 um2, 1.398:1), the
third outline since run 10 and again routed with no router marker. The
macros stand as in release 1.x, each moved with the outline and placed with
its pins on M4 tracks and M5 blocked over them (run 10). The 16 chains hold
660 flops each. The bank flops stand at most 9.3 um from their macro's pins.
The routed layout fills 52.79% of the core.

Timing by mode
--------------

From the sign-off run (5% derates and the clock uncertainties, extracted
parasitics, propagated clocks), against release 1.1's run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - setup at SS, func, capture, mbist
     - +32.7 ps
     - +30.3 ps
   * - setup at SS, shift
     - +1.81 ns
     - +1.81 ns
   * - setup at FF, func and mbist / capture
     - --
     - +269.3 / +269.0 ps
   * - hold at FF, every mode
     - +8.8 ps
     - +9.2 ps
   * - hold at SS, every mode
     - --
     - +31.5 ps
   * - clock slew at TT
     - 25.8 ps
     - 27.2 ps
   * - port registers against the mean arrival
     - 19.7 ps
     - 23.8 ps

The worst setup path is an FFT one in every functional mode, a 25-level W16
multiplier path in the inverse FFT. The worst hold end is
``u_regs.read_bank`` from ``axi_araddr[10]``. The worst-path excerpt with
each mode's ten worst ends is ``11_worst_paths.rst``.

Paths into the bypass banks
---------------------------

In func and mbist, sign-off carries scan_mode = 0 through the banks' clock
gates: the bank flops have no clock there (arrival 0 in its timing tables)
and their inputs no check. Plan review finding 15 expected the case value
to stop at the gate's latch, which the sign-off timer does not do, so no
exception is needed and none was written. The same paths are timed in
capture, at the functional periods, where the banks are clocked. The worst
bank ends from the sign-off run::

    setup, capture at SS   +32.2 ps   u_fwd_delay32.u_bypass.bank[1]$_DFF_P_/D    from u_fwd_delay32.out_data[1]$_DFFE_PP_/QN
    hold, capture at FF     +9.7 ps   u_fwd_delay32.u_bypass.bank[26]$_DFF_P_/SI  from u_fft_dif.u_bf4_line.line[5][6]$_DFF_P_/QN

The setup path runs from the delay line's read register through the FFT's
butterfly into the line's own write data and the XOR with its write enable.
To see the func and mbist paths as if the banks were clocked, ``make
bank-paths`` times the bank inputs with scan_mode's case value lifted, one
session a mode and corner::

    bank-paths: func    slow setup    +25.6 ps at u_fwd_delay32.u_bypass.bank[1]$_DFF_P_/D from u_fwd_delay32.out_data[1]$_DFFE_PP_/QN (540 bank inputs)
    bank-paths: func    fast hold     +39.6 ps at u_fwd_delay32.u_bypass.bank[23]$_DFF_P_/D from u_fft_dif.u_w16a.u_clamp.out_im[5]$_DFF_P_/QN (540 bank inputs)
    bank-paths: mbist   slow setup    +25.6 ps at u_fwd_delay32.u_bypass.bank[1]$_DFF_P_/D from u_fwd_delay32.out_data[1]$_DFFE_PP_/QN (540 bank inputs)
    bank-paths: mbist   fast hold     +39.6 ps at u_fwd_delay32.u_bypass.bank[23]$_DFF_P_/D from u_fft_dif.u_w16a.u_clamp.out_im[5]$_DFF_P_/QN (540 bank inputs)

Its timer reads 6.6 ps less setup slack than sign-off's capture timing on
the same path; the difference was not looked into, and the report does not
replace sign-off.

Hold repair
-----------

Hold repair at global routing now mends only ends under the margin (run
10). It inserted 100 buffers for the 184 failing ends of its rounds, where
release 1.x's flow inserted 914, 865 of them in one round for 195 ends. The
clock tree stage still pads shift-mode hold across the clocks with 1,480
buffers (1,163 ends), as in release 1.x (2,025). Global routing ended with
14 gcell edges over their adjusted capacity, all with free tracks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - cells, synthesis
     - 55,995
     - 57,613
   * - cells placed, spares included
     - 62,178
     - 63,550
   * - cell area, routed
     - 9,131.5 um2
     - 9,380.4 um2
   * - die
     - 186.732 x 133.380 um (24,906 um2)
     - 189.432 x 135.540 um (25,676 um2)
   * - utilization, routed
     - 53.40%
     - 52.79%
   * - setup (SS) and hold (FF), worst of every mode
     - +32.7 ps, +8.8 ps
     - +30.3 ps, +9.2 ps
   * - power at the workload (SRAMs)
     - 43.3 mW (13.7 mW)
     - 43.5 mW (13.7 mW)
   * - static drop, VDD / VSS
     - 0.66% / 1.16% (12 / 9 bumps)
     - 0.95% / 1.05% (12 / 12 bumps)
   * - wire length
     - 285,617 um
     - 309,878 um
   * - stuck-at test coverage
     - 90.25% (run 06 grading)
     - 98.21% (run 12)

Cells by unit are in run 10 and the coverage classes by unit in run 12. VSS
gained its fourth column of bumps with the wider outline. The worst drop of
both rails now lies near x = 111 um, above and below ``u_fwd_delay32`` and
``u_inv_delay32``, and why VDD's rose was not analysed further.

Not checked here
----------------

The bank-path report uses the flow's own timer, not the sign-off one. Only
capture times the bank inputs in sign-off.
