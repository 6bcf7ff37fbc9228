// ============================================================================
// iseq_stream_pkg.sv : codeword classes and step length
// ============================================================================

package iseq_stream_pkg;

    // codeword classes
    localparam logic [1:0] CLASS_SHORT   = 2'b00;
    localparam logic [1:0] CLASS_LONG    = 2'b01;
    localparam logic [1:0] CLASS_LITERAL = 2'b10;
    localparam logic [1:0] CLASS_REPEAT  = 2'b11;

    // longest portion of a step taken in one cycle
    localparam int PORTION_NIBBLES = 32;

    function automatic int codeword_bits(input logic [1:0] class_code);
        case (class_code)
            CLASS_SHORT:   return 6;
            CLASS_LONG:    return 8;
            CLASS_LITERAL: return 64;
            default:       return 0;
        endcase
    endfunction

    // header plus codewords, rounded up to whole nibbles
    function automatic logic [6:0] step_nibbles(input logic [7:0] header);
        int bits;
        bits = 8;
        for (int segment = 0; segment < 4; segment++) begin
            bits = bits + codeword_bits(header[2*segment +: 2]);
        end
        return 7'((bits + 3) / 4);
    endfunction

    // literals among the two classes of a header nibble
    function automatic logic [1:0] nibble_literals(input logic [3:0] nibble);
        return 2'(nibble[1:0] == CLASS_LITERAL) + 2'(nibble[3:2] == CLASS_LITERAL);
    endfunction

    // index codeword bits of the two classes of a header nibble
    function automatic logic [4:0] nibble_index_bits(input logic [3:0] nibble);
        int bits;
        bits = 0;
        for (int half = 0; half < 2; half++) begin
            if (nibble[2*half +: 2] != CLASS_LITERAL) begin
                bits = bits + codeword_bits(nibble[2*half +: 2]);
            end
        end
        return 5'(bits);
    endfunction

endpackage
