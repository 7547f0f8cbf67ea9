// MBIST controller: March C- on the ten SRAMs, one after another at speed,
// each with the solid background and backgrounds alternating every 1, 2, 4,
// 8, 16 and 32 bits. A run starts on a rising edge of the synchronized START
// bit seen after this side's reset, and the collars compare the read data and
// keep the first failing address. The march logic runs on its own gated clock.
// The TAP gets a copy of the status that changes only while
// tap_status_valid is low, with a guard time on both sides of the change.
module cfr_mbist (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            mbist_start,
  output logic                            mbist_running,
  output logic                            mbist_clear_run,
  output logic [15:0]                     mbist_status,
  output logic [15:0]                     tap_status,
  output logic                            tap_status_valid,
  output cfr_mbist_pkg::mbist_cmd_t [9:0] mbist_cmd,
  input  cfr_mbist_pkg::mbist_rsp_t [9:0] mbist_rsp
);

  import cfr_mbist_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    GAP,
    DRAIN
  } state_t;

  // about 0.5 us each side of a change, so TCK down to 7 MHz
  localparam int GUARD_WIDTH = 10;
  localparam logic [GUARD_WIDTH-1:0] GUARD_COPY = GUARD_WIDTH'(511);

  logic                   start_sync;
  logic                   start_previous;
  logic                   start_pulse;
  logic                   march_clk;
  state_t                 state;
  logic [3:0]             memory;
  logic [2:0]             background;
  logic [2:0]             element;
  logic                   phase;
  logic [7:0]             address;
  logic [1:0]             drain_count;
  logic [7:0]             last_address;
  logic                   down;
  logic                   single_op;
  logic                   address_last;
  logic                   op_read;
  logic                   op_write;
  logic                   op_invert;
  logic                   done;
  logic                   fail;
  logic [3:0]             fail_memory;
  logic [7:0]             fail_address;
  logic                   any_fail;
  logic [3:0]             first_memory;
  logic [7:0]             first_address;
  logic [GUARD_WIDTH-1:0] guard;

  // start edge
  cfr_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .d(mbist_start),
    .q(start_sync)
  );

  // A START already high when the reset ends is not a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      start_pulse <= 1'b0;
    end else begin
      start_previous <= start_sync;
      start_pulse <= start_sync & !start_previous & !mbist_running;
    end
  end

  assign mbist_clear_run = start_pulse;

  // march clock, on from the start pulse to the end of the run
  cfr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start_pulse | mbist_running | !rst_n),
    .test_enable(scan_en),
    .gated_clk(march_clk)
  );

  // words per memory, by index
  always_comb begin
    case (memory)
      4'd0, 4'd1, 4'd2, 4'd3: last_address = 8'd255;
      4'd4, 4'd7: last_address = 8'd127;
      4'd5, 4'd8: last_address = 8'd63;
      default: last_address = 8'd31;
    endcase
  end

  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
  assign down = (element == 3'd3) || (element == 3'd4);
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign address_last = down ? (address == 8'd0) : (address == last_address);
  assign op_read = (state == MARCH) && (element != 3'd0) && !phase;
  assign op_write = (state == MARCH) && (element != 3'd5) && (single_op || phase);
  assign op_invert = phase ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

  // sequencer
  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mbist_running <= 1'b0;
      memory <= '0;
      background <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pulse) begin
            state <= CLEAR;
            mbist_running <= 1'b1;
            memory <= '0;
            background <= '0;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
          end
        end

        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          if (!single_op && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!address_last) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
            end else begin
              state <= GAP;
            end
          end
        end

        // The collars compare the last read with this cycle's background.
        GAP: begin
          element <= '0;
          address <= '0;
          state <= MARCH;
          if (background != 3'(BACKGROUND_COUNT - 1)) begin
            background <= background + 3'd1;
          end else begin
            background <= '0;
            if (memory != 4'(MEMORY_COUNT - 1)) begin
              memory <= memory + 4'd1;
            end else begin
              state <= DRAIN;
              drain_count <= '0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= IDLE;
            mbist_running <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // commands, select held for the whole run
  always_comb begin
    for (int index = 0; index < MEMORY_COUNT; index++) begin
      mbist_cmd[index].clear = (state == CLEAR);
      mbist_cmd[index].select = mbist_running;
      mbist_cmd[index].read = op_read && (memory == 4'(index));
      mbist_cmd[index].write = op_write && (memory == 4'(index));
      mbist_cmd[index].invert = op_invert;
      mbist_cmd[index].background = background;
      mbist_cmd[index].addr = address;
    end
  end

  // Memories run in index order, so the lowest failing index failed first.
  always_comb begin
    any_fail = 1'b0;
    first_memory = '0;
    first_address = '0;
    for (int index = MEMORY_COUNT - 1; index >= 0; index--) begin
      if (mbist_rsp[index].fail) begin
        any_fail = 1'b1;
        first_memory = 4'(index);
        first_address = mbist_rsp[index].fail_addr;
      end
    end
  end

  // result
  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_memory <= '0;
      fail_address <= '0;
    end else if (state == IDLE && start_pulse) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_memory <= '0;
      fail_address <= '0;
    end else if (state == DRAIN && drain_count == 2'd3) begin
      done <= 1'b1;
      fail <= any_fail;
      fail_memory <= first_memory;
      fail_address <= first_address;
    end
  end

  assign mbist_status = {fail_address, fail_memory, 1'b0, fail, done, mbist_running};

  // status copy for the TAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_status_valid <= 1'b0;
      guard <= '0;
    end else if (tap_status_valid) begin
      if (mbist_status != tap_status) begin
        tap_status_valid <= 1'b0;
        guard <= '0;
      end
    end else begin
      guard <= guard + 1'b1;
      if (guard == '1)
        tap_status_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tap_status_valid && guard == GUARD_COPY)
      tap_status <= mbist_status;
  end

endmodule
