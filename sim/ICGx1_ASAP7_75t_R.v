// Behavioural model of the kit's ICGx1_ASAP7_75t_R for the project's own simulations
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg enable_latch;

   // Transparent while CLK is low
   // verilator lint_off LATCH
   always @(CLK or ENA or SE)
      if (!CLK)
         enable_latch = ENA | SE;

   assign GCLK = CLK & enable_latch;

endmodule
