// Plain-write model of the kit's 256x64 macro
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:255];

  // A write replaces the word and reads the old one. An unknown write
  // enable or address spoils the whole array, and a cycle without chip
  // enable reads unknown data, both as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
