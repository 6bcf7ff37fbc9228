// ============================================================================
// scan_flush_tb.sv : scan vectors applied at the slice netlist's ports
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int MAX_CYCLES = 16384;

    logic         clk;
    logic         rst;
    logic         cycle_start;
    logic         cfg_enable;
    logic [15:0]  cfg_step_count;
    logic         load_valid;
    logic [2:0]   load_mem;
    logic [8:0]   load_addr;
    logic [63:0]  load_data;
    logic         bist_mode;
    logic         bist_en;
    logic         bist_we;
    logic [7:0]   bist_addr;
    logic [1:0]   bist_background;
    logic         bist_invert;
    logic         bist_compare;
    logic         bist_clear;
    logic [5:0]   bist_fail;
    logic         stat_active;
    logic         stat_done;
    logic [255:0] inst_data;
    logic         inst_valid;
    logic         test_mode;
    logic         scan_enable;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    logic [8:0]   vectors [MAX_CYCLES];
    int           cycles;
    string        vector_file;

    iseq_slice dut (
        .clk             (clk),
        .rst             (rst),
        .cycle_start     (cycle_start),
        .cfg_enable      (cfg_enable),
        .cfg_step_count  (cfg_step_count),
        .load_valid      (load_valid),
        .load_mem        (load_mem),
        .load_addr       (load_addr),
        .load_data       (load_data),
        .bist_mode       (bist_mode),
        .bist_en         (bist_en),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_compare    (bist_compare),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail),
        .stat_active     (stat_active),
        .stat_done       (stat_done),
        .inst_data       (inst_data),
        .inst_valid      (inst_valid),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Functional inputs hold one value for the whole run, so that the
    // capture cycle samples them. Each is echoed for the comparison.
    initial begin
        rst             = '0;
        cycle_start     = '0;
        cfg_enable      = '0;
        cfg_step_count  = '0;
        load_valid      = '0;
        load_mem        = '0;
        load_addr       = '0;
        load_data       = '0;
        bist_mode       = '0;
        bist_en         = '0;
        bist_we         = '0;
        bist_addr       = '0;
        bist_background = '0;
        bist_invert     = '0;
        bist_compare    = '0;
        bist_clear      = '0;
        void'($value$plusargs("rst=%h", rst));
        void'($value$plusargs("cycle_start=%h", cycle_start));
        void'($value$plusargs("cfg_enable=%h", cfg_enable));
        void'($value$plusargs("cfg_step_count=%h", cfg_step_count));
        void'($value$plusargs("load_valid=%h", load_valid));
        void'($value$plusargs("load_mem=%h", load_mem));
        void'($value$plusargs("load_addr=%h", load_addr));
        void'($value$plusargs("load_data=%h", load_data));
        void'($value$plusargs("bist_mode=%h", bist_mode));
        void'($value$plusargs("bist_en=%h", bist_en));
        void'($value$plusargs("bist_we=%h", bist_we));
        void'($value$plusargs("bist_addr=%h", bist_addr));
        void'($value$plusargs("bist_background=%h", bist_background));
        void'($value$plusargs("bist_invert=%h", bist_invert));
        void'($value$plusargs("bist_compare=%h", bist_compare));
        void'($value$plusargs("bist_clear=%h", bist_clear));
        $display("input rst %h", rst);
        $display("input cycle_start %h", cycle_start);
        $display("input cfg_enable %h", cfg_enable);
        $display("input cfg_step_count %h", cfg_step_count);
        $display("input load_valid %h", load_valid);
        $display("input load_mem %h", load_mem);
        $display("input load_addr %h", load_addr);
        $display("input load_data %h", load_data);
        $display("input bist_mode %h", bist_mode);
        $display("input bist_en %h", bist_en);
        $display("input bist_we %h", bist_we);
        $display("input bist_addr %h", bist_addr);
        $display("input bist_background %h", bist_background);
        $display("input bist_invert %h", bist_invert);
        $display("input bist_compare %h", bist_compare);
        $display("input bist_clear %h", bist_clear);
    end

    // One vector a cycle, {scan_enable, scan_in}, applied with the clock
    // low. scan_out is sampled just before the rising edge.
    initial begin
        clk         = 1'b0;
        test_mode   = 1'b1;
        scan_enable = 1'b1;
        scan_in     = '0;
        if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("error: +vectors=FILE and +cycles=N are required");
            $finish;
        end
        $readmemh(vector_file, vectors, 0, cycles - 1);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            {scan_enable, scan_in} = vectors[cycle];
            #4;
            $display("sample %0d %b", cycle, scan_out);
            #1 clk = 1'b1;
            #5 clk = 1'b0;
        end
        $display("done %0d", cycles);
        $finish;
    end

endmodule
