// Small scan netlist for the fault simulator's self-test
module faultsim_selftest (clk, scan_en, scan_mode, scan_in, scan_out, a, b, c, f, g, y, z, w, v, u);
  input clk;
  input scan_en;
  input scan_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input a;
  input b;
  input c;
  input f;
  input g;
  output y;
  output z;
  output w;
  output v;
  output u;

  wire n_and;
  wire n_or;
  wire n_mix;
  wire q0n;
  wire q1n;
  wire q0n_held;
  wire t_high;
  wire n_dead;
  wire a_n;
  wire n_never;
  wire n_we;
  wire [31:0] ram_q;
  wire n_mac;
  wire ns_qn;
  wire f_or_g;
  wire g_late;
  wire g_later;
  wire f_n;

  // Capture logic and the chain
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(q0n), .Y(n_and));
  OR2x2_ASAP7_75t_R u_or (.A(n_and), .B(b), .Y(n_or));
  XOR2x2_ASAP7_75t_R u_xor (.A(c), .B(q1n), .Y(n_mix));
  SDFHx1_ASAP7_75t_R u_q0 (.CLK(clk), .D(n_or), .SE(scan_en), .SI(scan_in[0]), .QN(q0n));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(q0n), .Q(q0n_held));
  SDFHx1_ASAP7_75t_R u_q1 (.CLK(clk), .D(n_mix), .SE(scan_en), .SI(q0n_held), .QN(q1n));
  AND2x2_ASAP7_75t_R u_out_gate (.A(q1n), .B(scan_mode), .Y(scan_out[0]));

  // Tied input and a dead end
  TIEHIx1_ASAP7_75t_R u_tie (.H(t_high));
  AND2x2_ASAP7_75t_R u_tied (.A(c), .B(t_high), .Y(y));
  INVx1_ASAP7_75t_R u_dead (.A(n_or), .Y(n_dead));

  // Redundant term: a and not a
  INVx1_ASAP7_75t_R u_red_inv (.A(a), .Y(a_n));
  AND2x2_ASAP7_75t_R u_red_and (.A(a), .B(a_n), .Y(n_never));
  OR2x2_ASAP7_75t_R u_red_or (.A(n_never), .B(q1n), .Y(z));

  // Black-box macro
  BUFx2_ASAP7_75t_R u_we (.A(b), .Y(n_we));
  fakeram7_256x32 u_ram (.clk(clk), .rd_out(ram_q), .wd_in(), .addr_in(), .we_in(n_we), .ce_in());
  AND2x2_ASAP7_75t_R u_mac_and (.A(ram_q[0]), .B(c), .Y(n_mac));
  BUFx2_ASAP7_75t_R u_w (.A(n_mac), .Y(w));

  // Flop off the chain
  DFFHQNx1_ASAP7_75t_R u_ns (.CLK(clk), .D(a), .QN(ns_qn));
  AND2x2_ASAP7_75t_R u_ns_and (.A(ns_qn), .B(c), .Y(v));

  // Needs one backtrack: the cheaper way to set the OR, f at 1, blocks the AND
  BUFx2_ASAP7_75t_R u_bt_buf0 (.A(g), .Y(g_late));
  BUFx2_ASAP7_75t_R u_bt_buf1 (.A(g_late), .Y(g_later));
  OR2x2_ASAP7_75t_R u_bt_or (.A(f), .B(g_later), .Y(f_or_g));
  INVx1_ASAP7_75t_R u_bt_inv (.A(f), .Y(f_n));
  AND2x2_ASAP7_75t_R u_bt_and (.A(f_or_g), .B(f_n), .Y(u));
endmodule
