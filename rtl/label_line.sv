// ============================================================================
// label_line.sv                Previous-row label buffer of the scan
// ============================================================================

module label_line (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        shift,
    input  logic [11:0] entry,
    output logic [11:0] north_west,
    output logic [11:0] north,
    output logic [11:0] north_east,
    output logic [11:0] west
);

    // Entry i holds the cell 128 - i places behind the one being scanned, so
    // entry 0 is north, entry 1 north-east and entry 127 west. The entry that
    // leaves at the head becomes north-west. The buffer is one packed vector,
    // so that synthesis and the RTL name its 1,536 register bits alike
    // (an unpacked array was named by synthesis as four 384-bit words, and the
    // RTL comparison of sign-off run full-1 paired its bits wrongly).
    logic [127:0][11:0] line;
    logic [11:0] corner;
    logic        gclk;

    clock_gate u_gate (
        .clk     (clk),
        .en      (shift),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        corner <= line[0];
        for (int i = 0; i < 127; i++) begin
            line[i] <= line[i + 1];
        end
        line[127] <= entry;
    end

    assign north_west = corner;
    assign north      = line[0];
    assign north_east = line[1];
    assign west       = line[127];

endmodule
