// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];
  reg [31:0] read_mask;
  string     stuck_ram;
  string     instance_path;
  integer    stuck_bit;
  integer    index;
  integer    word;

  // Apply the stuck-at-0 bit when the instance path contains +stuck_ram
  initial begin
    read_mask = 32'hffff_ffff;
    instance_path = $sformatf("%m");
    if ($value$plusargs("stuck_ram=%s", stuck_ram) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (stuck_ram.len() > 0 && stuck_bit >= 0 && stuck_bit < 32) begin
        for (index = 0; index + stuck_ram.len() <= instance_path.len(); index = index + 1) begin
          if (instance_path.substr(index, index + stuck_ram.len() - 1) == stuck_ram)
            read_mask[stuck_bit] = 1'b0;
        end
      end
      if (read_mask != 32'hffff_ffff)
        $display("fakeram7_256x32: %s bit %0d stuck at 0", instance_path, stuck_bit);
    end
  end

  // Write overwrites the word; a read edge returns it, any other edge leaves rd_out unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && (^addr_in === 1'b0 || ^addr_in === 1'b1)) begin
      rd_out <= mem[addr_in] & read_mask;
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in === 1'b0 || ^addr_in === 1'b1)) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else begin
      // Unknown enable, write enable or address can hit any word, so spoil them all
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 'x;
      end
    end
  end

endmodule
