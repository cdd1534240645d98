// Warp launch, reach and retire

module asu_hub_warps (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [5:0]  head_warp,
  input  logic [55:0] head_slots,
  input  logic [7:0]  head_quads,
  input  logic        second_valid,
  input  logic [5:0]  second_warp,
  input  logic [7:0]  second_quads,
  output logic        head_take,
  input  logic        origin,
  input  logic        origin_open,
  input  logic [7:0]  origin_position,
  input  logic [7:0]  next_position,
  output logic [7:0]  reach,
  output logic        warps_idle,
  output logic        oldest_live,
  output logic [7:0]  oldest_first,
  output logic [6:0]  warp_count,
  input  logic        hold_free,
  output logic        launch_take,
  output logic        launch_waiting,
  output logic [1:0]  launch_wait_valid,
  output logic [11:0] launch_wait_warp,
  input  logic        retire_valid,
  input  logic [5:0]  retire_head_warp,
  output logic        retire_pop,
  input  logic        retire_busy,
  output logic        retire_take,
  output logic        retire_error
);

  // Arm the assertions once a reset has acted, because every register starts
  // at an arbitrary value
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [6:0]  slot [8];
  logic [6:0]  delta [8];
  logic [7:0]  position [8];
  logic [7:0]  room;
  logic        room_valid;
  logic [7:0]  quad_open;
  logic [2:0]  first_quad;
  logic [2:0]  last_quad;
  logic [7:0]  window_used;
  logic        reach_move;

  logic        check_valid;
  logic        check_pass;
  logic        check_open;
  logic        check_busy;
  logic        check_window;
  logic        check_move;
  logic [7:0]  check_first;
  logic [7:0]  check_last;

  logic        pass_take;
  logic [6:0]  warp_count_up;
  logic [6:0]  warp_count_down;
  logic        wait_move;

  logic [63:0] in_flight;
  logic [5:0]  warp_index [64];
  logic [63:0] live;
  logic [7:0]  first_position [64];
  logic [7:0]  next_index;
  logic [7:0]  oldest;
  logic        retire_check_valid;
  logic        retire_check_busy;
  logic        retire_check_known;
  logic        retire_check_queued;
  logic        hold_was_free;
  logic        retire_clear;
  logic [5:0]  retire_clear_index;

  // Show waiting launches to the read side
  assign launch_wait_valid[0] = head_valid && head_quads != 8'h00;
  assign launch_wait_valid[1] = second_valid && second_quads != 8'h00;
  assign launch_wait_warp = {second_warp, head_warp};
  assign launch_waiting = |launch_wait_valid;

  // Map each quad to its ring position after the reach
  always_comb begin
    for (int quad = 0; quad < 8; quad++) begin
      slot[quad] = head_slots[7*quad +: 7];
      delta[quad] = slot[quad] - reach[6:0];
      position[quad] = {reach[7] ^ (slot[quad] < reach[6:0]), slot[quad]};
    end
  end

  // Compare the positions with the head of the ring
  // The reach can run past the head after a pass, which shows as a room above 128.
  assign room = next_position - reach;
  assign room_valid = !room[7] || room[6:0] == 7'd0;

  always_comb begin
    for (int quad = 0; quad < 8; quad++)
      quad_open[quad] = !head_quads[quad] || (room_valid && {1'b0, delta[quad]} < room);
  end

  // Find the first and last valid quads
  always_comb begin
    first_quad = 3'd0;
    last_quad = 3'd0;
    for (int quad = 7; quad >= 0; quad--) begin
      if (head_quads[quad])
        first_quad = 3'(quad);
    end
    for (int quad = 0; quad < 8; quad++) begin
      if (head_quads[quad])
        last_quad = 3'(quad);
    end
  end

  assign window_used = next_index - oldest;

  // Check the head launch one cycle ahead of its take
  // The checks hold only while the head and the reach stay put, so any move
  // of the reach discards them for a cycle.
  always_ff @(posedge clk) begin
    check_pass <= head_quads == 8'h00;
    check_open <= &quad_open;
    check_busy <= in_flight[head_warp];
    check_window <= window_used < 8'd64;
    check_move <= delta[first_quad] != 7'd0;
    check_first <= position[first_quad];
    check_last <= position[last_quad];
  end

  assign reach_move = origin_open || head_take || wait_move;

  always_ff @(posedge clk) begin
    if (reset)
      check_valid <= 1'b0;
    else
      check_valid <= head_valid && origin && !reach_move;
  end

  // Take the launch or the pass
  // hold_free is used one cycle late. Only a take fills the holding register,
  // and takes are at least two cycles apart, so a register that was free or
  // written to the table in the last cycle is empty now.
  always_ff @(posedge clk) begin
    if (reset)
      hold_was_free <= 1'b0;
    else
      hold_was_free <= hold_free;
  end

  assign launch_take = check_valid && !check_pass && check_open && !check_busy && check_window && hold_was_free;
  assign pass_take = check_valid && check_pass;
  assign head_take = launch_take || pass_take;

  // A launch that waits for a slot to open moves the reach to its first quad,
  // as a pass would, so that the tail can free and the slot can open.
  assign wait_move = check_valid && !check_pass && !check_open && check_move;

  // Move the reach
  always_ff @(posedge clk) begin
    if (reset)
      reach <= 8'd0;
    else if (origin_open)
      reach <= origin_position;
    else if (launch_take)
      reach <= check_last;
    else if (pass_take || wait_move)
      reach <= check_first;
  end

  // Mark warps in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 64'd0;
    end else begin
      if (launch_take)
        in_flight[head_warp] <= 1'b1;
      if (retire_take)
        in_flight[retire_head_warp] <= 1'b0;
    end
  end

  // Count warps in flight
  // Both neighbours are formed ahead, so the late takes only select.
  assign warp_count_up = warp_count + 7'd1;
  assign warp_count_down = warp_count - 7'd1;

  always_ff @(posedge clk) begin
    if (reset)
      warp_count <= 7'd0;
    else if (launch_take && !retire_take)
      warp_count <= warp_count_up;
    else if (!launch_take && retire_take)
      warp_count <= warp_count_down;
  end

  assign warps_idle = warp_count == 7'd0;

  // Keep the launch index of each warp
  for (genvar warp = 0; warp < 64; warp++) begin : g_warp
    logic       index_clock;
    logic [5:0] index;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((launch_take && head_warp == 6'(warp)) || reset),
      .test_enable (scan_en),
      .clk_gated   (index_clock)
    );

    always_ff @(posedge index_clock) begin
      index <= next_index[5:0];
    end

    assign warp_index[warp] = index;
  end

  // Keep the first position of each launch index
  for (genvar entry = 0; entry < 64; entry++) begin : g_window
    logic       first_clock;
    logic [7:0] first;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((launch_take && next_index[5:0] == 6'(entry)) || reset),
      .test_enable (scan_en),
      .clk_gated   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first <= check_first;
    end

    assign first_position[entry] = first;
  end

  // Open and close launch indices
  // A retire clears its index one edge late, which only delays the oldest pointer.
  always_ff @(posedge clk) begin
    retire_clear_index <= warp_index[retire_head_warp];
  end

  always_ff @(posedge clk) begin
    if (reset)
      retire_clear <= 1'b0;
    else
      retire_clear <= retire_take;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 64'd0;
      next_index <= 8'd0;
    end else begin
      if (launch_take) begin
        live[next_index[5:0]] <= 1'b1;
        next_index <= next_index + 8'd1;
      end
      if (retire_clear)
        live[retire_clear_index] <= 1'b0;
    end
  end

  // Advance the oldest pointer over retired indices
  always_ff @(posedge clk) begin
    if (reset)
      oldest <= 8'd0;
    else if (oldest != next_index && !live[oldest[5:0]])
      oldest <= oldest + 8'd1;
  end

  // Register the oldest launch for the tail check
  // A stale value can only hold the tail back: the pointer moves only off a
  // retired index, and the first position of a live index never changes.
  always_ff @(posedge clk) begin
    if (reset)
      oldest_live <= 1'b0;
    else
      oldest_live <= live[oldest[5:0]];
  end

  always_ff @(posedge clk) begin
    oldest_first <= first_position[oldest[5:0]];
  end

  // Check the retire at the station head one cycle ahead of its take
  // A read accepted up to the cycle of the check is counted by retire_busy, and
  // later reads need not be served, so the registered check is safe. A retire
  // with reads still waiting waits even before its warp is in flight, because
  // those reads may be held for the launch of that warp.
  always_ff @(posedge clk) begin
    if (reset)
      retire_check_valid <= 1'b0;
    else
      retire_check_valid <= retire_valid && !retire_pop;
  end

  always_ff @(posedge clk) begin
    retire_check_busy <= retire_busy;
    retire_check_known <= in_flight[retire_head_warp];
    retire_check_queued <= (launch_wait_valid[0] && head_warp == retire_head_warp)
                        || (launch_wait_valid[1] && second_warp == retire_head_warp);
  end

  assign retire_take = retire_check_valid && !retire_check_busy && retire_check_known;
  // Wait for a queued launch of an unknown warp, which the retire was sent after
  assign retire_error = retire_check_valid && !retire_check_busy && !retire_check_known && !retire_check_queued;
  assign retire_pop = retire_take || retire_error;

  // Check the warp bookkeeping
  warp_count_range: assert property (@(posedge clk) disable iff (reset || !checks_armed) warp_count <= 7'd64);
  window_range: assert property (@(posedge clk) disable iff (reset || !checks_armed) window_used <= 8'd64);
  launch_not_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_armed) !launch_take || !in_flight[head_warp]);

endmodule
