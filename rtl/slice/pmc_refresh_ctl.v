module pmc_refresh_ctl (
    input  wire        clk,
    input  wire        reset,

    input  wire        tick,
    input  wire [15:0] bank_idle,
    input  wire        refresh_issued,

    output reg         refresh_valid,
    output reg         refresh_urgent,
    output reg  [3:0]  refresh_bank,
    output wire        init_active,
    output wire        init_command,
    output wire        init_refresh
);

    localparam PHASE_QUIET = 3'd0;
    localparam PHASE_PRECHARGE = 3'd1;
    localparam PHASE_SETTLE = 3'd2;
    localparam PHASE_REFRESH = 3'd3;
    localparam PHASE_FINISH = 3'd4;
    localparam PHASE_DONE = 3'd5;

    // initialization sequence
    reg [2:0] phase;
    reg [9:0] count;

    wire phase_end = ((phase == PHASE_QUIET) | (phase == PHASE_FINISH)) ? (count == 10'd511) :
                     (phase == PHASE_SETTLE) ? (count == 10'd63) :
                     (count == 10'd15);

    always @(posedge clk) begin
        if (reset) begin
            phase <= PHASE_QUIET;
            count <= 10'd0;
        end else if (phase != PHASE_DONE) begin
            if (phase_end) begin
                phase <= phase + 3'd1;
                count <= 10'd0;
            end else begin
                count <= count + 10'd1;
            end
        end
    end

    assign init_active = (phase != PHASE_DONE);
    assign init_command = (phase == PHASE_PRECHARGE) | (phase == PHASE_REFRESH);
    assign init_refresh = (phase == PHASE_REFRESH);

    // refreshes owed, one a tick
    // The count saturates, which only programmed timings outside the supported
    // range can reach.
    reg [5:0] owed;

    wire       accept_tick = tick & ~init_active & ~(&owed);
    wire [5:0] owed_next = owed + {5'd0, accept_tick} - {5'd0, refresh_issued};

    always @(posedge clk) begin
        if (reset)
            owed <= 6'd0;
        else
            owed <= owed_next;
    end

    // banks refreshed in this round of 16
    reg  [15:0] refreshed;
    wire [15:0] issued_bank = {15'd0, refresh_issued} << refresh_bank;
    wire [15:0] round_next = refreshed | issued_bank;

    always @(posedge clk) begin
        if (reset)
            refreshed <= 16'd0;
        else if (round_next == 16'hffff)
            refreshed <= 16'd0;
        else
            refreshed <= round_next;
    end

    reg [3:0] last_bank;

    always @(posedge clk) begin
        if (reset)
            last_bank <= 4'd0;
        else if (refresh_issued)
            last_bank <= refresh_bank;
    end

    // target banks, one for each overdue refresh
    // Only targets are offered while any exist, and a refresh offered as
    // urgent is always of a target.
    reg  [15:0] target;
    reg  [4:0]  target_count;

    wire        target_done = refresh_issued & refresh_urgent;
    wire [15:0] target_left = target & ~issued_bank;
    wire [4:0]  count_left = target_count - {4'd0, target_done};
    wire        target_wanted = ({1'b0, count_left} + 6'd1 < owed_next);

    // free banks of the round, idle ones first
    // A new round passes over the bank refreshed last until it is the only
    // one left, so that a target seldom waits for the T_RFC of the refresh
    // before it.
    wire [15:0] pending = (round_next == 16'hffff) ? 16'hffff : ~round_next;
    wire [15:0] free = pending & ~target_left;
    wire [15:0] fresh = free & ~(16'd1 << last_bank);
    wire [15:0] eligible = (fresh != 16'd0) ? fresh : free;
    wire [15:0] idle_free = eligible & bank_idle;
    wire        idle_found = (idle_free != 16'd0);
    wire        target_add = target_wanted & (free != 16'd0);

    // targets in turn, starting after the last one offered
    reg  [3:0]  turn;
    wire [15:0] later = target_left & ~((16'd2 << turn) - 16'd1);
    wire [15:0] rotation = (later != 16'd0) ? later : target_left;

    reg  [3:0]  idle_first;
    reg  [3:0]  eligible_first;
    reg  [3:0]  rotation_first;
    integer bank;

    always @(*) begin
        idle_first = 4'd0;
        eligible_first = 4'd0;
        rotation_first = 4'd0;
        for (bank = 15; bank >= 0; bank = bank - 1) begin
            if (idle_free[bank])
                idle_first = bank[3:0];
            if (eligible[bank])
                eligible_first = bank[3:0];
            if (rotation[bank])
                rotation_first = bank[3:0];
        end
    end

    wire [3:0]  added_bank = idle_found ? idle_first : eligible_first;
    wire [15:0] added = {15'd0, target_add} << added_bank;
    wire        target_any = (target_left != 16'd0);

    always @(posedge clk) begin
        if (reset) begin
            target <= 16'd0;
            target_count <= 5'd0;
        end else begin
            target <= target_left | added;
            target_count <= count_left + {4'd0, target_add};
        end
    end

    always @(posedge clk) begin
        if (reset)
            turn <= 4'd0;
        else if (~target_add & target_any)
            turn <= rotation_first;
    end

    // offer for the next cycle
    always @(posedge clk) begin
        if (reset) begin
            refresh_valid <= 1'b0;
            refresh_urgent <= 1'b0;
            refresh_bank <= 4'd0;
        end else begin
            refresh_valid <= target_add | target_any | ((owed_next != 6'd0) & idle_found);
            refresh_urgent <= target_add | target_any;
            if (init_active)
                refresh_bank <= init_command ? count[3:0] + 4'd1 : 4'd0;
            else if (target_add)
                refresh_bank <= added_bank;
            else if (target_any)
                refresh_bank <= rotation_first;
            else
                refresh_bank <= idle_first;
        end
    end

endmodule
