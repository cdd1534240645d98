// Snapshot check on the top-level bench

`timescale 1ns/1ps

module snapshot_top;

  asu_tb bench ();

  snapshot_monitor monitor (
    .clk               (bench.dut.u_hub.u_apb.clk),
    .reset             (bench.dut.u_hub.u_apb.reset),
    .request           (bench.dut.u_hub.u_apb.request),
    .request_first     (bench.dut.u_hub.u_apb.u_request_sync.first_stage),
    .request_sync      (bench.dut.u_hub.u_apb.request_sync),
    .acknowledge       (bench.dut.u_hub.u_apb.acknowledge),
    .acknowledge_first (bench.dut.u_hub.u_apb.u_acknowledge_sync.first_stage),
    .acknowledge_sync  (bench.dut.u_hub.u_apb.acknowledge_sync),
    .snapshot          ({bench.dut.u_hub.u_apb.snapshot_alive, bench.dut.u_hub.u_apb.snapshot_open,
                         bench.dut.u_hub.u_apb.snapshot_warps, bench.dut.u_hub.u_apb.snapshot_errors,
                         bench.dut.u_hub.u_apb.snapshot_reads, bench.dut.u_hub.u_apb.snapshot_planes})
  );

endmodule
