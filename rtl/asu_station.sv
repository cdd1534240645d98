// Two-entry input station

module asu_station #(
  parameter int WIDTH = 8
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

  logic [1:0]       valid;
  logic [WIDTH-1:0] entry [2];
  logic             head_index;
  logic             tail_index;
  logic             push;
  logic             pop;
  logic [1:0]       entry_write;
  logic [1:0]       entry_clock;

  // Take a transfer only while enabled and not full
  assign in_ready = enable && !(valid[0] && valid[1]);
  assign push = in_valid && in_ready;
  assign pop = head_take && valid[head_index];

  assign head_valid = valid[head_index];
  assign head_data = entry[head_index];
  assign second_valid = valid[!head_index];
  assign second_data = entry[!head_index];

  // Gate each entry on its write
  for (genvar index = 0; index < 2; index++) begin : g_entry
    assign entry_write[index] = push && (tail_index == index);

    asu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[index] || reset),
      .test_enable(scan_en),
      .clk_gated  (entry_clock[index])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock[index]) begin
      data <= in_data;
    end

    assign entry[index] = data;
  end

  // Track occupancy in order
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 2'b00;
      head_index <= 1'b0;
      tail_index <= 1'b0;
    end else begin
      if (push) begin
        valid[tail_index] <= 1'b1;
        tail_index <= !tail_index;
      end
      if (pop) begin
        valid[head_index] <= 1'b0;
        head_index <= !head_index;
      end
    end
  end

endmodule
