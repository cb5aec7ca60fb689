// Register file on clk behind the AXI4-Lite slave on axi_clk. The slave
// holds a transfer as a request level until the register file, which
// carries it out in one clk cycle, raises its acknowledge.
module tag_regs (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_port_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        cfg_accept,
  output logic        inject_armed,
  output logic [7:0]  inject_bit0,
  output logic [7:0]  inject_bit1,
  output logic        inject_en0,
  output logic        inject_en1,
  input  logic        inject_done,
  input  logic [1:0]  ecc_corrected,
  input  logic [1:0]  ecc_uncorrectable,
  input  logic [9:0]  ecc_set0,
  input  logic [9:0]  ecc_set1,
  input  logic [8:0]  ecc_syndrome0,
  input  logic [8:0]  ecc_syndrome1,
  input  logic        status_clearing,
  input  logic        status_bist_mode,
  input  logic        status_old_commands,
  input  logic        status_live,
  input  logic [3:0]  occupancy0,
  input  logic [3:0]  occupancy1,
  input  logic [2:0]  occupancy_slots,
  input  logic [1:0]  stale_cpl,
  output logic        mbist_start_write,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail_any,
  input  logic [15:0] mbist_fail_mask,
  input  logic [15:0] mbist_cycles
);

  localparam logic [31:0] BLOCK_ID = 32'h4554_0100;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] ADDR_ECC_LAST = 12'h018;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h01C;
  localparam logic [11:0] ADDR_MQ_OCCUPANCY = 12'h020;
  localparam logic [11:0] ADDR_STALE_CPL = 12'h024;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h038;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h03C;

  // AXI4-Lite side
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  // Bits 30 to 18 of a write belong to no register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  tag_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_rst        (axi_rst),
    .axi_port_rst   (axi_port_rst),
    .core_rst       (port_rst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  // Access on clk
  logic perform;
  logic write_access;

  assign perform = request & ~acknowledge;
  assign write_access = perform & request_write;

  // A core reset lets the acknowledge fall but never rise. A transfer
  // already carried out is then not repeated, and one still waiting is
  // carried out when the reset ends. The registers give their reset
  // priority over a write, which is why perform has no reset term.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= acknowledge & request;
    end else begin
      acknowledge <= request;
    end
  end

  // Write decode
  logic written_config;
  logic written_ecc_corrected;
  logic written_ecc_uncorrectable;
  logic written_ecc_last;
  logic written_ecc_inject;
  logic written_stale_cpl;
  logic written_mbist_ctrl;

  assign written_config = write_access & (request_addr == ADDR_CONFIG);
  assign written_ecc_corrected = write_access & (request_addr == ADDR_ECC_CORRECTED) & (|request_wstrb);
  assign written_ecc_uncorrectable = write_access & (request_addr == ADDR_ECC_UNCORRECTABLE) & (|request_wstrb);
  assign written_ecc_last = write_access & (request_addr == ADDR_ECC_LAST) & (|request_wstrb);
  assign written_ecc_inject = write_access & (request_addr == ADDR_ECC_INJECT);
  assign written_stale_cpl = write_access & (request_addr == ADDR_STALE_CPL) & (|request_wstrb);
  assign written_mbist_ctrl = write_access & (request_addr == ADDR_MBIST_CTRL);

  // CONFIG
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_accept <= 1'b1;
    end else if (written_config && request_wstrb[0]) begin
      cfg_accept <= request_wdata[0];
    end
  end

  // Event counters
  function automatic logic [15:0] count_events(logic [15:0] count, logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {16'h0000, events[0]} + {16'h0000, events[1]};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] stale_count;

  // A write clears a count, and the events of its own cycle still count
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count <= 16'h0000;
      uncorrectable_count <= 16'h0000;
      stale_count <= 16'h0000;
    end else begin
      corrected_count <= count_events(written_ecc_corrected ? 16'h0000 : corrected_count, ecc_corrected);
      uncorrectable_count <= count_events(written_ecc_uncorrectable ? 16'h0000 : uncorrectable_count, ecc_uncorrectable);
      stale_count <= count_events(written_stale_cpl ? 16'h0000 : stale_count, stale_cpl);
    end
  end

  // ECC_LAST, from bank 1 when both banks report in one cycle
  logic [1:0] ecc_event;
  logic [9:0] last_set;
  logic       last_bank;
  logic [8:0] last_syndrome;
  logic       last_uncorrectable;
  logic       last_valid;

  assign ecc_event = ecc_corrected | ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_set <= 10'd0;
      last_bank <= 1'b0;
      last_syndrome <= 9'd0;
      last_uncorrectable <= 1'b0;
      last_valid <= 1'b0;
    end else if (ecc_event[1]) begin
      last_set <= ecc_set1;
      last_bank <= 1'b1;
      last_syndrome <= ecc_syndrome1;
      last_uncorrectable <= ecc_uncorrectable[1];
      last_valid <= 1'b1;
    end else if (ecc_event[0]) begin
      last_set <= ecc_set0;
      last_bank <= 1'b0;
      last_syndrome <= ecc_syndrome0;
      last_uncorrectable <= ecc_uncorrectable[0];
      last_valid <= 1'b1;
    end else if (written_ecc_last) begin
      last_valid <= 1'b0;
    end
  end

  // ECC_INJECT, where a write that arms wins over a flip in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_bit0 <= 8'd0;
      inject_bit1 <= 8'd0;
      inject_en0 <= 1'b0;
      inject_en1 <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      if (written_ecc_inject && request_wstrb[0]) begin
        inject_bit0 <= request_wdata[7:0];
      end
      if (written_ecc_inject && request_wstrb[1]) begin
        inject_bit1 <= request_wdata[15:8];
      end
      if (written_ecc_inject && request_wstrb[2]) begin
        inject_en0 <= request_wdata[16];
        inject_en1 <= request_wdata[17];
      end
      if (written_ecc_inject && request_wstrb[3]) begin
        inject_armed <= request_wdata[31];
      end else if (inject_done) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // MBIST_CTRL start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_start_write <= 1'b0;
    end else begin
      mbist_start_write <= written_mbist_ctrl & request_wstrb[0] & request_wdata[0];
    end
  end

  // Read mux
  logic [31:0] read_data;
  logic        listed;

  always_comb begin
    read_data = 32'h0000_0000;
    listed = 1'b1;
    case (request_addr)
      ADDR_ID: begin
        read_data = BLOCK_ID;
      end
      ADDR_CONFIG: begin
        read_data[0] = cfg_accept;
      end
      ADDR_STATUS: begin
        read_data[3:0] = {status_live, status_old_commands, status_bist_mode, status_clearing};
      end
      ADDR_ECC_CORRECTED: begin
        read_data[15:0] = corrected_count;
      end
      ADDR_ECC_UNCORRECTABLE: begin
        read_data[15:0] = uncorrectable_count;
      end
      ADDR_ECC_LAST: begin
        read_data[9:0] = last_set;
        read_data[10] = last_bank;
        read_data[19:11] = last_syndrome;
        read_data[20] = last_uncorrectable;
        read_data[31] = last_valid;
      end
      ADDR_ECC_INJECT: begin
        read_data[7:0] = inject_bit0;
        read_data[15:8] = inject_bit1;
        read_data[16] = inject_en0;
        read_data[17] = inject_en1;
        read_data[31] = inject_armed;
      end
      ADDR_MQ_OCCUPANCY: begin
        read_data[3:0] = occupancy0;
        read_data[11:8] = occupancy1;
        read_data[18:16] = occupancy_slots;
      end
      ADDR_STALE_CPL: begin
        read_data[15:0] = stale_count;
      end
      ADDR_MBIST_CTRL: begin
        // start reads as zero
      end
      ADDR_MBIST_STATUS: begin
        read_data[2:0] = {mbist_fail_any, mbist_done, mbist_running};
      end
      ADDR_MBIST_FAIL: begin
        read_data[15:0] = mbist_fail_mask;
      end
      ADDR_MBIST_CYCLES: begin
        read_data[15:0] = mbist_cycles;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (perform) begin
      response_error <= ~listed;
      response_rdata <= read_data;
    end
  end

endmodule
