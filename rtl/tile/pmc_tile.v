module pmc_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         acc0_req_valid,
    output wire         acc0_req_ready,
    input  wire [23:0]  acc0_req_addr,
    input  wire [7:0]   acc0_req_tag,
    input  wire         acc0_req_write,
    input  wire [127:0] acc0_req_wdata,
    output wire         acc0_rsp_valid,
    input  wire         acc0_rsp_ready,
    output wire [127:0] acc0_rsp_data,
    output wire [7:0]   acc0_rsp_tag,
    input  wire         acc1_req_valid,
    output wire         acc1_req_ready,
    input  wire [23:0]  acc1_req_addr,
    input  wire [7:0]   acc1_req_tag,
    input  wire         acc1_req_write,
    input  wire [127:0] acc1_req_wdata,
    output wire         acc1_rsp_valid,
    input  wire         acc1_rsp_ready,
    output wire [127:0] acc1_rsp_data,
    output wire [7:0]   acc1_rsp_tag,
    input  wire         acc2_req_valid,
    output wire         acc2_req_ready,
    input  wire [23:0]  acc2_req_addr,
    input  wire [7:0]   acc2_req_tag,
    input  wire         acc2_req_write,
    input  wire [127:0] acc2_req_wdata,
    output wire         acc2_rsp_valid,
    input  wire         acc2_rsp_ready,
    output wire [127:0] acc2_rsp_data,
    output wire [7:0]   acc2_rsp_tag,
    input  wire         acc3_req_valid,
    output wire         acc3_req_ready,
    input  wire [23:0]  acc3_req_addr,
    input  wire [7:0]   acc3_req_tag,
    input  wire         acc3_req_write,
    input  wire [127:0] acc3_req_wdata,
    output wire         acc3_rsp_valid,
    input  wire         acc3_rsp_ready,
    output wire [127:0] acc3_rsp_data,
    output wire [7:0]   acc3_rsp_tag,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire [519:0] pass_in,
    output wire [519:0] pass_out,
    input  wire         scan_en,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out
);

    // reset synchronizers and the reset pipeline to the slices
    wire core_rst_sync_n;
    wire reg_rst_sync_n;
    wire handshake_rst_sync_n;
    reg  core_reset;
    reg  slice_rst_stage_n;
    reg  [7:0] slice_rst_n;

    pmc_sync u_core_reset_sync (
        .clk(clk),
        .d(rst_n),
        .q(core_rst_sync_n)
    );

    pmc_sync u_reg_reset_sync (
        .clk(reg_clk),
        .d(reg_rst_n),
        .q(reg_rst_sync_n)
    );

    pmc_sync u_handshake_reset_sync (
        .clk(clk),
        .d(reg_rst_n),
        .q(handshake_rst_sync_n)
    );

    always @(posedge clk) begin
        core_reset <= ~core_rst_sync_n;
        slice_rst_stage_n <= core_rst_sync_n;
        slice_rst_n <= {8{slice_rst_stage_n}};
    end

    wire reg_reset = ~reg_rst_sync_n;
    wire handshake_reset = ~handshake_rst_sync_n;

    // slice links
    wire [7:0] link_req_valid;
    wire [15:0] link_req_port;
    wire [31:0] link_req_bank;
    wire [95:0] link_req_row;
    wire [39:0] link_req_col;
    wire [63:0] link_req_tag;
    wire [7:0] link_req_write;
    wire [1023:0] link_req_wdata;
    wire [7:0] link_cfg_valid;
    wire [7:0] link_ref_tick;
    wire [7:0] link_grant_valid;
    wire [15:0] link_grant_port;
    wire [7:0] link_rsp_valid;
    wire [15:0] link_rsp_port;
    wire [63:0] link_rsp_tag;
    wire [1023:0] link_rsp_data;
    wire [31:0] link_done;
    wire [7:0] link_init_done;

    // port buffers
    wire [31:0]  request_one;
    wire [31:0]  request_two;
    wire [631:0] bus;
    wire [31:0]  grant;
    wire         port_open;

    pmc_port_in u_port_in0 (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .port_open(port_open),
        .req_valid(acc0_req_valid),
        .req_ready(acc0_req_ready),
        .req_addr(acc0_req_addr),
        .req_tag(acc0_req_tag),
        .req_write(acc0_req_write),
        .req_wdata(acc0_req_wdata),
        .grant(grant[7:0]),
        .request_one(request_one[7:0]),
        .request_two(request_two[7:0]),
        .bus(bus[157:0])
    );

    pmc_port_in u_port_in1 (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .port_open(port_open),
        .req_valid(acc1_req_valid),
        .req_ready(acc1_req_ready),
        .req_addr(acc1_req_addr),
        .req_tag(acc1_req_tag),
        .req_write(acc1_req_write),
        .req_wdata(acc1_req_wdata),
        .grant(grant[15:8]),
        .request_one(request_one[15:8]),
        .request_two(request_two[15:8]),
        .bus(bus[315:158])
    );

    pmc_port_in u_port_in2 (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .port_open(port_open),
        .req_valid(acc2_req_valid),
        .req_ready(acc2_req_ready),
        .req_addr(acc2_req_addr),
        .req_tag(acc2_req_tag),
        .req_write(acc2_req_write),
        .req_wdata(acc2_req_wdata),
        .grant(grant[23:16]),
        .request_one(request_one[23:16]),
        .request_two(request_two[23:16]),
        .bus(bus[473:316])
    );

    pmc_port_in u_port_in3 (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .port_open(port_open),
        .req_valid(acc3_req_valid),
        .req_ready(acc3_req_ready),
        .req_addr(acc3_req_addr),
        .req_tag(acc3_req_tag),
        .req_write(acc3_req_write),
        .req_wdata(acc3_req_wdata),
        .grant(grant[31:24]),
        .request_one(request_one[31:24]),
        .request_two(request_two[31:24]),
        .bus(bus[631:474])
    );

    // crossbars
    wire        cfg_valid;
    wire [4:0]  cfg_addr;
    wire [31:0] cfg_data;
    wire [7:0]  tick;
    wire [3:0]  rsp_valid;
    wire [511:0] rsp_data;
    wire [31:0] rsp_tag;

    pmc_req_xbar u_req_xbar (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .request_one(request_one),
        .request_two(request_two),
        .bus(bus),
        .grant(grant),
        .slice_rsp_valid(link_rsp_valid),
        .slice_rsp_port(link_rsp_port),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .tick(tick),
        .link_req_valid(link_req_valid),
        .link_req_port(link_req_port),
        .link_req_bank(link_req_bank),
        .link_req_row(link_req_row),
        .link_req_col(link_req_col),
        .link_req_tag(link_req_tag),
        .link_req_write(link_req_write),
        .link_req_wdata(link_req_wdata),
        .link_cfg_valid(link_cfg_valid),
        .link_ref_tick(link_ref_tick)
    );

    pmc_rsp_xbar u_rsp_xbar (
        .clk(clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .slice_rsp_valid(link_rsp_valid),
        .slice_rsp_port(link_rsp_port),
        .slice_rsp_tag(link_rsp_tag),
        .slice_rsp_data(link_rsp_data),
        .slice_done(link_done),
        .grant_valid(link_grant_valid),
        .grant_port(link_grant_port),
        .rsp_valid(rsp_valid),
        .rsp_ready({acc3_rsp_ready, acc2_rsp_ready, acc1_rsp_ready, acc0_rsp_ready}),
        .rsp_data(rsp_data),
        .rsp_tag(rsp_tag)
    );

    assign acc0_rsp_valid = rsp_valid[0];
    assign acc1_rsp_valid = rsp_valid[1];
    assign acc2_rsp_valid = rsp_valid[2];
    assign acc3_rsp_valid = rsp_valid[3];
    assign acc0_rsp_data = rsp_data[127:0];
    assign acc1_rsp_data = rsp_data[255:128];
    assign acc2_rsp_data = rsp_data[383:256];
    assign acc3_rsp_data = rsp_data[511:384];
    assign acc0_rsp_tag = rsp_tag[7:0];
    assign acc1_rsp_tag = rsp_tag[15:8];
    assign acc2_rsp_tag = rsp_tag[23:16];
    assign acc3_rsp_tag = rsp_tag[31:24];

    // register port and registers
    wire [7:0]  hold_addr;
    wire        hold_write;
    wire [31:0] hold_wdata;
    wire        request_sync;
    wire        reg_ack_sync;
    wire        acknowledge;
    wire [31:0] read_data;
    wire        initialized;
    wire [13:0] t_refi;

    pmc_reg_port u_reg_port (
        .reg_clk(reg_clk),
        .reg_reset(reg_reset),
        .clk(clk),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .hold_addr(hold_addr),
        .hold_write(hold_write),
        .hold_wdata(hold_wdata),
        .request_sync(request_sync),
        .reg_ack_sync(reg_ack_sync),
        .acknowledge(acknowledge),
        .read_data(read_data),
        .initialized(initialized)
    );

    pmc_reg_file u_reg_file (
        .clk(clk),
        .reset(core_reset),
        .reset_sync(~core_rst_sync_n),
        .handshake_reset(handshake_reset),
        .scan_en(scan_en),
        .slice_init_done(link_init_done),
        .request_sync(request_sync),
        .hold_addr(hold_addr),
        .hold_write(hold_write),
        .hold_wdata(hold_wdata),
        .reg_ack_sync(reg_ack_sync),
        .acknowledge(acknowledge),
        .read_data(read_data),
        .initialized(initialized),
        .port_open(port_open),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .t_refi(t_refi)
    );

    pmc_refresh_timer u_refresh_timer (
        .clk(clk),
        .reset(core_reset),
        .t_refi(t_refi),
        .tick(tick)
    );

    pmc_pass_station u_pass_station (
        .clk(clk),
        .pass_in(pass_in),
        .pass_out(pass_out)
    );

    // slices, each with its four chains in series
    wire [3:0] slice0_scan_out;
    wire [3:0] slice1_scan_out;
    wire [3:0] slice2_scan_out;
    wire [3:0] slice3_scan_out;
    wire [3:0] slice4_scan_out;
    wire [3:0] slice5_scan_out;
    wire [3:0] slice6_scan_out;
    wire [3:0] slice7_scan_out;

    pmc_slice u_slice0 (
        .clk(clk),
        .rst_n(slice_rst_n[0]),
        .scan_en(scan_en),
        .scan_in({slice0_scan_out[2:0], scan_in[0]}),
        .scan_out(slice0_scan_out),
        .req_valid(link_req_valid[0]),
        .req_port(link_req_port[1:0]),
        .req_bank(link_req_bank[3:0]),
        .req_row(link_req_row[11:0]),
        .req_col(link_req_col[4:0]),
        .req_tag(link_req_tag[7:0]),
        .req_write(link_req_write[0]),
        .req_wdata(link_req_wdata[127:0]),
        .cfg_valid(link_cfg_valid[0]),
        .ref_tick(link_ref_tick[0]),
        .grant_valid(link_grant_valid[0]),
        .grant_port(link_grant_port[1:0]),
        .rsp_valid(link_rsp_valid[0]),
        .rsp_port(link_rsp_port[1:0]),
        .rsp_tag(link_rsp_tag[7:0]),
        .rsp_data(link_rsp_data[127:0]),
        .done(link_done[3:0]),
        .init_done(link_init_done[0])
    );

    pmc_slice u_slice1 (
        .clk(clk),
        .rst_n(slice_rst_n[1]),
        .scan_en(scan_en),
        .scan_in({slice1_scan_out[2:0], scan_in[1]}),
        .scan_out(slice1_scan_out),
        .req_valid(link_req_valid[1]),
        .req_port(link_req_port[3:2]),
        .req_bank(link_req_bank[7:4]),
        .req_row(link_req_row[23:12]),
        .req_col(link_req_col[9:5]),
        .req_tag(link_req_tag[15:8]),
        .req_write(link_req_write[1]),
        .req_wdata(link_req_wdata[255:128]),
        .cfg_valid(link_cfg_valid[1]),
        .ref_tick(link_ref_tick[1]),
        .grant_valid(link_grant_valid[1]),
        .grant_port(link_grant_port[3:2]),
        .rsp_valid(link_rsp_valid[1]),
        .rsp_port(link_rsp_port[3:2]),
        .rsp_tag(link_rsp_tag[15:8]),
        .rsp_data(link_rsp_data[255:128]),
        .done(link_done[7:4]),
        .init_done(link_init_done[1])
    );

    pmc_slice u_slice2 (
        .clk(clk),
        .rst_n(slice_rst_n[2]),
        .scan_en(scan_en),
        .scan_in({slice2_scan_out[2:0], scan_in[2]}),
        .scan_out(slice2_scan_out),
        .req_valid(link_req_valid[2]),
        .req_port(link_req_port[5:4]),
        .req_bank(link_req_bank[11:8]),
        .req_row(link_req_row[35:24]),
        .req_col(link_req_col[14:10]),
        .req_tag(link_req_tag[23:16]),
        .req_write(link_req_write[2]),
        .req_wdata(link_req_wdata[383:256]),
        .cfg_valid(link_cfg_valid[2]),
        .ref_tick(link_ref_tick[2]),
        .grant_valid(link_grant_valid[2]),
        .grant_port(link_grant_port[5:4]),
        .rsp_valid(link_rsp_valid[2]),
        .rsp_port(link_rsp_port[5:4]),
        .rsp_tag(link_rsp_tag[23:16]),
        .rsp_data(link_rsp_data[383:256]),
        .done(link_done[11:8]),
        .init_done(link_init_done[2])
    );

    pmc_slice u_slice3 (
        .clk(clk),
        .rst_n(slice_rst_n[3]),
        .scan_en(scan_en),
        .scan_in({slice3_scan_out[2:0], scan_in[3]}),
        .scan_out(slice3_scan_out),
        .req_valid(link_req_valid[3]),
        .req_port(link_req_port[7:6]),
        .req_bank(link_req_bank[15:12]),
        .req_row(link_req_row[47:36]),
        .req_col(link_req_col[19:15]),
        .req_tag(link_req_tag[31:24]),
        .req_write(link_req_write[3]),
        .req_wdata(link_req_wdata[511:384]),
        .cfg_valid(link_cfg_valid[3]),
        .ref_tick(link_ref_tick[3]),
        .grant_valid(link_grant_valid[3]),
        .grant_port(link_grant_port[7:6]),
        .rsp_valid(link_rsp_valid[3]),
        .rsp_port(link_rsp_port[7:6]),
        .rsp_tag(link_rsp_tag[31:24]),
        .rsp_data(link_rsp_data[511:384]),
        .done(link_done[15:12]),
        .init_done(link_init_done[3])
    );

    pmc_slice u_slice4 (
        .clk(clk),
        .rst_n(slice_rst_n[4]),
        .scan_en(scan_en),
        .scan_in({slice4_scan_out[2:0], scan_in[4]}),
        .scan_out(slice4_scan_out),
        .req_valid(link_req_valid[4]),
        .req_port(link_req_port[9:8]),
        .req_bank(link_req_bank[19:16]),
        .req_row(link_req_row[59:48]),
        .req_col(link_req_col[24:20]),
        .req_tag(link_req_tag[39:32]),
        .req_write(link_req_write[4]),
        .req_wdata(link_req_wdata[639:512]),
        .cfg_valid(link_cfg_valid[4]),
        .ref_tick(link_ref_tick[4]),
        .grant_valid(link_grant_valid[4]),
        .grant_port(link_grant_port[9:8]),
        .rsp_valid(link_rsp_valid[4]),
        .rsp_port(link_rsp_port[9:8]),
        .rsp_tag(link_rsp_tag[39:32]),
        .rsp_data(link_rsp_data[639:512]),
        .done(link_done[19:16]),
        .init_done(link_init_done[4])
    );

    pmc_slice u_slice5 (
        .clk(clk),
        .rst_n(slice_rst_n[5]),
        .scan_en(scan_en),
        .scan_in({slice5_scan_out[2:0], scan_in[5]}),
        .scan_out(slice5_scan_out),
        .req_valid(link_req_valid[5]),
        .req_port(link_req_port[11:10]),
        .req_bank(link_req_bank[23:20]),
        .req_row(link_req_row[71:60]),
        .req_col(link_req_col[29:25]),
        .req_tag(link_req_tag[47:40]),
        .req_write(link_req_write[5]),
        .req_wdata(link_req_wdata[767:640]),
        .cfg_valid(link_cfg_valid[5]),
        .ref_tick(link_ref_tick[5]),
        .grant_valid(link_grant_valid[5]),
        .grant_port(link_grant_port[11:10]),
        .rsp_valid(link_rsp_valid[5]),
        .rsp_port(link_rsp_port[11:10]),
        .rsp_tag(link_rsp_tag[47:40]),
        .rsp_data(link_rsp_data[767:640]),
        .done(link_done[23:20]),
        .init_done(link_init_done[5])
    );

    pmc_slice u_slice6 (
        .clk(clk),
        .rst_n(slice_rst_n[6]),
        .scan_en(scan_en),
        .scan_in({slice6_scan_out[2:0], scan_in[6]}),
        .scan_out(slice6_scan_out),
        .req_valid(link_req_valid[6]),
        .req_port(link_req_port[13:12]),
        .req_bank(link_req_bank[27:24]),
        .req_row(link_req_row[83:72]),
        .req_col(link_req_col[34:30]),
        .req_tag(link_req_tag[55:48]),
        .req_write(link_req_write[6]),
        .req_wdata(link_req_wdata[895:768]),
        .cfg_valid(link_cfg_valid[6]),
        .ref_tick(link_ref_tick[6]),
        .grant_valid(link_grant_valid[6]),
        .grant_port(link_grant_port[13:12]),
        .rsp_valid(link_rsp_valid[6]),
        .rsp_port(link_rsp_port[13:12]),
        .rsp_tag(link_rsp_tag[55:48]),
        .rsp_data(link_rsp_data[895:768]),
        .done(link_done[27:24]),
        .init_done(link_init_done[6])
    );

    pmc_slice u_slice7 (
        .clk(clk),
        .rst_n(slice_rst_n[7]),
        .scan_en(scan_en),
        .scan_in({slice7_scan_out[2:0], scan_in[7]}),
        .scan_out(slice7_scan_out),
        .req_valid(link_req_valid[7]),
        .req_port(link_req_port[15:14]),
        .req_bank(link_req_bank[31:28]),
        .req_row(link_req_row[95:84]),
        .req_col(link_req_col[39:35]),
        .req_tag(link_req_tag[63:56]),
        .req_write(link_req_write[7]),
        .req_wdata(link_req_wdata[1023:896]),
        .cfg_valid(link_cfg_valid[7]),
        .ref_tick(link_ref_tick[7]),
        .grant_valid(link_grant_valid[7]),
        .grant_port(link_grant_port[15:14]),
        .rsp_valid(link_rsp_valid[7]),
        .rsp_port(link_rsp_port[15:14]),
        .rsp_tag(link_rsp_tag[63:56]),
        .rsp_data(link_rsp_data[1023:896]),
        .done(link_done[31:28]),
        .init_done(link_init_done[7])
    );

    // chains 8 and 9 are stitched by the flow
    assign scan_out = {2'b00, slice7_scan_out[3], slice6_scan_out[3], slice5_scan_out[3], slice4_scan_out[3], slice3_scan_out[3], slice2_scan_out[3], slice1_scan_out[3], slice0_scan_out[3]};

endmodule
