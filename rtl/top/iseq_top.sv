// ============================================================================
// iseq_top.sv : Soria-ISEQ top level, eight slices and their control
// ============================================================================

module iseq_top (

    // core
    input  logic         clk,
    input  logic         rst_n,

    // APB4
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         pwrite,
    // not read: paddr[1:0], penable, pprot, upper write bytes
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  paddr,
    input  logic         penable,
    input  logic [31:0]  pwdata,
    input  logic [3:0]   pstrb,
    input  logic [2:0]   pprot,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // load stream
    input  logic         load_valid,
    input  logic [63:0]  load_data,
    output logic         load_ready,

    // strobe
    input  logic         cycle_start,

    // instruction buses
    output logic [255:0] inst0_data,
    output logic         inst0_valid,
    output logic [255:0] inst1_data,
    output logic         inst1_valid,
    output logic [255:0] inst2_data,
    output logic         inst2_valid,
    output logic [255:0] inst3_data,
    output logic         inst3_valid,
    output logic [255:0] inst4_data,
    output logic         inst4_valid,
    output logic [255:0] inst5_data,
    output logic         inst5_valid,
    output logic [255:0] inst6_data,
    output logic         inst6_valid,
    output logic [255:0] inst7_data,
    output logic         inst7_valid,

    // test
    input  logic         test_clk,
    input  logic         test_mode,
    input  logic         scan_enable,
    input  logic         mbist_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    output logic         shift_phase
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // Shift group g holds slices g and g+4 with their spine column and bus
    // registers. The other units are spread so that each group holds about a
    // quarter of the scan flops: the APB end (through group 0's clock in the
    // test modes) and MBIST in group 0, the core end of the APB bridge and
    // the strobe input in group 1, the register file in group 2 and the
    // loader in group 3.
    logic [3:0] group_clk;
    logic       apb_clk;
    logic [3:0] group_scan_enable;

    logic       core_released;
    logic       core_reset;

    iseq_test_control u_test_control (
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

    iseq_reset_sync u_core_reset_sync (
        .clk            (group_clk[0]),
        .reset_n        (rst_n),
        .released       (core_released)
    );

    assign core_reset = ~core_released;

    // ========================================================================
    // APB bridge and register file
    // ========================================================================

    logic             access_valid;
    logic             access_write;
    logic [9:0]       access_address;
    logic [15:0]      access_write_data;
    logic [1:0]       access_strobe;
    logic [31:0]      access_read_data;
    logic             access_error;
    logic [7:0]       slice_enable;
    logic [7:0][15:0] step_count;
    logic             mbist_start;
    logic [7:0]       status_active;
    logic [7:0]       status_done;
    logic [47:0]      status_fail;
    logic             load_wait;
    logic             load_busy;
    logic             mbist_busy;
    logic             mbist_done;

    iseq_apb_bridge u_apb_bridge (
        .apb_reset_n       (presetn),
        .core_reset_n      (rst_n),
        .apb_clk           (apb_clk),
        .psel              (psel),
        .paddr             (paddr[11:2]),
        .pwrite            (pwrite),
        .pwdata            (pwdata[15:0]),
        .pstrb             (pstrb[1:0]),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .core_clk          (group_clk[1]),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_strobe     (access_strobe),
        .access_read_data  (access_read_data),
        .access_error      (access_error)
    );

    iseq_register_file u_register_file (
        .clk               (group_clk[2]),
        .reset             (core_reset),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_strobe     (access_strobe),
        .access_read_data  (access_read_data),
        .access_error      (access_error),
        .slice_enable      (slice_enable),
        .step_count        (step_count),
        .mbist_start       (mbist_start),
        .slice_active      (status_active),
        .slice_done        (status_done),
        .load_wait         (load_wait),
        .load_busy         (load_busy),
        .mbist_busy        (mbist_busy),
        .mbist_done        (mbist_done),
        .mbist_fail        (status_fail)
    );

    // ========================================================================
    // Loader, strobe and memory BIST
    // ========================================================================

    logic        mbist_mode_sync;
    logic [7:0]  write_valid;
    logic [2:0]  write_memory;
    logic [8:0]  write_address;
    logic [63:0] write_data;
    logic [7:0]  enable_out;
    logic        strobe;
    logic        bist_mode;
    logic        bist_enable;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic [1:0]  bist_background;
    logic        bist_invert;
    logic        bist_compare;
    logic        bist_clear;

    iseq_sync u_mbist_mode_sync (
        .clk      (group_clk[3]),
        .data_in  (mbist_mode),
        .data_out (mbist_mode_sync)
    );

    iseq_loader u_loader (
        .clk           (group_clk[3]),
        .reset         (core_reset),
        .released      (core_released),
        .mbist_mode    (mbist_mode_sync),
        .slice_enable  (slice_enable),
        .load_valid    (load_valid),
        .load_data     (load_data),
        .load_ready    (load_ready),
        .write_valid   (write_valid),
        .write_memory  (write_memory),
        .write_address (write_address),
        .write_data    (write_data),
        .enable_out    (enable_out),
        .load_wait     (load_wait),
        .load_busy     (load_busy)
    );

    // strobe input register
    always_ff @(posedge group_clk[1]) begin
        strobe <= cycle_start;
    end

    iseq_mbist u_mbist (
        .clk             (group_clk[0]),
        .reset           (core_reset),
        .mbist_mode      (mbist_mode_sync),
        .start_request   (mbist_start),
        .bist_mode       (bist_mode),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_compare    (bist_compare),
        .bist_clear      (bist_clear),
        .busy            (mbist_busy),
        .done            (mbist_done)
    );

    // ========================================================================
    // Slices
    // ========================================================================

    // The spine register of column g serves slice g to the north and slice
    // g+4 to the south, both in shift group g.
    logic [3:0]        column_reset;
    logic [3:0]        column_cycle_start;
    logic [3:0][2:0]   column_load_memory;
    logic [3:0][8:0]   column_load_address;
    logic [3:0][63:0]  column_load_data;
    logic [3:0]        column_bist_mode;
    logic [3:0]        column_bist_enable;
    logic [3:0]        column_bist_write;
    logic [3:0][7:0]   column_bist_address;
    logic [3:0][1:0]   column_bist_background;
    logic [3:0]        column_bist_invert;
    logic [3:0]        column_bist_compare;
    logic [3:0]        column_bist_clear;
    logic [7:0]        slice_cfg_enable;
    logic [7:0][15:0]  slice_step_count;
    logic [7:0]        slice_load_valid;
    logic [7:0][5:0]   slice_fail;
    logic [7:0]        slice_active;
    logic [7:0]        slice_done;
    logic [7:0][255:0] slice_inst_data;
    logic [7:0]        slice_inst_valid;
    logic [7:0][7:0]   chain_in;
    logic [7:0][7:0]   chain_out;

    // column 0
    iseq_spine u_spine0 (
        .clk                   (group_clk[0]),
        .reset                 (core_reset),
        .cycle_start           (strobe),
        .enable                ({enable_out[4], enable_out[0]}),
        .step_count            ({step_count[4], step_count[0]}),
        .load_valid            ({write_valid[4], write_valid[0]}),
        .load_memory           (write_memory),
        .load_address          (write_address),
        .load_data             (write_data),
        .bist_mode             (bist_mode),
        .bist_enable           (bist_enable),
        .bist_write            (bist_write),
        .bist_address          (bist_address),
        .bist_background       (bist_background),
        .bist_invert           (bist_invert),
        .bist_compare          (bist_compare),
        .bist_clear            (bist_clear),
        .slice_reset           (column_reset[0]),
        .slice_cycle_start     (column_cycle_start[0]),
        .slice_enable          ({slice_cfg_enable[4], slice_cfg_enable[0]}),
        .slice_step_count      ({slice_step_count[4], slice_step_count[0]}),
        .slice_load_valid      ({slice_load_valid[4], slice_load_valid[0]}),
        .slice_load_memory     (column_load_memory[0]),
        .slice_load_address    (column_load_address[0]),
        .slice_load_data       (column_load_data[0]),
        .slice_bist_mode       (column_bist_mode[0]),
        .slice_bist_enable     (column_bist_enable[0]),
        .slice_bist_write      (column_bist_write[0]),
        .slice_bist_address    (column_bist_address[0]),
        .slice_bist_background (column_bist_background[0]),
        .slice_bist_invert     (column_bist_invert[0]),
        .slice_bist_compare    (column_bist_compare[0]),
        .slice_bist_clear      (column_bist_clear[0]),
        .slice_active          ({slice_active[4], slice_active[0]}),
        .slice_done            ({slice_done[4], slice_done[0]}),
        .slice_fail            ({slice_fail[4], slice_fail[0]}),
        .active                ({status_active[4], status_active[0]}),
        .done                  ({status_done[4], status_done[0]}),
        .fail                  ({status_fail[29:24], status_fail[5:0]})
    );

    iseq_slice u_slice0 (
        .clk             (group_clk[0]),
        .rst             (column_reset[0]),
        .cycle_start     (column_cycle_start[0]),
        .cfg_enable      (slice_cfg_enable[0]),
        .cfg_step_count  (slice_step_count[0]),
        .load_valid      (slice_load_valid[0]),
        .load_mem        (column_load_memory[0]),
        .load_addr       (column_load_address[0]),
        .load_data       (column_load_data[0]),
        .bist_mode       (column_bist_mode[0]),
        .bist_en         (column_bist_enable[0]),
        .bist_we         (column_bist_write[0]),
        .bist_addr       (column_bist_address[0]),
        .bist_background (column_bist_background[0]),
        .bist_invert     (column_bist_invert[0]),
        .bist_compare    (column_bist_compare[0]),
        .bist_clear      (column_bist_clear[0]),
        .bist_fail       (slice_fail[0]),
        .stat_active     (slice_active[0]),
        .stat_done       (slice_done[0]),
        .inst_data       (slice_inst_data[0]),
        .inst_valid      (slice_inst_valid[0]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[0]),
        .scan_in         (chain_in[0]),
        .scan_out        (chain_out[0])
    );

    iseq_bus_register u_bus_register0 (
        .clk         (group_clk[0]),
        .reset       (core_reset),
        .slice_reset (column_reset[0]),
        .slice_data  (slice_inst_data[0]),
        .slice_valid (slice_inst_valid[0]),
        .inst_data   (inst0_data),
        .inst_valid  (inst0_valid)
    );

    iseq_slice u_slice4 (
        .clk             (group_clk[0]),
        .rst             (column_reset[0]),
        .cycle_start     (column_cycle_start[0]),
        .cfg_enable      (slice_cfg_enable[4]),
        .cfg_step_count  (slice_step_count[4]),
        .load_valid      (slice_load_valid[4]),
        .load_mem        (column_load_memory[0]),
        .load_addr       (column_load_address[0]),
        .load_data       (column_load_data[0]),
        .bist_mode       (column_bist_mode[0]),
        .bist_en         (column_bist_enable[0]),
        .bist_we         (column_bist_write[0]),
        .bist_addr       (column_bist_address[0]),
        .bist_background (column_bist_background[0]),
        .bist_invert     (column_bist_invert[0]),
        .bist_compare    (column_bist_compare[0]),
        .bist_clear      (column_bist_clear[0]),
        .bist_fail       (slice_fail[4]),
        .stat_active     (slice_active[4]),
        .stat_done       (slice_done[4]),
        .inst_data       (slice_inst_data[4]),
        .inst_valid      (slice_inst_valid[4]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[0]),
        .scan_in         (chain_in[4]),
        .scan_out        (chain_out[4])
    );

    iseq_bus_register u_bus_register4 (
        .clk         (group_clk[0]),
        .reset       (core_reset),
        .slice_reset (column_reset[0]),
        .slice_data  (slice_inst_data[4]),
        .slice_valid (slice_inst_valid[4]),
        .inst_data   (inst4_data),
        .inst_valid  (inst4_valid)
    );

    // column 1
    iseq_spine u_spine1 (
        .clk                   (group_clk[1]),
        .reset                 (core_reset),
        .cycle_start           (strobe),
        .enable                ({enable_out[5], enable_out[1]}),
        .step_count            ({step_count[5], step_count[1]}),
        .load_valid            ({write_valid[5], write_valid[1]}),
        .load_memory           (write_memory),
        .load_address          (write_address),
        .load_data             (write_data),
        .bist_mode             (bist_mode),
        .bist_enable           (bist_enable),
        .bist_write            (bist_write),
        .bist_address          (bist_address),
        .bist_background       (bist_background),
        .bist_invert           (bist_invert),
        .bist_compare          (bist_compare),
        .bist_clear            (bist_clear),
        .slice_reset           (column_reset[1]),
        .slice_cycle_start     (column_cycle_start[1]),
        .slice_enable          ({slice_cfg_enable[5], slice_cfg_enable[1]}),
        .slice_step_count      ({slice_step_count[5], slice_step_count[1]}),
        .slice_load_valid      ({slice_load_valid[5], slice_load_valid[1]}),
        .slice_load_memory     (column_load_memory[1]),
        .slice_load_address    (column_load_address[1]),
        .slice_load_data       (column_load_data[1]),
        .slice_bist_mode       (column_bist_mode[1]),
        .slice_bist_enable     (column_bist_enable[1]),
        .slice_bist_write      (column_bist_write[1]),
        .slice_bist_address    (column_bist_address[1]),
        .slice_bist_background (column_bist_background[1]),
        .slice_bist_invert     (column_bist_invert[1]),
        .slice_bist_compare    (column_bist_compare[1]),
        .slice_bist_clear      (column_bist_clear[1]),
        .slice_active          ({slice_active[5], slice_active[1]}),
        .slice_done            ({slice_done[5], slice_done[1]}),
        .slice_fail            ({slice_fail[5], slice_fail[1]}),
        .active                ({status_active[5], status_active[1]}),
        .done                  ({status_done[5], status_done[1]}),
        .fail                  ({status_fail[35:30], status_fail[11:6]})
    );

    iseq_slice u_slice1 (
        .clk             (group_clk[1]),
        .rst             (column_reset[1]),
        .cycle_start     (column_cycle_start[1]),
        .cfg_enable      (slice_cfg_enable[1]),
        .cfg_step_count  (slice_step_count[1]),
        .load_valid      (slice_load_valid[1]),
        .load_mem        (column_load_memory[1]),
        .load_addr       (column_load_address[1]),
        .load_data       (column_load_data[1]),
        .bist_mode       (column_bist_mode[1]),
        .bist_en         (column_bist_enable[1]),
        .bist_we         (column_bist_write[1]),
        .bist_addr       (column_bist_address[1]),
        .bist_background (column_bist_background[1]),
        .bist_invert     (column_bist_invert[1]),
        .bist_compare    (column_bist_compare[1]),
        .bist_clear      (column_bist_clear[1]),
        .bist_fail       (slice_fail[1]),
        .stat_active     (slice_active[1]),
        .stat_done       (slice_done[1]),
        .inst_data       (slice_inst_data[1]),
        .inst_valid      (slice_inst_valid[1]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[1]),
        .scan_in         (chain_in[1]),
        .scan_out        (chain_out[1])
    );

    iseq_bus_register u_bus_register1 (
        .clk         (group_clk[1]),
        .reset       (core_reset),
        .slice_reset (column_reset[1]),
        .slice_data  (slice_inst_data[1]),
        .slice_valid (slice_inst_valid[1]),
        .inst_data   (inst1_data),
        .inst_valid  (inst1_valid)
    );

    iseq_slice u_slice5 (
        .clk             (group_clk[1]),
        .rst             (column_reset[1]),
        .cycle_start     (column_cycle_start[1]),
        .cfg_enable      (slice_cfg_enable[5]),
        .cfg_step_count  (slice_step_count[5]),
        .load_valid      (slice_load_valid[5]),
        .load_mem        (column_load_memory[1]),
        .load_addr       (column_load_address[1]),
        .load_data       (column_load_data[1]),
        .bist_mode       (column_bist_mode[1]),
        .bist_en         (column_bist_enable[1]),
        .bist_we         (column_bist_write[1]),
        .bist_addr       (column_bist_address[1]),
        .bist_background (column_bist_background[1]),
        .bist_invert     (column_bist_invert[1]),
        .bist_compare    (column_bist_compare[1]),
        .bist_clear      (column_bist_clear[1]),
        .bist_fail       (slice_fail[5]),
        .stat_active     (slice_active[5]),
        .stat_done       (slice_done[5]),
        .inst_data       (slice_inst_data[5]),
        .inst_valid      (slice_inst_valid[5]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[1]),
        .scan_in         (chain_in[5]),
        .scan_out        (chain_out[5])
    );

    iseq_bus_register u_bus_register5 (
        .clk         (group_clk[1]),
        .reset       (core_reset),
        .slice_reset (column_reset[1]),
        .slice_data  (slice_inst_data[5]),
        .slice_valid (slice_inst_valid[5]),
        .inst_data   (inst5_data),
        .inst_valid  (inst5_valid)
    );

    // column 2
    iseq_spine u_spine2 (
        .clk                   (group_clk[2]),
        .reset                 (core_reset),
        .cycle_start           (strobe),
        .enable                ({enable_out[6], enable_out[2]}),
        .step_count            ({step_count[6], step_count[2]}),
        .load_valid            ({write_valid[6], write_valid[2]}),
        .load_memory           (write_memory),
        .load_address          (write_address),
        .load_data             (write_data),
        .bist_mode             (bist_mode),
        .bist_enable           (bist_enable),
        .bist_write            (bist_write),
        .bist_address          (bist_address),
        .bist_background       (bist_background),
        .bist_invert           (bist_invert),
        .bist_compare          (bist_compare),
        .bist_clear            (bist_clear),
        .slice_reset           (column_reset[2]),
        .slice_cycle_start     (column_cycle_start[2]),
        .slice_enable          ({slice_cfg_enable[6], slice_cfg_enable[2]}),
        .slice_step_count      ({slice_step_count[6], slice_step_count[2]}),
        .slice_load_valid      ({slice_load_valid[6], slice_load_valid[2]}),
        .slice_load_memory     (column_load_memory[2]),
        .slice_load_address    (column_load_address[2]),
        .slice_load_data       (column_load_data[2]),
        .slice_bist_mode       (column_bist_mode[2]),
        .slice_bist_enable     (column_bist_enable[2]),
        .slice_bist_write      (column_bist_write[2]),
        .slice_bist_address    (column_bist_address[2]),
        .slice_bist_background (column_bist_background[2]),
        .slice_bist_invert     (column_bist_invert[2]),
        .slice_bist_compare    (column_bist_compare[2]),
        .slice_bist_clear      (column_bist_clear[2]),
        .slice_active          ({slice_active[6], slice_active[2]}),
        .slice_done            ({slice_done[6], slice_done[2]}),
        .slice_fail            ({slice_fail[6], slice_fail[2]}),
        .active                ({status_active[6], status_active[2]}),
        .done                  ({status_done[6], status_done[2]}),
        .fail                  ({status_fail[41:36], status_fail[17:12]})
    );

    iseq_slice u_slice2 (
        .clk             (group_clk[2]),
        .rst             (column_reset[2]),
        .cycle_start     (column_cycle_start[2]),
        .cfg_enable      (slice_cfg_enable[2]),
        .cfg_step_count  (slice_step_count[2]),
        .load_valid      (slice_load_valid[2]),
        .load_mem        (column_load_memory[2]),
        .load_addr       (column_load_address[2]),
        .load_data       (column_load_data[2]),
        .bist_mode       (column_bist_mode[2]),
        .bist_en         (column_bist_enable[2]),
        .bist_we         (column_bist_write[2]),
        .bist_addr       (column_bist_address[2]),
        .bist_background (column_bist_background[2]),
        .bist_invert     (column_bist_invert[2]),
        .bist_compare    (column_bist_compare[2]),
        .bist_clear      (column_bist_clear[2]),
        .bist_fail       (slice_fail[2]),
        .stat_active     (slice_active[2]),
        .stat_done       (slice_done[2]),
        .inst_data       (slice_inst_data[2]),
        .inst_valid      (slice_inst_valid[2]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[2]),
        .scan_in         (chain_in[2]),
        .scan_out        (chain_out[2])
    );

    iseq_bus_register u_bus_register2 (
        .clk         (group_clk[2]),
        .reset       (core_reset),
        .slice_reset (column_reset[2]),
        .slice_data  (slice_inst_data[2]),
        .slice_valid (slice_inst_valid[2]),
        .inst_data   (inst2_data),
        .inst_valid  (inst2_valid)
    );

    iseq_slice u_slice6 (
        .clk             (group_clk[2]),
        .rst             (column_reset[2]),
        .cycle_start     (column_cycle_start[2]),
        .cfg_enable      (slice_cfg_enable[6]),
        .cfg_step_count  (slice_step_count[6]),
        .load_valid      (slice_load_valid[6]),
        .load_mem        (column_load_memory[2]),
        .load_addr       (column_load_address[2]),
        .load_data       (column_load_data[2]),
        .bist_mode       (column_bist_mode[2]),
        .bist_en         (column_bist_enable[2]),
        .bist_we         (column_bist_write[2]),
        .bist_addr       (column_bist_address[2]),
        .bist_background (column_bist_background[2]),
        .bist_invert     (column_bist_invert[2]),
        .bist_compare    (column_bist_compare[2]),
        .bist_clear      (column_bist_clear[2]),
        .bist_fail       (slice_fail[6]),
        .stat_active     (slice_active[6]),
        .stat_done       (slice_done[6]),
        .inst_data       (slice_inst_data[6]),
        .inst_valid      (slice_inst_valid[6]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[2]),
        .scan_in         (chain_in[6]),
        .scan_out        (chain_out[6])
    );

    iseq_bus_register u_bus_register6 (
        .clk         (group_clk[2]),
        .reset       (core_reset),
        .slice_reset (column_reset[2]),
        .slice_data  (slice_inst_data[6]),
        .slice_valid (slice_inst_valid[6]),
        .inst_data   (inst6_data),
        .inst_valid  (inst6_valid)
    );

    // column 3
    iseq_spine u_spine3 (
        .clk                   (group_clk[3]),
        .reset                 (core_reset),
        .cycle_start           (strobe),
        .enable                ({enable_out[7], enable_out[3]}),
        .step_count            ({step_count[7], step_count[3]}),
        .load_valid            ({write_valid[7], write_valid[3]}),
        .load_memory           (write_memory),
        .load_address          (write_address),
        .load_data             (write_data),
        .bist_mode             (bist_mode),
        .bist_enable           (bist_enable),
        .bist_write            (bist_write),
        .bist_address          (bist_address),
        .bist_background       (bist_background),
        .bist_invert           (bist_invert),
        .bist_compare          (bist_compare),
        .bist_clear            (bist_clear),
        .slice_reset           (column_reset[3]),
        .slice_cycle_start     (column_cycle_start[3]),
        .slice_enable          ({slice_cfg_enable[7], slice_cfg_enable[3]}),
        .slice_step_count      ({slice_step_count[7], slice_step_count[3]}),
        .slice_load_valid      ({slice_load_valid[7], slice_load_valid[3]}),
        .slice_load_memory     (column_load_memory[3]),
        .slice_load_address    (column_load_address[3]),
        .slice_load_data       (column_load_data[3]),
        .slice_bist_mode       (column_bist_mode[3]),
        .slice_bist_enable     (column_bist_enable[3]),
        .slice_bist_write      (column_bist_write[3]),
        .slice_bist_address    (column_bist_address[3]),
        .slice_bist_background (column_bist_background[3]),
        .slice_bist_invert     (column_bist_invert[3]),
        .slice_bist_compare    (column_bist_compare[3]),
        .slice_bist_clear      (column_bist_clear[3]),
        .slice_active          ({slice_active[7], slice_active[3]}),
        .slice_done            ({slice_done[7], slice_done[3]}),
        .slice_fail            ({slice_fail[7], slice_fail[3]}),
        .active                ({status_active[7], status_active[3]}),
        .done                  ({status_done[7], status_done[3]}),
        .fail                  ({status_fail[47:42], status_fail[23:18]})
    );

    iseq_slice u_slice3 (
        .clk             (group_clk[3]),
        .rst             (column_reset[3]),
        .cycle_start     (column_cycle_start[3]),
        .cfg_enable      (slice_cfg_enable[3]),
        .cfg_step_count  (slice_step_count[3]),
        .load_valid      (slice_load_valid[3]),
        .load_mem        (column_load_memory[3]),
        .load_addr       (column_load_address[3]),
        .load_data       (column_load_data[3]),
        .bist_mode       (column_bist_mode[3]),
        .bist_en         (column_bist_enable[3]),
        .bist_we         (column_bist_write[3]),
        .bist_addr       (column_bist_address[3]),
        .bist_background (column_bist_background[3]),
        .bist_invert     (column_bist_invert[3]),
        .bist_compare    (column_bist_compare[3]),
        .bist_clear      (column_bist_clear[3]),
        .bist_fail       (slice_fail[3]),
        .stat_active     (slice_active[3]),
        .stat_done       (slice_done[3]),
        .inst_data       (slice_inst_data[3]),
        .inst_valid      (slice_inst_valid[3]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[3]),
        .scan_in         (chain_in[3]),
        .scan_out        (chain_out[3])
    );

    iseq_bus_register u_bus_register3 (
        .clk         (group_clk[3]),
        .reset       (core_reset),
        .slice_reset (column_reset[3]),
        .slice_data  (slice_inst_data[3]),
        .slice_valid (slice_inst_valid[3]),
        .inst_data   (inst3_data),
        .inst_valid  (inst3_valid)
    );

    iseq_slice u_slice7 (
        .clk             (group_clk[3]),
        .rst             (column_reset[3]),
        .cycle_start     (column_cycle_start[3]),
        .cfg_enable      (slice_cfg_enable[7]),
        .cfg_step_count  (slice_step_count[7]),
        .load_valid      (slice_load_valid[7]),
        .load_mem        (column_load_memory[3]),
        .load_addr       (column_load_address[3]),
        .load_data       (column_load_data[3]),
        .bist_mode       (column_bist_mode[3]),
        .bist_en         (column_bist_enable[3]),
        .bist_we         (column_bist_write[3]),
        .bist_addr       (column_bist_address[3]),
        .bist_background (column_bist_background[3]),
        .bist_invert     (column_bist_invert[3]),
        .bist_compare    (column_bist_compare[3]),
        .bist_clear      (column_bist_clear[3]),
        .bist_fail       (slice_fail[7]),
        .stat_active     (slice_active[7]),
        .stat_done       (slice_done[7]),
        .inst_data       (slice_inst_data[7]),
        .inst_valid      (slice_inst_valid[7]),
        .test_mode       (test_mode),
        .scan_enable     (group_scan_enable[3]),
        .scan_in         (chain_in[7]),
        .scan_out        (chain_out[7])
    );

    iseq_bus_register u_bus_register7 (
        .clk         (group_clk[3]),
        .reset       (core_reset),
        .slice_reset (column_reset[3]),
        .slice_data  (slice_inst_data[7]),
        .slice_valid (slice_inst_valid[7]),
        .inst_data   (inst7_data),
        .inst_valid  (inst7_valid)
    );

    // ========================================================================
    // Scan chains
    // ========================================================================

    // Chain k runs through slices 0, 4, 1, 5, 2, 6, 3 and 7. Each crossing to
    // the next group passes a latch that holds the bit while the launching
    // group's clock is high. The flow stitches the top's own flops of group g
    // in front of slice g's scan isolation cells.
    logic [7:0] lockup_out0;
    logic [7:0] lockup_out1;
    logic [7:0] lockup_out2;

    iseq_lockup #(.WIDTH(8)) u_lockup_group0 (
        .clk      (group_clk[0]),
        .data_in  (chain_out[4]),
        .data_out (lockup_out0)
    );

    iseq_lockup #(.WIDTH(8)) u_lockup_group1 (
        .clk      (group_clk[1]),
        .data_in  (chain_out[5]),
        .data_out (lockup_out1)
    );

    iseq_lockup #(.WIDTH(8)) u_lockup_group2 (
        .clk      (group_clk[2]),
        .data_in  (chain_out[6]),
        .data_out (lockup_out2)
    );

    // Each group's chains enter its first slice through an AND cell that
    // holds them low outside the test modes, as scan_out is held. In mission
    // mode the scan_in pins and the top's group flops, which the flow
    // stitches in front of these cells, then do not toggle a slice's scan
    // path, and each slice's scan inputs keep the value the RTL gives them.
    logic [3:0][7:0] group_scan_source;

    assign group_scan_source[0] = scan_in;
    assign group_scan_source[1] = lockup_out0;
    assign group_scan_source[2] = lockup_out1;
    assign group_scan_source[3] = lockup_out2;

    for (genvar group = 0; group < 4; group++) begin : g_scan_isolate
        for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
            AND2x2_ASAP7_75t_L u_cell (
                .A (group_scan_source[group][bit_index]),
                .B (test_mode),
                .Y (chain_in[group][bit_index])
            );
        end
    end

    assign chain_in[4] = chain_out[0];
    assign chain_in[5] = chain_out[1];
    assign chain_in[6] = chain_out[2];
    assign chain_in[7] = chain_out[3];

    assign scan_out = chain_out[7] & {8{test_mode}};

endmodule
