// ============================================================================
// label_resolve.sv             Equivalence resolve and object record output
// ============================================================================

module label_resolve (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        begin_resolve,
    input  logic [7:0]  last_label,
    input  logic        overflow,
    input  logic [31:0] close_time,
    input  logic        close_timeout,
    input  logic        close_discard,
    output logic        equiv_men,
    output logic        equiv_wen,
    output logic [7:0]  equiv_addr,
    output logic [7:0]  equiv_din,
    input  logic [7:0]  equiv_value,
    output logic        resolve_read,
    output logic        resolve_write,
    output logic [7:0]  resolve_addr,
    output logic        resolve_load,
    output logic        resolve_capture,
    input  logic [57:0] stats_dout,
    output logic [63:0] obj_tdata,
    output logic        obj_tlast,
    output logic        obj_tvalid,
    input  logic        obj_tready,
    output logic        finished
);

    localparam logic [7:0] OVERFLOW_LABEL = 8'd255;

    typedef enum logic [3:0] {
        IDLE,
        PARENT_READ,
        PARENT_WAIT,
        PARENT,
        ROOT_WAIT,
        ROOT,
        LOAD,
        CAPTURE,
        STORE,
        HEADER,
        FIND,
        FIND_WAIT,
        CHECK,
        SEND,
        DRAIN
    } state_t;

    state_t     state;
    logic [7:0] label;
    logic [7:0] root;
    logic       own_parent;
    logic       absorbed;
    logic [7:0] count;
    logic [7:0] remaining;
    logic       final_label;
    logic       out_free;
    logic       load_header;
    logic       load_object;
    logic       load_output;
    logic       gclk_control;
    logic       gclk_output;

    assign final_label = (label == last_label);
    assign own_parent  = (equiv_value == label);
    assign absorbed    = (equiv_value == OVERFLOW_LABEL);
    assign out_free    = ~obj_tvalid | obj_tready;
    assign load_header = (state == HEADER) & out_free;
    assign load_object = (state == SEND) & out_free;
    assign load_output = load_header | load_object;
    assign finished    = (state == DRAIN) & obj_tvalid & obj_tready;

    clock_gate u_gate_control (
        .clk     (clk),
        .en      (run),
        .test_en (scan_en),
        .gclk    (gclk_control)
    );

    clock_gate u_gate_output (
        .clk     (clk),
        .en      (load_output),
        .test_en (scan_en),
        .gclk    (gclk_output)
    );

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------
    // Parents are always lower labels or the overflow label, so labels taken
    // in increasing order find their parent already flattened and reach the
    // root in at most two reads. Each read is used one cycle late, from the
    // register at the macro.
    always_comb begin
        equiv_men  = 1'b0;
        equiv_wen  = 1'b0;
        equiv_addr = label;
        equiv_din  = equiv_value;
        case (state)
            PARENT_READ: begin
                equiv_men = 1'b1;
            end
            PARENT: begin
                equiv_men  = ~own_parent & ~absorbed;
                equiv_addr = equiv_value;
            end
            ROOT: begin
                equiv_men = 1'b1;
                equiv_wen = 1'b1;
            end
            FIND: begin
                equiv_men = 1'b1;
            end
            default: begin
                equiv_men = 1'b0;
            end
        endcase
    end

    assign resolve_read    = ((state == ROOT) & ~absorbed) | (state == LOAD) | ((state == CHECK) & own_parent);
    assign resolve_write   = (state == STORE);
    assign resolve_addr    = ((state == LOAD) | (state == STORE)) ? root : label;
    assign resolve_load    = (state == LOAD);
    assign resolve_capture = (state == CAPTURE);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            label      <= 8'd1;
            root       <= 8'd0;
            count      <= 8'd0;
            remaining  <= 8'd0;
            obj_tvalid <= 1'b0;
            obj_tlast  <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (begin_resolve) begin
                        label <= 8'd1;
                        count <= 8'd0;
                        if (last_label == 8'd0) begin
                            state <= HEADER;
                        end else begin
                            state <= PARENT_READ;
                        end
                    end
                end

                // resolve
                PARENT_READ: begin
                    state <= PARENT_WAIT;
                end
                PARENT_WAIT: begin
                    state <= PARENT;
                end
                PARENT: begin
                    if (own_parent) begin
                        count <= count + 8'd1;
                    end
                    if (~own_parent & ~absorbed) begin
                        state <= ROOT_WAIT;
                    end else if (final_label) begin
                        state <= HEADER;
                    end else begin
                        label <= label + 8'd1;
                        state <= PARENT_READ;
                    end
                end
                ROOT_WAIT: begin
                    state <= ROOT;
                end
                ROOT: begin
                    root <= equiv_value;
                    if (~absorbed) begin
                        state <= LOAD;
                    end else if (final_label) begin
                        state <= HEADER;
                    end else begin
                        label <= label + 8'd1;
                        state <= PARENT_READ;
                    end
                end
                LOAD: begin
                    state <= CAPTURE;
                end
                CAPTURE: begin
                    state <= STORE;
                end
                STORE: begin
                    if (final_label) begin
                        state <= HEADER;
                    end else begin
                        label <= label + 8'd1;
                        state <= PARENT_READ;
                    end
                end

                // records
                HEADER: begin
                    if (out_free) begin
                        label     <= 8'd1;
                        remaining <= count;
                        if (count == 8'd0) begin
                            state <= DRAIN;
                        end else begin
                            state <= FIND;
                        end
                    end
                end
                FIND: begin
                    state <= FIND_WAIT;
                end
                FIND_WAIT: begin
                    state <= CHECK;
                end
                CHECK: begin
                    if (own_parent) begin
                        state <= SEND;
                    end else begin
                        label <= label + 8'd1;
                        state <= FIND;
                    end
                end
                SEND: begin
                    if (out_free) begin
                        label     <= label + 8'd1;
                        remaining <= remaining - 8'd1;
                        if (remaining == 8'd1) begin
                            state <= DRAIN;
                        end else begin
                            state <= FIND;
                        end
                    end
                end
                DRAIN: begin
                    if (finished) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // output handshake
            if (load_output) begin
                obj_tvalid <= 1'b1;
                obj_tlast  <= load_header ? (count == 8'd0) : (remaining == 8'd1);
            end else if (obj_tready) begin
                obj_tvalid <= 1'b0;
                obj_tlast  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output record
    // ------------------------------------------------------------------------
    always_ff @(posedge gclk_output) begin
        if (load_header) begin
            obj_tdata <= {1'b1, 20'd0, close_discard, close_timeout, overflow, count, close_time};
        end else begin
            obj_tdata <= {6'd0, stats_dout};
        end
    end

endmodule
