// Bank power intent testbench

`timescale 1ns/1ps

module bank_power_monitor #(
  parameter int WQ_DEPTH = 5
) (
  input logic       clk,
  input logic       rst_n,
  input logic       wq_valid,
  input logic       rq_valid,
  input logic [2:0] sram_enable,
  input logic [2:0] sram_write,
  input logic [3:0] gate_enable,
  input logic [3:0] gated_clock
);

  localparam int REPORT_LIMIT = 8;

  // Name the gates and SRAMs by index
  function automatic string gate_name(int index);
    case (index)
      0: return "write station";
      1: return "request station";
      2: return "read stage";
      default: return "return station";
    endcase
  endfunction

  function automatic string sram_name(int index);
    case (index)
      0: return "u_sram_a";
      1: return "u_sram_b";
      default: return "u_sram_c";
    endcase
  endfunction

  // Follow the bank from its ports
  logic bank_reset = 1'bx;
  logic write_loaded = 1'bx;
  logic request_loaded = 1'bx;
  logic read_loaded = 1'bx;
  int   queued = 0;
  bit   armed = 0;

  int   edge_count = 0;
  int   violations = 0;
  int   first_edge = 0;
  int   read_cycles = 0;
  int   drain_cycles = 0;
  int   idle_cycles = 0;
  int   write_gate_closed = 0;
  int   reset_edges = 0;
  logic [3:0] open_expected = '0;
  logic [3:0] pulsed = '0;
  bit   pulse_armed = 0;

  function automatic void violation(string text);
    violations++;
    if (violations == 1)
      first_edge = edge_count;
    if (violations <= REPORT_LIMIT)
      $display("POWER INTENT FAIL edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
  endfunction

  // Read the bank at the edge ahead of its nonblocking updates, so that every
  // check sees the cycle that the edge ends.
  always @(posedge clk) begin
    logic drain;
    logic sram_expected;
    edge_count++;
    drain = queued != 0 && !request_loaded;
    sram_expected = request_loaded || drain;

    // Check the SRAMs of the cycle that this edge ends
    if (armed) begin
      if (request_loaded)
        read_cycles++;
      else if (drain)
        drain_cycles++;
      else
        idle_cycles++;
      for (int index = 0; index < 3; index++) begin
        if (sram_enable[index] !== sram_expected)
          violation($sformatf("%s enable %b, expected %b (read %b, %0d writes queued, bank reset %b)",
                              sram_name(index), sram_enable[index], sram_expected, request_loaded, queued,
                              bank_reset));
        else if (sram_enable[index] && sram_write[index] !== drain)
          violation($sformatf("%s write %b, expected %b (read %b, %0d writes queued)", sram_name(index),
                              sram_write[index], drain, request_loaded, queued));
      end
    end

    // Check each station gate against its load and the bank's reset
    open_expected = {read_loaded, request_loaded, rq_valid, wq_valid} | {4{bank_reset}};
    if (armed) begin
      if (!open_expected[0])
        write_gate_closed++;
      if (bank_reset)
        reset_edges++;
      for (int index = 0; index < 4; index++)
        if (gate_enable[index] !== open_expected[index])
          violation($sformatf("%s gate enable %b, expected %b (wq_valid %b, rq_valid %b, bank reset %b)",
                              gate_name(index), gate_enable[index], open_expected[index], wq_valid, rq_valid,
                              bank_reset));
    end
    pulse_armed = armed;

    // Step the port view of the bank
    // Judging starts once the bank's copy of the reset has acted, because every
    // register starts unknown.
    if (bank_reset === 1'b1) begin
      armed = 1;
      write_loaded = 1'b0;
      request_loaded = 1'b0;
      read_loaded = 1'b0;
      queued = 0;
    end else begin
      queued = queued + int'(write_loaded === 1'b1) - int'(drain === 1'b1);
      read_loaded = request_loaded;
      write_loaded = wq_valid;
      request_loaded = rq_valid;
    end
    if (armed && queued > WQ_DEPTH)
      violation($sformatf("%0d writes queued in a queue of %0d, so a credit was lost", queued, WQ_DEPTH));
    bank_reset = ~rst_n;
  end

  // Record the gated clock edges that follow each clock edge
  for (genvar index = 0; index < 4; index++) begin : g_pulse
    always @(posedge gated_clock[index])
      pulsed[index] = 1'b1;
  end

  // Compare them with the enables half a cycle later
  always @(negedge clk) begin
    string seen;
    if (pulse_armed)
      for (int index = 0; index < 4; index++)
        if (pulsed[index] !== open_expected[index]) begin
          if (pulsed[index])
            seen = "pulsed, expected closed";
          else
            seen = "stayed low, expected a pulse";
          violation($sformatf("%s gated clock %s", gate_name(index), seen));
        end
    pulsed = '0;
  end

  final begin
    $display("bank_power_intent: %0d edges, %0d read, %0d drain and %0d idle SRAM cycles, ",
             read_cycles + drain_cycles + idle_cycles, read_cycles, drain_cycles, idle_cycles,
             "%0d edges with the write station gate closed, %0d bank reset edges", write_gate_closed, reset_edges);
    if (violations == 0)
      $display("POWER INTENT PASS");
    else
      $display("POWER INTENT FAIL %0d violations, first at edge %0d", violations, first_edge);
  end

endmodule

module bank_power_intent_tb;

  asu_bank_tb bench ();

  bank_power_monitor monitor (
    .clk         (bench.clk),
    .rst_n       (bench.rst_n),
    .wq_valid    (bench.wq_valid),
    .rq_valid    (bench.rq_valid),
    .sram_enable ({bench.dut.u_sram_c.enable, bench.dut.u_sram_b.enable, bench.dut.u_sram_a.enable}),
    .sram_write  ({bench.dut.u_sram_c.write, bench.dut.u_sram_b.write, bench.dut.u_sram_a.write}),
    .gate_enable ({bench.dut.u_return_gate.enable, bench.dut.u_read_gate.enable, bench.dut.u_request_gate.enable,
                   bench.dut.u_write_gate.enable}),
    .gated_clock ({bench.dut.return_clock, bench.dut.read_clock, bench.dut.request_clock, bench.dut.write_clock})
  );

endmodule
