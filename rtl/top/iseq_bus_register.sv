// ============================================================================
// iseq_bus_register.sv : instruction bus register at the block edge
// ============================================================================

module iseq_bus_register (
    input  logic         clk,
    input  logic         reset,
    input  logic [255:0] slice_data,
    input  logic         slice_valid,
    output logic [255:0] inst_data,
    output logic         inst_valid
);

    always_ff @(posedge clk) begin
        inst_data <= slice_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            inst_valid <= 1'b0;
        end else begin
            inst_valid <= slice_valid;
        end
    end

endmodule
