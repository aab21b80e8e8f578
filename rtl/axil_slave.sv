// ============================================================================
// axil_slave.sv                AXI4-Lite slave and fabric side of the crossing
// ============================================================================

module axil_slave (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        core_in_reset,
  // The byte offset within a word is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        x_req,
  output logic        x_we,
  output logic [9:0]  x_addr,
  output logic [31:0] x_wdata,
  input  logic        x_ack,
  input  logic        x_err,
  input  logic [31:0] x_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    RELEASE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        error;
  logic        settled;
  logic [31:0] read_data;
  logic        idle_ready;

  // Transfers start only from an idle handshake, so an acknowledge left over
  // from an abandoned transfer is never taken as the next one's.
  assign idle_ready = ~core_in_reset & ~x_ack;

  // Ready outputs
  assign awready = (state == WRITE_ACCEPT) & ~core_in_reset;
  assign wready  = (state == WRITE_ACCEPT) & ~core_in_reset;
  assign arready = (state == READ_ACCEPT) & ~core_in_reset;

  // Responses
  assign bvalid  = (state == WRITE_RESPONSE);
  assign bresp   = {error, 1'b0};
  assign rvalid  = (state == READ_RESPONSE);
  assign rresp   = {error, 1'b0};
  assign rdata   = read_data;

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state     <= IDLE;
      error     <= 1'b0;
      settled   <= 1'b0;
      read_data <= 32'd0;
      x_req     <= 1'b0;
      x_we      <= 1'b0;
      x_addr    <= 10'd0;
      x_wdata   <= 32'd0;
    end else begin
      case (state)

        IDLE: begin
          if (idle_ready & awvalid & wvalid) begin
            state <= WRITE_ACCEPT;
          end else if (idle_ready & arvalid) begin
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          // A master reset may withdraw valid before the handshake, so a
          // transfer starts only on an edge that completes it.
          if (core_in_reset | ~awvalid | ~wvalid) begin
            state <= IDLE;
          end else begin
            x_we      <= 1'b1;
            x_addr    <= awaddr[11:2];
            x_wdata   <= wdata;
            read_data <= 32'd0;
            if (wstrb == 4'hF) begin
              error <= 1'b0;
              x_req <= 1'b1;
              state <= REQUEST;
            end else begin
              error <= 1'b1;
              state <= WRITE_RESPONSE;
            end
          end
        end

        READ_ACCEPT: begin
          if (core_in_reset | ~arvalid) begin
            state <= IDLE;
          end else begin
            x_we   <= 1'b0;
            x_addr <= araddr[11:2];
            error  <= 1'b0;
            x_req  <= 1'b1;
            state  <= REQUEST;
          end
        end

        REQUEST: begin
          settled <= 1'b0;
          if (core_in_reset) begin
            error     <= 1'b1;
            read_data <= 32'd0;
            x_req     <= 1'b0;
            state     <= RELEASE;
          end else if (x_ack) begin
            error     <= x_err;
            read_data <= x_we ? 32'd0 : x_rdata;
            x_req     <= 1'b0;
            state     <= RELEASE;
          end
        end

        // A core reset asserted just before the edge that captured the
        // acknowledge can leave the response and read data mixed, and the
        // synchronizer shows it two edges later. The answer waits until
        // the view of the core reset postdates the edge that took the
        // acknowledge, and turns into SLVERR if the reset shows.
        RELEASE: begin
          settled <= 1'b1;
          if (core_in_reset) begin
            error     <= 1'b1;
            read_data <= 32'd0;
          end
          if (settled & (core_in_reset | ~x_ack) & x_we) begin
            state <= WRITE_RESPONSE;
          end else if (settled & (core_in_reset | ~x_ack)) begin
            state <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (bready) begin
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (rready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

endmodule
