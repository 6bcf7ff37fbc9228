// ============================================================================
// iseq_tb_pkg.sv : testbench register map and case memories
// ============================================================================

`timescale 1ns / 1ps

package iseq_tb_pkg;

  // Case memories
  localparam int EXPECT_MAX = 16384;
  localparam int LOAD_MAX   = 16384;
  localparam int TABLE_MAX  = 256;

  logic [271:0] expect_memory [EXPECT_MAX];
  logic [63:0]  load_memory   [LOAD_MAX];
  logic [63:0]  table_memory  [TABLE_MAX];

  // Register map
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_ENABLE      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_MBIST_CTRL  = 12'h00C;
  localparam logic [11:0] ADDRESS_MBIST_FAIL0 = 12'h010;
  localparam logic [11:0] ADDRESS_MBIST_FAIL1 = 12'h014;
  localparam logic [11:0] ADDRESS_STEPS       = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4953_4551;

  // Status fields
  localparam int STATUS_ACTIVE     = 0;
  localparam int STATUS_DONE       = 8;
  localparam int STATUS_LOAD_WAIT  = 16;
  localparam int STATUS_LOAD_BUSY  = 17;
  localparam int STATUS_MBIST_BUSY = 24;
  localparam int STATUS_MBIST_DONE = 25;
  localparam int STATUS_MBIST_FAIL = 26;

  // Stream limits
  localparam int SLICES        = 8;
  localparam int OLD_MAX       = 4;
  localparam int ISSUE_BITS    = 128;
  localparam int STALL_CYCLES  = 64;
  localparam int LATENCY_MAX   = 12;
  localparam int RATE_FULL     = 100000;

  function automatic logic [11:0] steps_address(input int slice);
    return ADDRESS_STEPS + 12'(4 * slice);
  endfunction

  function automatic int allowance(input int length);
    return length > ISSUE_BITS ? (length + ISSUE_BITS - 1) / ISSUE_BITS : 1;
  endfunction

endpackage
