// Carry-save reduction of equal-width rows by a set number of 3:2 levels
module fhtx_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int LEVELS = 1
) (
  input  logic [ROWS*WIDTH-1:0] in_rows,
  output logic [fhtx_pkg::csa_rows(ROWS, LEVELS)*WIDTH-1:0] out_rows
);

  // Rows are added modulo 2^WIDTH, so the carry out of the top bit is dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = fhtx_pkg::csa_rows(ROWS, level);
    localparam int GROUPS = (COUNT > 2) ? COUNT / 3 : 0;
    localparam int NEXT = fhtx_pkg::csa_rows(ROWS, level + 1);

    logic [COUNT*WIDTH-1:0] current;
    logic [NEXT*WIDTH-1:0] next;

    if (level == 0) begin : g_first
      assign current = in_rows;
    end else begin : g_later
      assign current = g_level[level-1].next;
    end

    // full adders
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = current[(3*group)*WIDTH +: WIDTH];
      assign b = current[(3*group+1)*WIDTH +: WIDTH];
      assign c = current[(3*group+2)*WIDTH +: WIDTH];
      assign next[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign next[(2*group+1)*WIDTH +: WIDTH] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // rows left over
    if (COUNT > 3 * GROUPS) begin : g_pass
      assign next[(2*GROUPS)*WIDTH +: (COUNT-3*GROUPS)*WIDTH] = current[(3*GROUPS)*WIDTH +: (COUNT-3*GROUPS)*WIDTH];
    end
  end

  if (LEVELS == 0) begin : g_none
    assign out_rows = in_rows;
  end else begin : g_out
    assign out_rows = g_level[LEVELS-1].next;
  end

endmodule
