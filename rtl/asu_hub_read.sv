// Hub read path

module asu_hub_read (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          alive,
  input  logic          read_valid,
  output logic          read_ready,
  input  logic [5:0]    read_warp,
  input  logic [2:0]    read_attr,
  input  logic [1:0]    launch_wait_valid,
  input  logic [11:0]   launch_wait_warp,
  input  logic          launch_arrive,
  input  logic [5:0]    launch_arrive_warp,
  output logic          hold_free,
  input  logic          launch_take,
  input  logic [5:0]    launch_warp,
  input  logic [55:0]   launch_slots,
  input  logic [7:0]    launch_quads,
  input  logic          launch_waiting,
  input  logic [5:0]    retire_query_warp,
  output logic          retire_busy,
  input  logic          retire_take,
  input  logic [5:0]    retire_warp,
  input  logic [3:0]    bank_block,
  output logic [3:0]    rq_valid,
  output logic [19:0]   rq_slot,
  output logic [11:0]   rq_attr,
  output logic [31:0]   rq_mask,
  output logic [23:0]   rq_warp,
  input  logic [3:0]    rt_valid,
  input  logic [1535:0] rt_planes,
  input  logic [31:0]   rt_mask,
  input  logic [23:0]   rt_warp,
  input  logic [11:0]   rt_attr,
  input  logic [3:0]    rt_credit,
  output logic [3:0]    bank_credit,
  output logic          sp0_valid,
  output logic [383:0]  sp0_planes,
  output logic [7:0]    sp0_mask,
  output logic [5:0]    sp0_warp,
  output logic [2:0]    sp0_attr,
  output logic          sp1_valid,
  output logic [383:0]  sp1_planes,
  output logic [7:0]    sp1_mask,
  output logic [5:0]    sp1_warp,
  output logic [2:0]    sp1_attr,
  input  logic          sp0_credit,
  input  logic          sp1_credit,
  output logic          read_error,
  output logic [1:0]    credit_error,
  output logic          read_accepted,
  output logic [1:0]    planeset_sent
);

  // Arm the assertions once a reset has acted, because every register starts
  // at an arbitrary value
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int QUEUE_DEPTH = 4;

  // Lookups stop while lookup, merge, queue and head hold as many descriptors
  // as the queue and head can take. No stage after the read station then stalls.
  localparam logic [2:0] FLIGHT_LIMIT = 3'(QUEUE_DEPTH + 1);

  logic                     station_valid;
  logic [8:0]               station_data;
  logic                     second_valid;
  // Only the warp of the second entry is read, by the retire check.
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]               second_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]               station_warp;
  logic [1:0]               read_new;
  logic [1:0]               wait_count [2];
  logic                     wait_head;
  logic                     wait_tail;
  logic                     accept_new;
  logic                     head_new_waits;
  logic                     second_new_waits;
  logic                     launch_blocked;
  logic                     read_request;
  logic                     read_reuse;
  logic                     read_issue;
  logic [2:0]               in_flight;
  logic                     lookup_valid;
  logic                     lookup_reuse;
  logic [5:0]               lookup_warp;
  logic [2:0]               lookup_attr;
  logic                     lookup_clock;
  logic                     lookup_found;
  logic [55:0]              lookup_slots;
  logic [7:0]               lookup_quads;
  logic                     hold_valid;
  logic [5:0]               hold_warp;
  logic                     desc_valid;
  logic [5:0]               desc_warp;
  logic [2:0]               desc_attr;
  logic [39:0]              desc_slots;
  logic [63:0]              desc_masks;
  logic [31:0]              desc_requests;
  logic                     kept_valid;
  logic                     head_valid;
  logic [5:0]               head_warp;
  logic [2:0]               head_attr;
  logic [39:0]              head_slots;
  logic [63:0]              head_masks;
  logic [31:0]              head_count;
  logic [31:0]              head_first;
  logic                     head_pop;
  logic [QUEUE_DEPTH-1:0]   entry_valid;
  logic [6*QUEUE_DEPTH-1:0] entry_warp;
  logic [3:0]               grant_bank;
  logic [1:0]               port_grant;
  logic [3:0]               port_bank;
  logic [1:0]               port_credit;

  // Accept reads into the read station
  // Count the queued launches that a new read waits for
  // A read of a warp whose launch is queued belongs to the new warp, while a
  // read accepted before that launch belongs to the old one and must go on,
  // or the old warp's retire and the relaunch wait for each other. The count
  // falls as launches of the warp leave, so a read never waits for a later
  // relaunch of its warp. A launch that leaves is always the head lane, so
  // that lane counts only while it stays, which keeps the subtraction off the
  // path from the read port.
  assign read_new = 2'(launch_lane_match(0, read_warp) && !launch_take)
                  + 2'(launch_lane_match(1, read_warp))
                  + 2'(launch_arrive && launch_arrive_warp == read_warp);

  asu_station #(
    .WIDTH (9)
  ) u_station (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (alive),
    .in_valid     (read_valid),
    .in_ready     (read_ready),
    .in_data      ({read_warp, read_attr}),
    .head_valid   (station_valid),
    .head_data    (station_data),
    .second_valid (second_valid),
    .second_data  (second_data),
    .head_take    (read_issue)
  );

  assign station_warp = station_data[8:3];

  // Track the wait counts beside the station entries
  // The station is first in, first out, so two pointers stepped by the same
  // transfers tell which count belongs to its head and which to its second.
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_head <= 1'b0;
      wait_tail <= 1'b0;
      wait_count[0] <= '0;
      wait_count[1] <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (read_valid && read_ready && wait_tail == entry[0])
          wait_count[entry] <= read_new;
        else if (launch_take && wait_count[entry] != '0
                 && launch_warp == (wait_head == entry[0] ? station_warp : second_data[8:3]))
          wait_count[entry] <= wait_count[entry] - 2'd1;
      end
      if (read_valid && read_ready)
        wait_tail <= !wait_tail;
      if (read_issue)
        wait_head <= !wait_head;
    end
  end

  // Count read transfers
  always_ff @(posedge clk) begin
    if (reset)
      read_accepted <= 1'b0;
    else
      read_accepted <= read_valid && read_ready;
  end

  // Hold a read while launches that it counted are still queued
  function automatic logic launch_lane_match(input int lane, input logic [5:0] warp);
    return launch_wait_valid[lane] && launch_wait_warp[6*lane +: 6] == warp;
  endfunction

  assign launch_blocked = wait_count[wait_head] != '0;

  assign read_request = station_valid && !launch_blocked && in_flight < FLIGHT_LIMIT;

  // Reuse the descriptor of the previous read when the warp repeats
  // A read still in the lookup stage has not reached the descriptor register,
  // so it is compared ahead of the kept descriptor.
  always_comb begin
    if (lookup_valid)
      read_reuse = lookup_found && lookup_warp == station_warp;
    else
      read_reuse = kept_valid && desc_warp == station_warp;
  end

  assign lookup_found = lookup_reuse || lookup_quads != 8'h00;

  // Count descriptors from lookup to head
  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else if (read_issue && !head_pop)
      in_flight <= in_flight + 3'd1;
    else if (!read_issue && head_pop)
      in_flight <= in_flight - 3'd1;
  end

  // Look up the warp table
  asu_warp_table u_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .launch_take    (launch_take),
    .launch_warp    (launch_warp),
    .launch_slots   (launch_slots),
    .launch_quads   (launch_quads),
    .launch_waiting (launch_waiting),
    .hold_free      (hold_free),
    .hold_valid     (hold_valid),
    .hold_warp      (hold_warp),
    .read_request   (read_request),
    .read_reuse     (read_reuse),
    .read_warp      (station_warp),
    .read_issue     (read_issue),
    .lookup_slots   (lookup_slots),
    .lookup_quads   (lookup_quads),
    .retire_take    (retire_take),
    .retire_warp    (retire_warp)
  );

  // Register the lookup stage
  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= read_issue;
  end

  asu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read_issue | reset),
    .test_enable (scan_en),
    .clk_gated   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_reuse <= read_reuse;
    lookup_warp <= station_warp;
    lookup_attr <= station_data[2:0];
  end

  // Merge quads into requests
  asu_hub_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_reuse  (lookup_reuse),
    .lookup_warp   (lookup_warp),
    .lookup_attr   (lookup_attr),
    .lookup_slots  (lookup_slots),
    .lookup_quads  (lookup_quads),
    .retire_take   (retire_take),
    .retire_warp   (retire_warp),
    .desc_valid    (desc_valid),
    .desc_warp     (desc_warp),
    .desc_attr     (desc_attr),
    .desc_slots    (desc_slots),
    .desc_masks    (desc_masks),
    .desc_requests (desc_requests),
    .kept_valid    (kept_valid),
    .read_error    (read_error)
  );

  // Queue descriptors for the arbiter
  asu_desc_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (desc_valid),
    .push_warp     (desc_warp),
    .push_attr     (desc_attr),
    .push_slots    (desc_slots),
    .push_masks    (desc_masks),
    .push_requests (desc_requests),
    .grant_bank    (grant_bank),
    .bank_block    (bank_block),
    .port_credit   (port_credit),
    .head_valid    (head_valid),
    .head_warp     (head_warp),
    .head_attr     (head_attr),
    .head_slots    (head_slots),
    .head_masks    (head_masks),
    .head_count    (head_count),
    .head_first    (head_first),
    .pop           (head_pop),
    .entry_valid   (entry_valid),
    .entry_warp    (entry_warp)
  );

  // Grant requests to the banks
  asu_hub_arbiter u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .head_warp   (head_warp),
    .head_attr   (head_attr),
    .head_slots  (head_slots),
    .head_masks  (head_masks),
    .head_count  (head_count),
    .head_first  (head_first),
    .bank_block  (bank_block),
    .port_credit (port_credit),
    .grant_bank  (grant_bank),
    .port_grant  (port_grant),
    .port_bank   (port_bank),
    .rq_valid    (rq_valid),
    .rq_slot     (rq_slot),
    .rq_attr     (rq_attr),
    .rq_mask     (rq_mask),
    .rq_warp     (rq_warp)
  );

  // Return plane sets to the shader ports
  asu_hub_return u_return (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .alive         (alive),
    .port_grant    (port_grant),
    .port_bank     (port_bank),
    .port_credit   (port_credit),
    .rt_valid      (rt_valid),
    .rt_planes     (rt_planes),
    .rt_mask       (rt_mask),
    .rt_warp       (rt_warp),
    .rt_attr       (rt_attr),
    .rt_credit     (rt_credit),
    .bank_credit   (bank_credit),
    .sp0_valid     (sp0_valid),
    .sp0_planes    (sp0_planes),
    .sp0_mask      (sp0_mask),
    .sp0_warp      (sp0_warp),
    .sp0_attr      (sp0_attr),
    .sp1_valid     (sp1_valid),
    .sp1_planes    (sp1_planes),
    .sp1_mask      (sp1_mask),
    .sp1_warp      (sp1_warp),
    .sp1_attr      (sp1_attr),
    .sp0_credit    (sp0_credit),
    .sp1_credit    (sp1_credit),
    .credit_error  (credit_error),
    .planeset_sent (planeset_sent)
  );

  // Leave out reads that wait for the relaunch of their warp
  assign accept_new = read_new != '0;
  assign head_new_waits = launch_blocked;
  assign second_new_waits = wait_count[!wait_head] != '0;

  // Report a read of the retiring warp anywhere before its last grant
  // The read offered in this cycle counts too. A retire checked in the cycle
  // of a read transfer of its warp then waits for that read.
  always_comb begin
    retire_busy = read_valid && read_ready && !accept_new && read_warp == retire_query_warp;
    if (station_valid && !head_new_waits && station_warp == retire_query_warp)
      retire_busy = 1'b1;
    if (second_valid && !second_new_waits && second_data[8:3] == retire_query_warp)
      retire_busy = 1'b1;
    if (lookup_valid && lookup_warp == retire_query_warp)
      retire_busy = 1'b1;
    if (desc_valid && desc_warp == retire_query_warp)
      retire_busy = 1'b1;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry_valid[entry] && entry_warp[6*entry +: 6] == retire_query_warp)
        retire_busy = 1'b1;
    end
    if (head_valid && head_warp == retire_query_warp)
      retire_busy = 1'b1;
    if (hold_valid && hold_warp == retire_query_warp)
      retire_busy = 1'b1;
  end

  // Check that a launch leaves from the head lane
  launch_from_head: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !launch_take || (launch_wait_valid[0] && launch_wait_warp[5:0] == launch_warp));

endmodule
