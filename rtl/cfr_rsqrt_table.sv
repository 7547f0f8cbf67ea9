// Reciprocal square root seed table
// Entry i holds T[i] = round(2^14 / sqrt((i + 0.5) / 64)) and its square
// (T[i] * T[i]) >> 14, so the Newton step needs no squaring multiplier.
// Indices below 16 never occur for a normalized mantissa and read as zero.
module cfr_rsqrt_table (
  input  logic [5:0]  index,
  output logic [14:0] seed,
  output logic [15:0] seed_square
);

  logic [30:0] entry;

  always_comb begin
    case (index)
      6'd16: entry = {15'd32268, 16'd63551};
      6'd17: entry = {15'd31332, 16'd59917};
      6'd18: entry = {15'd30474, 16'd56681};
      6'd19: entry = {15'd29682, 16'd53773};
      6'd20: entry = {15'd28949, 16'd51150};
      6'd21: entry = {15'd28268, 16'd48771};
      6'd22: entry = {15'd27632, 16'd46602};
      6'd23: entry = {15'd27038, 16'd44619};
      6'd24: entry = {15'd26481, 16'd42800};
      6'd25: entry = {15'd25956, 16'd41120};
      6'd26: entry = {15'd25462, 16'd39569};
      6'd27: entry = {15'd24994, 16'd38128};
      6'd28: entry = {15'd24552, 16'd36792};
      6'd29: entry = {15'd24132, 16'd35544};
      6'd30: entry = {15'd23733, 16'd34378};
      6'd31: entry = {15'd23354, 16'd33289};
      6'd32: entry = {15'd22992, 16'd32265};
      6'd33: entry = {15'd22646, 16'd31301};
      6'd34: entry = {15'd22315, 16'd30393};
      6'd35: entry = {15'd21999, 16'd29538};
      6'd36: entry = {15'd21695, 16'd28727};
      6'd37: entry = {15'd21404, 16'd27962};
      6'd38: entry = {15'd21124, 16'd27235};
      6'd39: entry = {15'd20855, 16'd26546};
      6'd40: entry = {15'd20596, 16'd25890};
      6'd41: entry = {15'd20346, 16'd25266};
      6'd42: entry = {15'd20106, 16'd24673};
      6'd43: entry = {15'd19873, 16'd24104};
      6'd44: entry = {15'd19649, 16'd23564};
      6'd45: entry = {15'd19431, 16'd23044};
      6'd46: entry = {15'd19221, 16'd22549};
      6'd47: entry = {15'd19018, 16'd22075};
      6'd48: entry = {15'd18821, 16'd21620};
      6'd49: entry = {15'd18630, 16'd21183};
      6'd50: entry = {15'd18444, 16'd20763};
      6'd51: entry = {15'd18264, 16'd20359};
      6'd52: entry = {15'd18090, 16'd19973};
      6'd53: entry = {15'd17920, 16'd19600};
      6'd54: entry = {15'd17755, 16'd19240};
      6'd55: entry = {15'd17594, 16'd18893};
      6'd56: entry = {15'd17438, 16'd18559};
      6'd57: entry = {15'd17285, 16'd18235};
      6'd58: entry = {15'd17137, 16'd17924};
      6'd59: entry = {15'd16992, 16'd17622};
      6'd60: entry = {15'd16851, 16'd17331};
      6'd61: entry = {15'd16714, 16'd17050};
      6'd62: entry = {15'd16579, 16'd16776};
      6'd63: entry = {15'd16448, 16'd16512};
      default: entry = '0;
    endcase
  end

  assign seed = entry[30:16];
  assign seed_square = entry[15:0];

endmodule
