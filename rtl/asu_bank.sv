// Lorne-ASU bank partition

module asu_bank #(
  parameter int WQ_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Waive the unread scan inputs, which scan stitching connects after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,
  input  logic         wq_valid,
  input  logic [4:0]   wq_slot,
  input  logic [2:0]   wq_attr,
  input  logic [383:0] wq_planes,
  input  logic         rq_valid,
  input  logic [4:0]   rq_slot,
  input  logic [2:0]   rq_attr,
  input  logic [7:0]   rq_mask,
  input  logic [5:0]   rq_warp,
  output logic         rt_valid,
  output logic [383:0] rt_planes,
  output logic [7:0]   rt_mask,
  output logic [5:0]   rt_warp,
  output logic [2:0]   rt_attr,
  output logic         rt_credit
);

  localparam int CREDIT_BITS = $clog2(WQ_DEPTH + 1);

  logic                   local_reset;
  logic                   write_valid;
  logic [4:0]             write_slot;
  logic [2:0]             write_attr;
  logic [383:0]           write_planes;
  logic                   write_clock;
  logic                   request_valid;
  logic [4:0]             request_slot;
  logic [2:0]             request_attr;
  logic [7:0]             request_mask;
  logic [5:0]             request_warp;
  logic                   request_clock;
  logic                   read_valid;
  logic [7:0]             read_mask;
  logic [5:0]             read_warp;
  logic [2:0]             read_attr;
  logic                   read_clock;
  logic                   head_valid;
  logic [4:0]             head_slot;
  logic [2:0]             head_attr;
  logic [383:0]           head_planes;
  logic                   forward_hit;
  logic [383:0]           forward_planes;
  logic                   drain;
  logic                   sram_enable;
  logic [7:0]             sram_address;
  logic [383:0]           sram_planes;
  logic                   return_clock;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_send;

  // Register the reset
  always_ff @(posedge clk) begin
    local_reset <= ~rst_n;
  end

  // Tie off until scan insertion drives these
  assign scan_out = '0;

  // Load the write station
  always_ff @(posedge clk) begin
    if (local_reset)
      write_valid <= 1'b0;
    else
      write_valid <= wq_valid;
  end

  asu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wq_valid | local_reset),
    .test_enable (scan_en),
    .clk_gated   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_slot <= wq_slot;
    write_attr <= wq_attr;
    write_planes <= wq_planes;
  end

  // Load the request station
  always_ff @(posedge clk) begin
    if (local_reset)
      request_valid <= 1'b0;
    else
      request_valid <= rq_valid;
  end

  asu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rq_valid | local_reset),
    .test_enable (scan_en),
    .clk_gated   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_slot <= rq_slot;
    request_attr <= rq_attr;
    request_mask <= rq_mask;
    request_warp <= rq_warp;
  end

  // Queue writes and forward to reads
  asu_bank_queue #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_queue (
    .clk            (clk),
    .reset          (local_reset),
    .test_enable    (scan_en),
    .push           (write_valid),
    .push_slot      (write_slot),
    .push_attr      (write_attr),
    .push_planes    (write_planes),
    .pop            (drain),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_attr      (head_attr),
    .head_planes    (head_planes),
    .lookup_slot    (request_slot),
    .lookup_attr    (request_attr),
    .forward_hit    (forward_hit),
    .forward_planes (forward_planes)
  );

  // Give the SRAMs to a read before a drain
  assign drain = head_valid & ~request_valid;
  assign sram_enable = request_valid | head_valid;
  assign sram_address = request_valid ? {request_slot, request_attr} : {head_slot, head_attr};

  // Store planes A, B and C
  asu_sram_256x128 u_sram_a (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (drain),
    .address    (sram_address),
    .write_data (head_planes[127:0]),
    .read_data  (sram_planes[127:0])
  );

  asu_sram_256x128 u_sram_b (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (drain),
    .address    (sram_address),
    .write_data (head_planes[255:128]),
    .read_data  (sram_planes[255:128])
  );

  asu_sram_256x128 u_sram_c (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (drain),
    .address    (sram_address),
    .write_data (head_planes[383:256]),
    .read_data  (sram_planes[383:256])
  );

  // Carry the request tags past the SRAM cycle
  always_ff @(posedge clk) begin
    if (local_reset)
      read_valid <= 1'b0;
    else
      read_valid <= request_valid;
  end

  asu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request_valid | local_reset),
    .test_enable (scan_en),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_mask <= request_mask;
    read_warp <= request_warp;
    read_attr <= request_attr;
  end

  // Load the return station
  always_ff @(posedge clk) begin
    if (local_reset)
      rt_valid <= 1'b0;
    else
      rt_valid <= read_valid;
  end

  asu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_valid | local_reset),
    .test_enable (scan_en),
    .clk_gated   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (forward_hit)
      rt_planes <= forward_planes;
    else
      rt_planes <= sram_planes;
    rt_mask <= read_mask;
    rt_warp <= read_warp;
    rt_attr <= read_attr;
  end

  // Return write credits
  // Reset loads the full queue depth, and the pulses that follow tell the hub how deep the queue is.
  assign credit_send = credit_count != '0;

  always_ff @(posedge clk) begin
    if (local_reset)
      credit_count <= CREDIT_BITS'(WQ_DEPTH);
    else if (drain && !credit_send)
      credit_count <= credit_count + CREDIT_BITS'(1);
    else if (!drain && credit_send)
      credit_count <= credit_count - CREDIT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (local_reset)
      rt_credit <= 1'b0;
    else
      rt_credit <= credit_send;
  end

endmodule
