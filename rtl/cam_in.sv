// ============================================================================
// cam_in.sv                    Camera buffer and frame-end detection
// ============================================================================

module cam_in #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] s_tdata,
    input  logic        s_tuser,
    input  logic        s_tlast,
    input  logic        s_tvalid,
    output logic        s_tready,
    input  logic        port_open,
    input  logic        enable,
    input  logic [8:0]  last_line,
    output logic        head_valid,
    output logic [31:0] head_data,
    output logic        head_user,
    output logic        head_last,
    output logic        head_mark,
    input  logic        pop,
    output logic        mark_accept
);

    // DEPTH is 4 to 12
    localparam int INDEX_BITS = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);
    localparam int COUNT_BITS = (DEPTH > 7) ? 4 : 3;
    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
    localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

    logic [34:0]           entry [DEPTH];
    logic [DEPTH-1:0]      entry_clock;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] count;
    logic                  framing;
    logic [8:0]            line;
    logic                  accept;
    logic                  store;
    logic                  remove;
    logic                  frame_end;
    logic [INDEX_BITS-1:0] next_index;
    logic [2:0]            next_flags;

    // ------------------------------------------------------------------------
    // Port handshake
    // ------------------------------------------------------------------------

    // Beats outside a frame are accepted and not stored, so a stream that
    // runs past its last line never fills the buffer.
    assign s_tready    = port_open & (count != FULL_COUNT);
    assign accept      = s_tvalid & s_tready;
    assign store       = accept & enable & (s_tuser | framing);
    assign frame_end   = framing & ~s_tuser & s_tlast & (line == last_line);
    assign mark_accept = accept & enable & frame_end;

    // ------------------------------------------------------------------------
    // Input line tracking
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing <= 1'b0;
            line    <= '0;
        end else if (!enable) begin
            framing <= 1'b0;
        end else if (accept && s_tuser) begin
            framing <= 1'b1;
            line    <= '0;
        end else if (accept && framing && s_tlast) begin
            framing <= ~frame_end;
            line    <= line + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        clock_gate u_gate (
            .clk     (clk),
            .en      (store && (write_index == INDEX_BITS'(i))),
            .test_en (scan_en),
            .gclk    (entry_clock[i])
        );

        logic [34:0] value;

        always_ff @(posedge entry_clock[i]) begin
            value <= {frame_end, s_tuser, s_tlast, s_tdata};
        end

        assign entry[i] = value;
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    assign remove = pop & head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (store) begin
                write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
            end
            if (remove) begin
                read_index <= next_index;
            end
            if (store && !remove) begin
                count <= count + 1'b1;
            end else if (remove && !store) begin
                count <= count - 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // The head flags are registered, loaded from the entry behind the head or
    // from the arriving beat, so the lane grant starts from flops.
    assign next_index = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
    assign next_flags = entry[next_index][34:32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_mark  <= 1'b0;
            head_user  <= 1'b0;
            head_last  <= 1'b0;
        end else if (remove && (count == COUNT_BITS'(1)) && !store) begin
            head_valid <= 1'b0;
        end else if ((remove && (count == COUNT_BITS'(1))) || (!head_valid && store)) begin
            head_valid <= 1'b1;
            head_mark  <= frame_end;
            head_user  <= s_tuser;
            head_last  <= s_tlast;
        end else if (remove) begin
            head_mark <= next_flags[2];
            head_user <= next_flags[1];
            head_last <= next_flags[0];
        end
    end

    assign head_data = entry[read_index][31:0];

endmodule
