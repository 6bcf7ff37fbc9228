// ============================================================================
// iseq_aligner.sv : step gathering and codeword extraction
// ============================================================================

module iseq_aligner
    import iseq_stream_pkg::*;
(
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,

    // window at the pointer
    input  logic [127:0]     window,
    input  logic             window_valid,
    input  logic [1:0]       window_portion,
    input  logic             window_last,
    input  logic             window_final,

    // codewords of one step
    output logic             codeword_valid,
    output logic             codeword_final,
    output logic [7:0]       classes,
    output logic [3:0][7:0]  address,
    output logic [3:0][63:0] literal
);

    localparam int STEP_BITS = 264;

    // earlier portions of a long step
    logic [127:0] step_low;
    logic [127:0] step_high;

    always_ff @(posedge clk) begin
        if (window_valid && !window_last && window_portion == 2'd0) begin
            step_low <= window;
        end
        if (window_valid && !window_last && window_portion == 2'd1) begin
            step_high <= window;
        end
    end

    logic [STEP_BITS-1:0] step;

    assign step[127:0]   = (window_portion == 2'd0) ? window : step_low;
    assign step[255:128] = (window_portion == 2'd1) ? window : step_high;
    assign step[263:256] = window[7:0];

    // codeword offsets
    // Segment s starts 8 bits plus the codeword bits of segments 0 to s-1
    // after the step start, so each segment has only a few possible offsets.
    function automatic int prefix_offset(input int segment, input int prefix);
        int offset;
        offset = 8;
        for (int k = 0; k < segment; k++) begin
            offset = offset + codeword_bits(2'((prefix >> (2 * k)) & 3));
        end
        return offset;
    endfunction

    logic [7:0] header;

    assign header = step[7:0];

    always_ff @(posedge clk) begin
        classes        <= header;
        codeword_final <= window_final;
    end

    for (genvar segment = 0; segment < 4; segment++) begin : g_segment
        localparam logic [7:0] PREFIX_MASK = 8'((1 << (2 * segment)) - 1);

        logic [STEP_BITS-1:0] offset_hit;
        logic [63:0]          codeword;

        always_comb begin
            offset_hit = '0;
            for (int prefix = 0; prefix < (1 << (2 * segment)); prefix++) begin
                if ((header & PREFIX_MASK) == 8'(prefix)) begin
                    offset_hit[prefix_offset(segment, prefix)] = 1'b1;
                end
            end
        end

        always_comb begin
            codeword = '0;
            for (int offset = 8; offset <= STEP_BITS - 64; offset += 2) begin
                codeword = codeword | ({64{offset_hit[offset]}} & step[offset +: 64]);
            end
        end

        // codebook address, long class offset added
        always_ff @(posedge clk) begin
            literal[segment] <= codeword;
            if (header[2*segment +: 2] == CLASS_LONG) begin
                address[segment] <= codeword[7:0] + 8'd64;
            end else begin
                address[segment] <= {2'b00, codeword[5:0]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            codeword_valid <= 1'b0;
        end else begin
            codeword_valid <= window_valid & window_last & ~flush;
        end
    end

endmodule
