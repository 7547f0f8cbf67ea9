===========
Brodick-CFR
===========

Brodick-CFR is a frequency-domain clip-and-filter crest factor reducer for one
transmit path of the radio SoC. Samples from the carrier combiner are cut into
256-sample windows with half overlap, cleaned twice by clipping, FFT, per-bin
weighting, inverse FFT and subtraction, and passed on to the DPD block at up to
265.6 MS/s, or 312.5 MS/s in the faster grade. The block is one flat level in
ASAP7, one layout for two speed grades, 1.0625 GHz and 1.25 GHz, with ten
SRAM macros, a memory bypass for scan around each, and 54,506 cells after
synthesis (release 5.0).

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   test_program
   design_review
   release_1.0
   release_1.1
   release_2.0
   release_3.0
   release_4.0
   release_5.0
