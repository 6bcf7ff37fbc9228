// ============================================================================
// iseq_mbist.sv : March C- memory BIST controller
// ============================================================================

module iseq_mbist (
    input  logic       clk,
    input  logic       reset,
    input  logic       mbist_mode,
    input  logic       start_request,

    // broadcast bus
    output logic       bist_mode,
    output logic       bist_enable,
    output logic       bist_write,
    output logic [7:0] bist_address,
    output logic [1:0] bist_background,
    output logic       bist_invert,
    output logic       bist_compare,
    output logic       bist_clear,

    // status
    output logic       busy,
    output logic       done
);

    // A compare result reaches the slice's fail bit about four cycles after
    // its read leaves here, and the status register three cycles later. The
    // clear at a start, and the wait before done, each cover that twice.
    localparam logic [3:0] CLEAR_CYCLES = 4'd7;
    localparam logic [3:0] DRAIN_CYCLES = 4'd15;

    logic       mode_delayed;
    logic       start;
    logic       running;
    logic       clearing;
    logic       draining;
    logic [3:0] pipeline_count;
    logic [1:0] background;
    logic [2:0] element;
    logic [7:0] address;
    logic       second_operation;
    logic       single_operation;
    logic       descending;
    logic       read_operation;
    logic       invert;
    logic       step_address;
    logic       last_address;
    logic       next_descending;

    // Slices take bist_mode two cycles after the loader stops, so that the
    // last load write reaches its SRAM ahead of it.
    always_ff @(posedge clk) begin
        if (reset) begin
            mode_delayed <= 1'b0;
            bist_mode    <= 1'b0;
        end else begin
            mode_delayed <= mbist_mode;
            bist_mode    <= mode_delayed;
        end
    end

    assign start = (mode_delayed & ~bist_mode) | (start_request & bist_mode);

    // March C- elements
    //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    assign single_operation = (element == 3'd0) | (element == 3'd5);
    assign descending       = (element == 3'd3) | (element == 3'd4);
    assign read_operation   = (element == 3'd5) | ((element != 3'd0) & ~second_operation);
    assign invert           = read_operation ? ((element == 3'd2) | (element == 3'd4))
                                             : ((element == 3'd1) | (element == 3'd3));
    assign step_address     = single_operation | second_operation;
    assign last_address     = descending ? (address == 8'd0) : (address == 8'd255);
    assign next_descending  = (element == 3'd2) | (element == 3'd3);

    // A fall of mbist_mode ends a run without setting done.
    always_ff @(posedge clk) begin
        if (reset) begin
            running  <= 1'b0;
            clearing <= 1'b0;
            draining <= 1'b0;
            done     <= 1'b0;
        end else if (!mode_delayed) begin
            running  <= 1'b0;
            clearing <= 1'b0;
            draining <= 1'b0;
        end else if (start) begin
            running          <= 1'b1;
            clearing         <= 1'b1;
            draining         <= 1'b0;
            done             <= 1'b0;
            pipeline_count   <= '0;
            background       <= '0;
            element          <= '0;
            address          <= '0;
            second_operation <= 1'b0;
        end else if (clearing) begin
            pipeline_count <= pipeline_count + 4'd1;
            if (pipeline_count == CLEAR_CYCLES) begin
                clearing       <= 1'b0;
                pipeline_count <= '0;
            end
        end else if (draining) begin
            pipeline_count <= pipeline_count + 4'd1;
            if (pipeline_count == DRAIN_CYCLES) begin
                running  <= 1'b0;
                draining <= 1'b0;
                done     <= 1'b1;
            end
        end else if (running) begin
            second_operation <= ~single_operation & ~second_operation;
            if (step_address && !last_address) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
            end
            if (step_address && last_address) begin
                address <= next_descending ? 8'd255 : 8'd0;
                if (element == 3'd5) begin
                    element    <= 3'd0;
                    background <= background + 2'd1;
                    draining   <= background == 2'd3;
                end else begin
                    element <= element + 3'd1;
                end
            end
        end
    end

    // registered bus
    always_ff @(posedge clk) begin
        if (reset) begin
            bist_enable <= 1'b0;
            bist_clear  <= 1'b0;
        end else begin
            bist_enable <= running & ~clearing & ~draining & ~start & mode_delayed;
            bist_clear  <= start | clearing;
        end
    end

    always_ff @(posedge clk) begin
        bist_write      <= ~read_operation;
        bist_compare    <= read_operation;
        bist_invert     <= invert;
        bist_address    <= address;
        bist_background <= background;
    end

    assign busy = running;

endmodule
