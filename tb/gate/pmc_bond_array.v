// Icarus can't compile the bench's array model (structs, queues and
// associative arrays), and the gate-level checks need only defined outputs.
// This model returns each read CL edges after its command, at the reset
// value of CL, with the data of a burst that was never written, and it
// neither stores writes nor checks timings.
module pmc_bond_array (
    input  wire        clk,
    input  wire        cmd_valid,
    input  wire [2:0]  cmd_code,
    input  wire [3:0]  cmd_bank,
    input  wire [11:0] cmd_row,
    input  wire [5:0]  cmd_col,
    input  wire        wr_valid,
    input  wire [63:0] wr_data,
    output wire        rd_valid,
    output wire [63:0] rd_data
);

    localparam LATENCY = 14;

    reg        read_valid [0:LATENCY-1];
    reg [31:0] read_key [0:LATENCY-1];
    reg [31:0] last_key;
    integer stage;

    wire        read_command = cmd_valid & (cmd_code == 3'd2);
    wire [31:0] key = {10'b0, cmd_col[0], cmd_bank, cmd_row, cmd_col[5:1]};

    always @(posedge clk) begin
        read_valid[0] <= read_command;
        read_key[0] <= key;
        for (stage = 1; stage < LATENCY; stage = stage + 1) begin
            read_valid[stage] <= read_valid[stage-1];
            read_key[stage] <= read_key[stage-1];
        end
    end

    // rd_data holds the last burst while rd_valid is low
    always @(posedge clk) begin
        if (read_valid[LATENCY-2])
            last_key <= read_key[LATENCY-2];
    end

    assign rd_valid = read_valid[LATENCY-1];
    assign rd_data = {~last_key, last_key};

endmodule
