// Hub return stations and shader ports

module asu_hub_return (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          alive,
  input  logic [1:0]    port_grant,
  input  logic [3:0]    port_bank,
  output logic [1:0]    port_credit,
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
  output logic [1:0]    credit_error,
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

  // The grant loads at edge 4 and the port register at edge 9. The bank index
  // waits five stages, and the last stage steers the crossbar.
  localparam int DELAY = 5;

  logic [383:0] station_planes [4];
  logic [7:0]   station_mask [4];
  logic [5:0]   station_warp [4];
  logic [2:0]   station_attr [4];
  logic [1:0]   delay_valid [DELAY];
  logic [1:0]   delay_bank [DELAY][2];
  logic [1:0]   out_valid;
  logic [383:0] out_planes [2];
  logic [7:0]   out_mask [2];
  logic [5:0]   out_warp [2];
  logic [2:0]   out_attr [2];
  logic [1:0]   credit_sample;
  logic [3:0]   credit_count [2];

  // Load the return stations
  for (genvar bank = 0; bank < 4; bank++) begin : g_station
    logic         station_clock;
    logic [383:0] planes;
    logic [7:0]   mask;
    logic [5:0]   warp;
    logic [2:0]   attr;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rt_valid[bank] | reset),
      .test_enable (scan_en),
      .clk_gated   (station_clock)
    );

    always_ff @(posedge station_clock) begin
      planes <= rt_planes[384*bank +: 384];
      mask <= rt_mask[8*bank +: 8];
      warp <= rt_warp[6*bank +: 6];
      attr <= rt_attr[3*bank +: 3];
    end

    assign station_planes[bank] = planes;
    assign station_mask[bank] = mask;
    assign station_warp[bank] = warp;
    assign station_attr[bank] = attr;
  end

  // Register the write credits
  always_ff @(posedge clk) begin
    if (reset)
      bank_credit <= '0;
    else
      bank_credit <= rt_credit;
  end

  // Delay the granted bank to the return
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < DELAY; stage++)
        delay_valid[stage] <= '0;
    end else begin
      delay_valid[0] <= port_grant;
      for (int stage = 1; stage < DELAY; stage++)
        delay_valid[stage] <= delay_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    delay_bank[0][0] <= port_bank[1:0];
    delay_bank[0][1] <= port_bank[3:2];
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_bank[stage][0] <= delay_bank[stage-1][0];
      delay_bank[stage][1] <= delay_bank[stage-1][1];
    end
  end

  // Steer each port to its bank and load the port register
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= '0;
    else
      out_valid <= delay_valid[DELAY-1];
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic         port_clock;
    logic [1:0]   bank;
    logic [383:0] planes;
    logic [7:0]   mask;
    logic [5:0]   warp;
    logic [2:0]   attr;

    assign bank = delay_bank[DELAY-1][port];

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_valid[DELAY-1][port] | reset),
      .test_enable (scan_en),
      .clk_gated   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      planes <= station_planes[bank];
      mask <= station_mask[bank];
      warp <= station_warp[bank];
      attr <= station_attr[bank];
    end

    assign out_planes[port] = planes;
    assign out_mask[port] = mask;
    assign out_warp[port] = warp;
    assign out_attr[port] = attr;
  end

  assign sp0_valid = out_valid[0];
  assign sp0_planes = out_planes[0];
  assign sp0_mask = out_mask[0];
  assign sp0_warp = out_warp[0];
  assign sp0_attr = out_attr[0];
  assign sp1_valid = out_valid[1];
  assign sp1_planes = out_planes[1];
  assign sp1_mask = out_mask[1];
  assign sp1_warp = out_warp[1];
  assign sp1_attr = out_attr[1];
  assign planeset_sent = out_valid;

  // Sample the shader credits
  always_ff @(posedge clk) begin
    if (reset)
      credit_sample <= '0;
    else
      credit_sample <= {sp1_credit, sp0_credit} & {2{alive}};
  end

  // Count the port credits, dropping any past 15
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count[0] <= '0;
      credit_count[1] <= '0;
      credit_error <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        credit_error[port] <= credit_sample[port] && !port_grant[port] && credit_count[port] == 4'd15;
        if (credit_sample[port] && !port_grant[port] && credit_count[port] != 4'd15)
          credit_count[port] <= credit_count[port] + 4'd1;
        else if (!credit_sample[port] && port_grant[port])
          credit_count[port] <= credit_count[port] - 4'd1;
      end
    end
  end

  assign port_credit[0] = credit_count[0] != 4'd0;
  assign port_credit[1] = credit_count[1] != 4'd0;

  // Check the fixed return latency
  // A bank return must be in its return station one stage before the port register loads.
  for (genvar port = 0; port < 2; port++) begin : g_check
    logic       due;
    logic [1:0] due_bank;

    assign due = delay_valid[DELAY-2][port];
    assign due_bank = delay_bank[DELAY-2][port];

    grant_without_credit: assert property (@(posedge clk) disable iff (reset || !checks_armed) !port_grant[port] || port_credit[port]);
    return_missing: assert property (@(posedge clk) disable iff (reset || !checks_armed) !due || rt_valid[due_bank]);
  end

endmodule
