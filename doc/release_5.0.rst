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

The release build ran ``make signoff`` in a clean checkout of 9e4ba94 with
an empty build folder, on 15 cores with no other job on the machine, and
ended with exit 0 after 106.5 minutes (6,391 s). The layout took 6.8
minutes (synthesis 2.1 of them), and the four groups then ran side by side,
as ``make signoff`` starts them, for 99.7 minutes. The sign-off command,
which runs the two configurations one after the other, is the longest
group: 57 minutes under ``brodick_cfr`` and 47 under ``brodick_cfr_1250``.
The pattern group wrote the STIL file after 33 minutes (the transition
grading 29.9 of them) and ended with capture power after 65; the
delay-annotated group ended with the planted slow cell after 79. Release
4.0's clean build took 108 minutes alone.

An earlier build of release 5.0, from a clean checkout of bc1c897 with
reruns at 13083be and c8a7c31, had passed sign-off under both
configurations but failed two delay-annotated checks: MBIST at SS and
800 ps, and the planted slow cell. 73aca75, f9af407 and 9e4ba94 fix both
(run 23, design review rows 68 and 73) and change nothing that the layout,
the views or the STIL file are made from.

Verdicts
========

``signoff run signoff/brodick_cfr.toml --release`` and ``signoff run
signoff/brodick_cfr_1250.toml --release`` on ``build/flow`` at 9e4ba94
ended::

    SIGNOFF PASS brodick_cfr: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS brodick_cfr_1250: 31 passed; not applicable: frozen, antenna, levels

``tb/pending`` is empty.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-floorplan``
     - 14 passed: utilization planned at 52.8% with the routing allowance,
       the kept outline, macros, pin order, bank flops within 9.3 um of their
       macro's pins, 16 chains of 662 or 663 flops (spread 0.15%), all
       10,604 scan flops chained
   * - ``check-layout``
     - SLVT 0% (26,189 LVT of 61,473 cells), utilization 52.80%, outline,
       pin sides, supply layers, mean arrival clk_core 260.9 ps and clk_axi
       262.7 ps at SS (+1.8 ps; -2.1 ps at FF, bound 8 ps)
   * - ``routed-checks``
     - chain shift of all 16 chains, MBIST at 800 ps clean (``0x0002``) and
       with a stuck bit (``0x4D76``), four-state reset (4,141 checks), on the
       routed netlist with the hand-off descriptions
   * - ``check-views``
     - Liberty models within 1% or 1 ps of flat timing at both corners
       (worst 0.87 ps, out_data[29] early at SS), LEF equal to the DEF, both
       integration SDCs on ports only
   * - ``equiv``
     - routed netlist equal to the RTL with scan off, no name map, 77 s
   * - ``bench-rate``
     - no sample waits at 307.2 MS/s, none lost
   * - ``exceptions``
     - every exception of capture mode clear of the at-speed captures at
       both grades, each with its reason
   * - ``stuck-at``
     - test coverage 98.21% (bar 98%), fault coverage 94.24%, 2,866
       patterns
   * - ``transition``
     - test coverage 96.21% over the functional faults (bar 90%), scan path
       0.00%, clock pins 48.57%, all faults 81.09%, 9,377 patterns, launch
       toggles at most 2,150 (the cap), 29.7 minutes
   * - ``patterns``
     - STIL file with both sets (307.6 MB), graded again to the same 336,757
       stuck-at and 296,229 transition faults
   * - ``pattern-sim``
     - chain test and 1,041 patterns of both sets at 1.25 GHz, 11,337,444
       bits, no mismatch; the flipped bit fails alone
   * - ``capture-power``
     - worst window 43.03 mW (1.11 times the workload, limit 48.27 mW) at
       1.0625 GHz and 50.60 mW (limit 56.78 mW) at 1.25 GHz, scaled drop
       0.56% and 0.66%
   * - ``sdf-runs``
     - every one of 61,044 cells annotated in every run, every entry
       applied; chain shift, MBIST at 941 ps and 800 ps clean and with the
       stuck bit, and the sample of 8 stuck-at and 12 transition patterns at
       both grades pass at SS and FF with no timing-check violation; the
       planted slow cell (``core_ready``, chosen on the sample) passes the
       stuck-at sample and fails the at-speed one on 35 bits, all in its
       reach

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
stuck-at test coverage (fault coverage)     98.21% (94.24%), 2,866
                                            patterns
transition test coverage, functional        96.21%, 9,377 patterns
faults (scan path, clock pins, all)         (0%, 48.6%, 81.1%)
capture power, worst window / workload      1.11 at both grades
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
  sdf-runs``). The planted flop is chosen on the at-speed sample itself
  (``scripts/patterns/sample_faults.py``), and the MBIST bench holds the
  static inputs 10 ns before it starts the clocks.
* ``make capture-tracks`` reads the capture bus and congestion at global
  route.

Hand-off files
==============

The views are committed in ``views/``, and the release build wrote the same
bytes (the rebuilt check). The other files stay in the release build's
``build/flow`` and ``build/faultsim``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - SHA-256
   * - ``views/brodick_cfr.lef``
     - 40885218fec9c159bdd96575b4e5626c9d64d1a1750f997ab24b1db662eadef6
   * - ``views/brodick_cfr_slow.lib``
     - 249574b64472360d3bd75fadf22bffb29f22c45bf1a75aa3178401b5670b6b91
   * - ``views/brodick_cfr_fast.lib``
     - ae2029c8ee0f3016e757e9408de093675d9565a1457b482b8a7d6528fe4fccc9
   * - ``views/brodick_cfr.sdc``
     - 4e4abbb18633600f76d9fc7df885b97c03fc567ee5054ea44825bc4934037496
   * - ``views/brodick_cfr_1250.sdc``
     - d66586baa948e19018c6181a1afe56e8815d2be5f3edbd5904840f571cbf7fd7
   * - ``views/brodick_cfr_chains.json``
     - f0427e024608d485076e1d1355a3ffdfd27426dc2750c2920418e8dc7676f1f9
   * - ``views/brodick_cfr_mbist.json``
     - 5c2659826f7d8e63de3ff1f534670a1a890eea51ade51a8258406ab451a6c473
   * - ``final.gds``
     - f943c69c5f49e92d98614962d986bec639d5c8f8ca8842ffa0853b52b88b77d3
   * - ``final.odb``
     - 02b29fb0e330ff94ab5d4580652f467ebbaf2d4b5b39970124c0245888d68786
   * - ``final.def``
     - 61dfc474da9e8a877503998101fa8e5a1261cbccf6230baa81e80c9b38af8565
   * - ``final.v``
     - 7f87cee1b37394b75b4021943d543b593daca0a1e1f195bc43ea8ceeb6b2fd30
   * - ``final.spef``
     - 283fa11812a523db337c32495f7df4cc24a32cfd12fac0e520c298c8355dffcf
   * - ``brodick_cfr.stil``
     - 43ae168d54d63ec529556df5ede4256da035f3ff9200a519a9437dd1c2617985

A second build, ``make handoff`` and then the pattern group's STIL target
in another clean checkout of 9e4ba94 with an empty build folder (38
minutes, beside a CI run), wrote every file above with the same bytes, the
STIL file included. The first release 5.0 build, from bc1c897 with the
pattern chain run again at 13083be, had written the same bytes too.

What stays open
===============

* Capture power is met by the measured windows, but the cap counts toggles
  only: a window that enabled all ten SRAMs at the cap would exceed the
  limit at the base grade (about 51.5 mW against 48.3 mW).
* Transition faults that only a port can launch or observe (1.20 points)
  would need test points; the SAT solver's untestable proofs were not
  checked by a second solver.
* The MBIST bench allows the TAP's status copy one more core cycle in a
  delay-annotated run (design review row 69): at SS and 800 ps it counted
  1,026 cycles, which a later probe traced to the bench reading the flops
  at the port's falling edge before the valid flop changes; the design's
  copy takes 1,025 (run 23). The planted check of the release build read
  only the bench's first 20 of 35 mismatches; from 9d445a4 on the bench
  lists them all and the check reads every one (run 23).
* scan_en reaches the last scan flop 1.66 ns after the port at SS, through
  a chain of up to 20 repair buffers (design review, row 72). That is inside
  the ten core periods it has before a capture pulse, but why the repair
  chained them was not looked into.
* Cells: 54,506 against the specification's estimate of 52,000.
* Power is measured with the locked testbench's full-rate workload only, and
  macro power and drop rest on the specification's SRAM figures.
* The equivalence proofs hold scan_mode and scan_en at 0.
* Mutants: the draw leaves two survivors that no test at the ports can see
  (testbench notes).
