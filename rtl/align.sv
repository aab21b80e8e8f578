// ============================================================================
// align.sv                     Moves each pixel along its flow to the epoch
// ============================================================================

module align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        adv_next,
  input  logic        l_valid,
  input  logic        l_keep,
  input  logic        l_mark,
  input  logic [1:0]  l_tag,
  input  logic [3:0]  l_cls,
  input  logic [7:0]  l_conf,
  input  logic [9:0]  l_u,
  input  logic [8:0]  l_v,
  input  logic [9:0]  l_fu,
  input  logic [9:0]  l_fv,
  input  logic [31:0] l_ts,
  input  logic [24:0] l_line_product,
  input  logic [79:0] latency,
  input  logic [31:0] epoch_time,
  output logic        a_valid,
  output logic        a_keep,
  output logic        a_mark,
  output logic [1:0]  a_tag,
  output logic [3:0]  a_cls,
  output logic [7:0]  a_conf,
  output logic [19:0] a_up,
  output logic [19:0] a_vp
);

  // dt is split at this bit between the two flow product stages
  localparam int SPLIT = 11;
  localparam int LOW_W = SPLIT + 10;

  // ==========================================================================
  // Advance enable copies
  // ==========================================================================

  logic       clk_free;
  logic [3:1] adv_q;
  logic [3:1] clk_stage;

  // The enable copies load in every cycle, so their gate is held open.
  clock_gate u_gate_free (
    .clk     (clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (clk_free)
  );

  for (genvar s = 1; s <= 3; s++) begin : g_stage

    (* keep *)
    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        adv_q[s] <= 1'b0;
      end else begin
        adv_q[s] <= adv_next;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (adv_q[s]),
      .test_en (scan_en),
      .gclk    (clk_stage[s])
    );

  end

  // ==========================================================================
  // Stage 1: line time and dt
  // ==========================================================================

  logic        [19:0] latency_camera;
  logic        [31:0] time_difference;
  logic               dt_in_range;
  logic signed [17:0] dt_limit;
  logic signed [17:0] dt;

  logic               s1_valid;
  logic               s1_keep;
  logic               s1_mark;
  logic        [1:0]  s1_tag;
  logic        [3:0]  s1_cls;
  logic        [7:0]  s1_conf;
  logic        [9:0]  s1_u;
  logic        [8:0]  s1_v;
  logic signed [9:0]  s1_fu;
  logic signed [9:0]  s1_fv;
  logic signed [17:0] s1_dt;

  // Latency select
  assign latency_camera = latency[l_tag*20 +: 20];

  // The epoch time changes only while the pipeline is empty, so dt is formed
  // here in one sum with the line time.
  assign time_difference = epoch_time
                         - l_ts
                         - {{12{latency_camera[19]}}, latency_camera}
                         - 32'(l_line_product >> 8);

  // Saturation to 18 bits
  assign dt_in_range = (time_difference[31:17] == {15{time_difference[31]}});

  assign dt_limit = time_difference[31] ? -18'sd131072 : 18'sd131071;
  assign dt       = dt_in_range ? time_difference[17:0] : dt_limit;

  // Every stage register takes the core reset, the operands of stage 3 too,
  // so that the comparison of netlist and RTL, which checks the products by
  // simulation, starts them equal: s3_up is loaded from s2 at the first
  // advance, before s2 has been written (sign-off check rtl, run full-5).
  always_ff @(posedge clk_stage[1] or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_keep  <= 1'b0;
      s1_mark  <= 1'b0;
      s1_dt    <= '0;
      s1_tag   <= '0;
      s1_cls   <= '0;
      s1_conf  <= '0;
      s1_u     <= '0;
      s1_v     <= '0;
      s1_fu    <= '0;
      s1_fv    <= '0;
    end else begin
      s1_valid <= l_valid;
      s1_keep  <= l_keep;
      s1_mark  <= l_mark;
      s1_dt    <= dt;
      s1_tag   <= l_tag;
      s1_cls   <= l_cls;
      s1_conf  <= l_conf;
      s1_u     <= l_u;
      s1_v     <= l_v;
      s1_fu    <= l_fu;
      s1_fv    <= l_fv;
    end
  end

  // ==========================================================================
  // Stage 2: flow products on the low part of dt
  // ==========================================================================

  logic signed [LOW_W-11:0] product_u_low;
  logic signed [LOW_W-11:0] product_v_low;

  logic                     s2_valid;
  logic                     s2_keep;
  logic                     s2_mark;
  logic        [1:0]        s2_tag;
  logic        [3:0]        s2_cls;
  logic        [7:0]        s2_conf;
  logic        [9:0]        s2_u;
  logic        [8:0]        s2_v;
  logic signed [9:0]        s2_fu;
  logic signed [9:0]        s2_fv;
  logic signed [17-SPLIT:0] s2_dt_high;
  logic signed [LOW_W-11:0] s2_product_u_low;
  logic signed [LOW_W-11:0] s2_product_v_low;

  // The low products are kept shifted right by 10, as they enter the sum.
  assign product_u_low = (LOW_W-10)'((LOW_W'(s1_fu) * LOW_W'($signed({1'b0, s1_dt[SPLIT-1:0]}))) >>> 10);
  assign product_v_low = (LOW_W-10)'((LOW_W'(s1_fv) * LOW_W'($signed({1'b0, s1_dt[SPLIT-1:0]}))) >>> 10);

  always_ff @(posedge clk_stage[2] or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_keep  <= 1'b0;
      s2_mark  <= 1'b0;
      s2_product_u_low <= '0;
      s2_product_v_low <= '0;
      s2_tag           <= '0;
      s2_cls           <= '0;
      s2_conf          <= '0;
      s2_u             <= '0;
      s2_v             <= '0;
      s2_fu            <= '0;
      s2_fv            <= '0;
      s2_dt_high       <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_keep  <= s1_keep;
      s2_mark  <= s1_mark;
      s2_product_u_low <= product_u_low;
      s2_product_v_low <= product_v_low;
      s2_tag           <= s1_tag;
      s2_cls           <= s1_cls;
      s2_conf          <= s1_conf;
      s2_u             <= s1_u;
      s2_v             <= s1_v;
      s2_fu            <= s1_fu;
      s2_fv            <= s1_fv;
      s2_dt_high       <= s1_dt[17:SPLIT];
    end
  end

  // ==========================================================================
  // Stage 3: u' and v'
  // ==========================================================================

  // The high product and the column are multiples of 2^10 ahead of the shift,
  // so the low product alone is shifted, and the sum is exact in 18 bits.
  logic signed [17:0] up_sum;
  logic signed [17:0] vp_sum;

  logic               s3_valid;
  logic               s3_keep;
  logic               s3_mark;
  logic        [1:0]  s3_tag;
  logic        [3:0]  s3_cls;
  logic        [7:0]  s3_conf;
  logic signed [17:0] s3_up;
  logic signed [17:0] s3_vp;

  assign up_sum = 18'((s2_fu * s2_dt_high) <<< (SPLIT - 10))
                + 18'(s2_product_u_low)
                + $signed({2'b00, s2_u, 6'd0});

  assign vp_sum = 18'((s2_fv * s2_dt_high) <<< (SPLIT - 10))
                + 18'(s2_product_v_low)
                + $signed({3'b000, s2_v, 6'd0});

  always_ff @(posedge clk_stage[3] or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_keep  <= 1'b0;
      s3_mark  <= 1'b0;
      s3_up    <= '0;
      s3_vp    <= '0;
      s3_tag   <= '0;
      s3_cls   <= '0;
      s3_conf  <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_keep  <= s2_keep;
      s3_mark  <= s2_mark;
      s3_up    <= up_sum;
      s3_vp    <= vp_sum;
      s3_tag   <= s2_tag;
      s3_cls   <= s2_cls;
      s3_conf  <= s2_conf;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign a_valid = s3_valid;
  assign a_keep  = s3_keep;
  assign a_mark  = s3_mark;
  assign a_tag   = s3_tag;
  assign a_cls   = s3_cls;
  assign a_conf  = s3_conf;
  assign a_up    = {{2{s3_up[17]}}, s3_up};
  assign a_vp    = {{2{s3_vp[17]}}, s3_vp};

endmodule
