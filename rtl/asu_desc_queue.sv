// Read descriptor queue

module asu_desc_queue #(
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               push,
  input  logic [5:0]         push_warp,
  input  logic [2:0]         push_attr,
  input  logic [39:0]        push_slots,
  input  logic [63:0]        push_masks,
  input  logic [31:0]        push_requests,
  input  logic [3:0]         grant_bank,
  input  logic [3:0]         bank_block,
  input  logic [1:0]         port_credit,
  output logic               head_valid,
  output logic [5:0]         head_warp,
  output logic [2:0]         head_attr,
  output logic [39:0]        head_slots,
  output logic [63:0]        head_masks,
  output logic [31:0]        head_count,
  output logic [31:0]        head_first,
  output logic               pop,
  output logic [DEPTH-1:0]   entry_valid,
  output logic [6*DEPTH-1:0] entry_warp
);

  // Arm the assertions once a reset has acted, because every register starts
  // at an arbitrary value
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [2:0]              entry_attr [DEPTH];
  logic [39:0]             entry_slots [DEPTH];
  logic [63:0]             entry_masks [DEPTH];
  logic [31:0]             entry_requests [DEPTH];
  logic [31:0]             entry_counts [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    front_valid;
  logic                    head_done;
  logic                    head_granted;
  logic [3:0]              has_request;
  logic                    many_in_bank;
  logic                    blocked_request;
  logic                    two_banks;
  logic                    three_banks;
  logic                    head_load;
  logic                    enqueue;
  logic                    dequeue;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [5:0]              next_warp;
  logic [2:0]              next_attr;
  logic [39:0]             next_slots;
  logic [63:0]             next_masks;
  logic [31:0]             next_requests;
  logic [31:0]             push_counts;
  logic [31:0]             next_counts;
  logic [7:0]              remaining [4];
  logic [7:0]              count [4];
  logic [7:0]              first [4];
  logic                    head_clock;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == LAST_ENTRY)
      return '0;
    return pointer + POINTER_BITS'(1);
  endfunction

  function automatic logic [7:0] exchange(input logic [7:0] value, input logic [2:0] high, input logic [2:0] low);
    exchange = value;
    exchange[high] = value[high] | value[low];
    exchange[low] = value[high] & value[low];
  endfunction

  // Count set bits as a thermometer code
  // An odd-even merge sort of the bits gives bit k set for more than k ones
  // in six AND-OR levels, against about twelve for an adder tree and compare.
  function automatic logic [7:0] thermometer(input logic [7:0] bits);
    logic [7:0] value;
    value = bits;
    value = exchange(value, 0, 1);
    value = exchange(value, 2, 3);
    value = exchange(value, 4, 5);
    value = exchange(value, 6, 7);
    value = exchange(value, 0, 2);
    value = exchange(value, 1, 3);
    value = exchange(value, 4, 6);
    value = exchange(value, 5, 7);
    value = exchange(value, 1, 2);
    value = exchange(value, 5, 6);
    value = exchange(value, 0, 4);
    value = exchange(value, 1, 5);
    value = exchange(value, 2, 6);
    value = exchange(value, 3, 7);
    value = exchange(value, 2, 4);
    value = exchange(value, 3, 5);
    value = exchange(value, 1, 2);
    value = exchange(value, 3, 4);
    value = exchange(value, 5, 6);
    return value;
  endfunction

  // Retire the head when this cycle grants its last requests
  // The arbiter grants every request left exactly when each bank has at most
  // one, none of those banks is blocked, and there is a port credit for each
  // of at most two. That is decided here from registers alone, so the head
  // reload does not wait for the arbiter's ranking.
  always_comb begin
    many_in_bank = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      has_request[bank] = count[bank][0];
      many_in_bank = many_in_bank | count[bank][1];
    end
  end

  assign blocked_request = |(has_request & bank_block);
  assign two_banks = (has_request[0] & (has_request[1] | has_request[2] | has_request[3]))
                   | (has_request[1] & (has_request[2] | has_request[3]))
                   | (has_request[2] & has_request[3]);
  assign three_banks = (has_request[0] & has_request[1] & (has_request[2] | has_request[3]))
                     | ((has_request[0] | has_request[1]) & has_request[2] & has_request[3]);

  always_comb begin
    head_done = head_valid && !many_in_bank && !blocked_request && !three_banks;
    if (two_banks)
      head_done = head_done && port_credit[0] && port_credit[1];
    else if (has_request != 4'b0000)
      head_done = head_done && (port_credit[0] || port_credit[1]);
  end

  // Check the direct form against the grants
  always_comb begin
    head_granted = head_valid;
    for (int bank = 0; bank < 4; bank++) begin
      if (count[bank][1] || (count[bank][0] && !grant_bank[bank]))
        head_granted = 1'b0;
    end
  end

  head_done_matches_grants: assert property (@(posedge clk) disable iff (reset || !checks_armed) head_done == head_granted);

  assign pop = head_done;

  // The valid entries run on from the read pointer, so any valid entry means
  // the oldest is valid, without a select on the pointer.
  assign front_valid = |entry_valid;
  assign head_load = (!head_valid || head_done) && (front_valid || push);
  assign dequeue = head_load && front_valid;
  assign enqueue = push && !(head_load && !front_valid);

  // Decode the pointers
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      write_select[index] = enqueue && write_pointer == POINTER_BITS'(index);
      read_select[index] = dequeue && read_pointer == POINTER_BITS'(index);
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (enqueue)
        write_pointer <= advance(write_pointer);
      if (dequeue)
        read_pointer <= advance(read_pointer);
    end
  end

  // Track entry occupancy
  always_ff @(posedge clk) begin
    if (reset)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~read_select) | write_select;
  end

  // Count the requests of each bank on the way in
  // Each entry keeps its counts beside its requests, so a head reload from
  // the queue only selects them.
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      push_counts[8*bank +: 8] = thermometer(push_requests[8*bank +: 8]);
  end

  // Store each entry behind its own gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [5:0]  warp;
    logic [2:0]  attr;
    logic [39:0] slots;
    logic [63:0] masks;
    logic [31:0] requests;
    logic [31:0] counts;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[index] | reset),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      warp <= push_warp;
      attr <= push_attr;
      slots <= push_slots;
      masks <= push_masks;
      requests <= push_requests;
      counts <= push_counts;
    end

    assign entry_warp[6*index +: 6] = warp;
    assign entry_attr[index] = attr;
    assign entry_slots[index] = slots;
    assign entry_masks[index] = masks;
    assign entry_requests[index] = requests;
    assign entry_counts[index] = counts;
  end

  // Take the oldest entry, or the pushed descriptor when the queue is empty
  always_comb begin
    if (front_valid) begin
      next_warp = entry_warp[6*read_pointer +: 6];
      next_attr = entry_attr[read_pointer];
      next_slots = entry_slots[read_pointer];
      next_masks = entry_masks[read_pointer];
      next_requests = entry_requests[read_pointer];
      next_counts = entry_counts[read_pointer];
    end else begin
      next_warp = push_warp;
      next_attr = push_attr;
      next_slots = push_slots;
      next_masks = push_masks;
      next_requests = push_requests;
      next_counts = push_counts;
    end
  end

  // Find the first remaining request of each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      first[bank] = remaining[bank] & (~remaining[bank] + 8'd1);
      head_first[8*bank +: 8] = first[bank];
      head_count[8*bank +: 8] = count[bank];
    end
  end

  // Update the head after each grant
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        remaining[bank] <= '0;
        count[bank] <= '0;
      end
    end else if (head_load) begin
      head_valid <= 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        remaining[bank] <= next_requests[8*bank +: 8];
        count[bank] <= next_counts[8*bank +: 8];
      end
    end else begin
      if (head_done)
        head_valid <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (grant_bank[bank]) begin
          remaining[bank] <= remaining[bank] & ~first[bank];
          count[bank] <= count[bank] >> 1;
        end
      end
    end
  end

  // Load the head payload behind its own gate
  asu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_warp <= next_warp;
    head_attr <= next_attr;
    head_slots <= next_slots;
    head_masks <= next_masks;
  end

  // Check the flow control
  // The read side issues a lookup only while the queue and head have room
  // for every descriptor in flight, and a push must not find the queue full.
  queue_overflow: assert property (@(posedge clk) disable iff (reset || !checks_armed) !enqueue || !entry_valid[write_pointer]);

endmodule
