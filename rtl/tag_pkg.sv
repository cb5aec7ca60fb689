// Europa-TAG widths, field positions, encodings and the SEC-DED code
package tag_pkg;

  // Address fields
  localparam int TAG_BITS = 27;
  localparam int SET_BITS = 10;
  localparam int SECTOR_BITS = 3;

  // Set format
  localparam int WAYS = 4;
  localparam int SECTORS = 8;
  localparam int WAY_FIELD = TAG_BITS + 2 * SECTORS;
  localparam int LRU_LSB = WAYS * WAY_FIELD;
  localparam int DATA_BITS = LRU_LSB + 3;
  localparam int CHECK_BITS = 9;
  localparam int WORD_BITS = DATA_BITS + CHECK_BITS;

  // Array
  localparam int ROWS = 4;
  localparam int ROW_ADDR_BITS = 8;

  // Miss queue and victim slots
  localparam int ENTRY_BITS = 4;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;

  // Sector states
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_CLEAN = 2'b01;
  localparam logic [1:0] STATE_DIRTY = 2'b10;
  localparam logic [1:0] STATE_PENDING = 2'b11;

  // Request operations
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_PROBE = 4'd2;
  localparam logic [3:0] OP_INVALIDATE = 4'd3;

  // Response status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN_OP = 2'd2;

  // Command kinds
  localparam logic [2:0] DC_FILL = 3'd0;
  localparam logic [2:0] DC_DRAIN_READ = 3'd1;
  localparam logic [2:0] DC_DEMAND_READ = 3'd2;
  localparam logic [2:0] DC_DEMAND_WRITE = 3'd3;
  localparam logic [2:0] MC_READ = 3'd0;
  localparam logic [2:0] MC_WRITE = 3'd1;

  // Victim slot v sends its commands with tag 12 + v
  localparam logic [2:0] SLOT_TAG_PREFIX = 3'b011;

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [SET_BITS-1:0]    set;
    logic [SECTOR_BITS-1:0] sector;
    logic [3:0]             op;
    logic [7:0]             id;
  } request_t;

  typedef enum logic [1:0] {
    PASS_NEW = 2'd0,
    PASS_LOOKUP = 2'd1,
    PASS_UPDATE = 2'd2,
    PASS_RESPOND = 2'd3
  } pass_kind_e;

  // One trip through a bank pipeline
  typedef struct packed {
    pass_kind_e            kind;
    request_t              request;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            way;
    logic                  hit;
    logic                  corrected;
  } pass_t;

  typedef struct packed {
    logic       corrected;
    logic [1:0] status;
    logic [1:0] state;
    logic [1:0] way;
    logic       hit;
    logic [7:0] id;
  } response_t;

  // Field order gives the bit positions of dc_cmd_data[58:0]
  typedef struct packed {
    logic [TAG_BITS-1:0]    line_tag;
    logic [SECTOR_BITS-1:0] sector;
    logic [1:0]             way;
    logic [SET_BITS-1:0]    set;
    logic                   bank;
    logic [7:0]             id;
    logic [4:0]             tag;
    logic [2:0]             kind;
  } dc_command_t;

  // Field order gives the bit positions of mc_cmd_data[48:0]
  typedef struct packed {
    logic [TAG_BITS-1:0]    line_tag;
    logic [SET_BITS-1:0]    set;
    logic                   bank;
    logic [SECTOR_BITS-1:0] sector;
    logic [4:0]             tag;
    logic [2:0]             kind;
  } mc_command_t;

  typedef enum logic [2:0] {
    PHASE_WAIT_LINK = 3'd0,
    PHASE_WAIT_SLOT = 3'd1,
    PHASE_WAIT_RETRY = 3'd2,
    PHASE_WAIT_VICTIM = 3'd3,
    PHASE_LOOKUP = 3'd4,
    PHASE_FILL = 3'd5,
    PHASE_UPDATE = 3'd6,
    PHASE_RESPOND = 3'd7
  } phase_e;

  // What a bank's stage-5 pass does to its miss queue
  typedef struct packed {
    logic                  allocate;
    logic                  update;
    logic                  free;
    logic                  retry;
    logic [ENTRY_BITS-1:0] entry;
    request_t              request;
    logic [1:0]            way;
    phase_e                phase;
    logic [ENTRY_BITS-1:0] link;
    logic                  respond_after;
    logic                  fill_wait;
    logic                  read_wait;
    logic [SLOT_BITS-1:0]  victim_slot;
    logic [SLOT_BITS-1:0]  read_slot;
    logic                  hit;
    logic                  corrected;
  } queue_event_t;

  typedef struct packed {
    logic                valid;
    logic                bank;
    logic [SET_BITS-1:0] set;
    logic [1:0]          way;
    logic [TAG_BITS-1:0] tag;
    logic [SECTORS-1:0]  dirty;
    logic [SECTORS-1:0]  read_done;
    logic [SECTORS-1:0]  written;
  } slot_status_t;

  typedef struct packed {
    logic [SET_BITS-1:0]    set;
    logic [1:0]             way;
    logic [TAG_BITS-1:0]    tag;
    logic [SECTORS-1:0]     dirty;
    logic                   first_valid;
    logic [SECTOR_BITS-1:0] first_sector;
    logic                   after_fill;
    logic [4:0]             owner;
  } victim_request_t;

  // SEC-DED columns are the weight-3 values in increasing order, then the
  // weight-5 values
  typedef logic [DATA_BITS-1:0][CHECK_BITS-1:0] ecc_columns_t;
  typedef logic [CHECK_BITS-1:0][DATA_BITS-1:0] ecc_masks_t;

  function automatic int bit_count(input int value);
    int count;
    count = 0;
    for (int position = 0; position < CHECK_BITS; position++) begin
      count += (value >> position) & 1;
    end
    return count;
  endfunction

  function automatic ecc_columns_t ecc_columns();
    ecc_columns_t columns;
    int index;
    columns = '0;
    index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < (1 << CHECK_BITS); value++) begin
        if (bit_count(value) == weight && index < DATA_BITS) begin
          columns[index] = CHECK_BITS'(value);
          index++;
        end
      end
    end
    return columns;
  endfunction

  localparam ecc_columns_t ECC_COLUMNS = ecc_columns();

  function automatic ecc_masks_t ecc_masks();
    ecc_masks_t masks;
    masks = '0;
    for (int check = 0; check < CHECK_BITS; check++) begin
      for (int index = 0; index < DATA_BITS; index++) begin
        masks[check][index] = ECC_COLUMNS[index][check];
      end
    end
    return masks;
  endfunction

  localparam ecc_masks_t ECC_MASKS = ecc_masks();

  function automatic logic [CHECK_BITS-1:0] ecc_encode(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      check[bit_index] = ^(data & ECC_MASKS[bit_index]);
    end
    return check;
  endfunction

  // Set fields
  function automatic logic [TAG_BITS-1:0] way_tag(input logic [DATA_BITS-1:0] set, input int way);
    return set[way*WAY_FIELD +: TAG_BITS];
  endfunction

  function automatic logic [2*SECTORS-1:0] way_states(input logic [DATA_BITS-1:0] set, input int way);
    return set[way*WAY_FIELD+TAG_BITS +: 2*SECTORS];
  endfunction

endpackage
