// ============================================================================
// iseq_pointer.sv : nibble pointer and one-hot step select
// ============================================================================

module iseq_pointer
    import iseq_stream_pkg::*;
#(
    parameter int BUFFER_BITS = 320
) (
    input  logic                   clk,
    input  logic                   restart,
    input  logic                   go,
    input  logic [BUFFER_BITS-1:0] buffer,
    input  logic [7:0]             step_header,
    output logic [6:0]             position,
    output logic [1:0]             portion,
    output logic                   step_last,
    output logic                   frees_one,
    output logic                   frees_two
);

    localparam int POSITIONS = BUFFER_BITS / 4;

    // nibbles taken by the first portion of some step
    function automatic logic [PORTION_NIBBLES:0] first_advances();
        logic [PORTION_NIBBLES:0] found;
        int                       length;
        found = '0;
        for (int header = 0; header < 256; header++) begin
            length = int'(step_nibbles(8'(header)));
            found[(length > PORTION_NIBBLES) ? PORTION_NIBBLES : length] = 1'b1;
        end
        return found;
    endfunction

    // nibbles taken by a later portion of some step
    function automatic logic [PORTION_NIBBLES:0] later_advances();
        logic [PORTION_NIBBLES:0] found;
        int                       length;
        found = '0;
        for (int header = 0; header < 256; header++) begin
            length = int'(step_nibbles(8'(header)));
            for (int taken = PORTION_NIBBLES; taken < length; taken += PORTION_NIBBLES) begin
                found[(length - taken > PORTION_NIBBLES) ? PORTION_NIBBLES : length - taken] = 1'b1;
            end
        end
        return found;
    endfunction

    localparam logic [PORTION_NIBBLES:0] FIRST_ADVANCES = first_advances();
    localparam logic [PORTION_NIBBLES:0] LATER_ADVANCES = later_advances();

    logic [POSITIONS-1:0] pointer;
    logic                 continuing;

    assign continuing = portion != 2'd0;

    // binary position
    always_comb begin
        position = '0;
        for (int i = 0; i < POSITIONS; i++) begin
            position = position | ({7{pointer[i]}} & 7'(i));
        end
    end

    // ========================================================================
    // Step at every position
    // ========================================================================

    // Each nibble is decoded once and shared by the two headers that hold it.
    logic [1:0] nibble_literal_count [POSITIONS];
    logic [4:0] nibble_index_count   [POSITIONS];

    for (genvar n = 0; n < POSITIONS; n++) begin : g_nibble
        assign nibble_literal_count[n] = nibble_literals(buffer[4*n +: 4]);
        assign nibble_index_count[n]   = nibble_index_bits(buffer[4*n +: 4]);
    end

    logic [PORTION_NIBBLES:0] position_moves [POSITIONS];
    logic [POSITIONS-1:0]     position_long;
    logic [POSITIONS-1:0]     position_frees_one;
    logic [POSITIONS-1:0]     position_frees_two;

    for (genvar i = 0; i < POSITIONS; i++) begin : g_position
        localparam int OFFSET = i % 16;
        localparam int UPPER  = (i + 1) % POSITIONS;

        logic [2:0] literals;
        logic [5:0] index_bits;
        logic [3:0] index_nibbles;
        logic [8:0] index_select;
        logic [5:0] taken;

        assign literals      = 3'(nibble_literal_count[i]) + 3'(nibble_literal_count[UPPER]);
        assign index_bits    = 6'(nibble_index_count[i]) + 6'(nibble_index_count[UPPER]);
        assign index_nibbles = 4'((index_bits + 6'd3) >> 2);
        assign index_select  = 9'd1 << index_nibbles;

        // a step of two or more literals takes a whole first portion
        assign taken = (literals >= 3'd2) ? 6'(PORTION_NIBBLES)
                     : (literals == 3'd1) ? 6'd18 + 6'(index_nibbles)
                     : 6'd2 + 6'(index_nibbles);

        // nibbles taken, one-hot, with a 2-nibble header and 16 per literal
        always_comb begin
            position_moves[i] = '0;
            position_moves[i][PORTION_NIBBLES] = literals >= 3'd2;
            for (int index = 0; index <= 8; index++) begin
                position_moves[i][2 + index]  = (literals == 3'd0) & index_select[index];
                position_moves[i][18 + index] = (literals == 3'd1) & index_select[index];
            end
        end

        assign position_long[i]      = literals >= 3'd2;
        assign position_frees_one[i] = taken >= 6'(16 - OFFSET);
        assign position_frees_two[i] = taken >= 6'(32 - OFFSET);
    end

    // ========================================================================
    // Next pointer
    // ========================================================================

    // The next pointer is gathered at each position from the positions that
    // can step onto it, so no select over all positions lies in the loop.
    logic [POSITIONS-1:0] header_next;

    always_comb begin
        header_next = '0;
        for (int taken = 1; taken <= PORTION_NIBBLES; taken++) begin
            if (FIRST_ADVANCES[taken]) begin
                for (int j = 0; j < POSITIONS; j++) begin
                    header_next[j] = header_next[j]
                                   | (pointer[(j + POSITIONS - taken) % POSITIONS]
                                      & position_moves[(j + POSITIONS - taken) % POSITIONS][taken]);
                end
            end
        end
    end

    // later portions of a long step
    // During the second portion the step's header is in the window register.
    // Only a step of four literals has a third portion, of 2 nibbles.
    logic [6:0]           header_length;
    logic [6:0]           continue_remaining;
    logic [5:0]           continue_taken;
    logic [5:0]           continue_reach;
    logic                 continue_last;
    logic [POSITIONS-1:0] continue_next;

    assign header_length      = step_nibbles(step_header);
    assign continue_remaining = (portion == 2'd1) ? header_length - 7'(PORTION_NIBBLES) : 7'd2;
    assign continue_last      = continue_remaining <= 7'(PORTION_NIBBLES);
    assign continue_taken     = continue_last ? continue_remaining[5:0] : 6'(PORTION_NIBBLES);
    assign continue_reach     = {2'b00, position[3:0]} + continue_taken;

    always_comb begin
        continue_next = '0;
        for (int taken = 1; taken <= PORTION_NIBBLES; taken++) begin
            if (LATER_ADVANCES[taken]) begin
                for (int j = 0; j < POSITIONS; j++) begin
                    continue_next[j] = continue_next[j]
                                     | (pointer[(j + POSITIONS - taken) % POSITIONS] & (continue_taken == 6'(taken)));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            pointer <= POSITIONS'(1);
        end else if (go && continuing) begin
            pointer <= continue_next;
        end else if (go) begin
            pointer <= header_next;
        end
    end

    // ========================================================================
    // Step progress and freed slots
    // ========================================================================

    logic header_long;
    logic header_frees_one;
    logic header_frees_two;

    assign header_long      = |(pointer & position_long);
    assign header_frees_one = |(pointer & position_frees_one);
    assign header_frees_two = |(pointer & position_frees_two);

    assign step_last = continuing ? continue_last : ~header_long;
    assign frees_one = go & (continuing ? (continue_reach >= 6'd16) : header_frees_one);
    assign frees_two = go & (continuing ? (continue_reach >= 6'd32) : header_frees_two);

    always_ff @(posedge clk) begin
        if (restart) begin
            portion <= '0;
        end else if (go) begin
            portion <= step_last ? 2'd0 : portion + 2'd1;
        end
    end

endmodule
