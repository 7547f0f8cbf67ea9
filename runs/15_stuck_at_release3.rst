Run 15: stuck-at coverage of release 3.0
========================================

Release 3.0 has release 2.0's RTL, but its netlist is new: synthesis aims at
800 ps at maximum effort with the area goal, and repair works against the
faster grade (run 14). This run grades the routed netlist of run 14's
closing layout with the same fault simulator, bar and protocol as run 12,
and writes the patterns in STIL with the capture clocks at the 1.25 GHz
grade's periods (clk_core 0.8 ns, clk_axi 1.6 ns, shift at 10 ns).

Result
------

``make pattern-sim`` on ``build/flow/final.v`` (SHA-256 ``dcd37689...``,
the closing layout of run 14), four threads, about 7 minutes::

    STUCK-AT brodick_cfr: test coverage 98.24%, fault coverage 93.87%, test coverage excluding AU faults 99.75%, 17,276 patterns applied, 2,753 kept, 368,989 collapsed faults
    STUCK-AT PASS: test coverage 98.24% against 98.0%
    REGRADE PASS: build/faultsim/brodick_cfr.stil detects 346,360 faults, the grading 346,360 (0 missed, 0 extra), test coverage 98.24%, 2,753 capture patterns, 29,853,532 expected bits compared with the good machine's, 0 differ
    PATTERN PASS: 956 capture patterns (892 directed) and the chain test, 635812 vectors, 10387984 expected bits compared, 0 mismatches
    PATTERN PASS: the run with scan_out[15] flipped in vector 1 of directed_16385 failed on that bit alone

The intermediate layout 14b, which the closing layout replaced, had graded
at 98.21% with 2,735 patterns kept.

.. list-table:: Industry classes, collapsed faults
   :header-rows: 1

   * - class
     - release 2.0 (run 12)
     - release 3.0
   * - faults
     - 358,422
     - 368,989
   * - detected (DT)
     - 334,574
     - 346,360
   * - tied, unused, blocked, redundant (UT, UU, UB, UR)
     - 1,169, 2,032, 0, 14,585
     - 1,162, 1,284, 0, 13,970
   * - ATPG untestable (AU)
     - 5,091
     - 5,342
   * - not detected (aborted)
     - 971
     - 871
   * - test coverage, industry
     - 98.22%
     - 98.24%
   * - fault coverage
     - 93.35%
     - 93.87%
   * - patterns kept
     - 3,107
     - 2,753

The netlist has 10,567 more collapsed faults than release 2.0's, from the
mix of cells that synthesis picks at maximum effort and the buffers that
repair adds, and the shares barely move. Of the redundant faults, 13,323 are
inputs that share a net with another input of the same cell, mostly the
AO32x1 cells that synthesis uses as AO22 gates (run 13). The AU faults are,
as in release 2.0, the bypass's own (the read-data mux select held by
scan_mode and the macro side of each mux, 2,639), the TAP, which scan_mode
holds in reset (1,430), and the cells between a bank's tap and its macro pin
(684). PODEM gave up on 871 faults, 100 fewer than in release 2.0, and 763
of them are in the two FFTs.

.. list-table:: Test coverage by unit (industry sense)
   :header-rows: 1

   * - unit
     - faults
     - TC %
     - largest other classes
   * - u_fft_dit
     - 91,442
     - 99.76
     - UR-input 2,504, AB 217
   * - u_fft_dif
     - 90,530
     - 99.38
     - UR-input 2,397, AB 546
   * - u_clipper
     - 51,561
     - 99.97
     - UR-input 1,137, UO-none 126
   * - u_iteration
     - 27,276
     - 97.24
     - UR-input 1,342, UT-protocol 337
   * - delay lines (six)
     - 36,152
     - 92.02 to 93.25
     - UR-input, UT-protocol, UO-blocked
   * - u_sig0, u_sig1
     - 8,629
     - 97.94, 99.39
     - UR-input, UO-macro
   * - u_mask0, u_mask1
     - 8,422
     - 94.97, 95.32
     - UR-input, UT-protocol
   * - u_tap
     - 1,591
     - 0.56
     - UO-nonscan 787, UT-protocol 636
   * - all
     - 368,989
     - 98.24
     -

The full table by unit is in ``build/faultsim/report.txt``.

What was not checked
--------------------

Transition faults are not graded. The serial simulation covers the chain
test, all 892 directed patterns and 64 others of the 2,753, at zero delay,
and only the project's own reader has read the STIL file.
