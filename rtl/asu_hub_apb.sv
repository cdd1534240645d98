// APB registers and their crossings

module asu_hub_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        alive,
  input  logic [7:0]  open_count,
  input  logic [6:0]  warp_count,
  input  logic        setup_error,
  input  logic        read_error,
  input  logic        retire_error,
  input  logic [1:0]  credit_error,
  input  logic        read_accepted,
  input  logic [1:0]  planeset_sent,
  input  logic        pclk,
  input  logic        presetn,
  // Only the word address, bit 0 of the data and strobe 0 select anything,
  // and the protection bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  localparam logic [31:0] ID_VALUE = 32'h4C41_5301;
  localparam logic [9:0]  WORD_ID = 10'd0;
  localparam logic [9:0]  WORD_STATUS = 10'd1;
  localparam logic [9:0]  WORD_ERROR = 10'd2;
  localparam logic [9:0]  WORD_CLEAR = 10'd3;
  localparam logic [9:0]  WORD_READS = 10'd4;
  localparam logic [9:0]  WORD_PLANE_SETS = 10'd5;

  logic [4:0]  error_pulse;
  logic        read_pulse;
  logic [1:0]  plane_pulse;
  logic [4:0]  error_flags;
  logic [31:0] read_count;
  logic [31:0] plane_count;
  logic [16:0] read_low_next;
  logic [16:0] plane_low_next;
  logic        read_carry;
  logic        plane_carry;

  logic        request;
  logic        acknowledge_sync;
  logic        capture;
  logic        snapshot_clock;
  logic        snapshot_alive;
  logic [7:0]  snapshot_open;
  logic [6:0]  snapshot_warps;
  logic [4:0]  snapshot_errors;
  logic [31:0] snapshot_reads;
  logic [31:0] snapshot_planes;

  logic        clear_toggle;
  logic        clear_sync;
  logic        clear_seen;
  logic        apb_reset_sync;
  logic        clear_event;

  logic        presetn_sync;
  logic        apb_reset;
  logic        ready_after_reset;
  logic        request_sync;
  logic        acknowledge;
  logic        copy;
  logic        shadow_clock;
  logic        shadow_alive;
  logic [7:0]  shadow_open;
  logic [6:0]  shadow_warps;
  logic [4:0]  shadow_errors;
  logic [31:0] shadow_reads;
  logic [31:0] shadow_planes;

  logic [9:0]  word;
  logic        access_done;
  logic        word_known;
  logic        access_error;
  logic [31:0] read_value;
  logic        response_clock;

  // Register the core events
  always_ff @(posedge clk) begin
    if (reset) begin
      error_pulse <= 5'd0;
      read_pulse <= 1'b0;
      plane_pulse <= 2'd0;
    end else begin
      error_pulse <= {credit_error, retire_error, read_error, setup_error};
      read_pulse <= read_accepted;
      plane_pulse <= planeset_sent;
    end
  end

  // Keep the sticky error flags
  always_ff @(posedge clk) begin
    if (reset)
      error_flags <= 5'd0;
    else if (clear_event)
      error_flags <= error_pulse;
    else
      error_flags <= error_flags | error_pulse;
  end

  // Count reads and plane sets
  // Each counter is split into 16-bit halves with a registered carry, which
  // keeps a 32-bit carry chain out of one cycle.
  assign read_low_next = {1'b0, read_count[15:0]} + 17'(read_pulse);
  assign plane_low_next = {1'b0, plane_count[15:0]} + 17'(plane_pulse[0]) + 17'(plane_pulse[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= 32'd0;
      plane_count <= 32'd0;
      read_carry <= 1'b0;
      plane_carry <= 1'b0;
    end else begin
      read_count[15:0] <= read_low_next[15:0];
      read_carry <= read_low_next[16];
      read_count[31:16] <= read_count[31:16] + 16'(read_carry);
      plane_count[15:0] <= plane_low_next[15:0];
      plane_carry <= plane_low_next[16];
      plane_count[31:16] <= plane_count[31:16] + 16'(plane_carry);
    end
  end

  // Take a snapshot whenever the last one has been acknowledged
  asu_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Skip the cycle in which a carry waits, so that a snapshot never holds half a count.
  assign capture = !reset && request == acknowledge_sync && !read_carry && !plane_carry;

  // Clear the request in a core reset only once its acknowledge is back
  // A toggle in flight keeps its level through the reset, so the first capture
  // after the reset still waits for that copy and never changes the snapshot
  // under it. The flight test comes first so that an unknown request at
  // power-up is cleared in four-state simulation.
  always_ff @(posedge clk) begin
    if (reset && request != acknowledge_sync)
      request <= request;
    else if (reset)
      request <= 1'b0;
    else if (capture)
      request <= !request;
  end

  // Reset stays out of this gate so that the snapshot holds still while the
  // pclk side may copy it during a core reset.
  asu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_alive <= alive;
    snapshot_open <= open_count;
    snapshot_warps <= warp_count;
    snapshot_errors <= error_flags;
    snapshot_reads <= read_count;
    snapshot_planes <= plane_count;
  end

  // Receive the clear toggle
  // A clear toggle that falls back in an APB reset is ignored, so an APB reset
  // alone never clears the flags.
  asu_sync u_clear_sync (
    .clk      (clk),
    .data_in  (clear_toggle),
    .data_out (clear_sync)
  );

  asu_sync u_apb_reset_sync (
    .clk      (clk),
    .data_in  (apb_reset),
    .data_out (apb_reset_sync)
  );

  always_ff @(posedge clk) begin
    clear_seen <= clear_sync;
  end

  assign clear_event = clear_sync != clear_seen && !apb_reset_sync;

  // Synchronize the APB reset
  asu_sync u_presetn_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (presetn_sync)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= !presetn_sync;
  end

  // Raise ready one cycle after the reset ends
  // An access that starts in the reset then loads its response once out of
  // reset, in the cycle before it completes.
  always_ff @(posedge pclk) begin
    if (apb_reset)
      ready_after_reset <= 1'b0;
    else
      ready_after_reset <= 1'b1;
  end

  assign apb_ready = ready_after_reset && !apb_reset;

  // Copy the snapshot when its request arrives
  // The acknowledge is left out of the APB reset, so the handshake keeps
  // running through it and a read right after the reset sees a recent copy.
  asu_sync u_request_sync (
    .clk      (pclk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge pclk) begin
    acknowledge <= request_sync;
  end

  assign copy = request_sync != acknowledge;

  asu_clock_gate u_shadow_gate (
    .clk         (pclk),
    .enable      (copy),
    .test_enable (scan_en),
    .clk_gated   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_alive <= snapshot_alive;
    shadow_open <= snapshot_open;
    shadow_warps <= snapshot_warps;
    shadow_errors <= snapshot_errors;
    shadow_reads <= snapshot_reads;
    shadow_planes <= snapshot_planes;
  end

  // Decode the access
  assign word = apb_addr[11:2];
  assign access_done = apb_sel && apb_enable && apb_ready;
  assign word_known = word <= WORD_PLANE_SETS;
  assign access_error = !word_known || (apb_write && word != WORD_CLEAR);

  always_comb begin
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value = {9'd0, shadow_warps, shadow_open, 7'd0, shadow_alive};
      WORD_ERROR:      read_value = {27'd0, shadow_errors};
      WORD_READS:      read_value = shadow_reads;
      WORD_PLANE_SETS: read_value = shadow_planes;
      default:         read_value = 32'd0;
    endcase
  end

  // Register the response in every cycle of an access
  // The address holds through the access, so the value loaded in the cycle
  // before apb_ready is the one returned.
  asu_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (apb_sel || apb_reset),
    .test_enable (scan_en),
    .clk_gated   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (apb_sel && !apb_write)
      apb_rdata <= read_value;
    else
      apb_rdata <= 32'd0;
  end

  always_ff @(posedge pclk) begin
    apb_slverr <= apb_sel && access_error;
  end

  // Toggle the clear request
  always_ff @(posedge pclk) begin
    if (apb_reset)
      clear_toggle <= 1'b0;
    else if (access_done && apb_write && word == WORD_CLEAR && apb_strb[0] && apb_wdata[0])
      clear_toggle <= !clear_toggle;
  end

endmodule
