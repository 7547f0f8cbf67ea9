// Small two-clock scan netlist for the transition self-test
module faultsim_transition (clk_core, clk_axi, scan_en, scan_mode, scan_in, scan_out, a, b, y);
  input clk_core;
  input clk_axi;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input a;
  input b;
  output y;

  wire c0_qn;
  wire c0_q;
  wire c1_qn;
  wire t_low;
  wire ce_qn;
  wire g_clk;
  wire r_qn;
  wire r_late;
  wire obs_qn;
  wire g2_clk;
  wire r2_qn;
  wire r2_late;
  wire obs2_qn;
  wire ab;
  wire in_qn;
  wire a0_qn;
  wire a0_late;
  wire a0_copy;
  wire cax_qn;
  wire next_qn;
  wire cax2_qn;

  // A flop that toggles at every core pulse, seen by the next one
  SDFHx1_ASAP7_75t_R u_c0 (.CLK(clk_core), .D(c0_qn), .SE(scan_en), .SI(scan_in[0]), .QN(c0_qn));
  INVx1_ASAP7_75t_R u_inv (.A(c0_qn), .Y(c0_q));
  SDFHx1_ASAP7_75t_R u_c1 (.CLK(clk_core), .D(c0_q), .SE(scan_en), .SI(c0_qn), .QN(c1_qn));
  BUFx2_ASAP7_75t_R u_out (.A(c1_qn), .Y(y));

  // Gate open at the launch only when u_ce is loaded with 0, and always open at the capture
  TIELOx1_ASAP7_75t_R u_tie (.L(t_low));
  SDFHx1_ASAP7_75t_R u_ce (.CLK(clk_core), .D(t_low), .SE(scan_en), .SI(c1_qn), .QN(ce_qn));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(ce_qn), .SE(scan_en), .GCLK(g_clk));
  SDFHx1_ASAP7_75t_R u_r (.CLK(g_clk), .D(r_qn), .SE(scan_en), .SI(ce_qn), .QN(r_qn));
  BUFx2_ASAP7_75t_R u_rbuf (.A(r_qn), .Y(r_late));
  SDFHx1_ASAP7_75t_R u_obs (.CLK(clk_core), .D(r_late), .SE(scan_en), .SI(r_qn), .QN(obs_qn));

  // Gate shut in every pulse of the capture
  ICGx1_ASAP7_75t_R u_gate2 (.CLK(clk_core), .ENA(t_low), .SE(scan_en), .GCLK(g2_clk));
  SDFHx1_ASAP7_75t_R u_r2 (.CLK(g2_clk), .D(r2_qn), .SE(scan_en), .SI(obs_qn), .QN(r2_qn));
  BUFx2_ASAP7_75t_R u_r2buf (.A(r2_qn), .Y(r2_late));
  SDFHx1_ASAP7_75t_R u_obs2 (.CLK(clk_core), .D(r2_late), .SE(scan_en), .SI(r2_qn), .QN(obs2_qn));

  // Set only by inputs, which hold through the capture
  AND2x2_ASAP7_75t_R u_pin (.A(a), .B(b), .Y(ab));
  SDFHx1_ASAP7_75t_R u_in (.CLK(clk_core), .D(ab), .SE(scan_en), .SI(obs2_qn), .QN(in_qn));

  // Launched by clk_axi, captured by clk_core one core period later
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(clk_axi), .D(a0_qn), .SE(scan_en), .SI(scan_in[1]), .QN(a0_qn));
  BUFx2_ASAP7_75t_R u_abuf (.A(a0_qn), .Y(a0_late));
  SDFHx1_ASAP7_75t_R u_cax (.CLK(clk_core), .D(a0_late), .SE(scan_en), .SI(in_qn), .QN(cax_qn));
  SDFHx1_ASAP7_75t_R u_next (.CLK(clk_core), .D(cax_qn), .SE(scan_en), .SI(cax_qn), .QN(next_qn));
  BUFx2_ASAP7_75t_R u_abuf2 (.A(a0_qn), .Y(a0_copy));
  SDFHx1_ASAP7_75t_R u_cax2 (.CLK(clk_core), .D(a0_copy), .SE(scan_en), .SI(next_qn), .QN(cax2_qn));

  // Chain ends
  AND2x2_ASAP7_75t_R u_out_gate0 (.A(cax2_qn), .B(scan_mode), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R u_out_gate1 (.A(a0_qn), .B(scan_mode), .Y(scan_out[1]));
endmodule
