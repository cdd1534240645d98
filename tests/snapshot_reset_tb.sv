// Snapshot check bench for Icarus

`timescale 1ns/1ps

module snapshot_reset_tb;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_READS = 12'h010;
  localparam logic [11:0] REG_PLANE_SETS = 12'h014;
  localparam int          OFFSETS = 34;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         setup_valid = 1'b0;
  logic [6:0]   setup_slot = '0;
  logic         retire_valid = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic [11:0]  apb_addr = '0;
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
  bit           reads_on = 1'b1;
  integer       failures = 0;
  integer       reads = 0;
  integer       resets = 0;
  integer       lengths [8];
  logic [31:0]  random_state = 32'h2545_f491;

  initial begin
    #0.001;
    forever begin
      #0.445 clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever
      #5.0 pclk = ~pclk;
  end

  asu_top dut (
    .clk (clk), .rst_n (rst_n),
    .setup_valid (setup_valid), .setup_ready (setup_ready), .setup_slot (setup_slot), .setup_attr (3'd0),
    .setup_planes ({12{32'h3f80_0000}}),
    .launch_valid (1'b0), .launch_ready (launch_ready), .launch_warp (6'd0), .launch_slots (56'd0),
    .launch_quads (8'd0),
    .read_valid (1'b0), .read_ready (read_ready), .read_warp (6'd0), .read_attr (3'd0),
    .retire_valid (retire_valid), .retire_ready (retire_ready), .retire_warp (6'd63),
    .sp0_valid (sp0_valid), .sp0_planes (), .sp0_mask (), .sp0_warp (), .sp0_attr (), .sp0_credit (1'b0),
    .sp1_valid (sp1_valid), .sp1_planes (), .sp1_mask (), .sp1_warp (), .sp1_attr (), .sp1_credit (1'b0),
    .pclk (pclk), .presetn (presetn), .apb_addr (apb_addr), .apb_sel (apb_sel), .apb_enable (apb_enable),
    .apb_write (1'b0), .apb_wdata (32'd0), .apb_strb (4'd0), .apb_prot (3'd0), .apb_rdata (apb_rdata),
    .apb_ready (apb_ready), .apb_slverr (apb_slverr),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  snapshot_monitor monitor (
    .clk               (dut.u_hub.u_apb.clk),
    .reset             (dut.u_hub.u_apb.reset),
    .request           (dut.u_hub.u_apb.request),
    .request_first     (dut.u_hub.u_apb.u_request_sync.first_stage),
    .request_sync      (dut.u_hub.u_apb.request_sync),
    .acknowledge       (dut.u_hub.u_apb.acknowledge),
    .acknowledge_first (dut.u_hub.u_apb.u_acknowledge_sync.first_stage),
    .acknowledge_sync  (dut.u_hub.u_apb.acknowledge_sync),
    .snapshot          ({dut.u_hub.u_apb.snapshot_alive, dut.u_hub.u_apb.snapshot_open,
                         dut.u_hub.u_apb.snapshot_warps, dut.u_hub.u_apb.snapshot_errors,
                         dut.u_hub.u_apb.snapshot_reads, dut.u_hub.u_apb.snapshot_planes})
  );

  function automatic integer below(integer limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // Take one transfer on a valid/ready port
  task automatic setup_write(input integer slot);
    @(negedge clk);
    setup_slot = slot[6:0];
    setup_valid = 1'b1;
    @(posedge clk);
    while (!setup_ready)
      @(posedge clk);
    @(negedge clk);
    setup_valid = 1'b0;
  endtask

  task automatic bad_retire;
    @(negedge clk);
    retire_valid = 1'b1;
    @(posedge clk);
    while (!retire_ready)
      @(posedge clk);
    @(negedge clk);
    retire_valid = 1'b0;
  endtask

  // Open one slot and flag RETIRE_WARP, then let a few snapshots cross
  task automatic load(input integer index);
    setup_write(index % 128);
    bad_retire;
    repeat (24)
      @(posedge clk);
    repeat (4)
      @(posedge pclk);
  endtask

  task automatic core_reset(input integer edges_low);
    @(posedge clk);
    #(0.04 + 0.001 * below(800));
    rst_n = 1'b0;
    repeat (edges_low)
      @(posedge clk);
    #(0.04 + 0.001 * below(800));
    rst_n = 1'b1;
    resets = resets + 1;
  endtask

  task automatic wait_live;
    integer edges;
    edges = 0;
    while (!setup_ready && edges < 40) begin
      @(posedge clk);
      edges = edges + 1;
    end
    if (!setup_ready) begin
      failures = failures + 1;
      $display("SNAPSHOT BENCH FAIL ready outputs low 40 edges after the core reset");
    end
  endtask

  // Judge a register value: one open slot or none, RETIRE_WARP or no flag, no reads
  function automatic bit allowed(input logic [11:0] addr, input logic [31:0] value);
    case (addr)
      REG_STATUS: return value === 32'h0000_0000 || value === 32'h0000_0001 || value === 32'h0000_0101;
      REG_ERROR:  return value === 32'h0000_0000 || value === 32'h0000_0004;
      default:    return value === 32'h0000_0000;
    endcase
  endfunction

  // Read the snapshot registers in turn
  initial begin : reader
    logic [11:0] addresses [4];
    integer      turn;
    addresses[0] = REG_STATUS;
    addresses[1] = REG_ERROR;
    addresses[2] = REG_READS;
    addresses[3] = REG_PLANE_SETS;
    turn = 0;
    // Start once the first snapshot has crossed, because the shadow registers have no reset
    wait (presetn === 1'b1);
    repeat (16)
      @(posedge pclk);
    while (reads_on) begin
      @(negedge pclk);
      apb_addr = addresses[turn % 4];
      apb_sel = 1'b1;
      @(negedge pclk);
      apb_enable = 1'b1;
      @(posedge pclk);
      while (!apb_ready)
        @(posedge pclk);
      if (apb_slverr !== 1'b0 || !allowed(apb_addr, apb_rdata)) begin
        failures = failures + 1;
        $display("SNAPSHOT BENCH FAIL register %03h reads %h (slverr %b) at %0.3f ns", apb_addr, apb_rdata,
                 apb_slverr, $realtime);
      end
      reads = reads + 1;
      turn = turn + 1;
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  end

  // Sweep the core reset over offsets from a pclk edge and over lengths
  initial begin
    integer index;
    lengths[0] = 4;
    lengths[1] = 5;
    lengths[2] = 7;
    lengths[3] = 10;
    lengths[4] = 14;
    lengths[5] = 19;
    lengths[6] = 25;
    lengths[7] = 32;
    repeat (8)
      @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_live;

    index = 0;
    for (integer round = 0; round < 8; round = round + 1) begin
      $display("snapshot_reset_tb: core resets of %0d edges at %0d offsets", lengths[round], OFFSETS);
      for (integer offset = 0; offset < OFFSETS; offset = offset + 1) begin
        load(index);
        @(posedge pclk);
        repeat (offset)
          @(posedge clk);
        core_reset(lengths[round]);
        wait_live;
        index = index + 1;
      end
    end

    load(index);
    reads_on = 1'b0;
    repeat (4)
      @(posedge pclk);
    $display("snapshot_reset_tb: %0d core resets, %0d registers read, %0d failures", resets, reads, failures);
    if (failures == 0)
      $display("SNAPSHOT BENCH PASS");
    else
      $display("SNAPSHOT BENCH FAIL %0d failed checks", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #400us;
    $display("SNAPSHOT BENCH FAIL watchdog");
    $finish;
  end

endmodule
