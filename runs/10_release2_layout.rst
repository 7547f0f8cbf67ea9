Run 10: first release 2.0 layout
================================

Release 2.0 adds the memory bypass for scan to the ten SRAM wrappers and takes
STATUS.CLIP_SEEN into the RTL (plan, section RTL freeze). This run took the
new RTL through the flow from synthesis, derived the outline again, and found
three hazards on the way: the macro pins' access, the structure of the
observe XORs, and the place of the mask banks. Each was fixed at its cause
before the closing layout (run 11).

Synthesis and outline
---------------------

Release 1.1 is the synthesis of release 1.0 (FFT width 18, registers kept as
written). Cells by unit from ``build/flow/reports/synth_units.rpt``:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - release 2.0 (first)
     - release 2.0 (kit XORs)
   * - ``u_fft_dif``, ``u_fft_dit``
     - 30,168
     - 30,420
     - 29,716
   * - ``u_clipper``
     - 8,943
     - 8,909
     - 8,760
   * - six delay-line wrappers
     - 2,062
     - 5,231
     - 5,181
   * - ``u_sig0``, ``u_sig1``, ``u_mask0``, ``u_mask1``
     - 1,364
     - 2,459
     - 2,369
   * - top level
     - 2,539
     - 249
     - 235
   * - total (cells, registers)
     - 55,995, 10,082
     - 58,636, 10,624
     - 57,613, 10,624

The 542 new registers are the 540 bank flops and the two CLIP_SEEN flops.
The read-data muxes now sit in the wrappers, which is why the top level
shrank and the wrappers grew by more than the bypass itself. Cell area at the
floorplan went from 7,802.9 to 8,116.8 um2 (+314 um2, the plan estimated
335). With the spare cells counted (0.7%) the floorplan derives::

    floorplan: cells 8116.8 um2, scan growth 770.0 um2, allowance 6.5%, macros 3341.0 um2
    floorplan: die 189.864 x 135.810 um, core 185.544 x 131.490 um, planned utilization 52.9%

The die is 25,785 um2 against the specification's 26,050. The chains came
out at 16 of 660 flops (10,560 in all, one lockup latch). The first layout
routed with 0 router markers, and the first whole sign-off run
(``build/signoff/r2g``) passed every check but ``record``, whose figures
were release 1.x's: setup +31.1 ps at SS, hold +9.6 ps at FF, 43.3 mW,
52.72% routed.

Macro pins and the outline
--------------------------

The floorplan first snapped each macro to the site grid with every pin's
middle on an M4 track and an M3 and an M5 track across it. To see whether
that made the pins independent of the outline, a trial grew the outline to
190.512 x 136.080 um (utilization 0.5265 in a copy of the settings). It did
not: detailed routing ended with 628 violations at ``u_fwd_delay128`` and
``u_inv_delay128``::

     53 violation type: Corner Spacing
    102 violation type: Lef58EolKeepOut
    105 violation type: Lef58SpacingEndOfLine
    289 violation type: Metal Spacing
     78 violation type: Short

The routed nets show the cause. In the clean layout the router reached
``rdata_out[0]`` of ``u_fwd_delay128`` with a V4 via at the pin's outer edge
and its minimum-area M4 patch outside the macro::

    + ROUTED M4 ( 51516 100092 ) RECT ( -60 -12 -11 12 )
    NEW M4 ( 51516 100092 ) VIA45

In the trial the M5 track crossed the pin's middle, and the patch ran 50 nm
into the macro, whose M4 VSS and VDD rails start 24 nm inside the pin::

    + ROUTED M4 ( 51852 100380 ) RECT ( 11 -12 61 12 )
    NEW M4 ( 51852 100380 ) VIA45

Run 08's 480 violations at ``u_inv_delay128`` were the same effect. The
fix blocks M5 over each macro's pin column (the pins' x span and two M5
pitches either side, over the macro's height), so the router reaches every
pin along its M4 track from outside, and keeps only the condition that each
pin's middle is on an M4 track. Both outlines then routed with no marker::

    189.864 x 135.810 um   [INFO DRT-0199]   Number of violations = 0.
    190.512 x 136.080 um   [INFO DRT-0199]   Number of violations = 0.

The grown trial put ``u_inv_delay128`` at x = 51.894 um, where the track
conditions had failed.

Observe XORs
------------

The bank bits that take a control pin were written as plain XORs in the
RTL. In the synthesized netlist 416 bank flops read a write-data pin net and
78 an XOR of two pin nets, but 46 read a copy of the pin's function that
synthesis had merged into the pin mux (AO32, AO22, or an XOR with an upstream
input). The cells that drive those 46 pins were then seen by the macro alone.
The XORs are now ``XOR2x1_ASAP7_75t_R`` cells placed in the RTL
(``cfr_scan_observe``), and all 540 bank flops read the pin nets: 416
directly and 124 through an XOR with both inputs on pin nets. Synthesis then
gave 57,613 cells, about 1,000 fewer, since the copies went away, and
8,056.1 um2 of cell area, from which the floorplan derived the outline of
release 2.0, 189.432 x 135.540 um (25,676 um2). That third outline also
routed with no router marker (run 11).

Bank placement
--------------

Left to the placer, the mask banks stood 18 to 31 um from their macros'
pins, drawn towards the weighting's read registers. Placement now holds each
bank in an 8 um band beside its macro's pins, outside the 2 um halo, by a
region that other cells may share. The floorplan check measures every bank
flop. On the layout without the bands it fails::

    FAIL bypass banks at macro pins: 540 bank flops, worst 35.3 um from their macro's pins (at most 11.0), ...

and with them it passes at 9.3 um. Setup in the flow's own timing went from
+29.7 to +21.5 ps, which the closing layout keeps (run 11).

Hold repair
-----------

Global routing's hold repair now uses the same hook as the route stage,
which mends only ends under the margin. It added 56 to 170 buffers in a
round for as many failing ends, where run 08 padded 865.

Not checked here
----------------

The grown outline was routed only to detailed routing and not signed off.
