// ============================================================================
// iseq_clock_mux.sv : three-input clock multiplexer cell wrapper
// ============================================================================

module iseq_clock_mux (
    input  logic functional_clk,
    input  logic shift_clk,
    input  logic capture_clk,
    input  logic select_functional,
    input  logic select_shift,
    input  logic select_capture,
    output logic clk_out
);

    // The selects are one-hot and change only while the clock gate that
    // follows is closed, so a plain AND-OR cell serves. The constraints set
    // each mode on its select pins.
    AO222x2_ASAP7_75t_L u_cell (
        .A1 (functional_clk),
        .A2 (select_functional),
        .B1 (shift_clk),
        .B2 (select_shift),
        .C1 (capture_clk),
        .C2 (select_capture),
        .Y  (clk_out)
    );

endmodule
