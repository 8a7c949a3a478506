module pmc_slice_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         req_valid,
    input  wire [1:0]   req_port,
    input  wire [3:0]   req_bank,
    input  wire [11:0]  req_row,
    input  wire [4:0]   req_col,
    input  wire [7:0]   req_tag,
    input  wire         req_write,
    input  wire [127:0] req_wdata,
    input  wire         cfg_valid,
    input  wire         ref_tick,
    input  wire         grant_valid,
    input  wire [1:0]   grant_port,

    output wire [3:0]   push_valid,
    output wire [4:0]   push_seq,
    output wire [45:0]  push_entry,
    output wire         wdata_valid,
    output wire [6:0]   wdata_slot,
    output wire [127:0] wdata,
    output wire         arrive_valid,
    output wire [6:0]   arrive_slot,
    output wire [7:0]   arrive_tag,
    output wire         arrive_write,
    output wire         tick,
    output wire         grant_valid_q,
    output wire [1:0]   grant_port_q,
    output wire [15:0]  newest_stamp,

    output reg  [5:0]   t_rcd,
    output reg  [5:0]   t_rp,
    output reg  [6:0]   t_ras,
    output reg  [3:0]   t_rrd,
    output reg  [7:0]   t_rc,
    output reg  [5:0]   t_faw,
    output reg  [2:0]   t_ccd,
    output reg  [3:0]   t_rtp,
    output reg  [4:0]   t_cl,
    output reg  [4:0]   t_cwl,
    output reg  [5:0]   t_wr,
    output reg  [8:0]   t_rfc
);

    // input register
    reg         link_req_valid;
    reg [1:0]   link_req_port;
    reg [3:0]   link_req_bank;
    reg [11:0]  link_req_row;
    reg [4:0]   link_req_col;
    reg [7:0]   link_req_tag;
    reg         link_req_write;
    reg [127:0] link_req_wdata;
    reg         link_cfg_valid;
    reg         link_ref_tick;
    reg         link_grant_valid;
    reg [1:0]   link_grant_port;

    always @(posedge clk) begin
        if (reset) begin
            link_req_valid <= 1'b0;
            link_cfg_valid <= 1'b0;
            link_ref_tick <= 1'b0;
            link_grant_valid <= 1'b0;
        end else begin
            link_req_valid <= req_valid;
            link_cfg_valid <= cfg_valid;
            link_ref_tick <= ref_tick;
            link_grant_valid <= grant_valid;
        end
    end

    always @(posedge clk) begin
        link_req_port <= req_port;
        link_req_bank <= req_bank;
        link_req_row <= req_row;
        link_req_col <= req_col;
        link_req_tag <= req_tag;
        link_req_write <= req_write;
        link_req_wdata <= req_wdata;
        link_grant_port <= grant_port;
    end

    // write pointers and arrival stamp
    reg [4:0]  write_pointer [0:3];
    reg [15:0] arrival_stamp;
    integer port;

    always @(posedge clk) begin
        if (reset) begin
            for (port = 0; port < 4; port = port + 1)
                write_pointer[port] <= 5'd0;
            arrival_stamp <= 16'd0;
        end else if (link_req_valid) begin
            write_pointer[link_req_port] <= write_pointer[link_req_port] + 5'd1;
            arrival_stamp <= arrival_stamp + 16'd1;
        end
    end

    assign newest_stamp = arrival_stamp - 16'd1;

    // push to the queue, the write data macros and the reorder buffer
    assign push_valid[0] = link_req_valid & (link_req_port == 2'd0);
    assign push_valid[1] = link_req_valid & (link_req_port == 2'd1);
    assign push_valid[2] = link_req_valid & (link_req_port == 2'd2);
    assign push_valid[3] = link_req_valid & (link_req_port == 2'd3);
    assign push_seq = write_pointer[link_req_port];
    assign push_entry = {arrival_stamp, link_req_write, link_req_tag, link_req_col, link_req_row, link_req_bank};

    assign wdata_valid = link_req_valid & link_req_write;
    assign wdata_slot = {link_req_port, push_seq};
    assign wdata = link_req_wdata;

    assign arrive_valid = link_req_valid;
    assign arrive_slot = {link_req_port, push_seq};
    assign arrive_tag = link_req_tag;
    assign arrive_write = link_req_write;

    assign tick = link_ref_tick;
    assign grant_valid_q = link_grant_valid;
    assign grant_port_q = link_grant_port;

    // timing register copies
    wire [31:0] cfg_data = link_req_wdata[31:0];
    wire        timing0_clk;
    wire        timing1_clk;
    wire        timing2_clk;
    wire        refresh_clk;

    pmc_clock_gate u_timing0_gate (
        .clk(clk),
        .enable((link_cfg_valid & (link_req_col == 5'd2)) | reset),
        .test_enable(scan_en),
        .gated_clk(timing0_clk)
    );

    pmc_clock_gate u_timing1_gate (
        .clk(clk),
        .enable((link_cfg_valid & (link_req_col == 5'd3)) | reset),
        .test_enable(scan_en),
        .gated_clk(timing1_clk)
    );

    pmc_clock_gate u_timing2_gate (
        .clk(clk),
        .enable((link_cfg_valid & (link_req_col == 5'd4)) | reset),
        .test_enable(scan_en),
        .gated_clk(timing2_clk)
    );

    pmc_clock_gate u_refresh_gate (
        .clk(clk),
        .enable((link_cfg_valid & (link_req_col == 5'd5)) | reset),
        .test_enable(scan_en),
        .gated_clk(refresh_clk)
    );

    always @(posedge timing0_clk) begin
        if (reset) begin
            t_rcd <= 6'd14;
            t_rp <= 6'd14;
            t_ras <= 7'd30;
            t_rrd <= 4'd4;
        end else begin
            t_rcd <= cfg_data[5:0];
            t_rp <= cfg_data[13:8];
            t_ras <= cfg_data[22:16];
            t_rrd <= cfg_data[27:24];
        end
    end

    always @(posedge timing1_clk) begin
        if (reset) begin
            t_rc <= 8'd44;
            t_faw <= 6'd16;
            t_ccd <= 3'd1;
            t_rtp <= 4'd4;
        end else begin
            t_rc <= cfg_data[7:0];
            t_faw <= cfg_data[13:8];
            t_ccd <= cfg_data[18:16];
            t_rtp <= cfg_data[27:24];
        end
    end

    always @(posedge timing2_clk) begin
        if (reset) begin
            t_cl <= 5'd14;
            t_cwl <= 5'd4;
            t_wr <= 6'd14;
        end else begin
            t_cl <= cfg_data[4:0];
            t_cwl <= cfg_data[12:8];
            t_wr <= cfg_data[21:16];
        end
    end

    always @(posedge refresh_clk) begin
        if (reset)
            t_rfc <= 9'd144;
        else
            t_rfc <= cfg_data[8:0];
    end

endmodule
