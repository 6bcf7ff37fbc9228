// ============================================================================
// iseq_clock_inverter.sv : clock inverter cell wrapper
// ============================================================================

module iseq_clock_inverter (
    input  logic clk_in,
    output logic clk_out
);

    INVx2_ASAP7_75t_L u_cell (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
