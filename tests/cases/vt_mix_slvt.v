module mcs_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire stage;
  wire inverted;

  DFFHQNx1_ASAP7_75t_L stage_reg (.CLK(clk), .D(a), .QN(stage));
  INVx1_ASAP7_75t_L stage_inverter (.A(stage), .Y(inverted));
  BUFx2_ASAP7_75t_R output_buffer (.A(inverted), .Y(y));
  BUFx4_ASAP7_75t_SL clock_buffer (.A(clk), .Y());
  TAPCELL_ASAP7_75t_SL tap_0 ();
endmodule
