(* blackbox *)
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

endmodule
