module pmc_slice_out (
    input  wire         clk,
    input  wire         reset,

    input  wire         rsp_valid,
    input  wire [1:0]   rsp_port,
    input  wire [7:0]   rsp_tag,
    input  wire [127:0] rsp_data,
    input  wire [3:0]   done_in,
    input  wire         init_done_in,

    output reg          rsp_valid_out,
    output reg  [1:0]   rsp_port_out,
    output reg  [7:0]   rsp_tag_out,
    output reg  [127:0] rsp_data_out,
    output reg  [3:0]   done,
    output reg          init_done
);

    always @(posedge clk) begin
        if (reset) begin
            rsp_valid_out <= 1'b0;
            done <= 4'd0;
            init_done <= 1'b0;
        end else begin
            rsp_valid_out <= rsp_valid;
            done <= done_in;
            init_done <= init_done_in;
        end
    end

    always @(posedge clk) begin
        rsp_port_out <= rsp_port;
        rsp_tag_out <= rsp_tag;
        rsp_data_out <= rsp_data;
    end

endmodule
