// ============================================================================
// iseq_loader.sv : load stream parser and slice write issue
// ============================================================================

module iseq_loader (
    input  logic        clk,
    input  logic        reset,
    input  logic        released,
    input  logic        mbist_mode,
    input  logic [7:0]  slice_enable,

    // load stream
    input  logic        load_valid,
    input  logic [63:0] load_data,
    output logic        load_ready,

    // towards the spine registers
    output logic [7:0]  write_valid,
    output logic [2:0]  write_memory,
    output logic [8:0]  write_address,
    output logic [63:0] write_data,
    output logic [7:0]  enable_out,

    // status
    output logic        load_wait,
    output logic        load_busy
);

    localparam logic [2:0] MEMORY_STREAM = 3'd4;

    // record state
    logic        ready_q;
    logic [9:0]  remaining;
    logic        in_record;
    logic        last_word;
    logic [2:0]  record_slice;
    logic [2:0]  record_memory;
    logic [8:0]  record_address;

    // accepted word, one per cycle
    logic        pending_valid;
    logic [2:0]  pending_slice;
    logic [2:0]  pending_memory;
    logic [8:0]  pending_address;
    logic [63:0] pending_data;

    logic        accept;
    logic        take_header;
    logic        take_data;
    logic        record_writes;
    logic [2:0]  header_slice;
    logic [2:0]  header_memory;
    logic [8:0]  header_address;
    logic [9:0]  header_count;
    logic        address_carry;
    logic [8:0]  incremented_address;
    logic        next_idle;
    logic        next_enabled;
    logic [7:0]  ready_for_slice;

    // header fields
    assign header_slice   = load_data[2:0];
    assign header_memory  = load_data[10:8];
    assign header_address = {load_data[24] & (header_memory == MEMORY_STREAM), load_data[23:16]};
    assign header_count   = load_data[41:32];

    assign accept        = load_valid & ready_q;
    assign take_header   = accept & ~in_record;
    assign take_data     = accept & in_record;
    assign record_writes = record_memory <= MEMORY_STREAM;

    // stream addresses wrap at 512 words, codebook addresses at 256
    assign address_carry       = &record_address[7:0] & (record_memory == MEMORY_STREAM);
    assign incremented_address = {record_address[8] ^ address_carry, record_address[7:0] + 8'd1};

    // state after this edge
    always_comb begin
        if (take_header) begin
            next_idle    = header_count == '0;
            next_enabled = slice_enable[header_slice];
        end else if (take_data) begin
            next_idle    = last_word;
            next_enabled = slice_enable[record_slice];
        end else begin
            next_idle    = ~in_record;
            next_enabled = slice_enable[record_slice];
        end
    end

    // Ready is decided a cycle ahead, from the header at the pins, so that
    // no data word of a record for an enabled slice is taken. The record's
    // state is kept in flags, so that little logic follows the pins.
    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q   <= ~mbist_mode;
            in_record <= 1'b0;
            last_word <= 1'b0;
        end else begin
            ready_q <= ~mbist_mode & (next_idle | ~next_enabled);
            if (take_header) begin
                in_record <= header_count != '0;
                last_word <= header_count == 10'd1;
            end else if (take_data) begin
                in_record <= ~last_word;
                last_word <= remaining == 10'd2;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_header) begin
            remaining <= header_count;
        end else if (take_data) begin
            remaining <= remaining - 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_header) begin
            record_slice   <= header_slice;
            record_memory  <= header_memory;
            record_address <= header_address;
        end else if (take_data) begin
            record_address <= incremented_address;
        end
    end

    // accepted data word, dropped for memories 5 to 7
    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= take_data & record_writes;
        end
    end

    always_ff @(posedge clk) begin
        pending_slice   <= record_slice;
        pending_memory  <= record_memory;
        pending_address <= record_address;
        pending_data    <= load_data;
    end

    // A word already taken for a slice that software has just enabled still
    // goes out, and the slice's enable rises only after it. The enable and
    // the write then pass the same registers to the slice.
    always_comb begin
        for (int slice = 0; slice < 8; slice++) begin
            write_valid[slice]     = pending_valid & (pending_slice == 3'(slice));
            ready_for_slice[slice] = ready_q & in_record & (record_slice == 3'(slice));
            enable_out[slice]      = slice_enable[slice] & ~write_valid[slice] & ~ready_for_slice[slice];
        end
    end

    assign write_memory  = pending_memory;
    assign write_address = pending_address;
    assign write_data    = pending_data;

    assign load_ready = ready_q & released;
    assign load_wait  = in_record & slice_enable[record_slice];
    assign load_busy  = in_record;

endmodule
