module pmc_req_xbar (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [31:0]   request_one,
    input  wire [31:0]   request_two,
    input  wire [631:0]  bus,
    output reg  [31:0]   grant,
    input  wire [7:0]    slice_rsp_valid,
    input  wire [15:0]   slice_rsp_port,
    input  wire          cfg_valid,
    input  wire [4:0]    cfg_addr,
    input  wire [31:0]   cfg_data,
    input  wire [7:0]    tick,
    output wire [7:0]    link_req_valid,
    output wire [15:0]   link_req_port,
    output wire [31:0]   link_req_bank,
    output wire [95:0]   link_req_row,
    output wire [39:0]   link_req_col,
    output wire [63:0]   link_req_tag,
    output wire [7:0]    link_req_write,
    output wire [1023:0] link_req_wdata,
    output wire [7:0]    link_cfg_valid,
    output wire [7:0]    link_ref_tick
);

    localparam FIELDS = 158;

    // grant[p*8+s]: port p sends its oldest entry for slice s in the next cycle
    wire [31:0] credit_ok;
    reg  [31:0] want;
    reg  [31:0] rotated;
    reg  [31:0] won;
    reg  [31:0] grant_next;
    reg  [3:0]  row_free;
    reg  [7:0]  column_free;
    reg  [7:0]  diagonal;
    reg         cfg_stage;
    integer     p;
    integer     s;
    integer     k;

    // the entry granted last cycle is still in the buffer, and its credit is not yet spent
    always @(*) begin
        want = ((grant & request_two) | (~grant & request_one)) & credit_ok;
    end

    // wavefront allocation, the cells with (p + s) mod 8 = k for the one-hot diagonal[k] first
    always @(*) begin
        rotated = 32'b0;
        for (p = 0; p < 4; p = p + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    rotated[p*8+s] = rotated[p*8+s] | (diagonal[k] & want[p*8 + ((s + k) & 7)]);
                end
            end
        end

        row_free = 4'hf;
        column_free = 8'hff;
        won = 32'b0;
        for (k = 0; k < 8; k = k + 1) begin
            for (p = 0; p < 4; p = p + 1) begin
                s = (k - p + 8) & 7;
                if (rotated[p*8+s] & row_free[p] & column_free[s]) begin
                    won[p*8+s] = 1'b1;
                    row_free[p] = 1'b0;
                    column_free[s] = 1'b0;
                end
            end
        end

        grant_next = 32'b0;
        for (p = 0; p < 4; p = p + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    grant_next[p*8+s] = grant_next[p*8+s] | (diagonal[k] & won[p*8 + ((s - k) & 7)]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            grant <= 32'b0;
            diagonal <= 8'b00000001;
            cfg_stage <= 1'b0;
        end else begin
            grant <= grant_next & {32{~cfg_valid}};
            diagonal <= {diagonal[6:0], diagonal[7]};
            cfg_stage <= cfg_valid;
        end
    end

    // register broadcast in the request fields, one cycle after the grants stop
    wire [FIELDS-1:0] cfg_fields = {16'b0, cfg_addr, 9'b0, 96'b0, cfg_data};

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_slice
            wire [3:0] column = {grant_next[24+i], grant_next[16+i], grant_next[8+i], grant_next[i]};
            wire       gated_clk;
            reg        lane_valid;
            reg  [1:0] lane_port;
            reg        req_valid;
            reg  [1:0] req_port;
            reg        cfg_valid_out;
            reg        ref_tick;
            reg  [FIELDS-1:0] fields;
            wire [FIELDS-1:0] taken = lane_valid ? bus[lane_port*FIELDS +: FIELDS] : cfg_fields;

            // own copy of this slice's column of the grant, to keep the wide select at the slice's row
            always @(posedge clk) begin
                if (reset) begin
                    lane_valid <= 1'b0;
                    lane_port <= 2'd0;
                end else begin
                    lane_valid <= |column & ~cfg_valid;
                    lane_port <= {column[3] | column[2], column[3] | column[1]};
                end
            end

            pmc_clock_gate u_gate (
                .clk(clk),
                .enable(lane_valid | cfg_stage | reset),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                fields <= taken;
            end

            always @(posedge clk) begin
                if (reset) begin
                    req_valid <= 1'b0;
                    req_port <= 2'd0;
                    cfg_valid_out <= 1'b0;
                    ref_tick <= 1'b0;
                end else begin
                    req_valid <= lane_valid;
                    req_port <= lane_port;
                    cfg_valid_out <= cfg_stage;
                    ref_tick <= tick[i];
                end
            end

            assign link_req_valid[i] = req_valid;
            assign link_req_port[i*2 +: 2] = req_port;
            assign link_req_bank[i*4 +: 4] = fields[157:154];
            assign link_req_row[i*12 +: 12] = fields[153:142];
            assign link_req_col[i*5 +: 5] = fields[141:137];
            assign link_req_tag[i*8 +: 8] = fields[136:129];
            assign link_req_write[i] = fields[128];
            assign link_req_wdata[i*128 +: 128] = fields[127:0];
            assign link_cfg_valid[i] = cfg_valid_out;
            assign link_ref_tick[i] = ref_tick;

            // credits: spent as the request enters this register, back one edge after its response enters the arrival register
            reg       returned_valid;
            reg [1:0] returned_port;

            // registered at the slice's row, because the link leaves no time for the counter after the wire
            always @(posedge clk) begin
                if (reset) begin
                    returned_valid <= 1'b0;
                    returned_port <= 2'd0;
                end else begin
                    returned_valid <= slice_rsp_valid[i];
                    returned_port <= slice_rsp_port[i*2 +: 2];
                end
            end

            for (j = 0; j < 4; j = j + 1) begin : g_credit
                reg [5:0] credit;
                wire spend = lane_valid & (lane_port == j);
                wire refund = returned_valid & (returned_port == j);

                always @(posedge clk) begin
                    if (reset) begin
                        credit <= 6'd32;
                    end else if (spend & ~refund) begin
                        credit <= credit - 6'd1;
                    end else if (refund & ~spend) begin
                        credit <= credit + 6'd1;
                    end
                end

                // a grant still in the grant register holds one credit back
                assign credit_ok[j*8+i] = |credit[5:1] | (credit[0] & ~grant[j*8+i]);

                always @(posedge clk) begin
                    if (!reset) begin
                        assert (!(spend & ~refund & (credit == 6'd0)));
                        assert (!(refund & ~spend & (credit == 6'd32)));
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset) begin
            assert (!(cfg_stage & |grant));
        end
    end

endmodule
