// Core side of the register interface on clk_core: the software port of both
// mask banks and the flush pulse. A mask request from the AXI side is taken
// when mask_req is high and mask_ack low, the bank rule is checked in the very
// cycle that drives sw_req, and the answer is held with mask_ack until the AXI
// side drops mask_req. A request still high after a reset of this side is
// answered SLVERR without touching the bank, because it was cut off.
module cfr_mask_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  bank_in_use,
  input  logic        run,
  input  logic        bank_sel,

  input  logic        mask_req,
  input  logic        mask_bank,
  input  logic [7:0]  mask_word,
  input  logic        mask_write,
  input  logic [31:0] mask_wdata,
  output logic        mask_ack,
  output logic        mask_error,
  output logic [31:0] mask_rdata,

  input  logic        flush_toggle,
  output logic        flush_req,

  output logic        sw_req0,
  output logic        sw_req1,
  output logic        sw_we,
  output logic [7:0]  sw_addr,
  output logic [31:0] sw_wdata,
  input  logic [31:0] sw_rdata0,
  input  logic [31:0] sw_rdata1
);

  logic       access;
  logic       capture;
  logic       reset_seen;
  logic       start;
  logic       denied;
  logic [1:0] in_use;
  logic       flush_seen;

  // bank rule, sampled in the access cycle
  assign in_use = bank_in_use | {run && bank_sel, run && !bank_sel};
  assign denied = in_use[mask_bank];

  assign start = mask_req && !mask_ack && !access && !capture;

  // software ports of u_mask0 and u_mask1
  // Gated by rst_n as well, so a flop state left from power-up or cut off by a
  // reset never writes a bank.
  assign sw_req0 = rst_n && access && !mask_bank && !denied;
  assign sw_req1 = rst_n && access && mask_bank && !denied;
  assign sw_we = mask_write;
  assign sw_addr = mask_word;
  assign sw_wdata = mask_wdata;

  // access, capture, acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      capture <= 1'b0;
      reset_seen <= 1'b1;
      mask_ack <= 1'b0;
      mask_error <= 1'b0;
    end else begin
      access <= start && !reset_seen;
      capture <= access && !mask_write && !denied;

      if (!mask_req) begin
        reset_seen <= 1'b0;
        mask_ack <= 1'b0;
      end else if (start && reset_seen) begin
        mask_ack <= 1'b1;
        mask_error <= 1'b1;
      end else if (access && (mask_write || denied)) begin
        mask_ack <= 1'b1;
        mask_error <= denied;
      end else if (capture) begin
        mask_ack <= 1'b1;
        mask_error <= 1'b0;
      end
    end
  end

  // flush pulse of one clk_core cycle per toggle of the AXI side
  // flush_seen follows the toggle through every reset, so no pulse comes out of one.
  always_ff @(posedge clk) begin
    flush_seen <= flush_toggle;
    flush_req <= rst_n && (flush_toggle != flush_seen);
  end

  // read data, loaded only when an access ends
  logic refused;
  logic rdata_clk;

  assign refused = (start && reset_seen) || (access && (mask_write || denied));

  cfr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(!rst_n || (mask_req && (refused || capture))),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n || refused)
      mask_rdata <= '0;
    else
      mask_rdata <= mask_bank ? sw_rdata1 : sw_rdata0;
  end

endmodule
