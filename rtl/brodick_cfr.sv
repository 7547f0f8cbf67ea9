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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
