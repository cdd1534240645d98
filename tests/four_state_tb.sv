// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         skip_reset;
  logic         setup_valid = 1'b0;
  logic [6:0]   setup_slot = '0;
  logic         launch_valid = 1'b0;
  logic [7:0]   launch_quads = '0;
  logic         read_valid = 1'b0;
  logic [5:0]   read_warp = '0;
  logic         retire_valid = 1'b0;
  logic         credit = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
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
  integer       errors = 0;
  integer       checks = 0;

  always #0.4444 clk = ~clk;
  always #5 pclk = ~pclk;

  asu_top dut (
    .clk (clk), .rst_n (rst_n),
    .setup_valid (setup_valid), .setup_ready (setup_ready), .setup_slot (setup_slot), .setup_attr (3'd0),
    .setup_planes ({12{32'h3f80_0000}}),
    .launch_valid (launch_valid), .launch_ready (launch_ready), .launch_warp (6'd1), .launch_slots (56'd0),
    .launch_quads (launch_quads),
    .read_valid (read_valid), .read_ready (read_ready), .read_warp (read_warp), .read_attr (3'd0),
    .retire_valid (retire_valid), .retire_ready (retire_ready), .retire_warp (6'd1),
    .sp0_valid (sp0_valid), .sp0_planes (), .sp0_mask (), .sp0_warp (), .sp0_attr (), .sp0_credit (credit),
    .sp1_valid (sp1_valid), .sp1_planes (), .sp1_mask (), .sp1_warp (), .sp1_attr (), .sp1_credit (credit),
    .pclk (pclk), .presetn (presetn), .apb_addr (12'h004), .apb_sel (apb_sel), .apb_enable (apb_enable),
    .apb_write (1'b0), .apb_wdata (32'd0), .apb_strb (4'd0), .apb_prot (3'd0), .apb_rdata (apb_rdata),
    .apb_ready (apb_ready), .apb_slverr (apb_slverr),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // Check one control output
  task automatic known(input logic value, input string name);
    checks = checks + 1;
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors < 20)
        $display("four_state: %s is unknown at %0t", name, $time);
    end
  endtask

  // Check every control output of the top and the banks, and the snapshot toggles
  task automatic check_controls;
    known(setup_ready, "setup_ready");
    known(launch_ready, "launch_ready");
    known(read_ready, "read_ready");
    known(retire_ready, "retire_ready");
    known(sp0_valid, "sp0_valid");
    known(sp1_valid, "sp1_valid");
    known(apb_ready, "apb_ready");
    known(apb_slverr, "apb_slverr");
    known(dut.u_bank0.rt_valid, "u_bank0.rt_valid");
    known(dut.u_bank1.rt_valid, "u_bank1.rt_valid");
    known(dut.u_bank2.rt_valid, "u_bank2.rt_valid");
    known(dut.u_bank3.rt_valid, "u_bank3.rt_valid");
    known(dut.u_bank0.rt_credit, "u_bank0.rt_credit");
    known(dut.u_bank1.rt_credit, "u_bank1.rt_credit");
    known(dut.u_bank2.rt_credit, "u_bank2.rt_credit");
    known(dut.u_bank3.rt_credit, "u_bank3.rt_credit");
    known(dut.u_hub.u_apb.request, "u_hub.u_apb.request");
    known(dut.u_hub.u_apb.acknowledge_sync, "u_hub.u_apb.acknowledge_sync");
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // Hold both resets for their minimum length and more
    // Leaving them high from the start is the deliberate bad input that must fail.
    if (skip_reset) begin
      $display("four_state: resets never asserted (a deliberate bad input)");
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      $display("four_state: resets low");
      repeat (8) @(posedge pclk);
      rst_n = 1'b1;
      presetn = 1'b1;
    end

    // Wait for the ready outputs, then check every cycle
    repeat (40) @(posedge clk);
    $display("four_state: checking control outputs after reset");
    repeat (20) begin
      @(negedge clk);
      check_controls;
    end

    // Offer one of each transfer and keep checking
    $display("four_state: offering a write, a pass, a read, a retire and an APB read");
    setup_valid = 1'b1;
    launch_valid = 1'b1;
    credit = 1'b1;
    @(posedge clk);
    setup_valid = 1'b0;
    launch_valid = 1'b0;
    credit = 1'b0;
    read_valid = 1'b1;
    read_warp = 6'd9;
    @(posedge clk);
    read_valid = 1'b0;
    retire_valid = 1'b1;
    @(posedge clk);
    retire_valid = 1'b0;
    @(posedge pclk);
    apb_sel = 1'b1;
    @(posedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (100) begin
      @(negedge clk);
      check_controls;
    end

    $display("four_state: %0d checks, %0d unknown", checks, errors);
    if (errors == 0 && checks > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
