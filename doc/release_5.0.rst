=======================
Brodick-CFR release 5.0
=======================

Release 5.0 adds production test at speed to the block without changing its
function, ports, pin places, outline, registers, clock gates, test access,
latency or throughput (plan, section At-speed test). A second scan pattern
set tests transition-delay faults by launch on capture at each grade's core
period, with one procedure for the core relations and one for the AXI
relations, and the test logic is simulated with the layout's delays at SS
and FF. The chains are stitched again by clock-gate domain, and the macros'
clock buffers stand beside their register leaves. One layout serves both
grades, signed off under ``brodick_cfr`` (1.0625 GHz) and
``brodick_cfr_1250`` (1.25 GHz).

The release build ran ``make signoff`` in a clean checkout of bc1c897 with
an empty build folder. Two things in it were then run again in the same
folder at later commits, whose changes touch only the pattern generation and
the make rules: the layout and netlist checks, which a race between the
build's groups had stopped (fixed in f287106), and both pattern sets with
everything that reads them, at the launch-toggle cap of 13083be. @@TIMES@@

Verdicts
========

@@VERDICTS@@

Own checks
==========

@@CHECKS@@

Figures
=======

The release build's sign-off figures equal those of the sign-off runs that
``runs/signoff.csv`` records (run 21), as the record checks compared.

==========================================  ==================  ==================
figure                                      1.0625 GHz          1.25 GHz
==========================================  ==================  ==================
power at the workload (SRAMs)               38.62 mW (13.66)    45.42 mW (16.07)
power goal                                  at most 40.6 mW     at most 47.7 mW
release 4.0                                 38.94 mW            45.80 mW
setup slack at SS (func, mbist)             +123.7 ps           +17.2 ps
setup slack at SS, capture                  +125.2 ps           +17.2 ps
setup slack at SS, shift                    +1.79 ns            +1.79 ns
hold slack at FF, every mode                +9.3 ps             +9.3 ps
clock slew at TT                            29.5 ps             29.5 ps
port register skew at SS                    7.0 ps              7.0 ps
static IR drop, VDD / VSS (limit 2.4%)      0.50% / 0.50%       0.59% / 0.59%
throughput                                  512 cycles per 128  512 cycles per 128
                                            samples             samples
==========================================  ==================  ==================

==========================================  ==========================
figure                                      one layout
==========================================  ==========================
cells after synthesis                       54,506
routed cells, 624 spares included           61,483
die                                         189.432 x 135.540 um
                                            (25,676 um2)
utilization after routing                   52.80%
SLVT share                                  0%
clock insertion at SS, clk_core             259.6 ps (release 4.0:
                                            283.3 ps)
hold buffers, of them on shift paths        1,611, 101 (release 4.0:
                                            3,401, 1,712)
gate-domain changes along the chains        367 (release 4.0: 3,454)
@@PATTERN_FIGURES@@
router markers, DRC, LVS                    0, 0, pass
==========================================  ==========================

What changed from 4.0
=====================

* Chains stitched by clock-gate domain inside each chain's band, one band per
  chain (``flow/scripts/stitch.tcl``), with ``make chain-report``.
* Each macro's clock buffer stands beside the nearest register leaf buffer
  and drives the wire to the macro (``flow/scripts/cts.tcl``), which brought
  the insertion delay back to release 3.0's (design review, row 65).
* The fault simulator grades transition faults by launch on capture from the
  procedure table ``constraints/test_procedures.tsv``, with a SAT solver
  behind PODEM, low-toggle loads and a launch-toggle cap (``make
  transition``, ``make transition-regrade``); its self-test has a
  transition case with a known answer.
* The exceptions check of capture mode (``make exceptions``, with a planted
  multicycle in ``make exceptions-planted``).
* The STIL file holds both sets, with a Timing block a grade from the
  procedure table; the serial bench applies transition patterns; ``make
  capture-power`` gives the power of the worst capture windows.
* SDF at SS and FF, timed models of every master, and the shift, MBIST and
  pattern runs with the layout's delays, with the planted slow cell (``make
  sdf-runs``).
* ``make capture-tracks`` reads the capture bus and congestion at global
  route.

Hand-off files
==============

@@HASHES@@

What stays open
===============

@@OPEN@@
