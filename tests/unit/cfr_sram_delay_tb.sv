// Delay wrappers under random stalls in whole four-cycle frames
`timescale 1ps/1ps
module cfr_sram_delay_tb;

  import cfr_mbist_pkg::*;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic engine_enable = 1'b0;
  logic [63:0] in_data = '0;
  logic [63:0] out128;
  logic [63:0] out64;
  logic [45:0] out32;
  mbist_rsp_t [2:0] mbist_rsp;

  logic [63:0] history [$];
  int engine_cycles = 0;
  int checked = 0;
  int passed = 0;
  int failed = 0;
  int frame_phase = 0;
  int enable_percent = 60;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  cfr_sram_delay #(.DEPTH(128), .WIDTH(64)) u_delay128 (
    .clk(clk),
    .rst_n(rst_n),
    .engine_enable(engine_enable),
    .in_data(in_data),
    .out_data(out128),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp[0])
  );

  cfr_sram_delay #(.DEPTH(64), .WIDTH(64)) u_delay64 (
    .clk(clk),
    .rst_n(rst_n),
    .engine_enable(engine_enable),
    .in_data(in_data),
    .out_data(out64),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp[1])
  );

  cfr_sram_delay #(.DEPTH(32), .WIDTH(46)) u_delay32 (
    .clk(clk),
    .rst_n(rst_n),
    .engine_enable(engine_enable),
    .in_data(in_data[45:0]),
    .out_data(out32),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp[2])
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

  function automatic logic [63:0] delayed(input int depth);
    return history[history.size() - 1 - depth];
  endfunction

  // engine side: in_data is an engine register, out_* is taken at enabled edges
  always @(posedge clk) begin
    if (rst_n && engine_enable) begin
      if (engine_cycles >= 128) begin
        check(out128 == delayed(128), $sformatf("delay 128 at engine cycle %0d: %h, expected %h", engine_cycles, out128, delayed(128)));
        check(out64 == delayed(64), $sformatf("delay 64 at engine cycle %0d: %h, expected %h", engine_cycles, out64, delayed(64)));
        check(out32 == delayed(32)[45:0], $sformatf("delay 32 at engine cycle %0d: %h, expected %h", engine_cycles, out32, delayed(32)));
        checked++;
      end
      engine_cycles++;
      history.push_back({$urandom, $urandom});
      in_data <= history[history.size() - 1];
      if (history.size() > 200)
        void'(history.pop_front());
    end
  end

  // registered enable, changed at frame boundaries only
  always @(posedge clk) begin
    frame_phase <= (frame_phase + 1) % 4;
    if (frame_phase == 3)
      engine_enable <= ($urandom_range(99) < enable_percent);
  end

  initial begin
    history.push_back('0);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    enable_percent = 100;
    repeat (2000) @(posedge clk);
    enable_percent = 25;
    repeat (CYCLES / 2) @(posedge clk);
    check(checked > 10000, $sformatf("only %0d engine cycles checked", checked));
    $display("cfr_sram_delay_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_sram_delay_tb failed");
    $finish;
  end

endmodule
