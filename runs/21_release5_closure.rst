Run 21: closing layout of release 5.0
=====================================

This is release 4.0's netlist on release 4.0's outline and pin table, with
the chains stitched again by clock-gate domain and the macro clock buffers
moved to their register leaves. The flow ran from the stitch stage on the
placement of release 4.0 (synthesis, floorplan and global placement are
unchanged, since their inputs are), with the sources of 2e622fa, and closed
without an ECO round. ``make signoff-record``'s two runs on it gave::

    SIGNOFF PASS brodick_cfr: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS brodick_cfr_1250: 30 passed; not applicable: frozen, antenna, levels, record

Chains by gate domain
---------------------

Inside each band, one band per chain, the flops of one gate domain are
stitched in a row and the domains follow each other by their centroid. The
stitch stage reports 379 groups of one domain in one band over 17 bands, and
367 changes of gate domain along the chains, against 3,454 in release 4.0
(``runs/21_chains.rst``, from ``make chain-report``). A first try with two
bands per chain, as the serpentine had before, gave 612 changes for the same
wire length, so one band per chain was kept. Lengths are 662 and 663 flops
(spread 0.15%), one lockup latch sits where chain 15 passes from clk_core to
clk_axi, and no chain ends on a synchronizer's first stage (check-floorplan,
sign-off crossings).

The chains are longer. Cell to cell they measure 32.3 mm against 18.8 mm,
and the routed nets into the scan inputs 69.0 mm against 51.3 mm.
``make capture-tracks`` read the global route before detailed routing::

    before: 768 capture bus nets, 23,789 um at global route against 22,726 um of half perimeter, 140 longer than 1.5 times it, worst 8.14 (net16740)
    before: routing demand 558,258 of 3,253,358 (17.16%), overflow H 1 / V 0 / total 7 gcell edges, wire 431,888 um
    after: 768 capture bus nets, 23,845 um at global route against 22,789 um of half perimeter, 123 longer than 1.5 times it, worst 5.85 (net16478)
    after: routing demand 590,159 of 3,253,377 (18.14%), overflow H 1 / V 0 / total 36 gcell edges, wire 455,732 um

The 36 edges all have free tracks, and detailed routing left no marker.

Hold buffers
------------

``make hold-buffers`` (``runs/21_hold_buffers.rst``, release 4.0's in
``runs/18_hold_buffers.rst``):

.. list-table::
   :header-rows: 1

   * - hold buffers
     - release 4.0 (run 18)
     - release 5.0
   * - shift
     - 1,712
     - 101
   * - of them between gate domains
     - 1,653
     - 23
   * - functional and capture
     - 522
     - 498
   * - SRAM interface
     - 1,106
     - 937
   * - several modes
     - 61
     - 75
   * - total
     - 3,401
     - 1,611

The shift target of at most 500 is met. Of the shift buffers 62 now pad
paths inside one domain and 16 pad scan_in. The SRAM interface takes 126
buffers between clock domains (release 4.0: 20), where the macros' clock now
comes later by the wire from its buffer to the pin.

Late mask read registers
------------------------

Release 4.0's worst path at 800 ps (+5.1 ps) launched from the mask read
registers ``u_mask0.eng_rdata``, whose clock came 52 ps after its capture
clock. A timing report of that path on release 4.0's routed layout showed the
launch clock through ``clkbuf_6_11__f_clk_core`` and ``clkbuf_leaf_107``, and
a report of all leaves of clk_core at SS put the latest 14 leaves (312 to
319 ps, against a mean of 287 ps) under exactly the nets that the macro clock
buffers hang on. The tree stage had put each macro's buffer at the macro pin
and fed it from the net that feeds the nearest register leaf, so that net
carried up to 65 um of wire (``clk_macro4037``, 65.1 um on
``clknet_6_11__f_clk_core``; five buffers on ``clknet_6_0__f_clk_core`` at 23
to 50 um). The tree builder had balanced the tree without those wires, and
the leaves nearest the macros, which clock their read registers, came out
late.

The buffer now stands beside the nearest leaf buffer and drives the wire to
the macro itself, so the feed net only gets a short stub. The mean clk_core
arrival at the tree stage fell from 306.4 to 280.1 ps, and on the routed
layout the worst path at 800 ps has +17.2 ps (``u_clipper.power[1]`` to
``u_clipper.clipping[6]``, skew -7.8 ps); the mask read registers are off the
list (``runs/21_worst_paths.rst``). The tree builder also made a smaller tree
(463 buffers for clk_core, 409 leaves, against 767 and 639).

Before and after
----------------

Release 4.0 is run 18 with its ``make signoff-record`` runs. Power by group
comes from ``scripts/power_groups.py`` on the sign-off runs
(``runs/21_power_1062.rst`` and ``runs/21_power_1250.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 18)
     - release 5.0
   * - workload power, 1.0625 / 1.25 GHz (mW)
     - 38.94 / 45.80
     - 38.62 / 45.42 (goals 40.6 / 47.7)
   * - clock tree cells, power at 1.0625 GHz
     - 877, 4.95 mW
     - 571, 4.42 mW
   * - hold buffers
     - 3,401
     - 1,611
   * - cell area (um2), routed utilization
     - 9,517.2, 53.35%
     - 9,384, 52.80%
   * - setup at SS, func, capture, mbist, 1.0625 GHz
     - +124.6, +124.3, +124.6 ps
     - +123.7, +125.2, +123.7 ps
   * - setup at SS, func, capture, mbist, 1.25 GHz
     - +5.1 ps in each
     - +17.2 ps in each
   * - setup at SS, shift
     - +1.80 ns
     - +1.79 ns
   * - hold at FF, every mode, both grades
     - +9.2 ps
     - +9.3 ps
   * - clock-gate enables at 800 ps, setup at SS / hold at FF
     - +70.7 / +64.1 ps
     - +66.3 / +66.2 ps
   * - insertion at SS, clk_core (sign-off's mean at port registers)
     - 283.3 ps
     - 259.6 ps
   * - clock slew at TT, port register skew at SS
     - 27.6, 11.5 ps
     - 29.5, 7.0 ps
   * - static drop, VDD / VSS, 1.0625 / 1.25 GHz
     - 0.58% / 0.93%, 0.68% / 1.10%
     - 0.50% / 0.50%, 0.59% / 0.59%
   * - scan bypass banks at 800 ps, setup / hold (make bank-paths)
     - +25.1 / +38.7 ps
     - +22.9 / +37.1 ps

Insertion at SS is back at release 3.0's 260.9 ps, which release 4.0 missed
by 22 ps (design review, rows 58 and 65). ``make check-layout`` reads
260.9 ps at SS and 152.7 ps at FF for clk_core, with clk_axi +1.8 and
-2.1 ps from it. Die area (25,676 um2), outline, pin table and the SLVT share
(none) are those of release 4.0.

``make bank-paths`` timed the bank D inputs with scan_mode's case value
lifted, at both grades' constraints. The three modes give the same paths; at
800 ps::

    bank-paths: func    slow setup    +22.9 ps at u_inv_delay64.u_bypass.bank[4]$_DFF_P_/D from u_fft_dit.u_w16b.u_clamp.out_re[4]$_DFF_P_/QN (540 bank inputs)
    bank-paths: func    fast hold     +37.1 ps at u_inv_delay64.u_bypass.bank[54]$_DFF_P_/D from u_inv_delay64.u_collar.command[9]$_DFF_P_/QN (540 bank inputs)

At 941 ps the worst setup end is the same at +164.0 ps, and hold is the
same.

What failed or was not checked
------------------------------

The power figures are at TT with the locked workload, as in release 4.0.
The chains' wire length grew by 17.7 mm routed, which the congestion report
absorbs but which no target bounds. The macros' clocks now arrive later than
their registers by the wire from the buffer; sign-off times the SRAM
interface at both corners, but the shift of 126 hold buffers to the macro
interface was not traced path by path.
