// Mask wrapper: engine reads under random stalls in whole four-cycle frames,
// software accesses in the cycles the engine leaves free, then the same
// traffic and the collar's in scan mode against the memory bypass, and the
// gated save register S.
// +collide makes both ports ask in one cycle, which the assertion must catch.
`timescale 1ps/1ps
module cfr_sram_mask_tb;

  import cfr_mbist_pkg::*;

  localparam int CYCLES = 60000;
  localparam int SCAN_CYCLES = 20000;
  localparam int COLLAR_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic engine_enable = 1'b0;
  logic eng_read = 1'b0;
  logic [7:0] eng_addr = '0;
  logic [31:0] eng_rdata;
  logic sw_req = 1'b0;
  logic sw_we = 1'b0;
  logic [7:0] sw_addr = '0;
  logic [31:0] sw_wdata = '0;
  logic [31:0] sw_rdata;
  mbist_cmd_t mbist_cmd = '0;
  mbist_rsp_t mbist_rsp;

  logic [31:0] model [256];
  logic engine_running = 1'b0;
  logic software_running = 1'b0;
  logic collide = 1'b0;
  logic filling = 1'b1;
  logic collar_running = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .eng_read(eng_read),
    .eng_addr(eng_addr),
    .eng_rdata(eng_rdata),
    .sw_req(sw_req),
    .sw_we(sw_we),
    .sw_addr(sw_addr),
    .sw_wdata(sw_wdata),
    .sw_rdata(sw_rdata),
    .mbist_cmd(mbist_cmd),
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

  // Memory bypass. O is formed from the macro pins as driven, with ce, we and
  // the address XORed into bits 0 to 9, and every reader sees it one cycle
  // later: the software data at once, the engine through its read and save
  // registers as in function, with the bank in place of the macro.
  localparam int CONTROL_BITS = 10;

  logic [31:0] bank_model;
  logic bank_known = 1'b0;
  logic [31:0] save_model;
  logic save_known = 1'b0;
  logic [31:0] engine_model;
  logic engine_known = 1'b0;
  logic stalled_model = 1'b0;
  logic last_read_model = 1'b0;
  int scan_checks = 0;
  int scan_engine_checks = 0;
  bit [3:0] control_seen [CONTROL_BITS];
  bit [1:0] data_seen [32];

  function automatic logic [31:0] observe_word(logic ce, logic we, logic [7:0] addr, logic [31:0] data);
    return data ^ {22'd0, addr, we, ce};
  endfunction

  always @(posedge clk) begin : bypass_check
    logic [31:0] pins_control;
    logic [31:0] observe_now;
    logic [31:0] read_now;
    logic read_known;

    pins_control = {22'd0, u_mask.u_macro.addr_in, u_mask.u_macro.we_in, u_mask.u_macro.ce_in};
    observe_now = observe_word(u_mask.u_macro.ce_in, u_mask.u_macro.we_in, u_mask.u_macro.addr_in, u_mask.u_macro.wd_in);

    // readers in this cycle
    read_known = scan_mode && bank_known;
    read_now = bank_model;
    if (read_known) begin
      check(sw_rdata === bank_model, $sformatf("scan mode: software data %h, expected O %h of the cycle before", sw_rdata, bank_model));
      scan_checks++;
    end
    if (scan_mode && engine_known && rst_n) begin
      check(eng_rdata === engine_model, $sformatf("scan mode: engine data %h, expected %h", eng_rdata, engine_model));
      scan_engine_checks++;
    end

    // engine read and save registers
    if (engine_enable) begin
      engine_model = stalled_model ? save_model : read_now;
      engine_known = stalled_model ? save_known : read_known;
    end else if (last_read_model) begin
      save_model = read_now;
      save_known = read_known;
    end
    stalled_model = rst_n && !engine_enable;
    last_read_model = rst_n && engine_enable && eng_read;

    // the bank loads at this edge while scan_mode is 1
    if (scan_mode) begin
      bank_model = observe_now;
      bank_known = !$isunknown(observe_now);
      for (int k = 0; k < 32; k++) begin
        if (k < CONTROL_BITS)
          control_seen[k][{pins_control[k], u_mask.u_macro.wd_in[k]}] = 1'b1;
        else
          data_seen[k][u_mask.u_macro.wd_in[k]] = 1'b1;
      end
    end
  end

  // The bank's clock gate latches scan_mode | scan_en while clk is low, so the
  // bank must pulse at an edge exactly when that was high just before it.
  int bank_pulses = 0;

  always @(posedge clk) begin : bank_clock_check
    logic enable_at_edge;
    enable_at_edge = scan_mode | scan_en;
    #1;
    if (u_mask.u_bypass.bank_clk === 1'b1)
      bank_pulses++;
    check(u_mask.u_bypass.bank_clk === enable_at_edge,
          $sformatf("bank clock %b at an edge with scan_mode | scan_en %b", u_mask.u_bypass.bank_clk, enable_at_edge));
  end

  // S loads at a stalled edge right after an engine read and holds
  // otherwise, or at every edge while scan_en opens its gate. The macro's data
  // is sw_rdata.
  logic [31:0] saved_expected = 'x;
  logic saved_last_read = 1'b0;
  int saved_loads = 0;
  int saved_holds = 0;
  int saved_scan_loads = 0;
  int stalled_read_checks = 0;
  logic last_edge_engine = 1'b0;

  always @(posedge clk) begin : saved_check
    logic [31:0] data;
    data = sw_rdata;
    if (!engine_enable && saved_last_read) begin
      saved_loads++;
      saved_expected = data;
    end else if (scan_en) begin
      saved_scan_loads += int'(data !== saved_expected);
      saved_expected = data;
    end else begin
      saved_holds += int'(data !== saved_expected);
    end
    saved_last_read = rst_n && engine_enable && eng_read;
    #1;
    if (u_mask.saved_rdata !== saved_expected)
      check(1'b0, $sformatf("S holds %h, expected %h (loads only at a stall right after a read)", u_mask.saved_rdata, saved_expected));
  end

  always @(posedge clk) begin
    logic engine_edge;
    logic next_enable;
    logic next_read;

    // checks on what the edge samples
    engine_edge = rst_n && engine_enable;
    if (engine_edge && read_issued[0] && !scan_mode) begin
      check(eng_rdata == read_expected[0], $sformatf("engine read at cycle %0d: %h, expected %h", engine_cycles, eng_rdata, read_expected[0]));
      engine_checks++;
      stalled_read_checks += int'(!last_edge_engine);
    end
    last_edge_engine = engine_edge;
    if (sw_read_pending && !scan_mode) begin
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
    if (collar_running && u_mask.u_macro.ce_in && u_mask.u_macro.we_in)
      model[u_mask.u_macro.addr_in] = u_mask.u_macro.wd_in;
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

  // Random collar commands in scan mode. The compare of the first read sees
  // O of its own cycle, whose bit 0 carries ce, so the collar must fail there.
  task automatic collar_traffic();
    mbist_cmd_t command;
    int first_read = -1;
    collar_running = 1'b1;
    @(posedge clk);
    mbist_cmd <= '{clear: 1'b1, select: 1'b1, default: '0};
    for (int i = 0; i < COLLAR_CYCLES; i++) begin
      @(posedge clk);
      command = '0;
      command.select = 1'b1;
      command.read = $urandom_range(99) < 40;
      command.write = !command.read && $urandom_range(99) < 60;
      command.invert = $urandom_range(1);
      command.background = 3'($urandom_range(6));
      command.addr = 8'($urandom);
      if (command.read && first_read < 0)
        first_read = int'(command.addr);
      mbist_cmd <= command;
    end
    @(posedge clk);
    mbist_cmd <= '0;
    repeat (4) @(posedge clk);
    check(mbist_rsp.fail === 1'b1 && int'(mbist_rsp.fail_addr) == first_read,
          $sformatf("collar in scan mode: fail %b at %0d, expected the first read at %0d", mbist_rsp.fail, mbist_rsp.fail_addr, first_read));
    collar_running = 1'b0;
  endtask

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
    repeat (200) @(posedge clk);

    // scan mode, engine and software traffic
    scan_mode <= 1'b1;
    repeat (4) @(posedge clk);
    engine_running = 1'b1;
    software_running = 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    engine_running = 1'b0;
    software_running = 1'b0;
    repeat (200) @(posedge clk);

    // scan mode, collar on the pins
    collar_traffic();

    // function again, with the words written in scan mode
    scan_mode <= 1'b0;
    repeat (4) @(posedge clk);
    engine_running = 1'b1;
    software_running = 1'b1;
    repeat (CYCLES / 4) @(posedge clk);
    engine_running = 1'b0;
    repeat (20) @(posedge clk);

    // scan_en opens the gate of S, with stalls and software reads only
    scan_en <= 1'b1;
    repeat (200) @(posedge clk);
    scan_en <= 1'b0;
    software_running = 1'b0;
    repeat (20) @(posedge clk);

    check(engine_checks > 10000, $sformatf("only %0d engine reads checked", engine_checks));
    check(software_checks > 1000, $sformatf("only %0d software reads checked", software_checks));
    check(scan_checks > SCAN_CYCLES, $sformatf("only %0d scan-mode reads checked", scan_checks));
    check(scan_engine_checks > SCAN_CYCLES / 4, $sformatf("only %0d scan-mode engine reads checked", scan_engine_checks));
    for (int k = 0; k < 32; k++) begin
      if (k < CONTROL_BITS)
        check(control_seen[k] == 4'b1111, $sformatf("bit %0d of O seen with control and data %b only", k, control_seen[k]));
      else
        check(data_seen[k] == 2'b11, $sformatf("bit %0d of O seen at %b only", k, data_seen[k]));
    end
    check(bank_pulses > SCAN_CYCLES, $sformatf("bank clocked %0d times", bank_pulses));
    $display("S: %0d loads at a stall after a read, %0d holds against new data, %0d loads with scan_en; %0d engine reads across a stall",
             saved_loads, saved_holds, saved_scan_loads, stalled_read_checks);
    check(saved_loads > 1000 && saved_holds > 1000 && saved_scan_loads > 20,
          "S seen to load after a read at a stall, hold, and open with scan_en");
    check(stalled_read_checks > 1000, $sformatf("only %0d engine reads checked across a stall", stalled_read_checks));
    $display("cfr_sram_mask_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_sram_mask_tb failed");
    $finish;
  end

endmodule
