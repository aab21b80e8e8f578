// ============================================================================
// lane.sv                      Camera grant, frame and epoch control
// ============================================================================

module lane #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         adv_next,
    input  logic [3:0]   head_valid,
    input  logic [127:0] head_data,
    input  logic [3:0]   head_user,
    input  logic [3:0]   head_last,
    input  logic [3:0]   head_mark,
    output logic [3:0]   pop,
    input  logic [3:0]   mark_accept,
    input  logic [3:0]   cam_enable,
    input  logic [63:0]  line_period,
    input  logic [31:0]  epoch_base,
    input  logic [31:0]  epoch_period,
    input  logic         epoch_write,
    input  logic [23:0]  timeout,
    input  logic         retire_valid,
    input  logic         retire_keep,
    input  logic         retire_mark,
    input  logic [1:0]   retire_tag,
    input  logic         grid_idle,
    output logic         scan_start,
    output logic [31:0]  close_time,
    output logic         close_timeout,
    output logic         close_discard,
    input  logic         scan_done,
    input  logic         label_idle,
    output logic         l_valid,
    output logic         l_keep,
    output logic         l_mark,
    output logic [1:0]   l_tag,
    output logic [3:0]   l_cls,
    output logic [7:0]   l_conf,
    output logic [9:0]   l_u,
    output logic [8:0]   l_v,
    output logic [9:0]   l_fu,
    output logic [9:0]   l_fv,
    output logic [31:0]  l_ts,
    output logic [24:0]  l_line_product,
    output logic [31:0]  epoch_time,
    output logic [31:0]  epoch_index,
    output logic [63:0]  discards,
    output logic [7:0]   lift_latency,
    output logic [3:0]   cam_busy,
    output logic [3:0]   cam_active,
    output logic         lane_hold
);

    // Every beat retires, kept or dropped, so the in-flight counts ignore keep.
    logic unused_retire_keep;
    assign unused_retire_keep = retire_keep;

    (* keep *) logic [5:0] adv_q;
    logic        adv_q_grant;
    logic        adv_q_side;
    logic        adv_q_pixel;
    logic        adv_q_position;
    logic        adv_q_time;
    logic        adv_q_product;

    logic        close;
    logic        timeout_close;
    logic        header_go;
    logic        advance;
    logic        drained;
    logic        discard_any;

    logic [3:0]  header_ready;
    logic [3:0]  header_upper;
    logic [3:0]  header_pool;
    logic [3:0]  header_pick;
    logic [1:0]  header_last;
    logic        header_waiting;
    logic [3:0]  header_select;
    logic        header_load;
    logic        header_pending;
    logic [3:0]  header_camera;
    logic [31:0] header_time;
    logic [31:0] header_position;
    logic [31:0] window_start;
    logic        header_clock;
    logic        header_late;
    logic        header_later;
    logic        header_current;

    logic [3:0]  candidate;
    logic [3:0]  upper;
    logic [3:0]  pool;
    logic [3:0]  pick;
    logic [1:0]  pick_index;
    logic [1:0]  last_grant;
    logic        grant_allowed;
    logic        granting;
    logic [3:0]  grant;

    logic [3:0]  discard;
    logic [3:0]  active;
    logic [3:0]  finished;
    logic [3:0]  busy;
    logic [9:0]  column [4];
    logic [8:0]  line [4];
    logic [31:0] frame_time [4];
    logic [8:0]  mark_stamp [4];
    logic [3:0]  mark_old;
    logic [8:0]  now;

    logic [31:0] pixel_data;
    logic [9:0]  pixel_column;
    logic [8:0]  pixel_line;
    logic [31:0] pixel_time;
    logic [15:0] pixel_period;
    logic        pixel_mark;

    logic        side_clock;
    logic        pixel_clock;
    logic        position_clock;
    logic        time_clock;
    logic        product_clock;
    logic        latency_clock;

    // ------------------------------------------------------------------------
    // Advance enable copies
    // ------------------------------------------------------------------------

    // Each copy is its own process with a keep attribute, so synthesis
    // cannot merge the copies back into one register.
    for (genvar i = 0; i < 6; i++) begin : g_advance
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                adv_q[i] <= 1'b0;
            end else begin
                adv_q[i] <= adv_next;
            end
        end
    end

    assign adv_q_grant    = adv_q[0];
    assign adv_q_side     = adv_q[1];
    assign adv_q_pixel    = adv_q[2];
    assign adv_q_position = adv_q[3];
    assign adv_q_time     = adv_q[4];
    assign adv_q_product  = adv_q[5];

    // ------------------------------------------------------------------------
    // Header classification
    // ------------------------------------------------------------------------

    // A header is measured in one cycle and acted on in the next, so the
    // window subtract and the compares sit in different cycles. Headers are
    // taken one every two cycles at most, in round-robin order from the
    // camera after the last one measured. A header that waits for a later
    // epoch leaves the ready set until the epoch advances.
    assign header_upper = header_ready & (4'b1110 << header_last);
    assign header_pool  = (header_upper != 4'd0) ? header_upper : header_ready;
    assign header_pick  = header_pool & (~header_pool + 4'd1);
    assign header_load  = header_go & ~header_pending & (header_ready != 4'd0);

    // An enabled camera that is not active yet holds the close until its
    // header has been classified.
    assign header_waiting = (header_ready & ~active) != 4'd0;

    always_comb begin
        header_time = '0;
        for (int c = 0; c < 4; c++) begin
            header_time = header_time | (head_data[c*32 +: 32] & {32{header_pick[c]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_pending <= 1'b0;
            header_last    <= 2'd3;
        end else begin
            header_pending <= header_load;
            if (header_load) begin
                header_last <= {header_pick[3] | header_pick[2], header_pick[3] | header_pick[1]};
            end
        end
    end

    clock_gate u_header_gate (
        .clk     (clk),
        .en      (header_load),
        .test_en (scan_en),
        .gclk    (header_clock)
    );

    // Position in the window, ts - (E(k) - h) modulo 2^32
    always_ff @(posedge header_clock or negedge rst_n) begin
        if (!rst_n) begin
            header_camera   <= '0;
            header_position <= '0;
        end else begin
            header_camera   <= header_pick;
            header_position <= header_time - window_start;
        end
    end

    // -h <= d < P - h maps to a position below P, and d < -h to a position
    // of 2^31 + h or more, because d itself wraps at 2^31.
    assign header_late    = header_position >= {1'b1, epoch_period[31:1]};
    assign header_later   = ~header_late & (header_position >= epoch_period);
    assign header_current = ~header_late & ~header_later;
    assign header_select  = header_camera & header_ready & {4{header_pending & header_go}};

    // ------------------------------------------------------------------------
    // Round-robin grant
    // ------------------------------------------------------------------------

    assign upper         = candidate & (4'b1110 << last_grant);
    assign pool          = (upper != 4'd0) ? upper : candidate;
    assign pick          = pool & (~pool + 4'd1);
    assign pick_index    = {pick[3] | pick[2], pick[3] | pick[1]};
    assign grant_allowed = ~timeout_close;
    assign granting      = grant_allowed & (candidate != 4'd0);
    assign grant         = pick & {4{adv_q_grant & grant_allowed}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= '0;
        end else if (grant != 4'd0) begin
            last_grant <= pick_index;
        end
    end

    // ------------------------------------------------------------------------
    // Cameras
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 4; c++) begin : g_camera
        lane_camera #(
            .DEPTH (DEPTH)
        ) u_camera (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .enable         (cam_enable[c]),
            .head_valid     (head_valid[c]),
            .head_data      (head_data[c*32 +: 32]),
            .head_user      (head_user[c]),
            .head_last      (head_last[c]),
            .head_mark      (head_mark[c]),
            .header_select  (header_select[c]),
            .header_current (header_current),
            .header_late    (header_late),
            .grant          (grant[c]),
            .close          (close),
            .timeout_close  (timeout_close),
            .advance        (advance),
            .retire         (retire_valid && (retire_tag == 2'(c))),
            .retire_mark    (retire_mark),
            .mark_accept    (mark_accept[c]),
            .now            (now),
            .header_ready   (header_ready[c]),
            .candidate      (candidate[c]),
            .pop            (pop[c]),
            .discard        (discard[c]),
            .active         (active[c]),
            .finished       (finished[c]),
            .busy           (busy[c]),
            .column         (column[c]),
            .line           (line[c]),
            .frame_time     (frame_time[c]),
            .discard_count  (discards[c*16 +: 16]),
            .mark_stamp     (mark_stamp[c]),
            .mark_old       (mark_old[c])
        );
    end

    assign drained     = busy == 4'd0;
    assign discard_any = discard != 4'd0;
    assign cam_busy    = busy;
    assign cam_active  = active;

    // ------------------------------------------------------------------------
    // Epoch control
    // ------------------------------------------------------------------------

    lane_epoch u_epoch (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cam_enable    (cam_enable),
        .epoch_base    (epoch_base),
        .epoch_period  (epoch_period),
        .epoch_write   (epoch_write),
        .timeout       (timeout),
        .active        (active),
        .finished      (finished),
        .header_waiting(header_waiting),
        .discard       (discard_any),
        .drained       (drained),
        .grid_idle     (grid_idle),
        .label_idle    (label_idle),
        .scan_done     (scan_done),
        .close         (close),
        .timeout_close (timeout_close),
        .header_go     (header_go),
        .advance       (advance),
        .scan_start    (scan_start),
        .close_time    (close_time),
        .close_timeout (close_timeout),
        .close_discard (close_discard),
        .epoch_time    (epoch_time),
        .window_start  (window_start),
        .epoch_index   (epoch_index),
        .lane_hold     (lane_hold)
    );

    // ------------------------------------------------------------------------
    // Granted pixel select
    // ------------------------------------------------------------------------

    always_comb begin
        pixel_data   = '0;
        pixel_column = '0;
        pixel_line   = '0;
        pixel_time   = '0;
        pixel_period = '0;
        for (int c = 0; c < 4; c++) begin
            pixel_data   = pixel_data | (head_data[c*32 +: 32] & {32{pick[c]}});
            pixel_column = pixel_column | (column[c] & {10{pick[c]}});
            pixel_line   = pixel_line | (line[c] & {9{pick[c]}});
            pixel_time   = pixel_time | (frame_time[c] & {32{pick[c]}});
            pixel_period = pixel_period | (line_period[c*16 +: 16] & {16{pick[c]}});
        end
    end

    assign pixel_mark = (head_mark & pick) != 4'd0;

    // ------------------------------------------------------------------------
    // Lane register
    // ------------------------------------------------------------------------

    clock_gate u_side_gate (
        .clk     (clk),
        .en      (adv_q_side),
        .test_en (scan_en),
        .gclk    (side_clock)
    );

    always_ff @(posedge side_clock or negedge rst_n) begin
        if (!rst_n) begin
            l_valid <= 1'b0;
            l_keep  <= 1'b0;
            l_mark  <= 1'b0;
            l_tag   <= '0;
        end else begin
            l_valid <= granting;
            l_keep  <= granting;
            l_mark  <= granting & pixel_mark;
            l_tag   <= pick_index;
        end
    end

    clock_gate u_pixel_gate (
        .clk     (clk),
        .en      (adv_q_pixel & granting),
        .test_en (scan_en),
        .gclk    (pixel_clock)
    );

    always_ff @(posedge pixel_clock or negedge rst_n) begin
        if (!rst_n) begin
            l_cls  <= '0;
            l_conf <= '0;
            l_fu   <= '0;
            l_fv   <= '0;
        end else begin
            l_cls  <= pixel_data[3:0];
            l_conf <= pixel_data[11:4];
            l_fu   <= pixel_data[21:12];
            l_fv   <= pixel_data[31:22];
        end
    end

    clock_gate u_position_gate (
        .clk     (clk),
        .en      (adv_q_position & granting),
        .test_en (scan_en),
        .gclk    (position_clock)
    );

    always_ff @(posedge position_clock or negedge rst_n) begin
        if (!rst_n) begin
            l_u <= '0;
            l_v <= '0;
        end else begin
            l_u <= pixel_column;
            l_v <= pixel_line;
        end
    end

    clock_gate u_time_gate (
        .clk     (clk),
        .en      (adv_q_time & granting),
        .test_en (scan_en),
        .gclk    (time_clock)
    );

    always_ff @(posedge time_clock or negedge rst_n) begin
        if (!rst_n) begin
            l_ts <= '0;
        end else begin
            l_ts <= pixel_time;
        end
    end

    clock_gate u_product_gate (
        .clk     (clk),
        .en      (adv_q_product & granting),
        .test_en (scan_en),
        .gclk    (product_clock)
    );

    always_ff @(posedge product_clock or negedge rst_n) begin
        if (!rst_n) begin
            l_line_product <= '0;
        end else begin
            l_line_product <= pixel_line * pixel_period;
        end
    end

    // ------------------------------------------------------------------------
    // Lift latency
    // ------------------------------------------------------------------------

    // Frame-end marks retire in grant order. Between the grant and the
    // retire edge a mark sits in one of 18 registers (13 advance stages from
    // the lane register to divide 6, the two queue entries, issue, read and
    // retire), so 18 stamps cover every mark in flight.
    localparam int FLIGHT = 18;

    // The read pointer selects each two bits of the retiring entry through
    // a copy of its own, each its own process with a keep attribute, so that
    // no copy drives more than a fifth of the 18:1 select.
    localparam int READ_COPIES = 5;

    logic [9:0]  flight_entry [FLIGHT];
    logic [FLIGHT-1:0] flight_clock;
    logic [4:0]  flight_write;
    logic [READ_COPIES-1:0] [4:0] flight_read;
    logic        mark_grant;
    logic        mark_retire;
    logic [9:0]  grant_entry;
    logic [9:0]  retire_entry;
    logic [8:0]  retire_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= '0;
        end else begin
            now <= now + 9'd1;
        end
    end

    assign mark_grant  = (grant & head_mark) != 4'd0;
    assign mark_retire = retire_valid & retire_mark;

    always_comb begin
        grant_entry = '0;
        for (int c = 0; c < 4; c++) begin
            grant_entry = grant_entry | ({mark_old[c], mark_stamp[c]} & {10{pick[c]}});
        end
    end

    for (genvar i = 0; i < FLIGHT; i++) begin : g_flight
        clock_gate u_flight_gate (
            .clk     (clk),
            .en      (mark_grant && (flight_write == 5'(i))),
            .test_en (scan_en),
            .gclk    (flight_clock[i])
        );

        logic [9:0] value;

        always_ff @(posedge flight_clock[i]) begin
            value <= grant_entry;
        end

        assign flight_entry[i] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_write <= '0;
        end else if (mark_grant) begin
            flight_write <= (flight_write == 5'(FLIGHT - 1)) ? '0 : flight_write + 5'd1;
        end
    end

    for (genvar j = 0; j < READ_COPIES; j++) begin : g_read
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                flight_read[j] <= '0;
            end else if (mark_retire) begin
                flight_read[j] <= (flight_read[j] == 5'(FLIGHT - 1)) ? '0 : flight_read[j] + 5'd1;
            end
        end

        assign retire_entry[2*j +: 2] = flight_entry[flight_read[j]][2*j +: 2];
    end
    assign retire_age   = 9'(now - retire_entry[8:0]);

    clock_gate u_latency_gate (
        .clk     (clk),
        .en      (mark_retire),
        .test_en (scan_en),
        .gclk    (latency_clock)
    );

    always_ff @(posedge latency_clock or negedge rst_n) begin
        if (!rst_n) begin
            lift_latency <= '0;
        end else if (retire_entry[9] || retire_age[8]) begin
            lift_latency <= 8'd255;
        end else begin
            lift_latency <= retire_age[7:0];
        end
    end

endmodule
