Run 11: closing layout of release 2.0
=====================================

This is the layout of the frozen release 2.0 RTL (commit 78f448a, with the
kit XORs of run 10), from synthesis to GDS with the flow of the release
commit. It closed without an ECO round: the flow's own timing after the
final stage read setup +25.7 ps, and the router left no marker. ``make signoff-record`` then gave the whole sign-off run that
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
The routed layout fills 52.59% of the core.

The first release 2.0 layouts left the pins to the pin placer inside each
edge's region, and it ordered every edge anew for the larger outline (the
floorplan check, written for this, fails on them)::

    FAIL pin order: 601 pins of flow/pins.tsv on their edge, layer and place in order, differing: ['west from place 0 (34 pins, table 34)', 'east from place 0 (34 pins, table 34)', 'south from place 9 (341 pins, table 341)', 'north from place 0 (192 pins, table 192)']

The floorplan now places every signal pin from ``flow/pins.tsv``, a table of
release 1.0's routed pins that ``scripts/pin_table.py`` wrote from its DEF
(SHA-256 ``be0a74e9...``, release note 1.0). Each edge moves as one by half
the outline's growth, rounded to a common multiple of its two layers' track
pitches (0.192 um), so every pin stays on its tracks with its neighbours'
spacing::

    floorplan: 601 pins placed as release 1.x, moved by west 1.152 um, east 1.152 um, south 1.344 um, north 1.344 um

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
     - +32.4 ps
   * - setup at SS, shift
     - +1.81 ns
     - +1.80 ns
   * - setup at FF, func and mbist / capture
     - --
     - +250.3 / +249.9 ps
   * - hold at FF, func, capture, mbist / shift
     - +8.8 ps
     - +8.8 / +8.9 ps
   * - hold at SS, every mode
     - --
     - +21.2 ps
   * - clock slew at TT
     - 25.8 ps
     - 41.0 ps
   * - port registers against the mean arrival
     - 19.7 ps
     - 17.6 ps

The worst setup path is an FFT one in every functional mode, a 22-level path
into the inverse FFT's twiddle multiplier. The worst hold end is a scan input
of the clipper from ``scan_in[8]``, in every mode. The worst-path excerpt with
each mode's ten worst ends and the worst bank ends is ``11_worst_paths.rst``.

Paths into the bypass banks
---------------------------

In func and mbist, sign-off carries scan_mode = 0 through the banks' clock
gates: the bank flops have no clock there (arrival 0 in its timing tables)
and their inputs no check. Plan review finding 15 expected the case value
to stop at the gate's latch, which the sign-off timer does not do, so no
exception is needed and none was written. The same paths are timed in
capture, at the functional periods, where the banks are clocked. The worst
bank ends from the sign-off run::

    setup, capture at SS   +46.2 ps   u_inv_delay128.u_bypass.bank[21]$_DFF_P_/D  from u_fft_dit.u_bf7.out_re[1]$_DFF_P_/QN
    hold, capture at FF    +12.6 ps   u_mask1.u_bypass.bank[5]$_DFF_P_/SI         from u_fft_dit.u_w16a.u_clamp.out_im[9]$_DFF_P_/QN

The setup path runs from a butterfly register of the inverse FFT into the
delay line's write data and the XOR with one of its address bits. The hold
end is a scan input, whose chain neighbour stands next to it.
To see the func and mbist paths as if the banks were clocked, ``make
bank-paths`` times the bank inputs with scan_mode's case value lifted, one
session a mode and corner::

    bank-paths: func    slow setup    +38.4 ps at u_inv_delay128.u_bypass.bank[21]$_DFF_P_/D from u_fft_dit.u_bf7.out_re[1]$_DFF_P_/QN (540 bank inputs)
    bank-paths: func    fast hold     +38.1 ps at u_fwd_delay32.u_bypass.bank[15]$_DFF_P_/D from u_fft_dif.u_w16a.u_clamp.out_re[15]$_DFF_P_/QN (540 bank inputs)
    bank-paths: mbist   slow setup    +38.4 ps at u_inv_delay128.u_bypass.bank[21]$_DFF_P_/D from u_fft_dit.u_bf7.out_re[1]$_DFF_P_/QN (540 bank inputs)
    bank-paths: mbist   fast hold     +38.1 ps at u_fwd_delay32.u_bypass.bank[15]$_DFF_P_/D from u_fft_dif.u_w16a.u_clamp.out_re[15]$_DFF_P_/QN (540 bank inputs)

Its timer reads 7.8 ps less setup slack than sign-off's capture timing on
the same path; the difference was not looked into, and the report does not
replace sign-off.

Hold repair
-----------

Hold repair at global routing now mends only ends under the margin (run
10). It inserted 155 buffers for the 235 failing ends of its rounds, where
release 1.x's flow inserted 914, 865 of them in one round for 195 ends. The
clock tree stage still pads shift-mode hold across the clocks with 1,217
buffers (1,066 ends), as in release 1.x (2,025). Global routing ended with
one gcell edge over its adjusted capacity, with free tracks.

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
     - 63,039
   * - cell area, routed
     - 9,131.5 um2
     - 9,331.8 um2
   * - die
     - 186.732 x 133.380 um (24,906 um2)
     - 189.432 x 135.540 um (25,676 um2)
   * - utilization, routed
     - 53.40%
     - 52.59%
   * - setup (SS) and hold (FF), worst of every mode
     - +32.7 ps, +8.8 ps
     - +32.4 ps, +8.8 ps
   * - power at the workload (SRAMs)
     - 43.3 mW (13.7 mW)
     - 42.9 mW (13.7 mW)
   * - static drop, VDD / VSS
     - 0.66% / 1.16% (12 / 9 bumps)
     - 0.93% / 1.06% (12 / 12 bumps)
   * - wire length
     - 285,617 um
     - 309,463 um
   * - stuck-at test coverage
     - 90.25% (run 06 grading)
     - 98.22% (run 12)

Cells by unit are in run 10 and the coverage classes by unit in run 12. VSS
gained its fourth column of bumps with the wider outline. The worst drop of
both rails now lies near x = 111 um, above and below ``u_fwd_delay32`` and
``u_inv_delay32``, and why VDD's rose was not analysed further.

Not checked here
----------------

The bank-path report uses the flow's own timer, not the sign-off one. Only
capture times the bank inputs in sign-off.
