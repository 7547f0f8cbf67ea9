// Brodick-CFR crest factor reducer for one transmit path.
// Samples enter on in_*, are cut into 256-sample windows with 50% overlap and
// cleaned twice by one clip-and-filter engine (clipper, forward FFT, bin
// weighting, inverse FFT, subtractor); the central half of each window leaves
// on out_*. AXI4-Lite holds the settings and masks, the TAP runs MBIST, and the
// DPD capture bus passes through two core-clock stages.
module brodick_cfr (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         trst_n,

  input  logic [31:0]  in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [31:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic [191:0] cap_in,
  output logic [191:0] cap_out,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import cfr_pkg::*;

  // reset synchronizers
  logic core_rst_n;
  logic axi_rst_n;

  cfr_sync u_core_reset_sync (
    .clk(clk_core),
    .d(rst_core_n),
    .q(core_rst_n)
  );

  cfr_sync u_axi_reset_sync (
    .clk(clk_axi),
    .d(rst_axi_n),
    .q(axi_rst_n)
  );

  // datapath reset: core or AXI reset, or an MBIST run
  logic mbist_running;
  logic engine_rst_n;
  logic core_ready;

  always_ff @(posedge clk_core) begin
    engine_rst_n <= core_rst_n & axi_rst_n & ~mbist_running;
    core_ready <= core_rst_n & axi_rst_n;
  end

  // engine clock, stopped in whole frames by the stall
  logic engine_enable;
  logic clk_engine;

  logic engine_clock_enable;

  assign engine_clock_enable = engine_enable | ~engine_rst_n;

  cfr_clock_gate u_engine_gate (
    .clk(clk_core),
    .enable(engine_clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk_engine)
  );

  // registers
  logic        run;
  logic        bank_sel;
  logic [15:0] clip_level1;
  logic [15:0] clip_level2;
  logic        flush_toggle;
  logic        flush_req;
  logic        flush_busy;
  logic [1:0]  bank_in_use;
  logic        engine_active;
  logic [15:0] mbist_status;
  logic [15:0] window_count;
  logic        mbist_clear_run;
  logic        clip_seen;
  logic        status_read;
  logic        mask_req;
  logic        mask_bank;
  logic [7:0]  mask_word;
  logic        mask_write;
  logic [31:0] mask_wdata;
  logic        mask_ack;
  logic        mask_error;
  logic [31:0] mask_rdata;

  cfr_axi_regs u_regs (
    .clk(clk_axi),
    .rst_n(axi_rst_n),
    .scan_en(scan_en),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .core_ready(core_ready),
    .flush_busy(flush_busy),
    .bank_in_use(bank_in_use),
    .active(engine_active),
    .mbist_running(mbist_running),
    .mbist_status(mbist_status),
    .window_count(window_count),
    .mbist_clear_run(mbist_clear_run),
    .clip_seen(clip_seen),
    .status_read(status_read),
    .run(run),
    .bank_sel(bank_sel),
    .clip_level1(clip_level1),
    .clip_level2(clip_level2),
    .flush_toggle(flush_toggle),
    .mask_req(mask_req),
    .mask_bank(mask_bank),
    .mask_word(mask_word),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .mask_ack(mask_ack),
    .mask_error(mask_error),
    .mask_rdata(mask_rdata)
  );

  // core side of the mask window
  logic        sw_req0;
  logic        sw_req1;
  logic        sw_we;
  logic [7:0]  sw_addr;
  logic [31:0] sw_wdata;
  logic [31:0] sw_rdata0;
  logic [31:0] sw_rdata1;

  cfr_mask_port u_mask_port (
    .clk(clk_core),
    .rst_n(core_ready),
    .scan_en(scan_en),
    .bank_in_use(bank_in_use),
    .run(run),
    .bank_sel(bank_sel),
    .mask_req(mask_req),
    .mask_bank(mask_bank),
    .mask_word(mask_word),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .mask_ack(mask_ack),
    .mask_error(mask_error),
    .mask_rdata(mask_rdata),
    .flush_toggle(flush_toggle),
    .flush_req(flush_req),
    .sw_req0(sw_req0),
    .sw_req1(sw_req1),
    .sw_we(sw_we),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .sw_rdata0(sw_rdata0),
    .sw_rdata1(sw_rdata1)
  );

  // TAP and MBIST
  cfr_mbist_pkg::mbist_cmd_t [9:0] mbist_cmd;
  cfr_mbist_pkg::mbist_rsp_t [9:0] mbist_rsp;
  logic        mbist_start;
  logic [15:0] mbist_tap_status;
  logic        mbist_tap_status_valid;

  cfr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .mbist_start(mbist_start),
    .mbist_status(mbist_tap_status),
    .mbist_status_valid(mbist_tap_status_valid)
  );

  cfr_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_start(mbist_start),
    .mbist_running(mbist_running),
    .mbist_clear_run(mbist_clear_run),
    .mbist_status(mbist_status),
    .tap_status(mbist_tap_status),
    .tap_status_valid(mbist_tap_status_valid),
    .mbist_cmd(mbist_cmd),
    .mbist_rsp(mbist_rsp)
  );

  // input, iteration control and output
  logic        in_word_valid;
  logic [63:0] in_word_data;
  logic        in_word_ready;
  logic        out_word_valid;
  logic [63:0] out_word_data;
  logic        out_word_ready;
  logic        out_busy;
  logic [1:0]  window_bank_in_use;

  cfr_input u_input (
    .clk(clk_core),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .run(run),
    .flush_req(flush_req),
    .flush_busy(flush_busy),
    .word_valid(in_word_valid),
    .word_data(in_word_data),
    .word_ready(in_word_ready)
  );

  cfr_output u_output (
    .clk(clk_core),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .word_valid(out_word_valid),
    .word_data(out_word_data),
    .word_ready(out_word_ready),
    .busy(out_busy),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  logic [15:0]          clip_i;
  logic [15:0]          clip_q;
  logic [15:0]          clip_level;
  logic                 fwd_start;
  logic [7:0]           weight_pos;
  logic                 weight_bank;
  logic                 weight_iteration;
  logic                 weight_active;
  logic                 inv_start;
  logic [15:0]          sub_sig_i;
  logic [15:0]          sub_sig_q;
  logic [15:0]          sub_out_i;
  logic [15:0]          sub_out_q;
  logic                 sig0_req;
  logic                 sig0_we;
  logic [7:0]           sig0_addr;
  logic [63:0]          sig0_wdata;
  logic [63:0]          sig0_rdata;
  logic                 sig1_req;
  logic                 sig1_we;
  logic [7:0]           sig1_addr;
  logic [63:0]          sig1_wdata;
  logic [63:0]          sig1_rdata;

  cfr_iteration u_iteration (
    .clk_core(clk_core),
    .clk_engine(clk_engine),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .run(run),
    .bank_sel(bank_sel),
    .clip_level1(clip_level1),
    .clip_level2(clip_level2),
    .in_word_valid(in_word_valid),
    .in_word_data(in_word_data),
    .in_word_ready(in_word_ready),
    .out_word_valid(out_word_valid),
    .out_word_data(out_word_data),
    .out_word_ready(out_word_ready),
    .out_busy(out_busy),
    .clip_i(clip_i),
    .clip_q(clip_q),
    .clip_level(clip_level),
    .fwd_start(fwd_start),
    .weight_pos(weight_pos),
    .weight_bank(weight_bank),
    .weight_iteration(weight_iteration),
    .weight_active(weight_active),
    .inv_start(inv_start),
    .sub_sig_i(sub_sig_i),
    .sub_sig_q(sub_sig_q),
    .sub_out_i(sub_out_i),
    .sub_out_q(sub_out_q),
    .sig0_req(sig0_req),
    .sig0_we(sig0_we),
    .sig0_addr(sig0_addr),
    .sig0_wdata(sig0_wdata),
    .sig0_rdata(sig0_rdata),
    .sig1_req(sig1_req),
    .sig1_we(sig1_we),
    .sig1_addr(sig1_addr),
    .sig1_wdata(sig1_wdata),
    .sig1_rdata(sig1_rdata),
    .bank_in_use(window_bank_in_use),
    .active(engine_active),
    .window_count(window_count)
  );

  // both banks are in use during an MBIST run
  assign bank_in_use = window_bank_in_use | {2{mbist_running}};

  // signal memory
  cfr_sram_sig u_sig0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .req(sig0_req),
    .we(sig0_we),
    .addr(sig0_addr),
    .wdata(sig0_wdata),
    .rdata(sig0_rdata),
    .mbist_cmd(mbist_cmd[0]),
    .mbist_rsp(mbist_rsp[0])
  );

  cfr_sram_sig u_sig1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .req(sig1_req),
    .we(sig1_we),
    .addr(sig1_addr),
    .wdata(sig1_wdata),
    .rdata(sig1_rdata),
    .mbist_cmd(mbist_cmd[1]),
    .mbist_rsp(mbist_rsp[1])
  );

  // clipper
  logic [15:0] noise_i;
  logic [15:0] noise_q;
  logic        clip_decision;

  cfr_clipper u_clipper (
    .clk(clk_engine),
    .in_i(clip_i),
    .in_q(clip_q),
    .level(clip_level),
    .noise_i(noise_i),
    .noise_q(noise_q),
    .decision(clip_decision)
  );

  // STATUS.CLIP_SEEN
  // A decision counts at the engine edge that moves it on, and only while a
  // window is in flight, so stale samples left in the clipper by a datapath
  // reset never set the flag. status_read lasts one clk_axi cycle, two
  // clk_core edges, and the second one loads the read data: the flag clears
  // there, unless a decision comes in at the same edge.
  logic status_read_seen;

  always_ff @(posedge clk_core) begin
    status_read_seen <= status_read;
    if (!engine_rst_n)
      clip_seen <= 1'b0;
    else if (clip_decision && engine_enable && engine_active)
      clip_seen <= 1'b1;
    else if (status_read && status_read_seen)
      clip_seen <= 1'b0;
  end

  // forward FFT and its delay lines
  logic [FFT_WIDTH-1:0] bin_re;
  logic [FFT_WIDTH-1:0] bin_im;
  logic [63:0]          fwd_d128_in;
  logic [63:0]          fwd_d128_out;
  logic [63:0]          fwd_d64_in;
  logic [63:0]          fwd_d64_out;
  logic [45:0]          fwd_d32_in;
  logic [45:0]          fwd_d32_out;

  cfr_fft_dif u_fft_dif (
    .clk(clk_engine),
    .free_clk(clk_core),
    .clk_enable(engine_clock_enable),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .start(fwd_start),
    .in_re(noise_i),
    .in_im(noise_q),
    .out_re(bin_re),
    .out_im(bin_im),
    .d128_in(fwd_d128_in),
    .d128_out(fwd_d128_out),
    .d64_in(fwd_d64_in),
    .d64_out(fwd_d64_out),
    .d32_in(fwd_d32_in),
    .d32_out(fwd_d32_out)
  );

  cfr_sram_delay #(.DEPTH(128), .WIDTH(64)) u_fwd_delay128 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(fwd_d128_in),
    .out_data(fwd_d128_out),
    .mbist_cmd(mbist_cmd[4]),
    .mbist_rsp(mbist_rsp[4])
  );

  cfr_sram_delay #(.DEPTH(64), .WIDTH(64)) u_fwd_delay64 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(fwd_d64_in),
    .out_data(fwd_d64_out),
    .mbist_cmd(mbist_cmd[5]),
    .mbist_rsp(mbist_rsp[5])
  );

  cfr_sram_delay #(.DEPTH(32), .WIDTH(46)) u_fwd_delay32 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(fwd_d32_in),
    .out_data(fwd_d32_out),
    .mbist_cmd(mbist_cmd[6]),
    .mbist_rsp(mbist_rsp[6])
  );

  // bin weighting and the mask banks
  logic [FFT_WIDTH-1:0] shaped_re;
  logic [FFT_WIDTH-1:0] shaped_im;
  logic [1:0]           mask_read;
  logic [7:0]           mask_addr;
  logic [31:0]          mask_rdata0;
  logic [31:0]          mask_rdata1;

  cfr_bin_weight u_bin_weight (
    .clk(clk_engine),
    .rst_n(engine_rst_n),
    .in_re(bin_re),
    .in_im(bin_im),
    .pos(weight_pos),
    .bank(weight_bank),
    .iteration(weight_iteration),
    .active(weight_active),
    .mask_read(mask_read),
    .mask_addr(mask_addr),
    .mask_rdata0(mask_rdata0),
    .mask_rdata1(mask_rdata1),
    .out_re(shaped_re),
    .out_im(shaped_im)
  );

  cfr_sram_mask u_mask0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .eng_read(mask_read[0]),
    .eng_addr(mask_addr),
    .eng_rdata(mask_rdata0),
    .sw_req(sw_req0),
    .sw_we(sw_we),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .sw_rdata(sw_rdata0),
    .mbist_cmd(mbist_cmd[2]),
    .mbist_rsp(mbist_rsp[2])
  );

  cfr_sram_mask u_mask1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .eng_read(mask_read[1]),
    .eng_addr(mask_addr),
    .eng_rdata(mask_rdata1),
    .sw_req(sw_req1),
    .sw_we(sw_we),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .sw_rdata(sw_rdata1),
    .mbist_cmd(mbist_cmd[3]),
    .mbist_rsp(mbist_rsp[3])
  );

  // inverse FFT and its delay lines
  logic [FFT_WIDTH-1:0] estimate_re;
  logic [FFT_WIDTH-1:0] estimate_im;
  logic [63:0]          inv_d128_in;
  logic [63:0]          inv_d128_out;
  logic [63:0]          inv_d64_in;
  logic [63:0]          inv_d64_out;
  logic [45:0]          inv_d32_in;
  logic [45:0]          inv_d32_out;

  cfr_fft_dit u_fft_dit (
    .clk(clk_engine),
    .free_clk(clk_core),
    .clk_enable(engine_clock_enable),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .start(inv_start),
    .in_re(shaped_re),
    .in_im(shaped_im),
    .out_re(estimate_re),
    .out_im(estimate_im),
    .d128_in(inv_d128_in),
    .d128_out(inv_d128_out),
    .d64_in(inv_d64_in),
    .d64_out(inv_d64_out),
    .d32_in(inv_d32_in),
    .d32_out(inv_d32_out)
  );

  cfr_sram_delay #(.DEPTH(128), .WIDTH(64)) u_inv_delay128 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(inv_d128_in),
    .out_data(inv_d128_out),
    .mbist_cmd(mbist_cmd[7]),
    .mbist_rsp(mbist_rsp[7])
  );

  cfr_sram_delay #(.DEPTH(64), .WIDTH(64)) u_inv_delay64 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(inv_d64_in),
    .out_data(inv_d64_out),
    .mbist_cmd(mbist_cmd[8]),
    .mbist_rsp(mbist_rsp[8])
  );

  cfr_sram_delay #(.DEPTH(32), .WIDTH(46)) u_inv_delay32 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(inv_d32_in),
    .out_data(inv_d32_out),
    .mbist_cmd(mbist_cmd[9]),
    .mbist_rsp(mbist_rsp[9])
  );

  // subtractor
  cfr_subtract u_subtract (
    .clk(clk_engine),
    .sig_i(sub_sig_i),
    .sig_q(sub_sig_q),
    .noise_re(estimate_re),
    .noise_im(estimate_im),
    .out_i(sub_out_i),
    .out_q(sub_out_q)
  );

  // capture bus
  cfr_capture_pipe u_capture (
    .clk(clk_core),
    .cap_in(cap_in),
    .cap_out(cap_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
