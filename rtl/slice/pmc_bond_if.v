module pmc_bond_if (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         init_active,

    input  wire         issue_valid,
    input  wire [2:0]   issue_code,
    input  wire [3:0]   issue_bank,
    input  wire [11:0]  issue_row,
    input  wire [4:0]   issue_col,
    input  wire         issue_burst,
    input  wire [6:0]   issue_slot,

    input  wire         wdata_valid,
    input  wire [6:0]   wdata_slot,
    input  wire [127:0] wdata,

    input  wire [4:0]   t_cwl,

    input  wire         rd_valid,
    input  wire [63:0]  rd_data,

    output reg          cmd_valid,
    output reg  [2:0]   cmd_code,
    output reg  [3:0]   cmd_bank,
    output reg  [11:0]  cmd_row,
    output reg  [5:0]   cmd_col,
    output reg          wr_valid,
    output reg  [63:0]  wr_data,

    output wire         read_done_valid,
    output wire [6:0]   read_done_slot,
    output wire         read_done_burst,
    output wire [63:0]  read_done_data,
    output reg          write_done_valid,
    output reg  [6:0]   write_done_slot
);

    localparam CODE_READ = 3'd2;
    localparam CODE_WRITE = 3'd3;

    // command register
    reg [6:0] cmd_slot;

    always @(posedge clk) begin
        if (reset)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= issue_valid;
    end

    always @(posedge clk) begin
        cmd_code <= issue_code;
        cmd_bank <= issue_bank;
        cmd_row <= issue_row;
        cmd_col <= {issue_col, issue_burst};
        cmd_slot <= issue_slot;
    end

    wire cmd_write = cmd_valid & (cmd_code == CODE_WRITE);
    wire cmd_read = cmd_valid & (cmd_code == CODE_READ);

    // write delay line
    wire [4:0]   tap = t_cwl - 5'd2;
    wire [29:0]  tap_hit = 30'd1 << tap;
    reg  [29:1]  line_valid;
    reg  [29:1]  line_burst;
    reg  [202:0] line_slot;
    wire         line_clk;

    pmc_clock_gate u_line_gate (
        .clk(clk),
        .enable(cmd_write | (|line_valid) | reset),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    // a burst leaves the line at its tap, so a later change of CWL finds no stale write
    always @(posedge line_clk) begin
        if (reset)
            line_valid <= 29'd0;
        else
            line_valid <= {line_valid[28:1], cmd_write} & ~tap_hit[28:0];
    end

    always @(posedge line_clk) begin
        line_burst <= {line_burst[28:1], cmd_col[0]};
        line_slot <= {line_slot[195:0], cmd_slot};
    end

    // stage CWL - 2 reads the write data macro one edge before wr_data loads
    wire [31:0]  tap_valid_set = {2'b00, line_valid, cmd_write};
    wire [31:0]  tap_burst_set = {2'b00, line_burst, cmd_col[0]};
    wire [223:0] tap_slot_set = {14'd0, line_slot, cmd_slot};
    wire         tap_valid = tap_valid_set[tap];
    wire         tap_burst = tap_burst_set[tap];
    wire [6:0]   tap_slot = tap_slot_set[tap * 7 +: 7];

    // write data macros
    wire [63:0] wd0_data;
    wire [63:0] wd1_data;

    pmc_ram_128x64 u_wd0 (
        .clk(clk),
        .write_enable(wdata_valid),
        .write_address(wdata_slot),
        .write_data(wdata[63:0]),
        .read_enable(tap_valid & ~tap_burst),
        .read_address(tap_slot),
        .read_data(wd0_data)
    );

    pmc_ram_128x64 u_wd1 (
        .clk(clk),
        .write_enable(wdata_valid),
        .write_address(wdata_slot),
        .write_data(wdata[127:64]),
        .read_enable(tap_valid & tap_burst),
        .read_address(tap_slot),
        .read_data(wd1_data)
    );

    // write data register
    reg  fetch_valid;
    reg  fetch_burst;
    wire wr_data_clk;

    always @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            wr_valid <= 1'b0;
            write_done_valid <= 1'b0;
        end else begin
            fetch_valid <= tap_valid;
            wr_valid <= fetch_valid;
            write_done_valid <= tap_valid & tap_burst;
        end
    end

    always @(posedge clk) begin
        fetch_burst <= tap_burst;
        write_done_slot <= tap_slot;
    end

    pmc_clock_gate u_wr_data_gate (
        .clk(clk),
        .enable(fetch_valid | reset),
        .test_enable(scan_en),
        .gated_clk(wr_data_clk)
    );

    always @(posedge wr_data_clk) begin
        if (fetch_burst)
            wr_data <= wd1_data;
        else
            wr_data <= wd0_data;
    end

    // read data register
    reg        rd_valid_q;
    reg [63:0] rd_data_q;

    always @(posedge clk) begin
        if (reset)
            rd_valid_q <= 1'b0;
        else
            rd_valid_q <= rd_valid;
    end

    always @(posedge clk) begin
        rd_data_q <= rd_data;
    end

    // read tag fifo
    reg  [4:0]   fifo_write_pointer;
    reg  [4:0]   fifo_read_pointer;
    wire [255:0] fifo_entries;
    wire         fifo_pop = rd_valid_q & ~init_active;

    always @(posedge clk) begin
        if (reset) begin
            fifo_write_pointer <= 5'd0;
            fifo_read_pointer <= 5'd0;
        end else begin
            if (cmd_read)
                fifo_write_pointer <= fifo_write_pointer + 5'd1;
            if (fifo_pop)
                fifo_read_pointer <= fifo_read_pointer + 5'd1;
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_fifo
            wire      entry_clk;
            reg [7:0] value;

            pmc_clock_gate u_entry_gate (
                .clk(clk),
                .enable((cmd_read & (fifo_write_pointer == entry)) | reset),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {cmd_slot, cmd_col[0]};
            end

            assign fifo_entries[entry * 8 +: 8] = value;
        end
    endgenerate

    wire [7:0] fifo_head = fifo_entries[fifo_read_pointer * 8 +: 8];

    assign read_done_valid = fifo_pop;
    assign read_done_slot = fifo_head[7:1];
    assign read_done_burst = fifo_head[0];
    assign read_done_data = rd_data_q;

endmodule
