// MBIST command and response between the controller and the SRAM collars
package cfr_mbist_pkg;

  localparam int MEMORY_COUNT = 10;
  localparam int BACKGROUND_COUNT = 7;

  // one command a cycle, registered in the collar
  typedef struct packed {
    logic       clear;       // clear the collar's fail record
    logic       select;      // collar owns the macro pins
    logic       read;
    logic       write;
    logic       invert;      // data is the inverted background
    logic [2:0] background;  // 0 solid, k alternating every 2**(k-1) bits
    logic [7:0] addr;
  } mbist_cmd_t;

  // first failure seen by the collar
  typedef struct packed {
    logic       fail;
    logic [7:0] fail_addr;
  } mbist_rsp_t;

  function automatic logic [63:0] background_pattern(input logic [2:0] background);
    logic [63:0] word;
    case (background)
      3'd1: word = 64'hAAAA_AAAA_AAAA_AAAA;
      3'd2: word = 64'hCCCC_CCCC_CCCC_CCCC;
      3'd3: word = 64'hF0F0_F0F0_F0F0_F0F0;
      3'd4: word = 64'hFF00_FF00_FF00_FF00;
      3'd5: word = 64'hFFFF_0000_FFFF_0000;
      3'd6: word = 64'hFFFF_FFFF_0000_0000;
      default: word = 64'h0;
    endcase
    return word;
  endfunction

endpackage
