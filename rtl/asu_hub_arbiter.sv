// Hub bank arbiter

module asu_hub_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [5:0]  head_warp,
  input  logic [2:0]  head_attr,
  input  logic [39:0] head_slots,
  input  logic [63:0] head_masks,
  input  logic [31:0] head_count,
  input  logic [31:0] head_first,
  input  logic [3:0]  bank_block,
  input  logic [1:0]  port_credit,
  output logic [3:0]  grant_bank,
  output logic [1:0]  port_grant,
  output logic [3:0]  port_bank,
  output logic [3:0]  rq_valid,
  output logic [19:0] rq_slot,
  output logic [11:0] rq_attr,
  output logic [31:0] rq_mask,
  output logic [23:0] rq_warp
);

  logic [7:0] count [4];
  logic [3:0] eligible;
  logic [3:0] above [4];
  logic [3:0] beaten [4];
  logic [3:0] first_bank;
  logic [3:0] second_bank;
  logic       any_first;
  logic       any_second;
  logic [1:0] first_index;
  logic [1:0] second_index;
  logic [4:0] select_slot [4];
  logic [7:0] select_mask [4];

  // Rank each pair of banks, lower index first on a tie
  // Counts are thermometer coded (bit k set for more than k requests). A
  // comparison is then one AND-OR level instead of a 4-bit magnitude compare.
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      count[bank] = head_count[8*bank +: 8];
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      above[bank] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other < bank)
          above[bank][other] = !(|(count[bank] & ~count[other]));
        else if (other > bank)
          above[bank][other] = |(count[other] & ~count[bank]);
      end
    end
  end

  // Drop blocked banks after the compare
  // bank_block can arrive late in the cycle. It only masks the pairwise
  // results and stays out of the comparators.
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      eligible[bank] = count[bank][0] && !bank_block[bank];
    for (int bank = 0; bank < 4; bank++)
      beaten[bank] = above[bank] & eligible;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      first_bank[bank] = eligible[bank] && beaten[bank] == 4'b0000;
      second_bank[bank] = eligible[bank] && beaten[bank] != 4'b0000
                          && (beaten[bank] & (beaten[bank] - 4'd1)) == 4'b0000;
    end
  end

  assign any_first = |first_bank;
  assign any_second = |second_bank;

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (first_bank[bank])
        first_index = 2'(bank);
      if (second_bank[bank])
        second_index = 2'(bank);
    end
  end

  // Give the first bank the lower port with a credit, the second bank the other
  assign grant_bank = (first_bank & {4{port_credit[0] | port_credit[1]}})
                    | (second_bank & {4{port_credit[0] & port_credit[1]}});

  assign port_grant[0] = port_credit[0] && any_first;
  assign port_grant[1] = port_credit[1] && (port_credit[0] ? any_second : any_first);
  assign port_bank[1:0] = first_index;
  assign port_bank[3:2] = port_credit[0] ? second_index : first_index;

  // Select the first remaining request of each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      select_slot[bank] = '0;
      select_mask[bank] = '0;
      for (int request = 0; request < 8; request++) begin
        select_slot[bank] |= head_slots[5*request +: 5] & {5{head_first[8*bank+request]}};
        select_mask[bank] |= head_masks[8*request +: 8] & {8{head_first[8*bank+request]}};
      end
    end
  end

  // Load the request stations
  always_ff @(posedge clk) begin
    if (reset)
      rq_valid <= '0;
    else
      rq_valid <= grant_bank;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_station
    logic       station_clock;
    logic [4:0] slot;
    logic [2:0] attr;
    logic [7:0] mask;
    logic [5:0] warp;

    asu_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_bank[bank] | reset),
      .test_enable (scan_en),
      .clk_gated   (station_clock)
    );

    always_ff @(posedge station_clock) begin
      slot <= select_slot[bank];
      attr <= head_attr;
      mask <= select_mask[bank];
      warp <= head_warp;
    end

    assign rq_slot[5*bank +: 5] = slot;
    assign rq_attr[3*bank +: 3] = attr;
    assign rq_mask[8*bank +: 8] = mask;
    assign rq_warp[6*bank +: 6] = warp;
  end

endmodule
