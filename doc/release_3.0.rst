=======================
Brodick-CFR release 3.0
=======================

Release 3.0 adds a 1.25 GHz speed grade of the same block for radio units
whose carrier combiner delivers a 307.2 MS/s composite. Ports, pin places,
outline, registers, test access and throughput in cycles are release 2.0's,
and one RTL and one layout serve both grades (plan, section Speed grades).
The RTL is release 2.0's but for the bound of the noise-path assertion,
which synthesis drops: the trial of run 13 showed that the paths the plan
expected to miss at 800 ps close once synthesis aims at that period, so no
pipeline stage was added. The layout is closed against the faster grade's
constraints and signed off under ``brodick_cfr`` (1.0625 GHz) and
``brodick_cfr_1250`` (1.25 GHz). The release build ran ``make signoff`` in a
clean checkout of c480752 with an empty build folder: synthesis, the layout
to GDS with its views, the sign-off command with the release bars under both
configurations, the project's own checks on the routed layout, the stuck-at
grading, the STIL patterns and their serial simulation, and the rate bench.
It took 60 minutes on 15 cores (8 threads for the flow, 12 jobs for the
sign-off command).

Verdicts
========

``signoff run signoff/brodick_cfr.toml --release`` and ``signoff run
signoff/brodick_cfr_1250.toml --release`` on ``build/flow``::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  slack        78 of 78 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       15 of 15 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS brodick_cfr: 31 passed; not applicable: frozen, antenna, levels

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       15 of 15 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS brodick_cfr_1250: 31 passed; not applicable: frozen, antenna, levels

``report.json`` records ``"release": true`` and no check left out in both
runs, and ``tb/pending`` is empty. The kit has no antenna rules, the block
holds no hardened partition, the configurations freeze nothing, and both
records were renewed by ``make signoff-record`` on the same layout, so each
release run compared its figures with them. The own checks that followed
all passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-floorplan``
     - utilization planned at 53.6%, the kept outline, macros, pin order of
       release 1.x on every edge, bank flops within 9.3 um of their macro's
       pins, 16 chains of 660 flops
   * - ``check-layout``
     - SLVT 0%, utilization 53.65%, outline 189.432 x 135.540 um (1.398:1),
       pin sides, supply layers, clk_axi +0.2 ps (SS) and +0.0 ps (FF) from
       clk_core
   * - ``routed-checks``
     - chain shift of all 16 chains, MBIST at 800 ps clean (``0x0002``) and
       with a stuck bit (``0x4D76``), four-state reset (4,141 checks, no
       unknown control output), on the routed netlist with the hand-off
       descriptions
   * - ``check-views``
     - Liberty models within 1% or 1 ps of flat timing at both corners
       (worst 1.09 ps, on a figure of 419 ps), LEF equal to the DEF, both
       integration SDCs on ports only
   * - ``equiv``
     - routed netlist equal to the RTL with scan off, with no name map, in
       34 s
   * - ``pattern-sim``
     - ``make stuck-at``: test coverage 98.24% (bar 98%), fault coverage
       93.87%; the STIL file graded again to the same 346,360 faults; the
       chain test and 956 patterns (all 892 directed) simulated serially
       with no mismatch, and the run with one expected bit flipped failing on
       that bit alone
   * - ``bench-rate``
     - no sample waits at 307.2 MS/s against 1.25 GHz, none lost, 2
       bubbles, 20,480 output samples equal to the model

Figures
=======

The release build's figures equal those of the sign-off runs that
``runs/signoff.csv`` records (run 14), as the record checks compared.

==========================================  ==================  ==================
figure                                      1.0625 GHz          1.25 GHz
==========================================  ==================  ==================
setup slack at SS (func, capture, mbist)    +128.1 ps           +13.9 ps
setup slack at SS, shift                    +1.79 ns            +1.79 ns
hold slack at FF, every mode                +9.3 ps             +9.3 ps
clock slew at TT                            27.5 ps             27.5 ps
port register skew                          19.3 ps             19.3 ps
static IR drop, VDD / VSS (limit 2.4%)      1.00% / 0.96%       1.18% / 1.13%
power at the workload (SRAMs)               44.1 mW (13.7 mW)   51.9 mW (16.1 mW)
throughput                                  512 cycles per 128  512 cycles per 128
                                            samples             samples
==========================================  ==================  ==================

==========================================  ==========================
figure                                      one layout
==========================================  ==========================
cells after synthesis                       57,561
placed cells, 624 spares included           64,666
die                                         189.432 x 135.540 um
                                            (25,676 um2)
utilization after routing                   53.65%
LVT and SLVT share                          43.3%, 0%
stuck-at test coverage (fault coverage)     98.24% (93.87%)
mutants, control mutants                    96.7%, 100%
lines, branches                             99.8%, 99.8%
router markers, DRC, LVS                    0, 0, pass
==========================================  ==========================

What changed from 2.0
=====================

* A second sign-off configuration, ``brodick_cfr_1250``, with the locked
  limits of the 1.25 GHz grade and a design file with clocks at 0.8 and
  1.6 ns. The constraints of every mode take the grade's periods and port
  budgets from one table (``constraints/grades.sdc``), and each
  configuration names its grade. The open-items list moved to
  ``tb/pending``, beside the locked testbench.
* The flow closes against the 1.25 GHz grade. Synthesis aims at 800 ps at
  maximum effort with the area goal, and the flow constraints leave scan_mode
  free (constrained by an input delay, ten periods for setup and no hold
  check), so repair times the capture paths through the bypass banks.
* Release 2.0's outline is kept (``die_size``) and held by the floorplan
  check, which also plans the routed utilization from the placed cells with
  the growth measured from placement to routing.
* The iteration control's noise-path assertion stops at 600 cycles, the
  input FIFO's bound at 307.2 MS/s, in place of 640. Synthesis gives the
  same netlist.
* A rate bench of the faster grade (``make bench-rate``): a bufferless source
  and a sink at 307.2 MS/s, and a planted FIFO fault that it must catch.
* One LEF and one pair of Liberty models, an integration SDC for each grade,
  and the chain and MBIST descriptions at 800 ps. The STIL patterns capture
  at 800 ps, and the routed MBIST simulation runs at 800 ps.
* The integration notes give each grade's share of the 3% drop. The SoC grid
  must be about a quarter stiffer for eight copies of the 1.25 GHz grade.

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
     - 83252b55ad23175337b8795f6934d4a0f1306439022b09fafe06272eb6910a45
   * - ``views/brodick_cfr_slow.lib``
     - 25a5e220af52b2bc45f41901d8572e83aeb474844f1b5e78a021f92065daf6c9
   * - ``views/brodick_cfr_fast.lib``
     - 088d91db757be2a073f7d41f8752b9f911842bc7b8fd765381c3d2b1a3c7bf81
   * - ``views/brodick_cfr.sdc``
     - bae367838ba43c8acc4463060f74387e71d0ed1a5284ce778ab6aeaa31f245c4
   * - ``views/brodick_cfr_1250.sdc``
     - c67ad06185048dcd23269e348b77c24e54f454190d54c4a86258a8e47d8039f3
   * - ``views/brodick_cfr_chains.json``
     - a4b8d1ce5558ff5bab328b911892f1644d60f8387c1d99ab6290a07b4938f69b
   * - ``views/brodick_cfr_mbist.json``
     - e296a8f0d0f2dfbaf0de5b0f36fb981c74b1d2cbf8e6deea5cf857d34841e367
   * - ``final.gds``
     - 3f9b6ca97d360c618fbca1aca4c3bb5aa8a028e365182f6dafd036cee9bd8119
   * - ``final.odb``
     - b240d507817ab0f3cb4ff6e0bdc1edf3867340108ba23752e16eac5a0f486626
   * - ``final.def``
     - d72bb65b944f8230f28bfa325a819ab5dad16aa2bc9e70e3954b4d4f4b9ddc51
   * - ``final.v``
     - dcd3768995e0c9ef687efb865ad6c215e772f25f2e38f14f0bcc56147751ec6d
   * - ``final.spef``
     - 75c63743c8b52bbf42f1c204e478700c1469223118dc101faaef216c1a172679
   * - ``brodick_cfr.stil``
     - 1d842356d276101dfbd0f695195bad86606f96bd5b5aa70a22a86ed70969a058

Every file above, the GDS and the STIL file included, came out with the same
bytes in two builds, the release build and the working build of run 14.

What stays open
===============

* Cells: 57,561 against the specification's estimate of 52,000. Synthesis
  keeps each register's RTL polarity (run 05), the bypass adds about 1,600
  cells, and repair at 800 ps adds about 3,900 buffers.
* Area: 53.65% routed against the check's 54.5%. Synthesis at 800 ps moves
  its area by up to 1.5% with small changes of the constraints.
* Stuck-at: 5,342 faults stay ATPG-untestable, most of them the bypass's own
  and the TAP's (run 15). Transition faults are not graded. The STIL file was
  read only by the project's own reader, and the serial simulation covers 956
  of the 2,753 patterns, at zero delay.
* The model writer takes each input's setup arc from the latest arrival, not
  the worst slack. The closing layout's models pass ``make check-views``, but
  an intermediate layout's did not (run 14, design review row 49).
* The equivalence proofs hold scan_mode at 0, so the bypass rests on the
  testbench, the unit benches and the gate-level pattern simulation.
* Mutants: each draw leaves survivors that no test at the ports can see
  (run 07, testbench notes).
* The rate bench's default seed catches a FIFO 10 entries short, not 2.
* Macro power and drop rest on the specification's SRAM figures, and the
  bump grid and pads are assumptions until the chip's bump map exists.
