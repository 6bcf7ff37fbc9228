// ============================================================================
// iseq_test_control.sv : shift clocks, group clock selection and gating
// ============================================================================

module iseq_test_control (
    input  logic       clk,
    input  logic       pclk,
    input  logic       test_clk,
    input  logic       test_mode,
    input  logic       scan_enable,
    output logic [3:0] group_clk,
    output logic       apb_clk,
    output logic [3:0] group_scan_enable,
    output logic       shift_phase
);

    logic       test_mode_sync;
    logic       scan_enable_sync;
    logic       test_reset;
    logic       divider;
    logic       divider_lagging;
    logic [3:0] shift_clk;
    logic       capture_clk;
    logic [3:0] gate_open;
    logic       select_shift;
    logic       select_capture;
    logic       scan_enable_internal;
    logic       select_functional;
    logic [3:0] group_select_shift;
    logic [3:0] group_select_capture;
    logic [3:0] group_enable;
    logic [3:0] group_mux_clk;

    // mode synchronizers
    iseq_sync u_test_mode_sync (
        .clk      (test_clk),
        .data_in  (test_mode),
        .data_out (test_mode_sync)
    );

    iseq_sync u_scan_enable_sync (
        .clk      (test_clk),
        .data_in  (scan_enable),
        .data_out (scan_enable_sync)
    );

    assign test_reset = ~test_mode_sync;

    // divide by two
    always_ff @(posedge test_clk) begin
        if (test_reset) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    always_ff @(negedge test_clk) begin
        divider_lagging <= divider;
    end

    assign shift_phase = divider & test_mode;

    // Each generated clock leaves its register through a named cell, on
    // whose output the constraints define it.
    iseq_clock_buffer u_shift_clk0_buffer (
        .clk_in  (divider),
        .clk_out (shift_clk[0])
    );

    iseq_clock_buffer u_shift_clk1_buffer (
        .clk_in  (divider_lagging),
        .clk_out (shift_clk[1])
    );

    iseq_clock_inverter u_shift_clk2_inverter (
        .clk_in  (divider),
        .clk_out (shift_clk[2])
    );

    iseq_clock_inverter u_shift_clk3_inverter (
        .clk_in  (divider_lagging),
        .clk_out (shift_clk[3])
    );

    iseq_clock_buffer u_capture_clk_buffer (
        .clk_in  (divider),
        .clk_out (capture_clk)
    );

    // switching sequencer
    iseq_scan_sequencer u_sequencer (
        .clk                  (test_clk),
        .reset                (test_reset),
        .scan_enable          (scan_enable_sync),
        .divider              (divider),
        .gate_open            (gate_open),
        .select_shift         (select_shift),
        .select_capture       (select_capture),
        .scan_enable_internal (scan_enable_internal)
    );

    // With test_mode low every group takes clk through an open gate, and
    // none of these terms waits for a test_clk edge.
    assign select_functional    = ~test_mode;
    assign group_select_shift   = {4{test_mode & select_shift}};
    assign group_select_capture = {4{test_mode & select_capture}};
    assign group_enable         = {4{~test_mode}} | gate_open;
    assign group_scan_enable    = {4{test_mode & scan_enable_internal}};

    // group 0
    iseq_clock_mux u_group0_mux (
        .functional_clk    (clk),
        .shift_clk         (shift_clk[0]),
        .capture_clk       (capture_clk),
        .select_functional (select_functional),
        .select_shift      (group_select_shift[0]),
        .select_capture    (group_select_capture[0]),
        .clk_out           (group_mux_clk[0])
    );

    iseq_clock_gate u_group0_gate (
        .clk         (group_mux_clk[0]),
        .enable      (group_enable[0]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[0])
    );

    // group 1
    iseq_clock_mux u_group1_mux (
        .functional_clk    (clk),
        .shift_clk         (shift_clk[1]),
        .capture_clk       (capture_clk),
        .select_functional (select_functional),
        .select_shift      (group_select_shift[1]),
        .select_capture    (group_select_capture[1]),
        .clk_out           (group_mux_clk[1])
    );

    iseq_clock_gate u_group1_gate (
        .clk         (group_mux_clk[1]),
        .enable      (group_enable[1]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[1])
    );

    // group 2
    iseq_clock_mux u_group2_mux (
        .functional_clk    (clk),
        .shift_clk         (shift_clk[2]),
        .capture_clk       (capture_clk),
        .select_functional (select_functional),
        .select_shift      (group_select_shift[2]),
        .select_capture    (group_select_capture[2]),
        .clk_out           (group_mux_clk[2])
    );

    iseq_clock_gate u_group2_gate (
        .clk         (group_mux_clk[2]),
        .enable      (group_enable[2]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[2])
    );

    // group 3
    iseq_clock_mux u_group3_mux (
        .functional_clk    (clk),
        .shift_clk         (shift_clk[3]),
        .capture_clk       (capture_clk),
        .select_functional (select_functional),
        .select_shift      (group_select_shift[3]),
        .select_capture    (group_select_capture[3]),
        .clk_out           (group_mux_clk[3])
    );

    iseq_clock_gate u_group3_gate (
        .clk         (group_mux_clk[3]),
        .enable      (group_enable[3]),
        .test_enable (1'b0),
        .gated_clk   (group_clk[3])
    );

    // The APB domain follows group 0 in the test modes, behind its gate.
    iseq_clock_mux u_apb_mux (
        .functional_clk    (pclk),
        .shift_clk         (group_clk[0]),
        .capture_clk       (1'b0),
        .select_functional (select_functional),
        .select_shift      (test_mode),
        .select_capture    (1'b0),
        .clk_out           (apb_clk)
    );

endmodule
