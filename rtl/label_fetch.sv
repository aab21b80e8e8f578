// ============================================================================
// label_fetch.sv               Grid word reads, clears and word buffer
// ============================================================================

module label_fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        start,
    input  logic        advance,
    input  logic        pop,
    output logic        cell_valid,
    output logic [15:0] cell_value,
    output logic        scan_req,
    output logic        scan_we,
    output logic [2:0]  scan_bank,
    output logic [8:0]  scan_addr,
    input  logic        scan_rvalid,
    input  logic [63:0] scan_rdata,
    output logic        scan_done
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    logic gclk_control;
    logic gclk_issue;
    logic gclk_entry0;
    logic gclk_entry1;
    logic gclk_quad;
    logic write_slot;
    logic load_entry0;
    logic load_entry1;
    logic load_quad;
    logic take;
    logic issue;
    logic step_address;

    assign load_entry0 = scan_rvalid & ~write_slot;
    assign load_entry1 = scan_rvalid & write_slot;
    assign load_quad   = take | advance;

    // the address counters also step during reset to take their reset value
    assign step_address = issue | ~rst_n;

    clock_gate u_gate_control (
        .clk     (clk),
        .en      (run),
        .test_en (scan_en),
        .gclk    (gclk_control)
    );

    clock_gate u_gate_issue (
        .clk     (clk),
        .en      (step_address),
        .test_en (scan_en),
        .gclk    (gclk_issue)
    );

    clock_gate u_gate_entry0 (
        .clk     (clk),
        .en      (load_entry0),
        .test_en (scan_en),
        .gclk    (gclk_entry0)
    );

    clock_gate u_gate_entry1 (
        .clk     (clk),
        .en      (load_entry1),
        .test_en (scan_en),
        .gclk    (gclk_entry1)
    );

    clock_gate u_gate_quad (
        .clk     (clk),
        .en      (load_quad),
        .test_en (scan_en),
        .gclk    (gclk_quad)
    );

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------
    // Every read reserves one of three word slots (two buffer entries and the
    // word being scanned) until its last cell is done. Three slots keep the
    // scan at one cell a cycle although a freed slot is seen one cycle late,
    // so no request depends on the cell decision.
    logic       reading;
    logic [2:0] next_bank;
    logic [3:0] next_group;
    logic [4:0] next_word;
    logic       quad_valid;
    logic [1:0] stored;
    logic [1:0] pending;
    logic [1:0] reserved;
    logic       room;
    logic       clear_due;
    logic       last_read;
    logic       last_clear;
    logic       clear_seen;

    assign reserved   = {1'b0, quad_valid} + stored + pending;
    assign room       = (reserved != 2'd3);
    assign clear_due  = scan_req & ~scan_we;
    assign issue      = (reading | start) & room & ~clear_due;
    assign last_read  = (next_bank == 3'd5) & (next_group == 4'd15) & (next_word == 5'd31);
    assign last_clear = scan_req & scan_we & (scan_bank == 3'd5) & (scan_addr == 9'd511);

    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            reading    <= 1'b0;
            scan_req   <= 1'b0;
            scan_we    <= 1'b0;
            scan_bank  <= 3'd0;
            scan_addr  <= 9'd0;
            pending    <= 2'd0;
            clear_seen <= 1'b0;
            scan_done  <= 1'b0;
        end else begin
            if (start) begin
                reading <= 1'b1;
            end
            if (issue & last_read) begin
                reading <= 1'b0;
            end

            // each read is followed by the clear of the same word
            if (clear_due) begin
                scan_we <= 1'b1;
            end else if (issue) begin
                scan_req  <= 1'b1;
                scan_we   <= 1'b0;
                scan_bank <= next_bank;
                scan_addr <= {next_group, next_word};
            end else begin
                scan_req <= 1'b0;
                scan_we  <= 1'b0;
            end

            pending <= pending + {1'b0, issue} - {1'b0, scan_rvalid};

            // the bank takes the last clear two edges after the request
            clear_seen <= last_clear;
            scan_done  <= clear_seen;
        end
    end

    // raster order: word, then bank (row mod 6), then group (row div 6)
    always_ff @(posedge gclk_issue or negedge rst_n) begin
        if (!rst_n) begin
            next_bank  <= 3'd0;
            next_group <= 4'd0;
            next_word  <= 5'd0;
        end else begin
            next_word <= next_word + 5'd1;
            if (next_word == 5'd31) begin
                if (next_bank == 3'd5) begin
                    next_bank  <= 3'd0;
                    next_group <= next_group + 4'd1;
                end else begin
                    next_bank <= next_bank + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word buffer and current word
    // ------------------------------------------------------------------------
    // The word being scanned shifts down one cell at a time, so the current
    // cell needs no select behind the buffer.
    logic        read_slot;
    logic [63:0] entry0;
    logic [63:0] entry1;
    logic [63:0] head;
    logic [63:0] quad;

    assign head = read_slot ? entry1 : entry0;
    assign take = (~quad_valid | pop) & (stored != 2'd0);

    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            stored     <= 2'd0;
            quad_valid <= 1'b0;
        end else begin
            if (scan_rvalid) begin
                write_slot <= ~write_slot;
            end
            if (take) begin
                read_slot <= ~read_slot;
            end
            stored <= stored + {1'b0, scan_rvalid} - {1'b0, take};
            if (take) begin
                quad_valid <= 1'b1;
            end else if (pop) begin
                quad_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk_entry0) begin
        entry0 <= scan_rdata;
    end

    always_ff @(posedge gclk_entry1) begin
        entry1 <= scan_rdata;
    end

    always_ff @(posedge gclk_quad) begin
        if (take) begin
            quad <= head;
        end else begin
            quad <= {16'd0, quad[63:16]};
        end
    end

    assign cell_valid = quad_valid;
    assign cell_value = quad[15:0];

endmodule
