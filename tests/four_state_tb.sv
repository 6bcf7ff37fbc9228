// ============================================================================
// four_state_tb.sv : control outputs known after reset, test clock stopped
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam int RESET_CYCLES = 10;
    localparam int RUN_CYCLES   = 20;

    logic         clk;
    logic         rst_n;
    logic         pclk;
    logic         presetn;
    logic [11:0]  paddr;
    logic         psel;
    logic         penable;
    logic         pwrite;
    logic [31:0]  pwdata;
    logic [3:0]   pstrb;
    logic [2:0]   pprot;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         load_valid;
    logic [63:0]  load_data;
    logic         load_ready;
    logic         cycle_start;
    logic [255:0] inst_data [8];
    logic [7:0]   inst_valid;
    logic         test_clk;
    logic         test_mode;
    logic         scan_enable;
    logic         mbist_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic         shift_phase;

    iseq_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .paddr       (paddr),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .pwdata      (pwdata),
        .pstrb       (pstrb),
        .pprot       (pprot),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .load_valid  (load_valid),
        .load_data   (load_data),
        .load_ready  (load_ready),
        .cycle_start (cycle_start),
        .inst0_data  (inst_data[0]),
        .inst0_valid (inst_valid[0]),
        .inst1_data  (inst_data[1]),
        .inst1_valid (inst_valid[1]),
        .inst2_data  (inst_data[2]),
        .inst2_valid (inst_valid[2]),
        .inst3_data  (inst_data[3]),
        .inst3_valid (inst_valid[3]),
        .inst4_data  (inst_data[4]),
        .inst4_valid (inst_valid[4]),
        .inst5_data  (inst_data[5]),
        .inst5_valid (inst_valid[5]),
        .inst6_data  (inst_data[6]),
        .inst6_valid (inst_valid[6]),
        .inst7_data  (inst_data[7]),
        .inst7_valid (inst_valid[7]),
        .test_clk    (test_clk),
        .test_mode   (test_mode),
        .scan_enable (scan_enable),
        .mbist_mode  (mbist_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .shift_phase (shift_phase)
    );

    // clocks
    initial begin
        clk = 1'b0;
        forever begin
            #0.444 clk = 1'b1;
            #0.445 clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        forever #5 pclk = ~pclk;
    end

    // The test clock never toggles. +test_clk=0 or 1 holds it at that
    // level, and by default it stays unknown from power-up.
    initial begin
        string level;
        test_clk = 1'bx;
        if ($value$plusargs("test_clk=%s", level)) begin
            test_clk = level == "1" ? 1'b1 : level == "0" ? 1'b0 : 1'bx;
        end
        $display("test_clk held at %b", test_clk);
    end

    // Functional mode, idle inputs
    initial begin
        rst_n       = 1'b0;
        presetn     = 1'b0;
        paddr       = '0;
        psel        = 1'b0;
        penable     = 1'b0;
        pwrite      = 1'b0;
        pwdata      = '0;
        pstrb       = '0;
        pprot       = '0;
        load_valid  = 1'b0;
        load_data   = '0;
        cycle_start = 1'b0;
        test_mode   = 1'b0;
        scan_enable = 1'b0;
        mbist_mode  = 1'b0;
        scan_in     = '0;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Group clock gates and the APB clock multiplexer, by their cells so
    // that the same paths serve the RTL and the netlist.
`ifndef GROUP_CLOCKS
`define GROUP_CLOCKS {dut.u_test_control.u_group3_gate.u_cell.GCLK, dut.u_test_control.u_group2_gate.u_cell.GCLK, dut.u_test_control.u_group1_gate.u_cell.GCLK, dut.u_test_control.u_group0_gate.u_cell.GCLK}
`endif
`ifndef APB_CLOCK
`define APB_CLOCK dut.u_test_control.u_apb_mux.u_cell.Y
`endif

    logic [3:0]  group_clock;
    logic        apb_clock;
    logic        checking;
    int          unknown_count;
    int          sample_count;
    int          clock_unknown_count;
    int          clk_edges;
    int          pclk_edges;
    int          group_edges [4];
    int          apb_edges;

    assign group_clock = `GROUP_CLOCKS;
    assign apb_clock   = `APB_CLOCK;

    task automatic check_known(input string name, input logic [7:0] value, input int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                if (unknown_count < 20) begin
                    $display("unknown %s bit %0d = %b at %0t ps", name, bit_index, value[bit_index], $time);
                end
                unknown_count++;
            end
        end
    endtask

    task automatic check_outputs();
        check_known("load_ready",  {7'b0, load_ready},  1);
        check_known("pready",      {7'b0, pready},      1);
        check_known("pslverr",     {7'b0, pslverr},     1);
        check_known("inst_valid",  inst_valid,          8);
        check_known("scan_out",    scan_out,            8);
        check_known("shift_phase", {7'b0, shift_phase}, 1);
        sample_count++;
    endtask

    // Control outputs at every falling edge of either clock
    always @(negedge clk) begin
        if (checking) begin
            check_outputs();
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            check_outputs();
        end
    end

    // Every group clock must follow clk edge for edge, and the APB clock
    // pclk, without an unknown value in between. A clean rising edge is
    // counted, since a simulator also fires posedge on 0 to x.
    always @(posedge clk) begin
        if (checking) begin
            clk_edges++;
        end
    end

    always @(posedge pclk) begin
        if (checking) begin
            pclk_edges++;
        end
    end

    for (genvar group = 0; group < 4; group++) begin : g_group_edges
        always @(group_clock[group]) begin
            if (checking && $isunknown(group_clock[group])) begin
                if (clock_unknown_count < 20) begin
                    $display("unknown group clock %0d at %0t ps", group, $time);
                end
                clock_unknown_count++;
            end
            if (checking && group_clock[group] === 1'b1) begin
                group_edges[group]++;
            end
        end
    end

    always @(apb_clock) begin
        if (checking && $isunknown(apb_clock)) begin
            if (clock_unknown_count < 20) begin
                $display("unknown APB clock at %0t ps", $time);
            end
            clock_unknown_count++;
        end
        if (checking && apb_clock === 1'b1) begin
            apb_edges++;
        end
    end

    initial begin
        checking            = 1'b0;
        unknown_count       = 0;
        sample_count        = 0;
        clock_unknown_count = 0;
        clk_edges           = 0;
        pclk_edges          = 0;
        apb_edges           = 0;
        for (int group = 0; group < 4; group++) begin
            group_edges[group] = 0;
        end

        repeat (RESET_CYCLES / 2) @(posedge pclk);
        #1;
        checking = 1'b1;
        repeat (RESET_CYCLES / 2) @(posedge pclk);
        #1;
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (RUN_CYCLES) @(posedge pclk);
        #1;
        checking = 1'b0;

        for (int group = 0; group < 4; group++) begin
            $display("clock group%0d %0d edges of %0d", group, group_edges[group], clk_edges);
        end
        $display("clock apb %0d edges of %0d", apb_edges, pclk_edges);
        $display("clock unknown %0d", clock_unknown_count);
        $display("four_state %0d unknown of %0d samples", unknown_count, sample_count);
        $finish;
    end

endmodule
