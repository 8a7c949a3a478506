module pmc_reg_file (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_sync,
    input  wire        handshake_reset,
    input  wire        scan_en,
    input  wire [7:0]  slice_init_done,
    input  wire        request_sync,
    input  wire [7:0]  hold_addr,
    input  wire        hold_write,
    input  wire [31:0] hold_wdata,
    input  wire        reg_ack_sync,
    output reg         acknowledge,
    output reg  [31:0] read_data,
    output reg         initialized,
    output reg         port_open,
    output reg         cfg_valid,
    output wire [4:0]  cfg_addr,
    output wire [31:0] cfg_data,
    output reg  [13:0] t_refi
);

    reg [7:0]  init_done;
    reg        captured;
    reg        replay;
    reg        reg_ack_delayed;
    reg [7:0]  access_addr;
    reg        access_write;
    reg [31:0] access_wdata;
    wire       capture_clk;

    // handshake, reset by reg_rst_n only
    wire capture = request_sync & ~captured & ~acknowledge & ~replay;
    wire busy = ~&init_done;
    wire perform = captured & request_sync & initialized & ~reset_sync;
    wire perform_again = replay & initialized & ~reset_sync;
    wire reset_start = reset_sync & ~reset;
    wire reset_end = reset & ~reset_sync;

    // the access register keeps a write owed a replay through reg_rst_n
    pmc_clock_gate u_capture_gate (
        .clk(clk),
        .enable(capture | (handshake_reset & ~replay)),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        access_addr <= hold_addr;
        access_write <= hold_write;
        access_wdata <= hold_wdata;
    end

    always @(posedge clk) begin
        if (handshake_reset) begin
            captured <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (capture) begin
                captured <= 1'b1;
            end else if (perform | ~request_sync) begin
                captured <= 1'b0;
            end

            if (perform) begin
                acknowledge <= 1'b1;
            end else if (~request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // A write that reaches reg_ack only after rst_n falls was performed before
    // the reset cleared the registers, so it is written again from the access
    // register once initialization has ended. reg_ack is sampled one edge
    // behind rst_n, so that a reg_ack in the cycle of the fall counts as after it.
    always @(posedge clk) begin
        reg_ack_delayed <= reg_ack_sync;
    end

    // The host may have seen reg_ack and ended the handshake, so reg_rst_n
    // alone leaves a replay owed. Only reg_rst_n low while the core leaves
    // reset clears it, which is the power-up reset. The synchronized reg_rst_n
    // is looked at over the last three clk edges, so that a reg_rst_n rising
    // in the same instant as rst_n clears it whichever synchronizer resolves
    // first.
    reg [1:0] handshake_reset_history;

    always @(posedge clk) begin
        handshake_reset_history <= {handshake_reset_history[0], handshake_reset};
    end

    wire handshake_reset_recent = handshake_reset | (|handshake_reset_history);

    always @(posedge clk) begin
        if (handshake_reset_recent & reset_end) begin
            replay <= 1'b0;
        end else if (reset_start & acknowledge & access_write & ~reg_ack_delayed) begin
            replay <= 1'b1;
        end else if (perform_again) begin
            replay <= 1'b0;
        end
    end

    // registers
    reg       port_en;
    reg [5:0] t_rcd;
    reg [5:0] t_rp;
    reg [6:0] t_ras;
    reg [3:0] t_rrd;
    reg [7:0] t_rc;
    reg [5:0] t_faw;
    reg [2:0] t_ccd;
    reg [3:0] t_rtp;
    reg [4:0] t_cl;
    reg [4:0] t_cwl;
    reg [5:0] t_wr;
    reg [8:0] t_rfc;
    reg [9:0] open_count;

    wire write = (perform | perform_again) & access_write;
    wire write_ctrl = write & (access_addr == 8'h00);
    wire write_timing0 = write & (access_addr == 8'h02);
    wire write_timing1 = write & (access_addr == 8'h03);
    wire write_timing2 = write & (access_addr == 8'h04);
    wire write_refresh = write & (access_addr == 8'h05);
    wire opening = write_ctrl & access_wdata[0] & ~port_en;
    wire closing = write_ctrl & ~access_wdata[0];

    always @(posedge clk) begin
        if (reset) begin
            init_done <= 8'b0;
        end else begin
            init_done <= slice_init_done;
        end
    end

    // initialization as the front end sees it
    always @(posedge clk) begin
        if (reset) begin
            initialized <= 1'b0;
        end else begin
            initialized <= ~busy;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            port_en <= 1'b0;
            t_rcd <= 6'd14;
            t_rp <= 6'd14;
            t_ras <= 7'd30;
            t_rrd <= 4'd4;
            t_rc <= 8'd44;
            t_faw <= 6'd16;
            t_ccd <= 3'd1;
            t_rtp <= 4'd4;
            t_cl <= 5'd14;
            t_cwl <= 5'd4;
            t_wr <= 6'd14;
            t_rfc <= 9'd144;
            t_refi <= 14'd3510;
        end else begin
            if (write_ctrl) begin
                port_en <= access_wdata[0];
            end
            if (write_timing0) begin
                t_rcd <= access_wdata[5:0];
                t_rp <= access_wdata[13:8];
                t_ras <= access_wdata[22:16];
                t_rrd <= access_wdata[27:24];
            end
            if (write_timing1) begin
                t_rc <= access_wdata[7:0];
                t_faw <= access_wdata[13:8];
                t_ccd <= access_wdata[18:16];
                t_rtp <= access_wdata[27:24];
            end
            if (write_timing2) begin
                t_cl <= access_wdata[4:0];
                t_cwl <= access_wdata[12:8];
                t_wr <= access_wdata[21:16];
            end
            if (write_refresh) begin
                t_rfc <= access_wdata[8:0];
                t_refi <= access_wdata[29:16];
            end
        end
    end

    // ports open 512 cycles after PORT_EN is set
    always @(posedge clk) begin
        if (reset | opening) begin
            open_count <= 10'd0;
        end else if (~open_count[9]) begin
            open_count <= open_count + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            port_open <= 1'b0;
        end else begin
            port_open <= port_en & ~closing & open_count[9] & ~busy;
        end
    end

    // broadcast of timing writes to the slices
    always @(posedge clk) begin
        if (reset) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= write_timing0 | write_timing1 | write_timing2 | write_refresh;
        end
    end

    assign cfg_addr = access_addr[4:0];
    assign cfg_data = access_wdata;

    // read data, zero after a write
    reg [31:0] register_value;

    always @(*) begin
        case (access_addr)
            8'h00: register_value = {31'b0, port_en};
            8'h01: register_value = {23'b0, port_open, init_done};
            8'h02: register_value = {4'b0, t_rrd, 1'b0, t_ras, 2'b0, t_rp, 2'b0, t_rcd};
            8'h03: register_value = {4'b0, t_rtp, 5'b0, t_ccd, 2'b0, t_faw, t_rc};
            8'h04: register_value = {10'b0, t_wr, 3'b0, t_cwl, 3'b0, t_cl};
            8'h05: register_value = {2'b0, t_refi, 7'b0, t_rfc};
            8'h06: register_value = 32'h504D4301;
            default: register_value = 32'b0;
        endcase
    end

    always @(posedge clk) begin
        if (handshake_reset) begin
            read_data <= 32'b0;
        end else if (perform) begin
            read_data <= access_write ? 32'b0 : register_value;
        end
    end

endmodule
