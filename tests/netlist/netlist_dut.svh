// Netlist under test with its pins, and the two core clocks

  localparam int CORE_HIGH_PS = 470;
  localparam int CORE_LOW_PS = 471;

  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  // High at time 0 so that the first fall is an edge the TAP sees
  logic         trst_n = 1'b1;

  logic [31:0]  in_data = '0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  wire  [31:0]  out_data;
  wire          out_valid;
  logic         out_ready = 1'b1;
  logic [191:0] cap_in = '0;
  wire  [191:0] cap_out;

  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;

  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  brodick_cfr dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .tck(tck),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .trst_n(trst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .cap_in(cap_in),
    .cap_out(cap_out),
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
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Delay-annotated runs hold the notifiers of the synchronizers' first stages
`ifdef NETLIST_TIMED
  `include "first_stages.svh"
`endif

  // Both clocks change in one statement group, so no flop on clk_axi sees a
  // core flop's new value at a shared edge. clk_axi rises on every other
  // clk_core rise, or on every one with axi_full_rate (scan shift).
  bit clocks_on = 1'b0;
  bit axi_full_rate = 1'b0;
  int core_high_ps = CORE_HIGH_PS;
  int core_low_ps = CORE_LOW_PS;

  initial begin : core_clocks
    bit axi_phase;
    axi_phase = 1'b0;
    forever begin
      wait (clocks_on);
      #(core_low_ps);
      clk_core = 1'b1;
      axi_phase = axi_full_rate ? 1'b1 : !axi_phase;
      clk_axi = axi_phase;
      #(core_high_ps);
      clk_core = 1'b0;
      if (axi_full_rate)
        clk_axi = 1'b0;
    end
  end
