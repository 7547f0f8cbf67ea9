// AXI4-Lite slave and control registers on clk_axi. The slave takes one write
// (address and data together) and one read at a time, applies register writes
// at the accepting edge and answers a register read one cycle later, so a write
// accepted with a read lands first. Mask words go through a four-phase
// request/acknowledge to the core side (cfr_mask_port), writes ahead of reads,
// and every access to a core address is answered SLVERR once core_ready falls.
module cfr_axi_regs (
  input  logic        clk,
  input  logic        rst_n,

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
      write_bank <= 1'b0;
      write_mask_word <= '0;
      mask_wdata <= '0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      run <= 1'b0;
      bank_sel <= 1'b0;
      clip_level1 <= '0;
      clip_level2 <= '0;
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
        write_bank <= axi_awaddr[10];
        write_mask_word <= axi_awaddr[9:2];
        mask_wdata <= axi_wdata;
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
            ADDR_CLIP_LEVEL: begin
              if (axi_wstrb[0]) clip_level1[7:0] <= axi_wdata[7:0];
              if (axi_wstrb[1]) clip_level1[15:8] <= axi_wdata[15:8];
              if (axi_wstrb[2]) clip_level2[7:0] <= axi_wdata[23:16];
              if (axi_wstrb[3]) clip_level2[15:8] <= axi_wdata[31:24];
            end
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
      read_word <= '0;
      read_bank <= 1'b0;
      read_mask_word <= '0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        read_busy <= 1'b0;
      end

      if (read_accept) begin
        read_busy <= 1'b1;
        read_word <= axi_araddr[11:2];
        read_bank <= axi_araddr[10];
        read_mask_word <= axi_araddr[9:2];
        if (!axi_araddr[11]) begin
          read_register_pending <= 1'b1;
        end else if (core_ready) begin
          read_mask_pending <= 1'b1;
        end else begin
          axi_rvalid <= 1'b1;
          axi_rresp <= SLVERR;
          axi_rdata <= '0;
        end
      end

      // register data one cycle after the accept, behind a write of that edge
      if (read_register_pending) begin
        read_register_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= OKAY;
        axi_rdata <= '0;
        case (read_word)
          ADDR_ID: axi_rdata <= ID_VALUE;
          ADDR_CTRL: axi_rdata <= {23'd0, flush_read, 6'd0, bank_sel, run};
          ADDR_CLIP_LEVEL: axi_rdata <= {clip_level2, clip_level1};
          ADDR_STATUS: begin
            if (core_ready) begin
              axi_rdata <= {25'd0, clip_seen, mbist_running, active, in_use, flush_read, core_ready};
            end else begin
              axi_rresp <= SLVERR;
            end
          end
          ADDR_MBIST: begin
            if (core_ready) begin
              axi_rdata <= {16'd0, mbist_status};
            end else begin
              axi_rresp <= SLVERR;
            end
          end
          ADDR_WINDOWS: begin
            if (core_ready) begin
              axi_rdata <= {16'd0, window_count};
            end else begin
              axi_rresp <= SLVERR;
            end
          end
          default: axi_rresp <= SLVERR;
        endcase
      end

      // mask read finished, refused or cut off by a core reset
      if (read_mask_pending && !core_ready) begin
        read_mask_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= SLVERR;
        axi_rdata <= '0;
      end else if (read_mask_pending && mask_req && !mask_write && mask_ack) begin
        read_mask_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= mask_error ? SLVERR : OKAY;
        axi_rdata <= mask_error ? 32'd0 : mask_rdata;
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

endmodule
