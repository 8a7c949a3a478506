module pmc_scoreboard (
    input  wire         clk,
    input  wire         reset,

    input  wire         issue_valid,
    input  wire [2:0]   issue_code,
    input  wire [3:0]   issue_bank,
    input  wire [11:0]  issue_row,

    input  wire [5:0]   t_rcd,
    input  wire [5:0]   t_rp,
    input  wire [6:0]   t_ras,
    input  wire [3:0]   t_rrd,
    input  wire [7:0]   t_rc,
    input  wire [5:0]   t_faw,
    input  wire [2:0]   t_ccd,
    input  wire [3:0]   t_rtp,
    input  wire [4:0]   t_cwl,
    input  wire [5:0]   t_wr,
    input  wire [8:0]   t_rfc,

    output reg  [15:0]  bank_open,
    output wire [191:0] bank_row,
    output wire [15:0]  activate_ok,
    output wire [15:0]  precharge_ok,
    output wire [15:0]  activate_hold,
    output wire [15:0]  precharge_hold,
    output wire [15:0]  column_hold,
    output wire         activate_allowed_hold,
    output wire         activate_allowed_after,
    output wire         column_allowed_hold,
    output wire         rcd_one,
    output wire         ras_one,
    output wire         prea_one,
    output wire         rfc_one,
    output wire         rtp_one,
    output wire         ccd_one
);

    localparam CODE_ACTIVATE = 3'd0;
    localparam CODE_PRECHARGE = 3'd1;
    localparam CODE_READ = 3'd2;
    localparam CODE_WRITE = 3'd3;
    localparam CODE_REFRESH = 3'd4;

    // load values, one less than the spacing
    wire [8:0] rc_gap = {1'b0, t_rc} - {2'b00, t_ras};
    wire       rc_rules = (rc_gap[8] == 1'b0) & (rc_gap[7:0] > {2'b00, t_rp});

    // Precharge to activate takes the larger of T_RP and T_RC - T_RAS, so that
    // activate to activate of one bank needs no timer of its own.
    wire [7:0] prea_load = rc_rules ? rc_gap[7:0] - 8'd1 : {2'b00, t_rp} - 8'd1;
    wire [8:0] rfc_load = t_rfc - 9'd1;
    wire [5:0] rcd_load = t_rcd - 6'd1;
    wire [6:0] ras_load = t_ras - 7'd1;
    wire [3:0] rtp_load = t_rtp - 4'd1;
    wire [6:0] wr_load = {2'b00, t_cwl} + {1'b0, t_wr};
    wire [3:0] rrd_load = t_rrd - 4'd1;
    wire [5:0] faw_load = t_faw - 6'd1;
    wire [2:0] ccd_load = t_ccd - 3'd1;

    assign rcd_one = (rcd_load == 6'd0);
    assign ras_one = (ras_load == 7'd0);
    assign prea_one = (prea_load == 8'd0);
    assign rfc_one = (rfc_load == 9'd0);
    assign rtp_one = (rtp_load == 4'd0);
    assign ccd_one = (ccd_load == 3'd0);

    // command decode
    wire issue_activate = issue_valid & (issue_code == CODE_ACTIVATE);
    wire issue_precharge = issue_valid & (issue_code == CODE_PRECHARGE);
    wire issue_read = issue_valid & (issue_code == CODE_READ);
    wire issue_write = issue_valid & (issue_code == CODE_WRITE);
    wire issue_refresh = issue_valid & (issue_code == CODE_REFRESH);
    wire issue_column = issue_read | issue_write;

    // bank timers
    genvar bank;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            reg  [8:0]  activate_wait;
            reg  [5:0]  column_wait;
            reg  [6:0]  ras_wait;
            reg  [3:0]  read_wait;
            reg  [6:0]  write_wait;
            reg  [11:0] open_row;

            wire selected = (issue_bank == bank);
            wire activate = issue_activate & selected;
            wire precharge = issue_precharge & selected;
            wire read = issue_read & selected;
            wire write = issue_write & selected;
            wire refresh = issue_refresh & selected;

            always @(posedge clk) begin
                if (reset)
                    bank_open[bank] <= 1'b0;
                else if (activate)
                    bank_open[bank] <= 1'b1;
                else if (precharge | refresh)
                    bank_open[bank] <= 1'b0;
            end

            always @(posedge clk) begin
                if (reset)
                    activate_wait <= 9'd0;
                else if (precharge)
                    activate_wait <= {1'b0, prea_load};
                else if (refresh)
                    activate_wait <= rfc_load;
                else if (activate_wait != 9'd0)
                    activate_wait <= activate_wait - 9'd1;
            end

            always @(posedge clk) begin
                if (reset)
                    column_wait <= 6'd0;
                else if (activate)
                    column_wait <= rcd_load;
                else if (column_wait != 6'd0)
                    column_wait <= column_wait - 6'd1;
            end

            // Each command that delays a precharge has its own timer, so that
            // a later command never shortens the wait of an earlier one.
            always @(posedge clk) begin
                if (reset)
                    ras_wait <= 7'd0;
                else if (activate)
                    ras_wait <= ras_load;
                else if (ras_wait != 7'd0)
                    ras_wait <= ras_wait - 7'd1;
            end

            always @(posedge clk) begin
                if (reset)
                    read_wait <= 4'd0;
                else if (read)
                    read_wait <= rtp_load;
                else if (read_wait != 4'd0)
                    read_wait <= read_wait - 4'd1;
            end

            always @(posedge clk) begin
                if (reset)
                    write_wait <= 7'd0;
                else if (write)
                    write_wait <= wr_load;
                else if (write_wait != 7'd0)
                    write_wait <= write_wait - 7'd1;
            end

            // The open row is loaded through an enable rather than a clock gate,
            // because the activate decision settles too late for a gate's enable.
            always @(posedge clk) begin
                if (activate | reset)
                    open_row <= issue_row;
            end

            assign bank_row[bank * 12 +: 12] = open_row;

            // timers at zero from the next cycle on, with no command to the bank
            wire ras_hold = (ras_wait[6:1] == 6'd0);
            wire read_hold = (read_wait[3:1] == 3'd0);
            wire write_hold = (write_wait[6:1] == 6'd0);

            assign activate_hold[bank] = (activate_wait[8:1] == 8'd0);
            assign precharge_hold[bank] = ras_hold & read_hold & write_hold;
            assign column_hold[bank] = (column_wait[5:1] == 5'd0);

            // timers at zero, registered for the refresh and idle precharge
            reg activate_zero;
            reg precharge_zero;

            always @(posedge clk) begin
                if (reset)
                    activate_zero <= 1'b1;
                else if (precharge)
                    activate_zero <= prea_one;
                else if (refresh)
                    activate_zero <= rfc_one;
                else
                    activate_zero <= activate_hold[bank];
            end

            always @(posedge clk) begin
                if (reset)
                    precharge_zero <= 1'b1;
                else if (activate)
                    precharge_zero <= ras_one;
                else if (read)
                    precharge_zero <= ras_hold & write_hold & rtp_one;
                else if (write)
                    precharge_zero <= 1'b0;
                else
                    precharge_zero <= precharge_hold[bank];
            end

            assign activate_ok[bank] = activate_zero;
            assign precharge_ok[bank] = precharge_zero;
        end
    endgenerate

    // activate to activate of any two banks
    reg [3:0] rrd_wait;

    always @(posedge clk) begin
        if (reset)
            rrd_wait <= 4'd0;
        else if (issue_activate)
            rrd_wait <= rrd_load;
        else if (rrd_wait != 4'd0)
            rrd_wait <= rrd_wait - 4'd1;
    end

    // four-activate window, one timer per activate, the pointer on the oldest
    reg [5:0] faw_wait [0:3];
    reg [1:0] faw_pointer;
    integer slot;

    always @(posedge clk) begin
        if (reset) begin
            for (slot = 0; slot < 4; slot = slot + 1)
                faw_wait[slot] <= 6'd0;
            faw_pointer <= 2'd0;
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (issue_activate & (faw_pointer == slot))
                    faw_wait[slot] <= faw_load;
                else if (faw_wait[slot] != 6'd0)
                    faw_wait[slot] <= faw_wait[slot] - 6'd1;
            end
            if (issue_activate)
                faw_pointer <= faw_pointer + 2'd1;
        end
    end

    wire [1:0] faw_next_pointer = faw_pointer + 2'd1;
    wire       faw_hold = (faw_wait[faw_pointer][5:1] == 5'd0);
    wire       faw_hold_after = (faw_wait[faw_next_pointer][5:1] == 5'd0);

    assign activate_allowed_hold = (rrd_wait[3:1] == 3'd0) & faw_hold;
    assign activate_allowed_after = (rrd_load == 4'd0) & faw_hold_after;

    // column to column of any bank
    reg [2:0] ccd_wait;

    always @(posedge clk) begin
        if (reset)
            ccd_wait <= 3'd0;
        else if (issue_column)
            ccd_wait <= ccd_load;
        else if (ccd_wait != 3'd0)
            ccd_wait <= ccd_wait - 3'd1;
    end

    assign column_allowed_hold = (ccd_wait[2:1] == 2'd0);

endmodule
