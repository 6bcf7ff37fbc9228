// ============================================================================
// iseq_fetch.sv : circular buffer, refill, head register and window
// ============================================================================

module iseq_fetch #(
    parameter  int BUFFER_BITS = 320,
    localparam int SLOTS       = BUFFER_BITS / 64
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         restart,
    input  logic         go,
    input  logic         final_step,

    // head register writes
    input  logic         head_write,
    input  logic [2:0]   head_word,
    input  logic [63:0]  head_data,

    // stream SRAMs
    output logic         read_a,
    output logic [7:0]   address_a,
    input  logic [63:0]  data_a,
    output logic         read_b,
    output logic [7:0]   address_b,
    input  logic [63:0]  data_b,

    // step progress
    output logic         step_done,

    // window at the pointer
    output logic [127:0] window,
    output logic         window_valid,
    output logic [1:0]   window_portion,
    output logic         window_last,
    output logic         window_final
);

    // first stream word after the head
    localparam int         FIRST_WORD      = SLOTS;
    localparam logic       FIRST_PARITY    = 1'(FIRST_WORD % 2);
    localparam logic [7:0] FIRST_ADDRESS_A = 8'((FIRST_WORD + 1) / 2);
    localparam logic [7:0] FIRST_ADDRESS_B = 8'(FIRST_WORD / 2);

    function automatic logic [2:0] next_slot(input logic [2:0] slot);
        return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
    endfunction

    logic [63:0]            buffer [SLOTS];
    logic [63:0]            head   [SLOTS];
    logic [BUFFER_BITS-1:0] buffer_bits;
    logic                   fetch_parity;
    logic                   pending_a;
    logic                   pending_b;
    logic [2:0]             pending_slot_a;
    logic [2:0]             pending_slot_b;

    for (genvar s = 0; s < SLOTS; s++) begin : g_flatten
        assign buffer_bits[64*s +: 64] = buffer[s];
    end

    // pointer loop
    // No step portion waits for data, so the pointer advances in every cycle
    // with steps left. The data present in a cycle reaches at least
    // SLOTS * 64 - 60 bits past the pointer of the cycle before, which covers
    // the two portions of up to 128 bits taken since then when SLOTS is 5 or
    // more.
    logic [6:0] position;
    logic [1:0] portion;
    logic       step_last;
    logic       frees_one;
    logic       frees_two;

    iseq_pointer #(
        .BUFFER_BITS (BUFFER_BITS)
    ) u_pointer (
        .clk          (clk),
        .restart      (restart),
        .go           (go),
        .buffer       (buffer_bits),
        .step_header  (window[7:0]),
        .position     (position),
        .portion      (portion),
        .step_last    (step_last),
        .frees_one    (frees_one),
        .frees_two    (frees_two)
    );

    assign step_done = go & step_last;

    // refill reads
    // The strobe fills every slot, and each slot that a step frees is read
    // again in the same cycle with the word SLOTS words ahead, so no slot is
    // ever empty. Words f and f+1 always lie in different SRAMs.
    logic [2:0] current_slot;
    logic [2:0] following_slot;
    logic [2:0] slot_a;
    logic [2:0] slot_b;

    assign current_slot   = position[6:4];
    assign following_slot = next_slot(current_slot);
    assign read_a         = fetch_parity ? frees_two : frees_one;
    assign read_b         = fetch_parity ? frees_one : frees_two;
    assign slot_a         = fetch_parity ? following_slot : current_slot;
    assign slot_b         = fetch_parity ? current_slot : following_slot;

    // fetch state
    always_ff @(posedge clk) begin
        if (restart) begin
            fetch_parity <= FIRST_PARITY;
            address_a    <= FIRST_ADDRESS_A;
            address_b    <= FIRST_ADDRESS_B;
        end else begin
            if (frees_one && !frees_two) begin
                fetch_parity <= ~fetch_parity;
            end

            if (read_a) begin
                address_a <= address_a + 8'd1;
            end

            if (read_b) begin
                address_b <= address_b + 8'd1;
            end
        end
    end

    // reads in flight
    always_ff @(posedge clk) begin
        pending_a      <= read_a;
        pending_b      <= read_b;
        pending_slot_a <= slot_a;
        pending_slot_b <= slot_b;
    end

    // buffer and head slots
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic arrive_a;
        logic arrive_b;

        assign arrive_a = pending_a & (pending_slot_a == 3'(s));
        assign arrive_b = pending_b & (pending_slot_b == 3'(s));

        // A strobe discards the reads in flight.
        always_ff @(posedge clk) begin
            if (restart) begin
                buffer[s] <= head[s];
            end else if (arrive_a) begin
                buffer[s] <= data_a;
            end else if (arrive_b) begin
                buffer[s] <= data_b;
            end
        end

        always_ff @(posedge clk) begin
            if (head_write && head_word == 3'(s)) begin
                head[s] <= head_data;
            end
        end
    end

    // window rotation
    logic [191:0] span;

    always_comb begin
        span = '0;
        for (int s = 0; s < SLOTS; s++) begin
            span = span | ({192{current_slot == 3'(s)}} & {buffer[(s + 2) % SLOTS], buffer[(s + 1) % SLOTS], buffer[s]});
        end
    end

    always_ff @(posedge clk) begin
        window         <= span[4*position[3:0] +: 128];
        window_portion <= portion;
        window_last    <= step_last;
        window_final   <= step_last & final_step;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= go;
        end
    end

endmodule
