// Four-state reset check of the fhtx RTL in Icarus
`timescale 1ns/1ps

module fhtx_reset_x_tb;

  localparam realtime CLK_PERIOD  = 0.904;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_PHASE  = 0.314;
  localparam realtime HOLD        = 0.1;

  localparam int PRE_RESET_CYCLES   = 3;
  localparam int RESET_CLK_CYCLES   = 16;
  localparam int RESET_HCLK_CYCLES  = 8;
  localparam int RUN_CLK_CYCLES     = 400;
  localparam int SNAPSHOT_POLLS     = 40;
  localparam int REPORT_LIMIT       = 20;

  // Outputs must be known from the CLK_SETTLE-th clk edge with rst_n low and
  // from the HCLK_SETTLE-th hclk edge with hresetn low, through the rest of
  // reset and everything after it. The main reset reaches the port registers
  // through the reset synchronizer and up to three further flops, and eight
  // edges leave margin for that. hresetn is a synchronous reset. Its first
  // edge clears the register port and the second samples the cleared outputs.
  localparam int CLK_SETTLE  = 8;
  localparam int HCLK_SETTLE = 2;

  localparam logic [11:0] ADDR_PASS_LIMIT = 12'h000;
  localparam logic [11:0] ADDR_SNAPSHOT   = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD0 = 12'h010;
  localparam logic [11:0] ADDR_ALLOW1     = 12'h020;
  localparam logic [11:0] ADDR_MU1        = 12'h030;
  localparam logic [11:0] ADDR_SYMBOLS    = 12'h040;
  localparam logic [11:0] ADDR_UNUSED     = 12'h100;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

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
  logic [7:0]  scan_in;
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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #HCLK_PHASE;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Violations
  int errors = 0;
  int x_edges = 0;
  int read_errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("RESET-X %0t ps: %s", $realtime, message);
    end
  endtask

  // Edges in reset, counted until the domain is checked
  int clk_edges_in_reset = 0;
  int hclk_edges_in_reset = 0;
  bit clk_checked = 0;
  bit hclk_checked = 0;
  int clk_checked_edges = 0;
  int hclk_checked_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && !clk_checked) begin
      clk_edges_in_reset++;
      clk_checked = clk_edges_in_reset >= CLK_SETTLE;
      if (clk_checked) begin
        $display("RESET-X clk outputs checked from %0t ps", $realtime);
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && !hclk_checked) begin
      hclk_edges_in_reset++;
      hclk_checked = hclk_edges_in_reset >= HCLK_SETTLE;
      if (hclk_checked) begin
        $display("RESET-X hclk outputs checked from %0t ps", $realtime);
      end
    end
  end

  // Control outputs at every edge of their clock
  localparam int SIGNALS = 8;
  int x_count [SIGNALS];

  function automatic string signal_name(int signal);
    case (signal)
      0: return "sym_ready";
      1: return "fh_valid";
      2: return "fh_last";
      3: return "fh_commit";
      4: return "fh_data with fh_valid";
      5: return "scan_out";
      6: return "hreadyout";
      default: return "hresp";
    endcase
  endfunction

  function automatic string unknown_bits(logic [63:0] value, int width);
    string bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, (value[i] === 1'bx) ? "x" : (value[i] === 1'bz) ? "z" : (value[i] ? "1" : "0")};
    end
    return bits;
  endfunction

  // The first unknown edge of each output is reported, the rest only counted
  task automatic check_known(int signal, logic [63:0] value, int width, string clock, int edge_count);
    // Narrower outputs arrive zero-extended
    if ($isunknown(value)) begin
      x_edges++;
      if (x_count[signal] == 0) begin
        fail($sformatf("%s is %s at %s edge %0d of the check", signal_name(signal),
                       unknown_bits(value, width), clock, edge_count));
      end
      x_count[signal]++;
    end
  endtask

  always @(posedge clk) begin
    if (clk_checked) begin
      clk_checked_edges++;
      check_known(0, sym_ready, 1, "clk", clk_checked_edges);
      check_known(1, fh_valid, 1, "clk", clk_checked_edges);
      check_known(2, fh_last, 1, "clk", clk_checked_edges);
      check_known(3, fh_commit, 1, "clk", clk_checked_edges);
      if (fh_valid === 1'b1) begin
        check_known(4, fh_data, 64, "clk", clk_checked_edges);
      end
      check_known(5, scan_out, 8, "clk", clk_checked_edges);
    end
  end

  always @(posedge hclk) begin
    if (hclk_checked) begin
      hclk_checked_edges++;
      check_known(6, hreadyout, 1, "hclk", hclk_checked_edges);
      check_known(7, hresp, 1, "hclk", hclk_checked_edges);
    end
  end

  // Register port
  task automatic ahb_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  task automatic ahb_address(logic [11:0] address, bit write);
    @(posedge hclk);
    #HOLD;
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_address(address, 1'b1);
    @(posedge hclk);
    #HOLD;
    ahb_idle();
    hwdata = data;
    @(posedge hclk);
    #HOLD;
    hwdata = '0;
  endtask

  // Read data is sampled in the middle of the data phase
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_address(address, 1'b0);
    @(posedge hclk);
    #HOLD;
    ahb_idle();
    @(negedge hclk);
    data = hrdata;
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if ($isunknown(data)) begin
      read_errors++;
      fail($sformatf("hrdata is %s in the read of 0x%03h", unknown_bits({32'd0, data}, 32), address));
    end else if (data !== expected) begin
      read_errors++;
      fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic register_accesses();
    logic [31:0] data;
    int polls;

    // Reset values, then a write and its read-back
    for (int i = 0; i < 4; i++) begin
      read_expect(ADDR_THRESHOLD0 + 12'(4 * i), 32'h0000_7FFF);
      read_expect(ADDR_ALLOW1 + 12'(4 * i), 32'h000F_FFFF);
      read_expect(ADDR_MU1 + 12'(4 * i), 32'h0000_0080);
    end
    read_expect(ADDR_PASS_LIMIT, 32'd5);
    read_expect(ADDR_UNUSED, 32'd0);
    ahb_write(ADDR_PASS_LIMIT, 32'd3);
    read_expect(ADDR_PASS_LIMIT, 32'd3);

    // Counter snapshot through both domains
    read_expect(ADDR_SNAPSHOT, 32'd0);
    ahb_write(ADDR_SNAPSHOT, 32'd1);
    polls = 0;
    do begin
      ahb_read(ADDR_SNAPSHOT, data);
      polls++;
    end while (data !== 32'd0 && polls < SNAPSHOT_POLLS);
    if (data !== 32'd0) begin
      read_errors++;
      fail($sformatf("SNAPSHOT still reads 0x%08h after %0d reads", data, polls));
    end
    for (int i = 0; i < 5; i++) begin
      read_expect(ADDR_SYMBOLS + 12'(4 * i), 32'd0);
    end
  endtask

  // Sequence
  initial begin
    $timeformat(-12, 0, "", 0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    sym_valid = 1'b0;
    sym_data = '0;
    sym_last = 1'b0;
    sym_strobe = 1'b0;
    fh_ready = 1'b1;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hmastlock = 1'b0;
    hready = 1'b1;
    hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_idle();

    // rst_n falls between clk edges, hresetn just after an hclk edge
    repeat (PRE_RESET_CYCLES) @(posedge clk);
    #(0.6);
    rst_n = 1'b0;
    @(posedge hclk);
    #HOLD;
    hresetn = 1'b0;

    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_HCLK_CYCLES) @(posedge hclk);
        #HOLD;
        hresetn = 1'b1;
      end
    join

    if (!clk_checked || !hclk_checked) begin
      $display("RESET-X the resets were released before the check started");
      $finish;
    end

    fork
      repeat (RUN_CLK_CYCLES) @(posedge clk);
      register_accesses();
    join

    for (int i = 0; i < SIGNALS; i++) begin
      if (x_count[i] != 0) begin
        $display("RESET-X %s unknown at %0d edges", signal_name(i), x_count[i]);
      end
    end
    $display("RESET-X checked %0d clk and %0d hclk edges, %0d unknown control outputs at them",
             clk_checked_edges, hclk_checked_edges, x_edges);
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown control outputs at checked edges, %0d failed reads",
               x_edges, read_errors);
    end
    $finish;
  end

endmodule
