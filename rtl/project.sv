// ============================================================================
// project.sv                   Homography products and sums
// ============================================================================

module project (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adv_next,
  input  logic         a_valid,
  input  logic         a_keep,
  input  logic         a_mark,
  input  logic [1:0]   a_tag,
  input  logic [3:0]   a_cls,
  input  logic [7:0]   a_conf,
  input  logic [19:0]  a_up,
  input  logic [19:0]  a_vp,
  input  logic [383:0] h_uv,
  input  logic [239:0] h_c,
  output logic         p_valid,
  output logic         p_keep,
  output logic         p_mark,
  output logic [1:0]   p_tag,
  output logic [3:0]   p_cls,
  output logic [7:0]   p_conf,
  output logic [21:0]  p_x,
  output logic [21:0]  p_y,
  output logic [21:0]  p_w,
  output logic [26:0]  p_high
);

  // u' and v' are cut into a low, a middle and a signed top part. The low
  // and middle products are formed for each coefficient in stages 1 and 2.
  // Stage 2 also adds each row's two low products and its offset into a
  // base, and stage 3 adds the base, the middle and the top products.
  localparam int LOW    = 9;
  localparam int MID    = 9;
  localparam int TOP    = 20 - LOW - MID;
  localparam int LOW_W  = 16 + LOW;
  localparam int MID_W  = 16 + MID;
  localparam int BASE_W = LOW_W + 2;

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
  // Stage 1: low products
  // ==========================================================================

  // Coefficient k runs H00, H01, H10, H11, H20, H21, and even k multiply u'
  logic        [19:0]       operand [6];
  logic signed [15:0]       coefficient_1 [6];
  logic signed [LOW_W-1:0]  low_product [6];

  logic                     s1_valid;
  logic                     s1_keep;
  logic                     s1_mark;
  logic        [1:0]        s1_tag;
  logic [17:0] [1:0]        s1_tag_copy;
  logic        [3:0]        s1_cls;
  logic        [7:0]        s1_conf;
  logic        [19:LOW]     s1_up;
  logic        [19:LOW]     s1_vp;
  logic [5:0]  [LOW_W-1:0]  s1_low;

  // The incoming tag has one register upstream, so this select loads it with
  // all 96 coefficient bits.
  // The products, sums and the copied sign bits of u' and v' are reset, so
  // that the comparison of netlist and RTL, which checks them by simulation,
  // starts them equal.
  for (genvar k = 0; k < 6; k++) begin : g_low
    assign operand[k]       = (k % 2 == 0) ? a_up : a_vp;
    assign coefficient_1[k] = h_uv[a_tag*96 + k*16 +: 16];
    assign low_product[k]   = coefficient_1[k] * $signed({1'b0, operand[k][LOW-1:0]});

    always_ff @(posedge clk_stage[1] or negedge rst_n) begin
      if (!rst_n) begin
        s1_low[k] <= '0;
      end else begin
        s1_low[k] <= low_product[k];
      end
    end
  end

  always_ff @(posedge clk_stage[1] or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_keep  <= 1'b0;
      s1_mark  <= 1'b0;
      s1_up    <= '0;
      s1_vp    <= '0;
    end else begin
      s1_valid <= a_valid;
      s1_keep  <= a_keep;
      s1_mark  <= a_mark;
      s1_up    <= a_up[19:LOW];
      s1_vp    <= a_vp[19:LOW];
    end
  end

  always_ff @(posedge clk_stage[1] or negedge rst_n) begin
    if (!rst_n) begin
      s1_cls  <= '0;
      s1_conf <= '0;
    end else begin
      s1_cls  <= a_cls;
      s1_conf <= a_conf;
    end
  end

  // Tag copies for the stage 2 select, one for each coefficient half and
  // offset half, kept apart from the passed tag. They select the coefficients of the reset
  // products, so they take the reset too.
  (* keep *)
  always_ff @(posedge clk_stage[1] or negedge rst_n) begin
    if (!rst_n) begin
      s1_tag <= '0;
    end else begin
      s1_tag <= a_tag;
    end
  end

  for (genvar k = 0; k < 18; k++) begin : g_tag_1
    (* keep *)
    always_ff @(posedge clk_stage[1] or negedge rst_n) begin
      if (!rst_n) begin
        s1_tag_copy[k] <= '0;
      end else begin
        s1_tag_copy[k] <= a_tag;
      end
    end
  end

  // ==========================================================================
  // Stage 2: middle products and bases
  // ==========================================================================

  logic        [19:LOW]      operand_2 [6];
  logic signed [15:0]        coefficient_2 [6];
  logic signed [MID_W-1:0]   middle [6];
  logic signed [19:0]        offset [3];
  logic signed [BASE_W-1:0]  base [3];

  logic                      s2_valid;
  logic                      s2_keep;
  logic                      s2_mark;
  logic        [1:0]         s2_tag;
  logic [11:0] [1:0]         s2_tag_copy;
  logic        [3:0]         s2_cls;
  logic        [7:0]         s2_conf;
  logic signed [TOP-1:0]     s2_up;
  logic signed [TOP-1:0]     s2_vp;
  logic [5:0]  [MID_W-1:0]   s2_middle;
  logic [2:0]  [BASE_W-1:0]  s2_base;

  // Middle product, H x (u' div 2^9 mod 2^9), registered alone, so that the
  // carry of its add to the low product is resolved in the sums of stage 3
  for (genvar k = 0; k < 6; k++) begin : g_middle
    assign operand_2[k]     = (k % 2 == 0) ? s1_up : s1_vp;
    assign coefficient_2[k] = {h_uv[s1_tag_copy[2*k+1]*96 + k*16 + 8 +: 8],
                               h_uv[s1_tag_copy[2*k]*96 + k*16 +: 8]};
    assign middle[k]        = coefficient_2[k] * $signed({1'b0, operand_2[k][LOW+MID-1:LOW]});

    always_ff @(posedge clk_stage[2] or negedge rst_n) begin
      if (!rst_n) begin
        s2_middle[k] <= '0;
      end else begin
        s2_middle[k] <= middle[k];
      end
    end
  end

  // Base of row r: its two low products and its offset x 2^6, which stay
  // within 27 signed bits
  for (genvar r = 0; r < 3; r++) begin : g_base
    assign offset[r] = {h_c[s1_tag_copy[13+2*r]*60 + r*20 + 10 +: 10],
                        h_c[s1_tag_copy[12+2*r]*60 + r*20 +: 10]};
    assign base[r]   = BASE_W'($signed(s1_low[2*r]))
                     + BASE_W'($signed(s1_low[2*r+1]))
                     + (BASE_W'(offset[r]) <<< 6);

    always_ff @(posedge clk_stage[2] or negedge rst_n) begin
      if (!rst_n) begin
        s2_base[r] <= '0;
      end else begin
        s2_base[r] <= base[r];
      end
    end
  end

  always_ff @(posedge clk_stage[2] or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_keep  <= 1'b0;
      s2_mark  <= 1'b0;
      s2_up    <= '0;
      s2_vp    <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_keep  <= s1_keep;
      s2_mark  <= s1_mark;
      s2_up    <= s1_up[19:LOW+MID];
      s2_vp    <= s1_vp[19:LOW+MID];
    end
  end

  always_ff @(posedge clk_stage[2] or negedge rst_n) begin
    if (!rst_n) begin
      s2_cls  <= '0;
      s2_conf <= '0;
    end else begin
      s2_cls  <= s1_cls;
      s2_conf <= s1_conf;
    end
  end

  // Tag copies for the stage 3 select, one for each coefficient half, kept
  // apart from the passed tag, and reset as the stage 2 copies are
  (* keep *)
  always_ff @(posedge clk_stage[2] or negedge rst_n) begin
    if (!rst_n) begin
      s2_tag <= '0;
    end else begin
      s2_tag <= s1_tag;
    end
  end

  for (genvar k = 0; k < 12; k++) begin : g_tag_2
    (* keep *)
    always_ff @(posedge clk_stage[2] or negedge rst_n) begin
      if (!rst_n) begin
        s2_tag_copy[k] <= '0;
      end else begin
        s2_tag_copy[k] <= s1_tag;
      end
    end
  end

  // ==========================================================================
  // Stage 3: top products and sums
  // ==========================================================================

  // The exact sums span 37 bits. Their bits above the result go to divide
  // stage 1, which drops a pixel whose sum does not fit in 22 signed bits,
  // so that the check is not behind the carry chain here.
  logic signed [15:0] coefficient_3 [6];
  logic signed [36:0] total [3];

  logic               s3_valid;
  logic               s3_keep;
  logic               s3_mark;
  logic        [1:0]  s3_tag;
  logic        [3:0]  s3_cls;
  logic        [7:0]  s3_conf;
  logic [2:0]  [21:0] s3_result;
  logic [2:0]  [8:0]  s3_high;

  for (genvar k = 0; k < 6; k++) begin : g_select_3
    assign coefficient_3[k] = {h_uv[s2_tag_copy[2*k+1]*96 + k*16 + 8 +: 8],
                               h_uv[s2_tag_copy[2*k]*96 + k*16 +: 8]};
  end

  for (genvar r = 0; r < 3; r++) begin : g_total
    assign total[r]  = ((coefficient_3[2*r] * s2_up + coefficient_3[2*r+1] * s2_vp) <<< (LOW + MID))
                     + (37'($signed(s2_middle[2*r])) <<< LOW)
                     + (37'($signed(s2_middle[2*r+1])) <<< LOW)
                     + 37'($signed(s2_base[r]));

    always_ff @(posedge clk_stage[3] or negedge rst_n) begin
      if (!rst_n) begin
        s3_result[r] <= '0;
        s3_high[r]   <= '0;
      end else begin
        s3_result[r] <= total[r][27:6];
        s3_high[r]   <= total[r][36:28];
      end
    end
  end

  always_ff @(posedge clk_stage[3] or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_keep  <= 1'b0;
      s3_mark  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_keep  <= s2_keep;
      s3_mark  <= s2_mark;
    end
  end

  always_ff @(posedge clk_stage[3] or negedge rst_n) begin
    if (!rst_n) begin
      s3_tag  <= '0;
      s3_cls  <= '0;
      s3_conf <= '0;
    end else begin
      s3_tag  <= s2_tag;
      s3_cls  <= s2_cls;
      s3_conf <= s2_conf;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign p_valid = s3_valid;
  assign p_keep  = s3_keep;
  assign p_mark  = s3_mark;
  assign p_tag   = s3_tag;
  assign p_cls   = s3_cls;
  assign p_conf  = s3_conf;
  assign p_x     = s3_result[0];
  assign p_y     = s3_result[1];
  assign p_w     = s3_result[2];
  assign p_high  = s3_high;

endmodule
