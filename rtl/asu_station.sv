// Two-entry input station

module asu_station #(
  parameter int WIDTH = 8,
  parameter int CONTROL_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data,
  input  logic             head_take
);

  logic                     push;
  logic                     pop;
  logic [CONTROL_WIDTH-1:0] head_control;
  logic [CONTROL_WIDTH-1:0] second_control;
  logic                     second_clock;

  // Take a transfer only while enabled and not full
  assign in_ready = enable && !second_valid;
  assign push = in_valid && in_ready;
  assign pop = head_take && head_valid;

  // Track occupancy in order
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= second_valid || push || (head_valid && !pop);
      second_valid <= (second_valid || (push && head_valid)) && !pop;
    end
  end

  // Keep the control fields in order
  // The low CONTROL_WIDTH bits are what the consumers decode before the take,
  // so they come straight from the head and second registers and never pass
  // an entry select. The head register loads on the take, which is late in
  // the cycle, so it has a load enable and no clock gate.
  always_ff @(posedge clk) begin
    if (pop || !head_valid)
      head_control <= second_valid ? second_control : in_data[CONTROL_WIDTH-1:0];
  end

  asu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push || reset),
    .test_enable (scan_en),
    .clk_gated   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_control <= in_data[CONTROL_WIDTH-1:0];
  end

  assign head_data[CONTROL_WIDTH-1:0] = head_control;
  assign second_data[CONTROL_WIDTH-1:0] = second_control;

  // Keep the rest of each entry in place
  if (CONTROL_WIDTH < WIDTH) begin : g_payload
    logic head_index;
    logic tail_index;

    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic                         entry_clock;
      logic [WIDTH-1:CONTROL_WIDTH] data;

      asu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && tail_index == index) || reset),
        .test_enable (scan_en),
        .clk_gated   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= in_data[WIDTH-1:CONTROL_WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_index <= 1'b0;
        tail_index <= 1'b0;
      end else begin
        if (push)
          tail_index <= !tail_index;
        if (pop)
          head_index <= !head_index;
      end
    end

    assign head_data[WIDTH-1:CONTROL_WIDTH] = head_index ? g_entry[1].data : g_entry[0].data;
    assign second_data[WIDTH-1:CONTROL_WIDTH] = head_index ? g_entry[0].data : g_entry[1].data;
  end

endmodule
