// ============================================================================
// bev_fusion.sv                Bird's-eye-view fusion engine, top level
// ============================================================================

module bev_fusion #(
  parameter int CAM_FIFO_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  // The core reset is also sampled as data by the crossing's synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         fabric_rst_n,

  input  logic [31:0]  cam0_tdata,
  input  logic         cam0_tuser,
  input  logic         cam0_tlast,
  input  logic         cam0_tvalid,
  output logic         cam0_tready,
  input  logic [31:0]  cam1_tdata,
  input  logic         cam1_tuser,
  input  logic         cam1_tlast,
  input  logic         cam1_tvalid,
  output logic         cam1_tready,
  input  logic [31:0]  cam2_tdata,
  input  logic         cam2_tuser,
  input  logic         cam2_tlast,
  input  logic         cam2_tvalid,
  output logic         cam2_tready,
  input  logic [31:0]  cam3_tdata,
  input  logic         cam3_tuser,
  input  logic         cam3_tlast,
  input  logic         cam3_tvalid,
  output logic         cam3_tready,

  input  logic [143:0] pt_in,
  output logic [143:0] pt_out,

  output logic [63:0]  obj_tdata,
  output logic         obj_tlast,
  output logic         obj_tvalid,
  input  logic         obj_tready,

  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis, so these are open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic core_srst_n;
  logic fabric_srst_n;
  logic fabric_seen_n;
  logic core_seen_n;
  logic fabric_in_reset;
  logic core_in_reset;

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  sync2 u_core_srst (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_srst_n)
  );

  sync2 u_fabric_srst (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_srst_n)
  );

  sync2 u_fabric_seen (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_seen_n)
  );

  sync2 u_core_seen (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_seen_n)
  );

  assign fabric_in_reset = ~fabric_seen_n;
  assign core_in_reset   = ~core_seen_n;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Registers
  logic [3:0]   cam_enable;
  logic [79:0]  latency;
  logic [63:0]  line_period;
  logic [35:0]  last_line;
  logic [383:0] h_uv;
  logic [239:0] h_c;
  logic [31:0]  epoch_base;
  logic [31:0]  epoch_period;
  logic         epoch_write;
  logic [23:0]  timeout;
  logic [7:0]   threshold;

  // Register crossing
  logic         x_req;
  logic         x_we;
  logic [9:0]   x_addr;
  logic [31:0]  x_wdata;
  logic         x_ack;
  logic         x_err;
  logic [31:0]  x_rdata;

  // Camera buffers
  logic [3:0]   head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_user;
  logic [3:0]   head_last;
  logic [3:0]   head_mark;
  logic [3:0]   pop;
  logic [3:0]   mark_accept;

  // Lane output
  logic         l_valid;
  logic         l_keep;
  logic         l_mark;
  logic [1:0]   l_tag;
  logic [3:0]   l_cls;
  logic [7:0]   l_conf;
  logic [9:0]   l_u;
  logic [8:0]   l_v;
  logic [9:0]   l_fu;
  logic [9:0]   l_fv;
  logic [31:0]  l_ts;
  logic [24:0]  l_line_product;

  // Align output
  logic         a_valid;
  logic         a_keep;
  logic         a_mark;
  logic [1:0]   a_tag;
  logic [3:0]   a_cls;
  logic [7:0]   a_conf;
  logic [19:0]  a_up;
  logic [19:0]  a_vp;

  // Project output
  logic         p_valid;
  logic         p_keep;
  logic         p_mark;
  logic [1:0]   p_tag;
  logic [3:0]   p_cls;
  logic [7:0]   p_conf;
  logic [21:0]  p_x;
  logic [21:0]  p_y;
  logic [21:0]  p_w;
  logic [26:0]  p_high;

  // Divide output
  logic         d_valid;
  logic         d_keep;
  logic         d_mark;
  logic [1:0]   d_tag;
  logic [3:0]   d_cls;
  logic [7:0]   d_conf;
  logic [10:0]  d_qx;
  logic [10:0]  d_qy;
  logic [1:0]   d_carry;

  // Grid status and retire
  logic         adv_next;
  logic         retire_valid;
  logic         retire_keep;
  logic         retire_mark;
  logic [1:0]   retire_tag;
  logic         grid_idle;
  logic         grid_ready;
  logic [31:0]  updates;
  logic [15:0]  drops;

  // Epoch control
  logic         scan_start;
  logic [31:0]  close_time;
  logic         close_timeout;
  logic         close_discard;
  logic         scan_done;
  logic         label_idle;
  logic [31:0]  epoch_time;
  logic [31:0]  epoch_index;
  logic [63:0]  discards;
  logic [7:0]   lift_latency;
  logic [3:0]   cam_busy;
  logic [3:0]   cam_active;
  logic         lane_hold;

  // Grid scan port
  logic         scan_req;
  logic         scan_we;
  logic [2:0]   scan_bank;
  logic [8:0]   scan_addr;
  logic         scan_rvalid;
  logic [63:0]  scan_rdata;

  // ==========================================================================
  // Camera buffers
  // ==========================================================================

  cam_in #(
    .DEPTH (CAM_FIFO_DEPTH)
  ) u_cam0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s_tdata     (cam0_tdata),
    .s_tuser     (cam0_tuser),
    .s_tlast     (cam0_tlast),
    .s_tvalid    (cam0_tvalid),
    .s_tready    (cam0_tready),
    .port_open   (grid_ready),
    .enable      (cam_enable[0]),
    .last_line   (last_line[8:0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[31:0]),
    .head_user   (head_user[0]),
    .head_last   (head_last[0]),
    .head_mark   (head_mark[0]),
    .pop         (pop[0]),
    .mark_accept (mark_accept[0])
  );

  cam_in #(
    .DEPTH (CAM_FIFO_DEPTH)
  ) u_cam1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s_tdata     (cam1_tdata),
    .s_tuser     (cam1_tuser),
    .s_tlast     (cam1_tlast),
    .s_tvalid    (cam1_tvalid),
    .s_tready    (cam1_tready),
    .port_open   (grid_ready),
    .enable      (cam_enable[1]),
    .last_line   (last_line[17:9]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[63:32]),
    .head_user   (head_user[1]),
    .head_last   (head_last[1]),
    .head_mark   (head_mark[1]),
    .pop         (pop[1]),
    .mark_accept (mark_accept[1])
  );

  cam_in #(
    .DEPTH (CAM_FIFO_DEPTH)
  ) u_cam2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s_tdata     (cam2_tdata),
    .s_tuser     (cam2_tuser),
    .s_tlast     (cam2_tlast),
    .s_tvalid    (cam2_tvalid),
    .s_tready    (cam2_tready),
    .port_open   (grid_ready),
    .enable      (cam_enable[2]),
    .last_line   (last_line[26:18]),
    .head_valid  (head_valid[2]),
    .head_data   (head_data[95:64]),
    .head_user   (head_user[2]),
    .head_last   (head_last[2]),
    .head_mark   (head_mark[2]),
    .pop         (pop[2]),
    .mark_accept (mark_accept[2])
  );

  cam_in #(
    .DEPTH (CAM_FIFO_DEPTH)
  ) u_cam3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s_tdata     (cam3_tdata),
    .s_tuser     (cam3_tuser),
    .s_tlast     (cam3_tlast),
    .s_tvalid    (cam3_tvalid),
    .s_tready    (cam3_tready),
    .port_open   (grid_ready),
    .enable      (cam_enable[3]),
    .last_line   (last_line[35:27]),
    .head_valid  (head_valid[3]),
    .head_data   (head_data[127:96]),
    .head_user   (head_user[3]),
    .head_last   (head_last[3]),
    .head_mark   (head_mark[3]),
    .pop         (pop[3]),
    .mark_accept (mark_accept[3])
  );

  // ==========================================================================
  // Lift path
  // ==========================================================================

  lane #(
    .DEPTH (CAM_FIFO_DEPTH)
  ) u_lane (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adv_next       (adv_next),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_user      (head_user),
    .head_last      (head_last),
    .head_mark      (head_mark),
    .pop            (pop),
    .mark_accept    (mark_accept),
    .cam_enable     (cam_enable),
    .line_period    (line_period),
    .epoch_base     (epoch_base),
    .epoch_period   (epoch_period),
    .epoch_write    (epoch_write),
    .timeout        (timeout),
    .retire_valid   (retire_valid),
    .retire_keep    (retire_keep),
    .retire_mark    (retire_mark),
    .retire_tag     (retire_tag),
    .grid_idle      (grid_idle),
    .scan_start     (scan_start),
    .close_time     (close_time),
    .close_timeout  (close_timeout),
    .close_discard  (close_discard),
    .scan_done      (scan_done),
    .label_idle     (label_idle),
    .l_valid        (l_valid),
    .l_keep         (l_keep),
    .l_mark         (l_mark),
    .l_tag          (l_tag),
    .l_cls          (l_cls),
    .l_conf         (l_conf),
    .l_u            (l_u),
    .l_v            (l_v),
    .l_fu           (l_fu),
    .l_fv           (l_fv),
    .l_ts           (l_ts),
    .l_line_product (l_line_product),
    .epoch_time     (epoch_time),
    .epoch_index    (epoch_index),
    .discards       (discards),
    .lift_latency   (lift_latency),
    .cam_busy       (cam_busy),
    .cam_active     (cam_active),
    .lane_hold      (lane_hold)
  );

  align u_align (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adv_next       (adv_next),
    .l_valid        (l_valid),
    .l_keep         (l_keep),
    .l_mark         (l_mark),
    .l_tag          (l_tag),
    .l_cls          (l_cls),
    .l_conf         (l_conf),
    .l_u            (l_u),
    .l_v            (l_v),
    .l_fu           (l_fu),
    .l_fv           (l_fv),
    .l_ts           (l_ts),
    .l_line_product (l_line_product),
    .latency        (latency),
    .epoch_time     (epoch_time),
    .a_valid        (a_valid),
    .a_keep         (a_keep),
    .a_mark         (a_mark),
    .a_tag          (a_tag),
    .a_cls          (a_cls),
    .a_conf         (a_conf),
    .a_up           (a_up),
    .a_vp           (a_vp)
  );

  project u_project (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .adv_next (adv_next),
    .a_valid  (a_valid),
    .a_keep   (a_keep),
    .a_mark   (a_mark),
    .a_tag    (a_tag),
    .a_cls    (a_cls),
    .a_conf   (a_conf),
    .a_up     (a_up),
    .a_vp     (a_vp),
    .h_uv     (h_uv),
    .h_c      (h_c),
    .p_valid  (p_valid),
    .p_keep   (p_keep),
    .p_mark   (p_mark),
    .p_tag    (p_tag),
    .p_cls    (p_cls),
    .p_conf   (p_conf),
    .p_x      (p_x),
    .p_y      (p_y),
    .p_w      (p_w),
    .p_high   (p_high)
  );

  divide u_divide (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .adv_next (adv_next),
    .p_valid  (p_valid),
    .p_keep   (p_keep),
    .p_mark   (p_mark),
    .p_tag    (p_tag),
    .p_cls    (p_cls),
    .p_conf   (p_conf),
    .p_x      (p_x),
    .p_y      (p_y),
    .p_w      (p_w),
    .p_high   (p_high),
    .d_valid  (d_valid),
    .d_keep   (d_keep),
    .d_mark   (d_mark),
    .d_tag    (d_tag),
    .d_cls    (d_cls),
    .d_conf   (d_conf),
    .d_qx     (d_qx),
    .d_qy     (d_qy),
    .d_carry  (d_carry)
  );

  // ==========================================================================
  // Grid and labeling
  // ==========================================================================

  grid u_grid (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .d_valid      (d_valid),
    .d_keep       (d_keep),
    .d_mark       (d_mark),
    .d_tag        (d_tag),
    .d_cls        (d_cls),
    .d_conf       (d_conf),
    .d_qx         (d_qx),
    .d_qy         (d_qy),
    .d_carry      (d_carry),
    .adv_next     (adv_next),
    .retire_valid (retire_valid),
    .retire_keep  (retire_keep),
    .retire_mark  (retire_mark),
    .retire_tag   (retire_tag),
    .grid_idle    (grid_idle),
    .grid_ready   (grid_ready),
    .updates      (updates),
    .drops        (drops),
    .scan_req     (scan_req),
    .scan_we      (scan_we),
    .scan_bank    (scan_bank),
    .scan_addr    (scan_addr),
    .scan_rvalid  (scan_rvalid),
    .scan_rdata   (scan_rdata)
  );

  label u_label (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_start    (scan_start),
    .close_time    (close_time),
    .close_timeout (close_timeout),
    .close_discard (close_discard),
    .threshold     (threshold),
    .scan_req      (scan_req),
    .scan_we       (scan_we),
    .scan_bank     (scan_bank),
    .scan_addr     (scan_addr),
    .scan_rvalid   (scan_rvalid),
    .scan_rdata    (scan_rdata),
    .scan_done     (scan_done),
    .label_idle    (label_idle),
    .obj_tdata     (obj_tdata),
    .obj_tlast     (obj_tlast),
    .obj_tvalid    (obj_tvalid),
    .obj_tready    (obj_tready)
  );

  // ==========================================================================
  // Registers and AXI4-Lite slave
  // ==========================================================================

  csr u_csr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .srst_n          (core_srst_n),
    .fabric_in_reset (fabric_in_reset),
    .x_req           (x_req),
    .x_we            (x_we),
    .x_addr          (x_addr),
    .x_wdata         (x_wdata),
    .x_ack           (x_ack),
    .x_err           (x_err),
    .x_rdata         (x_rdata),
    .cam_enable      (cam_enable),
    .latency         (latency),
    .line_period     (line_period),
    .last_line       (last_line),
    .h_uv            (h_uv),
    .h_c             (h_c),
    .epoch_base      (epoch_base),
    .epoch_period    (epoch_period),
    .epoch_write     (epoch_write),
    .timeout         (timeout),
    .threshold       (threshold),
    .grid_ready      (grid_ready),
    .lane_hold       (lane_hold),
    .label_idle      (label_idle),
    .cam_busy        (cam_busy),
    .cam_active      (cam_active),
    .epoch_index     (epoch_index),
    .updates         (updates),
    .lift_latency    (lift_latency),
    .drops           (drops),
    .discards        (discards)
  );

  axil_slave u_axil (
    .clk           (fabric_clk),
    .srst_n        (fabric_srst_n),
    .core_in_reset (core_in_reset),
    .awaddr        (csr_awaddr),
    .awvalid       (csr_awvalid),
    .awready       (csr_awready),
    .wdata         (csr_wdata),
    .wstrb         (csr_wstrb),
    .wvalid        (csr_wvalid),
    .wready        (csr_wready),
    .bresp         (csr_bresp),
    .bvalid        (csr_bvalid),
    .bready        (csr_bready),
    .araddr        (csr_araddr),
    .arvalid       (csr_arvalid),
    .arready       (csr_arready),
    .rdata         (csr_rdata),
    .rresp         (csr_rresp),
    .rvalid        (csr_rvalid),
    .rready        (csr_rready),
    .x_req         (x_req),
    .x_we          (x_we),
    .x_addr        (x_addr),
    .x_wdata       (x_wdata),
    .x_ack         (x_ack),
    .x_err         (x_err),
    .x_rdata       (x_rdata)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  passthru u_pt (
    .clk (core_clk),
    .d   (pt_in),
    .q   (pt_out)
  );

endmodule
