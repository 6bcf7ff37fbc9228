// ============================================================================
// iseq_spine.sv : spine register stage of one slice column
// ============================================================================

module iseq_spine (
    input  logic             clk,

    // from the top's units
    input  logic             reset,
    input  logic             cycle_start,
    input  logic [1:0]       enable,
    input  logic [1:0][15:0] step_count,
    input  logic [1:0]       load_valid,
    input  logic [2:0]       load_memory,
    input  logic [8:0]       load_address,
    input  logic [63:0]      load_data,
    input  logic             bist_mode,
    input  logic             bist_enable,
    input  logic             bist_write,
    input  logic [7:0]       bist_address,
    input  logic [1:0]       bist_background,
    input  logic             bist_invert,
    input  logic             bist_compare,
    input  logic             bist_clear,

    // to the north (0) and south (1) slice
    output logic             slice_reset,
    output logic             slice_cycle_start,
    output logic [1:0]       slice_enable,
    output logic [1:0][15:0] slice_step_count,
    output logic [1:0]       slice_load_valid,
    output logic [2:0]       slice_load_memory,
    output logic [8:0]       slice_load_address,
    output logic [63:0]      slice_load_data,
    output logic             slice_bist_mode,
    output logic             slice_bist_enable,
    output logic             slice_bist_write,
    output logic [7:0]       slice_bist_address,
    output logic [1:0]       slice_bist_background,
    output logic             slice_bist_invert,
    output logic             slice_bist_compare,
    output logic             slice_bist_clear,

    // from the slices, towards the register file
    input  logic [1:0]       slice_active,
    input  logic [1:0]       slice_done,
    input  logic [1:0][5:0]  slice_fail,
    output logic [1:0]       active,
    output logic [1:0]       done,
    output logic [1:0][5:0]  fail
);

    // No reset here: the slices are held in reset while these stages flush.
    always_ff @(posedge clk) begin
        slice_reset           <= reset;
        slice_cycle_start     <= cycle_start;
        slice_enable          <= enable;
        slice_step_count      <= step_count;
        slice_load_valid      <= load_valid;
        slice_load_memory     <= load_memory;
        slice_load_address    <= load_address;
        slice_load_data       <= load_data;
        slice_bist_mode       <= bist_mode;
        slice_bist_enable     <= bist_enable;
        slice_bist_write      <= bist_write;
        slice_bist_address    <= bist_address;
        slice_bist_background <= bist_background;
        slice_bist_invert     <= bist_invert;
        slice_bist_compare    <= bist_compare;
        slice_bist_clear      <= bist_clear;
    end

    // status returned
    always_ff @(posedge clk) begin
        active <= slice_active;
        done   <= slice_done;
        fail   <= slice_fail;
    end

    north_write_while_enabled: assert property (
        @(posedge clk) disable iff (reset) !(slice_load_valid[0] && slice_enable[0])
    );

    south_write_while_enabled: assert property (
        @(posedge clk) disable iff (reset) !(slice_load_valid[1] && slice_enable[1])
    );

endmodule
