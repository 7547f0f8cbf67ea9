===========
Brodick-CFR
===========

Brodick-CFR is a frequency-domain clip-and-filter crest factor reducer for one
transmit path of the radio SoC. Samples from the carrier combiner are cut into
256-sample windows with half overlap, cleaned twice by clipping, FFT, per-bin
weighting, inverse FFT and subtraction, and passed on to the DPD block at up to
265.6 MS/s. The block is one flat level in ASAP7 at 1.0625 GHz, with ten SRAM
macros, a memory bypass for scan around each, and 57,613 cells after
synthesis (release 2.0).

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
