Run 02: clock tree, routing and the first whole sign-off
========================================================

The flow now goes on from detailed placement through the clock tree, global
and detailed routing, fill and the hand-off views. On 8 threads the stages
from synthesis to ``final.odb`` take about two minutes (the tree and its
repair 30 s, global route with repair 20 s, detailed route 10 s), and the
views and the GDS another 50 s. The sign-off run took 22 minutes. The netlist
is that of the smaller FFTs (10,547 scan flops on 16 chains of 659 or 660,
one lockup latch).

Eight faults came up on the way. Each was diagnosed from the reports and
mended once, with no sweep of settings.

Hold at the AXI registers
-------------------------

The first repair after the tree stopped with RSZ-0064 after 3,276 hold
buffers and a worst hold slack of -8,444 ps, all at SE pins of clk_axi
registers::

    u_regs.axi_rdata[1]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R) 8665.51  221.67 -8443.84 (VIOLATED)

The flow constraints give scan_en a setup multicycle of 10 and a hold
multicycle of 9. The hold count was taken in periods of the launching clock
(clk_core, 941 ps) while the setup count was in periods of the capturing
clk_axi (1,882 ps), so the hold edge landed nine core periods after the
launch. Both now use ``-end``, and hold after the tree came out at +10 ps.

Spacing on the supply mesh
--------------------------

Detailed routing left 31 markers, all Metal Spacing between VDD and VSS straps
on M8 and M9. The straps are 1.6 um wide with 0.8 um between them, and the
technology LEF asks for 1.0 um between wires of 1 um or more over a run of
1.8 um. The spacing is now 1.0 um and the router ends with no marker.

Final timing without parasitics
-------------------------------

The first final report showed hold at -36.4 ps (TNS -1,282 ps), with launch
clocks 50 ps early. Extraction alone does not hand its results to the timer,
so the report ran on no wires at all. The SPEF is now read back for each
corner, and the same layout read +0.5 ps.

Ports without a buffer
----------------------

A timing-only sign-off on that layout passed every slack item but failed
``electrical``::

    fail port_buffers: 38 ports meet logic with no buffer or pad between: axi_araddr[10], ...

Every port now gets a buffer before global placement (293 inputs and 268
outputs, BUFx3). This moved the reset ports behind a buffer, and the
stitching no longer saw that ``u_core_reset_sync.meta`` reads a port, so chain
0 ended on it and ``crossings`` failed::

    fail reset/rst_core_n: ... stage 1 of 2 (u_core_reset_sync.meta) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[0], u_core_reset_sync.q

The stitching now looks through port buffers when it finds first stages.

The AXI delay chain
-------------------

clk_axi is balanced to clk_core by a chain of BUFx2 at its root, grown while
the tree is timed on M5 estimates. After extraction the core tree came out
faster than estimated while the chain, with almost no wire, did not, and the
AXI registers were clocked 27 ps after the core's mean at SS. The chain is
now shortened at global route, which left 9 ps at SS and 2 ps at FF after
extraction. The port registers of clk_core lie at most 35 ps from the
clock's mean at SS.

A stale GDS
-----------

In the first whole sign-off run ``lvs`` failed with 300,335 wires and 10,702
cells of the database missing from the GDS. The GDS rule depended on
``final.def``, which the final stage writes with no recipe of its own, so
make never saw it change and kept an older GDS. The rule now depends on
``final.odb``. The run was stopped and started again on a consistent layout.

Clock slew at the SRAM leaves
-----------------------------

The whole sign-off failed ``clocks`` on slew at the typical corner in every
mode::

    fail slew/func/TT: 165.14 ps (at most 60), scan_lockup_15/CLK; 108 of 10612 pins over

All 108 pins sat on the five register leaves that had also taken SRAM clock
pins, one of them about 90 um from its driver. Each SRAM clock pin now gets a BUFx4
of its own beside it, fed from the net that feeds the nearest leaf. The flow's
own check at TT then found no clock pin over 60 ps, and the worst port
register of clk_core came within 16 ps of the clock's mean at SS (35 ps
before). On this layout sign-off's slack and electrical checks passed again
(setup +28.8 ps at SS, hold +8.1 ps at FF), but its clocks check, the
longest part of a run, has not been repeated.

Results
-------

=========================  ================  ================
figure                     first final       signed-off run
=========================  ================  ================
flow setup WNS, SS         +65.8 ps (no RC)  +20.4 ps
flow hold WNS, FF          -36.4 ps (no RC)  +6.8 ps
router markers             31                0
global route overflow      0                 0
sign-off setup, SS         not run           +33.3 ps
sign-off hold, FF          not run           +7.3 ps
sign-off drc, lvs          not run           passed
=========================  ================  ================

The flow figures are under ``flow.sdc`` with both corners loaded. Sign-off
timed every mode at SS, TT and FF: setup +33.3 ps at SS in func, capture and
mbist (1.81 ns in shift), hold +7.3 ps at FF in every mode. It read 92.0 mW
on the workload run, 60.8 mW of it in the macros, with 51.8% utilization over
a core of 25,500 um2. Its verdict was SIGNOFF FAIL on ``ir``, ``clocks`` and
``sdc``, each listed in ``signoff/pending``, and its figures are recorded in
``runs/signoff.csv``.

What failed or was not checked
------------------------------

Static IR drop fails: 6.2% on VDD and 7.0% on VSS against 2.4%, worst at the
32-deep delay-line macros beside the capture corridor, where the M1 rails read
up to 43 mV of drop. Away from the macros the rails read 10 to 16 mV, so the
grid below M7 is short of metal everywhere, not only at the macros. The M7
straps stand a pair every 21.6 um and the M5 straps are 0.12 um wide. This
is open. The macro power in the analysis is the Liberty views' own 47 mW plus
the specification's 13.6 mW, which weighs on the drop at the macros.

The ``sdc`` check fails in func, capture and mbist because the constraints
give the scan ports the 40% budget in every mode, while the specification's
table states it for shift alone. Either the limits name the other modes or
the constraints hold the scan ports by case analysis there; that decision is
open.

The SRAM figures in timing, power and drop rest on typical-only views and the
specification's macro power, so they are estimates. The ECO stage was not run, since the routed design had no
timing or electrical violation.
