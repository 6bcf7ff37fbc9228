// ============================================================================
// iseq_lockup.sv : scan lockup latches between shift groups
// ============================================================================

module iseq_lockup #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // transparent while clk is low
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        DLLx1_ASAP7_75t_L u_cell (
            .CLK (clk),
            .D   (data_in[bit_index]),
            .Q   (data_out[bit_index])
        );
    end

endmodule
