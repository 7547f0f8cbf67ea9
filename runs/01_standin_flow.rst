Run 01: whole flow on the stand-in top
======================================

The top-level RTL did not yet instantiate the memories, so the flow was
brought up on a stand-in with the real ports of the block and the ten macros
under their real instance names (``u_sig0.u_macro`` and so on), with rough
pipelined arithmetic between them. It synthesized to 17,700 cells, 2,938 of
them registers, and ran through every stage in about 14 s on 8 threads
(synthesis 4 s, global placement 4 s).

What it decided
---------------

* ``swapMaster`` refuses DFFHQN to SDFH (ODB-0045, the pin counts differ), so
  the scan swap makes each flop anew under its name on the old nets.
* Reset ports with only a ``set_max_delay`` left the synchronizers' first
  stages as unconstrained endpoints in ``check_setup``. Each reset now also
  gets an input delay on its own clock; the bound and the hold false path stay.
* Before stitching, unconnected SI pins made 2,904 unconstrained endpoints at
  global placement. SI now reads the flop's own D until the chains are
  stitched.
* ``check_power_grid`` fails on cells that are not yet on their rows; the CI
  check judges the grid with ``-floorplanning`` at global placement.
* ``place_macro`` puts macro pins on the M4 tracks and pushed the north and
  east macros 12 nm past the core; the floorplan now steps such a macro back.
* Repair used SLVT cells (11.6%) while synthesis had none, because only the
  synthesis list barred them. Thresholds outside ``vt_list`` are now barred in
  every stage.

Figures
-------

============================  ========================
die                           135.27 x 96.66 um (1.399:1)
planned utilization           53.0%
placed utilization            51.1% (53.7% with the allowance)
cells at dplace               19,031, SLVT 0%
scan                          2,904 flops, 16 chains of 181 and 182, 1 lockup latch
setup, functional mode        WNS -85.4 ps, TNS -2,487.9 ps
check_setup, all four modes   clean
``check-floorplan``           11 passed, 0 failed
============================  ========================

The worst paths run from the stand-in's memory outputs straight into a
multiplier without a register, which the real wrappers do not have. The
placement changed between two runs with the same settings but a different
netlist around SI, from -17.5 ps to -85.4 ps, so stand-in figures say nothing
about the design.

The checker was shown to fail: a copy of the DEF with ``u_mask1`` turned to W
and moved into the corridor, ``cap_in[0]`` on the south edge, settings with M8
for signals and one chain cut to 149 flops gave 4 passed, 7 failed, exit 1;
settings asking 45% and 1.6:1 failed utilization and aspect. ``flow-ci`` with
``set_false_path -from [get_ports no_such_port]`` added to the flow constraints
stopped with "a constraint matches nothing".

Not checked: routing, the clock tree, hold at the fast corner, and
``signoff --early``, which needs the real netlist.
