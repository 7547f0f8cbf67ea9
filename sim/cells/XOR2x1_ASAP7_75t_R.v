// Simulation model of the kit's two-input XOR
module XOR2x1_ASAP7_75t_R (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = A ^ B;

  specify
    if (B) (A => Y) = 0;
    if (~B) (A => Y) = 0;
    if (A) (B => Y) = 0;
    if (~A) (B => Y) = 0;
  endspecify

endmodule
