Run 18: closing layout of release 4.0
=====================================

This is the gated layout of release 4.0 on release 3.0's outline and pin
table, signed off under both grades' configurations. Three RTL versions
went through the flow, and the third closed without an ECO round.
``make signoff-record``'s two runs on it gave::

    SIGNOFF PASS brodick_cfr_1250: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS brodick_cfr: 30 passed; not applicable: frozen, antenna, levels, record

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - synthesis
     - result
   * - 18a
     - 2b985bc: 105 gates, the gates of engine registers behind the engine
       gate, 64-bit groups under one gate
     - 54,296 cells, 11,151 um2
     - routed, flow setup +9.2 ps and hold +9.1 ps at 800 ps; 39.56 mW at
       the base grade (a sign-off power run); insertion at SS 325.0 ps at
       the tree stage, 1,081 clock buffers
   * - 18b
     - efe10e2: 64-bit groups split in halves (121 gates)
     - 54,054 cells, 11,145 um2
     - placed only, for the tree trial (run 17): 311.4 ps with every gate
       keeping a tree
   * - 18c
     - fbb4b20: the gates of engine registers ahead of the engine gate,
       with its enable in their own
     - 54,516 cells, 11,187 um2
     - closed: flow setup +3.4 ps and hold +10.1 ps at 800 ps, sign-off
       below

Layout 18c was built from synthesis to GDS with the flow of 44c030c
(``build/flow``), and its tree is the builder's own after the trial of
run 17. A variant with clusters of 16 drew 39.92 mW and was not taken.

Before and after
----------------

Release 3.0 is run 14's closing layout with its ``make signoff-record`` runs.
Power by group comes from ``scripts/power_groups.py`` on the sign-off runs
(``runs/18_power_1062.rst`` and ``runs/18_power_1250.rst``, which also give
power by unit, each gate with its enable's duty, and the tree by level).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 14)
     - release 4.0
   * - workload power, 1.0625 / 1.25 GHz (mW)
     - 44.14 / 51.92
     - 38.94 / 45.80 (goals 40.6 / 47.7)
   * - registers
     - 15.38 / 18.09
     - 11.31 / 13.30
   * - clock tree
     - 5.86 / 6.89
     - 4.95 / 5.82
   * - clock gates
     - 0.01 / 0.01
     - 0.07 / 0.09
   * - repair and hold buffers
     - 2.22 / 2.61
     - 2.01 / 2.36
   * - combinational cells and the rest
     - 7.03 / 8.27
     - 6.95 / 8.17
   * - SRAM macros
     - 13.65 / 16.06
     - 13.66 / 16.07
   * - cells after synthesis, placed cells
     - 57,561, 64,666
     - 54,516, 63,050
   * - registers, clock gates
     - 10,624, 13
     - 10,668, 121
   * - cell area (um2), routed utilization
     - 9,589.4, 53.65%
     - 9,517.2, 53.35%
   * - clock tree cells, hold buffers
     - 576, 2,070
     - 877, 3,401
   * - setup at SS, func, capture, mbist, 1.0625 GHz
     - +128.1 ps
     - +124.6, +124.3, +124.6 ps
   * - setup at SS, func, capture, mbist, 1.25 GHz
     - +13.9 ps
     - +5.1 ps in each
   * - setup at SS, shift
     - +1.79 ns
     - +1.80 ns
   * - hold at FF, every mode, both grades
     - +9.3 ps
     - +9.2 ps
   * - clock-gate enables at 800 ps, setup at SS / hold at FF
     - --
     - +70.7 / +64.1 ps
   * - insertion at SS, clk_core (sign-off's mean at port registers)
     - 260.9 ps
     - 283.3 ps
   * - clock slew at TT, port register skew at SS
     - 27.5, 19.3 ps
     - 27.6, 11.5 ps
   * - static drop, VDD / VSS, 1.25 GHz
     - 1.18% / 1.13%
     - 0.68% / 1.10%
   * - stuck-at test coverage (run 19)
     - 98.24%
     - 98.14%
   * - mutants, control mutants
     - 96.7%, 100%
     - 93.3%, 100%

The 1.25 GHz grade's worst setup end moved from the twiddle unit to the bin
weighting's multiplier, fed by the mask banks' read registers
(``runs/18_worst_paths.rst``): its launch clock arrives 52 ps after its
capture clock, since the mask read registers sit at the end of the macros'
branch of the tree. The worst bank end has +33.1 ps of setup in capture at
800 ps and +12.3 ps of hold (run 14: +23.8 and +10.5 ps), and the worst
gate-enable end +70.7 ps of setup (in_valid into an input FIFO word's gate)
and +64.1 ps of hold.

``make bank-paths`` times the bank D inputs with scan_mode's case value
lifted, one session a mode and corner. It ran on the release build's routed
layout of 1cab058, whose DEF equals this run's, at both grades' constraints
(``CFR_GRADE`` 1250, the flow's, and 1062). The three modes give the same
paths; at 800 ps::

    bank-paths: func    slow setup    +25.1 ps at u_inv_delay128.u_bypass.bank[1]$_DFF_P_/D from u_fft_dit.u_bf7.out_re[0]$_DFF_P_/QN (540 bank inputs)
    bank-paths: func    fast hold     +38.7 ps at u_sig1.u_bypass.bank[23]$_DFF_P_/D from u_iteration.g_result_half[0].data1[23]$_DFF_P_/QN (540 bank inputs)
    bank-paths: capture slow setup    +25.1 ps at u_inv_delay128.u_bypass.bank[1]$_DFF_P_/D from u_fft_dit.u_bf7.out_re[0]$_DFF_P_/QN (540 bank inputs)
    bank-paths: capture fast hold     +38.7 ps at u_sig1.u_bypass.bank[23]$_DFF_P_/D from u_iteration.g_result_half[0].data1[23]$_DFF_P_/QN (540 bank inputs)

At 941 ps the worst setup end is the same at +166.3 ps, and hold is the
same. As in run 11, the flow's timer reads about 8 ps less setup slack than
sign-off's capture timing (+33.1 ps); sign-off's worst bank hold end
(+12.3 ps) is a scan input, which this report does not time. Run 14 did not
run this report; release 3.0's layout has no figure here.

Power
-----

At the base grade the block draws 5.20 mW less, 11.8%. Registers take
4.07 mW of it: the 3,567 registers behind the 108 new gates see a clock edge only
when they load (mean enable duty 0.007 for the input FIFO words, 0.067 and
0.143 for the delay-line words, 0.08 to 0.25 for the iteration control's
registers). The clock tree takes 0.91 mW less although it has 301 more
buffers, since the buffers behind the gates switch with them, and the hold
muxes that went out are most of the 0.09 mW of combinational cells. The
121 gates draw 0.07 mW. Over half of what is left outside the SRAMs is the
engine's: 5,291 registers behind the engine gate, whose enable is high in
every cycle of the full-rate workload, take 11.47 mW with their part of
the tree.

Hold buffers
------------

``make hold-buffers`` splits the 3,401 hold buffers by mode and cause
(``runs/18_hold_buffers.rst``; release 3.0's 2,070 in
``runs/18_hold_buffers_release3.rst``). Shift paths take 1,712 of them
(release 3.0: 420), 1,653 where a chain passes from one gate's registers to
another's, and functional and capture paths take 522 (505), 476 of them
behind ports (cap_in 377, in_data 88, axi_araddr 7, axi_wdata 2). The SRAM
interface takes 1,106 (1,026). The in_data and axi_wdata ends are the ones
that lost their hold mux (design review, finding 52), padded at their
registers within the port budgets. Hold repair pads only ends below its
10 ps margin (``-hold_missed_only``).

What failed or was not checked
------------------------------

Insertion at SS grew from 261.8 to 284.2 ps (layout check), against the
plan's bound that it must not grow (run 17, design review row 58). Chains
are stitched by place, not by gate domain, so shift hold takes 1,292 more
buffers than in release 3.0. The power figures are at TT with the locked
workload; other workloads, such as bursts with engine bubbles, were not run.
