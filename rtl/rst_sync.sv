// ============================================================================
// rst_sync.sv                  Reset with asynchronous assert, synchronous release
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the outside reset drives the registers directly, so that a
  // scan shift through stage1 and stage2 cannot reset the core.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
