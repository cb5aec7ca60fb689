// Request and response side of the mesh port. An accepted request waits one
// cycle in the request register and then joins its bank's input queue, or
// issues straight from the register when that queue holds nothing unissued.
// A queue entry stays until its pass is past the point where it can be
// cancelled, so a cancelled pass replays from the queue in order. Responses
// of both banks merge into the response register, through an eight-entry FIFO
// when the register is busy; every pass in flight holds a place in it.
module tag_ingress
  import tag_pkg::*;
(
  input  logic                clk,
  input  logic                hold,
  input  logic                port_hold,
  input  logic                scan_mode,
  input  logic                accept_allowed,

  input  logic                mesh_req_valid,
  output logic                mesh_req_ready,
  input  logic [47:0]         mesh_req_addr,
  input  logic [3:0]          mesh_req_op,
  input  logic [7:0]          mesh_req_id,
  output logic                mesh_rsp_valid,
  input  logic                mesh_rsp_ready,
  output logic [23:0]         mesh_rsp_data,

  output logic [1:0]          new_valid,
  output request_t [1:0]      new_request,
  input  logic [1:0]          new_issue,
  input  logic [1:0]          new_retire,
  input  logic [1:0]          flush,

  input  logic [1:0]          bank_rsp_valid,
  input  response_t [1:0]     bank_rsp,
  input  logic [1:0][2:0]     inflight,
  output logic                response_ok
);

  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_BITS = 4;
  localparam int FIFO_DEPTH = 8;

  // Request register
  logic     request_valid;
  logic     request_bank;
  request_t request;

  always_ff @(posedge clk) begin
    if (hold) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= mesh_req_valid & mesh_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_req_valid & mesh_req_ready) begin
      request_bank <= mesh_req_addr[10];
      request.tag <= mesh_req_addr[47:21];
      request.set <= mesh_req_addr[20:11];
      request.sector <= mesh_req_addr[9:7];
      request.op <= mesh_req_op;
      request.id <= mesh_req_id;
    end
  end

  // Bank input queues
  logic [1:0] queue_space;

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] issue_pointer;
    logic [POINTER_BITS-1:0] retire_pointer;
    logic [POINTER_BITS-1:0] retire_pointer_next;
    logic [POINTER_BITS-1:0] occupancy;
    logic                    push;
    logic                    unissued;
    request_t                entries [QUEUE_DEPTH];

    assign push = request_valid & (request_bank == 1'(bank));
    assign unissued = issue_pointer != write_pointer;
    assign retire_pointer_next = retire_pointer + POINTER_BITS'(new_retire[bank]);
    assign occupancy = write_pointer - retire_pointer;

    always_ff @(posedge clk) begin
      if (hold) begin
        write_pointer <= '0;
        issue_pointer <= '0;
        retire_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(push);
        retire_pointer <= retire_pointer_next;
        if (flush[bank]) begin
          issue_pointer <= retire_pointer_next;
        end else if (new_issue[bank]) begin
          issue_pointer <= issue_pointer + 1'b1;
        end
      end
    end

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
      logic     entry_clk;
      request_t stored;

      tag_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(index))),
        .test_enable (scan_mode),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= request;
      end

      assign entries[index] = stored;
    end

    assign new_valid[bank] = unissued | push;
    assign new_request[bank] = unissued ? entries[issue_pointer[POINTER_BITS-2:0]] : request;

    // Room for the request register and one more acceptance, whichever bank
    // they go to
    assign queue_space[bank] = (5'(occupancy) + 5'(push) + 5'(mesh_req_ready)) < 5'(QUEUE_DEPTH);
  end

  // The flop follows the hold one edge late, so the port hold also masks the
  // port itself and no request is taken at an edge that resets the logic behind it
  logic ready_flop;

  always_ff @(posedge clk) begin
    if (hold) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= accept_allowed & (&queue_space);
    end
  end

  assign mesh_req_ready = ready_flop & ~port_hold;

  // Response FIFO and register
  logic [15:0]  fifo [FIFO_DEPTH];
  logic [2:0]   fifo_read;
  logic [2:0]   fifo_write;
  logic [3:0]   fifo_count;
  logic         fifo_empty;
  logic         output_valid;
  logic [15:0]  output_data;
  logic         output_free;
  logic         output_load;
  logic [15:0]  output_next;
  logic         pop;
  logic [1:0]   push_select;
  logic [15:0]  push_first;
  logic [15:0]  push_second;
  logic [1:0]   push_count;

  assign fifo_empty = fifo_count == 4'd0;
  assign output_free = ~output_valid | mesh_rsp_ready;

  // Oldest first: the FIFO, then bank 0, then bank 1
  always_comb begin
    pop = 1'b0;
    output_load = 1'b0;
    output_next = fifo[fifo_read];
    push_select = bank_rsp_valid;
    if (output_free) begin
      if (!fifo_empty) begin
        pop = 1'b1;
        output_load = 1'b1;
      end else if (bank_rsp_valid[0]) begin
        output_load = 1'b1;
        output_next = bank_rsp[0];
        push_select[0] = 1'b0;
      end else if (bank_rsp_valid[1]) begin
        output_load = 1'b1;
        output_next = bank_rsp[1];
        push_select[1] = 1'b0;
      end
    end
  end

  assign push_first = push_select[0] ? bank_rsp[0] : bank_rsp[1];
  assign push_second = bank_rsp[1];
  assign push_count = 2'(push_select[0]) + 2'(push_select[1]);

  always_ff @(posedge clk) begin
    if (hold) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      fifo_read <= fifo_read + 3'(pop);
      fifo_write <= fifo_write + 3'(push_count);
      fifo_count <= fifo_count + 4'(push_count) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      fifo[fifo_write] <= push_first;
    end
    if (push_count == 2'd2) begin
      fifo[fifo_write+3'd1] <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      output_valid <= 1'b0;
      output_data <= '0;
    end else if (output_free) begin
      output_valid <= output_load;
      if (output_load) begin
        output_data <= output_next;
      end
    end
  end

  assign mesh_rsp_valid = output_valid;
  assign mesh_rsp_data = {8'h00, output_data};

  // A pass reserves its place at issue, and at most two issue in one cycle
  assign response_ok = (5'(fifo_count) + 5'(output_valid) + 5'(inflight[0]) + 5'(inflight[1]))
                       <= 5'(FIFO_DEPTH - 1);

endmodule
