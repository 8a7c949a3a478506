package pmc_ref_model;

  typedef bit [23:0] address_t;
  typedef bit [127:0] word_t;

  // address map
  function automatic int slice_of(address_t address);
    return int'(address[2:0]);
  endfunction

  function automatic bit [3:0] bank_of(address_t address);
    return address[11:8] ^ address[15:12] ^ address[19:16] ^ address[23:20];
  endfunction

  function automatic bit [11:0] row_of(address_t address);
    return address[23:12];
  endfunction

  function automatic bit [4:0] column_of(address_t address);
    return address[7:3];
  endfunction

  // content of a burst that was never written
  function automatic word_t never_written(address_t address);
    bit [31:0] key0;
    bit [31:0] key1;
    key0 = {10'b0, 1'b0, bank_of(address), row_of(address), column_of(address)};
    key1 = {10'b0, 1'b1, bank_of(address), row_of(address), column_of(address)};
    return {~key1, key1, ~key0, key0};
  endfunction

  // One write to one address, or the content that a write history starts
  // from (base). A base record precedes every write in its history.
  class write_record;
    int port;
    longint order;
    longint accepted;
    longint answered;
    word_t data;
    bit unknown;
    bit base;

    function new(int port, longint order, longint accepted, word_t data, bit unknown, bit base);
      this.port = port;
      this.order = order;
      this.accepted = accepted;
      this.answered = -1;
      this.data = data;
      this.unknown = unknown;
      this.base = base;
    endfunction
  endclass

  class request_record;
    int port;
    address_t address;
    bit [7:0] tag;
    bit write;
    word_t data;
    longint order;
    longint accepted;
    write_record store;
  endclass

  class tile_model;
    request_record pending[4][8][$];
    write_record history[address_t][$];
    request_record reads_waiting[address_t][$];
    longint next_order;
    longint slice_answers[8];
    longint port_answers[4];
    string last_error;

    function new();
      next_order = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      for (int s = 0; s < 8; s++)
        slice_answers[s] = 0;
      for (int p = 0; p < 4; p++)
        port_answers[p] = 0;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++)
          total += pending[p][s].size();
      return total;
    endfunction

    function int outstanding_port(int port);
      int total;
      total = 0;
      for (int s = 0; s < 8; s++)
        total += pending[port][s].size();
      return total;
    endfunction

    function int outstanding_slice(int port, int slice);
      return pending[port][slice].size();
    endfunction

    // write a must take effect before write b
    function bit precedes(write_record a, write_record b);
      if (b.base)
        return 0;
      if (a.base)
        return 1;
      if (a.port == b.port && a.order < b.order)
        return 1;
      if (a.answered >= 0 && a.answered < b.accepted)
        return 1;
      return 0;
    endfunction

    // write w must take effect before read r
    function bit precedes_read(write_record w, request_record r);
      if (w.base)
        return 1;
      if (w.port == r.port && w.order < r.order)
        return 1;
      if (w.answered >= 0 && w.answered < r.accepted)
        return 1;
      return 0;
    endfunction

    // The content goes through a variable because Verilator 5.046 passes
    // zero for a wide function result given straight to new().
    function void ensure_history(address_t address);
      write_record initial_content;
      word_t content;
      if (!history.exists(address)) begin
        content = never_written(address);
        initial_content = new(-1, -1, -1, content, 0, 1);
        history[address].push_back(initial_content);
      end
    endfunction

    function void accept(int port, address_t address, bit [7:0] tag, bit write, word_t data, longint cycle);
      request_record request;
      request = new();
      request.port = port;
      request.address = address;
      request.tag = tag;
      request.write = write;
      request.data = data;
      request.order = next_order;
      request.accepted = cycle;
      next_order++;
      ensure_history(address);
      if (write) begin
        request.store = new(port, request.order, cycle, data, 0, 0);
        history[address].push_back(request.store);
      end else begin
        reads_waiting[address].push_back(request);
      end
      pending[port][slice_of(address)].push_back(request);
    endfunction

    // Drops every write that a completed write has replaced, for the reads
    // in flight and for every read still to come.
    function void prune(address_t address);
      write_record list[$];
      write_record kept[$];
      request_record waiting[$];
      bit dominated;
      bit covers;
      list = history[address];
      if (reads_waiting.exists(address))
        waiting = reads_waiting[address];
      foreach (list[i]) begin
        dominated = 0;
        foreach (list[j]) begin
          if (i == j || list[j].answered < 0 || !precedes(list[i], list[j]))
            continue;
          covers = 1;
          foreach (waiting[k])
            if (!precedes_read(list[j], waiting[k]))
              covers = 0;
          if (covers)
            dominated = 1;
        end
        if (!dominated)
          kept.push_back(list[i]);
      end
      history[address] = kept;
    endfunction

    // every value that a read may return, and whether any value is allowed
    function bit read_allowed(request_record read, word_t data, output string expected);
      write_record list[$];
      bit superseded;
      bit allowed;
      expected = "";
      allowed = 0;
      list = history[read.address];
      foreach (list[i]) begin
        if (!list[i].base && list[i].port == read.port && list[i].order > read.order)
          continue;
        superseded = 0;
        foreach (list[j])
          if (i != j && precedes_read(list[j], read) && precedes(list[i], list[j]))
            superseded = 1;
        if (superseded)
          continue;
        if (list[i].unknown || list[i].data == data)
          allowed = 1;
        expected = {expected, list[i].unknown ? " unknown" : $sformatf(" %032h", list[i].data)};
      end
      return allowed;
    endfunction

    // Checks one response against the heads of the port's slice queues.
    // Returns the slice that answered, or -1 with last_error set.
    function int respond(int port, bit [7:0] tag, word_t data, longint cycle);
      request_record head;
      string expected;
      string reason;
      int heads_with_tag;
      reason = "";
      heads_with_tag = 0;
      last_error = "";
      for (int s = 0; s < 8; s++) begin
        if (pending[port][s].size() == 0)
          continue;
        head = pending[port][s][0];
        if (head.tag != tag)
          continue;
        heads_with_tag++;
        if (head.write) begin
          if (data != '0) begin
            reason = {reason, $sformatf(" slice %0d write to %06h answered with nonzero data %032h", s, head.address, data)};
            continue;
          end
        end else if (!read_allowed(head, data, expected)) begin
          reason = {reason, $sformatf(" slice %0d read of %06h returned %032h, allowed%s", s, head.address, data, expected)};
          continue;
        end
        void'(pending[port][s].pop_front());
        slice_answers[s]++;
        port_answers[port]++;
        if (head.write) begin
          head.store.answered = cycle;
        end else begin
          request_record waiting[$];
          waiting = reads_waiting[head.address];
          foreach (waiting[i])
            if (waiting[i] == head)
              reads_waiting[head.address].delete(i);
        end
        prune(head.address);
        return s;
      end
      if (heads_with_tag == 0)
        last_error = $sformatf("port %0d response with tag %02h matches no oldest request of any slice", port, tag);
      else
        last_error = $sformatf("port %0d response tag %02h:%s", port, tag, reason);
      return -1;
    endfunction

    // Core reset: every request in flight is lost, and an address with a
    // write in flight holds unknown data until it is written again.
    function void core_reset(longint cycle);
      write_record unknown_content;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++) begin
          foreach (pending[p][s][i]) begin
            request_record request;
            request = pending[p][s][i];
            if (request.write) begin
              unknown_content = new(-1, -1, cycle, '0, 1, 1);
              history[request.address].delete();
              history[request.address].push_back(unknown_content);
            end else begin
              reads_waiting[request.address].delete();
            end
          end
          pending[p][s].delete();
        end
    endfunction
  endclass

endpackage
