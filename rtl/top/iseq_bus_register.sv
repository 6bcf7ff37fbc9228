// ============================================================================
// iseq_bus_register.sv : instruction bus register at the block edge
// ============================================================================

module iseq_bus_register (
    input  logic         clk,
    input  logic         reset,
    input  logic         slice_reset,
    input  logic [255:0] slice_data,
    input  logic         slice_valid,
    output logic [255:0] inst_data,
    output logic         inst_valid
);

    logic slice_reset_q;

    always_ff @(posedge clk) begin
        inst_data <= slice_data;
    end

    // The slice takes its reset from the spine through one more register,
    // so its outputs still carry the old stream for two edges after the
    // core reset ends. The valid bit stays low until the slice has cleared
    // them.
    always_ff @(posedge clk) begin
        slice_reset_q <= slice_reset;
    end

    always_ff @(posedge clk) begin
        if (reset || slice_reset_q) begin
            inst_valid <= 1'b0;
        end else begin
            inst_valid <= slice_valid;
        end
    end

endmodule
