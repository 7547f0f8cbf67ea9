// Simulation model of the fakeram7_256x32 macro (256 x 32, single port)
`timescale 1ps/1ps
module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [31:0] wd_in;
  output reg [31:0] rd_out;

  reg [31:0] mem [0:255];

  // fault injection, set by testbenches through hierarchical names or a plusarg
  reg fault_stuck = 1'b0;
  reg fault_value = 1'b0;
  reg fault_short = 1'b0;
  reg [7:0] fault_addr = 0;
  reg [5:0] fault_bit = 0;
  reg [5:0] fault_other_bit = 0;

  // second fault in the same memory, from a second entry
  reg second_stuck = 1'b0;
  reg second_value = 1'b0;
  reg second_short = 1'b0;
  reg [7:0] second_addr = 0;
  reg [5:0] second_bit = 0;
  reg [5:0] second_other_bit = 0;

  // Faults from the command line, none unless a run asks:
  // +sram_fault=INSTANCE:KIND:ADDR:BIT[:BIT2][+...] with KIND stuck0, stuck1 or
  // short. An entry applies where INSTANCE is part of this model's path (%m),
  // and one model takes up to two entries.
  function automatic bit fault_here(input string part);
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : fault_plusarg
    string list;
    string field [0:4];
    int count;
    int start;
    int faults = 0;
    bit kind_stuck;
    bit kind_short;
    if ($value$plusargs("sram_fault=%s", list)) begin
      list = {list, "+"};
      count = 0;
      start = 0;
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ":" || list[i] == "+") begin
          if (count < 5)
            field[count] = list.substr(start, i - 1);
          count++;
          start = i + 1;
        end
        if (list[i] == "+") begin
          if (count >= 4 && field[0].len() > 0 && fault_here(field[0])) begin
            kind_stuck = field[1] == "stuck0" || field[1] == "stuck1";
            kind_short = field[1] == "short";
            if (!kind_stuck && !kind_short) begin
              $error("%m: unknown fault kind %s", field[1]);
            end else if (faults == 0) begin
              fault_stuck = kind_stuck;
              fault_value = field[1] == "stuck1";
              fault_short = kind_short;
              fault_addr = field[2].atoi();
              fault_bit = field[3].atoi();
              fault_other_bit = count >= 5 ? field[4].atoi() : field[3].atoi();
            end else if (faults == 1) begin
              second_stuck = kind_stuck;
              second_value = field[1] == "stuck1";
              second_short = kind_short;
              second_addr = field[2].atoi();
              second_bit = field[3].atoi();
              second_other_bit = count >= 5 ? field[4].atoi() : field[3].atoi();
            end else begin
              $error("%m: more than two faults in one memory");
            end
            $display("%m: fault %s at word %s, bits %s and %s", field[1], field[2], field[3],
                     count >= 5 ? field[4] : field[3]);
            faults++;
          end
          count = 0;
        end
      end
    end
  end

  // write replaces the word
  always @(posedge clk) begin : write_port
    reg [31:0] word;
    if (ce_in && we_in) begin
      word = wd_in;
      if (fault_short && addr_in == fault_addr) begin
        word[fault_bit] = wd_in[fault_bit] & wd_in[fault_other_bit];
        word[fault_other_bit] = wd_in[fault_bit] & wd_in[fault_other_bit];
      end
      if (fault_stuck && addr_in == fault_addr)
        word[fault_bit] = fault_value;
      if (second_short && addr_in == second_addr) begin
        word[second_bit] = word[second_bit] & word[second_other_bit];
        word[second_other_bit] = word[second_bit];
      end
      if (second_stuck && addr_in == second_addr)
        word[second_bit] = second_value;
      mem[addr_in] <= word;
    end
  end

  // read data is unknown after any edge without a read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {32{1'bx}};
  end

  // Timing, with the figures of the kit's Liberty view, which are estimates:
  // clock to read data 218 ps, setup and hold 50 ps, period 157 ps. The
  // Liberty gives no pulse width, so each phase is checked for half the period.
  // A violated check leaves the read data unknown, or the word at the address
  // (every word if the address is unknown).
  reg read_notifier;
  reg write_notifier;

  always @(read_notifier)
    rd_out <= {32{1'bx}};

  always @(write_notifier)
    if (^addr_in === 1'bx)
      for (int word = 0; word < 256; word++)
        mem[word] = {32{1'bx}};
    else
      mem[addr_in] = {32{1'bx}};

  specify
    (posedge clk *> (rd_out : 1'bx)) = (218, 218);
    $setup (ce_in, posedge clk, 50, read_notifier);
    $hold (posedge clk, ce_in, 50, read_notifier);
    $setup (we_in, posedge clk, 50, write_notifier);
    $hold (posedge clk, we_in, 50, write_notifier);
    $setup (addr_in, posedge clk, 50, read_notifier);
    $hold (posedge clk, addr_in, 50, read_notifier);
    $setup (wd_in, posedge clk, 50, write_notifier);
    $hold (posedge clk, wd_in, 50, write_notifier);
    $period (posedge clk, 157, read_notifier);
    $width (posedge clk, 78, 0, read_notifier);
    $width (negedge clk, 78, 0, read_notifier);
  endspecify

endmodule
