// ============================================================================
// iseq_clock_buffer.sv : clock buffer cell wrapper
// ============================================================================

module iseq_clock_buffer (
    input  logic clk_in,
    output logic clk_out
);

    BUFx2_ASAP7_75t_L u_cell (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
