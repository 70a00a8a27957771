module cpr_booth_mult #(
  parameter integer MULTIPLICAND_WIDTH = 6,
  parameter integer COEFFICIENT_WIDTH = 6
) (
  input  wire signed [MULTIPLICAND_WIDTH-1:0]                   multiplicand,
  input  wire signed [COEFFICIENT_WIDTH-1:0]                    coefficient,
  input  wire                                                   negate,
  output wire        [MULTIPLICAND_WIDTH+COEFFICIENT_WIDTH-1:0] sum,
  output wire        [MULTIPLICAND_WIDTH+COEFFICIENT_WIDTH-1:0] carry
);

  localparam integer WIDTH = MULTIPLICAND_WIDTH + COEFFICIENT_WIDTH;
  localparam integer DIGITS = (COEFFICIENT_WIDTH + 1) / 2;
  localparam integer ROWS = DIGITS + 1;

  wire [2*DIGITS-1:0]         coefficient_wide;
  wire [2*DIGITS:0]           recoded;
  wire [WIDTH-1:0]            single;
  wire [WIDTH-1:0]            double;
  wire [DIGITS-1:0]           flip;
  wire [ROWS*WIDTH-1:0]       rows;
  wire [(ROWS-1)*WIDTH-1:0]   chain_sum;
  wire [(ROWS-1)*WIDTH-1:0]   chain_carry;

  assign coefficient_wide = {{(2*DIGITS-COEFFICIENT_WIDTH){coefficient[COEFFICIENT_WIDTH-1]}}, coefficient};
  assign recoded = {coefficient_wide, 1'b0};
  assign single = {{COEFFICIENT_WIDTH{multiplicand[MULTIPLICAND_WIDTH-1]}}, multiplicand};
  assign double = {single[WIDTH-2:0], 1'b0};

  // radix-4 recoding, "Parallel multiplier for 16-bit fixed-point DSP", section 3.1
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
      wire [2:0]       triplet;
      wire             one;
      wire             two;
      wire [WIDTH-1:0] chosen;
      wire [WIDTH-1:0] multiple;

      assign triplet = recoded[2*digit+2:2*digit];
      assign one = triplet[1] ^ triplet[0];
      assign two = (triplet[2] ^ triplet[1]) & ~(triplet[1] ^ triplet[0]);

      // negating the product flips the sign of every digit
      assign flip[digit] = triplet[2] ^ negate;

      assign chosen = ({WIDTH{one}} & single) | ({WIDTH{two}} & double);
      assign multiple = chosen ^ {WIDTH{flip[digit]}};

      // the +1 of a negative digit sits in the free low bits of the next row
      if (digit == 0) begin : g_first
        assign rows[WIDTH-1:0] = multiple;
      end else begin : g_next
        assign rows[digit*WIDTH +: WIDTH] = (multiple << (2*digit)) | ({{(WIDTH-1){1'b0}}, flip[digit-1]} << (2*digit-2));
      end
    end
  endgenerate

  assign rows[DIGITS*WIDTH +: WIDTH] = {{(WIDTH-1){1'b0}}, flip[DIGITS-1]} << (2*DIGITS-2);

  // carry-save reduction of the rows
  assign chain_sum[WIDTH-1:0] = rows[WIDTH-1:0];
  assign chain_carry[WIDTH-1:0] = rows[WIDTH +: WIDTH];

  genvar level;
  generate
    for (level = 0; level < ROWS - 2; level = level + 1) begin : g_level
      cpr_csa #(
        .WIDTH(WIDTH)
      ) u_csa (
        .a(chain_sum[level*WIDTH +: WIDTH]),
        .b(chain_carry[level*WIDTH +: WIDTH]),
        .c(rows[(level+2)*WIDTH +: WIDTH]),
        .sum(chain_sum[(level+1)*WIDTH +: WIDTH]),
        .carry(chain_carry[(level+1)*WIDTH +: WIDTH])
      );
    end
  endgenerate

  assign sum = chain_sum[(ROWS-2)*WIDTH +: WIDTH];
  assign carry = chain_carry[(ROWS-2)*WIDTH +: WIDTH];

endmodule
