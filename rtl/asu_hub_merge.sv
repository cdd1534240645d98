// Quad merge and descriptor register

module asu_hub_merge (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic        lookup_reuse,
  input  logic [5:0]  lookup_warp,
  input  logic [2:0]  lookup_attr,
  input  logic [55:0] lookup_slots,
  input  logic [7:0]  lookup_quads,
  input  logic        retire_take,
  input  logic [5:0]  retire_warp,
  output logic        desc_valid,
  output logic [5:0]  desc_warp,
  output logic [2:0]  desc_attr,
  output logic [39:0] desc_slots,
  output logic [63:0] desc_masks,
  output logic [31:0] desc_requests,
  output logic        kept_valid,
  output logic        read_error
);

  logic [6:0]  slot [8];
  logic [7:0]  same [8];
  logic [7:0]  first;
  logic [63:0] masks;
  logic [31:0] requests;
  logic        found;
  logic        request_load;
  logic        request_clock;
  logic        attr_clock;

  // Compare the quad slots
  // Request q sits at position q. This keeps first-quad order without
  // compaction, and a position whose mask is zero holds no request.
  always_comb begin
    for (int quad = 0; quad < 8; quad++)
      slot[quad] = lookup_slots[7*quad +: 7];

    for (int quad = 0; quad < 8; quad++) begin
      for (int other = 0; other < 8; other++)
        same[quad][other] = lookup_quads[other] && slot[quad] == slot[other];
    end
  end

  // Keep each slot at its first valid quad
  always_comb begin
    for (int quad = 0; quad < 8; quad++) begin
      first[quad] = lookup_quads[quad];
      for (int other = 0; other < quad; other++) begin
        if (same[quad][other])
          first[quad] = 1'b0;
      end
    end
  end

  // Build the quad mask of each request
  always_comb begin
    for (int quad = 0; quad < 8; quad++) begin
      for (int other = 0; other < 8; other++)
        masks[8*quad+other] = first[quad] && other >= quad && same[quad][other];
    end
  end

  // Sort the requests by bank for the arbiter
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int quad = 0; quad < 8; quad++)
        requests[8*bank+quad] = first[quad] && slot[quad][1:0] == 2'(bank);
    end
  end

  assign found = lookup_reuse || lookup_quads != 8'h00;
  assign request_load = lookup_valid && !lookup_reuse;

  // Register the descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      desc_valid <= lookup_valid;
      read_error <= lookup_valid && !found;
    end
  end

  asu_clock_gate u_attr_gate (
    .clk         (clk),
    .enable      (lookup_valid | reset),
    .test_enable (scan_en),
    .clk_gated   (attr_clock)
  );

  always_ff @(posedge attr_clock) begin
    desc_attr <= lookup_attr;
  end

  // Load the requests unless the read reuses them
  asu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load | reset),
    .test_enable (scan_en),
    .clk_gated   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    desc_warp <= lookup_warp;
    for (int quad = 0; quad < 8; quad++)
      desc_slots[5*quad +: 5] <= slot[quad][6:2];
    desc_masks <= masks;
    desc_requests <= requests;
  end

  // Keep the descriptor for the next read of its warp
  // A read that found no quad leaves nothing to keep, because its warp may be
  // launched before the next read of it.
  always_ff @(posedge clk) begin
    if (reset)
      kept_valid <= 1'b0;
    else if (lookup_valid)
      kept_valid <= found;
    else if (retire_take && retire_warp == desc_warp)
      kept_valid <= 1'b0;
  end

endmodule
