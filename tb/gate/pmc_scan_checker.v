module pmc_scan_checker #(
    parameter CHAIN = 0,
    parameter MAX_LENGTH = 16384,
    parameter EXTRA = 64
) (
    input  wire clock,
    input  wire active,
    input  wire scan_out,
    output reg  scan_in,
    output reg  finished,
    output reg  failed
);

    reg [8*32-1:0] key;
    integer length;
    integer invert;
    integer cycle;
    integer errors;
    integer seed;
    reg sent [0:MAX_LENGTH+EXTRA-1];
    reg expected;

    initial begin
        scan_in = 1'b0;
        finished = 1'b0;
        failed = 1'b0;
        cycle = 0;
        errors = 0;
        seed = 7919 * (CHAIN + 1);
        length = 0;
        invert = -1;
        $sformat(key, "length%0d=%%d", CHAIN);
        if (!$value$plusargs(key, length))
            length = 0;
        $sformat(key, "invert%0d=%%d", CHAIN);
        if (!$value$plusargs(key, invert))
            invert = -1;
    end

    // Drive a bit at each falling edge, after reading the output, so that the
    // bit sent at cycle n leaves the chain at cycle n + length.
    always @(negedge clock) begin
        if (active && !finished) begin
            if (length < 1 || length > MAX_LENGTH || (invert != 0 && invert != 1)) begin
                $display("chain %0d: no valid length or polarity given (length %0d, invert %0d)", CHAIN, length, invert);
                failed = 1'b1;
                finished = 1'b1;
            end
            else begin
                if (cycle >= length) begin
                    expected = sent[cycle - length] ^ invert[0];
                    if (scan_out !== expected) begin
                        errors = errors + 1;
                        if (errors <= 4)
                            $display("chain %0d: cycle %0d scan_out %b, expected %b", CHAIN, cycle, scan_out, expected);
                    end
                end
                if (cycle < length + EXTRA) begin
                    sent[cycle] = $random(seed);
                    scan_in = sent[cycle];
                end
                else begin
                    scan_in = 1'b0;
                end
                cycle = cycle + 1;
                if (cycle == 2 * length + EXTRA) begin
                    finished = 1'b1;
                    failed = errors != 0;
                    $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong",
                             CHAIN, length, invert ? "inverting" : "not inverting", length + EXTRA, errors);
                end
            end
        end
    end

endmodule
