module fakeregfile_128x64 (
    rdata_out,
    raddr_in,
    ren_in,
    wdata_in,
    waddr_in,
    wen_in,
    wmask_in,
    rclk,
    wclk
);

    output reg  [63:0] rdata_out;
    input  wire [6:0]  raddr_in;
    input  wire        ren_in;
    input  wire [63:0] wdata_in;
    input  wire [6:0]  waddr_in;
    input  wire        wen_in;
    input  wire [63:0] wmask_in;
    input  wire        rclk;
    input  wire        wclk;

    reg [63:0] mem [0:127];
    reg [63:0] word;

    realtime read_time = -1.0;
    realtime write_time = -1.0;
    reg [6:0] read_address;
    reg [6:0] write_address;

    integer i;

    // An unknown enable or address corrupts the whole array, as the kit's model does.
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in !== 1'b0 && ^waddr_in === 1'bx)) begin
            for (i = 0; i < 128; i = i + 1)
                mem[i] <= {64{1'bx}};
        end
        else if (wen_in) begin
            word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            mem[waddr_in] <= word;
            write_time = $realtime;
            write_address = waddr_in;
            if (pmc_bench_pkg::reset_done && read_time == write_time && read_address == write_address)
                pmc_bench_pkg::ram_error($sformatf("%m"), $sformatf("read and write of address %0d at one edge", write_address));
        end
    end

    // rdata_out holds the last read until the next one
    always @(posedge rclk) begin
        if (ren_in === 1'bx || (ren_in !== 1'b0 && ^raddr_in === 1'bx)) begin
            rdata_out <= {64{1'bx}};
        end
        else if (ren_in) begin
            rdata_out <= mem[raddr_in];
            pmc_bench_pkg::note_ram_read($sformatf("%m"), int'(raddr_in), mem[raddr_in]);
            read_time = $realtime;
            read_address = raddr_in;
            if (pmc_bench_pkg::reset_done && read_time == write_time && read_address == write_address)
                pmc_bench_pkg::ram_error($sformatf("%m"), $sformatf("read and write of address %0d at one edge", read_address));
        end
    end

endmodule
