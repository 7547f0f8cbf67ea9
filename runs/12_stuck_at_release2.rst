Run 12: stuck-at coverage of release 2.0
========================================

Run 06 graded release 1.0's routed netlist at 90.25% stuck-at test coverage,
with 8.2% of the collapsed faults around the SRAMs. Release 2.0's memory
bypass was made for this run's bar: 98% test coverage in the industry's
sense, ATPG-untestable (AU) faults in the denominator and only tied, unused,
tie-blocked and redundant faults out. ``make stuck-at`` now fails below it
(``FAULTSIM_MIN_TEST_COVERAGE``), and ``make patterns`` writes the graded
patterns in STIL and grades the file again.

The fault simulator changed for this release in three ways that also move
the release 1.1 figure: the chain test grades the shift cycles of a second,
pseudo-random load instead of random frames, trst_n is held low as the STIL
test_setup holds it, and a fault that PODEM gives up on stays in the
simulation of later directed patterns. Release 1.1's netlist gives 90.32%
under the new grading (90.25% under run 06's).

Result
------

``make stuck-at`` on ``build/flow/final.v`` of the release 2.0 layout (run
11, RTL of commit 78f448a), four threads::

    STUCK-AT brodick_cfr: test coverage 98.22%, fault coverage 93.35%, test coverage excluding AU faults 99.71%, 17,696 patterns applied, 3,107 kept, 358,422 collapsed faults
    STUCK-AT PASS: test coverage 98.22% against 98.0%
    REGRADE PASS: build/faultsim/brodick_cfr.stil detects 334,574 faults, the grading 334,574 (0 missed, 0 extra), test coverage 98.22%, 3,107 capture patterns, 33,692,308 expected bits compared with the good machine's, 0 differ

The layout with the pins of release 1.x's order (run 11) was graded; the
earlier release 2.0 layout with the kit XORs gave 98.21%.

.. list-table:: Industry classes, collapsed faults
   :header-rows: 1

   * - class
     - release 1.1
     - release 2.0
   * - faults
     - 343,305
     - 358,422
   * - detected (DT)
     - 296,482
     - 334,574
   * - tied, unused, blocked, redundant (UT, UU, UB, UR)
     - 1,156, 1,851, 0, 12,030
     - 1,169, 2,032, 0, 14,585
   * - ATPG untestable (AU)
     - 30,478
     - 5,091
   * - not detected (aborted)
     - 1,308
     - 971
   * - test coverage
     - 90.32%
     - 98.22%
   * - fault coverage
     - 86.36%
     - 93.35%

Release 1.1's column is the grading of its routed netlist under this
release's fault simulator (``make stuck-at FAULTSIM_NETLIST=...`` on the
release 1.1 build, which fails the new bar with exit 1).

By unit
-------

Test coverage by unit, release 1.1 against release 2.0 (cells take the unit
of the registers they feed; the whole table is in ``build/faultsim/report.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 TC %
     - 2.0 TC %
     - 2.0 AU
   * - ``u_sig0``, ``u_sig1``
     - 13.5, 13.2
     - 99.73, 99.75
     - 6, 3
   * - ``u_mask0``, ``u_mask1``
     - 48.0, 48.1
     - 95.47, 95.21
     - 170, 180
   * - ``u_fwd_delay128``, ``_64``, ``_32``
     - 28.0, 22.8, 24.3
     - 92.23, 92.10, 92.77
     - 428, 419, 325
   * - ``u_inv_delay128``, ``_64``, ``_32``
     - 28.9, 24.2, 29.3
     - 93.13, 91.09, 93.56
     - 450, 460, 285
   * - ``u_iteration``
     - 91.0
     - 97.43
     - 647
   * - ``u_mask_port``
     - 66.4
     - 100.00
     - 0
   * - ``u_tap``
     - 0.7
     - 0.55
     - 1,456
   * - FFTs, clipper, weighting, input, output
     - 99.4 to 100
     - 99.35 to 100
     - 0

What stays out of reach
-----------------------

Of the 5,091 AU faults, 2,751 are the bypass's own. The read-data mux select
is held at 1 by scan_mode in shift and capture (UT-protocol, 1,293 in the ten
wrappers and 378 in ``u_iteration``, which holds the signal memories' read
muxes), and the mux's macro side is then blocked (UO-blocked, 824 and 256).
That is 0.81% of the test-coverage denominator against the plan's estimate of
about 0.45%, which the aborted faults and the new chain test made up for.
The TAP's 1,456 faults
stay untestable by scan, since scan_mode holds it in reset (it is tested
through its own pins). UO-macro (598) is the cells that layout put between
the bank's tap and a macro pin, mostly hold buffers into the macros, which
only the macro sees (design review, row 36), and 241 faults in the top level
reach only the spare flops, which are off the chains. The 971 aborted faults
are the reserve: a backtrack limit of 10,000 took an earlier release 2.0
netlist from 98.11% to 98.19% at five times the directed run time, and is
not the default.

Patterns
--------

``make patterns`` writes ``build/faultsim/brodick_cfr.stil``: the chain test
and the 3,107 kept capture patterns (1,795 pseudo-random patterns that detect
a fault first, and every directed one), with the 16 chains, load_unload,
capture on both clocks and test_setup (test program notes). The serial
simulation of the chain test, all 1,312 directed patterns and 64 others on
the routed netlist must match the fault simulator's expected responses, and
a copy with one expected bit flipped must fail on that bit alone (``make
pattern-sim``). Transition faults are not graded.

Not checked
-----------

No tester or outside tool has read the STIL file, only the project's own
reader. The serial simulation covers 1,376 of the 3,107 patterns, at
zero delay. The redundancy (UR) and UX proofs have not been checked by
another tool.
