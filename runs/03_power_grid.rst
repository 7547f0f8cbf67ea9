Run 03: power grid under the bumps, gated scan outputs
======================================================

Run 02 failed static IR drop on both rails, at 6.2% on VDD and 7.0% on VSS
against 2.4%, with 92 mW of workload power (60.8 mW of it in the ten
macros). This run redesigns the grid from the drop map of that layout and
gates ``scan_out`` with ``scan_mode``. The flow from the floorplan
to ``final.odb`` took 1 min 41 s, and the whole sign-off run 26 minutes. The run
was made from this change on top of 92d4261.

Where the drop was
------------------

Sign-off's analysis writes the drop only at cell and macro pins. To read it
layer by layer, we had the same solver write its resistor network for the same
layout, solved that again with the sign-off currents (it agreed with sign-off
to 0.003 mV at every pin) and took the worst and median node of each layer.

=======  ================  ================  ================  ================
layer    VDD worst (mV)    VDD median (mV)   VSS worst (mV)    VSS median (mV)
=======  ================  ================  ================  ================
M9       18.9              8.5               23.1              11.2
M8       19.0              8.6               23.2              11.5
M7       21.9              9.2               24.0              12.2
M6       33.2              10.8              36.2              14.4
M5       38.0              10.7              43.3              14.4
M4       43.2              10.9              49.2              14.6
M1       27.3              10.8              32.4              13.6
=======  ================  ================  ================  ================

Most of the drop of an ordinary cell was already there on M9. Each bump fed
its M9 strap at a single point, and the solver does not join an M9 strap across
an M8 crossing, so a bump's current ran through about 8 um of one 1.6 um strap
before it reached M8 (7 mV in that stretch alone). Below M8 a cell lost only
2 to 3 mV. The macros lost the rest: each delay-line regfile draws 10 mA
(7.06 mW) on a 6 to 8 um wide footprint that had two 0.12 um M5 straps of each
net over it. Two V5 bars at 11.8 ohm each joined every M5 strap to M6, and the
nearest M7 pair could be 10 um away, so the regfiles read 30 to 49 mV.

What changed
------------

* Feed points: each 16 um bump pad now feeds every M9 strap of its net that
  lies wholly under it, with a point every 2 um along the pad (252 points on
  VDD and 231 on VSS, against 21 and 18).
* M8 and M9 mesh: nine 1.6 um straps of each net per 50 um bump pitch (5.56 um,
  against 10.8), with the VDD straps centred on the VDD bump columns and the
  VSS straps on the VSS columns. The grid now starts with VSS, so the bottom and
  left edges have a VSS strap too.
* M7: a pair every 10.8 um (against 21.6), phased so that the capture corridor
  keeps exactly one pair, as before, now at its east side clear of the bus pins.
  V6 arrays at a 0.078 um cut pitch (28 cuts in a crossing, against 6).
* Macro grids: every macro gets M5 straps every 1.2 um, M6 straps every
  3.07 um and M7 pairs every 2.4 um over it, with a VDD and VSS pair straddling
  its centre line on M5 and M7, where the solver feeds a macro's current into
  its rails. The two 64-deep regfiles lie under the capture bus pins and keep M5
  at 2.4 um and a single M7 pair. M6 at 1.5 um over the macros left 44 tracks of
  global-route overflow on M6 over ``u_inv_delay64``, and 3.07 um cleared it at
  a cost of under 1 mV.
* Core M5 (0.12 um every 5.4 um) and M6 (0.288 um every 5.4 um) are unchanged.
  Below M6 a cell loses about 0.5 mV, and wider M5 would take tracks from the
  corridor.

The design was tried on a copy of the run 02 layout with its signal wiring
removed, in five rounds. A keep-out for M7 over the whole corridor cut the
corridor's M6 off from M7 between the macros there (cells read up to 18 mV), and a light grid
with no M7 over the 64-deep regfiles left them fed from nowhere but their
neighbours (94 mV). Both were dropped before the flow ran.

Scan outputs
------------

``make xprop`` had found 8 of the 16 ``scan_out`` bits unknown after reset,
because those chains end on datapath flops without a reset. The stitching
stage now puts an AND2 of the last flop's QN and ``scan_mode`` ahead of each
port buffer, so ``scan_out`` reads 0 in functional mode, as the RTL ties it.
We chose the gate over ending each chain on a flop with a reset, which would
tie the chain order to wherever such flops are placed.

Results
-------

================================  ==================  ==================
figure                            run 02              run 03
================================  ==================  ==================
IR drop, VDD                      6.17% (43.2 mV)     1.25% (8.8 mV)
IR drop, VSS                      7.02% (49.2 mV)     1.47% (10.3 mV)
worst point, VDD                  ``u_inv_delay32``   ``u_inv_delay64``
worst point, VSS                  ``u_fwd_delay32``   ``u_inv_delay32``
M9 median, VDD / VSS              8.5 / 11.2 mV       0.9 / 1.4 mV
M1 median, VDD / VSS              10.8 / 13.6 mV      1.5 / 2.1 mV
power (workload)                  92.0 mW             92.0 mW
sign-off setup, SS                +33.3 ps            +35.7 ps
sign-off hold, FF                 +7.3 ps             +3.9 ps
flow setup / hold                 +20.4 / +6.8 ps     +26.2 / +2.8 ps
global route overflow             0                   0
router markers                    0                   0
signal wire length                303,879 um          306,163 um
cell area                         9,775.2 um2         9,653.8 um2
clock slew at TT                  165 ps (fail)       27.3 ps
``make xprop``, placed netlist    8 ``scan_out`` X    pass, 4,140 checks
================================  ==================  ==================

After the change the worst node on M9 reads 5.0 mV on VDD and 6.5 mV on VSS.
The worst VSS point is ``u_inv_delay32``, 20 um from the nearest VSS bump, and
half of its 10.3 mV is spread in the mesh before the current reaches the macro.
Every regfile now reads 10.3 mV or less (30 to 49 mV before). The other netlist
checks were run on the new placed netlist: ``make scan-sim`` passed (16 chains,
10,717 output bits, 337,504 flop reads) on it and on ``final.v``, ``make
equiv`` proved it equal to the RTL with scan off in 46 s, and ``make xprop``
passed on ``final.v`` too.

The whole sign-off passed every check except ``clocks``, and that one failed
only because ``signoff/pending`` still listed the clock slew, which now passes
(27.3 ps at TT against 60 ps, no pin over). That row and both drop rows are
removed, so ``signoff/pending`` is empty. The run was not repeated to show the
verdict without the row.

What was not checked
--------------------

The macro power is still the Liberty views' own plus the specification's
13.6 mW, so the drop at the macros is an estimate, and the solver feeds a
macro's current into the middle of each rail, which is what the centre-line
straps answer. The 16 um pad is an assumption until the bump map of the chip
is known. ``make mbist-sim`` was not run on the new netlists, though sign-off's
gate-level runs passed on them.
