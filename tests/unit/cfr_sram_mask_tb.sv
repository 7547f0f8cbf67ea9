// Mask wrapper: engine reads under random stalls in whole four-cycle frames,
// software accesses in the cycles the engine leaves free.
// +collide makes both ports ask in one cycle, which the assertion must catch.
`timescale 1ps/1ps
module cfr_sram_mask_tb;

  import cfr_mbist_pkg::*;

  localparam int CYCLES = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic engine_enable = 1'b0;
  logic eng_read = 1'b0;
  logic [7:0] eng_addr = '0;
  logic [31:0] eng_rdata;
  logic sw_req = 1'b0;
  logic sw_we = 1'b0;
  logic [7:0] sw_addr = '0;
  logic [31:0] sw_wdata = '0;
  logic [31:0] sw_rdata;
  mbist_rsp_t mbist_rsp;

  logic [31:0] model [256];
  logic engine_running = 1'b0;
  logic software_running = 1'b0;
  logic collide = 1'b0;
  logic filling = 1'b1;
  int engine_cycles = 0;
  int frame_phase = 0;
  int passed = 0;
  int failed = 0;
  int engine_checks = 0;
  int software_checks = 0;

  // engine reads by engine cycle, two deep
  logic read_issued [2] = '{1'b0, 1'b0};
  logic [31:0] read_expected [2];

  // software read of the last edge
  logic sw_read_pending = 1'b0;
  logic [31:0] sw_expected;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  cfr_sram_mask u_mask (
    .clk(clk),
    .rst_n(rst_n),
    .engine_enable(engine_enable),
    .eng_read(eng_read),
    .eng_addr(eng_addr),
    .eng_rdata(eng_rdata),
    .sw_req(sw_req),
    .sw_we(sw_we),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .sw_rdata(sw_rdata),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $error("%s", what);
    end
  endtask

  always @(posedge clk) begin
    logic engine_edge;
    logic next_enable;
    logic next_read;

    // checks on what the edge samples
    engine_edge = rst_n && engine_enable;
    if (engine_edge && read_issued[0]) begin
      check(eng_rdata == read_expected[0], $sformatf("engine read at cycle %0d: %h, expected %h", engine_cycles, eng_rdata, read_expected[0]));
      engine_checks++;
    end
    if (sw_read_pending) begin
      check(sw_rdata == sw_expected, $sformatf("software read: %h, expected %h", sw_rdata, sw_expected));
      software_checks++;
    end

    // macro access at this edge
    sw_read_pending = 1'b0;
    if (engine_edge) begin
      engine_cycles++;
      read_issued[0] = read_issued[1];
      read_expected[0] = read_expected[1];
      read_issued[1] = eng_read;
      read_expected[1] = model[eng_addr];
    end
    if (sw_req && !(engine_edge && eng_read)) begin
      if (sw_we) begin
        model[sw_addr] = sw_wdata;
      end else begin
        sw_read_pending = 1'b1;
        sw_expected = model[sw_addr];
      end
    end

    // next cycle: enable changes at frame boundaries, engine registers at enabled edges
    frame_phase = (frame_phase + 1) % 4;
    next_enable = engine_enable;
    if (frame_phase == 0)
      next_enable = ($urandom_range(99) < 55);
    engine_enable <= next_enable;
    next_read = eng_read;
    if (engine_edge) begin
      next_read = engine_running && ($urandom_range(99) < 80);
      eng_read <= next_read;
      eng_addr <= 8'($urandom);
    end
    if (filling) begin
      sw_req <= 1'b1;
      sw_we <= 1'b1;
      sw_addr <= sw_addr + 8'(sw_req);
      sw_wdata <= $urandom;
      if (sw_req && sw_addr == 8'd255) begin
        sw_req <= 1'b0;
        filling = 1'b0;
      end
    end else if (software_running && !(next_enable && next_read) && $urandom_range(99) < 50) begin
      sw_req <= 1'b1;
      sw_we <= ($urandom_range(99) < 30);
      sw_addr <= 8'($urandom);
      sw_wdata <= $urandom;
    end else begin
      sw_req <= collide && next_enable && next_read;
      sw_we <= 1'b0;
    end
  end

  initial begin
    collide = $test$plusargs("collide");
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    // fill through the software port
    wait (!filling);
    @(posedge clk);
    engine_running = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    software_running = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    engine_running = 1'b0;
    software_running = 1'b0;
    repeat (20) @(posedge clk);

    check(engine_checks > 10000, $sformatf("only %0d engine reads checked", engine_checks));
    check(software_checks > 1000, $sformatf("only %0d software reads checked", software_checks));
    $display("cfr_sram_mask_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_sram_mask_tb failed");
    $finish;
  end

endmodule
