module pmc_rsp_xbar (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [7:0]    slice_rsp_valid,
    input  wire [15:0]   slice_rsp_port,
    input  wire [63:0]   slice_rsp_tag,
    input  wire [1023:0] slice_rsp_data,
    input  wire [31:0]   slice_done,
    output reg  [7:0]    grant_valid,
    output reg  [15:0]   grant_port,
    output wire [3:0]    rsp_valid,
    input  wire [3:0]    rsp_ready,
    output wire [511:0]  rsp_data,
    output wire [31:0]   rsp_tag
);

    localparam ENTRIES = 8;

    // announced, ungranted responses per port and slice at p*8+s. Counts and reservations follow the
    // grant register one edge later, so the allocator treats the grant still in it as taken.
    reg  [31:0] done;
    reg  [191:0] announced;
    reg  [15:0] reserved;
    reg  [3:0]  freed;
    reg  [31:0] want;
    reg  [31:0] rotated;
    reg  [31:0] won;
    reg  [31:0] grant_next;
    reg  [31:0] granted;
    reg  [3:0]  row_free;
    reg  [7:0]  column_free;
    reg  [7:0]  diagonal;
    integer     p;
    integer     s;
    integer     k;

    wire [31:0] done_by_port;
    wire [31:0] waiting;
    wire [3:0]  room;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_port_slice
            for (b = 0; b < 8; b = b + 1) begin : g_slice_port
                assign done_by_port[a*8+b] = slice_done[b*4+a];
                assign waiting[a*8+b] = |announced[(a*8+b)*6+1 +: 5] | (announced[(a*8+b)*6] & ~granted[a*8+b]);
            end
            assign room[a] = ~reserved[a*4+3] & ~(|granted[a*8 +: 8] & (reserved[a*4 +: 4] == 4'd7));
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            done <= 32'b0;
        end else begin
            done <= done_by_port;
        end
    end

    always @(*) begin
        want = waiting & {{8{room[3]}}, {8{room[2]}}, {8{room[1]}}, {8{room[0]}}};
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

    // grant registers of the links and of the ports
    always @(posedge clk) begin : grant_registers
        integer n;
        if (reset) begin
            grant_valid <= 8'b0;
            grant_port <= 16'b0;
            granted <= 32'b0;
            diagonal <= 8'b00000001;
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                grant_valid[n] <= grant_next[n] | grant_next[8+n] | grant_next[16+n] | grant_next[24+n];
                grant_port[n*2] <= grant_next[8+n] | grant_next[24+n];
                grant_port[n*2+1] <= grant_next[16+n] | grant_next[24+n];
            end
            granted <= grant_next;
            diagonal <= {diagonal[6:0], diagonal[7]};
        end
    end

    always @(posedge clk) begin : counts
        integer n;
        for (n = 0; n < 32; n = n + 1) begin
            if (reset) begin
                announced[n*6 +: 6] <= 6'd0;
            end else if (done[n] & ~granted[n]) begin
                announced[n*6 +: 6] <= announced[n*6 +: 6] + 6'd1;
            end else if (granted[n] & ~done[n]) begin
                announced[n*6 +: 6] <= announced[n*6 +: 6] - 6'd1;
            end
        end
    end

    always @(posedge clk) begin : reservations
        integer n;
        for (n = 0; n < 4; n = n + 1) begin
            if (reset) begin
                reserved[n*4 +: 4] <= 4'd0;
            end else if (|granted[n*8 +: 8] & ~freed[n]) begin
                reserved[n*4 +: 4] <= reserved[n*4 +: 4] + 4'd1;
            end else if (freed[n] & ~|granted[n*8 +: 8]) begin
                reserved[n*4 +: 4] <= reserved[n*4 +: 4] - 4'd1;
            end
        end
    end

    always @(posedge clk) begin : bounds
        integer n;
        if (!reset) begin
            for (n = 0; n < 32; n = n + 1) begin
                assert (announced[n*6 +: 6] <= 6'd32);
            end
            for (n = 0; n < 4; n = n + 1) begin
                assert (reserved[n*4 +: 4] <= ENTRIES);
            end
        end
    end

    // per port: arrival register, response queue, port output register
    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_port
            wire [7:0] from_slice;
            reg  [135:0] merged;
            reg  [135:0] arrival;
            reg          arrival_valid;
            reg  [2:0]   write_pointer;
            reg  [2:0]   read_pointer;
            reg  [3:0]   occupancy;
            reg          out_valid;
            reg  [135:0] out;
            wire [135:0] head;
            wire         arrival_clk;
            wire         out_clk;
            integer      m;

            // the response of a grant reaches the arrival register four edges after the grant
            // register, on every link alike, so the merge select comes from flops
            wire [7:0] own = granted[i*8 +: 8];
            reg  [3:0] route [1:3];
            wire [7:0] actual;

            always @(posedge clk) begin
                if (reset) begin
                    route[1] <= 4'b0;
                    route[2] <= 4'b0;
                    route[3] <= 4'b0;
                end else begin
                    route[1] <= {|own, own[4] | own[5] | own[6] | own[7], own[2] | own[3] | own[6] | own[7], own[1] | own[3] | own[5] | own[7]};
                    route[2] <= route[1];
                    route[3] <= route[2];
                end
            end

            for (j = 0; j < 8; j = j + 1) begin : g_match
                assign from_slice[j] = route[3][3] & (route[3][2:0] == j);
                assign actual[j] = slice_rsp_valid[j] & (slice_rsp_port[j*2 +: 2] == i);
            end

            // merged bus of the port
            always @(*) begin
                merged = 136'b0;
                for (m = 0; m < 8; m = m + 1) begin
                    merged = merged | ({136{from_slice[m]}} & {slice_rsp_tag[m*8 +: 8], slice_rsp_data[m*128 +: 128]});
                end
            end

            // one response a port in a cycle, on the cycle the grant predicts
            always @(posedge clk) begin
                if (!reset) begin
                    assert ((actual & (actual - 8'd1)) == 8'd0);
                    assert (actual == from_slice);
                end
            end

            pmc_clock_gate u_arrival_gate (
                .clk(clk),
                .enable(route[3][3] | reset),
                .test_enable(scan_en),
                .gated_clk(arrival_clk)
            );

            always @(posedge arrival_clk) begin
                arrival <= merged;
            end

            always @(posedge clk) begin
                if (reset) begin
                    arrival_valid <= 1'b0;
                end else begin
                    arrival_valid <= route[3][3];
                end
            end

            // the arrival is written at the tail in every case, and kept only when it cannot bypass
            wire out_free = ~out_valid | rsp_ready[i];
            wire queue_empty = occupancy == 4'd0;
            wire bypass = queue_empty & out_free;
            wire push = arrival_valid & ~bypass;
            wire pop = out_free & ~queue_empty;
            wire load = pop | (arrival_valid & bypass);
            wire [ENTRIES*136-1:0] entry;

            for (j = 0; j < ENTRIES; j = j + 1) begin : g_entry
                wire gated_clk;
                reg [135:0] data;

                pmc_clock_gate u_gate (
                    .clk(clk),
                    .enable((arrival_valid & (write_pointer == j)) | reset),
                    .test_enable(scan_en),
                    .gated_clk(gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= arrival;
                end

                assign entry[j*136 +: 136] = data;
            end

            assign head = entry[read_pointer*136 +: 136];

            always @(posedge clk) begin
                if (reset) begin
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    occupancy <= 4'd0;
                end else begin
                    if (push) begin
                        write_pointer <= write_pointer + 3'd1;
                    end
                    if (pop) begin
                        read_pointer <= read_pointer + 3'd1;
                    end
                    if (push & ~pop) begin
                        occupancy <= occupancy + 4'd1;
                    end else if (pop & ~push) begin
                        occupancy <= occupancy - 4'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!reset) begin
                    assert (!(push & ~pop & (occupancy == ENTRIES)));
                end
            end

            pmc_clock_gate u_out_gate (
                .clk(clk),
                .enable(load | reset),
                .test_enable(scan_en),
                .gated_clk(out_clk)
            );

            always @(posedge out_clk) begin
                out <= queue_empty ? arrival : head;
            end

            always @(posedge clk) begin
                if (reset) begin
                    out_valid <= 1'b0;
                    freed[i] <= 1'b0;
                end else begin
                    if (out_free) begin
                        out_valid <= load;
                    end
                    freed[i] <= load;
                end
            end

            assign rsp_valid[i] = out_valid;
            assign rsp_tag[i*8 +: 8] = out[135:128];
            assign rsp_data[i*128 +: 128] = out[127:0];
        end
    endgenerate

endmodule
