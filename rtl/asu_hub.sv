// Lorne-ASU hub

module asu_hub (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          setup_valid,
  output logic          setup_ready,
  input  logic [6:0]    setup_slot,
  input  logic [2:0]    setup_attr,
  input  logic [383:0]  setup_planes,
  input  logic          launch_valid,
  output logic          launch_ready,
  input  logic [5:0]    launch_warp,
  input  logic [55:0]   launch_slots,
  input  logic [7:0]    launch_quads,
  input  logic          read_valid,
  output logic          read_ready,
  input  logic [5:0]    read_warp,
  input  logic [2:0]    read_attr,
  input  logic          retire_valid,
  output logic          retire_ready,
  input  logic [5:0]    retire_warp,
  output logic          sp0_valid,
  output logic [383:0]  sp0_planes,
  output logic [7:0]    sp0_mask,
  output logic [5:0]    sp0_warp,
  output logic [2:0]    sp0_attr,
  input  logic          sp0_credit,
  output logic          sp1_valid,
  output logic [383:0]  sp1_planes,
  output logic [7:0]    sp1_mask,
  output logic [5:0]    sp1_warp,
  output logic [2:0]    sp1_attr,
  input  logic          sp1_credit,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_addr,
  input  logic          apb_sel,
  input  logic          apb_enable,
  input  logic          apb_write,
  input  logic [31:0]   apb_wdata,
  input  logic [3:0]    apb_strb,
  input  logic [2:0]    apb_prot,
  output logic [31:0]   apb_rdata,
  output logic          apb_ready,
  output logic          apb_slverr,
  output logic [3:0]    wq_valid,
  output logic [4:0]    wq_slot,
  output logic [2:0]    wq_attr,
  output logic [383:0]  wq_planes,
  output logic [3:0]    bank_rq_valid,
  output logic [19:0]   bank_rq_slot,
  output logic [11:0]   bank_rq_attr,
  output logic [31:0]   bank_rq_mask,
  output logic [23:0]   bank_rq_warp,
  input  logic [3:0]    bank_rt_valid,
  input  logic [1535:0] bank_rt_planes,
  input  logic [31:0]   bank_rt_mask,
  input  logic [23:0]   bank_rt_warp,
  input  logic [11:0]   bank_rt_attr,
  input  logic [3:0]    bank_rt_credit,
  output logic          bank_rst_n
);

  logic         reset;
  logic         alive;
  logic [3:0]   bank_credit;

  logic         setup_head_valid;
  logic [393:0] setup_head;
  logic         setup_second_valid;
  // Only the slot of the second setup entry is needed, for the bank hold.
  // verilator lint_off UNUSEDSIGNAL
  logic [393:0] setup_second;
  // verilator lint_on UNUSEDSIGNAL
  logic         setup_take;
  logic [3:0]   bank_block;
  logic         origin;
  logic         origin_open;
  logic [7:0]   origin_position;
  logic [7:0]   next_position;
  logic [7:0]   open_count;
  logic         setup_error;

  logic         launch_head_valid;
  logic [69:0]  launch_head;
  logic         launch_second_valid;
  // The slots of the second launch entry are not needed before it reaches the head.
  // verilator lint_off UNUSEDSIGNAL
  logic [69:0]  launch_second;
  // verilator lint_on UNUSEDSIGNAL
  logic         launch_pop;
  logic [7:0]   reach;
  logic [7:0]   tail;
  logic         tail_named;
  logic [6:0]   warp_count;
  logic         hold_free;
  logic         launch_take;
  logic         launch_waiting;
  logic [1:0]   launch_wait_valid;
  logic [11:0]  launch_wait_warp;

  logic         retire_head_valid;
  logic [5:0]   retire_head_warp;
  // The retire station is read at its head only.
  // verilator lint_off UNUSEDSIGNAL
  logic         retire_second_valid;
  logic [5:0]   retire_second_warp;
  // verilator lint_on UNUSEDSIGNAL
  logic         retire_pop;
  logic [5:0]   retire_query_warp;
  logic [5:0]   retire_take_warp;
  logic         retire_busy;
  logic         retire_take;
  logic         retire_error;

  logic         read_error;
  logic [1:0]   credit_error;
  logic         read_accepted;
  logic [1:0]   planeset_sent;

  // Reset pipeline
  asu_hub_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_credit (bank_credit),
    .reset       (reset),
    .bank_rst_n  (bank_rst_n),
    .alive       (alive)
  );

  // Setup station and slot ring
  asu_station #(
    .WIDTH         (394),
    .CONTROL_WIDTH (7)
  ) u_setup_station (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (alive),
    .in_valid     (setup_valid),
    .in_ready     (setup_ready),
    .in_data      ({setup_planes, setup_attr, setup_slot}),
    .head_valid   (setup_head_valid),
    .head_data    (setup_head),
    .second_valid (setup_second_valid),
    .second_data  (setup_second),
    .head_take    (setup_take)
  );

  asu_hub_setup u_setup (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_valid      (setup_head_valid),
    .head_slot       (setup_head[6:0]),
    .head_attr       (setup_head[9:7]),
    .head_planes     (setup_head[393:10]),
    .second_valid    (setup_second_valid),
    .second_slot     (setup_second[6:0]),
    .in_slot         (setup_slot),
    .head_take       (setup_take),
    .bank_credit     (bank_credit),
    .wq_valid        (wq_valid),
    .wq_slot         (wq_slot),
    .wq_attr         (wq_attr),
    .wq_planes       (wq_planes),
    .bank_block      (bank_block),
    .origin          (origin),
    .origin_open     (origin_open),
    .origin_position (origin_position),
    .next_position   (next_position),
    .open_count      (open_count),
    .reach           (reach),
    .tail            (tail),
    .tail_named      (tail_named),
    .setup_error     (setup_error)
  );

  // Launch and retire stations and warp tracking
  asu_station #(
    .WIDTH (70)
  ) u_launch_station (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (alive),
    .in_valid     (launch_valid),
    .in_ready     (launch_ready),
    .in_data      ({launch_quads, launch_slots, launch_warp}),
    .head_valid   (launch_head_valid),
    .head_data    (launch_head),
    .second_valid (launch_second_valid),
    .second_data  (launch_second),
    .head_take    (launch_pop)
  );

  asu_station #(
    .WIDTH (6)
  ) u_retire_station (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (alive),
    .in_valid     (retire_valid),
    .in_ready     (retire_ready),
    .in_data      (retire_warp),
    .head_valid   (retire_head_valid),
    .head_data    (retire_head_warp),
    .second_valid (retire_second_valid),
    .second_data  (retire_second_warp),
    .head_take    (retire_pop)
  );

  asu_hub_warps u_warps (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .head_valid        (launch_head_valid),
    .head_warp         (launch_head[5:0]),
    .head_slots        (launch_head[61:6]),
    .head_quads        (launch_head[69:62]),
    .second_valid      (launch_second_valid),
    .second_warp       (launch_second[5:0]),
    .second_quads      (launch_second[69:62]),
    .head_take         (launch_pop),
    .origin            (origin),
    .origin_open       (origin_open),
    .origin_position   (origin_position),
    .next_position     (next_position),
    .reach             (reach),
    .tail              (tail),
    .tail_named        (tail_named),
    .warp_count        (warp_count),
    .hold_free         (hold_free),
    .launch_take       (launch_take),
    .launch_waiting    (launch_waiting),
    .launch_wait_valid (launch_wait_valid),
    .launch_wait_warp  (launch_wait_warp),
    .retire_valid      (retire_head_valid),
    .retire_head_warp  (retire_head_warp),
    .retire_pop        (retire_pop),
    .retire_query_warp (retire_query_warp),
    .retire_busy       (retire_busy),
    .retire_take       (retire_take),
    .retire_warp       (retire_take_warp),
    .retire_error      (retire_error)
  );

  // Read path and shader ports
  asu_hub_read u_read (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .alive             (alive),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_warp         (read_warp),
    .read_attr         (read_attr),
    .launch_wait_valid (launch_wait_valid),
    .launch_wait_warp  (launch_wait_warp),
    .launch_arrive     (launch_valid && launch_ready && launch_quads != 8'h00),
    .launch_arrive_warp (launch_warp),
    .hold_free         (hold_free),
    .launch_take       (launch_take),
    .launch_warp       (launch_head[5:0]),
    .launch_slots      (launch_head[61:6]),
    .launch_quads      (launch_head[69:62]),
    .launch_waiting    (launch_waiting),
    .retire_query_warp (retire_query_warp),
    .retire_busy       (retire_busy),
    .retire_take       (retire_take),
    .retire_warp       (retire_take_warp),
    .bank_block        (bank_block),
    .rq_valid          (bank_rq_valid),
    .rq_slot           (bank_rq_slot),
    .rq_attr           (bank_rq_attr),
    .rq_mask           (bank_rq_mask),
    .rq_warp           (bank_rq_warp),
    .rt_valid          (bank_rt_valid),
    .rt_planes         (bank_rt_planes),
    .rt_mask           (bank_rt_mask),
    .rt_warp           (bank_rt_warp),
    .rt_attr           (bank_rt_attr),
    .rt_credit         (bank_rt_credit),
    .bank_credit       (bank_credit),
    .sp0_valid         (sp0_valid),
    .sp0_planes        (sp0_planes),
    .sp0_mask          (sp0_mask),
    .sp0_warp          (sp0_warp),
    .sp0_attr          (sp0_attr),
    .sp1_valid         (sp1_valid),
    .sp1_planes        (sp1_planes),
    .sp1_mask          (sp1_mask),
    .sp1_warp          (sp1_warp),
    .sp1_attr          (sp1_attr),
    .sp0_credit        (sp0_credit),
    .sp1_credit        (sp1_credit),
    .read_error        (read_error),
    .credit_error      (credit_error),
    .read_accepted     (read_accepted),
    .planeset_sent     (planeset_sent)
  );

  // APB registers
  asu_hub_apb u_apb (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .alive         (alive),
    .open_count    (open_count),
    .warp_count    (warp_count),
    .setup_error   (setup_error),
    .read_error    (read_error),
    .retire_error  (retire_error),
    .credit_error  (credit_error),
    .read_accepted (read_accepted),
    .planeset_sent (planeset_sent),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_strb      (apb_strb),
    .apb_prot      (apb_prot),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr)
  );

endmodule
