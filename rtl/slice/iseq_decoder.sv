// ============================================================================
// iseq_decoder.sv : codebook lookup and instruction register
// ============================================================================

module iseq_decoder
    import iseq_stream_pkg::*;
(
    input  logic             clk,
    input  logic             rst,
    input  logic             restart,
    input  logic             flush,

    // codewords of one step
    input  logic             codeword_valid,
    input  logic             codeword_final,
    input  logic [7:0]       classes,
    input  logic [3:0][7:0]  address,
    input  logic [3:0][63:0] literal,

    // codebook SRAMs
    output logic [3:0]       codebook_read,
    output logic [3:0][7:0]  codebook_address,
    input  logic [3:0][63:0] codebook_data,

    // instruction
    output logic [255:0]     inst_data,
    output logic             inst_valid,
    output logic             inst_final
);

    // codebook read
    for (genvar segment = 0; segment < 4; segment++) begin : g_lookup
        assign codebook_read[segment]    = codeword_valid & ~classes[2*segment+1];
        assign codebook_address[segment] = address[segment];
    end

    // class and literal aligned with the read data
    logic             lookup_valid;
    logic             lookup_final;
    logic [7:0]       lookup_classes;
    logic [3:0][63:0] lookup_literal;

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= codeword_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        lookup_final   <= codeword_final;
        lookup_classes <= classes;
        lookup_literal <= literal;
    end

    // instruction register
    // A repeat keeps the segment's value, and a strobe clears every segment.
    for (genvar segment = 0; segment < 4; segment++) begin : g_segment
        logic [1:0] class_code;

        assign class_code = lookup_classes[2*segment +: 2];

        always_ff @(posedge clk) begin
            if (restart) begin
                inst_data[64*segment +: 64] <= '0;
            end else if (lookup_valid && class_code == CLASS_LITERAL) begin
                inst_data[64*segment +: 64] <= lookup_literal[segment];
            end else if (lookup_valid && class_code != CLASS_REPEAT) begin
                inst_data[64*segment +: 64] <= codebook_data[segment];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            inst_valid <= 1'b0;
        end else begin
            inst_valid <= lookup_valid & ~flush;
        end
    end

    assign inst_final = lookup_valid & lookup_final & ~flush;

endmodule
