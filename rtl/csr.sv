// ============================================================================
// csr.sv                       Calibration and status registers, core side
// ============================================================================

module csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         srst_n,
  input  logic         fabric_in_reset,
  input  logic         x_req,
  input  logic         x_we,
  input  logic [9:0]   x_addr,
  input  logic [31:0]  x_wdata,
  output logic         x_ack,
  output logic         x_err,
  output logic [31:0]  x_rdata,
  output logic [3:0]   cam_enable,
  output logic [79:0]  latency,
  output logic [63:0]  line_period,
  output logic [35:0]  last_line,
  output logic [383:0] h_uv,
  output logic [239:0] h_c,
  output logic [31:0]  epoch_base,
  output logic [31:0]  epoch_period,
  output logic         epoch_write,
  output logic [23:0]  timeout,
  output logic [7:0]   threshold,
  input  logic         grid_ready,
  input  logic         lane_hold,
  input  logic         label_idle,
  input  logic [3:0]   cam_busy,
  input  logic [3:0]   cam_active,
  input  logic [31:0]  epoch_index,
  input  logic [31:0]  updates,
  input  logic [7:0]   lift_latency,
  input  logic [15:0]  drops,
  input  logic [63:0]  discards
);

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================

  localparam logic [31:0] BLOCK_ID           = 32'h4256_0100;

  localparam logic [3:0]  REG_ID             = 4'h0;
  localparam logic [3:0]  REG_CAM_ENABLE     = 4'h1;
  localparam logic [3:0]  REG_STATUS         = 4'h2;
  localparam logic [3:0]  REG_EPOCH_BASE     = 4'h3;
  localparam logic [3:0]  REG_EPOCH_PERIOD   = 4'h4;
  localparam logic [3:0]  REG_TIMEOUT        = 4'h5;
  localparam logic [3:0]  REG_THRESHOLD      = 4'h6;
  localparam logic [3:0]  REG_EPOCH_INDEX    = 4'h7;
  localparam logic [3:0]  REG_UPDATES        = 4'h8;
  localparam logic [3:0]  REG_LIFT_LATENCY   = 4'h9;
  localparam logic [3:0]  REG_DROPS          = 4'hA;
  localparam logic [3:0]  REG_DISCARDS0      = 4'hC;
  localparam logic [3:0]  REG_DISCARDS1      = 4'hD;
  localparam logic [3:0]  REG_DISCARDS2      = 4'hE;
  localparam logic [3:0]  REG_DISCARDS3      = 4'hF;

  localparam logic [3:0]  CAL_LATENCY        = 4'h0;
  localparam logic [3:0]  CAL_LINE_PERIOD    = 4'h1;
  localparam logic [3:0]  CAL_LAST_LINE      = 4'h2;
  localparam logic [3:0]  CAL_H00            = 4'h3;
  localparam logic [3:0]  CAL_H01            = 4'h4;
  localparam logic [3:0]  CAL_H02            = 4'h5;
  localparam logic [3:0]  CAL_H10            = 4'h6;
  localparam logic [3:0]  CAL_H11            = 4'h7;
  localparam logic [3:0]  CAL_H12            = 4'h8;
  localparam logic [3:0]  CAL_H20            = 4'h9;
  localparam logic [3:0]  CAL_H21            = 4'hA;
  localparam logic [3:0]  CAL_H22            = 4'hB;

  localparam logic [31:0] EPOCH_PERIOD_RESET = 32'd33333;
  localparam logic [7:0]  THRESHOLD_RESET    = 8'd1;
  localparam logic [15:0] LINE_PERIOD_RESET  = 16'h5C80;
  localparam logic [8:0]  LAST_LINE_RESET    = 9'd359;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       global_hit;
  logic       camera_hit;
  logic [1:0] camera;
  logic [3:0] index;

  assign global_hit = (x_addr[9:4] == 6'd0);
  assign camera_hit = (x_addr[9:6] == 4'd1);
  assign camera     = x_addr[5:4];
  assign index      = x_addr[3:0];

  // Coefficient slots
  logic       coefficient_uv;
  logic       coefficient_c;
  logic [2:0] slot_uv;
  logic [1:0] slot_c;

  always_comb begin
    coefficient_uv = 1'b1;
    coefficient_c  = 1'b0;
    slot_uv        = 3'd0;
    slot_c         = 2'd0;
    case (index)
      CAL_H00: slot_uv = 3'd0;
      CAL_H01: slot_uv = 3'd1;
      CAL_H10: slot_uv = 3'd2;
      CAL_H11: slot_uv = 3'd3;
      CAL_H20: slot_uv = 3'd4;
      CAL_H21: slot_uv = 3'd5;
      CAL_H02: begin
        coefficient_uv = 1'b0;
        coefficient_c  = 1'b1;
        slot_c         = 2'd0;
      end
      CAL_H12: begin
        coefficient_uv = 1'b0;
        coefficient_c  = 1'b1;
        slot_c         = 2'd1;
      end
      CAL_H22: begin
        coefficient_uv = 1'b0;
        coefficient_c  = 1'b1;
        slot_c         = 2'd2;
      end
      default: coefficient_uv = 1'b0;
    endcase
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        read_hit;
  logic [31:0] read_data;
  logic [19:0] read_latency;
  logic [15:0] read_uv;
  logic [19:0] read_c;

  assign read_latency = latency[camera * 20 +: 20];
  assign read_uv      = h_uv[camera * 96 + slot_uv * 16 +: 16];
  assign read_c       = h_c[camera * 60 + slot_c * 20 +: 20];

  always_comb begin
    read_hit  = 1'b0;
    read_data = 32'd0;
    if (global_hit) begin
      read_hit = 1'b1;
      case (index)
        REG_ID:           read_data = BLOCK_ID;
        REG_CAM_ENABLE:   read_data = {28'd0, cam_enable};
        REG_STATUS:       read_data = {20'd0, cam_active, cam_busy, 1'b0, ~label_idle, lane_hold, grid_ready};
        REG_EPOCH_BASE:   read_data = epoch_base;
        REG_EPOCH_PERIOD: read_data = epoch_period;
        REG_TIMEOUT:      read_data = {8'd0, timeout};
        REG_THRESHOLD:    read_data = {24'd0, threshold};
        REG_EPOCH_INDEX:  read_data = epoch_index;
        REG_UPDATES:      read_data = updates;
        REG_LIFT_LATENCY: read_data = {24'd0, lift_latency};
        REG_DROPS:        read_data = {16'd0, drops};
        REG_DISCARDS0:    read_data = {16'd0, discards[15:0]};
        REG_DISCARDS1:    read_data = {16'd0, discards[31:16]};
        REG_DISCARDS2:    read_data = {16'd0, discards[47:32]};
        REG_DISCARDS3:    read_data = {16'd0, discards[63:48]};
        default:          read_hit  = 1'b0;
      endcase
    end else if (camera_hit) begin
      read_hit = 1'b1;
      case (index)
        CAL_LATENCY:     read_data = {{12{read_latency[19]}}, read_latency};
        CAL_LINE_PERIOD: read_data = {16'd0, line_period[camera * 16 +: 16]};
        CAL_LAST_LINE:   read_data = {23'd0, last_line[camera * 9 +: 9]};
        default: begin
          if (coefficient_uv) begin
            read_data = {{16{read_uv[15]}}, read_uv};
          end else if (coefficient_c) begin
            read_data = {{12{read_c[19]}}, read_c};
          end else begin
            read_hit = 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Write rules
  // ==========================================================================

  logic write_enable_reg;
  logic write_config;
  logic write_calibration;
  logic write_allowed;
  logic write_drained;

  assign write_enable_reg  = global_hit & (index == REG_CAM_ENABLE);
  assign write_config      = global_hit & (index >= REG_EPOCH_BASE) & (index <= REG_THRESHOLD);
  assign write_calibration = camera_hit & (index <= CAL_H22);

  always_comb begin
    write_allowed = 1'b0;
    write_drained = 1'b0;
    if (write_enable_reg) begin
      write_allowed = 1'b1;
      write_drained = 1'b1;
    end else if (write_config) begin
      write_allowed = (cam_enable == 4'd0);
      write_drained = (cam_busy == 4'd0) & label_idle;
    end else if (write_calibration) begin
      write_allowed = ~cam_enable[camera];
      write_drained = ~cam_busy[camera];
    end
  end

  // ==========================================================================
  // Crossing handshake
  // ==========================================================================

  logic request;
  logic respond;
  logic commit;

  // A refused write answers at once. An allowed one holds the request until
  // the affected pixels have left the pipeline. The datapath reset also
  // blocks a new request, because srst_n follows it two cycles late and an
  // access in that gap would be answered from registers held in reset.
  assign request = x_req & ~x_ack & ~fabric_in_reset & srst_n & rst_n;
  assign respond = request & (~x_we | ~write_allowed | write_drained);
  assign commit  = respond & x_we & write_allowed;

  // No asynchronous reset here, so the fabric side never sees an untimed edge.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      x_ack   <= 1'b0;
      x_err   <= 1'b0;
      x_rdata <= 32'd0;
    end else if (fabric_in_reset) begin
      x_ack   <= 1'b0;
    end else if (x_ack) begin
      x_ack   <= x_req;
    end else if (respond) begin
      x_ack   <= 1'b1;
      x_err   <= x_we ? ~write_allowed : ~read_hit;
      x_rdata <= x_we ? 32'd0 : read_data;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign epoch_write = commit & global_hit & ((index == REG_EPOCH_BASE) | (index == REG_EPOCH_PERIOD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_enable   <= 4'd0;
      epoch_base   <= 32'd0;
      epoch_period <= EPOCH_PERIOD_RESET;
      timeout      <= 24'd0;
      threshold    <= THRESHOLD_RESET;
    end else if (commit & global_hit) begin
      case (index)
        REG_CAM_ENABLE:   cam_enable   <= x_wdata[3:0];
        REG_EPOCH_BASE:   epoch_base   <= x_wdata;
        REG_EPOCH_PERIOD: epoch_period <= x_wdata;
        REG_TIMEOUT:      timeout      <= x_wdata[23:0];
        REG_THRESHOLD:    threshold    <= x_wdata[7:0];
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Camera calibration
  // ==========================================================================

  // One register set for each camera, written with constant indices
  for (genvar c = 0; c < 4; c++) begin : g_camera
    logic select;

    assign select = commit & camera_hit & (camera == c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        latency[c*20 +: 20]     <= 20'd0;
        line_period[c*16 +: 16] <= LINE_PERIOD_RESET;
        last_line[c*9 +: 9]     <= LAST_LINE_RESET;
      end else if (select) begin
        if (index == CAL_LATENCY) begin
          latency[c*20 +: 20] <= x_wdata[19:0];
        end
        if (index == CAL_LINE_PERIOD) begin
          line_period[c*16 +: 16] <= x_wdata[15:0];
        end
        if (index == CAL_LAST_LINE) begin
          last_line[c*9 +: 9] <= x_wdata[8:0];
        end
      end
    end

    for (genvar k = 0; k < 6; k++) begin : g_uv
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          h_uv[c*96 + k*16 +: 16] <= 16'd0;
        end else if (select & coefficient_uv & (slot_uv == k)) begin
          h_uv[c*96 + k*16 +: 16] <= x_wdata[15:0];
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_c
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          h_c[c*60 + k*20 +: 20] <= 20'd0;
        end else if (select & coefficient_c & (slot_c == k)) begin
          h_c[c*60 + k*20 +: 20] <= x_wdata[19:0];
        end
      end
    end
  end

endmodule
