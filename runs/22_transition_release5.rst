Run 22: transition coverage of the release 5.0 layout
=====================================================

Run 21 built the layout again with the chains stitched by gate domain. This
run grades its routed netlist for transition-delay faults under launch on
capture, with the rules of run 20 and the engine that hands PODEM's aborted
targets to the SAT solver (run 20, section SAT-based test generation). The
stuck-at figure of the same netlist is given at the end.

The netlist was graded twice. The first grading, in sections Result to
Launch toggles and the cap, held the launch toggles to the old cap of 5,750. Its capture windows
then drew up to 1.60 times the workload, so the cap was fitted again on
measured windows and the set graded a second time at a cap of 2,600 with
low-toggle loads (sections Toggle cap from capture power and Grading at the
new cap). The second set is the one that ``make transition`` gives now.

Result
------

``make transition FAULTSIM_THREADS=6 FAULTSIM_NETLIST=build/rel5_final.v
FAULTSIM_CHAINS=build/rel5_chains.json
FAULTSIM_TRANSITION_BUILD=build/faultsim/transition_rel5``, with the
netlist and chain description of run 21 copied into the build folder
(netlist SHA-256 ``7f87cee1...``, 61,483 instances, 16 chains, 10,604 scan
flops), 19 min 9 s with the machine shared::

    TRANSITION brodick_cfr: test coverage 97.31% over 323,900 functional faults, 0.00% scan path (46,332), 48.59% clock pins (22,722), 81.98% over all 392,954, 7,602 patterns kept, launch toggles at most 4,619 against a cap of 5,750
    TRANSITION PASS: test coverage 97.31% over the functional faults against 90.0%

The functional faults reach 97.31%, 7.31 points above the bar. The run's
own figures are in ``build/faultsim/transition_rel5/report.txt``.

.. list-table:: Industry classes, collapsed faults
   :header-rows: 1

   * - faults
     - count
     - DT
     - UT
     - UU
     - UR
     - AU
     - ND
     - test coverage
   * - functional (the bar)
     - 323,900
     - 288,629
     - 3,882
     - 674
     - 22,739
     - 7,938
     - 38
     - 97.31%
   * - scan path
     - 46,332
     - 0
     - 0
     - 0
     - 0
     - 46,332
     - 0
     - 0.00%
   * - clock pins
     - 22,722
     - 10,876
     - 0
     - 2
     - 336
     - 11,508
     - 0
     - 48.59%
   * - all faults
     - 392,954
     - 299,505
     - 3,882
     - 676
     - 23,075
     - 65,778
     - 38
     - 81.98%

No UB fault was found. The scan path is again wholly untestable at speed.
SE never moves in the capture (25,526 faults, UT-protocol), SI is never
selected (20,768, UO-blocked), and 38 others reach only ports or cannot
change. Of the clock pins' 11,362 slow rises, 10,876 are detected, 336 are
proved untestable, 82 are held by the protocol and 68 reach nothing, only
macros or only non-scan flops. Every slow fall is UF-clock (11,360).

Against release 4.0's netlist (run 20 with the solver), the functional
count falls by 2,600 and the scan path grows by 2,984, while the functional
faults blocked by the protocol's constants fall from 4,022 to 1,066. The
groups are taken from the nets, and the layout of run 21 has far fewer hold
buffers on its shift paths, which may account for part of the move. We did
not trace it fault by fault.

.. list-table:: Patterns by procedure
   :header-rows: 1

   * - procedure
     - pseudo-random applied
     - pseudo-random kept
     - directed targets
     - to the solver
     - solver tests
     - solver proofs
     - directed patterns
     - kept
     - faults detected
     - aborted at the end
   * - ``loc_core``
     - 32,768
     - 4,384
     - 28,327
     - 24,446
     - 2,586
     - 21,819
     - 2,990
     - 7,374
     - 297,780
     - 39
   * - ``loc_axi``
     - 32,768
     - 127
     - 23,503
     - 21,969
     - 55
     - 21,880
     - 101
     - 228
     - 1,725
     - 34

No pattern was over the cap, and no solver cube failed to detect its own
target. The pattern file holds 7,602 patterns, 167 MB.

.. list-table:: Run time, six threads (``times.txt``)
   :header-rows: 1

   * - step
     - time
   * - netlist, Liberty, model and fault list
     - 28 s
   * - ``loc_core``, all
     - 535 s
   * - ``loc_core``, directed and solver
     - 363 s
   * - ``loc_axi``, all
     - 556 s
   * - ``loc_axi``, directed and solver
     - 482 s
   * - total
     - 1,127 s

The solver's time summed over the threads was 1,094 s in ``loc_core`` and
1,639 s in ``loc_axi``.

Functional faults by unit
-------------------------

.. list-table:: Functional faults by unit (the largest, and the lowest)
   :header-rows: 1

   * - unit
     - faults
     - TC %
     - largest other classes
   * - u_fft_dif
     - 90,862
     - 99.90
     - UR 3,073, UO-blocked 74, AB 6
   * - u_fft_dit
     - 90,038
     - 99.87
     - UR 2,969, UO-blocked 94, AB 13
   * - u_clipper
     - 44,948
     - 99.87
     - UR 1,784, UO-none 142, AB 19
   * - u_iteration
     - 14,098
     - 97.05
     - UR 3,227, UC-macro 296
   * - u_bin_weight
     - 12,994
     - 99.95
     - UR 236
   * - u_input
     - 6,818
     - 82.31
     - UC-port 1,094, UR 565
   * - delay lines (six)
     - 32,742
     - 94.15 to 95.48
     - UR 692 to 1,529 each, UC-macro 128 to 224 each
   * - u_sig0, u_sig1
     - 8,208
     - 97.30, 99.93
     - UR 1,122 and 1,110
   * - u_mask0, u_mask1
     - 6,446
     - 94.77, 94.99
     - UR 454 and 482
   * - u_output
     - 2,876
     - 97.18
     - UR 109, UO-port 64
   * - u_mbist
     - 2,564
     - 99.55
     - UR 771
   * - u_regs
     - 2,466
     - 34.60
     - UO-blocked 662, UO-port 586
   * - u_capture
     - 1,602
     - 48.19
     - UC-port 388, UO-port 380
   * - u_tap
     - 1,562
     - 0.14
     - UT-protocol 1,164
   * - all
     - 323,900
     - 97.31
     -

The datapath units are above 99%, and nearly all they do not detect is
proved untestable. Beside their proved faults, the units around the macros
lose mainly the faults that only macro outputs set. The register file, the capture port, the input FIFO and the
TAP lose theirs to the ports and the protocol, as in run 20.

Where the rest goes
-------------------

.. list-table:: Undetected functional faults in the denominator, by cause
   :header-rows: 1

   * - cause
     - classes
     - faults
     - points
   * - ports only (held inputs, unstrobed outputs)
     - UC-port, UO-port
     - 3,552
     - 1.20
   * - held or blocked by the protocol's constants
     - UT-protocol, UO-blocked
     - 2,240
     - 0.76
   * - behind the macros and the non-scan flops
     - UC-macro, UC-nonscan, UO-macro, UO-nonscan
     - 2,110
     - 0.71
   * - no cell before the site changes
     - UC-held
     - 36
     - 0.01
   * - test generation gave up
     - AB
     - 38
     - 0.01
   * - unknown values
     - UX
     - 0
     - 0.00

The points are shares of the 296,605 functional faults in the denominator.
They add up to 2.69. The 38 aborted faults reached the solver's limit of
10,000 conflicts in at least one procedure, 19 in ``u_clipper``, 13 in
``u_fft_dit`` and 6 in ``u_fft_dif``. The port-only faults would need test points, as run 20
found. The 22,739 faults proved untestable leave the denominator. Most sit in
the FFTs, the clipper and the iteration control. They were not split by
cause.

Launch toggles and the cap
--------------------------

.. list-table:: Launch toggles of the kept patterns (cap 5,750)
   :header-rows: 1

   * - patterns
     - count
     - mean
     - lowest
     - highest
   * - pseudo-random
     - 4,511
     - 3,795
     - 655
     - 4,458
   * - directed
     - 3,091
     - 3,968
     - 776
     - 4,619
   * - ``loc_core``
     - 7,374
     - 3,872
     - 655
     - 4,458
   * - ``loc_axi``
     - 228
     - 3,653
     - 680
     - 4,619
   * - all
     - 7,602
     - 3,865
     - 655
     - 4,619

The highest pattern, ``loc_axi_directed_32803``, is at 80.3% of the cap.
443 patterns lie between 500 and 999 toggles, 2,274 between 3,000 and 3,999
and 4,885 between 4,000 and 4,999. Directed patterns now switch a little
more than pseudo-random ones, probably because the solver's cubes set every
free source of the target's cones and leave less to the adjacent fill.

Toggle cap from capture power
-----------------------------

The cap of 5,750 came from the register switching of run 18's power groups,
about 0.3 fJ a toggle. The STIL set of run 20 then measured 59.98 mW at
1.0625 GHz in its worst capture window, 1.54 times the workload, so the cap
is now fitted to measured windows instead. We wrote the STIL file of this
run's two sets and ran ``make capture-power-grade`` at both grades on the
layout of run 21 (``final.odb`` and ``final.spef`` copied into the build
folder) with five patterns a procedure spread over the toggle range
(``CAPTURE_POWER_SPREAD=1 CAPTURE_POWER_COUNT=5``), which gives fifteen
windows a grade. The serial runs passed with no mismatch on 106,040 bits,
and each grade took 11 min at three threads. The workload is release 5.0's
sign-off at TT, 38.62 mW at 1.0625 GHz and 45.42 mW at 1.25 GHz, so the
limits are 48.27 and 56.78 mW.

.. list-table:: Capture windows of the first set, cells and SRAM figures in mW
   :header-rows: 1

   * - pattern
     - window
     - toggles
     - cells 1062
     - SRAM 1062
     - cells 1250
     - SRAM 1250
   * - ``loc_axi_random_6104``
     - 1
     - 5
     - 3.27
     - 0.00
     - 3.84
     - 0.00
   * - ``loc_axi_random_68``
     - 1
     - 15
     - 3.31
     - 0.00
     - 3.88
     - 0.00
   * - ``loc_axi_directed_32793``
     - 1
     - 35
     - 3.55
     - 0.00
     - 4.16
     - 0.00
   * - ``loc_axi_random_100``
     - 1
     - 74
     - 4.17
     - 0.00
     - 4.90
     - 0.00
   * - ``loc_axi_directed_32803``
     - 1
     - 81
     - 4.15
     - 0.00
     - 4.87
     - 0.00
   * - ``loc_core_random_1271``
     - 1
     - 655
     - 10.84
     - 6.80
     - 12.74
     - 8.00
   * - ``loc_axi_random_68``
     - 2
     - 680
     - 11.47
     - 5.60
     - 13.49
     - 6.59
   * - ``loc_axi_directed_32793``
     - 2
     - 961
     - 12.10
     - 6.00
     - 14.22
     - 7.06
   * - ``loc_core_random_11479``
     - 1
     - 989
     - 12.48
     - 9.20
     - 14.67
     - 10.82
   * - ``loc_core_random_20826``
     - 1
     - 3,793
     - 48.09
     - 3.20
     - 56.56
     - 3.77
   * - ``loc_core_random_5189``
     - 1
     - 3,797
     - 47.70
     - 10.40
     - 56.09
     - 12.24
   * - ``loc_axi_random_100``
     - 2
     - 3,830
     - 48.37
     - 13.60
     - 56.88
     - 16.00
   * - ``loc_axi_random_6104``
     - 2
     - 3,877
     - 48.84
     - 10.40
     - 57.44
     - 12.24
   * - ``loc_core_random_18975``
     - 1
     - 4,458
     - 51.92
     - 8.40
     - 61.07
     - 9.88
   * - ``loc_axi_directed_32803``
     - 2
     - 4,619
     - 50.26
     - 10.40
     - 59.11
     - 12.24

A least-squares line through the cells' power of the fifteen windows gives

.. list-table:: Fit of the cells' power, P0 + k x launch toggles
   :header-rows: 1

   * - grade
     - P0
     - k
     - r squared
     - largest excess over the fit
     - toggles at the limit with all ten SRAMs
     - with the excess too
   * - 1062
     - 3.10 mW
     - 11.27 uW
     - 0.992
     - 2.26 mW
     - 2,802
     - 2,602
   * - 1250
     - 3.64 mW
     - 13.25 uW
     - 0.992
     - 2.66 mW
     - 2,803
     - 2,602

Both grades give the same energy, about 10.6 fJ for a toggle with its
fan-out, 35 times the register's own. The windows reach 3.2 to 13.6 mW of
SRAM figures at 1.0625 GHz, and ``loc_axi_random_100`` accessed all ten.
The fault simulator does not know which macros a pattern enables, so the SRAM
term is taken at its worst, 13.60 and 16.00 mW, for every pattern. The cap
is 2,600 at both grades, which leaves the fitted power with all ten SRAMs
at 46.0 mW against 48.27 mW and 54.1 mW against 56.78 mW.

The first set cannot meet it. Its launch toggles fall in two groups, 655 to
999 and 3,750 to 4,619, with nothing between, and only 443 patterns lie
below the cap. Trials on ``loc_core`` alone (4,096 pseudo-random loads, no
directed targets) showed why. A load whose blocks hold state 0 still
switches 3,000 to 3,500 cells, while one that holds state 1 switches 1,000
to 2,200 with a quarter of its blocks random. Runs of equal scan-in bits
and the adjacent fill of directed cubes alternate the state along the
inverting chains, which is far from quiet. The engine therefore takes the
random load in blocks of 32 cells, each random in one load out of two and
held at state 1 otherwise, and fills directed cubes by repeating the care
bit's state (``--random-share 2``, the default of ``make transition``).
With 1,500 directed targets after the random loads, directed patterns came
to mostly 250 to 2,000 toggles and random ones to 2,250 to 3,000, the ones
over the cap being dropped.

Grading at the new cap
----------------------

``make -o exceptions transition FAULTSIM_THREADS=6
FAULTSIM_NETLIST=build/rel5_final.v FAULTSIM_CHAINS=build/rel5_chains.json
FAULTSIM_TRANSITION_BUILD=build/faultsim/transition_cap``, with the
Makefile's new defaults (cap 2,600, ``--random-share 2``), 18 min 41 s with
the machine shared. The exceptions check was not run again here::

    TRANSITION brodick_cfr: test coverage 97.15% over 323,900 functional faults, 0.00% scan path (46,332), 48.59% clock pins (22,722), 81.85% over all 392,954, 7,873 patterns kept, launch toggles at most 2,600 against a cap of 2,600
    TRANSITION PASS: test coverage 97.15% over the functional faults against 90.0%

The functional faults lose 0.16 points against the first set, and the
other classes do not move. Nearly all of the loss is aborted faults, 511
instead of 38. A directed cube whose pattern goes over the cap is dropped,
and its target is left aborted (1,043 such targets in ``loc_core``). The
report of this run says that a quiet block holds state 0. That sentence was
wrong, the engine loads state 1, and the report text has been corrected
since.

.. list-table:: Patterns by procedure at the cap of 2,600
   :header-rows: 1

   * - procedure
     - pseudo-random over the cap
     - pseudo-random kept
     - directed targets
     - directed patterns
     - directed over the cap
     - kept
     - faults detected
     - aborted
   * - ``loc_core``
     - 17,972 of 32,768
     - 4,436
     - 29,789
     - 3,826
     - 798
     - 7,464
     - 296,939
     - 880
   * - ``loc_axi``
     - 17,660 of 32,768
     - 107
     - 24,324
     - 739
     - 437
     - 409
     - 2,093
     - 507

.. list-table:: Launch toggles of the kept patterns (cap 2,600)
   :header-rows: 1

   * - patterns
     - count
     - mean
     - lowest
     - highest
   * - pseudo-random
     - 4,543
     - 2,144
     - 404
     - 2,600
   * - directed
     - 3,330
     - 1,538
     - 103
     - 2,600
   * - ``loc_core``
     - 7,464
     - 1,890
     - 103
     - 2,600
   * - ``loc_axi``
     - 409
     - 1,848
     - 158
     - 2,600
   * - all
     - 7,873
     - 1,887
     - 103
     - 2,600

189 patterns lie below 500 toggles, 1,327 between 500 and 999, 1,790
between 1,000 and 1,999 and 4,567 between 2,000 and 2,600, of which 2,266
are above 2,500. Nearly half of the pseudo-random loads went over the cap,
so a share of 4 would waste fewer, at lower detection per load. We did not
try it on the whole netlist.

``make transition-regrade`` on the second set, two threads, 5 min 15 s::

    TRANSITION REGRADE PASS: build/faultsim/transition_cap/patterns.txt detects 299,032 faults, 0 differences from the grading

``make faultsim-selftest`` still passes (its case keeps a share of 1).

``make patterns-only PATTERNS_SETS="stuck-at transition"``, on the stuck-at
grading of this netlist and the second transition set, two threads, 8 min.
The gradings were not run again by ``make patterns``::

    REGRADE PASS: build/faultsim_rel5_stuck/brodick_cfr.stil detects 336,757 faults, the grading 336,757 (0 missed, 0 extra), test coverage 98.21%, 2,866 capture patterns, 31,205,008 expected bits compared with the good machine's, 0 differ
    REGRADE PASS: build/faultsim_rel5_stuck/brodick_cfr.stil pattern brodick_cfr_transition detects 299,032 transition faults, 0 differences from the grading in build/faultsim/transition_cap

Capture power of the second set
-------------------------------

``make capture-power-grade`` at both grades on the layout of run 21, with
the four patterns of each procedure with the most launch toggles, which are
also the highest by the fitted power (``CAPTURE_POWER_COUNT=4``, one thread
each)::

    worst window: loc_axi_directed_33071 window 2, 51.07 mW, 1.32 x workload
    static drop scaled from the sign-off run's VDD 0.50% and VSS 0.50%: VDD 0.66%, VSS 0.66% (limit 2.4% at 1.25 x workload)
    worst window: loc_axi_directed_33071 window 2, 60.07 mW, 1.32 x workload
    static drop scaled from the sign-off run's VDD 0.59% and VSS 0.59%: VDD 0.78%, VSS 0.78% (limit 2.4% at 1.25 x workload)

.. list-table:: Worst windows of the second set, mW (cells + SRAM figures), against 48.27 and 56.78 mW
   :header-rows: 1

   * - pattern
     - window
     - toggles
     - 1062 measured
     - 1062 total
     - 1062 fitted, all SRAMs
     - 1250 measured
     - 1250 total
     - 1250 fitted, all SRAMs
   * - ``loc_axi_directed_33071``
     - 1
     - 41
     - 3.50 + 0.00
     - 3.50 (7.3%)
     - 17.17
     - 4.11 + 0.00
     - 4.11 (7.2%)
     - 20.18
   * - ``loc_axi_directed_33071``
     - 2
     - 2,600
     - 40.67 + 10.40
     - 51.07 (105.8%)
     - 46.01
     - 47.83 + 12.24
     - 60.07 (105.8%)
     - 54.09
   * - ``loc_axi_random_12774``
     - 1
     - 46
     - 4.08 + 0.00
     - 4.08 (8.4%)
     - 17.22
     - 4.79 + 0.00
     - 4.79 (8.4%)
     - 20.25
   * - ``loc_axi_random_12774``
     - 2
     - 2,599
     - 39.97 + 7.20
     - 47.17 (97.7%)
     - 45.99
     - 47.01 + 8.47
     - 55.48 (97.7%)
     - 54.08
   * - ``loc_axi_random_13913``
     - 1
     - 43
     - 4.07 + 0.00
     - 4.07 (8.4%)
     - 17.19
     - 4.78 + 0.00
     - 4.78 (8.4%)
     - 20.21
   * - ``loc_axi_random_13913``
     - 2
     - 2,597
     - 39.70 + 9.20
     - 48.89 (101.3%)
     - 45.97
     - 46.68 + 10.82
     - 57.51 (101.3%)
     - 54.05
   * - ``loc_axi_random_3998``
     - 1
     - 38
     - 3.96 + 0.00
     - 3.96 (8.2%)
     - 17.13
     - 4.65 + 0.00
     - 4.65 (8.2%)
     - 20.14
   * - ``loc_axi_random_3998``
     - 2
     - 2,598
     - 38.68 + 7.20
     - 45.88 (95.0%)
     - 45.98
     - 45.49 + 8.47
     - 53.97 (95.1%)
     - 54.06
   * - ``loc_core_random_15``
     - 1
     - 2,600
     - 38.95 + 7.20
     - 46.15 (95.6%)
     - 46.01
     - 45.81 + 8.47
     - 54.28 (95.6%)
     - 54.09
   * - ``loc_core_random_294``
     - 1
     - 2,600
     - 40.30 + 10.40
     - 50.70 (105.0%)
     - 46.01
     - 47.40 + 12.24
     - 59.64 (105.0%)
     - 54.09
   * - ``loc_core_random_809``
     - 1
     - 2,600
     - 40.08 + 3.60
     - 43.68 (90.5%)
     - 46.01
     - 47.13 + 4.24
     - 51.37 (90.5%)
     - 54.09
   * - ``loc_core_random_956``
     - 1
     - 2,600
     - 39.75 + 8.40
     - 48.15 (99.7%)
     - 46.01
     - 46.75 + 9.88
     - 56.63 (99.7%)
     - 54.09

Capture power fails at both grades: the worst window, ``loc_axi_directed_33071``,
draws 51.07 mW against 48.27 mW and 60.07 mW against 56.78 mW, 1.32 times
the workload, and four of the eight launch windows are over the limit with
their own SRAM figures. The scaled static drop, 0.66% and 0.78%, stays well
under the 2.4% limit. Each grade took 13 min 47 s at one thread.

The fit was wrong in the middle of the range. At 2,600 toggles the cells
draw 38.7 to 40.7 mW at 1.0625 GHz, where the line gave 32.4 mW, because the
first set had no window between 1,000 and 3,750 toggles and the new loads
switch more logic per toggle. A line through the low windows and these
gives about 14.3 uW a toggle at 1.0625 GHz and 16.8 uW at 1.25 GHz, and a
cap near 2,150 at both grades with all ten SRAMs. That cap was not graded
or measured: the transition set at 2,600 stays over the limit, and this is
open.

Third cap, in the release build
-------------------------------

The set graded at 2,600 drew 1.32 times the workload in its worst window. A
line through the low windows of the first fit and the windows of that set
gives about 14.3 uW a toggle at 1.0625 GHz and 16.8 uW at 1.25 GHz, which puts
1.25 times the workload at about 2,150 toggles at both grades. The cap was set
there (13083be), and the release build graded the netlist of run 21 at it
(``make transition``, six threads, 29.7 minutes beside the sign-off runs)::

    TRANSITION brodick_cfr: test coverage 96.21% over 323,900 functional faults, 0.00% scan path (46,332), 48.57% clock pins (22,722), 81.09% over all 392,954, 9,377 patterns kept, launch toggles at most 2,150 against a cap of 2,150
    TRANSITION PASS: test coverage 96.21% over the functional faults against 90.0%

.. list-table::
   :header-rows: 1

   * - cap
     - functional coverage
     - aborted
     - patterns
     - mean toggles
     - worst window / workload
   * - 5,750 (first set)
     - 97.31%
     - 38
     - 7,602
     - about 3,800
     - 1.54
   * - 2,600
     - 97.15%
     - 511
     - 7,873
     - 1,887
     - 1.32
   * - 2,150 (release build)
     - 96.21%
     - 3,309
     - 9,377
     - 1,166
     - 1.11

At 2,150, 26,638 of ``loc_core``'s 32,768 pseudo-random loads and 4,699 of
its directed patterns were over the cap and not kept, and 3,309 faults are
left aborted (1.12 points), against 511 at 2,600. The stuck-at set of
the same build reaches 98.21% with 2,866 patterns, and the STIL file with
both sets grades again to the same faults (336,757 and 296,229).

``make capture-power`` on the set of the release build, one grade at a
time (17 minutes each, beside the sign-off runs), simulated the four
patterns of each procedure with the most launch toggles and read each
window's power on the routed layout at TT::

    worst window: loc_core_directed_39147 window 1, 43.03 mW, 1.11 x workload
    static drop scaled from the sign-off run's VDD 0.50% and VSS 0.50%: VDD 0.56%, VSS 0.56% (limit 2.4% at 1.25 x workload)
    CAPTURE POWER PASS: grade 1062, worst window 43.03 mW against 48.27 mW
    worst window: loc_core_directed_39147 window 1, 50.60 mW, 1.11 x workload
    static drop scaled from the sign-off run's VDD 0.59% and VSS 0.59%: VDD 0.66%, VSS 0.66% (limit 2.4% at 1.25 x workload)
    CAPTURE POWER PASS: grade 1250, worst window 50.60 mW against 56.78 mW

The worst windows at 2,150 toggles draw 33.6 to 37.9 mW in their cells and
3.2 to 9.2 mW in the SRAMs they enable at 1.0625 GHz, up to 89% of the limit.
A window that enabled all ten SRAMs with the most toggles would come to about
51.5 mW, over the limit, and the simulator does not tell which macros a
pattern enables, so the cap holds the measured windows and not that worst
case.

Read back
---------

``make transition-regrade FAULTSIM_NETLIST=build/rel5_final.v
FAULTSIM_CHAINS=build/rel5_chains.json
FAULTSIM_TRANSITION_BUILD=build/faultsim/transition_rel5``, two threads,
220 s::

    TRANSITION REGRADE PASS: build/faultsim/transition_rel5/patterns.txt detects 299,505 faults, 0 differences from the grading

The file read back detects the grading's faults, and every unload and
launch-toggle count comes out as the file has them.

Stuck-at grading
----------------

``make stuck-at FAULTSIM_NETLIST=build/rel5_final.v
FAULTSIM_CHAINS=build/rel5_chains.json FAULTSIM_BUILD=build/faultsim_rel5_stuck``,
two threads, 180 s::

    STUCK-AT brodick_cfr: test coverage 98.21%, fault coverage 94.24%, test coverage excluding AU faults 99.73%, 17,297 patterns applied, 2,866 kept, 357,339 collapsed faults
    STUCK-AT PASS: test coverage 98.21% against 98.0%

Release 4.0's netlist gave 98.14% with 2,857 patterns (run 19).

Same inputs, same files
-----------------------

This grading was run a second time with the same netlist, seed and six
threads (``FAULTSIM_TRANSITION_BUILD=build/faultsim/transition_rel5b``).
Its ``patterns.txt``, ``report.txt``, ``faults.txt`` and ``summary.txt``
are byte-identical to the first run's. It took 810 s instead of 1,127 s, on
a machine less loaded by other jobs. The self-test's case, graded twice at
six threads with PODEM limited to no backtrack so that the solver settles
the targets, also gave identical files.

What was not checked
--------------------

The proofs of the solver were not checked by another solver on this
netlist. The untestable faults were not split by cause, and whether a
different procedure (a launch from a gate's enable, or three core pulses)
would detect some of them was not tried. The patterns were not written in
STIL or simulated serially here, and the toggle cap still rests on the group
powers of runs 18, not on a cycle's simulated power. The move of faults
between the functional and scan-path groups against run 20 was not traced.

For the cap, the fit's fifteen windows have no point between 1,000 and 3,750
toggles, since the first set had none there. The windows of the second set
at 2,600 toggles check the fit where it matters. The SRAM term is taken at
its worst for every pattern because the simulator does not tell which macros
a pattern enables. A share of 4, a block size other than 32 and a fill of
state 1 for directed cubes were not tried on the whole netlist, and the
second grading was not run twice for byte-identical files.
