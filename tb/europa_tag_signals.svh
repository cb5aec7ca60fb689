// Signals at the ports of europa_tag and the channels' idle values, for a testbench that connects by name
logic clk;
logic rst_n;
logic axi_clk;
logic axi_rst_n;

logic        mesh_req_valid;
logic        mesh_req_ready;
logic [47:0] mesh_req_addr;
logic [3:0]  mesh_req_op;
logic [7:0]  mesh_req_id;
logic        mesh_rsp_valid;
logic        mesh_rsp_ready;
logic [23:0] mesh_rsp_data;

logic        dc_cmd_valid;
logic        dc_cmd_ready;
logic [63:0] dc_cmd_data;
logic        dc_cpl_valid;
logic        dc_cpl_ready;
logic [15:0] dc_cpl_data;
logic        mc_cmd_valid;
logic        mc_cmd_ready;
logic [63:0] mc_cmd_data;
logic        mc_cpl_valid;
logic        mc_cpl_ready;
logic [15:0] mc_cpl_data;

logic        s_axi_awvalid;
logic        s_axi_awready;
logic [11:0] s_axi_awaddr;
logic        s_axi_wvalid;
logic        s_axi_wready;
logic [31:0] s_axi_wdata;
logic [3:0]  s_axi_wstrb;
logic        s_axi_bvalid;
logic        s_axi_bready;
logic [1:0]  s_axi_bresp;
logic        s_axi_arvalid;
logic        s_axi_arready;
logic [11:0] s_axi_araddr;
logic        s_axi_rvalid;
logic        s_axi_rready;
logic [31:0] s_axi_rdata;
logic [1:0]  s_axi_rresp;

logic        mbist_en;
logic        mbist_start;
logic        mbist_done;
logic        mbist_fail;
logic        scan_mode;
logic        scan_en;
logic [23:0] scan_in;
logic [23:0] scan_out;

// No transfer offered, every response and command taken
task automatic idle_inputs();
  mesh_req_valid = 1'b0;
  mesh_req_addr = '0;
  mesh_req_op = '0;
  mesh_req_id = '0;
  mesh_rsp_ready = 1'b1;
  dc_cmd_ready = 1'b1;
  dc_cpl_valid = 1'b0;
  dc_cpl_data = '0;
  mc_cmd_ready = 1'b1;
  mc_cpl_valid = 1'b0;
  mc_cpl_data = '0;
  s_axi_awvalid = 1'b0;
  s_axi_awaddr = '0;
  s_axi_wvalid = 1'b0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_bready = 1'b1;
  s_axi_arvalid = 1'b0;
  s_axi_araddr = '0;
  s_axi_rready = 1'b1;
endtask
