module pmc_refresh_timer (
    input  wire        clk,
    input  wire        reset,
    input  wire [13:0] t_refi,
    output reg  [7:0]  tick
);

    wire [9:0] period = t_refi[13:4];
    reg  [9:0] count;

    always @(posedge clk) begin
        if (reset) begin
            count <= 10'd0;
        end else if (count >= period - 10'd1) begin
            count <= 10'd0;
        end else begin
            count <= count + 10'd1;
        end
    end

    // slice k ticks at phase floor(k * period / 8)
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_phase
            wire [12:0] scaled = {3'b000, period} * k;

            always @(posedge clk) begin
                if (reset) begin
                    tick[k] <= 1'b0;
                end else begin
                    tick[k] <= count == scaled[12:3];
                end
            end
        end
    endgenerate

endmodule
