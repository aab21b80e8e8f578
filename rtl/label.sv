// ============================================================================
// label.sv                     Connected-component labeling of the grid
// ============================================================================

module label (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_start,
    input  logic [31:0] close_time,
    input  logic        close_timeout,
    input  logic        close_discard,
    input  logic [7:0]  threshold,
    output logic        scan_req,
    output logic        scan_we,
    output logic [2:0]  scan_bank,
    output logic [8:0]  scan_addr,
    input  logic        scan_rvalid,
    input  logic [63:0] scan_rdata,
    output logic        scan_done,
    output logic        label_idle,
    output logic [63:0] obj_tdata,
    output logic        obj_tlast,
    output logic        obj_tvalid,
    input  logic        obj_tready
);

    // ------------------------------------------------------------------------
    // Busy state and epoch header fields
    // ------------------------------------------------------------------------
    // The control gates also open while reset is asserted. A simulator that
    // starts with the reset low sees no reset edge, and the reset value is
    // then loaded at the next clock edge instead.
    logic        run;
    logic        finished;
    logic [31:0] header_time;
    logic        header_timeout;
    logic        header_discard;
    logic        gclk_run;
    logic        gclk_header;
    logic [7:0]  equiv_value;

    assign run = scan_start | ~label_idle | ~rst_n;

    clock_gate u_gate_run (
        .clk     (clk),
        .en      (run),
        .test_en (scan_en),
        .gclk    (gclk_run)
    );

    clock_gate u_gate_header (
        .clk     (clk),
        .en      (scan_start),
        .test_en (scan_en),
        .gclk    (gclk_header)
    );

    always_ff @(posedge gclk_run or negedge rst_n) begin
        if (!rst_n) begin
            label_idle <= 1'b1;
        end else if (finished) begin
            label_idle <= 1'b1;
        end else if (scan_start) begin
            label_idle <= 1'b0;
        end
    end

    always_ff @(posedge gclk_header) begin
        header_time    <= close_time;
        header_timeout <= close_timeout;
        header_discard <= close_discard;
    end

    // ------------------------------------------------------------------------
    // Grid words
    // ------------------------------------------------------------------------
    logic        shift;
    logic        pop;
    logic        cell_valid;
    logic [15:0] cell_value;

    label_fetch u_fetch (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .run         (run),
        .start       (scan_start),
        .advance     (shift),
        .pop         (pop),
        .cell_valid  (cell_valid),
        .cell_value  (cell_value),
        .scan_req    (scan_req),
        .scan_we     (scan_we),
        .scan_bank   (scan_bank),
        .scan_addr   (scan_addr),
        .scan_rvalid (scan_rvalid),
        .scan_rdata  (scan_rdata),
        .scan_done   (scan_done)
    );

    // ------------------------------------------------------------------------
    // Previous row and scan
    // ------------------------------------------------------------------------
    logic [11:0] entry;
    logic [11:0] north_west;
    logic [11:0] north;
    logic [11:0] north_east;
    logic [11:0] west;
    logic        scan_equiv_men;
    logic        scan_equiv_wen;
    logic [7:0]  scan_equiv_addr;
    logic [7:0]  scan_equiv_din;
    // The flag bits of the equivalence word and the spare bits of the
    // statistics word are written as zero and never read back.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] equiv_dout;
    logic [63:0] stats_dout;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        stats_busy;
    logic        cell_done;
    logic        cell_need;
    logic        cell_fresh;
    logic [7:0]  cell_label;
    logic [57:0] cell_record;
    logic        scan_end;
    logic [7:0]  last_label;
    logic        overflow;

    label_line u_line (
        .clk        (clk),
        .scan_en    (scan_en),
        .shift      (shift),
        .entry      (entry),
        .north_west (north_west),
        .north      (north),
        .north_east (north_east),
        .west       (west)
    );

    label_scan u_scan (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .run         (run),
        .start       (scan_start),
        .threshold   (threshold),
        .cell_valid  (cell_valid),
        .cell_value  (cell_value),
        .pop         (pop),
        .shift       (shift),
        .entry       (entry),
        .north_west  (north_west),
        .north       (north),
        .north_east  (north_east),
        .west        (west),
        .equiv_men   (scan_equiv_men),
        .equiv_wen   (scan_equiv_wen),
        .equiv_addr  (scan_equiv_addr),
        .equiv_din   (scan_equiv_din),
        .equiv_value (equiv_value),
        .stats_busy  (stats_busy),
        .cell_done   (cell_done),
        .cell_need   (cell_need),
        .cell_fresh  (cell_fresh),
        .cell_label  (cell_label),
        .cell_record (cell_record),
        .scan_end    (scan_end),
        .last_label  (last_label),
        .overflow    (overflow)
    );

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------
    logic        flushed;
    logic        resolve_read;
    logic        resolve_write;
    logic [7:0]  resolve_addr;
    logic        resolve_load;
    logic        resolve_capture;
    logic        stats_men;
    logic        stats_wen;
    logic [7:0]  stats_addr;
    logic [63:0] stats_din;

    label_stats u_stats (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .run             (run),
        .cell_done       (cell_done),
        .cell_need       (cell_need),
        .cell_fresh      (cell_fresh),
        .cell_label      (cell_label),
        .cell_record     (cell_record),
        .scan_end        (scan_end),
        .busy            (stats_busy),
        .flushed         (flushed),
        .resolve_read    (resolve_read),
        .resolve_write   (resolve_write),
        .resolve_addr    (resolve_addr),
        .resolve_load    (resolve_load),
        .resolve_capture (resolve_capture),
        .stats_men       (stats_men),
        .stats_wen       (stats_wen),
        .stats_addr      (stats_addr),
        .stats_din       (stats_din),
        .stats_dout      (stats_dout[57:0])
    );

    sram_256x64 stats (
        .clk  (clk),
        .men  (stats_men),
        .wen  (stats_wen),
        .ren  (~stats_wen),
        .addr (stats_addr),
        .din  (stats_din),
        .bm   ({64{1'b1}}),
        .dout (stats_dout)
    );

    // ------------------------------------------------------------------------
    // Resolve and records
    // ------------------------------------------------------------------------
    logic       resolve_equiv_men;
    logic       resolve_equiv_wen;
    logic [7:0] resolve_equiv_addr;
    logic [7:0] resolve_equiv_din;

    label_resolve u_resolve (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .run             (run),
        .begin_resolve   (flushed),
        .last_label      (last_label),
        .overflow        (overflow),
        .close_time      (header_time),
        .close_timeout   (header_timeout),
        .close_discard   (header_discard),
        .equiv_men       (resolve_equiv_men),
        .equiv_wen       (resolve_equiv_wen),
        .equiv_addr      (resolve_equiv_addr),
        .equiv_din       (resolve_equiv_din),
        .equiv_value     (equiv_value),
        .resolve_read    (resolve_read),
        .resolve_write   (resolve_write),
        .resolve_addr    (resolve_addr),
        .resolve_load    (resolve_load),
        .resolve_capture (resolve_capture),
        .stats_dout      (stats_dout[57:0]),
        .obj_tdata       (obj_tdata),
        .obj_tlast       (obj_tlast),
        .obj_tvalid      (obj_tvalid),
        .obj_tready      (obj_tready),
        .finished        (finished)
    );

    // ------------------------------------------------------------------------
    // Equivalence memory
    // ------------------------------------------------------------------------
    // The scan and the resolve never overlap, so each drives the port while
    // the other holds its enable low. The read value is registered beside the
    // macro, where it follows the held read data one cycle later.
    logic       equiv_men;
    logic       equiv_wen;
    logic [7:0] equiv_addr;
    logic [7:0] equiv_din;

    assign equiv_men  = scan_equiv_men | resolve_equiv_men;
    assign equiv_wen  = scan_equiv_men ? scan_equiv_wen : resolve_equiv_wen;
    assign equiv_addr = scan_equiv_men ? scan_equiv_addr : resolve_equiv_addr;
    assign equiv_din  = scan_equiv_men ? scan_equiv_din : resolve_equiv_din;

    sram_256x16 equiv (
        .clk  (clk),
        .men  (equiv_men),
        .wen  (equiv_wen),
        .ren  (~equiv_wen),
        .addr (equiv_addr),
        .din  ({8'd0, equiv_din}),
        .bm   ({16{1'b1}}),
        .dout (equiv_dout)
    );

    always_ff @(posedge gclk_run) begin
        equiv_value <= equiv_dout[7:0];
    end

endmodule
