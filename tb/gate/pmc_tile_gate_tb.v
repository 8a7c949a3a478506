`timescale 1ns/1ps

module pmc_tile_gate_tb;

    localparam SHIFT_PERIOD = 10.0;
    localparam CORE_PERIOD = 1.111;
    localparam REGISTER_PERIOD = 10.0;
    // power-up reset: both low together for 4 reg_clk cycles, rst_n up first
    localparam CORE_RESET_CYCLES = 40;
    localparam REGISTER_RESET_CYCLES = 5;
    localparam WATCH_CYCLES = 1500;

    reg  clk = 1'b0;
    reg  reg_clk = 1'b0;
    reg  rst_n = 1'b0;
    reg  reg_rst_n = 1'b0;
    reg  scan_en = 1'b0;
    wire [9:0] scan_in;
    wire [9:0] scan_out;

    wire         acc0_req_ready;
    wire         acc0_rsp_valid;
    wire [127:0] acc0_rsp_data;
    wire [7:0]   acc0_rsp_tag;
    wire         acc1_req_ready;
    wire         acc1_rsp_valid;
    wire [127:0] acc1_rsp_data;
    wire [7:0]   acc1_rsp_tag;
    wire         acc2_req_ready;
    wire         acc2_rsp_valid;
    wire [127:0] acc2_rsp_data;
    wire [7:0]   acc2_rsp_tag;
    wire         acc3_req_ready;
    wire         acc3_rsp_valid;
    wire [127:0] acc3_rsp_data;
    wire [7:0]   acc3_rsp_tag;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [519:0] pass_out;

    pmc_tile dut (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .acc0_req_valid(1'b0),
        .acc0_req_ready(acc0_req_ready),
        .acc0_req_addr(24'd0),
        .acc0_req_tag(8'd0),
        .acc0_req_write(1'b0),
        .acc0_req_wdata(128'd0),
        .acc0_rsp_valid(acc0_rsp_valid),
        .acc0_rsp_ready(1'b0),
        .acc0_rsp_data(acc0_rsp_data),
        .acc0_rsp_tag(acc0_rsp_tag),
        .acc1_req_valid(1'b0),
        .acc1_req_ready(acc1_req_ready),
        .acc1_req_addr(24'd0),
        .acc1_req_tag(8'd0),
        .acc1_req_write(1'b0),
        .acc1_req_wdata(128'd0),
        .acc1_rsp_valid(acc1_rsp_valid),
        .acc1_rsp_ready(1'b0),
        .acc1_rsp_data(acc1_rsp_data),
        .acc1_rsp_tag(acc1_rsp_tag),
        .acc2_req_valid(1'b0),
        .acc2_req_ready(acc2_req_ready),
        .acc2_req_addr(24'd0),
        .acc2_req_tag(8'd0),
        .acc2_req_write(1'b0),
        .acc2_req_wdata(128'd0),
        .acc2_rsp_valid(acc2_rsp_valid),
        .acc2_rsp_ready(1'b0),
        .acc2_rsp_data(acc2_rsp_data),
        .acc2_rsp_tag(acc2_rsp_tag),
        .acc3_req_valid(1'b0),
        .acc3_req_ready(acc3_req_ready),
        .acc3_req_addr(24'd0),
        .acc3_req_tag(8'd0),
        .acc3_req_write(1'b0),
        .acc3_req_wdata(128'd0),
        .acc3_rsp_valid(acc3_rsp_valid),
        .acc3_rsp_ready(1'b0),
        .acc3_rsp_data(acc3_rsp_data),
        .acc3_rsp_tag(acc3_rsp_tag),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .pass_in(520'd0),
        .pass_out(pass_out),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    reg  scan_check = 1'b0;
    reg  reset_check = 1'b0;
    reg  clock_run = 1'b0;
    real core_half = 5.0;
    real register_half = 5.0;

    // reg_clk starts a quarter period late, as an unrelated clock would
    always @(posedge clock_run)
        forever #(core_half) clk = ~clk;

    always @(posedge clock_run) begin
        #(register_half / 2);
        forever #(register_half) reg_clk = ~reg_clk;
    end

    // scan shift, chain 9 on reg_clk
    wire [9:0] chain_finished;
    wire [9:0] chain_failed;

    genvar chain;
    generate
        for (chain = 0; chain < 10; chain = chain + 1) begin : g_chain
            pmc_scan_checker #(.CHAIN(chain)) u_checker (
                .clock(chain == 9 ? reg_clk : clk),
                .active(scan_check),
                .scan_out(scan_out[chain]),
                .scan_in(scan_in[chain]),
                .finished(chain_finished[chain]),
                .failed(chain_failed[chain])
            );
        end
    endgenerate

    // Control outputs at the tile ports: request ready and response valid of
    // each accelerator port in clk, and the register port acknowledge in
    // reg_clk. reg_rdata counts with them because it is defined as zero while
    // reg_ack is low. Response data and tag qualify rsp_valid and are not
    // checked, nor is pass_out, which has no reset.
    wire [7:0]  core_control = {acc3_req_ready, acc2_req_ready, acc1_req_ready, acc0_req_ready,
                                acc3_rsp_valid, acc2_rsp_valid, acc1_rsp_valid, acc0_rsp_valid};
    wire [32:0] register_control = {reg_ack, reg_rdata};

    // The interface gives the edge from which each output is held by its
    // reset: the fourth clk edge after rst_n falls for the accelerator ports,
    // the third reg_clk edge after reg_rst_n falls for the register port.
    localparam CORE_SETTLED = 4;
    localparam REGISTER_SETTLED = 3;

    integer core_cycle = 0;
    integer register_cycle = 0;
    integer unknown = 0;

    always @(negedge clk) begin
        if (reset_check) begin
            core_cycle = core_cycle + 1;
            if (core_cycle == CORE_RESET_CYCLES)
                rst_n = 1'b1;
            if (core_cycle >= CORE_SETTLED && ^core_control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 4)
                    $display("clk cycle %0d: req_ready %b rsp_valid %b", core_cycle, core_control[7:4], core_control[3:0]);
            end
        end
    end

    always @(negedge reg_clk) begin
        if (reset_check) begin
            register_cycle = register_cycle + 1;
            if (register_cycle == REGISTER_RESET_CYCLES)
                reg_rst_n = 1'b1;
            if (register_cycle >= REGISTER_SETTLED && ^register_control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 4)
                    $display("reg_clk cycle %0d: reg_ack %b reg_rdata %h", register_cycle, reg_ack, reg_rdata);
            end
        end
    end

    initial begin
        if ($test$plusargs("check=scan")) begin
            core_half = SHIFT_PERIOD / 2;
            register_half = SHIFT_PERIOD / 2;
            rst_n = 1'b1;
            reg_rst_n = 1'b1;
            scan_en = 1'b1;
            scan_check = 1'b1;
            clock_run = 1'b1;
            wait (&chain_finished);
            if (|chain_failed)
                $display("GATESIM FAIL scan shift");
            else
                $display("GATESIM PASS scan shift");
            $finish;
        end
        else if ($test$plusargs("check=reset")) begin
            core_half = CORE_PERIOD / 2;
            register_half = REGISTER_PERIOD / 2;
            reset_check = 1'b1;
            clock_run = 1'b1;
            wait (core_cycle == CORE_RESET_CYCLES + WATCH_CYCLES);
            $display("rst_n held %0d clk cycles, reg_rst_n %0d reg_clk cycles, outputs watched for %0d clk cycles after, %0d samples with an unknown output",
                     CORE_RESET_CYCLES, REGISTER_RESET_CYCLES, WATCH_CYCLES, unknown);
            if (unknown != 0)
                $display("GATESIM FAIL reset");
            else
                $display("GATESIM PASS reset");
            $finish;
        end
        else begin
            $display("GATESIM FAIL no +check=scan or +check=reset");
            $finish;
        end
    end

endmodule
