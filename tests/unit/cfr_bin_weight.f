rtl/cfr_pkg.sv
rtl/cfr_mult_pipe.sv
rtl/cfr_bin_weight.sv
tests/unit/cfr_bin_weight_tb.sv
