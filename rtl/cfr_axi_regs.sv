// AXI4-Lite slave and control registers on clk_axi. The slave takes one write
// (address and data together) and one read at a time, applies register writes
// at the accepting edge and answers a register read one cycle later, so a write
// accepted with a read lands first. Mask words go through a four-phase
// request/acknowledge to the core side (cfr_mask_port), writes ahead of reads,
// and every access to a core address is answered SLVERR once core_ready falls.
module cfr_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        core_ready,
  input  logic        flush_busy,
  input  logic [1:0]  bank_in_use,
  input  logic        active,
  input  logic        mbist_running,
  input  logic [15:0] mbist_status,
  input  logic [15:0] window_count,
  input  logic        mbist_clear_run,
  input  logic        clip_seen,
  output logic        status_read,

  output logic        run,
  output logic        bank_sel,
  output logic [15:0] clip_level1,
  output logic [15:0] clip_level2,
  output logic        flush_toggle,

  output logic        mask_req,
  output logic        mask_bank,
  output logic [7:0]  mask_word,
  output logic        mask_write,
  output logic [31:0] mask_wdata,
  input  logic        mask_ack,
  input  logic        mask_error,
  input  logic [31:0] mask_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CLIP_LEVEL = 10'h003;
  localparam logic [9:0] ADDR_MBIST = 10'h004;
  localparam logic [9:0] ADDR_WINDOWS = 10'h005;

  localparam logic [31:0] ID_VALUE = 32'h4346_5231;

  // addresses served from the core domain
  function automatic logic is_core(input logic [9:0] word);
    is_core = word[9] || word == ADDR_STATUS || word == ADDR_MBIST || word == ADDR_WINDOWS;
  endfunction

  logic        write_busy;
  logic        write_accept;
  logic [9:0]  write_word;
  logic        write_mask_pending;
  logic        read_busy;
  logic        read_accept;
  logic [9:0]  read_word;
  logic        read_register_pending;
  logic        read_mask_pending;
  logic        flush_pending;
  logic        flush_read;
  logic [1:0]  in_use;
  logic        mask_start_write;
  logic        mask_start_read;
  logic        write_bank;
  logic [7:0]  write_mask_word;
  logic        read_bank;
  logic [7:0]  read_mask_word;

  assign write_accept = axi_awready && axi_awvalid && axi_wvalid;
  // the STATUS read whose data loads at the next edge; CLIP_SEEN clears there
  assign status_read = read_register_pending && read_word == ADDR_STATUS && core_ready;
  assign read_accept = axi_arready && axi_arvalid;
  assign write_word = axi_awaddr[11:2];

  // selected bank is in use while RUN is set, whatever the core reports
  assign in_use = bank_in_use | {run && bank_sel, run && !bank_sel};
  assign flush_read = flush_pending || flush_busy;

  // mask channel: free once the core has dropped its acknowledge
  assign mask_start_write = !mask_req && !mask_ack && core_ready && write_mask_pending;
  assign mask_start_read = !mask_req && !mask_ack && core_ready && read_mask_pending;
  assign mask_bank = mask_write ? write_bank : read_bank;
  assign mask_word = mask_write ? write_mask_word : read_mask_word;

  // write address and data channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= !axi_awready && !write_busy && axi_awvalid && axi_wvalid && (!is_core(axi_awaddr[11:2]) || core_ready);
      axi_wready <= !axi_awready && !write_busy && axi_awvalid && axi_wvalid && (!is_core(axi_awaddr[11:2]) || core_ready);
    end
  end

  // register writes, write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_mask_pending <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      run <= 1'b0;
      bank_sel <= 1'b0;
      flush_toggle <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        write_busy <= 1'b0;
      end

      if (flush_busy || !core_ready || mbist_running) begin
        flush_pending <= 1'b0;
      end

      if (write_accept) begin
        write_busy <= 1'b1;
        if (axi_awaddr[11]) begin
          if (core_ready && axi_wstrb == 4'b1111) begin
            write_mask_pending <= 1'b1;
          end else begin
            axi_bvalid <= 1'b1;
            axi_bresp <= SLVERR;
          end
        end else begin
          axi_bvalid <= 1'b1;
          axi_bresp <= OKAY;
          case (write_word)
            ADDR_CTRL: begin
              if (axi_wstrb[0]) begin
                run <= axi_wdata[0];
                bank_sel <= axi_wdata[1];
              end
              if (axi_wstrb[1] && axi_wdata[8] && core_ready && !mbist_running) begin
                flush_toggle <= !flush_toggle;
                flush_pending <= 1'b1;
              end
            end
            ADDR_CLIP_LEVEL: ;
            default: begin
              axi_bresp <= SLVERR;
            end
          endcase
        end
      end

      // mask write finished, refused or cut off by a core reset
      if (write_mask_pending && !core_ready) begin
        write_mask_pending <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= SLVERR;
      end else if (write_mask_pending && mask_req && mask_write && mask_ack) begin
        write_mask_pending <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= mask_error ? SLVERR : OKAY;
      end

      // MBIST halts the engine, so it wins over a software write of RUN
      if (mbist_clear_run || mbist_running) begin
        run <= 1'b0;
      end
    end
  end

  // read address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= !axi_arready && !read_busy && axi_arvalid && (!is_core(axi_araddr[11:2]) || core_ready);
    end
  end

  // register reads, read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_register_pending <= 1'b0;
      read_mask_pending <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        read_busy <= 1'b0;
      end

      if (read_accept) begin
        read_busy <= 1'b1;
        if (!axi_araddr[11]) begin
          read_register_pending <= 1'b1;
        end else if (core_ready) begin
          read_mask_pending <= 1'b1;
        end else begin
          axi_rvalid <= 1'b1;
          axi_rresp <= SLVERR;
        end
      end

      // register data one cycle after the accept, behind a write of that edge
      if (read_register_pending) begin
        read_register_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= OKAY;
        case (read_word)
          ADDR_ID, ADDR_CTRL, ADDR_CLIP_LEVEL: ;
          ADDR_STATUS, ADDR_MBIST, ADDR_WINDOWS: begin
            if (!core_ready)
              axi_rresp <= SLVERR;
          end
          default: axi_rresp <= SLVERR;
        endcase
      end

      // mask read finished, refused or cut off by a core reset
      if (read_mask_pending && !core_ready) begin
        read_mask_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= SLVERR;
      end else if (read_mask_pending && mask_req && !mask_write && mask_ack) begin
        read_mask_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= mask_error ? SLVERR : OKAY;
      end
    end
  end

  // mask request toward the core, dropped at once by a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_req <= 1'b0;
      mask_write <= 1'b0;
    end else if (!core_ready) begin
      mask_req <= 1'b0;
    end else if (mask_req && mask_ack) begin
      mask_req <= 1'b0;
    end else if (mask_start_write) begin
      mask_req <= 1'b1;
      mask_write <= 1'b1;
    end else if (mask_start_read) begin
      mask_req <= 1'b1;
      mask_write <= 1'b0;
    end
  end

  // Write, read and clip-level registers load only on an AXI access. Each
  // group has its own clock gate, open in reset for the synchronous clear.
  logic write_clk;
  logic read_clk;
  logic rdata_clk;
  logic clip_write;

  assign clip_write = write_accept && !axi_awaddr[11] && write_word == ADDR_CLIP_LEVEL;

  cfr_clock_gate u_write_gate (
    .clk(clk),
    .enable(!rst_n || write_accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_mask_word <= '0;
      mask_wdata <= '0;
    end else begin
      write_bank <= axi_awaddr[10];
      write_mask_word <= axi_awaddr[9:2];
      mask_wdata <= axi_wdata;
    end
  end

  // clip levels, one gate per byte lane
  wire [31:0] clip_levels;

  assign clip_level1 = clip_levels[15:0];
  assign clip_level2 = clip_levels[31:16];

  for (genvar lane = 0; lane < 4; lane++) begin : g_clip_lane
    logic lane_clk;

    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (clip_write && axi_wstrb[lane])),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    logic [7:0] level;

    always_ff @(posedge lane_clk) begin
      if (!rst_n)
        level <= '0;
      else
        level <= axi_wdata[8*lane +: 8];
    end

    assign clip_levels[8*lane +: 8] = level;
  end

  cfr_clock_gate u_read_gate (
    .clk(clk),
    .enable(!rst_n || read_accept),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_word <= '0;
      read_bank <= 1'b0;
      read_mask_word <= '0;
    end else begin
      read_word <= axi_araddr[11:2];
      read_bank <= axi_araddr[10];
      read_mask_word <= axi_araddr[9:2];
    end
  end

  // read data: zero unless a register or mask word is returned
  logic        mask_read_done;
  logic        rdata_load;
  logic [31:0] rdata_next;

  assign mask_read_done = read_mask_pending && core_ready && mask_req && !mask_write && mask_ack;
  assign rdata_load = !rst_n || (read_accept && axi_araddr[11] && !core_ready) || read_register_pending
                      || (read_mask_pending && (!core_ready || mask_read_done));

  always_comb begin
    rdata_next = '0;
    if (read_mask_pending) begin
      if (mask_read_done && !mask_error)
        rdata_next = mask_rdata;
    end else if (read_register_pending) begin
      case (read_word)
        ADDR_ID: rdata_next = ID_VALUE;
        ADDR_CTRL: rdata_next = {23'd0, flush_read, 6'd0, bank_sel, run};
        ADDR_CLIP_LEVEL: rdata_next = {clip_level2, clip_level1};
        ADDR_STATUS: if (core_ready) rdata_next = {25'd0, clip_seen, mbist_running, active, in_use, flush_read, core_ready};
        ADDR_MBIST: if (core_ready) rdata_next = {16'd0, mbist_status};
        ADDR_WINDOWS: if (core_ready) rdata_next = {16'd0, window_count};
        default: ;
      endcase
    end
  end

  cfr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n)
      axi_rdata <= '0;
    else
      axi_rdata <= rdata_next;
  end

endmodule
