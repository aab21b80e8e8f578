// ============================================================================
// scan_shift_tb.sv             Shift mode testbench for the scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CYCLES = 2048;

  localparam real PERIOD = 40.0;

  // ==========================================================================
  // Tester
  // ==========================================================================

  logic       clock   = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  logic [7:0] pattern [0:CYCLES-1];

  always #(PERIOD / 2) clock = ~clock;

  // Functional inputs are held low and both resets inactive
  bev_fusion dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .cam0_tdata   (32'h0),
    .cam0_tuser   (1'b0),
    .cam0_tlast   (1'b0),
    .cam0_tvalid  (1'b0),
    .cam0_tready  (),
    .cam1_tdata   (32'h0),
    .cam1_tuser   (1'b0),
    .cam1_tlast   (1'b0),
    .cam1_tvalid  (1'b0),
    .cam1_tready  (),
    .cam2_tdata   (32'h0),
    .cam2_tuser   (1'b0),
    .cam2_tlast   (1'b0),
    .cam2_tvalid  (1'b0),
    .cam2_tready  (),
    .cam3_tdata   (32'h0),
    .cam3_tuser   (1'b0),
    .cam3_tlast   (1'b0),
    .cam3_tvalid  (1'b0),
    .cam3_tready  (),
    .pt_in        (144'h0),
    .pt_out       (),
    .obj_tdata    (),
    .obj_tlast    (),
    .obj_tvalid   (),
    .obj_tready   (1'b0),
    .csr_awaddr   (12'h0),
    .csr_awvalid  (1'b0),
    .csr_awready  (),
    .csr_wdata    (32'h0),
    .csr_wstrb    (4'h0),
    .csr_wvalid   (1'b0),
    .csr_wready   (),
    .csr_bresp    (),
    .csr_bvalid   (),
    .csr_bready   (1'b0),
    .csr_araddr   (12'h0),
    .csr_arvalid  (1'b0),
    .csr_arready  (),
    .csr_rdata    (),
    .csr_rresp    (),
    .csr_rvalid   (),
    .csr_rready   (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_out is sampled and scan_in changed at the falling edge, so sample n
  // shows the bit that went in n rising edges earlier.
  initial begin
    string stimulus;
    string result;
    int    file;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("result=%s", result)) begin
      $display("FAIL scan_shift: +stimulus= and +result= are required");
      $finish;
    end
    $readmemb(stimulus, pattern);
    file = $fopen(result, "w");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot write %s", result);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(file, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(file);
    $finish;
  end

endmodule
