# Both grid stores read the same free data from each macro. The slang frontend ties the
# stub's undriven output to x, so the wrappers' read data wires are driven here, before
# prep can fold that x into the capture registers.
foreach macro {0 1 2 3} {
  yosys connect -set u_grid.u_g${macro}.macro_read_data macro_data_${macro}
  yosys connect -set u_grid_mutant.u_g${macro}.macro_read_data macro_data_${macro}
}
yosys check -assert
