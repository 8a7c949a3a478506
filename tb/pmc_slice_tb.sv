`timescale 1ns / 1ps

module pmc_slice_tb;

  localparam int cmd_activate = 0;
  localparam int cmd_precharge = 1;
  localparam int cmd_read = 2;
  localparam int cmd_write = 3;
  localparam int cmd_refresh = 4;

  localparam bit [4:0] reg_timing0 = 5'h02;
  localparam bit [4:0] reg_timing1 = 5'h03;
  localparam bit [4:0] reg_timing2 = 5'h04;
  localparam bit [4:0] reg_refresh = 5'h05;

  localparam int slots_per_port = 32;

  // the bench stands for the top's registers: a credit returned with a
  // response seen after edge R is spent by the crossbar register at R + 2 at
  // the earliest, and a done seen after edge D is granted from D + 2, because
  // the top takes both into its arrival register first
  localparam int credit_delay = 2;
  localparam int grant_delay = 2;

  // edges from the first low sample of rst_n until the outputs must be quiet
  localparam int reset_reach = 2;
  localparam int reset_cycles = 8;

  localparam int init_quiet = 512;
  localparam int init_gap = 64;
  localparam int init_tail = 512;
  localparam int init_limit = 1300;

  // the schedule of Slice scheduling, section Initialization, in edges from
  // the first edge that samples rst_n high
  localparam int init_precharge_edge = 514;
  localparam int init_refresh_edge = 594;
  localparam int init_done_edge_expected = 1121;

  // Slice scheduling, section Starvation limit and wait bound, at the array
  // from the sample edge (default timings)
  localparam int oldest_bound = 146;
  localparam int oldest_bound_refresh = 370;
  localparam int hammer_bound = 271;
  localparam int hammer_bound_refresh = 495;

  // a refresh of the bank a cycles before the wait begins leaves
  // max(146, 190 - a), because only the rest of its T_RFC is left to run
  localparam int oldest_bound_after_refresh = 190;

  // a refresh of the bank up to this many cycles before the push still holds
  // the hammered bank (the refresh row of the bound's table)
  localparam int refresh_reach = 224;

  // starvation limit at the array: 63 cycles as a miss, the registered
  // readiness and the two command registers, with a few cycles of margin;
  // a request counts as loaded into its window this many edges after it
  // became one of the oldest six of its port
  localparam int window_depth = 6;
  localparam int starve_edges = 70;
  localparam int load_margin = 10;

  localparam int default_tick = 219;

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
  } timing_t;

  typedef struct {
    bit [3:0] bank;
    bit [11:0] row;
    bit [4:0] col;
    bit write;
    bit [127:0] data;
    longint at;
  } stimulus_t;

  typedef struct {
    longint at;
    int code;
    int bank;
    int row;
    int col;
  } command_t;

  typedef struct {
    longint at;
    bit oldest;
    bit last;
  } column_note_t;

  typedef enum int {
    gen_idle,
    gen_random,
    gen_row_hit,
    gen_random_rows,
    gen_aligned,
    gen_hammer,
    gen_bank_stream,
    gen_own_set
  } gen_t;

  class request_c;
    int port;
    longint number;
    longint order;
    bit [7:0] tag;
    bit write;
    bit [3:0] bank;
    bit [11:0] row;
    bit [4:0] col;
    bit [127:0] wdata;
    bit unknown;
    int seq;
    int stamp;
    longint sampled;
    longint burst_at [2];
    int wd_reads [2];
    longint wd1_at;
    longint done_at;
    longint eligible_at;
    longint answered;
    bit shared;

    function new();
      burst_at[0] = -1;
      burst_at[1] = -1;
      wd_reads[0] = 0;
      wd_reads[1] = 0;
      wd1_at = -1;
      done_at = -1;
      eligible_at = -1;
      answered = -1;
      shared = 1'b0;
      port = -1;
      order = -1;
    endfunction

    function string describe();
      return $sformatf("port %0d request %0d (%s bank %0d row %0d column %0d, tag %02h, slot %0d, sampled at %0d)",
                       port, number, write ? "write" : "read", bank, row, col, tag, seq, sampled);
    endfunction
  endclass

  // clock
  real period_ns = 1.111;
  logic clk = 1'b0;
  longint cycle = 0;
  realtime edge_time = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  // slice ports
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic req_valid = 1'b0;
  logic [1:0] req_port = '0;
  logic [3:0] req_bank = '0;
  logic [11:0] req_row = '0;
  logic [4:0] req_col = '0;
  logic [7:0] req_tag = '0;
  logic req_write = 1'b0;
  logic [127:0] req_wdata = '0;
  logic cfg_valid = 1'b0;
  logic ref_tick = 1'b0;
  logic grant_valid = 1'b0;
  logic [1:0] grant_port = '0;
  wire rsp_valid;
  wire [1:0] rsp_port;
  wire [7:0] rsp_tag;
  wire [127:0] rsp_data;
  wire [3:0] done;
  wire init_done;

  pmc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .done(done),
    .init_done(init_done)
  );

  // run state
  string run_names [11] = '{"timings", "load_bypass", "hammer", "refresh", "write_stream", "init", "order", "throughput", "cfg",
                             "shared_word", "refresh_bound"};
  string test_name = "";
  int errors = 0;
  int printed_errors = 0;
  longint watchdog_cycles = 40000;
  event stepped;

  // reset and initialization
  bit in_reset = 1'b1;
  bit initializing = 1'b0;
  bit running = 1'b0;
  longint reset_fall = 1;
  longint reset_rise = -1;
  longint init_done_edge = -1;
  int init_state = 0;
  int init_count = 0;
  bit [15:0] init_banks = '0;
  longint init_last = 0;
  longint init_release_to_precharge = -1;
  longint init_release_to_done = -1;

  // timing
  timing_t timing_now;
  longint timing_written = 0;

  // T_REFI as written to the register; the slice keeps no copy, and the ticks
  // follow tick_period
  int refresh_interval = 3510;

  // traffic
  gen_t generator [4];
  stimulus_t script [4][$];
  int read_percent [4];
  longint generated [4];
  int request_gap_percent = 0;
  bit requests_enabled = 1'b1;
  int last_port = 3;
  int hammer_bank = 3;
  int hammer_row = 100;
  int stream_bank [4];
  int stream_row [4];
  bit [20:0] own_set [4][$];

  // per port bookkeeping since the last reset
  request_c inflight [4][$];
  request_c queue_expect [4][$];
  request_c slot_owner [128];
  int credits [4];
  longint credit_return [4][$];
  longint sent_count [4];
  longint done_count [4];
  longint responded_count [4];
  longint grant_ready [4][$];
  int stamp_next = 0;
  longint first_sample = -1;
  longint tag_count [4];
  longint responses_total [4];

  // grants
  int grant_percent = 100;
  bit grants_enabled = 1'b1;
  int last_grant_port = 3;
  int grant_due_port [$];
  longint grant_due_edge [$];
  longint rob_read_edge [2][128];

  // register writes waiting for the link
  bit [4:0] cfg_address_queue [$];
  bit [31:0] cfg_data_queue [$];

  // oldest request
  request_c oldest = null;
  longint oldest_since = 0;
  bit oldest_measured = 1'b0;
  longint oldest_worst = -1;

  // refresh ticks
  int tick_period = 0;
  longint next_tick = 0;
  int manual_ticks = 0;
  longint ticks_since_release [$];
  longint counted_ticks [$];
  int ambiguous_ticks = 0;
  longint dropped_ticks = 0;
  longint refresh_count = 0;
  int refresh_checked = 0;
  bit [15:0] round_banks = '0;
  bit [15:0] busy_banks = '0;
  bit check_idle_first = 1'b0;
  longint refresh_worst_delay = -1;
  int refresh_f = 147;
  longint last_refresh [16];
  longint refresh_edges [$];
  int refresh_bank_log [$];

  // memory model, keyed by {bank, row, column}: the writes that a read may
  // still return, after a record of the content before them (port -1)
  request_c history [int unsigned][$];
  longint order_next = 0;

  // the write whose data each burst of the array holds, keyed by
  // {bank, row, column, burst}
  request_c array_writer [int unsigned];

  // words that several ports use at once, and their column commands not yet
  // matched to a request, keyed by {bank, row, column, burst, write}
  bit shared_key [int unsigned];
  longint column_pool [int unsigned][$];

  // bank state seen at the array
  bit bank_open_now [16];
  int bank_row_now [16];
  longint bank_open_since [16];
  longint bank_last_read [16];
  longint bank_last_write [16];
  longint last_command_edge = 0;

  // column commands of each bank since its last refresh
  column_note_t bank_columns [16][$];

  // bond array commands
  command_t commands [$];
  bit log_commands = 1'b0;
  longint column_total = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_columns = 0;
  longint window_responses [4];
  longint window_occupancy = 0;

  // errors and the end of a run

  function automatic void fail(string message);
    errors++;
    if (printed_errors < 60) begin
      printed_errors++;
      $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
    end
  endfunction

  function automatic void finish_bench();
    int total;
    total = errors + pmc_bench_pkg::bond_errors + pmc_bench_pkg::ram_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors (%0d bench, %0d bond array, %0d macro)", total, errors,
               pmc_bench_pkg::bond_errors, pmc_bench_pkg::ram_errors);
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

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int unsigned key_of(bit [3:0] bank, bit [11:0] row, bit [4:0] col);
    return {11'b0, bank, row, col};
  endfunction

  function automatic bit [127:0] never_written(bit [3:0] bank, bit [11:0] row, bit [4:0] col);
    bit [31:0] k0;
    bit [31:0] k1;
    k0 = {10'b0, 1'b0, bank, row, col};
    k1 = {10'b0, 1'b1, bank, row, col};
    return {~k1, k1, ~k0, k0};
  endfunction

  function automatic int unsigned burst_key(int unsigned key, int burst);
    return key * 2 + int'(burst != 0);
  endfunction

  function automatic request_c content_record(bit [3:0] bank, bit [11:0] row, bit [4:0] col, bit unknown);
    request_c c;
    bit [127:0] content;
    content = never_written(bank, row, col);
    c = new();
    c.write = 1'b1;
    c.bank = bank;
    c.row = row;
    c.col = col;
    c.wdata = content;
    c.unknown = unknown;
    return c;
  endfunction

  function automatic void ensure_history(bit [3:0] bank, bit [11:0] row, bit [4:0] col);
    int unsigned key;
    key = key_of(bank, row, col);
    if (!history.exists(key) || history[key].size() == 0)
      history[key].push_back(content_record(bank, row, col, 1'b0));
  endfunction

  // Interface manual, section Ordering: requests of one port to one address
  // keep their order, and a request sampled after the response of a write
  // comes after that write
  function automatic bit precedes(request_c first, request_c second);
    if (second.port < 0)
      return 1'b0;
    if (first.port < 0)
      return 1'b1;
    if (first.port == second.port && first.order < second.order)
      return 1'b1;
    return first.answered >= 0 && first.answered < second.sampled;
  endfunction

  // a read returns the whole word of a write whose order with it is free, or
  // of the last write before them
  function automatic bit read_allowed(request_c r, bit [127:0] data, bit describe, output string allowed_text);
    int unsigned key;
    request_c w;
    bit superseded;
    bit allowed;
    key = key_of(r.bank, r.row, r.col);
    allowed = 1'b0;
    allowed_text = "";
    if (!history.exists(key))
      return 1'b0;
    foreach (history[key][i]) begin
      w = history[key][i];
      if ((w.port == r.port && w.order > r.order) || (!describe && !w.unknown && w.wdata != data))
        continue;
      superseded = 1'b0;
      foreach (history[key][j])
        if (!superseded && j != i && precedes(history[key][j], r) && precedes(w, history[key][j]))
          superseded = 1'b1;
      if (superseded)
        continue;
      if (w.unknown || w.wdata == data)
        allowed = 1'b1;
      if (!describe)
        continue;
      if (w.unknown)
        allowed_text = {allowed_text, " unknown"};
      else if (w.port < 0)
        allowed_text = {allowed_text, $sformatf(" %032h (before the writes in flight)", w.wdata)};
      else
        allowed_text = {allowed_text, $sformatf(" %032h (port %0d request %0d)", w.wdata, w.port, w.number)};
    end
    return allowed;
  endfunction

  // A write that was answered, and that every read in flight to its address
  // comes after, replaces every write before it.
  function automatic void prune(int unsigned key);
    request_c reads [$];
    request_c kept [$];
    bit covering [$];
    bit replaced;
    if (!history.exists(key))
      return;
    for (int p = 0; p < 4; p++)
      foreach (inflight[p][i])
        if (!inflight[p][i].write && key_of(inflight[p][i].bank, inflight[p][i].row, inflight[p][i].col) == key)
          reads.push_back(inflight[p][i]);
    foreach (history[key][j]) begin
      covering.push_back(history[key][j].answered >= 0);
      foreach (reads[k])
        if (!precedes(history[key][j], reads[k]))
          covering[j] = 1'b0;
    end
    foreach (history[key][i]) begin
      replaced = 1'b0;
      foreach (history[key][j])
        if (!replaced && j != i && covering[j] && precedes(history[key][i], history[key][j]))
          replaced = 1'b1;
      if (!replaced)
        kept.push_back(history[key][i]);
    end
    history[key] = kept;
  endfunction

  // once both writes whose bursts the array holds have landed whole, they
  // must be one write
  function automatic void check_array_word(request_c w);
    int unsigned key;
    request_c low;
    request_c high;
    key = key_of(w.bank, w.row, w.col);
    if (!array_writer.exists(burst_key(key, 0)) || !array_writer.exists(burst_key(key, 1)))
      return;
    low = array_writer[burst_key(key, 0)];
    high = array_writer[burst_key(key, 1)];
    if (low != high && low.wd_reads[1] > 0 && high.wd_reads[0] > 0)
      fail($sformatf("bank %0d row %0d column %0d holds burst 0 of port %0d request %0d and burst 1 of port %0d request %0d",
                     w.bank, w.row, w.col, low.port, low.number, high.port, high.number));
  endfunction

  function automatic stimulus_t word_request(bit [23:0] address, bit write);
    stimulus_t s;
    s.bank = address[11:8] ^ address[15:12] ^ address[19:16] ^ address[23:20];
    s.row = address[23:12];
    s.col = address[7:3];
    s.write = write;
    s.data = random_word();
    s.at = 0;
    return s;
  endfunction

  function automatic stimulus_t make_stimulus(int bank, int row, int col, bit write, longint at = 0);
    stimulus_t s;
    s.bank = bank[3:0];
    s.row = row[11:0];
    s.col = col[4:0];
    s.write = write;
    s.data = random_word();
    s.at = at;
    return s;
  endfunction

  // timing registers and the values that the bond array checks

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
    return t;
  endfunction

  function automatic bit [31:0] timing_word(timing_t t, bit [4:0] address);
    case (address)
      reg_timing0: return {4'b0, 4'(t.rrd), 1'b0, 7'(t.ras), 2'b0, 6'(t.rp), 2'b0, 6'(t.rcd)};
      reg_timing1: return {4'b0, 4'(t.rtp), 5'b0, 3'(t.ccd), 2'b0, 6'(t.faw), 8'(t.rc)};
      reg_timing2: return {10'b0, 6'(t.wr), 3'b0, 5'(t.cwl), 3'b0, 5'(t.cl)};
      reg_refresh: return {2'b0, 14'(refresh_interval), 7'b0, 9'(t.rfc)};
      default: return 32'b0;
    endcase
  endfunction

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

  // longest spacing that a command issued under t can still impose
  function automatic int longest_spacing(timing_t t);
    int longest;
    longest = max_of(t.rfc, t.rc);
    longest = max_of(longest, t.ras);
    longest = max_of(longest, t.cwl + 1 + t.wr);
    longest = max_of(longest, t.faw);
    longest = max_of(longest, t.cl);
    return longest + 16;
  endfunction

  function automatic string timing_text(timing_t t);
    return $sformatf("T_RCD %0d T_RP %0d T_RAS %0d T_RRD %0d T_RC %0d T_FAW %0d T_CCD %0d T_RTP %0d CL %0d CWL %0d T_WR %0d T_RFC %0d",
                     t.rcd, t.rp, t.ras, t.rrd, t.rc, t.faw, t.ccd, t.rtp, t.cl, t.cwl, t.wr, t.rfc);
  endfunction

  function automatic int pick(int low, int high);
    int roll;
    roll = $urandom_range(9);
    if (roll < 2)
      return low;
    if (roll < 4)
      return high;
    return $urandom_range(high, low);
  endfunction

  function automatic timing_t random_timing();
    timing_t t;
    t.rcd = pick(1, 63);
    t.rp = pick(1, 63);
    t.ras = pick(1, 127);
    t.rrd = pick(1, 15);
    t.rc = pick(1, 255);
    t.faw = pick(1, 63);
    t.ccd = pick(1, 7);
    t.rtp = pick(1, 15);
    t.cl = pick(2, 31);
    t.cwl = pick(2, t.cl);
    t.wr = pick(1, 63);
    t.rfc = pick(1, 511);
    return t;
  endfunction

  // edges and hook logs

  function automatic longint edge_of(realtime at);
    return cycle - longint'((edge_time - at) / period_ns);
  endfunction

  // the edges just after rst_n falls still carry work from before the reset
  function automatic bit in_reset_shadow(longint at);
    return at >= reset_fall && at <= reset_fall + reset_reach + 1;
  endfunction

  function automatic request_c find_column_owner(int bank, int row, int col, int burst);
    request_c best;
    best = null;
    for (int p = 0; p < 4; p++)
      foreach (inflight[p][i])
        if (inflight[p][i].bank == bank && inflight[p][i].row == row && inflight[p][i].col == col
            && inflight[p][i].burst_at[burst] < 0) begin
          if (best == null)
            best = inflight[p][i];
          else if (inflight[p][i].sampled < best.sampled)
            best = inflight[p][i];
        end
    return best;
  endfunction

  // A column command to a word that several ports use cannot be told apart
  // from the commands of the other ports' requests, so it waits in a pool
  // until the write data read (exact, since the macro is read in command
  // order) or the done of a read names its request.
  function automatic int unsigned pool_key(int unsigned key, int burst, bit write);
    return key * 4 + burst * 2 + int'(write);
  endfunction

  function automatic void take_shared_column(longint at, int unsigned key, int burst, bit write, int bank, int row, int col);
    int waiting;
    waiting = 0;
    for (int p = 0; p < 4; p++)
      foreach (inflight[p][i])
        if (inflight[p][i].write == write && key_of(inflight[p][i].bank, inflight[p][i].row, inflight[p][i].col) == key
            && inflight[p][i].burst_at[burst] < 0 && at > inflight[p][i].sampled + 1)
          waiting++;
    if (column_pool[pool_key(key, burst, write)].size() >= waiting)
      fail($sformatf("%s command at edge %0d to bank %0d row %0d column %0d burst %0d matches no request in flight",
                     write ? "write" : "read", at, bank, row, col, burst));
    else
      column_pool[pool_key(key, burst, write)].push_back(at);
  endfunction

  function automatic void settle_shared(request_c r, int burst);
    int unsigned index;
    if (!r.shared || r.burst_at[burst] >= 0)
      return;
    index = pool_key(key_of(r.bank, r.row, r.col), burst, r.write);
    if (column_pool.exists(index) && column_pool[index].size() > 0)
      r.burst_at[burst] = column_pool[index].pop_front();
  endfunction

  // no column command of a bank for a request younger than a miss of that
  // bank that has been in its window for the starvation limit
  function automatic void check_starvation(longint at, request_c owner);
    longint start;
    if (!bank_open_now[owner.bank] || owner.shared)
      return;
    for (int p = 0; p < 4; p++)
      foreach (inflight[p][i]) begin
        request_c r;
        r = inflight[p][i];
        if (r.sampled >= owner.sampled)
          break;
        if (r.bank != owner.bank || r.row == bank_row_now[owner.bank] || r.burst_at[1] >= 0 || r.eligible_at < 0
            || r.shared)
          continue;
        start = max_of(int'(bank_open_since[owner.bank]), int'(r.eligible_at) + load_margin);
        if (at > start + starve_edges) begin
          fail($sformatf("column command at edge %0d for %s while the older %s has been a miss since edge %0d",
                         at, owner.describe(), r.describe(), start));
          return;
        end
      end
  endfunction

  // A command to a shared word counts as the oldest request's, since its
  // request is known only later. Shared requests are left out of the oldest.
  function automatic void note_column(longint at, int bank, request_c owner, int burst);
    column_note_t note;
    request_c first;
    first = null;
    if (owner != null)
      for (int p = 0; p < 4; p++)
        foreach (inflight[p][i])
          if (inflight[p][i].burst_at[1] < 0 && !inflight[p][i].shared) begin
            if (first == null || inflight[p][i].sampled < first.sampled)
              first = inflight[p][i];
            break;
          end
    note.at = at;
    note.oldest = owner == null || owner == first;
    note.last = burst == 1;
    bank_columns[bank].push_back(note);
    if (bank_columns[bank].size() > 256)
      void'(bank_columns[bank].pop_front());
  endfunction

  function automatic void take_column(longint at, int code, int bank, int row, int col6);
    request_c owner;
    int col;
    int burst;
    col = col6 / 2;
    burst = col6 % 2;
    column_total++;
    if (window_start >= 0 && at >= window_start && at < window_end)
      window_columns++;
    if (code == cmd_read)
      bank_last_read[bank] = at;
    else
      bank_last_write[bank] = at;
    if (shared_key.exists(key_of(bank, row, col))) begin
      note_column(at, bank, null, burst);
      take_shared_column(at, key_of(bank, row, col), burst, code == cmd_write, bank, row, col);
      return;
    end
    owner = find_column_owner(bank, row, col, burst);
    if (owner == null) begin
      fail($sformatf("%s command at edge %0d to bank %0d row %0d column %0d burst %0d matches no request in flight",
                     code == cmd_read ? "read" : "write", at, bank, row, col, burst));
      return;
    end
    if (owner.write != (code == cmd_write))
      fail($sformatf("%s command at edge %0d for %s", code == cmd_read ? "read" : "write", at, owner.describe()));
    if (at <= owner.sampled + 1)
      fail($sformatf("column command at edge %0d before %s reached its queue", at, owner.describe()));
    note_column(at, bank, owner, burst);
    owner.burst_at[burst] = at;
    if (burst == 0 || owner.burst_at[0] < 0)
      check_starvation(at, owner);
  endfunction

  // spacing from a precharge to the next activate of the bank
  function automatic int precharge_spacing(timing_t t);
    return max_of(t.rp, t.rc - t.ras);
  endfunction

  // F of the Interface manual, section Refresh
  function automatic int refresh_allowance(timing_t t);
    return max_of(t.rfc, request_span(t) + precharge_spacing(t)) + 3;
  endfunction

  // activate to the precharge after one request, with two commands ranked
  // above its bursts
  function automatic int request_span(timing_t t);
    return max_of(t.ras, t.rcd + t.ccd + 2 + max_of(t.rtp, t.cwl + 1 + t.wr));
  endfunction

  // smallest supported T_REFI, Interface manual, section Refresh: a round of
  // 16 ticks leaves every bank a request besides its refresh
  function automatic int smallest_refresh_interval(timing_t t);
    return 16 * ((t.rfc + max_of(t.rrd, t.faw) + request_span(t) + precharge_spacing(t) + 64 + 15) / 16);
  endfunction

  // Slice scheduling, section Starvation limit and wait bound, with the
  // programmed values: an oldest entry without and with a refresh of its
  // bank, and from them the push to the last burst, or -1 where refresh
  // leaves no bound
  function automatic int oldest_wait(timing_t t);
    int miss;
    miss = max_of(t.ras, 63 + 1 + max_of(t.cwl + 1 + t.wr, t.rtp)) + 3;
    return 5 + miss + precharge_spacing(t) + t.faw + 1 + t.rcd + t.ccd + 3 + 4;
  endfunction

  function automatic int oldest_wait_refresh(timing_t t);
    int recovery;
    recovery = max_of(t.ras, max_of(t.cwl + 1 + t.wr, t.rtp));
    return recovery + precharge_spacing(t) + t.rfc + t.faw + t.rcd + t.ccd + 3 + 2;
  endfunction

  function automatic longint push_to_last_burst(timing_t t, int interval);
    longint round;
    longint plain;
    longint refreshed;
    round = 16 * (interval / 16);
    plain = oldest_wait(t);
    refreshed = oldest_wait_refresh(t);
    if (refreshed >= round)
      return -1;
    return ((128 * (plain + refreshed) + refreshed) * round + round - refreshed - 1) / (round - refreshed);
  endfunction

  // a refresh owed by a tick sampled at edge s is decided from the cycle after
  // s + 1 and reaches the array two edges after its decision, so the bound of
  // T + F reads T + F + 3 at the array; timings with F of T or more are
  // outside the bound
  function automatic void owed_refresh_check();
    longint limit;
    if (!running || tick_period <= 0 || refresh_f >= tick_period)
      return;
    limit = longint'(tick_period) + refresh_f + 3;
    while (refresh_checked < counted_ticks.size() && counted_ticks[refresh_checked] + limit <= cycle) begin
      if (refresh_count < refresh_checked + 1)
        fail($sformatf("refresh owed by the tick sampled at edge %0d not issued after %0d cycles (%0d issued for %0d ticks)",
                       counted_ticks[refresh_checked], cycle - counted_ticks[refresh_checked], refresh_count, refresh_checked + 1));
      refresh_checked++;
    end
  endfunction

  function automatic void take_refresh(longint at, int bank);
    longint delay;
    refresh_count++;
    refresh_edges.push_back(at);
    refresh_bank_log.push_back(bank);
    if (refresh_count > longint'(counted_ticks.size() + ambiguous_ticks))
      fail($sformatf("refresh of bank %0d at edge %0d is number %0d after init_done, for %0d ticks (%0d dropped before init_done)",
                     bank, at, refresh_count, counted_ticks.size(), dropped_ticks));
    else if (refresh_count <= counted_ticks.size()) begin
      delay = at - counted_ticks[refresh_count - 1];
      if (delay > refresh_worst_delay)
        refresh_worst_delay = delay;
    end
    if ((refresh_count - 1) % 16 == 0)
      round_banks = '0;
    if (round_banks[bank])
      fail($sformatf("bank %0d refreshed twice in round %0d (edge %0d)", bank, (refresh_count - 1) / 16, at));
    if (check_idle_first && busy_banks[bank])
      for (int b = 0; b < 16; b++)
        if (!busy_banks[b] && !round_banks[b] && b != bank) begin
          fail($sformatf("busy bank %0d refreshed at edge %0d while idle bank %0d is still owed in round %0d",
                         bank, at, b, (refresh_count - 1) / 16));
          break;
        end
    round_banks[bank] = 1'b1;
    last_refresh[bank] = at;

    // Once the next tick made this refresh overdue, its bank takes column
    // commands only of the oldest request, until a last burst issues there.
    // The tick reaches the ready registers three edges after its sample edge
    // and the array two edges later. With two refreshes overdue, targets are
    // not refreshed in the order chosen, so the bank is known only while one
    // is overdue.
    if (ambiguous_ticks == 0 && refresh_count < counted_ticks.size() && at > counted_ticks[refresh_count] + 8
        && (refresh_count + 1 >= counted_ticks.size() || counted_ticks[refresh_count + 1] + 2 >= at)) begin
      bit spent;
      spent = 1'b0;
      foreach (bank_columns[bank][i])
        if (bank_columns[bank][i].at >= counted_ticks[refresh_count] + 8) begin
          if (spent || !bank_columns[bank][i].oldest) begin
            fail($sformatf("column command of bank %0d at edge %0d while its refresh was overdue from the tick sampled at edge %0d",
                           bank, bank_columns[bank][i].at, counted_ticks[refresh_count]));
            break;
          end
          spent = bank_columns[bank][i].last;
        end
    end
    bank_columns[bank].delete();
  endfunction

  function automatic void take_init_command(longint at, int code, int bank);
    case (init_state)
      0: begin
        if (code != cmd_precharge)
          fail($sformatf("command %0d to bank %0d at edge %0d before the initialization precharges", code, bank, at));
        else if (at < reset_rise + init_quiet)
          fail($sformatf("first initialization precharge %0d edges after reset, at least %0d required", at - reset_rise, init_quiet));
        else if (at != reset_rise + init_precharge_edge)
          fail($sformatf("first initialization precharge %0d edges after reset, scheduled at %0d", at - reset_rise, init_precharge_edge));
        if (code == cmd_precharge && bank != 0)
          fail($sformatf("first initialization precharge to bank %0d", bank));
        init_release_to_precharge = at - reset_rise;
        init_state = 1;
        init_count = 1;
        init_banks = 16'(1) << bank;
        init_last = at;
      end
      1: begin
        if (code != cmd_precharge || at != init_last + 1 || init_banks[bank])
          fail($sformatf("initialization precharge %0d broken by command %0d to bank %0d at edge %0d", init_count, code, bank, at));
        else if (bank != init_count)
          fail($sformatf("initialization precharge %0d to bank %0d", init_count, bank));
        init_banks[bank] = 1'b1;
        init_count++;
        init_last = at;
        if (init_count == 16)
          init_state = 2;
      end
      2: begin
        if (code != cmd_refresh || at < init_last + init_gap + 1)
          fail($sformatf("command %0d at edge %0d, %0d edges after the last initialization precharge", code, at, at - init_last));
        else if (at != reset_rise + init_refresh_edge || bank != 0)
          fail($sformatf("first initialization refresh to bank %0d %0d edges after reset, scheduled for bank 0 at %0d",
                         bank, at - reset_rise, init_refresh_edge));
        init_state = 3;
        init_count = 1;
        init_banks = 16'(1) << bank;
        init_last = at;
      end
      3: begin
        if (code != cmd_refresh || at != init_last + 1 || init_banks[bank])
          fail($sformatf("initialization refresh %0d broken by command %0d to bank %0d at edge %0d", init_count, code, bank, at));
        else if (bank != init_count)
          fail($sformatf("initialization refresh %0d to bank %0d", init_count, bank));
        init_banks[bank] = 1'b1;
        init_count++;
        init_last = at;
        if (init_count == 16)
          init_state = 4;
      end
      default:
        fail($sformatf("command %0d to bank %0d at edge %0d after the initialization refreshes and before init_done", code, bank, at));
    endcase
  endfunction

  function automatic void take_command(longint at, int code, int bank, int row, int col6);
    command_t entry;
    if (log_commands) begin
      entry.at = at;
      entry.code = code;
      entry.bank = bank;
      entry.row = row;
      entry.col = col6;
      commands.push_back(entry);
    end

    last_command_edge = at;
    case (code)
      cmd_activate: begin
        bank_open_now[bank] = 1'b1;
        bank_row_now[bank] = row;
        bank_open_since[bank] = at;
      end
      cmd_precharge, cmd_refresh: bank_open_now[bank] = 1'b0;
      default: ;
    endcase

    if (in_reset_shadow(at))
      return;
    if (in_reset) begin
      fail($sformatf("command %0d at edge %0d while rst_n is low", code, at));
      return;
    end
    if (initializing) begin
      take_init_command(at, code, bank);
      return;
    end

    if (at <= init_last + init_tail)
      fail($sformatf("command %0d at edge %0d, %0d edges after the last initialization refresh", code, at, at - init_last));
    case (code)
      cmd_read, cmd_write: take_column(at, code, bank, row, col6);
      cmd_refresh: take_refresh(at, bank);
      default: ;
    endcase
  endfunction

  function automatic int port_of_path(string path, string stem);
    for (int p = 0; p < 4; p++)
      if (contains(path, $sformatf("%s%0d", stem, p)))
        return p;
    return -1;
  endfunction

  function automatic void take_queue_write(longint at, int port, int address, logic [63:0] word);
    request_c r;
    if (in_reset_shadow(at) || in_reset)
      return;
    if (queue_expect[port].size() == 0) begin
      fail($sformatf("queue %0d written at edge %0d (address %0d) with no request sent", port, at, address));
      return;
    end
    r = queue_expect[port].pop_front();
    if (at != r.sampled + 1)
      fail($sformatf("queue %0d written at edge %0d for %s, expected at edge %0d", port, at, r.describe(), r.sampled + 1));
    if (address != r.seq)
      fail($sformatf("queue %0d written at address %0d for %s", port, address, r.describe()));
    if (word[3:0] !== r.bank || word[15:4] !== r.row || word[20:16] !== r.col || word[28:21] !== r.tag || word[29] !== r.write)
      fail($sformatf("queue %0d entry %012h does not hold %s", port, word[45:0], r.describe()));
    if (word[45:30] !== 16'(r.stamp))
      fail($sformatf("queue %0d entry of %s has stamp %0d, expected %0d", port, r.describe(), word[45:30], r.stamp));
  endfunction

  function automatic void take_ram_read(longint at, string path, int address, logic [63:0] data);
    request_c r;
    int burst;
    if (in_reset_shadow(at) || in_reset)
      return;
    if (contains(path, "u_rob0") || contains(path, "u_rob1")) begin
      burst = contains(path, "u_rob1") ? 1 : 0;
      rob_read_edge[burst][address] = at;
      return;
    end
    if (!contains(path, "u_wd0") && !contains(path, "u_wd1"))
      return;
    burst = contains(path, "u_wd1") ? 1 : 0;
    r = slot_owner[address];
    if (r == null) begin
      fail($sformatf("wd%0d read at edge %0d of slot %0d, which holds no request", burst, at, address));
      return;
    end
    if (!r.write) begin
      fail($sformatf("wd%0d read at edge %0d of slot %0d, which holds %s", burst, at, address, r.describe()));
      return;
    end
    settle_shared(r, burst);
    r.wd_reads[burst]++;
    if (r.wd_reads[burst] > 1)
      fail($sformatf("wd%0d read %0d times for %s", burst, r.wd_reads[burst], r.describe()));
    if (r.burst_at[burst] < 0)
      fail($sformatf("wd%0d read at edge %0d before the write command of burst %0d of %s", burst, at, burst, r.describe()));
    if (data !== (burst == 1 ? r.wdata[127:64] : r.wdata[63:0]))
      fail($sformatf("wd%0d read at edge %0d gives %016h for %s, written %016h", burst, at, data, r.describe(),
                     burst == 1 ? r.wdata[127:64] : r.wdata[63:0]));
    if (burst == 1)
      r.wd1_at = at;
    array_writer[burst_key(key_of(r.bank, r.row, r.col), burst)] = r;
    check_array_word(r);
  endfunction

  // the array and the macros act on the rising edges of clk
  function automatic void check_rising(realtime at, string path);
    real phase;
    phase = (edge_time - at) / period_ns;
    if (phase - $floor(phase + 0.5) > 0.01 || phase - $floor(phase + 0.5) < -0.01)
      fail($sformatf("%s acted %0.3f ns after a rising edge of clk", path, (at - edge_time) + $floor(phase + 0.5) * period_ns));
  endfunction

  function automatic void drain_hooks();
    pmc_bench_pkg::bond_event_t bond;
    pmc_bench_pkg::ram_event_t ram;
    int port;
    while (pmc_bench_pkg::bond_commands.size() > 0) begin
      bond = pmc_bench_pkg::bond_commands.pop_front();
      check_rising(bond.at, bond.path);
      take_command(edge_of(bond.at), bond.code, bond.bank, bond.row, bond.col);
    end
    while (pmc_bench_pkg::queue_writes.size() > 0) begin
      ram = pmc_bench_pkg::queue_writes.pop_front();
      check_rising(ram.at, ram.path);
      port = port_of_path(ram.path, "u_queue");
      if (port < 0)
        fail($sformatf("queue write from unknown macro %s", ram.path));
      else
        take_queue_write(edge_of(ram.at), port, ram.address, ram.data);
    end
    while (pmc_bench_pkg::ram_reads.size() > 0) begin
      ram = pmc_bench_pkg::ram_reads.pop_front();
      check_rising(ram.at, ram.path);
      take_ram_read(edge_of(ram.at), ram.path, ram.address, ram.data);
    end
  endfunction

  // the oldest request that has not issued its last burst must issue it within
  // the bound of Slice scheduling, counted from the later of its sample edge
  // and the last burst of the request that was oldest before
  function automatic bit timing_is_default();
    timing_t d;
    d = default_timing();
    return timing_now == d && pmc_bench_pkg::t_rp == d.rp && pmc_bench_pkg::t_rfc == d.rfc;
  endfunction

  function automatic request_c find_oldest();
    request_c best;
    best = null;
    for (int p = 0; p < 4; p++)
      foreach (inflight[p][i])
        if (inflight[p][i].burst_at[1] < 0) begin
          if (best == null)
            best = inflight[p][i];
          else if (inflight[p][i].sampled < best.sampled)
            best = inflight[p][i];
          break;
        end
    return best;
  endfunction

  // An edge without a command means that nothing was ready, so every open
  // bank that no request uses and whose precharge timers have run out must
  // have been precharged there. A request that left still counts for a cycle.
  function automatic void check_idle_banks();
    longint allowed;
    bit used;
    if (!running || last_command_edge == cycle || cycle < timing_written + 600)
      return;
    for (int b = 0; b < 16; b++) begin
      if (!bank_open_now[b])
        continue;
      allowed = bank_open_since[b] + timing_now.ras;
      allowed = max_of(int'(allowed), int'(bank_last_read[b]) + timing_now.rtp);
      allowed = max_of(int'(allowed), int'(bank_last_write[b]) + timing_now.cwl + 1 + timing_now.wr);
      allowed = max_of(int'(allowed), max_of(int'(bank_last_read[b]), int'(bank_last_write[b])) + 4);
      if (cycle < allowed + 3)
        continue;
      used = 1'b0;
      for (int p = 0; p < 4 && !used; p++)
        foreach (inflight[p][i])
          if (inflight[p][i].bank == b && inflight[p][i].burst_at[1] < 0) begin
            used = 1'b1;
            break;
          end
      if (!used)
        fail($sformatf("bank %0d open and unused at edge %0d, which took no command, %0d edges after its precharge was allowed",
                       b, cycle, cycle - allowed));
    end
  endfunction

  // the window holds the oldest six requests of a port that have not issued
  // their last burst
  function automatic void mark_eligible();
    int waiting;
    for (int p = 0; p < 4; p++) begin
      waiting = 0;
      foreach (inflight[p][i]) begin
        if (waiting >= window_depth)
          break;
        if (inflight[p][i].eligible_at < 0 && inflight[p][i].sampled <= cycle)
          inflight[p][i].eligible_at = cycle;
        if (inflight[p][i].burst_at[1] < 0)
          waiting++;
      end
    end
  endfunction

  function automatic void track_oldest();
    longint waited;
    int limit;
    if (!running) begin
      oldest = null;
      return;
    end
    if (oldest != null) begin
      if (oldest.burst_at[1] >= 0) begin
        waited = oldest.burst_at[1] - oldest_since;
        if (last_refresh[oldest.bank] > oldest_since)
          limit = oldest_bound_refresh;
        else
          limit = max_of(oldest_bound, oldest_bound_after_refresh - int'(oldest_since - last_refresh[oldest.bank]));
        if (oldest_measured) begin
          if (waited > oldest_worst)
            oldest_worst = waited;
          if (waited > limit)
            fail($sformatf("%s waited %0d cycles as the oldest request for its last burst, bound %0d", oldest.describe(), waited, limit));
        end
        oldest = null;
      end
      else if (oldest_measured && cycle - oldest_since == oldest_bound_refresh + 1)
        fail($sformatf("%s has waited %0d cycles as the oldest request without its last burst", oldest.describe(), cycle - oldest_since));
    end
    if (oldest == null) begin
      oldest = find_oldest();
      if (oldest != null) begin
        oldest_since = oldest.sampled > cycle ? oldest.sampled : cycle;
        oldest_measured = timing_is_default() && shared_key.size() == 0;
      end
    end
  endfunction

  // outputs

  function automatic void take_init_done();
    longint first_counted;
    initializing = 1'b0;
    running = 1'b1;
    init_done_edge = cycle;
    init_release_to_done = cycle - reset_rise;
    if (init_state != 4)
      fail($sformatf("init_done at edge %0d before the initialization sequence ended (step %0d, %0d commands)", cycle, init_state, init_count));
    else if (cycle < init_last + init_tail)
      fail($sformatf("init_done at edge %0d, %0d edges after the last initialization refresh", cycle, cycle - init_last));
    else if (cycle != reset_rise + init_done_edge_expected)
      fail($sformatf("init_done %0d edges after reset, scheduled at %0d", cycle - reset_rise, init_done_edge_expected));
    if (cycle - reset_rise > init_limit)
      fail($sformatf("init_done %0d edges after reset", cycle - reset_rise));

    // ticks sampled up to three edges before init_done may count or not
    counted_ticks.delete();
    ambiguous_ticks = 0;
    dropped_ticks = 0;
    foreach (ticks_since_release[i])
      if (ticks_since_release[i] <= cycle - 4)
        dropped_ticks++;
      else
        ambiguous_ticks++;
    refresh_count = 0;
    refresh_checked = 0;
    round_banks = '0;
    for (int b = 0; b < 16; b++)
      last_refresh[b] = init_last;
  endfunction

  function automatic bit outputs_quiet_required();
    if (in_reset)
      return cycle >= reset_fall + reset_reach;
    return initializing;
  endfunction

  function automatic void check_data(request_c r, bit [127:0] data);
    string allowed_text;
    if (r.write) begin
      if (data !== '0)
        fail($sformatf("write response with data %032h for %s", data, r.describe()));
    end
    else if (!read_allowed(r, data, 1'b0, allowed_text)) begin
      void'(read_allowed(r, data, 1'b1, allowed_text));
      fail($sformatf("read data %032h for %s, allowed%s", data, r.describe(), allowed_text));
    end
  endfunction

  function automatic void take_response();
    bit due;
    int p;
    request_c r;
    longint granted;
    due = grant_due_edge.size() > 0 && grant_due_edge[0] == cycle;
    if (!due) begin
      if (rsp_valid !== 1'b0)
        fail($sformatf("rsp_valid for port %0d tag %02h without a grant sampled two edges before", rsp_port, rsp_tag));
      return;
    end
    p = grant_due_port.pop_front();
    granted = grant_due_edge.pop_front() - 2;
    if (rsp_valid !== 1'b1) begin
      fail($sformatf("no response at edge %0d for the grant of port %0d sampled at edge %0d", cycle, p, granted));
      return;
    end
    if (rsp_port !== 2'(p))
      fail($sformatf("response for port %0d answers a grant of port %0d", rsp_port, p));
    if (inflight[p].size() == 0) begin
      fail($sformatf("response for port %0d with nothing in flight", p));
      return;
    end
    r = inflight[p].pop_front();
    responded_count[p]++;
    responses_total[p]++;
    if (window_start >= 0 && cycle >= window_start && cycle < window_end)
      window_responses[p]++;
    if (rsp_tag !== r.tag)
      fail($sformatf("response tag %02h, expected %s", rsp_tag, r.describe()));
    check_data(r, rsp_data);
    if (r.write)
      r.answered = cycle;
    prune(key_of(r.bank, r.row, r.col));
    if (!r.write && (rob_read_edge[0][p * 32 + r.seq] != granted + 1 || rob_read_edge[1][p * 32 + r.seq] != granted + 1))
      fail($sformatf("reorder buffer of %s read at edges %0d and %0d, expected %0d", r.describe(),
                     rob_read_edge[0][p * 32 + r.seq], rob_read_edge[1][p * 32 + r.seq], granted + 1));
    if (slot_owner[p * 32 + r.seq] == r)
      slot_owner[p * 32 + r.seq] = null;
    credit_return[p].push_back(cycle + credit_delay);
  endfunction

  function automatic void take_done(int p);
    request_c r;
    longint index;
    index = done_count[p] - responded_count[p];
    if (index >= inflight[p].size()) begin
      fail($sformatf("done[%0d] at edge %0d with no request waiting for it", p, cycle));
      return;
    end
    r = inflight[p][index];
    if (!r.write) begin
      settle_shared(r, 0);
      settle_shared(r, 1);
    end
    done_count[p]++;
    r.done_at = cycle;
    if (r.write) begin
      if (r.burst_at[0] < 0 || r.burst_at[1] < 0)
        fail($sformatf("done for %s before both write commands", r.describe()));
      else if (r.wd1_at < 0 || r.wd1_at >= cycle)
        fail($sformatf("done for %s at edge %0d before its burst 1 data was read from wd1 (read at %0d)", r.describe(), cycle, r.wd1_at));
    end
    else if (r.burst_at[0] < 0 || r.burst_at[1] < 0)
      fail($sformatf("done for %s before both read commands", r.describe()));
    else if (cycle < max_of(int'(r.burst_at[0]), int'(r.burst_at[1])) + timing_now.cl)
      fail($sformatf("done for %s at edge %0d, before its data returned", r.describe(), cycle));
    grant_ready[p].push_back(cycle + grant_delay);
  endfunction

  function automatic void check_outputs();
    if (in_reset && cycle >= reset_fall + reset_reach && init_done !== 1'b0)
      fail("init_done high while rst_n is low");
    if (initializing && init_done === 1'b1)
      take_init_done();
    else if (running && init_done !== 1'b1)
      fail("init_done fell without a reset");

    if (outputs_quiet_required()) begin
      if (done !== 4'b0)
        fail($sformatf("done %b in reset or initialization", done));
      if (rsp_valid !== 1'b0)
        fail("rsp_valid in reset or initialization");
      return;
    end
    if (!running)
      return;

    for (int p = 0; p < 4; p++)
      if (done[p] === 1'b1)
        take_done(p);
    take_response();
  endfunction

  // traffic

  function automatic stimulus_t generate_request(int p);
    stimulus_t s;
    longint i;
    int pick_index;
    i = generated[p];
    generated[p]++;
    s.write = $urandom_range(99) >= read_percent[p];
    s.data = random_word();
    s.at = 0;
    case (generator[p])
      gen_random: begin
        s.bank = 4'($urandom_range(15));
        s.row = 12'($urandom_range(3));
        s.col = {3'($urandom_range(7)), 2'(p)};
      end
      gen_row_hit: begin
        s.bank = 4'(4 * p + int'((i / 32) % 4));
        s.row = 12'(16 + p);
        s.col = 5'(i % 32);
      end
      gen_random_rows: begin
        s.bank = 4'($urandom_range(15));
        s.row = 12'($urandom_range(4095));
        s.col = {3'($urandom_range(7)), 2'(p)};
      end
      gen_aligned: begin
        s = word_request(24'(longint'(p) * 4096 + 8 * (i % 512)), 1'b0);
      end
      gen_hammer: begin
        s.bank = 4'(hammer_bank);
        s.row = 12'(hammer_row);
        s.col = {3'(i % 8), 2'(p)};
      end
      gen_bank_stream: begin
        s.bank = 4'(stream_bank[p]);
        s.row = 12'(stream_row[p]);
        s.col = 5'(i % 32);
      end
      gen_own_set: begin
        pick_index = $urandom_range(own_set[p].size() - 1);
        s.bank = own_set[p][pick_index][20:17];
        s.row = own_set[p][pick_index][16:5];
        s.col = own_set[p][pick_index][4:0];
      end
      default: begin
        s.bank = '0;
        s.row = '0;
        s.col = '0;
      end
    endcase
    return s;
  endfunction

  function automatic void send_request(int p, stimulus_t s);
    request_c r;
    int unsigned key;
    r = new();
    r.port = p;
    r.number = sent_count[p];
    r.order = order_next;
    r.seq = int'(sent_count[p] % slots_per_port);
    r.tag = 8'(tag_count[p]);
    r.shared = shared_key.exists(key_of(s.bank, s.row, s.col));
    r.write = s.write;
    r.bank = s.bank;
    r.row = s.row;
    r.col = s.col;
    r.sampled = cycle + 1;
    r.stamp = stamp_next;
    if (first_sample < 0)
      first_sample = r.sampled;
    key = key_of(s.bank, s.row, s.col);
    ensure_history(s.bank, s.row, s.col);
    r.wdata = s.write ? s.data : '0;
    if (s.write)
      history[key].push_back(r);
    if (slot_owner[p * 32 + r.seq] != null)
      fail($sformatf("bench sends into slot %0d of port %0d, still held by %s", r.seq, p, slot_owner[p * 32 + r.seq].describe()));
    slot_owner[p * 32 + r.seq] = r;
    inflight[p].push_back(r);
    queue_expect[p].push_back(r);
    credits[p]--;
    sent_count[p]++;
    tag_count[p]++;
    order_next++;
    stamp_next = (stamp_next + 1) % 65536;

    req_valid = 1'b1;
    req_port = 2'(p);
    req_bank = s.bank;
    req_row = s.row;
    req_col = s.col;
    req_tag = r.tag;
    req_write = s.write;
    req_wdata = s.write ? s.data : random_word();
  endfunction

  function automatic void drive_idle_fields();
    req_valid = 1'b0;
    req_port = 2'($urandom());
    req_bank = 4'($urandom());
    req_row = 12'($urandom());
    req_col = 5'($urandom());
    req_tag = 8'($urandom());
    req_write = 1'($urandom());
    req_wdata = random_word();
    cfg_valid = 1'b0;
    ref_tick = 1'b0;
    grant_valid = 1'b0;
    grant_port = 2'($urandom());
  endfunction

  function automatic void drive();
    int p;
    bit sent;
    drive_idle_fields();
    for (int q = 0; q < 4; q++)
      while (credit_return[q].size() > 0 && credit_return[q][0] <= cycle) begin
        void'(credit_return[q].pop_front());
        credits[q]++;
      end
    if (in_reset)
      return;

    // refresh ticks run through initialization, where the slice drops them
    if ((tick_period > 0 && cycle >= next_tick) || manual_ticks > 0) begin
      if (tick_period > 0 && cycle >= next_tick)
        next_tick += tick_period;
      else
        manual_ticks--;
      ref_tick = 1'b1;
      if (initializing)
        ticks_since_release.push_back(cycle + 1);
      else
        counted_ticks.push_back(cycle + 1);
    end
    if (!running)
      return;

    // one grant a cycle, for a response announced and not yet granted
    if (grants_enabled && $urandom_range(99) < grant_percent)
      for (int k = 1; k <= 4; k++) begin
        p = (last_grant_port + k) % 4;
        if (grant_ready[p].size() > 0 && grant_ready[p][0] <= cycle) begin
          void'(grant_ready[p].pop_front());
          grant_valid = 1'b1;
          grant_port = 2'(p);
          grant_due_port.push_back(p);
          grant_due_edge.push_back(cycle + 3);
          last_grant_port = p;
          break;
        end
      end

    // a register write takes the request fields
    if (cfg_address_queue.size() > 0) begin
      cfg_valid = 1'b1;
      req_col = cfg_address_queue.pop_front();
      req_wdata[31:0] = cfg_data_queue.pop_front();
      return;
    end

    if (!requests_enabled)
      return;
    for (int q = 0; q < 4; q++)
      if (generator[q] != gen_idle && script[q].size() < 2)
        script[q].push_back(generate_request(q));
    if (request_gap_percent > 0 && $urandom_range(99) < request_gap_percent)
      return;
    sent = 1'b0;
    for (int k = 1; k <= 4 && !sent; k++) begin
      p = (last_port + k) % 4;
      if (script[p].size() > 0 && script[p][0].at <= cycle && credits[p] > 0) begin
        send_request(p, script[p].pop_front());
        last_port = p;
        sent = 1'b1;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
      finish_bench();
    end
    drain_hooks();
    check_outputs();
    check_idle_banks();
    mark_eligible();
    track_oldest();
    owed_refresh_check();
    if (window_start >= 0 && cycle >= window_start && cycle < window_end)
      for (int p = 0; p < 4; p++)
        window_occupancy += inflight[p].size();
    drive();
    -> stepped;
  end

  // sequencing

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(stepped);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += inflight[p].size() + script[p].size();
    return total + cfg_address_queue.size();
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < 4; p++)
      generator[p] = gen_idle;
  endfunction

  function automatic void set_traffic(gen_t mode, int reads);
    for (int p = 0; p < 4; p++) begin
      generator[p] = mode;
      read_percent[p] = reads;
    end
  endfunction

  task automatic drain(int limit = 3000);
    longint deadline;
    stop_traffic();
    deadline = cycle + limit;
    while (cycle < deadline && outstanding() > 0)
      @(stepped);
    if (outstanding() > 0) begin
      fail($sformatf("%0d requests still without a response %0d cycles after the traffic stopped", outstanding(), limit));
      for (int p = 0; p < 4; p++)
        if (inflight[p].size() > 0)
          fail($sformatf("oldest stuck: %s, done %0d, bursts at %0d and %0d", inflight[p][0].describe(),
                         inflight[p][0].done_at, inflight[p][0].burst_at[0], inflight[p][0].burst_at[1]));
      for (int p = 0; p < 4; p++) begin
        inflight[p].delete();
        script[p].delete();
      end
    end
  endtask

  function automatic void push(int p, int bank, int row, int col, bit write, longint at = 0);
    script[p].push_back(make_stimulus(bank, row, col, write, at));
  endfunction

  function automatic void clear_port_state();
    // an address with a write in flight holds unknown data until written again
    for (int p = 0; p < 4; p++)
      foreach (inflight[p][i])
        if (inflight[p][i].write) begin
          int unsigned key;
          key = key_of(inflight[p][i].bank, inflight[p][i].row, inflight[p][i].col);
          history[key].delete();
          history[key].push_back(content_record(inflight[p][i].bank, inflight[p][i].row, inflight[p][i].col, 1'b1));
          array_writer.delete(burst_key(key, 0));
          array_writer.delete(burst_key(key, 1));
        end
    for (int p = 0; p < 4; p++) begin
      inflight[p].delete();
      queue_expect[p].delete();
      credit_return[p].delete();
      grant_ready[p].delete();
      credits[p] = slots_per_port;
      sent_count[p] = 0;
      done_count[p] = 0;
      responded_count[p] = 0;
    end
    for (int s = 0; s < 128; s++) begin
      slot_owner[s] = null;
      rob_read_edge[0][s] = -1;
      rob_read_edge[1][s] = -1;
    end
    grant_due_port.delete();
    grant_due_edge.delete();
    column_pool.delete();
    oldest = null;
    first_sample = -1;
    cfg_address_queue.delete();
    cfg_data_queue.delete();
    stamp_next = 0;
  endfunction

  task automatic assert_reset();
    rst_n = 1'b0;
    reset_fall = cycle + 1;
    in_reset = 1'b1;
    running = 1'b0;
    initializing = 1'b0;
    clear_port_state();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    reset_rise = cycle + 1;
    in_reset = 1'b0;
    initializing = 1'b1;
    init_state = 0;
    init_count = 0;
    ticks_since_release.delete();
    counted_ticks.delete();
  endtask

  task automatic wait_init();
    longint deadline;
    deadline = cycle + init_limit + 50;
    while (!running && cycle < deadline)
      @(stepped);
    if (!running) begin
      fail($sformatf("init_done not seen %0d cycles after reset (initialization step %0d)", init_limit + 50, init_state));
      finish_bench();
    end
  endtask

  // rst_n low for length edges; the slice copies of the timing registers
  // return to their defaults, and the package follows once the commands of
  // before the reset have left
  task automatic reset_slice(int length = reset_cycles, bit wait_for_init = 1'b1);
    assert_reset();
    wait_cycles(4);
    timing_now = default_timing();
    set_bond_timing(timing_now);
    refresh_f = refresh_allowance(timing_now);
    wait_cycles(length - 4);
    release_reset();
    if (wait_for_init)
      wait_init();
  endtask

  task automatic start_up();
    for (int p = 0; p < 4; p++) begin
      generator[p] = gen_idle;
      read_percent[p] = 50;
      generated[p] = 0;
      tag_count[p] = 0;
      responses_total[p] = 0;
      window_responses[p] = 0;
      stream_bank[p] = p;
      stream_row[p] = 40 + p;
    end
    clear_port_state();
    timing_now = default_timing();
    set_bond_timing(timing_now);
    reset_fall = 1;
    wait_cycles(4);
    pmc_bench_pkg::reset_done = 1'b1;
    wait_cycles(reset_cycles);
    release_reset();
    wait_init();
  endtask

  // timing registers change only with no request in flight; the array is held
  // to the shorter of old and new spacing until every command issued under the
  // old values has run out, and no request is sent meanwhile
  task automatic program_timing(timing_t t);
    int hold;
    drain();
    hold = longest_spacing(timing_now);
    cfg_address_queue.push_back(reg_timing0);
    cfg_data_queue.push_back(timing_word(t, reg_timing0) | {4'($urandom()), 4'b0, 1'($urandom()), 7'b0, 2'($urandom()), 6'b0, 2'($urandom()), 6'b0});
    cfg_address_queue.push_back(reg_timing1);
    cfg_data_queue.push_back(timing_word(t, reg_timing1) | {4'($urandom()), 4'b0, 5'($urandom()), 3'b0, 2'($urandom()), 14'b0});
    cfg_address_queue.push_back(reg_timing2);
    cfg_data_queue.push_back(timing_word(t, reg_timing2) | {10'($urandom()), 6'b0, 3'($urandom()), 5'b0, 3'($urandom()), 5'b0});
    cfg_address_queue.push_back(reg_refresh);
    cfg_data_queue.push_back(timing_word(t, reg_refresh) | {2'($urandom()), 14'($urandom()), 7'($urandom()), 9'b0});
    while (cfg_address_queue.size() > 0)
      @(stepped);
    timing_written = cycle;
    refresh_f = max_of(refresh_allowance(timing_now), refresh_allowance(t));
    set_bond_timing(shorter_timing(timing_now, t));
    pmc_bench_pkg::cl = t.cl;
    pmc_bench_pkg::cwl = t.cwl;
    hold = max_of(hold, longest_spacing(t));
    timing_now = t;
    wait_cycles(hold);
    set_bond_timing(t);
    refresh_f = refresh_allowance(t);
  endtask

  // command log queries

  function automatic longint find_command(int code, int bank, longint from, int row = -1);
    foreach (commands[i])
      if (commands[i].at >= from && commands[i].code == code && commands[i].bank == bank && (row < 0 || commands[i].row == row))
        return commands[i].at;
    return -1;
  endfunction

  function automatic longint find_last_column(int bank, longint from, longint until_edge);
    longint last;
    last = -1;
    foreach (commands[i])
      if (commands[i].at >= from && commands[i].at < until_edge && commands[i].bank == bank
          && (commands[i].code == cmd_read || commands[i].code == cmd_write))
        last = commands[i].at;
    return last;
  endfunction

  // smallest spacing from a command of code first to the next command of code
  // second, same bank or other bank as asked
  function automatic longint smallest_gap(int first, int second, int same_bank);
    longint best;
    best = -1;
    foreach (commands[i]) begin
      if (commands[i].code != first)
        continue;
      for (int j = i + 1; j < commands.size(); j++) begin
        if (commands[j].code != second)
          continue;
        if (same_bank == 1 && commands[j].bank != commands[i].bank)
          continue;
        if (same_bank == 0 && commands[j].bank == commands[i].bank)
          continue;
        if (best < 0 || commands[j].at - commands[i].at < best)
          best = commands[j].at - commands[i].at;
        break;
      end
    end
    return best;
  endfunction

  function automatic longint smallest_activate_window();
    longint activates [$];
    longint best;
    best = -1;
    foreach (commands[i])
      if (commands[i].code == cmd_activate)
        activates.push_back(commands[i].at);
    for (int i = 0; i + 4 < activates.size(); i++)
      if (best < 0 || activates[i + 4] - activates[i] < best)
        best = activates[i + 4] - activates[i];
    return best;
  endfunction

  task automatic settle(int cycles_idle = 120);
    drain();
    wait_cycles(cycles_idle);
  endtask

  // every request answered once, and nothing announced or granted left over
  function automatic void final_checks();
    for (int p = 0; p < 4; p++) begin
      if (running && done_count[p] != responded_count[p])
        fail($sformatf("port %0d: %0d done pulses for %0d responses", p, done_count[p], responded_count[p]));
      if (running && sent_count[p] != responded_count[p])
        fail($sformatf("port %0d: %0d requests sent since reset, %0d answered", p, sent_count[p], responded_count[p]));
      if (credits[p] + credit_return[p].size() != slots_per_port)
        fail($sformatf("port %0d holds %0d credits at the end", p, credits[p] + credit_return[p].size()));
    end
    if (grant_due_edge.size() > 0)
      fail($sformatf("%0d grants without a response at the end", grant_due_edge.size()));
  endfunction

  // runs

  // random traffic under random legal timing sets
  task automatic run_timings();
    timing_t sets [3];
    timing_t last;
    sets[0].rcd = 63;
    sets[0].rp = 63;
    sets[0].ras = 127;
    sets[0].rrd = 15;
    sets[0].rc = 255;
    sets[0].faw = 63;
    sets[0].ccd = 7;
    sets[0].rtp = 15;
    sets[0].cl = 31;
    sets[0].cwl = 31;
    sets[0].wr = 63;
    sets[0].rfc = 511;
    sets[1] = random_timing();
    sets[1].cl = 31;
    sets[1].cwl = 2;
    sets[2].rcd = 1;
    sets[2].rp = 1;
    sets[2].ras = 1;
    sets[2].rrd = 1;
    sets[2].rc = 1;
    sets[2].faw = 1;
    sets[2].ccd = 1;
    sets[2].rtp = 1;
    sets[2].cl = 2;
    sets[2].cwl = 2;
    sets[2].wr = 1;
    sets[2].rfc = 480;
    tick_period = default_tick;
    next_tick = cycle + 10;
    for (int s = 0; s < 3; s++) begin
      program_timing(sets[s]);
      $display("timing set %0d, written at edge %0d: %s", s, timing_written, timing_text(timing_now));
      set_traffic(gen_random, 55);
      request_gap_percent = s == 0 ? 0 : 30;
      grant_percent = 70;
      wait_cycles(s == 0 ? 2500 : 1500);
      drain(s == 0 ? 12000 : 4000);
    end
    request_gap_percent = 0;
    grant_percent = 100;
    for (int p = 0; p < 4; p++)
      if (responses_total[p] < 50)
        fail($sformatf("port %0d received only %0d responses", p, responses_total[p]));

    // the write latency raised a few cycles after a write's response, which the
    // register rules allow because no request is outstanding then
    push(0, 3, 5, 0, 1'b1);
    drain();
    last = sets[2];
    last.cwl = 31;
    last.cl = 31;
    program_timing(last);
    $display("timing set 3: %s, written just after a write response", timing_text(timing_now));
    push(0, 3, 5, 0, 1'b0);
    drain();
  endtask

  // window loads in the cycle of an activate, a precharge and a last burst
  longint calibrated [3];

  // send one request alone and note the edges of its activate, last column
  // command and the idle precharge after it, relative to its sample edge
  task automatic calibrate(int p, int bank, int row, int col, bit write);
    longint start;
    longint sampled;
    commands.delete();
    log_commands = 1'b1;
    start = cycle + 2;
    push(p, bank, row, col, write, start);
    sampled = start + 1;
    settle(timing_now.ras + timing_now.rtp + timing_now.wr + timing_now.cwl + 80);
    calibrated[0] = find_command(cmd_activate, bank, sampled) - sampled;
    calibrated[1] = find_last_column(bank, sampled, cycle + 1) - sampled;
    calibrated[2] = find_command(cmd_precharge, bank, sampled) - sampled;
    if (calibrated[0] < 0 || calibrated[1] < 0 || calibrated[2] < 0)
      fail($sformatf("single request to bank %0d: activate %0d, last column %0d, precharge %0d after sampling",
                     bank, calibrated[0], calibrated[1], calibrated[2]));
  endtask

  // first at its sample edge, second sampled offset edges later
  task automatic bypass_pair(int first_port, stimulus_t first, int second_port, stimulus_t second, int offset);
    longint start;
    start = cycle + 2;
    first.at = start;
    second.at = start + offset;
    script[first_port].push_back(first);
    script[second_port].push_back(second);
    settle(60);
  endtask

  task automatic bypass_sweep(string what, int first_port, stimulus_t first, int second_port, stimulus_t second, int event_index);
    longint target;
    int low;
    int high;
    calibrate(first_port, first.bank, first.row, first.col, first.write);
    target = calibrated[event_index];
    low = max_of(1, int'(target) - 12);
    high = int'(target) + 1;
    $display("load bypass %s: event %0d edges after the first request, second request sampled %0d to %0d edges after it",
             what, target, low, high);
    for (int offset = low; offset <= high; offset++)
      bypass_pair(first_port, first, second_port, second, offset);
  endtask

  // a full window, so that the next entry of the port is loaded in the cycle
  // in which an entry leaves with its last burst
  task automatic full_window_chain(int bank, int row_a, int row_b, int length);
    int col;
    int row;
    bit write;
    longint start;
    start = cycle + 2;
    for (int i = 0; i < length; i++) begin
      col = $urandom_range(2);
      row = $urandom_range(3) == 0 ? row_b : row_a;
      write = $urandom_range(1);
      push(0, bank, row, col, write, start);
      if ($urandom_range(1) == 1)
        push(1, bank, $urandom_range(1) == 0 ? row_a : row_b, 4 + $urandom_range(1), $urandom_range(1), start);
    end
    settle(200);
  endtask

  task automatic bypass_cases();
    // activate: the loaded entry must see the bank opening
    bypass_sweep("activate, same row", 0, make_stimulus(1, 10, 0, 0), 1, make_stimulus(1, 10, 1, 0), 0);
    bypass_sweep("activate, other row", 0, make_stimulus(1, 10, 0, 0), 1, make_stimulus(1, 11, 1, 1), 0);
    bypass_sweep("activate, same port", 0, make_stimulus(1, 10, 0, 1), 0, make_stimulus(1, 10, 2, 0), 0);
    // precharge: the loaded entry must see the bank closing
    bypass_sweep("precharge, read", 0, make_stimulus(2, 20, 0, 0), 1, make_stimulus(2, 20, 1, 0), 2);
    bypass_sweep("precharge, write", 0, make_stimulus(2, 20, 0, 1), 1, make_stimulus(2, 20, 1, 1), 2);
    // last burst: the loaded entry must see the recovery that it starts
    bypass_sweep("last read burst, other row", 0, make_stimulus(3, 30, 0, 0), 1, make_stimulus(3, 31, 1, 0), 1);
    bypass_sweep("last write burst, other row", 0, make_stimulus(3, 30, 0, 1), 1, make_stimulus(3, 31, 1, 1), 1);
    // last burst of an older entry to the same address of the same port
    bypass_sweep("same address, read after write", 0, make_stimulus(4, 40, 2, 1), 0, make_stimulus(4, 40, 2, 0), 1);
    bypass_sweep("same address, write after read", 0, make_stimulus(4, 40, 2, 0), 0, make_stimulus(4, 40, 2, 1), 1);
    bypass_sweep("same address, write after write", 0, make_stimulus(4, 40, 2, 1), 0, make_stimulus(4, 40, 2, 1), 1);
    bypass_sweep("same address, read after read", 0, make_stimulus(4, 41, 3, 0), 0, make_stimulus(4, 41, 3, 0), 1);
    for (int i = 0; i < 10; i++)
      full_window_chain(5 + i % 3, 50, 51, 12);
  endtask

  // With T_RCD far above T_RAS a hit waits long after its activate while the
  // row could already be closed. Only the keeping rule and the bank use stop a
  // younger miss or the idle precharge from closing it, and a wrong close
  // repeats at every activate until the drain limit is reached.
  task automatic keep_trial(int port, int slot);
    longint start;
    start = cycle + 2;
    for (int i = 0; i < slot; i++)
      push(port, 4 + i, 60, i, 1'b0, start);
    push(port, 1, 61, 8, 1'b0, start);
    for (int p = 0; p < 4; p++)
      if (p != port)
        for (int i = 0; i < 2; i++)
          push(p, 1, 62 + i, 16 + 2 * p + i, i, start + 8);
    settle(20);
  endtask

  // 24 entries over 16 banks, so that the entries of one third of the
  // slots are alone in their banks, each bank in turn
  task automatic alone_trial(int family, int turn);
    longint start;
    int entry;
    int bank;
    start = cycle + 2;
    for (int slot = 0; slot < window_depth; slot++)
      for (int p = 0; p < 4; p++) begin
        entry = p * window_depth + slot;
        bank = ((entry + 8 * family) % 24 + turn) % 16;
        push(p, bank, 64 + bank, entry, slot % 2, start);
      end
    settle(20);
  endtask

  task automatic late_column_cases();
    timing_t late;
    late = default_timing();
    late.rcd = 63;
    late.ras = 1;
    late.rc = 15;
    program_timing(late);
    for (int p = 0; p < 4; p++)
      for (int slot = 0; slot < window_depth; slot++)
        keep_trial(p, slot);
    for (int family = 0; family < 3; family++)
      for (int turn = 0; turn < 16; turn++)
        alone_trial(family, turn);
    $display("late column: every window slot kept its row against a younger miss and the idle precharge");
  endtask

  task automatic run_load_bypass();
    timing_t quick;
    tick_period = 0;
    late_column_cases();
    program_timing(default_timing());
    bypass_cases();
    // short T_RAS leaves the precharge to the read and write recovery, so that
    // a load that misses the last burst breaks T_RTP or the write recovery
    quick = default_timing();
    quick.ras = 6;
    quick.rc = 20;
    quick.rtp = 12;
    quick.wr = 20;
    quick.ccd = 2;
    program_timing(quick);
    bypass_cases();
  endtask

  // one row kept open by three ports while port 0 needs another row
  longint hammer_worst = -1;

  // the victim port sends slot reads of the hammered row first, so that the
  // victim lands in that window slot, and with younger set more behind it;
  // only the lone victim is held to the bound
  task automatic hammer_trial(int write_percent, int lead, int victim_port = 0, int slot = 0, bit younger = 1'b0);
    longint start;
    request_c victim;
    longint reached;
    int bound;
    hammer_bank = 3;
    hammer_row = 100 + write_percent;
    for (int p = 0; p < 4; p++)
      if (p != victim_port) begin
        generator[p] = gen_hammer;
        read_percent[p] = 100 - write_percent;
      end
    wait_cycles(lead);
    commands.delete();
    log_commands = 1'b1;
    start = cycle + 2;
    for (int i = 0; i < slot; i++)
      push(victim_port, hammer_bank, hammer_row, 4 * i + victim_port, 1'b0, start);
    push(victim_port, hammer_bank, 200, victim_port, 1'b0, start);
    for (int i = slot + 1; younger && i < window_depth; i++)
      push(victim_port, hammer_bank, hammer_row, 4 * i + victim_port, 1'b0, start);
    while (script[victim_port].size() > 0)
      @(stepped);
    victim = inflight[victim_port][slot];
    while (victim.burst_at[0] < 0 && cycle < start + 4000)
      @(stepped);
    if (victim.burst_at[0] < 0) begin
      fail("port 0 request to the hammered bank never issued");
      drain();
      return;
    end
    reached = victim.burst_at[0] - victim.sampled;
    if (slot == 0 && !younger) begin
      bound = last_refresh[hammer_bank] > victim.sampled - refresh_reach ? hammer_bound_refresh : hammer_bound;
      $display("hammer with %0d%% writes: port %0d waited %0d cycles from its sample edge to its first burst, bound %0d",
               write_percent, victim_port, reached, bound);
      if (reached > hammer_worst)
        hammer_worst = reached;
      if (reached > bound)
        fail($sformatf("port %0d waited %0d cycles for a row of a hammered bank, bound %0d", victim_port, reached, bound));
    end
    drain();
    log_commands = 1'b0;
  endtask

  task automatic run_hammer();
    tick_period = 0;
    hammer_trial(0, 300);
    hammer_trial(0, 317);
    hammer_trial(30, 300);
    hammer_trial(100, 300);
    tick_period = default_tick;
    next_tick = cycle + 5;
    hammer_trial(0, 500);
    hammer_trial(30, 431);
    $display("FIGURE slice_hammer_wait_cycles %0d", hammer_worst);

    // the victim in every window slot of every port, so that the starvation
    // check sees each entry blocked behind each starving one
    tick_period = 0;
    for (int p = 0; p < 4; p++)
      for (int slot = 0; slot < window_depth; slot++)
        hammer_trial(30 * (slot % 2), 200, p, slot, 1'b1);
    $display("hammer: victim in every window slot of every port");
  endtask

  // refresh on the top's ticks
  // Refreshes owed to an idle slice issue one a cycle, each at the same delay
  // after its tick. Twelve spaced ticks leave four banks of the round, and a
  // burst of eight then crosses into the next round while idle banks remain.
  task automatic refresh_burst();
    longint delay;
    tick_period = 0;
    for (int i = 0; i < 12; i++) begin
      manual_ticks = 1;
      wait_cycles(30);
    end
    wait_cycles(200);
    manual_ticks = 8;
    wait_cycles(60);
    if (refresh_count != 20) begin
      fail($sformatf("%0d refreshes for 20 ticks to an idle slice", refresh_count));
      return;
    end
    delay = refresh_edges[0] - counted_ticks[0];
    for (int i = 1; i < 20; i++)
      if (refresh_edges[i] - counted_ticks[i] != delay)
        fail($sformatf("refresh %0d (bank %0d) at edge %0d, %0d edges after its tick, the first took %0d",
                       i, refresh_bank_log[i], refresh_edges[i], refresh_edges[i] - counted_ticks[i], delay));
    $display("refresh burst: 20 refreshes each %0d edges after the tick", delay);

    // bank 15 is left last in the round while every window slot uses it, and
    // two ticks make its refresh overdue; the writes hold off its precharge,
    // so that a slot that is not blocked keeps the refresh waiting
    for (int i = 0; i < 11; i++) begin
      manual_ticks = 1;
      wait_cycles(30);
    end
    hammer_bank = 15;
    hammer_row = 70;
    set_traffic(gen_hammer, 50);
    wait_cycles(100);
    manual_ticks = 2;
    wait_cycles(200);
    drain();
    if (refresh_count != 33 || refresh_bank_log[31] != 15)
      fail($sformatf("%0d refreshes for 33 ticks, number 32 of bank %0d, expected bank 15", refresh_count, refresh_bank_log[31]));
  endtask

  task automatic run_refresh();
    longint phase_start;
    longint burst_limit;
    refresh_burst();
    tick_period = default_tick;
    next_tick = cycle + 7;
    // idle for a round and a quarter
    wait_cycles(20 * default_tick);
    if (refresh_count < 17)
      fail($sformatf("only %0d refreshes for %0d ticks while idle", refresh_count, counted_ticks.size()));
    // row hits that keep banks 1 to 3 open, port 0 idle
    for (int p = 1; p < 4; p++) begin
      stream_bank[p] = p;
      stream_row[p] = 60 + p;
      generator[p] = gen_bank_stream;
      read_percent[p] = 70;
    end
    busy_banks = 16'b0000_0000_0000_1110;
    wait_cycles(2 * default_tick);
    phase_start = refresh_count;
    check_idle_first = 1'b1;
    wait_cycles(24 * default_tick);

    // Six ticks at once, once only the busy banks are left in the round,
    // leave refreshes overdue into the next round, which then chooses its
    // targets while idle banks remain.
    burst_limit = cycle + 16 * default_tick;
    while (refresh_count % 16 != 13 && cycle < burst_limit)
      wait_cycles(1);
    if (refresh_count % 16 != 13)
      fail($sformatf("no round left with only the busy banks before edge %0d", burst_limit));
    manual_ticks = 6;
    wait_cycles(20 * default_tick);
    check_idle_first = 1'b0;
    if (refresh_count - phase_start < 42)
      fail($sformatf("only %0d refreshes in 44 tick intervals under load", refresh_count - phase_start));
    drain();
    for (int round = 0; 16 * round + 15 < refresh_bank_log.size(); round++) begin
      string order;
      order = "";
      for (int i = 0; i < 16; i++)
        order = {order, $sformatf(" %0d", refresh_bank_log[16 * round + i])};
      $display("refresh round %0d from edge %0d, banks%s", round, refresh_edges[16 * round], order);
    end
    $display("FIGURE slice_refresh_worst_delay_cycles %0d", refresh_worst_delay);
  endtask

  // back-to-back writes over every slot of port 0 with CWL at 31
  task automatic run_write_stream();
    timing_t slow;
    slow = default_timing();
    slow.cl = 31;
    slow.cwl = 31;
    tick_period = default_tick;
    next_tick = cycle + 20;
    program_timing(slow);
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < 32; i++)
        push(0, i % 16, 300 + pass % 2, (i / 16) + 2 * (pass / 2), 1'b1);
    drain(6000);
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < 32; i++)
        push(0, i % 16, 300 + pass % 2, (i / 16) + 2 * (pass / 2), 1'b0);
    drain(6000);
    // every slot again, while port 1 reads back port 0's data meanwhile
    for (int i = 0; i < 64; i++) begin
      push(0, i % 16, 310, 8 + i / 16, 1'b1);
      if (i >= 8)
        push(1, (i - 8) % 16, 310, 8 + (i - 8) / 16, 1'b0);
    end
    drain(8000);
    for (int i = 0; i < 64; i++)
      push(2, i % 16, 310, 8 + i / 16, 1'b0);
    drain(8000);
  endtask

  // reset in mid-traffic and around single commands, then initialization
  task automatic first_access_after_init(int bank, int row, int col);
    push(0, bank, row, col, 1'b0);
    push(1, bank, row + 1, col, 1'b0);
  endtask

  task automatic check_first_access();
    wait_cycles(2);
    if (first_sample != init_done_edge + 1)
      fail($sformatf("first request after init_done at edge %0d sampled at edge %0d", init_done_edge, first_sample));
  endtask

  task automatic reset_around(string what, int p, stimulus_t s, int code, int burst_offset, int low, int high);
    longint event_offset;
    longint start;
    commands.delete();
    log_commands = 1'b1;
    start = cycle + 2;
    s.at = start;
    script[p].push_back(s);
    settle(200);
    event_offset = find_command(code, s.bank, start + 1) - (start + 1);
    if (event_offset < 0) begin
      fail($sformatf("reset %s: no command %0d seen", what, code));
      return;
    end
    event_offset += burst_offset;
    for (int k = low; k <= high; k++) begin
      start = cycle + 2;
      s.at = start;
      if (s.write)
        s.data = random_word();
      script[p].push_back(s);
      // the reset is first sampled k edges after the event edge
      wait_until(start + 1 + event_offset + k - 1);
      assert_reset();
      for (int q = 0; q < 4; q++)
        script[q].delete();
      first_access_after_init(s.bank, s.row, s.col);
      wait_cycles(4);
      timing_now = default_timing();
      set_bond_timing(timing_now);
      refresh_f = refresh_allowance(timing_now);
      wait_cycles(reset_cycles - 4);
      release_reset();
      wait_init();
      check_first_access();
      settle(150);
      if (s.write) begin
        s.at = 0;
        s.data = random_word();
        script[p].push_back(s);
        s.write = 1'b0;
        script[p].push_back(s);
        s.write = 1'b1;
        settle(100);
      end
    end
    $display("reset around %s: %0d resets from %0d to %0d edges around it", what, high - low + 1, low, high);
  endtask

  task automatic run_init();
    timing_t other;
    $display("initialization: first precharge %0d edges after reset, init_done %0d edges after reset",
             init_release_to_precharge, init_release_to_done);
    $display("FIGURE slice_init_cycles %0d", init_release_to_done);

    // mid-traffic with ticks, which the slice drops until init_done
    tick_period = default_tick;
    next_tick = cycle + 3;
    for (int round = 0; round < 3; round++) begin
      set_traffic(gen_random, 50);
      request_gap_percent = 20;
      grant_percent = 60;
      wait_cycles(700 + $urandom_range(300));
      stop_traffic();
      request_gap_percent = 0;
      for (int p = 0; p < 4; p++)
        script[p].delete();
      reset_slice(reset_cycles, 1'b0);
      first_access_after_init(1, 2, 5);
      wait_init();
      check_first_access();
      if (dropped_ticks == 0)
        fail("no tick fell into initialization");
      $display("mid-traffic reset %0d: %0d ticks dropped before init_done, %0d ambiguous", round, dropped_ticks, ambiguous_ticks);
      settle(100);
    end
    request_gap_percent = 0;
    grant_percent = 100;

    // programmed timings return to their defaults
    other = default_timing();
    other.rcd = 24;
    program_timing(other);
    commands.delete();
    log_commands = 1'b1;
    push(0, 7, 70, 0, 1'b0);
    settle(100);
    if (smallest_gap(cmd_activate, cmd_read, 1) != 24)
      fail($sformatf("activate to read %0d with T_RCD 24", smallest_gap(cmd_activate, cmd_read, 1)));
    reset_slice();
    commands.delete();
    push(0, 7, 71, 0, 1'b0);
    settle(100);
    if (smallest_gap(cmd_activate, cmd_read, 1) != 14)
      fail($sformatf("activate to read %0d after reset, default T_RCD 14", smallest_gap(cmd_activate, cmd_read, 1)));

    // single commands, with ticks off so that every trial repeats
    tick_period = 0;
    reset_around("activate", 2, make_stimulus(5, 7, 3, 0), cmd_activate, 0, -3, 2);
    reset_around("read", 2, make_stimulus(5, 9, 3, 0), cmd_read, 0, -2, 2);
    reset_around("read data", 2, make_stimulus(5, 9, 3, 0), cmd_read, timing_now.cl, -1, 2);
    reset_around("write", 3, make_stimulus(6, 8, 4, 1), cmd_write, 0, -2, 2);
    reset_around("write data", 3, make_stimulus(6, 8, 4, 1), cmd_write, timing_now.cwl, -1, 2);
  endtask

  // order of same-address requests and of responses
  task automatic run_order();
    bit pattern [8] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    timing_t late;
    longint first_burst;
    int activate_at;
    tick_period = default_tick;
    next_tick = cycle + 11;
    // back to back on one address per port, all in one bank and row
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++)
        for (int p = 0; p < 4; p++)
          push(p, 9, 90 + round % 2, p, pattern[i]);
      grant_percent = round < 2 ? 100 : 30;
      settle(50);
    end
    // responses held back, then released
    grants_enabled = 1'b0;
    for (int i = 0; i < 24; i++)
      for (int p = 0; p < 4; p++)
        push(p, 10 + p, 100, i % 4, i % 3 == 0);
    wait_cycles(600);
    grants_enabled = 1'b1;
    settle(50);
    // own small address sets with gaps and random grants
    for (int p = 0; p < 4; p++) begin
      own_set[p].delete();
      for (int a = 0; a < 6; a++)
        own_set[p].push_back({4'($urandom_range(15)), 12'($urandom_range(1)), 3'(a), 2'(p)});
    end
    set_traffic(gen_own_set, 50);
    for (int gap = 0; gap < 3; gap++) begin
      request_gap_percent = 40 * gap;
      grant_percent = 100 - 30 * gap;
      wait_cycles(1200);
    end
    drain();
    request_gap_percent = 0;
    grant_percent = 100;

    // an older write loaded while a younger one of another port is between
    // its bursts, for every pair of ports and window slots
    stop_traffic();
    tick_period = 0;
    late = default_timing();
    late.rcd = 63;
    late.ras = 1;
    late.rc = 15;
    late.ccd = 2;
    program_timing(late);
    // the first trial finds the edge of Y's first burst, and A is sent so
    // that it is loaded in the cycle after that burst is chosen
    late_load_trial(0, 0, 1, 0, 0, first_burst);
    activate_at = int'(first_burst) - 4;
    if (first_burst < 0 || activate_at < 40)
      fail($sformatf("late load: first burst of Y %0d edges after the opener", first_burst));
    for (int younger = 0; younger < 4; younger++)
      for (int older = 0; older < 4; older++)
        if (older != younger)
          for (int younger_slot = 0; younger_slot < window_depth; younger_slot++)
            for (int older_slot = 0; older_slot < window_depth; older_slot++) begin
              late_load_trial(younger, younger_slot, older, older_slot, activate_at, first_burst);
              if (first_burst != activate_at + 4)
                fail($sformatf("late load: first burst of Y %0d edges after the opener, %0d in the first trial",
                               first_burst, activate_at + 4));
            end
    program_timing(default_timing());
  endtask

  // words shared by several ports while other requests use other rows of the
  // same bank
  function automatic bit [20:0] word_at(int bank, int row, int col);
    return {4'(bank), 12'(row), 5'(col)};
  endfunction

  // Write L waits behind a full window of its port while a younger write Y
  // of another port to the same word is loaded into the given slot. L is
  // loaded into its slot two edges after the hit ahead of it there leaves,
  // as Y issues its first burst, and being older it must still wait for Y's
  // second burst. T_CCD of 2 leaves a cycle between the bursts, and a read A
  // of a closed bank, sent so that its activate takes the cycle after that,
  // moves Y's second burst out by one more. The other entries hit a row of
  // bank 15 whose activate still runs T_RCD (63), so they stay in their
  // windows, and a read of a third port opens the row of the word. Returns
  // the edge of Y's first burst at the array after the opener was sent.
  task automatic late_load_trial(int younger, int younger_slot, int older, int older_slot, int activate_at,
                                 output longint first_burst);
    int opener;
    longint start;
    longint at;
    opener = 0;
    while (opener == younger || opener == older)
      opener++;
    shared_key[key_of(14, 300, 20)] = 1'b1;
    commands.delete();
    log_commands = 1'b1;
    start = cycle + 2;
    push(opener, 14, 300, 23, 1'b0, start);
    at = start + 12;
    for (int i = 0; i < younger_slot; i++)
      push(younger, 15, 301, i, 1'b0, at++);
    for (int i = 0; i < window_depth; i++)
      if (i == older_slot)
        push(older, 14, 300, 21, 1'b0, at++);
      else
        push(older, 15, 301, 8 + i, 1'b0, at++);
    push(older, 14, 300, 20, 1'b1, at++);
    push(younger, 14, 300, 20, 1'b1, at);
    if (activate_at > 0)
      push(opener, 13, 302, 0, 1'b0, start + activate_at);
    drain();
    push(opener, 14, 300, 20, 1'b0);
    drain();
    log_commands = 1'b0;
    first_burst = -1;
    foreach (commands[i])
      if (first_burst < 0 && commands[i].code == cmd_write && commands[i].bank == 14 && commands[i].row == 300)
        first_burst = commands[i].at - start;
    shared_key.delete();
    column_pool.delete();
  endtask

  task automatic shared_trial(int setup, int bank, int length);
    int row;
    bit [20:0] words [$];
    row = 200 + 16 * setup + bank;
    for (int p = 0; p < 4; p++)
      own_set[p].delete();
    case (setup)
      // four ports over two words of one bank two rows apart
      0: begin
        words.push_back(word_at(bank, row, 3));
        words.push_back(word_at(bank, row + 2, 3));
        for (int p = 0; p < 4; p++)
          own_set[p] = words;
      end
      // two ports on one word, two on another row of the bank
      1: begin
        words.push_back(word_at(bank, row, 5));
        for (int p = 0; p < 2; p++)
          own_set[p] = words;
        for (int p = 2; p < 4; p++)
          for (int k = 0; k < 4; k++)
            own_set[p].push_back(word_at(bank, row + 1, 8 + 4 * p + k));
      end
      // three ports on one word, the fourth on two other rows
      2: begin
        words.push_back(word_at(bank, row, 7));
        for (int p = 0; p < 3; p++)
          own_set[p] = words;
        for (int k = 0; k < 4; k++) begin
          own_set[3].push_back(word_at(bank, row + 1, k));
          own_set[3].push_back(word_at(bank, row + 3, k));
        end
      end
      // mostly writes from three ports on one word, so that two writes can
      // leave a word of both in the array
      default: begin
        words.push_back(word_at(bank, row, 9));
        for (int p = 0; p < 3; p++)
          own_set[p] = words;
        for (int k = 0; k < 4; k++)
          own_set[3].push_back(word_at(bank, row + 2, k));
      end
    endcase
    foreach (words[w])
      shared_key[key_of(words[w][20:17], words[w][16:5], words[w][4:0])] = 1'b1;
    set_traffic(gen_own_set, 50);
    if (setup == 3)
      for (int p = 0; p < 3; p++)
        read_percent[p] = 15;
    request_gap_percent = 0;
    grant_percent = 100;
    wait_cycles(length);
    request_gap_percent = 30;
    grant_percent = 70;
    wait_cycles(length / 2);
    drain();
    request_gap_percent = 0;
    grant_percent = 100;

    // read back from every port once nothing is in flight
    foreach (words[w])
      for (int p = 0; p < 4; p++)
        push(p, words[w][20:17], words[w][16:5], words[w][4:0], 1'b0);
    drain();
    shared_key.delete();
    column_pool.delete();
  endtask

  task automatic run_shared_word();
    int shared_ticks [2];

    // ticks of the reset T_REFI and of the smallest supported one, which
    // makes the bank a refresh target often
    shared_ticks[0] = default_tick;
    shared_ticks[1] = smallest_refresh_interval(default_timing()) / 16;
    foreach (shared_ticks[t]) begin
      tick_period = shared_ticks[t];
      next_tick = cycle + 9;
      for (int setup = 0; setup < 4; setup++) begin
        shared_trial(setup, 4 + 4 * t + setup, 3000);
        $display("shared word setup %0d, tick every %0d cycles: %0d refreshes so far", setup, tick_period, refresh_count);
      end
    end
  endtask

  // every timing field at its largest value at the smallest supported T_REFI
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
    return t;
  endfunction

  task automatic refresh_bound_trial(int rfc, int first_row);
    timing_t t;
    longint wait_limit;
    longint stopped;
    longint answered_before;
    t = largest_timing(rfc);
    tick_period = 0;
    refresh_interval = smallest_refresh_interval(t);
    program_timing(t);
    tick_period = refresh_interval / 16;
    next_tick = cycle + 5;

    // twelve words of its own per port, three rows of each of banks 0 to 3
    for (int p = 0; p < 4; p++) begin
      own_set[p].delete();
      for (int b = 0; b < 4; b++)
        for (int r = 0; r < 3; r++)
          own_set[p].push_back(word_at(b, first_row + 4 * r + b, 4 * p + r));
    end
    answered_before = responses_total[0] + responses_total[1] + responses_total[2] + responses_total[3];
    set_traffic(gen_own_set, 50);
    wait_cycles(12000);
    stop_traffic();
    for (int p = 0; p < 4; p++)
      script[p].delete();
    stopped = cycle;

    // the oldest request needs push_to_last_burst, then CL, its done, a
    // grant and the response
    wait_limit = push_to_last_burst(t, refresh_interval);
    $display("refresh bound, %s, T_REFI %0d (tick every %0d): %0d requests in flight, oldest entry %0d cycles, %0d with a refresh of its bank, push to last burst %0d",
             timing_text(t), refresh_interval, tick_period, outstanding(), oldest_wait(t), oldest_wait_refresh(t), wait_limit);
    if (wait_limit < 0) begin
      fail($sformatf("Slice scheduling gives no wait bound at T_REFI %0d with %s, since a refresh of the oldest entry's bank takes %0d of a round of %0d cycles",
                     refresh_interval, timing_text(t), oldest_wait_refresh(t), 16 * tick_period));
      wait_limit = 60000;
    end
    else
      wait_limit += t.cl + 16;
    watchdog_cycles = max_of(int'(watchdog_cycles), int'(cycle + wait_limit + 20000));
    drain(int'(wait_limit));
    $display("refresh bound, T_RFC %0d: %0d responses, %0d cycles from the end of the traffic to the last (limit %0d)",
             rfc, responses_total[0] + responses_total[1] + responses_total[2] + responses_total[3] - answered_before,
             cycle - stopped, wait_limit);

    // requests left in the slice would hold its slots, so a stuck trial ends
    // with a reset
    if (cycle - stopped >= wait_limit) begin
      tick_period = 0;
      reset_slice();
    end
  endtask

  task automatic run_refresh_bound();
    refresh_bound_trial(511, 100);
    refresh_bound_trial(300, 200);
    tick_period = 0;
    refresh_interval = 3510;
    program_timing(default_timing());
  endtask

  // sustained throughput with four ports
  function automatic void open_window(int length);
    window_start = cycle + 1;
    window_end = window_start + length;
    window_columns = 0;
    window_occupancy = 0;
    for (int p = 0; p < 4; p++)
      window_responses[p] = 0;
  endfunction

  function automatic real window_rate();
    return real'(window_columns) / real'(window_end - window_start);
  endfunction

  task automatic measure(string figure, gen_t mode, int reads, int warm, int length, real target);
    real rate;
    set_traffic(mode, reads);
    wait_cycles(warm);
    open_window(length);
    wait_until(window_end);
    rate = window_rate();
    $display("FIGURE %s %0.3f", figure, rate);
    for (int p = 0; p < 4; p++)
      $display("%s: port %0d %0.3f responses per cycle", figure, p, real'(window_responses[p]) / real'(length));
    $display("%s: %0.1f requests in flight on average", figure, real'(window_occupancy) / real'(length));
    if (target > 0.0 && rate < target)
      fail($sformatf("%s %0.3f below %0.2f", figure, rate, target));
    window_start = -1;
    drain();
  endtask

  task automatic run_throughput();
    tick_period = default_tick;
    next_tick = cycle + 13;
    measure("slice_row_hit_bursts_per_cycle", gen_row_hit, 65, 800, 4000, 0.9);
    measure("slice_random_bursts_per_cycle", gen_random_rows, 60, 800, 4000, 0.45);
    measure("slice_aligned_bursts_per_cycle", gen_aligned, 100, 600, 2000, 0.0);
  endtask

  // every timing register seen in the command spacing
  task automatic spacing_case(string what, timing_t t, longint observed, longint expected);
    if (observed != expected)
      fail($sformatf("%s: spacing %0d, expected %0d (%s)", what, observed, expected, timing_text(t)));
    else
      $display("cfg %s: spacing %0d", what, observed);
  endtask

  // spacing on one bank from the last command of code first to the first of
  // code second after it
  function automatic longint bank_gap(int first, int second, int bank);
    longint last;
    last = -1;
    foreach (commands[i])
      if (commands[i].bank == bank) begin
        if (commands[i].code == second && last >= 0)
          return commands[i].at - last;
        if (commands[i].code == first)
          last = commands[i].at;
      end
    return -1;
  endfunction

  // the same row change on every bank, because every bank has its own timers
  task automatic every_bank(string what, timing_t t, int first, int second, bit first_write, longint expected);
    program_timing(t);
    for (int b = 0; b < 16; b++) begin
      row_change(b, first_write);
      if (bank_gap(first, second, b) != expected)
        fail($sformatf("%s on bank %0d: spacing %0d, expected %0d (%s)", what, b, bank_gap(first, second, b), expected, timing_text(t)));
    end
    $display("cfg %s: spacing %0d on every bank", what, expected);
  endtask

  task automatic row_change(int bank, bit first_write);
    commands.delete();
    log_commands = 1'b1;
    push(0, bank, 20, 0, first_write);
    push(0, bank, 21, 1, 1'b0);
    settle(40);
  endtask

  task automatic run_cfg();
    timing_t t;
    longint read_time [2];
    longint write_time [2];
    request_c read_probe;
    request_c write_probe;
    tick_period = 0;
    commands.delete();
    log_commands = 1'b1;

    t = default_timing();
    t.rcd = 25;
    program_timing(t);
    commands.delete();
    push(0, 1, 5, 0, 1'b0);
    settle(40);
    spacing_case("T_RCD, activate to read", t, smallest_gap(cmd_activate, cmd_read, 1), 25);

    t = default_timing();
    t.rp = 30;
    program_timing(t);
    row_change(2, 1'b0);
    spacing_case("T_RP, precharge to activate", t, smallest_gap(cmd_precharge, cmd_activate, 1), 30);

    t = default_timing();
    t.ras = 60;
    t.rc = 80;
    program_timing(t);
    row_change(3, 1'b0);
    spacing_case("T_RAS, activate to precharge", t, smallest_gap(cmd_activate, cmd_precharge, 1), 60);
    every_bank("T_RAS 60, activate to precharge", t, cmd_activate, cmd_precharge, 1'b0, 60);
    t.ras = 37;
    t.rc = 57;
    every_bank("T_RAS 37, activate to precharge", t, cmd_activate, cmd_precharge, 1'b0, 37);

    t = default_timing();
    t.rc = 100;
    program_timing(t);
    row_change(4, 1'b0);
    spacing_case("T_RC, activate to activate", t, smallest_gap(cmd_activate, cmd_activate, 1), 100);

    t = default_timing();
    t.rrd = 9;
    t.faw = 20;
    program_timing(t);
    commands.delete();
    for (int b = 0; b < 8; b++)
      push(b % 4, b, 7, b, 1'b0);
    settle(40);
    spacing_case("T_RRD, activate to activate of another bank", t, smallest_gap(cmd_activate, cmd_activate, 0), 9);

    t = default_timing();
    t.rrd = 2;
    t.faw = 50;
    program_timing(t);
    commands.delete();
    for (int b = 0; b < 10; b++)
      push(b % 4, b, 8, b, 1'b0);
    settle(40);
    spacing_case("T_FAW, five activates", t, smallest_activate_window(), 50);

    t = default_timing();
    t.ccd = 5;
    program_timing(t);
    commands.delete();
    for (int i = 0; i < 8; i++)
      push(i % 4, 6, 9, i, i % 2);
    settle(40);
    spacing_case("T_CCD, column to column", t, smallest_gap(cmd_read, cmd_read, 2) < smallest_gap(cmd_write, cmd_write, 2) ?
                 smallest_gap(cmd_read, cmd_read, 2) : smallest_gap(cmd_write, cmd_write, 2), 5);

    t = default_timing();
    t.ras = 1;
    t.rtp = 15;
    program_timing(t);
    row_change(7, 1'b0);
    spacing_case("T_RTP, read to precharge", t, smallest_gap(cmd_read, cmd_precharge, 1), 15);
    every_bank("T_RTP, read to precharge", t, cmd_read, cmd_precharge, 1'b0, 15);

    t = default_timing();
    t.ras = 1;
    t.cwl = 6;
    t.wr = 20;
    program_timing(t);
    row_change(8, 1'b1);
    spacing_case("T_WR, write to precharge", t, smallest_gap(cmd_write, cmd_precharge, 1), 6 + 1 + 20);
    every_bank("T_WR, write to precharge", t, cmd_write, cmd_precharge, 1'b1, 6 + 1 + 20);

    // CL and CWL: the same write and read announced later by the difference
    for (int step = 0; step < 2; step++) begin
      t = default_timing();
      t.cl = step == 0 ? 10 : 27;
      t.cwl = step == 0 ? 3 : 19;
      program_timing(t);
      push(1, 9, 40, 1, 1'b1);
      wait_cycles(2);
      write_probe = inflight[1].size() > 0 ? inflight[1][$] : null;
      settle(80);
      push(1, 9, 40, 1, 1'b0);
      wait_cycles(2);
      read_probe = inflight[1].size() > 0 ? inflight[1][$] : null;
      settle(80);
      write_time[step] = -1;
      read_time[step] = -1;
      if (write_probe != null)
        write_time[step] = write_probe.done_at - write_probe.burst_at[1];
      if (read_probe != null)
        read_time[step] = read_probe.done_at - read_probe.burst_at[1];
    end
    spacing_case("CL, last read burst to done", t, read_time[1] - read_time[0], 27 - 10);
    spacing_case("CWL, last write burst to done", t, write_time[1] - write_time[0], 19 - 3);

    t = default_timing();
    t.rfc = 300;
    program_timing(t);
    commands.delete();
    manual_ticks = 1;
    begin
      longint deadline;
      longint refresh_at;
      int refreshed_bank;
      deadline = cycle + 500;
      refresh_at = -1;
      while (refresh_at < 0 && cycle < deadline) begin
        @(stepped);
        foreach (commands[i])
          if (commands[i].code == cmd_refresh) begin
            refresh_at = commands[i].at;
            refreshed_bank = commands[i].bank;
          end
      end
      if (refresh_at < 0)
        fail("no refresh for a tick");
      else begin
        push(2, refreshed_bank, 11, 0, 1'b0);
        settle(40);
        spacing_case("T_RFC, refresh to activate", t,
                     find_command(cmd_activate, refreshed_bank, refresh_at) - refresh_at, 300);
      end
    end

    // writes to other addresses change nothing
    t = default_timing();
    program_timing(t);
    for (int a = 0; a < 32; a++)
      if (a < 2 || a > 5) begin
        cfg_address_queue.push_back(5'(a));
        cfg_data_queue.push_back(32'h0101_0101);
      end
    while (cfg_address_queue.size() > 0)
      @(stepped);
    wait_cycles(4);
    commands.delete();
    push(0, 12, 5, 0, 1'b0);
    push(0, 13, 5, 0, 1'b0);
    settle(40);
    spacing_case("unlisted register addresses, activate to read", t, smallest_gap(cmd_activate, cmd_read, 1), 14);
    spacing_case("unlisted register addresses, activate to activate", t, smallest_gap(cmd_activate, cmd_activate, 0), 4);
  endtask

  // each run has its own process, which keeps the simulator's code for every
  // run apart and its build short
  event started;

  task automatic end_run();
    drain();
    final_checks();
    $display("longest wait as the oldest request, default timings: %0d cycles", oldest_worst);
    if (test_name == "throughput")
      $display("FIGURE slice_oldest_wait_cycles %0d", oldest_worst);
    finish_bench();
  endtask

  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "timings";
    known = 1'b0;
    foreach (run_names[i])
      if (run_names[i] == test_name)
        known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    for (int b = 0; b < 16; b++)
      last_refresh[b] = 0;
    start_up();
    -> started;
  end

  initial begin
    @(started);
    if (test_name == "timings") begin
      watchdog_cycles = 30000;
      run_timings();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "load_bypass") begin
      watchdog_cycles = 60000;
      run_load_bypass();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "hammer") begin
      watchdog_cycles = 30000;
      run_hammer();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "refresh") begin
      watchdog_cycles = 30000;
      run_refresh();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "write_stream") begin
      watchdog_cycles = 30000;
      run_write_stream();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "init") begin
      watchdog_cycles = 60000;
      run_init();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "order") begin
      watchdog_cycles = 160000;
      run_order();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "throughput") begin
      watchdog_cycles = 30000;
      run_throughput();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "cfg") begin
      watchdog_cycles = 30000;
      run_cfg();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "shared_word") begin
      watchdog_cycles = 60000;
      run_shared_word();
      end_run();
    end
  end

  initial begin
    @(started);
    if (test_name == "refresh_bound") begin
      watchdog_cycles = 200000;
      run_refresh_bound();
      end_run();
    end
  end

endmodule
