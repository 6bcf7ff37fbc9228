// ============================================================================
// iseq_slice.sv : slice partition, one compressed instruction stream
// ============================================================================

module iseq_slice #(
    parameter int BUFFER_BITS = 384
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         cycle_start,
    input  logic         cfg_enable,
    input  logic [15:0]  cfg_step_count,
    input  logic         load_valid,
    input  logic [2:0]   load_mem,
    input  logic [8:0]   load_addr,
    input  logic [63:0]  load_data,
    input  logic         bist_mode,
    input  logic         bist_en,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [1:0]   bist_background,
    input  logic         bist_invert,
    input  logic         bist_compare,
    input  logic         bist_clear,
    output logic [5:0]   bist_fail,
    output logic         stat_active,
    output logic         stat_done,
    output logic [255:0] inst_data,
    output logic         inst_valid,
    input  logic         test_mode,
    input  logic         scan_enable,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    localparam int SLOTS = BUFFER_BITS / 64;

    // scan is stitched after placement
    assign scan_out = '0;

    // ========================================================================
    // Input registers
    // ========================================================================

    // The reset arrives from a spine register and reaches every flop of the
    // slice, so it is registered here like every other input.
    logic reset;

    always_ff @(posedge clk) begin
        reset <= rst;
    end

    logic        cycle_start_q;
    logic        cfg_enable_q;
    logic [15:0] cfg_step_count_q;
    logic        load_valid_q;
    logic [2:0]  load_mem_q;
    logic [8:0]  load_addr_q;
    logic [63:0] load_data_q;
    logic        bist_mode_q;
    logic        bist_en_q;
    logic        bist_we_q;
    logic [7:0]  bist_addr_q;
    logic [1:0]  bist_background_q;
    logic        bist_invert_q;
    logic        bist_compare_q;
    logic        bist_clear_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            cycle_start_q <= 1'b0;
            cfg_enable_q  <= 1'b0;
            load_valid_q  <= 1'b0;
            bist_mode_q   <= 1'b0;
            bist_en_q     <= 1'b0;
        end else begin
            cycle_start_q <= cycle_start;
            cfg_enable_q  <= cfg_enable;
            load_valid_q  <= load_valid;
            bist_mode_q   <= bist_mode;
            bist_en_q     <= bist_en;
        end
    end

    always_ff @(posedge clk) begin
        cfg_step_count_q  <= cfg_step_count;
        load_mem_q        <= load_mem;
        load_addr_q       <= load_addr;
        load_data_q       <= load_data;
        bist_we_q         <= bist_we;
        bist_addr_q       <= bist_addr;
        bist_background_q <= bist_background;
        bist_invert_q     <= bist_invert;
        bist_compare_q    <= bist_compare;
        bist_clear_q      <= bist_clear;
    end

    // ========================================================================
    // Stream control
    // ========================================================================

    logic        enabled;
    logic        restart;
    logic        flush;
    logic        go;
    logic [15:0] steps_left;
    logic        step_done;
    logic        inst_final;

    // Memory BIST owns the macros, so the slice streams only outside it.
    assign enabled = cfg_enable_q & ~bist_mode_q;
    assign restart = cycle_start_q & enabled;
    assign flush   = restart | ~enabled;
    assign go      = (steps_left != 16'd0) & ~flush;

    always_ff @(posedge clk) begin
        if (reset) begin
            steps_left <= '0;
        end else if (restart) begin
            steps_left <= cfg_step_count_q;
        end else if (!enabled) begin
            steps_left <= '0;
        end else if (step_done) begin
            steps_left <= steps_left - 16'd1;
        end
    end

    // status
    always_ff @(posedge clk) begin
        if (reset) begin
            stat_active <= 1'b0;
            stat_done   <= 1'b0;
        end else if (restart) begin
            stat_active <= cfg_step_count_q != 16'd0;
            stat_done   <= cfg_step_count_q == 16'd0;
        end else if (!enabled) begin
            stat_active <= 1'b0;
        end else if (inst_final) begin
            stat_active <= 1'b0;
            stat_done   <= 1'b1;
        end
    end

    // ========================================================================
    // Load writes
    // ========================================================================

    logic       stream_write;
    logic       write_a;
    logic       write_b;
    logic       head_write;
    logic [3:0] codebook_write;

    assign stream_write = load_valid_q & (load_mem_q == 3'd4);
    assign write_a      = stream_write & ~load_addr_q[0];
    assign write_b      = stream_write & load_addr_q[0];
    assign head_write   = stream_write & (load_addr_q < 9'(SLOTS));

    for (genvar segment = 0; segment < 4; segment++) begin : g_codebook_write
        assign codebook_write[segment] = load_valid_q & (load_mem_q == 3'(segment));
    end

    // ========================================================================
    // Fetch, pointer and window
    // ========================================================================

    logic         read_a;
    logic         read_b;
    logic [7:0]   address_a;
    logic [7:0]   address_b;
    logic [63:0]  data_a;
    logic [63:0]  data_b;
    logic [127:0] window;
    logic         window_valid;
    logic [1:0]   window_portion;
    logic         window_last;
    logic         window_final;

    iseq_fetch #(
        .BUFFER_BITS (BUFFER_BITS)
    ) u_fetch (
        .clk            (clk),
        .rst            (reset),
        .restart        (restart),
        .go             (go),
        .final_step     (steps_left == 16'd1),
        .head_write     (head_write),
        .head_word      (load_addr_q[2:0]),
        .head_data      (load_data_q),
        .read_a         (read_a),
        .address_a      (address_a),
        .data_a         (data_a),
        .read_b         (read_b),
        .address_b      (address_b),
        .data_b         (data_b),
        .step_done      (step_done),
        .window         (window),
        .window_valid   (window_valid),
        .window_portion (window_portion),
        .window_last    (window_last),
        .window_final   (window_final)
    );

    // ========================================================================
    // Aligner
    // ========================================================================

    logic             codeword_valid;
    logic             codeword_final;
    logic [7:0]       classes;
    logic [3:0][7:0]  address;
    logic [3:0][63:0] literal;

    iseq_aligner u_aligner (
        .clk            (clk),
        .rst            (reset),
        .flush          (flush),
        .window         (window),
        .window_valid   (window_valid),
        .window_portion (window_portion),
        .window_last    (window_last),
        .window_final   (window_final),
        .codeword_valid (codeword_valid),
        .codeword_final (codeword_final),
        .classes        (classes),
        .address        (address),
        .literal        (literal)
    );

    // ========================================================================
    // Segment decoders
    // ========================================================================

    logic [3:0]       codebook_read;
    logic [3:0][7:0]  codebook_address;
    logic [3:0][63:0] codebook_data;

    iseq_decoder u_decoder (
        .clk              (clk),
        .rst              (reset),
        .restart          (restart),
        .flush            (flush),
        .codeword_valid   (codeword_valid),
        .codeword_final   (codeword_final),
        .classes          (classes),
        .address          (address),
        .literal          (literal),
        .codebook_read    (codebook_read),
        .codebook_address (codebook_address),
        .codebook_data    (codebook_data),
        .inst_data        (inst_data),
        .inst_valid       (inst_valid),
        .inst_final       (inst_final)
    );

    // ========================================================================
    // SRAMs
    // ========================================================================

    iseq_sram u_stream_a (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .enable          (read_a | write_a),
        .write           (write_a),
        .address         (write_a ? load_addr_q[8:1] : address_a),
        .write_data      (load_data_q),
        .read_data       (data_a),
        .bist_mode       (bist_mode_q),
        .bist_enable     (bist_en_q),
        .bist_write      (bist_we_q),
        .bist_address    (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .bist_compare    (bist_compare_q),
        .bist_clear      (bist_clear_q),
        .bist_fail       (bist_fail[0])
    );

    iseq_sram u_stream_b (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .enable          (read_b | write_b),
        .write           (write_b),
        .address         (write_b ? load_addr_q[8:1] : address_b),
        .write_data      (load_data_q),
        .read_data       (data_b),
        .bist_mode       (bist_mode_q),
        .bist_enable     (bist_en_q),
        .bist_write      (bist_we_q),
        .bist_address    (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .bist_compare    (bist_compare_q),
        .bist_clear      (bist_clear_q),
        .bist_fail       (bist_fail[1])
    );

    iseq_sram u_codebook0 (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .enable          (codebook_read[0] | codebook_write[0]),
        .write           (codebook_write[0]),
        .address         (codebook_write[0] ? load_addr_q[7:0] : codebook_address[0]),
        .write_data      (load_data_q),
        .read_data       (codebook_data[0]),
        .bist_mode       (bist_mode_q),
        .bist_enable     (bist_en_q),
        .bist_write      (bist_we_q),
        .bist_address    (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .bist_compare    (bist_compare_q),
        .bist_clear      (bist_clear_q),
        .bist_fail       (bist_fail[2])
    );

    iseq_sram u_codebook1 (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .enable          (codebook_read[1] | codebook_write[1]),
        .write           (codebook_write[1]),
        .address         (codebook_write[1] ? load_addr_q[7:0] : codebook_address[1]),
        .write_data      (load_data_q),
        .read_data       (codebook_data[1]),
        .bist_mode       (bist_mode_q),
        .bist_enable     (bist_en_q),
        .bist_write      (bist_we_q),
        .bist_address    (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .bist_compare    (bist_compare_q),
        .bist_clear      (bist_clear_q),
        .bist_fail       (bist_fail[3])
    );

    iseq_sram u_codebook2 (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .enable          (codebook_read[2] | codebook_write[2]),
        .write           (codebook_write[2]),
        .address         (codebook_write[2] ? load_addr_q[7:0] : codebook_address[2]),
        .write_data      (load_data_q),
        .read_data       (codebook_data[2]),
        .bist_mode       (bist_mode_q),
        .bist_enable     (bist_en_q),
        .bist_write      (bist_we_q),
        .bist_address    (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .bist_compare    (bist_compare_q),
        .bist_clear      (bist_clear_q),
        .bist_fail       (bist_fail[4])
    );

    iseq_sram u_codebook3 (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable),
        .enable          (codebook_read[3] | codebook_write[3]),
        .write           (codebook_write[3]),
        .address         (codebook_write[3] ? load_addr_q[7:0] : codebook_address[3]),
        .write_data      (load_data_q),
        .read_data       (codebook_data[3]),
        .bist_mode       (bist_mode_q),
        .bist_enable     (bist_en_q),
        .bist_write      (bist_we_q),
        .bist_address    (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .bist_compare    (bist_compare_q),
        .bist_clear      (bist_clear_q),
        .bist_fail       (bist_fail[5])
    );

endmodule
