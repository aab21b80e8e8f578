// ============================================================================
// lane_epoch.sv                Epoch close, timeout and scan handshake
// ============================================================================

module lane_epoch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  cam_enable,
    input  logic [31:0] epoch_base,
    input  logic [31:0] epoch_period,
    input  logic        epoch_write,
    input  logic [23:0] timeout,
    input  logic [3:0]  active,
    input  logic [3:0]  finished,
    input  logic        header_waiting,
    input  logic        discard,
    input  logic        drained,
    input  logic        grid_idle,
    input  logic        label_idle,
    input  logic        scan_done,
    output logic        close,
    output logic        timeout_close,
    output logic        header_go,
    output logic        advance,
    output logic        scan_start,
    output logic [31:0] close_time,
    output logic        close_timeout,
    output logic        close_discard,
    output logic [31:0] epoch_time,
    output logic [31:0] window_start,
    output logic [31:0] epoch_index,
    output logic        lane_hold
);

    typedef enum logic [1:0] {
        STATE_OPEN  = 2'd0,
        STATE_DRAIN = 2'd1,
        STATE_SCAN  = 2'd2
    } state_t;

    state_t      state;
    logic        open;
    logic        any_active;
    logic        all_finished;
    logic        running;
    logic [23:0] timer;
    logic        timer_start;
    logic        epoch_discard;
    logic        epoch_timeout;
    logic        scan_ready;
    logic        recompute_pending;
    logic        recompute_run;
    logic        recompute_start;
    logic        recompute_last;
    logic [3:0]  recompute_step;
    logic [27:0] digits;
    logic [3:0]  multiplier_digit;
    logic [31:0] partial;
    logic        partial_clock;
    logic        track_base;
    logic [31:0] augend;
    logic [31:0] addend;
    logic [31:0] epoch_sum;
    logic [31:0] window_sum;
    logic        timer_clock;
    logic        close_clock;
    logic        time_clock;
    logic        index_clock;

    // ------------------------------------------------------------------------
    // Close condition
    // ------------------------------------------------------------------------

    assign open          = state == STATE_OPEN;
    assign any_active    = |active;
    assign all_finished  = any_active & (&(finished | ~active)) & ~header_waiting;
    assign timeout_close = open & any_active & running & (timer == 24'd1);
    assign close         = open & (all_finished | timeout_close);
    assign header_go     = open & ~close & ~recompute_pending;
    assign scan_ready    = (state == STATE_DRAIN) & drained & grid_idle & label_idle;
    assign advance       = (state == STATE_SCAN) & scan_done;
    assign lane_hold     = ~open;

    // ------------------------------------------------------------------------
    // Epoch state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_OPEN;
        end else begin
            case (state)
                STATE_OPEN: begin
                    if (close) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (scan_ready) begin
                        state <= STATE_SCAN;
                    end
                end
                default: begin
                    if (scan_done) begin
                        state <= STATE_OPEN;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_start    <= 1'b0;
            epoch_discard <= 1'b0;
            epoch_timeout <= 1'b0;
        end else begin
            scan_start <= scan_ready;

            if (advance) begin
                epoch_discard <= 1'b0;
            end else if (open && discard) begin
                epoch_discard <= 1'b1;
            end

            if (advance) begin
                epoch_timeout <= 1'b0;
            end else if (timeout_close) begin
                epoch_timeout <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timeout
    // ------------------------------------------------------------------------

    // The counter is loaded at the first finished event and closes the epoch
    // TIMEOUT cycles later. It restarts when no camera is left active.
    assign timer_start = open & ~running & (timeout != 24'd0) & (|(active & finished));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (advance || !any_active) begin
            running <= 1'b0;
        end else if (timer_start) begin
            running <= 1'b1;
        end
    end

    clock_gate u_timer_gate (
        .clk     (clk),
        .en      (timer_start | (running & open)),
        .test_en (scan_en),
        .gclk    (timer_clock)
    );

    always_ff @(posedge timer_clock or negedge rst_n) begin
        if (!rst_n) begin
            timer <= '0;
        end else if (timer_start) begin
            timer <= timeout;
        end else begin
            timer <= timer - 24'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Close record
    // ------------------------------------------------------------------------

    // Held from one scan start to the next, so the records sent after the
    // scan still see the closed epoch.
    clock_gate u_close_gate (
        .clk     (clk),
        .en      (scan_ready),
        .test_en (scan_en),
        .gclk    (close_clock)
    );

    always_ff @(posedge close_clock or negedge rst_n) begin
        if (!rst_n) begin
            close_time    <= '0;
            close_timeout <= 1'b0;
            close_discard <= 1'b0;
        end else begin
            close_time    <= epoch_time;
            close_timeout <= epoch_timeout;
            close_discard <= epoch_discard;
        end
    end

    // ------------------------------------------------------------------------
    // Epoch index
    // ------------------------------------------------------------------------

    clock_gate u_index_gate (
        .clk     (clk),
        .en      (advance),
        .test_en (scan_en),
        .gclk    (index_clock)
    );

    always_ff @(posedge index_clock or negedge rst_n) begin
        if (!rst_n) begin
            epoch_index <= '0;
        end else begin
            epoch_index <= epoch_index + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Epoch time
    // ------------------------------------------------------------------------

    // The epoch registers change only while every camera is disabled. At
    // epoch 0 the time follows EPOCH_BASE directly. In a later epoch a write
    // of EPOCH_BASE or EPOCH_PERIOD rebuilds EPOCH_BASE + k x EPOCH_PERIOD
    // four bits of k at a time, most significant first, and holds headers
    // until done. Each digit's product is registered a cycle ahead, so the
    // loop through the epoch time holds one add. The rebuild ends 10 cycles
    // after the write, and register writes are at least 12 core cycles
    // apart, so it is over before a camera can be enabled again. An advance
    // in the middle restarts it.
    assign track_base       = (cam_enable == 4'd0) & (epoch_index == 32'd0) & ~recompute_run;
    assign recompute_start  = recompute_pending & ~recompute_run & ~advance;
    assign recompute_last   = recompute_run & (recompute_step == 4'd8);
    assign multiplier_digit = recompute_run ? digits[27:24] : epoch_index[31:28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recompute_pending <= 1'b0;
            recompute_run     <= 1'b0;
            recompute_step    <= '0;
        end else begin
            if (epoch_write && (epoch_index != 32'd0)) begin
                recompute_pending <= 1'b1;
            end else if (recompute_last && !advance) begin
                recompute_pending <= 1'b0;
            end

            if (epoch_write || advance) begin
                recompute_run <= 1'b0;
            end else if (recompute_start) begin
                recompute_run <= 1'b1;
            end else if (recompute_last) begin
                recompute_run <= 1'b0;
            end

            if (recompute_start) begin
                recompute_step <= '0;
            end else if (recompute_run) begin
                recompute_step <= recompute_step + 4'd1;
            end
        end
    end

    clock_gate u_partial_gate (
        .clk     (clk),
        .en      (recompute_start | recompute_run),
        .test_en (scan_en),
        .gclk    (partial_clock)
    );

    // The digits of k after the first are shifted up a digit a cycle, so
    // the product reads its digit from flops.
    always_ff @(posedge partial_clock) begin
        partial <= 32'(epoch_period * multiplier_digit);
        digits  <= recompute_run ? {digits[23:0], 4'd0} : epoch_index[27:0];
    end

    always_comb begin
        augend = '0;
        addend = epoch_base;
        if (advance) begin
            augend = epoch_time;
            addend = epoch_period;
        end else if (recompute_last) begin
            augend = epoch_time;
        end else if (recompute_run) begin
            augend = (recompute_step == 4'd0) ? 32'd0 : {epoch_time[27:0], 4'b0000};
            addend = partial;
        end
    end

    clock_gate u_time_gate (
        .clk     (clk),
        .en      (advance | recompute_run | track_base),
        .test_en (scan_en),
        .gclk    (time_clock)
    );

    assign epoch_sum = augend + addend;

    // The window start E(k) - h is loaded with the epoch time, so a header
    // compares against one subtract. It has its own adders, which keep the
    // bit-serial select out of its path.
    always_comb begin
        if (advance) begin
            window_sum = window_start + epoch_period;
        end else begin
            window_sum = (recompute_last ? epoch_time : 32'd0) + epoch_base - {1'b0, epoch_period[31:1]};
        end
    end

    always_ff @(posedge time_clock or negedge rst_n) begin
        if (!rst_n) begin
            epoch_time   <= '0;
            window_start <= '0;
        end else begin
            epoch_time   <= epoch_sum;
            window_start <= window_sum;
        end
    end

endmodule
