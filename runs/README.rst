Runs
====

Each run that decided something has a record beside this table. Slack is in
ps in functional mode, with 5% derates and the clock uncertainties: setup at
the slow corner (SS, 0.63 V, 100 C) and hold at the fast one (FF). A placed
run is timed under ideal clocks before the tree, and its overflow is that of
global placement. A routed run is timed by sign-off on extracted parasitics
with propagated clocks, its overflow is that of global routing, and its DRC
count is the router's markers plus the deck's (stock markers aside). The
commit is the one whose sources the layout was built from (run 04 was built
from the change that b6c5136 committed, on top of 4c72c38).

====  ===========  =================  ========  ========  ========  ========  =====  ===============
run   commit       stage reached      WNS (ps)  TNS (ps)  hold      overflow  DRC    cell area (um2)
====  ===========  =================  ========  ========  ========  ========  =====  ===============
01    f71ba61      detailed place     +39.1     0.0       +20.3     --        --     10,149.5
02    111b6c3      routed, sign-off   +33.3     0.0       +7.3      0         0      9,775.2
03    92d4261      routed, sign-off   +35.7     0.0       +3.9      0         0      9,653.8
04    b6c5136      routed, sign-off   +32.8     0.0       +14.0     1         0      9,698.9
05    e7fc0b0      synthesis          --        --        --        --        --     11,040.7
08    5e09630      routed, sign-off   +32.7     0.0       +8.8      1         0      9,131.5
1.0   1c62114      release build      +32.7     0.0       +8.8      1         0      9,131.5
09    32c9dc8      ECO, sign-off      +32.7     0.0       +8.8      --        0      9,131.5
1.1   7fda8df      release build      +32.7     0.0       +8.8      --        0      9,131.5
10    572c65d      routed, sign-off   +31.1     0.0       +9.6      27        0      9,418.9
11    c38aa79      routed, sign-off   +32.4     0.0       +8.8      1         0      9,331.8
2.0   d395ffb      release build      +32.4     0.0       +8.8      1         0      9,331.8
13    94b012d      detailed place     -5.7      -55.4     --        --        --     9,413.7
14a   94b012d      routed, flow       +14.2     0.0       +4.4      --        0      9,808.2
14b   36dd6b1      routed, sign-off   +8.6      0.0       +9.5      48        0      9,640.2
14    c6afc1d      routed, sign-off   +13.9     0.0       +9.3      1         0      9,589.4
3.0   c480752      release build      +13.9     0.0       +9.3      1         0      9,589.4
18a   2b985bc      routed, flow       +9.2      0.0       +9.1      --        --     --
18    44c030c      routed, sign-off   +5.1      0.0       +9.2      7         0      9,517.2
4.0   1cab058      release build      +5.1      0.0       +9.2      7         0      9,517.2
21    2e622fa      routed, sign-off   +17.2     0.0       +9.3      36        0      9,384.0
5.0   9e4ba94      release build      +17.2     0.0       +9.3      36        0      9,384.0
====  ===========  =================  ========  ========  ========  ========  =====  ===============

Runs 05 to 08 follow the reading of run 04. Run 05 tried registers that store
their complement and set FFT_WIDTH to 18 (synthesis cell area above), run 06
measured stuck-at coverage, run 07 answered the mutant survivors, and run 08
is the closing layout (``08_closure.rst``, worst endpoints in
``08_worst_paths.rst``). ``signoff.csv`` held the figures of run 08's
sign-off, written with ``--record``, until release 2.0. The release build (row 1.0) rebuilt run
08's layout from a clean checkout of 1c62114 and passed sign-off with the
release bars (``doc/release_1.0.rst``). ``netlist_checks.rst`` records the
gate-level checks of the netlists.

Run 09 is the metal-only ECO of release 1.1 on release 1.0's routed database: 13 spare cells rewired and 22 nets routed again,
with no global route of its own, so it has no overflow figure. Its commit is
the last change of the ECO script. Its sign-off figures were written with
``--record`` under ``brodick_cfr_eco1`` (``signoff.csv`` at bf15310), beside
release 1.0's, which were renewed once the SRAM power was read at the
specification's figures (43.3 mW). The release build (row 1.1) rebuilt
release 1.0's layout and the ECO from a clean checkout and passed sign-off on
both with the release bars (release note 1.1).

Runs 10 to 12 are release 2.0, the base-layer revision for test. Run 10 is the
first layout of the new RTL, with the trial outlines that found the macro pin
access, the observe XORs and the bank bands; its row is the first whole
sign-off run, whose only failure was the record. Run 11 is the closing layout
of the frozen RTL (worst endpoints in ``11_worst_paths.rst``), and
``signoff.csv`` holds its figures, written by ``make signoff-record``. Run 12
is its stuck-at grading against the 98% bar. From release 2.0 the overflow
column counts the gcell edges over their adjusted capacity at the end of
global routing, every one with free tracks. The release build (row 2.0)
rebuilt run 11's layout byte for byte from a clean checkout and passed
sign-off with the release bars (release note 2.0).

Runs 13 to 15 are release 3.0, the 1.25 GHz grade on release 2.0's RTL. From
run 13 on, WNS, TNS and hold are those of the 1.25 GHz grade at 800 ps (the
1.0625 GHz grade's setup is in the run records). Run 13 is the trial: the
frozen RTL synthesized for 800 ps and placed with release 2.0's flow, timed
under ideal clocks at detailed placement (``13_trial_800ps.rst``). Run 14
built three layouts (``14_release3_closure.rst``): 14a at default synthesis
effort, whose routed utilization was over the check's bound and which was
only timed by the flow, 14b at high effort, signed off under both grades but
failing the CI constraint check, and the closing layout, whose figures
``signoff.csv`` holds under ``brodick_cfr`` and ``brodick_cfr_1250``, written
by ``make signoff-record``. Runs 13 and 14a were built from the sources of
94b012d, whose grade constraints they introduced, with the make include of
the next tools commit; run 13's synthesis still read the functional
constraints. Run 14b was built from the sources of 36dd6b1. Run 15 is the stuck-at grading of the closing layout. The release
build (row 3.0) rebuilt run 14's layout from a clean checkout and passed
sign-off under both configurations with the release bars (release note 3.0).


Runs 16 to 19 are release 4.0, power recovery by clock gating. Run 16 is the
power breakdown of release 3.0's sign-off runs at both grades
(``16_power_release3_1062.rst`` and ``16_power_release3_1250.rst``, written
by ``scripts/power_groups.py``). Run 17 is the trial of clock-tree settings on
the placed layout of the gated RTL (``17_clock_tree_trial.rst``, ``make
cts-trial``). Run 18 built three layouts of the gated RTL
(``18_release4_closure.rst``): 18a with the gates of engine registers behind
the engine gate, routed and timed by the flow and measured by a sign-off
power run, 18b placed only, for the trial, and the closing layout, whose
figures ``signoff.csv`` holds under both configurations, written by ``make
signoff-record``. Its power before and after, hold buffers and worst paths
are in ``18_power_1062.rst``, ``18_power_1250.rst``,
``18_hold_buffers.rst`` (and ``18_hold_buffers_release3.rst``) and
``18_worst_paths.rst``. Run 19 is the stuck-at grading of the closing
layout. From run 18 on, the table's WNS and hold are still the 1.25 GHz
grade's.

Run 20 opens release 5.0, at-speed test. It is the first transition grading
of release 4.0's routed netlist (``20_transition_release4.rst``, ``make
transition``), made before any layout of the release, so it has no row in the
table. Its last section grades the same netlist again with the SAT solver
behind PODEM. Run 21 is the closing layout (``21_release5_closure.rst``):
release 4.0's netlist with the chains stitched by gate domain and the macro
clock buffers moved to their register leaves, built from the stitch stage
on. ``signoff.csv`` holds its figures under both configurations, written by
``make signoff-record``. Its chains, hold buffers, power and worst paths are
in ``21_chains.rst``, ``21_hold_buffers.rst``, ``21_power_1062.rst``,
``21_power_1250.rst`` and ``21_worst_paths.rst``. Run 22
(``22_transition_release5.rst``) grades the routed netlist of run 21, the
layout with chains by gate domain, in the same way, and gives its stuck-at
figure. It then fits the launch-toggle cap to the power of measured capture
windows and grades the netlist again at the new cap with low-toggle loads.
Run 23 is the first set of simulations with the layout's delays
(``23_delay_annotated_release4.rst``), made on release 4.0's routed layout
while run 21 was built; its later sections give the first release 5.0
build's runs on run 21's layout, the two misses of that build, and their
causes and fixes. The release build (row 5.0) rebuilt run 21's layout with
the same bytes from a clean checkout of 9e4ba94, passed both sign-off
configurations and every own check, and took 106.5 minutes alone (release
note 5.0). A first release 5.0 build, from bc1c897 with parts run again up
to c8a7c31, had passed sign-off but missed the two delay-annotated checks
that 9e4ba94 fixes.
