// Unit bench of the register interface: AXI slave, mask port and capture pipe
`timescale 1ns / 100fs

module cfr_axi_regs_tb;

  localparam realtime CORE_HALF = 0.4705;
  localparam int TIMEOUT = 200;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CLIP_LEVEL = 12'h00C;
  localparam logic [11:0] MBIST = 12'h010;
  localparam logic [11:0] WINDOWS = 12'h014;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_ready;
  logic scan_en = 1'b0;

  // clk_axi rises on every other clk_core rising edge
  always begin
    #(CORE_HALF);
    clk_core = 1'b1;
    clk_axi = !clk_axi;
    #(CORE_HALF);
    clk_core = 1'b0;
  end

  // the top's datapath reset without the MBIST term
  assign core_ready = core_rst_n && axi_rst_n;

  // AXI master
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  // core status
  logic        flush_busy = 1'b0;
  logic [1:0]  bank_in_use = 2'b00;
  logic        active = 1'b0;
  logic        mbist_running = 1'b0;
  logic [15:0] mbist_status = '0;
  logic [15:0] window_count = '0;
  logic        mbist_clear_run = 1'b0;
  logic        clip_seen = 1'b0;
  logic        status_read;

  // settings and mask channel
  logic        run;
  logic        bank_sel;
  logic [15:0] clip_level1;
  logic [15:0] clip_level2;
  logic        flush_toggle;
  logic        flush_req;
  logic        mask_req;
  logic        mask_bank;
  logic [7:0]  mask_word;
  logic        mask_write;
  logic [31:0] mask_wdata;
  logic        mask_ack;
  logic        mask_error;
  logic [31:0] mask_rdata;
  logic        sw_req0;
  logic        sw_req1;
  logic        sw_we;
  logic [7:0]  sw_addr;
  logic [31:0] sw_wdata;
  logic [31:0] sw_rdata0;
  logic [31:0] sw_rdata1;

  // capture bus
  logic [191:0] cap_in = '0;
  logic [191:0] cap_out;

  cfr_axi_regs u_regs (
    .clk             (clk_axi),
    .rst_n           (axi_rst_n),
    .scan_en         (scan_en),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .core_ready      (core_ready),
    .flush_busy      (flush_busy),
    .bank_in_use     (bank_in_use),
    .active          (active),
    .mbist_running   (mbist_running),
    .mbist_status    (mbist_status),
    .window_count    (window_count),
    .mbist_clear_run (mbist_clear_run),
    .clip_seen       (clip_seen),
    .status_read     (status_read),
    .run             (run),
    .bank_sel        (bank_sel),
    .clip_level1     (clip_level1),
    .clip_level2     (clip_level2),
    .flush_toggle    (flush_toggle),
    .mask_req        (mask_req),
    .mask_bank       (mask_bank),
    .mask_word       (mask_word),
    .mask_write      (mask_write),
    .mask_wdata      (mask_wdata),
    .mask_ack        (mask_ack),
    .mask_error      (mask_error),
    .mask_rdata      (mask_rdata)
  );

  cfr_mask_port u_mask_port (
    .clk          (clk_core),
    .rst_n        (core_ready),
    .scan_en      (scan_en),
    .bank_in_use  (bank_in_use),
    .run          (run),
    .bank_sel     (bank_sel),
    .mask_req     (mask_req),
    .mask_bank    (mask_bank),
    .mask_word    (mask_word),
    .mask_write   (mask_write),
    .mask_wdata   (mask_wdata),
    .mask_ack     (mask_ack),
    .mask_error   (mask_error),
    .mask_rdata   (mask_rdata),
    .flush_toggle (flush_toggle),
    .flush_req    (flush_req),
    .sw_req0      (sw_req0),
    .sw_req1      (sw_req1),
    .sw_we        (sw_we),
    .sw_addr      (sw_addr),
    .sw_wdata     (sw_wdata),
    .sw_rdata0    (sw_rdata0),
    .sw_rdata1    (sw_rdata1)
  );

  cfr_axi_regs_mask_model u_mask0 (
    .clk      (clk_core),
    .sw_req   (sw_req0),
    .sw_we    (sw_we),
    .sw_addr  (sw_addr),
    .sw_wdata (sw_wdata),
    .sw_rdata (sw_rdata0)
  );

  cfr_axi_regs_mask_model u_mask1 (
    .clk      (clk_core),
    .sw_req   (sw_req1),
    .sw_we    (sw_we),
    .sw_addr  (sw_addr),
    .sw_wdata (sw_wdata),
    .sw_rdata (sw_rdata1)
  );

  cfr_capture_pipe u_capture (
    .clk     (clk_core),
    .cap_in  (cap_in),
    .cap_out (cap_out)
  );

  // results
  int passes = 0;
  int failures = 0;

  function automatic void check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  function automatic logic is_core_address(input logic [11:0] address);
    return address[11] || address[11:2] == STATUS[11:2] || address[11:2] == MBIST[11:2] || address[11:2] == WINDOWS[11:2];
  endfunction

  function automatic logic [11:0] mask_address(input int bank, input int word);
    return 12'h800 + 12'(bank * 12'h400) + 12'(word * 4);
  endfunction

  function automatic logic [31:0] mask_memory(input int bank, input int word);
    return bank == 0 ? u_mask0.memory[word] : u_mask1.memory[word];
  endfunction

  // AXI edge count and what the slave saw at the last edge
  int   axi_edges = 0;
  logic axi_rst_seen = 1'b0;
  logic core_ready_seen = 1'b0;

  always @(posedge clk_axi) begin
    axi_edges <= axi_edges + 1;
    axi_rst_seen <= axi_rst_n;
    core_ready_seen <= core_ready;
  end

  // Every bench action happens at the clk_core falling edge just before an
  // AXI edge, where all flops are settled.
  task automatic axi_step();
    do begin
      @(negedge clk_core);
    end while (clk_axi);
  endtask

  // back to a sample point after core-cycle waits
  task automatic align();
    if (clk_axi || clk_core) axi_step();
  endtask

  task automatic axi_steps(input int count);
    repeat (count) axi_step();
  endtask

  task automatic core_steps(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // write address and data together, up to limit cycles
  int write_accept_edge;
  int write_done_edge;
  int read_accept_edge;
  int read_done_edge;

  task automatic write_address(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int limit, output logic accepted);
    int waited;
    align();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && waited < limit) begin
      axi_step();
      waited++;
      if (axi_awready && axi_wready) begin
        accepted = 1'b1;
        write_accept_edge = axi_edges + 1;
        axi_step();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end else if (axi_awready || axi_wready) begin
        check(1'b0, "AWREADY and WREADY differ");
      end
    end
  endtask

  task automatic write_response(input int delay, output logic [1:0] response);
    int waited;
    align();
    waited = 0;
    axi_bready = (delay == 0);
    while (!(axi_bvalid && axi_bready)) begin
      axi_step();
      waited++;
      if (waited >= delay) axi_bready = 1'b1;
      if (waited > TIMEOUT) begin
        check(1'b0, "write response never comes");
        axi_bready = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    response = axi_bresp;
    write_done_edge = axi_edges + 1;
    axi_step();
    axi_bready = 1'b0;
  endtask

  task automatic read_address(input logic [11:0] address, input int limit, output logic accepted);
    int waited;
    align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && waited < limit) begin
      axi_step();
      waited++;
      if (axi_arready) begin
        accepted = 1'b1;
        read_accept_edge = axi_edges + 1;
        axi_step();
        axi_arvalid = 1'b0;
      end
    end
  endtask

  task automatic read_response(input int delay, output logic [31:0] data, output logic [1:0] response);
    int waited;
    align();
    waited = 0;
    axi_rready = (delay == 0);
    while (!(axi_rvalid && axi_rready)) begin
      axi_step();
      waited++;
      if (waited >= delay) axi_rready = 1'b1;
      if (waited > TIMEOUT) begin
        check(1'b0, "read response never comes");
        axi_rready = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    read_done_edge = axi_edges + 1;
    axi_step();
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    logic accepted;
    write_address(address, data, strobe, TIMEOUT, accepted);
    check(accepted, $sformatf("write to %03h accepted", address));
    if (accepted) begin
      write_response(0, response);
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      response = 2'bxx;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic accepted;
    read_address(address, TIMEOUT, accepted);
    check(accepted, $sformatf("read of %03h accepted", address));
    if (accepted) begin
      read_response(0, data, response);
    end else begin
      axi_arvalid = 1'b0;
      data = 'x;
      response = 2'bxx;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response === expected, $sformatf("%s: write %03h strobe %b answers %b, expected %b", what, address, strobe, response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === expected, $sformatf("%s: read %03h answers %b, expected %b", what, address, response, expected));
    check(data === expected_data, $sformatf("%s: read %03h gives %08h, expected %08h", what, address, data, expected_data));
  endtask

  // AXI cycle monitor: reset outputs, held responses, core gating
  int   monitor_cycles = 0;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;

  initial begin
    forever begin
      axi_step();
      #0.1;
      monitor_cycles++;
      if (!axi_rst_seen) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
          check(1'b0, "AXI ready or valid high in AXI reset");
        end
      end else begin
        if (last_bvalid && !last_bready && !(axi_bvalid && axi_bresp == last_bresp)) begin
          check(1'b0, "BVALID or BRESP changed before BREADY");
        end
        if (last_rvalid && !last_rready && !(axi_rvalid && axi_rresp == last_rresp && axi_rdata == last_rdata)) begin
          check(1'b0, "RVALID, RRESP or RDATA changed before RREADY");
        end
        if (!core_ready_seen && axi_arready && is_core_address(axi_araddr)) begin
          check(1'b0, "ARREADY high for a core address in core reset");
        end
        if (!core_ready_seen && axi_awready && is_core_address(axi_awaddr)) begin
          check(1'b0, "AWREADY high for a core address in core reset");
        end
      end
      last_bvalid = axi_bvalid;
      last_bready = axi_bready;
      last_bresp = axi_bresp;
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
      last_rresp = axi_rresp;
      last_rdata = axi_rdata;
    end
  end

  // core cycle monitor: bank rule at the macro pins, flush pulses, mask answer held
  int   flush_pulses = 0;
  logic last_flush_req = 1'b0;
  logic last_mask_ack = 1'b0;
  logic last_mask_error = 1'b0;
  logic [31:0] last_mask_rdata = '0;
  logic [1:0] in_use_reference;

  assign in_use_reference = bank_in_use | {run && bank_sel, run && !bank_sel};

  initial begin
    forever begin
      @(negedge clk_core);
      #0.1;
      if (sw_req0 && in_use_reference[0]) check(1'b0, "software access to bank 0 while in use");
      if (sw_req1 && in_use_reference[1]) check(1'b0, "software access to bank 1 while in use");
      if (sw_req0 && sw_req1) check(1'b0, "both banks accessed at once");
      if (flush_req) flush_pulses++;
      if (flush_req && last_flush_req) check(1'b0, "flush_req longer than one clk_core cycle");
      last_flush_req = flush_req;
      if (last_mask_ack && mask_ack && (mask_error !== last_mask_error || mask_rdata !== last_mask_rdata))
        check(1'b0, "mask_error or mask_rdata changed while mask_ack was high");
      last_mask_ack = mask_ack;
      last_mask_error = mask_error;
      last_mask_rdata = mask_rdata;
    end
  end

  // Gated register models. Every group is computed from the pins sampled at
  // its clock edge, as the registers loaded before clock gating, and compared
  // with the registers just after the edge. With scan_en high every gate is
  // open, so each group loads what it would load on an access.
  logic [40:0] write_group_model = 'x;
  logic [7:0]  clip_lane_model [4] = '{default: 'x};
  logic [18:0] read_group_model = 'x;
  logic [31:0] rdata_model = 'x;
  logic        register_pending_model = 1'b0;
  logic        mask_pending_model = 1'b0;
  logic [31:0] mask_rdata_model = 'x;

  int write_group_loads = 0;
  int write_group_holds = 0;
  int write_group_resets = 0;
  int write_group_scan_loads = 0;
  int clip_lane_loads [4] = '{default: 0};
  int clip_lane_holds [4] = '{default: 0};
  int clip_lane_resets [4] = '{default: 0};
  int clip_lane_scan_loads [4] = '{default: 0};
  int read_group_loads = 0;
  int read_group_holds = 0;
  int read_group_resets = 0;
  int read_group_scan_loads = 0;
  int rdata_register_loads = 0;
  int rdata_mask_loads = 0;
  int rdata_refusals = 0;
  int rdata_holds = 0;
  int rdata_resets = 0;
  int rdata_scan_loads = 0;
  int mask_rdata_loads = 0;
  int mask_rdata_refusals = 0;
  int mask_rdata_holds = 0;
  int mask_rdata_resets = 0;
  int mask_rdata_scan_loads = 0;

  function automatic logic [31:0] register_value(input logic [9:0] word);
    logic [1:0] in_use;
    logic       flush;
    in_use = bank_in_use | {run && bank_sel, run && !bank_sel};
    flush = u_regs.flush_pending || flush_busy;
    case (word)
      ID[11:2]: return 32'h4346_5231;
      CTRL[11:2]: return {23'd0, flush, 6'd0, bank_sel, run};
      CLIP_LEVEL[11:2]: return {clip_level2, clip_level1};
      STATUS[11:2]: return core_ready ? {25'd0, clip_seen, mbist_running, active, in_use, flush, 1'b1} : 32'd0;
      MBIST[11:2]: return core_ready ? {16'd0, mbist_status} : 32'd0;
      WINDOWS[11:2]: return core_ready ? {16'd0, window_count} : 32'd0;
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk_axi) begin : axi_group_models
    logic        write_accept;
    logic        read_accept;
    logic        clip_write;
    logic [40:0] write_pins;
    logic [18:0] read_pins;
    logic [31:0] rdata_before;
    logic        rdata_loaded;
    logic        register_next;
    logic        mask_next;

    write_accept = axi_awready && axi_awvalid && axi_wvalid;
    read_accept = axi_arready && axi_arvalid;
    clip_write = write_accept && axi_awaddr[11:2] == CLIP_LEVEL[11:2];
    write_pins = {axi_awaddr[10], axi_awaddr[9:2], axi_wdata};
    read_pins = {axi_araddr[11:2], axi_araddr[10], axi_araddr[9:2]};

    // read data as the ungated register loaded it
    rdata_before = rdata_model;
    rdata_loaded = 1'b0;
    register_next = register_pending_model;
    mask_next = mask_pending_model;
    if (!axi_rst_n) begin
      if (rdata_model != 32'd0)
        rdata_resets++;
      rdata_model = '0;
      register_next = 1'b0;
      mask_next = 1'b0;
    end else begin
      if (read_accept) begin
        if (!axi_araddr[11]) begin
          register_next = 1'b1;
        end else if (core_ready) begin
          mask_next = 1'b1;
        end else begin
          rdata_model = '0;
          rdata_loaded = 1'b1;
          rdata_refusals++;
        end
      end
      if (register_pending_model) begin
        register_next = 1'b0;
        rdata_model = register_value(read_group_model[18:9]);
        rdata_loaded = 1'b1;
        rdata_register_loads++;
      end
      if (mask_pending_model && !core_ready) begin
        mask_next = 1'b0;
        rdata_model = '0;
        rdata_loaded = 1'b1;
        rdata_refusals++;
      end else if (mask_pending_model && mask_req && !mask_write && mask_ack) begin
        mask_next = 1'b0;
        rdata_model = mask_error ? 32'd0 : mask_rdata;
        rdata_loaded = 1'b1;
        rdata_mask_loads++;
      end
      if (!rdata_loaded && scan_en) begin
        rdata_model = '0;
        rdata_scan_loads += int'(rdata_before != 32'd0);
      end else if (!rdata_loaded && rdata_before != 32'd0) begin
        rdata_holds++;
      end
    end
    register_pending_model = register_next;
    mask_pending_model = mask_next;

    // write address and data
    if (!axi_rst_n) begin
      write_group_resets += int'(write_group_model != '0);
      write_group_model = '0;
    end else if (write_accept) begin
      write_group_loads += int'(write_pins != write_group_model);
      write_group_model = write_pins;
    end else if (scan_en) begin
      write_group_scan_loads += int'(write_pins != write_group_model);
      write_group_model = write_pins;
    end else begin
      write_group_holds += int'(write_pins != write_group_model);
    end

    // clip levels by byte lane
    for (int lane = 0; lane < 4; lane++) begin
      if (!axi_rst_n) begin
        clip_lane_resets[lane] += int'(clip_lane_model[lane] != '0);
        clip_lane_model[lane] = '0;
      end else if (clip_write && axi_wstrb[lane]) begin
        clip_lane_loads[lane] += int'(axi_wstrb == 4'(1 << lane) && axi_wdata[8*lane +: 8] != clip_lane_model[lane]);
        clip_lane_model[lane] = axi_wdata[8*lane +: 8];
      end else if (scan_en) begin
        clip_lane_scan_loads[lane] += int'(axi_wdata[8*lane +: 8] != clip_lane_model[lane]);
        clip_lane_model[lane] = axi_wdata[8*lane +: 8];
      end else begin
        clip_lane_holds[lane] += int'(clip_write && axi_wdata[8*lane +: 8] != clip_lane_model[lane]);
      end
    end

    // read address
    if (!axi_rst_n) begin
      read_group_resets += int'(read_group_model != '0);
      read_group_model = '0;
    end else if (read_accept) begin
      read_group_loads += int'(read_pins != read_group_model);
      read_group_model = read_pins;
    end else if (scan_en) begin
      read_group_scan_loads += int'(read_pins != read_group_model);
      read_group_model = read_pins;
    end else begin
      read_group_holds += int'(read_pins != read_group_model);
    end

    #0.2;
    if ({u_regs.write_bank, u_regs.write_mask_word, u_regs.mask_wdata} !== write_group_model)
      check(1'b0, $sformatf("write group %h, expected %h", {u_regs.write_bank, u_regs.write_mask_word, u_regs.mask_wdata}, write_group_model));
    if ({clip_level2, clip_level1} !== {clip_lane_model[3], clip_lane_model[2], clip_lane_model[1], clip_lane_model[0]})
      check(1'b0, $sformatf("clip levels %h, expected %h", {clip_level2, clip_level1},
                            {clip_lane_model[3], clip_lane_model[2], clip_lane_model[1], clip_lane_model[0]}));
    if ({u_regs.read_word, u_regs.read_bank, u_regs.read_mask_word} !== read_group_model)
      check(1'b0, $sformatf("read group %h, expected %h", {u_regs.read_word, u_regs.read_bank, u_regs.read_mask_word}, read_group_model));
    if (axi_rdata !== rdata_model)
      check(1'b0, $sformatf("RDATA %h, expected %h (loads only when a read returns data or is refused)", axi_rdata, rdata_model));
  end

  // mask port read data: loads where mask_ack rises, zero unless a read is served
  always @(posedge clk_core) begin : mask_rdata_model_update
    logic        reset;
    logic        ack_before;
    logic        write_before;
    logic [31:0] bank_data;
    reset = !core_ready;
    ack_before = mask_ack;
    write_before = mask_write;
    bank_data = mask_bank ? sw_rdata1 : sw_rdata0;
    #0.2;
    if (reset) begin
      mask_rdata_resets += int'(mask_rdata_model != '0);
      mask_rdata_model = '0;
    end else if (!ack_before && mask_ack) begin
      if (write_before || mask_error) begin
        mask_rdata_refusals += int'(mask_rdata_model != '0);
        mask_rdata_model = '0;
      end else begin
        mask_rdata_loads += int'(mask_rdata_model != bank_data);
        mask_rdata_model = bank_data;
      end
    end else if (scan_en) begin
      mask_rdata_scan_loads += int'(mask_rdata_model != bank_data);
      mask_rdata_model = bank_data;
    end else begin
      mask_rdata_holds += int'(mask_rdata_model != bank_data);
    end
    if (mask_rdata !== mask_rdata_model)
      check(1'b0, $sformatf("mask_rdata %h, expected %h (loads only when an access ends)", mask_rdata, mask_rdata_model));
  end

  // capture pipe: random bus, two stages
  int capture_cycles = 0;
  int capture_errors = 0;

  initial begin
    logic [191:0] history [2];
    history[0] = '0;
    history[1] = '0;
    @(negedge clk_core);
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (cycle >= 2) begin
        capture_cycles++;
        if (cap_out !== history[1]) capture_errors++;
      end
      history[1] = history[0];
      for (int part = 0; part < 6; part++) begin
        cap_in[part * 32 +: 32] = $urandom;
      end
      history[0] = cap_in;
      @(negedge clk_core);
    end
  end

  // mask reference contents written through the bus
  logic [31:0] mask_reference [2][256];
  bit          mask_written [2][256];

  task automatic remember(input int bank, input int word, input logic [31:0] data);
    mask_reference[bank][word] = data;
    mask_written[bank][word] = 1'b1;
  endtask

  task automatic mask_write_checked(input int bank, input int word, input logic [31:0] data);
    expect_write(mask_address(bank, word), data, 4'b1111, OKAY, "mask write");
    remember(bank, word, data);
    check(mask_memory(bank, word) === data, $sformatf("bank %0d word %0d holds %08h after write", bank, word, data));
  endtask

  int status_read_cycles = 0;

  always @(posedge clk_axi)
    if (status_read === 1'b1)
      status_read_cycles++;

  task automatic status_expect(input string what);
    logic [31:0] value;
    logic [1:0]  in_use;
    logic        flush;
    in_use = bank_in_use | {run && bank_sel, run && !bank_sel};
    flush = u_regs.flush_pending || flush_busy;
    value = {25'd0, clip_seen, mbist_running, active, in_use, flush, 1'b1};
    expect_read(STATUS, value, OKAY, what);
  endtask

  // main sequence
  initial begin : main
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  response2;
    logic        accepted;
    logic        accepted2;
    logic        expect_error;
    int          pulses;
    int          cut_off;
    int          finished;
    logic [31:0] old_value;
    logic [31:0] new_value;

    // both resets, valids high: the slave must not answer
    axi_steps(3);
    axi_awaddr = CTRL;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = ID;
    axi_arvalid = 1'b1;
    axi_steps(4);
    check(!axi_awready && !axi_wready && !axi_arready, "no ready in AXI reset with valid high");
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_steps(2);

    // release both resets, read CTRL in the first cycle
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    axi_step();
    expect_read(CTRL, 32'h0, OKAY, "CTRL in the first cycle after reset");

    // reset values
    expect_read(ID, 32'h4346_5231, OKAY, "ID");
    expect_read(CLIP_LEVEL, 32'h0, OKAY, "CLIP_LEVEL reset value");
    expect_read(STATUS, 32'h1, OKAY, "STATUS reset value");
    expect_read(MBIST, 32'h0, OKAY, "MBIST reset value");
    expect_read(WINDOWS, 32'h0, OKAY, "WINDOWS reset value");
    check(!run && !bank_sel && clip_level1 == 0 && clip_level2 == 0, "outputs after reset");

    // CTRL fields and strobes
    expect_write(CTRL, 32'h0000_0003, 4'b1111, OKAY, "CTRL set");
    expect_read(CTRL, 32'h0000_0003, OKAY, "CTRL RUN and BANK_SEL");
    check(run && bank_sel, "run and bank_sel outputs");
    expect_write(CTRL, 32'hFFFF_FEFC, 4'b1111, OKAY, "CTRL other bits");
    expect_read(CTRL, 32'h0, OKAY, "CTRL other bits read 0");
    check(flush_pulses == 0, "no flush from FLUSH = 0");
    expect_write(CTRL, 32'hFFFF_FFFF, 4'b0001, OKAY, "CTRL byte 0");
    expect_read(CTRL, 32'h0000_0003, OKAY, "CTRL byte 0 alone");
    check(flush_pulses == 0, "no flush without strobe 1");
    expect_write(CTRL, 32'h0000_0000, 4'b0000, OKAY, "CTRL no strobe");
    expect_read(CTRL, 32'h0000_0003, OKAY, "CTRL unchanged without strobe");
    expect_write(CTRL, 32'h0000_0000, 4'b0010, OKAY, "CTRL byte 1 zero");
    expect_read(CTRL, 32'h0000_0003, OKAY, "CTRL byte 1 leaves RUN");

    // flush request, pending, busy
    pulses = flush_pulses;
    expect_write(CTRL, 32'h0000_0100, 4'b0010, OKAY, "FLUSH");
    core_steps(4);
    check(flush_pulses == pulses + 1, "one flush pulse");
    expect_read(CTRL, 32'h0000_0103, OKAY, "FLUSH reads 1 while pending");
    flush_busy = 1'b1;
    axi_steps(3);
    expect_read(CTRL, 32'h0000_0103, OKAY, "FLUSH reads 1 while busy");
    status_expect("STATUS while flushing");
    flush_busy = 1'b0;
    axi_step();
    expect_read(CTRL, 32'h0000_0003, OKAY, "FLUSH reads 0 after the flush");
    check(flush_pulses == pulses + 1, "still one flush pulse");

    // CLIP_LEVEL bytes
    expect_write(CLIP_LEVEL, 32'h1234_5678, 4'b1111, OKAY, "CLIP_LEVEL");
    expect_read(CLIP_LEVEL, 32'h1234_5678, OKAY, "CLIP_LEVEL");
    check(clip_level1 == 16'h5678 && clip_level2 == 16'h1234, "clip level outputs");
    expect_write(CLIP_LEVEL, 32'hAAAA_AAAA, 4'b0001, OKAY, "CLIP_LEVEL byte 0");
    expect_read(CLIP_LEVEL, 32'h1234_56AA, OKAY, "CLIP_LEVEL byte 0");
    expect_write(CLIP_LEVEL, 32'hBBBB_BBBB, 4'b0010, OKAY, "CLIP_LEVEL byte 1");
    expect_read(CLIP_LEVEL, 32'h1234_BBAA, OKAY, "CLIP_LEVEL byte 1");
    expect_write(CLIP_LEVEL, 32'hCCCC_CCCC, 4'b0100, OKAY, "CLIP_LEVEL byte 2");
    expect_read(CLIP_LEVEL, 32'h12CC_BBAA, OKAY, "CLIP_LEVEL byte 2");
    expect_write(CLIP_LEVEL, 32'hDDDD_DDDD, 4'b1000, OKAY, "CLIP_LEVEL byte 3");
    expect_read(CLIP_LEVEL, 32'hDDCC_BBAA, OKAY, "CLIP_LEVEL byte 3");
    expect_write(CLIP_LEVEL, 32'h0, 4'b0000, OKAY, "CLIP_LEVEL no strobe");
    expect_read(CLIP_LEVEL, 32'hDDCC_BBAA, OKAY, "CLIP_LEVEL unchanged without strobe");
    check(clip_level1 == 16'hBBAA && clip_level2 == 16'hDDCC, "clip level outputs after byte writes");
    expect_write(CLIP_LEVEL, 32'h1122_3344, 4'b0101, OKAY, "CLIP_LEVEL bytes 0 and 2");
    expect_read(CLIP_LEVEL, 32'hDD22_BB44, OKAY, "CLIP_LEVEL bytes 0 and 2");
    expect_write(CLIP_LEVEL, 32'h5566_7788, 4'b1010, OKAY, "CLIP_LEVEL bytes 1 and 3");
    expect_read(CLIP_LEVEL, 32'h5522_7744, OKAY, "CLIP_LEVEL bytes 1 and 3");
    expect_write(CLIP_LEVEL, 32'h99AA_BBCC, 4'b0110, OKAY, "CLIP_LEVEL bytes 1 and 2");
    expect_read(CLIP_LEVEL, 32'h55AA_BB44, OKAY, "CLIP_LEVEL bytes 1 and 2");

    // STATUS bits one by one, including the RUN term of the selected bank
    expect_write(CTRL, 32'h0, 4'b1111, OKAY, "CTRL clear");
    status_expect("STATUS idle");
    bank_in_use = 2'b01;
    status_expect("STATUS bank 0 in use");
    bank_in_use = 2'b10;
    status_expect("STATUS bank 1 in use");
    bank_in_use = 2'b00;
    active = 1'b1;
    status_expect("STATUS active");
    active = 1'b0;

    // CLIP_SEEN is passed through, and each STATUS read raises status_read for one cycle
    clip_seen = 1'b1;
    status_read_cycles = 0;
    status_expect("STATUS with CLIP_SEEN");
    check(status_read_cycles == 1, $sformatf("status_read high for %0d cycles in a STATUS read", status_read_cycles));
    status_read_cycles = 0;
    expect_read(CTRL, 32'h0, OKAY, "CTRL with CLIP_SEEN");
    check(status_read_cycles == 0, $sformatf("status_read high for %0d cycles in a CTRL read", status_read_cycles));
    clip_seen = 1'b0;
    expect_write(CTRL, 32'h1, 4'b1111, OKAY, "RUN with bank 0");
    expect_read(STATUS, 32'h5, OKAY, "STATUS selected bank 0 in use while RUN");
    expect_write(CTRL, 32'h3, 4'b1111, OKAY, "RUN with bank 1");
    expect_read(STATUS, 32'h9, OKAY, "STATUS selected bank 1 in use while RUN");
    expect_write(CTRL, 32'h0, 4'b1111, OKAY, "CTRL clear");

    // MBIST mirror and window count
    mbist_status = 16'hA5C3;
    expect_read(MBIST, 32'h0000_A5C3, OKAY, "MBIST mirror");
    mbist_status = 16'h5A3C;
    expect_read(MBIST, 32'h0000_5A3C, OKAY, "MBIST mirror");
    mbist_status = 16'h0;
    window_count = 16'hBEEF;
    expect_read(WINDOWS, 32'h0000_BEEF, OKAY, "WINDOWS");
    window_count = 16'h4110;
    expect_read(WINDOWS, 32'h0000_4110, OKAY, "WINDOWS");

    // read-only and unmapped addresses
    expect_write(CLIP_LEVEL, 32'h0102_0304, 4'b1111, OKAY, "CLIP_LEVEL before RO writes");
    expect_write(ID, 32'hFFFF_FFFF, 4'b1111, SLVERR, "write to ID");
    expect_write(STATUS, 32'hFFFF_FFFF, 4'b1111, SLVERR, "write to STATUS");
    expect_write(MBIST, 32'hFFFF_FFFF, 4'b1111, SLVERR, "write to MBIST");
    expect_write(WINDOWS, 32'hFFFF_FFFF, 4'b1111, SLVERR, "write to WINDOWS");
    expect_write(ID, 32'hFFFF_FFFF, 4'b0000, SLVERR, "write to ID without strobe");
    expect_write(12'h018, 32'hFFFF_FFFF, 4'b1111, SLVERR, "unmapped write 018");
    expect_write(12'h400, 32'hFFFF_FFFF, 4'b1111, SLVERR, "unmapped write 400");
    expect_write(12'h7FC, 32'hFFFF_FFFF, 4'b1111, SLVERR, "unmapped write 7FC");
    expect_read(12'h018, 32'h0, SLVERR, "unmapped read 018");
    expect_read(12'h01C, 32'h0, SLVERR, "unmapped read 01C");
    expect_read(12'h7FC, 32'h0, SLVERR, "unmapped read 7FC");
    expect_read(ID, 32'h4346_5231, OKAY, "ID after write");
    expect_read(CTRL, 32'h0, OKAY, "CTRL after RO writes");
    expect_read(CLIP_LEVEL, 32'h0102_0304, OKAY, "CLIP_LEVEL after RO writes");
    expect_read(WINDOWS, 32'h0000_4110, OKAY, "WINDOWS after write");
    check(u_mask0.writes == 0 && u_mask1.writes == 0, "no mask write so far");
    check(flush_pulses == pulses + 1, "no flush from RO writes");

    // mask write and read-back in each bank
    for (int bank = 0; bank < 2; bank++) begin
      mask_write_checked(bank, 0, 32'h8000_7FFF ^ bank);
      mask_write_checked(bank, 5, 32'h1357_9BDF + bank);
      mask_write_checked(bank, 77, 32'hC0DE_0000 | bank);
      mask_write_checked(bank, 255, 32'hFFFF_0001 - bank);
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) begin
        if (mask_written[bank][word]) begin
          expect_read(mask_address(bank, word), mask_reference[bank][word], OKAY, $sformatf("mask bank %0d word %0d", bank, word));
        end
      end
    end

    // RDATA keeps the last read data over writes, idle cycles and status changes
    expect_read(mask_address(1, 5), mask_reference[1][5], OKAY, "mask read before writes");
    expect_write(CLIP_LEVEL, 32'h0102_0304, 4'b1111, OKAY, "CLIP_LEVEL write behind a read");
    mask_write_checked(1, 6, 32'h0606_1616);
    window_count = 16'h1234;
    active = 1'b1;
    axi_steps(6);
    check(axi_rdata === mask_reference[1][5], $sformatf("RDATA %08h after writes, expected the last read %08h", axi_rdata, mask_reference[1][5]));
    active = 1'b0;
    window_count = 16'h4110;
    expect_read(12'h01C, 32'h0, SLVERR, "unmapped read clears RDATA");
    expect_write(CLIP_LEVEL, 32'h0102_0304, 4'b1111, OKAY, "CLIP_LEVEL write behind a refused read");
    axi_steps(4);
    check(axi_rdata === 32'h0, "RDATA stays 0 after a refused read");

    // bank in use from the core
    bank_in_use = 2'b01;
    expect_write(mask_address(0, 5), 32'hDEAD_0000, 4'b1111, SLVERR, "write to bank 0 in use");
    expect_read(mask_address(0, 5), 32'h0, SLVERR, "read of bank 0 in use");
    check(mask_memory(0, 5) === mask_reference[0][5], "bank 0 unchanged while in use");
    expect_read(mask_address(1, 5), mask_reference[1][5], OKAY, "bank 1 free while bank 0 in use");
    bank_in_use = 2'b10;
    expect_write(mask_address(1, 5), 32'hDEAD_0001, 4'b1111, SLVERR, "write to bank 1 in use");
    expect_read(mask_address(1, 5), 32'h0, SLVERR, "read of bank 1 in use");
    check(mask_memory(1, 5) === mask_reference[1][5], "bank 1 unchanged while in use");
    mask_write_checked(0, 6, 32'h0606_0606);
    bank_in_use = 2'b00;

    // bank selected while RUN, with the input paused
    expect_write(CTRL, 32'h3, 4'b1111, OKAY, "RUN with bank 1 selected");
    expect_write(mask_address(1, 77), 32'hDEAD_0002, 4'b1111, SLVERR, "write to the selected bank while RUN");
    expect_read(mask_address(1, 77), 32'h0, SLVERR, "read of the selected bank while RUN");
    check(mask_memory(1, 77) === mask_reference[1][77], "selected bank unchanged");
    mask_write_checked(0, 77, 32'h7777_0000);
    expect_write(CTRL, 32'h1, 4'b1111, OKAY, "RUN with bank 0 selected");
    expect_write(mask_address(0, 77), 32'hDEAD_0003, 4'b1111, SLVERR, "write to bank 0 selected while RUN");
    mask_write_checked(1, 77, 32'h7777_0001);
    expect_write(CTRL, 32'h2, 4'b1111, OKAY, "bank 1 selected without RUN");
    mask_write_checked(1, 78, 32'h7878_0001);
    expect_write(CTRL, 32'h0, 4'b1111, OKAY, "CTRL clear");

    // partial strobes on a mask word
    expect_write(mask_address(0, 5), 32'hDEAD_0004, 4'b0111, SLVERR, "mask write strobe 0111");
    expect_write(mask_address(0, 5), 32'hDEAD_0005, 4'b0000, SLVERR, "mask write strobe 0000");
    expect_write(mask_address(1, 5), 32'hDEAD_0006, 4'b1110, SLVERR, "mask write strobe 1110");
    expect_write(mask_address(1, 5), 32'hDEAD_0007, 4'b0001, SLVERR, "mask write strobe 0001");
    check(mask_memory(0, 5) === mask_reference[0][5] && mask_memory(1, 5) === mask_reference[1][5], "partial strobes change nothing");
    expect_read(mask_address(0, 5), mask_reference[0][5], OKAY, "bank 0 word 5 after partial strobes");

    // write and read accepted in one cycle: register, mask word, CTRL against a mask read
    fork
      axi_write(CLIP_LEVEL, 32'h4444_3333, 4'b1111, response);
      axi_read(CLIP_LEVEL, data, response2);
    join
    check(write_accept_edge == read_accept_edge, "register write and read accepted together");
    check(response == OKAY && response2 == OKAY && data == 32'h4444_3333, $sformatf("read beside a write gives the new CLIP_LEVEL (%08h)", data));
    fork
      axi_write(mask_address(1, 200), 32'h2002_2002, 4'b1111, response);
      axi_read(mask_address(1, 200), data, response2);
    join
    remember(1, 200, 32'h2002_2002);
    check(write_accept_edge == read_accept_edge, "mask write and read accepted together");
    check(response == OKAY && response2 == OKAY && data == 32'h2002_2002, $sformatf("mask read beside a write gives the new word (%08h)", data));
    fork
      axi_write(CTRL, 32'h1, 4'b0001, response);
      axi_read(mask_address(0, 5), data, response2);
    join
    check(write_accept_edge == read_accept_edge, "CTRL write and mask read accepted together");
    check(response == OKAY && response2 == SLVERR && data == 32'h0, "mask read sees RUN written in the same cycle");
    expect_write(CTRL, 32'h0, 4'b1111, OKAY, "CTRL clear");

    // back to back with BREADY and RREADY held low
    fork
      begin
        write_address(mask_address(0, 100), 32'h1000_0100, 4'b1111, TIMEOUT, accepted);
        fork
          write_response(12, response);
          write_address(mask_address(0, 101), 32'h1000_0101, 4'b1111, TIMEOUT, accepted2);
        join
        check(accepted && accepted2 && response == OKAY, "two mask writes back to back");
        check(write_accept_edge > write_done_edge, "second write waits for the first response");
        write_response(7, response);
        check(response == OKAY, "second mask write");
        for (int word = 102; word < 110; word++) begin
          write_address(mask_address(word % 2, word), 32'h1000_0000 + word, 4'b1111, TIMEOUT, accepted);
          write_response(word % 4, response);
          check(accepted && response == OKAY, $sformatf("mask write %0d", word));
        end
        write_address(CLIP_LEVEL, 32'h5555_6666, 4'b1111, TIMEOUT, accepted);
        write_response(9, response);
        check(accepted && response == OKAY, "register write with BREADY low");
      end
      begin
        read_address(mask_address(1, 5), TIMEOUT, accepted);
        fork
          read_response(15, data, response2);
          read_address(mask_address(0, 77), TIMEOUT, accepted2);
        join
        check(accepted && accepted2 && response2 == OKAY && data == mask_reference[1][5], "two mask reads back to back");
        check(read_accept_edge > read_done_edge, "second read waits for the first response");
        read_response(6, data, response2);
        check(response2 == OKAY && data == mask_reference[0][77], "second mask read");
        for (int word = 0; word < 8; word++) begin
          read_address(word % 3 == 0 ? ID : mask_address(1, 200), TIMEOUT, accepted);
          read_response(word, data, response2);
          check(accepted && response2 == OKAY && data == (word % 3 == 0 ? 32'h4346_5231 : mask_reference[1][200]), $sformatf("read %0d with RREADY low", word));
        end
      end
    join
    remember(0, 100, 32'h1000_0100);
    remember(0, 101, 32'h1000_0101);
    for (int word = 102; word < 110; word++) begin
      remember(word % 2, word, 32'h1000_0000 + word);
    end
    for (int word = 100; word < 110; word++) begin
      expect_read(mask_address(word < 102 ? 0 : word % 2, word), mask_reference[word < 102 ? 0 : word % 2][word], OKAY, $sformatf("back-to-back word %0d", word));
    end
    expect_read(CLIP_LEVEL, 32'h5555_6666, OKAY, "CLIP_LEVEL after back to back");

    // core reset cuts off an accepted mask read at every phase
    cut_off = 0;
    finished = 0;
    for (int length = 1; length <= 4; length += 3) begin
      for (int delay = 0; delay < 12; delay++) begin
        read_address(mask_address(delay % 2, 77), TIMEOUT, accepted);
        core_steps(delay);
        expect_error = !axi_rvalid;
        core_rst_n = 1'b0;
        core_steps(length);
        core_rst_n = 1'b1;
        read_response(0, data, response);
        cut_off += int'(expect_error);
        finished += int'(!expect_error);
        if (expect_error) begin
          check(response == SLVERR && data == 32'h0, $sformatf("read cut off after %0d cycles by a %0d-cycle reset answers SLVERR (%b %08h)", delay, length, response, data));
        end else begin
          check(response == OKAY && data == mask_reference[delay % 2][77], $sformatf("read finished before a reset %0d cycles later", delay));
        end
        expect_read(mask_address(delay % 2, 77), mask_reference[delay % 2][77], OKAY, "mask read after a cut-off read");
      end
    end

    // core reset cuts off an accepted mask write
    for (int length = 1; length <= 4; length += 3) begin
      for (int delay = 0; delay < 12; delay++) begin
        old_value = mask_memory(1, delay);
        new_value = 32'hC000_0000 + (length << 8) + delay;
        write_address(mask_address(1, delay), new_value, 4'b1111, TIMEOUT, accepted);
        core_steps(delay);
        expect_error = !axi_bvalid;
        core_rst_n = 1'b0;
        core_steps(length);
        core_rst_n = 1'b1;
        write_response(0, response);
        cut_off += int'(expect_error);
        finished += int'(!expect_error);
        if (expect_error) begin
          check(response == SLVERR, $sformatf("write cut off after %0d cycles by a %0d-cycle reset answers SLVERR", delay, length));
          check(mask_memory(1, delay) === old_value || mask_memory(1, delay) === new_value, "cut-off write leaves the old or the new word");
        end else begin
          check(response == OKAY && mask_memory(1, delay) === new_value, $sformatf("write finished before a reset %0d cycles later", delay));
        end
        mask_write_checked(1, delay, new_value ^ 32'h0000_FFFF);
      end
    end

    $display("core reset against accepted mask accesses: %0d cut off, %0d finished first", cut_off, finished);
    check(cut_off >= 16 && finished >= 16, "core reset lands both before and after completion");

    // ready held low for core addresses during a core reset, others served
    core_rst_n = 1'b0;
    axi_steps(2);
    fork
      begin
        read_address(mask_address(0, 77), 20, accepted);
        check(!accepted, "mask read not accepted in core reset");
        fork
          begin
            read_address(mask_address(0, 77), TIMEOUT, accepted);
            check(accepted, "mask read accepted once the core is out of reset");
          end
          begin
            axi_steps(10);
            core_rst_n = 1'b1;
          end
        join
        read_response(0, data, response);
        check(response == OKAY && data == mask_reference[0][77], "held mask read served after the core reset");
      end
      begin
        expect_write(CLIP_LEVEL, 32'h0707_0808, 4'b1111, OKAY, "CLIP_LEVEL written in core reset");
        expect_write(CTRL, 32'h0000_0100, 4'b0010, OKAY, "FLUSH in core reset");
        write_address(mask_address(1, 150), 32'h1500_1500, 4'b1111, 12, accepted);
        check(!accepted, "mask write not accepted in core reset");
        write_address(mask_address(1, 150), 32'h1500_1500, 4'b1111, TIMEOUT, accepted);
        write_response(0, response);
        check(accepted && response == OKAY, "held mask write served after the core reset");
        remember(1, 150, 32'h1500_1500);
      end
    join
    check(flush_pulses == pulses + 1, "FLUSH in core reset has no effect");
    expect_read(CTRL, 32'h0, OKAY, "FLUSH in core reset leaves nothing pending");
    expect_read(mask_address(1, 150), 32'h1500_1500, OKAY, "mask word written after the core reset");

    // each core address held, then read in the first cycle after the core reset
    for (int index = 0; index < 3; index++) begin
      logic [11:0] address;
      address = index == 0 ? STATUS : index == 1 ? MBIST : WINDOWS;
      core_rst_n = 1'b0;
      axi_steps(2);
      read_address(address, 8, accepted);
      check(!accepted, $sformatf("read of %03h not accepted in core reset", address));
      axi_arvalid = 1'b0;
      write_address(address, 32'h0, 4'b1111, 8, accepted);
      check(!accepted, $sformatf("write to %03h not accepted in core reset", address));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      expect_read(ID, 32'h4346_5231, OKAY, "ID read in core reset");
      core_rst_n = 1'b1;
      axi_step();
      expect_read(address, index == 0 ? 32'h1 : index == 1 ? 32'h0 : 32'h4110, OKAY, $sformatf("read of %03h in the first cycle after the core reset", address));
    end

    // a core reset in the very cycle a mask read is accepted refuses it and clears RDATA
    expect_read(ID, 32'h4346_5231, OKAY, "ID before a mask read refused at its accept");
    axi_araddr = mask_address(0, 33);
    axi_arvalid = 1'b1;
    axi_step();
    check(axi_arready === 1'b1, "ARREADY for a mask read");
    core_rst_n = 1'b0;
    axi_step();
    axi_arvalid = 1'b0;
    read_response(0, data, response);
    check(response == SLVERR && data === 32'h0, $sformatf("mask read refused at its accept answers %b %08h", response, data));
    core_rst_n = 1'b1;
    axi_step();

    // mask write and read in the first cycle after a core reset
    core_rst_n = 1'b0;
    axi_steps(3);
    core_rst_n = 1'b1;
    axi_step();
    fork
      axi_write(mask_address(0, 33), 32'h3333_0000, 4'b1111, response);
      axi_read(mask_address(1, 150), data, response2);
    join
    remember(0, 33, 32'h3333_0000);
    check(response == OKAY && response2 == OKAY && data == 32'h1500_1500, "mask write and read in the first cycle after a core reset");
    check(mask_memory(0, 33) === 32'h3333_0000, "mask word written in the first cycle after a core reset");

    // a one-cycle core reset with no access pending leaves the port usable
    for (int phase = 0; phase < 2; phase++) begin
      core_steps(phase);
      core_rst_n = 1'b0;
      core_steps(1);
      core_rst_n = 1'b1;
      expect_read(mask_address(0, 33), 32'h3333_0000, OKAY, "mask read after a one-cycle core reset");
    end

    // mask_rdata held after a read, cleared by a core reset alone, loaded by a read right after it
    expect_read(mask_address(0, 33), 32'h3333_0000, OKAY, "mask read before a core reset");
    core_steps(5);
    check(mask_rdata === 32'h3333_0000, $sformatf("mask_rdata %08h holds the word read", mask_rdata));
    align();
    core_rst_n = 1'b0;
    core_steps(1);
    check(mask_rdata === 32'h0, $sformatf("mask_rdata %08h after a one-cycle core reset", mask_rdata));
    core_rst_n = 1'b1;
    expect_read(mask_address(1, 150), 32'h1500_1500, OKAY, "mask read right after a core reset");
    check(mask_rdata === 32'h1500_1500, $sformatf("mask_rdata %08h after the read", mask_rdata));

    // MBIST clears RUN and takes both banks
    expect_write(CTRL, 32'h3, 4'b1111, OKAY, "RUN before MBIST clear");
    mbist_clear_run = 1'b1;
    core_steps(2);
    mbist_clear_run = 1'b0;
    expect_read(CTRL, 32'h2, OKAY, "mbist_clear_run clears RUN");
    check(!run, "run output after mbist_clear_run");
    expect_write(CTRL, 32'h1, 4'b1111, OKAY, "RUN before MBIST");
    mbist_running = 1'b1;
    bank_in_use = 2'b11;
    axi_step();
    check(!run, "RUN clears while MBIST runs");
    expect_write(CTRL, 32'h0000_0101, 4'b1111, OKAY, "RUN and FLUSH during MBIST");
    expect_read(CTRL, 32'h0, OKAY, "RUN and FLUSH ignored during MBIST");
    check(flush_pulses == pulses + 1, "no flush during MBIST");
    status_expect("STATUS during MBIST");
    expect_write(mask_address(0, 33), 32'hDEAD_0008, 4'b1111, SLVERR, "mask write during MBIST");
    expect_read(mask_address(1, 150), 32'h0, SLVERR, "mask read during MBIST");
    mbist_running = 1'b0;
    bank_in_use = 2'b00;
    mbist_status = 16'h0002;
    expect_read(MBIST, 32'h0000_0002, OKAY, "MBIST done");
    expect_read(CTRL, 32'h0, OKAY, "RUN stays clear after MBIST");
    expect_write(CTRL, 32'h1, 4'b1111, OKAY, "RUN set again after MBIST");
    expect_read(CTRL, 32'h1, OKAY, "RUN after MBIST");

    // AXI reset clears the settings, keeps the masks, drops a read in flight
    expect_write(CTRL, 32'h3, 4'b1111, OKAY, "RUN and BANK_SEL before AXI reset");
    expect_write(CLIP_LEVEL, 32'h0102_0304, 4'b1111, OKAY, "CLIP_LEVEL before AXI reset");
    expect_write(CTRL, 32'h2, 4'b1111, OKAY, "RUN clear");
    read_address(mask_address(0, 33), TIMEOUT, accepted);
    axi_rst_n = 1'b0;
    axi_rready = 1'b0;
    axi_steps(4);
    check(!run && !bank_sel && clip_level1 == 0 && clip_level2 == 0 && !flush_toggle, "settings clear in AXI reset");
    check(!mask_req, "mask request dropped in AXI reset");
    axi_rst_n = 1'b1;
    axi_step();
    fork
      axi_write(CLIP_LEVEL, 32'h0A0B_0C0D, 4'b1111, response);
      axi_read(mask_address(0, 33), data, response2);
    join
    check(response == OKAY, "register write in the first cycle after an AXI reset");
    check(response2 == OKAY && data == 32'h3333_0000, "mask read in the first cycle after an AXI reset");
    expect_read(CTRL, 32'h0, OKAY, "CTRL after AXI reset");
    expect_read(CLIP_LEVEL, 32'h0A0B_0C0D, OKAY, "CLIP_LEVEL written after AXI reset");

    // AXI reset while a mask write waits for its response
    write_address(mask_address(1, 9), 32'h0909_0909, 4'b1111, TIMEOUT, accepted);
    axi_step();
    axi_rst_n = 1'b0;
    axi_steps(3);
    axi_rst_n = 1'b1;
    axi_step();
    check(!axi_bvalid, "no response after an AXI reset");
    expect_read(CLIP_LEVEL, 32'h0, OKAY, "CLIP_LEVEL cleared by AXI reset");
    expect_read(mask_address(1, 9), mask_memory(1, 9), OKAY, "mask channel usable after an AXI reset");
    mask_write_checked(1, 9, 32'h0909_0909);

    // scan_en opens every gate: each group loads its pins at every edge
    expect_read(mask_address(0, 33), 32'h3333_0000, OKAY, "mask read before scan_en");
    axi_awaddr = 12'h7A8;
    axi_wdata = 32'hA5C3_5A3C;
    axi_wstrb = 4'b0000;
    axi_araddr = 12'hDF4;
    scan_en = 1'b1;
    axi_steps(3);
    scan_en = 1'b0;
    check({u_regs.write_bank, u_regs.write_mask_word, u_regs.mask_wdata} === {1'b1, 8'hEA, 32'hA5C3_5A3C}, "write group loads with scan_en");
    check({clip_level2, clip_level1} === 32'hA5C3_5A3C, "every clip level lane loads with scan_en");
    check({u_regs.read_word, u_regs.read_bank, u_regs.read_mask_word} === {10'h37D, 1'b1, 8'h7D}, "read group loads with scan_en");
    check(axi_rdata === 32'h0, "RDATA loads with scan_en");
    check(mask_rdata === 32'h5A5A_A5A5, $sformatf("mask_rdata %08h loads with scan_en", mask_rdata));
    axi_wdata = 32'h0;
    axi_steps(3);
    check({clip_level2, clip_level1} === 32'hA5C3_5A3C, "clip levels hold once scan_en is low");

    // AXI reset alone in mid-traffic, then a write and a read in the first cycle after it
    for (int delay = 0; delay < 8; delay++) begin
      new_value = 32'h4000_0000 + (delay << 16) + delay;
      fork
        write_address(mask_address(1, 40 + delay), 32'hDEAD_0040 + delay, 4'b1111, TIMEOUT, accepted);
        read_address(delay % 2 == 0 ? mask_address(0, 33) : ID, TIMEOUT, accepted2);
      join
      check(accepted && accepted2, "mask write and read accepted before an AXI reset");
      axi_steps(delay);
      axi_rst_n = 1'b0;
      axi_step();
      axi_rst_n = 1'b1;
      if (delay >= 4) axi_step();
      fork
        axi_write(CLIP_LEVEL, new_value, 4'b1111, response);
        axi_read(mask_address(1, 150), data, response2);
      join
      check(response == OKAY && {clip_level2, clip_level1} === new_value,
            $sformatf("CLIP_LEVEL write %0d cycles after an AXI reset %0d cycles into traffic", delay >= 4, delay));
      check(response2 == OKAY && data == 32'h1500_1500,
            $sformatf("mask read %0d cycles after an AXI reset %0d cycles into traffic gives %08h", delay >= 4, delay, data));
      expect_read(CLIP_LEVEL, new_value, OKAY, "CLIP_LEVEL after an AXI reset in mid-traffic");
      mask_write_checked(1, 40 + delay, new_value);
    end

    // every mask word written in this bench is still there
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) begin
        if (mask_written[bank][word]) begin
          check(mask_memory(bank, word) === mask_reference[bank][word], $sformatf("bank %0d word %0d kept", bank, word));
        end
      end
    end

    // every gated group loaded, held against changed pins, cleared in reset and opened by scan_en
    $display("write group: %0d loads, %0d holds, %0d resets; read group: %0d loads, %0d holds, %0d resets",
             write_group_loads, write_group_holds, write_group_resets, read_group_loads, read_group_holds, read_group_resets);
    $display("RDATA: %0d register and %0d mask loads, %0d refusals, %0d holds, %0d resets; mask_rdata: %0d loads, %0d refusals, %0d holds, %0d resets",
             rdata_register_loads, rdata_mask_loads, rdata_refusals, rdata_holds, rdata_resets,
             mask_rdata_loads, mask_rdata_refusals, mask_rdata_holds, mask_rdata_resets);
    check(write_group_loads > 0 && write_group_holds > 0 && write_group_resets > 0 && write_group_scan_loads > 0,
          "write group seen to load, hold, reset and open with scan_en");
    for (int lane = 0; lane < 4; lane++) begin
      $display("clip lane %0d: %0d loads by its strobe alone, %0d holds, %0d resets",
               lane, clip_lane_loads[lane], clip_lane_holds[lane], clip_lane_resets[lane]);
      check(clip_lane_loads[lane] > 0 && clip_lane_holds[lane] > 0 && clip_lane_resets[lane] > 0 && clip_lane_scan_loads[lane] > 0,
            $sformatf("clip lane %0d seen to load alone, hold, reset and open with scan_en", lane));
    end
    check(read_group_loads > 0 && read_group_holds > 0 && read_group_resets > 0 && read_group_scan_loads > 0,
          "read group seen to load, hold, reset and open with scan_en");
    check(rdata_register_loads > 0 && rdata_mask_loads > 0 && rdata_refusals > 0 && rdata_holds > 0 && rdata_resets > 0
          && rdata_scan_loads > 0, "RDATA seen to load, be refused, hold, reset and open with scan_en");
    check(mask_rdata_loads > 0 && mask_rdata_refusals > 0 && mask_rdata_holds > 0 && mask_rdata_resets > 0
          && mask_rdata_scan_loads > 0, "mask_rdata seen to load, be refused, hold, reset and open with scan_en");

    // capture pipe result
    wait (capture_cycles >= 398);
    check(capture_errors == 0 && capture_cycles >= 398, $sformatf("capture pipe delays by two cycles (%0d errors in %0d)", capture_errors, capture_cycles));

    $display("cfr_axi_regs_tb: %0d checks passed, %0d failed, %0d AXI cycles monitored", passes, failures, monitor_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("cfr_axi_regs_tb: %0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("cfr_axi_regs_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
