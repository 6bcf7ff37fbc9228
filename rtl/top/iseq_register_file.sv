// ============================================================================
// iseq_register_file.sv : control and status registers
// ============================================================================

module iseq_register_file (
    input  logic             clk,
    input  logic             reset,

    // access from the APB bridge
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [9:0]       access_address,
    input  logic [15:0]      access_write_data,
    input  logic [1:0]       access_strobe,
    output logic [31:0]      access_read_data,
    output logic             access_error,

    // control
    output logic [7:0]       slice_enable,
    output logic [7:0][15:0] step_count,
    output logic             mbist_start,

    // status
    input  logic [7:0]       slice_active,
    input  logic [7:0]       slice_done,
    input  logic             load_wait,
    input  logic             load_busy,
    input  logic             mbist_busy,
    input  logic             mbist_done,
    input  logic [47:0]      mbist_fail
);

    // word addresses
    localparam logic [9:0]  ADDRESS_ID          = 10'h000;
    localparam logic [9:0]  ADDRESS_ENABLE      = 10'h001;
    localparam logic [9:0]  ADDRESS_STATUS      = 10'h002;
    localparam logic [9:0]  ADDRESS_MBIST_CTRL  = 10'h003;
    localparam logic [9:0]  ADDRESS_MBIST_FAIL0 = 10'h004;
    localparam logic [9:0]  ADDRESS_MBIST_FAIL1 = 10'h005;
    localparam logic [6:0]  ADDRESS_STEPS       = 7'h02;
    localparam logic [31:0] IDENTIFICATION      = 32'h4953_4551;

    logic        select_steps;
    logic [2:0]  steps_index;
    logic        mapped;
    logic        read_only;
    logic        write_enable;
    logic [31:0] status;
    logic [15:0] write_bytes;
    logic [7:0]  write_steps;

    assign select_steps = access_address[9:3] == ADDRESS_STEPS;
    assign steps_index  = access_address[2:0];

    assign status = {5'b0, |mbist_fail, mbist_done, mbist_busy,
                     6'b0, load_busy, load_wait,
                     slice_done, slice_active};

    // decode and read
    always_comb begin
        mapped           = 1'b1;
        read_only        = 1'b0;
        access_read_data = '0;
        if (select_steps) begin
            access_read_data = {16'b0, step_count[steps_index]};
        end else begin
            case (access_address)
                ADDRESS_ID: begin
                    read_only        = 1'b1;
                    access_read_data = IDENTIFICATION;
                end
                ADDRESS_ENABLE: begin
                    access_read_data = {24'b0, slice_enable};
                end
                ADDRESS_STATUS: begin
                    read_only        = 1'b1;
                    access_read_data = status;
                end
                ADDRESS_MBIST_CTRL: begin
                    access_read_data = '0;
                end
                ADDRESS_MBIST_FAIL0: begin
                    read_only        = 1'b1;
                    access_read_data = mbist_fail[31:0];
                end
                ADDRESS_MBIST_FAIL1: begin
                    read_only        = 1'b1;
                    access_read_data = {16'b0, mbist_fail[47:32]};
                end
                default: begin
                    mapped = 1'b0;
                end
            endcase
        end
    end

    assign access_error = ~mapped | (access_write & read_only);
    assign write_enable = access_valid & access_write & ~access_error;

    // writes, by byte strobe
    assign write_bytes = {{8{access_strobe[1]}}, {8{access_strobe[0]}}};
    assign write_steps = {8{write_enable & select_steps}} & (8'b1 << steps_index);

    always_ff @(posedge clk) begin
        if (reset) begin
            slice_enable <= '0;
        end else if (write_enable && access_address == ADDRESS_ENABLE && access_strobe[0]) begin
            slice_enable <= access_write_data[7:0];
        end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_steps
        always_ff @(posedge clk) begin
            if (reset) begin
                step_count[slice] <= '0;
            end else if (write_steps[slice]) begin
                step_count[slice] <= (step_count[slice] & ~write_bytes) | (access_write_data & write_bytes);
            end
        end
    end

    // start pulse, qualified by mbist_mode in the controller
    assign mbist_start = write_enable
                       & (access_address == ADDRESS_MBIST_CTRL)
                       & access_strobe[0]
                       & access_write_data[0];

endmodule
