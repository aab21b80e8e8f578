module lane_camera #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        head_valid,
    input  logic [31:0] head_data,
    input  logic        head_user,
    input  logic        head_last,
    input  logic        head_mark,
    input  logic        header_select,
    input  logic        header_current,
    input  logic        header_late,
    input  logic        grant,
    input  logic        close,
    input  logic        timeout_close,
    input  logic        advance,
    input  logic        retire,
    input  logic        retire_mark,
    input  logic        mark_accept,
    input  logic [8:0]  now,
    output logic        header_ready,
    output logic        candidate,
    output logic        pop,
    output logic        discard,
    output logic        active,
    output logic        finished,
    output logic        busy,
    output logic [9:0]  column,
    output logic [8:0]  line,
    output logic [31:0] frame_time,
    output logic [15:0] discard_count,
    output logic [8:0]  mark_stamp,
    output logic        mark_old
);

    logic       served;
    logic       framing;
    logic       waiting;
    logic       mark_done;
    logic       take;
    logic       refuse;
    logic       postpone;
    logic       drop;
    logic [4:0] flight;
    logic       position_clock;
    logic       time_clock;
    logic       discard_clock;

    // ------------------------------------------------------------------------
    // Head decisions
    // ------------------------------------------------------------------------

    assign header_ready = head_valid & head_user & enable & ~waiting;
    assign candidate    = head_valid & ~head_user & enable & framing;

    assign take     = header_select & header_current & ~served;
    assign refuse   = header_select & (header_late | (header_current & served));
    assign postpone = header_select & ~header_current & ~header_late;

    // A disabled camera is flushed, headers included, without counting.
    assign drop = head_valid & (~enable | (~head_user & ~framing));
    assign pop  = drop | grant | take | refuse;

    assign discard  = refuse | (framing & (~enable | timeout_close));
    assign finished = mark_done | waiting;

    // ------------------------------------------------------------------------
    // Frame and epoch state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            framing   <= 1'b0;
            served    <= 1'b0;
            waiting   <= 1'b0;
            mark_done <= 1'b0;
        end else begin
            if (!enable) begin
                active <= 1'b0;
            end else if (header_select) begin
                active <= 1'b1;
            end

            if (!enable || close) begin
                framing <= 1'b0;
            end else if (header_select) begin
                framing <= take;
            end else if (grant && head_mark) begin
                framing <= 1'b0;
            end

            if (advance) begin
                served <= 1'b0;
            end else if (take) begin
                served <= 1'b1;
            end

            if (advance || !enable) begin
                waiting <= 1'b0;
            end else if (postpone) begin
                waiting <= 1'b1;
            end

            if (advance) begin
                mark_done <= 1'b0;
            end else if (retire && retire_mark) begin
                mark_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column and line
    // ------------------------------------------------------------------------

    clock_gate u_position_gate (
        .clk     (clk),
        .en      (take | grant),
        .test_en (scan_en),
        .gclk    (position_clock)
    );

    always_ff @(posedge position_clock or negedge rst_n) begin
        if (!rst_n) begin
            column <= '0;
            line   <= '0;
        end else if (take) begin
            column <= '0;
            line   <= '0;
        end else if (head_last) begin
            column <= '0;
            line   <= line + 9'd1;
        end else if (column != 10'd1023) begin
            column <= column + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame timestamp
    // ------------------------------------------------------------------------

    clock_gate u_time_gate (
        .clk     (clk),
        .en      (take),
        .test_en (scan_en),
        .gclk    (time_clock)
    );

    always_ff @(posedge time_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame_time <= '0;
        end else begin
            frame_time <= head_data;
        end
    end

    // ------------------------------------------------------------------------
    // Pixels in flight
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight <= '0;
        end else if (grant && !retire) begin
            flight <= flight + 5'd1;
        end else if (retire && !grant) begin
            flight <= flight - 5'd1;
        end
    end

    assign busy = flight != '0;

    // ------------------------------------------------------------------------
    // Discarded frames
    // ------------------------------------------------------------------------

    clock_gate u_discard_gate (
        .clk     (clk),
        .en      (discard),
        .test_en (scan_en),
        .gclk    (discard_clock)
    );

    always_ff @(posedge discard_clock or negedge rst_n) begin
        if (!rst_n) begin
            discard_count <= '0;
        end else if (discard_count != 16'hFFFF) begin
            discard_count <= discard_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame-end mark stamps
    // ------------------------------------------------------------------------

    // Each frame end in the buffer keeps the cycle count at which its port
    // accepted it. A stored frame end is followed by a header before the
    // next one, so the buffer never holds more than (DEPTH + 1) / 2 of them.
    // The stamp wraps at 512 cycles, so a mark that has waited 255 cycles is
    // flagged old and reads as saturated from then on.
    localparam int MARKS      = (DEPTH + 1) / 2;
    localparam int MARK_BITS  = (MARKS > 4) ? 3 : ((MARKS > 2) ? 2 : 1);
    localparam logic [MARK_BITS-1:0] LAST_MARK = MARK_BITS'(MARKS - 1);

    logic [8:0]           stamp [MARKS];
    logic [MARKS-1:0]     old;
    logic [MARKS-1:0]     stamp_clock;
    logic [MARK_BITS-1:0] mark_write;
    logic [MARK_BITS-1:0] mark_read;
    logic                 mark_leave;

    assign mark_leave = pop & head_valid & head_mark;

    for (genvar i = 0; i < MARKS; i++) begin : g_mark
        clock_gate u_stamp_gate (
            .clk     (clk),
            .en      (mark_accept && (mark_write == MARK_BITS'(i))),
            .test_en (scan_en),
            .gclk    (stamp_clock[i])
        );

        logic [8:0] value;

        always_ff @(posedge stamp_clock[i]) begin
            value <= now;
        end

        assign stamp[i] = value;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                old[i] <= 1'b0;
            end else if (mark_accept && (mark_write == MARK_BITS'(i))) begin
                old[i] <= 1'b0;
            end else if (9'(now - stamp[i]) == 9'd254) begin
                old[i] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_write <= '0;
            mark_read  <= '0;
        end else begin
            if (mark_accept) begin
                mark_write <= (mark_write == LAST_MARK) ? '0 : mark_write + 1'b1;
            end
            if (mark_leave) begin
                mark_read <= (mark_read == LAST_MARK) ? '0 : mark_read + 1'b1;
            end
        end
    end

    assign mark_stamp = stamp[mark_read];
    assign mark_old   = old[mark_read] | (9'(now - stamp[mark_read]) == 9'd254);

endmodule
