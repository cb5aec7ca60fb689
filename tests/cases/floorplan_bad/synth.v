module europa_tag (clk, mesh_req_valid, dc_cmd_valid);
  input clk;
  input mesh_req_valid;
  output dc_cmd_valid;
  wire [63:0] read_high;
  wire [63:0] read_low;
  wire q;

  fakeram_256x64 u_row0_high (.clk(clk), .ce_in(mesh_req_valid), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_high));
  fakeram_256x64 u_row0_low (.clk(clk), .ce_in(mesh_req_valid), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_low));
  DFFHQNx1_ASAP7_75t_L plain (.CLK(clk), .D(mesh_req_valid), .QN(q));
  INVx1_ASAP7_75t_L functional (.A(q), .Y(dc_cmd_valid));
endmodule
