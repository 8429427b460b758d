// tbc_slice netlist with its memories but almost none of its logic, which the utilization check must reject
module tbc_slice (clk, in_valid, in_ready);
  input clk;
  input in_valid;
  output in_ready;

  wire valid_delayed;

  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk), .D(in_valid), .QN(valid_delayed));
  INVx1_ASAP7_75t_R u_ready (.A(valid_delayed), .Y(in_ready));

  fakeregfile_128x64 u_acc0 ();
  fakeregfile_128x64 u_acc1 ();
  fakeram_256x128 u_bank0 ();
  fakeram_256x128 u_bank1 ();
  fakeram_256x128 u_bank2 ();
  fakeram_256x128 u_bank3 ();
  fakeram_256x128 u_bank4 ();
  fakeram_256x128 u_bank5 ();
  fakeram_256x128 u_bank6 ();
  fakeram_256x128 u_bank7 ();
  fakeram_256x64 u_scale0 ();
  fakeram_256x64 u_scale1 ();
endmodule
