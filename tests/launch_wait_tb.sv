// Waiting launch timing bench

`timescale 1ns/1ps

module asu_launch_wait_tb;

  localparam int WRITE_TO_LAUNCH_READY = 4;
  localparam int READY_LIMIT = 40;
  localparam int HANDSHAKE_LIMIT = 60;

  real          period_ns = 0.8889;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         setup_valid = 1'b0;
  logic [6:0]   setup_slot = '0;
  logic [383:0] setup_planes = '0;
  logic         launch_valid = 1'b0;
  logic [5:0]   launch_warp = '0;
  logic [55:0]  launch_slots = '0;
  logic [7:0]   launch_quads = '0;
  wire          setup_ready;
  wire          launch_ready;
  wire          read_ready;
  wire          retire_ready;
  wire          sp0_valid;
  wire          sp1_valid;
  wire          apb_ready;
  wire          apb_slverr;
  wire  [31:0]  apb_rdata;
  wire  [7:0]   scan_out;

  int           cycle = 0;
  int           failures = 0;
  int           setup_taken = 0;
  int           launch_taken = 0;
  int           setup_edge = 0;
  int           launch_edge = 0;
  bit           live = 1'b0;

  asu_top dut (
    .clk (clk), .rst_n (rst_n),
    .setup_valid (setup_valid), .setup_ready (setup_ready), .setup_slot (setup_slot), .setup_attr (3'd0),
    .setup_planes (setup_planes),
    .launch_valid (launch_valid), .launch_ready (launch_ready), .launch_warp (launch_warp),
    .launch_slots (launch_slots), .launch_quads (launch_quads),
    .read_valid (1'b0), .read_ready (read_ready), .read_warp (6'd0), .read_attr (3'd0),
    .retire_valid (1'b0), .retire_ready (retire_ready), .retire_warp (6'd0),
    .sp0_valid (sp0_valid), .sp0_planes (), .sp0_mask (), .sp0_warp (), .sp0_attr (), .sp0_credit (1'b0),
    .sp1_valid (sp1_valid), .sp1_planes (), .sp1_mask (), .sp1_warp (), .sp1_attr (), .sp1_credit (1'b0),
    .pclk (pclk), .presetn (presetn),
    .apb_sel (1'b0), .apb_enable (1'b0), .apb_write (1'b0), .apb_addr (12'd0), .apb_wdata (32'd0),
    .apb_strb (4'd0), .apb_prot (3'd0), .apb_rdata (apb_rdata), .apb_ready (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever
      #5.0 pclk = ~pclk;
  end

  // Count the handshakes at each edge
  always @(posedge clk) begin
    cycle++;
    live <= rst_n && setup_ready && launch_ready && read_ready && retire_ready;
    if (setup_valid && setup_ready) begin
      setup_taken++;
      setup_edge = cycle;
    end
    if (launch_valid && launch_ready) begin
      launch_taken++;
      launch_edge = cycle;
    end
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s (edge %0d)", text, cycle);
    failures++;
  endfunction

  function automatic logic [55:0] all_on(int slot);
    return {8{7'(slot)}};
  endfunction

  // Offer one setup write and return its edge
  task automatic offer_setup(int slot, output int taken_at);
    int earlier;
    int waited;
    earlier = setup_taken;
    waited = 0;
    @(negedge clk);
    setup_valid = 1'b1;
    setup_slot = 7'(slot);
    setup_planes = {12{32'(slot) ^ 32'h5a5a_0000}};
    while (setup_taken == earlier && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    setup_valid = 1'b0;
    taken_at = setup_edge;
    if (setup_taken == earlier)
      fail($sformatf("setup write to slot %0d not taken in %0d edges", slot, HANDSHAKE_LIMIT));
  endtask

  // Offer one launch and return its edge
  task automatic offer_launch(int warp, logic [55:0] slots, logic [7:0] quads, output int taken_at);
    int earlier;
    int waited;
    earlier = launch_taken;
    waited = 0;
    @(negedge clk);
    launch_valid = 1'b1;
    launch_warp = 6'(warp);
    launch_slots = slots;
    launch_quads = quads;
    while (launch_taken == earlier && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    launch_valid = 1'b0;
    taken_at = launch_edge;
    if (launch_taken == earlier)
      fail($sformatf("launch of warp %0d not taken in %0d edges", warp, HANDSHAKE_LIMIT));
  endtask

  // Reset the core and wait for the ready outputs
  task automatic restart_core();
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!live && waited < READY_LIMIT);
    if (!live)
      fail("ready outputs low after the core reset");
  endtask

  // Time one waiting launch at each phase of the opening write
  // Phases 2 and 3 leave quads 0 to 3 invalid, on slots that name no open
  // position, so that the first valid quad is quad 4.
  task automatic run_phase(int phase);
    logic [7:0]  quads;
    logic [55:0] slots;
    int          edge_of_write;
    int          edge_of_launch;
    int          unused;
    quads = phase < 2 ? 8'hff : 8'hf0;
    slots = phase < 2 ? all_on(2) : {{4{7'd2}}, {4{7'd9}}};
    restart_core();

    // Open slot 0, queue the waiting launch and a second one behind it
    offer_setup(0, unused);
    repeat (10)
      @(negedge clk);
    offer_launch(1, slots, quads, unused);
    offer_launch(2, all_on(2), 8'hff, unused);
    offer_setup(1, unused);
    repeat (16 + phase)
      @(negedge clk);

    // Open slot 2 with a third launch offered from the same edge
    fork
      offer_setup(2, edge_of_write);
      offer_launch(3, all_on(2), 8'hff, edge_of_launch);
    join
    $display("phase %0d: write taken at edge %0d, third launch at edge %0d", phase, edge_of_write, edge_of_launch);
    if (edge_of_launch - edge_of_write != WRITE_TO_LAUNCH_READY)
      fail($sformatf("phase %0d: launch_ready took the next launch %0d edges after the write that opened slot 2, expected %0d",
                     phase, edge_of_launch - edge_of_write, WRITE_TO_LAUNCH_READY));
  endtask

  initial begin
    // Start both resets
    repeat (4)
      @(posedge pclk);
    presetn = 1'b1;
    for (int phase = 0; phase < 4; phase++)
      run_phase(phase);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    fail("watchdog: the run did not finish in 50 us");
    $finish;
  end

endmodule
