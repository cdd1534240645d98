// Warp table and launch holding register

module asu_warp_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        launch_take,
  input  logic [5:0]  launch_warp,
  input  logic [55:0] launch_slots,
  input  logic [7:0]  launch_quads,
  input  logic        launch_waiting,
  output logic        hold_free,
  output logic        hold_valid,
  output logic [5:0]  hold_warp,
  input  logic        read_request,
  input  logic        read_reuse,
  input  logic [5:0]  read_warp,
  output logic        read_issue,
  output logic [55:0] lookup_slots,
  output logic [7:0]  lookup_quads,
  input  logic        retire_take,
  input  logic [5:0]  retire_warp
);

  // Arm the assertions once a reset has acted, because every register starts
  // at an arbitrary value
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [55:0] hold_slots;
  logic [7:0]  hold_quads;
  logic        hold_match;
  logic        hold_write;
  logic        table_read;
  logic        hold_clock;
  logic [7:0]  quad_valid [64];
  logic        quads_pending;
  logic [5:0]  pending_warp;
  logic [7:0]  pending_quads;
  logic        pending_match;
  logic [7:0]  side_quads;
  logic        lookup_from_hold;
  logic        lookup_clock;
  logic        sram_enable;
  logic [5:0]  sram_address;
  logic [55:0] sram_slots;

  // Arbitrate the table between the read and the holding register
  // A read of the held warp takes the register's contents in the next cycle.
  // The register therefore neither writes nor reloads in the cycle that the read issues.
  assign hold_match = hold_valid && hold_warp == read_warp;
  assign read_issue = read_request && (read_reuse || hold_match || !(hold_valid && launch_waiting));
  assign table_read = read_issue && !read_reuse && !hold_match;
  assign hold_write = hold_valid && !(read_issue && !read_reuse);
  assign hold_free = !hold_valid || hold_write;

  // Hold the launch
  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else if (launch_take)
      hold_valid <= 1'b1;
    else if (hold_write)
      hold_valid <= 1'b0;
  end

  asu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (launch_take | reset),
    .test_enable (scan_en),
    .clk_gated   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_warp <= launch_warp;
    hold_slots <= launch_slots;
    hold_quads <= launch_quads;
  end

  // Write and clear the quad valid bits
  // The holding register's write is decided late, after the read arbitration,
  // so its quad valid bits wait one edge in a register and reach the 64 x 8
  // array from flops. A lookup in that cycle takes them from the register.
  // A retire cannot clear the pending warp, because it checks one cycle ahead
  // and waits for the warp in the holding register.
  always_ff @(posedge clk) begin
    if (reset)
      quads_pending <= 1'b0;
    else
      quads_pending <= hold_write;
  end

  always_ff @(posedge clk) begin
    pending_warp <= hold_warp;
    pending_quads <= hold_quads;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int warp = 0; warp < 64; warp++)
        quad_valid[warp] <= '0;
    end else begin
      if (quads_pending)
        quad_valid[pending_warp] <= pending_quads;
      if (retire_take)
        quad_valid[retire_warp] <= '0;
    end
  end

  // Store the quad slots, quads 0 to 3 and 4 to 7
  assign sram_enable = hold_write | table_read;
  assign sram_address = hold_write ? hold_warp : read_warp;

  asu_sram_64x28 u_sram_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (hold_write),
    .address    (sram_address),
    .write_data (hold_slots[27:0]),
    .read_data  (sram_slots[27:0])
  );

  asu_sram_64x28 u_sram_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (hold_write),
    .address    (sram_address),
    .write_data (hold_slots[55:28]),
    .read_data  (sram_slots[55:28])
  );

  // Register the lookup
  asu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read_issue | reset),
    .test_enable (scan_en),
    .clk_gated   (lookup_clock)
  );

  // Pick the register's quads ahead of the array, which is the long path
  assign pending_match = quads_pending && pending_warp == read_warp;
  assign side_quads = hold_match ? hold_quads : pending_quads;

  always_ff @(posedge lookup_clock) begin
    lookup_from_hold <= hold_match;
    if (hold_match || pending_match)
      lookup_quads <= side_quads;
    else
      lookup_quads <= quad_valid[read_warp];
  end

  assign lookup_slots = lookup_from_hold ? hold_slots : sram_slots;

  // Check the launch and retire handshakes
  launch_into_full_hold: assert property (@(posedge clk) disable iff (reset || !checks_armed) !launch_take || hold_free);
  retire_of_held_warp: assert property (@(posedge clk) disable iff (reset || !checks_armed) !(retire_take && hold_valid && retire_warp == hold_warp));
  retire_of_pending_warp: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !(retire_take && quads_pending && retire_warp == pending_warp));

endmodule
