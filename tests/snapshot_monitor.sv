// Snapshot handshake monitor

`timescale 1ns/1ps

module snapshot_monitor (
  input logic        clk,
  input logic        reset,
  input logic        request,
  input logic        request_first,
  input logic        request_sync,
  input logic        acknowledge,
  input logic        acknowledge_first,
  input logic        acknowledge_sync,
  input logic [84:0] snapshot
);

  localparam int NEAR_EDGES = 3;

  logic [84:0] snapshot_seen;
  logic        quiet_seen = 1'b0;
  logic        reset_seen = 1'b0;
  logic        acknowledge_seen = 1'b0;
  bit          armed = 0;
  int          edge_count = 0;
  int          loads = 0;
  int          violations = 0;
  int          reset_ends = 0;
  int          ends_in_flight = 0;
  int          ends_near_return = 0;
  int          last_return = -1000;
  int          last_end = -1000;
  bit          end_open = 0;
  logic        quiet;

  // A toggle is in flight until every flop of both synchronizers agrees with the request
  assign quiet = request === request_first && request === request_sync && request === acknowledge &&
                 request === acknowledge_first && request === acknowledge_sync;

  always @(posedge clk) begin
    edge_count++;

    // Check the snapshot against the handshake state before its last edge
    if (armed && snapshot !== snapshot_seen) begin
      loads++;
      if (!quiet_seen) begin
        violations++;
        if (violations <= 20)
          $display("SNAPSHOT CHECK FAIL snapshot changed from %h to %h with a toggle in flight (edge %0d, %0.3f ns)",
                   snapshot_seen, snapshot, edge_count, $realtime);
      end
    end

    // Note acknowledges reaching the clk side and reset ends near them
    if (acknowledge_sync !== acknowledge_seen) begin
      last_return = edge_count;
      if (end_open && edge_count - last_end <= NEAR_EDGES) begin
        ends_near_return++;
        end_open = 0;
      end
    end
    if (end_open && edge_count - last_end > NEAR_EDGES)
      end_open = 0;
    if (reset_seen === 1'b1 && reset === 1'b0) begin
      reset_ends++;
      if (!quiet) begin
        ends_in_flight++;
        if (edge_count - last_return <= NEAR_EDGES)
          ends_near_return++;
        else begin
          end_open = 1;
          last_end = edge_count;
        end
      end
    end

    // Arm once a reset has set every handshake flop
    if (reset === 1'b1 && quiet === 1'b1 && !$isunknown(snapshot))
      armed = 1;

    snapshot_seen = snapshot;
    quiet_seen = quiet;
    reset_seen = reset;
    acknowledge_seen = acknowledge_sync;
  end

  final begin
    $display("snapshot_check: %0d snapshot loads, %0d reset ends, %0d with a toggle in flight, %0d within %0d edges of an acknowledge's return, %0d loads with a toggle in flight",
             loads, reset_ends, ends_in_flight, ends_near_return, NEAR_EDGES, violations);
    if (!armed)
      $display("SNAPSHOT CHECK FAIL the monitor never saw a reset with the handshake at rest");
    else if (ends_in_flight == 0 || ends_near_return == 0)
      $display("SNAPSHOT CHECK FAIL no reset ended with a toggle in flight near its acknowledge");
    else if (violations != 0)
      $display("SNAPSHOT CHECK FAIL %0d snapshot loads with a toggle in flight", violations);
    else
      $display("SNAPSHOT CHECK PASS");
  end

endmodule
