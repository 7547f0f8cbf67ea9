rtl/cfr_pkg.sv
rtl/cfr_subtract.sv
tests/unit/cfr_subtract_tb.sv
