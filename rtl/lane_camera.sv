// ============================================================================
// lane_camera.sv               Frame state and counters of one camera
// ============================================================================

module lane_camera (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic [8:0]  last_line,
    input  logic        head_valid,
    input  logic [31:0] head_data,
    input  logic        head_user,
    input  logic        head_last,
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
    output logic        header_ready,
    output logic        candidate,
    output logic        last_pixel,
    output logic        pop,
    output logic        discard,
    output logic        active,
    output logic        finished,
    output logic        busy,
    output logic [9:0]  column,
    output logic [8:0]  line,
    output logic [31:0] frame_time,
    output logic [15:0] discard_count,
    output logic [7:0]  age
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
    logic       age_clock;

    // ------------------------------------------------------------------------
    // Head decisions
    // ------------------------------------------------------------------------

    assign header_ready = head_valid & head_user & enable & ~waiting;
    assign candidate    = head_valid & ~head_user & enable & framing;
    assign last_pixel   = head_last & (line == last_line);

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
            end else if (grant && last_pixel) begin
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
    // Frame-end mark age
    // ------------------------------------------------------------------------

    // The age reads 1 after the edge that stores the mark and stops at 255.
    clock_gate u_age_gate (
        .clk     (clk),
        .en      (mark_accept | ((age != 8'd0) & (age != 8'd255))),
        .test_en (scan_en),
        .gclk    (age_clock)
    );

    always_ff @(posedge age_clock or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
        end else if (mark_accept) begin
            age <= 8'd1;
        end else begin
            age <= age + 8'd1;
        end
    end

endmodule
