// MBIST collar of one SRAM: registers the controller's command, makes the
// test data from the background code, and compares the read data locally.
// The wrapper muxes the test_* outputs onto the macro pins while
// test_select is high. Only the first failing address is kept.
// Write data and expected data share one pattern decoder, taken from the
// command register at the compare, so the controller keeps the background
// one cycle past the last read of each background.
module cfr_mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  cfr_mbist_pkg::mbist_cmd_t mbist_cmd,
  output cfr_mbist_pkg::mbist_rsp_t mbist_rsp,
  output logic                      test_select,
  output logic                      test_read,
  output logic                      test_write,
  output logic [ADDR_WIDTH-1:0]     test_addr,
  output logic [WIDTH-1:0]          test_wdata,
  input  logic [WIDTH-1:0]          macro_rdata
);

  import cfr_mbist_pkg::*;

  mbist_cmd_t command;
  logic [63:0] pattern;
  logic compare;
  logic compare_invert;
  logic [ADDR_WIDTH-1:0] compare_addr;
  logic mismatch;
  logic fail;
  logic [ADDR_WIDTH-1:0] fail_addr;

  // command register
  always_ff @(posedge clk) begin
    command <= mbist_cmd;
    if (!rst_n) begin
      command.clear <= 1'b0;
      command.select <= 1'b0;
      command.read <= 1'b0;
      command.write <= 1'b0;
    end
  end

  // to the pin mux
  assign pattern = background_pattern(command.background);
  assign test_select = command.select;
  assign test_read = command.read;
  assign test_write = command.write;
  assign test_addr = command.addr[ADDR_WIDTH-1:0];
  assign test_wdata = pattern[WIDTH-1:0] ^ {WIDTH{command.invert}};

  // compare in the cycle after the read
  always_ff @(posedge clk) begin
    compare <= command.select & command.read;
    compare_invert <= command.invert;
    compare_addr <= command.addr[ADDR_WIDTH-1:0];
    if (!rst_n)
      compare <= 1'b0;
  end

  assign mismatch = compare && (macro_rdata != (pattern[WIDTH-1:0] ^ {WIDTH{compare_invert}}));

  // first failure
  always_ff @(posedge clk) begin
    if (!rst_n || command.clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= compare_addr;
    end
  end

  assign mbist_rsp.fail = fail;
  assign mbist_rsp.fail_addr = 8'(fail_addr);

endmodule
