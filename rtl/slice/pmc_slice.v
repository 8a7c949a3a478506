module pmc_slice #(
    parameter WINDOW_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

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

    output wire         rsp_valid,
    output wire [1:0]   rsp_port,
    output wire [7:0]   rsp_tag,
    output wire [127:0] rsp_data,
    output wire [3:0]   done,
    output wire         init_done
);

    localparam W = WINDOW_DEPTH;

    // The window depth is limited to 2 to 6 entries, and elaboration stops on
    // the missing module otherwise.
    generate
        if (WINDOW_DEPTH < 2 || WINDOW_DEPTH > 6) begin : g_depth_check
            pmc_window_depth_out_of_range u_depth_check ();
        end
    endgenerate

    // the flow stitches the chains
    assign scan_out = 4'd0;

    reg reset;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // link input
    wire [3:0]   push_valid;
    wire [4:0]   push_seq;
    wire [45:0]  push_entry;
    wire         wdata_valid;
    wire [6:0]   wdata_slot;
    wire [127:0] wdata;
    wire         arrive_valid;
    wire [6:0]   arrive_slot;
    wire [7:0]   arrive_tag;
    wire         arrive_write;
    wire         tick;
    wire         grant_valid_q;
    wire [1:0]   grant_port_q;
    wire [15:0]  newest_stamp;
    wire [5:0]   t_rcd;
    wire [5:0]   t_rp;
    wire [6:0]   t_ras;
    wire [3:0]   t_rrd;
    wire [7:0]   t_rc;
    wire [5:0]   t_faw;
    wire [2:0]   t_ccd;
    wire [3:0]   t_rtp;
    wire [4:0]   t_cl;
    wire [4:0]   t_cwl;
    wire [5:0]   t_wr;
    wire [8:0]   t_rfc;

    pmc_slice_in u_slice_in (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .req_valid(req_valid),
        .req_port(req_port),
        .req_bank(req_bank),
        .req_row(req_row),
        .req_col(req_col),
        .req_tag(req_tag),
        .req_write(req_write),
        .req_wdata(req_wdata),
        .cfg_valid(cfg_valid),
        .ref_tick(ref_tick),
        .grant_valid(grant_valid),
        .grant_port(grant_port),
        .push_valid(push_valid),
        .push_seq(push_seq),
        .push_entry(push_entry),
        .wdata_valid(wdata_valid),
        .wdata_slot(wdata_slot),
        .wdata(wdata),
        .arrive_valid(arrive_valid),
        .arrive_slot(arrive_slot),
        .arrive_tag(arrive_tag),
        .arrive_write(arrive_write),
        .tick(tick),
        .grant_valid_q(grant_valid_q),
        .grant_port_q(grant_port_q),
        .newest_stamp(newest_stamp),
        .t_rcd(t_rcd),
        .t_rp(t_rp),
        .t_ras(t_ras),
        .t_rrd(t_rrd),
        .t_rc(t_rc),
        .t_faw(t_faw),
        .t_ccd(t_ccd),
        .t_rtp(t_rtp),
        .t_cl(t_cl),
        .t_cwl(t_cwl),
        .t_wr(t_wr),
        .t_rfc(t_rfc)
    );

    // request queues and windows
    wire [3:0]        load_request;
    wire [3:0]        load_grant;
    wire [4*46-1:0]   load_entry;
    wire [4*W-1:0]    window_load;
    wire [4*W-1:0]    window_valid;
    wire [4*W*43-1:0] window_entry;
    wire [4*W-1:0]    leave;

    pmc_req_queue #(.WINDOW_DEPTH(W)) u_queue0 (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .push_valid(push_valid[0]),
        .push_seq(push_seq),
        .push_entry(push_entry),
        .load_grant(load_grant[0]),
        .leave(leave[0*W +: W]),
        .load_request(load_request[0]),
        .load_entry(load_entry[0*46 +: 46]),
        .window_load(window_load[0*W +: W]),
        .window_valid(window_valid[0*W +: W]),
        .window_entry(window_entry[0*W*43 +: W*43])
    );

    pmc_req_queue #(.WINDOW_DEPTH(W)) u_queue1 (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .push_valid(push_valid[1]),
        .push_seq(push_seq),
        .push_entry(push_entry),
        .load_grant(load_grant[1]),
        .leave(leave[1*W +: W]),
        .load_request(load_request[1]),
        .load_entry(load_entry[1*46 +: 46]),
        .window_load(window_load[1*W +: W]),
        .window_valid(window_valid[1*W +: W]),
        .window_entry(window_entry[1*W*43 +: W*43])
    );

    pmc_req_queue #(.WINDOW_DEPTH(W)) u_queue2 (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .push_valid(push_valid[2]),
        .push_seq(push_seq),
        .push_entry(push_entry),
        .load_grant(load_grant[2]),
        .leave(leave[2*W +: W]),
        .load_request(load_request[2]),
        .load_entry(load_entry[2*46 +: 46]),
        .window_load(window_load[2*W +: W]),
        .window_valid(window_valid[2*W +: W]),
        .window_entry(window_entry[2*W*43 +: W*43])
    );

    pmc_req_queue #(.WINDOW_DEPTH(W)) u_queue3 (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .push_valid(push_valid[3]),
        .push_seq(push_seq),
        .push_entry(push_entry),
        .load_grant(load_grant[3]),
        .leave(leave[3*W +: W]),
        .load_request(load_request[3]),
        .load_entry(load_entry[3*46 +: 46]),
        .window_load(window_load[3*W +: W]),
        .window_valid(window_valid[3*W +: W]),
        .window_entry(window_entry[3*W*43 +: W*43])
    );

    // bank timers
    wire         issue_valid;
    wire [2:0]   issue_code;
    wire [3:0]   issue_bank;
    wire [11:0]  issue_row;
    wire [4:0]   issue_col;
    wire         issue_burst;
    wire [6:0]   issue_slot;
    wire [15:0]  bank_open;
    wire [191:0] bank_row;
    wire [15:0]  activate_ok;
    wire [15:0]  precharge_ok;
    wire [15:0]  activate_hold;
    wire [15:0]  precharge_hold;
    wire [15:0]  column_hold;
    wire         activate_allowed_hold;
    wire         activate_allowed_after;
    wire         column_allowed_hold;
    wire         rcd_one;
    wire         ras_one;
    wire         prea_one;
    wire         rfc_one;
    wire         rtp_one;
    wire         ccd_one;

    pmc_scoreboard u_scoreboard (
        .clk(clk),
        .reset(reset),
        .issue_valid(issue_valid),
        .issue_code(issue_code),
        .issue_bank(issue_bank),
        .issue_row(issue_row),
        .t_rcd(t_rcd),
        .t_rp(t_rp),
        .t_ras(t_ras),
        .t_rrd(t_rrd),
        .t_rc(t_rc),
        .t_faw(t_faw),
        .t_ccd(t_ccd),
        .t_rtp(t_rtp),
        .t_cwl(t_cwl),
        .t_wr(t_wr),
        .t_rfc(t_rfc),
        .bank_open(bank_open),
        .bank_row(bank_row),
        .activate_ok(activate_ok),
        .precharge_ok(precharge_ok),
        .activate_hold(activate_hold),
        .precharge_hold(precharge_hold),
        .column_hold(column_hold),
        .activate_allowed_hold(activate_allowed_hold),
        .activate_allowed_after(activate_allowed_after),
        .column_allowed_hold(column_allowed_hold),
        .rcd_one(rcd_one),
        .ras_one(ras_one),
        .prea_one(prea_one),
        .rfc_one(rfc_one),
        .rtp_one(rtp_one),
        .ccd_one(ccd_one)
    );

    // refresh and initialization
    wire        refresh_valid;
    wire        refresh_urgent;
    wire [3:0]  refresh_bank;
    wire        init_active;
    wire        init_command;
    wire        init_refresh;
    wire [15:0] bank_idle;
    wire        refresh_issued;

    pmc_refresh_ctl u_refresh_ctl (
        .clk(clk),
        .reset(reset),
        .tick(tick),
        .bank_idle(bank_idle),
        .refresh_issued(refresh_issued),
        .refresh_valid(refresh_valid),
        .refresh_urgent(refresh_urgent),
        .refresh_bank(refresh_bank),
        .init_active(init_active),
        .init_command(init_command),
        .init_refresh(init_refresh)
    );

    // command choice
    pmc_scheduler #(.WINDOW_DEPTH(W)) u_scheduler (
        .clk(clk),
        .reset(reset),
        .window_valid(window_valid),
        .window_entry(window_entry),
        .window_load(window_load),
        .load_entry(load_entry),
        .load_request(load_request),
        .load_grant(load_grant),
        .leave(leave),
        .newest_stamp(newest_stamp),
        .bank_open(bank_open),
        .bank_row(bank_row),
        .activate_ok(activate_ok),
        .precharge_ok(precharge_ok),
        .activate_hold(activate_hold),
        .precharge_hold(precharge_hold),
        .column_hold(column_hold),
        .activate_allowed_hold(activate_allowed_hold),
        .activate_allowed_after(activate_allowed_after),
        .column_allowed_hold(column_allowed_hold),
        .rcd_one(rcd_one),
        .ras_one(ras_one),
        .prea_one(prea_one),
        .rfc_one(rfc_one),
        .rtp_one(rtp_one),
        .ccd_one(ccd_one),
        .refresh_valid(refresh_valid),
        .refresh_urgent(refresh_urgent),
        .refresh_bank(refresh_bank),
        .init_command(init_command),
        .init_refresh(init_refresh),
        .bank_idle(bank_idle),
        .refresh_issued(refresh_issued),
        .issue_valid(issue_valid),
        .issue_code(issue_code),
        .issue_bank(issue_bank),
        .issue_row(issue_row),
        .issue_col(issue_col),
        .issue_burst(issue_burst),
        .issue_slot(issue_slot)
    );

    // bond array interface
    wire         cmd_valid;
    wire [2:0]   cmd_code;
    wire [3:0]   cmd_bank;
    wire [11:0]  cmd_row;
    wire [5:0]   cmd_col;
    wire         wr_valid;
    wire [63:0]  wr_data;
    wire         rd_valid;
    wire [63:0]  rd_data;
    wire         read_done_valid;
    wire [6:0]   read_done_slot;
    wire         read_done_burst;
    wire [63:0]  read_done_data;
    wire         write_done_valid;
    wire [6:0]   write_done_slot;

    pmc_bond_if u_bond_if (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .init_active(init_active),
        .issue_valid(issue_valid),
        .issue_code(issue_code),
        .issue_bank(issue_bank),
        .issue_row(issue_row),
        .issue_col(issue_col),
        .issue_burst(issue_burst),
        .issue_slot(issue_slot),
        .wdata_valid(wdata_valid),
        .wdata_slot(wdata_slot),
        .wdata(wdata),
        .t_cwl(t_cwl),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .cmd_valid(cmd_valid),
        .cmd_code(cmd_code),
        .cmd_bank(cmd_bank),
        .cmd_row(cmd_row),
        .cmd_col(cmd_col),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .read_done_valid(read_done_valid),
        .read_done_slot(read_done_slot),
        .read_done_burst(read_done_burst),
        .read_done_data(read_done_data),
        .write_done_valid(write_done_valid),
        .write_done_slot(write_done_slot)
    );

    pmc_bond_array u_bond_array (
        .clk(clk),
        .cmd_valid(cmd_valid),
        .cmd_code(cmd_code),
        .cmd_bank(cmd_bank),
        .cmd_row(cmd_row),
        .cmd_col(cmd_col),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .rd_valid(rd_valid),
        .rd_data(rd_data)
    );

    // reorder buffer and link output
    wire         rob_rsp_valid;
    wire [1:0]   rob_rsp_port;
    wire [7:0]   rob_rsp_tag;
    wire [127:0] rob_rsp_data;
    wire [3:0]   rob_done;

    pmc_rob u_rob (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .arrive_valid(arrive_valid),
        .arrive_slot(arrive_slot),
        .arrive_tag(arrive_tag),
        .arrive_write(arrive_write),
        .read_done_valid(read_done_valid),
        .read_done_slot(read_done_slot),
        .read_done_burst(read_done_burst),
        .read_done_data(read_done_data),
        .write_done_valid(write_done_valid),
        .write_done_slot(write_done_slot),
        .grant_valid(grant_valid_q),
        .grant_port(grant_port_q),
        .done(rob_done),
        .rsp_valid(rob_rsp_valid),
        .rsp_port(rob_rsp_port),
        .rsp_tag(rob_rsp_tag),
        .rsp_data(rob_rsp_data)
    );

    pmc_slice_out u_slice_out (
        .clk(clk),
        .reset(reset),
        .rsp_valid(rob_rsp_valid),
        .rsp_port(rob_rsp_port),
        .rsp_tag(rob_rsp_tag),
        .rsp_data(rob_rsp_data),
        .done_in(rob_done),
        .init_done_in(~init_active),
        .rsp_valid_out(rsp_valid),
        .rsp_port_out(rsp_port),
        .rsp_tag_out(rsp_tag),
        .rsp_data_out(rsp_data),
        .done(done),
        .init_done(init_done)
    );

endmodule
