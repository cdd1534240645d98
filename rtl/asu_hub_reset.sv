// Hub reset pipeline

module asu_hub_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bank_credit,
  output logic       reset,
  output logic       bank_rst_n,
  output logic       alive
);

  logic       rst_n_sync;
  logic [3:0] credit_seen;
  logic       all_banks_seen;

  // Synchronize the core reset
  asu_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // Load the hub and bank reset registers
  always_ff @(posedge clk) begin
    reset <= !rst_n_sync;
    bank_rst_n <= rst_n_sync;
  end

  // Note the first credit of each bank
  assign all_banks_seen = &(credit_seen | bank_credit);

  always_ff @(posedge clk) begin
    if (reset)
      credit_seen <= 4'b0000;
    else
      credit_seen <= credit_seen | bank_credit;
  end

  // Enable the ready outputs
  // The synchronizer output also clears alive, so the ready outputs fall at the
  // same edge as the hub reset register rises rather than one edge later.
  always_ff @(posedge clk) begin
    if (reset || !rst_n_sync)
      alive <= 1'b0;
    else if (all_banks_seen)
      alive <= 1'b1;
  end

endmodule
