module pmc_req_queue #(
    parameter WINDOW_DEPTH = 6
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    input  wire                       push_valid,
    input  wire [4:0]                 push_seq,
    input  wire [45:0]                push_entry,

    input  wire                       load_grant,
    input  wire [WINDOW_DEPTH-1:0]    leave,

    output wire                       load_request,
    output wire [45:0]                load_entry,
    output wire [WINDOW_DEPTH-1:0]    window_load,
    output reg  [WINDOW_DEPTH-1:0]    window_valid,
    output wire [WINDOW_DEPTH*43-1:0] window_entry
);

    // queue macro
    reg [5:0] stored;
    reg [4:0] read_pointer;

    pmc_ram_32x46 u_ram (
        .clk(clk),
        .write_enable(push_valid),
        .write_address(push_seq),
        .write_data(push_entry),
        .read_enable(load_grant),
        .read_address(read_pointer),
        .read_data(load_entry)
    );

    // The count goes up at the edge that writes the macro, so a granted read
    // never meets the write of its own address.
    always @(posedge clk) begin
        if (reset) begin
            stored <= 6'd0;
            read_pointer <= 5'd0;
        end else begin
            stored <= stored + {5'd0, push_valid} - {5'd0, load_grant};
            if (load_grant)
                read_pointer <= read_pointer + 5'd1;
        end
    end

    // load in flight
    reg       loading;
    reg [4:0] load_seq;

    always @(posedge clk) begin
        if (reset)
            loading <= 1'b0;
        else
            loading <= load_grant;
    end

    always @(posedge clk) begin
        load_seq <= read_pointer;
    end

    // free slots
    reg                    free_one;
    reg                    free_two;
    reg [WINDOW_DEPTH-1:0] first_free;
    integer slot;

    always @(*) begin
        free_one = 1'b0;
        free_two = 1'b0;
        first_free = {WINDOW_DEPTH{1'b0}};
        for (slot = 0; slot < WINDOW_DEPTH; slot = slot + 1) begin
            if (~window_valid[slot]) begin
                if (~free_one)
                    first_free[slot] = 1'b1;
                free_two = free_two | free_one;
                free_one = 1'b1;
            end
        end
    end

    assign load_request = (stored != 6'd0) & (loading ? free_two : free_one);
    assign window_load = loading ? first_free : {WINDOW_DEPTH{1'b0}};

    always @(posedge clk) begin
        if (reset)
            window_valid <= {WINDOW_DEPTH{1'b0}};
        else
            window_valid <= (window_valid & ~leave) | window_load;
    end

    // window entries, {stamp, seq, write, column, row, bank}
    wire [42:0] loaded = {load_entry[45:30], load_seq, load_entry[29], load_entry[20:0]};

    genvar index;

    generate
        for (index = 0; index < WINDOW_DEPTH; index = index + 1) begin : g_entry
            wire        entry_clk;
            reg  [42:0] entry;

            pmc_clock_gate u_entry_gate (
                .clk(clk),
                .enable(window_load[index] | reset),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= loaded;
            end

            assign window_entry[index * 43 +: 43] = entry;
        end
    endgenerate

endmodule
