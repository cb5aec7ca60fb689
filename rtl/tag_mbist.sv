// March C- engine for all 16 macros at once. A start in BIST mode runs the
// six elements (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over
// the 256 words, one operation a cycle, broadcast to every row's collar.
// After the last read has passed the collars' compare, the per-macro fail
// flags are captured and done rises.
module tag_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_mode,
  input  logic        start_pin,
  input  logic        start_write,
  output logic        bist_ce,
  output logic        bist_we,
  output logic        bist_wdata,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic [7:0]  bist_addr,
  input  logic [15:0] fail,
  output logic        running,
  output logic        done,
  output logic        fail_any,
  output logic [15:0] fail_mask,
  output logic [15:0] cycles
);

  // The last read passes this module's output flops and the collar's flops,
  // is read and is compared. The capture therefore waits three cycles after
  // the sequence ends.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Start
  logic start_pin_q;
  logic start_pin_prev;
  logic start;

  always_ff @(posedge clk) begin
    start_pin_q <= start_pin;
    start_pin_prev <= start_pin_q;
  end

  assign start = bist_mode & ~running & (start_write | (start_pin_q & ~start_pin_prev));

  // Element decode
  logic       sequencing;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       two_ops;
  logic       descending;
  logic       read_op;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       element_end;
  logic       next_descending;

  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign read_op = (element != 3'd0) & ~second_op;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address & (second_op | ~two_ops);

  // Sequencer
  logic [1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      sequencing <= 1'b0;
      done <= 1'b0;
      fail_any <= 1'b0;
      fail_mask <= 16'h0000;
      cycles <= 16'h0000;
    end else if (!bist_mode) begin
      running <= 1'b0;
      sequencing <= 1'b0;
      done <= 1'b0;
      fail_any <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      sequencing <= 1'b1;
      done <= 1'b0;
      fail_any <= 1'b0;
      fail_mask <= 16'h0000;
      cycles <= 16'h0000;
    end else if (running) begin
      cycles <= cycles + 16'd1;
      if (sequencing) begin
        if (element_end && element == LAST_ELEMENT) begin
          sequencing <= 1'b0;
        end
      end else if (drain == 2'd0) begin
        running <= 1'b0;
        done <= 1'b1;
        fail_any <= |fail;
        fail_mask <= fail;
      end
    end
  end

  // Up elements end at 255 and down ones at 0. The address therefore steps
  // on between elements of one direction and stays put where it turns.
  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (sequencing) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          if (descending == next_descending) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequencing) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_ce <= sequencing;
      bist_we <= sequencing & ~read_op;
      bist_check <= sequencing & read_op;
      bist_clear <= start;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_wdata <= write_value;
    bist_expect <= read_value;
  end

endmodule
