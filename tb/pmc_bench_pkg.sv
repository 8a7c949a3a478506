package pmc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // timing set in force, in clk cycles
  int t_rcd = 14;
  int t_rp = 14;
  int t_ras = 30;
  int t_rrd = 4;
  int t_rc = 44;
  int t_faw = 16;
  int t_ccd = 1;
  int t_rtp = 4;
  int cl = 14;
  int cwl = 4;
  int t_wr = 14;
  int t_rfc = 144;

  // The bench sets this once reset has reached every flop. Until then the macro
  // pins carry whatever the flops started with, so the bond arrays take no
  // command and the register files report no collision.
  bit reset_done = 1'b0;

  localparam logic [63:0] bond_poison = 64'hbad0_bad0_bad0_bad0;

  typedef struct {
    realtime at;
    string path;
    int address;
    logic [63:0] data;
  } ram_event_t;

  typedef struct {
    realtime at;
    string path;
    int code;
    int bank;
    int row;
    int col;
  } bond_event_t;

  // Each log keeps the newest log_limit entries, and the bench pops them from
  // the front. The counts never drop anything.
  int log_limit = 4096;

  ram_event_t queue_writes[$];
  ram_event_t ram_reads[$];
  bond_event_t bond_commands[$];
  bond_event_t bond_poison_events[$];

  int queue_write_count = 0;
  int ram_read_count = 0;
  int bond_command_count = 0;
  int bond_poison_count = 0;

  int ram_errors = 0;
  int bond_errors = 0;
  string last_error = "";

  function automatic ram_event_t ram_event(string path, int address, logic [63:0] data);
    ram_event_t entry;
    entry.at = $realtime;
    entry.path = path;
    entry.address = address;
    entry.data = data;
    return entry;
  endfunction

  function automatic bond_event_t bond_event(string path, int code, int bank, int row, int col);
    bond_event_t entry;
    entry.at = $realtime;
    entry.path = path;
    entry.code = code;
    entry.bank = bank;
    entry.row = row;
    entry.col = col;
    return entry;
  endfunction

  // model hooks
  function automatic void note_queue_write(string path, int address, logic [63:0] data);
    queue_write_count++;
    queue_writes.push_back(ram_event(path, address, data));
    if (queue_writes.size() > log_limit)
      void'(queue_writes.pop_front());
  endfunction

  function automatic void note_ram_read(string path, int address, logic [63:0] data);
    ram_read_count++;
    ram_reads.push_back(ram_event(path, address, data));
    if (ram_reads.size() > log_limit)
      void'(ram_reads.pop_front());
  endfunction

  function automatic void note_bond_command(string path, int code, int bank, int row, int col);
    bond_command_count++;
    bond_commands.push_back(bond_event(path, code, bank, row, col));
    if (bond_commands.size() > log_limit)
      void'(bond_commands.pop_front());
  endfunction

  // code 3: a write whose data never came, so the burst now holds bond_poison
  // code 2: a read that returned such a burst
  function automatic void note_bond_poison(string path, int code, int bank, int row, int col);
    bond_poison_count++;
    bond_poison_events.push_back(bond_event(path, code, bank, row, col));
    if (bond_poison_events.size() > log_limit)
      void'(bond_poison_events.pop_front());
  endfunction

  function automatic void ram_error(string path, string message);
    ram_errors++;
    last_error = {path, ": ", message};
    $error("%s", last_error);
  endfunction

  function automatic void bond_error(string path, string message);
    bond_errors++;
    last_error = {path, ": ", message};
    $error("%s", last_error);
  endfunction

endpackage
