// ============================================================================
// iseq_sram.sv : 256x64 SRAM with BIST collar and clock gate
// ============================================================================

module iseq_sram (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_mode,
    input  logic        scan_enable,

    // functional port
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    // BIST port
    input  logic        bist_mode,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic [7:0]  bist_address,
    input  logic [1:0]  bist_background,
    input  logic        bist_invert,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        access;
    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;
    logic        macro_clk;
    logic [63:0] bist_pattern;
    logic        compare_pending;
    logic [1:0]  expected_background;
    logic        expected_invert;
    logic [63:0] expected_pattern;
    logic        mismatch;

    function automatic logic [63:0] background_word(input logic [1:0] background);
        case (background)
            2'd0:    return 64'h0000_0000_0000_0000;
            2'd1:    return 64'h5555_5555_5555_5555;
            2'd2:    return 64'h3333_3333_3333_3333;
            default: return 64'h0F0F_0F0F_0F0F_0F0F;
        endcase
    endfunction

    // port select
    assign bist_pattern     = background_word(bist_background) ^ {64{bist_invert}};
    assign access           = bist_mode ? bist_enable : enable;
    assign macro_write      = bist_mode ? bist_write : write;
    assign macro_address    = bist_mode ? bist_address : address;
    assign macro_write_data = bist_mode ? bist_pattern : write_data;

    // The macro is charged energy on every clock edge, so its clock runs
    // only in a cycle with an access, and never in the test modes.
    assign macro_enable = access & ~test_mode & ~scan_enable;

    iseq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    // The kit's behavioural model ORs a write into the old word. Simulation
    // of this wrapper needs a model that overwrites it.
    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
    );

    // compare one cycle after the read
    always_ff @(posedge clk) begin
        if (rst) begin
            compare_pending <= 1'b0;
        end else begin
            compare_pending <= bist_mode & bist_enable & bist_compare;
        end
    end

    always_ff @(posedge clk) begin
        expected_background <= bist_background;
        expected_invert     <= bist_invert;
    end

    assign expected_pattern = background_word(expected_background) ^ {64{expected_invert}};
    assign mismatch         = |(read_data ^ expected_pattern);

    // sticky fail bit
    always_ff @(posedge clk) begin
        if (rst || bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_pending && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
