// AXI4-Lite slave handshake on axi_clk, one transfer at a time. Write
// address and data are taken in either order, and a read waits for a cycle
// in which no write is offered. Each transfer goes to the register file on
// clk as a request level that an acknowledge level answers (four-phase),
// because a one-cycle clk pulse can fall between axi_clk edges.
module tag_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_port_rst,
  input  logic        core_rst,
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
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_COLLECT,
    READ_ACCEPT,
    CORE_ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  state_t state_next;
  logic   address_held;
  logic   data_held;
  logic   address_held_next;
  logic   data_held_next;
  logic   aw_handshake;
  logic   w_handshake;
  logic   ar_handshake;
  logic   ready_allowed;
  logic   address_ready;
  logic   data_ready;
  logic   read_ready;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // The core reset closes the ports through the ready flops only, because a
  // gate from that clk flop to the pins would have 1 ps of the output budget
  // after a clk edge between two axi_clk edges. A transfer taken in the first
  // cycle of a core reset waits here until the register file leaves reset.
  // The reset here is the synchronized one alone, as for the other ports, so
  // no path from the reset pin reaches these flops through the scan bypass.
  assign ready_allowed = ~core_rst;

  // The flops follow the AXI4-Lite reset one edge late, so its synchronized
  // flop masks the pins too
  assign s_axi_awready = address_ready & ~axi_port_rst;
  assign s_axi_wready = data_ready & ~axi_port_rst;
  assign s_axi_arready = read_ready & ~axi_port_rst;

  // Next state
  always_comb begin
    state_next = state;
    address_held_next = address_held | aw_handshake;
    data_held_next = data_held | w_handshake;
    case (state)
      IDLE: begin
        if (aw_handshake && w_handshake) begin
          state_next = CORE_ACCESS;
        end else if (aw_handshake || w_handshake) begin
          state_next = WRITE_COLLECT;
        end else if (s_axi_arvalid) begin
          state_next = READ_ACCEPT;
        end
      end
      WRITE_COLLECT: begin
        if (address_held_next && data_held_next) begin
          state_next = CORE_ACCESS;
        end
      end
      READ_ACCEPT: begin
        if (ar_handshake) begin
          state_next = CORE_ACCESS;
        end
      end
      CORE_ACCESS: begin
        if (acknowledge) begin
          state_next = request_write ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (state_next == IDLE) begin
      address_held_next = 1'b0;
      data_held_next = 1'b0;
    end
  end

  // Control flops
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= IDLE;
      address_held <= 1'b0;
      data_held <= 1'b0;
      request <= 1'b0;
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      address_ready <= ready_allowed & ~address_held_next & (state_next == IDLE || state_next == WRITE_COLLECT);
      data_ready <= ready_allowed & ~data_held_next & (state_next == IDLE || state_next == WRITE_COLLECT);
      read_ready <= ready_allowed & (state_next == READ_ACCEPT);
      s_axi_bvalid <= state_next == WRITE_RESPONSE;
      s_axi_rvalid <= state_next == READ_RESPONSE;
      // The last acknowledge falls one clk cycle after its request, before
      // the next transfer can be taken. A new request never meets it.
      request <= state_next == CORE_ACCESS;
    end
  end

  // Transfer and response registers
  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      request_addr <= s_axi_awaddr;
    end else if (ar_handshake) begin
      request_addr <= s_axi_araddr;
    end
    if (aw_handshake || ar_handshake) begin
      request_write <= aw_handshake;
    end
    if (w_handshake) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
    if (state == CORE_ACCESS && acknowledge) begin
      if (request_write) begin
        s_axi_bresp <= {response_error, 1'b0};
      end else begin
        s_axi_rresp <= {response_error, 1'b0};
        s_axi_rdata <= response_rdata;
      end
    end
  end

endmodule
