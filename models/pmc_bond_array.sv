module pmc_bond_array (
    input  wire        clk,
    input  wire        cmd_valid,
    input  wire [2:0]  cmd_code,
    input  wire [3:0]  cmd_bank,
    input  wire [11:0] cmd_row,
    input  wire [5:0]  cmd_col,
    input  wire        wr_valid,
    input  wire [63:0] wr_data,
    output logic        rd_valid = 1'b0,
    output logic [63:0] rd_data = '0
);

    localparam int activate = 0;
    localparam int precharge = 1;
    localparam int read = 2;
    localparam int write = 3;
    localparam int refresh = 4;

    localparam longint never = -(longint'(1) << 40);

    typedef struct {
        longint due;
        int unsigned key;
        int id;
    } pending_write_t;

    typedef struct {
        longint due;
        int unsigned key;
        int write_id;
        logic [63:0] data;
        bit poison;
    } pending_read_t;

    // contents, keyed by K = {burst, bank, row, column}
    logic [63:0] contents [int unsigned];
    bit poisoned [int unsigned];

    // bank state and command history
    bit bank_open [16];
    int open_row [16];
    longint last_activate [16];
    longint last_precharge [16];
    longint last_read [16];
    longint last_write [16];
    longint last_refresh [16];
    longint last_column = never;
    longint recent_activates [$];

    pending_write_t writes [$];
    pending_read_t reads [$];
    int next_write_id = 0;

    longint edge_number = 0;
    string name;

    initial begin
        name = $sformatf("%m");
        for (int bank = 0; bank < 16; bank++) begin
            bank_open[bank] = 1'b0;
            open_row[bank] = 0;
            last_activate[bank] = never;
            last_precharge[bank] = never;
            last_read[bank] = never;
            last_write[bank] = never;
            last_refresh[bank] = never;
        end
    end

    function automatic int unsigned key_of(int bank, int row, int column, int burst);
        return {10'b0, burst[0], bank[3:0], row[11:0], column[4:0]};
    endfunction

    function automatic logic [63:0] stored(int unsigned key);
        if (contents.exists(key))
            return contents[key];
        return {~key, key};
    endfunction

    function automatic void violation(string rule, int bank);
        pmc_bench_pkg::bond_error(name, $sformatf("edge %0d bank %0d: %s", edge_number, bank, rule));
    endfunction

    function automatic void data_violation(string rule);
        pmc_bench_pkg::bond_error(name, $sformatf("edge %0d: %s", edge_number, rule));
    endfunction

    function automatic void spacing(longint first, int minimum, string rule, int bank);
        if (edge_number - first < longint'(minimum))
            violation($sformatf("%s %0d < %0d", rule, edge_number - first, minimum), bank);
    endfunction

    function automatic void take_command(int code, int bank, int row, int column, int burst);
        int unsigned key;
        pending_read_t pending;

        pmc_bench_pkg::note_bond_command(name, code, bank, row, column * 2 + burst);

        case (code)
            activate: begin
                if (bank_open[bank])
                    violation("activate of an open bank", bank);
                spacing(last_activate[bank], pmc_bench_pkg::t_rc, "activate to activate", bank);
                spacing(last_precharge[bank], pmc_bench_pkg::t_rp, "precharge to activate", bank);
                spacing(last_refresh[bank], pmc_bench_pkg::t_rfc, "refresh to activate", bank);
                for (int other = 0; other < 16; other++)
                    if (other != bank)
                        spacing(last_activate[other], pmc_bench_pkg::t_rrd, $sformatf("activate of bank %0d to activate", other), bank);
                if (recent_activates.size() == 4)
                    spacing(recent_activates[0], pmc_bench_pkg::t_faw, "five activates within the four-activate window", bank);
                bank_open[bank] = 1'b1;
                open_row[bank] = row;
                last_activate[bank] = edge_number;
                recent_activates.push_back(edge_number);
                if (recent_activates.size() > 4)
                    void'(recent_activates.pop_front());
            end

            precharge: begin
                spacing(last_activate[bank], pmc_bench_pkg::t_ras, "activate to precharge", bank);
                spacing(last_read[bank], pmc_bench_pkg::t_rtp, "read to precharge", bank);
                spacing(last_write[bank], pmc_bench_pkg::cwl + 1 + pmc_bench_pkg::t_wr, "write to precharge", bank);
                bank_open[bank] = 1'b0;
                last_precharge[bank] = edge_number;
            end

            read, write: begin
                if (!bank_open[bank] && code == read)
                    violation("read of a closed bank", bank);
                else if (!bank_open[bank])
                    violation("write of a closed bank", bank);
                else if (row != open_row[bank])
                    violation($sformatf("row %0d addressed, row %0d open", row, open_row[bank]), bank);
                spacing(last_activate[bank], pmc_bench_pkg::t_rcd, "activate to column command", bank);
                spacing(last_column, pmc_bench_pkg::t_ccd, "column command to column command", bank);
                last_column = edge_number;

                // A DRAM takes the column of its open row. A command to a closed
                // bank uses cmd_row so that the bench still sees an answer.
                key = key_of(bank, bank_open[bank] ? open_row[bank] : row, column, burst);

                if (code == write) begin
                    last_write[bank] = edge_number;
                    writes.push_back('{due: edge_number + longint'(pmc_bench_pkg::cwl), key: key, id: next_write_id});
                    next_write_id++;
                end
                else begin
                    last_read[bank] = edge_number;
                    pending.due = edge_number + longint'(pmc_bench_pkg::cl) - 1;
                    pending.key = key;
                    pending.write_id = -1;
                    pending.data = stored(key);
                    pending.poison = poisoned.exists(key);

                    // A read after a write to the same burst returns that write's
                    // data, even when the data is still on its way.
                    for (int index = writes.size() - 1; index >= 0; index--)
                        if (pending.write_id < 0 && writes[index].key == key)
                            pending.write_id = writes[index].id;
                    reads.push_back(pending);
                end
            end

            refresh: begin
                if (bank_open[bank])
                    violation("refresh of an open bank", bank);
                spacing(last_precharge[bank], pmc_bench_pkg::t_rp, "precharge to refresh", bank);
                spacing(last_refresh[bank], pmc_bench_pkg::t_rfc, "refresh to refresh", bank);
                last_refresh[bank] = edge_number;
            end

            default: violation($sformatf("reserved command code %0d", code), bank);
        endcase
    endfunction

    // store a write burst, or poison it when its data never came
    function automatic void land_write(pending_write_t write_entry, bit present, logic [63:0] data);
        logic [63:0] value;
        int unsigned key = write_entry.key;

        if (present) begin
            value = data;
            contents[key] = value;
            if (poisoned.exists(key))
                poisoned.delete(key);
        end
        else begin
            value = pmc_bench_pkg::bond_poison;
            contents[key] = value;
            poisoned[key] = 1'b1;
            pmc_bench_pkg::note_bond_poison(name, write, int'(key[20:17]), int'(key[16:5]), int'({key[4:0], key[21]}));
        end

        foreach (reads[index])
            if (reads[index].write_id == write_entry.id) begin
                reads[index].data = value;
                reads[index].poison = !present;
                reads[index].write_id = -1;
            end
    endfunction

    always @(posedge clk) begin
        pending_read_t answer;

        edge_number++;

        if (pmc_bench_pkg::reset_done) begin
            // write data
            if (writes.size() > 0 && writes[0].due <= edge_number) begin
                land_write(writes[0], wr_valid, wr_data);
                void'(writes.pop_front());
            end
            else if (wr_valid) begin
                data_violation("wr_valid with no write due");
            end

            // command
            if (cmd_valid)
                take_command(int'(cmd_code), int'(cmd_bank), int'(cmd_row), int'(cmd_col[5:1]), int'(cmd_col[0]));
        end

        // read data, driven one edge ahead so that the slice samples it at edge c + CL
        if (reads.size() > 0 && reads[0].due <= edge_number) begin
            answer = reads.pop_front();
            if (answer.write_id >= 0)
                data_violation("read data due before the data of an earlier write to its burst");
            rd_valid <= 1'b1;
            rd_data <= answer.data;
            if (answer.poison)
                pmc_bench_pkg::note_bond_poison(name, read, int'(answer.key[20:17]), int'(answer.key[16:5]), int'({answer.key[4:0], answer.key[21]}));
        end
        else begin
            rd_valid <= 1'b0;
        end
    end

endmodule
