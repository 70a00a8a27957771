module cpr_csa #(
  parameter integer WIDTH = 12
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-2:0] majority;

  assign sum = a ^ b ^ c;

  // the carry out of the top bit is dropped, so the pair is exact modulo 2^WIDTH
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
