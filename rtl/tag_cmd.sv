// Command channels. Demand commands wait in a FIFO that has strict priority on
// the DRAM-cache channel, so a fill or drain read goes out only when no demand
// command generated before it is still waiting. Every fill, drain read and
// memory command sets its tag in the record of its channel until the
// completion returns. The record survives a core reset, so a completion of an
// older command is recognised, dropped and counted, and the mesh port stays
// closed until all of those have returned.
module tag_cmd
  import tag_pkg::*;
#(
  parameter int MQ_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       hold,
  input  logic                       port_hold,
  input  logic                       power_on,

  input  logic [1:0]                 demand_valid,
  input  dc_command_t [1:0]          demand,
  input  logic [1:0][2:0]            inflight,
  output logic                       demand_ok,

  input  logic [1:0]                 fill_valid,
  input  dc_command_t [1:0]          fill_command,
  output logic [1:0]                 fill_taken,
  input  logic [1:0]                 read_valid,
  input  mc_command_t [1:0]          read_command,
  output logic [1:0]                 read_taken,
  input  logic                       drain_valid,
  input  logic                       drain_urgent,
  input  dc_command_t                drain_command,
  output logic                       drain_taken,
  input  logic                       write_valid,
  input  mc_command_t                write_command,
  output logic                       write_taken,

  output logic                       dc_cmd_valid,
  input  logic                       dc_cmd_ready,
  output logic [63:0]                dc_cmd_data,
  input  logic                       dc_cpl_valid,
  output logic                       dc_cpl_ready,
  input  logic [15:0]                dc_cpl_data,
  output logic                       mc_cmd_valid,
  input  logic                       mc_cmd_ready,
  output logic [63:0]                mc_cmd_data,
  input  logic                       mc_cpl_valid,
  output logic                       mc_cpl_ready,
  input  logic [15:0]                mc_cpl_data,

  output logic [1:0][MQ_DEPTH-1:0]   dc_entry_busy,
  output logic [1:0][MQ_DEPTH-1:0]   mc_entry_busy,
  output logic [SLOTS-1:0]           dc_slot_busy,
  output logic [SLOTS-1:0]           mc_slot_busy,

  output logic [1:0]                 fill_done,
  output logic [1:0]                 read_done,
  output logic [ENTRY_BITS-1:0]      done_entry_dc,
  output logic [ENTRY_BITS-1:0]      done_entry_mc,
  output logic                       drain_done,
  output logic                       write_done,
  output logic [SLOT_BITS-1:0]       drain_done_slot,
  output logic [SLOT_BITS-1:0]       write_done_slot,

  output logic                       fill_sent,
  output logic [4:0]                 fill_sent_tag,
  output logic [1:0]                 stale,
  output logic                       old_commands
);

  localparam int FIFO_DEPTH = 8;

  // Demand FIFO
  dc_command_t  fifo [FIFO_DEPTH];
  logic [2:0]   fifo_read;
  logic [2:0]   fifo_write;
  logic [3:0]   fifo_count;
  logic         fifo_pop;
  logic [1:0]   push_count;
  dc_command_t  push_first;

  assign push_count = 2'(demand_valid[0]) + 2'(demand_valid[1]);
  assign push_first = demand_valid[0] ? demand[0] : demand[1];

  always_ff @(posedge clk) begin
    if (hold) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      fifo_read <= fifo_read + 3'(fifo_pop);
      fifo_write <= fifo_write + 3'(push_count);
      fifo_count <= fifo_count + 4'(push_count) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      fifo[fifo_write] <= push_first;
    end
    if (push_count == 2'd2) begin
      fifo[fifo_write+3'd1] <= demand[1];
    end
  end

  // Every pass in flight may still push one demand command
  assign demand_ok = (5'(fifo_count) + 5'(inflight[0]) + 5'(inflight[1])) <= 5'(FIFO_DEPTH - 2);

  // DRAM-cache channel order is demand, a drain read that a fill waits on,
  // fills by turns, then other drain reads
  logic         dc_load;
  logic         dc_next_valid;
  dc_command_t  dc_next;
  logic         fill_turn;

  assign dc_load = ~dc_cmd_valid | dc_cmd_ready;

  always_comb begin
    fifo_pop = 1'b0;
    fill_taken = '0;
    drain_taken = 1'b0;
    dc_next_valid = 1'b1;
    dc_next = fifo[fifo_read];
    if (fifo_count != 4'd0) begin
      fifo_pop = dc_load;
    end else if (drain_valid && drain_urgent) begin
      dc_next = drain_command;
      drain_taken = dc_load;
    end else if (fill_valid[0] && (!fill_valid[1] || !fill_turn)) begin
      dc_next = fill_command[0];
      fill_taken[0] = dc_load;
    end else if (fill_valid[1]) begin
      dc_next = fill_command[1];
      fill_taken[1] = dc_load;
    end else if (drain_valid) begin
      dc_next = drain_command;
      drain_taken = dc_load;
    end else begin
      dc_next_valid = 1'b0;
    end
    // a demand that enters the empty FIFO goes first: nothing else is taken this cycle
    if (fifo_count == 4'd0 && demand_valid != 2'b00) begin
      fill_taken = '0;
      drain_taken = 1'b0;
      dc_next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      fill_turn <= 1'b0;
    end else if (fill_taken != '0) begin
      fill_turn <= fill_taken[0];
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      dc_cmd_valid <= 1'b0;
      dc_cmd_data <= '0;
    end else if (dc_load) begin
      dc_cmd_valid <= dc_next_valid;
      dc_cmd_data <= {5'd0, dc_next};
    end
  end

  // Memory channel: miss-queue reads and victim writes by turns
  logic         mc_load;
  logic         mc_next_valid;
  mc_command_t  mc_next;
  logic [1:0]   mc_turn;

  assign mc_load = ~mc_cmd_valid | mc_cmd_ready;

  always_comb begin
    logic [2:0] request;
    logic [2:0] grant;
    request = {write_valid, read_valid};
    grant = '0;
    unique case (mc_turn)
      2'd1: begin
        if (request[1]) grant[1] = 1'b1;
        else if (request[2]) grant[2] = 1'b1;
        else if (request[0]) grant[0] = 1'b1;
      end
      2'd2: begin
        if (request[2]) grant[2] = 1'b1;
        else if (request[0]) grant[0] = 1'b1;
        else if (request[1]) grant[1] = 1'b1;
      end
      default: begin
        if (request[0]) grant[0] = 1'b1;
        else if (request[1]) grant[1] = 1'b1;
        else if (request[2]) grant[2] = 1'b1;
      end
    endcase
    read_taken = grant[1:0] & {2{mc_load}};
    write_taken = grant[2] & mc_load;
    mc_next_valid = grant != '0;
    mc_next = grant[2] ? write_command : grant[1] ? read_command[1] : read_command[0];
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      mc_turn <= '0;
    end else if (read_taken != '0 || write_taken) begin
      mc_turn <= write_taken ? 2'd0 : read_taken[1] ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      mc_cmd_valid <= 1'b0;
      mc_cmd_data <= '0;
    end else if (mc_load) begin
      mc_cmd_valid <= mc_next_valid;
      mc_cmd_data <= {15'd0, mc_next};
    end
  end

  // Completion registers keep their contents through a core reset, so that
  // the record is always cleared
  logic       dc_cpl_taken;
  logic       mc_cpl_taken;
  logic       dc_completion;
  logic       mc_completion;
  logic [4:0] dc_completion_tag;
  logic [4:0] mc_completion_tag;

  assign dc_cpl_taken = dc_cpl_valid & dc_cpl_ready;
  assign mc_cpl_taken = mc_cpl_valid & mc_cpl_ready;

  // No completion is taken at an edge that resets the logic behind it
  assign dc_cpl_ready = ~port_hold;
  assign mc_cpl_ready = ~port_hold;

  always_ff @(posedge clk) begin
    if (power_on) begin
      dc_completion <= 1'b0;
      mc_completion <= 1'b0;
    end else begin
      dc_completion <= dc_cpl_taken;
      mc_completion <= mc_cpl_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_cpl_taken) begin
      dc_completion_tag <= dc_cpl_data[4:0];
    end
    if (mc_cpl_taken) begin
      mc_completion_tag <= mc_cpl_data[4:0];
    end
  end

  // Tag records of commands sent and not completed, in all and since the
  // last core reset
  logic [31:0] dc_record;
  logic [31:0] mc_record;
  logic [31:0] dc_live;
  logic [31:0] mc_live;
  logic [31:0] dc_sent;
  logic [31:0] mc_sent;
  logic [31:0] dc_returned;
  logic [31:0] mc_returned;
  // Demand commands carry no tag and get no completion
  assign dc_sent = (dc_cmd_valid & dc_cmd_ready & (dc_cmd_data[2:0] <= DC_DRAIN_READ))
                   ? (32'd1 << dc_cmd_data[7:3]) : '0;
  assign mc_sent = (mc_cmd_valid & mc_cmd_ready) ? (32'd1 << mc_cmd_data[7:3]) : '0;
  assign dc_returned = dc_completion ? (32'd1 << dc_completion_tag) : '0;
  assign mc_returned = mc_completion ? (32'd1 << mc_completion_tag) : '0;

  always_ff @(posedge clk) begin
    if (power_on) begin
      dc_record <= '0;
      mc_record <= '0;
    end else begin
      dc_record <= (dc_record & ~dc_returned) | dc_sent;
      mc_record <= (mc_record & ~mc_returned) | mc_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      dc_live <= '0;
      mc_live <= '0;
    end else begin
      dc_live <= (dc_live & ~dc_returned) | dc_sent;
      mc_live <= (mc_live & ~mc_returned) | mc_sent;
    end
  end

  assign fill_sent = dc_cmd_valid & dc_cmd_ready & (dc_cmd_data[2:0] == DC_FILL);
  assign fill_sent_tag = dc_cmd_data[7:3];

  assign old_commands = ((dc_record & ~dc_live) != '0) | ((mc_record & ~mc_live) != '0);

  for (genvar bank = 0; bank < 2; bank++) begin : g_busy
    assign dc_entry_busy[bank] = dc_record[16*bank +: MQ_DEPTH];
    assign mc_entry_busy[bank] = mc_record[16*bank +: MQ_DEPTH];
  end

  assign dc_slot_busy = dc_record[12 +: SLOTS];
  assign mc_slot_busy = mc_record[12 +: SLOTS];

  // Completion routing by tag (bank 0 entries from 0, victim slots 12 to 15,
  // bank 1 entries from 16)
  logic dc_expected;
  logic mc_expected;
  logic dc_to_slot;
  logic mc_to_slot;

  assign dc_expected = dc_completion & dc_live[dc_completion_tag];
  assign mc_expected = mc_completion & mc_live[mc_completion_tag];
  assign dc_to_slot = dc_completion_tag[4:2] == SLOT_TAG_PREFIX;
  assign mc_to_slot = mc_completion_tag[4:2] == SLOT_TAG_PREFIX;

  assign fill_done[0] = dc_expected & ~dc_completion_tag[4] & ~dc_to_slot;
  assign fill_done[1] = dc_expected & dc_completion_tag[4];
  assign read_done[0] = mc_expected & ~mc_completion_tag[4] & ~mc_to_slot;
  assign read_done[1] = mc_expected & mc_completion_tag[4];
  assign done_entry_dc = dc_completion_tag[3:0];
  assign done_entry_mc = mc_completion_tag[3:0];
  assign drain_done = dc_expected & dc_to_slot;
  assign write_done = mc_expected & mc_to_slot;
  assign drain_done_slot = dc_completion_tag[1:0];
  assign write_done_slot = mc_completion_tag[1:0];

  assign stale[0] = dc_completion & ~dc_live[dc_completion_tag];
  assign stale[1] = mc_completion & ~mc_live[mc_completion_tag];

endmodule
