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
  input  logic [7:0]  tail,
  output logic        tail_named,
  output logic [6:0]  warp_count,
  input  logic        hold_free,
  output logic        launch_take,
  output logic        launch_waiting,
  output logic [1:0]  launch_wait_valid,
  output logic [11:0] launch_wait_warp,
  input  logic        retire_valid,
  input  logic [5:0]  retire_head_warp,
  output logic        retire_pop,
  output logic [5:0]  retire_query_warp,
  input  logic        retire_busy,
  output logic        retire_take,
  output logic [5:0]  retire_warp,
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
  logic        reach_move;

  logic        check_valid;
  logic        check_pass;
  logic        check_open;
  logic        check_busy;
  logic        check_move;
  logic [7:0]  check_first;
  logic [7:0]  check_last;

  logic        pass_take;
  logic [6:0]  warp_count_up;
  logic [6:0]  warp_count_down;
  logic        wait_move;

  logic [63:0] in_flight;
  logic [63:0] named;
  logic        hold_was_free;

  logic [1:0]  head_instances;
  logic [1:0]  head_pending;
  logic        record_check_valid;
  logic        record_check_room;
  logic        retire_record;
  logic [1:0]  pending [64];
  logic [63:0] retire_ready;
  logic [63:0] retire_later;
  logic [5:0]  retire_pick;
  logic [5:0]  retire_pointer;
  logic        select_valid;
  logic [5:0]  select_warp;
  logic        take_check_valid;
  logic        take_check_busy;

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

  // Check the head launch one cycle ahead of its take
  // The checks hold only while the head and the reach stay put, so any move
  // of the reach discards them for a cycle.
  always_ff @(posedge clk) begin
    check_pass <= head_quads == 8'h00;
    check_open <= &quad_open;
    check_busy <= in_flight[head_warp];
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

  assign launch_take = check_valid && !check_pass && check_open && !check_busy && hold_was_free;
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
        in_flight[retire_warp] <= 1'b0;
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

  // Keep the first position of each warp in flight
  for (genvar warp = 0; warp < 64; warp++) begin : g_warp
    logic       first_clock;
    logic [7:0] first;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((launch_take && head_warp == 6'(warp)) || reset),
      .test_enable (scan_en),
      .clk_gated   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first <= check_first;
    end

    assign named[warp] = in_flight[warp] && first == tail;
  end

  // Hold the tail while a warp in flight names it
  // Launches name positions in order, so a warp in flight that names the tail
  // starts there. The first positions and the flight bits change at the edges
  // of launches and retires, so the test is exact in every cycle.
  assign tail_named = |named;

  // Check the retire at the station head one cycle ahead of its record
  // A warp can owe one retire for the warp in flight and one for each launch of
  // its ID in the launch station. A retire beyond that is an error.
  assign head_instances = 2'(in_flight[retire_head_warp])
                        + 2'(launch_wait_valid[0] && head_warp == retire_head_warp)
                        + 2'(launch_wait_valid[1] && second_warp == retire_head_warp);
  assign head_pending = pending[retire_head_warp];

  always_ff @(posedge clk) begin
    if (reset)
      record_check_valid <= 1'b0;
    else
      record_check_valid <= retire_valid && !retire_pop;
  end

  always_ff @(posedge clk) begin
    record_check_room <= head_pending < head_instances;
  end

  assign retire_record = record_check_valid && record_check_room;
  assign retire_error = record_check_valid && !record_check_room;
  assign retire_pop = record_check_valid;

  // Count the recorded retires of each warp
  for (genvar warp = 0; warp < 64; warp++) begin : g_pending
    logic add;
    logic remove;

    assign add = retire_record && retire_head_warp == 6'(warp);
    assign remove = retire_take && retire_warp == 6'(warp);

    always_ff @(posedge clk) begin
      if (reset)
        pending[warp] <= 2'd0;
      else if (add && !remove)
        pending[warp] <= pending[warp] + 2'd1;
      else if (!add && remove)
        pending[warp] <= pending[warp] - 2'd1;
    end

    assign retire_ready[warp] = pending[warp] != 2'd0 && in_flight[warp]
                             && !(select_valid && select_warp == 6'(warp))
                             && !(take_check_valid && retire_warp == 6'(warp));
  end

  // Find the lowest set bit in groups of eight
  // A plain scan over 64 bits mapped to a chain of about 990 ps at SS.
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [2:0] low [8];
    logic [7:0] any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      any[g] = |bits[8*g +: 8];
      low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b])
          low[g] = 3'(b);
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (any[g])
        group = 3'(g);
    end
    return {group, low[group]};
  endfunction

  // Pick the next warp to retire, round robin from the pointer
  // Each warp retires on its own, so a retire that waits for reads never holds
  // the retire of another warp.
  always_comb begin
    for (int warp = 0; warp < 64; warp++)
      retire_later[warp] = retire_ready[warp] && 6'(warp) >= retire_pointer;
  end

  assign retire_pick = retire_later != 64'd0 ? lowest_set(retire_later) : lowest_set(retire_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      retire_pointer <= 6'd0;
    end else begin
      select_valid <= retire_ready != 64'd0;
      if (retire_ready != 64'd0)
        retire_pointer <= retire_pick + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    select_warp <= retire_pick;
  end

  // Check the picked warp for reads one cycle ahead of the take
  // A read accepted up to the cycle of the check is counted by retire_busy, and
  // later reads need not be served, so the registered check is safe.
  assign retire_query_warp = select_warp;

  always_ff @(posedge clk) begin
    if (reset)
      take_check_valid <= 1'b0;
    else
      take_check_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    take_check_busy <= retire_busy;
    retire_warp <= select_warp;
  end

  assign retire_take = take_check_valid && !take_check_busy;

  // Check the warp bookkeeping
  warp_count_range: assert property (@(posedge clk) disable iff (reset || !checks_armed) warp_count <= 7'd64);
  launch_not_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_armed) !launch_take || !in_flight[head_warp]);
  retire_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !retire_take || (in_flight[retire_warp] && pending[retire_warp] != 2'd0));
  record_within_instances: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !retire_record || head_pending != 2'd3);

endmodule
