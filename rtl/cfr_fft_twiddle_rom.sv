// Octant twiddle table: round(2^15 cos) and round(2^15 sin) of 2 pi r / 256
// for r = 0 to 32. The caller folds the other octants onto it.
module cfr_fft_twiddle_rom (
  input  logic        clk,
  input  logic [5:0]  index,
  input  logic        exchange,
  output logic [15:0] cos_magnitude,
  output logic [15:0] sin_magnitude
);

  logic [31:0] entry;

  always_comb begin
    case (index)
      6'd0: entry = {16'd32768, 16'd0};
      6'd1: entry = {16'd32758, 16'd804};
      6'd2: entry = {16'd32729, 16'd1608};
      6'd3: entry = {16'd32679, 16'd2411};
      6'd4: entry = {16'd32610, 16'd3212};
      6'd5: entry = {16'd32522, 16'd4011};
      6'd6: entry = {16'd32413, 16'd4808};
      6'd7: entry = {16'd32286, 16'd5602};
      6'd8: entry = {16'd32138, 16'd6393};
      6'd9: entry = {16'd31972, 16'd7180};
      6'd10: entry = {16'd31786, 16'd7962};
      6'd11: entry = {16'd31581, 16'd8740};
      6'd12: entry = {16'd31357, 16'd9512};
      6'd13: entry = {16'd31114, 16'd10279};
      6'd14: entry = {16'd30853, 16'd11039};
      6'd15: entry = {16'd30572, 16'd11793};
      6'd16: entry = {16'd30274, 16'd12540};
      6'd17: entry = {16'd29957, 16'd13279};
      6'd18: entry = {16'd29622, 16'd14010};
      6'd19: entry = {16'd29269, 16'd14733};
      6'd20: entry = {16'd28899, 16'd15447};
      6'd21: entry = {16'd28511, 16'd16151};
      6'd22: entry = {16'd28106, 16'd16846};
      6'd23: entry = {16'd27684, 16'd17531};
      6'd24: entry = {16'd27246, 16'd18205};
      6'd25: entry = {16'd26791, 16'd18868};
      6'd26: entry = {16'd26320, 16'd19520};
      6'd27: entry = {16'd25833, 16'd20160};
      6'd28: entry = {16'd25330, 16'd20788};
      6'd29: entry = {16'd24812, 16'd21403};
      6'd30: entry = {16'd24279, 16'd22006};
      6'd31: entry = {16'd23732, 16'd22595};
      6'd32: entry = {16'd23170, 16'd23170};
      default: entry = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    cos_magnitude <= exchange ? entry[15:0] : entry[31:16];
    sin_magnitude <= exchange ? entry[31:16] : entry[15:0];
  end

endmodule
