Run 13: trial of the release 2.0 RTL at 800 ps
==============================================

The 1.25 GHz grade needs the same block to close at 800 ps. The plan expected
the release 2.0 paths to come out about 110 ps short, so that the twiddle
multipliers, the weighting and the clipper would need pipeline stages. Before
touching the RTL we synthesized and placed the frozen release 2.0 RTL (commit
78f448a) against the 800 ps constraints, with RVT and LVT cells only, scan
flops, clock gates, 5% OCV and the uncertainties in, and counted the failing
endpoints by unit and by the size of the miss.

Two netlists were placed:

* release 2.0's own netlist, synthesized for 941 ps, as release 2.0 placed it
  (``build/release2``), timed at 800 ps;
* the same RTL synthesized for 800 ps (``build/trial``), with the flow of
  release 2.0 otherwise unchanged, so with the outline that the floorplan
  derives from the netlist (191.862 x 137.160 um).

Both were timed at the detailed-placement stage under ideal clocks with
placement parasitics (``flow/scripts/report.tcl``, REPORT_STAGE=dplace,
CFR_GRADE=1250, in func and capture mode). The miss tables below are that
script's ``dplace_capture_misses.rpt``, whose capture mode also times the
540 bypass bank inputs. Func gives the same rows without the banks.

Release 2.0's netlist at 800 ps
-------------------------------

::

    setup WNS -118.5 ps, TNS -74114.0 ps, hold WNS 18.8 ps
    cells 60818 (SLVT 0.0%), cell area 9111.6 um2, macro area 3341.0 um2

    end unit                       ends  worst ps      >10%     5-10%       <5%
    u_fft_dif                       573    -118.5        82       178       313
    u_inv_delay128 banks             38    -115.4        16        17         5
    u_fft_dit                       724    -111.9       118       280       326
    u_bin_weight                     68     -99.3        15        41        12
    u_clipper                       172     -91.5         2        58       112
    u_inv_delay128                   38     -84.3         3        35         0
    u_inv_delay32 banks              36     -71.9         0        13        23
    u_inv_delay32                    40     -61.6         0         1        39
    u_inv_delay64 banks              36     -55.7         0        19        17
    u_fwd_delay32 banks              31     -47.1         0        12        19
    ...

1,895 endpoints fail in capture mode, 236 of them by more than 10% of the
period (80 ps), in the FFTs' twiddle and W16 multipliers, the weighting
multiplier, the clipper's Newton step and the inverse FFT's delay-line
writes. 171 bypass bank inputs fail, the worst by 115.4 ps at
``u_inv_delay128.u_bypass.bank``. This is the plan's estimate, and the
paths it named.

The same RTL synthesized for 800 ps
-----------------------------------

Synthesis estimated the layout 2 ps short of 800 ps, with 61,023 cells and
11,610.3 um2 (its message is kept in the tools notes, section Log excerpts).
Placed and timed:

::

    setup WNS -5.7 ps, TNS -55.4 ps, hold WNS 16.7 ps
    cells 64142 (SLVT 0.0%), cell area 9413.7 um2, macro area 3341.0 um2

    end unit                       ends  worst ps      >10%     5-10%       <5%
    u_bin_weight                      8      -5.7         0         0         8
    u_fft_dit                         6      -4.9         0         0         6
    u_inv_delay128 banks              2      -3.8         0         0         2
    u_inv_delay128                    1      -2.2         0         0         1

Seventeen endpoints fail, all by less than 1% of the period: the weighting
multiplier's upper product bits, the inverse FFT's last butterfly, and two
bank inputs of the inverse FFT's 128-word delay line. The clock tree stage's
repair then closed every one of them (flow timing after the tree, propagated
clocks, +1.9 ps setup and +9.9 ps hold), still with RVT and LVT alone. The
LVT share of the cells was 40.0% after the tree, against 30.5% in release
2.0's routed layout.

The release 2.0 netlist was synthesized for 941 ps, and synthesis stops
improving a path once it meets its clock. The estimate of the plan, which
timed that netlist at 800 ps, therefore measured the cell choice of the slower
grade, not the depth of the logic. Synthesized for 800 ps, the deepest path
of the design (the weighting multiplier, 22 levels) fits the period in LVT.

Decision
--------

No path misses by more than 10% of the period, or by more than 1%, once
synthesis aims at 800 ps, so no pipeline stage goes into the RTL. The RTL
stays as release 2.0 froze it (78f448a), and with it the noise path of 580
cycles, the input FIFO and the model. The MBIST pin-mux paths close by cell
choice like the rest. The work moves to area (the trial's netlist is 316 um2
larger than release 2.0's), to the outline, which the floorplan must keep,
and to cell choice.

Two inputs on one net
---------------------

Release 2.0's netlist has 6,969 cells with two inputs on one net, 4,324 of
them AO32x1. In the trial's netlist 4,417 AO32x1 cells have A2 and A3 on one
net, which makes them AO22 gates. The kit's AO32x1 is 0.117 um2 against
0.131 um2 for AO22x1 (the smallest AO22), so synthesis takes it as the
smallest cell of that function. Per its SS table it is 5 to 9 ps slower on
a falling output and loads its driver with both pins (0.81 fF against
0.38 fF). On the paths that matter the flow's repair resizes or rebuffers
them. With AO32x1 barred, synthesis gave 11,749.7 um2 against 11,697.9 um2
and an estimate 24 ps short of the clock against 3 ps (flow constraints,
default effort), so there is no better mapping, and AO32x1 stays allowed.
Its tied input costs one redundant stuck-at fault per cell, which is counted
among the redundant faults and does not enter test coverage in the
industry's sense.

What was not checked
--------------------

The trial's timing is the placement estimate under ideal clocks. Hold was
read at the slow corner only. The trial's outline is the derived one, which
the next run replaces with release 2.0's.
