// Europa-TAG: tag and miss-queue slice of the in-package DRAM cache
module europa_tag
  import tag_pkg::*;
#(
  parameter int MQ_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mesh_req_valid,
  output logic        mesh_req_ready,
  input  logic [47:0] mesh_req_addr,
  input  logic [3:0]  mesh_req_op,
  input  logic [7:0]  mesh_req_id,
  output logic        mesh_rsp_valid,
  input  logic        mesh_rsp_ready,
  output logic [23:0] mesh_rsp_data,

  output logic        dc_cmd_valid,
  input  logic        dc_cmd_ready,
  output logic [63:0] dc_cmd_data,
  input  logic        dc_cpl_valid,
  output logic        dc_cpl_ready,
  input  logic [15:0] dc_cpl_data,
  output logic        mc_cmd_valid,
  input  logic        mc_cmd_ready,
  output logic [63:0] mc_cmd_data,
  input  logic        mc_cpl_valid,
  output logic        mc_cpl_ready,
  input  logic [15:0] mc_cpl_data,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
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

  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Resets and modes
  logic core_rst;
  logic axi_rst;
  logic bist_mode;
  logic hold;
  logic port_hold;
  logic core_rst_port;
  logic axi_rst_port;
  logic power_on;

  tag_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst),
    .rst_port    (core_rst_port)
  );

  tag_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .scan_mode   (scan_mode),
    .rst         (axi_rst),
    .rst_port    (axi_rst_port)
  );

  tag_sync u_bist_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (bist_mode)
  );

  // BIST mode holds the functional logic as a core reset does
  assign hold = core_rst | bist_mode;
  assign port_hold = core_rst_port | bist_mode;
  assign power_on = core_rst & axi_rst;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Interconnect
  logic [1:0]                       clearing;
  logic                             accept_allowed;
  logic                             cfg_accept;
  logic                             old_commands;
  logic                             response_ok;
  logic                             demand_ok;
  logic [1:0][2:0]                  inflight;

  logic [1:0]                       new_valid;
  request_t [1:0]                   new_request;
  logic [1:0]                       new_issue;
  logic [1:0]                       new_retire;
  logic [1:0]                       flush;
  logic [1:0]                       bank_rsp_valid;
  response_t [1:0]                  bank_rsp;
  logic [1:0]                       demand_valid;
  dc_command_t [1:0]                demand;

  logic [1:0]                       queue_valid;
  pass_t [1:0]                      queue_pass;
  logic [1:0]                       queue_issue;
  logic [1:0]                       queue_full;
  logic [1:0][ENTRY_BITS-1:0]       queue_free_index;
  request_t [1:0]                   match_request;
  logic [1:0]                       match_any;
  logic [1:0][ENTRY_BITS-1:0]       match_tail;
  queue_event_t [1:0]               queue_event;
  logic [1:0][3:0]                  occupancy;
  logic [1:0]                       queue_live;

  slot_status_t [SLOTS-1:0]         slots;
  logic [1:0]                       slot_ok;
  logic [1:0][SLOT_BITS-1:0]        slot_index;
  logic [1:0]                       slot_need;
  logic [1:0]                       slot_allocate;
  victim_request_t [1:0]            slot_request;
  logic                             slot_free_any;
  logic                             slot_freed;
  logic [2:0]                       slot_busy_count;
  logic [1:0][SLOTS-1:0][SECTORS-1:0] fill_need;

  logic [1:0]                       fill_valid;
  dc_command_t [1:0]                fill_command;
  logic [1:0]                       fill_taken;
  logic [1:0]                       read_valid;
  mc_command_t [1:0]                read_command;
  logic [1:0]                       read_taken;
  logic                             drain_valid;
  logic                             drain_urgent;
  dc_command_t                      drain_command;
  logic                             drain_taken;
  logic                             write_valid;
  mc_command_t                      write_command;
  logic                             write_taken;
  logic [1:0][MQ_DEPTH-1:0]         dc_entry_busy;
  logic [1:0][MQ_DEPTH-1:0]         mc_entry_busy;
  logic [SLOTS-1:0]                 dc_slot_busy;
  logic [SLOTS-1:0]                 mc_slot_busy;
  logic [1:0]                       fill_done;
  logic [1:0]                       read_done;
  logic [ENTRY_BITS-1:0]            done_entry_dc;
  logic [ENTRY_BITS-1:0]            done_entry_mc;
  logic                             drain_done;
  logic                             write_done;
  logic [SLOT_BITS-1:0]             drain_done_slot;
  logic [SLOT_BITS-1:0]             write_done_slot;
  logic [1:0]                       stale_cpl;
  logic                             fill_sent;
  logic [4:0]                       fill_sent_tag;

  logic [1:0][ROWS-1:0]             row_ce;
  logic [1:0]                       row_we;
  logic [1:0][ROW_ADDR_BITS-1:0]    row_addr;
  logic [1:0][WORD_BITS-1:0]        row_wdata;
  logic [1:0][ROWS-1:0][WORD_BITS-1:0] row_rdata;

  logic                             inject_armed;
  logic [7:0]                       inject_bit0;
  logic [7:0]                       inject_bit1;
  logic                             inject_en0;
  logic                             inject_en1;
  logic [1:0]                       inject_applied;
  logic [1:0]                       write_back;
  logic [1:0]                       ecc_corrected;
  logic [1:0]                       ecc_uncorrectable;
  logic [1:0][SET_BITS-1:0]         ecc_set;
  logic [1:0][CHECK_BITS-1:0]       ecc_syndrome;

  logic                             bist_ce;
  logic                             bist_we;
  logic                             bist_wdata;
  logic                             bist_check;
  logic                             bist_expect;
  logic                             bist_clear;
  logic [7:0]                       bist_addr;
  logic [15:0]                      bist_fail;
  logic                             mbist_start_write;
  logic                             mbist_running;
  logic                             mbist_fail_any;
  logic [15:0]                      mbist_fail_mask;
  logic [15:0]                      mbist_cycles;

  assign accept_allowed = ~(|clearing) & ~old_commands & cfg_accept;

  // Mesh port
  tag_ingress u_ingress (
    .clk            (clk),
    .hold           (hold),
    .port_hold      (port_hold),
    .scan_mode      (scan_mode),
    .accept_allowed (accept_allowed),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_addr  (mesh_req_addr),
    .mesh_req_op    (mesh_req_op),
    .mesh_req_id    (mesh_req_id),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_data  (mesh_rsp_data),
    .new_valid      (new_valid),
    .new_request    (new_request),
    .new_issue      (new_issue),
    .new_retire     (new_retire),
    .flush          (flush),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp       (bank_rsp),
    .inflight       (inflight),
    .response_ok    (response_ok)
  );

  // Banks, their miss queues and array rows
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tag_bank #(
      .BANK (1'(bank))
    ) u_bank (
      .clk               (clk),
      .hold              (hold),
      .scan_mode         (scan_mode),
      .clearing          (clearing[bank]),
      .new_valid         (new_valid[bank]),
      .new_request       (new_request[bank]),
      .new_issue         (new_issue[bank]),
      .new_retire        (new_retire[bank]),
      .flush             (flush[bank]),
      .credit_ok         (response_ok & demand_ok),
      .inflight          (inflight[bank]),
      .queue_valid       (queue_valid[bank]),
      .queue_pass        (queue_pass[bank]),
      .queue_issue       (queue_issue[bank]),
      .queue_full        (queue_full[bank]),
      .queue_free_index  (queue_free_index[bank]),
      .match_request     (match_request[bank]),
      .match_any         (match_any[bank]),
      .match_tail        (match_tail[bank]),
      .queue_event       (queue_event[bank]),
      .slots             (slots),
      .slot_ok           (slot_ok[bank]),
      .slot_index        (slot_index[bank]),
      .slot_need         (slot_need[bank]),
      .slot_allocate     (slot_allocate[bank]),
      .slot_request      (slot_request[bank]),
      .row_ce            (row_ce[bank]),
      .row_we            (row_we[bank]),
      .row_addr          (row_addr[bank]),
      .row_wdata         (row_wdata[bank]),
      .row_rdata         (row_rdata[bank]),
      .rsp_valid         (bank_rsp_valid[bank]),
      .rsp               (bank_rsp[bank]),
      .demand_valid      (demand_valid[bank]),
      .demand            (demand[bank]),
      .inject_armed      (inject_armed),
      .inject_allow      ((bank == 0) ? 1'b1 : ~write_back[0]),
      .inject_bit0       (inject_bit0),
      .inject_bit1       (inject_bit1),
      .inject_en0        (inject_en0),
      .inject_en1        (inject_en1),
      .inject_applied    (inject_applied[bank]),
      .write_back        (write_back[bank]),
      .ecc_corrected     (ecc_corrected[bank]),
      .ecc_uncorrectable (ecc_uncorrectable[bank]),
      .ecc_set           (ecc_set[bank]),
      .ecc_syndrome      (ecc_syndrome[bank])
    );

    tag_miss_queue #(
      .MQ_DEPTH (MQ_DEPTH),
      .BANK     (1'(bank))
    ) u_miss_queue (
      .clk           (clk),
      .hold          (hold),
      .scan_mode     (scan_mode),
      .issue_valid   (queue_valid[bank]),
      .issue_pass    (queue_pass[bank]),
      .issue_taken   (queue_issue[bank]),
      .flush         (flush[bank]),
      .full          (queue_full[bank]),
      .free_index    (queue_free_index[bank]),
      .match_request (match_request[bank]),
      .match_any     (match_any[bank]),
      .match_tail    (match_tail[bank]),
      .queue_event   (queue_event[bank]),
      .slots         (slots),
      .slot_free_any (slot_free_any),
      .slot_freed    (slot_freed),
      .fill_need     (fill_need[bank]),
      .fill_valid    (fill_valid[bank]),
      .fill_command  (fill_command[bank]),
      .fill_taken    (fill_taken[bank]),
      .read_valid    (read_valid[bank]),
      .read_command  (read_command[bank]),
      .read_taken    (read_taken[bank]),
      .dc_tag_busy   (dc_entry_busy[bank]),
      .mc_tag_busy   (mc_entry_busy[bank]),
      .fill_done     (fill_done[bank]),
      .read_done     (read_done[bank]),
      .done_entry_dc (done_entry_dc),
      .done_entry_mc (done_entry_mc),
      .occupancy     (occupancy[bank]),
      .live          (queue_live[bank])
    );

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      tag_sram_row u_row (
        .clk         (clk),
        .rst         (core_rst),
        .scan_mode   (scan_mode),
        .bist_active (bist_mode),
        .req_ce      (row_ce[bank][row]),
        .req_we      (row_we[bank]),
        .req_addr    (row_addr[bank]),
        .req_wdata   (row_wdata[bank]),
        .rd_data     (row_rdata[bank][row]),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[8*bank+2*row +: 2])
      );
    end
  end

  // Victim engine
  tag_victim u_victim (
    .clk              (clk),
    .hold             (hold),
    .scan_mode        (scan_mode),
    .allocate         (slot_allocate),
    .allocate_request (slot_request),
    .bank0_need       (slot_need[0]),
    .fill_need        (fill_need[0] | fill_need[1]),
    .grant_ok         (slot_ok),
    .grant_index      (slot_index),
    .slots            (slots),
    .free_any         (slot_free_any),
    .freed            (slot_freed),
    .busy_count       (slot_busy_count),
    .drain_valid      (drain_valid),
    .drain_urgent     (drain_urgent),
    .drain_command    (drain_command),
    .drain_taken      (drain_taken),
    .write_valid      (write_valid),
    .write_command    (write_command),
    .write_taken      (write_taken),
    .fill_sent        (fill_sent),
    .fill_sent_tag    (fill_sent_tag),
    .dc_tag_busy      (dc_slot_busy),
    .mc_tag_busy      (mc_slot_busy),
    .drain_done       (drain_done),
    .write_done       (write_done),
    .drain_done_slot  (drain_done_slot),
    .write_done_slot  (write_done_slot)
  );

  // Command channels
  tag_cmd #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_cmd (
    .clk             (clk),
    .hold            (hold),
    .port_hold       (port_hold),
    .power_on        (power_on),
    .demand_valid    (demand_valid),
    .demand          (demand),
    .inflight        (inflight),
    .demand_ok       (demand_ok),
    .fill_valid      (fill_valid),
    .fill_command    (fill_command),
    .fill_taken      (fill_taken),
    .read_valid      (read_valid),
    .read_command    (read_command),
    .read_taken      (read_taken),
    .drain_valid     (drain_valid),
    .drain_urgent    (drain_urgent),
    .drain_command   (drain_command),
    .drain_taken     (drain_taken),
    .write_valid     (write_valid),
    .write_command   (write_command),
    .write_taken     (write_taken),
    .dc_cmd_valid    (dc_cmd_valid),
    .dc_cmd_ready    (dc_cmd_ready),
    .dc_cmd_data     (dc_cmd_data),
    .dc_cpl_valid    (dc_cpl_valid),
    .dc_cpl_ready    (dc_cpl_ready),
    .dc_cpl_data     (dc_cpl_data),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_ready    (mc_cmd_ready),
    .mc_cmd_data     (mc_cmd_data),
    .mc_cpl_valid    (mc_cpl_valid),
    .mc_cpl_ready    (mc_cpl_ready),
    .mc_cpl_data     (mc_cpl_data),
    .dc_entry_busy   (dc_entry_busy),
    .mc_entry_busy   (mc_entry_busy),
    .dc_slot_busy    (dc_slot_busy),
    .mc_slot_busy    (mc_slot_busy),
    .fill_done       (fill_done),
    .read_done       (read_done),
    .done_entry_dc   (done_entry_dc),
    .done_entry_mc   (done_entry_mc),
    .drain_done      (drain_done),
    .write_done      (write_done),
    .drain_done_slot (drain_done_slot),
    .write_done_slot (write_done_slot),
    .fill_sent       (fill_sent),
    .fill_sent_tag   (fill_sent_tag),
    .stale           (stale_cpl),
    .old_commands    (old_commands)
  );

  // Memory BIST
  tag_mbist u_mbist (
    .clk         (clk),
    .rst         (core_rst),
    .bist_mode   (bist_mode),
    .start_pin   (mbist_start),
    .start_write (mbist_start_write),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .fail        (bist_fail),
    .running     (mbist_running),
    .done        (mbist_done),
    .fail_any    (mbist_fail_any),
    .fail_mask   (mbist_fail_mask),
    .cycles      (mbist_cycles)
  );

  // fail_any is set and cleared with done, so the pin comes from a flop
  assign mbist_fail = mbist_fail_any;

  // Registers
  tag_regs u_regs (
    .axi_clk             (axi_clk),
    .axi_rst             (axi_rst),
    .axi_port_rst        (axi_rst_port),
    .clk                 (clk),
    .rst                 (core_rst),
    .port_rst            (core_rst_port),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .cfg_accept          (cfg_accept),
    .inject_armed        (inject_armed),
    .inject_bit0         (inject_bit0),
    .inject_bit1         (inject_bit1),
    .inject_en0          (inject_en0),
    .inject_en1          (inject_en1),
    .inject_done         (|inject_applied),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_set0            (ecc_set[0]),
    .ecc_set1            (ecc_set[1]),
    .ecc_syndrome0       (ecc_syndrome[0]),
    .ecc_syndrome1       (ecc_syndrome[1]),
    .status_clearing     ((|clearing) & ~hold),
    .status_bist_mode    (bist_mode),
    .status_old_commands (old_commands),
    .status_live         ((|queue_live) | (slot_busy_count != 3'd0)),
    .occupancy0          (occupancy[0]),
    .occupancy1          (occupancy[1]),
    .occupancy_slots     (slot_busy_count),
    .stale_cpl           (stale_cpl),
    .mbist_start_write   (mbist_start_write),
    .mbist_running       (mbist_running),
    .mbist_done          (mbist_done),
    .mbist_fail_any      (mbist_fail_any),
    .mbist_fail_mask     (mbist_fail_mask),
    .mbist_cycles        (mbist_cycles)
  );

endmodule
