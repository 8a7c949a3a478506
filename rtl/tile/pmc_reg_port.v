module pmc_reg_port (
    input  wire        reg_clk,
    input  wire        reg_reset,
    input  wire        clk,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg  [7:0]  hold_addr,
    output reg         hold_write,
    output reg  [31:0] hold_wdata,
    output wire        request_sync,
    output wire        reg_ack_sync,
    input  wire        acknowledge,
    input  wire [31:0] read_data,
    input  wire        initialized
);

    reg  request;
    wire acknowledge_sync;
    wire initialized_sync;
    wire start = reg_req & ~request & ~reg_ack & ~acknowledge_sync & initialized_sync;
    wire hold_clk;

    pmc_sync u_request_sync (
        .clk(clk),
        .d(request),
        .q(request_sync)
    );

    pmc_sync u_reg_ack_sync (
        .clk(clk),
        .d(reg_ack),
        .q(reg_ack_sync)
    );

    pmc_sync u_acknowledge_sync (
        .clk(reg_clk),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    pmc_sync u_initialized_sync (
        .clk(reg_clk),
        .d(initialized),
        .q(initialized_sync)
    );

    // holding register, stable while the request level is up
    pmc_clock_gate u_hold_gate (
        .clk(reg_clk),
        .enable(start | reg_reset),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_addr <= reg_addr;
        hold_write <= reg_write;
        hold_wdata <= reg_wdata;
    end

    // request and acknowledge levels: idle, wait, ack, drop
    // An access not yet acknowledged when the core reset is seen here is
    // withdrawn and started again after initialization, because the reset
    // may clear a write that the clk half has already performed.
    always @(posedge reg_clk) begin
        if (reg_reset) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (reg_ack & ~reg_req) begin
            request <= 1'b0;
        end else if (~reg_ack & ~initialized_sync) begin
            request <= 1'b0;
        end
    end

    // read_data is held in clk while the acknowledge level is up
    always @(posedge reg_clk) begin
        if (reg_reset) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'b0;
        end else if (request & acknowledge_sync & initialized_sync & ~reg_ack) begin
            reg_ack <= 1'b1;
            reg_rdata <= read_data;
        end else if (reg_ack & ~request & ~acknowledge_sync) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'b0;
        end
    end

endmodule
