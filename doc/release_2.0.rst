=======================
Brodick-CFR release 2.0
=======================

Release 2.0 is a base-layer revision for production test. Every SRAM wrapper
has a memory bypass for scan (test logic, section Memory bypass for scan),
which takes the stuck-at test coverage from 90.25% to 98.22%, and
STATUS.CLIP_SEEN, added in metal only in release 1.1, is now in the RTL with
release 1.1's behaviour. The layout was built again from synthesis with an
outline derived for the bypass and the spare cells, and the pins keep their
edges, layers and order. The release build ran ``make signoff`` in a clean
checkout of d395ffb with an empty build folder: synthesis, the layout to GDS
with its views, the sign-off command with the release bars, the project's own
checks on the routed layout, the stuck-at grading, the STIL patterns and
their serial simulation. It took 45 minutes on 15 cores (8 threads
for the flow and the sign-off command).

Verdict
=======

``signoff run signoff/brodick_cfr.toml --release`` on ``build/flow``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  slack        78 of 78 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS brodick_cfr: 31 passed; not applicable: frozen, antenna, levels

``report.json`` records ``"release": true`` and no check left out, and
``signoff/pending`` is empty. The kit has no antenna rules, the block holds
no hardened partition, the configuration freezes nothing, and the record was
renewed by ``make signoff-record`` on the same layout, so the release run
compared its figures with it. The own checks that followed all passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-floorplan``
     - utilization as planned, outline, macros, pin order of release 1.x on
       every edge, bank flops within 9.3 um of their macro's pins, 16 chains
       of 660 flops
   * - ``check-layout``
     - SLVT 0%, utilization 52.59%, outline 189.432 x 135.540 um (1.398:1),
       pin sides, supply layers, clk_axi +4.6 ps (SS) and -3.1 ps (FF) from
       clk_core
   * - ``routed-checks``
     - chain shift of all 16 chains, MBIST clean (``0x0002``) and with a
       stuck bit (``0x4D76``), four-state reset (4,141 checks, no unknown
       control output), on the routed netlist with the hand-off descriptions
   * - ``check-views``
     - Liberty models within 0.94 ps of flat timing at both corners, LEF
       equal to the DEF, SDC on ports only
   * - ``equiv``
     - routed netlist equal to the RTL with scan off, with no name map, in
       30 s
   * - ``pattern-sim``
     - ``make stuck-at``: test coverage 98.22% (bar 98%), fault coverage
       93.35%; the STIL file graded again to the same 334,574 faults; the
       chain test and 1,376 patterns simulated serially with no mismatch,
       and the run with one expected bit flipped failing on that bit alone

Figures
=======

The release build's figures equal those of the sign-off run that
``runs/signoff.csv`` records (run 11), as the record check compared, and its
layout is that run's, byte for byte.

==========================================  ==========================
figure                                      release build
==========================================  ==========================
setup slack at SS (func, capture, mbist)    +32.4 ps
setup slack at SS, shift                    +1.80 ns
hold slack at FF, every mode                +8.8 ps
clock slew at TT                            41.0 ps
port register skew                          17.6 ps
cells after synthesis                       57,613
placed cells, 624 spares included           63,039
die                                         189.432 x 135.540 um
                                            (25,676 um2)
utilization after routing                   52.59%
static IR drop, VDD / VSS (limit 2.4%)      0.93% / 1.06%
power at the workload                       42.9 mW (13.7 mW SRAMs)
throughput                                  512 cycles per 128 samples
stuck-at test coverage (fault coverage)     98.22% (93.35%)
mutants, control mutants                    96.7%, 100%
lines, branches                             99.8%, 99.8%
router markers, DRC, LVS                    0, 0, pass
==========================================  ==========================

What changed from 1.1
=====================

* A memory bypass for scan in each of the ten SRAM wrappers: a bank of scan
  flops as wide as the read data, loaded from the macro's driven input pins
  (the write data, its low bits XORed with the control pins in kit XOR
  cells), behind a clock gate on scan_mode, and a read-data mux that gives
  every reader the bank while scan_mode is 1. With scan_mode at 0 the block
  behaves as release 1.1, cycle for cycle (runs 10 and 12).
* STATUS.CLIP_SEEN in the RTL, with release 1.1's specification unchanged.
  The metal-only patches, the ECO's script and its sign-off configuration
  are gone, and all 624 spare cells are free again. The flow's ECO stage
  stays for the next metal-only change.
* The outline, 189.432 x 135.540 um (release 1.1: 186.732 x 133.380 um),
  derived at 53% with the bypass and the spare cells counted. The pins keep
  release 1.x's edges, layers and order, each edge moved by 1.152 or
  1.344 um (integration notes, section Pins).
* Macro pins reached along M4 whatever the outline, and bank flops held
  beside their macro's pins (run 10).
* Global-route hold repair mends only the ends under the margin.
* ``make stuck-at`` bars test coverage in the industry's sense at 98%, and
  ``make patterns`` writes the patterns in STIL (IEEE 1450) with their
  protocol; ``make pattern-sim`` simulates a sample of them serially.
* Power 42.9 mW, drop 0.93% / 1.06% over 12 VDD and 12 VSS bumps
  (release 1.1: 43.3 mW, 0.66% / 1.16% over 12 and 9).

Hand-off files
==============

The views are committed in ``views/``, and the build wrote the same bytes
(the rebuilt check). The other files stay in the release build's
``build/flow`` and ``build/faultsim``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - SHA-256
   * - ``views/brodick_cfr.lef``
     - b4121d2a945cdaf747abbb05666284124224bfc62205a25168ccd658beecd5dc
   * - ``views/brodick_cfr_slow.lib``
     - 6715d55367d949dce85f88e64992e62543f34977cb7262c05fc3f40e9458c932
   * - ``views/brodick_cfr_fast.lib``
     - 353d15b46922bdc0721c929ddfa2d212befeab54d8cf16c2cf096318b3b00cc1
   * - ``views/brodick_cfr.sdc``
     - db16cdbaef2df2cf02612bec74c8b62de64c63db95cdffc4387e1bdfb428b9ed
   * - ``views/brodick_cfr_chains.json``
     - 39a7437e39bc0c00795b04ed854f4b130b0fa875ba00f209d68882be7416d098
   * - ``views/brodick_cfr_mbist.json``
     - 9971c2df17fe152066cd0dadd3ac14440de44c8f9e8f6ba55e34c81c76dce023
   * - ``final.gds``
     - 9d5ef2ea85c430e8811410835648366f73ec70e4c348ab24fd3dd8b720cf2bf4
   * - ``final.odb``
     - d6f4ae15900ae5b4154a83aeabf33b9edddcf975567d28cd865c48dfe05113e7
   * - ``final.def``
     - dfc1f17e53fe2b5223cbb5f6f2fb7d9d504751c718506bb0d030e7c659f54e60
   * - ``final.v``
     - 6cff43636ab6a2eda85a005c90fa1353d96d66d6a8e6c40652d3ae35949b19a0
   * - ``final.spef``
     - c780af8ae65fc83bad8b6a197a2062e946b3c1a417a5cd93e6c32ce93ca82242
   * - ``brodick_cfr.stil``
     - 57b0d8d872e6df3e56d3b93af0a5829ceb2635ec12e35865b804448e96be509c

Every file above, the GDS and the STIL file included, came out with the same
bytes in two builds, the release build and the working build of run 11.

What stays open
===============

* Cells: 57,613 against the specification's estimate of 52,000. Synthesis
  keeps each register's RTL polarity (run 05), and the bypass adds about
  1,600 cells.
* Stuck-at: 5,091 faults stay ATPG-untestable, 2,751 of them the bypass's own
  (the read-data mux select held by scan_mode and the macro side of each
  mux), 1,456 in the TAP, tested through its own pins, and 598 on cells
  between a bank's tap and its macro pin (run 12). Transition faults are not
  graded. The STIL file was read only by the project's own reader, and the
  serial simulation covers 1,376 of the 3,107 patterns, at zero delay.
* The equivalence proofs hold scan_mode at 0, so the bypass rests on the
  testbench, the unit benches and the gate-level pattern simulation.
* Mutants: each draw leaves survivors that no test at the ports can see
  (run 07, testbench notes). An inverted bank clock in one delay line
  survives at the top and is caught by a unit bench.
* Macro power and drop rest on the specification's SRAM figures, and the
  bump grid and pads are assumptions until the chip's bump map exists.
