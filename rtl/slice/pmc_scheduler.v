module pmc_scheduler #(
    parameter WINDOW_DEPTH = 6
) (
    input  wire                         clk,
    input  wire                         reset,

    // windows and loads, port 0 in the low slots
    input  wire [4*WINDOW_DEPTH-1:0]    window_valid,
    input  wire [4*WINDOW_DEPTH*43-1:0] window_entry,
    input  wire [4*WINDOW_DEPTH-1:0]    window_load,
    input  wire [4*46-1:0]              load_entry,
    input  wire [3:0]                   load_request,
    output reg  [3:0]                   load_grant,
    output wire [4*WINDOW_DEPTH-1:0]    leave,
    input  wire [15:0]                  newest_stamp,

    // scoreboard
    input  wire [15:0]                  bank_open,
    input  wire [191:0]                 bank_row,
    input  wire [15:0]                  activate_ok,
    input  wire [15:0]                  precharge_ok,
    input  wire [15:0]                  activate_hold,
    input  wire [15:0]                  precharge_hold,
    input  wire [15:0]                  column_hold,
    input  wire                         activate_allowed_hold,
    input  wire                         activate_allowed_after,
    input  wire                         column_allowed_hold,
    input  wire                         rcd_one,
    input  wire                         ras_one,
    input  wire                         prea_one,
    input  wire                         rfc_one,
    input  wire                         rtp_one,
    input  wire                         ccd_one,

    // refresh controller
    input  wire                         refresh_valid,
    input  wire                         refresh_urgent,
    input  wire [3:0]                   refresh_bank,
    input  wire                         init_command,
    input  wire                         init_refresh,
    output wire [15:0]                  bank_idle,
    output wire                         refresh_issued,

    // command to the bond interface
    output wire                         issue_valid,
    output wire [2:0]                   issue_code,
    output wire [3:0]                   issue_bank,
    output wire [11:0]                  issue_row,
    output wire [4:0]                   issue_col,
    output wire                         issue_burst,
    output wire [6:0]                   issue_slot
);

    localparam W = WINDOW_DEPTH;
    localparam N = 4 * WINDOW_DEPTH;
    localparam STARVE_LIMIT = 6'd63;

    localparam CODE_ACTIVATE = 3'd0;
    localparam CODE_PRECHARGE = 3'd1;
    localparam CODE_READ = 3'd2;
    localparam CODE_WRITE = 3'd3;
    localparam CODE_REFRESH = 3'd4;

    genvar e;
    genvar f;

    // entry fields
    wire [N*4-1:0]  entry_bank;
    wire [N*12-1:0] entry_row;
    wire [N*5-1:0]  entry_col;
    wire [N-1:0]    entry_write;
    wire [N*5-1:0]  entry_seq;
    wire [N*16-1:0] entry_stamp;

    generate
        for (e = 0; e < N; e = e + 1) begin : g_field
            assign entry_bank[e*4 +: 4] = window_entry[e*43 +: 4];
            assign entry_row[e*12 +: 12] = window_entry[e*43+4 +: 12];
            assign entry_col[e*5 +: 5] = window_entry[e*43+16 +: 5];
            assign entry_write[e] = window_entry[e*43+21];
            assign entry_seq[e*5 +: 5] = window_entry[e*43+22 +: 5];
            assign entry_stamp[e*16 +: 16] = window_entry[e*43+27 +: 16];
        end
    endgenerate

    // entry state
    reg [N-1:0]   ready;
    reg [N-1:0]   open;
    reg [N-1:0]   hit;
    reg [N-1:0]   burst;
    reg [N*W-1:0] waits;
    reg [N*6-1:0] count;

    // age matrix, older[a*N+b] is 1 when entry a is older than entry b
    wire [N*N-1:0] older;
    wire [N*N-1:0] same_bank;
    wire [N*N-1:0] same_word;
    wire [N-1:0]   load_younger;
    wire [N-1:0]   load_same;

    generate
        for (e = 0; e < N; e = e + 1) begin : g_row
            for (f = 0; f < N; f = f + 1) begin : g_column
                if (e < f) begin : g_pair
                    reg pair;

                    always @(posedge clk) begin
                        if (window_load[e])
                            pair <= (e / W == f / W) ? 1'b0 : ~load_younger[f];
                        else if (window_load[f])
                            pair <= (e / W == f / W) ? 1'b1 : load_younger[e];
                    end

                    assign older[e*N+f] = pair;
                    assign same_bank[e*N+f] = (entry_bank[e*4 +: 4] == entry_bank[f*4 +: 4]);

                    // entries of one port to one word are kept apart by waits
                    if (e / W != f / W) begin : g_word
                        reg word;

                        always @(posedge clk) begin
                            if (window_load[e])
                                word <= load_same[f];
                            else if (window_load[f])
                                word <= load_same[e];
                        end

                        assign same_word[e*N+f] = word;
                    end else begin : g_port
                        assign same_word[e*N+f] = 1'b0;
                    end
                end else if (e > f) begin : g_mirror
                    assign older[e*N+f] = ~older[f*N+e];
                    assign same_bank[e*N+f] = same_bank[f*N+e];
                    assign same_word[e*N+f] = same_word[f*N+e];
                end else begin : g_self
                    assign older[e*N+f] = 1'b0;
                    assign same_bank[e*N+f] = 1'b1;
                    assign same_word[e*N+f] = 1'b0;
                end
            end
        end
    endgenerate

    // refresh and initialization commands come first
    wire ref_open = bank_open[refresh_bank];
    wire ref_closed_ready = ~ref_open & activate_ok[refresh_bank];
    wire ref_open_ready = ref_open & precharge_ok[refresh_bank];
    wire ref_ready = refresh_urgent ? (ref_closed_ready | ref_open_ready) : bank_idle[refresh_bank];
    wire refresh_fire = init_command | (refresh_valid & ref_ready);
    wire refresh_precharge = init_command ? ~init_refresh : ref_open;

    assign refresh_issued = refresh_valid & ref_ready & ~init_command & ~ref_open;

    // banks held for an overdue refresh
    // The controller offers its target banks in turn, so a held bank takes no
    // activate either, or an entry could reopen it between two offers.
    reg  [15:0] refresh_hold;
    wire [15:0] hold_offer = {15'd0, refresh_valid & refresh_urgent} << refresh_bank;
    wire [15:0] hold_done = {15'd0, refresh_issued} << refresh_bank;
    wire [15:0] hold = refresh_hold | hold_offer;

    always @(posedge clk) begin
        if (reset)
            refresh_hold <= 16'd0;
        else
            refresh_hold <= hold & ~hold_done;
    end

    // oldest ready entry, activates first
    // An activate that waits loses a slot of the four-activate window for
    // good, while a column command or a precharge only moves by a cycle.
    wire [N-1:0]   grant;
    wire [N*3-1:0] entry_code;
    wire [N*7-1:0] entry_slot;
    wire [N-1:0]   activate_ready = ready & ~open;

    generate
        for (e = 0; e < N; e = e + 1) begin : g_pick
            localparam [1:0] PORT = e / W;
            wire [N-1:0] beats_activate;
            wire [N-1:0] beats_other;
            for (f = 0; f < N; f = f + 1) begin : g_beats
                if (f == e) begin : g_self
                    assign beats_activate[f] = 1'b1;
                    assign beats_other[f] = 1'b1;
                end else begin : g_other
                    assign beats_activate[f] = ~activate_ready[f] | older[e*N+f];
                    assign beats_other[f] = ~ready[f] | (older[e*N+f] & open[f]);
                end
            end
            wire beats_all = open[e] ? (&beats_other) : (&beats_activate);
            assign grant[e] = ready[e] & beats_all & ~refresh_fire;
            assign entry_code[e*3 +: 3] = hit[e] ? {2'b01, entry_write[e]} : {2'b00, open[e]};
            assign entry_slot[e*7 +: 7] = {PORT, entry_seq[e*5 +: 5]};
        end
    endgenerate

    wire entry_fire = |ready;

    // entries between their two bursts
    wire [N-1:0] owed = window_valid & burst;
    wire [N-1:0] owed_next = owed ^ (grant & hit);

    // loaded entry
    // The entry loaded in this cycle passes its bank state through the same
    // correction as the resident entries, so a command to its bank in the
    // load cycle is never missed.
    reg [1:0] load_port;

    wire [45:0] loaded = load_entry[load_port*46 +: 46];
    wire [3:0]  loaded_bank = loaded[3:0];
    wire [11:0] loaded_row = loaded[15:4];
    wire [20:0] loaded_address = loaded[20:0];
    wire [15:0] loaded_stamp = loaded[45:30];

    // starving entries, and entries that keep their bank open
    // A miss waits while an older entry of its bank hits or waits to activate.
    // Otherwise, with T_CCD above 1, it closes the row between two bursts.
    wire [N-1:0] starving;
    wire [N-1:0] keeping;

    generate
        for (e = 0; e < N; e = e + 1) begin : g_starving
            assign starving[e] = window_valid[e] & open[e] & ~hit[e] & (count[e*6 +: 6] == STARVE_LIMIT);
            assign keeping[e] = window_valid[e] & (hit[e] | ~open[e]);
        end
    endgenerate

    // banks in use, and open rows that no entry uses
    // Bank use is registered and counts the load of its cycle. An entry that
    // leaves still counts for one more cycle, which errs on the safe side.
    reg  [15:0] has_entry;
    wire [15:0] idle_candidate;
    reg  [3:0]  idle_bank;
    integer bank;
    integer slot;

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_bank
            wire [N-1:0] match;
            for (f = 0; f < N; f = f + 1) begin : g_match
                assign match[f] = window_valid[f] & (entry_bank[f*4 +: 4] == e);
            end

            always @(posedge clk) begin
                if (reset)
                    has_entry[e] <= 1'b0;
                else
                    has_entry[e] <= (|match) | ((|window_load) & (loaded_bank == e));
            end
        end
    endgenerate

    assign bank_idle = ~bank_open & activate_ok & ~has_entry;
    assign idle_candidate = bank_open & precharge_ok & ~has_entry;

    always @(*) begin
        idle_bank = 4'd0;
        for (bank = 15; bank >= 0; bank = bank - 1)
            if (idle_candidate[bank])
                idle_bank = bank[3:0];
    end

    wire idle_fire = ~refresh_fire & ~entry_fire & (|idle_candidate);

    // issue
    reg [2:0]  grant_code;
    reg [3:0]  grant_bank;
    reg [11:0] grant_row;
    reg [4:0]  grant_col;
    reg        grant_burst;
    reg [6:0]  grant_slot;

    always @(*) begin
        grant_code = 3'd0;
        grant_bank = 4'd0;
        grant_row = 12'd0;
        grant_col = 5'd0;
        grant_burst = 1'b0;
        grant_slot = 7'd0;
        for (slot = 0; slot < N; slot = slot + 1) begin
            grant_code = grant_code | ({3{grant[slot]}} & entry_code[slot*3 +: 3]);
            grant_bank = grant_bank | ({4{grant[slot]}} & entry_bank[slot*4 +: 4]);
            grant_row = grant_row | ({12{grant[slot]}} & entry_row[slot*12 +: 12]);
            grant_col = grant_col | ({5{grant[slot]}} & entry_col[slot*5 +: 5]);
            grant_burst = grant_burst | (grant[slot] & burst[slot]);
            grant_slot = grant_slot | ({7{grant[slot]}} & entry_slot[slot*7 +: 7]);
        end
    end

    wire [2:0] refresh_code = refresh_precharge ? CODE_PRECHARGE : CODE_REFRESH;

    assign issue_valid = refresh_fire | entry_fire | idle_fire;
    assign issue_code = ({3{refresh_fire}} & refresh_code) | grant_code | {2'b00, idle_fire};
    assign issue_bank = ({4{refresh_fire}} & refresh_bank) | grant_bank | ({4{idle_fire}} & idle_bank);
    assign issue_row = grant_row;
    assign issue_col = grant_col;
    assign issue_burst = grant_burst;
    assign issue_slot = grant_slot;

    // command seen by the corrections
    wire is_activate = issue_valid & (issue_code == CODE_ACTIVATE);
    wire is_precharge = issue_valid & (issue_code == CODE_PRECHARGE);
    wire is_read = issue_valid & (issue_code == CODE_READ);
    wire is_write = issue_valid & (issue_code == CODE_WRITE);
    wire is_refresh = issue_valid & (issue_code == CODE_REFRESH);
    wire is_column = is_read | is_write;

    // hold passed by the oldest entry, once per hold
    // The oldest entry of the slice still takes its column commands in a held
    // bank until a last burst has issued there, so that an activate made just
    // before the bank became a target is not spent without its bursts. A burst
    // in the first cycle of the hold was chosen before it and does not count.
    wire [N-1:0] oldest;
    reg  [15:0]  hold_spent;
    wire [15:0]  last_burst = {15'd0, is_column & issue_burst} << issue_bank;

    generate
        for (e = 0; e < N; e = e + 1) begin : g_oldest
            wire [N-1:0] elder;
            for (f = 0; f < N; f = f + 1) begin : g_elder
                assign elder[f] = window_valid[f] & older[f*N+e];
            end
            assign oldest[e] = ~(|elder);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            hold_spent <= 16'd0;
        else
            hold_spent <= (hold_spent | (refresh_hold & last_burst)) & ~hold_done;
    end

    wire column_global = is_column ? ccd_one : column_allowed_hold;
    wire activate_global = is_activate ? activate_allowed_after : activate_allowed_hold;

    wire [N-1:0] load_behind;
    wire [N-1:0] load_busy;
    wire [N-1:0] load_kept;

    generate
        for (f = 0; f < N; f = f + 1) begin : g_load_compare
            wire [15:0] difference = loaded_stamp - entry_stamp[f*16 +: 16];
            wire        same_port = (load_port == f / W);
            assign load_younger[f] = ~difference[15];
            assign load_same[f] = (loaded_address == window_entry[f*43 +: 21]);
            assign load_busy[f] = ~same_port & load_same[f] & owed_next[f];
            wire        older_same_bank = (same_port | load_younger[f]) & (entry_bank[f*4 +: 4] == loaded_bank);
            assign load_behind[f] = starving[f] & older_same_bank;
            assign load_kept[f] = keeping[f] & older_same_bank;
        end
    endgenerate

    wire load_mine = issue_valid & (issue_bank == loaded_bank);
    wire load_open_before = bank_open[loaded_bank];
    wire load_hit_before = load_open_before & (bank_row[loaded_bank*12 +: 12] == loaded_row);

    wire load_activate = load_mine & is_activate;
    wire load_close = load_mine & (is_precharge | is_refresh);
    wire load_open = load_activate | (load_open_before & ~load_close);
    wire load_hit = load_activate ? (issue_row == loaded_row) : (load_hit_before & ~load_close);

    wire load_column_ok = load_activate ? rcd_one : column_hold[loaded_bank];
    wire load_precharge_ok = load_activate ? ras_one :
                             (load_mine & is_read) ? (precharge_hold[loaded_bank] & rtp_one) :
                             (load_mine & is_write) ? 1'b0 :
                             precharge_hold[loaded_bank];
    wire load_activate_ok = (load_mine & is_precharge) ? prea_one :
                            (load_mine & is_refresh) ? rfc_one :
                            activate_hold[loaded_bank];

    reg [W-1:0] load_waits;

    always @(*) begin
        load_waits = {W{1'b0}};
        for (slot = 0; slot < N; slot = slot + 1)
            if (slot / W == load_port)
                load_waits[slot % W] = window_valid[slot] & ~leave[slot] & load_same[slot];
    end

    wire load_held = hold[loaded_bank];
    wire load_blocked = (|load_behind) | load_held;
    wire load_ready = ~(|load_waits) &
                      (load_hit ? (load_column_ok & column_global & ~load_blocked & ~(|load_busy)) :
                       load_open ? (load_precharge_ok & ~(|load_kept)) :
                       (load_activate_ok & activate_global & ~load_held));

    // resident entries
    generate
        for (e = 0; e < N; e = e + 1) begin : g_entry
            localparam [1:0] PORT = e / W;

            wire [3:0]  my_bank = entry_bank[e*4 +: 4];
            wire        mine = issue_valid & (issue_bank == my_bank);
            wire        activate = mine & is_activate;
            wire        close = mine & (is_precharge | is_refresh);

            wire        open_next = activate | (open[e] & ~close);
            wire        hit_next = activate ? (issue_row == entry_row[e*12 +: 12]) : (hit[e] & ~close);

            wire        column_next = activate ? rcd_one : column_hold[my_bank];
            wire        precharge_next = activate ? ras_one :
                                          (mine & is_read) ? (precharge_hold[my_bank] & rtp_one) :
                                          (mine & is_write) ? 1'b0 :
                                          precharge_hold[my_bank];
            wire        activate_next = (mine & is_precharge) ? prea_one :
                                         (mine & is_refresh) ? rfc_one :
                                         activate_hold[my_bank];

            wire [W-1:0] waits_next = waits[e*W +: W] & ~leave[PORT*W +: W];

            wire [N-1:0] behind;
            wire [N-1:0] kept;
            for (f = 0; f < N; f = f + 1) begin : g_behind
                assign behind[f] = starving[f] & older[f*N+e] & same_bank[f*N+e];
                assign kept[f] = keeping[f] & older[f*N+e] & same_bank[f*N+e];
            end

            // Burst 0 waits while another entry of the word owes its burst 1, even
            // with the bank closed in between, so that no word is torn. A starving
            // miss holds back only burst 0. Otherwise an older hit waiting for an
            // owed burst 1 keeps the bank from the miss that holds that burst back.
            wire        word_busy = |(same_word[e*N +: N] & owed_next);
            wire        first = ~burst[e] & ~(grant[e] & hit[e]);
            wire        held = hold[my_bank];
            wire        held_column = held & ~(oldest[e] & ~hold_spent[my_bank]);
            wire        blocked = (first & ((|behind) | word_busy)) | held_column;
            wire        valid_next = window_valid[e] & ~leave[e];
            wire        ready_next = valid_next & ~(|waits_next) &
                                     (hit_next ? (column_next & column_global & ~blocked) :
                                      open_next ? (precharge_next & ~(|kept)) :
                                      (activate_next & activate_global & ~held));

            wire [5:0]  my_count = count[e*6 +: 6];

            assign leave[e] = grant[e] & hit[e] & burst[e];

            always @(posedge clk) begin
                if (reset)
                    ready[e] <= 1'b0;
                else if (window_load[e])
                    ready[e] <= load_ready;
                else
                    ready[e] <= ready_next;
            end

            always @(posedge clk) begin
                if (window_load[e]) begin
                    open[e] <= load_open;
                    hit[e] <= load_hit;
                    burst[e] <= 1'b0;
                    waits[e*W +: W] <= load_waits;
                    count[e*6 +: 6] <= 6'd0;
                end else begin
                    open[e] <= open_next;
                    hit[e] <= hit_next;
                    burst[e] <= burst[e] | (grant[e] & hit[e]);
                    waits[e*W +: W] <= waits_next;
                    if (~open[e])
                        count[e*6 +: 6] <= 6'd0;
                    else if (~hit[e] & (my_count != STARVE_LIMIT))
                        count[e*6 +: 6] <= my_count + 6'd1;
                end
            end

            // A resident stamp more than 2^15 arrivals old would misorder the age matrix.
            wire [15:0] age = newest_stamp - entry_stamp[e*16 +: 16];

            // The check starts with the first reset, because before it the window
            // holds only an unknown start state. The register that records the
            // reset serves only the check, so synthesis, which drops assertions,
            // reads the check as it stood without it: the register alone, though
            // it drives nothing, changed the slice's mapped netlist.
`ifdef SYNTHESIS
            always @(posedge clk) begin
                if (~reset & window_valid[e])
                    assert (age[15] == 1'b0);
            end
`else
            reg age_checked = 1'b0;
            always @(posedge clk) begin
                if (reset)
                    age_checked <= 1'b1;
                if (age_checked & ~reset & window_valid[e])
                    assert (age[15] == 1'b0);
            end
`endif
        end
    endgenerate

    // one load a cycle, ports in turn
    reg [1:0] load_turn;
    reg [1:0] load_next;
    reg       load_any;
    integer step;

    always @(*) begin
        load_any = 1'b0;
        load_next = load_turn;
        for (step = 3; step >= 0; step = step - 1) begin
            if (load_request[load_turn + step[1:0]]) begin
                load_any = 1'b1;
                load_next = load_turn + step[1:0];
            end
        end
        load_grant = {3'd0, load_any} << load_next;
    end

    always @(posedge clk) begin
        if (reset)
            load_turn <= 2'd0;
        else if (load_any)
            load_turn <= load_next + 2'd1;
    end

    always @(posedge clk) begin
        load_port <= load_next;
    end

endmodule
