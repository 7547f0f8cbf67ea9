Run 04: outline at 53%, clk_axi trimmed on extracted wires
==========================================================

Run 03 passed sign-off, but two of our own layout checks missed. The routed
utilization was 51.36% against 53%, and clk_axi reached its registers 8.9 ps
after clk_core at SS against a bound of 8 ps. This run sizes the core from the
area growth that run 03 measured, trims the clk_axi chain after detailed
routing, and moves the bump feed points into a file that the flow writes. The
flow from synthesis to the hand-off views took 3 min 0 s on 8 threads. The run
was made from this change on top of 4c72c38.

Utilization
-----------

The floorplan grows the scan netlist's cell area by an allowance before it
sizes the core, and that allowance was 10%. Run 03 grew it by 5.8% from the
scan netlist to the routed one::

    scan 9,127.8 um2   placed 9,320.5   tree 9,574.1   routed 9,653.8

Port buffers were 1.9% of that, the tree and its repair 2.8% and the repair at
placement and global route the rest. (The 3.9% quoted in the netlist checks
was measured from the placed netlist, which already holds the port buffers.)
The allowance is now 5.8%, which plans a core of 24,733 um2 instead of 25,500,
and a die of 191.268 x 136.620 um.

The layout check now counts utilization as sign-off does: every cell but the
kit's CORE SPACER class (fill and decap), with the taps and macros, over the
core that the floorplan sets. On the run 03 layout it read 51.36%, as did
sign-off's ``utilisation_pct`` (51.365%).

clk_axi balance
---------------

The clk_axi tree is brought up to the core's insertion delay by a chain of
BUFx2 cells, trimmed in whole buffers on global-route estimates. A buffer is
worth about 18 ps at SS, and extraction moves the two trees apart by more than
the estimates show. On this layout the global-route stage left clk_axi 0.8 ps
early at SS, and the extracted wires put it 13.7 ps late::

    groute: 0 buffers off the clk_axi chain, clk_axi -0.8 ps after clk_core at SS, -5.7 ps at FF
    route: extracted, clk_axi +13.7 ps from clk_core at SS, +4.3 ps at FF, 10 buffers in its chain

The route stage now extracts the routed wires, reads them at both corners and
gives each chain buffer in turn the size that brings the worse corner
nearest, until both lie within 2 ps. The sizes allowed are RVT and LVT BUFx2
to BUFx6f, which move clk_axi by 0.1 to 18 ps each at SS, earlier or later.
The HB*xp67 delay cells stay barred, because one moves it by 47 to 69 ps.
Here one buffer became a BUFx4f::

    route: clk_axi_delay2802 from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
    route: 1 chain buffers resized, clk_axi +0.8 ps from clk_core at SS, -1.1 ps at FF

The trim shifts every crossing between the two clocks after the last hold
repair, so the stage then repairs hold on the extracted wires with the flow's
10 ps margin. It found 14 endpoints under the margin, the worst at
``u_capture.cap_stage[53]`` (+3.9 ps), and inserted 683 hold buffers
(0.4% of the cell area). The new and resized cells were legalized with every
other cell held, and the 1,518 nets they touch were routed again, with no
marker left.

Feed points
-----------

``bumps.py`` now writes the feed points into ``signoff/brodick_cfr.power.toml``
(``make power-sources``, also run by ``make pdn`` and ``make handoff``), and
the sign-off configuration includes it beside the limits. The bump grids start
at the die's south-west corner, and the smaller die drops no bump and no strap
under a pad, so the new file has the same 252 VDD and 231 VSS points as the
ones copied by hand.

Results
-------

===================================  ====================  ====================
figure                               run 03                run 04
===================================  ====================  ====================
die                                  193.968 x 138.780 um  191.268 x 136.620 um
core                                 25,500 um2            24,733 um2
planned utilization                  52.9%                 53.0%
routed utilization (own check)       51.36%                53.13%
cell area                            9,653.8 um2           9,698.9 um2
cells (no fill or taps)              66,050                66,675
clk_axi - clk_core, SS (extracted)   +8.9 ps               +1.1 ps
clk_axi - clk_core, FF (extracted)   +2.5 ps               -1.0 ps
flow setup / hold                    +26.2 / +2.8 ps       +27.4 / +14.4 ps
sign-off setup, SS                   +35.7 ps              +32.8 ps
sign-off hold, FF                    +3.9 ps               +14.0 ps
clock skew / slew at TT (sign-off)   --                    30.3 ps / 26.6 ps
power (workload)                     92.0 mW               92.1 mW
IR drop, VDD                         1.25% (8.8 mV)        1.25% (8.7 mV)
IR drop, VSS                         1.47% (10.3 mV)       1.45% (10.1 mV)
global route overflow                0                     1 track
signal wire length                   306,163 um            302,933 um
router markers                       0                     0
===================================  ====================  ====================

The run 03 clock figures are those of the netlist checks' copy of that
layout. The flow figures are from the final stage, on extracted wires with
both corners loaded. Sign-off's figures come from two partial runs on the
same layout (``--only power,ir``, 17 minutes, and ``--only
slack,clocks,electrical``, 15 minutes), and the worst drop points are again
``u_inv_delay64`` on VDD and ``u_inv_delay32`` on VSS. The overflow is one
track over the adjusted capacity of one gcell edge beside ``u_inv_delay64``,
where free tracks remain, and the detailed router left no marker.

The whole sign-off run (``-j 8 --record``, 26 minutes) ended SIGNOFF PASS,
with 28 checks passed and ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. It read the same slack, drop and
power as the partial runs, 0 router and deck markers, and a
``utilisation_pct`` of 53.134%, which our layout check reads as 53.13%.
``signoff/pending`` stays empty. The figures are in ``runs/signoff.csv``.

After the run, a comment in the flow settings changed, so ``make
check-layout`` rebuilt every stage. The new ``final.def`` and ``final.v`` were
byte for byte those that sign-off had judged (SHA-256 ``c0b77dcb`` and
``27c0aeb4``). On them ``make check-layout`` passed all six targets, ``make
routed-checks`` passed scan shift, both MBIST runs and the reset run (31 s),
and ``make equiv`` proved the placed netlist equal to the RTL with scan off
(48 s). Before the sign-off run the same checks had passed on the same files,
with ``make equiv`` on the routed netlist too (55 s), and ``make
check-floorplan`` passed all eleven of its checks.

Sign-off report
---------------

The checks and main figures of the whole run, as its report.json gives them::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    N/A   frozen
    PASS  placement    4 of 4 items passed
    PASS  macros       23 of 23 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        78 of 78 items passed
    PASS  clocks       44 of 44 items passed
    PASS  electrical   25 of 25 items passed
    PASS  sdc          40 of 40 items passed
    PASS  constrained  33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    N/A   rebuilt
    N/A   levels
    PASS  goals        1 of 1 items passed
    N/A   faults
    N/A   record
    SIGNOFF PASS brodick_cfr
    figures: setup_slack_ns=0.0328 hold_slack_ns=0.0140 clock_skew_ns=0.0303 port_skew_ns=0.0162 clock_slew_ps=26.6 ir_drop_pct=1.446 power_mw=92.1 utilisation_pct=53.13

Clean rebuild
-------------

A fresh clone of commit b3a5465 (the README and tools notes on top of this run)
ran CI (``.ci/run``, 4 min 52 s, exit 0) and then ``make handoff`` (1 min 44 s).
Its ``final.def`` and ``final.v`` had the same SHA-256 as those sign-off judged
(``c0b77dcb`` and ``27c0aeb4``), and the bump feed points it wrote equalled the
committed ones. The GDS differs only in its header's time stamp.

What failed or was not checked
------------------------------

Nothing failed. The hold repair after the trim inserts far more buffers than
the endpoints it names (683 for 14), which costs 0.4% of the cell area and
keeps the utilization 0.13 points over the target. The allowance does not yet
count that repair, since run 03 had none. The macro power and the 16 um
bump pad remain the estimates of run 03. The clock balance at the typical
corner is not judged by our check. The floorplan check still grows the
placed cells by the whole allowance, although the placed netlist already
holds the port buffers, so its planned figure (53.8%) reads about 0.7
points high.
