module pmc_rob (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         arrive_valid,
    input  wire [6:0]   arrive_slot,
    input  wire [7:0]   arrive_tag,
    input  wire         arrive_write,

    input  wire         read_done_valid,
    input  wire [6:0]   read_done_slot,
    input  wire         read_done_burst,
    input  wire [63:0]  read_done_data,
    input  wire         write_done_valid,
    input  wire [6:0]   write_done_slot,

    input  wire         grant_valid,
    input  wire [1:0]   grant_port,

    output wire [3:0]   done,
    output wire         rsp_valid,
    output wire [1:0]   rsp_port,
    output wire [7:0]   rsp_tag,
    output wire [127:0] rsp_data
);

    // slot events
    wire [127:0] arrive_hit;
    wire [127:0] read0_hit;
    wire [127:0] read1_hit;
    wire [127:0] write_hit;
    wire [127:0] announce_hit;

    genvar slot;

    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : g_decode
            assign arrive_hit[slot] = arrive_valid & (arrive_slot == slot);
            assign read0_hit[slot] = read_done_valid & ~read_done_burst & (read_done_slot == slot);
            assign read1_hit[slot] = read_done_valid & read_done_burst & (read_done_slot == slot);
            assign write_hit[slot] = write_done_valid & (write_done_slot == slot);
        end
    endgenerate

    // slot state
    reg  [127:0] pending;
    reg  [127:0] ready0;
    reg  [127:0] ready1;

    always @(posedge clk) begin
        if (reset)
            pending <= 128'd0;
        else
            pending <= (pending | arrive_hit) & ~announce_hit;
    end

    // a write needs no burst 0 data, so its ready0 is set at arrival
    always @(posedge clk) begin
        ready0 <= (arrive_hit & {128{arrive_write}}) | (~arrive_hit & (ready0 | read0_hit));
        ready1 <= ~arrive_hit & (ready1 | read1_hit | write_hit);
    end

    wire [127:0] complete = pending & ready0 & ready1;

    // in-order announce per port
    genvar p;
    genvar seq;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            reg  [4:0]  announce_pointer;
            wire [31:0] port_complete = complete[p * 32 +: 32];

            assign done[p] = port_complete[announce_pointer];

            for (seq = 0; seq < 32; seq = seq + 1) begin : g_seq
                localparam [4:0] SEQ = seq;

                assign announce_hit[p * 32 + seq] = done[p] & (announce_pointer == SEQ);
            end

            always @(posedge clk) begin
                if (reset)
                    announce_pointer <= 5'd0;
                else if (done[p])
                    announce_pointer <= announce_pointer + 5'd1;
            end
        end
    endgenerate

    // tag array, written at arrival
    wire [1151:0] tag_entries;

    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : g_tag
            wire      entry_clk;
            reg [8:0] value;

            pmc_clock_gate u_entry_gate (
                .clk(clk),
                .enable(arrive_hit[slot] | reset),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {arrive_write, arrive_tag};
            end

            assign tag_entries[slot * 9 +: 9] = value;
        end
    endgenerate

    // read for a grant
    reg  [4:0] send_pointer [0:3];
    wire [6:0] send_slot = {grant_port, send_pointer[grant_port]};
    integer    send_port;

    always @(posedge clk) begin
        if (reset) begin
            for (send_port = 0; send_port < 4; send_port = send_port + 1)
                send_pointer[send_port] <= 5'd0;
        end else if (grant_valid) begin
            send_pointer[grant_port] <= send_pointer[grant_port] + 5'd1;
        end
    end

    wire [63:0] rob0_data;
    wire [63:0] rob1_data;

    pmc_ram_128x64 u_rob0 (
        .clk(clk),
        .write_enable(read_done_valid & ~read_done_burst),
        .write_address(read_done_slot),
        .write_data(read_done_data),
        .read_enable(grant_valid),
        .read_address(send_slot),
        .read_data(rob0_data)
    );

    pmc_ram_128x64 u_rob1 (
        .clk(clk),
        .write_enable(read_done_valid & read_done_burst),
        .write_address(read_done_slot),
        .write_data(read_done_data),
        .read_enable(grant_valid),
        .read_address(send_slot),
        .read_data(rob1_data)
    );

    // response stage
    reg       response_valid;
    reg [6:0] response_slot;

    always @(posedge clk) begin
        if (reset)
            response_valid <= 1'b0;
        else
            response_valid <= grant_valid;
    end

    always @(posedge clk) begin
        response_slot <= send_slot;
    end

    wire [8:0] response_entry = tag_entries[response_slot * 9 +: 9];
    wire       response_write = response_entry[8];

    assign rsp_valid = response_valid;
    assign rsp_port = response_slot[6:5];
    assign rsp_tag = response_entry[7:0];
    assign rsp_data = {rob1_data, rob0_data} & {128{~response_write}};

endmodule
