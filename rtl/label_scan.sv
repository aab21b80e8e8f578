// ============================================================================
// label_scan.sv                Raster scan, label choice and tree linking
// ============================================================================

module label_scan (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        start,
    input  logic [7:0]  threshold,
    input  logic        cell_valid,
    input  logic [15:0] cell_value,
    output logic        pop,
    output logic        shift,
    output logic [11:0] entry,
    input  logic [11:0] north_west,
    input  logic [11:0] north,
    input  logic [11:0] north_east,
    input  logic [11:0] west,
    output logic        equiv_men,
    output logic        equiv_wen,
    output logic [7:0]  equiv_addr,
    output logic [7:0]  equiv_din,
    input  logic [7:0]  equiv_value,
    input  logic        stats_busy,
    output logic        cell_done,
    output logic        cell_need,
    output logic        cell_fresh,
    output logic [7:0]  cell_label,
    output logic [57:0] cell_record,
    output logic        scan_end,
    output logic [7:0]  last_label,
    output logic        overflow
);

    localparam logic [7:0] OVERFLOW_LABEL = 8'd255;

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        WAIT,
        CHASE
    } state_t;

    state_t      state;
    logic [6:0]  row;
    logic [6:0]  col;
    logic [7:0]  next_label;
    logic [7:0]  current;
    logic [7:0]  previous;
    logic        previous_valid;
    logic [7:0]  target;
    logic        write_due;
    logic        second_tree;
    logic [7:0]  root_first;
    logic        gclk;

    clock_gate u_gate (
        .clk     (clk),
        .en      (run),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Cell and neighbours
    // ------------------------------------------------------------------------
    logic [7:0]  conf;
    logic [3:0]  cls;
    logic        occupied;
    logic        top_row;
    logic        left_col;
    logic        right_col;
    logic        last_cell;

    assign conf      = cell_value[7:0];
    assign cls       = cell_value[11:8];
    assign occupied  = (conf != 8'd0) & (conf >= threshold);
    assign top_row   = (row == 7'd0);
    assign left_col  = (col == 7'd0);
    assign right_col = (col == 7'd127);
    assign last_cell = (row == 7'd95) & right_col;

    // a neighbour joins when it is occupied and of the same class
    logic join_west;
    logic join_north_west;
    logic join_north;
    logic join_north_east;

    assign join_west       = occupied & ~left_col & (west[7:0] != 8'd0) & (west[11:8] == cls);
    assign join_north_west = occupied & ~top_row & ~left_col & (north_west[7:0] != 8'd0) & (north_west[11:8] == cls);
    assign join_north      = occupied & ~top_row & (north[7:0] != 8'd0) & (north[11:8] == cls);
    assign join_north_east = occupied & ~top_row & ~right_col & (north_east[7:0] != 8'd0) & (north_east[11:8] == cls);

    // ------------------------------------------------------------------------
    // Decision tree
    // ------------------------------------------------------------------------
    // North touches every other visited neighbour, so taking its label needs
    // no link. Otherwise only north-east and the west side can belong to
    // different trees, which gives at most one link a cell.
    logic [7:0] partner;
    logic [7:0] chosen;
    logic       link;
    logic       fresh;

    assign partner = join_west ? west[7:0] : north_west[7:0];
    assign link    = ~join_north & join_north_east & (join_west | join_north_west) & (partner != north_east[7:0]);
    assign fresh   = occupied & ~join_north & ~join_north_east & ~join_north_west & ~join_west;

    always_comb begin
        if (join_north) begin
            chosen = north[7:0];
        end else if (join_north_east) begin
            chosen = north_east[7:0];
        end else if (join_north_west) begin
            chosen = north_west[7:0];
        end else if (join_west) begin
            chosen = west[7:0];
        end else begin
            chosen = next_label;
        end
    end

    // ------------------------------------------------------------------------
    // Link roots
    // ------------------------------------------------------------------------
    // In CHASE the equivalence value is the parent of the current label, and
    // the second root is found when it points back at that label. The
    // overflow label sorts below every other label, so it stays the root of
    // any tree it joins.
    logic       root_hit;
    logic       joining;
    logic       first_low;
    logic [7:0] low_root;
    logic [7:0] high_root;

    assign root_hit  = (equiv_value == current);
    assign joining   = (state == CHASE) & root_hit & second_tree;
    assign first_low = (root_first == OVERFLOW_LABEL) | ((current != OVERFLOW_LABEL) & (root_first < current));
    assign low_root  = first_low ? root_first : current;
    assign high_root = first_low ? current : root_first;

    // ------------------------------------------------------------------------
    // Cell completion
    // ------------------------------------------------------------------------
    logic scan_need;
    logic join_need;
    logic scan_finish;
    logic join_finish;

    assign scan_need   = occupied & (chosen != OVERFLOW_LABEL);
    assign join_need   = (low_root != OVERFLOW_LABEL);
    assign scan_finish = (state == SCAN) & cell_valid & ~link & (~scan_need | ~stats_busy);
    assign join_finish = joining & (~join_need | ~stats_busy);

    assign cell_done   = scan_finish | join_finish;
    assign cell_need   = joining ? join_need : scan_need;
    assign cell_fresh  = (state == SCAN) & fresh & (next_label != OVERFLOW_LABEL);
    assign cell_record = {cell_value[15:12], cls, conf, 14'd1, row, row, col, col};
    assign scan_end    = cell_done & last_cell;
    assign pop         = cell_done & (col[1:0] == 2'd3);
    assign shift       = cell_done;
    assign entry       = {cls, cell_label};

    always_comb begin
        if (joining) begin
            cell_label = low_root;
        end else if (occupied) begin
            cell_label = chosen;
        end else begin
            cell_label = 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Equivalence port
    // ------------------------------------------------------------------------
    // A walk reads one parent every two cycles, and the value is taken from a
    // register at the macro so that no read data reaches the macro inputs in
    // the same cycle. The free cycle points the label two steps behind at the
    // new current label (path splitting).
    always_comb begin
        equiv_men  = 1'b0;
        equiv_wen  = 1'b0;
        equiv_addr = north_east[7:0];
        equiv_din  = next_label;
        case (state)
            SCAN: begin
                if (cell_valid & link) begin
                    equiv_men = 1'b1;
                end else if (scan_finish & fresh) begin
                    equiv_men  = 1'b1;
                    equiv_wen  = 1'b1;
                    equiv_addr = next_label;
                end
            end
            WAIT: begin
                equiv_men  = write_due;
                equiv_wen  = 1'b1;
                equiv_addr = target;
                equiv_din  = current;
            end
            CHASE: begin
                if (~root_hit) begin
                    equiv_men  = 1'b1;
                    equiv_addr = equiv_value;
                end else if (~second_tree) begin
                    equiv_men  = 1'b1;
                    equiv_addr = partner;
                end else begin
                    equiv_men  = join_finish & (root_first != current);
                    equiv_wen  = 1'b1;
                    equiv_addr = high_root;
                    equiv_din  = low_root;
                end
            end
            default: begin
                equiv_men = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            row        <= 7'd0;
            col        <= 7'd0;
            next_label <= 8'd1;
            overflow   <= 1'b0;
        end else begin
            if (start) begin
                state      <= SCAN;
                row        <= 7'd0;
                col        <= 7'd0;
                next_label <= 8'd1;
                overflow   <= 1'b0;
            end else begin
                case (state)
                    SCAN: begin
                        if (cell_valid & link) begin
                            state <= WAIT;
                        end
                    end
                    WAIT: begin
                        state <= CHASE;
                    end
                    CHASE: begin
                        if (~joining) begin
                            state <= WAIT;
                        end else if (join_finish) begin
                            state <= SCAN;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase

                if (cell_done) begin
                    col <= col + 7'd1;
                    if (right_col) begin
                        row <= row + 7'd1;
                    end
                end
                if (scan_end) begin
                    state <= IDLE;
                end

                if (scan_finish & fresh) begin
                    if (next_label == OVERFLOW_LABEL) begin
                        overflow <= 1'b1;
                    end else begin
                        next_label <= next_label + 8'd1;
                    end
                end
            end
        end
    end

    // walk registers
    always_ff @(posedge gclk) begin
        if (state == SCAN) begin
            current        <= north_east[7:0];
            previous_valid <= 1'b0;
            write_due      <= 1'b0;
            second_tree    <= 1'b0;
        end
        if ((state == CHASE) & root_hit & ~second_tree) begin
            root_first     <= current;
            current        <= partner;
            previous_valid <= 1'b0;
            write_due      <= 1'b0;
            second_tree    <= 1'b1;
        end
        if ((state == CHASE) & ~root_hit) begin
            previous       <= current;
            current        <= equiv_value;
            previous_valid <= 1'b1;
            target         <= previous;
            write_due      <= previous_valid;
        end
    end

    assign last_label = next_label - 8'd1;

endmodule
