module cpr_derotator (
  input  wire         clk,
  input  wire [127:0] symbols,
  input  wire [6:0]   cosine,
  input  wire [6:0]   sine,
  output wire [127:0] rotated
);

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_symbol
      cpr_derot_symbol u_symbol (
        .clk(clk),
        .symbol(symbols[16*position +: 16]),
        .cosine(cosine),
        .sine(sine),
        .rotated(rotated[16*position +: 16])
      );
    end
  endgenerate

endmodule
