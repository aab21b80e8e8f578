// ============================================================================
// label_stats.sv               Statistics accumulator and its memory port
// ============================================================================

module label_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        cell_done,
    input  logic        cell_need,
    input  logic        cell_fresh,
    input  logic [7:0]  cell_label,
    input  logic [57:0] cell_record,
    input  logic        scan_end,
    output logic        busy,
    output logic        flushed,
    input  logic        resolve_read,
    input  logic        resolve_write,
    input  logic [7:0]  resolve_addr,
    input  logic        resolve_load,
    input  logic        resolve_capture,
    output logic        stats_men,
    output logic        stats_wen,
    output logic [7:0]  stats_addr,
    output logic [63:0] stats_din,
    input  logic [57:0] stats_dout
);

    typedef enum logic [1:0] {
        READY,
        FETCH,
        CAPTURE
    } state_t;

    state_t      state;
    logic        held;
    logic        fetched_valid;
    logic        flush_due;
    logic [7:0]  held_label;
    logic [57:0] total;
    logic [57:0] fetched;
    logic [57:0] merged;
    logic [57:0] grown;
    logic        accumulate;
    logic        switch_label;
    logic        flush_now;
    logic        capture;
    logic        load_total;
    logic        gclk_control;
    logic        gclk_total;
    logic        gclk_fetched;

    // ------------------------------------------------------------------------
    // Cell events
    // ------------------------------------------------------------------------
    // A run of cells with one label stays in the accumulator. When the label
    // changes, the run is written back and the stored statistics of the next
    // label are fetched into a separate register. They join the run at its
    // own write-back, so read data never passes through the merge on its way
    // from the macro.
    assign accumulate   = cell_done & cell_need & held & (cell_label == held_label);
    assign switch_label = cell_done & cell_need & ~accumulate;
    assign flush_now    = flush_due & (state == READY);
    assign capture      = (state == CAPTURE) | resolve_capture;
    assign busy         = (state != READY);

    assign load_total = accumulate | switch_label | resolve_load;

    // ------------------------------------------------------------------------
    // One more cell of the held label
    // ------------------------------------------------------------------------
    // Cells arrive in raster order, so the run's smallest row is that of its
    // first cell and its largest row is the current one. Only the columns and
    // the peak need a compare.
    logic [6:0] cell_col;
    logic [6:0] cell_row;
    logic [7:0] cell_conf;

    assign cell_col  = cell_record[6:0];
    assign cell_row  = cell_record[27:21];
    assign cell_conf = cell_record[49:42];

    assign grown[6:0]   = (cell_col < total[6:0]) ? cell_col : total[6:0];
    assign grown[13:7]  = (cell_col > total[13:7]) ? cell_col : total[13:7];
    assign grown[20:14] = total[20:14];
    assign grown[27:21] = cell_row;
    assign grown[41:28] = total[41:28] + 14'd1;
    assign grown[49:42] = (cell_conf > total[49:42]) ? cell_conf : total[49:42];
    assign grown[53:50] = total[53:50];
    assign grown[57:54] = total[57:54] | cell_record[57:54];

    // write-back merge
    label_merge u_merge (
        .first  (total),
        .second (fetched),
        .merged (merged)
    );

    clock_gate u_gate_control (
        .clk     (clk),
        .en      (run),
        .test_en (scan_en),
        .gclk    (gclk_control)
    );

    clock_gate u_gate_total (
        .clk     (clk),
        .en      (load_total),
        .test_en (scan_en),
        .gclk    (gclk_total)
    );

    clock_gate u_gate_fetched (
        .clk     (clk),
        .en      (capture),
        .test_en (scan_en),
        .gclk    (gclk_fetched)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            state         <= READY;
            held          <= 1'b0;
            fetched_valid <= 1'b0;
            flush_due     <= 1'b0;
            flushed       <= 1'b0;
        end else begin
            flushed <= flush_now;

            if (switch_label) begin
                held <= 1'b1;
            end else if (flush_now) begin
                held <= 1'b0;
            end

            if (capture) begin
                fetched_valid <= 1'b1;
            end else if (switch_label | flush_now) begin
                fetched_valid <= 1'b0;
            end

            if (scan_end) begin
                flush_due <= 1'b1;
            end else if (flush_now) begin
                flush_due <= 1'b0;
            end

            case (state)
                READY: begin
                    if (switch_label & ~cell_fresh) begin
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    state <= CAPTURE;
                end
                default: begin
                    state <= READY;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator and fetched record
    // ------------------------------------------------------------------------
    always_ff @(posedge gclk_total) begin
        if (resolve_load) begin
            total <= stats_dout;
        end else if (switch_label) begin
            total      <= cell_record;
            held_label <= cell_label;
        end else begin
            total <= grown;
        end
    end

    always_ff @(posedge gclk_fetched) begin
        fetched <= stats_dout;
    end

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------
    always_comb begin
        stats_men  = 1'b0;
        stats_wen  = 1'b0;
        stats_addr = held_label;
        if ((switch_label | flush_now) & held) begin
            stats_men = 1'b1;
            stats_wen = 1'b1;
        end else if (state == FETCH) begin
            stats_men = 1'b1;
        end else if (resolve_read | resolve_write) begin
            stats_men  = 1'b1;
            stats_wen  = resolve_write;
            stats_addr = resolve_addr;
        end
    end

    assign stats_din = {6'd0, fetched_valid ? merged : total};

endmodule
