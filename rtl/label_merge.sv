// ============================================================================
// label_merge.sv               Merge of two object statistics records
// ============================================================================

module label_merge (
    input  logic [57:0] first,
    input  logic [57:0] second,
    output logic [57:0] merged
);

    // record fields
    logic [6:0]  first_col_min;
    logic [6:0]  first_col_max;
    logic [6:0]  first_row_min;
    logic [6:0]  first_row_max;
    logic [13:0] first_area;
    logic [7:0]  first_peak;
    logic [6:0]  second_col_min;
    logic [6:0]  second_col_max;
    logic [6:0]  second_row_min;
    logic [6:0]  second_row_max;
    logic [13:0] second_area;
    logic [7:0]  second_peak;

    assign first_col_min  = first[6:0];
    assign first_col_max  = first[13:7];
    assign first_row_min  = first[20:14];
    assign first_row_max  = first[27:21];
    assign first_area     = first[41:28];
    assign first_peak     = first[49:42];
    assign second_col_min = second[6:0];
    assign second_col_max = second[13:7];
    assign second_row_min = second[20:14];
    assign second_row_max = second[27:21];
    assign second_area    = second[41:28];
    assign second_peak    = second[49:42];

    // box, area and peak
    assign merged[6:0]   = (second_col_min < first_col_min) ? second_col_min : first_col_min;
    assign merged[13:7]  = (second_col_max > first_col_max) ? second_col_max : first_col_max;
    assign merged[20:14] = (second_row_min < first_row_min) ? second_row_min : first_row_min;
    assign merged[27:21] = (second_row_max > first_row_max) ? second_row_max : first_row_max;
    assign merged[41:28] = first_area + second_area;
    assign merged[49:42] = (second_peak > first_peak) ? second_peak : first_peak;

    // class and camera mask
    assign merged[53:50] = first[53:50] | second[53:50];
    assign merged[57:54] = first[57:54] | second[57:54];

endmodule
