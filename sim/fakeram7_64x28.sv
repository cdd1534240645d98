// fakeram7_64x28 model

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Keep rd_out unchanged in a write cycle
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
