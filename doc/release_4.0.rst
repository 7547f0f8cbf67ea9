=======================
Brodick-CFR release 4.0
=======================

Release 4.0 takes power out of the block without changing its function,
ports, pin places, outline, registers, test access, latency or throughput
(plan, section Power). Groups of registers that load on one rarely-high
enable sit behind 108 new clock gates in the RTL, each a ``cfr_clock_gate``
with scan_en as its test enable, and the 16- and 8-word delay lines of both
FFTs became addressed lines with a gate per word. One RTL and one layout
serve both grades, signed off under ``brodick_cfr`` (1.0625 GHz) and
``brodick_cfr_1250`` (1.25 GHz). The workload draws 38.94 and 45.80 mW,
against 44.14 and 51.92 mW in release 3.0 and the goals of 40.6 and 47.7 mW.
The release build ran ``make signoff`` in a clean checkout of 1cab058 with an
empty build folder: synthesis, the layout to GDS with its views, the
sign-off command with the release bars under both configurations, the
project's own checks on the routed layout, the stuck-at grading, the STIL
patterns and their serial simulation, and the rate bench. It took
105 minutes on 15 cores (8 threads for the flow, 12 jobs for the sign-off
command), the layout to GDS 11 of them. A CI run shared the cores for its
first 27 minutes and the bank-path report (run 18) for 10 more, so a build
alone takes less.

Verdicts
========

``signoff run signoff/brodick_cfr.toml --release`` and ``signoff run
signoff/brodick_cfr_1250.toml --release`` on ``build/flow`` (nine of the
31 check lines of each run, and its verdict)::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       15 of 15 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS brodick_cfr: 31 passed; not applicable: frozen, antenna, levels

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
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
     - 14 passed: utilization planned at 52.8% with the routing allowance,
       the kept outline, macros, pin order of release 1.x on every edge,
       bank flops within 9.3 um of their macro's pins, 16 chains of 662 or
       663 flops (spread 0.15%), all 10,604 scan flops chained
   * - ``check-layout``
     - SLVT 0% (23,848 LVT of 63,050 cells), utilization 53.35%, outline
       189.432 x 135.540 um (1.398:1), pin sides, supply layers, mean
       arrival clk_core 284.2 ps and clk_axi 283.3 ps at SS (-0.8 ps; -0.7 ps
       at FF, bound 8 ps)
   * - ``routed-checks``
     - chain shift of all 16 chains (1,996 shifts, 21,348 output bits),
       MBIST at 800 ps clean (``0x0002``) and with a stuck bit in memory 7
       (``0x4D76``), four-state reset (4,141 checks, no unknown control
       output), on the routed netlist with the hand-off descriptions
   * - ``check-views``
     - Liberty models within 1% or 1 ps of flat timing at both corners
       (worst 0.81 ps, out_data[26] early at SS), LEF equal to the DEF
       (603 pins, 667 shapes), both integration SDCs on ports only
   * - ``equiv``
     - routed netlist equal to the RTL with scan off, with no name map, in
       49 s
   * - ``pattern-sim``
     - ``make stuck-at``: test coverage 98.14% (bar 98%), fault coverage
       94.17%, 2,857 patterns kept of 17,288 applied, 357,252 collapsed
       faults; the STIL file (73.0 MB) graded again to the same 336,442
       detected faults; the chain test and 968 patterns (904 directed)
       simulated serially with no mismatch in 10,560,796 expected bits, and
       the run with one expected bit flipped failing on that bit alone
   * - ``bench-rate``
     - no sample waits at 307.2 MS/s against 1.25 GHz, none lost, 1,664
       hops, 28 bubbles each followed, input FIFO peak 9 of 16 entries,
       output samples equal to the model

Figures
=======

The release build's figures equal those of the sign-off runs that
``runs/signoff.csv`` records (run 18), as the record checks compared.

==========================================  ==================  ==================
figure                                      1.0625 GHz          1.25 GHz
==========================================  ==================  ==================
power at the workload (SRAMs)               38.94 mW (13.66)    45.80 mW (16.07)
power goal                                  at most 40.6 mW     at most 47.7 mW
release 3.0                                 44.14 mW            51.92 mW
setup slack at SS (func, capture, mbist)    +124.3 ps           +5.1 ps
setup slack at SS, shift                    +1.80 ns            +1.80 ns
hold slack at FF, every mode                +9.2 ps             +9.2 ps
clock slew at TT                            27.6 ps             27.6 ps
port register skew                          14.8 ps             14.8 ps
static IR drop, VDD / VSS (limit 2.4%)      0.58% / 0.93%       0.68% / 1.10%
throughput                                  512 cycles per 128  512 cycles per 128
                                            samples             samples
==========================================  ==================  ==================

==========================================  ==========================
figure                                      one layout
==========================================  ==========================
cells after synthesis                       54,516
placed cells, 624 spares included           63,050
clock gates                                 121 (108 new)
die                                         189.432 x 135.540 um
                                            (25,676 um2)
utilization after routing                   53.35%
LVT and SLVT share                          37.8%, 0%
clock insertion at SS, clk_core             283.3 ps (release 3.0:
                                            260.9 ps)
stuck-at test coverage (fault coverage)     98.14% (94.17%)
mutants, control mutants                    93.3%, 100%
lines, branches                             99.8%, 99.8%
router markers, DRC, LVS                    0, 0, pass
==========================================  ==========================

What changed from 3.0
=====================

* Clock gates in the RTL on the input FIFO words and packer, the output FIFO
  words and out_data, the iteration control's slot entries, holding, frame
  and shared-slot registers and output word, the AXI write, read, clip-level
  and read-data registers, and the mask read data, each group of 42
  registers or fewer. Hold muxes went with them. A gate of a synchronously
  reset group is open in reset, and the gates of engine registers run ahead
  of the engine gate with its enable in their own.
* The 16- and 8-word FFT delay lines are addressed: DEPTH - 1 gated words on
  a one-hot write pointer and a registered read, with the same delay and
  flop count, and 44 pointer flops.
* Gates are centred on their registers before the tree, and the tree stage
  has a trial mode (``make cts-trial``, run 17).
* New unit benches of the input and output units, next-state, reset, stall
  and scan-enable checks of every gated group, and a delay check of every
  FFT delay line; ``make units`` runs them all, and CI runs it.
* The rate bench carries the engine bubble through every placement and
  reaches the worst FIFO queue the plan derives (9 entries, 12 samples with
  the packer); its planted fault is a FIFO two entries short of that.
* Power and hold-buffer breakdowns (``make power-groups``, ``make
  hold-buffers``) and a sign-off fault that names synthesis's inner stages
  one by one.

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
     - c02299e0562adedcd5b09736f6cdebccae14403c6425cb149455befcf671c52f
   * - ``views/brodick_cfr_slow.lib``
     - f8b750122234c5209fa00a1ec29c99089a24f3bca63e63975d8ce11db23d3afd
   * - ``views/brodick_cfr_fast.lib``
     - 67ba0a49c70bd03ecb9b116bafb976391abf1b6ed6a0d542abc9b465d2ed1f1b
   * - ``views/brodick_cfr.sdc``
     - 5c790e2a314e487ca3295a875b9cd0c8612a3e5af5833009001aec8976dfd43e
   * - ``views/brodick_cfr_1250.sdc``
     - e0089264e1828ede1dfcaa44e7b2201723d7bfccaa95fd0716529b6dfbdc9af7
   * - ``views/brodick_cfr_chains.json``
     - 416b5d7436eae840b4d036d01d8dba2daf57694dfce26997acf7bb362f16815e
   * - ``views/brodick_cfr_mbist.json``
     - 79a1c4570916b588f517866521f3ecb133603854061b6e6040dc2ff6f26df195
   * - ``final.gds``
     - 9ab218e3a153ad25e13e0ab3e6393808c689949a0e8df0d6661bbca725fb2562
   * - ``final.odb``
     - 35b2c7e50a4e903f429d3b47229f2e3e7d5f98265e2371266c178a18b1edf9cf
   * - ``final.def``
     - c0b616387b83b7a79d9ec65cc87901af860e141b049de37eca7faadb358fcba8
   * - ``final.v``
     - 1f55ce439664204bdbc069c25e07c1695984f2c0914169ad06865d114af4be48
   * - ``final.spef``
     - 89659c98d54694c81395718e3ace11eb319d4944e655bca2152cbf457fe4e66d
   * - ``brodick_cfr.stil``
     - 7eca2c9bc6b9b592a012f025a938e51e7d5e435d71b08da122f79ee4e3028275

Every file above, the GDS and the STIL file included, came out with the same
bytes in a second build, ``make handoff patterns`` from an empty build folder
in a checkout of 78b03d0, whose sources and scripts equal 1cab058's.

What stays open
===============

* Clock insertion delay at SS grew by 22 ps (layout check; 283.3 against
  260.9 ps by sign-off's measure) against the plan's bound that it must not
  grow. Three attempts are recorded in run 17, and the integration notes
  give the new delays.
* Shift hold takes 1,712 buffers, 1,653 of them between gate domains,
  since chains are stitched by place (run 18).
* Cells: 54,516 against the specification's estimate of 52,000.
* Stuck-at: 5,355 faults stay ATPG-untestable, most of them the bypass's own
  and the TAP's (run 19). Transition faults are not graded. The STIL file was
  read only by the project's own reader, and the serial simulation covers 968
  of the 2,857 patterns, at zero delay.
* Power is measured with the locked testbench's full-rate workload only, and
  macro power and drop rest on the specification's SRAM figures.
* The model writer takes each input's setup arc from the latest arrival, not
  the worst slack (design review row 49); the closing layout passes ``make
  check-views``.
* The equivalence proofs hold scan_mode and scan_en at 0.
* Mutants: the draw of release 4.0 leaves two survivors that no test at the
  ports can see (testbench notes); the output unit bench catches one of them.
