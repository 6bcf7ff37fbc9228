// ============================================================================
// iseq_apb_bridge.sv : APB4 slave with toggle handshake to the core
// ============================================================================

module iseq_apb_bridge (
    input  logic        apb_reset_n,
    input  logic        core_reset_n,

    // APB end
    input  logic        apb_clk,
    input  logic        psel,
    input  logic [11:2] paddr,
    input  logic        pwrite,
    input  logic [15:0] pwdata,
    input  logic [1:0]  pstrb,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // core end
    input  logic        core_clk,
    output logic        access_valid,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [15:0] access_write_data,
    output logic [1:0]  access_strobe,
    input  logic [31:0] access_read_data,
    input  logic        access_error
);

    // APB end state
    logic        apb_reset_released;
    logic        core_reset_captured;
    logic        core_reset_seen;
    logic        apb_release_q;
    logic        apb_released;
    logic        request_toggle;
    logic        acknowledge_sync;
    logic        waiting;
    logic        ready_q;
    logic        error_q;
    logic [31:0] read_data_q;
    logic [9:0]  held_address;
    logic        held_write;
    logic [15:0] held_write_data;
    logic [1:0]  held_strobe;

    // core end state
    logic        any_reset_n;
    logic        core_reset_released;
    logic        apb_reset_released_core;
    logic        release_sync;
    logic        apb_reset_seen;
    logic        core_release_q;
    logic        core_released;
    logic        request_sync;
    logic        acknowledge_toggle;
    logic        perform;
    logic [31:0] response_data;
    logic        response_error;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Either reset holds both ends. Each end leaves reset only once the
    // other has been reset: the APB end when the core's acknowledge reads
    // zero, and the core end when it has seen the APB end go through reset
    // and come out again. A short pulse therefore cannot leave a request or
    // an acknowledge from before the reset in flight, even with one clock
    // stopped.
    assign any_reset_n = apb_reset_n & core_reset_n;

    iseq_reset_sync u_apb_end_reset_sync (
        .clk      (apb_clk),
        .reset_n  (apb_reset_n),
        .released (apb_reset_released)
    );

    // A core reset reaches the APB end through a synchronizer behind its
    // capture, so that it moves pready and pslverr only at pclk edges.
    iseq_reset_sync u_core_reset_capture (
        .clk      (apb_clk),
        .reset_n  (core_reset_n),
        .released (core_reset_captured)
    );

    iseq_sync u_core_reset_apb_sync (
        .clk      (apb_clk),
        .data_in  (core_reset_captured),
        .data_out (core_reset_seen)
    );

    iseq_reset_sync u_core_end_reset_sync (
        .clk      (core_clk),
        .reset_n  (any_reset_n),
        .released (core_reset_released)
    );

    // presetn alone clears the acknowledge at once, since it resets the APB
    // end at once too
    iseq_reset_sync u_apb_reset_core_sync (
        .clk      (core_clk),
        .reset_n  (apb_reset_n),
        .released (apb_reset_released_core)
    );

    // APB end release
    always_ff @(posedge apb_clk) begin
        if (!apb_reset_released || !core_reset_seen) begin
            apb_release_q <= 1'b0;
        end else if (!acknowledge_sync) begin
            apb_release_q <= 1'b1;
        end
    end

    assign apb_released = apb_release_q & apb_reset_released;

    // core end release
    iseq_sync u_release_sync (
        .clk      (core_clk),
        .data_in  (apb_release_q),
        .data_out (release_sync)
    );

    // The APB end's release flop falls only some pclk edges after the
    // reset. The core end therefore waits until it has seen that flop low
    // before it takes a high level as the release.
    always_ff @(posedge core_clk) begin
        if (!core_reset_released) begin
            apb_reset_seen <= 1'b0;
            core_release_q <= 1'b0;
        end else begin
            if (!release_sync) begin
                apb_reset_seen <= 1'b1;
            end
            if (apb_reset_seen && release_sync) begin
                core_release_q <= 1'b1;
            end
        end
    end

    assign core_released = core_release_q & core_reset_released;

    // ------------------------------------------------------------------------
    // APB end
    // ------------------------------------------------------------------------

    // An access is handed over from its setup phase, so penable is not read.
    // It is also started from an access phase alone, which follows a setup
    // phase that a reset ended.
    always_ff @(posedge apb_clk) begin
        if (!apb_released) begin
            request_toggle <= 1'b0;
            waiting        <= 1'b0;
            ready_q        <= 1'b0;
            error_q        <= 1'b0;
        end else if (ready_q) begin
            ready_q <= 1'b0;
            error_q <= 1'b0;
        end else if (waiting) begin
            if (acknowledge_sync == request_toggle) begin
                waiting <= 1'b0;
                ready_q <= 1'b1;
                error_q <= response_error;
            end
        end else if (psel) begin
            request_toggle <= ~request_toggle;
            waiting        <= 1'b1;
        end
    end

    // held request, stable until acknowledged
    always_ff @(posedge apb_clk) begin
        if (psel && !waiting && !ready_q) begin
            held_address    <= paddr;
            held_write      <= pwrite;
            held_write_data <= pwdata;
            held_strobe     <= pstrb;
        end
    end

    // returned response
    always_ff @(posedge apb_clk) begin
        if (waiting && acknowledge_sync == request_toggle) begin
            read_data_q <= response_data;
        end
    end

    iseq_sync u_acknowledge_sync (
        .clk      (apb_clk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    // An access meets a reset of either domain with an error.
    assign pready  = ready_q | ~apb_released;
    assign pslverr = error_q | ~apb_released;
    assign prdata  = read_data_q;

    // ------------------------------------------------------------------------
    // core end
    // ------------------------------------------------------------------------

    iseq_sync u_request_sync (
        .clk      (core_clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    always_ff @(posedge core_clk) begin
        if (!core_released) begin
            perform <= 1'b0;
        end else begin
            perform <= (request_sync != acknowledge_toggle) & ~perform;
        end
    end

    // A core reset clears the acknowledge only once the APB end is in reset.
    // Cleared at once, it could reach the APB end ahead of that reset and
    // complete a waiting access.
    always_ff @(posedge core_clk) begin
        if (!apb_reset_released_core || !release_sync) begin
            acknowledge_toggle <= 1'b0;
        end else if (perform) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    // request taken over from the APB end
    always_ff @(posedge core_clk) begin
        if (request_sync != acknowledge_toggle && !perform) begin
            access_address    <= held_address;
            access_write      <= held_write;
            access_write_data <= held_write_data;
            access_strobe     <= held_strobe;
        end
    end

    // response held for the APB end
    always_ff @(posedge core_clk) begin
        if (perform) begin
            response_data  <= access_read_data;
            response_error <= access_error;
        end
    end

    // Decided by the perform flop alone, so that neither reset reaches the
    // register file between clk edges. A write performed as presetn falls
    // stands.
    assign access_valid = perform;

endmodule
