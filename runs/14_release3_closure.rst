Run 14: closing layout of release 3.0
=====================================

This is the layout of the 1.25 GHz grade on release 2.0's RTL and outline,
signed off under both grades' configurations. Three layouts were built on
the way, each from synthesis to GDS with the flow of its commit, and none
needed an ECO round. ``make signoff-record`` on the last one gave::

    SIGNOFF PASS brodick_cfr: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS brodick_cfr_1250: 30 passed; not applicable: frozen, antenna, levels, record

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - synthesis (um2)
     - routed
     - result
   * - 14a
     - release 2.0's outline kept (``die_size``), scan_mode free in the flow
       constraints, synthesis for 800 ps at default effort
     - 11,697.9
     - 54.55%
     - flow setup +14.2 ps, hold +4.4 ps; utilization 0.05 points over the
       floorplan check's 54.5%
   * - 14b
     - synthesis at high effort
     - 11,509.8
     - 53.86%
     - both grades signed off but for the views and the record (1.25 GHz:
       setup +8.6 ps, hold +9.5 ps; 1.0625 GHz: +119.7 ps, +9.5 ps); the
       CI constraint check failed on 11 unconstrained endpoints
   * - 14c
     - scan_mode constrained in the flow, synthesis at maximum effort with
       the area goal
     - 11,366.7
     - 53.65%
     - closed, both grades signed off

Layout 14b took scan_mode off the case analysis of the flow constraints with
a false path, so that repair times the capture paths through the bypass
banks (design review, row 41). The false path also left the enables of the
ten bank clock gates and the TAP's gate without a check, and the CI check
of the placed layout failed::

    Warning: There is 1 input port missing set_input_delay.
      scan_mode
    Warning: There are 11 unconstrained endpoints.
      u_fwd_delay128.u_bypass.u_bank_gate.u_icg/ENA
      ...
      u_tap.u_dr_gate.u_icg/SE

scan_mode now has an input delay, ten periods for setup and no hold check.
That changed synthesis's choice at high effort: it kept its medium-effort
build, 11,682 um2, which routed at 54.52%. Synthesis builds at several
efforts and keeps the best by its rating of period and area, while the
layout's budget is area. At maximum effort with the area goal it gives
11,367 um2, 2 ps short by its estimate, and repair closes the rest.

Timing by mode and grade
------------------------

From the sign-off runs (5% derates and the clock uncertainties, extracted
parasitics, propagated clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 941 ps
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - setup at SS, func, capture, mbist
     - +32.4 ps
     - +128.1 ps
     - +13.9 ps
   * - setup at SS, shift
     - +1.80 ns
     - +1.79 ns
     - +1.79 ns
   * - hold at FF, every mode
     - +8.8 ps
     - +9.3 ps
     - +9.3 ps
   * - hold at SS, every mode
     - +21.2 ps
     - +32.0 ps
     - +32.0 ps
   * - clock slew at TT
     - 41.0 ps
     - 27.5 ps
     - 27.5 ps
   * - port registers against the mean arrival
     - 17.6 ps
     - 19.3 ps
     - 19.3 ps

Hold does not depend on the period, so both grades give the same hold
figures on the one layout. The worst endpoints of every mode for both grades
and the worst bank ends are in ``14_worst_paths.rst``.

The faster grade's repair times capture with func, so the bank inputs that
missed by up to 115.4 ps on release 2.0's netlist (run 13) are closed:
the worst bank ends are +23.8 ps at ``u_inv_delay64.u_bypass.bank[30]`` (+165.0 ps at 941 ps) (setup, capture at SS, 1.25 GHz) and
+10.5 ps at the scan input of ``u_fwd_delay128.u_bypass.bank[60]`` (hold, capture at FF).

Cells, area and thresholds
--------------------------

Synthesis gives 57,561 cells (release 2.0: 57,613) and 11,366.7 um2 with the
macros. The clock tree stage's setup repair inserts 1,900 buffers (release
2.0: 309) and its hold repair 1,982 (1,217), and global routing and routing
add 88 hold buffers. Which paths the hold buffers sit on was not broken down.
The routed layout holds 64,666 cells, 53.65% of the core, 43.3% of them LVT
and none SLVT, so no threshold swap was made and the hold rule of design
review row 42 was not exercised. The floorplan check plans 53.6% from the
placed cells.

.. list-table:: SLVT by unit (routed)
   :header-rows: 1

   * - unit
     - SLVT cells
   * - every unit
     - 0 of 64,666

Global routing ended with one gcell edge over its adjusted capacity, with
free tracks, and the router left no marker.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - 1.0625 GHz grade
     - 1.25 GHz grade
   * - power at the workload (SRAMs)
     - 42.9 mW (13.7 mW)
     - 44.1 mW (13.7 mW)
     - 51.9 mW (16.1 mW)
   * - static drop, VDD / VSS (limit 2.4%)
     - 0.93% / 1.06%
     - 1.00% / 0.96%
     - 1.18% / 1.13%

The worst point of each rail lies at the pin corner of a 32-word delay
line, as in release 2.0. Why VDD's drop rose in release 2.0 is explained in
the integration notes (section Power): the release 1.0 layout, built again
from 1c62114 and analysed with the same sign-off command, puts its worst VDD
point at the same macro at 2.95 mV, with the macro's clock buffers beside
its pins; from release 2.0 the bypass bank takes those rows, and the buffers
stand with the bank's clock gate in the first row past the macro.

Hand-off views
--------------

``make check-views`` passes on this layout, every figure within 1.1 ps
(1% allowed on figures over 100 ps). On layout 14b it failed once: the
out_ready setup arc for falling data was 2.2 ps (slow) and 2.4 ps (fast)
under the layout::

    VIEWS FAIL: slow samples out: out_ready setup clk_core rise fall: model 51.67 ps, layout 53.87 ps

The model writer took the path with the latest arrival
(``u_output.fifo_count[2]``, data falling at D, 17.9 ps setup) instead of
the worst slack (``fifo_count[1]``, data rising at D, 30.1 ps setup, 10 ps
earlier). On layout 14c the logic behind out_ready came out otherwise and
the arc is exact, but the model writer can do this again on any input, and
the check on every layout is what catches it (design review, row 49).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - cells, synthesis
     - 57,613
     - 57,561
   * - cells placed, spares included
     - 63,039
     - 64,666
   * - cell area, routed
     - 9,331.8 um2
     - 9,589.4 um2
   * - die
     - 189.432 x 135.540 um (25,676 um2)
     - the same
   * - utilization, routed
     - 52.59%
     - 53.65%
   * - LVT and SLVT share
     - 30.5%, 0%
     - 43.3%, 0%
   * - wire length
     - 309,463 um
     - 313,335 um
   * - stuck-at test coverage
     - 98.22% (run 12)
     - 98.24% (run 15)

What was not checked
--------------------

The flow's own timing after the final stage read setup +10.9 ps and hold
+9.7 ps at 800 ps, and sign-off's is the figure above. The bank paths in func
and mbist were not timed with the case value lifted (``make bank-paths``) on
this layout. Macro power and the drop rest on the specification's SRAM
figures and are estimates.
