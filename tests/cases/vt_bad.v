// Three SLVT cells of ten counted (30%); the decap and tap cells must not dilute the share
module vt_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire [63:0] read_data;

  NAND2xp5_ASAP7_75t_SL u_fast_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_fast_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_fast_buffer (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L u_nor (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_inverter (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buffer (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_L u_and (.A(n6), .B(b), .Y(n7));
  OR2x2_ASAP7_75t_L u_or (.A(n7), .B(a), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  DECAPx10_ASAP7_75t_L u_decap_0 ();
  DECAPx10_ASAP7_75t_L u_decap_1 ();
  DECAPx10_ASAP7_75t_L u_decap_2 ();
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeram_256x64 u_ram (.clk(clk), .ce_in(a), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_data));
endmodule
