// Bank against a mutant copy, port by port

`timescale 1ns/1ps

module bank_mutant_ports_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wq_valid = 1'b0;
  logic [4:0]   wq_slot = '0;
  logic [2:0]   wq_attr = '0;
  logic [383:0] wq_planes = '0;
  logic         rq_valid = 1'b0;
  logic [4:0]   rq_slot = '0;
  logic [2:0]   rq_attr = '0;
  wire          gold_valid;
  wire          gold_credit;
  wire [383:0]  gold_planes;
  wire [7:0]    gold_mask;
  wire [5:0]    gold_warp;
  wire [2:0]    gold_attr;
  wire [3:0]    gold_scan;
  wire          mutant_valid;
  wire          mutant_credit;
  wire [383:0]  mutant_planes;
  wire [7:0]    mutant_mask;
  wire [5:0]    mutant_warp;
  wire [2:0]    mutant_attr;
  wire [3:0]    mutant_scan;
  string        scenario = "none";
  integer       edges = 0;
  integer       differences = 0;
  bit           judging = 1'b0;

  always #0.5 clk = ~clk;

  asu_bank gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (4'd0), .scan_out (gold_scan),
    .wq_valid (wq_valid), .wq_slot (wq_slot), .wq_attr (wq_attr), .wq_planes (wq_planes),
    .rq_valid (rq_valid), .rq_slot (rq_slot), .rq_attr (rq_attr), .rq_mask (8'hff), .rq_warp (6'd1),
    .rt_valid (gold_valid), .rt_planes (gold_planes), .rt_mask (gold_mask), .rt_warp (gold_warp),
    .rt_attr (gold_attr), .rt_credit (gold_credit)
  );

  asu_bank_mutant mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (4'd0), .scan_out (mutant_scan),
    .wq_valid (wq_valid), .wq_slot (wq_slot), .wq_attr (wq_attr), .wq_planes (wq_planes),
    .rq_valid (rq_valid), .rq_slot (rq_slot), .rq_attr (rq_attr), .rq_mask (8'hff), .rq_warp (6'd1),
    .rt_valid (mutant_valid), .rt_planes (mutant_planes), .rt_mask (mutant_mask), .rt_warp (mutant_warp),
    .rt_attr (mutant_attr), .rt_credit (mutant_credit)
  );

  // Compare every output at every edge once the first reset has acted
  always @(posedge clk) begin
    edges = edges + 1;
    if (judging && {gold_valid, gold_credit, gold_planes, gold_mask, gold_warp, gold_attr, gold_scan} !==
                   {mutant_valid, mutant_credit, mutant_planes, mutant_mask, mutant_warp, mutant_attr, mutant_scan}) begin
      differences = differences + 1;
      if (differences <= 4)
        $display("bank_mutant_ports: edge %0d, rst_n %b: rt_valid %b/%b rt_credit %b/%b rt_planes[31:0] %h/%h",
                 edges, rst_n, gold_valid, mutant_valid, gold_credit, mutant_credit, gold_planes[31:0],
                 mutant_planes[31:0]);
    end
  end

  task automatic step(input integer count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic write(input integer slot, input integer attr, input logic [31:0] word);
    wq_valid = 1'b1;
    wq_slot = slot[4:0];
    wq_attr = attr[2:0];
    wq_planes = {12{word}};
    step(1);
    wq_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    step(6);
    rst_n = 1'b1;
    step(8);
    judging = 1'b1;

    // Write slot 5 and slot 3, let both drain, read slot 5, then reset with the
    // idle write bus naming slot 3
    if (scenario == "sram_enable") begin
      write(5, 2, 32'h3333_3333);
      write(3, 1, 32'h1111_1111);
      step(8);
      rq_valid = 1'b1;
      rq_slot = 5'd5;
      rq_attr = 3'd2;
      step(1);
      rq_valid = 1'b0;
      wq_slot = 5'd3;
      wq_attr = 3'd1;
      step(6);
      rst_n = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(12);
    end

    // Write slot 3, read it at every edge so that it never drains, change the
    // idle write bus, then reset
    else if (scenario == "write_gate") begin
      write(3, 1, 32'h1111_1111);
      wq_planes = {12{32'h2222_2222}};
      rq_valid = 1'b1;
      rq_slot = 5'd3;
      rq_attr = 3'd1;
      step(4);
      rst_n = 1'b0;
      step(6);
      rq_valid = 1'b0;
      step(2);
      rst_n = 1'b1;
      step(12);
    end

    // Reset an idle bank
    else if (scenario == "return_reset") begin
      step(4);
      rst_n = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(12);
    end

    else begin
      $display("bank_mutant_ports: unknown scenario %s", scenario);
      differences = -1;
    end

    $display("bank_mutant_ports: scenario %s, %0d edges with a difference at the bank outputs", scenario,
             differences);
    $finish;
  end

endmodule
