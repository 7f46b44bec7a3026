// Layer grid store: macros G0 to G3, bank b in G(2b) and G(2b+1)
module fhtx_grid_store #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write,
  input  logic                  write_bank,
  input  logic [10:0]           write_address,
  input  logic [70:0]           write_data,
  input  logic                  read,
  input  logic                  read_bank,
  input  logic [10:0]           read_address,
  output logic [LANES*39-1:0]   grid
);

  logic [3:0] macro_read;
  logic [3:0] macro_write;
  logic [10:0] macro_address [4];
  logic [38:0] macro_write_data [4];
  logic [38:0] macro_read_data [4];
  logic [1:0] read_bank_q;
  logic [LANES*39-1:0] grid_q;

  // Macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign macro_read[m] = read & (read_bank == m[1]);
    assign macro_write[m] = write & (write_bank == m[1]);
    assign macro_address[m] = macro_write[m] ? write_address : read_address;
    assign macro_write_data[m] = {write_data[70:64], write_data[32*m[0] +: 32]};
  end

  fhtx_sram_2048x39 u_g0 (
    .clk(clk),
    .rst(rst),
    .read(macro_read[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(macro_write_data[0]),
    .read_data(macro_read_data[0])
  );

  fhtx_sram_2048x39 u_g1 (
    .clk(clk),
    .rst(rst),
    .read(macro_read[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(macro_write_data[1]),
    .read_data(macro_read_data[1])
  );

  fhtx_sram_2048x39 u_g2 (
    .clk(clk),
    .rst(rst),
    .read(macro_read[2]),
    .write(macro_write[2]),
    .address(macro_address[2]),
    .write_data(macro_write_data[2]),
    .read_data(macro_read_data[2])
  );

  fhtx_sram_2048x39 u_g3 (
    .clk(clk),
    .rst(rst),
    .read(macro_read[3]),
    .write(macro_write[3]),
    .address(macro_address[3]),
    .write_data(macro_write_data[3]),
    .read_data(macro_read_data[3])
  );

  // Bank select beside the precoder
  always_ff @(posedge clk) begin
    read_bank_q <= {read_bank_q[0], read_bank};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      grid_q[39*lane +: 39] <= read_bank_q[1] ? macro_read_data[2 + lane] : macro_read_data[lane];
    end
  end

  assign grid = grid_q;

endmodule
