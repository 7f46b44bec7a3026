// Scan shift bench for the fhtx layout netlist, driven by scripts/check_scan_shift.py
`timescale 1ns/1ps

module fhtx_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 17;
  localparam realtime CLK_PERIOD  = 0.904;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_PHASE  = 0.314;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        sym_valid;
  logic        sym_ready;
  logic [63:0] sym_data;
  logic        sym_last;
  logic        sym_strobe;
  logic        fh_valid;
  logic        fh_ready;
  logic [63:0] fh_data;
  logic        fh_last;
  logic        fh_commit;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        scan_mode;
  wire  [7:0]  scan_in;
  logic [7:0]  scan_out;

  fhtx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_last   (sym_last),
    .sym_strobe (sym_strobe),
    .fh_valid   (fh_valid),
    .fh_ready   (fh_ready),
    .fh_data    (fh_data),
    .fh_last    (fh_last),
    .fh_commit  (fh_commit),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift mode with quiet functional inputs and both resets released
  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    sym_valid = 1'b0;
    sym_data = '0;
    sym_last = 1'b0;
    sym_strobe = 1'b0;
    fh_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = '0;
    hburst = '0;
    hprot = '0;
    hmastlock = 1'b0;
    hready = 1'b1;
    hwdata = '0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
  end

  // Clocks start high, so that the first event of each is a falling edge
  initial begin
    clk = 1'b1;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b1;
    #HCLK_PHASE;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Chain list: one line "<chain> <0 for clk, 1 for hclk> <shift cycles>" per chain
  string folder;
  string result;
  bit chain_on_hclk [CHAINS];
  int cycles [CHAINS];
  bit ready = 0;
  bit done [CHAINS];

  initial begin
    int list;
    int chain;
    int on_hclk;
    int count;
    if (!$value$plusargs("patterns=%s", folder) || !$value$plusargs("result=%s", result)) begin
      $display("SCAN-SHIFT ERROR: +patterns=<folder> and +result=<file> are needed");
      $finish;
    end
    list = $fopen({folder, "/chains.txt"}, "r");
    if (list == 0) begin
      $display("SCAN-SHIFT ERROR: cannot open %s/chains.txt", folder);
      $finish;
    end
    while ($fscanf(list, "%d %d %d\n", chain, on_hclk, count) == 3) begin
      if (chain < 0 || chain >= CHAINS || count < 0 || count > MAX_CYCLES) begin
        $display("SCAN-SHIFT ERROR: bad line for chain %0d in chains.txt", chain);
        $finish;
      end
      chain_on_hclk[chain] = on_hclk != 0;
      cycles[chain] = count;
    end
    $fclose(list);
    ready = 1;
  end

  // Each chain takes a new bit on every falling edge of its clock and shows
  // the result of the rising edge before it
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic pattern [MAX_CYCLES];
    logic response [MAX_CYCLES];
    logic scan_bit = 1'b0;
    wire shift_clk = chain_on_hclk[c] ? hclk : clk;

    assign scan_in[c] = scan_bit;

    initial begin
      wait (ready);
      if (cycles[c] > 0) begin
        $readmemb($sformatf("%s/chain%0d.mem", folder, c), pattern, 0, cycles[c] - 1);
      end
      for (int k = 0; k < cycles[c]; k++) begin
        @(negedge shift_clk);
        response[k] = scan_out[c];
        scan_bit = pattern[k];
      end
      done[c] = 1;
    end
  end

  // Responses, one line of bits per chain
  initial begin
    int file;
    wait (ready);
    wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5] && done[6] && done[7]);
    file = $fopen(result, "w");
    for (int c = 0; c < CHAINS; c++) begin
      $fwrite(file, "%0d ", c);
      for (int k = 0; k < cycles[c]; k++) begin
        case (c)
          0: $fwrite(file, "%b", g_chain[0].response[k]);
          1: $fwrite(file, "%b", g_chain[1].response[k]);
          2: $fwrite(file, "%b", g_chain[2].response[k]);
          3: $fwrite(file, "%b", g_chain[3].response[k]);
          4: $fwrite(file, "%b", g_chain[4].response[k]);
          5: $fwrite(file, "%b", g_chain[5].response[k]);
          6: $fwrite(file, "%b", g_chain[6].response[k]);
          default: $fwrite(file, "%b", g_chain[7].response[k]);
        endcase
      end
      $fwrite(file, "\n");
    end
    $fclose(file);
    $display("SCAN-SHIFT DONE at %0t ns", $realtime);
    $finish;
  end

endmodule
