// ============================================================================
// passthru.sv                  Two register stages of the neighbour's bus
// ============================================================================

module passthru (
  input  logic         clk,
  input  logic [143:0] d,
  output logic [143:0] q
);

  logic [143:0] first;
  logic [143:0] second;

  // The bus has no handshake, so neither stage is reset or gated.
  always_ff @(posedge clk) begin
    first  <= d;
    second <= first;
  end

  assign q = second;

endmodule
