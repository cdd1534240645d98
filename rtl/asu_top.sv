// Lorne-ASU top level

module asu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [6:0]   setup_slot,
  input  logic [2:0]   setup_attr,
  input  logic [383:0] setup_planes,
  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [5:0]   launch_warp,
  input  logic [55:0]  launch_slots,
  input  logic [7:0]   launch_quads,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [5:0]   read_warp,
  input  logic [2:0]   read_attr,
  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic [5:0]   retire_warp,
  output logic         sp0_valid,
  output logic [383:0] sp0_planes,
  output logic [7:0]   sp0_mask,
  output logic [5:0]   sp0_warp,
  output logic [2:0]   sp0_attr,
  input  logic         sp0_credit,
  output logic         sp1_valid,
  output logic [383:0] sp1_planes,
  output logic [7:0]   sp1_mask,
  output logic [5:0]   sp1_warp,
  output logic [2:0]   sp1_attr,
  input  logic         sp1_credit,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  input  logic [2:0]   apb_prot,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  // Chains 4 to 7 run through the hub only and exist after scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic [3:0]    wq_valid;
  logic [4:0]    wq_slot;
  logic [2:0]    wq_attr;
  logic [383:0]  wq_planes;
  logic [3:0]    rq_valid;
  logic [19:0]   rq_slot;
  logic [11:0]   rq_attr;
  logic [31:0]   rq_mask;
  logic [23:0]   rq_warp;
  logic [3:0]    rt_valid;
  logic [1535:0] rt_planes;
  logic [31:0]   rt_mask;
  logic [23:0]   rt_warp;
  logic [11:0]   rt_attr;
  logic [3:0]    rt_credit;
  logic          bank_rst_n;
  logic [3:0]    scan_link [5];

  // Hub
  asu_hub u_hub (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready),
    .setup_slot     (setup_slot),
    .setup_attr     (setup_attr),
    .setup_planes   (setup_planes),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_warp    (launch_warp),
    .launch_slots   (launch_slots),
    .launch_quads   (launch_quads),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_warp      (read_warp),
    .read_attr      (read_attr),
    .retire_valid   (retire_valid),
    .retire_ready   (retire_ready),
    .retire_warp    (retire_warp),
    .sp0_valid      (sp0_valid),
    .sp0_planes     (sp0_planes),
    .sp0_mask       (sp0_mask),
    .sp0_warp       (sp0_warp),
    .sp0_attr       (sp0_attr),
    .sp0_credit     (sp0_credit),
    .sp1_valid      (sp1_valid),
    .sp1_planes     (sp1_planes),
    .sp1_mask       (sp1_mask),
    .sp1_warp       (sp1_warp),
    .sp1_attr       (sp1_attr),
    .sp1_credit     (sp1_credit),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_strb       (apb_strb),
    .apb_prot       (apb_prot),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .wq_valid       (wq_valid),
    .wq_slot        (wq_slot),
    .wq_attr        (wq_attr),
    .wq_planes      (wq_planes),
    .bank_rq_valid  (rq_valid),
    .bank_rq_slot   (rq_slot),
    .bank_rq_attr   (rq_attr),
    .bank_rq_mask   (rq_mask),
    .bank_rq_warp   (rq_warp),
    .bank_rt_valid  (rt_valid),
    .bank_rt_planes (rt_planes),
    .bank_rt_mask   (rt_mask),
    .bank_rt_warp   (rt_warp),
    .bank_rt_attr   (rt_attr),
    .bank_rt_credit (rt_credit),
    .bank_rst_n     (bank_rst_n)
  );

  // Chain the four bank scan chains from west to east
  assign scan_link[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_link[4];

  // Scan insertion drives chains 4 to 7 through the hub.
  assign scan_out[7:4] = 4'b0000;

  // Banks, west to east
  asu_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_link[0]),
    .scan_out  (scan_link[1]),
    .wq_valid  (wq_valid[0]),
    .wq_slot   (wq_slot),
    .wq_attr   (wq_attr),
    .wq_planes (wq_planes),
    .rq_valid  (rq_valid[0]),
    .rq_slot   (rq_slot[4:0]),
    .rq_attr   (rq_attr[2:0]),
    .rq_mask   (rq_mask[7:0]),
    .rq_warp   (rq_warp[5:0]),
    .rt_valid  (rt_valid[0]),
    .rt_planes (rt_planes[383:0]),
    .rt_mask   (rt_mask[7:0]),
    .rt_warp   (rt_warp[5:0]),
    .rt_attr   (rt_attr[2:0]),
    .rt_credit (rt_credit[0])
  );

  asu_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_link[1]),
    .scan_out  (scan_link[2]),
    .wq_valid  (wq_valid[1]),
    .wq_slot   (wq_slot),
    .wq_attr   (wq_attr),
    .wq_planes (wq_planes),
    .rq_valid  (rq_valid[1]),
    .rq_slot   (rq_slot[9:5]),
    .rq_attr   (rq_attr[5:3]),
    .rq_mask   (rq_mask[15:8]),
    .rq_warp   (rq_warp[11:6]),
    .rt_valid  (rt_valid[1]),
    .rt_planes (rt_planes[767:384]),
    .rt_mask   (rt_mask[15:8]),
    .rt_warp   (rt_warp[11:6]),
    .rt_attr   (rt_attr[5:3]),
    .rt_credit (rt_credit[1])
  );

  asu_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_link[2]),
    .scan_out  (scan_link[3]),
    .wq_valid  (wq_valid[2]),
    .wq_slot   (wq_slot),
    .wq_attr   (wq_attr),
    .wq_planes (wq_planes),
    .rq_valid  (rq_valid[2]),
    .rq_slot   (rq_slot[14:10]),
    .rq_attr   (rq_attr[8:6]),
    .rq_mask   (rq_mask[23:16]),
    .rq_warp   (rq_warp[17:12]),
    .rt_valid  (rt_valid[2]),
    .rt_planes (rt_planes[1151:768]),
    .rt_mask   (rt_mask[23:16]),
    .rt_warp   (rt_warp[17:12]),
    .rt_attr   (rt_attr[8:6]),
    .rt_credit (rt_credit[2])
  );

  asu_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_link[3]),
    .scan_out  (scan_link[4]),
    .wq_valid  (wq_valid[3]),
    .wq_slot   (wq_slot),
    .wq_attr   (wq_attr),
    .wq_planes (wq_planes),
    .rq_valid  (rq_valid[3]),
    .rq_slot   (rq_slot[19:15]),
    .rq_attr   (rq_attr[11:9]),
    .rq_mask   (rq_mask[31:24]),
    .rq_warp   (rq_warp[23:18]),
    .rt_valid  (rt_valid[3]),
    .rt_planes (rt_planes[1535:1152]),
    .rt_mask   (rt_mask[31:24]),
    .rt_warp   (rt_warp[23:18]),
    .rt_attr   (rt_attr[11:9]),
    .rt_credit (rt_credit[3])
  );

endmodule
