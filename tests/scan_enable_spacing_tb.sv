// ============================================================================
// scan_enable_spacing_tb.sv : scan enable switches apart from group clock edges
// ============================================================================

`timescale 1ns/1ps

module scan_enable_spacing_tb;

    localparam real CLK_PERIOD      = 0.889;
    localparam real PCLK_PERIOD     = 10.0;
    localparam real TEST_CLK_PERIOD = 2.5;
    localparam real SPACING         = TEST_CLK_PERIOD;
    localparam real NEVER           = -1.0e9;
    localparam real TIME_LIMIT      = 5.0e6;
    localparam int  TOGGLES         = 1200;
    localparam int  CLOCKS          = 5;

    logic       clk;
    logic       pclk;
    logic       test_clk;
    logic       test_mode;
    logic       scan_enable;
    logic [3:0] group_clk;
    logic       apb_clk;
    logic [3:0] group_scan_enable;
    logic       shift_phase;

    iseq_test_control dut (
        .clk               (clk),
        .pclk              (pclk),
        .test_clk          (test_clk),
        .test_mode         (test_mode),
        .scan_enable       (scan_enable),
        .group_clk         (group_clk),
        .apb_clk           (apb_clk),
        .group_scan_enable (group_scan_enable),
        .shift_phase       (shift_phase)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // Odd phases, so that no two clocks share an edge by construction
    initial begin
        clk = 1'b0;
        #0.173;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #3.709;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    initial begin
        test_clk = 1'b0;
        #1.031;
        forever #(TEST_CLK_PERIOD / 2.0) test_clk = ~test_clk;
    end

    // ========================================================================
    // Monitors
    // ========================================================================

    string          clock_names [CLOCKS] = '{"group 0 clock", "group 1 clock", "group 2 clock",
                                             "group 3 clock", "apb_clk"};
    logic [CLOCKS-1:0] clock_high;
    real            clock_fall [CLOCKS];
    real            last_change;
    string          last_change_name;
    real            last_rise;
    string          last_rise_name;
    real            test_mode_change;
    real            closest;
    real            closest_rise_after_change;
    real            closest_change_after_rise;
    int             switches;
    int             shift_starts;
    int             rises;
    int             capture_edges;
    int             violations;
    string          first_violation;
    real            burst_start;
    real            shortest_burst;
    real            longest_burst;
    int             busy_toggles;
    int             mission_samples;
    bit             mission_checks_on;

    initial begin
        clock_high                = '0;
        mission_samples           = 0;
        mission_checks_on         = 1'b0;
        last_change               = NEVER;
        last_change_name          = "none";
        last_rise                 = NEVER;
        last_rise_name            = "none";
        test_mode_change          = NEVER;
        closest                   = -NEVER;
        closest_rise_after_change = -NEVER;
        closest_change_after_rise = -NEVER;
        switches                  = 0;
        shift_starts              = 0;
        rises                     = 0;
        capture_edges             = 0;
        violations                = 0;
        first_violation           = "";
        burst_start               = NEVER;
        shortest_burst            = -NEVER;
        longest_burst             = 0.0;
        busy_toggles              = 0;
        foreach (clock_fall[index]) clock_fall[index] = NEVER;
    end

    // The mode pin is static, so its own edges and everything while it is
    // low stay out of the measurement.
    function automatic bit measuring();
        return test_mode === 1'b1 && $realtime != test_mode_change;
    endfunction

    function automatic void violation(input string message);
        if (violations == 0) begin
            first_violation = message;
            $display("violation %s", message);
        end
        violations++;
    endfunction

    function automatic string closest_text();
        if (closest == -NEVER) return "none";
        return $sformatf("%.3f ns", closest);
    endfunction

    // Icarus gives a wrong $isunknown on a concatenation, so the unknown
    // test is a reduction instead.
    function automatic void unknown_check(input string where);
        logic [16:0] watched;
        watched = {group_clk, apb_clk, group_scan_enable, dut.group_select_shift,
                   dut.group_select_capture};
        if ((^watched) === 1'bx) begin
            violation($sformatf("unknown clock or select at %.3f ns (%s)", $realtime, where));
        end
    endfunction

    // rising group clock
    function automatic void clock_rise(input int index);
        real distance;
        clock_high[index] = 1'b1;
        if (measuring()) begin
            rises++;
            if (index == 0 && dut.group_select_capture[0] === 1'b1) capture_edges++;
            distance = $realtime - last_change;
            if (distance < closest) closest = distance;
            if (distance < closest_rise_after_change) closest_rise_after_change = distance;
            if (distance < SPACING) begin
                violation($sformatf("%s rose at %.3f ns, %.3f ns after %s changed",
                                    clock_names[index], $realtime, distance, last_change_name));
            end
            last_rise      = $realtime;
            last_rise_name = clock_names[index];
            unknown_check(clock_names[index]);
        end
    endfunction

    function automatic void clock_drop(input int index);
        clock_high[index] = 1'b0;
        clock_fall[index] = $realtime;
    endfunction

    // scan enable or multiplexer select change
    function automatic void enable_change(input string name);
        real distance;
        if (measuring()) begin
            distance = $realtime - last_rise;
            if (distance < closest) closest = distance;
            if (distance < closest_change_after_rise) closest_change_after_rise = distance;
            if (distance < SPACING) begin
                violation($sformatf("%s changed at %.3f ns, %.3f ns after %s rose",
                                    name, $realtime, distance, last_rise_name));
            end

            // A clock falling in this same step counts as high.
            for (int index = 0; index < CLOCKS; index++) begin
                if (clock_high[index] || clock_fall[index] == $realtime) begin
                    violation($sformatf("%s changed at %.3f ns while %s was high",
                                        name, $realtime, clock_names[index]));
                end
            end
            last_change      = $realtime;
            last_change_name = name;
            unknown_check(name);
        end
    endfunction

    always @(posedge group_clk[0]) clock_rise(0);
    always @(posedge group_clk[1]) clock_rise(1);
    always @(posedge group_clk[2]) clock_rise(2);
    always @(posedge group_clk[3]) clock_rise(3);
    always @(posedge apb_clk)      clock_rise(4);

    always @(negedge group_clk[0]) clock_drop(0);
    always @(negedge group_clk[1]) clock_drop(1);
    always @(negedge group_clk[2]) clock_drop(2);
    always @(negedge group_clk[3]) clock_drop(3);
    always @(negedge apb_clk)      clock_drop(4);

    always @(group_scan_enable) begin
        if (measuring()) begin
            switches++;
            if (group_scan_enable[0] === 1'b1) begin
                shift_starts++;
                burst_start = $realtime;
            end else if (burst_start != NEVER) begin
                if ($realtime - burst_start < shortest_burst) shortest_burst = $realtime - burst_start;
                if ($realtime - burst_start > longest_burst) longest_burst = $realtime - burst_start;
            end
        end
        enable_change("group_scan_enable");
    end

    // With test_mode low, as in func and mbist, the sign-off constraints
    // take the paths out of the lockup latches as false, because no flop
    // then takes its scan input: every group scan enable must be low
    // whenever test_mode is, from the first reset on. They are checked 1 ps
    // after each change and each test_clk edge, once the logic has settled.
    always @(test_mode or group_scan_enable or posedge test_clk) begin
        #0.001;
        if (mission_checks_on && test_mode === 1'b0) begin
            mission_samples++;
            if (group_scan_enable !== 4'b0000) begin
                violation($sformatf("group_scan_enable %b at %.3f ns while test_mode was low",
                                    group_scan_enable, $realtime));
            end
        end
    end

    always @(dut.group_select_shift)   enable_change("group_select_shift");
    always @(dut.group_select_capture) enable_change("group_select_capture");

    always @(posedge test_clk) begin
        if (measuring()) unknown_check("test_clk edge");
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    integer seed;
    integer first_seed;

    function automatic int unsigned draw(input int unsigned limit);
        return $unsigned($random(seed)) % limit;
    endfunction

    function automatic void set_test_mode(input logic value);
        test_mode        = value;
        test_mode_change = $realtime;
    endfunction

    // Short waits land inside the sequencer's settle windows, middle ones
    // around the 16 test_clk cycles that the tester waits, long ones give
    // long shift bursts and long capture holds.
    task automatic random_wait();
        int unsigned kind;
        kind = draw(10);
        if (kind < 3) begin
            #(0.1 + 0.001 * draw(10000));
        end else if (kind < 7) begin
            #(10.0 + 0.001 * draw(50000));
        end else begin
            #(60.0 + 0.001 * draw(1000000));
        end
    endtask

    // A toggle in any state but HOLD or SHIFT meets a switch in progress.
    task automatic toggle_scan_enable(input int count);
        repeat (count) begin
            random_wait();
            scan_enable = ~scan_enable;
            if (measuring() && dut.u_sequencer.state != dut.u_sequencer.HOLD
                            && dut.u_sequencer.state != dut.u_sequencer.SHIFT) begin
                busy_toggles++;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        first_seed = seed;
        $display("seed %0d", first_seed);
        scan_enable = 1'b0;
        set_test_mode(1'b0);

        // divider and sequencer reset
        repeat (8) @(posedge test_clk);
        mission_checks_on = 1'b1;
        #0.377;
        set_test_mode(1'b1);
        #(20.0 * TEST_CLK_PERIOD);

        // first test mode stretch
        toggle_scan_enable(TOGGLES);

        // functional stretch, entered in the middle of a shift burst
        scan_enable = 1'b1;
        #(20.0 * TEST_CLK_PERIOD + 0.001 * draw(2500));
        set_test_mode(1'b0);
        toggle_scan_enable(5);
        #(100.0 * TEST_CLK_PERIOD + 0.001 * draw(2500));
        set_test_mode(1'b1);

        // second test mode stretch
        toggle_scan_enable(TOGGLES);
        #(40.0 * TEST_CLK_PERIOD);
        scan_enable = 1'b0;
        #(40.0 * TEST_CLK_PERIOD);

        // verdict
        $display("measured %0d group clock edges, %0d capture edges, %0d shift bursts",
                 rises, capture_edges, shift_starts);
        $display("closest clock edge after a change %.3f ns, change after a clock edge %.3f ns",
                 closest_rise_after_change, closest_change_after_rise);
        $display("shift bursts from %.3f ns to %.3f ns, %0d toggles during a switch",
                 shortest_burst, longest_burst, busy_toggles);
        if (switches == 0 || rises == 0 || capture_edges == 0 || mission_samples == 0) begin
            violation($sformatf("not run, %0d switches, %0d clock edges, %0d capture edges, %0d checks with test_mode low",
                                switches, rises, capture_edges, mission_samples));
        end
        if (violations != 0) begin
            $display("FAIL scan_enable_spacing %s (%0d violations in %0d switches, closest %s, seed %0d)",
                     first_violation, violations, switches, closest_text(), first_seed);
            $fatal(1, "scan enable spacing violated");
        end
        $display("PASS scan_enable_spacing %0d switches, closest %.3f ns, group scan enables low in %0d checks with test_mode low (seed %0d)",
                 switches, closest, mission_samples, first_seed);
        $finish;
    end

    // run time limit
    initial begin
        #(TIME_LIMIT);
        $display("FAIL scan_enable_spacing not run, time limit of %.0f ns reached", TIME_LIMIT);
        $fatal(1, "time limit");
    end

endmodule
