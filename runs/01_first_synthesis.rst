Run 01: first synthesis and placement of the whole block
=========================================================

The first synthesis of the complete RTL (commit f71ba61) gave 64,708 cells at
FFT_WIDTH = 20, against the specification's estimate of 52,000. The two FFTs
are most of the difference: each came out near 19,000 cells where the plan
counted 13,000. The clipper took 8,945 cells against 7,000.

Cells by unit
-------------

=================  =======  ======================
unit               cells    plan estimate
=================  =======  ======================
u_fft_dit          19,314   13,000
u_fft_dif          19,018   13,000
u_clipper           8,945    7,000
u_iteration         3,527    2,500
(top level)         2,656    --
u_bin_weight        2,370    2,500
u_input             2,265    1,500
u_output              796    1,000
u_regs                625    2,500 (with the mask port)
u_capture             576      450
ten SRAM wrappers  3,525    1,000 (with clock gates and synchronizers)
u_mbist               384    3,500 (with the collars, counted in the wrappers)
u_subtract            278    1,200
u_tap                 254      600
u_mask_port           166    --
total              64,708   49,000 before scan and repair
=================  =======  ======================

Every register costs about two cells, because the kit's scan flop has only an
inverted output and synthesis keeps each register's polarity with an inverter.

FFT width
---------

The whole block was synthesized at three widths, with everything else fixed:

===========  ========  ==========================================================
FFT_WIDTH    cells     note
===========  ========  ==========================================================
18           60,326    bench passes, same output on every bench vector; the FFT
                       self-test with full-scale noise overflows inside the forward
                       FFT (round-trip peak error over its bound)
20           64,708    no stage can overflow at any clip level
22           66,813
===========  ========  ==========================================================

Width 18 comes nearest to 52,000 cells, but the forward FFT grows 16-bit noise
to 20 bits in its first four stages before any halving, so at 18 bits it
saturates whenever the clipping noise in a window is large, for example at a
clip level of zero (the reset value) or with a deep clip of a full-scale
signal. We keep 20, the smallest width at which no stage can overflow at any
clip level, and take the cells back from the FFTs' structure instead.

Placement
---------

The flow ran through detailed placement in 26 s on 8 threads (synthesis 8 s).

============================  ================================
die                           200.39 x 143.37 um (1.398:1)
planned utilization           52.9% (with 10% repair allowance)
placed utilization            49.5%
cells at detailed placement   66,786, SLVT 0%
cell area / macro area        10,149.5 / 3,341.0 um2
scan                          12,139 flops swapped, 16 chains of 759
setup, functional mode        WNS +39.1 ps, TNS 0
hold (ideal clocks)           +20.3 ps
============================  ================================

Placed timing is within the specification's margin (no worse than -47 ps), so
the netlist is accepted as the trial netlist. Not yet run: the clock tree,
routing, and timing in the other three modes after placement.
