// Bank write holding queue

module asu_bank_queue #(
  parameter int WQ_DEPTH = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         push,
  input  logic [4:0]   push_slot,
  input  logic [2:0]   push_attr,
  input  logic [383:0] push_planes,
  input  logic         pop,
  output logic         head_valid,
  output logic [4:0]   head_slot,
  output logic [2:0]   head_attr,
  output logic [383:0] head_planes,
  input  logic [4:0]   lookup_slot,
  input  logic [2:0]   lookup_attr,
  output logic         forward_hit,
  output logic [383:0] forward_planes
);

  // Arm the assertions once a reset has acted, because every register starts
  // at an arbitrary value
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [WQ_DEPTH-1:0] entry_valid;
  logic [7:0]          entry_address [WQ_DEPTH];
  logic [383:0]        entry_planes [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] write_position;
  logic [WQ_DEPTH-1:0] read_position;
  logic [WQ_DEPTH-1:0] write_select;
  logic [WQ_DEPTH-1:0] read_select;
  logic [7:0]          lookup_address;
  logic [WQ_DEPTH-1:0] address_match;
  logic [WQ_DEPTH-1:0] newer [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] newest_match;
  logic                station_match;
  logic [WQ_DEPTH-1:0] forward_select;

  function automatic logic [WQ_DEPTH-1:0] advance(input logic [WQ_DEPTH-1:0] position);
    return {position[WQ_DEPTH-2:0], position[WQ_DEPTH-1]};
  endfunction

  // Select the entries to write and drain
  assign write_select = push ? write_position : '0;
  assign read_select = pop ? read_position : '0;

  // Step the one-hot pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_position <= WQ_DEPTH'(1);
      read_position <= WQ_DEPTH'(1);
    end else begin
      if (push)
        write_position <= advance(write_position);
      if (pop)
        read_position <= advance(read_position);
    end
  end

  // Track entry occupancy
  always_ff @(posedge clk) begin
    if (reset)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~read_select) | write_select;
  end

  // Store each entry behind its own gate
  for (genvar index = 0; index < WQ_DEPTH; index++) begin : g_entry
    logic         entry_clock;
    logic [7:0]   address;
    logic [383:0] planes;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[index] | reset),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= {push_slot, push_attr};
      planes <= push_planes;
    end

    assign entry_address[index] = address;
    assign entry_planes[index] = planes;
  end

  // Present the oldest entry
  assign head_valid = entry_valid != '0;

  always_comb begin
    {head_slot, head_attr} = '0;
    head_planes = '0;
    for (int index = 0; index < WQ_DEPTH; index++) begin
      {head_slot, head_attr} = {head_slot, head_attr} | ({8{read_position[index]}} & entry_address[index]);
      head_planes = head_planes | ({384{read_position[index]}} & entry_planes[index]);
    end
  end

  // Compare the lookup with every entry
  assign lookup_address = {lookup_slot, lookup_attr};

  always_comb begin
    for (int index = 0; index < WQ_DEPTH; index++)
      address_match[index] = entry_valid[index] && entry_address[index] == lookup_address;
  end

  // Rank the entries by age
  // The distance of an entry from the write pointer gives its age, because entries are written in ring order.
  always_comb begin
    for (int older = 0; older < WQ_DEPTH; older++) begin
      for (int younger = 0; younger < WQ_DEPTH; younger++) begin
        newer[older][younger] = 1'b0;
        for (int start = 0; start < WQ_DEPTH; start++) begin
          if ((younger - start + WQ_DEPTH) % WQ_DEPTH > (older - start + WQ_DEPTH) % WQ_DEPTH)
            newer[older][younger] = newer[older][younger] | write_position[start];
        end
      end
    end
  end

  // Keep the newest match
  always_comb begin
    for (int index = 0; index < WQ_DEPTH; index++)
      newest_match[index] = address_match[index] && (address_match & newer[index]) == '0;
  end

  // Prefer the write arriving this cycle
  // That write lands in the entry under the write pointer at this edge, and the select bit of that entry stands for it.
  assign station_match = push && {push_slot, push_attr} == lookup_address;

  // Register the forwarding select
  // Only the select is registered, and the planes are read from the entries in the next cycle.
  // A matched entry keeps its planes until then, because a read cycle has no drain and a write always lands in a free entry.
  always_ff @(posedge clk) begin
    if (station_match)
      forward_select <= write_select;
    else
      forward_select <= newest_match;
  end

  // Register the hit
  // It equals the OR of the select, but gets its own flop because it steers all 384 return multiplexers.
  always_ff @(posedge clk) begin
    forward_hit <= station_match || address_match != '0;
  end

  // Select the forwarded planes
  always_comb begin
    forward_planes = '0;
    for (int index = 0; index < WQ_DEPTH; index++)
      forward_planes = forward_planes | ({384{forward_select[index]}} & entry_planes[index]);
  end

  // Check the credit loop
  // The hub sends a write only with a credit, and a write into a full queue means that a credit was lost or duplicated.
  write_without_credit: assert property (@(posedge clk) disable iff (reset || !checks_armed) !push || entry_valid != '1);

endmodule
