Run 23: delay-annotated runs of releases 4.0 and 5.0
====================================================

Until now every gate-level run of the routed netlist was zero-delay, so no
run had seen the clock tree's skew or a slow cell. These runs take the SDF of
the routed layout at SS and FF (test logic notes, section Simulation with the
layout's delays). They ran on release 4.0's routed layout (``final.odb``,
``final.spef`` and ``final.v`` of the release build of 1cab058, netlist
SHA-256 ``1f55ce43``), copied into a build folder of its own, with the
sources of the commit that adds this record.

Cause and fix
-------------

The LVT cells of the netlist, the whole clock tree among them, were thin
modules around the RVT models, and the clock gate, XOR and SRAM models had no
specify block, so an SDF entry for any of them would have annotated nothing.
We now copy each LVT master from its RVT module with the specify block, give
our own models paths and checks, and fail a run on any cell or entry left
unannotated. The SS file annotated every cell::

    sdf: build/flow/final_slow.sdf: 62,621 cells with entries, 62,621 cells with delays in the netlist
    sdf: no delays: 439 tie cells, and physical-only cells FILLER_ASAP7_75t_L 55,099, FILLER_ASAP7_75t_R 282,569, FILLERxp5_ASAP7_75t_L 4,926, FILLERxp5_ASAP7_75t_R 10,902, TAPCELL_ASAP7_75t_R 3,475
    sdf: build/flow/final_slow.sdf: corner=Max matched=62622 cells=62622 not_found=0 mismatch=0 iopath=729967 iopath_applied=729967 wires=180757 wires_applied=180757 unresolved=0 checks=453728 checks_applied=453728 skipped=0 errors=0
    SDF PASS: every one of 62,621 cells annotated, every entry applied

The FF file gives the same counts with 735,057 IOPATH entries. Each file took
6 to 11 s to write. Two settings of the simulator were needed before every
entry applied. The SRAM models' specify blocks were first replaced by checks
at the macros' pins without notifiers, and 284 wires to output ports were not
applied (tools notes, section Notes on the tools).

The MBIST bench found one difference. At SS and 800 ps the status copy for
the TAP took 1,026 core cycles after DONE against the description's 1,025.
The copy crosses into ``tck`` and back, and we take the extra cycle to come
from the two clock trees, which move the ``tck`` edges against ``clk_core``;
we did not trace it further. Both runs read the right status with no
violation, and the bench now allows that copy one cycle more in a
delay-annotated run.

Runs
----

Every run below annotated all 62,621 cells with every entry applied, and
none had a timing-check violation, on the first stages of the synchronizers
or anywhere else. Times are wall clock with compilation, one simulation a
thread, four at a time beside other jobs, except the shift runs and the first
two MBIST runs (two at a time on two threads each). Core periods are 941 ps
for the base grade and 800 ps for the 1.25 GHz grade.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Clocks
     - Result
     - Time
   * - ``sdf-shift``
     - SS
     - 10 ns
     - pass, 21,348 output bits, 339,328 register reads
     - 137 s
   * - ``sdf-shift``
     - FF
     - 10 ns
     - pass, the same counts
     - 123 s
   * - ``sdf-mbist``, clean
     - SS
     - 800 ps
     - status ``0x0002``, copy 1,026 cycles after DONE; **fail** on that
       figure before the bench allowed it
     - 2,349 s
   * - ``sdf-mbist``, stuck bit
     - SS
     - 800 ps
     - status ``0x4D76``, copy 1,026 cycles; **fail** as above
     - 2,339 s
   * - ``sdf-mbist``, clean, again with the bench's allowance
     - SS
     - 800 ps
     - pass, status ``0x0002``, copy 1,026 cycles
     - 2,002 s
   * - ``sdf-mbist``, stuck bit, again with the bench's allowance
     - SS
     - 800 ps
     - pass, status ``0x4D76``, copy 1,026 cycles
     - 1,921 s
   * - ``sdf-mbist``, clean
     - FF
     - 800 ps
     - pass, status ``0x0002``
     - 1,264 s
   * - ``sdf-mbist``, stuck bit
     - FF
     - 800 ps
     - pass, status ``0x4D76``
     - 1,253 s
   * - ``sdf-mbist``, clean
     - SS
     - 941 ps
     - pass, status ``0x0002``
     - 1,218 s
   * - ``sdf-mbist``, stuck bit
     - SS
     - 941 ps
     - pass, status ``0x4D76``
     - 1,075 s
   * - ``sdf-mbist``, clean
     - FF
     - 941 ps
     - pass, status ``0x0002``
     - 1,178 s
   * - ``sdf-mbist``, stuck bit
     - FF
     - 941 ps
     - pass, status ``0x4D76``
     - 964 s
   * - ``sdf-patterns``
     - SS
     - 800 ps capture
     - pass, 20 patterns (12 directed) and the chain test, 235,564 bits
     - 882 s
   * - ``sdf-patterns``
     - FF
     - 800 ps capture
     - pass, the same sample
     - 889 s
   * - ``sdf-patterns``
     - SS
     - 941 ps capture
     - pass, the same sample
     - 786 s
   * - ``sdf-patterns``
     - FF
     - 941 ps capture
     - pass, the same sample
     - 762 s
   * - ``sdf-planted``, stuck-at sample
     - SS, planted
     - 800 ps capture
     - pass, 8 patterns and the chain test, 108,316 bits
     - 455 s
   * - ``sdf-planted``, transition sample
     - SS, planted
     - 800 ps capture
     - fails as it must: 576 of 148,460 bits, every listed one (the first
       20) a cell that ``u_fft_dif.rotate[1]`` reaches
     - 561 s

The pattern sample is the chain test, the first four directed and four other
stuck-at patterns, and the first four directed and two other patterns of each
launch-on-capture procedure. Before the transition set was in the STIL file,
the stuck-at sample alone passed at both corners and grades (108,316 bits
each, 535 to 589 s). The transition patterns are those of a transition
grading of the same layout (88.38% over 326,500 functional faults, 5,936
patterns), written into the STIL file with its stuck-at set.

The planted file raises the clock-to-QN delay of ``u_fft_dif.rotate[1]``, an
LVT flop whose QN transitions the grading detects, by 1,200 ps::

    <     (IOPATH CLK QN (59.997::63.450) (58.930::62.575))
    >     (IOPATH CLK QN (1259.997::1263.450) (1258.930::1262.575))

The 20 mismatches that the bench lists lie in one unload, on chains 12 and
13::

    PATTERN MISMATCH loc_core_directed_16385 scan_out[13] vector 4: expected 1, read 0
    PATTERN FAIL: 12 capture patterns (8 directed) and the chain test, 10668 vectors, 148460 expected bits compared, 576 mismatches
    SDF PASS: the run with u_fft_dif.rotate[1]$_DFF_P_ slowed failed on 576 bits, every listed one a cell that it reaches

The check of that run fails on the clean run's log (no mismatch) and when it
is given ``u_capture.cap_out[45]``, which reaches one flop, in place of the
slowed flop (the mismatches then lie outside its reach). ``make sdf-checks``
shows the annotation and violation checks failing on their small cases.

.. list-table:: Before and after
   :header-rows: 1

   * - What
     - Zero-delay runs
     - Delay-annotated runs
   * - LVT cells (23,848, the clock tree among them)
     - RVT function, no delay
     - their own SDF delays and checks
   * - clock gates, XORs, SRAMs
     - function only
     - SDF delays and checks
   * - clock skew in shift and MBIST
     - none
     - the routed tree's, SS and FF
   * - a flop slowed past the period
     - not seen
     - the transition sample fails on 576 bits
   * - timing checks
     - off
     - on, 453,728 annotated, none violated

What failed or was not checked
------------------------------

- ``make sdf-runs`` was not run in one call. Each target ran in parts, with
  the figures above, so the time of the whole is an estimate: about 20 s for
  ``sdf``, 2 to 3 min for ``sdf-shift``, an hour for ``sdf-mbist`` (two rounds
  of four, each as long as its SS run at 800 ps), 15 min for ``sdf-patterns``
  and 17 min for ``sdf-planted`` at four simulations a time, about 95 min in
  all.
- The first ``sdf-planted`` call had every outcome right (the lines above)
  but ended on a shell error in its last line. After the fix ``make
  sdf-planted`` passed in one call of 17 min 1 s, with the same 576
  mismatches (stuck-at sample 477 s, transition sample 463 s).
- The SS MBIST runs at 800 ps ran before the bench allowed the copy one more
  cycle. Both passed when run again with the allowance. The SS runs at
  800 ps were the slowest, 32 to 39 min each.
- The planted check sees only the bench's first 20 mismatches, so the other
  556 were not held to the flop's reach.
- The SRAM figures are the placeholder macros' nominal Liberty values, and
  the pulse width check of the SRAMs is our own estimate of half the period.
- The SDF leaves out 23,534 arcs that start at an output pin (the full
  adders' CON to SN), which no specify path can carry. The adders' input to SN
  arcs are annotated.
- The clock gate model takes no delayed signals, so its negative hold limits
  cannot act, and an enable change within the setup limit before the edge
  counts as a violation, stricter than the Liberty's window (seen on a small
  case, an enable change 20 ps before the edge against limits of 81 and
  -41 ps). None occurred in the runs. In all the simulator reports 10,652
  negative-limit offsets it could not place, and 54,040 checks made looser by
  sharing a delayed signal at SS (37,073 at FF). We have not looked at which
  checks these are.
- The base grade's core period runs at 941 ps, 0.176 ps short of its
  941.176 ps.
- The layout is release 4.0's. Release 5.0's layout, with the chains stitched
  by gate domain, has not been simulated here.

Release 5.0's layout, in the release build
------------------------------------------

The release build ran the same targets on run 21's layout (``make
sdf-runs`` in its groups, sources of bc1c897 for SDF, shift and MBIST, and
of c8a7c31 for the pattern runs, which read the release build's STIL file).
Every run annotated all 61,044 cells with every entry applied at both
corners (728,390 IOPATH entries at SS, 732,926 at FF, 179,180 wires and
453,728 timing checks).

.. list-table::
   :header-rows: 1

   * - run
     - SS
     - FF
   * - chain shift, 10 ns
     - pass, no violation (214 s)
     - pass, no violation (199 s)
   * - MBIST at 941 ps, clean and stuck bit
     - pass, pass, no violation
     - pass, pass, no violation
   * - MBIST at 800 ps, clean and stuck bit
     - status right in both (0002, 4d76), but 67 setup violations in each:
       FAIL
     - pass, pass, no violation
   * - patterns at 941 ps, 8 stuck-at and 12 transition patterns with the
       chain test
     - pass, no violation
     - pass, no violation
   * - patterns at 800 ps, the same sample
     - pass, no violation
     - pass, no violation

The two SS runs at 800 ps fail on their timing checks. All 67 violations are
setup checks on engine data flops (``u_subtract.difference_q``,
``u_iteration.sub_sig_q``, ``u_fft_dif.u_w16a``, ``u_clipper.level_pipe``
and others), at 1.61 to 1.67 ns, in the first cycles after time zero, while
the engine's paths settle from the power-up unknowns and before the MBIST
run holds the engine in reset. The limits reported are 69 to 82 ps, where
the SDF gives the D pin of ``u_clipper.level_pipe[1][12]`` setup limits of 11
to 34 ps at SS and its SE pin up to 70 ps, and sign-off's setup at SS and 800 ps passes with
+17.2 ps on the same layout. The violations look like the simulator's
handling of the negative hold limits (the loosened checks above) on paths
that timing closes with little margin, but this was not traced, and the
runs stayed failed. Release 4.0's layout had no violation in the same runs.
The next section traces them to the bench's start-up.

The planted slow cell failed its check. ``make sdf-planted`` slows
``u_fft_dif.rotate[1]``, the LVT flop chosen on release 4.0's transition set,
by 1,200 ps at SS. The stuck-at sample with that SDF passed, as it must, but
the transition sample at 800 ps passed too (12 capture patterns, 148,460
bits, no mismatch), so the check failed::

    sdf: u_fft_dif.rotate[1]$_DFF_P_ reaches 578 flops; the run ended with 'PATTERN PASS: 12 capture patterns (8 directed) and the chain test, 10668 vectors, 148460 expected bits compared, 0 mismatches', 0 mismatches listed
    SDF FAIL: the run with u_fft_dif.rotate[1]$_DFF_P_ slowed did not fail as expected

The transition set of the release build was graded at a lower toggle cap
and differs from the one the flop was chosen on, and its first four directed
and two other patterns of each procedure launch no transition through that
flop to a compared cell. The flop must be chosen again from a pattern of the
sample that detects a transition on it; the next section does that.

Both misses traced and fixed on release 5.0's layout
----------------------------------------------------

These runs used the release build's folder of the section above (run 21's
layout, SDF, STIL file and gradings), with the sources of 9e4ba94, which
change only the MBIST bench, the serial sample's list of captures and the
choice of the planted flop.

**The SS 800 ps MBIST violations.** A copy of the bench that ends at 3 ns
gave the same 67 violations in 7 s, with a VCD of the netlist. On
``u_subtract.difference_q[5]``, reported at 1,658 ps against an edge at
1,665 ps, the D pin stayed unknown throughout; the pins that changed were
SE, from unknown to 0 at 1,655 ps, and CLK, from 0 to unknown at 1,665 ps.
Traced back through the drivers, SE's change is the bench's scan_en value
of time zero, which reaches the flop through the input buffer and a chain of
20 repair buffers (``rebuffer2198`` to ``rebuffer4925``); CLK is the first
edge of the engine's gated clock (``u_engine_gate.u_icg``), unknown while
its enable has not settled. Over all 10,652 scan flops, scan_en's value
arrives at SE after 650 ps in the median and 1,655 ps at the latest. The
bench started the clocks at 1 ns, so at SS and 800 ps the first core edge
reached the engine's leaves at about 1.66 ns, with SE still unknown; at
941 ps and at FF the first edge came later than SE or SE came sooner. So
the violations are a start-up artefact of the bench, not of the design's
timing, and the guess above (the simulator's negative limits) was wrong:
the limits of 69 to 82 ps were SE's, not D's.

Two copies of the bench, ended at 3 ns and at 14 ns, confirmed the cause:
with trst_n falling at 1 ns and the clocks started at 2 ns there were no
violations, and with the static inputs held for 10 ns before the resets and
clocks (the bench of 9e4ba94, the capture procedures' settle time of ten
core periods at the slower grade) there were none either. The full runs
with that bench::

    MBIST PASS: status 0002 as expected, after 9 polls
    [tchk] timing checks (notifier x-injection ON, unit 1ps): 0 violation(s) on 0 instance(s)
    SDF TIME: mbist_tb at slow in build/sdf/mbist_slow_1250_pass took 905 s (exit 0)
    MBIST PASS: status 4d76 as expected for the stuck bit in memory 7, after 9 polls
    [tchk] timing checks (notifier x-injection ON, unit 1ps): 0 violation(s) on 0 instance(s)
    SDF TIME: mbist_tb at slow in build/sdf/mbist_slow_1250_fault took 914 s (exit 0)

The TAP copy still took 1,026 core cycles after DONE in both (design review,
row 69). scan_en's 1.66 ns at SS is inside the ten core periods that the
integration notes give it before the first capture pulse (8 ns at 1.25 GHz).

**The planted slow cell.** ``make sdf-planted`` now takes the flop from the
sample itself: ``scripts/patterns/sample_faults.py`` cuts the transition
grading's pattern file to the sample's 12 captures, grades them alone on the
grading's frames, and picks the first LVT flop on clk_core by name whose QN
the sample detects slow to rise and slow to fall (55 s)::

    sample: 12 captures (loc_axi, loc_core) detect 59,056 transition faults; 34 clk_core flops with masters ending _ASAP7_75t_L are detected slow to rise and slow to fall at QN
    SAMPLE PASS: core_ready$_DFF_P_ (SDFHx1_ASAP7_75t_L) chosen, written to build/sdf/planted/cell.txt
    sdf: build/sdf/planted/final_slow_planted.sdf: 1 delays of core_ready$_DFF_P_ to QN raised by 1200.0 ps
    sdf: build/sdf/planted/stuck_at: 0 timing-check violations, 0 more on synchronizer first stages (checks off)
    sdf: core_ready$_DFF_P_ reaches 90 flops; the run ended with 'PATTERN FAIL: 12 capture patterns (8 directed) and the chain test, 10668 vectors, 148460 expected bits compared, 35 mismatches', 20 mismatches listed
    SDF PASS: the run with core_ready$_DFF_P_ slowed failed on 35 bits, every listed one a cell that it reaches

The stuck-at sample with the planted file passed (423 s), and the at-speed
sample failed on 35 bits (620 s), the first in ``loc_core_directed_32772``.
The choice was seen to fail twice: asked for an SLVT flop (there are none)
it ended ``SAMPLE FAIL: no flop to plant the slow cell on``, and given a
capture that the grading does not hold it ended ``SAMPLE FAIL:
loc_core_random_999999 of the sample is not in
build/faultsim/transition/patterns.txt``; both exited 1.

The release build of 9e4ba94 (a clean checkout, release note 5.0) ran every
target again on the same layout bytes, and all passed: SDF at both corners
(6 s each), chain shift (137 s at SS, 116 s at FF), the eight MBIST runs
(916 to 1,037 s each, four at a time) with no violation and the TAP copy at
1,026 cycles at SS and 800 ps, the four pattern runs (20 captures of both
sets, 235,564 bits each, 1,147 to 1,187 s) with no violation, and the
planted cell, chosen again as ``core_ready``, with the stuck-at sample
passing (383 s) and the at-speed sample failing on 35 bits (715 s), every
listed one in its reach.

**The TAP copy's extra cycle** (design review, row 69). A copy of the bench
with monitors on the two flops, run at SS and 800 ps on the release build's
layout, counted 1,026 cycles as before and showed why::

    PROBE done QN=0 at 82911565, 365 after the port's rise
    PROBE valid QN=0 at 83731607, 407 after the port's rise
    MBIST cycles: 103115 running, DONE 103119 after START, TAP copy 1026 after DONE

The valid flop changes 820,042 ps, 1,025 core cycles, after DONE's, so the
design's copy takes the description's 1,025 cycles. The bench reads both
flops at the port's falling edge, 400 ps after the rise: DONE's flop has
changed by then (365 ps) and the valid flop has not (407 to 410 ps, its
clock arriving later), so the bench counts the copy one cycle late. At
941 ps the read comes at 470 ps and at FF the flops change sooner, so those
runs count 1,025. The bench's comment now gives this cause, in place of the
crossing into tck that it had guessed (the copy stays in clk_core); the
allowance of one cycle in delay-annotated runs stays.

**Every mismatch of the planted run.** The pattern bench listed only its
first 20 mismatches, so the planted check could not see the other 15 bits.
The bench now takes ``+mismatch_list=N``, ``make sdf-planted`` lists them
all, and the check fails unless every counted mismatch is listed and in the
flop's reach. On the release build's log (35 counted, 20 listed) it now
fails, as it must::

    sdf: core_ready$_DFF_P_ reaches 90 flops; the run ended with 'PATTERN FAIL: 12 capture patterns (8 directed) and the chain test, 10668 vectors, 148460 expected bits compared, 35 mismatches', 20 mismatches listed
      35 mismatches counted, 20 listed: run the bench with a larger +mismatch_list
    SDF FAIL: the run with core_ready$_DFF_P_ slowed did not fail as expected

``make sdf-planted`` again on the release build's layout, with the sources
of the commit that adds this paragraph, listed all 35 (25 on scan_out[3],
7 on scan_out[6] and 2 on scan_out[2] in ``loc_core_directed_32772``, 1 on
scan_out[2] in ``loc_axi_directed_32771``)::

    sdf: core_ready$_DFF_P_ reaches 90 flops; the run ended with 'PATTERN FAIL: 12 capture patterns (8 directed) and the chain test, 10668 vectors, 148460 expected bits compared, 35 mismatches', 35 mismatches listed
    SDF PASS: the run with core_ready$_DFF_P_ slowed failed on 35 bits, every one a cell that it reaches
