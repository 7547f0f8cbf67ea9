// Memory bypass for scan, one per SRAM wrapper (test logic, section Memory
// bypass for scan). While scan_mode is 1 the bank stands in for the macro:
// it loads at every clk_core edge what the wrapper drives onto the macro's
// input pins (observe, made in the wrapper: the write data, some bits XORed
// with one address or enable bit), and the macro's readers see the bank one
// cycle later, as they would see the macro's read data. The bank has its own
// clock gate, enabled by scan_mode and opened by scan_en in shift, so it
// draws no clock in function or MBIST. With scan_mode at 0 the readers see
// the macro, and the design is release 1.1's cycle for cycle.
module cfr_scan_bypass #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] observe,
  input  logic [WIDTH-1:0] macro_rdata,
  output logic [WIDTH-1:0] rdata
);

  logic             bank_clk;
  logic [WIDTH-1:0] bank;

  cfr_clock_gate u_bank_gate (
    .clk(clk),
    .enable(scan_mode),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk)
    bank <= observe;

  assign rdata = scan_mode ? bank : macro_rdata;

endmodule
