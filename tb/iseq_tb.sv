// ============================================================================
// iseq_tb.sv : self-checking top-level testbench of Soria-ISEQ
// ============================================================================

`timescale 1ns / 1ps

module iseq_tb;

  import iseq_tb_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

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
  logic [255:0] inst_data [SLICES];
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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  logic        armed;
  int unsigned edges;
  int unsigned apb_edges;
  int          watchdog_us;

  // Sampling points, just ahead of each rising edge
  logic        clock_sample;
  logic        apb_sample;
  logic        test_sample;

  // Register contents as written
  logic [7:0]  enable_register;
  logic [15:0] steps_register [SLICES];

  // Checker controls
  logic [7:0]  enabled;
  logic [7:0]  stop;
  int unsigned stream_base   [SLICES];
  int unsigned stream_period [SLICES];
  int unsigned stream_steps  [SLICES];

  // Checker results
  logic [7:0]  busy;
  int          remaining     [SLICES];
  int          worst_rate    [SLICES];
  int          worst_latency [SLICES];
  logic [31:0] opening_gaps  [SLICES];

  // Load stream source
  int          load_next;
  int          load_end;
  int          load_transfers;
  logic        load_taken;
  logic        load_bubbles;

  // Stream built by the bench for one slice
  localparam int         STREAM_SLICE  = 6;
  localparam logic [7:0] STREAM_MASK   = 8'h40;
  localparam int         STREAM_BITS   = 1024;
  localparam int         CODEBOOK_USED = 16;

  int          batch_words;
  int          stream_bit;
  int          built_steps  [5];
  logic [63:0] stream_words [128];
  logic [63:0] codebook     [4][CODEBOOK_USED];

  // Mode history, in samples
  int          mbist_samples;
  int          functional_samples;

  // Reset history, in pclk edges counted before each change
  int unsigned apb_fall_edge;
  int unsigned apb_rise_edge;
  int unsigned core_fall_edge;
  int unsigned core_entry_edge;
  int unsigned core_rise_edge;
  logic        apb_fall_pending;
  logic        core_fall_pending;
  logic        apb_end_reset;
  logic        short_pulse;
  realtime     apb_edge_time;
  realtime     apb_reset_fall_time;
  realtime     reset_change_time;
  realtime     core_fall_time;
  event        apb_edge_counted;
  event        apb_sampled;

  // Shift checking
  int unsigned test_edges;
  int unsigned test_entry_edge;
  logic        phase_checking;
  logic        phase_seen;
  int          shift_cycles;

  // Group clock edges seen at the instruction buses in test mode
  typedef enum {
    SWITCH_IDLE,
    SWITCH_SHIFT,
    SWITCH_DRAIN,
    SWITCH_FROZEN,
    SWITCH_RESUME
  } switch_state_t;

  logic          test_fall_sample;
  switch_state_t switch_state;
  int unsigned   rising_since_change;
  int            rising_group;
  logic          cycle_allowed;
  logic          phase_before;
  logic [256:0]  bus_before [SLICES];
  logic [7:0]    bus_changed;
  int            capture_changes;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core clock, 889 ps
  localparam real CORE_PERIOD_NS = 0.889;

  initial begin
    clk = 1'b0;
    clock_sample = 1'b0;
    #0.3;
    forever begin
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
      #0.436;
      clock_sample = 1'b1;
      #0.009;
      clock_sample = 1'b0;
    end
  end

  // APB clock, 10 ns
  initial begin
    pclk = 1'b0;
    apb_sample = 1'b0;
    #1.7;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #4.99;
      apb_sample = 1'b1;
      #0.01;
      apb_sample = 1'b0;
    end
  end

  // Test clock, 2.5 ns, held low from power-up in the workload run
  initial begin
    string name;
    test_clk = 1'b0;
    test_sample = 1'b0;
    test_fall_sample = 1'b0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (name != "workload") begin
      #0.9;
      forever begin
        test_clk = 1'b1;
        #1.24;
        test_fall_sample = 1'b1;
        #0.01;
        test_fall_sample = 1'b0;
        test_clk = 1'b0;
        #1.24;
        test_sample = 1'b1;
        #0.01;
        test_sample = 1'b0;
      end
    end
  end

  always @(posedge clk) edges++;
  always @(posedge pclk) begin
    apb_edges++;
    apb_edge_time = $realtime;
    if (armed && reset_change_time == $realtime) fail("bench: a reset pin changed at a rising pclk edge");
    if (core_fall_pending && apb_edges == core_fall_edge + 1 && $realtime - core_fall_time < CORE_PERIOD_NS) begin
      core_entry_edge = core_fall_edge + 5;
    end
    -> apb_edge_counted;
  end
  always @(posedge test_clk) test_edges++;

  // ==========================================================================
  // Slice checkers
  // ==========================================================================

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_check
    iseq_tb_checker #(
      .SLICE (slice)
    ) u_checker (
      .sample        (clock_sample),
      .edge_number   (edges + 1),
      .armed         (armed),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .cycle_start   (cycle_start),
      .enabled       (enabled[slice]),
      .stop          (stop[slice]),
      .stream_base   (stream_base[slice]),
      .stream_period (stream_period[slice]),
      .stream_steps  (stream_steps[slice]),
      .inst_data     (inst_data[slice]),
      .inst_valid    (inst_valid[slice]),
      .busy          (busy[slice]),
      .remaining     (remaining[slice]),
      .worst_rate    (worst_rate[slice]),
      .worst_latency (worst_latency[slice]),
      .opening_gaps  (opening_gaps[slice])
    );
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, edge %0d, %0t ps)", reason, test_name, edges, $time);
    $finish;
  endtask

  task automatic finish_run();
    int rate;
    int latency;
    rate = -1;
    latency = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (worst_rate[slice] >= 0 && (rate < 0 || worst_rate[slice] < rate)) rate = worst_rate[slice];
      if (worst_latency[slice] > latency) latency = worst_latency[slice];
    end
    if (rate >= 0) $display("FIGURE issue_rate_pct %0d.%03d", rate / 1000, rate % 1000);
    if (latency >= 0) $display("FIGURE strobe_latency_cycles %0d", latency);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 200;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", watchdog_us));
  end

  // ==========================================================================
  // Pin monitors
  // ==========================================================================

  always @(posedge clock_sample) begin
    mbist_samples = mbist_mode ? mbist_samples + 1 : 0;
    functional_samples = test_mode ? 0 : functional_samples + 1;
    if (armed) begin
      if (!rst_n && load_ready) fail("load_ready high during core reset");
      if (mbist_samples > 4 && load_ready) fail("load_ready high while mbist_mode is high");
      if (functional_samples > 64 && shift_phase) fail("shift_phase high outside test mode");
      if (functional_samples > 64 && scan_out != 8'h00) fail($sformatf("scan_out %h outside test mode", scan_out));
      if (load_valid && load_ready) begin
        load_next++;
        load_transfers++;
        load_taken = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Resets seen from the pclk end
  // ==========================================================================

  // The pclk end leaves reset at the third rising pclk edge after presetn
  // rises or the fifth after rst_n rises, whichever is later. After a core
  // reset pulse with no rising pclk edge inside it may also leave at the
  // sixth. The third edge after presetn holds because every presetn pulse
  // of this bench lasts at least 11.5 ns, so the first rising clk edge after
  // the fall comes long before the first rising pclk edge after the rise;
  // after a shorter pulse the interface specification, section 7.4, also
  // allows the fourth.
  function automatic int unsigned apb_release_edge();
    return apb_rise_edge + 3 > core_rise_edge + 5 ? apb_rise_edge + 3 : core_rise_edge + 5;
  endfunction

  task automatic note_reset_change();
    reset_change_time = $realtime;
    if (armed && apb_edge_time == $realtime) fail("bench: a reset pin changed at a rising pclk edge");
  endtask

  always @(negedge presetn) begin
    note_reset_change();
    apb_fall_edge = apb_edges;
    apb_reset_fall_time = $realtime;
    apb_fall_pending = 1'b1;
  end

  always @(posedge presetn) begin
    note_reset_change();
    apb_rise_edge = apb_edges;
  end

  always @(negedge rst_n) begin
    note_reset_change();
    core_fall_edge = apb_edges;
    core_entry_edge = apb_edges + 4;
    core_fall_time = $realtime;
    core_fall_pending = 1'b1;
  end

  always @(posedge rst_n) begin
    note_reset_change();
    core_rise_edge = apb_edges;
    if (core_rise_edge == core_fall_edge) short_pulse = 1'b1;
  end

  // Whether the pclk end must be in reset at the edge ahead of this sample.
  // An APB reset puts it there at once, and a core reset by the fourth
  // rising edge after rst_n falls, or by the fifth when rst_n fell less than
  // a core period ahead of the first.
  always @(posedge apb_sample) begin
    int unsigned edge_number;
    edge_number = apb_edges + 1;
    if (apb_fall_pending) apb_end_reset = 1'b1;
    apb_fall_pending = 1'b0;
    if (core_fall_pending && edge_number >= core_entry_edge) begin
      apb_end_reset = 1'b1;
      core_fall_pending = 1'b0;
    end
    if (presetn && rst_n && !core_fall_pending && edge_number > apb_release_edge()) begin
      apb_end_reset = 1'b0;
      short_pulse = 1'b0;
    end
    -> apb_sampled;
  end

  // pready and pslverr move only at rising pclk edges, and at once when
  // presetn falls
  always @(pready or pslverr) begin
    if (armed && functional_samples > 64 && $realtime != apb_edge_time && $realtime != apb_reset_fall_time) begin
      fail($sformatf("pready %0d and pslverr %0d changed between rising pclk edges", pready, pslverr));
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (armed && functional_samples > 64 && !(pready && pslverr)) fail("pready and pslverr not high at once when presetn fell");
  end

  // Load stream source, holding each word until it is taken
  always @(negedge clk) begin
    if (load_next < load_end && ((load_valid && !load_taken) || !load_bubbles || $urandom_range(3) != 0)) begin
      load_valid = 1'b1;
      load_data = load_memory[load_next];
    end
    else begin
      load_valid = 1'b0;
      load_data = 64'd0;
    end
    load_taken = 1'b0;
  end

  // Shift phase alternates in each test_clk cycle and changes only at rising edges
  always @(negedge test_clk) begin
    if (phase_checking) begin
      if (shift_phase == phase_seen) fail("shift_phase did not alternate");
      if (shift_phase) begin
        scan_in = 8'($urandom);
        shift_cycles++;
      end
    end
    phase_seen = shift_phase;
  end

  always @(posedge test_sample) begin
    if (phase_checking && shift_phase != phase_seen) fail("shift_phase changed between test_clk edges");
  end

  // ==========================================================================
  // Instruction bus timing in test mode
  // ==========================================================================

  // The buses are sampled just ahead of every test_clk edge, so a change
  // seen at a sample was made by the edge before it. The group of that edge
  // follows from shift_phase: shift_clk0 rises where it rises, shift_clk2
  // where it falls, and shift_clk1 and shift_clk3 half a test_clk period
  // after each.
  task automatic judge_test_edge(input logic after_fall);
    int         group;
    logic       capture;
    logic [7:0] changed;

    // group of the edge just passed
    group = -1;
    capture = 1'b0;
    if (!after_fall) begin
      if (!phase_before && shift_phase) group = 0;
      if (phase_before && !shift_phase) group = 2;
      rising_group = group;
      rising_since_change++;
    end
    else if (rising_group >= 0) begin
      group = rising_group + 1;
    end
    phase_before = shift_phase;

    // shift cycles and the capture edge after a change of scan_enable
    if (group == 0) begin
      case (switch_state)
        SWITCH_SHIFT: cycle_allowed = 1'b1;
        SWITCH_DRAIN: begin
          cycle_allowed = rising_since_change <= 3;
          if (rising_since_change == 8 || rising_since_change == 9) begin
            capture = 1'b1;
            switch_state = SWITCH_FROZEN;
          end
        end
        SWITCH_RESUME: begin
          cycle_allowed = rising_since_change >= 6;
          if (cycle_allowed) switch_state = SWITCH_SHIFT;
        end
        default: cycle_allowed = 1'b0;
      endcase
    end

    // bus changes
    changed = 8'h00;
    for (int slice = 0; slice < SLICES; slice++) begin
      if ({inst_valid[slice], inst_data[slice]} != bus_before[slice]) changed[slice] = 1'b1;
      bus_before[slice] = {inst_valid[slice], inst_data[slice]};
    end
    if (switch_state == SWITCH_IDLE) return;
    bus_changed |= changed;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!changed[slice]) continue;
      if (capture) capture_changes++;
      else if (group != slice % 4 || !cycle_allowed) begin
        fail($sformatf("inst%0d changed at a test_clk %s edge %0d rising edges after scan_enable changed, where shift group %0d has no edge (%s)",
                       slice, after_fall ? "falling" : "rising", rising_since_change, slice % 4,
                       group < 0 ? "no group edge" : $sformatf("shift_clk%0d edge", group)));
        return;
      end
    end
  endtask

  always @(posedge test_sample or posedge test_fall_sample) begin
    judge_test_edge(test_sample);
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int group_count();
    return int'(table_memory[0][31:0]);
  endfunction

  function automatic int group_start(input int group);
    return int'(table_memory[1 + group][31:0]);
  endfunction

  function automatic int group_size(input int group);
    return int'(table_memory[1 + group][63:32]);
  endfunction

  function automatic logic [63:0] stream_entry(input int stream);
    return table_memory[1 + group_count() + stream];
  endfunction

  task automatic read_cases();
    string stem;
    stem = {"tests/cases/", test_name};
    $readmemh({stem, "_table.hex"}, table_memory);
    $readmemh({stem, "_load.hex"}, load_memory);
    $readmemh({stem, "_expect.hex"}, expect_memory);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Pins are driven at falling pclk edges, or 1 ns after rising edges when
  // early is set
  task automatic drive_point(input logic early);
    if (early) begin
      @(apb_edge_counted);
      #1;
    end
    else begin
      @(negedge pclk);
    end
  endtask

  // chain leaves psel high, so that the next access follows with no idle cycle
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input logic chain,
                            output logic [31:0] read_data, output logic error,
                            input logic early = 1'b0);
    int waited;
    drive_point(early);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'h0;
    pprot = 3'($urandom);
    drive_point(early);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(apb_sampled);
      if (armed && apb_end_reset && !(pready && pslverr)) begin
        fail("pready and pslverr must be high in an access phase while the pclk end is in reset");
      end
      if (pready) break;
      waited++;
      if (waited > 64) fail($sformatf("no pready within 64 pclk cycles at address %h", address));
    end
    read_data = prdata;
    error = pslverr;
    if (!chain) begin
      drive_point(early);
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic mirror_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [11:0] steps;
    if (address[11:2] == ADDRESS_ENABLE[11:2] && strobe[0]) enable_register = data[7:0];
    for (int slice = 0; slice < SLICES; slice++) begin
      steps = steps_address(slice);
      if (address[11:2] == steps[11:2]) begin
        if (strobe[0]) steps_register[slice][7:0] = data[7:0];
        if (strobe[1]) steps_register[slice][15:8] = data[15:8];
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic error_wanted = 1'b0);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, strobe, 1'b0, ignored, error);
    if (error != error_wanted) fail($sformatf("write of %h to %h: pslverr %0d, wanted %0d", data, address, error, error_wanted));
    if (!error) mirror_write(address, data, strobe);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_wanted = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'h0, 1'b0, data, error);
    if (error != error_wanted) fail($sformatf("read of %h: pslverr %0d, wanted %0d", address, error, error_wanted));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (wanted & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, wanted, mask));
  endtask

  // Returns at the rising edge ahead of the one at which the pclk end
  // leaves reset, so that the next setup phase is sampled there. That
  // access is the first that must complete normally. The first wait lets
  // the reset history take a change made in this time step.
  task automatic wait_release();
    do @(apb_edge_counted); while (!presetn || !rst_n || apb_edges + 1 < apb_release_edge());
  endtask

  // After a core reset pulse with no rising pclk edge inside, the access at
  // the fifth edge may be refused once, because the release can come at the
  // sixth.
  task automatic apb_expect_after_reset(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    logic        error;
    logic        late;
    wait_release();
    late = short_pulse;
    apb_access(1'b0, address, 32'd0, 4'h0, 1'b0, data, error);
    if (error && late) begin
      $display("NOTE access at the fifth pclk edge after a core reset pulse with no pclk edge inside refused");
      apb_access(1'b0, address, 32'd0, 4'h0, 1'b0, data, error);
    end
    if (error) fail($sformatf("read of %h from the release edge on: pslverr 1, wanted 0", address));
    if (data != wanted) fail($sformatf("register %h reads %h after the reset, expected %h", address, data, wanted));
  endtask

  // A write straight after the reset either takes effect or ends with
  // pslverr and leaves the reset value.
  task automatic apb_write_after_reset(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, 4'hF, 1'b0, ignored, error);
    $display("NOTE write at the first pclk edge after rst_n rose %s", error ? "refused" : "taken");
    if (error) begin
      apb_expect_after_reset(address, 32'd0);
      apb_write(address, data);
    end
    else begin
      mirror_write(address, data, 4'hF);
      apb_expect(address, data);
    end
  endtask

  // A core reset that meets a write may let it complete with OKAY, if the
  // core end performed it as rst_n fell, and leaves the reset value
  // either way.
  task automatic apb_write_across_reset(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, 4'hF, 1'b0, ignored, error);
    if (error) $display("NOTE write of %h to %h met by a core reset ended with pslverr", data, address);
    else $display("NOTE write of %h to %h met by a core reset ended with OKAY", data, address);
  endtask

  task automatic check_status(input logic [31:0] wanted, input logic [31:0] mask);
    apb_expect(ADDRESS_STATUS, wanted, mask);
  endtask

  task automatic check_registers();
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_expect(ADDRESS_ENABLE, {24'd0, enable_register});
    for (int slice = 0; slice < SLICES; slice++) begin
      apb_expect(steps_address(slice), {16'd0, steps_register[slice]});
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_group(input int group, input logic wait_done = 1'b1);
    @(posedge clk);
    load_next = group_start(group);
    load_end = group_start(group) + group_size(group);
    if (wait_done) wait_load();
  endtask

  task automatic wait_load();
    int waited;
    waited = 0;
    while (load_next != load_end) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("load stream stuck at word %0d of %0d", load_next, load_end));
    end
    core_edges(16);
  endtask

  task automatic set_steps(input int slice, input int stream, input int count = -1);
    logic [63:0] entry;
    entry = stream_entry(stream);
    if (int'(entry[31:24]) != slice) fail($sformatf("stream %0d belongs to slice %0d, not %0d", stream, entry[31:24], slice));
    if (count < 0) count = int'(entry[63:48]);
    if (count > int'(entry[63:48])) fail($sformatf("stream %0d has only %0d steps", stream, entry[63:48]));
    apb_write(steps_address(slice), 32'(count));
    stream_base[slice] = int'(entry[23:0]);
    stream_period[slice] = int'(entry[47:32]);
    stream_steps[slice] = count;
  endtask

  // A cleared bit stops its slice at once, so its checker forbids valid from
  // a few cycles after the write has completed.
  task automatic set_enable(input logic [7:0] mask);
    logic [7:0] cleared;
    cleared = enabled & ~mask;
    apb_write(ADDRESS_ENABLE, {24'd0, mask});
    enabled = mask;
    core_edges(8);
    @(negedge clk);
    stop = cleared;
    @(negedge clk);
    stop = 8'h00;
    core_edges(8);
  endtask

  task automatic strobe(input int count = 1);
    @(negedge clk);
    cycle_start = 1'b1;
    repeat (count) @(negedge clk);
    cycle_start = 1'b0;
  endtask

  task automatic wait_idle(input logic [7:0] mask);
    int waited;
    waited = 0;
    core_edges(2);
    while ((busy & mask) != 8'h00) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("slices %b still streaming after 20000 cycles", busy & mask));
    end
    core_edges(24);
  endtask

  task automatic wait_remaining(input int slice, input int count);
    int waited;
    waited = 0;
    while (remaining[slice] > count) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) fail($sformatf("slice %0d never came within %0d steps of its end", slice, count));
    end
  endtask

  // The core's registers return to zero and every slice stops.
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    enable_register = 8'h00;
    enabled = 8'h00;
    for (int slice = 0; slice < SLICES; slice++) steps_register[slice] = 16'd0;
  endtask

  // A header word waits at the port through the reset and must be taken as
  // soon as the reset ends.
  task automatic check_first_transfer(input int transfers_before, input int unsigned release_edge);
    while (load_transfers == transfers_before) begin
      @(posedge clk);
      if (edges - release_edge > 6) fail("load_ready did not rise within 6 cycles of the end of core reset");
    end
    $display("NOTE first load transfer %0d cycles after rst_n rose", edges - release_edge);
  endtask

  task automatic stream_all(input int passes);
    load_group(0);
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice);
    set_enable(8'hFF);
    for (int pass = 0; pass < passes; pass++) begin
      strobe();
      wait_idle(8'hFF);
      check_status(32'h0000_FF00, 32'h0003_FFFF);
    end
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  task automatic initialize();
    armed = 1'b0;
    edges = 0;
    apb_edges = 0;
    apb_fall_edge = 0;
    apb_rise_edge = 0;
    core_fall_edge = 0;
    core_entry_edge = 4;
    core_rise_edge = 0;
    apb_fall_pending = 1'b0;
    core_fall_pending = 1'b0;
    apb_end_reset = 1'b1;
    short_pulse = 1'b0;
    apb_edge_time = -1.0;
    apb_reset_fall_time = -1.0;
    reset_change_time = -1.0;
    core_fall_time = -1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    paddr = 12'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'd0;
    pstrb = 4'h0;
    pprot = 3'd0;
    load_valid = 1'b0;
    load_data = 64'd0;
    cycle_start = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    mbist_mode = 1'b0;
    scan_in = 8'h00;
    enable_register = 8'h00;
    enabled = 8'h00;
    stop = 8'h00;
    load_next = 0;
    load_end = 0;
    load_transfers = 0;
    load_taken = 1'b0;
    load_bubbles = 1'b0;
    batch_words = 0;
    mbist_samples = 0;
    functional_samples = 0;
    test_edges = 0;
    test_entry_edge = 0;
    phase_checking = 1'b0;
    phase_seen = 1'b0;
    shift_cycles = 0;
    switch_state = SWITCH_IDLE;
    rising_since_change = 0;
    rising_group = -1;
    cycle_allowed = 1'b0;
    phase_before = 1'b0;
    bus_changed = 8'h00;
    capture_changes = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      steps_register[slice] = 16'd0;
      stream_base[slice] = 0;
      stream_period[slice] = 1;
      stream_steps[slice] = 0;
    end
  endtask

  // Judge nothing until the reset has acted for a few cycles.
  task automatic power_up();
    core_edges(3);
    armed = 1'b1;
    #30;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_release();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained peak: every slice issues four codebook indices each cycle, and
  // each stream wraps from word 511 to word 0. test_clk never toggles.
  task automatic run_workload();
    power_up();
    apb_expect(ADDRESS_ID, ID_VALUE);
    load_group(0);
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice);
    set_enable(8'hFF);
    strobe();

    // Power is taken while every slice streams
    core_edges(20);
    $display("FIGURE peak_start_ns %0.3f", $realtime);
    core_edges(380);
    check_status(32'h0000_00FF, 32'h0003_FFFF);
    while (busy == 8'hFF) @(posedge clk);
    $display("FIGURE peak_end_ns %0.3f", $realtime);
    wait_idle(8'hFF);
    check_status(32'h0000_FF00, 32'h0003_FFFF);
  endtask

  // Every step length in sustained blocks at every nibble offset
  task automatic run_lengths();
    power_up();
    stream_all(1);
  endtask

  // Literal-heavy mixes, twice, so that the second pass starts with repeats
  // after a stream whose segments are not zero.
  task automatic run_literals();
    power_up();
    stream_all(2);

    // Slice 0 starts with 28 and 32-bit steps, then a 264-bit step at bit 60
    $display("NOTE slice 0 issued its 32-bit step %0d cycles and its 264-bit step %0d cycles after the one before",
             opening_gaps[0][15:8], opening_gaps[0][23:16]);
    if (opening_gaps[0][23:16] > 8'd3) begin
      fail($sformatf("the 264-bit step at bit 60 issued %0d cycles after the one before, allowed 3", opening_gaps[0][23:16]));
    end
  endtask

  // Every class, segment and word span at every buffer position, then every
  // pointer advance at every position
  task automatic run_positions();
    power_up();
    stream_all(1);

    set_enable(8'h00);
    load_group(1);
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, SLICES + slice);
    set_enable(8'hFF);
    strobe();
    wait_idle(8'hFF);
    check_status(32'h0000_FF00, 32'h0003_FFFF);
  endtask

  task automatic run_strobes();
    power_up();
    load_group(0);
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice);
    set_enable(8'h7F);

    // Mid-stream, during the refill after a strobe, and back to back
    strobe();
    core_edges(25);
    strobe();
    core_edges(3);
    strobe(3);
    core_edges(40);

    // A new step count waits for the next strobe
    set_steps(0, 0, 5);
    wait_idle(8'h7F);

    // After the end of every stream
    strobe();
    wait_idle(8'h7F);

    // Near the end of a stream, at a different distance each time
    for (int slice = 0; slice < 7; slice++) set_steps(slice, slice, 10 + 2 * slice);
    strobe();
    for (int round = 0; round < 7; round++) begin
      wait_remaining(round, round % 5);
      strobe();
    end
    wait_idle(8'h7F);

    // Step counts of zero and one
    set_steps(3, 3, 0);
    set_steps(4, 4, 1);
    strobe();
    wait_idle(8'h7F);

    // Clearing an enable stops the slice, and it stays idle until a strobe
    for (int slice = 0; slice < 7; slice++) set_steps(slice, slice);
    strobe();
    core_edges(30);
    set_enable(8'h7B);
    core_edges(20);
    set_enable(8'h7F);
    core_edges(40);

    // Slice 7 has ignored every strobe so far
    set_enable(8'hFF);
    set_steps(7, 7);
    strobe();
    wait_idle(8'hFF);
    check_status(32'h0000_FF00, 32'h0003_FFFF);
  endtask

  task automatic run_loader();
    int          taken_before;
    logic [31:0] status;
    power_up();
    load_bubbles = 1'b1;

    // Records of count 0, memories 5 to 7, and wrapping addresses
    load_group(0);
    for (int slice = 0; slice < 4; slice++) set_steps(slice, slice);
    set_enable(8'h0F);
    strobe();
    wait_idle(8'h0F);

    // A record for an enabled slice waits after its header
    taken_before = load_transfers;
    load_group(1, 1'b0);
    core_edges(60);
    if (load_transfers != taken_before + 1) fail($sformatf("%0d words taken for an enabled slice, expected the header alone", load_transfers - taken_before));
    check_status(32'h0003_0000, 32'h0003_0000);
    if (load_transfers != taken_before + 1) fail("a data word was taken while the slice was enabled");

    // Disabling the slice lets it complete
    set_enable(8'h0E);
    wait_load();
    check_status(32'h0000_0000, 32'h0003_0000);

    // The reloaded head is used at the next strobe, while slice 2 loads
    set_steps(0, 4);
    set_enable(8'h0B);
    strobe();
    load_group(3);
    wait_idle(8'h0B);

    // A single rewritten head word of slice 1
    set_enable(8'h09);
    load_group(2);
    set_steps(1, 5);
    set_steps(2, 6);
    set_enable(8'h0F);
    strobe();
    wait_idle(8'h0F);
    apb_read(ADDRESS_STATUS, status);
    if (status[15:8] != 8'h0F || status[7:0] != 8'h00) fail($sformatf("STATUS %h after the last streams", status));
  endtask

  task automatic run_resets();
    int          taken_before;
    int unsigned release_edge;
    logic [31:0] data;
    logic        error;
    logic [63:0] entry;

    // A header waits at the port through the power-up reset
    load_next = group_start(0);
    load_end = group_start(0) + group_size(0);
    core_edges(3);
    armed = 1'b1;
    #30;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edges;
    fork
      check_first_transfer(0, release_edge);
      begin
        @(negedge pclk);
        presetn = 1'b1;
        wait_release();
        apb_expect(ADDRESS_ID, ID_VALUE);
      end
    join
    wait_load();
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice);
    set_enable(8'hFF);
    strobe();
    core_edges(30);

    // APB reset alone in the access phase of a read, while slices stream
    fork
      apb_read(ADDRESS_ID, data, 1'b1);
      begin
        wait (penable);
        #3;
        presetn = 1'b0;
        #11.5;
        presetn = 1'b1;
      end
    join
    wait_release();
    apb_write(steps_address(3), 32'h0033);
    apb_expect(steps_address(3), 32'h0033);

    // APB reset alone in the setup phase of a write
    fork
      apb_write(steps_address(4), 32'hA5A5, 4'hF, 1'b1);
      begin
        wait (psel);
        #1;
        presetn = 1'b0;
        #16;
        presetn = 1'b1;
      end
    join
    wait_release();
    apb_expect(steps_address(4), {16'd0, steps_register[4]});

    // Core reset alone while streaming, then a header and an APB access at once
    @(posedge clk);
    #0.3;
    taken_before = load_transfers;
    fork
      core_reset(10.0);
      begin
        #1;
        load_next = group_start(1);
        load_end = group_start(1) + group_size(1);
      end
    join
    release_edge = edges;
    fork
      check_first_transfer(taken_before, release_edge);
      apb_expect_after_reset(ADDRESS_ENABLE, 32'd0);
    join
    wait_load();
    check_registers();
    check_status(32'h0000_0000, 32'h0003_FFFF);

    // Memories and head registers survive the reset; slice 5 holds group 1
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice == 5 ? 8 : slice);
    set_enable(8'hFF);
    strobe();
    core_edges(40);

    // Core reset 300 ps taken_before an edge, inside a record for slice 5
    set_enable(8'h03);
    taken_before = load_transfers;
    load_group(1, 1'b0);
    while (load_transfers < taken_before + 20) @(posedge clk);
    @(posedge clk);
    #0.589;
    if (!load_valid) fail("the load word is not waiting at the reset");
    taken_before = load_transfers;
    fork
      core_reset(5.0);
      begin
        #1;
        if (load_transfers != taken_before) fail("a load word was taken at the edge after rst_n fell");
        load_next = group_start(1);
      end
    join
    release_edge = edges;
    fork
      check_first_transfer(taken_before, release_edge);
      apb_write_after_reset(steps_address(5), 32'd60);
    join
    wait_load();
    set_steps(5, 8);
    set_enable(8'h20);
    strobe();
    wait_idle(8'h20);

    // Core reset pulses of 3 ns during pending writes
    fork
      apb_write_across_reset(steps_address(6), 32'h1234);
      begin
        wait (penable);
        #1.5;
        core_reset(3.0);
      end
    join
    apb_expect_after_reset(steps_address(6), 32'd0);
    fork
      apb_write_across_reset(ADDRESS_ENABLE, 32'hFF);
      begin
        wait (penable);
        #11.5;
        core_reset(3.0);
      end
    join
    apb_expect_after_reset(ADDRESS_ENABLE, 32'd0);

    // The next write is not lost, and a reset does not replay it
    apb_write(steps_address(6), 32'h0BEE);
    apb_expect(steps_address(6), 32'h0BEE);
    core_edges(4);
    core_reset(3.0);
    apb_expect_after_reset(steps_address(6), 32'd0);
    check_registers();

    // An APB reset alone in a write of STEPS_3 that changes both bytes
    // leaves the old or the new value, never a mix
    for (int round = 0; round < 4; round++) begin
      apb_write(steps_address(3), 32'h00FF);
      fork
        apb_access(1'b1, steps_address(3), 32'h0100, 4'hF, 1'b0, data, error, 1'b1);
        begin
          wait (penable);
          #(0.3 + 1.5 * round);
          presetn = 1'b0;
          #15;
          presetn = 1'b1;
        end
      join
      if (!error) fail("a write met by an APB reset ended without pslverr");
      wait_release();
      apb_read(steps_address(3), data);
      if (data != 32'h00FF && data != 32'h0100) fail($sformatf("STEPS_3 reads %h after an APB reset in a write of 0100 over 00FF", data));
      $display("NOTE APB reset %0.1f ns into the access phase left STEPS_3 at %h", 0.3 + 1.5 * round, data);
      steps_register[3] = data[15:0];
    end

    // Core reset pulses with no clk edge inside, while every slice streams.
    // Every bus must stay idle from the first clk edge after the fall until
    // the next strobe. Slices 2 to 7 hold streams of 40 steps, which the
    // reset cuts short before their end, so their count of 300 is never
    // reached.
    for (int round = 0; round < 5; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        entry = stream_entry(slice == 5 ? 8 : slice);
        apb_write(steps_address(slice), 32'd300);
        stream_base[slice] = int'(entry[23:0]);
        stream_period[slice] = int'(entry[47:32]);
        stream_steps[slice] = 300;
      end
      set_enable(8'hFF);
      strobe();
      core_edges(36 + round);
      @(posedge clk);
      #0.1;
      core_reset(0.1 + 0.075 * round);
      core_edges(40);
      apb_expect_after_reset(ADDRESS_ENABLE, 32'd0);
      check_status(32'h0000_0000, 32'hFFFF_FFFF);
    end
    check_registers();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0]  strobe_bits;
    logic        error;
    logic [11:0] unmapped [12];
    real         fall_delays [4];
    realtime     ended;
    string       access_name;
    string       outcome;
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h060, 12'h064, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFF8, 12'hFFC};
    fall_delays = '{0.5, 2.0, 5.0, 8.0};
    power_up();

    // Reset values
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_expect(ADDRESS_ENABLE, 32'd0);
    apb_expect(ADDRESS_STATUS, 32'd0);
    apb_expect(ADDRESS_MBIST_CTRL, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL0, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL1, 32'd0);
    for (int slice = 0; slice < SLICES; slice++) apb_expect(steps_address(slice), 32'd0);

    // Byte strobes and bits outside the fields
    apb_write(ADDRESS_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_ENABLE, 32'h0000_00FF);
    apb_write(ADDRESS_ENABLE, 32'h0000_00A5, 4'h0);
    apb_expect(ADDRESS_ENABLE, 32'h0000_00FF);
    apb_write(ADDRESS_ENABLE, 32'h0000_005A, 4'h1);
    apb_expect(ADDRESS_ENABLE, 32'h0000_005A);
    apb_write(ADDRESS_ENABLE, 32'h0000_00C3, 4'hE);
    apb_expect(ADDRESS_ENABLE, 32'h0000_005A);
    apb_write(ADDRESS_ENABLE, 32'd0);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int background = 0; background < 2; background++) begin
        apb_write(steps_address(slice), background == 0 ? 32'hFFFF_FFFF : 32'd0);
        for (strobe_bits = 4'h1; strobe_bits != 4'h4; strobe_bits = strobe_bits << 1) begin
          value = $urandom;
          apb_write(steps_address(slice), value, strobe_bits);
          apb_expect(steps_address(slice), {16'd0, steps_register[slice]});
        end
      end
    end
    apb_write(steps_address(5), 32'hFFFF_FFFF, 4'hC);
    apb_expect(steps_address(5), {16'd0, steps_register[5]});
    apb_write(steps_address(7), 32'hFFFF_FFFF);
    apb_expect(steps_address(7), 32'h0000_FFFF);

    // Address bits 1:0 are ignored
    apb_write(steps_address(2) | 12'h003, 32'h1357);
    apb_expect(steps_address(2) | 12'h001, 32'h1357);

    // Read-only registers
    apb_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDRESS_MBIST_FAIL0, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDRESS_MBIST_FAIL1, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_expect(ADDRESS_STATUS, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL0, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL1, 32'd0);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, 1'b1);
      if (data != 32'd0) fail($sformatf("unmapped address %h reads %h", unmapped[index], data));
      apb_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    check_registers();

    // MBIST start has no effect while mbist_mode is low
    apb_write(ADDRESS_MBIST_CTRL, 32'd1);
    apb_expect(ADDRESS_MBIST_CTRL, 32'd0);
    core_edges(40);
    apb_expect(ADDRESS_STATUS, 32'd0);

    // Back-to-back accesses
    apb_access(1'b1, steps_address(0), 32'h1111, 4'hF, 1'b1, data, error);
    if (error) fail("back-to-back write ended with pslverr");
    mirror_write(steps_address(0), 32'h1111, 4'hF);
    apb_access(1'b0, steps_address(0), 32'd0, 4'h0, 1'b1, data, error);
    if (error || data != 32'h1111) fail($sformatf("back-to-back read gave %h", data));
    apb_access(1'b1, steps_address(1), 32'h2222, 4'hF, 1'b1, data, error);
    mirror_write(steps_address(1), 32'h2222, 4'hF);
    apb_access(1'b0, ADDRESS_ID, 32'd0, 4'h0, 1'b0, data, error);
    if (error || data != ID_VALUE) fail($sformatf("back-to-back read of ID gave %h", data));
    check_registers();

    // A core reset in the access phase of a read of STATUS or a write of
    // STEPS_3, with pready and pslverr watched at the pins. The master
    // drives 1 ns after rising edges here, so that rst_n falls at phases
    // across the pclk cycle before the first edge of the access phase. The
    // core end may have performed the access before the fall, so OKAY is
    // allowed ahead of the edge from which the pclk end must be in reset.
    for (int round = 0; round < 8; round++) begin
      fork
        begin
          if (round % 2 == 0) apb_access(1'b0, ADDRESS_STATUS, 32'd0, 4'h0, 1'b0, data, error, 1'b1);
          else apb_access(1'b1, steps_address(3), 32'h0BEE, 4'hF, 1'b0, data, error, 1'b1);
          if (error) $display("NOTE access met by a core reset %0.1f ns into its access phase ended with pslverr", 0.2 + 1.2 * round);
          else $display("NOTE access met by a core reset %0.1f ns into its access phase ended with OKAY", 0.2 + 1.2 * round);
        end
        begin
          wait (penable);
          #(0.2 + 1.2 * round);
          core_reset(30.0);
        end
      join
      apb_expect_after_reset(steps_address(3), 32'd0);
    end

    // A core reset after the core end has performed a read of ID or a
    // write of STEPS_3. rst_n falls in the pclk cycle after the first edge
    // of the access phase, which is a period after the setup edge that
    // handed the access over, and before the acknowledge can return.
    // Either outcome is allowed, but an OKAY read must carry ID.
    foreach (fall_delays[index]) begin
      for (int write = 0; write < 2; write++) begin
        fork
          begin
            if (write == 0) apb_access(1'b0, ADDRESS_ID, 32'd0, 4'h0, 1'b0, data, error, 1'b1);
            else apb_access(1'b1, steps_address(3), 32'h0BEE, 4'hF, 1'b0, data, error, 1'b1);
            ended = $realtime;
          end
          begin
            wait (penable);
            @(apb_edge_counted);
            #(fall_delays[index]);
            core_reset(30.0);
          end
        join
        access_name = "write of STEPS_3";
        if (write == 0) access_name = "read of ID";
        outcome = "OKAY";
        if (error) outcome = "pslverr";
        if (ended < core_fall_time) outcome = {outcome, " ahead of the reset"};
        $display("NOTE %s performed before a core reset %0.1f ns after the first access edge ended with %s",
                 access_name, fall_delays[index], outcome);
        if (write == 0 && !error && data != ID_VALUE) begin
          fail($sformatf("read of ID ended with OKAY at a core reset %0.1f ns after the first access edge, data %h",
                         fall_delays[index], data));
        end
        if (write == 0) apb_expect_after_reset(ADDRESS_ID, ID_VALUE);
        else apb_expect_after_reset(steps_address(3), 32'd0);
      end
    end
    check_registers();
  endtask

  task automatic check_bist_pass();
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    apb_read(ADDRESS_STATUS, status);
    apb_read(ADDRESS_MBIST_FAIL0, fail0);
    apb_read(ADDRESS_MBIST_FAIL1, fail1);
    if (status[26:24] != 3'b010 || fail0 != 32'd0 || fail1 != 32'd0) begin
      fail($sformatf("memory BIST: STATUS %h, MBIST_FAIL1 %h, MBIST_FAIL0 %h, expected done and no fail bit", status, fail1, fail0));
    end
  endtask

  // A run is 10,240 memory cycles and a few of pipeline, so it must still be
  // busy shortly before that and done shortly after.
  task automatic wait_bist(input int unsigned start_edge);
    while (edges < start_edge + 10240 - 200) @(posedge clk);
    check_status(32'h0100_0000, 32'h0700_0000);
    while (edges < start_edge + 10240 + 200) @(posedge clk);
    check_bist_pass();
  endtask

  task automatic run_mbist();
    int unsigned start_edge;
    power_up();

    // BIST starts when mbist_mode rises, which reaches load_ready through a synchronizer
    @(negedge clk);
    mbist_mode = 1'b1;
    core_edges(8);
    load_next = group_start(0);
    load_end = group_start(0) + group_size(0);
    core_edges(100);
    if (load_transfers != 0) fail("a load word was taken while mbist_mode is high");
    check_status(32'h0100_0000, 32'h0700_0000);
    apb_expect(ADDRESS_MBIST_CTRL, 32'd0);

    // A start write restarts it; an APB reset alone must not repeat the write
    core_edges(1000);
    apb_write(ADDRESS_MBIST_CTRL, 32'd1);
    start_edge = edges;
    core_edges(500);
    @(negedge pclk);
    presetn = 1'b0;
    #20;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    check_status(32'h0100_0000, 32'h0700_0000);
    wait_bist(start_edge);
    apb_expect(ADDRESS_MBIST_CTRL, 32'd0);

    // Memories load and stream again after BIST
    @(negedge clk);
    mbist_mode = 1'b0;
    wait_load();
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice);
    set_enable(8'hFF);
    strobe();
    wait_idle(8'hFF);
    check_status(32'h0200_FF00, 32'h0703_FFFF);
  endtask

  // test_clk cycles from the edge that samples test_mode high to the first
  // cycle with shift_phase high
  // parity picks the parity of that edge, or any when negative
  task automatic enter_test_mode(input int parity, output int offset);
    do @(negedge test_clk); while (parity >= 0 && (test_edges + 1) % 2 != parity);
    test_mode = 1'b1;
    test_entry_edge = test_edges + 1;
    do begin
      @(negedge test_clk);
      if (test_edges - test_entry_edge > 16) fail("shift_phase did not rise within 16 test_clk cycles of test_mode");
    end while (!shift_phase);
    offset = int'(test_edges - test_entry_edge);
  endtask

  task automatic leave_test_mode();
    @(negedge test_clk);
    scan_enable = 1'b0;
    repeat (16) @(posedge test_clk);
    @(negedge test_clk);
    test_mode = 1'b0;
    repeat (32) @(posedge test_clk);
  endtask

  task automatic shift(input int cycles, input logic windowed);
    @(negedge test_clk);
    scan_enable = 1'b1;
    repeat (16) @(posedge test_clk);
    shift_cycles = 0;
    @(posedge test_clk);
    phase_checking = 1'b1;
    while (shift_cycles < cycles / 2) @(posedge test_clk);
    if (windowed) $display("FIGURE shift_window_start_ns %0.3f", $realtime);
    while (shift_cycles < cycles) @(posedge test_clk);
    if (windowed) $display("FIGURE shift_window_end_ns %0.3f", $realtime);
    phase_checking = 1'b0;
  endtask

  // The chains hold about 1,900 flops each, so from half way on every flop
  // sees random data and power is taken there. The divider phase must follow
  // from the edge at which test_mode is sampled high, whatever the parity of
  // that edge.
  task automatic run_shift();
    int cycles;
    int first;
    int second;
    if (!$value$plusargs("shift_cycles=%d", cycles)) cycles = 4000;
    power_up();
    repeat (20) @(posedge test_clk);

    // Shift mode, with the waits that the tester keeps after each change
    enter_test_mode(-1, first);
    repeat (16) @(posedge test_clk);
    shift(cycles, 1'b1);
    leave_test_mode();
    $display("NOTE %0d shift cycles, shift_phase first high %0d test_clk cycles after test_mode", cycles, first);

    // Again from an edge of the other parity
    enter_test_mode(1 - test_entry_edge % 2, second);
    if (second != first) fail($sformatf("shift_phase first high %0d cycles after test_mode, and %0d the time before", second, first));
    repeat (16) @(posedge test_clk);
    shift(64, 1'b0);
    leave_test_mode();
  endtask

  // The tester drives its pins 2.0 ns after a rising edge of test_clk, so no
  // change meets an edge. phase picks the shift_phase after that edge, or
  // any when negative.
  task automatic tester_edge(input int phase = -1);
    do begin
      @(posedge test_clk);
      #2.0;
    end while (phase >= 0 && shift_phase != phase);
  endtask

  task automatic set_scan_enable(input logic value, input int phase = -1);
    tester_edge(phase);
    scan_enable = value;
    rising_since_change = 0;
    switch_state = value ? SWITCH_RESUME : SWITCH_DRAIN;
    bus_changed = 8'h00;
    capture_changes = 0;
  endtask

  // A strobe over one shift cycle, which some shift_clk1 edge samples. The
  // RTL has no scan multiplexers, so there shift clocks the functional logic
  // and the slices restart from their heads.
  task automatic test_strobe();
    tester_edge();
    cycle_start = 1'b1;
    repeat (2) tester_edge();
    cycle_start = 1'b0;
  endtask

  // In the RTL the slices are still issuing from their heads when a capture
  // edge follows this wait.
  task automatic shift_after_strobe(input int cycles);
    int waited;
    test_strobe();
    repeat (14) @(posedge test_clk);
    waited = 0;
    while (bus_changed != 8'hFF) begin
      @(posedge test_clk);
      waited++;
      if (waited > 2 * cycles) fail($sformatf("instruction buses %b did not change in shift mode", ~bus_changed));
    end
  endtask

  // Shift and capture switching, judged by the times at which the buses
  // change and never by their values, which differ between the RTL and the
  // netlists. The slices first stream in functional mode, so that every
  // netlist flop holds varied data, and scan_in is random.
  task automatic run_capture();
    int offset;
    power_up();
    load_group(0);
    for (int slice = 0; slice < SLICES; slice++) set_steps(slice, slice);
    set_enable(8'hFF);
    strobe();
    wait_idle(8'hFF);
    check_status(32'h0000_FF00, 32'h0003_FFFF);

    // Capture mode, then shift
    armed = 1'b0;
    enter_test_mode(-1, offset);
    phase_checking = 1'b1;
    repeat (16) @(posedge test_clk);
    set_scan_enable(1'b1);
    repeat (16) @(posedge test_clk);
    shift_after_strobe(64);

    // A capture from each parity of shift_phase, then shift again
    for (int parity = 1; parity >= 0; parity--) begin
      set_scan_enable(1'b0, parity);
      repeat (24) @(posedge test_clk);
      if (capture_changes == 0) fail("no instruction bus changed at the capture edge");
      $display("NOTE capture from shift_phase %0d: %0d buses changed at the capture edge", parity, capture_changes);
      set_scan_enable(1'b1);
      repeat (16) @(posedge test_clk);
      shift_after_strobe(64);
    end
    phase_checking = 1'b0;
  endtask

  // A record of count words of random data for one memory of a slice,
  // placed at the start of the load source
  task automatic queue_record(input int slice, input int memory, input int count);
    load_memory[0] = 64'(slice) | (64'(memory) << 8) | (64'(count) << 32);
    for (int word = 1; word <= count; word++) load_memory[word] = {$urandom, $urandom};
    @(posedge clk);
    load_next = 0;
    load_end = count + 1;
  endtask

  // Records added to a batch at the start of the load source, which is
  // offered from its first word
  function automatic void put_word(input logic [63:0] word);
    load_memory[batch_words] = word;
    batch_words++;
  endfunction

  function automatic void put_header(input int slice, input int memory, input int address, input int count);
    put_word(64'(slice) | (64'(memory) << 8) | (64'(address) << 16) | (64'(count) << 32));
  endfunction

  function automatic void send_batch();
    load_next = 0;
    load_end = batch_words;
    batch_words = 0;
  endfunction

  // Fields go in LSB first. Every word is written whole when the stream
  // first reaches it, so nothing of an earlier stream is left above the end.
  function automatic void put_bits(input logic [63:0] value, input int count);
    logic [63:0] field;
    int          word;
    int          offset;
    field = count == 64 ? value : value & ((64'd1 << count) - 64'd1);
    word = stream_bit / 64;
    offset = stream_bit % 64;
    stream_words[word] = (stream_words[word] & ((64'd1 << offset) - 64'd1)) | (field << offset);
    stream_words[word + 1] = offset == 0 ? 64'd0 : field >> (64 - offset);
    stream_bit += count;
  endfunction

  // New codebook entries and a stream of random classes for the stream
  // slice, with its records added to the batch and its instructions placed
  // at 256 times the variant in expect_memory. Long indices from 192 wrap
  // to the entries that the short ones use, and padding bits are random.
  task automatic build_stream(input int variant);
    logic [255:0] instruction;
    logic [7:0]   header;
    logic [63:0]  value;
    int           index;
    int           start;
    int           step;
    for (int segment = 0; segment < 4; segment++) begin
      put_header(STREAM_SLICE, segment, 0, CODEBOOK_USED);
      for (int entry = 0; entry < CODEBOOK_USED; entry++) begin
        codebook[segment][entry] = {$urandom, $urandom};
        put_word(codebook[segment][entry]);
      end
    end

    stream_bit = 0;
    step = 0;
    instruction = '0;
    while (stream_bit < STREAM_BITS) begin
      start = stream_bit;
      header = 8'($urandom);
      put_bits(64'(header), 8);
      for (int segment = 0; segment < 4; segment++) begin
        case (header[2 * segment +: 2])
          2'b00: begin
            index = $urandom_range(CODEBOOK_USED - 1);
            put_bits(64'(index), 6);
            value = codebook[segment][index];
          end
          2'b01: begin
            index = 192 + $urandom_range(CODEBOOK_USED - 1);
            put_bits(64'(index), 8);
            value = codebook[segment][(index + 64) % 256];
          end
          2'b10: begin
            value = {$urandom, $urandom};
            put_bits(value, 64);
          end
          default: value = instruction[64 * segment +: 64];
        endcase
        instruction[64 * segment +: 64] = value;
      end
      put_bits({$urandom, $urandom}, (4 - (stream_bit - start) % 4) % 4);
      expect_memory[256 * variant + step] = {16'(stream_bit - start), instruction};
      step++;
    end
    built_steps[variant] = step;

    put_header(STREAM_SLICE, 4, 0, (stream_bit + 63) / 64);
    for (int word = 0; word < (stream_bit + 63) / 64; word++) put_word(stream_words[word]);
  endtask

  // One pass of a built stream on the stream slice
  task automatic play_stream(input int variant);
    apb_write(steps_address(STREAM_SLICE), 32'(built_steps[variant]));
    stream_base[STREAM_SLICE] = 256 * variant;
    stream_period[STREAM_SLICE] = built_steps[variant];
    stream_steps[STREAM_SLICE] = built_steps[variant];
    if (!enabled[STREAM_SLICE]) set_enable(enabled | STREAM_MASK);
    strobe();
    wait_idle(STREAM_MASK);
  endtask

  // A strobe offset clk cycles after a write that enables the stream slice
  // has begun, if the write is still pending then. Either order is allowed,
  // so the checker is told to expect the stream and is stopped again when no
  // instruction comes within the strobe latency.
  task automatic strobe_in_write(input int offset, output logic pending, output logic started);
    started = 1'b0;
    wait (psel);
    repeat (offset) @(negedge clk);
    pending = psel && !pready;
    if (!pending) return;
    enabled[STREAM_SLICE] = 1'b1;
    cycle_start = 1'b1;
    @(negedge clk);
    cycle_start = 1'b0;
    repeat (LATENCY_MAX + 1) begin
      @(posedge clock_sample);
      if (inst_valid[STREAM_SLICE]) started = 1'b1;
    end
    if (started) return;
    @(negedge clk);
    stop = STREAM_MASK;
    @(negedge clk);
    stop = 8'h00;
  endtask

  // A strobe sampled at the first or second clk edge after the pclk edge
  // that completes the access
  task automatic strobe_after_pready();
    wait (psel && penable && pready);
    @(posedge pclk);
    strobe();
  endtask

  // Requests that meet on one slice, register or memory. Only the stream
  // slice streams, and only streams that the bench has built, so no other
  // instruction may appear.
  task automatic run_conflicts();
    int          taken_before;
    int unsigned release_edge;
    int unsigned start_edge;
    logic        pending;
    logic        started;
    logic        toggling;
    logic        record_waits;
    power_up();
    load_bubbles = 1'b1;

    // An enable set in the middle of its slice's record stops the record
    queue_record(0, 0, 200);
    while (load_transfers < 60) @(posedge clk);
    apb_write(ADDRESS_ENABLE, 32'h01);
    enabled = 8'h01;
    taken_before = load_transfers;
    core_edges(60);
    if (load_transfers != taken_before) fail("a load word was taken after the write that enabled its slice completed");
    if (load_transfers > 200) fail("the record ended before the enable reached the loader");
    check_status(32'h0003_0000, 32'h0003_0000);
    apb_write(ADDRESS_ENABLE, 32'h00);
    enabled = 8'h00;
    wait_load();
    check_status(32'h0000_0000, 32'h0003_FFFF);

    // A strobe in the middle of a record for a disabled slice restarts the
    // enabled slices and leaves the record and its slice alone
    apb_write(ADDRESS_ENABLE, 32'hFE);
    enabled = 8'hFE;
    taken_before = load_transfers;
    queue_record(0, 1, 200);
    while (load_transfers < taken_before + 60) @(posedge clk);
    strobe();
    wait_load();
    check_status(32'h0000_FE00, 32'h0003_FFFF);

    // A strobe while a record waits for its enabled slice leaves it waiting
    apb_write(ADDRESS_ENABLE, 32'hFF);
    enabled = 8'hFF;
    taken_before = load_transfers;
    queue_record(0, 2, 20);
    core_edges(40);
    strobe();
    core_edges(40);
    if (load_transfers != taken_before + 1) fail($sformatf("%0d words taken for an enabled slice across a strobe, expected the header alone", load_transfers - taken_before));
    check_status(32'h0003_FF00, 32'h0003_FFFF);
    apb_write(ADDRESS_ENABLE, 32'h00);
    enabled = 8'h00;
    wait_load();

    // An APB reset alone in the middle of a record leaves the loader alone
    taken_before = load_transfers;
    queue_record(1, 3, 200);
    while (load_transfers < taken_before + 60) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    #20;
    presetn = 1'b1;
    wait_load();
    repeat (3) @(posedge pclk);
    check_status(32'h0000_FF00, 32'h0003_FFFF);
    check_registers();

    // The stream slice is loaded with a built stream. A record for memory 7
    // of that slice waits after its header while the slice is enabled.
    build_stream(0);
    send_batch();
    wait_load();
    set_enable(STREAM_MASK);
    put_header(STREAM_SLICE, 7, 0, 20);
    for (int word = 0; word < 20; word++) put_word({$urandom, $urandom});
    taken_before = load_transfers;
    send_batch();
    core_edges(40);
    if (load_transfers != taken_before + 1) fail($sformatf("%0d words taken for a record to memory 7 of an enabled slice, expected the header alone", load_transfers - taken_before));
    check_status(32'h0003_0000, 32'h0003_0000);
    set_enable(8'h00);
    wait_load();

    // Records for memories 5 to 7 take every data word and write nothing,
    // wherever they point
    for (int memory = 5; memory <= 7; memory++) begin
      put_header(STREAM_SLICE, memory, (memory - 5) * 248, 24);
      for (int word = 0; word < 24; word++) put_word({$urandom, $urandom});
    end
    taken_before = load_transfers;
    send_batch();
    wait_load();
    if (load_transfers != taken_before + 75) fail($sformatf("%0d words taken for three records to memories 5 to 7, expected 75", load_transfers - taken_before));
    play_stream(0);

    // scan_enable toggles at random times with test_mode low, through a
    // reload, register writes and a restart in mid-stream, and changes
    // nothing
    set_enable(8'h00);
    build_stream(1);
    toggling = 1'b1;
    fork
      begin
        send_batch();
        wait_load();
        play_stream(1);
        strobe();
        core_edges(16);
        strobe();
        wait_idle(STREAM_MASK);
        toggling = 1'b0;
      end
      while (toggling) begin
        #($urandom_range(300, 6000) / 1000.0);
        scan_enable = !scan_enable;
      end
    join
    scan_enable = 1'b0;

    // A strobe sampled while a write that enables the slice is pending may
    // start it or not, at any point of the write
    for (int offset = 1; offset < 200; offset += offset < 12 ? 4 : 10) begin
      set_enable(8'h00);
      fork
        apb_write(ADDRESS_ENABLE, {24'd0, STREAM_MASK});
        strobe_in_write(offset, pending, started);
      join
      if (!pending) break;
      if (started) $display("NOTE strobe %0d clk cycles into a pending enable write started the slice", offset);
      else $display("NOTE strobe %0d clk cycles into a pending enable write was ignored", offset);
      wait_idle(STREAM_MASK);
    end

    // A strobe sampled just after pready of that write starts the slice
    set_enable(8'h00);
    enabled = STREAM_MASK;
    fork
      apb_write(ADDRESS_ENABLE, {24'd0, STREAM_MASK});
      strobe_after_pready();
    join
    wait_idle(STREAM_MASK);

    // and one just after pready of a STEPS write uses the new count
    stream_steps[STREAM_SLICE] = built_steps[1] / 2;
    fork
      apb_write(steps_address(STREAM_SLICE), 32'(built_steps[1] / 2));
      strobe_after_pready();
    join
    wait_idle(STREAM_MASK);

    // A strobe in flight when rst_n falls and one held across its rise
    // start nothing. The first word offered after the release is taken as a
    // header, both when load_valid is low in the first cycles and when a
    // record has waited through the reset.
    for (int round = 0; round < 2; round++) begin
      record_waits = round == 1;
      build_stream(2 + round);
      apb_write(steps_address(STREAM_SLICE), 32'(stream_period[STREAM_SLICE]));
      stream_steps[STREAM_SLICE] = stream_period[STREAM_SLICE];
      strobe();
      core_edges(4 * round);
      load_bubbles = !record_waits;
      taken_before = load_transfers;
      fork
        core_reset(5.0);
        begin
          #1.0;
          if (record_waits) send_batch();
          @(negedge clk);
          cycle_start = 1'b1;
          wait (rst_n);
          release_edge = edges;
          repeat (3) @(negedge clk);
          cycle_start = 1'b0;
        end
      join
      if (record_waits) check_first_transfer(taken_before, release_edge);
      else send_batch();
      load_bubbles = 1'b1;
      wait_load();
      wait_release();
      check_status(32'h0000_0000, 32'h0003_FFFF);
      play_stream(2 + round);
    end

    // A strobe in the first cycles after a core reset meets every slice disabled
    apb_write(ADDRESS_ENABLE, 32'hFF);
    enabled = 8'hFF;
    core_reset(10.0);
    strobe(4);
    wait_release();
    core_edges(20);
    check_status(32'h0000_0000, 32'h0703_FFFF);

    // Memory BIST runs from the rise of mbist_mode
    @(negedge clk);
    mbist_mode = 1'b1;
    core_edges(100);
    check_status(32'h0100_0000, 32'h0703_FFFF);
    apb_expect(ADDRESS_MBIST_FAIL0, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL1, 32'd0);

    // A core reset during the run starts it again when the reset ends
    core_reset(10.0);
    start_edge = edges;
    wait_release();
    check_status(32'h0100_0000, 32'h0703_FFFF);

    // Registers read and written, and a strobe, while memory BIST runs.
    // The slices, enabled with steps, ignore the strobe and leave the
    // memories to BIST, so the run still passes.
    apb_write(ADDRESS_ENABLE, 32'hFF);
    for (int slice = 0; slice < SLICES; slice++) apb_write(steps_address(slice), 32'd5);
    strobe();
    core_edges(40);
    check_status(32'h0100_0000, 32'h0703_FFFF);
    check_registers();
    apb_write(ADDRESS_ENABLE, {24'd0, STREAM_MASK});
    apb_write(steps_address(STREAM_SLICE), 32'd0);
    wait_bist(start_edge);

    // The result of a finished run stands until the next start. Neither a
    // write of 0 nor a 1 without its byte strobe is a start.
    apb_write(ADDRESS_MBIST_CTRL, 32'd0);
    apb_write(ADDRESS_MBIST_CTRL, 32'd1, 4'hE);
    core_edges(100);
    check_bist_pass();

    // A start write clears mbist_done and the fail bits
    apb_write(ADDRESS_MBIST_CTRL, 32'd1);
    check_status(32'h0100_0000, 32'h0700_0000);
    apb_expect(ADDRESS_MBIST_FAIL0, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL1, 32'd0);

    // A fall of mbist_mode ends a run without done
    core_edges(100);
    @(negedge clk);
    mbist_mode = 1'b0;
    core_edges(20);
    check_status(32'h0000_0000, 32'h0703_FFFF);
    apb_expect(ADDRESS_MBIST_FAIL0, 32'd0);
    apb_expect(ADDRESS_MBIST_FAIL1, 32'd0);

    // The slice enabled during the run starts only at the next strobe
    enabled = STREAM_MASK;
    stream_steps[STREAM_SLICE] = 0;
    strobe();
    core_edges(30);
    check_status({16'd0, STREAM_MASK, 8'd0}, 32'h0003_FFFF);

    // Its memories are loaded again before it streams
    set_enable(8'h00);
    build_stream(4);
    send_batch();
    wait_load();
    play_stream(4);

    // The loader takes records again
    queue_record(2, 5, 4);
    wait_load();
    check_registers();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name != "registers" && test_name != "shift" && test_name != "conflicts") read_cases();
    case (test_name)
      "workload":  run_workload();
      "lengths":   run_lengths();
      "literals":  run_literals();
      "positions": run_positions();
      "strobes":   run_strobes();
      "loader":    run_loader();
      "resets":    run_resets();
      "registers": run_registers();
      "mbist":     run_mbist();
      "shift":     run_shift();
      "capture":   run_capture();
      "conflicts": run_conflicts();
      default:     fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
