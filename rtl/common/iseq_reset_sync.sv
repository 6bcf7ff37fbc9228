// ============================================================================
// iseq_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module iseq_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic released
);

    logic first_stage;
    logic second_stage;

    // These flops are the only asynchronous resets in the design. They
    // hold a reset pulse shorter than a clock period until two edges have
    // passed, which a synchronous reset would miss.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign released = second_stage;

endmodule
