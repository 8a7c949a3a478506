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
    reg [1:0] owed;

    wire       accept_tick = tick & ~init_active;
    wire [1:0] owed_next = owed + {1'b0, accept_tick} - {1'b0, refresh_issued};

    always @(posedge clk) begin
        if (reset)
            owed <= 2'd0;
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

    // choice of bank, idle ones first
    // A new round passes over the bank refreshed last, so that an overdue
    // refresh never waits for the T_RFC of the refresh before it.
    reg  [3:0]  last_bank;
    wire [15:0] pending = (round_next == 16'hffff) ? 16'hffff : ~round_next;
    wire [15:0] fresh = pending & ~(16'd1 << last_bank);
    wire [15:0] eligible = (fresh != 16'd0) ? fresh : pending;
    wire [15:0] idle_pending = eligible & bank_idle;
    wire        idle_found = (idle_pending != 16'd0);
    reg  [3:0]  idle_first;
    reg  [3:0]  pending_first;
    integer bank;

    always @(*) begin
        idle_first = 4'd0;
        pending_first = 4'd0;
        for (bank = 15; bank >= 0; bank = bank - 1) begin
            if (idle_pending[bank])
                idle_first = bank[3:0];
            if (eligible[bank])
                pending_first = bank[3:0];
        end
    end

    always @(posedge clk) begin
        if (reset)
            last_bank <= 4'd0;
        else if (refresh_issued)
            last_bank <= refresh_bank;
    end

    // The choice is held once the refresh is overdue, so that the blocked
    // bank drains and is precharged for it.
    wire urgent_next = owed_next[1];
    wire hold_choice = refresh_urgent & ~refresh_issued;

    always @(posedge clk) begin
        if (reset) begin
            refresh_valid <= 1'b0;
            refresh_urgent <= 1'b0;
            refresh_bank <= 4'd0;
        end else begin
            refresh_valid <= (owed_next != 2'd0) & (urgent_next | idle_found);
            refresh_urgent <= urgent_next;
            if (init_active)
                refresh_bank <= init_command ? count[3:0] + 4'd1 : 4'd0;
            else if (~hold_choice)
                refresh_bank <= idle_found ? idle_first : pending_first;
        end
    end

endmodule
