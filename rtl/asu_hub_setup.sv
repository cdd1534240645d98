// Slot ring and setup write issue

module asu_hub_setup (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [6:0]   head_slot,
  input  logic [2:0]   head_attr,
  input  logic [383:0] head_planes,
  input  logic         second_valid,
  input  logic [6:0]   second_slot,
  input  logic [6:0]   in_slot,
  output logic         head_take,
  input  logic [3:0]   bank_credit,
  output logic [3:0]   wq_valid,
  output logic [4:0]   wq_slot,
  output logic [2:0]   wq_attr,
  output logic [383:0] wq_planes,
  output logic [3:0]   bank_block,
  output logic         origin,
  output logic         origin_open,
  output logic [7:0]   origin_position,
  output logic [7:0]   next_position,
  output logic [7:0]   open_count,
  input  logic [7:0]   reach,
  output logic [7:0]   tail,
  input  logic         tail_named,
  output logic         setup_error
);

  // Arm the assertions once a reset has acted, because every register starts
  // at an arbitrary value
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [6:0] tail_slot;
  logic       ring_track;
  logic [6:0] next_slot;
  logic       ring_full;
  logic       ring_used;
  logic       ring_wraps;
  logic       count_up;
  logic       count_down;
  logic       head_new;
  logic       head_open;
  logic       head_waits_for_slot;
  logic       head_error;
  logic [1:0] head_bank;
  logic       second_update;
  logic       credit_ok;
  logic       write_issue;
  logic       slot_open;
  logic       tail_free;
  logic       tail_written;
  logic [3:0] credit_available;
  logic [3:0] credit_spend;
  logic [3:0] block_next;
  logic       write_clock;

  // Test a slot against the open range
  function automatic logic slot_in_ring(input logic [6:0] slot);
    if (ring_full)
      return 1'b1;
    if (ring_wraps)
      return slot >= tail_slot || slot < next_slot;
    return slot >= tail_slot && slot < next_slot;
  endfunction

  assign ring_wraps = next_slot < tail_slot;

  // Classify the write at the station head
  // The slot after the head is tested first, so with all 128 slots open a
  // write to the tail slot is the next primitive and waits.
  assign head_new = !origin || head_slot == next_slot;
  assign head_open = slot_in_ring(head_slot);
  assign head_waits_for_slot = origin && head_new && ring_full;
  assign head_error = !head_new && !head_open;
  assign head_bank = head_slot[1:0];

  // Issue the write with a bank credit
  assign credit_ok = credit_available[head_bank];
  assign write_issue = head_valid && !head_error && !head_waits_for_slot && credit_ok;
  assign head_take = write_issue || (head_valid && head_error);
  assign setup_error = head_valid && head_error;

  assign slot_open = write_issue && head_new;
  assign origin_open = slot_open && !origin;
  assign origin_position = {1'b0, head_slot};

  // Count the write credits of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    logic [2:0] credit;

    assign credit_spend[bank] = write_issue && head_bank == 2'(bank);
    assign credit_available[bank] = credit != 3'd0;

    always_ff @(posedge clk) begin
      if (reset)
        credit <= 3'd0;
      else if (bank_credit[bank] && !credit_spend[bank])
        credit <= credit + 3'd1;
      else if (!bank_credit[bank] && credit_spend[bank])
        credit <= credit - 3'd1;
    end

    credit_wrap: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(bank_credit[bank] && credit == 3'd7));
  end

  // Load the write station
  always_ff @(posedge clk) begin
    if (reset)
      wq_valid <= 4'b0000;
    else
      wq_valid <= credit_spend;
  end

  // The payload loads whenever the head is valid, which keeps the slot
  // classification off the gate enable. wq_valid alone marks an issued write.
  asu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (head_valid || reset),
    .test_enable (scan_en),
    .clk_gated   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wq_slot <= head_slot[6:2];
    wq_attr <= head_attr;
    wq_planes <= head_planes;
  end

  // Hold grants to banks whose write waits for its credit
  // A write with a credit leaves at this edge and meets any read granted now in
  // the bank, so only a waiting write holds. A new primitive at the head holds
  // its bank as well, so that reads cannot starve its credit. Registering the mask is safe because a read reaches the
  // grant at least four edges after its transfer, so a write accepted earlier
  // is seen here.
  assign second_update = second_valid && second_slot != next_slot && slot_in_ring(second_slot);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      block_next[bank] = 1'b0;
      if (head_valid && !head_error && head_bank == 2'(bank) && !credit_available[bank])
        block_next[bank] = 1'b1;
      if (second_update && second_slot[1:0] == 2'(bank))
        block_next[bank] = 1'b1;
      if (head_valid && head_waits_for_slot)
        block_next[bank] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      bank_block <= 4'b0000;
    else
      bank_block <= block_next;
  end

  // Free the tail
  // Keep the tail open while the setup station holds an update of it, or a
  // pass could free it under the update, which would then be dropped or taken
  // as the next primitive. With all 128 slots open a write to the tail's slot is
  // the next primitive and waits for this very free, so it holds nothing.
  assign tail_written = !ring_full
                        && ((head_valid && head_slot == tail[6:0])
                            || (second_valid && second_slot == tail[6:0]));

  assign tail_free = ring_used
                     && reach != tail
                     && !tail_written
                     && !tail_named;

  // Move the ring pointers
  // Until the ring has an origin, both pointers follow the slot of the write
  // that enters the empty station, so that the first write opens its slot
  // like any other and the open count stays zero.
  assign ring_track = !origin && !head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      origin <= 1'b0;
      tail <= 8'd0;
      next_position <= 8'd0;
    end else if (ring_track) begin
      tail <= {1'b0, in_slot};
      next_position <= {1'b0, in_slot};
    end else begin
      if (slot_open) begin
        origin <= 1'b1;
        next_position <= next_position + 8'd1;
      end
      if (tail_free)
        tail <= tail + 8'd1;
    end
  end

  // Keep copies of the ring slots for the classification
  // The pointers above also feed the warp side and the tail check, so the
  // slot compares get light copies of their own. Each copy steps from its own
  // value, which keeps synthesis from merging it into the pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_slot <= 7'd0;
      next_slot <= 7'd0;
    end else if (ring_track) begin
      tail_slot <= in_slot;
      next_slot <= in_slot;
    end else begin
      if (slot_open)
        next_slot <= next_slot + 7'd1;
      if (tail_free)
        tail_slot <= tail_slot + 7'd1;
    end
  end

  // Count the open slots from the pointers
  // Only the full and in-use flags are registered, so that the late issue and
  // free decisions never pass an adder.
  assign open_count = next_position - tail;
  assign count_up = slot_open && !tail_free;
  assign count_down = tail_free && !slot_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_full <= 1'b0;
      ring_used <= 1'b0;
    end else begin
      ring_full <= (ring_full && !count_down) || (count_up && open_count == 8'd127);
      ring_used <= (ring_used && !(count_down && open_count == 8'd1)) || count_up;
    end
  end

  // Check the ring bounds
  ring_count_range: assert property (@(posedge clk) disable iff (reset || !checks_armed) open_count <= 8'd128);
  ring_slots_match: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    tail_slot == tail[6:0] && next_slot == next_position[6:0]);
  ring_flags_match: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    ring_full == (open_count == 8'd128) && ring_used == (open_count != 8'd0));
  ring_follows_head: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    origin || !head_valid || next_position == origin_position);

endmodule
