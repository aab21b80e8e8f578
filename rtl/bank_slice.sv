// ============================================================================
// bank_slice.sv                Read capture, merge and write of one bank
// ============================================================================

module bank_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue_read,
    input  logic [8:0]  issue_word,
    input  logic        read_load,
    input  logic [8:0]  read_word,
    input  logic [1:0]  read_lane,
    input  logic [3:0]  read_cls,
    input  logic [7:0]  read_conf,
    input  logic [1:0]  read_tag,
    input  logic        direct_access,
    input  logic        direct_write,
    input  logic [8:0]  direct_addr,
    output logic        men,
    output logic        wen,
    output logic        ren,
    output logic [8:0]  addr,
    output logic [63:0] din,
    output logic [63:0] bm,
    input  logic [63:0] dout,
    output logic [63:0] capture
);

    logic        write_valid;
    logic        write_forward;
    logic [8:0]  write_word;
    logic [1:0]  write_lane;
    logic [3:0]  write_cls;
    logic [7:0]  write_conf;
    logic [1:0]  write_tag;
    logic        read_sampled;
    logic [15:0] merge_cell;
    logic [15:0] stored_cell;
    logic [15:0] new_cell;
    logic [15:0] write_cell;
    logic [3:0]  write_lanes;
    logic        take_new;
    logic        write_clock;
    logic        capture_clock;
    logic        merge_clock;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    clock_gate u_gate_write (
        .clk     (clk),
        .en      (read_load),
        .test_en (scan_en),
        .gclk    (write_clock)
    );

    clock_gate u_gate_capture (
        .clk     (clk),
        .en      (read_sampled),
        .test_en (scan_en),
        .gclk    (capture_clock)
    );

    clock_gate u_gate_merge (
        .clk     (clk),
        .en      (write_valid),
        .test_en (scan_en),
        .gclk    (merge_clock)
    );

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid  <= 1'b0;
            read_sampled <= 1'b0;
        end else begin
            write_valid  <= read_load;
            read_sampled <= ren;
        end
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    // An update that read its word one cycle before the previous update of
    // the same cell wrote it has stale read data, so it takes the merge
    // register instead. Every later read already sees that write.
    always_ff @(posedge write_clock) begin
        write_forward <= write_valid && (read_word == write_word) && (read_lane == write_lane);
        write_word    <= read_word;
        write_lane    <= read_lane;
        write_cls     <= read_cls;
        write_conf    <= read_conf;
        write_tag     <= read_tag;
    end

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    always_ff @(posedge capture_clock) begin
        capture <= dout;
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    assign stored_cell = write_forward ? merge_cell : capture[16*write_lane +: 16];

    assign take_new = (write_conf > stored_cell[7:0])
                    | ((write_conf == stored_cell[7:0]) & (write_cls > stored_cell[11:8]));

    assign new_cell[15:12] = stored_cell[15:12] | (4'b0001 << write_tag);
    assign new_cell[11:0]  = take_new ? {write_cls, write_conf} : stored_cell[11:0];

    always_ff @(posedge merge_clock) begin
        merge_cell <= new_cell;
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // Clear and scan writes store zero in the whole word.
    assign write_cell = write_valid ? new_cell : 16'd0;

    for (genvar i = 0; i < 4; i++) begin : g_lane
        assign write_lanes[i]   = ~write_valid | (write_lane == 2'(i));
        assign din[16*i +: 16]  = write_cell;
        assign bm[16*i +: 16]   = {16{write_lanes[i]}};
    end

    assign men  = write_valid | issue_read | direct_access;
    assign wen  = write_valid | (direct_access & direct_write);
    assign ren  = issue_read | (direct_access & ~direct_write);
    assign addr = write_valid ? write_word : (issue_read ? issue_word : direct_addr);

endmodule
