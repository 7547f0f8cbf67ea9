rtl/cfr_pkg.sv
rtl/cfr_mult_pipe.sv
rtl/cfr_rsqrt_table.sv
rtl/cfr_clipper.sv
tests/unit/cfr_clipper_tb.sv
