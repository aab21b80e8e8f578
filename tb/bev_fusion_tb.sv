// ============================================================================
// bev_fusion_tb.sv             Self-checking top-level testbench of bev_fusion
// ============================================================================

`timescale 1ns/1ps

module bev_fusion_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STIM_WORDS   = 1 << 21;
  localparam int EXPECT_WORDS = 1 << 16;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CAM_ENABLE   = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_EPOCH_BASE   = 12'h00C;
  localparam logic [11:0] REG_EPOCH_PERIOD = 12'h010;
  localparam logic [11:0] REG_TIMEOUT      = 12'h014;
  localparam logic [11:0] REG_THRESHOLD    = 12'h018;
  localparam logic [11:0] REG_EPOCH_INDEX  = 12'h01C;
  localparam logic [11:0] REG_UPDATES      = 12'h020;
  localparam logic [11:0] REG_LIFT_LATENCY = 12'h024;
  localparam logic [11:0] REG_DROPS        = 12'h028;
  localparam logic [11:0] REG_DISCARDS0    = 12'h030;

  localparam logic [11:0] CAL_LATENCY      = 12'h00;
  localparam logic [11:0] CAL_LINE_PERIOD  = 12'h04;
  localparam logic [11:0] CAL_LAST_LINE    = 12'h08;
  localparam logic [11:0] CAL_H00          = 12'h0C;
  localparam logic [11:0] CAL_H01          = 12'h10;
  localparam logic [11:0] CAL_H02          = 12'h14;
  localparam logic [11:0] CAL_H10          = 12'h18;
  localparam logic [11:0] CAL_H11          = 12'h1C;
  localparam logic [11:0] CAL_H12          = 12'h20;
  localparam logic [11:0] CAL_H22          = 12'h2C;

  localparam logic [31:0] ID_VALUE         = 32'h4256_0100;
  localparam logic [1:0]  OKAY             = 2'd0;
  localparam logic [1:0]  SLVERR           = 2'd2;

  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int RESET_SYNC_STAGES   = 2;
  localparam int GRID_CLEAR_CYCLES   = 512;
  localparam int READY_RISE_LIMIT    = 600;
  localparam int LIFT_LATENCY_SPEC   = 17;
  localparam int LIFT_LATENCY_LIMIT  = 24;
  localparam int STALL_LIMIT         = 200000;

  // transfer outcome
  localparam int XFER_DONE     = 0;
  localparam int XFER_DROPPED  = 1;
  localparam int XFER_TIMEOUT  = 2;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real         period_ns       = 8.70;
  real         skew_ns         = 1.0;
  string       test_name       = "cases";
  string       case_list       = "";
  string       case_dir        = "tests/cases";
  int unsigned seed            = 1;
  int unsigned window_cycles   = 40000;
  int unsigned watchdog_cycles = 1500000;
  bit          ready_random    = 1'b0;
  bit          gaps_random     = 1'b0;
  bit          axi_random      = 1'b0;
  bit          verbose         = 1'b0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         test_mode    = 1'b0;

  logic [31:0]  cam_tdata  [4];
  logic         cam_tuser  [4];
  logic         cam_tlast  [4];
  logic         cam_tvalid [4];
  logic         cam_tready [4];

  logic [143:0] pt_in = '0;
  logic [143:0] pt_out;

  logic [63:0]  obj_tdata;
  logic         obj_tlast;
  logic         obj_tvalid;
  logic         obj_tready = 1'b1;

  logic [11:0]  csr_awaddr  = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata   = '0;
  logic [3:0]   csr_wstrb   = '0;
  logic         csr_wvalid  = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready  = 1'b0;
  logic [11:0]  csr_araddr  = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready  = 1'b0;

  logic [7:0]   scan_out;

  initial begin
    for (int c = 0; c < 4; c++) begin
      cam_tdata[c]  = '0;
      cam_tuser[c]  = 1'b0;
      cam_tlast[c]  = 1'b0;
      cam_tvalid[c] = 1'b0;
    end
  end

  bev_fusion dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .cam0_tdata   (cam_tdata[0]),
    .cam0_tuser   (cam_tuser[0]),
    .cam0_tlast   (cam_tlast[0]),
    .cam0_tvalid  (cam_tvalid[0]),
    .cam0_tready  (cam_tready[0]),
    .cam1_tdata   (cam_tdata[1]),
    .cam1_tuser   (cam_tuser[1]),
    .cam1_tlast   (cam_tlast[1]),
    .cam1_tvalid  (cam_tvalid[1]),
    .cam1_tready  (cam_tready[1]),
    .cam2_tdata   (cam_tdata[2]),
    .cam2_tuser   (cam_tuser[2]),
    .cam2_tlast   (cam_tlast[2]),
    .cam2_tvalid  (cam_tvalid[2]),
    .cam2_tready  (cam_tready[2]),
    .cam3_tdata   (cam_tdata[3]),
    .cam3_tuser   (cam_tuser[3]),
    .cam3_tlast   (cam_tlast[3]),
    .cam3_tvalid  (cam_tvalid[3]),
    .cam3_tready  (cam_tready[3]),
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
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int unsigned cycle      = 0;
  int unsigned fail_count = 0;
  string       context_name = "start";

  task automatic fail(input string reason);
    fail_count++;
    $display("BENCH FAIL [%s] cycle %0d: %s", context_name, cycle, reason);
    $error("%s", reason);
    if (fail_count >= 20) begin
      $display("BENCH FAIL too many failed checks");
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  // Both clocks rise together, fabric_clk on every second core_clk edge.
  initial begin : clock_generator
    real half_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    half_ns = period_ns / 2.0;
    skew_ns = period_ns / 8.0;
    #(half_ns);
    forever begin
      core_clk   = 1'b1;
      fabric_clk = 1'b1;
      #(half_ns);
      core_clk   = 1'b0;
      #(half_ns);
      core_clk   = 1'b1;
      fabric_clk = 1'b0;
      #(half_ns);
      core_clk   = 1'b0;
      #(half_ns);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d core cycles, %0d pixels accepted, %0d records received",
                     watchdog_cycles, pixels_total(), records_received));
      finish_run();
    end
  end

  // Inputs change one eighth of a period after a core edge, resets a quarter
  // period after it, and every output is sampled at the falling core edge.
  // No bench event then coincides with a clock edge, also in a netlist whose
  // clock tree has zero-delay buffers.
  task automatic core_step();
    @(posedge core_clk);
    #(skew_ns);
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(skew_ns);
  endtask

  task automatic reset_step();
    @(posedge core_clk);
    #(2.0 * skew_ns);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit checks_armed = 1'b0;

  // Each reset is held for exactly the given number of fabric cycles,
  // counted in core cycles from a core edge of either phase.
  task automatic pulse_reset(input bit core, input bit fabric, input int fabric_cycles);
    reset_step();
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    repeat (2 * fabric_cycles) @(posedge core_clk);
    #(2.0 * skew_ns);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // Reset both domains at the minimum length and wait for the grid clear.
  // Beats left from earlier traffic are dropped while tready is still low.
  task automatic restart();
    pulse_reset(1'b1, 1'b1, RESET_FABRIC_CYCLES);
    flush_cameras();
    checks_armed = 1'b1;
    clear_counts();
    wait_grid_ready();
  endtask

  task automatic wait_grid_ready();
    int waited = 0;
    while (!(cam_tready[0] && cam_tready[1] && cam_tready[2] && cam_tready[3])) begin
      core_step();
      waited++;
      if (waited > 4 * READY_RISE_LIMIT) begin
        fail("camera ports never became ready after reset");
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset monitor, core domain
  // --------------------------------------------------------------------------

  int unsigned edges_after_release = 0;
  bit          ready_rise_pending  = 1'b0;

  initial begin : core_reset_monitor
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        if (checks_armed) begin
          for (int c = 0; c < 4; c++) begin
            if (cam_tready[c]) begin
              fail($sformatf("cam%0d_tready high during core reset", c));
            end
          end
          if (obj_tvalid) begin
            fail("obj_tvalid high during core reset");
          end
        end
        edges_after_release = 0;
        ready_rise_pending  = 1'b1;
      end else if (ready_rise_pending) begin
        edges_after_release++;
        if (cam_tready[0] || cam_tready[1] || cam_tready[2] || cam_tready[3]) begin
          ready_rise_pending = 1'b0;
          if (edges_after_release <= GRID_CLEAR_CYCLES) begin
            fail($sformatf("camera tready rose %0d cycles after core reset, before the grid clear",
                           edges_after_release));
          end
        end else if (edges_after_release > READY_RISE_LIMIT) begin
          ready_rise_pending = 1'b0;
          fail($sformatf("camera tready still low %0d cycles after core reset", READY_RISE_LIMIT));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset monitor, register port
  // --------------------------------------------------------------------------

  // The slave sees the core reset through two fabric stages and may register
  // its ready, so handshakes at the first three fabric edges after the
  // assertion are allowed and every later one fails.
  int unsigned fabric_edges_in_core_reset = 0;

  initial begin : axi_reset_monitor
    forever begin
      @(negedge core_clk);
      if (!fabric_clk) begin
        if (checks_armed && !core_rst_n && fabric_edges_in_core_reset >= 3) begin
          if (csr_awvalid && csr_awready) fail("write address accepted during core reset");
          if (csr_wvalid && csr_wready) fail("write data accepted during core reset");
          if (csr_arvalid && csr_arready) fail("read address accepted during core reset");
        end
        @(posedge fabric_clk);
        fabric_edges_in_core_reset = core_rst_n ? 0 : fabric_edges_in_core_reset + 1;
      end
    end
  end

  // ==========================================================================
  // Pass-through check
  // ==========================================================================

  // pt_in changes in every cycle and pt_out is compared with the value that
  // was presented two core edges earlier, resets or not.
  int unsigned pt_checks = 0;

  initial begin : passthrough_check
    logic [143:0] older;
    logic [143:0] old;
    int           samples;
    older   = '0;
    old     = '0;
    samples = 0;
    forever begin
      @(negedge core_clk);
      if (samples >= 2) begin
        pt_checks++;
        if (pt_out !== older) begin
          fail($sformatf("pt_out %h, expected pt_in of two cycles before %h", pt_out, older));
        end
      end
      older = old;
      old   = pt_in;
      if (samples < 2) samples++;
      core_step();
      pt_in = {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
    end
  end

  // ==========================================================================
  // Camera drivers
  // ==========================================================================

  logic [33:0] cam_queue [4][$];
  int unsigned beats_accepted [4];
  int unsigned pixels_accepted [4];
  int unsigned last_accept_cycle [4];
  bit          cam_flush = 1'b0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      beats_accepted[c]    = 0;
      pixels_accepted[c]   = 0;
      last_accept_cycle[c] = 0;
    end
  end

  function automatic void clear_counts();
    for (int c = 0; c < 4; c++) begin
      beats_accepted[c]  = 0;
      pixels_accepted[c] = 0;
    end
    records_received = 0;
  endfunction

  function automatic bit cameras_idle();
    for (int c = 0; c < 4; c++) begin
      if (cam_queue[c].size() != 0 || cam_tvalid[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int unsigned pixels_total();
    return pixels_accepted[0] + pixels_accepted[1] + pixels_accepted[2] + pixels_accepted[3];
  endfunction

  // A queued beat stays on the port until tready takes it.
  initial begin : camera_drivers
    bit fire [4];
    forever begin
      @(negedge core_clk);
      for (int c = 0; c < 4; c++) begin
        fire[c] = cam_tvalid[c] && cam_tready[c];
      end
      core_step();
      for (int c = 0; c < 4; c++) begin
        if (fire[c]) begin
          if (!cam_tuser[c]) pixels_accepted[c]++;
          beats_accepted[c]++;
          last_accept_cycle[c] = cycle;
          void'(cam_queue[c].pop_front());
        end
        if (cam_flush) begin
          cam_queue[c].delete();
        end
        if (cam_queue[c].size() != 0 && (cam_tvalid[c] || !gaps_random || $urandom_range(3) != 0)) begin
          {cam_tuser[c], cam_tlast[c], cam_tdata[c]} = cam_queue[c][0];
          cam_tvalid[c] = 1'b1;
        end else begin
          cam_tvalid[c] = 1'b0;
        end
      end
      cam_flush = 1'b0;
    end
  end

  task automatic flush_cameras();
    cam_flush = 1'b1;
    while (cam_flush) @(posedge core_clk);
  endtask

  function automatic logic [33:0] pixel_beat(input logic [3:0] cls, input logic [7:0] conf,
                                             input logic [9:0] fu, input logic [9:0] fv,
                                             input logic last);
    return {1'b0, last, fv, fu, conf, cls};
  endfunction

  // ==========================================================================
  // Object stream monitor
  // ==========================================================================

  logic [63:0] expect_q [$];
  bit          compare_on       = 1'b0;
  int unsigned records_received = 0;
  int unsigned objects_left     = 0;
  bit          in_packet        = 1'b0;
  bit          sink_stalled     = 1'b0;

  task automatic take_record(input logic [63:0] data, input logic last);
    bit          expected_last;
    logic [63:0] expected;
    records_received++;
    if (data[63]) begin
      if (in_packet) begin
        fail($sformatf("header %h while %0d objects of the previous epoch are missing", data, objects_left));
      end
      if (data[62:43] != '0) fail($sformatf("header %h has reserved bits set", data));
      if (data[39:32] > 8'd254) fail($sformatf("header %h counts more than 254 objects", data));
      objects_left = 32'(data[39:32]);
    end else begin
      if (!in_packet) begin
        fail($sformatf("object record %h outside an epoch packet", data));
      end else begin
        objects_left--;
      end
      if (data[62:58] != '0) fail($sformatf("object %h has reserved bits set", data));
    end
    in_packet     = (objects_left != 0);
    expected_last = !in_packet;
    if (last !== expected_last) begin
      fail($sformatf("record %0d (%h) has obj_tlast %b, expected %b", records_received, data, last, expected_last));
    end
    if (compare_on) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("unexpected record %0d: %h", records_received, data));
      end else begin
        expected = expect_q.pop_front();
        if (data !== expected) begin
          fail($sformatf("record %0d: got %h, expected %h", records_received, data, expected));
        end
      end
    end
  endtask

  initial begin : object_monitor
    bit          stalled;
    logic [63:0] stalled_data;
    logic        stalled_last;
    stalled      = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        stalled      = 1'b0;
        in_packet    = 1'b0;
        objects_left = 0;
      end else if (checks_armed) begin
        if (stalled) begin
          if (!obj_tvalid) begin
            fail("obj_tvalid fell before obj_tready took the record");
          end else if (obj_tdata !== stalled_data || obj_tlast !== stalled_last) begin
            fail($sformatf("record changed under back-pressure: %h to %h", stalled_data, obj_tdata));
          end
        end
        stalled = obj_tvalid && !obj_tready;
        stalled_data = obj_tdata;
        stalled_last = obj_tlast;
        if (obj_tvalid && obj_tready) begin
          if (verbose) $display("%0d: record %h last %b", cycle, obj_tdata, obj_tlast);
          take_record(obj_tdata, obj_tlast);
        end
      end
      core_step();
      if (sink_stalled) begin
        obj_tready = 1'b0;
      end else begin
        obj_tready = ready_random ? ($urandom_range(3) != 0) : 1'b1;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int          xfer_status        = XFER_DONE;
  logic [1:0]  xfer_resp          = OKAY;
  logic [31:0] xfer_rdata         = '0;
  realtime     xfer_accept_time   = -1.0;
  realtime     xfer_response_time = -1.0;
  int unsigned xfer_issue_cycle   = 0;
  int unsigned xfer_response_cycle = 0;
  bit          bus_busy           = 1'b0;

  task automatic bus_acquire();
    while (bus_busy) @(posedge fabric_clk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  function automatic logic response_ready();
    return axi_random ? logic'($urandom_range(1)) : 1'b1;
  endfunction

  // The transfer starts at the time of the call, which must lie between
  // clock edges. A fabric reset drops it at once, as it would a real master.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit         address_done  = 1'b0;
    bit         data_done     = 1'b0;
    bit         fire_address;
    bit         fire_data;
    bit         fire_response;
    bit         response_held = 1'b0;
    logic [1:0] held_resp     = OKAY;
    logic [1:0] sampled_resp;
    int         waited        = 0;
    xfer_accept_time   = -1.0;
    xfer_response_time = -1.0;
    xfer_issue_cycle   = cycle;
    if (!fabric_rst_n) begin
      xfer_status = XFER_DROPPED;
      return;
    end
    csr_awaddr  = address;
    csr_awvalid = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = strobe;
    csr_wvalid  = 1'b1;
    csr_bready  = response_ready();
    forever begin
      @(negedge core_clk or negedge fabric_rst_n);
      if (!fabric_rst_n) begin
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        csr_bready  = 1'b0;
        xfer_status = XFER_DROPPED;
        return;
      end
      if (!fabric_clk) begin
        fire_address  = csr_awvalid && csr_awready;
        fire_data     = csr_wvalid && csr_wready;
        fire_response = csr_bvalid && csr_bready;
        sampled_resp  = csr_bresp;
        if (csr_bvalid && !(address_done && data_done)) begin
          fail($sformatf("bvalid before the write to %h was accepted", address));
        end
        if (response_held && (!csr_bvalid || csr_bresp !== held_resp)) begin
          fail("write response changed before bready");
        end
        response_held = csr_bvalid && !csr_bready;
        held_resp     = csr_bresp;
        @(posedge fabric_clk);
        if (fire_address) address_done = 1'b1;
        if (fire_data) data_done = 1'b1;
        if (address_done && data_done && xfer_accept_time < 0.0) begin
          xfer_accept_time = $realtime;
        end
        if (fire_response) begin
          xfer_resp          = sampled_resp;
          xfer_response_time = $realtime;
        end
        #(skew_ns);
        csr_awvalid = !address_done;
        csr_wvalid  = !data_done;
        if (fire_response) begin
          xfer_response_cycle = cycle;
          csr_bready  = 1'b0;
          xfer_status = XFER_DONE;
          return;
        end
        csr_bready = response_ready();
        waited++;
        if (waited > 4000) begin
          csr_awvalid = 1'b0;
          csr_wvalid  = 1'b0;
          csr_bready  = 1'b0;
          xfer_status = XFER_TIMEOUT;
          return;
        end
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit          address_done  = 1'b0;
    bit          fire_address;
    bit          fire_response;
    bit          response_held = 1'b0;
    logic [33:0] held          = '0;
    logic [1:0]  sampled_resp;
    logic [31:0] sampled_data;
    int          waited        = 0;
    xfer_accept_time   = -1.0;
    xfer_response_time = -1.0;
    xfer_issue_cycle   = cycle;
    if (!fabric_rst_n) begin
      xfer_status = XFER_DROPPED;
      return;
    end
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    csr_rready  = response_ready();
    forever begin
      @(negedge core_clk or negedge fabric_rst_n);
      if (!fabric_rst_n) begin
        csr_arvalid = 1'b0;
        csr_rready  = 1'b0;
        xfer_status = XFER_DROPPED;
        return;
      end
      if (!fabric_clk) begin
        fire_address  = csr_arvalid && csr_arready;
        fire_response = csr_rvalid && csr_rready;
        sampled_resp  = csr_rresp;
        sampled_data  = csr_rdata;
        if (csr_rvalid && !address_done) begin
          fail($sformatf("rvalid before the read of %h was accepted", address));
        end
        if (response_held && (!csr_rvalid || {csr_rresp, csr_rdata} !== held)) begin
          fail("read response changed before rready");
        end
        response_held = csr_rvalid && !csr_rready;
        held          = {csr_rresp, csr_rdata};
        @(posedge fabric_clk);
        if (fire_address) begin
          address_done     = 1'b1;
          xfer_accept_time = $realtime;
        end
        if (fire_response) begin
          xfer_resp          = sampled_resp;
          xfer_rdata         = sampled_data;
          xfer_response_time = $realtime;
        end
        #(skew_ns);
        csr_arvalid = !address_done;
        if (fire_response) begin
          xfer_response_cycle = cycle;
          csr_rready  = 1'b0;
          xfer_status = XFER_DONE;
          return;
        end
        csr_rready = response_ready();
        waited++;
        if (waited > 4000) begin
          csr_arvalid = 1'b0;
          csr_rready  = 1'b0;
          xfer_status = XFER_TIMEOUT;
          return;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checked register accesses
  // --------------------------------------------------------------------------

  bit case_abort = 1'b0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected_resp);
    bus_acquire();
    fabric_step();
    axi_write(address, data, 4'hF);
    bus_release();
    if (verbose) $display("%0d: write %h to %h, response %0d", cycle, data, address, xfer_resp);
    if (case_abort) return;
    if (xfer_status != XFER_DONE) begin
      fail($sformatf("write %h to %h got no response", data, address));
    end else if (xfer_resp !== expected_resp) begin
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, xfer_resp, expected_resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bus_acquire();
    fabric_step();
    axi_read(address);
    bus_release();
    if (verbose) $display("%0d: read %h from %h, response %0d", cycle, xfer_rdata, address, xfer_resp);
    data = xfer_rdata;
    resp = xfer_resp;
    if (case_abort) return;
    if (xfer_status != XFER_DONE) begin
      fail($sformatf("read of %h got no response", address));
      resp = 2'bxx;
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected_data,
                           input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    reg_read(address, data, resp);
    if (case_abort) return;
    if (resp !== expected_resp || data !== expected_data) begin
      fail($sformatf("read of %h: %h response %0d, expected %h response %0d",
                     address, data, resp, expected_data, expected_resp));
    end
  endtask

  function automatic logic [11:0] camera_reg(input int camera, input logic [11:0] offset);
    return 12'h100 + 12'(camera) * 12'h40 + offset;
  endfunction

  // ==========================================================================
  // Case driver
  // ==========================================================================

  logic [63:0] stim_mem   [STIM_WORDS];
  logic [63:0] expect_mem [EXPECT_WORDS];
  int unsigned case_pixels   = 0;
  int unsigned case_expected = 0;
  int unsigned case_start_cycle = 0;
  bit          case_running  = 1'b0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Returns 0 when a file is missing or malformed.
  task automatic load_case(input string name, output bit ok);
    string       stim_path;
    string       expect_path;
    int unsigned index;
    bit          ended;
    ok          = 1'b0;
    stim_path   = {case_dir, "/", name, "/stim.hex"};
    expect_path = {case_dir, "/", name, "/expect.hex"};
    if (!file_exists(stim_path)) begin
      fail($sformatf("case file %s is missing", stim_path));
      return;
    end
    if (!file_exists(expect_path)) begin
      fail($sformatf("case file %s is missing", expect_path));
      return;
    end
    for (int i = 0; i < STIM_WORDS; i++) stim_mem[i] = '0;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_mem[i] = '0;
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);

    // stimulus ends with command F
    ended       = 1'b0;
    case_pixels = 0;
    for (int i = 0; i < STIM_WORDS; i++) begin
      if (stim_mem[i][63:60] == 4'hF) begin
        ended = 1'b1;
        break;
      end
      if (stim_mem[i][63:60] == 4'h2 && !stim_mem[i][49]) case_pixels++;
    end
    if (!ended) begin
      fail($sformatf("%s has no end command", stim_path));
      return;
    end

    // every epoch packet is a header and its count of objects
    index = 0;
    while (index < EXPECT_WORDS && expect_mem[index][63]) begin
      index += 1 + int'(expect_mem[index][39:32]);
    end
    if (index >= EXPECT_WORDS) begin
      fail($sformatf("%s does not fit the bench", expect_path));
      return;
    end
    case_expected = index;
    ok = 1'b1;
  endtask

  task automatic wait_until_idle(input string what);
    int unsigned progress;
    int unsigned still;
    progress = beats_accepted[0] + beats_accepted[1] + beats_accepted[2] + beats_accepted[3];
    still    = 0;
    while (!cameras_idle() && !case_abort) begin
      core_step();
      if (beats_accepted[0] + beats_accepted[1] + beats_accepted[2] + beats_accepted[3] != progress) begin
        progress = beats_accepted[0] + beats_accepted[1] + beats_accepted[2] + beats_accepted[3];
        still    = 0;
      end else begin
        still++;
      end
      if (still > STALL_LIMIT) begin
        fail($sformatf("%s: camera queues stalled with %0d, %0d, %0d, %0d beats left", what,
                       cam_queue[0].size(), cam_queue[1].size(), cam_queue[2].size(), cam_queue[3].size()));
        return;
      end
    end
  endtask

  task automatic wait_records(input int unsigned count, input string what);
    int unsigned progress;
    int unsigned still;
    progress = records_received;
    still    = 0;
    while (records_received < count && !case_abort) begin
      core_step();
      if (records_received != progress) begin
        progress = records_received;
        still    = 0;
      end else begin
        still++;
      end
      if (still > STALL_LIMIT) begin
        fail($sformatf("%s: %0d of %0d records received, %0d pixels accepted", what,
                       records_received, count, pixels_total()));
        return;
      end
    end
  endtask

  // Commands of stim.hex, executed in order until command F.
  task automatic run_case(input string name);
    bit          ok;
    logic [63:0] command;
    logic [31:0] data;
    logic [1:0]  resp;
    context_name = name;
    load_case(name, ok);
    if (!ok) return;
    expect_q.delete();
    for (int i = 0; i < case_expected; i++) expect_q.push_back(expect_mem[i]);
    clear_counts();
    compare_on       = 1'b1;
    case_start_cycle = cycle;
    case_running     = 1'b1;
    for (int unsigned pc = 0; pc < STIM_WORDS && !case_abort; pc++) begin
      command = stim_mem[pc];
      case (command[63:60])
        4'h1: reg_write(command[43:32], command[31:0], command[45:44]);
        4'h2: cam_queue[command[57:56]].push_back({command[49], command[48], command[31:0]});
        4'h3: begin
          for (int unsigned i = 0; i < command[31:0] && !case_abort; i++) core_step();
        end
        4'h4: wait_until_idle($sformatf("command %0d", pc));
        4'h5: wait_records(command[31:0], $sformatf("command %0d", pc));
        4'h6: begin
          reg_read(command[43:32], data, resp);
          if (!case_abort && (data !== command[31:0] || resp !== command[45:44])) begin
            fail($sformatf("command %0d, read of %h: %h response %0d, expected %h response %0d",
                           pc, command[43:32], data, resp, command[31:0], command[45:44]));
          end
        end
        4'hF: break;
        default: begin
          fail($sformatf("command %0d: unknown code %h", pc, command[63:60]));
          break;
        end
      endcase
    end
    if (!case_abort) begin
      wait_until_idle("end of case");
      wait_records(case_expected, "end of case");
      repeat (200) core_step();
      if (expect_q.size() != 0) begin
        fail($sformatf("%0d expected records never arrived", expect_q.size()));
      end
      $display("CASE %s done: %0d records, %0d pixels, cycles %0d", name, records_received,
               case_pixels, cycle - case_start_cycle);
    end
    case_running = 1'b0;
  endtask

  // A comma-separated list of cases runs back to back with a reset between.
  task automatic run_case_list(input string list);
    string name;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() != 0) begin
          context_name = name;
          restart();
          run_case(name);
        end
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end
  endtask

  // ==========================================================================
  // Throughput window
  // ==========================================================================

  bit          window_done    = 1'b0;
  int unsigned window_updates = 0;

  // UPDATES is read at the window start and again exactly window_cycles core
  // cycles later. Both reads meet an idle slave at the same fabric phase, so
  // the core samples the counter window_cycles apart too. EPOCH_INDEX read
  // around the window proves that no epoch closed inside it.
  task automatic measure_window(input int unsigned cameras, input string figure);
    logic [31:0] epoch_before;
    logic [31:0] epoch_after;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    logic [1:0]  resp;
    int unsigned start;
    bit          started;
    window_done = 1'b0;

    // every camera of the set is streaming, or any camera for an empty set
    started = 1'b0;
    while (!started) begin
      core_step();
      started = (cameras != 0 || pixels_total() != 0);
      for (int c = 0; c < 4; c++) begin
        if (cameras[c] && pixels_accepted[c] == 0) started = 1'b0;
      end
      if (!case_running) begin
        fail("the case ended before every camera streamed");
        return;
      end
    end
    repeat (200) core_step();
    reg_read(REG_EPOCH_INDEX, epoch_before, resp);

    bus_acquire();
    fabric_step();
    start = cycle;
    axi_read(REG_UPDATES);
    updates_before = xfer_rdata;
    if (xfer_status != XFER_DONE || xfer_resp != OKAY) fail("UPDATES read at the window start failed");
    bus_release();

    while (cycle != start + window_cycles) core_step();
    if (bus_busy) begin
      fail("register port busy at the window end");
      return;
    end
    bus_busy = 1'b1;
    axi_read(REG_UPDATES);
    updates_after = xfer_rdata;
    if (xfer_status != XFER_DONE || xfer_resp != OKAY) fail("UPDATES read at the window end failed");
    bus_release();
    reg_read(REG_EPOCH_INDEX, epoch_after, resp);

    window_updates = updates_after - updates_before;
    $display("FIGURE %s %0d", figure, window_updates);
    if (epoch_after != epoch_before) begin
      fail($sformatf("epoch index moved from %0d to %0d inside the window", epoch_before, epoch_after));
    end
    for (int c = 0; c < 4; c++) begin
      if (cameras[c] && last_accept_cycle[c] + 1000 < start + window_cycles) begin
        fail($sformatf("camera %0d stopped streaming at cycle %0d, before the window end %0d",
                       c, last_accept_cycle[c], start + window_cycles));
      end
    end
    if (cameras == 0 && last_accept_cycle[0] + 1000 < start + window_cycles &&
        last_accept_cycle[1] + 1000 < start + window_cycles &&
        last_accept_cycle[2] + 1000 < start + window_cycles &&
        last_accept_cycle[3] + 1000 < start + window_cycles) begin
      fail($sformatf("streaming stopped before the window end %0d", start + window_cycles));
    end

    // The grid retires one update every two cycles. A bank's read, read,
    // write, write schedule can put one update on the wrong side of each
    // window end, so two updates are allowed for the phase.
    if (window_updates + 2 < window_cycles / 2) begin
      fail($sformatf("%0d updates in %0d cycles, below one every two cycles", window_updates, window_cycles));
    end
    window_done = 1'b1;
  endtask

  task automatic run_window_case(input string name, input int unsigned cameras, input string figure);
    context_name = name;
    restart();
    window_done = 1'b0;
    fork
      run_case(name);
    join_none
    wait (case_running);
    measure_window(cameras, figure);
    wait (!case_running);
    if (!window_done) fail("throughput window not measured");
  endtask

  // ==========================================================================
  // Lift latency
  // ==========================================================================

  // All four cameras take one single-pixel frame each, one at a time. Every
  // pixel maps through X = 10, Y = 20 and W = 1 (H02, H12 and H22 alone) to
  // cell (10, 20), where the cells merge into one object.
  task automatic lift_latency_test();
    logic [31:0] latency;
    logic [1:0]  resp;
    logic [7:0]  conf [4];
    logic [3:0]  cls  [4];
    logic [63:0] record;
    context_name = "lift_latency";
    conf = '{8'd50, 8'd90, 8'd90, 8'd70};
    cls  = '{4'd2, 4'd1, 4'd3, 4'd5};
    restart();
    records_received = 0;
    compare_on       = 1'b1;
    expect_q.delete();
    expect_q.push_back(64'h8000_0001_0000_0000);
    record = '0;
    record[6:0]   = 7'd10;
    record[13:7]  = 7'd10;
    record[20:14] = 7'd20;
    record[27:21] = 7'd20;
    record[41:28] = 14'd1;
    record[49:42] = 8'd90;
    record[53:50] = 4'd3;
    record[57:54] = 4'hF;
    expect_q.push_back(record);

    for (int c = 0; c < 4; c++) begin
      reg_write(camera_reg(c, CAL_LAST_LINE), 32'd0, OKAY);
      reg_write(camera_reg(c, CAL_H02), 32'd10 << 10, OKAY);
      reg_write(camera_reg(c, CAL_H12), 32'd20 << 10, OKAY);
      reg_write(camera_reg(c, CAL_H22), 32'd1 << 10, OKAY);
    end
    reg_write(REG_CAM_ENABLE, 32'hF, OKAY);
    for (int c = 0; c < 4; c++) cam_queue[c].push_back({1'b1, 1'b0, 32'd0});
    wait_until_idle("lift latency headers");
    repeat (32) core_step();

    for (int c = 0; c < 4; c++) begin
      cam_queue[c].push_back(pixel_beat(cls[c], conf[c], 10'd0, 10'd0, 1'b1));
      wait_until_idle("lift latency pixel");
      repeat (2 * LIFT_LATENCY_LIMIT) core_step();
      reg_read(REG_LIFT_LATENCY, latency, resp);
      if (c == 0) $display("FIGURE lift_latency_cycles %0d", latency[7:0]);
      $display("camera %0d frame-end mark latency %0d cycles", c, latency);
      if (resp !== OKAY || 32'(latency[7:0]) > LIFT_LATENCY_LIMIT) begin
        fail($sformatf("camera %0d: LIFT_LATENCY %0d, limit %0d", c, latency, LIFT_LATENCY_LIMIT));
      end else if (latency !== LIFT_LATENCY_SPEC) begin
        fail($sformatf("camera %0d: LIFT_LATENCY %0d, expected %0d without contention",
                       c, latency, LIFT_LATENCY_SPEC));
      end
    end
    wait_records(2, "lift latency records");
    repeat (100) core_step();
    if (expect_q.size() != 0) fail("lift latency epoch records missing");
    reg_check(REG_EPOCH_INDEX, 32'd1, OKAY);
    reg_check(REG_UPDATES, 32'd4, OKAY);
    reg_check(REG_DROPS, 32'd0, OKAY);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Reset values, field widths, read-only registers, holes, strobes and the
  // write rules of the register map, with no traffic.
  task automatic register_map_test();
    logic [11:0] holes [6];
    context_name = "register_map";
    restart();
    reg_check(REG_ID, ID_VALUE, OKAY);
    reg_check(REG_CAM_ENABLE, 32'h0, OKAY);
    reg_check(REG_STATUS, 32'h1, OKAY);
    reg_check(REG_EPOCH_BASE, 32'h0, OKAY);
    reg_check(REG_EPOCH_PERIOD, 32'd33333, OKAY);
    reg_check(REG_TIMEOUT, 32'h0, OKAY);
    reg_check(REG_THRESHOLD, 32'h1, OKAY);
    reg_check(REG_EPOCH_INDEX, 32'h0, OKAY);
    reg_check(REG_UPDATES, 32'h0, OKAY);
    reg_check(REG_LIFT_LATENCY, 32'h0, OKAY);
    reg_check(REG_DROPS, 32'h0, OKAY);
    for (int c = 0; c < 4; c++) begin
      reg_check(REG_DISCARDS0 + 12'(4 * c), 32'h0, OKAY);
      reg_check(camera_reg(c, CAL_LATENCY), 32'h0, OKAY);
      reg_check(camera_reg(c, CAL_LINE_PERIOD), 32'h5C80, OKAY);
      reg_check(camera_reg(c, CAL_LAST_LINE), 32'd359, OKAY);
      for (int h = 0; h < 9; h++) reg_check(camera_reg(c, CAL_H00 + 12'(4 * h)), 32'h0, OKAY);
    end

    // field widths and sign extension
    reg_write(REG_EPOCH_BASE, 32'hFFFF_FFFF, OKAY);
    reg_check(REG_EPOCH_BASE, 32'hFFFF_FFFF, OKAY);
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF, OKAY);
    reg_check(REG_TIMEOUT, 32'h00FF_FFFF, OKAY);
    reg_write(REG_THRESHOLD, 32'hFFFF_FF5A, OKAY);
    reg_check(REG_THRESHOLD, 32'h0000_005A, OKAY);
    reg_write(REG_CAM_ENABLE, 32'hFFFF_FFF0, OKAY);
    reg_check(REG_CAM_ENABLE, 32'h0, OKAY);
    for (int c = 0; c < 4; c++) begin
      reg_write(camera_reg(c, CAL_LATENCY), 32'h0008_0000 | 32'(c), OKAY);
      reg_check(camera_reg(c, CAL_LATENCY), 32'hFFF8_0000 | 32'(c), OKAY);
      reg_write(camera_reg(c, CAL_LINE_PERIOD), 32'hABCD_1234 + 32'(c), OKAY);
      reg_check(camera_reg(c, CAL_LINE_PERIOD), 32'h0000_1234 + 32'(c), OKAY);
      reg_write(camera_reg(c, CAL_LAST_LINE), 32'hFFFF_FE00 | 32'(c), OKAY);
      reg_check(camera_reg(c, CAL_LAST_LINE), 32'(c), OKAY);
      reg_write(camera_reg(c, CAL_H00), 32'h0001_8000 + 32'(c), OKAY);
      reg_check(camera_reg(c, CAL_H00), 32'hFFFF_8000 + 32'(c), OKAY);
      reg_write(camera_reg(c, CAL_H02), 32'h00F7_FFFF - 32'(c), OKAY);
      reg_check(camera_reg(c, CAL_H02), 32'h0007_FFFF - 32'(c), OKAY);
      reg_write(camera_reg(c, CAL_H22), 32'h0008_0001 + 32'(c), OKAY);
      reg_check(camera_reg(c, CAL_H22), 32'hFFF8_0001 + 32'(c), OKAY);
    end

    // read-only registers keep their values
    reg_write(REG_ID, 32'h0, SLVERR);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, SLVERR);
    reg_write(REG_EPOCH_INDEX, 32'h5, SLVERR);
    reg_write(REG_UPDATES, 32'h5, SLVERR);
    reg_write(REG_LIFT_LATENCY, 32'h5, SLVERR);
    reg_write(REG_DROPS, 32'h5, SLVERR);
    reg_write(REG_DISCARDS0 + 12'h8, 32'h5, SLVERR);
    reg_check(REG_ID, ID_VALUE, OKAY);
    reg_check(REG_UPDATES, 32'h0, OKAY);
    reg_check(REG_DISCARDS0 + 12'h8, 32'h0, OKAY);

    // holes
    holes = '{12'h02C, 12'h040, 12'h0FC, 12'h130, 12'h200, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      reg_check(holes[i], 32'h0, SLVERR);
      reg_write(holes[i], 32'h1234_5678, SLVERR);
    end

    // partial strobes change nothing
    bus_acquire();
    fabric_step();
    axi_write(REG_THRESHOLD, 32'h0000_0033, 4'h1);
    bus_release();
    if (xfer_status != XFER_DONE || xfer_resp !== SLVERR) fail("write with strobes 1 not answered with SLVERR");
    reg_check(REG_THRESHOLD, 32'h0000_005A, OKAY);

    // write rules against enabled cameras
    reg_write(REG_CAM_ENABLE, 32'h2, OKAY);
    reg_check(REG_CAM_ENABLE, 32'h2, OKAY);
    reg_write(camera_reg(1, CAL_H01), 32'h0000_1111, SLVERR);
    reg_check(camera_reg(1, CAL_H01), 32'h0, OKAY);
    reg_write(camera_reg(1, CAL_LAST_LINE), 32'd7, SLVERR);
    reg_check(camera_reg(1, CAL_LAST_LINE), 32'd1, OKAY);
    reg_write(camera_reg(0, CAL_H01), 32'h0000_2222, OKAY);
    reg_check(camera_reg(0, CAL_H01), 32'h0000_2222, OKAY);
    reg_write(REG_EPOCH_PERIOD, 32'd1000, SLVERR);
    reg_write(REG_EPOCH_BASE, 32'd5, SLVERR);
    reg_write(REG_TIMEOUT, 32'd5, SLVERR);
    reg_write(REG_THRESHOLD, 32'd5, SLVERR);
    reg_check(REG_EPOCH_PERIOD, 32'd33333, OKAY);
    reg_check(REG_EPOCH_BASE, 32'hFFFF_FFFF, OKAY);
    reg_check(REG_TIMEOUT, 32'h00FF_FFFF, OKAY);
    reg_check(REG_THRESHOLD, 32'h0000_005A, OKAY);
    reg_write(REG_CAM_ENABLE, 32'h0, OKAY);
    reg_write(REG_EPOCH_PERIOD, 32'd1000, OKAY);
    reg_check(REG_EPOCH_PERIOD, 32'd1000, OKAY);
    reg_write(camera_reg(1, CAL_H01), 32'h0000_1111, OKAY);
    reg_check(camera_reg(1, CAL_H01), 32'h0000_1111, OKAY);
  endtask

  // ==========================================================================
  // Register crossing under resets
  // ==========================================================================

  // Resets of each kind are asserted in every core cycle of a write and of a
  // read, after an odd and an even number of transfers. The interrupted
  // transfer must end as the reset rules say, no register may change behind
  // it, and an access issued in the first cycle after the reset works.
  localparam logic [31:0] OLD_VALUE   = 32'h0000_1357;
  localparam logic [31:0] NEW_VALUE   = 32'h0000_2468;
  localparam logic [31:0] OTHER_VALUE = 32'h0000_0ACE;
  localparam logic [31:0] PROBE_VALUE = 32'h0000_0555;

  int unsigned write_latency = 0;
  int unsigned read_latency  = 0;

  bit          xfer_running = 1'b0;
  int          held_status;
  logic [1:0]  held_resp;
  logic [31:0] held_rdata;
  realtime     held_accept_time;
  realtime     held_response_time;

  task automatic measure_crossing();
    fabric_step();
    axi_write(camera_reg(3, CAL_H02), OLD_VALUE, 4'hF);
    write_latency = xfer_response_cycle - xfer_issue_cycle;
    fabric_step();
    axi_read(camera_reg(3, CAL_H02));
    read_latency = xfer_response_cycle - xfer_issue_cycle;
    $display("register write takes %0d core cycles, read %0d", write_latency, read_latency);
    if (xfer_rdata !== OLD_VALUE) fail("crossing read back failed");
  endtask

  task automatic crossing_step(input int kind, input bit is_write, input bit odd, input int offset);
    bit          core;
    bit          fabric;
    realtime     assert_time;
    realtime     release_time;
    logic [31:0] expected_target;
    logic [31:0] expected_other;
    logic [31:0] target;
    string       label;
    bit          accepted_before;
    bit          accepted_after;
    bit          answered_before;
    int          waited;

    core   = (kind != 1);
    fabric = (kind != 0);
    label  = $sformatf("%s reset, %s, %s count, offset %0d", core && fabric ? "both" : (core ? "core" : "fabric"),
                       is_write ? "write" : "read", odd ? "odd" : "even", offset);

    // transfers before
    if (!odd) reg_write(camera_reg(3, CAL_H01), OTHER_VALUE, OKAY);
    reg_write(camera_reg(3, CAL_H02), OLD_VALUE, OKAY);

    // interrupted transfer
    bus_acquire();
    fabric_step();
    xfer_running = 1'b1;
    fork
      begin
        if (is_write) axi_write(camera_reg(3, CAL_H02), NEW_VALUE, 4'hF);
        else axi_read(camera_reg(3, CAL_H02));
        held_status        = xfer_status;
        held_resp          = xfer_resp;
        held_rdata         = xfer_rdata;
        held_accept_time   = xfer_accept_time;
        held_response_time = xfer_response_time;
        xfer_running       = 1'b0;
      end
    join_none
    #(skew_ns);
    repeat (offset) @(posedge core_clk);
    if (offset != 0) #(2.0 * skew_ns);
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    assert_time = $realtime;
    repeat (2 * RESET_FABRIC_CYCLES) @(posedge core_clk);
    #(2.0 * skew_ns);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    release_time = $realtime;

    // the interrupted transfer ends
    waited = 0;
    while (xfer_running) begin
      core_step();
      waited++;
      if (waited > 2000) begin
        fail({label, ": interrupted transfer never ended"});
        bus_release();
        return;
      end
    end

    accepted_before = held_accept_time >= 0.0 && held_accept_time < assert_time;
    accepted_after  = held_accept_time > release_time;
    answered_before = held_response_time >= 0.0 && held_response_time < assert_time;

    if (fabric && !answered_before) begin
      if (held_status != XFER_DROPPED) begin
        fail({label, ": a transfer ended while the fabric side was in reset"});
      end
    end else if (held_status != XFER_DONE) begin
      fail({label, ": interrupted transfer got no response"});
    end else if (answered_before) begin
      if (held_resp !== OKAY) fail({label, ": response before the reset was not OKAY"});
      if (!is_write && held_rdata !== OLD_VALUE) fail({label, ": read before the reset returned the wrong value"});
    end else if (accepted_after) begin
      if (held_resp !== OKAY) fail({label, ": transfer accepted after the reset was not OKAY"});
      if (!is_write && held_rdata !== 32'h0) fail({label, ": read after the reset did not return the reset value"});
    end else if (!accepted_before) begin
      if (held_resp !== SLVERR) fail({label, ": transfer accepted during the core reset did not end with SLVERR"});
    end else if (held_resp === OKAY) begin
      if (!is_write && held_rdata !== OLD_VALUE) fail({label, ": OKAY read returned the wrong value"});
    end else if (held_resp !== SLVERR) begin
      fail({label, ": interrupted transfer ended with a reserved response"});
    end

    // access in the first cycle after the reset
    if (release_time == $realtime) begin
      axi_write(camera_reg(3, CAL_H10), PROBE_VALUE, 4'hF);
    end else begin
      fabric_step();
      axi_write(camera_reg(3, CAL_H10), PROBE_VALUE, 4'hF);
    end
    if (xfer_status != XFER_DONE || xfer_resp !== OKAY) begin
      fail({label, ": first write after the reset failed"});
    end
    bus_release();
    reg_check(camera_reg(3, CAL_H10), PROBE_VALUE, OKAY);

    // nothing changed behind the interrupted transfer
    if (core) begin
      expected_target = accepted_after && is_write ? NEW_VALUE : 32'h0;
      expected_other  = 32'h0;
    end else begin
      expected_target = OLD_VALUE;
      expected_other  = odd ? 32'h0 : OTHER_VALUE;
    end
    reg_read(camera_reg(3, CAL_H02), target, held_resp);
    if (!core && is_write && (answered_before || (accepted_before && target === NEW_VALUE))) begin
      expected_target = NEW_VALUE;
    end
    if (target !== expected_target || held_resp !== OKAY) begin
      fail($sformatf("%s: H02 reads %h, expected %h", label, target, expected_target));
    end
    if (core) begin
      reg_check(camera_reg(3, CAL_H01), 32'h0, OKAY);
      reg_check(REG_THRESHOLD, 32'h1, OKAY);
    end else begin
      reg_check(camera_reg(3, CAL_H01), expected_other, OKAY);
      reg_check(REG_THRESHOLD, 32'h0000_0077, OKAY);
    end
    reg_check(REG_ID, ID_VALUE, OKAY);

    // a later change of THRESHOLD shows a missed core reset
    reg_write(REG_THRESHOLD, 32'h0000_0077, OKAY);
    reg_write(camera_reg(3, CAL_H01), 32'h0, OKAY);
  endtask

  task automatic crossing_test();
    int span;
    context_name = "crossing";
    restart();
    measure_crossing();
    reg_write(REG_THRESHOLD, 32'h0000_0077, OKAY);
    for (int kind = 0; kind < 3; kind++) begin
      for (int op = 0; op < 2; op++) begin
        span = (op == 0 ? write_latency : read_latency) + 2;
        for (int odd = 0; odd < 2; odd++) begin
          for (int offset = 0; offset <= span; offset++) begin
            crossing_step(kind, op == 0, odd[0], offset);
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Resets in traffic
  // ==========================================================================

  // Starts a case, lets the cameras stream for a random number of pixels,
  // and resets the core, the fabric side or both in mid-traffic.
  task automatic reset_in_traffic(input string name, input bit core, input bit fabric);
    int unsigned trigger;
    bit          ok;
    logic [1:0]  resp;
    logic [31:0] data;
    string       label;
    label = $sformatf("%s, %s reset in traffic", name, core && fabric ? "both" : (core ? "core" : "fabric"));
    context_name = label;
    restart();
    load_case(name, ok);
    if (!ok) return;
    trigger = 1 + $urandom_range(case_pixels / 2);
    case_abort = 1'b0;
    fork
      run_case(name);
    join_none
    wait (case_running);
    while (pixels_total() < trigger && case_running) core_step();
    if (!case_running) begin
      fail("case ended before the reset point");
      return;
    end
    $display("%s at cycle %0d: %0d pixels in, %0d records out", label, cycle,
             pixels_total(), records_received);

    if (!core) begin
      // fabric reset alone: the case carries on and must stay exact
      bus_acquire();
      pulse_reset(1'b0, 1'b1, RESET_FABRIC_CYCLES);
      axi_read(REG_ID);
      if (xfer_status != XFER_DONE || xfer_resp !== OKAY || xfer_rdata !== ID_VALUE) begin
        fail("ID read in the first cycle after the fabric reset failed");
      end
      bus_release();
      wait (!case_running);
      return;
    end

    // core reset: the case is abandoned, the beats left stay on the ports
    case_abort = 1'b1;
    compare_on = 1'b0;
    pulse_reset(1'b1, fabric, RESET_FABRIC_CYCLES);
    bus_acquire();
    axi_read(REG_ID);
    if (xfer_status != XFER_DONE || xfer_resp !== OKAY || xfer_rdata !== ID_VALUE) begin
      fail("ID read in the first cycle after the reset failed");
    end
    bus_release();
    wait (!case_running);
    flush_cameras();
    case_abort = 1'b0;
    reg_read(REG_CAM_ENABLE, data, resp);
    if (data !== 32'h0) fail("CAM_ENABLE survived the core reset");

    // the same case again from the cleared state
    wait_grid_ready();
    run_case(name);
  endtask

  // Random calibration, traffic and register reads for a random time, then a
  // reset of minimum length. The cameras map u / 2 and 4 v to the grid, end
  // their frames after a few lines and close epochs on a short timeout, so
  // the reset can meet a merge, a scan or a record in flight.
  task automatic reset_from_random_state(input string name, input bit core, input bit fabric);
    int unsigned stop;
    logic [31:0] enable;
    logic [31:0] data;
    logic [1:0]  resp;
    context_name = $sformatf("%s, %s reset from a random state", name,
                             core && fabric ? "both" : (core ? "core" : "fabric"));
    restart();
    compare_on = 1'b0;
    reg_write(REG_TIMEOUT, 32'd200 + 32'($urandom_range(2000)), OKAY);
    for (int c = 0; c < 4; c++) begin
      reg_write(camera_reg(c, CAL_LAST_LINE), 32'($urandom_range(7)), OKAY);
      reg_write(camera_reg(c, CAL_H00), 32'd512, OKAY);
      reg_write(camera_reg(c, CAL_H11), 32'd4096, OKAY);
      reg_write(camera_reg(c, CAL_H22), 32'd1024, OKAY);
    end
    enable = 32'($urandom_range(1, 15));
    reg_write(REG_CAM_ENABLE, enable, OKAY);
    for (int c = 0; c < 4; c++) begin
      cam_queue[c].push_back({1'b1, 1'b0, 32'($urandom_range(20000))});
      for (int i = 0; i < 300; i++) begin
        cam_queue[c].push_back({1'b0, logic'($urandom_range(15) == 0), $urandom() & 32'h0060_0FFF});
      end
    end
    stop = cycle + 50 + $urandom_range(16000);
    while (cycle < stop) begin
      reg_read(12'($urandom_range(15) * 4), data, resp);
    end
    reg_read(REG_STATUS, data, resp);
    $display("%s at cycle %0d: %0d pixels in, %0d records out, STATUS %h", context_name, cycle,
             pixels_total(), records_received, data);
    pulse_reset(core, fabric, RESET_FABRIC_CYCLES);
    if (!core) begin
      // the core keeps its calibration
      bus_acquire();
      axi_read(REG_CAM_ENABLE);
      if (xfer_status != XFER_DONE || xfer_resp !== OKAY || xfer_rdata !== enable) begin
        fail("CAM_ENABLE read in the first cycle after the fabric reset failed");
      end
      bus_release();
      reg_check(camera_reg(0, CAL_H11), 32'd4096, OKAY);
      restart();
    end else begin
      bus_acquire();
      axi_read(REG_CAM_ENABLE);
      if (xfer_status != XFER_DONE || xfer_resp !== OKAY || xfer_rdata !== 32'h0) begin
        fail("CAM_ENABLE read in the first cycle after the core reset failed");
      end
      bus_release();
      flush_cameras();
      wait_grid_ready();
    end
    flush_cameras();
    run_case(name);
  endtask

  task automatic resets_test(input string name);
    reset_in_traffic(name, 1'b1, 1'b0);
    reset_in_traffic(name, 1'b0, 1'b1);
    reset_in_traffic(name, 1'b1, 1'b1);
    reset_from_random_state(name, 1'b1, 1'b0);
    reset_from_random_state(name, 1'b0, 1'b1);
    reset_from_random_state(name, 1'b1, 1'b1);

    // long resets in the middle of a pass-through burst
    context_name = "long resets";
    pulse_reset(1'b1, 1'b0, 40);
    pulse_reset(1'b0, 1'b1, 40);
    pulse_reset(1'b1, 1'b1, 40);
    wait_grid_ready();

    reset_bypass_test();
  endtask

  // ==========================================================================
  // Reset bypass
  // ==========================================================================

  // A core reset of minimum length with test_mode at the given level, from an
  // idle core with every camera ready. The ports must show the reset before
  // the next core edge. Returns the core edges from the release to the first
  // sample with a camera ready high.
  task automatic bypass_pulse(input bit bypass, output int unsigned ready_edges);
    flush_cameras();
    wait_grid_ready();
    test_mode = bypass;
    reset_step();
    core_rst_n = 1'b0;
    #(skew_ns);
    for (int c = 0; c < 4; c++) begin
      if (cam_tready[c]) fail($sformatf("cam%0d_tready still high before the first core edge of the reset", c));
    end
    if (obj_tvalid) fail("obj_tvalid still high before the first core edge of the reset");
    repeat (2 * RESET_FABRIC_CYCLES) @(posedge core_clk);
    #(2.0 * skew_ns);
    core_rst_n = 1'b1;

    ready_edges = 0;
    do begin
      @(posedge core_clk);
      ready_edges++;
      @(negedge core_clk);
    end while (!(cam_tready[0] || cam_tready[1] || cam_tready[2] || cam_tready[3]) &&
               ready_edges < READY_RISE_LIMIT);
  endtask

  // While test_mode is 1 the core leaves reset with core_rst_n itself, so
  // tready rises exactly two core edges earlier than through the
  // synchronizer, and still no earlier than the grid clear allows.
  task automatic reset_bypass_test();
    int unsigned function_edges;
    int unsigned bypass_edges;
    context_name = "reset bypass";
    bypass_pulse(1'b0, function_edges);
    bypass_pulse(1'b1, bypass_edges);
    wait_grid_ready();
    test_mode = 1'b0;
    $display("tready rises %0d core edges after the core reset, %0d with test_mode at 1",
             function_edges, bypass_edges);
    if (function_edges >= READY_RISE_LIMIT || bypass_edges >= READY_RISE_LIMIT) begin
      fail("camera tready never rose after the core reset");
    end else if (bypass_edges + RESET_SYNC_STAGES != function_edges) begin
      fail($sformatf("tready rose %0d core edges after the release with test_mode at 1, expected %0d",
                     bypass_edges, function_edges - RESET_SYNC_STAGES));
    end
  endtask

  // ==========================================================================
  // Requests that meet
  // ==========================================================================

  localparam logic [11:0] REG_DISCARDS2 = 12'h038;
  localparam int          READ_START    = 32;

  // Every pixel of the camera lands in one cell: X and Y come from H02 and
  // H12 alone, over W = 1 from H22.
  task automatic point_camera(input int camera, input int column, input int row, input int last_line);
    reg_write(camera_reg(camera, CAL_LAST_LINE), 32'(last_line), OKAY);
    reg_write(camera_reg(camera, CAL_H02), 32'(column) << 10, OKAY);
    reg_write(camera_reg(camera, CAL_H12), 32'(row) << 10, OKAY);
    reg_write(camera_reg(camera, CAL_H22), 32'd1 << 10, OKAY);
  endtask

  function automatic logic [63:0] header_record(input logic [31:0] epoch_time, input int count);
    return {1'b1, 20'd0, 3'b000, 8'(count), epoch_time};
  endfunction

  function automatic logic [63:0] cell_record(input int column, input int row, input logic [7:0] conf,
                                              input logic [3:0] cls, input logic [3:0] mask);
    logic [63:0] record;
    record        = '0;
    record[6:0]   = 7'(column);
    record[13:7]  = 7'(column);
    record[20:14] = 7'(row);
    record[27:21] = 7'(row);
    record[41:28] = 14'd1;
    record[49:42] = conf;
    record[53:50] = cls;
    record[57:54] = mask;
    return record;
  endfunction

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    reg_read(address, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %h answered %0d", address, resp));
  endtask

  // --------------------------------------------------------------------------
  // A write and a read in one cycle
  // --------------------------------------------------------------------------

  // Both channels are driven from one process, so that a write and a read
  // can start in the same cycle. The write data follows its address after
  // data_delay fabric edges. Responses are counted in fabric edges.
  task automatic write_with_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, input int data_delay,
                                 output int write_done, output int read_done,
                                 output logic [1:0] write_resp, output logic [1:0] read_resp,
                                 output logic [31:0] read_data);
    int edges;
    bit address_done;
    bit data_done;
    bit read_accepted;
    bit fire_address;
    bit fire_data;
    bit fire_read;
    bit fire_write_response;
    bit fire_read_response;
    edges         = 0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    read_accepted = 1'b0;
    write_done    = -1;
    read_done     = -1;
    write_resp    = 2'bxx;
    read_resp     = 2'bxx;
    read_data     = 'x;
    bus_acquire();
    fabric_step();
    csr_awaddr  = write_address;
    csr_awvalid = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = 4'hF;
    csr_wvalid  = (data_delay == 0);
    csr_araddr  = read_address;
    csr_arvalid = 1'b1;
    csr_bready  = 1'b1;
    csr_rready  = 1'b1;
    while ((write_done < 0 || read_done < 0) && edges < 4000) begin
      @(negedge core_clk);
      if (!fabric_clk) begin
        fire_address        = csr_awvalid && csr_awready;
        fire_data           = csr_wvalid && csr_wready;
        fire_read           = csr_arvalid && csr_arready;
        fire_write_response = csr_bvalid && csr_bready;
        fire_read_response  = csr_rvalid && csr_rready;
        if (fire_write_response) write_resp = csr_bresp;
        if (fire_read_response) begin
          read_resp = csr_rresp;
          read_data = csr_rdata;
        end
        @(posedge fabric_clk);
        edges++;
        if (fire_address) address_done = 1'b1;
        if (fire_data) data_done = 1'b1;
        if (fire_read) read_accepted = 1'b1;
        if (fire_write_response) write_done = edges;
        if (fire_read_response) read_done = edges;
        #(skew_ns);
        csr_awvalid = !address_done;
        csr_wvalid  = !data_done && edges >= data_delay;
        csr_arvalid = !read_accepted;
        csr_bready  = (write_done < 0);
        csr_rready  = (read_done < 0);
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
    bus_release();
    if (write_done < 0 || read_done < 0) fail("write and read in one cycle: a response never came");
  endtask

  task automatic same_cycle_test();
    int          write_done;
    int          read_done;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    context_name = "write and read in one cycle";
    restart();

    // one register, the write allowed
    write_with_read(REG_THRESHOLD, 32'h33, REG_THRESHOLD, 0, write_done, read_done, write_resp, read_resp, read_data);
    if (!(write_done < read_done) || write_resp !== OKAY || read_resp !== OKAY || read_data !== 32'h33) begin
      fail($sformatf("THRESHOLD: write answered at edge %0d (%0d), read at %0d (%0d) with %h, expected the write first and 33",
                     write_done, write_resp, read_done, read_resp, read_data));
    end

    // two registers of one camera
    write_with_read(camera_reg(2, CAL_H10), 32'h0000_0ABC, camera_reg(2, CAL_H11), 0,
                    write_done, read_done, write_resp, read_resp, read_data);
    if (!(write_done < read_done) || write_resp !== OKAY || read_resp !== OKAY || read_data !== 32'h0) begin
      fail($sformatf("H10 and H11: write at edge %0d, read at %0d with %h", write_done, read_done, read_data));
    end
    reg_check(camera_reg(2, CAL_H10), 32'h0000_0ABC, OKAY);

    // one register, the write refused
    reg_write(REG_CAM_ENABLE, 32'h1, OKAY);
    write_with_read(REG_EPOCH_PERIOD, 32'd1000, REG_EPOCH_PERIOD, 0, write_done, read_done, write_resp, read_resp,
                    read_data);
    if (!(write_done < read_done) || write_resp !== SLVERR || read_resp !== OKAY || read_data !== 32'd33333) begin
      fail($sformatf("EPOCH_PERIOD: write at edge %0d (%0d), read at %0d with %h, expected SLVERR first and 33333",
                     write_done, write_resp, read_done, read_data));
    end
    reg_write(REG_CAM_ENABLE, 32'h0, OKAY);

    // the read address ahead of the write data
    write_with_read(REG_THRESHOLD, 32'h44, REG_THRESHOLD, 1, write_done, read_done, write_resp, read_resp, read_data);
    if (!(read_done < write_done) || write_resp !== OKAY || read_resp !== OKAY || read_data !== 32'h33) begin
      fail($sformatf("THRESHOLD, data late: read at edge %0d with %h, write at %0d, expected the read first and 33",
                     read_done, read_data, write_done));
    end
    reg_check(REG_THRESHOLD, 32'h44, OKAY);
  endtask

  // --------------------------------------------------------------------------
  // CAM_ENABLE written as a header arrives
  // --------------------------------------------------------------------------

  // The CAM_ENABLE write starts at a fabric edge, and the header and one
  // pixel are queued offset core cycles later, so a sweep of offsets moves
  // the header's acceptance across the edge at which the write takes effect.
  // A negative offset queues them that many cycles ahead of the write.
  task automatic enable_trial(input int camera, input logic [31:0] enable, input int offset,
                              input logic [31:0] stamp, input logic last);
    int         status;
    logic [1:0] resp;
    if (offset < 0) begin
      cam_queue[camera].push_back({1'b1, 1'b0, stamp});
      cam_queue[camera].push_back(pixel_beat(4'd4, 8'd80, 10'd0, 10'd0, last));
      repeat (-offset) core_step();
    end
    bus_acquire();
    fabric_step();
    fork
      begin
        axi_write(REG_CAM_ENABLE, enable, 4'hF);
        status = xfer_status;
        resp   = xfer_resp;
      end
      begin
        if (offset >= 0) begin
          repeat (offset) core_step();
          cam_queue[camera].push_back({1'b1, 1'b0, stamp});
          cam_queue[camera].push_back(pixel_beat(4'd4, 8'd80, 10'd0, 10'd0, last));
        end
      end
    join
    bus_release();
    if (status != XFER_DONE || resp !== OKAY) fail($sformatf("CAM_ENABLE write of %h failed", enable));
    wait_until_idle("enable trial");
    repeat (2 * LIFT_LATENCY_LIMIT) core_step();
  endtask

  task automatic enable_at_header_test();
    int          first_served;
    int          served;
    int          epoch;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    logic [31:0] discards;
    context_name = "enable at a header";
    restart();
    reg_write(REG_EPOCH_PERIOD, 32'd1000, OKAY);
    point_camera(0, 10, 20, 0);
    compare_on   = 1'b1;
    first_served = -1;
    served       = 0;
    epoch        = 0;

    // Setting the bit. Camera 3 stays enabled and silent, so that the epoch
    // time is never rebuilt and no header waits for it.
    for (int offset = 0; offset < 40 && served < 2; offset++) begin
      reg_write(REG_CAM_ENABLE, 32'h8, OKAY);
      read_value(REG_UPDATES, updates_before);
      enable_trial(0, 32'h9, offset, 32'd1000 * 32'(epoch), 1'b1);
      read_value(REG_UPDATES, updates_after);
      read_value(REG_DISCARDS0, discards);
      if (discards !== 32'h0) fail($sformatf("offset %0d: DISCARDS0 %0d, expected 0", offset, discards));
      if (updates_after == updates_before + 1) begin
        if (first_served < 0) first_served = offset;
        served++;
        expect_q.push_back(header_record(32'd1000 * 32'(epoch), 1));
        expect_q.push_back(cell_record(10, 20, 8'd80, 4'd4, 4'h1));
        epoch++;
        wait_records(2 * epoch, "served frame");
        reg_check(REG_EPOCH_INDEX, 32'(epoch), OKAY);
      end else if (updates_after != updates_before) begin
        fail($sformatf("offset %0d: %0d updates from a one-pixel frame", offset, updates_after - updates_before));
      end else if (first_served >= 0) begin
        fail($sformatf("offset %0d: frame ignored after it was served at offset %0d", offset, first_served));
      end
    end
    $display("CAM_ENABLE set: header served from offset %0d", first_served);
    if (first_served < 2 || served < 2) begin
      fail($sformatf("the sweep did not cross the enable edge: first served at offset %0d", first_served));
      return;
    end

    // Clearing the bit. At offset first_served - 1 the header is accepted at
    // the edge at which the write takes effect, and it must be dropped
    // uncounted. A header queued well ahead of the write opens a frame, which
    // the write then discards and counts.
    reg_write(REG_CAM_ENABLE, 32'h8, OKAY);
    reg_write(camera_reg(0, CAL_LAST_LINE), 32'd1, OKAY);
    for (int step = 0; step < 2; step++) begin
      reg_write(REG_CAM_ENABLE, 32'h9, OKAY);
      repeat (8) core_step();
      read_value(REG_UPDATES, updates_before);
      enable_trial(0, 32'h8, (step == 0) ? first_served - 1 : -20, 32'd1000 * 32'(epoch), 1'b1);
      read_value(REG_UPDATES, updates_after);
      read_value(REG_DISCARDS0, discards);
      if (step == 0 && (updates_after !== updates_before || discards !== 32'h0)) begin
        fail($sformatf("bit cleared at the edge that accepted the header: %0d updates, DISCARDS0 %0d",
                       updates_after - updates_before, discards));
      end
      if (step == 1 && discards !== 32'h1) begin
        fail($sformatf("bit cleared in an open frame: DISCARDS0 %0d, expected 1", discards));
      end
    end
    reg_check(REG_EPOCH_INDEX, 32'(epoch), OKAY);
    if (expect_q.size() != 0) fail("records of the served frames missing");
  endtask

  // --------------------------------------------------------------------------
  // Counter read as it counts
  // --------------------------------------------------------------------------

  // The read starts READ_START core cycles after a fabric edge, and one beat
  // that counts once is queued beat_delay cycles after that edge. The read
  // must return the count with or without the event, switching once over the
  // sweep, and the next read must hold it.
  task automatic counter_sweep(input string name, input logic [11:0] address, input int camera,
                               input logic [33:0] beat);
    logic [31:0] count_before;
    logic [31:0] seen;
    logic [31:0] count_after;
    int          status;
    logic [1:0]  resp;
    int          last_new;
    int          first_old;
    last_new  = -1;
    first_old = -1;
    for (int beat_delay = 0; beat_delay <= READ_START + 16; beat_delay++) begin
      read_value(address, count_before);
      bus_acquire();
      fabric_step();
      fork
        begin
          repeat (READ_START) core_step();
          axi_read(address);
          status = xfer_status;
          resp   = xfer_resp;
          seen   = xfer_rdata;
        end
        begin
          repeat (beat_delay) core_step();
          cam_queue[camera].push_back(beat);
        end
      join
      bus_release();
      repeat (2 * LIFT_LATENCY_LIMIT) core_step();
      read_value(address, count_after);
      if (status != XFER_DONE || resp !== OKAY) fail($sformatf("%s read failed", name));
      if (count_after != count_before + 1) begin
        fail($sformatf("%s: %0d before and %0d after one event", name, count_before, count_after));
      end else if (seen == count_after) begin
        last_new = beat_delay;
        if (first_old >= 0) fail($sformatf("%s: new count read at delay %0d after the old at %0d", name,
                                           beat_delay, first_old));
      end else if (seen == count_before) begin
        if (first_old < 0) first_old = beat_delay;
      end else begin
        fail($sformatf("%s: read %0d between %0d and %0d", name, seen, count_before, count_after));
      end
    end
    $display("%s: the read shows the event up to delay %0d", name, last_new);
    if (last_new < 0 || first_old < 0) fail($sformatf("%s: the sweep did not cross the counting edge", name));
  endtask

  task automatic counter_read_test();
    context_name = "counter read as it counts";
    restart();
    point_camera(0, 10, 20, 359);
    point_camera(1, 200, 20, 359);
    reg_write(REG_CAM_ENABLE, 32'h7, OKAY);
    cam_queue[0].push_back({1'b1, 1'b0, 32'd0});
    cam_queue[1].push_back({1'b1, 1'b0, 32'd0});
    wait_until_idle("counter headers");
    counter_sweep("UPDATES", REG_UPDATES, 0, pixel_beat(4'd2, 8'd60, 10'd0, 10'd0, 1'b0));
    counter_sweep("DROPS", REG_DROPS, 1, pixel_beat(4'd2, 8'd60, 10'd0, 10'd0, 1'b0));

    // A header half an epoch and more before E(0) is late.
    counter_sweep("DISCARDS2", REG_DISCARDS2, 2, {1'b1, 1'b0, 32'hFFFF_B1E0});
  endtask

  // --------------------------------------------------------------------------
  // Object sink stalled through a scan
  // --------------------------------------------------------------------------

  task automatic sink_stall_test();
    logic [31:0] data;
    int          status;
    logic [1:0]  resp;
    int          records_at_response;
    bit          answered;
    context_name = "sink stalled through a scan";
    restart();
    reg_write(REG_EPOCH_BASE, 32'h0000_2000, OKAY);
    point_camera(0, 10, 20, 0);
    reg_write(REG_CAM_ENABLE, 32'h1, OKAY);
    compare_on = 1'b1;
    expect_q.push_back(header_record(32'h0000_2000, 1));
    expect_q.push_back(cell_record(10, 20, 8'd90, 4'd6, 4'h1));
    expect_q.push_back(header_record(32'h0000_2000 + 32'd33333, 1));
    expect_q.push_back(cell_record(30, 40, 8'd90, 4'd6, 4'h1));
    sink_stalled = 1'b1;

    // epoch 0 closes and its scan runs with the sink stalled
    cam_queue[0].push_back({1'b1, 1'b0, 32'h0000_2000});
    cam_queue[0].push_back(pixel_beat(4'd6, 8'd90, 10'd0, 10'd0, 1'b1));
    wait_until_idle("epoch 0 frame");
    repeat (13000) core_step();
    reg_check(REG_EPOCH_INDEX, 32'd1, OKAY);
    if (!obj_tvalid || obj_tdata !== header_record(32'h0000_2000, 1) || obj_tlast !== 1'b0) begin
      fail($sformatf("header record not presented while the sink stalls: valid %b, data %h", obj_tvalid, obj_tdata));
    end

    // the lane serves epoch 1 while the records wait
    reg_write(REG_CAM_ENABLE, 32'h0, OKAY);
    point_camera(0, 30, 40, 0);
    reg_write(REG_CAM_ENABLE, 32'h1, OKAY);
    cam_queue[0].push_back({1'b1, 1'b0, 32'h0000_2000 + 32'd33333});
    cam_queue[0].push_back(pixel_beat(4'd6, 8'd90, 10'd0, 10'd0, 1'b1));
    wait_until_idle("epoch 1 frame");
    repeat (200) core_step();
    reg_check(REG_UPDATES, 32'd2, OKAY);

    // epoch 1 has closed, and its scan waits for the sink
    repeat (15000) core_step();
    reg_check(REG_EPOCH_INDEX, 32'd1, OKAY);
    read_value(REG_STATUS, data);
    if (data[2:1] !== 2'b11) fail($sformatf("STATUS %h while the records wait, expected lane held and label busy", data));
    if (records_received != 0) fail("records taken while the sink stalled");

    // an epoch register write waits for the records
    reg_write(REG_CAM_ENABLE, 32'h0, OKAY);
    answered = 1'b0;
    bus_acquire();
    fabric_step();
    fork
      begin
        axi_write(REG_THRESHOLD, 32'd2, 4'hF);
        status              = xfer_status;
        resp                = xfer_resp;
        records_at_response = records_received;
        answered            = 1'b1;
      end
    join_none
    repeat (2000) core_step();
    if (answered) fail("THRESHOLD write answered while the records waited");
    sink_stalled = 1'b0;
    wait (answered);
    bus_release();
    if (status != XFER_DONE || resp !== OKAY) fail("THRESHOLD write failed");
    if (records_at_response < 2) begin
      fail($sformatf("THRESHOLD write answered after %0d of 2 records", records_at_response));
    end
    wait_records(4, "stalled epochs");
    repeat (100) core_step();
    reg_check(REG_EPOCH_INDEX, 32'd2, OKAY);
    reg_check(REG_THRESHOLD, 32'd2, OKAY);
    if (expect_q.size() != 0) fail("records of the stalled epochs missing");
  endtask

  // --------------------------------------------------------------------------
  // Calibration written while the last pixel is in flight
  // --------------------------------------------------------------------------

  // Each camera sends one line of 40 pixels to one cell, so the bank takes
  // one update every two cycles and the last pixel stays in flight for
  // several crossings. The writes start 8 cycles after the last pixel was
  // accepted, when the camera's buffer has emptied into the pipeline. Camera
  // 1's last pixel meets a refused write, and camera 0's a write that waits,
  // after camera 0 has been disabled behind it.
  task automatic send_line(input int camera, input logic [3:0] cls, input logic [7:0] conf);
    for (int i = 0; i < 40; i++) begin
      cam_queue[camera].push_back(pixel_beat(cls, conf, 10'd0, 10'd0, logic'(i == 39)));
    end
    wait_until_idle("line of pixels");
  endtask

  task automatic calibration_in_flight_test();
    int unsigned accepted;
    int unsigned issued;
    int unsigned answered;
    logic [31:0] flight;
    context_name = "calibration with a pixel in flight";
    restart();
    point_camera(0, 10, 20, 0);
    point_camera(1, 40, 30, 0);
    reg_write(REG_CAM_ENABLE, 32'h3, OKAY);
    compare_on = 1'b1;
    expect_q.push_back(header_record(32'h0, 2));
    expect_q.push_back(cell_record(10, 20, 8'd90, 4'd3, 4'h1));
    expect_q.push_back(cell_record(40, 30, 8'd70, 4'd5, 4'h2));
    expect_q.push_back(header_record(32'd33333, 1));
    expect_q.push_back(cell_record(60, 20, 8'd90, 4'd3, 4'h1));
    cam_queue[0].push_back({1'b1, 1'b0, 32'h0});
    cam_queue[1].push_back({1'b1, 1'b0, 32'h0});
    wait_until_idle("headers");
    repeat (20) core_step();

    // enabled camera: refused at once
    send_line(1, 4'd5, 8'd70);
    accepted = last_accept_cycle[1];
    repeat (8) core_step();
    reg_write(camera_reg(1, CAL_H02), 32'd60 << 10, SLVERR);
    answered = xfer_response_cycle;
    repeat (200) core_step();
    read_value(REG_LIFT_LATENCY, flight);
    if (answered >= accepted + flight) begin
      fail($sformatf("refused write answered %0d cycles after the last pixel, which retired after %0d",
                     answered - accepted, flight));
    end

    // disabled camera: held until the pixel has been written
    send_line(0, 4'd3, 8'd90);
    accepted = last_accept_cycle[0];
    repeat (8) core_step();
    reg_write(REG_CAM_ENABLE, 32'h2, OKAY);
    issued = cycle;
    reg_write(camera_reg(0, CAL_H02), 32'd60 << 10, OKAY);
    answered = xfer_response_cycle;
    read_value(REG_LIFT_LATENCY, flight);
    if (issued + write_latency >= accepted + flight) begin
      fail($sformatf("the write started %0d cycles after the last pixel, which retired after %0d",
                     issued - accepted, flight));
    end else if (answered <= accepted + flight) begin
      fail($sformatf("calibration write answered %0d cycles after the last pixel, which retired after %0d",
                     answered - accepted, flight));
    end
    reg_check(camera_reg(0, CAL_H02), 32'd60 << 10, OKAY);
    reg_check(camera_reg(1, CAL_H02), 32'd40 << 10, OKAY);
    reg_check(REG_DISCARDS0, 32'h0, OKAY);
    reg_check(REG_UPDATES, 32'd80, OKAY);

    // the next frame of camera 0 takes the new calibration
    reg_write(REG_CAM_ENABLE, 32'h1, OKAY);
    cam_queue[0].push_back({1'b1, 1'b0, 32'd33333});
    cam_queue[0].push_back(pixel_beat(4'd3, 8'd90, 10'd0, 10'd0, 1'b1));
    wait_records(5, "calibration epochs");
    repeat (100) core_step();
    if (expect_q.size() != 0) fail("records of the calibration epochs missing");
  endtask

  // --------------------------------------------------------------------------
  // Read data outside a response
  // --------------------------------------------------------------------------

  // A read of EPOCH_BASE leaves all ones on csr_rdata. A read of ID is then
  // cut by a core reset in each cycle of its transfer, and csr_rdata may show
  // only the old data, 0 or the ID.
  bit rdata_watch = 1'b0;

  initial begin : rdata_monitor
    forever begin
      @(negedge core_clk);
      if (rdata_watch && !fabric_clk && !csr_rvalid &&
          csr_rdata !== 32'hFFFF_FFFF && csr_rdata !== 32'h0 && csr_rdata !== ID_VALUE) begin
        fail($sformatf("csr_rdata %h outside a response", csr_rdata));
      end
    end
  end

  task automatic read_data_test();
    int waited;
    context_name = "read data outside a response";
    restart();
    measure_crossing();
    for (int offset = 0; offset <= read_latency + 2; offset++) begin
      reg_write(REG_EPOCH_BASE, 32'hFFFF_FFFF, OKAY);
      reg_check(REG_EPOCH_BASE, 32'hFFFF_FFFF, OKAY);
      bus_acquire();
      fabric_step();
      rdata_watch  = 1'b1;
      xfer_running = 1'b1;
      fork
        begin
          axi_read(REG_ID);
          xfer_running = 1'b0;
        end
      join_none
      #(skew_ns);
      repeat (offset) @(posedge core_clk);
      if (offset != 0) #(2.0 * skew_ns);
      core_rst_n = 1'b0;
      repeat (2 * RESET_FABRIC_CYCLES) @(posedge core_clk);
      #(2.0 * skew_ns);
      core_rst_n = 1'b1;
      waited = 0;
      while (xfer_running && waited < 2000) begin
        core_step();
        waited++;
      end
      rdata_watch = 1'b0;
      bus_release();
      if (xfer_running) fail($sformatf("offset %0d: read of ID never ended", offset));
      wait_grid_ready();
    end
  endtask

  task automatic directed_test();
    same_cycle_test();
    read_data_test();
    calibration_in_flight_test();
    counter_read_test();
    enable_at_header_test();
    sink_stall_test();
  endtask

  // ==========================================================================
  // Lane arbitration and frame-end latency
  // ==========================================================================

  localparam int          PACKET_WAIT_LIMIT = 20000;
  localparam logic [31:0] LANE_PERIOD       = 32'd1000;

  typedef struct {
    int          offset;
    int          camera;
    logic [33:0] beat;
  } timed_beat_t;

  // A beat queued at a falling core edge is presented after the next rising
  // edge and accepted at the one after it, so beats with offsets n and n + 1
  // are accepted at consecutive edges while tready stays high.
  task automatic send_timed(input timed_beat_t beats [$]);
    int last;
    last = 0;
    foreach (beats[i]) begin
      if (beats[i].offset > last) last = beats[i].offset;
    end
    for (int n = 0; n <= last; n++) begin
      @(negedge core_clk);
      foreach (beats[i]) begin
        if (beats[i].offset == n) cam_queue[beats[i].camera].push_back(beats[i].beat);
      end
    end
  endtask

  function automatic timed_beat_t timed(input int offset, input int camera, input logic [33:0] beat);
    timed_beat_t entry;
    entry.offset = offset;
    entry.camera = camera;
    entry.beat   = beat;
    return entry;
  endfunction

  function automatic logic [33:0] header_beat(input logic [31:0] stamp);
    return {1'b1, 1'b0, stamp};
  endfunction

  function automatic logic [63:0] discard_header(input logic [31:0] epoch_time, input int count);
    return header_record(epoch_time, count) | (64'd1 << 42);
  endfunction

  // Unlike wait_records, gives up after a bounded number of cycles, so that
  // a lost packet costs one scan time and not the stall limit.
  task automatic wait_packet(input int unsigned count, input string what);
    int unsigned start;
    start = cycle;
    while (records_received < count && cycle < start + PACKET_WAIT_LIMIT) core_step();
    if (records_received < count) begin
      fail($sformatf("%s: %0d of %0d records after %0d cycles", what, records_received, count,
                     PACKET_WAIT_LIMIT));
    end
  endtask

  task automatic wait_epoch(input logic [31:0] index, input string what);
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    read_value(REG_EPOCH_INDEX, data);
    while (data !== index && cycle < start + PACKET_WAIT_LIMIT) begin
      repeat (100) core_step();
      read_value(REG_EPOCH_INDEX, data);
    end
    if (data !== index) fail($sformatf("%s: EPOCH_INDEX %0d, expected %0d", what, data, index));
  endtask

  task automatic lane_start(input string name);
    context_name = name;
    restart();
    compare_on = 1'b1;
    expect_q.delete();
    records_received = 0;
    reg_write(REG_EPOCH_PERIOD, LANE_PERIOD, OKAY);
  endtask

  // --------------------------------------------------------------------------
  // Headers waiting together
  // --------------------------------------------------------------------------

  // Camera 0's later header and camera 1's current header are accepted at
  // the same edge, and camera 1's two pixels follow 31 and 32 edges later.
  task automatic headers_together_test();
    timed_beat_t beats [$];
    logic [31:0] discards;
    lane_start("headers together, one later");
    point_camera(0, 40, 20, 0);
    point_camera(1, 10, 20, 0);
    reg_write(camera_reg(1, CAL_H00), 32'd3 << 10, OKAY);
    reg_write(REG_CAM_ENABLE, 32'h3, OKAY);
    expect_q.push_back(header_record(32'd0, 2));
    expect_q.push_back(cell_record(10, 20, 8'd60, 4'd5, 4'h2));
    expect_q.push_back(cell_record(13, 20, 8'd70, 4'd5, 4'h2));

    beats.push_back(timed(0, 0, header_beat(LANE_PERIOD)));
    beats.push_back(timed(0, 1, header_beat(32'd0)));
    beats.push_back(timed(31, 1, pixel_beat(4'd5, 8'd60, 10'd0, 10'd0, 1'b0)));
    beats.push_back(timed(32, 1, pixel_beat(4'd5, 8'd70, 10'd0, 10'd0, 1'b1)));
    send_timed(beats);
    wait_packet(3, "epoch 0 with camera 1's frame");
    wait_epoch(32'd1, "after epoch 0");
    repeat (100) core_step();
    read_value(REG_DISCARDS0 + 12'h4, discards);
    if (discards !== 32'h0) fail($sformatf("DISCARDS1 %0d, expected 0", discards));
    reg_check(REG_UPDATES, 32'd2, OKAY);
    if (expect_q.size() != 0) fail($sformatf("%0d records of epoch 0 missing", expect_q.size()));
  endtask

  // Three cameras each send a one-pixel frame in the open epoch and a second
  // one for the next, all four beats back to back from the same edge.
  task automatic three_cameras_test();
    timed_beat_t beats [$];
    logic [31:0] discards;
    lane_start("three cameras, two frames each");
    for (int c = 0; c < 3; c++) point_camera(c, 10 + 4 * c, 20, 0);
    reg_write(REG_CAM_ENABLE, 32'h7, OKAY);
    for (int epoch = 0; epoch < 2; epoch++) begin
      expect_q.push_back(header_record(LANE_PERIOD * 32'(epoch), 3));
      for (int c = 0; c < 3; c++) begin
        expect_q.push_back(cell_record(10 + 4 * c, 20, 8'(40 + 10 * c), 4'(c + 1), 4'(1 << c)));
      end
    end

    for (int c = 0; c < 3; c++) begin
      beats.push_back(timed(0, c, header_beat(32'd0)));
      beats.push_back(timed(0, c, pixel_beat(4'(c + 1), 8'(40 + 10 * c), 10'd0, 10'd0, 1'b1)));
      beats.push_back(timed(0, c, header_beat(LANE_PERIOD)));
      beats.push_back(timed(0, c, pixel_beat(4'(c + 1), 8'(40 + 10 * c), 10'd0, 10'd0, 1'b1)));
    end
    send_timed(beats);
    wait_packet(4, "epoch 0 with three cameras");
    wait_packet(8, "epoch 1 with three cameras");
    for (int c = 0; c < 3; c++) begin
      read_value(REG_DISCARDS0 + 12'(4 * c), discards);
      if (discards !== 32'h0) fail($sformatf("DISCARDS%0d %0d, expected 0", c, discards));
    end
    if (expect_q.size() != 0) fail($sformatf("%0d records of epochs 0 and 1 missing", expect_q.size()));
  endtask

  // Cameras 0 and 1 are active from epoch 0. In epoch 1 camera 0 sends 300
  // late one-beat frames back to back while camera 1 sends a current frame
  // of 200 pixels, which land on column 10, rows 20 to 95, and off the grid
  // from u = 76 on. Both streams must be served while the other has beats.
  localparam int LATE_FRAMES   = 300;
  localparam int STREAM_PIXELS = 200;
  localparam int SHARE_WINDOW  = 300;
  localparam int SHARE_PIXELS  = 50;
  localparam int READY_LOW_RUN = 32;

  task automatic late_stream_test();
    timed_beat_t beats [$];
    logic [63:0] record;
    logic [31:0] data;
    int unsigned pixels_before;
    int unsigned beats_before;
    int unsigned low_run;
    int unsigned longest_low;
    lane_start("late frames beside a current frame");
    point_camera(0, 40, 20, 0);
    point_camera(1, 10, 20, 0);
    reg_write(camera_reg(1, CAL_H10), 32'd1 << 10, OKAY);
    reg_write(REG_CAM_ENABLE, 32'h3, OKAY);

    // epoch 0, both cameras active before either frame ends
    expect_q.push_back(header_record(32'd0, 2));
    expect_q.push_back(cell_record(10, 20, 8'd30, 4'd7, 4'h2));
    expect_q.push_back(cell_record(40, 20, 8'd30, 4'd7, 4'h1));
    cam_queue[0].push_back(header_beat(32'd0));
    repeat (10) core_step();
    cam_queue[1].push_back(header_beat(32'd0));
    repeat (10) core_step();
    cam_queue[0].push_back(pixel_beat(4'd7, 8'd30, 10'd0, 10'd0, 1'b1));
    cam_queue[1].push_back(pixel_beat(4'd7, 8'd30, 10'd0, 10'd0, 1'b1));
    wait_packet(3, "epoch 0");
    wait_epoch(32'd1, "after epoch 0");

    // epoch 1
    record        = '0;
    record[6:0]   = 7'd10;
    record[13:7]  = 7'd10;
    record[20:14] = 7'd20;
    record[27:21] = 7'd95;
    record[41:28] = 14'd76;
    record[49:42] = 8'd60;
    record[53:50] = 4'd7;
    record[57:54] = 4'h2;
    expect_q.push_back(discard_header(LANE_PERIOD, 1));
    expect_q.push_back(record);
    for (int i = 0; i < LATE_FRAMES; i++) beats.push_back(timed(0, 0, header_beat(32'd0)));
    beats.push_back(timed(0, 0, header_beat(2 * LANE_PERIOD)));
    beats.push_back(timed(0, 1, header_beat(LANE_PERIOD)));
    for (int i = 0; i < STREAM_PIXELS; i++) begin
      beats.push_back(timed(0, 1, pixel_beat(4'd7, 8'd60, 10'd0, 10'd0, logic'(i == STREAM_PIXELS - 1))));
    end
    pixels_before = pixels_accepted[1];
    beats_before  = beats_accepted[0];
    send_timed(beats);
    low_run     = 0;
    longest_low = 0;
    repeat (SHARE_WINDOW) begin
      @(negedge core_clk);
      low_run = cam_tready[1] ? 0 : low_run + 1;
      if (low_run > longest_low) longest_low = low_run;
    end
    $display("in %0d cycles: camera 0 %0d beats, camera 1 %0d pixels, cam1_tready low for %0d cycles at most",
             SHARE_WINDOW, beats_accepted[0] - beats_before, pixels_accepted[1] - pixels_before, longest_low);
    if (pixels_accepted[1] - pixels_before < SHARE_PIXELS) begin
      fail($sformatf("camera 1 had %0d pixels accepted in %0d cycles beside camera 0's late headers, expected %0d or more",
                     pixels_accepted[1] - pixels_before, SHARE_WINDOW, SHARE_PIXELS));
    end
    if (beats_accepted[0] - beats_before < SHARE_PIXELS) begin
      fail($sformatf("camera 0 had %0d headers accepted in %0d cycles beside camera 1's pixels, expected %0d or more",
                     beats_accepted[0] - beats_before, SHARE_WINDOW, SHARE_PIXELS));
    end
    if (longest_low > READY_LOW_RUN) begin
      fail($sformatf("cam1_tready low for %0d cycles in a row, expected %0d at most", longest_low, READY_LOW_RUN));
    end
    wait_until_idle("late frames");
    wait_packet(5, "epoch 1");
    read_value(REG_DISCARDS0, data);
    if (data !== 32'(LATE_FRAMES)) fail($sformatf("DISCARDS0 %0d, expected %0d", data, LATE_FRAMES));
    read_value(REG_DISCARDS0 + 12'h4, data);
    if (data !== 32'h0) fail($sformatf("DISCARDS1 %0d, expected 0", data));
    reg_check(REG_DROPS, 32'(STREAM_PIXELS - 76), OKAY);
    if (expect_q.size() != 0) fail($sformatf("%0d records of epochs 0 and 1 missing", expect_q.size()));
  endtask

  // --------------------------------------------------------------------------
  // A camera enabled again after every camera was disabled
  // --------------------------------------------------------------------------

  // Disables every camera, optionally writes an epoch register, and enables
  // camera 1 with a write that starts at a fabric edge. The header is queued
  // offset falling edges after that start and the pixel four edges after
  // the header. Reports whether the one-pixel frame reached the grid.
  task automatic reenable_trial(input int offset, input logic [31:0] stamp, input logic [11:0] epoch_address,
                                input logic [31:0] epoch_value, output bit served);
    timed_beat_t beats [$];
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    int          status;
    logic [1:0]  resp;
    reg_write(REG_CAM_ENABLE, 32'h0, OKAY);
    if (epoch_address != REG_ID) reg_write(epoch_address, epoch_value, OKAY);
    read_value(REG_UPDATES, updates_before);
    beats.push_back(timed(0, 1, header_beat(stamp)));
    beats.push_back(timed(4, 1, pixel_beat(4'd4, 8'd80, 10'd0, 10'd0, 1'b1)));
    bus_acquire();
    fabric_step();
    fork
      begin
        axi_write(REG_CAM_ENABLE, 32'h2, 4'hF);
        status = xfer_status;
        resp   = xfer_resp;
      end
      begin
        repeat (offset) @(negedge core_clk);
        send_timed(beats);
      end
    join
    bus_release();
    if (status != XFER_DONE || resp !== OKAY) fail("CAM_ENABLE write of 2 failed");
    repeat (150) core_step();
    read_value(REG_UPDATES, updates_after);
    served = (updates_after != updates_before);
  endtask

  task automatic reenable_latency_check(input string what, input int epoch);
    logic [31:0] latency;
    read_value(REG_LIFT_LATENCY, latency);
    $display("%s: LIFT_LATENCY %0d", what, latency);
    if (latency !== LIFT_LATENCY_SPEC) begin
      fail($sformatf("%s: LIFT_LATENCY %0d, expected %0d", what, latency, LIFT_LATENCY_SPEC));
    end
    wait_packet(2 * (epoch + 1), what);
    wait_epoch(32'(epoch + 1), what);
  endtask

  int reenable_offset = 0;

  task automatic reenable_test();
    int          first_served;
    bit          served;
    int          epoch;
    int          delays [3];
    logic [31:0] base;
    logic [31:0] period;
    logic [31:0] discards;
    lane_start("camera enabled again after all were disabled");
    point_camera(1, 10, 20, 0);
    reg_write(REG_CAM_ENABLE, 32'h2, OKAY);
    expect_q.push_back(header_record(32'd0, 1));
    expect_q.push_back(cell_record(10, 20, 8'd80, 4'd4, 4'h2));
    cam_queue[1].push_back(header_beat(32'd0));
    cam_queue[1].push_back(pixel_beat(4'd4, 8'd80, 10'd0, 10'd0, 1'b1));
    wait_packet(2, "epoch 0");
    wait_epoch(32'd1, "after epoch 0");
    epoch = 1;

    // The first offset whose header is served is accepted at the edge after
    // the one at which the enable takes effect.
    first_served = -1;
    for (int offset = 0; offset < 40 && first_served < 0; offset++) begin
      reenable_trial(offset, LANE_PERIOD * 32'(epoch), REG_ID, 32'h0, served);
      if (served) first_served = offset;
    end
    $display("re-enabled camera: header served from offset %0d", first_served);
    reenable_offset = first_served;
    if (first_served < 1) begin
      fail($sformatf("the sweep did not cross the enable edge: first served at offset %0d", first_served));
      return;
    end
    expect_q.push_back(header_record(LANE_PERIOD * 32'(epoch), 1));
    expect_q.push_back(cell_record(10, 20, 8'd80, 4'd4, 4'h2));
    reenable_latency_check("header at the first edge after the enable", epoch);
    epoch++;

    // headers later after the enable
    delays = '{10, 20, 25};
    foreach (delays[i]) begin
      expect_q.push_back(header_record(LANE_PERIOD * 32'(epoch), 1));
      expect_q.push_back(cell_record(10, 20, 8'd80, 4'd4, 4'h2));
      reenable_trial(first_served + delays[i], LANE_PERIOD * 32'(epoch), REG_ID, 32'h0, served);
      if (!served) fail($sformatf("header %0d cycles later not served", delays[i]));
      reenable_latency_check($sformatf("header %0d cycles after the first edge", delays[i]), epoch);
      epoch++;
    end

    // A header stamped with the new E(k) is later against the old one, so
    // it is served only when classified against the new epoch time.
    base = 32'h0010_0000;
    expect_q.push_back(header_record(base + LANE_PERIOD * 32'(epoch), 1));
    expect_q.push_back(cell_record(10, 20, 8'd80, 4'd4, 4'h2));
    reenable_trial(first_served, base + LANE_PERIOD * 32'(epoch), REG_EPOCH_BASE, base, served);
    if (!served) fail("header stamped with the new EPOCH_BASE not served");
    reenable_latency_check("EPOCH_BASE written while disabled", epoch);
    epoch++;

    period = 2 * LANE_PERIOD;
    expect_q.push_back(header_record(base + period * 32'(epoch), 1));
    expect_q.push_back(cell_record(10, 20, 8'd80, 4'd4, 4'h2));
    reenable_trial(first_served, base + period * 32'(epoch), REG_EPOCH_PERIOD, period, served);
    if (!served) fail("header stamped with the new EPOCH_PERIOD not served");
    reenable_latency_check("EPOCH_PERIOD written while disabled", epoch);

    read_value(REG_DISCARDS0 + 12'h4, discards);
    if (discards !== 32'h0) fail($sformatf("DISCARDS1 %0d, expected 0", discards));
    if (expect_q.size() != 0) fail($sformatf("%0d records missing", expect_q.size()));
  endtask

  // --------------------------------------------------------------------------
  // Next frame ending at the port while a mark is in flight
  // --------------------------------------------------------------------------

  // Header at edge 0, its only pixel with tlast at edge 21, the next header
  // at edge gap and its only pixel at gap + 1. LIFT_LATENCY is read once the
  // first mark has retired and before the next one can. A later frame waits
  // for the next epoch and a late one is discarded.
  task automatic next_frame_trial(input int gap, input bit later);
    timed_beat_t beats [$];
    logic [31:0] latency;
    logic [31:0] discards;
    string       what;
    what = $sformatf("late header at edge %0d", gap);
    if (later) what = $sformatf("later header at edge %0d", gap);
    lane_start({"next frame ends at the port, ", what});
    point_camera(0, 10, 20, 0);
    reg_write(REG_CAM_ENABLE, 32'h1, OKAY);
    if (later) begin
      expect_q.push_back(header_record(32'd0, 1));
      expect_q.push_back(cell_record(10, 20, 8'd50, 4'd2, 4'h1));
      expect_q.push_back(header_record(LANE_PERIOD, 1));
      expect_q.push_back(cell_record(10, 20, 8'd60, 4'd2, 4'h1));
    end else begin
      expect_q.push_back(discard_header(32'd0, 1));
      expect_q.push_back(cell_record(10, 20, 8'd50, 4'd2, 4'h1));
    end

    beats.push_back(timed(0, 0, header_beat(32'd0)));
    beats.push_back(timed(21, 0, pixel_beat(4'd2, 8'd50, 10'd0, 10'd0, 1'b1)));
    beats.push_back(timed(gap, 0, header_beat(later ? LANE_PERIOD : -LANE_PERIOD)));
    beats.push_back(timed(gap + 1, 0, pixel_beat(4'd2, 8'd60, 10'd0, 10'd0, 1'b1)));
    send_timed(beats);
    repeat (2 * LIFT_LATENCY_LIMIT) core_step();
    read_value(REG_LIFT_LATENCY, latency);
    $display("%s: LIFT_LATENCY %0d", what, latency);
    if (latency !== LIFT_LATENCY_SPEC) begin
      fail($sformatf("%s: LIFT_LATENCY %0d after the first mark, expected %0d", what, latency,
                     LIFT_LATENCY_SPEC));
    end
    wait_packet(2, what);
    if (later) wait_packet(4, what);
    read_value(REG_DISCARDS0, discards);
    if (discards !== (later ? 32'h0 : 32'h1)) fail($sformatf("%s: DISCARDS0 %0d", what, discards));
    if (expect_q.size() != 0) fail($sformatf("%s: %0d records missing", what, expect_q.size()));
  endtask

  task automatic next_frame_test();
    for (int later = 1; later >= 0; later--) begin
      for (int gap = 22; gap <= 24; gap++) next_frame_trial(gap, later[0]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame-end marks in a row
  // --------------------------------------------------------------------------

  // Every camera sends one one-pixel frame per epoch, one mark at a time,
  // and LIFT_LATENCY is read after each retire. In the last epoch of the
  // train and in the epoch after it, camera 0 also sends the next epoch's
  // header and one pixel, which wait through the close and the scan. The
  // second of these marks waits 256 cycles longer than the first, so that
  // a wait count that wraps at 512 cannot read 255 for both.
  localparam int          TRAIN_EPOCHS         = 5;
  localparam int          HOLD_SHIFT           = 256;
  localparam logic [7:0]  HELD_CONF            = 8'd90;
  localparam logic [31:0] LIFT_LATENCY_CEILING = 32'd255;

  function automatic int train_column(input int camera);
    return 10 + 8 * camera;
  endfunction

  function automatic int train_row(input int camera);
    return 20 + 7 * camera;
  endfunction

  function automatic logic [7:0] train_conf(input int camera);
    return 8'(40 + 10 * camera);
  endfunction

  task automatic train_packet(input int epoch, input bit held);
    logic [7:0] conf;
    expect_q.push_back(header_record(LANE_PERIOD * 32'(epoch), 4));
    for (int c = 0; c < 4; c++) begin
      conf = (c == 0 && held) ? HELD_CONF : train_conf(c);
      expect_q.push_back(cell_record(train_column(c), train_row(c), conf, 4'(c + 1), 4'(1 << c)));
    end
  endtask

  task automatic train_headers(input int epoch, input logic [3:0] cameras);
    timed_beat_t beats [$];
    for (int c = 0; c < 4; c++) begin
      if (cameras[c]) beats.push_back(timed(0, c, header_beat(LANE_PERIOD * 32'(epoch))));
    end
    send_timed(beats);

    // Headers are classified one every two cycles. The first pixel waits
    // until all are taken, so that it finds the lane free.
    repeat (16) core_step();
  endtask

  // The camera's pixel for the open epoch, then optionally the next epoch's
  // header and pixel. LIFT_LATENCY is read once the first pixel's mark has
  // retired.
  task automatic train_step(input int epoch, input int camera, input bit own, input bit hold,
                            input logic [31:0] expected);
    timed_beat_t beats [$];
    logic [31:0] latency;
    logic [3:0]  class_code;
    string       what;
    what = $sformatf("epoch %0d, camera %0d", epoch, camera);
    class_code = 4'(camera + 1);
    if (own) beats.push_back(timed(0, camera, pixel_beat(class_code, train_conf(camera), 10'd0, 10'd0, 1'b1)));
    if (hold) begin
      beats.push_back(timed(1, camera, header_beat(LANE_PERIOD * 32'(epoch + 1))));
      beats.push_back(timed(2, camera, pixel_beat(class_code, HELD_CONF, 10'd0, 10'd0, 1'b1)));
    end
    send_timed(beats);
    repeat (2 * LIFT_LATENCY_LIMIT) core_step();
    read_value(REG_LIFT_LATENCY, latency);
    if (latency !== expected) fail($sformatf("%s: LIFT_LATENCY %0d, expected %0d", what, latency, expected));
  endtask

  task automatic mark_train_test();
    logic [31:0] data;
    int unsigned held_from;
    bit          held;
    bit          hold;
    int          last;
    lane_start("frame-end marks in a row");
    for (int c = 0; c < 4; c++) point_camera(c, train_column(c), train_row(c), 0);
    reg_write(REG_CAM_ENABLE, 32'hF, OKAY);
    last      = TRAIN_EPOCHS - 1;
    held_from = 0;

    for (int epoch = 0; epoch <= last + 2; epoch++) begin
      held = (epoch > last);
      hold = (epoch == last || epoch == last + 1);
      train_packet(epoch, held);
      train_headers(epoch, held ? 4'hE : 4'hF);

      // camera 0, own frame or the one held over the close
      train_step(epoch, 0, !held, hold, held ? LIFT_LATENCY_CEILING : 32'(LIFT_LATENCY_SPEC));
      if (held) $display("epoch %0d: held mark read %0d cycles after its acceptance", epoch, cycle - held_from);
      if (hold) held_from = last_accept_cycle[0];
      if (epoch == last + 1) repeat (HOLD_SHIFT) core_step();

      for (int c = 1; c < 4; c++) train_step(epoch, c, 1'b1, 1'b0, 32'(LIFT_LATENCY_SPEC));
      wait_packet(5 * (epoch + 1), $sformatf("train epoch %0d", epoch));
      if (epoch <= last + 1) wait_epoch(32'(epoch + 1), $sformatf("after train epoch %0d", epoch));
    end

    for (int c = 0; c < 4; c++) begin
      read_value(REG_DISCARDS0 + 12'(4 * c), data);
      if (data !== 32'h0) fail($sformatf("DISCARDS%0d %0d, expected 0", c, data));
    end
    reg_check(REG_UPDATES, 32'(4 * (last + 3)), OKAY);
    if (expect_q.size() != 0) fail($sformatf("%0d records of the train missing", expect_q.size()));
  endtask

  // --------------------------------------------------------------------------
  // Epoch time rebuilt at a two-digit index
  // --------------------------------------------------------------------------

  // Camera 0 alone runs a chain of epochs with one-pixel frames queued back
  // to back, so each next header waits as a later one and closes its epoch.
  // At k = 0x11, 0x13, 0x15 and 0x1F every camera is disabled, epoch
  // registers are written, and four cameras send headers at the limits of
  // the rebuilt E(k). The periods are odd, so that h and P - h differ, and
  // below 2^32 / 3, so that a header two periods ahead is still later.
  localparam logic [31:0] CHAIN_BASE   = 32'hC3A5_96E1;
  localparam logic [31:0] CHAIN_PERIOD = 32'h2F3A_91C7;
  localparam logic [31:0] BASE_11      = 32'h8E1D_5A3B;
  localparam logic [31:0] PERIOD_11    = 32'h4B3D_2E19;
  localparam logic [31:0] PERIOD_13    = 32'h1D6F_A4C5;
  localparam logic [31:0] BASE_15      = 32'h5F20_C7D9;
  localparam logic [31:0] BASE_1F      = 32'h2A4F_E38D;
  localparam logic [31:0] PERIOD_1F    = 32'h3C8B_1F57;
  localparam int          REBUILD_ROW  = 40;

  logic [31:0] model_base     = '0;
  logic [31:0] model_period   = '0;
  int unsigned model_discards = 0;
  int unsigned model_updates  = 0;

  function automatic logic [31:0] epoch_time(input int index);
    return model_base + 32'(index) * model_period;
  endfunction

  function automatic logic [31:0] half_period();
    return 32'($signed(model_period) >>> 1);
  endfunction

  function automatic int rebuild_column(input int camera);
    return 30 + 10 * camera;
  endfunction

  function automatic logic [63:0] rebuild_cell(input int camera, input logic [7:0] conf);
    return cell_record(rebuild_column(camera), REBUILD_ROW, conf, 4'(camera + 2), 4'(1 << camera));
  endfunction

  function automatic logic [33:0] rebuild_pixel(input int camera, input logic [7:0] conf);
    return pixel_beat(4'(camera + 2), conf, 10'd0, 10'd0, 1'b1);
  endfunction

  // Epoch k: camera 0 late by one, cameras 1 and 2 current at either limit,
  // camera 3 later at its limit. Each camera's next header is later in
  // epoch k and current in epoch k + 1, where every camera has one object.
  // The enable takes effect just before the headers arrive, at the offset
  // that the re-enable sweep found.
  task automatic rebuild_point(input int index, input bit base_written, input logic [31:0] base,
                               input bit period_written, input logic [31:0] period);
    timed_beat_t beats [$];
    logic [31:0] now;
    logic [31:0] next;
    logic [31:0] half;
    logic [31:0] data;
    int          status;
    logic [1:0]  resp;
    int unsigned records;
    string       what;
    what = $sformatf("rebuild at k = 0x%0h", index);
    context_name = what;
    records = records_received;

    // epoch registers with every camera disabled
    reg_write(REG_CAM_ENABLE, 32'h0, OKAY);
    if (base_written) begin
      reg_write(REG_EPOCH_BASE, base, OKAY);
      model_base = base;
    end
    if (period_written) begin
      reg_write(REG_EPOCH_PERIOD, period, OKAY);
      model_period = period;
    end
    reg_check(REG_EPOCH_INDEX, 32'(index), OKAY);
    now  = epoch_time(index);
    half = half_period();
    next = now + model_period;
    $display("%s: E(k) %h, P %h, h %h", what, now, model_period, half);

    expect_q.push_back(discard_header(now, 2));
    expect_q.push_back(rebuild_cell(1, 8'd41));
    expect_q.push_back(rebuild_cell(2, 8'd42));
    expect_q.push_back(header_record(next, 4));
    for (int c = 0; c < 4; c++) expect_q.push_back(rebuild_cell(c, 8'(60 + c)));

    beats.push_back(timed(0, 0, header_beat(now - half - 32'd1)));
    beats.push_back(timed(1, 0, rebuild_pixel(0, 8'd40)));
    beats.push_back(timed(2, 0, header_beat(next)));
    beats.push_back(timed(3, 0, rebuild_pixel(0, 8'd60)));
    beats.push_back(timed(0, 1, header_beat(now - half)));
    beats.push_back(timed(1, 1, rebuild_pixel(1, 8'd41)));
    beats.push_back(timed(2, 1, header_beat(next + model_period - half - 32'd1)));
    beats.push_back(timed(3, 1, rebuild_pixel(1, 8'd61)));
    beats.push_back(timed(0, 2, header_beat(now + model_period - half - 32'd1)));
    beats.push_back(timed(1, 2, rebuild_pixel(2, 8'd42)));
    beats.push_back(timed(2, 2, header_beat(next + 32'd1)));
    beats.push_back(timed(3, 2, rebuild_pixel(2, 8'd62)));
    beats.push_back(timed(0, 3, header_beat(now + model_period - half)));
    beats.push_back(timed(1, 3, rebuild_pixel(3, 8'd63)));

    bus_acquire();
    fabric_step();
    fork
      begin
        axi_write(REG_CAM_ENABLE, 32'hF, 4'hF);
        status = xfer_status;
        resp   = xfer_resp;
      end
      begin
        repeat (reenable_offset) @(negedge core_clk);
        send_timed(beats);
      end
    join
    bus_release();
    if (status != XFER_DONE || resp !== OKAY) fail("CAM_ENABLE write of F failed");

    wait_packet(records + 3, {what, ", epoch k"});
    wait_epoch(32'(index + 1), {what, ", after epoch k"});
    wait_packet(records + 8, {what, ", epoch k + 1"});
    wait_epoch(32'(index + 2), {what, ", after epoch k + 1"});
    model_discards++;
    model_updates += 6;
    for (int c = 0; c < 4; c++) begin
      read_value(REG_DISCARDS0 + 12'(4 * c), data);
      if (data !== (c == 0 ? 32'(model_discards) : 32'h0)) begin
        fail($sformatf("%s: DISCARDS%0d %0d, expected %0d", what, c, data, c == 0 ? model_discards : 0));
      end
    end
  endtask

  // Camera 0 alone, headers at 0, -h and P - h - 1 in turn.
  task automatic rebuild_chain(input int first, input int count);
    logic [31:0] half;
    logic [31:0] offset;
    int unsigned records;
    int          index;
    context_name = $sformatf("chain from k = 0x%0h", first);
    reg_write(REG_CAM_ENABLE, 32'h1, OKAY);
    half    = half_period();
    records = records_received;
    for (int n = 0; n < count; n++) begin
      index = first + n;
      case (index % 3)
        0:       offset = 32'd0;
        1:       offset = -half;
        default: offset = model_period - half - 32'd1;
      endcase
      expect_q.push_back(header_record(epoch_time(index), 1));
      expect_q.push_back(rebuild_cell(0, 8'(20 + index)));
      cam_queue[0].push_back(header_beat(epoch_time(index) + offset));
      cam_queue[0].push_back(rebuild_pixel(0, 8'(20 + index)));
    end
    for (int n = 0; n < count; n++) begin
      wait_packet(records + 2 * (n + 1), $sformatf("chain epoch 0x%0h", first + n));
    end
    wait_epoch(32'(first + count), "after the chain");
    model_updates += count;
  endtask

  task automatic rebuild_test();
    lane_start("epoch time rebuilt at a two-digit index");
    for (int c = 0; c < 4; c++) point_camera(c, rebuild_column(c), REBUILD_ROW, 0);
    reg_write(REG_EPOCH_BASE, CHAIN_BASE, OKAY);
    reg_write(REG_EPOCH_PERIOD, CHAIN_PERIOD, OKAY);
    model_base     = CHAIN_BASE;
    model_period   = CHAIN_PERIOD;
    model_discards = 0;
    model_updates  = 0;

    rebuild_chain(0, 'h11);
    rebuild_point('h11, 1'b1, BASE_11, 1'b1, PERIOD_11);
    rebuild_point('h13, 1'b0, 32'h0, 1'b1, PERIOD_13);
    rebuild_point('h15, 1'b1, BASE_15, 1'b0, 32'h0);
    rebuild_chain('h17, 'h1F - 'h17);
    rebuild_point('h1F, 1'b1, BASE_1F, 1'b1, PERIOD_1F);

    reg_check(REG_EPOCH_BASE, model_base, OKAY);
    reg_check(REG_EPOCH_PERIOD, model_period, OKAY);
    reg_check(REG_UPDATES, 32'(model_updates), OKAY);
    reg_check(REG_DROPS, 32'h0, OKAY);
    if (expect_q.size() != 0) fail($sformatf("%0d records of the rebuild test missing", expect_q.size()));
  endtask

  task automatic lane_test();
    headers_together_test();
    three_cameras_test();
    late_stream_test();
    reenable_test();
    next_frame_test();
    mark_train_test();
    rebuild_test();
  endtask

  // ==========================================================================
  // Core reset at the acknowledge
  // ==========================================================================

  localparam real EDGE_LEAD_NS = 0.2;

  int unsigned sweep_okay   = 0;
  int unsigned sweep_slverr = 0;

  // The core reset falls a little before or after a core edge of a transfer,
  // counted from the fabric edge that accepts it. A read may end only with
  // SLVERR or the register as it stood before the reset, and a write only
  // with SLVERR or OKAY, and every register reads its reset value after.
  task automatic reset_at_edge(input bit is_write, input int edge_index, input bit early);
    realtime     accept_edge;
    realtime     assert_time;
    realtime     release_time;
    string       label;
    string       position;
    string       access;
    logic [31:0] expected;
    int          waited;
    position = "after";
    access   = "read";
    if (early) position = "before";
    if (is_write) access = "write";
    label = $sformatf("core reset %0.1f ns %s core edge %0d of a %s", EDGE_LEAD_NS, position, edge_index, access);
    reg_write(camera_reg(3, CAL_H02), OLD_VALUE, OKAY);

    bus_acquire();
    fabric_step();
    accept_edge  = $realtime - skew_ns + 2.0 * period_ns;
    xfer_running = 1'b1;
    fork
      begin
        if (is_write) axi_write(camera_reg(3, CAL_H02), NEW_VALUE, 4'hF);
        else axi_read(camera_reg(3, CAL_H02));
        held_status        = xfer_status;
        held_resp          = xfer_resp;
        held_rdata         = xfer_rdata;
        held_accept_time   = xfer_accept_time;
        held_response_time = xfer_response_time;
        xfer_running       = 1'b0;
      end
    join_none
    #(accept_edge + edge_index * period_ns + (early ? -EDGE_LEAD_NS : EDGE_LEAD_NS) - $realtime);
    core_rst_n  = 1'b0;
    assert_time = $realtime;
    repeat (2 * RESET_FABRIC_CYCLES) @(posedge core_clk);
    #(2.0 * skew_ns);
    core_rst_n   = 1'b1;
    release_time = $realtime;

    waited = 0;
    while (xfer_running && waited < 2000) begin
      core_step();
      waited++;
    end
    bus_release();
    if (xfer_running) begin
      fail({label, ": transfer never ended"});
      return;
    end

    if (held_resp === SLVERR) sweep_slverr++;
    else if (held_resp === OKAY) sweep_okay++;

    expected = 32'h0;
    if (held_status != XFER_DONE) begin
      fail({label, ": no response"});
    end else if (held_accept_time > release_time) begin
      if (held_resp !== OKAY) fail({label, ": transfer accepted after the reset not answered OKAY"});
      if (!is_write && held_rdata !== 32'h0) fail({label, ": read after the reset did not return the reset value"});
      if (is_write) expected = NEW_VALUE;
    end else if (held_response_time >= 0.0 && held_response_time < assert_time && held_resp !== OKAY) begin
      fail({label, ": response before the reset not OKAY"});
    end else if (held_resp === OKAY) begin
      if (!is_write && held_rdata !== OLD_VALUE) begin
        fail($sformatf("%s: OKAY with %h, expected SLVERR or %h", label, held_rdata, OLD_VALUE));
      end
    end else if (held_resp !== SLVERR) begin
      fail($sformatf("%s: response %0d", label, held_resp));
    end
    reg_check(camera_reg(3, CAL_H02), expected, OKAY);
  endtask

  // Zero-delay simulation clears every crossing register at once, so this
  // sweep cannot see the race and is expected to pass on such a model.
  task automatic acknowledge_sweep_test();
    int span;
    context_name = "core reset at the acknowledge";
    restart();
    measure_crossing();
    for (int op = 0; op < 2; op++) begin
      span = (op == 0 ? write_latency : read_latency) + 2;
      sweep_okay   = 0;
      sweep_slverr = 0;
      for (int edge_index = 0; edge_index <= span; edge_index++) begin
        reset_at_edge(op == 0, edge_index, 1'b1);
        reset_at_edge(op == 0, edge_index, 1'b0);
      end
      $display("core reset at %0d edge phases of a %s: %0d answered OKAY, %0d SLVERR", 2 * (span + 1),
               op == 0 ? "write" : "read ", sweep_okay, sweep_slverr);
    end
  endtask

  // --------------------------------------------------------------------------
  // Slave alone against a core-side model
  // --------------------------------------------------------------------------

  // A second AXI4-Lite slave faces a model of the core side of the crossing.
  // The model's reset pin reaches core_in_reset through two fabric_clk
  // stages and clears the acknowledge, its response and the read data at
  // the third core edge after it falls. In a race, the pin falls just before
  // the core edge that captures the acknowledge, and the acknowledge is
  // taken as 1 with read data mixed from the register and its reset value.
  localparam logic [11:0] UNIT_ADDRESS = 12'h010;
  localparam logic [31:0] UNIT_VALUE   = 32'h0000_1357;
  localparam logic [31:0] UNIT_MIXED   = 32'h0000_1057;
  localparam logic [31:0] UNIT_WRITTEN = 32'h0000_2468;
  localparam real         RACE_LEAD_NS = 0.5;

  localparam int RACE_NONE   = 0;
  localparam int RACE_BEFORE = 1;
  localparam int RACE_AFTER  = 2;

  logic        unit_srst_n   = 1'b0;
  logic        unit_pin_n    = 1'b1;
  logic        unit_race     = 1'b0;
  logic [1:0]  unit_seen     = '0;
  logic [1:0]  unit_core_sync = '0;

  logic [11:0] unit_awaddr   = '0;
  logic        unit_awvalid  = 1'b0;
  logic        unit_awready;
  logic [31:0] unit_wdata    = '0;
  logic [3:0]  unit_wstrb    = '0;
  logic        unit_wvalid   = 1'b0;
  logic        unit_wready;
  logic [1:0]  unit_bresp;
  logic        unit_bvalid;
  logic        unit_bready   = 1'b0;
  logic [11:0] unit_araddr   = '0;
  logic        unit_arvalid  = 1'b0;
  logic        unit_arready;
  logic [31:0] unit_rdata;
  logic [1:0]  unit_rresp;
  logic        unit_rvalid;
  logic        unit_rready   = 1'b0;

  logic        unit_x_req;
  logic        unit_x_we;
  logic [9:0]  unit_x_addr;
  logic [31:0] unit_x_wdata;
  logic        unit_x_ack    = 1'b0;
  logic        unit_x_err    = 1'b0;
  logic [31:0] unit_x_rdata  = '0;
  logic [31:0] unit_register = UNIT_VALUE;

  axil_slave unit_slave (
    .clk           (fabric_clk),
    .srst_n        (unit_srst_n),
    .core_in_reset (unit_seen[1]),
    .awaddr        (unit_awaddr),
    .awvalid       (unit_awvalid),
    .awready       (unit_awready),
    .wdata         (unit_wdata),
    .wstrb         (unit_wstrb),
    .wvalid        (unit_wvalid),
    .wready        (unit_wready),
    .bresp         (unit_bresp),
    .bvalid        (unit_bvalid),
    .bready        (unit_bready),
    .araddr        (unit_araddr),
    .arvalid       (unit_arvalid),
    .arready       (unit_arready),
    .rdata         (unit_rdata),
    .rresp         (unit_rresp),
    .rvalid        (unit_rvalid),
    .rready        (unit_rready),
    .x_req         (unit_x_req),
    .x_we          (unit_x_we),
    .x_addr        (unit_x_addr),
    .x_wdata       (unit_x_wdata),
    .x_ack         (unit_x_ack),
    .x_err         (unit_x_err),
    .x_rdata       (unit_x_rdata)
  );

  // fabric view of the core reset
  always @(posedge fabric_clk) begin
    unit_seen <= {unit_seen[0], !unit_pin_n};
  end

  // register of the model
  always @(posedge core_clk or negedge unit_pin_n) begin
    if (!unit_pin_n) begin
      unit_register <= '0;
    end else if (unit_x_req && unit_x_we && !unit_x_ack && !unit_core_sync[1]) begin
      unit_register <= unit_x_wdata;
    end
  end

  // acknowledge, response and read data
  always @(posedge core_clk) begin
    unit_core_sync <= {unit_core_sync[0], !unit_pin_n};
    if (unit_core_sync[1]) begin
      unit_x_ack   <= 1'b0;
      unit_x_err   <= 1'b0;
      unit_x_rdata <= '0;
    end else if (unit_race && unit_x_req && !unit_x_ack) begin
      unit_x_ack   <= 1'b1;
      unit_x_err   <= 1'b0;
      unit_x_rdata <= unit_x_we ? 32'h0 : UNIT_MIXED;
    end else if (!unit_pin_n) begin
      if (!unit_x_req) unit_x_ack <= 1'b0;
    end else if (unit_x_req && !unit_x_ack) begin
      unit_x_ack   <= 1'b1;
      unit_x_err   <= 1'b0;
      unit_x_rdata <= unit_x_we ? 32'h0 : unit_register;
    end else if (!unit_x_req) begin
      unit_x_ack <= 1'b0;
    end
  end

  // One transfer on the second slave, with the model's reset pin falling
  // as the race asks and held for the minimum reset length.
  task automatic unit_transfer(input bit is_write, input logic [31:0] data, input int race,
                               output bit answered, output logic [1:0] resp, output logic [31:0] rdata);
    bit         fire_address;
    bit         fire_data;
    bit         fire_response;
    logic [1:0] sampled_resp;
    logic [31:0] sampled_data;
    int         edges;
    answered = 1'b0;
    resp     = 2'bxx;
    rdata    = 'x;
    edges    = 0;
    fabric_step();
    unit_awaddr  = UNIT_ADDRESS;
    unit_araddr  = UNIT_ADDRESS;
    unit_wdata   = data;
    unit_wstrb   = 4'hF;
    unit_awvalid = is_write;
    unit_wvalid  = is_write;
    unit_arvalid = !is_write;
    unit_bready  = 1'b1;
    unit_rready  = 1'b1;
    fork
      begin
        while (!answered && edges < 200) begin
          @(negedge core_clk);
          if (!fabric_clk) begin
            fire_address  = is_write ? (unit_awvalid && unit_awready) : (unit_arvalid && unit_arready);
            fire_data     = unit_wvalid && unit_wready;
            fire_response = is_write ? (unit_bvalid && unit_bready) : (unit_rvalid && unit_rready);
            sampled_resp  = is_write ? unit_bresp : unit_rresp;
            sampled_data  = unit_rdata;
            @(posedge fabric_clk);
            edges++;
            #(skew_ns);
            if (fire_address) begin
              unit_awvalid = 1'b0;
              unit_arvalid = 1'b0;
            end
            if (fire_data) unit_wvalid = 1'b0;
            if (fire_response) begin
              answered = 1'b1;
              resp     = sampled_resp;
              rdata    = sampled_data;
            end
          end
        end
        unit_awvalid = 1'b0;
        unit_wvalid  = 1'b0;
        unit_arvalid = 1'b0;
        unit_bready  = 1'b0;
        unit_rready  = 1'b0;
      end
      begin
        if (race != RACE_NONE) begin
          @(posedge unit_x_req);
          if (race == RACE_BEFORE) begin
            @(negedge core_clk);
            #(period_ns / 2.0 - RACE_LEAD_NS);
            unit_race  = 1'b1;
            unit_pin_n = 1'b0;
            @(posedge core_clk);
            #(skew_ns);
            unit_race = 1'b0;
          end else begin
            @(posedge core_clk);
            #(RACE_LEAD_NS);
            unit_pin_n = 1'b0;
          end
          repeat (2 * RESET_FABRIC_CYCLES) @(posedge core_clk);
          #(2.0 * skew_ns);
          unit_pin_n = 1'b1;
        end
      end
    join
  endtask

  task automatic unit_case(input bit is_write, input int race);
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] rdata;
    string       label;
    string       timing;
    case (race)
      RACE_NONE:   timing = "no reset";
      RACE_BEFORE: timing = "core reset just before the acknowledge is captured";
      default:     timing = "core reset just after the acknowledge is captured";
    endcase
    label = {"slave alone, ", is_write ? "write" : "read", ", ", timing};
    context_name = label;

    unit_transfer(1'b1, UNIT_VALUE, RACE_NONE, answered, resp, rdata);
    if (!answered || resp !== OKAY) fail("setup write not answered OKAY");
    unit_transfer(is_write, UNIT_WRITTEN, race, answered, resp, rdata);
    $display("%s: answered %b, response %0d, data %h", label, answered, resp, rdata);
    if (!answered) begin
      fail("no response");
    end else if (resp === SLVERR) begin
      if (race == RACE_NONE) fail("SLVERR without a reset");
    end else if (resp !== OKAY) begin
      fail($sformatf("response %0d", resp));
    end else if (!is_write && rdata !== UNIT_VALUE) begin
      fail($sformatf("read answered OKAY with %h, expected SLVERR or %h", rdata, UNIT_VALUE));
    end else if (is_write && race == RACE_BEFORE) begin
      fail("write answered OKAY although the reset cleared the register before the acknowledge");
    end

    // back to idle, then the register as the transfer left it
    repeat (8) fabric_step();
    if (race == RACE_NONE) begin
      unit_transfer(1'b0, 32'h0, RACE_NONE, answered, resp, rdata);
      if (!answered || resp !== OKAY || rdata !== (is_write ? UNIT_WRITTEN : UNIT_VALUE)) begin
        fail($sformatf("read back: response %0d, data %h", resp, rdata));
      end
    end
  endtask

  task automatic unit_acknowledge_test();
    context_name = "slave alone";
    unit_srst_n = 1'b0;
    repeat (4) fabric_step();
    unit_srst_n = 1'b1;
    for (int op = 0; op < 2; op++) begin
      unit_case(op == 1, RACE_NONE);
      unit_case(op == 1, RACE_AFTER);
      unit_case(op == 1, RACE_BEFORE);
    end
  endtask

  task automatic acknowledge_test();
    acknowledge_sweep_test();
    unit_acknowledge_test();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case=%s", case_list)) begin
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("window=%d", window_cycles)) begin
    end
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    ready_random = $test$plusargs("ready=random");
    gaps_random  = $test$plusargs("gaps=random");
    axi_random   = $test$plusargs("axi=random");
    verbose      = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s, cases %s, seed %0d, period %0.3f ns", test_name, case_list, seed, period_ns);

    case (test_name)
      "workload": begin
        run_window_case(case_list, 32'hF, "sustained_updates");
        lift_latency_test();
      end
      "single_bank": begin
        run_window_case(case_list, 32'h0, "single_bank_updates");
      end
      "cases": begin
        run_case_list(case_list);
      end
      "crossing": begin
        register_map_test();
        crossing_test();
      end
      "resets": begin
        resets_test(case_list);
      end
      "directed": begin
        directed_test();
      end
      "lane": begin
        lane_test();
      end
      "acknowledge": begin
        acknowledge_test();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    context_name = "end";
    repeat (10) core_step();
    $display("pass-through compared in %0d cycles", pt_checks);
    finish_run();
  end

endmodule
