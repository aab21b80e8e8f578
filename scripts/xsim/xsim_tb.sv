// ============================================================================
// xsim_tb.sv                   Four-state reset check of the netlist
// ============================================================================

`timescale 1ns/10ps

module xsim_tb;

  localparam real         CORE_HALF     = 4.35;
  localparam real         FABRIC_PERIOD = 17.4;
  localparam int          RESET_CYCLES  = 8;
  localparam int          READ_CYCLE    = 64;
  localparam int          READ_LIMIT    = 64;
  localparam logic [31:0] ID_VALUE      = 32'h42560100;

  // Outputs are judged from the seventh core edge after release. The slowest
  // path out of reset is the AXI4-Lite slave, behind two fabric_clk
  // synchronizer stages and its own synchronous reset (three fabric cycles).
  localparam int          SETTLE_CYCLES = 6;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic [31:0]  cam_tdata    = '0;
  logic         cam_tuser    = 1'b0;
  logic         cam_tlast    = 1'b0;
  logic         cam_tvalid   = 1'b0;
  wire          cam0_tready;
  wire          cam1_tready;
  wire          cam2_tready;
  wire          cam3_tready;

  logic [143:0] pt_in        = '0;
  wire  [143:0] pt_out;

  wire  [63:0]  obj_tdata;
  wire          obj_tlast;
  wire          obj_tvalid;
  logic         obj_tready   = 1'b1;

  logic [11:0]  csr_awaddr   = '0;
  logic         csr_awvalid  = 1'b0;
  wire          csr_awready;
  logic [31:0]  csr_wdata    = '0;
  logic [3:0]   csr_wstrb    = '0;
  logic         csr_wvalid   = 1'b0;
  wire          csr_wready;
  wire  [1:0]   csr_bresp;
  wire          csr_bvalid;
  logic         csr_bready   = 1'b1;
  logic [11:0]  csr_araddr   = '0;
  logic         csr_arvalid  = 1'b0;
  wire          csr_arready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_rvalid;
  logic         csr_rready   = 1'b1;

  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [7:0]   scan_in      = '0;
  wire  [7:0]   scan_out;

  bev_fusion dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .cam0_tdata   (cam_tdata),
    .cam0_tuser   (cam_tuser),
    .cam0_tlast   (cam_tlast),
    .cam0_tvalid  (cam_tvalid),
    .cam0_tready  (cam0_tready),
    .cam1_tdata   (cam_tdata),
    .cam1_tuser   (cam_tuser),
    .cam1_tlast   (cam_tlast),
    .cam1_tvalid  (cam_tvalid),
    .cam1_tready  (cam1_tready),
    .cam2_tdata   (cam_tdata),
    .cam2_tuser   (cam_tuser),
    .cam2_tlast   (cam_tlast),
    .cam2_tvalid  (cam_tvalid),
    .cam2_tready  (cam2_tready),
    .cam3_tdata   (cam_tdata),
    .cam3_tuser   (cam_tuser),
    .cam3_tlast   (cam_tlast),
    .cam3_tvalid  (cam_tvalid),
    .cam3_tready  (cam3_tready),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .obj_tdata    (obj_tdata),
    .obj_tlast    (obj_tlast),
    .obj_tvalid   (obj_tvalid),
    .obj_tready   (obj_tready),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_bresp    (csr_bresp),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one statement group, so their rising edges share
  // a time step as on the chip.
  always begin
    #(CORE_HALF);
    core_clk   = 1'b1;
    fabric_clk = ~fabric_clk;
    #(CORE_HALF);
    core_clk   = 1'b0;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 13;

  wire [CONTROLS-1:0] control_known;
  string              control_name  [CONTROLS];
  int                 unknown_edges [CONTROLS];
  realtime            first_unknown [CONTROLS];

  // A reduction XOR is X for any X or Z bit
  assign control_known[0]  = (^cam0_tready) !== 1'bx;
  assign control_known[1]  = (^cam1_tready) !== 1'bx;
  assign control_known[2]  = (^cam2_tready) !== 1'bx;
  assign control_known[3]  = (^cam3_tready) !== 1'bx;
  assign control_known[4]  = (^obj_tvalid)  !== 1'bx;
  assign control_known[5]  = (^obj_tlast)   !== 1'bx;
  assign control_known[6]  = (^csr_awready) !== 1'bx;
  assign control_known[7]  = (^csr_wready)  !== 1'bx;
  assign control_known[8]  = (^csr_bvalid)  !== 1'bx;
  assign control_known[9]  = (^csr_bresp)   !== 1'bx;
  assign control_known[10] = (^csr_arready) !== 1'bx;
  assign control_known[11] = (^csr_rvalid)  !== 1'bx;
  assign control_known[12] = (^csr_rresp)   !== 1'bx;

  initial begin
    control_name[0]  = "cam0_tready";
    control_name[1]  = "cam1_tready";
    control_name[2]  = "cam2_tready";
    control_name[3]  = "cam3_tready";
    control_name[4]  = "obj_tvalid";
    control_name[5]  = "obj_tlast";
    control_name[6]  = "csr_awready";
    control_name[7]  = "csr_wready";
    control_name[8]  = "csr_bvalid";
    control_name[9]  = "csr_bresp";
    control_name[10] = "csr_arready";
    control_name[11] = "csr_rvalid";
    control_name[12] = "csr_rresp";
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_edges[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  // ==========================================================================
  // Edge count and sampling
  // ==========================================================================

  int      run_cycles      = 1000;
  int      total_edges     = 0;
  int      release_edge    = -1;
  int      edge_count      = 0;
  int      judged_edges    = 0;
  int      last_unknown    = 0;
  int      tready_high     = -1;
  bit      released        = 1'b0;
  realtime release_time    = 0.0;

  always @(posedge core_clk) begin
    total_edges = total_edges + 1;
    if (control_known !== {CONTROLS{1'b1}})
      last_unknown = total_edges;
    if (released) begin
      edge_count = edge_count + 1;
      if (tready_high < 0 && {cam0_tready, cam1_tready, cam2_tready, cam3_tready} === 4'hF)
        tready_high = edge_count;
      if (edge_count > SETTLE_CYCLES) begin
        judged_edges = judged_edges + 1;
        for (int i = 0; i < CONTROLS; i++) begin
          if (!control_known[i]) begin
            if (unknown_edges[i] == 0)
              first_unknown[i] = $realtime;
            unknown_edges[i] = unknown_edges[i] + 1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reset and run
  // ==========================================================================

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    // Release 1 ns past the minimum length, away from every clock edge
    #(RESET_CYCLES * FABRIC_PERIOD + 1.0);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    release_edge = total_edges;
    released     = 1'b1;

    wait (edge_count == run_cycles);
    #1;
    report();
    $finish;
  end

  // ==========================================================================
  // ID register read
  // ==========================================================================

  bit          read_done  = 1'b0;
  logic [31:0] read_data  = 'x;
  logic [1:0]  read_resp  = 'x;
  int          read_wait  = 0;

  initial begin
    wait (released && edge_count >= READ_CYCLE);
    @(posedge fabric_clk);
    #1;
    csr_araddr  = 12'h000;
    csr_arvalid = 1'b1;

    while (!read_done && read_wait < READ_LIMIT) begin
      @(posedge fabric_clk);
      read_wait = read_wait + 1;
      if (csr_arvalid && csr_arready === 1'b1) begin
        #1;
        csr_arvalid = 1'b0;
      end else if (csr_rvalid === 1'b1) begin
        read_data = csr_rdata;
        read_resp = csr_rresp;
        read_done = 1'b1;
      end
    end
    csr_arvalid = 1'b0;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic int unknown_bits(input logic [143:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count = count + 1;
    return count;
  endfunction

  task automatic report();
    int failed    = 0;
    bit read_good = 1'b0;

    $display("Resets low for %.2f ns from time 0, released after core edge %0d", release_time, release_edge);
    $display("Control outputs judged at core edges %0d to %0d after release (%0d edges)",
             SETTLE_CYCLES + 1, edge_count, judged_edges);
    if (last_unknown < total_edges)
      $display("Every control output known from core edge %0d of %0d", last_unknown + 1, total_edges);
    else
      $display("A control output is unknown at the last core edge (%0d)", total_edges);
    if (tready_high > 0)
      $display("Camera tready all high from core edge %0d after release", tready_high);
    else
      $display("Camera tready not all high by core edge %0d after release", edge_count);
    $display("");

    $display("%-14s %14s %16s %6s", "output", "unknown edges", "first unknown", "end");
    $display("%-14s %14d %16s %6b", "cam0_tready", unknown_edges[0], when(0), cam0_tready);
    $display("%-14s %14d %16s %6b", "cam1_tready", unknown_edges[1], when(1), cam1_tready);
    $display("%-14s %14d %16s %6b", "cam2_tready", unknown_edges[2], when(2), cam2_tready);
    $display("%-14s %14d %16s %6b", "cam3_tready", unknown_edges[3], when(3), cam3_tready);
    $display("%-14s %14d %16s %6b", "obj_tvalid", unknown_edges[4], when(4), obj_tvalid);
    $display("%-14s %14d %16s %6b", "obj_tlast", unknown_edges[5], when(5), obj_tlast);
    $display("%-14s %14d %16s %6b", "csr_awready", unknown_edges[6], when(6), csr_awready);
    $display("%-14s %14d %16s %6b", "csr_wready", unknown_edges[7], when(7), csr_wready);
    $display("%-14s %14d %16s %6b", "csr_bvalid", unknown_edges[8], when(8), csr_bvalid);
    $display("%-14s %14d %16s %6b", "csr_bresp", unknown_edges[9], when(9), csr_bresp);
    $display("%-14s %14d %16s %6b", "csr_arready", unknown_edges[10], when(10), csr_arready);
    $display("%-14s %14d %16s %6b", "csr_rvalid", unknown_edges[11], when(11), csr_rvalid);
    $display("%-14s %14d %16s %6b", "csr_rresp", unknown_edges[12], when(12), csr_rresp);
    $display("");

    // Data outputs are reported only
    $display("Unknown bits of the data outputs at the last edge:");
    $display("  obj_tdata  %3d of 64",  unknown_bits(obj_tdata, 64));
    $display("  csr_rdata  %3d of 32",  unknown_bits(csr_rdata, 32));
    $display("  pt_out     %3d of 144", unknown_bits(pt_out, 144));
    $display("  scan_out   %3d of 8",   unknown_bits(scan_out, 8));
    $display("");

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_edges[i] > 0) begin
        failed = failed + 1;
        $display("FAIL %s: unknown at %0d of %0d core edges after reset settled, first at %.2f ns",
                 control_name[i], unknown_edges[i], judged_edges, first_unknown[i]);
      end
    end

    read_good = read_done && read_data === ID_VALUE && read_resp === 2'b00;
    if (!read_done)
      $display("FAIL id_read: no read response within %0d fabric cycles", READ_LIMIT);
    else if (!read_good)
      $display("FAIL id_read: ID read 0x%h with response %b, expected 0x%h with OKAY",
               read_data, read_resp, ID_VALUE);
    else
      $display("PASS id_read: ID read 0x%h with OKAY", read_data);

    if (failed > 0)
      $display("FAIL xsim: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    else if (!read_good)
      $display("FAIL xsim: control outputs known, ID read bad");
    else
      $display("PASS xsim: %0d control outputs known at all %0d core edges after reset settled, ID read good",
               CONTROLS, judged_edges);
  endtask

  function automatic string when(input int index);
    if (unknown_edges[index] == 0)
      return "-";
    return $sformatf("%.2f ns", first_unknown[index]);
  endfunction

endmodule
