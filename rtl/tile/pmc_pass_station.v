module pmc_pass_station (
    input  wire         clk,
    input  wire [519:0] pass_in,
    output reg  [519:0] pass_out
);

    // no reset and no clock gate, because the link has no ready
    always @(posedge clk) begin
        pass_out <= pass_in;
    end

endmodule
