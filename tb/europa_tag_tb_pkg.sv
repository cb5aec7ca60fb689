// Formats, codes and records shared by the testbench of europa_tag
package europa_tag_tb_pkg;

  // sizes from the interface
  localparam int MQ_DEPTH = 12;
  localparam int SLOT_COUNT = 4;
  localparam int SLOT_TAG_BASE = 12;
  localparam int SETS_PER_BANK = 1024;

  // operations
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_PROBE = 2;
  localparam int OP_INVALIDATE = 3;

  // sector states
  localparam bit [1:0] STATE_INVALID = 2'b00;
  localparam bit [1:0] STATE_CLEAN = 2'b01;
  localparam bit [1:0] STATE_DIRTY = 2'b10;
  localparam bit [1:0] STATE_PENDING = 2'b11;

  // response status
  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_UNCORRECTABLE = 2'd1;
  localparam bit [1:0] STATUS_UNKNOWN_OP = 2'd2;

  // command kinds
  localparam bit [2:0] DC_FILL = 3'd0;
  localparam bit [2:0] DC_DRAIN_READ = 3'd1;
  localparam bit [2:0] DC_DEMAND_READ = 3'd2;
  localparam bit [2:0] DC_DEMAND_WRITE = 3'd3;
  localparam bit [2:0] MC_READ = 3'd0;
  localparam bit [2:0] MC_WRITE = 3'd1;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h014;
  localparam bit [11:0] REG_ECC_LAST = 12'h018;
  localparam bit [11:0] REG_ECC_INJECT = 12'h01C;
  localparam bit [11:0] REG_MQ_OCCUPANCY = 12'h020;
  localparam bit [11:0] REG_STALE_CPL = 12'h024;
  localparam bit [11:0] REG_MBIST_CTRL = 12'h030;
  localparam bit [11:0] REG_MBIST_STATUS = 12'h034;
  localparam bit [11:0] REG_MBIST_FAIL = 12'h038;
  localparam bit [11:0] REG_MBIST_CYCLES = 12'h03C;
  localparam bit [31:0] ID_VALUE = 32'h4554_0100;

  // lookup outcomes
  localparam int OUT_HIT = 0;
  localparam int OUT_RESPOND = 1;
  localparam int OUT_ALLOCATE = 2;
  localparam int OUT_INVALIDATE_DIRTY = 3;
  localparam int OUT_WAIT_LINK = 4;
  localparam int OUT_WAIT_WAY = 5;
  localparam int OUT_WAIT_SLOT = 6;
  localparam int OUT_WAIT_DRAIN = 7;
  localparam int OUT_UNCORRECTABLE = 8;
  localparam int OUT_UNKNOWN_OP = 9;

  // entry kinds
  localparam int ENTRY_WAIT_LINK = 0;
  localparam int ENTRY_WAIT_WAY = 1;
  localparam int ENTRY_WAIT_SLOT = 2;
  localparam int ENTRY_FILL = 3;
  localparam int ENTRY_INVALIDATE = 4;
  localparam int ENTRY_WAIT_DRAIN = 5;

  // what resolves a pass that the bench waits to see
  localparam int SEEN_NONE = 0;
  localparam int SEEN_RESPONSE = 1;
  localparam int SEEN_COMMAND = 2;
  localparam int SEEN_DRAIN = 3;

  // completion channels
  localparam int CHANNEL_DC = 0;
  localparam int CHANNEL_MC = 1;

  // what a command in flight completes
  localparam int FOR_MEMORY_READ = 0;
  localparam int FOR_FILL = 1;
  localparam int FOR_DRAIN_READ = 2;
  localparam int FOR_MEMORY_WRITE = 3;

  typedef bit [174:0] set_data_t;
  typedef bit [183:0] codeword_t;

  // address fields
  function automatic int bank_of(bit [47:0] address);
    return int'(address[10]);
  endfunction

  function automatic int set_key_of(bit [47:0] address);
    return int'(address[20:10]);
  endfunction

  function automatic int sector_of(bit [47:0] address);
    return int'(address[9:7]);
  endfunction

  function automatic bit [26:0] tag_of(bit [47:0] address);
    return address[47:21];
  endfunction

  function automatic bit [40:0] sector_address_of(bit [47:0] address);
    return address[47:7];
  endfunction

  function automatic bit [47:0] make_address(int bank, int set_index, bit [26:0] tag, int sector);
    bit [47:0] address;
    address = '0;
    address[47:21] = tag;
    address[20:11] = 10'(set_index);
    address[10] = 1'(bank);
    address[9:7] = 3'(sector);
    return address;
  endfunction

  // set fields
  function automatic bit [26:0] way_tag(set_data_t set_data, int way);
    return set_data[43 * way +: 27];
  endfunction

  function automatic bit [1:0] sector_state(set_data_t set_data, int way, int sector);
    return set_data[43 * way + 27 + 2 * sector +: 2];
  endfunction

  function automatic bit way_empty(set_data_t set_data, int way);
    return set_data[43 * way + 27 +: 16] == 16'h0;
  endfunction

  function automatic bit way_pending(set_data_t set_data, int way);
    for (int sector = 0; sector < 8; sector++) begin
      if (sector_state(set_data, way, sector) == STATE_PENDING) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit [7:0] way_dirty_mask(set_data_t set_data, int way);
    bit [7:0] mask;
    for (int sector = 0; sector < 8; sector++) begin
      mask[sector] = sector_state(set_data, way, sector) == STATE_DIRTY;
    end
    return mask;
  endfunction

  function automatic set_data_t with_state(set_data_t set_data, int way, int sector, bit [1:0] state);
    set_data[43 * way + 27 + 2 * sector +: 2] = state;
    return set_data;
  endfunction

  function automatic set_data_t with_line(set_data_t set_data, int way, bit [26:0] tag, int sector);
    set_data[43 * way +: 43] = '0;
    set_data[43 * way +: 27] = tag;
    set_data[43 * way + 27 + 2 * sector +: 2] = STATE_PENDING;
    return set_data;
  endfunction

  // tree LRU
  function automatic bit [2:0] lru_of(set_data_t set_data);
    return set_data[174:172];
  endfunction

  function automatic set_data_t with_access(set_data_t set_data, int way);
    bit [2:0] lru;
    lru = set_data[174:172];
    lru[0] = way < 2;
    if (way < 2) lru[1] = way == 0;
    else lru[2] = way == 2;
    set_data[174:172] = lru;
    return set_data;
  endfunction

  function automatic int lru_order(bit [2:0] lru, int position);
    int first;
    int other;
    first = lru[0] ? 2 + int'(lru[2]) : int'(lru[1]);
    other = lru[0] ? int'(lru[1]) : 2 + int'(lru[2]);
    case (position)
      0: return first;
      1: return first ^ 1;
      2: return other;
      default: return other ^ 1;
    endcase
  endfunction

  // SEC-DED columns: weight-three values in increasing order, then weight-five ones
  function automatic bit [8:0] check_column(int bit_index);
    int found;
    found = 0;
    if (bit_index >= 175) return 9'(1 << (bit_index - 175));
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if ($countones(9'(value)) == weight) begin
          if (found == bit_index) return 9'(value);
          found++;
        end
      end
    end
    return 9'h0;
  endfunction

  // response and command fields
  function automatic bit [23:0] make_response(int id, bit hit, int way, bit [1:0] state, bit [1:0] status, bit corrected);
    bit [23:0] data;
    data = '0;
    data[7:0] = 8'(id);
    data[8] = hit;
    data[10:9] = 2'(way);
    data[12:11] = state;
    data[14:13] = status;
    data[15] = corrected;
    return data;
  endfunction

  function automatic bit [15:0] location_of(int set_key, int way, int sector);
    bit [15:0] location;
    location[0] = 1'(set_key & 1);
    location[10:1] = 10'(set_key >> 1);
    location[12:11] = 2'(way);
    location[15:13] = 3'(sector);
    return location;
  endfunction

  function automatic bit [63:0] make_dc_command(bit [2:0] kind, int tag, int id, bit [15:0] location, bit [26:0] line);
    bit [63:0] data;
    data = '0;
    data[2:0] = kind;
    data[7:3] = 5'(tag);
    data[15:8] = 8'(id);
    data[31:16] = location;
    data[58:32] = line;
    return data;
  endfunction

  function automatic string response_text(bit [23:0] data);
    return $sformatf("id %0d hit %0d way %0d state %0d status %0d corrected %0d upper %h",
                     data[7:0], data[8], data[10:9], data[12:11], data[14:13], data[15], data[23:16]);
  endfunction

  function automatic string dc_text(bit [63:0] data);
    return $sformatf("kind %0d tag %0d id %0d bank %0d set %0d way %0d sector %0d line %h upper %h",
                     data[2:0], data[7:3], data[15:8], data[16], data[26:17], data[28:27], data[31:29], data[58:32], data[63:59]);
  endfunction

  function automatic string mc_text(bit [63:0] data);
    return $sformatf("kind %0d tag %0d address %h upper %h", data[2:0], data[7:3], {data[48:8], 7'h0}, data[63:49]);
  endfunction

  // one accepted request
  class tag_request;
    int id = 0;
    bit [47:0] address = '0;
    int op = 0;
    longint accepted_at = 0;
    bit known = 0;
    bit [23:0] response = '0;
    bit demand_expected = 0;
    bit demand_seen = 0;
    bit [63:0] demand = '0;
    longint demand_sequence = 0;
    longint demand_seen_at = -1;
    longint response_offered_at = -1;
    bit responded = 0;
    bit ordered = 0;
    bit measured = 0;
    int seen = 0;
    bit floating = 0;
    longint pass_number = 0;
    bit read_blocked = 0;
    longint looked_at = 0;
  endclass

  // one miss-queue entry, as far as the ports show it
  class tag_entry;
    tag_request request = null;
    int kind = 0;
    int way = 0;
    tag_entry link = null;
    int hardware_tag = -1;
    bit read_sent = 0;
    bit read_done = 0;
    longint read_done_at = 0;
    bit fill_sent = 0;
    bit fill_done = 0;
    longint age = 0;
    longint allocated_sequence = 0;
  endclass

  // one victim slot
  class tag_slot;
    int set_key = 0;
    int way = 0;
    bit [26:0] line = '0;
    bit [7:0] dirty = '0;
    bit [7:0] read_sent = '0;
    bit [7:0] read_done = '0;
    bit [7:0] write_sent = '0;
    bit [7:0] write_done = '0;
    int hardware_index = -1;
    int first_sector = -1;
    tag_entry owner = null;
    bit invalidation = 0;
    longint allocated_sequence = 0;
    longint freed_at = 0;
    bit freed = 0;
  endclass

  // one command that awaits its completion
  class tag_flight;
    int channel = 0;
    int tag = 0;
    int purpose = 0;
    bit stale = 0;
    tag_entry entry = null;
    tag_slot slot = null;
    int sector = 0;
    bit [40:0] sector_address = '0;
    longint sent_at = 0;
    longint due_at = 0;
    bit presented = 0;
  endclass

endpackage
