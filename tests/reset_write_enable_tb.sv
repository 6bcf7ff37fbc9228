// ============================================================================
// reset_write_enable_tb.sv : register file write enable across APB reset
// ============================================================================

`timescale 1ns/1ps

module reset_write_enable_tb;

    localparam logic [11:0] ADDRESS_ENABLE     = 12'h004;
    localparam logic [11:0] ADDRESS_MBIST_CTRL = 12'h00C;
    localparam logic [11:0] ADDRESS_STEPS_3    = 12'h04C;
    localparam int          WAIT_LIMIT         = 64;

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

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk = 1'b0;
        #0.3;
        forever begin
            clk = 1'b1;
            #0.444;
            clk = 1'b0;
            #0.445;
        end
    end

    initial begin
        pclk = 1'b0;
        #1.7;
        forever begin
            pclk = 1'b1;
            #5;
            pclk = 1'b0;
            #5;
        end
    end

    // ========================================================================
    // Watched nets
    // ========================================================================

    logic    watching;
    realtime clock_edge_time;
    int      changes;
    int      faults;

    always @(posedge dut.u_register_file.clk) clock_edge_time = $realtime;

    task automatic judge(input string name, input logic value);
        if (!watching) return;
        changes++;
        if ($realtime != clock_edge_time) begin
            faults++;
            $display("FAIL reset_write_enable %s changed to %b at %0.3f ns, %0.3f ns after the register file clock rose",
                     name, value, $realtime, $realtime - clock_edge_time);
        end
    endtask

    always @(dut.u_register_file.write_enable) judge("write_enable", dut.u_register_file.write_enable);
    always @(dut.u_register_file.mbist_start) judge("mbist_start", dut.u_register_file.mbist_start);

    // ========================================================================
    // APB master
    // ========================================================================

    // pready is sampled 10 ps ahead of each rising pclk edge.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int waited;
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        pstrb = write ? 4'hF : 4'h0;
        @(negedge pclk);
        penable = 1'b1;
        waited = 0;
        forever begin
            #4.99;
            if (pready) break;
            waited++;
            if (waited > WAIT_LIMIT) begin
                $display("FAIL reset_write_enable no pready within %0d pclk cycles at address %h", WAIT_LIMIT, address);
                $finish;
            end
            @(negedge pclk);
        end
        read_data = prdata;
        error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        apb_access(1'b1, address, data, ignored, error);
        if (error) begin
            $display("FAIL reset_write_enable write of %h to %h ended with pslverr", data, address);
            $finish;
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_access(1'b0, address, 32'd0, data, error);
        if (error) begin
            $display("FAIL reset_write_enable read of %h ended with pslverr", address);
            $finish;
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // presetn falls offset ns into the clk cycle in which the core end
    // performs the write, and rises 20 ns later.
    task automatic write_across_reset(input logic [11:0] address, input logic [31:0] data, input real offset);
        logic [31:0] ignored;
        logic        error;
        fork
            apb_access(1'b1, address, data, ignored, error);
            begin
                @(posedge dut.u_register_file.write_enable);
                #(offset);
                presetn = 1'b0;
                #20;
                presetn = 1'b1;
            end
        join
        if (!error) begin
            faults++;
            $display("FAIL reset_write_enable write of %h to %h met by an APB reset ended without pslverr", data, address);
        end
        repeat (4) @(posedge pclk);
    endtask

    task automatic expect_either(input string name, input logic [11:0] address,
                                 input logic [31:0] old_value, input logic [31:0] new_value, input real offset);
        logic [31:0] data;
        apb_read(address, data);
        if (data != old_value && data != new_value) begin
            faults++;
            $display("FAIL reset_write_enable %s reads %h after an APB reset %0.1f ns into the write cycle, expected %h or %h",
                     name, data, offset, old_value, new_value);
        end
        else begin
            $display("NOTE APB reset %0.1f ns into the write cycle left %s at %h", offset, name, data);
        end
    endtask

    real offsets [3] = '{0.1, 0.4, 0.7};
    int  cases;

    initial begin
        logic [31:0] data;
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
        test_clk    = 1'b0;
        test_mode   = 1'b0;
        scan_enable = 1'b0;
        mbist_mode  = 1'b0;
        scan_in     = '0;
        watching    = 1'b0;
        changes     = 0;
        faults      = 0;
        cases       = 0;
        clock_edge_time = -1.0;

        // Power-up
        #30;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        repeat (10) @(posedge pclk);
        watching = 1'b1;

        // STEPS_3, ENABLE and MBIST_CTRL.start
        foreach (offsets[index]) begin
            apb_write(ADDRESS_STEPS_3, 32'h0000_00FF);
            write_across_reset(ADDRESS_STEPS_3, 32'h0000_0100, offsets[index]);
            expect_either("STEPS_3", ADDRESS_STEPS_3, 32'h0000_00FF, 32'h0000_0100, offsets[index]);
            apb_write(ADDRESS_ENABLE, 32'h0000_0000);
            write_across_reset(ADDRESS_ENABLE, 32'h0000_005A, offsets[index]);
            expect_either("ENABLE", ADDRESS_ENABLE, 32'h0000_0000, 32'h0000_005A, offsets[index]);
            write_across_reset(ADDRESS_MBIST_CTRL, 32'h0000_0001, offsets[index]);
            expect_either("MBIST_CTRL", ADDRESS_MBIST_CTRL, 32'h0000_0000, 32'h0000_0000, offsets[index]);
            cases += 3;
        end

        // Verdict
        watching = 1'b0;
        if (changes == 0) begin
            $display("FAIL reset_write_enable no change of write_enable or mbist_start seen");
        end
        else if (faults > 0) begin
            $display("FAIL reset_write_enable %0d faults in %0d writes across an APB reset", faults, cases);
        end
        else begin
            $display("PASS reset_write_enable %0d writes across an APB reset, %0d changes of write_enable and mbist_start, all at rising clock edges",
                     cases, changes);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL reset_write_enable no verdict after 100 us");
        $finish;
    end

endmodule
