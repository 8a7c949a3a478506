module fakeregfile_32x46 (
    output reg  [45:0] rdata_out,
    input  wire [4:0]  raddr_in,
    input  wire        ren_in,
    input  wire [45:0] wdata_in,
    input  wire [4:0]  waddr_in,
    input  wire        wen_in,
    input  wire [45:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg [45:0] memory [0:31];
    integer index;

    // an unknown enable or address corrupts the whole array
    always @(posedge wclk) begin
        if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
            for (index = 0; index < 32; index = index + 1)
                memory[index] <= {46{1'bx}};
        end
        else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in !== 1'b0 && (ren_in !== 1'b1 || ^raddr_in === 1'bx))
            rdata_out <= {46{1'bx}};
        else if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
