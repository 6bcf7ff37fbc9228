// ============================================================================
// apb_reset_clock_tb.sv : APB bridge across resets with clk stopped
// ============================================================================

`timescale 1ns/1ps

module apb_reset_clock_tb;

    localparam int WAIT_LIMIT = 200;

    logic        reset_n;
    logic        pclk;
    logic        clk;
    logic        clk_running;
    logic        psel;
    logic [11:2] paddr;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        access_valid;
    logic        access_write;
    logic [9:0]  access_address;
    logic [15:0] access_write_data;
    logic [1:0]  access_strobe;
    int          accesses;
    int          results;

    // reset_n drives both rst_n and presetn
    iseq_apb_bridge dut (
        .apb_reset_n       (reset_n),
        .core_reset_n      (reset_n),
        .apb_clk           (pclk),
        .psel              (psel),
        .paddr             (paddr),
        .pwrite            (1'b0),
        .pwdata            (16'h0000),
        .pstrb             (2'b00),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .core_clk          (clk),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_strobe     (access_strobe),
        .access_read_data  (32'h0000_1234),
        .access_error      (1'b0)
    );

    // clocks
    initial begin
        pclk = 1'b0;
        forever #5 pclk = ~pclk;
    end

    initial begin
        clk = 1'b0;
        forever begin
            #0.444 clk = clk_running;
            #0.445 clk = 1'b0;
        end
    end

    // One read, ended by pready or by the wait limit
    task automatic read_access(input string scenario);
        int cycles;

        @(posedge pclk);
        psel  <= 1'b1;
        paddr <= 10'd3;
        @(posedge pclk);
        cycles = 0;
        while (!pready && cycles < WAIT_LIMIT) begin
            @(posedge pclk);
            cycles++;
        end
        if (pready) begin
            $display("RESULT %-38s access %0d ended after %0d pclk cycles, pslverr %b",
                     scenario, accesses, cycles, pslverr);
        end else begin
            $display("RESULT %-38s access %0d still waiting after %0d pclk cycles",
                     scenario, accesses, cycles);
        end
        psel <= 1'b0;
        accesses++;
        results++;
        repeat (3) @(posedge pclk);
    endtask

    // A reset of three pclk periods. With clk_stopped set, clk stops before
    // the reset and starts again restart_delay pclk periods after its
    // release, or one period before it when restart_delay is negative.
    task automatic reset_pulse(input bit clk_stopped, input int restart_delay);
        if (clk_stopped) begin
            @(negedge clk);
            clk_running = 1'b0;
        end
        repeat (2) @(posedge pclk);
        reset_n = 1'b0;
        repeat (2) @(posedge pclk);
        if (restart_delay < 0) begin
            clk_running = 1'b1;
        end
        @(posedge pclk);
        reset_n = 1'b1;
        repeat (restart_delay < 0 ? 0 : restart_delay) @(posedge pclk);
        clk_running = 1'b1;
        repeat (10) @(posedge pclk);
        accesses = 0;
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    // Each access toggles the request once, so the scenarios differ in
    // whether an even or odd number of accesses came before the reset.
    initial begin
        reset_n     = 1'b0;
        clk_running = 1'b1;
        psel        = 1'b0;
        paddr       = '0;
        accesses    = 0;
        results     = 0;
        repeat (5) @(posedge pclk);
        reset_n = 1'b1;
        repeat (10) @(posedge pclk);

        read_access("power-up reset");
        read_access("power-up reset");

        reset_pulse(1'b0, 0);
        read_access("clk running, 2 accesses before");

        reset_pulse(1'b1, 5);
        read_access("clk stopped, 1 access before");
        read_access("clk stopped, 1 access before");

        reset_pulse(1'b1, -1);
        read_access("clk back before release, 2 before");
        read_access("clk back before release, 2 before");

        reset_pulse(1'b1, 5);
        read_access("clk stopped, 2 accesses before");

        reset_pulse(1'b0, 0);
        read_access("clk running, after the wait");

        if (results != 9) begin
            $display("FAIL apb_reset_clock %0d of 9 results", results);
        end else begin
            $display("DONE apb_reset_clock 9 results");
        end
        $finish;
    end

endmodule
