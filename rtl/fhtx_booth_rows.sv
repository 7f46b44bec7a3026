// Radix-4 Booth partial-product rows of one signed multiplicand
module fhtx_booth_rows #(
  parameter int MULTIPLICAND_W = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 35
) (
  input  logic [3*DIGITS-1:0] digits,
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  output logic [(DIGITS+1)*WIDTH-1:0] rows
);

  localparam int PRODUCT_W = MULTIPLICAND_W + 1;

  logic [PRODUCT_W-1:0] single;
  logic [PRODUCT_W-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Each row carries its product with the sign bit inverted, and the caller
  // adds fhtx_pkg::booth_offset() once per multiplier to undo that. The +1 of
  // a negative digit sits in the two free bits below the next row.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic negative;
    logic two;
    logic one;
    logic [PRODUCT_W-1:0] product;
    logic [WIDTH-1:0] row;

    assign {negative, two, one} = digits[3*j +: 3];
    assign product = (({PRODUCT_W{one}} & single) | ({PRODUCT_W{two}} & double)) ^ {PRODUCT_W{negative}};
    assign row = WIDTH'({~product[PRODUCT_W-1], product[PRODUCT_W-2:0]}) << (2 * j);

    if (j == 0) begin : g_lowest
      assign rows[j*WIDTH +: WIDTH] = row;
    end else begin : g_upper
      assign rows[j*WIDTH +: WIDTH] = row | (WIDTH'(digits[3*j - 1]) << (2*j - 2));
    end
  end

  // negate bit of the top digit
  assign rows[DIGITS*WIDTH +: WIDTH] = WIDTH'(digits[3*DIGITS - 1]) << (2 * (DIGITS - 1));

endmodule
