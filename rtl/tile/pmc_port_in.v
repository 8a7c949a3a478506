module pmc_port_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         port_open,
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [23:0]  req_addr,
    input  wire [7:0]   req_tag,
    input  wire         req_write,
    input  wire [127:0] req_wdata,
    input  wire [7:0]   grant,
    output reg  [7:0]   request_one,
    output reg  [7:0]   request_two,
    output reg  [157:0] bus
);

    localparam DEPTH = 6;
    localparam FIELDS = 158;

    reg  [DEPTH-1:0]        valid;
    wire [DEPTH-1:0]        load;
    wire [DEPTH*3-1:0]      slice;
    wire [DEPTH*FIELDS-1:0] fields;
    wire [DEPTH*DEPTH-1:0]  ahead;

    // arrival into the lowest free entry
    reg [DEPTH-1:0] target;
    integer t;

    always @(*) begin
        target = {DEPTH{1'b0}};
        for (t = DEPTH - 1; t >= 0; t = t - 1) begin
            if (~valid[t]) begin
                target = {DEPTH{1'b0}};
                target[t] = 1'b1;
            end
        end
    end

    assign load = target & {DEPTH{req_valid & req_ready}};

    genvar i;
    genvar j;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire gated_clk;
            reg [23:0] address;
            reg [136:0] payload;

            pmc_clock_gate u_gate (
                .clk(clk),
                .enable(load[i] | reset),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                address <= req_addr;
                payload <= {req_tag, req_write, req_wdata};
            end

            // bank, row, column, tag, write, data
            assign fields[i*FIELDS+154 +: 4] = address[11:8] ^ address[15:12] ^ address[19:16] ^ address[23:20];
            assign fields[i*FIELDS+142 +: 12] = address[23:12];
            assign fields[i*FIELDS+137 +: 5] = address[7:3];
            assign fields[i*FIELDS +: 137] = payload;
            assign slice[i*3 +: 3] = address[2:0];
        end

        // ahead[f*DEPTH+e]: entry f arrived before entry e
        for (i = 0; i < DEPTH; i = i + 1) begin : g_row
            for (j = 0; j < DEPTH; j = j + 1) begin : g_age
                if (i < j) begin : g_pair
                    reg older;

                    always @(posedge clk) begin
                        if (reset) begin
                            older <= 1'b0;
                        end else if (load[j]) begin
                            older <= 1'b1;
                        end else if (load[i]) begin
                            older <= 1'b0;
                        end
                    end

                    assign ahead[i*DEPTH+j] = older;
                    assign ahead[j*DEPTH+i] = ~older;
                end else if (i == j) begin : g_self
                    assign ahead[i*DEPTH+i] = 1'b0;
                end
            end
        end
    endgenerate

    // oldest entry of each slice, and the one the grant sends
    reg [DEPTH-1:0] match [0:7];
    reg [DEPTH-1:0] oldest [0:7];
    reg [DEPTH-1:0] sending;
    reg [DEPTH-1:0] valid_next;
    integer s;
    integer e;
    integer f;

    always @(*) begin
        for (s = 0; s < 8; s = s + 1) begin
            for (e = 0; e < DEPTH; e = e + 1) begin
                match[s][e] = valid[e] & (slice[e*3 +: 3] == s);
            end
        end

        for (s = 0; s < 8; s = s + 1) begin
            for (e = 0; e < DEPTH; e = e + 1) begin
                oldest[s][e] = match[s][e];
                for (f = 0; f < DEPTH; f = f + 1) begin
                    if (match[s][f] & ahead[f*DEPTH+e]) begin
                        oldest[s][e] = 1'b0;
                    end
                end
            end
        end

        sending = {DEPTH{1'b0}};
        for (s = 0; s < 8; s = s + 1) begin
            sending = sending | (oldest[s] & {DEPTH{grant[s]}});
        end

        bus = {FIELDS{1'b0}};
        for (e = 0; e < DEPTH; e = e + 1) begin
            bus = bus | ({FIELDS{sending[e]}} & fields[e*FIELDS +: FIELDS]);
        end

        valid_next = (valid & ~sending) | load;
    end

    // one or at least two entries per slice after this edge, so that the allocator starts from flops
    reg [2:0] slice_next;
    reg [7:0] one_next;
    reg [7:0] two_next;
    integer n;
    integer q;

    always @(*) begin
        one_next = 8'b0;
        two_next = 8'b0;
        for (n = 0; n < DEPTH; n = n + 1) begin
            slice_next = load[n] ? req_addr[2:0] : slice[n*3 +: 3];
            for (q = 0; q < 8; q = q + 1) begin
                if (valid_next[n] & (slice_next == q)) begin
                    two_next[q] = two_next[q] | one_next[q];
                    one_next[q] = 1'b1;
                end
            end
        end
    end

    // valid bits, request vectors and ready
    always @(posedge clk) begin
        if (reset) begin
            valid <= {DEPTH{1'b0}};
            request_one <= 8'b0;
            request_two <= 8'b0;
            req_ready <= 1'b0;
        end else begin
            valid <= valid_next;
            request_one <= one_next;
            request_two <= two_next;
            req_ready <= port_open & ~&valid_next;
        end
    end

endmodule
