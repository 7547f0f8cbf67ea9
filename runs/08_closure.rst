Run 08: closing layout at FFT width 18, with spares and the hold repair fixed
=============================================================================

This is the layout of the frozen RTL (e7fc0b0, FFT width 18) with the
changes that the reading of run 04 asked for: the limits that now carry the
ready-signal and scan budgets and the die-area goal, spare cells, and a hold
repair after the clk_axi trim that mends only what is under the margin. The
layout was built from a clean clone of commit 5e09630 with ``make handoff``
(4 min 24 s on 8 threads), and every figure below comes from that build.

Outline
-------

The floorplan script sizes the outline from the new netlist as before: 7,802.9
um2 of synthesized cells, 730.5 um2 for the scan swap, the 5.8% allowance and
3,341.0 um2 of macros give a die of 186.732 x 133.380 um (24,906 um2, against
191.268 x 136.620 um in run 04 and the goal of at most 26,400 um2). The routed
layout uses 53.40% of the core, cells, taps and macros counted
(``make check-layout``). The 624 spare cells are placed after the outline is
set and add about 0.3 points to that.

Hold repair after the clk_axi trim
----------------------------------

In run 04 the route stage found 14 ends under the 10 ps hold margin after the
trim, with a worst slack of +3.9 ps, and inserted 683 buffers. A comparison of
the database before and after the repair showed where they went. 647 driver
nets got one buffer and 18 got two, and behind them lay 322 scan inputs (SI,
the shift paths from one flop's QN to the next), 209 flop data pins, 45 macro
inputs and 102 gate inputs. Nearly all of these already met the margin. The
layout tool's hold repair keeps slack in hand at ends that meet the margin
narrowly, unless ``-hold_missed_only`` is given, and the worst slack came out
at +14.4 ps, well past the margin. The route stage now repairs only the ends
under the margin, through a hook in ``tools/hooks/``.

=========================================  ==============  ==============  ==============
route stage, after the trim                run 04          width 20,       run 08
                                                           free policy
=========================================  ==============  ==============  ==============
ends under the 10 ps margin                14              0               5
hold buffers inserted                      683             666 / 0         6
cells resized                              100             105 / 0         0
nets routed again                          1,518           1,507 / 3       22
hold WNS after the stage (flow)            +14.4 ps        +13.5 / +10.1   +10.1 ps
=========================================  ==============  ==============  ==============

The middle column is the same netlist run with the old repair and with the
hook (scratch builds of acee8e0). The global-route stage still pads in the
same way before detailed routing (865 buffers for 195 ends in this run), which
costs area but no second routing, and was left as it is.

Spare cells
-----------

48 clusters of 13 cells (624 cells, 63.0 um2) are inserted before detailed
placement, 1.08% of the placed logic. None was removed or resized by the
flow. The integration notes give the mix, the names and their use.

Sign-off
--------

The whole sign-off run on this layout (``signoff run signoff/brodick_cfr.toml
--record -j 8``, 25 minutes) passed every check::

    PASS  rebuilt      4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        78 of 78 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       44 of 44 items passed
    PASS  faults       6 of 6 items passed
            note: 5 faults are planted only at a release
    SIGNOFF PASS brodick_cfr: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check had nothing to compare in that clone's place, and the release
build compares it. The release build (``make signoff``, with ``--release``)
repeats the whole run from a clean checkout; its result is in the release
note.

========================================  ==============  ==============
figure                                    run 04          run 08
========================================  ==============  ==============
synthesized cells                         60,381          55,985
placed cells, spares included             66,675          62,178
die                                       191.268 x       186.732 x
                                          136.620 um      133.380 um
utilization after routing                 53.13%          53.40%
setup slack at SS (func, capture, mbist)  +32.8 ps        +32.7 ps
setup slack at SS, shift                  +1.81 ns        +1.81 ns
hold slack at FF                          +14.0 ps        +8.8 ps
clock slew at TT                          26.6 ps         25.8 ps
port register skew                        16.2 ps         19.7 ps
IR drop VDD / VSS (limit 2.4%)            1.25% / 1.45%   1.66% / 1.90%
power at the workload                     92.1 mW         90.4 mW
router markers, DRC                       0, 0            0, 0
mutants, control mutants                  96.7%, 100%     96.7%, 100%
lines, branches                           100%, 100%      99.8%, 99.8%
========================================  ==============  ==============

The hold slack is 1.2 ps lower than the flow's own +10.0 ps after the route
stage, which now leaves every end at the margin instead of padding it. Its
worst ends are AXI inputs into ``u_regs`` (``axi_araddr[10]`` into
``u_regs.read_word[8]``): two gates behind the port's input buffer, with a
minimum input delay of 0 and the capture clock 20 ps later than the launch
reference. The IR drop on VSS rose because the smaller die lost the fourth
column of VSS bumps (at 187.5 um, just beyond the 186.732 um die), so 9 VSS
bumps feed the block against 12 VDD bumps. The worst points lie at the south
pins of ``u_inv_delay32``. Coverage lost two branches, the saturation of the bin
weighting, which the top-level bench reaches less often at width 18 (run 05).

The project's own checks on the same ``final.def`` and ``final.v`` (``make
check-layout routed-checks check-views equiv stuck-at``, 7 minutes) all
passed: SLVT 0%, utilization 53.40%, outline 1.400:1, pin sides, supply
layers, clk_axi +3.3 ps (SS) and -4.5 ps (FF) from clk_core; chain shift,
MBIST (clean and with a stuck bit) and four-state simulations of the routed
netlist; the Liberty models within 1.1 ps of flat timing and the LEF equal to
the DEF; the routed netlist equal to the RTL (30 s); stuck-at test coverage
99.49% (run 06).

Worst paths
-----------

``08_worst_paths.rst`` lists the ten worst setup ends at SS in each mode and
the ten worst hold ends at FF in each mode, from sign-off's own reports. In
func, capture and mbist the same ends lead, since those modes time the same
paths at the same period:

* ``u_fft_dit.u_w16a.re_sin[33]`` from ``u_fft_dit.u_bf2.out_re[2]``, +32.7
  ps: 25 levels of logic (the stage 2 adder and the first constant rotator's
  shift-and-add products), 840 ps of cells and wires.
* ``u_fft_dif.u_w16b.im_cos[29]`` from ``u_fft_dif.u_bf6.out_im[1]``, +35.1 ps:
  the same rotator in the forward FFT, 23 levels.
* In shift mode the worst is ``tdo`` (+1.81 ns against tck), and the chains
  themselves have 4.7 ns or more.

Both registers of each worst path sit under the engine clock gate, about
280 ps from the port, and their clock paths part only at the last buffer.
The 5% derates put 43 ps between the late launch and the early capture
clock, of which the common path takes back 36 ps, so the tree costs these
paths 7 ps. The logic is the limit. The worst hold ends are AXI inputs into
``u_regs``, limited by the zero minimum input delay and a capture clock 20 ps
after the budget's reference.

If the clock had to go 5% faster (896 ps, 45 ps less), the constant rotators
would have to lose about 15 ps of logic. We would first allow SLVT cells in
repair (0% used now, 25% allowed) on the rotator and twiddle paths, which
should gain that on 25 levels. Next we would move the stage 2 and stage 6
butterfly's adder out of the rotator's first register stage, so that the
shift-and-add products start from a register, and a shallower tree under the
engine gate would shrink the derated part of every path. A fourth rotator
register stage is the last resort, since it changes FFT_LATENCY and the
iteration control's frame.

What stays open
---------------

* The outline is not grown for the spares, because a change of 0.16 um in
  the place of ``u_inv_delay128`` left about 480 router violations at its
  east pins in a trial (macro places are derived from the core width and
  snapped only to the site). The spares add 0.3 points of utilization
  instead, within the check's tolerance.
* The global-route stage's hold repair still pads ends that meet the margin
  (865 buffers here).
* Macro power rests on the specification's SRAM figures added to the fakeram
  Liberty views' own, so power and IR drop are estimates.
