// =============================================================================
// view_case.v  Case for the view check, two flops on one clock
// =============================================================================

module view_case (clk, data_in, scan_in, data_out, scan_out);
  input  clk;
  input  data_in;
  input  scan_in;
  output data_out;
  output scan_out;

  DFFHQNx1_ASAP7_75t_R data_flop (.CLK(clk), .D(data_in), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R scan_flop (.CLK(clk), .D(scan_in), .QN(scan_out));
endmodule
