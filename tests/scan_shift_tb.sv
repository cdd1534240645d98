// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 8;
`else
  localparam int Chains = 4;
`endif
  localparam int MaxBits = 8192;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              reset_n = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  real               period_ns = 5.0;
  real               watchdog_ns;
  integer            expected_length [Chains];
  integer            expected_invert [Chains];
  integer            pclk_chains = 0;
  integer            flush_cycles = 0;
  integer            chains_done = 0;
  integer            chains_failed = 0;

  // Leave the functional inputs open, which a four-state run sees as unknown
`ifdef SCAN_TOP
  asu_top dut (
    .clk (clk), .rst_n (reset_n), .pclk (pclk), .presetn (reset_n),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  asu_bank dut (
    .clk (clk), .rst_n (reset_n),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // Read the expected chains
  initial begin
    string name;
    integer value;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_chains=%h", pclk_chains));
    if ($test$plusargs("reset_low"))
      reset_n = 1'b0;
    for (int chain = 0; chain < Chains; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1 || value + 64 > MaxBits) begin
        $display("scan_shift: no usable +length%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      expected_length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift: no +invert%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      expected_invert[chain] = value;
      if (expected_length[chain] + 16 > flush_cycles)
        flush_cycles = expected_length[chain] + 16;
    end
  end

  // Run both clocks, pclk a quarter period behind
  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(period_ns / 4.0);
    forever #(period_ns / 2.0) pclk = ~pclk;
  end

  // Flush each chain with zeros, then send one rising edge and a random pattern
  for (genvar chain = 0; chain < Chains; chain++) begin : g_chain
    wire                shift_clock = pclk_chains[chain] ? pclk : clk;
    logic [MaxBits-1:0] sent;
    logic [15:0]        lfsr = 16'hace1 ^ (16'h1021 * (chain + 1));
    logic               flushed;
    logic               seen;
    logic               invert;
    integer             cycle = 0;
    integer             edge_cycle = -1;
    integer             compared = 0;
    integer             mismatches = 0;
    integer             first_mismatch = -1;
    integer             length;
    integer             pattern;

    // Sample scan_out, then drive the bit for the next rising edge
    always @(negedge shift_clock) begin
      if (flush_cycles > 0 && cycle >= 0) begin
        length = expected_length[chain];
        invert = expected_invert[chain] != 0;
        pattern = length + 64;
        seen = scan_out[chain];

        // Measure the edge delay and compare the pattern one chain length later
        if (cycle == flush_cycles)
          flushed = seen;
        if (cycle > flush_cycles && edge_cycle < 0 && seen !== flushed)
          edge_cycle = cycle;
        if (cycle >= flush_cycles + length && cycle < flush_cycles + length + pattern) begin
          compared = compared + 1;
          if (seen !== (sent[cycle - flush_cycles - length] ^ invert)) begin
            mismatches = mismatches + 1;
            if (first_mismatch < 0)
              first_mismatch = cycle - flush_cycles - length;
          end
        end

        if (cycle < flush_cycles) begin
          scan_in[chain] = 1'b0;
        end else if (cycle == flush_cycles) begin
          scan_in[chain] = 1'b1;
          sent[0] = 1'b1;
        end else if (cycle < flush_cycles + pattern) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          scan_in[chain] = lfsr[0];
          sent[cycle - flush_cycles] = lfsr[0];
        end else begin
          scan_in[chain] = 1'b0;
        end

        if (cycle == flush_cycles + length + pattern) begin
          report(chain, pclk_chains[chain], flushed, edge_cycle < 0 ? -1 : edge_cycle - flush_cycles, length,
                 invert, compared, mismatches, first_mismatch);
          cycle = -1;
        end else begin
          cycle = cycle + 1;
        end
      end
    end
  end

  // Print one line for a finished chain
  task automatic report(input integer chain, input logic on_pclk, input logic flushed, input integer measured,
                        input integer length, input logic invert, input integer compared,
                        input integer mismatches, input integer first_mismatch);
    string verdict;
    string clock_name;
    string polarity;
    string expected_polarity;
    string delay;
    clock_name = "clk";
    if (on_pclk)
      clock_name = "pclk";
    polarity = "non-inverting";
    if ($isunknown(flushed))
      polarity = "unknown";
    else if (flushed)
      polarity = "inverting";
    expected_polarity = "non-inverting";
    if (invert)
      expected_polarity = "inverting";
    delay = "none";
    if (measured >= 0)
      delay = $sformatf("%0d", measured);
    if ($isunknown(flushed))
      verdict = "FAIL, scan_out unknown after the flush";
    else if (measured < 0)
      verdict = "FAIL, no edge reached scan_out";
    else if (measured != length)
      verdict = "FAIL, wrong length";
    else if (flushed != invert)
      verdict = "FAIL, wrong polarity";
    else if (mismatches > 0)
      verdict = $sformatf("FAIL, %0d bits wrong from bit %0d", mismatches, first_mismatch);
    else
      verdict = "pass";
    $display("scan_shift: chain %0d %s length %s expected %0d, %s expected %s, %0d bits compared, %s", chain,
             clock_name, delay, length, polarity, expected_polarity, compared, verdict);
    $fflush;
    if (verdict != "pass")
      chains_failed = chains_failed + 1;
    chains_done = chains_done + 1;
    if (chains_done == Chains) begin
      if (chains_failed == 0)
        $display("SCAN SHIFT PASS");
      else
        $display("SCAN SHIFT FAIL");
      $finish;
    end
  endtask

  // Stop a run that never finishes
  initial begin
    #1;
    watchdog_ns = (3.0 * flush_cycles + 200.0) * period_ns * 2.0;
    #(watchdog_ns);
    $display("scan_shift: watchdog stopped the run at %0t", $time);
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
