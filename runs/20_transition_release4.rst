Run 20: transition coverage of release 4.0
==========================================

Release 5.0 adds an at-speed pattern set, graded for transition-delay faults
under launch on capture (plan, section Release 5.0: at-speed test). This run
is the first grading of that kind. It takes release 4.0's routed netlist
(layout 18c, the netlist of run 19) and the project's fault simulator,
extended for transition faults, and says how far the netlist is from the bar
and where the undetected faults sit, before the layout is built again with
chains by gate domain.

Rules
-----

The fault list holds a slow-to-rise and a slow-to-fall fault at every cell
pin of the stuck-at list, 491,714 in all. They are collapsed only through
buffers and inverters, to 393,164.

The capture is expanded into one copy of the logic per pulse, from
``constraints/test_procedures.tsv``. Frame 0 holds the values of the load,
and each later frame holds the state that the pulses before it left. A scan
cell takes its next state at a pulse only when its clock pin pulses. That
pin is evaluated in each frame from the clock ports of the pulse and the
clock gates' enables in that frame's state, so a gate shut at a pulse holds
its registers. Inputs keep the pattern's values in every frame, and the
protocol's holds are those of the stuck-at grading (``scan_mode`` 1,
``scan_en`` 0, both resets inactive, ``trst_n`` 0, ``tck`` still). Macros
and the 112 non-scan flops give X in every frame.

A data fault acts in every frame after the first in which the good site
makes the slow transition, and the faulty site then keeps its value of the
frame before. The faulty machine runs on from its own state. A clock pin is
high in a frame when its pulse reaches it, so every pulse is a rise. A slow
rise there makes the pin miss every pulse but the last, since a late capture
edge only gives the data more time. A slow fall moves no rising edge and is
taken as untestable here (class UF-clock, counted as AU). A fault is
detected only at the unload, where a scan cell's good value is known and its
faulty value differs. Output ports are not strobed. The chain test's shift
cycles credit nothing.

The scan path (SI and SE pins of scan cells, every pin on the ``scan_en``
and ``scan_mode`` nets and their buffers, the pins on the scan ports, the
lockup latches and the ``scan_out`` gates) and the clock pins (every pin on
a net of the clock trees, gates included) are counted apart. The bar of 90%
applies to the other faults, called functional here.

``loc_core`` is graded first and ``loc_axi`` then grades what ``loc_core``
left. Each procedure starts with pseudo-random loads whose scan-in bits run
in groups (each bit changes with probability 1/4), then directed patterns
from test generation on the frames. A directed target is the site's copy in
one frame, stuck at its initial value, with its copy in the frame before
held at that value. Clock gates' enables are part of the search, since they
sit in the frames' logic. Free bits of a directed pattern repeat the nearest
care bit before them on their chain. Patterns over the toggle cap are not
applied.

Result
------

``make transition FAULTSIM_NETLIST=/var/cache/brodick/rel4b/flow/final.v
FAULTSIM_CHAINS=/var/cache/brodick/rel4b/flow/views/brodick_cfr_chains.json``
(SHA-256 ``1f55ce43...``), four threads, 817 s with the machine shared::

    TRANSITION brodick_cfr: test coverage 88.72% over 326,500 functional faults, 0.00% scan path (43,348), 47.89% clock pins (23,316), 76.33% over all 393,164, 5,978 patterns kept, launch toggles at most 4,451 against a cap of 5,750
    TRANSITION FAIL: test coverage 88.72% over the functional faults against 90.0%

The functional faults reach 88.72%, 1.28 points short of the bar.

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
     - 326,500
     - 284,453
     - 3,882
     - 674
     - 1,313
     - 10,910
     - 25,268
     - 88.72%
   * - scan path
     - 43,348
     - 0
     - 0
     - 0
     - 0
     - 43,348
     - 0
     - 0.00%
   * - clock pins
     - 23,316
     - 11,166
     - 0
     - 2
     - 0
     - 11,803
     - 345
     - 47.89%
   * - all faults
     - 393,164
     - 295,619
     - 3,882
     - 676
     - 1,313
     - 66,061
     - 25,613
     - 76.33%

No UB fault was found. Nothing on the scan path can be seen. SE never
moves in the capture (25,508 faults, UT-protocol), SI is never selected
(17,802, UO-blocked), and 38 others reach only ports or cannot change. The
clock pins split in halves. Of their 11,659 slow rises, 11,166 are detected,
345 aborted, 81 held by the protocol and 67 reach nothing, only macros or
only non-scan flops. Every slow fall is UF-clock (11,657).

.. list-table:: Patterns by procedure
   :header-rows: 1

   * - procedure
     - pseudo-random applied
     - pseudo-random kept
     - directed targets
     - directed patterns
     - kept
     - faults detected
     - aborted at the end
     - engine time
   * - ``loc_core``
     - 32,768
     - 4,414
     - 30,724
     - 1,116
     - 5,530
     - 292,975
     - 26,452
     - 267 s
   * - ``loc_axi``
     - 32,768
     - 151
     - 27,768
     - 297
     - 448
     - 2,644
     - 25,594
     - 289 s

``loc_axi`` adds 2,644 faults, the AXI launches and the core-to-AXI
captures. The pattern file holds 5,978 patterns, 131 MB. A pseudo-random
pattern is kept only when it detects a fault first. The run's own figures
are in ``build/faultsim/transition/report.txt``.

``make transition-regrade`` then read the pattern file back, turned each
record's loads and inputs into the engine's sources again and graded the
patterns alone, 272 s::

    TRANSITION REGRADE PASS: build/faultsim/transition/patterns.txt detects 295,619 faults, 0 differences from the grading

The same faults are detected, and every record's unload and launch toggles
come out as the file has them. On the self-test's file, one unload bit
flipped made the same check fail on that record.

.. list-table:: Functional faults by unit (the largest, and the lowest)
   :header-rows: 1

   * - unit
     - faults
     - TC %
     - largest other classes
   * - u_fft_dif
     - 91,408
     - 94.34
     - AB 4,336, UO-blocked 828
   * - u_fft_dit
     - 90,582
     - 94.36
     - AB 4,121, UO-blocked 970
   * - u_clipper
     - 45,044
     - 95.72
     - AB 1,804, UO-none 142
   * - u_iteration
     - 14,620
     - 73.47
     - AB 2,896, UR 598
   * - u_bin_weight
     - 13,016
     - 98.11
     - AB 233
   * - u_input
     - 7,190
     - 70.47
     - UC-port 1,100, AB 618
   * - delay lines (six)
     - 32,992
     - 69.32 to 80.16
     - AB 654 to 1,645 each, UC-macro 128 to 224 each
   * - u_sig0, u_sig1
     - 8,264
     - 70.70, 71.92
     - AB 1,116 and 1,107
   * - u_mask0, u_mask1
     - 6,482
     - 81.95, 78.49
     - AB 465 and 486
   * - u_output
     - 3,032
     - 89.12
     - UO-blocked 164
   * - u_mbist
     - 2,586
     - 65.54
     - AB 842
   * - u_regs
     - 2,454
     - 31.17
     - UO-port 598, UO-blocked 554
   * - u_capture
     - 1,594
     - 48.18
     - UC-port 386, UO-port 382
   * - u_tap
     - 1,562
     - 0.14
     - UT-protocol 1,164
   * - all
     - 326,500
     - 88.72
     -

The datapath units lose mostly aborted faults. The units around the macros (delay lines, signal and mask banks,
``u_iteration``, ``u_mbist``) lose a quarter of their faults or more, mostly
aborted. The register file, the capture port and the input FIFO lose theirs
to the ports, and the TAP stays held as in run 19.

Where the rest goes
-------------------

The bar allows 10 points of the 320,631 functional faults in the
denominator. The undetected ones fall as follows.

.. list-table:: Undetected functional faults by cause
   :header-rows: 1

   * - cause
     - classes
     - faults
     - points
   * - test generation gave up
     - AB
     - 25,268
     - 7.88
   * - held or blocked by the protocol's constants
     - UT-protocol, UO-blocked
     - 5,096
     - 1.59
   * - ports only (held inputs, unstrobed outputs)
     - UC-port, UO-port
     - 3,570
     - 1.11
   * - behind the macros and the non-scan flops
     - UC-macro, UC-nonscan, UO-macro, UO-nonscan
     - 2,230
     - 0.70
   * - no cell before the site changes (gates shut, clock not pulsed)
     - UC-held
     - 14
     - 0.00
   * - unknown values
     - UX
     - 0
     - 0.00

Together they take 11.28 points. The structural causes alone take 3.40, well
within the budget, so the bar is missed through the aborted faults. Test
generation ran with a backtrack limit of 10 to keep the run near 14 minutes.
To see what the aborted faults are, we drew 400 of them at random from this
run's ``loc_core`` and targeted them again alone, on the same frames, with a
limit of 1,000 (77 s). Earlier, 40 drawn from an engine run of ``loc_core``
on this netlist (runs of eight, 16,384 pseudo-random patterns, the same
limit of 10) went through limits up to 20,000.

.. list-table:: Aborted faults of loc_core, targeted again
   :header-rows: 1

   * - sample
     - backtrack limit
     - detected
     - proved untestable
     - still aborted
     - time
   * - 400, this run
     - 1,000
     - 19
     - 68 (1 of them UX)
     - 313
     - 77 s
   * - 40, earlier run
     - 10
     - 0
     - 0
     - 40
     - 3 s
   * - 40, earlier run
     - 1,000
     - 1
     - 9
     - 30
     - 14 s
   * - 40, earlier run
     - 20,000
     - 4
     - 14
     - 22
     - 150 s

Most of the aborted faults that the search settles turn out untestable under
launch on capture. Proved untestable, a fault leaves the denominator as UR,
following the stuck-at grading's convention. If the 400 stand for all
25,268, a limit of 1,000 would detect about 1,200 more and prove about
4,200 redundant, which puts the figure near 90.3%, and the 40 at 20,000
point to about 92%. These are estimates from samples, not results. At the
400's pace, a limit of 1,000 on every aborted fault would take about 80
minutes on four threads, so a stronger search (learning, or targets grouped
by state) is the fix that fits the run time.

Gate enables are not what limits the figure here. Only 14 functional faults
sit where no cell can change, and the search takes the gates' enables as
part of the launch condition. Faults that need a transition through a
macro's bypass, or a hold that a gate's enable keeps shut, may well hide
among the aborted ones, which this run does not split by cause.

Test points would be needed for the port-only faults (1.11 points). The
1,958 faults set only by inputs need a register or a control point in front
of their logic, 1,100 of them in ``u_input`` and 386 in ``u_capture``. The
1,612 faults seen only at outputs need an observe point, 598 of them in
``u_regs`` and 382 in ``u_capture``. RTL is not changed for this run.

Launch toggles and the cap
--------------------------

The power grid is signed off at 1.25 times the workload's power, so no
pattern's launch-to-capture cycle may draw more. We split the workload's
power by group (runs 18, power at both grades) into what a capture cycle
draws whatever the data and what follows the register toggles. The first
part holds the SRAM figure, the registers' internal power (mostly their
clock pins, which pulse in the capture as in function), the clock gates and
trees, the spare and tie cells and the leakage, 29.17 mW at 1.0625 GHz and
34.31 mW at 1.25 GHz. The second holds the registers' switching, the repair
buffers and the combinational cells, 9.77 and 11.49 mW. The workload
switches about 27% of the 10,669 registers a cycle, some 2,880 toggles, so
a register toggle with its fanout draws about 3.2 fJ, ten times the
register's own 0.3 fJ. The bound leaves 48.68 - 29.17 = 19.51 mW at the
base grade and 57.25 - 34.31 = 22.94 mW at 1.25 GHz for the second part,
2.00 times the workload's in both, which is 5,752 toggles. The cap is 5,750
scan cells changing state at a launch pulse. For ``loc_axi`` the count is
the larger of its first two pulses. The SRAMs keep their workload figure,
although scan_mode selects the bypass, which leaves margin. The registers'
internal power is taken as fixed. If it followed the toggles too, the cap
would be 4,270.

.. list-table:: Launch toggles of the kept patterns (cap 5,750)
   :header-rows: 1

   * - patterns
     - count
     - mean
     - lowest
     - highest
   * - pseudo-random
     - 4,565
     - 3,827
     - 712
     - 4,451
   * - directed
     - 1,413
     - 3,704
     - 718
     - 4,377
   * - ``loc_core``
     - 5,530
     - 3,813
     -
     - 4,451
   * - ``loc_axi``
     - 448
     - 3,616
     -
     - 4,358
   * - all
     - 5,978
     - 3,798
     -
     - 4,451

No pattern was over the cap, so none was dropped. 537 patterns lie between
500 and 999 toggles, 1,065 between 3,000 and 3,999, and 4,376 between 4,000
and 4,999. The ten worst are all pseudo-random patterns of ``loc_core``:

.. list-table:: The ten patterns with the most launch toggles
   :header-rows: 1

   * - pattern
     - toggles
   * - loc_core_random_8080
     - 4,451
   * - loc_core_random_18387
     - 4,423
   * - loc_core_random_1221
     - 4,413
   * - loc_core_random_258
     - 4,403
   * - loc_core_random_21081
     - 4,399
   * - loc_core_random_32174
     - 4,395
   * - loc_core_random_3023
     - 4,391
   * - loc_core_random_1397
     - 4,390
   * - loc_core_random_4582
     - 4,389
   * - loc_core_random_2062
     - 4,388

The mean pattern switches 1.32 times the workload's registers. 259 kept
patterns are above the stricter 4,270.

Neither runs of equal bits nor adjacent fill bring the toggles down much on
this netlist. Directed patterns average 3,704 against 3,827 for the
pseudo-random ones. In engine runs on ``loc_core`` of this netlist, 640
loads that hold one value along each whole chain still switched up to
4,329 cells, and the 169 of them kept averaged 3,305. The kept patterns of
runs of eight (16,384 pseudo-random patterns and the directed ones)
averaged 3,809. The logic's next state, not the load's pattern, sets most
of the count, and 9,468 registers sit behind clock gates, so a load that
keeps the enables low would be the source to try if the cap comes down.
Runs of four with 32,768 patterns detected 1,625 more faults in
``loc_core`` than runs of eight with 16,384, at the same backtrack limit.

Stuck-at grading unchanged
--------------------------

``make stuck-at`` on the same netlist and chains, with the extended engine,
163 s::

    STUCK-AT brodick_cfr: test coverage 98.14%, fault coverage 94.17%, test coverage excluding AU faults 99.70%, 17,288 patterns applied, 2,857 kept, 357,252 collapsed faults
    STUCK-AT PASS: test coverage 98.14% against 98.0%

Its report, fault list and pattern file are identical, byte for byte, to
those of a run with the engine before the change.

Self-test
---------

``make faultsim-selftest`` now grades ``tests/cases/faultsim_transition``,
two chains on ``clk_core`` and ``clk_axi``, under both procedures. Its 25
expected faults, worked out by hand, include detected and undetected ones,
a register behind a gate that is open at the launch only for one value of
its enable flop, a gate shut in every pulse, an AXI launch captured by
``clk_core`` and passed on, and one captured at T and overwritten at 2T.
The same faults must be found with directed patterns alone. A cap of three
toggles must keep some patterns and drop others, and a bar above the figure
must fail, and its pattern file must read back alike. It passes in 21 s
on the shared machine, both gradings included (90 checks). With a copy of the expected file in which
``u_abuf/Y str`` was changed from DT to UR, it failed::

    FAULTSIM SELFTEST FAIL: u_abuf/Y str ended in DR (DT), functional, loc_axi; expected UR, functional, -
    FAULTSIM SELFTEST FAIL: without pseudo-random patterns u_abuf/Y str ended in DD (DT), functional, loc_axi; expected UR, functional, -
    87 passed, 2 failed

The self-test keeps a check of its own that changes one expected class and
must see the comparison report it. The grading's last guard, which stops the
run when a kept pattern is over the cap, stopped it as it should when the
engine was given a cap of 20 and the guard one of 3 (seven patterns over).

SAT-based test generation
-------------------------

The engine now hands every target that PODEM gives up on to a SAT solver of
its own (a small CDCL solver with learning and restarts, in
``scripts/faultsim/engine.cpp``). For one site in one frame it builds the
good machine over the fan-in of the site, of the frame before and of the
fan-out cone, and the faulty machine over that fan-out cone, limited to
nodes that can still reach a scan cell through gates the constants leave
open. Both machines use the simulator's own three-valued logic, one pair of
literals a node, operator by operator, so macros and non-scan flops stay
unknown and a test must hold for every value they may take. The site's
faulty copy keeps the value of the frame before, the good copy there must
hold that value, and a chain of difference literals from the site to a scan
cell of the unload carries the detection. The target is tried first with the
unknowns freed. When no frame has a test even so, the fault is proved
untestable (UR). When a test exists only with the unknowns freed, the fault
is UX, as before. A target that reaches 10,000 conflicts
(``FAULTSIM_TRANSITION_SAT_CONFLICTS``) stays AB. A cube is filled and
fault-simulated like PODEM's, so a cube that does not detect its own target
would leave it AB (none did). The solver is deterministic and each target's
result depends only on the target.

``make transition`` on the same netlist and chains, six threads
(``FAULTSIM_THREADS=6``), 19 min 54 s with the machine shared::

    TRANSITION brodick_cfr: test coverage 96.30% over 326,500 functional faults, 0.00% scan path (43,348), 48.61% clock pins (23,316), 81.88% over all 393,164, 8,079 patterns kept, launch toggles at most 4,451 against a cap of 5,750
    TRANSITION PASS: test coverage 96.30% over the functional faults against 90.0%

This run used the engine of the first solver commit, which tried each frame
with the unknowns held before freeing them. The order was then swapped,
since most targets are untestable and one proof settles them. On 300
targets of ``loc_axi`` the swap gave the same class for every fault in 10.6 s
of solver time instead of 14.4 s.

.. list-table:: Release 4.0's netlist before and after the solver
   :header-rows: 1

   * - figure
     - PODEM alone (limit 10)
     - PODEM, then the solver
   * - functional test coverage
     - 88.72%
     - 96.30%
   * - functional DT
     - 284,453
     - 288,126
   * - functional UR
     - 1,313
     - 22,751
   * - functional AB
     - 25,268
     - 35
   * - clock pins, test coverage
     - 47.89%
     - 48.61%
   * - all faults, test coverage
     - 76.33%
     - 81.88%
   * - patterns (``loc_core``, ``loc_axi``)
     - 5,978 (5,530, 448)
     - 8,079 (7,840, 239)
   * - directed patterns
     - 1,413
     - 3,530
   * - launch toggles, mean and highest
     - 3,798, 4,451
     - 3,855, 4,451
   * - pattern file
     - 131 MB
     - 177 MB
   * - run time
     - 817 s, four threads
     - 1,194 s, six threads

.. list-table:: Targets left to the solver
   :header-rows: 1

   * - procedure
     - targets
     - to the solver
     - tests
     - proofs
     - aborted
     - directed time
     - solver time, sum over threads
   * - ``loc_core``
     - 28,210
     - 24,928
     - 3,103
     - 21,788
     - 36
     - 337 s
     - 1,087 s
   * - ``loc_axi``
     - 23,525
     - 21,970
     - 49
     - 21,889
     - 32
     - 595 s
     - 2,577 s

As the samples above suggested, most of what PODEM aborted is untestable
under launch on capture. The proofs take UR out of the denominator, and the
3,673 functional faults newly detected add 1.2 points. The AXI procedure adds
little, since its three frames make its proofs slower and its targets are the
ones ``loc_core`` already left. Of the 35 functional faults still aborted, 12
sit in ``u_fft_dit``, 5 in ``u_fft_dif`` and 18 in ``u_clipper``. The 344
clock-pin faults that were aborted are all proved untestable now.

Two checks back the proofs. On 1,500 targets of ``loc_core`` (4,096
pseudo-random patterns first), the solver alone proved 916 untestable, PODEM
at 3,000 backtracks proved 166 (all among the 916) and aborted 962 in 703 s,
and no fault that one of them proved untestable was detected by the other.
Then 65,536 pseudo-random patterns of another seed were graded on this run's
``loc_core`` frames: they detected none of its 23,288 proved faults, while
they did detect 3 of the 36 aborted ones. Neither check is a proof of the
solver, which was not compared with another SAT solver.

``make transition-regrade`` read the new pattern file back, two threads, 299 s::

    TRANSITION REGRADE PASS: build/faultsim/transition/patterns.txt detects 299,292 faults, 0 differences from the grading

Only the transition mode calls the solver. ``make stuck-at`` on the same
netlist with the new engine, two threads, 178 s, gave 98.14% again, and its
report, fault list and pattern file are identical to those of the run
above.

The same netlist, seed and thread count give the same files. The
self-test's case, graded twice at six threads with PODEM limited to no
backtrack so that the solver settles the targets, gave byte-identical
pattern and report files. The full grading of release 4.0's netlist was
not run twice.

What was not checked
--------------------

The first grading missed the bar, and its aborted faults were not split by
cause. The
patterns were not written in STIL or simulated serially, and no power
engine has seen their activity. The toggle cap rests
on the group powers of runs 18, not on a cycle's simulated power. The
clock-pin rule, where a slow rise misses every launch pulse, is a model of
ours and was not compared with another tool. The plan's check that nothing
captured at speed ends a path that capture mode does not time at that
spacing was not made, and the scan-path and clock-pin groups were taken
from the nets, not from the chain description's own list.
