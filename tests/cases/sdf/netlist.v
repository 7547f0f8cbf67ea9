// Small netlist for the checks of scripts/sdf_runs.py: a reset synchronizer
// whose first stage reads rst_core_n through a buffer, and a tie cell
module small (clk_core, rst_core_n, d, q);
 input clk_core;
 input rst_core_n;
 input d;
 output q;

 wire rst_buffered;
 wire meta_qn;
 wire meta_q;
 wire data_qn;
 wire tie_high;

 BUFx2_ASAP7_75t_R input1 (.A(rst_core_n),
    .Y(rst_buffered));
 DFFHQNx1_ASAP7_75t_L \u_sync.meta$_DFF_P_  (.CLK(clk_core),
    .D(rst_buffered),
    .QN(meta_qn));
 INVx1_ASAP7_75t_R _1_ (.A(meta_qn),
    .Y(meta_q));
 DFFHQNx1_ASAP7_75t_L \u_data.q$_DFF_P_  (.CLK(clk_core),
    .D(meta_q),
    .QN(data_qn));
 INVx1_ASAP7_75t_R _2_ (.A(data_qn),
    .Y(q));
 TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
endmodule
