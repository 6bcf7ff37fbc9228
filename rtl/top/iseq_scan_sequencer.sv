// ============================================================================
// iseq_scan_sequencer.sv : shift and capture switching sequencer
// ============================================================================

module iseq_scan_sequencer (
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_enable,
    input  logic       divider,
    output logic [3:0] gate_open,
    output logic       select_shift,
    output logic       select_capture,
    output logic       scan_enable_internal
);

    typedef enum logic [2:0] {
        HOLD,
        SETTLE_SHIFT,
        OPEN_LATE,
        SHIFT,
        CLOSE_LATE,
        SWITCH_CAPTURE,
        SETTLE_CAPTURE,
        CAPTURE
    } state_t;

    state_t state;
    logic   settled;
    logic   falling_edge;

    // shift_clk0 falls at this edge
    assign falling_edge = divider;

    // Edge timing, with c an edge at which shift_clk0 falls. The group
    // clocks rise at c-1 (group 0), c-0.5 (1), c (2) and c+0.5 (3), and each
    // gate latches its enable while its clock is low. Groups 0 and 1 are
    // switched at c and groups 2 and 3 at c+1, so that no enable changes at
    // a rising edge of its own clock: group 2 rises at c, and group 3 would
    // lose its c+0.5 edge if closed at c. Every group then keeps the edges
    // of the shift cycle that began at c-1 and no later one.
    always_ff @(posedge clk) begin
        if (reset) begin
            state                <= HOLD;
            settled              <= 1'b0;
            gate_open            <= 4'b0000;
            select_shift         <= 1'b0;
            select_capture       <= 1'b0;
            scan_enable_internal <= 1'b0;
        end else begin
            case (state)

                // all gates closed
                HOLD: begin
                    if (scan_enable) begin
                        select_shift         <= 1'b1;
                        select_capture       <= 1'b0;
                        scan_enable_internal <= 1'b1;
                        settled              <= 1'b0;
                        state                <= SETTLE_SHIFT;
                    end
                end

                // The first shift edge comes at least three test_clk cycles
                // after the scan enable and selects change.
                SETTLE_SHIFT: begin
                    settled <= 1'b1;
                    if (settled && falling_edge) begin
                        gate_open[1:0] <= 2'b11;
                        state          <= OPEN_LATE;
                    end
                end

                OPEN_LATE: begin
                    gate_open[3:2] <= 2'b11;
                    state          <= SHIFT;
                end

                SHIFT: begin
                    if (!scan_enable && falling_edge) begin
                        gate_open[1:0] <= 2'b00;
                        state          <= CLOSE_LATE;
                    end
                end

                CLOSE_LATE: begin
                    gate_open[3:2] <= 2'b00;
                    state          <= SWITCH_CAPTURE;
                end

                // Every gate has latched a low enable by this edge.
                SWITCH_CAPTURE: begin
                    select_shift         <= 1'b0;
                    select_capture       <= 1'b1;
                    scan_enable_internal <= 1'b0;
                    settled              <= 1'b0;
                    state                <= SETTLE_CAPTURE;
                end

                // The capture edge comes three test_clk cycles after the
                // scan enable and selects change.
                SETTLE_CAPTURE: begin
                    settled <= 1'b1;
                    if (settled && falling_edge) begin
                        gate_open <= 4'b1111;
                        state     <= CAPTURE;
                    end
                end

                // Every group runs on capture_clk here, which rises once
                // between two falling edges of shift_clk0.
                CAPTURE: begin
                    if (falling_edge) begin
                        gate_open <= 4'b0000;
                        state     <= HOLD;
                    end
                end

            endcase
        end
    end

endmodule
