// ============================================================================
// iseq_tb_checker.sv : instruction bus checker of one slice
// ============================================================================

`timescale 1ns / 1ps

module iseq_tb_checker
  import iseq_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         sample,
  input  int unsigned  edge_number,
  input  logic         armed,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cycle_start,
  input  logic         enabled,
  input  logic         stop,
  input  int unsigned  stream_base,
  input  int unsigned  stream_period,
  input  int unsigned  stream_steps,
  input  logic [255:0] inst_data,
  input  logic         inst_valid,
  output logic         busy,
  output int           remaining,
  output int           worst_rate,
  output int           worst_latency,
  output logic [31:0]  opening_gaps
);

  // The bench cannot tell old-stream instructions after a strobe from new
  // ones by their data alone, so every reading that the data allow is kept
  // as a hypothesis until later instructions rule it out.
  typedef struct packed {
    logic [31:0] old_base;
    logic [31:0] old_period;
    logic [31:0] old_steps;
    logic [31:0] old_index;
    logic [7:0]  old_count;
    logic        fresh;
    logic [31:0] new_index;
    logic [31:0] start_edge;
    logic [31:0] allowed;
    logic [31:0] latency;
    logic [31:0] last_edge;
    logic [31:0] late;
    logic [31:0] gaps;
  } hypothesis_t;

  localparam int HYPOTHESES = 16;

  hypothesis_t hypothesis      [HYPOTHESES];
  hypothesis_t next_hypothesis [HYPOTHESES];
  int          hypothesis_count;
  int          next_count;

  int unsigned current_base;
  int unsigned current_period;
  int unsigned current_steps;
  int unsigned strobe_edge;
  int unsigned last_activity;
  logic        latency_pending;
  logic        counted;
  logic        stopped;
  logic        scrambled;
  logic        reset_fell;
  int          reset_samples;

  // Expected stream

  function automatic logic [255:0] instruction(input int unsigned base, input int unsigned period,
                                               input int unsigned index);
    return expect_memory[base + index % period][255:0];
  endfunction

  function automatic int step_length(input int unsigned base, input int unsigned period,
                                     input int unsigned index);
    return int'(expect_memory[base + index % period][271:256]);
  endfunction

  // Hypothesis set

  task automatic offer(input hypothesis_t candidate);
    for (int i = 0; i < next_count; i++) begin
      if (next_hypothesis[i] == candidate) return;
    end
    if (next_count == HYPOTHESES) begin
      $display("BENCH FAIL slice %0d: more than %0d readings of the bus after a strobe", SLICE, HYPOTHESES);
      $finish;
    end
    next_hypothesis[next_count] = candidate;
    next_count++;
  endtask

  task automatic adopt();
    for (int i = 0; i < next_count; i++) begin
      hypothesis[i] = next_hypothesis[i];
    end
    hypothesis_count = next_count;
  endtask

  task automatic halt();
    hypothesis_t idle;
    idle = '0;
    idle.fresh = 1'b1;
    hypothesis[0] = idle;
    hypothesis_count = 1;
    current_steps = 0;
    latency_pending = 1'b0;
    stopped = 1'b1;
  endtask

  // Instruction

  task automatic report_mismatch();
    $display("ERROR slice %0d edge %0d: instruction mismatch, seen %h", SLICE, edge_number, inst_data);
    for (int i = 0; i < hypothesis_count; i++) begin
      if (hypothesis[i].fresh && hypothesis[i].new_index < current_steps) begin
        $display("ERROR slice %0d: wanted step %0d of %0d: %h", SLICE, hypothesis[i].new_index, current_steps,
                 instruction(current_base, current_period, hypothesis[i].new_index));
      end
      else if (hypothesis[i].fresh) begin
        $display("ERROR slice %0d: wanted no instruction (%s)", SLICE, stopped ? "stopped" : "stream ended");
      end
      else begin
        if (current_steps > 0) begin
          $display("ERROR slice %0d: wanted step 0 of %0d: %h", SLICE, current_steps,
                   instruction(current_base, current_period, 0));
        end
        if (hypothesis[i].old_index < hypothesis[i].old_steps && hypothesis[i].old_count < OLD_MAX) begin
          $display("ERROR slice %0d: or old step %0d: %h", SLICE, hypothesis[i].old_index,
                   instruction(hypothesis[i].old_base, hypothesis[i].old_period, hypothesis[i].old_index));
        end
      end
    end
    $display("BENCH FAIL slice %0d: wrong instruction at edge %0d", SLICE, edge_number);
    $finish;
  endtask

  task automatic take_instruction();
    hypothesis_t candidate;
    int          gap;
    int          step_allowance;
    if (!inst_valid) return;
    last_activity = edge_number;
    next_count = 0;
    for (int i = 0; i < hypothesis_count; i++) begin
      if (!hypothesis[i].fresh) begin
        if (hypothesis[i].old_index < hypothesis[i].old_steps && hypothesis[i].old_count < OLD_MAX
            && inst_data == instruction(hypothesis[i].old_base, hypothesis[i].old_period, hypothesis[i].old_index)) begin
          candidate = hypothesis[i];
          candidate.old_index++;
          candidate.old_count++;
          offer(candidate);
        end
        if (current_steps > 0 && inst_data == instruction(current_base, current_period, 0)) begin
          candidate = hypothesis[i];
          candidate.fresh = 1'b1;
          candidate.new_index = 1;
          candidate.start_edge = edge_number;
          candidate.allowed = 1;
          candidate.latency = edge_number - strobe_edge;
          candidate.last_edge = edge_number;
          candidate.late = 0;
          candidate.gaps = {24'd0, 8'(edge_number - strobe_edge)};
          offer(candidate);
        end
      end
      else if (hypothesis[i].new_index < current_steps
               && inst_data == instruction(current_base, current_period, hypothesis[i].new_index)) begin
        candidate = hypothesis[i];
        gap = int'(edge_number - hypothesis[i].last_edge);
        step_allowance = allowance(step_length(current_base, current_period, hypothesis[i].new_index));
        if (gap > step_allowance) candidate.late++;
        if (hypothesis[i].new_index < 4) candidate.gaps[8 * hypothesis[i].new_index +: 8] = 8'(gap);
        candidate.allowed += step_allowance;
        candidate.new_index++;
        candidate.last_edge = edge_number;
        offer(candidate);
      end
    end
    if (next_count == 0) report_mismatch();
    adopt();
    settle();
  endtask

  // Latency and issue rate

  task automatic settle();
    logic all_fresh;
    int   latency;
    int   old;
    int   rate;
    all_fresh = 1'b1;
    latency = 0;
    old = 0;
    for (int i = 0; i < hypothesis_count; i++) begin
      if (!hypothesis[i].fresh) all_fresh = 1'b0;
      else begin
        if (int'(hypothesis[i].latency) > latency) latency = int'(hypothesis[i].latency);
        if (int'(hypothesis[i].old_count) > old) old = int'(hypothesis[i].old_count);
      end
    end
    for (int i = 0; i < hypothesis_count; i++) begin
      if (hypothesis[i].fresh && hypothesis[i].new_index == current_steps && current_steps > 0 && !counted) begin
        all_fresh = 1'b1;
        rate = int'(longint'(hypothesis[i].allowed) * 100000 / longint'(edge_number - hypothesis[i].start_edge + 1));
        $display("NOTE slice %0d stream done at edge %0d: %0d steps, %0d cycles allowed, %0d taken, rate %0d.%03d%%, %0d late steps",
                 SLICE, edge_number, current_steps, hypothesis[i].allowed, edge_number - hypothesis[i].start_edge + 1,
                 rate / 1000, rate % 1000, hypothesis[i].late);
        if (worst_rate < 0 || rate < worst_rate) worst_rate = rate;
        if (rate < RATE_FULL) begin
          $display("BENCH FAIL slice %0d: issue rate %0d.%03d%%, below 100%%", SLICE, rate / 1000, rate % 1000);
          $finish;
        end
        opening_gaps = hypothesis[i].gaps;
        counted = 1'b1;
      end
    end
    if (latency_pending && all_fresh) begin
      $display("NOTE slice %0d strobe at edge %0d: first instruction %0d cycles later, after %0d of the old stream",
               SLICE, strobe_edge, latency, old);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_MAX) begin
        $display("BENCH FAIL slice %0d: first instruction %0d cycles after the strobe, more than %0d", SLICE, latency, LATENCY_MAX);
        $finish;
      end
      latency_pending = 1'b0;
    end
  endtask

  // Strobe

  task automatic take_strobe();
    hypothesis_t candidate;
    next_count = 0;
    for (int i = 0; i < hypothesis_count; i++) begin
      candidate = hypothesis[i];
      if (hypothesis[i].fresh) begin
        candidate.old_base = current_base;
        candidate.old_period = current_period;
        candidate.old_steps = current_steps;
        candidate.old_index = hypothesis[i].new_index;
        candidate.old_count = 0;
      end
      candidate.fresh = 1'b0;
      candidate.new_index = 0;
      candidate.start_edge = 0;
      candidate.allowed = 0;
      candidate.latency = 0;
      candidate.last_edge = 0;
      candidate.late = 0;
      candidate.gaps = 0;
      offer(candidate);
    end
    adopt();
    current_base = stream_base;
    current_period = stream_period;
    current_steps = stream_steps;
    strobe_edge = edge_number;
    last_activity = edge_number;
    latency_pending = stream_steps > 0;
    counted = 1'b0;
    stopped = 1'b0;
  endtask

  // Outputs

  task automatic publish();
    int highest;
    logic waiting;
    highest = 0;
    waiting = 1'b0;
    for (int i = 0; i < hypothesis_count; i++) begin
      if (hypothesis[i].fresh && hypothesis[i].new_index < current_steps) waiting = 1'b1;
      if (!hypothesis[i].fresh && current_steps > 0) waiting = 1'b1;
      if (hypothesis[i].fresh && int'(hypothesis[i].new_index) > highest) highest = int'(hypothesis[i].new_index);
    end
    busy = waiting && !stopped;
    remaining = stopped ? 0 : int'(current_steps) - highest;
    if (busy && edge_number - last_activity > STALL_CYCLES) begin
      $display("BENCH FAIL slice %0d: no instruction for %0d cycles, %0d steps still due", SLICE, STALL_CYCLES, remaining);
      $finish;
    end
  endtask

  // Sampling

  initial begin
    halt();
    current_base = 0;
    current_period = 1;
    strobe_edge = 0;
    last_activity = 0;
    counted = 1'b0;
    reset_samples = 0;
    scrambled = 1'b0;
    reset_fell = 1'b0;
    busy = 1'b0;
    remaining = 0;
    worst_rate = -1;
    worst_latency = -1;
    opening_gaps = '0;
  end

  // A pulse of rst_n between two samples counts as a reset sample
  always @(negedge rst_n) reset_fell = 1'b1;

  // Scan flops shift in test mode, so the bus is not judged there, and the
  // slice state stays unknown after it until a core reset clears the
  // pipeline. The head registers keep shifted data through that reset, so a
  // run reloads its streams before it strobes again.
  always @(posedge sample) begin
    if (armed) begin
      if (test_mode) begin
        scrambled = 1'b1;
        reset_samples = 0;
        halt();
      end
      else if (!rst_n || reset_fell) begin
        reset_samples++;
        if (reset_samples == 1 && !scrambled) take_instruction();
        else if (reset_samples > 1 && inst_valid) begin
          $display("BENCH FAIL slice %0d: valid high at edge %0d during core reset", SLICE, edge_number);
          $finish;
        end
        scrambled = 1'b0;
        halt();
      end
      else if (scrambled) begin
        reset_samples = 0;
      end
      else begin
        reset_samples = 0;
        take_instruction();
        if (stop) halt();
        if (cycle_start && enabled) take_strobe();
      end
      publish();
    end
    reset_fell = 1'b0;
  end

endmodule
