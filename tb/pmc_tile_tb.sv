`timescale 1ns / 1ps

module pmc_tile_tb;

  import pmc_ref_model::*;

  // reset reach and initialization, in edges of the reset's own clock
  localparam int reset_reach = 4;
  localparam int reg_reset_reach = 3;
  // reg_clk edges after rst_n falls at which reg_ack may still rise
  localparam int core_reset_ack_reach = 3;
  localparam int core_reset_cycles = 8;
  localparam int reg_reset_cycles = 4;
  localparam int init_cycles = 1120;
  localparam int open_delay = 512;
  localparam int hammer_wait_limit = 492;
  localparam int credits = 32;
  // reorder-buffer read to arrival register (2), credit back to grant (1),
  // grant to queue write (3)
  localparam int credit_offset = 6;

  localparam bit [7:0] reg_ctrl = 8'h00;
  localparam bit [7:0] reg_status = 8'h01;
  localparam bit [7:0] reg_timing0 = 8'h02;
  localparam bit [7:0] reg_timing1 = 8'h03;
  localparam bit [7:0] reg_timing2 = 8'h04;
  localparam bit [7:0] reg_refresh = 8'h05;
  localparam bit [7:0] reg_id = 8'h06;
  localparam bit [31:0] id_value = 32'h504D_4301;

  localparam int cmd_activate = 0;
  localparam int cmd_precharge = 1;
  localparam int cmd_read = 2;
  localparam int cmd_write = 3;
  localparam int cmd_refresh = 4;

  typedef enum int {
    traffic_idle,
    traffic_row_hit,
    traffic_random,
    traffic_uniform,
    traffic_aligned,
    traffic_one_hit,
    traffic_one_random,
    traffic_own_set,
    traffic_shared_set,
    traffic_slice0,
    traffic_hammer,
    traffic_hammer_slice0
  } traffic_t;

  typedef struct {
    bit [23:0] address;
    bit write;
    bit [127:0] data;
  } stimulus_t;

  typedef struct {
    int rcd;
    int rp;
    int ras;
    int rrd;
    int rc;
    int faw;
    int ccd;
    int rtp;
    int cl;
    int cwl;
    int wr;
    int rfc;
    int refi;
  } timing_t;

  typedef struct {
    longint at;
    int array;
    int code;
    int bank;
    int row;
    int col;
  } command_t;

  // clocks
  real period_ns = 1.111;
  real clk_high = 0.556;
  real clk_low = 0.555;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;
  realtime edge_times [64];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #5 reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_times[cycle % 64] = $realtime;
    if (rst_n === 1'b0 && !reset_seen) begin
      reset_seen = 1'b1;
      reset_seen_time = $realtime;
    end
  end

  // tile ports
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] req_valid = '0;
  wire [3:0] req_ready;
  logic [3:0][23:0] req_addr = '0;
  logic [3:0][7:0] req_tag = '0;
  logic [3:0] req_write = '0;
  logic [3:0][127:0] req_wdata = '0;
  wire [3:0] rsp_valid;
  logic [3:0] rsp_ready = '0;
  wire [3:0][127:0] rsp_data;
  wire [3:0][7:0] rsp_tag;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic [519:0] pass_in = '0;
  wire [519:0] pass_out;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  pmc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .acc0_req_valid(req_valid[0]),
    .acc0_req_ready(req_ready[0]),
    .acc0_req_addr(req_addr[0]),
    .acc0_req_tag(req_tag[0]),
    .acc0_req_write(req_write[0]),
    .acc0_req_wdata(req_wdata[0]),
    .acc0_rsp_valid(rsp_valid[0]),
    .acc0_rsp_ready(rsp_ready[0]),
    .acc0_rsp_data(rsp_data[0]),
    .acc0_rsp_tag(rsp_tag[0]),
    .acc1_req_valid(req_valid[1]),
    .acc1_req_ready(req_ready[1]),
    .acc1_req_addr(req_addr[1]),
    .acc1_req_tag(req_tag[1]),
    .acc1_req_write(req_write[1]),
    .acc1_req_wdata(req_wdata[1]),
    .acc1_rsp_valid(rsp_valid[1]),
    .acc1_rsp_ready(rsp_ready[1]),
    .acc1_rsp_data(rsp_data[1]),
    .acc1_rsp_tag(rsp_tag[1]),
    .acc2_req_valid(req_valid[2]),
    .acc2_req_ready(req_ready[2]),
    .acc2_req_addr(req_addr[2]),
    .acc2_req_tag(req_tag[2]),
    .acc2_req_write(req_write[2]),
    .acc2_req_wdata(req_wdata[2]),
    .acc2_rsp_valid(rsp_valid[2]),
    .acc2_rsp_ready(rsp_ready[2]),
    .acc2_rsp_data(rsp_data[2]),
    .acc2_rsp_tag(rsp_tag[2]),
    .acc3_req_valid(req_valid[3]),
    .acc3_req_ready(req_ready[3]),
    .acc3_req_addr(req_addr[3]),
    .acc3_req_tag(req_tag[3]),
    .acc3_req_write(req_write[3]),
    .acc3_req_wdata(req_wdata[3]),
    .acc3_rsp_valid(rsp_valid[3]),
    .acc3_rsp_ready(rsp_ready[3]),
    .acc3_rsp_data(rsp_data[3]),
    .acc3_rsp_tag(rsp_tag[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  tile_model model = new();
  string test_name = "";
  int errors = 0;
  longint watchdog_cycles = 20000;

  // random-row traffic: share of recent write addresses, and the measured window
  int reuse_percent = 15;
  int random_window = 6000;

  // core reset bookkeeping
  bit core_in_reset = 1'b1;
  bit reset_reached = 1'b0;
  int reset_edge_responses = 0;
  longint reset_fall = 0;
  realtime reset_fall_time = 0;
  realtime reset_seen_time = -1;
  bit reset_seen = 1'b0;
  longint reset_release = -1;
  bit reset_pending = 1'b1;
  bit defaults_pending = 1'b1;
  bit keep_array_timing = 1'b0;

  // port state as the registers define it
  bit port_en = 1'b0;
  longint port_en_request = -1;
  bit reset_closed = 1'b1;

  // register port
  longint reg_reset_edges = 0;
  bit host_abort = 1'b0;
  bit reg_ack_seen = 1'b0;
  bit reg_req_sampled = 1'b0;
  bit [31:0] reg_rdata_seen = '0;
  realtime reg_edge_time = 0;
  longint reg_edge_cycle = 0;
  realtime reg_ack_rise_time = -1;
  longint reg_ack_rise_cycle = -1;
  int reg_edges_after_fall = 0;
  int reg_ack_rise_edges = 0;
  longint last_reg_request = 0;
  longint last_reg_ack = 0;
  longint last_reg_done = 0;

  // traffic
  traffic_t traffic [4];
  stimulus_t script [4][$];
  int read_percent [4];
  int gap_percent [4];
  int ready_percent [4];
  bit [4:0] sequence_number [4][8];
  longint stream_index [4];
  longint slice_stream [4][8];
  bit [23:0] recent [4][$];
  bit [23:0] shared_set [$];
  bit [23:0] own_set [4][$];
  longint accepted_total [4];
  longint last_accept [4];

  // response side
  bit rsp_seen_valid [4];
  bit [7:0] rsp_seen_tag [4];
  bit [127:0] rsp_seen_data [4];

  // pass-through
  logic [519:0] pass_history [4];
  longint pass_checked = 0;
  bit [3:0] pass_match_all = 4'b1111;

  // hooks
  string array_names [$];
  command_t command_log [$];
  bit log_commands = 1'b0;
  bit measure_latency = 1'b0;
  longint rob_reads [4][$];
  longint request_latency_worst = -1;
  longint request_latency_best = 1000;
  longint response_latency_best = 1000;
  longint response_latency_worst = -1;
  int request_latency_samples = 0;
  int response_latency_samples = 0;

  // credit loop: reorder-buffer reads and queue writes of port 0 at slice 0
  bit measure_credits = 1'b0;
  longint credit_reads [$];
  longint credit_writes [$];

  // wait of port 0's requests for their first burst
  typedef struct {
    longint pushed;
    int slice;
    int bank;
    int row;
    int col;
  } waiting_t;
  bit measure_waits = 1'b0;
  waiting_t first_burst_waits [$];
  longint wait_worst = -1;
  int wait_samples = 0;

  // bond array tracking, indexed in order of first appearance
  int init_state [8];
  int init_count [8];
  bit [15:0] init_banks [8];
  longint init_last [8];
  longint last_refresh [8][16];
  longint refresh_epoch [8];
  longint refresh_total [8];

  // shortest spacing of each rule of the bond array table, per array and per bank
  typedef enum int {
    rule_rcd,
    rule_ras,
    rule_rc,
    rule_rp,
    rule_rtp,
    rule_wr,
    rule_rfc,
    rule_rrd,
    rule_ccd,
    rule_faw
  } rule_t;
  localparam int rule_count = 10;
  string rule_names [rule_count] = '{"T_RCD", "T_RAS", "T_RC", "T_RP", "T_RTP", "write recovery", "T_RFC", "T_RRD", "T_CCD", "T_FAW"};
  longint shortest [8][rule_count];
  longint shortest_bank [8][16][rule_count];
  longint spaced_activate [8][16];
  longint spaced_precharge [8][16];
  longint spaced_read [8][16];
  longint spaced_write [8][16];
  longint spaced_refresh [8][16];
  longint spaced_column [8];
  longint spaced_window [8][$];

  // ports sharing one word while its bank changes rows
  bit watch_words = 1'b0;
  bit [23:0] watched [$];
  bit burst_open [$];
  int shared_activates = 0;
  int interleaved_bursts = 0;
  int watched_refreshes = 0;

  // responses per slice, for the wait bound
  longint answer_mark [8];
  longint last_progress [8];

  // timing set
  timing_t timing_now;
  timing_t timing_defaults;

  // errors and the end of a run

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
    if (errors >= 40)
      finish_bench();
  endfunction

  bit finishing = 1'b0;

  function automatic void finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    if (reset_edge_responses > 0)
      $display("%0d responses transferred after rst_n fell, before the reset reached the ports", reset_edge_responses);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && pmc_bench_pkg::bond_errors == 0 && pmc_bench_pkg::ram_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + pmc_bench_pkg::bond_errors + pmc_bench_pkg::ram_errors);
    $finish;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [23:0] make_address(int slice, int bank, int row, int column);
    bit [23:0] address;
    bit [11:0] row_bits;
    bit [3:0] bank_bits;
    row_bits = row[11:0];
    bank_bits = bank[3:0];
    address[2:0] = slice[2:0];
    address[7:3] = column[4:0];
    address[23:12] = row_bits;
    address[11:8] = bank_bits ^ row_bits[3:0] ^ row_bits[7:4] ^ row_bits[11:8];
    return address;
  endfunction

  // timing registers

  function automatic timing_t default_timing();
    timing_t t;
    t.rcd = 14;
    t.rp = 14;
    t.ras = 30;
    t.rrd = 4;
    t.rc = 44;
    t.faw = 16;
    t.ccd = 1;
    t.rtp = 4;
    t.cl = 14;
    t.cwl = 4;
    t.wr = 14;
    t.rfc = 144;
    t.refi = 3510;
    return t;
  endfunction

  function automatic bit [31:0] timing_word(timing_t t, bit [7:0] address);
    case (address)
      reg_timing0: return {4'b0, 4'(t.rrd), 1'b0, 7'(t.ras), 2'b0, 6'(t.rp), 2'b0, 6'(t.rcd)};
      reg_timing1: return {4'b0, 4'(t.rtp), 5'b0, 3'(t.ccd), 2'b0, 6'(t.faw), 8'(t.rc)};
      reg_timing2: return {10'b0, 6'(t.wr), 3'b0, 5'(t.cwl), 3'b0, 5'(t.cl)};
      reg_refresh: return {2'b0, 14'(t.refi), 7'b0, 9'(t.rfc)};
      default: return 32'b0;
    endcase
  endfunction

  function automatic timing_t timing_from_word(timing_t t, bit [7:0] address, bit [31:0] word);
    case (address)
      reg_timing0: begin
        t.rcd = int'(word[5:0]);
        t.rp = int'(word[13:8]);
        t.ras = int'(word[22:16]);
        t.rrd = int'(word[27:24]);
      end
      reg_timing1: begin
        t.rc = int'(word[7:0]);
        t.faw = int'(word[13:8]);
        t.ccd = int'(word[18:16]);
        t.rtp = int'(word[27:24]);
      end
      reg_timing2: begin
        t.cl = int'(word[4:0]);
        t.cwl = int'(word[12:8]);
        t.wr = int'(word[21:16]);
      end
      reg_refresh: begin
        t.rfc = int'(word[8:0]);
        t.refi = int'(word[29:16]);
      end
      default: ;
    endcase
    return t;
  endfunction

  function automatic bit [31:0] register_mask(bit [7:0] address);
    case (address)
      reg_ctrl: return 32'h0000_0001;
      reg_timing0: return 32'h0F7F_3F3F;
      reg_timing1: return 32'h0F07_3FFF;
      reg_timing2: return 32'h003F_1F1F;
      reg_refresh: return 32'h3FFF_01FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic timing_t random_timing();
    timing_t t;
    t.rcd = $urandom_range(24, 1);
    t.rp = $urandom_range(24, 1);
    t.ras = $urandom_range(48, 1);
    t.rrd = $urandom_range(10, 1);
    t.rc = $urandom_range(70, 1);
    t.faw = $urandom_range(40, 1);
    t.ccd = $urandom_range(4, 1);
    t.rtp = $urandom_range(12, 1);
    t.cl = $urandom_range(31, 2);
    t.cwl = $urandom_range(t.cl, 2);
    t.wr = $urandom_range(30, 1);
    t.rfc = $urandom_range(300, 1);
    t.refi = $urandom_range(8000, shortest_refi(t) > 2048 ? shortest_refi(t) : 2048);
    return t;
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  // P and S of the Interface manual, section Refresh
  function automatic int closing_time(timing_t t);
    return max_of(t.rp, t.rc - t.ras);
  endfunction

  function automatic int request_time(timing_t t);
    return max_of(t.ras, t.rcd + t.ccd + 2 + max_of(t.rtp, t.cwl + 1 + t.wr));
  endfunction

  // F of the same section
  function automatic int refresh_delay(timing_t t);
    return max_of(t.rfc, request_time(t) + closing_time(t)) + 3;
  endfunction

  // smallest supported T_REFI for a timing set
  function automatic int shortest_refi(timing_t t);
    return 16 * ((t.rfc + max_of(t.rrd, t.faw) + request_time(t) + closing_time(t) + 64 + 15) / 16);
  endfunction

  // Slice scheduling, section Starvation limit and wait bound, with the
  // programmed values: the oldest entry of a slice issues its last burst
  // within B, or within R when its bank is refreshed meanwhile
  function automatic int oldest_bound(timing_t t, bit refreshed);
    int hit;
    hit = t.rcd + 2 * (t.ccd + 1);
    if (refreshed)
      return request_time(t) + closing_time(t) + t.rfc + t.faw + hit + 2;
    return 5 + max_of(63 + 1 + max_of(t.cwl + 1 + t.wr, t.rtp), t.ras) + 3 + closing_time(t) + t.faw + 1 + hit + 4;
  endfunction

  // Longest time that a slice with requests in flight may go without a
  // response: the oldest request's bound with a refresh of its bank, after a
  // round of 16 ticks in which that bank may be refreshed once more, and the
  // path to the port.
  function automatic longint answer_gap_limit(timing_t t);
    return longint'(oldest_bound(t, 0)) + oldest_bound(t, 1) + 16 * (t.refi / 16) + 16;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  // the package holds the timing that the bond arrays check
  function automatic void set_bond_timing(timing_t t);
    pmc_bench_pkg::t_rcd = t.rcd;
    pmc_bench_pkg::t_rp = t.rp;
    pmc_bench_pkg::t_ras = t.ras;
    pmc_bench_pkg::t_rrd = t.rrd;
    pmc_bench_pkg::t_rc = t.rc;
    pmc_bench_pkg::t_faw = t.faw;
    pmc_bench_pkg::t_ccd = t.ccd;
    pmc_bench_pkg::t_rtp = t.rtp;
    pmc_bench_pkg::cl = t.cl;
    pmc_bench_pkg::cwl = t.cwl;
    pmc_bench_pkg::t_wr = t.wr;
    pmc_bench_pkg::t_rfc = t.rfc;
  endfunction

  function automatic timing_t bond_timing();
    timing_t t;
    t.rcd = pmc_bench_pkg::t_rcd;
    t.rp = pmc_bench_pkg::t_rp;
    t.ras = pmc_bench_pkg::t_ras;
    t.rrd = pmc_bench_pkg::t_rrd;
    t.rc = pmc_bench_pkg::t_rc;
    t.faw = pmc_bench_pkg::t_faw;
    t.ccd = pmc_bench_pkg::t_ccd;
    t.rtp = pmc_bench_pkg::t_rtp;
    t.cl = pmc_bench_pkg::cl;
    t.cwl = pmc_bench_pkg::cwl;
    t.wr = pmc_bench_pkg::t_wr;
    t.rfc = pmc_bench_pkg::t_rfc;
    t.refi = timing_now.refi;
    return t;
  endfunction

  // While the timing registers change, the arrays are held to the shorter
  // of the old and new spacing, because a refresh may still be in flight
  // under the old values.
  function automatic timing_t shorter_timing(timing_t a, timing_t b);
    timing_t t;
    t = b;
    t.rcd = min_of(a.rcd, b.rcd);
    t.rp = min_of(a.rp, b.rp);
    t.ras = min_of(a.ras, b.ras);
    t.rrd = min_of(a.rrd, b.rrd);
    t.rc = min_of(a.rc, b.rc);
    t.faw = min_of(a.faw, b.faw);
    t.ccd = min_of(a.ccd, b.ccd);
    t.rtp = min_of(a.rtp, b.rtp);
    t.wr = min_of(a.wr, b.wr);
    t.rfc = min_of(a.rfc, b.rfc);
    return t;
  endfunction

  // port closure

  function automatic longint open_earliest();
    longint start;
    if (port_en_request < 0 || reset_release < 0)
      return -1;
    start = port_en_request;
    if (reset_release + init_cycles > start)
      start = reset_release + init_cycles;
    return start + open_delay;
  endfunction

  function automatic bit ports_must_be_closed();
    if (core_in_reset)
      return cycle >= reset_fall + reset_reach;
    if (reset_pending)
      return 0;
    if (!port_en)
      return 1;
    if (open_earliest() < 0)
      return 1;
    return cycle < open_earliest();
  endfunction

  function automatic bit responses_must_be_absent();
    if (core_in_reset)
      return cycle >= reset_fall + reset_reach;
    return reset_closed;
  endfunction

  // bond array hooks

  function automatic int array_index(string path);
    foreach (array_names[i])
      if (array_names[i] == path)
        return i;
    array_names.push_back(path);
    if (array_names.size() > 8)
      fail($sformatf("more than eight bond arrays report commands (%s)", path));
    return array_names.size() - 1;
  endfunction

  function automatic void restart_init_check();
    for (int a = 0; a < 8; a++) begin
      init_state[a] = 0;
      init_count[a] = 0;
      init_banks[a] = '0;
      init_last[a] = 0;
      refresh_total[a] = 0;
      refresh_epoch[a] = -1;
      for (int b = 0; b < 16; b++) begin
        last_refresh[a][b] = -1;
      end
    end
  endfunction

  function automatic void clear_spacing();
    for (int a = 0; a < 8; a++) begin
      for (int r = 0; r < rule_count; r++) begin
        shortest[a][r] = 1000000;
        for (int b = 0; b < 16; b++)
          shortest_bank[a][b][r] = 1000000;
      end
      for (int b = 0; b < 16; b++) begin
        spaced_activate[a][b] = -1000000;
        spaced_precharge[a][b] = -1000000;
        spaced_read[a][b] = -1000000;
        spaced_write[a][b] = -1000000;
        spaced_refresh[a][b] = -1000000;
      end
      spaced_column[a] = -1000000;
      spaced_window[a].delete();
    end
  endfunction

  function automatic void reach(int a, int bank, rule_t rule, longint spacing);
    if (spacing < shortest[a][rule])
      shortest[a][rule] = spacing;
    if (spacing < shortest_bank[a][bank][rule])
      shortest_bank[a][bank][rule] = spacing;
  endfunction

  function automatic void note_spacing(longint at, int a, int code, int bank);
    longint other;
    case (code)
      cmd_activate: begin
        reach(a, bank, rule_rc, at - spaced_activate[a][bank]);
        reach(a, bank, rule_rp, at - spaced_precharge[a][bank]);
        reach(a, bank, rule_rfc, at - spaced_refresh[a][bank]);
        other = -1000000;
        for (int b = 0; b < 16; b++)
          if (b != bank && spaced_activate[a][b] > other)
            other = spaced_activate[a][b];
        reach(a, bank, rule_rrd, at - other);
        if (spaced_window[a].size() == 4) begin
          reach(a, bank, rule_faw, at - spaced_window[a][0]);
          void'(spaced_window[a].pop_front());
        end
        spaced_window[a].push_back(at);
        spaced_activate[a][bank] = at;
      end
      cmd_precharge: begin
        reach(a, bank, rule_ras, at - spaced_activate[a][bank]);
        reach(a, bank, rule_rtp, at - spaced_read[a][bank]);
        reach(a, bank, rule_wr, at - spaced_write[a][bank]);
        spaced_precharge[a][bank] = at;
      end
      cmd_read, cmd_write: begin
        reach(a, bank, rule_rcd, at - spaced_activate[a][bank]);
        reach(a, bank, rule_ccd, at - spaced_column[a]);
        spaced_column[a] = at;
        if (code == cmd_read)
          spaced_read[a][bank] = at;
        else
          spaced_write[a][bank] = at;
      end
      cmd_refresh: spaced_refresh[a][bank] = at;
      default: ;
    endcase
  endfunction

  // the spacing that each rule reaches when it alone holds a command back
  function automatic longint rule_value(timing_t t, rule_t rule);
    case (rule)
      rule_rcd: return t.rcd;
      rule_ras: return t.ras;
      rule_rc: return t.rc > t.ras + t.rp ? t.rc : t.ras + t.rp;
      rule_rp: return t.rp > t.rc - t.ras ? t.rp : t.rc - t.ras;
      rule_rtp: return t.rtp;
      rule_wr: return t.cwl + 1 + t.wr;
      rule_rfc: return t.rfc;
      rule_rrd: return t.rrd;
      rule_ccd: return t.ccd;
      rule_faw: return t.faw;
      default: return 0;
    endcase
  endfunction

  // Every array must reach the programmed spacing of each listed rule, and
  // of the per-bank rules in every bank, so that no slice waits longer than
  // its timing registers say.
  function automatic void check_spacing_reached(timing_t t, rule_t rules [$], rule_t bank_rules [$], string what);
    for (int a = 0; a < array_names.size(); a++) begin
      foreach (rules[i])
        if (shortest[a][rules[i]] != rule_value(t, rules[i]))
          fail($sformatf("%s: bond array %0d shortest %s spacing %0d, programmed %0d", what, a, rule_names[rules[i]], shortest[a][rules[i]], rule_value(t, rules[i])));
      foreach (bank_rules[i])
        for (int b = 0; b < 16; b++)
          if (shortest_bank[a][b][bank_rules[i]] != rule_value(t, bank_rules[i]))
            fail($sformatf("%s: bond array %0d bank %0d shortest %s spacing %0d, programmed %0d", what, a, b, rule_names[bank_rules[i]], shortest_bank[a][b][bank_rules[i]], rule_value(t, bank_rules[i])));
    end
  endfunction

  function automatic void show_spacing(timing_t t, string what);
    string line;
    for (int a = 0; a < array_names.size(); a++) begin
      line = $sformatf("%s: bond array %0d shortest spacing", what, a);
      for (int r = 0; r < rule_count; r++) begin
        int reached;
        reached = 0;
        for (int b = 0; b < 16; b++)
          if (shortest_bank[a][b][r] == rule_value(t, rule_t'(r)))
            reached++;
        line = {line, $sformatf(" %s %0d/%0d (%0d banks)", rule_names[r], shortest[a][r], rule_value(t, rule_t'(r)), reached)};
      end
      $display("%s", line);
    end
  endfunction

  function automatic longint refresh_tick();
    return longint'(timing_now.refi / 16);
  endfunction

  // Two refreshes of a bank lie at most a round plus the postponement apart:
  // two ticks while F is below the tick, else 31 ticks and the issue bound D.
  function automatic longint refresh_gap_limit();
    longint tick;
    longint delay;
    longint issue;
    tick = refresh_tick();
    delay = refresh_delay(timing_now);
    if (delay < tick)
      return 33 * tick + 64;
    issue = (tick > delay + 61 ? tick : delay + 61) + delay + 61;
    return 31 * tick + issue + 64;
  endfunction

  // owed refreshes: two ticks while F is below the tick, else D / T + 2
  function automatic longint refresh_lag_limit();
    longint tick;
    longint delay;
    longint issue;
    tick = refresh_tick();
    delay = refresh_delay(timing_now);
    if (delay < tick)
      return 4;
    issue = (tick > delay + 61 ? tick : delay + 61) + delay + 61;
    return issue / tick + 4;
  endfunction

  // Refresh count since the epoch began, against one command per tick with
  // the postponement of two ticks that the specification allows.
  function automatic void check_refresh_epoch(int a, longint now);
    longint span;
    longint expected;
    if (refresh_epoch[a] < 0)
      return;
    span = now - refresh_epoch[a];
    if (span < 4 * refresh_tick())
      return;
    expected = span / refresh_tick();
    if (refresh_total[a] < expected - refresh_lag_limit() || refresh_total[a] > expected + 3)
      fail($sformatf("bond array %0d issued %0d refreshes in %0d cycles with a tick of %0d", a, refresh_total[a], span, refresh_tick()));
  endfunction

  function automatic void close_refresh_epochs();
    for (int a = 0; a < array_names.size(); a++) begin
      check_refresh_epoch(a, cycle);
      for (int b = 0; b < 16; b++)
        if (init_state[a] == 5 && last_refresh[a][b] >= 0 && cycle - last_refresh[a][b] > refresh_gap_limit())
          fail($sformatf("bond array %0d bank %0d not refreshed for %0d cycles", a, b, cycle - last_refresh[a][b]));
    end
  endfunction

  function automatic void restart_refresh_epochs(longint start);
    for (int a = 0; a < 8; a++) begin
      if (init_state[a] == 5) begin
        refresh_epoch[a] = start;
        refresh_total[a] = 0;
        for (int b = 0; b < 16; b++)
          last_refresh[a][b] = start;
      end
    end
  endfunction

  function automatic void take_bond_command(longint at, int a, int code, int bank, int row, int col);
    command_t entry;
    if (log_commands) begin
      entry.at = at;
      entry.array = a;
      entry.code = code;
      entry.bank = bank;
      entry.row = row;
      entry.col = col;
      command_log.push_back(entry);
    end

    if (core_in_reset && at >= reset_fall + core_reset_cycles)
      fail($sformatf("bond array %0d takes command %0d while the core is in reset", a, code));

    // a command of the cycles before the reset reached the slice
    if (at >= reset_fall && at < reset_fall + core_reset_cycles)
      return;

    // initialization sequence
    case (init_state[a])
      0: begin
        if (code != cmd_precharge)
          fail($sformatf("bond array %0d: command %0d before the initialization precharges", a, code));
        else if (reset_release < 0 || at < reset_release + 512)
          fail($sformatf("bond array %0d: first precharge %0d cycles after reset", a, at - reset_release));
        init_state[a] = 1;
        init_count[a] = 1;
        init_banks[a] = 16'(1) << bank;
        init_last[a] = at;
      end
      1: begin
        if (code != cmd_precharge || at != init_last[a] + 1 || init_banks[a][bank])
          fail($sformatf("bond array %0d: initialization precharge %0d broken by command %0d to bank %0d", a, init_count[a], code, bank));
        init_banks[a][bank] = 1'b1;
        init_count[a]++;
        init_last[a] = at;
        if (init_count[a] == 16)
          init_state[a] = 2;
      end
      2: begin
        if (code != cmd_refresh || at < init_last[a] + 65)
          fail($sformatf("bond array %0d: command %0d %0d cycles after the last initialization precharge", a, code, at - init_last[a]));
        init_state[a] = 3;
        init_count[a] = 1;
        init_banks[a] = 16'(1) << bank;
        init_last[a] = at;
      end
      3: begin
        if (code != cmd_refresh || at != init_last[a] + 1 || init_banks[a][bank])
          fail($sformatf("bond array %0d: initialization refresh %0d broken by command %0d to bank %0d", a, init_count[a], code, bank));
        init_banks[a][bank] = 1'b1;
        init_count[a]++;
        init_last[a] = at;
        if (init_count[a] == 16) begin
          init_state[a] = 4;
          for (int b = 0; b < 16; b++)
            last_refresh[a][b] = at;
        end
      end
      4: begin
        if (at < init_last[a] + 513)
          fail($sformatf("bond array %0d: command %0d %0d cycles after the last initialization refresh", a, code, at - init_last[a]));
        init_state[a] = 5;
        refresh_epoch[a] = init_last[a] + 513;
        refresh_total[a] = 0;
      end
      default: ;
    endcase

    // spacing and refresh
    if (init_state[a] == 5) begin
      note_spacing(at, a, code, bank);
      case (code)
        cmd_refresh: begin
          if (last_refresh[a][bank] >= 0 && at - last_refresh[a][bank] > refresh_gap_limit())
            fail($sformatf("bond array %0d bank %0d refreshed after %0d cycles, limit %0d", a, bank, at - last_refresh[a][bank], refresh_gap_limit()));
          last_refresh[a][bank] = at;
          if (refresh_epoch[a] >= 0 && at >= refresh_epoch[a])
            refresh_total[a]++;
        end
        default: ;
      endcase
    end
  endfunction

  // Hook times are matched to the recorded edge times rather than divided by
  // the period, so a hook that fires between edges is reported, not rounded.
  function automatic longint edge_of(realtime at);
    for (longint n = cycle; n > 0 && n > cycle - 64; n--)
      if (edge_times[n % 64] - at < 0.0005 && at - edge_times[n % 64] < 0.0005)
        return n;
    fail($sformatf("a model hook at %0.3f ns lies on no clk edge of the last 64", at));
    return -1;
  endfunction

  function automatic int slice_in_path(string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "7")
        return path[i + 7] - "0";
    return -1;
  endfunction

  // the oldest waiting request of port 0 with this address takes the burst
  function automatic void take_first_burst(longint at, int slice, int bank, int row, int col);
    foreach (first_burst_waits[i])
      if (first_burst_waits[i].slice == slice && first_burst_waits[i].bank == bank && first_burst_waits[i].row == row && first_burst_waits[i].col * 2 == col) begin
        if (at - first_burst_waits[i].pushed > wait_worst)
          wait_worst = at - first_burst_waits[i].pushed;
        wait_samples++;
        first_burst_waits.delete(i);
        return;
      end
  endfunction

  function automatic void take_queue_write(longint at, logic [63:0] word);
    request_record found;
    bit [7:0] tag;
    tag = word[28:21];
    found = null;
    for (int p = 0; p < 4 && found == null; p++)
      for (int s = 0; s < 8 && found == null; s++)
        foreach (model.pending[p][s][i])
          if (found == null && model.pending[p][s][i].tag == tag
              && bank_of(model.pending[p][s][i].address) == word[3:0]
              && row_of(model.pending[p][s][i].address) == word[15:4]
              && column_of(model.pending[p][s][i].address) == word[20:16]
              && model.pending[p][s][i].write == word[29])
            found = model.pending[p][s][i];
    if (found == null) begin
      fail($sformatf("queue macro write of entry %012h matches no request in flight", word[45:0]));
      return;
    end
    if (at - found.accepted > request_latency_worst)
      request_latency_worst = at - found.accepted;
    if (at - found.accepted < request_latency_best)
      request_latency_best = at - found.accepted;
    request_latency_samples++;
  endfunction

  // ports of the requests in flight to one word, if one of them is a write
  function automatic int ports_on_word(bit [23:0] address);
    int ports;
    bit written;
    ports = 0;
    written = 0;
    for (int p = 0; p < 4; p++) begin
      bit found;
      found = 0;
      foreach (model.pending[p][slice_of(address)][i])
        if (model.pending[p][slice_of(address)][i].address == address) begin
          found = 1;
          written |= model.pending[p][slice_of(address)][i].write;
        end
      ports += found;
    end
    return written ? ports : 0;
  endfunction

  // A burst 0 of a watched word that comes before the burst 1 of the one
  // before it marks two requests whose column commands interleave.
  function automatic void take_watched_command(int slice, int code, int bank, int row, int col);
    bit shared;
    shared = 0;
    foreach (watched[i]) begin
      if (slice != slice_of(watched[i]) || bank != bank_of(watched[i]))
        continue;
      case (code)
        cmd_activate: shared |= ports_on_word(watched[i]) >= 2;
        cmd_read, cmd_write:
          if (row == row_of(watched[i]) && col / 2 == column_of(watched[i])) begin
            if (col % 2 == 0) begin
              interleaved_bursts += burst_open[i];
              burst_open[i] = 1'b1;
            end else begin
              burst_open[i] = 1'b0;
            end
          end
        default: ;
      endcase
    end
    if (shared)
      shared_activates++;
    if (code == cmd_refresh && watched.size() > 0 && slice == slice_of(watched[0]) && bank == bank_of(watched[0]))
      watched_refreshes++;
  endfunction

  function automatic void drain_hooks();
    pmc_bench_pkg::bond_event_t bond;
    pmc_bench_pkg::ram_event_t ram;
    while (pmc_bench_pkg::bond_commands.size() > 0) begin
      bond = pmc_bench_pkg::bond_commands.pop_front();
      take_bond_command(edge_of(bond.at), array_index(bond.path), bond.code, bond.bank, bond.row, bond.col);
      if (watch_words)
        take_watched_command(slice_in_path(bond.path), bond.code, bond.bank, bond.row, bond.col);
      if (measure_waits && (bond.code == cmd_read || bond.code == cmd_write) && bond.col % 2 == 0)
        take_first_burst(edge_of(bond.at), slice_in_path(bond.path), bond.bank, bond.row, bond.col);
    end
    while (pmc_bench_pkg::queue_writes.size() > 0) begin
      ram = pmc_bench_pkg::queue_writes.pop_front();
      if (measure_latency)
        take_queue_write(edge_of(ram.at), ram.data);
      if (measure_credits && slice_in_path(ram.path) == 0 && contains(ram.path, "u_queue0"))
        credit_writes.push_back(edge_of(ram.at));
    end
    while (pmc_bench_pkg::ram_reads.size() > 0) begin
      ram = pmc_bench_pkg::ram_reads.pop_front();
      if (measure_latency && contains(ram.path, "u_rob0"))
        rob_reads[ram.address / 32].push_back(edge_of(ram.at));
      if (measure_credits && slice_in_path(ram.path) == 0 && contains(ram.path, "u_rob0") && ram.address / 32 == 0)
        credit_reads.push_back(edge_of(ram.at));
    end
  endfunction

  // traffic generation

  function automatic stimulus_t make_request(int port);
    stimulus_t request;
    longint index;
    int slice;
    int row;
    request.write = $urandom_range(99) >= read_percent[port];
    request.data = random_word();
    index = stream_index[port];
    stream_index[port]++;
    case (traffic[port])
      traffic_row_hit: begin
        row = (index / 1024) % 2 == 0 ? 16 + port : 48 + port;
        request.address = make_address(int'(index % 8), 4 * port + int'((index / 256) % 4), row, int'((index / 8) % 32));
      end
      traffic_random: begin
        if (recent[port].size() > 16 && $urandom_range(99) < reuse_percent)
          request.address = recent[port][$urandom_range(recent[port].size() - 1)];
        else
          request.address = 24'($urandom());
      end
      traffic_uniform: begin
        slice = $urandom_range(7);
        index = slice_stream[port][slice];
        slice_stream[port][slice]++;
        row = (index / 128) % 2 == 0 ? 16 + port : 48 + port;
        request.address = make_address(slice, 4 * port + int'((index / 32) % 4), row, int'(index % 32));
      end
      traffic_aligned: begin
        request.address = 24'(longint'(port) * 4096 + index);
        request.write = 1'b0;
      end
      traffic_one_hit: begin
        row = (index / 512) % 2 == 0 ? 80 : 81;
        request.address = make_address(0, int'((index / 32) % 16), row, int'(index % 32));
      end
      traffic_one_random: begin
        request.address = {21'($urandom()), 3'b000};
      end
      traffic_own_set: begin
        request.address = own_set[port][$urandom_range(own_set[port].size() - 1)];
      end
      traffic_shared_set: begin
        request.address = shared_set[$urandom_range(shared_set.size() - 1)];
      end
      traffic_slice0: begin
        request.address = make_address(0, 2 * port, 96, int'(index % 32));
      end
      traffic_hammer: begin
        row = port == 0 ? 601 : 600;
        request.address = make_address(int'(index % 8), 2, row, int'((index / 8) % 32));
      end
      traffic_hammer_slice0: begin
        row = port == 0 ? 601 : 600;
        request.address = make_address(0, 2, row, int'(index % 32));
      end
      default: request.address = '0;
    endcase
    if (request.write) begin
      recent[port].push_back(request.address);
      if (recent[port].size() > 64)
        void'(recent[port].pop_front());
    end
    return request;
  endfunction

  function automatic bit [7:0] tag_for(int port, bit [23:0] address);
    return {sequence_number[port][address[2:0]], address[2:0]};
  endfunction

  // the cycle: hooks, pass-through, responses, then requests

  always @(negedge clk) begin
    bit [7:0] tag;
    int slice;
    bit present;
    bit ready_next;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_bench();
    end

    if (reset_pending && cycle >= reset_fall + reset_reach) begin
      model.core_reset(cycle);
      reset_reached = 1'b1;
      port_en = 1'b0;
      port_en_request = -1;
      reset_closed = 1'b1;
      reset_pending = 1'b0;
    end
    if (defaults_pending && cycle >= reset_fall + core_reset_cycles) begin
      defaults_pending = 1'b0;
      timing_now = timing_defaults;
      if (!keep_array_timing)
        set_bond_timing(timing_defaults);
    end
    if (reset_closed && !core_in_reset && port_en && open_earliest() >= 0 && cycle >= open_earliest())
      reset_closed = 1'b0;

    drain_hooks();

    // pass-through: pass_out after edge n holds pass_in sampled at edge n
    if (pass_checked >= 4) begin
      if (pass_out !== pass_history[0])
        fail("pass_out differs from pass_in of the previous edge");
      for (int d = 0; d < 4; d++)
        if (pass_out !== pass_history[d])
          pass_match_all[d] = 1'b0;
    end
    for (int d = 3; d > 0; d--)
      pass_history[d] = pass_history[d - 1];
    pass_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
               $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
               8'($urandom())};
    pass_history[0] = pass_in;
    pass_checked++;

    // responses
    for (int p = 0; p < 4; p++) begin
      if (responses_must_be_absent() && rsp_valid[p] === 1'b1)
        fail($sformatf("port %0d presents a response while the core is in reset or not yet reopened", p));
      if (rsp_seen_valid[p] && !rsp_ready[p] && !reset_closed)
        if (rsp_valid[p] !== 1'b1 || rsp_tag[p] !== rsp_seen_tag[p] || rsp_data[p] !== rsp_seen_data[p])
          fail($sformatf("port %0d response changed while rsp_ready was low", p));
      if (measure_latency && rsp_valid[p] === 1'b1 && (!rsp_seen_valid[p] || rsp_ready[p])) begin
        if (rob_reads[p].size() == 0) begin
          if (!model.pending[p][rsp_tag[p][2:0]].size() || !model.pending[p][rsp_tag[p][2:0]][0].write)
            fail($sformatf("port %0d read response without a reorder-buffer read", p));
        end else begin
          longint read_edge;
          read_edge = rob_reads[p].pop_front();
          if (cycle - read_edge > response_latency_worst)
            response_latency_worst = cycle - read_edge;
          if (cycle - read_edge < response_latency_best)
            response_latency_best = cycle - read_edge;
          response_latency_samples++;
        end
      end
      ready_next = $urandom_range(99) < ready_percent[p];
      // Until the first reset reaches the ports, their outputs may hold the
      // start state. A later reset still transfers responses at its first edges.
      if (rsp_valid[p] === 1'b1 && ready_next && reset_reached) begin
        if (model.respond(p, rsp_tag[p], rsp_data[p], cycle + 1) < 0)
          fail(model.last_error);
        if (core_in_reset)
          reset_edge_responses++;
      end
      rsp_ready[p] = ready_next;
      rsp_seen_valid[p] = rsp_valid[p] === 1'b1;
      rsp_seen_tag[p] = rsp_tag[p];
      rsp_seen_data[p] = rsp_data[p];
    end

    // requests
    for (int p = 0; p < 4; p++) begin
      if (ports_must_be_closed() && req_ready[p] === 1'b1)
        fail($sformatf("port %0d req_ready high while the port is closed", p));
      if (script[p].size() == 0 && traffic[p] != traffic_idle)
        script[p].push_back(make_request(p));
      present = script[p].size() > 0 && $urandom_range(99) >= gap_percent[p];
      if (present) begin
        tag = tag_for(p, script[p][0].address);
        req_valid[p] = 1'b1;
        req_addr[p] = script[p][0].address;
        req_tag[p] = tag;
        req_write[p] = script[p][0].write;
        req_wdata[p] = script[p][0].data;
        if (req_ready[p] === 1'b1) begin
          slice = int'(script[p][0].address[2:0]);
          model.accept(p, script[p][0].address, tag, script[p][0].write, script[p][0].write ? script[p][0].data : '0, cycle + 1);
          if (measure_waits && p == 0) begin
            waiting_t waiting;
            waiting.pushed = cycle + 1 + 4;
            waiting.slice = slice_of(script[p][0].address);
            waiting.bank = bank_of(script[p][0].address);
            waiting.row = row_of(script[p][0].address);
            waiting.col = column_of(script[p][0].address);
            first_burst_waits.push_back(waiting);
          end
          sequence_number[p][slice]++;
          accepted_total[p]++;
          last_accept[p] = cycle + 1;
          void'(script[p].pop_front());
        end
      end else begin
        req_valid[p] = 1'b0;
        req_addr[p] = 24'($urandom());
        req_tag[p] = 8'($urandom());
        req_write[p] = 1'($urandom());
        req_wdata[p] = random_word();
      end
    end
  end

  // register port monitor

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges = reg_reset_edges + 1;
    else
      reg_reset_edges = 0;
    reg_req_sampled <= reg_req;
    reg_edge_time = $realtime;
    reg_edge_cycle = cycle;
    reg_edges_after_fall++;
  end

  // An access is held from the first clk edge that samples rst_n low until
  // every slice has initialized, no sooner than init_cycles after the release.
  function automatic bit access_held(realtime at, longint at_cycle, int edges_after_fall);
    if (!reset_seen || at <= reset_seen_time || edges_after_fall <= core_reset_ack_reach)
      return 0;
    return reset_release < 0 || at_cycle < reset_release + init_cycles;
  endfunction

  always @(negedge reg_clk) begin
    if (reg_reset_edges >= reg_reset_reach && reg_ack === 1'b1)
      fail("reg_ack high while reg_rst_n is low");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'b0 && reg_reset_edges == 0 && cycle > 100)
      fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
    if (reg_rst_n && reg_reset_edges == 0 && cycle > 100) begin
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_sampled)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b1 && reg_ack_seen && reg_rdata !== reg_rdata_seen)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_ack === 1'b1 && !reg_ack_seen && access_held(reg_edge_time, reg_edge_cycle, reg_edges_after_fall))
        fail($sformatf("reg_ack rose %0d cycles after rst_n fell, while the core was in reset or initializing", reg_edge_cycle - reset_fall));
    end
    if (reg_ack === 1'b1 && !reg_ack_seen) begin
      reg_ack_rise_time = reg_edge_time;
      reg_ack_rise_cycle = reg_edge_cycle;
      reg_ack_rise_edges = reg_edges_after_fall;
    end
    reg_ack_seen = reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
  end

  // register host; the host's own reset (host_abort) abandons the access

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit done, input int limit = 400);
    int waited;
    rdata = '0;
    done = 1'b0;
    @(negedge reg_clk);
    while (reg_ack === 1'b1)
      @(negedge reg_clk);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    last_reg_request = cycle;
    if (write && address == reg_ctrl && data[0]) begin
      port_en = 1'b1;
      port_en_request = cycle;
    end
    waited = 0;
    while (!host_abort) begin
      @(negedge reg_clk);
      if (host_abort)
        break;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("register access to %02h not acknowledged in %0d reg_clk cycles", address, limit));
        break;
      end
    end
    if (host_abort || reg_ack !== 1'b1) begin
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    last_reg_ack = cycle;
    if (write && address == reg_ctrl && !data[0])
      port_en = 1'b0;
    reg_req = 1'b0;
    reg_addr = 8'($urandom());
    reg_wdata = $urandom();
    while (!host_abort) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        break;
    end
    last_reg_done = cycle;
    done = !host_abort;
  endtask

  task automatic reg_write_checked(bit [7:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit done;
    reg_access(1'b1, address, data, rdata, done);
    if (!done)
      fail($sformatf("register write to %02h did not complete", address));
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] rdata);
    bit done;
    reg_access(1'b0, address, '0, rdata, done);
    if (!done)
      fail($sformatf("register read of %02h did not complete", address));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, rdata, expected));
  endtask

  task automatic program_timing(timing_t t);
    longint old_tick;
    old_tick = refresh_tick();
    set_bond_timing(shorter_timing(bond_timing(), t));
    reg_write_checked(reg_timing0, timing_word(t, reg_timing0));
    reg_write_checked(reg_timing1, timing_word(t, reg_timing1));
    reg_write_checked(reg_timing2, timing_word(t, reg_timing2));
    reg_write_checked(reg_refresh, timing_word(t, reg_refresh));
    registers_changed(t, old_tick);
    repeat (64) @(negedge clk);
    set_bond_timing(t);
  endtask

  // The refresh ticks take up a new interval within one old one, so the
  // refresh checks start again after that.
  function automatic void registers_changed(timing_t t, longint old_tick);
    restart_refresh_epochs(cycle + old_tick);
    timing_now = t;
  endfunction

  task automatic check_timing_registers(timing_t t, string what);
    reg_expect(reg_timing0, timing_word(t, reg_timing0), what);
    reg_expect(reg_timing1, timing_word(t, reg_timing1), what);
    reg_expect(reg_timing2, timing_word(t, reg_timing2), what);
    reg_expect(reg_refresh, timing_word(t, reg_refresh), what);
  endtask

  // resets

  task automatic note_core_fall();
    close_refresh_epochs();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_pending = 1'b1;
    defaults_pending = 1'b1;
    reset_fall = cycle;
    reset_fall_time = $realtime;
    reset_seen = 1'b0;
    reg_edges_after_fall = 0;
    reset_release = -1;
    restart_init_check();
  endtask

  task automatic note_core_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release = cycle;
  endtask

  task automatic core_reset_now();
    note_core_fall();
    repeat (core_reset_cycles) @(negedge clk);
    note_core_release();
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    core_reset_now();
  endtask

  // reg_rst_n low for exactly that many rising edges of reg_clk; the host
  // drops its request with it
  task automatic reg_reset_pulse(int cycles = reg_reset_cycles);
    reg_rst_n = 1'b0;
    host_abort = 1'b1;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    host_abort = 1'b0;
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // STATUS is held while the slices initialize, so a read of it returns
  // when initialization is over
  task automatic wait_init();
    bit [31:0] status;
    reg_read(reg_status, status);
    if (status[7:0] !== 8'hFF)
      fail($sformatf("STATUS reads %08h after initialization", status));
    if (reset_release >= 0 && cycle < reset_release + init_cycles)
      fail($sformatf("STATUS acknowledged %0d cycles after reset", cycle - reset_release));
  endtask

  task automatic open_ports();
    longint limit;
    bit [3:0] seen;
    reg_write_checked(reg_ctrl, 32'h1);
    limit = last_reg_ack + open_delay + 200;
    seen = '0;
    while (!(&seen) && cycle < limit) begin
      @(negedge clk);
      seen |= req_ready;
    end
    if (!(&seen))
      fail("ports not open 512 cycles after PORT_EN");
  endtask

  // requests still in the scripts are never accepted once PORT_EN is clear
  task automatic close_ports();
    stop_traffic();
    reg_write_checked(reg_ctrl, 32'h0);
    for (int p = 0; p < 4; p++)
      script[p].delete();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_pending = 1'b1;
    reset_fall = 0;
    restart_init_check();
    repeat (6) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
    note_core_release();
    repeat (8) @(negedge clk);
    pmc_bench_pkg::reset_done = 1'b1;
    wait_init();
  endtask

  task automatic set_traffic(traffic_t mode, int reads, int gaps, int ready);
    for (int p = 0; p < 4; p++) begin
      traffic[p] = mode;
      read_percent[p] = reads;
      gap_percent[p] = gaps;
      ready_percent[p] = ready;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++)
      traffic[p] = traffic_idle;
  endtask

  task automatic drain(int limit = 4000);
    longint deadline;
    stop_traffic();
    for (int p = 0; p < 4; p++)
      ready_percent[p] = 100;
    deadline = cycle + limit;
    while (cycle < deadline && (model.outstanding() > 0 || script[0].size() + script[1].size() + script[2].size() + script[3].size() > 0))
      @(negedge clk);
    if (model.outstanding() > 0)
      fail($sformatf("%0d requests without a response after %0d cycles", model.outstanding(), limit));
    for (int p = 0; p < 4; p++)
      script[p].delete();
  endtask

  task automatic send(int port, bit [23:0] address, bit write, bit [127:0] data);
    stimulus_t request;
    request.address = address;
    request.write = write;
    request.data = data;
    script[port].push_back(request);
  endtask

  task automatic wait_quiet(int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && (model.outstanding() > 0 || script[0].size() + script[1].size() + script[2].size() + script[3].size() > 0))
      @(negedge clk);
    if (model.outstanding() > 0)
      fail("request without a response");
  endtask

  // throughput

  task automatic measure(int warmup, int window, string figure, string port_figure, int only_slice, output real lowest);
    real rate;
    longint start;
    repeat (warmup) @(negedge clk);
    model.clear_counts();
    start = cycle;
    if (figure == "row_hit_bursts_per_cycle")
      $display("FIGURE steady_start_ns %0d", longint'($realtime));
    repeat (window) @(negedge clk);
    if (figure == "row_hit_bursts_per_cycle")
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
    lowest = 1000.0;
    for (int s = 0; s < 8; s++) begin
      rate = 2.0 * real'(model.slice_answers[s]) / real'(cycle - start);
      $display("slice %0d: %0.3f bursts per cycle", s, rate);
      if ((only_slice < 0 || only_slice == s) && rate < lowest)
        lowest = rate;
    end
    $display("FIGURE %s %0.3f", figure, lowest);
    if (port_figure != "")
      for (int p = 0; p < 4; p++)
        $display("FIGURE %s_port%0d_responses_per_cycle %0.3f", port_figure, p,
                 real'(model.port_answers[p]) / real'(cycle - start));
  endtask

  // runs

  task automatic run_workload();
    real lowest;
    watchdog_cycles = 12000;
    start_up();
    open_ports();
    set_traffic(traffic_row_hit, 65, 0, 100);
    measure(600, 3000, "row_hit_bursts_per_cycle", "row_hit", -1, lowest);
    drain();
  endtask

  task automatic run_random();
    real lowest;
    watchdog_cycles = random_window + 6000;
    start_up();
    open_ports();
    set_traffic(traffic_random, 60, 0, 100);
    clear_spacing();
    measure(600, random_window, "random_bursts_per_cycle", "random", -1, lowest);
    show_spacing(timing_now, "random");
    check_spacing_reached(timing_now, '{rule_rcd, rule_ras, rule_rc, rule_rp, rule_rtp, rule_wr, rule_rfc, rule_rrd, rule_ccd, rule_faw},
                          '{rule_rcd, rule_ras, rule_rc, rule_rp, rule_wr}, "random");
    drain();
  endtask

  task automatic run_aligned();
    real lowest;
    watchdog_cycles = 10000;
    start_up();
    open_ports();
    set_traffic(traffic_aligned, 100, 0, 100);
    measure(500, 1500, "aligned_bursts_per_cycle", "", -1, lowest);
    drain();
  endtask

  task automatic run_uniform();
    real lowest;
    watchdog_cycles = 12000;
    start_up();
    open_ports();
    set_traffic(traffic_uniform, 65, 0, 100);
    measure(600, 6000, "uniform_row_hit_bursts_per_cycle", "", -1, lowest);
    if (lowest < 0.9)
      fail($sformatf("uniform row hits reach %0.3f bursts per cycle, below 0.9", lowest));
    drain();
  endtask

  task automatic run_one_port();
    real lowest;
    watchdog_cycles = 14000;
    start_up();
    open_ports();
    set_traffic(traffic_idle, 65, 0, 100);
    traffic[0] = traffic_one_hit;
    measure(400, 1200, "one_port_row_hit_bursts_per_cycle", "", 0, lowest);
    drain();
    traffic[0] = traffic_one_random;
    measure(400, 1200, "one_port_random_bursts_per_cycle", "", 0, lowest);
    drain();
  endtask

  // one request at a time to every port and slice
  task automatic run_latency();
    longint credit_worst;
    longint credit_best;
    int credit_samples;
    credit_worst = -1000;
    credit_best = 1000;
    credit_samples = 0;
    watchdog_cycles = 12000;
    start_up();
    open_ports();
    set_traffic(traffic_idle, 50, 0, 100);
    measure_latency = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++) begin
        send(p, make_address(s, p + 4 * (s % 2), 7, s), 1'b1, random_word());
        wait_quiet();
        send(p, make_address(s, p + 4 * (s % 2), 7, s), 1'b0, '0);
        wait_quiet();
      end

    // The request allocator turns its priority every cycle, so every port and
    // slice pair is also sent at each of the eight turns. Four ports send at
    // once to four different slices, eight cycles apart, which involves no
    // contention.
    for (int turn = 0; turn < 8; turn++) begin
      for (int shift = 0; shift < 8; shift++) begin
        @(negedge clk);
        while (cycle % 8 != turn)
          @(negedge clk);
        for (int p = 0; p < 4; p++)
          send(p, make_address((p + shift) % 8, p + 4 * (shift % 2), 7, (p + shift) % 8), 1'b0, '0);
      end
      wait_quiet();
    end
    measure_latency = 1'b0;

    // port 0 alone to slice 0, three times its credits, so that each request
    // past the first 32 waits for the credit of an earlier response
    credit_reads.delete();
    credit_writes.delete();
    measure_credits = 1'b1;
    for (int i = 0; i < 3 * credits; i++)
      send(0, make_address(0, i % 4, 9, (i / 4) % 32), 1'b0, '0);
    wait_quiet();
    measure_credits = 1'b0;
    for (int n = 0; n + credits < credit_writes.size() && n < credit_reads.size(); n++) begin
      longint returned;
      returned = credit_writes[n + credits] - credit_reads[n] - credit_offset;
      if (returned > credit_worst)
        credit_worst = returned;
      if (returned < credit_best)
        credit_best = returned;
      credit_samples++;
    end
    if (credit_samples != 2 * credits)
      fail($sformatf("credit loop seen on %0d requests of %0d", credit_samples, 2 * credits));
    if (credit_best != 1 || credit_worst != 1)
      fail($sformatf("credit returned %0d to %0d edges after the arrival register, against exactly 1", credit_best, credit_worst));

    if (request_latency_samples != 320 || response_latency_samples < 288)
      fail($sformatf("latency seen on %0d requests and %0d responses of 320", request_latency_samples, response_latency_samples));
    if (request_latency_best != 4 || request_latency_worst != 4)
      fail($sformatf("request latency %0d to %0d cycles without contention, against exactly 4", request_latency_best, request_latency_worst));
    if (response_latency_best != 3 || response_latency_worst != 3)
      fail($sformatf("response latency %0d to %0d cycles without contention, against exactly 3", response_latency_best, response_latency_worst));
    $display("request latency %0d to %0d cycles, response latency %0d to %0d cycles",
             request_latency_best, request_latency_worst, response_latency_best, response_latency_worst);
    $display("FIGURE request_latency_cycles %0d", request_latency_worst);
    $display("FIGURE response_latency_cycles %0d", response_latency_worst);
    $display("FIGURE credit_return_cycles %0d", credit_worst);
    // bit d of pass_match_all stands for a delay of d + 1 edges
    if (pass_match_all == 4'b0001)
      $display("FIGURE pass_latency_cycles 1");
    else begin
      fail($sformatf("pass_out matches pass_in at delays %b", pass_match_all));
      $display("FIGURE pass_latency_cycles 0");
    end
  endtask

  task automatic run_back_pressure();
    longint stalled;
    longint others;
    longint accepted_at_stop;
    watchdog_cycles = 14000;
    start_up();
    open_ports();

    // port 0 into slice 0 with its responses held
    set_traffic(traffic_random, 60, 10, 100);
    traffic[0] = traffic_slice0;
    ready_percent[0] = 0;
    stalled = -1;
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      if (req_ready[0] === 1'b1)
        stalled = -1;
      else if (stalled < 0)
        stalled = cycle;
    end
    if (stalled < 0)
      fail("port 0 still accepts requests with its responses held");
    accepted_at_stop = accepted_total[0];
    if (model.outstanding_port(0) < 32 || model.outstanding_port(0) > 56)
      fail($sformatf("port 0 stopped with %0d requests outstanding to slice 0", model.outstanding_port(0)));
    $display("port 0 stopped with %0d requests outstanding", model.outstanding_port(0));
    others = model.port_answers[1] + model.port_answers[2] + model.port_answers[3];
    repeat (400) @(negedge clk);
    if (accepted_total[0] != accepted_at_stop)
      fail("port 0 accepted a request while its credits were exhausted");
    if (model.port_answers[1] + model.port_answers[2] + model.port_answers[3] <= others)
      fail("the other ports stopped while port 0 was held");

    // release, then random back pressure on every port
    ready_percent[0] = 100;
    repeat (300) @(negedge clk);
    set_traffic(traffic_random, 60, 0, 30);
    repeat (1000) @(negedge clk);
    set_traffic(traffic_row_hit, 60, 0, 50);
    repeat (600) @(negedge clk);

    // port 0 to every slice with its responses held
    set_traffic(traffic_idle, 60, 0, 100);
    traffic[0] = traffic_row_hit;
    ready_percent[0] = 0;
    repeat (800) @(negedge clk);
    if (req_ready[0] === 1'b1)
      fail("port 0 still accepts requests to every slice with its responses held");
    $display("port 0 stopped with %0d requests outstanding over eight slices", model.outstanding_port(0));
    ready_percent[0] = 100;
    drain();
  endtask

  function automatic void start_waits();
    first_burst_waits.delete();
    wait_worst = -1;
    wait_samples = 0;
    measure_waits = 1'b1;
  endfunction

  function automatic void check_waits(string what, int least);
    measure_waits = 1'b0;
    $display("%s: %0d requests of port 0, longest wait %0d cycles from the queue write to the first burst", what, wait_samples, wait_worst);
    if (wait_samples < least || first_burst_waits.size() != 0)
      fail($sformatf("%s: %0d requests of port 0 seen, %0d without a first burst", what, wait_samples, first_burst_waits.size()));
    if (wait_worst > hammer_wait_limit)
      fail($sformatf("%s: a request of port 0 waited %0d cycles for its first burst, limit %0d", what, wait_worst, hammer_wait_limit));
  endfunction

  task automatic run_order();
    timing_t slow_write;
    bit [23:0] address;
    bit [127:0] data [$];
    watchdog_cycles = 40000;
    start_up();
    open_ports();

    // same address within a port
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 6; i++)
        own_set[p].push_back(make_address($urandom_range(7), $urandom_range(15), 200 + p, $urandom_range(31)));
    set_traffic(traffic_own_set, 50, 0, 100);
    repeat (1500) @(negedge clk);
    set_traffic(traffic_own_set, 50, 30, 60);
    repeat (1000) @(negedge clk);

    // back-to-back hazards on one address
    stop_traffic();
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      address = make_address(p, 3, 220 + p, 9);
      send(p, address, 1'b1, random_word());
      send(p, address, 1'b0, '0);
      send(p, address, 1'b1, random_word());
      send(p, address, 1'b1, random_word());
      send(p, address, 1'b0, '0);
      send(p, address, 1'b0, '0);
      send(p, address, 1'b1, random_word());
      send(p, address, 1'b0, '0);
    end
    wait_quiet();

    // one address set shared by every port
    for (int i = 0; i < 12; i++)
      shared_set.push_back(make_address($urandom_range(7), $urandom_range(15), 240, $urandom_range(31)));
    set_traffic(traffic_shared_set, 50, 20, 80);
    repeat (1500) @(negedge clk);
    drain();

    shared_word_rows();
    late_loads();

    // one bank of every slice, port 0 on one row and the others on the next
    start_waits();
    set_traffic(traffic_hammer, 70, 0, 100);
    repeat (1000) @(negedge clk);
    drain();
    check_waits("hammer on every slice", 100);

    // three ports keep one bank of slice 0 on its row while port 0 needs another
    start_waits();
    set_traffic(traffic_hammer_slice0, 70, 0, 100);
    gap_percent[0] = 95;
    repeat (600) @(negedge clk);
    drain();
    check_waits("hammer on slice 0", 10);

    // all 32 slots of one port with the write latency at its maximum
    close_ports();
    slow_write = default_timing();
    slow_write.cl = 31;
    slow_write.cwl = 31;
    program_timing(slow_write);
    open_ports();
    for (int i = 0; i < 96; i++) begin
      data.push_back(random_word());
      send(0, make_address(0, 5, 300, i % 32) + 24'(i / 32) * 24'h1000, 1'b1, data[i]);
    end
    wait_quiet(4000);
    for (int i = 0; i < 96; i++)
      send(0, make_address(0, 5, 300, i % 32) + 24'(i / 32) * 24'h1000, 1'b0, '0);
    wait_quiet(4000);

    // more than 16 reads in flight in every slice
    set_traffic(traffic_row_hit, 100, 0, 100);
    repeat (600) @(negedge clk);
    set_traffic(traffic_own_set, 50, 0, 100);
    repeat (300) @(negedge clk);
    drain();
  endtask

  // Every port at full rate on two words of one bank, two rows apart, half
  // writes, with refresh at the reset timings, until the bank has been
  // refreshed. The model holds each read to the whole word of one write, and
  // the reads at the end show what the DRAM kept.
  task automatic shared_word_rows();
    bit [23:0] words [2];
    longint start;
    words[0] = make_address(5, 8, 12'h8C6, 3);
    words[1] = make_address(5, 8, 12'h8C8, 3);
    shared_set.delete();
    watched.delete();
    burst_open.delete();
    foreach (words[w]) begin
      shared_set.push_back(words[w]);
      watched.push_back(words[w]);
      burst_open.push_back(1'b0);
    end
    shared_activates = 0;
    interleaved_bursts = 0;
    watched_refreshes = 0;
    watch_words = 1'b1;
    set_traffic(traffic_shared_set, 50, 0, 100);
    start = cycle;
    repeat (3600) @(negedge clk);
    while (watched_refreshes == 0 && cycle < start + refresh_gap_limit())
      @(negedge clk);
    drain();
    for (int p = 0; p < 4; p++)
      foreach (words[w])
        send(p, words[w], 1'b0, '0);
    wait_quiet();
    watch_words = 1'b0;
    $display("two words of one bank: %0d activates with two ports on one word, %0d bursts interleaved, %0d refreshes of the bank",
             shared_activates, interleaved_bursts, watched_refreshes);
    if (shared_activates < 20 || watched_refreshes < 1)
      fail($sformatf("two words of one bank: %0d activates with two ports on one word and %0d refreshes of the bank, too few to test",
                     shared_activates, watched_refreshes));
  endtask

  // Write L of the older port waits behind a full window of that port in
  // slice 5 while a younger write Y of another port to the same word is
  // loaded into the younger port's last window slot. L is loaded two edges
  // after the hit ahead of it leaves. Y's arrival is swept so that one trial
  // loads L in the cycle of Y's first burst, where L, being older, must still
  // wait for Y's second burst. The fillers hit a row of bank 15 whose activate
  // still runs T_RCD, so they stay in their windows, and a read of a third
  // port opens the row of the word. Returns the array edge of the second
  // burst of the hit ahead of L and the accept edge of Y.
  task automatic late_load_trial(int younger, int older, int delay, output longint ahead_done, output longint younger_accept);
    int opener;
    longint accepted [4];
    bit [23:0] word;
    opener = 0;
    while (opener == younger || opener == older)
      opener++;
    word = make_address(5, 14, 300, 20);
    command_log.delete();
    log_commands = 1'b1;
    send(opener, make_address(5, 14, 300, 23), 1'b0, '0);
    repeat (12) @(negedge clk);
    for (int p = 0; p < 4; p++)
      accepted[p] = accepted_total[p];
    for (int i = 0; i < 5; i++)
      send(younger, make_address(5, 15, 301, i), 1'b0, '0);
    send(older, make_address(5, 14, 300, 21), 1'b0, '0);
    for (int i = 1; i < 6; i++)
      send(older, make_address(5, 15, 301, 8 + i), 1'b0, '0);
    send(older, word, 1'b1, random_word());
    while (accepted_total[older] < accepted[older] + 7 || accepted_total[younger] < accepted[younger] + 5)
      @(negedge clk);
    repeat (delay) @(negedge clk);
    send(younger, word, 1'b1, random_word());
    wait_quiet();
    younger_accept = last_accept[younger];
    send(opener, word, 1'b0, '0);
    wait_quiet();
    log_commands = 1'b0;
    ahead_done = -1;
    foreach (command_log[i])
      if (command_log[i].code == cmd_read && command_log[i].bank == 14 && command_log[i].row == 300 && command_log[i].col == 43)
        ahead_done = command_log[i].at;
  endtask

  // each port in turn as the younger one, with T_CCD of 1
  task automatic late_loads();
    timing_t late;
    longint ahead_done;
    longint younger_accept;
    longint target;
    longint ignored;
    close_ports();
    late = default_timing();
    late.rcd = 63;
    late.ras = 1;
    late.rc = 15;
    program_timing(late);
    open_ports();
    for (int younger = 0; younger < 4; younger++) begin
      late_load_trial(younger, (younger + 1) % 4, 0, ahead_done, younger_accept);
      // the load follows the accept by 6 edges and the array the decision by 2
      target = ahead_done - 2 + 1 - 6 - younger_accept;
      if (ahead_done < 0 || target < 3)
        fail($sformatf("late load with port %0d younger: hit ahead at %0d, younger accepted at %0d", younger, ahead_done, younger_accept));
      else
        for (longint delay = target - 3; delay <= target + 3; delay++)
          late_load_trial(younger, (younger + 1) % 4, int'(delay), ignored, ignored);
    end
    close_ports();
    program_timing(default_timing());
    open_ports();
  endtask

  task automatic run_registers();
    bit [31:0] rdata;
    bit done;
    timing_t t;
    timing_t all_ones;
    longint request_cycle;
    longint opened;
    watchdog_cycles = 120000;

    // a write held through reset and initialization
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_fall = 0;
    restart_init_check();
    repeat (6) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    t = default_timing();
    t.wr = 21;
    t.cwl = 6;
    fork
      begin
        reg_access(1'b1, reg_timing2, timing_word(t, reg_timing2), rdata, done, 600);
        if (!done)
          fail("register write held through reset did not complete");
        if (cycle < reset_release + init_cycles)
          fail($sformatf("register write completed %0d cycles after reset", cycle - reset_release));
      end
      begin
        repeat (30) @(negedge clk);
        note_core_release();
        repeat (8) @(negedge clk);
        pmc_bench_pkg::reset_done = 1'b1;
      end
    join
    timing_now = t;
    set_bond_timing(t);
    reg_expect(reg_timing2, timing_word(t, reg_timing2), "write held through initialization");

    // reset values
    reg_expect(reg_ctrl, 32'h0, "reset value");
    reg_expect(reg_status, 32'h0000_00FF, "reset value");
    t = default_timing();
    reg_expect(reg_timing0, timing_word(t, reg_timing0), "reset value");
    reg_expect(reg_timing1, timing_word(t, reg_timing1), "reset value");
    reg_expect(reg_refresh, timing_word(t, reg_refresh), "reset value");
    reg_expect(reg_id, id_value, "ID");

    // unused bits, read-only registers and unmapped addresses
    reg_write_checked(reg_timing0, 32'hFFFF_FFFF);
    reg_expect(reg_timing0, register_mask(reg_timing0), "all ones");
    reg_write_checked(reg_timing1, 32'hFFFF_FFFF);
    reg_expect(reg_timing1, register_mask(reg_timing1), "all ones");
    reg_write_checked(reg_timing2, 32'hFFFF_FFFF);
    reg_expect(reg_timing2, register_mask(reg_timing2), "all ones");
    reg_write_checked(reg_refresh, 32'hFFFF_FFFF);
    reg_expect(reg_refresh, register_mask(reg_refresh), "all ones");
    all_ones = timing_from_word(default_timing(), reg_timing0, 32'hFFFF_FFFF);
    all_ones = timing_from_word(all_ones, reg_timing1, 32'hFFFF_FFFF);
    all_ones = timing_from_word(all_ones, reg_timing2, 32'hFFFF_FFFF);
    all_ones = timing_from_word(all_ones, reg_refresh, 32'hFFFF_FFFF);
    registers_changed(all_ones, refresh_tick());
    reg_write_checked(reg_status, 32'hFFFF_FFFF);
    reg_expect(reg_status, 32'h0000_00FF, "read-only STATUS");
    reg_write_checked(reg_id, 32'h0);
    reg_expect(reg_id, id_value, "read-only ID");
    for (int i = 0; i < 10; i++) begin
      bit [7:0] address;
      address = i < 4 ? 8'(7 + i) : 8'($urandom_range(255, 7));
      reg_write_checked(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, "unmapped address");
    end
    reg_expect(reg_timing0, register_mask(reg_timing0), "after unmapped writes");
    reg_expect(reg_ctrl, 32'h0, "after unmapped writes");
    reg_write_checked(reg_timing0, 32'h0);
    reg_expect(reg_timing0, 32'h0, "all zeros");

    // random legal timings in force, with a short refresh interval
    t = random_timing();
    t.rfc = $urandom_range(120, 20);
    // The second burst of a read comes after the grant loop, so a response
    // announced on its first burst returns stale data.
    t.ccd = $urandom_range(7, 6);
    t.refi = shortest_refi(t) > 512 ? shortest_refi(t) : 512;
    $display("random timing: T_RCD %0d T_RP %0d T_RAS %0d T_RRD %0d T_RC %0d T_FAW %0d T_CCD %0d T_RTP %0d CL %0d CWL %0d T_WR %0d T_RFC %0d T_REFI %0d",
             t.rcd, t.rp, t.ras, t.rrd, t.rc, t.faw, t.ccd, t.rtp, t.cl, t.cwl, t.wr, t.rfc, t.refi);
    program_timing(t);
    check_timing_registers(t, "random timing");

    // PORT_EN and PORT_OPEN
    reg_write_checked(reg_ctrl, 32'hFFFF_FFFF);
    request_cycle = port_en_request;
    reg_expect(reg_ctrl, 32'h1, "PORT_EN");
    reg_read(reg_status, rdata);
    if (rdata[8] !== 1'b0 && cycle < request_cycle + open_delay)
      fail("PORT_OPEN set before 512 cycles");
    opened = -1;
    while (opened < 0 && cycle < request_cycle + open_delay + 300) begin
      @(negedge clk);
      if (&req_ready)
        opened = cycle;
    end
    if (opened < 0)
      fail("ports not open 512 cycles after PORT_EN");
    else
      $display("ports open %0d cycles after the PORT_EN request", opened - request_cycle);
    reg_expect(reg_status, 32'h0000_01FF, "PORT_OPEN");

    clear_spacing();
    set_traffic(traffic_random, 55, 0, 90);
    repeat (800) @(negedge clk);
    for (int a = 0; a < 8; a++)
      $display("bond array %0d: shortest activate to column %0d (T_RCD %0d), precharge to activate %0d (T_RP %0d, T_RC %0d, T_RAS %0d)",
               a, shortest[a][rule_rcd], t.rcd, shortest[a][rule_rp], t.rp, t.rc, t.ras);

    // reads on every slot of every slice with the long column spacing
    set_traffic(traffic_row_hit, 100, 0, 90);
    repeat (1900) @(negedge clk);
    close_ports();
    if (|req_ready)
      fail("ports still open after PORT_EN was cleared");
    reg_expect(reg_status, 32'h0000_00FF, "PORT_OPEN after clearing PORT_EN");
    drain();

    // reopen with the shortest spacings, which the readiness correction must follow at once
    t = default_timing();
    t.rcd = 1;
    t.rp = 1;
    t.rc = 31;
    t.rrd = 1;
    t.faw = 4;
    program_timing(t);
    open_ports();
    clear_spacing();
    set_traffic(traffic_random, 60, 0, 100);
    repeat (1000) @(negedge clk);
    show_spacing(t, "short spacings");
    check_spacing_reached(t, '{rule_rcd, rule_ras, rule_rc, rule_rp, rule_rrd, rule_ccd}, '{}, "short spacings");
    drain();

    largest_timing_traffic(511);
    largest_timing_traffic(300);
    close_refresh_epochs();
  endtask

  function automatic timing_t largest_timing(int rfc);
    timing_t t;
    t.rcd = 63;
    t.rp = 63;
    t.ras = 127;
    t.rrd = 15;
    t.rc = 255;
    t.faw = 63;
    t.ccd = 7;
    t.rtp = 15;
    t.cl = 14;
    t.cwl = 4;
    t.wr = 63;
    t.rfc = rfc;
    t.refi = shortest_refi(t);
    return t;
  endfunction

  function automatic void start_progress();
    for (int s = 0; s < 8; s++) begin
      answer_mark[s] = model.slice_answers[s];
      last_progress[s] = cycle;
    end
  endfunction

  // a slice whose requests go unanswered for longer than the limit
  function automatic int stalled_slice(longint limit);
    for (int s = 0; s < 8; s++) begin
      bit waiting;
      waiting = 0;
      for (int p = 0; p < 4; p++)
        waiting |= model.outstanding_slice(p, s) > 0;
      if (model.slice_answers[s] != answer_mark[s] || !waiting) begin
        answer_mark[s] = model.slice_answers[s];
        last_progress[s] = cycle;
      end else if (cycle - last_progress[s] > limit) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Every timing field at its largest value and T_REFI at the smallest
  // supported value, then reads and writes over 48 words in banks 0 to 3 of
  // every slice. Each slice must keep answering, and drain once the traffic
  // stops.
  task automatic largest_timing_traffic(int rfc);
    timing_t t;
    longint limit;
    longint deadline;
    int stalled;
    longint answered;
    longint stopped;
    string what;
    t = largest_timing(rfc);
    limit = answer_gap_limit(t);
    what = $sformatf("largest timings with T_RFC %0d and T_REFI %0d", t.rfc, t.refi);
    $display("%s: a slice answers within %0d cycles", what, limit);
    close_ports();
    program_timing(t);
    check_timing_registers(t, what);
    shared_set.delete();
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 12; w++)
          shared_set.push_back(make_address(k, b, 700 + w % 3, 9 * (w / 3)));
    open_ports();
    answered = model.port_answers[0] + model.port_answers[1] + model.port_answers[2] + model.port_answers[3];
    set_traffic(traffic_shared_set, 50, 0, 100);
    start_progress();
    stalled = -1;
    for (int i = 0; i < 12000 && stalled < 0; i++) begin
      @(negedge clk);
      stalled = stalled_slice(limit);
    end
    stop_traffic();
    for (int p = 0; p < 4; p++)
      script[p].delete();
    stopped = cycle;

    // each request in flight leaves as the oldest of its slice at most once
    deadline = cycle + limit * (model.outstanding() + 1);
    while (stalled < 0 && model.outstanding() > 0 && cycle < deadline) begin
      @(negedge clk);
      stalled = stalled_slice(limit);
    end
    answered = model.port_answers[0] + model.port_answers[1] + model.port_answers[2] + model.port_answers[3] - answered;
    $display("%s: %0d requests answered, %0d without a response, traffic stopped %0d cycles before", what, answered, model.outstanding(), cycle - stopped);
    if (stalled >= 0) begin
      fail($sformatf("%s: slice %0d answered nothing for %0d cycles with %0d requests in flight", what, stalled, limit, model.outstanding()));
      core_reset_pulse();
      wait_init();
      return;
    end
    if (model.outstanding() > 0)
      fail($sformatf("%s: %0d requests without a response", what, model.outstanding()));
    close_ports();
  endtask

  // One read and one write go to a closed bank of every slice, slice k a
  // cycle after slice k-1, so that one reset lands at eight successive
  // offsets from the commands. Offset counts from the read's accept edge of
  // slice 0 to the first edge that samples rst_n low.
  task automatic staggered_reset(int offset, int row);
    longint first;
    longint accepted_before;
    bit [31:0] rdata;
    bit done;
    int earliest;
    int latest;

    command_log.delete();
    log_commands = 1'b1;
    accepted_before = accepted_total[0];
    for (int k = 0; k < 8; k++) begin
      send(0, make_address(k, 6, row, 3), 1'b0, '0);
      send(1, make_address(k, 9, row, 4), 1'b1, random_word());
    end
    while (accepted_total[0] == accepted_before)
      @(negedge clk);
    first = last_accept[0];
    wait_until(first + offset - 1);
    note_core_fall();
    repeat (core_reset_cycles) @(negedge clk);
    note_core_release();
    log_commands = 1'b0;
    earliest = 1000;
    latest = -1000;
    foreach (command_log[i])
      if (command_log[i].at > first && command_log[i].at < first + offset + reset_reach + 4) begin
        if (command_log[i].at - first < earliest)
          earliest = int'(command_log[i].at - first);
        if (command_log[i].at - first > latest)
          latest = int'(command_log[i].at - first);
      end
    $display("rst_n at +%0d: commands seen from +%0d to +%0d", offset, earliest, latest);

    // the same banks, from the first cycle after the reset
    for (int p = 0; p < 4; p++)
      script[p].delete();
    for (int k = 0; k < 8; k++) begin
      send(0, make_address(k, 6, row + 1, 5), 1'b0, '0);
      send(2, make_address(k, 6, row, 3), 1'b0, '0);
      send(1, make_address(k, 9, row, 4), 1'b0, '0);
      send(1, make_address(k, 9, row, 4), 1'b1, random_word());
      send(1, make_address(k, 9, row, 4), 1'b0, '0);
    end
    reg_access(1'b1, reg_ctrl, 32'h1, rdata, done, 600);
    if (!done)
      fail("PORT_EN write held through initialization did not complete");
    wait_quiet(open_delay + 800);
  endtask

  task automatic run_core_reset();
    timing_t array_needs;
    watchdog_cycles = 90000;
    start_up();

    // The array needs T_RP = 18 and a long refresh, and the registers lose
    // them at a reset in mid-traffic.
    array_needs = default_timing();
    array_needs.rp = 18;
    array_needs.rfc = 300;
    program_timing(array_needs);
    keep_array_timing = 1'b1;
    open_ports();
    set_traffic(traffic_random, 60, 0, 80);
    repeat (500) @(negedge clk);
    core_reset_pulse();
    wait_init();
    check_timing_registers(default_timing(), "after core reset");
    reg_expect(reg_ctrl, 32'h0, "after core reset");
    program_timing(array_needs);
    open_ports();
    repeat (500) @(negedge clk);
    drain();
    keep_array_timing = 1'b0;

    // resets around the activates, column commands and data of single requests
    for (int offset = 8; offset <= 40; offset += 8)
      staggered_reset(offset, 500 + offset);
    drain();

    held_write_sweep();
    acknowledged_write_held();
  endtask

  // where reg_ack rose against a core reset in the access
  typedef enum int {
    ack_before,
    ack_at_fall,
    ack_in_reach,
    ack_after
  } ack_timing_t;

  // A register access with rst_n falling so that clk edge offset after the
  // reg_clk edge that first samples reg_req is the first to see it low. An
  // offset of 0 gives no reset. The access starts after initialization.
  // Returns the clk edges from that reg_clk edge to the one that raised
  // reg_ack, and where reg_ack rose against the fall. Within the clk cycle of
  // the fall, which starts at the clk edge before rst_n is driven low, either
  // order may be seen, since the tile samples both in clk.
  task automatic access_with_reset(bit write, bit [7:0] address, bit [31:0] data, int offset, int length,
                                   output bit [31:0] rdata, output longint span, output ack_timing_t timing);
    bit done;
    longint sampled;
    realtime fall_time;
    wait_init();
    fall_time = -1;
    reg_ack_rise_time = -1;
    fork
      begin
        reg_access(write, address, data, rdata, done, 600);
        if (!done)
          fail($sformatf("register access to %02h with rst_n at +%0d did not complete", address, offset));
      end
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        sampled = cycle;
        if (offset > 0) begin
          // offset 1 with clk low: the next clk edge is already edge 1
          if (offset > 1 || clk === 1'b1) begin
            @(negedge clk);
            while (cycle < sampled + offset - 1)
              @(negedge clk);
          end
          fall_time = $realtime;
          note_core_fall();
          repeat (length) @(negedge clk);
          note_core_release();
        end
      end
    join
    span = reg_ack_rise_cycle - sampled;
    if (offset == 0 || reg_ack_rise_time < fall_time - period_ns / 2)
      timing = ack_before;
    else if (reg_ack_rise_time <= reset_seen_time)
      timing = ack_at_fall;
    else if (reg_ack_rise_edges <= core_reset_ack_reach)
      timing = ack_in_reach;
    else
      timing = ack_after;
  endtask

  function automatic timing_t longer_column_spacing();
    timing_t t;
    t = default_timing();
    t.ccd = 7;
    return t;
  endfunction

  // One read in every slice, whose two bursts lie T_CCD apart. The arrays
  // check what the top holds and the spacings what it should hold.
  task automatic check_column_spacing(timing_t t, int row, string what);
    string spacings;
    timing_now = t;
    set_bond_timing(timing_now);
    clear_spacing();
    open_ports();
    for (int k = 0; k < 8; k++)
      send(k % 4, make_address(k, k, row, 1), 1'b0, '0);
    wait_quiet();
    close_ports();
    spacings = "";
    for (int a = 0; a < 8; a++)
      if (a >= array_names.size() || shortest[a][rule_ccd] != t.ccd)
        spacings = {spacings, $sformatf(" %0d", a < array_names.size() ? shortest[a][rule_ccd] : -1)};
    if (spacings != "")
      fail($sformatf("%s: the bond arrays show column spacings of%s, not all %0d", what, spacings, t.ccd));
  endtask

  function automatic string ack_words(ack_timing_t timing, longint after_fall);
    case (timing)
      ack_before: return "reg_ack before the fall";
      ack_at_fall: return "reg_ack in the clk cycle of the fall";
      default: return $sformatf("reg_ack %0d cycles after the fall", after_fall);
    endcase
  endfunction

  // TIMING1 written with rst_n falling at every clk edge of the access. A
  // write in progress at the fall must reach the top and every slice once
  // initialization has ended, and one acknowledged before it is lost.
  task automatic held_write_sweep();
    timing_t spaced;
    bit [31:0] rdata;
    bit [31:0] lost;
    bit [31:0] kept;
    ack_timing_t timing;
    longint span;
    longint ignored;
    string what;
    spaced = longer_column_spacing();
    lost = timing_word(default_timing(), reg_timing1);
    kept = timing_word(spaced, reg_timing1);
    access_with_reset(1'b1, reg_timing1, lost, 0, 0, rdata, span, timing);
    $display("register write: reg_ack at the reg_clk edge %0d clk edges after the one that samples reg_req", span);

    // The last two offsets put reg_ack one and two clk cycles ahead of the
    // cycle of the fall, so the write must be lost.
    for (int offset = 1; offset <= span + 3; offset++) begin
      what = $sformatf("TIMING1 write with rst_n at +%0d", offset);
      access_with_reset(1'b1, reg_timing1, kept, offset, 8 + offset % 2, rdata, ignored, timing);
      $display("%s: %s", what, ack_words(timing, reg_ack_rise_cycle - reset_fall));
      reg_read(reg_timing1, rdata);
      if (!(rdata === kept && timing != ack_before) && !(rdata === lost && (timing == ack_before || timing == ack_at_fall)))
        fail($sformatf("%s: TIMING1 reads %08h after %s", what, rdata, ack_words(timing, reg_ack_rise_cycle - reset_fall)));
      if (rdata !== kept)
        continue;
      check_column_spacing(spaced, 40 + offset, what);
    end
  endtask

  // TIMING1 written and acknowledged, then rst_n falls with reg_req still
  // high, and the host lowers it only after initialization. The write is lost
  // with the other registers, and the request still up after initialization
  // must not be taken as a new access.
  task automatic acknowledged_write_held();
    int waited;
    string what;
    what = "TIMING1 write acknowledged before rst_n, reg_req held through initialization";
    wait_init();
    @(negedge reg_clk);
    reg_addr = reg_timing1;
    reg_write = 1'b1;
    reg_wdata = timing_word(longer_column_spacing(), reg_timing1);
    reg_req = 1'b1;
    last_reg_request = cycle;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: no reg_ack", what));
    repeat (20) @(negedge clk);
    core_reset_pulse();
    wait_until(reset_release + init_cycles + 300);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: reg_ack fell while reg_req was high", what));
    reg_req = 1'b0;
    reg_addr = 8'($urandom());
    reg_wdata = $urandom();
    waited = 0;
    while (reg_ack === 1'b1 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_expect(reg_timing1, timing_word(default_timing(), reg_timing1), what);
  endtask

  // TIMING1 read with rst_n falling at every clk edge of the access, after a
  // write that the reset undoes. A read in progress at the fall must return
  // the value after the reset.
  task automatic held_read_sweep();
    bit [31:0] rdata;
    bit [31:0] old_value;
    bit [31:0] new_value;
    ack_timing_t timing;
    longint span;
    longint ignored;
    string what;
    old_value = timing_word(longer_column_spacing(), reg_timing1);
    new_value = timing_word(default_timing(), reg_timing1);
    access_with_reset(1'b0, reg_timing1, 32'h0, 0, 0, rdata, span, timing);
    $display("register read: reg_ack at the reg_clk edge %0d clk edges after the one that samples reg_req", span);

    for (int offset = 1; offset <= span + 1; offset++) begin
      what = $sformatf("TIMING1 read with rst_n at +%0d", offset);
      wait_init();
      reg_write_checked(reg_timing1, old_value);
      access_with_reset(1'b0, reg_timing1, 32'h0, offset, 8 + offset % 2, rdata, ignored, timing);
      $display("%s: %s", what, ack_words(timing, reg_ack_rise_cycle - reset_fall));
      if (!(rdata === new_value && timing != ack_before) && !(rdata === old_value && timing != ack_after))
        fail($sformatf("%s: reads %08h after %s", what, rdata, ack_words(timing, reg_ack_rise_cycle - reset_fall)));
    end
    wait_init();
  endtask

  // where reg_rst_n is pulsed between the end of a handshake and the end of
  // initialization
  typedef enum int {
    pulse_at_once,
    pulse_halfway,
    pulse_late
  } pulse_position_t;

  localparam int replay_reset_cycles = 6;

  function automatic string position_words(pulse_position_t position);
    case (position)
      pulse_halfway: return "reg_rst_n halfway through initialization";
      pulse_late: return "reg_rst_n just before initialization ends";
      default: return "reg_rst_n as the handshake ends";
    endcase
  endfunction

  // The late pulse starts 80 cycles before the shortest initialization ends,
  // so it is over about 25 cycles before.
  task automatic reg_reset_in_initialization(pulse_position_t position, string what);
    longint start;
    case (position)
      pulse_halfway: wait_until(reset_release + init_cycles / 2);
      pulse_late: wait_until(reset_release + init_cycles - 80);
      default: ;
    endcase
    start = cycle;
    reg_reset_pulse(replay_reset_cycles);
    $display("%s: reg_rst_n low from %0d to %0d cycles after rst_n rose", what, start - reset_release, cycle - reset_release);
    if (core_in_reset || cycle >= reset_release + init_cycles)
      fail($sformatf("%s: the pulse ended %0d cycles after rst_n rose, outside initialization", what, cycle - reset_release));
  endtask

  // TIMING1 once initialization has ended, then one read in every slice with
  // the T_CCD that the top holds
  task automatic expect_replay(bit [31:0] kept, bit [31:0] lost, bit either, int row, string what);
    bit [31:0] rdata;
    wait_init();
    reg_read(reg_timing1, rdata);
    $display("%s: TIMING1 reads %08h", what, rdata);
    if (rdata !== kept && !(either && rdata === lost))
      fail($sformatf("%s: TIMING1 reads %08h, expected %08h", what, rdata, kept));
    if (rdata !== lost)
      rdata = kept;
    check_column_spacing(timing_from_word(default_timing(), reg_timing1, rdata), row, what);
  endtask

  // TIMING1 written with rst_n falling at each clk edge for which reg_ack
  // rises after the fall, and reg_rst_n pulsed after the handshake while the
  // slices initialize. The write owed its second performance must still reach
  // the top and every slice.
  task automatic run_replay_reset(bit fresh = 1'b1);
    timing_t spaced;
    bit [31:0] rdata;
    bit [31:0] lost;
    bit [31:0] kept;
    ack_timing_t timing;
    longint span;
    longint ignored;
    pulse_position_t position;
    int reached [$];
    int offset;
    string what;
    watchdog_cycles = cycle + 60000;
    if (fresh)
      start_up();
    else begin
      close_ports();
      core_reset_now();
      wait_init();
    end

    spaced = longer_column_spacing();
    lost = timing_word(default_timing(), reg_timing1);
    kept = timing_word(spaced, reg_timing1);
    access_with_reset(1'b1, reg_timing1, lost, 0, 0, rdata, span, timing);
    $display("register write: reg_ack at the reg_clk edge %0d clk edges after the one that samples reg_req", span);

    // From the offset whose fall meets reg_ack downwards. The tile runs alike
    // up to the fall, so once a write is held through initialization it is
    // held at every earlier offset too.
    position = pulse_at_once;
    for (offset = int'(span) + 1; offset > 0; offset--) begin
      what = $sformatf("TIMING1 write with rst_n at +%0d", offset);
      access_with_reset(1'b1, reg_timing1, kept, offset, 9, rdata, ignored, timing);
      $display("%s: %s", what, ack_words(timing, reg_ack_rise_cycle - reset_fall));
      if (timing == ack_after)
        break;
      if (timing == ack_before)
        continue;
      if (timing == ack_in_reach)
        reached.push_back(offset);
      what = {what, ", ", position_words(position)};
      reg_reset_in_initialization(position, what);
      expect_replay(kept, lost, timing == ack_at_fall, 40 + offset, what);
      position = pulse_position_t'((int'(position) + 1) % 3);
    end
    if (reached.size() == 0) begin
      fail("no offset of rst_n raised reg_ack in the first three reg_clk edges after the fall");
      return;
    end

    // a second core reset after the reg_rst_n pulse
    offset = reached[reached.size() / 2];
    what = $sformatf("TIMING1 write with rst_n at +%0d, reg_rst_n, then rst_n again", offset);
    access_with_reset(1'b1, reg_timing1, kept, offset, 9, rdata, ignored, timing);
    $display("%s: %s", what, ack_words(timing, reg_ack_rise_cycle - reset_fall));
    if (timing != ack_in_reach)
      fail($sformatf("%s: %s", what, ack_words(timing, reg_ack_rise_cycle - reset_fall)));
    reg_reset_in_initialization(pulse_at_once, what);
    repeat (100) @(negedge clk);
    note_core_fall();
    repeat (9) @(negedge clk);
    note_core_release();
    expect_replay(kept, lost, 1'b0, 80, what);
  endtask

  // reg_rst_n at a given clk cycle of a register access
  task automatic reg_reset_during(bit write, bit [7:0] address, bit [31:0] data, int offset);
    bit [31:0] rdata;
    bit done;
    longint start;
    fork
      reg_access(write, address, data, rdata, done);
      begin
        @(posedge reg_req);
        start = cycle;
        wait_until(start + offset);
        reg_reset_pulse();
      end
    join
  endtask

  task automatic check_slice_copies(timing_t top, timing_t other);
    clear_spacing();
    open_ports();
    set_traffic(traffic_random, 60, 0, 100);
    repeat (250) @(negedge clk);
    close_ports();
    drain();
    for (int a = 0; a < 8; a++) begin
      $display("bond array %0d: shortest activate to column %0d, precharge to activate %0d", a, shortest[a][rule_rcd], shortest[a][rule_rp]);
      if (top.rcd < other.rcd && shortest[a][rule_rcd] >= other.rcd)
        fail($sformatf("bond array %0d: activate to column never below %0d, so the slice kept T_RCD %0d", a, other.rcd, other.rcd));
      if (top.rp < other.rp && shortest[a][rule_rp] >= other.rp)
        fail($sformatf("bond array %0d: precharge to activate never below %0d, so the slice kept T_RP %0d", a, other.rp, other.rp));
    end
  endtask

  task automatic run_register_reset();
    bit [31:0] rdata;
    bit done;
    longint span;
    timing_t first;
    timing_t second;
    timing_t current;
    timing_t target;
    timing_t seen;
    bit [31:0] word;
    watchdog_cycles = 32000;
    start_up();

    first = default_timing();
    second = default_timing();
    second.rcd = 20;
    second.rp = 10;
    second.ras = 40;
    reg_write_checked(reg_timing1, timing_word(first, reg_timing1));

    // the length of one access
    reg_read(reg_id, rdata);
    span = last_reg_done - last_reg_request;
    $display("register read takes %0d cycles", span);

    // reads
    for (int o = 0; o <= span + 4; o += 3) begin
      reg_reset_during(1'b0, reg_id, 32'h0, o);
      reg_expect(reg_id, id_value, $sformatf("read after reg_rst_n at +%0d", o));
    end

    // a request held while reg_rst_n is low is ignored
    reg_rst_n = 1'b0;
    host_abort = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_addr = reg_timing0;
    reg_wdata = timing_word(second, reg_timing0);
    reg_write = 1'b1;
    reg_req = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    host_abort = 1'b0;
    reg_expect(reg_timing0, timing_word(first, reg_timing0), "request during reg_rst_n");

    // writes, each followed by traffic that shows every slice's copy
    current = first;
    for (int o = 0; o <= span; o += (o < 12 ? 2 : 20)) begin
      target = (current.rcd == first.rcd) ? second : first;
      set_bond_timing(shorter_timing(current, target));
      reg_reset_during(1'b1, reg_timing0, timing_word(target, reg_timing0), o);
      reg_read(reg_timing0, word);
      if (word == timing_word(target, reg_timing0))
        seen = target;
      else if (word == timing_word(current, reg_timing0))
        seen = current;
      else begin
        fail($sformatf("TIMING0 reads %08h after reg_rst_n in a write", word));
        seen = current;
      end
      if (seen.rcd == target.rcd)
        $display("reg_rst_n at +%0d of a write: performed", o);
      else
        $display("reg_rst_n at +%0d of a write: not performed", o);
      timing_now = seen;
      repeat (64) @(negedge clk);
      set_bond_timing(seen);
      check_slice_copies(seen, seen.rcd == first.rcd ? second : first);
      current = seen;
    end
  endtask

  // both resets from a random state, together and staggered
  task automatic resets_during_transfer(int offset, int stagger, bit read);
    bit [31:0] rdata;
    bit done;
    longint start;
    timing_t t;
    t = random_timing();
    program_timing(t);
    open_ports();
    set_traffic(traffic_random, 60, 10, 80);
    repeat (150) @(negedge clk);
    fork
      reg_access(!read, read ? reg_timing1 : 8'h20, $urandom(), rdata, done);
      begin
        @(posedge reg_req);
        start = cycle;
        wait_until(start + offset);
        @(negedge clk);
        if (stagger >= 0) begin
          fork
            core_reset_now();
            begin
              repeat (stagger) @(negedge clk);
              reg_reset_pulse();
            end
          join
        end else begin
          fork
            reg_reset_pulse();
            begin
              repeat (-stagger) @(negedge clk);
              core_reset_now();
            end
          join
        end
      end
    join

    // the first cycle after the resets
    reg_access(1'b0, reg_status, 32'h0, rdata, done, 600);
    if (!done || rdata !== 32'h0000_00FF)
      fail($sformatf("STATUS reads %08h after the resets", rdata));
    reg_expect(reg_timing0, timing_word(default_timing(), reg_timing0), "after both resets");
    reg_expect(reg_ctrl, 32'h0, "after both resets");
    stop_traffic();
    for (int p = 0; p < 4; p++)
      script[p].delete();
  endtask

  task automatic run_both_resets();
    watchdog_cycles = 70000;
    start_up();

    // together, at every second reg_clk cycle of the transfer
    for (int o = 0; o < 64; o += 18)
      resets_during_transfer(o, 0, (o / 18) % 2);

    // staggered, each order, overlapping and apart
    resets_during_transfer(27, 12, 1'b1);
    resets_during_transfer(45, -30, 1'b0);

    open_ports();
    set_traffic(traffic_random, 60, 0, 100);
    repeat (500) @(negedge clk);
    drain();

    close_ports();
    held_read_sweep();
  endtask

  // both resets low together, released in one instant
  task automatic power_up_reset(int low_cycles, realtime delay, string what);
    @(negedge clk);
    note_core_fall();
    reg_rst_n = 1'b0;
    host_abort = 1'b1;
    reg_req = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #(delay);
    reg_rst_n = 1'b1;
    note_core_release();
    host_abort = 1'b0;
    $display("%s: both resets low for %0d clk cycles, released %.3f ns after a rising clk edge and %.3f ns after a rising reg_clk edge",
             what, low_cycles, $realtime - edge_times[cycle % 64], $realtime - reg_edge_time);
  endtask

  // the power-up abandons a STATUS read that waits for initialization
  task automatic power_up_during_read(int low_cycles, realtime delay, string what);
    bit [31:0] rdata;
    bit done;
    fork
      reg_access(1'b0, reg_status, 32'h0, rdata, done);
      begin
        @(posedge reg_req);
        repeat (20) @(negedge clk);
        power_up_reset(low_cycles, delay, what);
      end
    join
    if (done)
      fail($sformatf("%s: the STATUS read completed through the power-up", what));
  endtask

  // A write owed its second performance after a core reset, then a power-up
  // while the slices initialize. The power-up clears the write, so every
  // register must read its reset value, the ports stay closed until PORT_EN
  // is written, and every slice runs with the reset timings.
  task automatic power_up_with_replay(bit [7:0] address, bit [31:0] data, int offset, int gap, int low_cycles,
                                      realtime delay, bit host_busy, int row);
    bit [31:0] rdata;
    longint ignored;
    ack_timing_t timing;
    string what;
    what = $sformatf("power-up with a write of %08h to %02h owed", data, address);

    // an offset whose reg_ack rises after the fall
    timing = ack_before;
    for (; offset > 0; offset--) begin
      access_with_reset(1'b1, address, data, offset, 9, rdata, ignored, timing);
      if (timing == ack_in_reach || timing == ack_after)
        break;
    end
    $display("%s: rst_n at +%0d, %s", what, offset, ack_words(timing, reg_ack_rise_cycle - reset_fall));
    if (timing != ack_in_reach) begin
      fail($sformatf("%s: no offset of rst_n raised reg_ack in the first three reg_clk edges after the fall", what));
      return;
    end

    wait_until(reset_release + gap);
    if (host_busy)
      power_up_during_read(low_cycles, delay, what);
    else begin
      // idle host inputs that show the same write
      reg_addr = address;
      reg_write = 1'b1;
      reg_wdata = data;
      power_up_reset(low_cycles, delay, what);
    end

    wait_init();
    reg_expect(reg_ctrl, 32'h0, what);
    reg_expect(reg_status, 32'h0000_00FF, what);
    check_timing_registers(default_timing(), what);
    reg_expect(reg_id, id_value, what);
    check_column_spacing(default_timing(), row, what);
    if (address == reg_timing0)
      check_slice_copies(default_timing(), timing_from_word(default_timing(), reg_timing0, data));
  endtask

  // power-ups at the limit of the release order, each over a write owed a
  // replay, with the release swept over the clk cycle
  typedef struct {
    bit [7:0] address;
    bit [31:0] data;
    int offset;         // clk edges before the reg_ack of a write without a reset
    int gap;            // clk cycles after rst_n rises
    int low_cycles;
    realtime delay;     // after a falling clk edge
    bit host_busy;
  } power_up_t;

  task automatic run_power_up_replay();
    timing_t slower;
    timing_t refreshed;
    bit [31:0] spaced;
    bit [31:0] rdata;
    longint span;
    ack_timing_t timing;
    power_up_t cases [$];
    watchdog_cycles = cycle + 30000;
    slower = default_timing();
    slower.rcd = 22;
    slower.rp = 22;
    slower.ras = 44;
    refreshed = default_timing();
    refreshed.refi = 2000;
    spaced = timing_word(longer_column_spacing(), reg_timing1);
    cases.push_back('{reg_timing1, spaced, 1, 0, 40, 0.05, 1'b0});
    cases.push_back('{reg_timing1, spaced, 8, 600, 44, clk_low - 0.01, 1'b1});
    cases.push_back('{reg_timing0, timing_word(slower, reg_timing0), 11, 900, 42, clk_low + 0.01, 1'b0});
    cases.push_back('{reg_refresh, timing_word(refreshed, reg_refresh), 14, 150, 46, clk_low + 0.3, 1'b0});
    cases.push_back('{reg_timing1, spaced, 17, 450, 47, period_ns - 0.01, 1'b1});

    // last, since ports that open on their own fail every cycle
    cases.push_back('{reg_ctrl, 32'h1, 4, 300, 48, 0.3, 1'b1});

    access_with_reset(1'b1, reg_timing1, timing_word(default_timing(), reg_timing1), 0, 0, rdata, span, timing);
    foreach (cases[k])
      power_up_with_replay(cases[k].address, cases[k].data, int'(span) - cases[k].offset, cases[k].gap,
                           cases[k].low_cycles, cases[k].delay, cases[k].host_busy, 120 + k);
  endtask

  // single phases of the runs above, which the bench list leaves out
  task automatic run_phase(string name);
    watchdog_cycles = 80000;
    start_up();
    case (name)
      "held_write": begin
        held_write_sweep();
        acknowledged_write_held();
      end
      "held_read": held_read_sweep();
      "whole_words": begin
        open_ports();
        shared_word_rows();
        late_loads();
      end
      "largest_timings": begin
        largest_timing_traffic(511);
        largest_timing_traffic(300);
      end
      default: ;
    endcase
  endtask

  initial begin
    int seed;
    timing_defaults = default_timing();
    timing_now = timing_defaults;
    set_bond_timing(timing_defaults);
    clear_spacing();
    for (int p = 0; p < 4; p++) begin
      traffic[p] = traffic_idle;
      read_percent[p] = 50;
      gap_percent[p] = 0;
      ready_percent[p] = 100;
      stream_index[p] = 0;
      accepted_total[p] = 0;
      last_accept[p] = 0;
      rsp_seen_valid[p] = 1'b0;
      rsp_seen_tag[p] = '0;
      rsp_seen_data[p] = '0;
      for (int s = 0; s < 8; s++) begin
        sequence_number[p][s] = '0;
        slice_stream[p][s] = 0;
      end
    end
    for (int d = 0; d < 4; d++)
      pass_history[d] = '0;
    void'($value$plusargs("reuse=%d", reuse_percent));
    void'($value$plusargs("window=%d", random_window));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "register_reset": begin
        run_register_reset();
        run_replay_reset(1'b0);
      end
      "both_resets": begin
        run_both_resets();
        run_power_up_replay();
      end
      "registers": run_registers();
      "back_pressure": run_back_pressure();
      "order": run_order();
      "aligned": run_aligned();
      "one_port": run_one_port();
      "uniform": run_uniform();
      "replay_reset": run_replay_reset();
      "held_write", "held_read", "whole_words", "largest_timings": run_phase(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.outstanding() > 0)
      fail($sformatf("%0d requests without a response at the end", model.outstanding()));
    close_refresh_epochs();
    finish_bench();
  end

  // a stopped clock or a hung task
  initial begin
    #5ms;
    fail("simulation time limit");
    finish_bench();
  end

endmodule
