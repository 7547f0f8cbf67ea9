Run 19: stuck-at coverage of release 4.0
========================================

Release 4.0 gates the clocks of 3,567 registers with 108 new clock gates
(ICGx1 cells behind ``cfr_clock_gate``, scan_en as test enable, so shift
still clocks every chain flop) and turns the 16- and 8-word delay lines of
both FFTs into addressed lines with 44 one-hot write-pointer flops (plan,
section Power). The chains grow to 10,604 flops, 663 in chains 0 to 11 and
662 in chains 12 to 15. This run grades the routed netlist of run 18's
closing layout (layout 18c) with the same fault simulator, bar and protocol
as run 15, and writes the STIL file at the 1.25 GHz grade's periods.

Result
------

``make patterns`` on ``build/flow/final.v`` (SHA-256 ``1f55ce43...``, the
closing layout of run 18), three threads, about 3 minutes, then ``make
pattern-sim-only``, about 7.5 minutes::

    STUCK-AT brodick_cfr: test coverage 98.14%, fault coverage 94.17%, test coverage excluding AU faults 99.70%, 17,288 patterns applied, 2,857 kept, 357,252 collapsed faults
    STUCK-AT PASS: test coverage 98.14% against 98.0%
    STIL: build/faultsim/brodick_cfr.stil, 2,857 capture patterns after the chain test, 73.0 MB, SHA-256 7eca2c9b
    REGRADE PASS: build/faultsim/brodick_cfr.stil detects 336,442 faults, the grading 336,442 (0 missed, 0 extra), test coverage 98.14%, 2,857 capture patterns, 31,107,016 expected bits compared with the good machine's, 0 differ
    PATTERN PASS: 968 capture patterns (904 directed) and the chain test, 646681 vectors, 10560796 expected bits compared, 0 mismatches
    PATTERN PASS: the run with scan_out[15] flipped in vector 1 of directed_16385 failed on that bit alone

The bar still holds, 0.14 points above 98%, and the test coverage is 0.10
points below release 3.0's.

.. list-table:: Industry classes, collapsed faults
   :header-rows: 1

   * - class
     - release 3.0 (run 15)
     - release 4.0
   * - faults
     - 368,989
     - 357,252
   * - detected (DT)
     - 346,360
     - 336,442
   * - tied, unused, blocked, redundant (UT, UU, UB, UR)
     - 1,162, 1,284, 0, 13,970
     - 1,173, 1,298, 0, 11,965
   * - ATPG untestable (AU)
     - 5,342
     - 5,355
   * - not detected (aborted)
     - 871
     - 1,019
   * - test coverage, industry
     - 98.24%
     - 98.14%
   * - fault coverage
     - 93.87%
     - 94.17%
   * - patterns kept, pseudo-random and directed
     - 1,861 and 892
     - 1,953 and 904

The netlist has 11,737 fewer collapsed faults than release 3.0's. The hold
muxes that the gates replaced took most of the difference with them, and
they were nearly all detected or redundant, so they left both sides of the
test coverage. The AU faults hardly change (5,355), and they now weigh on a
denominator 9,757 faults smaller. PODEM gave up on 148 more faults than in
release 3.0, 892 of the 1,019 in the two FFTs. Each of these two effects
costs about 0.05 points.

The AU faults split as in release 3.0: 2,632 belong to the bypass's
read-data muxes (UT-protocol and UO-blocked in the wrappers and in
``u_iteration``), 1,403 are in the TAP, 760 sit between a bank's tap and its
macro pin (UO-macro, 684 before), 241 reach only the spare flops, 297 are
UX, and 22 are held by ``scan_mode`` or the resets elsewhere.

.. list-table:: Test coverage by unit (industry sense)
   :header-rows: 1

   * - unit
     - faults 3.0
     - TC % 3.0
     - faults 4.0
     - TC % 4.0
   * - u_fft_dit
     - 91,442
     - 99.76
     - 95,064
     - 99.62
   * - u_fft_dif
     - 90,530
     - 99.38
     - 94,713
     - 99.41
   * - u_clipper
     - 51,561
     - 99.97
     - 51,521
     - 99.95
   * - u_iteration
     - 27,276
     - 97.24
     - 19,522
     - 96.47
   * - u_input
     - 16,528
     - 100.00
     - 9,721
     - 100.00
   * - u_output
     - 6,672
     - 100.00
     - 4,254
     - 100.00
   * - delay lines (six)
     - 36,152
     - 92.02 to 93.25
     - 36,210
     - 91.31 to 93.33
   * - u_sig0, u_sig1
     - 8,629
     - 97.94, 99.39
     - 8,670
     - 97.85, 99.29
   * - u_mask0, u_mask1
     - 8,422
     - 94.97, 95.32
     - 7,588
     - 94.99, 93.25
   * - u_regs
     - 4,086
     - 99.95
     - 2,870
     - 100.00
   * - u_tap
     - 1,591
     - 0.56
     - 1,579
     - 0.57
   * - all
     - 368,989
     - 98.24
     - 357,252
     - 98.14

The FIFO words of ``u_input`` and ``u_output`` are now behind gates and lost
their hold muxes, 6,807 and 2,418 faults. Both units stay at 100%, since a
gate's enable logic is seen through the words it clocks. ``u_iteration``
lost 7,754 faults the same way, but its AU faults, the bypass's read-data
muxes that feed its holding registers, stay (651, 699 before), so it drops
from 97.24% to 96.47%. The FFTs gained 7,805 faults with the addressed lines
(pointers, word gates and 15:1 read muxes), and ``u_fft_dit`` has 133 more
aborted faults (350). The report does not say which of them sit in the
lines. ``u_mask1`` and ``u_fwd_delay128`` lose 2.1 and 1.4 points, mostly
from more UO-macro faults (13 to 71 and 68 to 136), on cells between a
bank's tap and its macro pin, whose number follows the layout. The full
table by unit is in ``build/faultsim/report.txt``.

The clock gates' own faults
---------------------------

The netlist holds 121 ICGx1 cells: the 108 new gates, the engine gate, the
MBIST controller's gate, the TAP's and the ten bypass bank gates. Their
pins CLK, ENA, SE and GCLK carry 968 stuck-at faults, which fall in 726
collapsed faults. The fault simulator writes only the undetected faults by
name (``faults.txt``, one line per collapsed fault under its representative).
The counts here come from its model of the netlist, rebuilt with its own
reader from the same inputs and identical byte for byte to the graded one,
paired with the engine's result for every collapsed fault.

.. list-table:: Faults on clock gate pins
   :header-rows: 1

   * - gates
     - pin faults
     - collapsed
     - detected
     - not detected
   * - the 108 new gates
     - 864
     - 648
     - 648
     - 0
   * - engine and MBIST gates
     - 16
     - 12
     - 12
     - 0
   * - ten bank gates
     - 80
     - 60
     - 30
     - 30
   * - TAP gate
     - 8
     - 6
     - 0
     - 6
   * - all
     - 968
     - 726
     - 690
     - 36

None of the 108 new gates' faults is undetected. The chain test finds CLK
and GCLK stuck at either value and SE stuck at 0, because the registers
behind the gate then stop shifting. Pseudo-random capture patterns find ENA
stuck at either value and SE stuck at 1.

The 38 undetected pin faults are all on the bank gates and the TAP's, the
same faults with the same classes as on release 3.0's netlist, counted the
same way from run 15's results.

.. list-table:: Undetected faults on clock gate pins
   :header-rows: 1

   * - gate
     - fault
     - class
   * - ``u_bypass.u_bank_gate.u_icg`` in each of ``u_sig0``, ``u_sig1``,
       ``u_mask0``, ``u_mask1`` and the six delay lines
     - ENA sa1
     - UT-protocol (AU)
   * - the same ten
     - SE sa0, SE sa1
     - UR
   * - ``u_tap.u_dr_gate.u_icg``
     - CLK sa0, CLK sa1, GCLK sa0, GCLK sa1, ENA sa0, SE sa1
     - UT-protocol (AU)
   * - ``u_tap.u_dr_gate.u_icg``
     - ENA sa1, SE sa0
     - UO-nonscan (AU)

A bank gate's enable is ``scan_mode``, which the protocol holds at 1, so a 1
stuck there cannot show, and with the enable always high the test enable has
no effect. The TAP's gate runs on tck, which is held low, takes
``scan_mode`` as its test enable, and clocks only the TAP's own flops, which
are off the chains. In ``faults.txt`` the TAP gate's CLK and GCLK faults stand
under the clock buffers around it (``clkbuf_leaf_0_tck/Y sa0`` and
``clkbuf_0__011329_/Y sa0``, 6 members each), and the other 34 under the
gate pins themselves.

What was not checked
--------------------

Transition faults are not graded, so nothing here covers a gate's enable
timing. The serial simulation covers the chain test, all 904 directed
patterns and 64 of the 1,953 pseudo-random ones kept, at zero delay, and
only the project's own reader has read the STIL file. The gate counts above
rest on the rebuilt model, not on a list that the simulator writes. Which
logic holds the extra aborted faults of ``u_fft_dit`` was not traced.
