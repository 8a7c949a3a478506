`timescale 1ns/1ps

module pmc_slice_gate_tb;

    localparam SHIFT_PERIOD = 10.0;
    localparam CORE_PERIOD = 1.111;
    localparam RESET_CYCLES = 8;
    localparam WATCH_CYCLES = 1500;

    reg  clk = 1'b0;
    reg  rst_n = 1'b0;
    reg  scan_en = 1'b0;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    wire         rsp_valid;
    wire [1:0]   rsp_port;
    wire [7:0]   rsp_tag;
    wire [127:0] rsp_data;
    wire [3:0]   done;
    wire         init_done;

    pmc_slice dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .req_valid(1'b0),
        .req_port(2'd0),
        .req_bank(4'd0),
        .req_row(12'd0),
        .req_col(5'd0),
        .req_tag(8'd0),
        .req_write(1'b0),
        .req_wdata(128'd0),
        .cfg_valid(1'b0),
        .ref_tick(1'b0),
        .grant_valid(1'b0),
        .grant_port(2'd0),
        .rsp_valid(rsp_valid),
        .rsp_port(rsp_port),
        .rsp_tag(rsp_tag),
        .rsp_data(rsp_data),
        .done(done),
        .init_done(init_done)
    );

    reg  scan_check = 1'b0;
    reg  reset_check = 1'b0;
    reg  clock_run = 1'b0;
    real half_period = 5.0;

    always @(posedge clock_run)
        forever #(half_period) clk = ~clk;

    // scan shift
    wire [3:0] chain_finished;
    wire [3:0] chain_failed;

    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_chain
            pmc_scan_checker #(.CHAIN(chain)) u_checker (
                .clock(clk),
                .active(scan_check),
                .scan_out(scan_out[chain]),
                .scan_in(scan_in[chain]),
                .finished(chain_finished[chain]),
                .failed(chain_failed[chain])
            );
        end
    endgenerate

    // Control outputs of the slice link: the response valid, the done
    // announcements that return credits, and init_done. Port, tag and data
    // qualify rsp_valid and are not checked.
    wire [5:0] control = {rsp_valid, done, init_done};
    integer cycle = 0;
    integer unknown = 0;
    integer init_cycle = -1;

    always @(negedge clk) begin
        if (reset_check) begin
            cycle = cycle + 1;
            if (cycle == RESET_CYCLES)
                rst_n = 1'b1;
            if (cycle >= RESET_CYCLES && ^control === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 4)
                    $display("cycle %0d: rsp_valid %b done %b init_done %b", cycle, rsp_valid, done, init_done);
            end
            if (init_cycle < 0 && init_done === 1'b1)
                init_cycle = cycle;
        end
    end

    initial begin
        if ($test$plusargs("check=scan")) begin
            half_period = SHIFT_PERIOD / 2;
            rst_n = 1'b1;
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
            half_period = CORE_PERIOD / 2;
            reset_check = 1'b1;
            clock_run = 1'b1;
            wait (cycle == RESET_CYCLES + WATCH_CYCLES);
            $display("reset held %0d cycles, outputs watched for %0d cycles after, %0d cycles with an unknown output",
                     RESET_CYCLES, WATCH_CYCLES, unknown);
            if (init_cycle >= 0)
                $display("init_done rose %0d cycles after reset", init_cycle - RESET_CYCLES);
            else
                $display("init_done did not rise");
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
