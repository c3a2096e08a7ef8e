// Scan shift through every chain of a stitched netlist, at the shift clock

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
    localparam int CHAINS = 68;
`else
    localparam int CHAINS = 8;
`endif
    localparam int PATTERN_BITS = 64;
    localparam real PERIOD_NS = 10.0;

    logic              clock = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs are left open: with scan_en high no flop takes its D pin.
`ifdef SCAN_LEVEL_TOP
    lsq_top dut (
        .core_clk   (clock),
        .core_rst_n (1'b0),
        .ring_clk   (1'b0),
        .ring_rst_n (1'b0),
        .test_mode  (1'b1),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    lsq_bank dut (
        .core_clk (clock),
        .rst_n    (1'b0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    always #(PERIOD_NS / 2.0) clock = ~clock;

    // one pattern a chain, each starting with a 1
    logic [PATTERN_BITS-1:0] pattern [CHAINS];
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [15:0] lfsr;
            lfsr = 16'hACE1 ^ 16'(chain * 16'h2F1B);
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
                pattern[chain][bit_index] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
            pattern[chain][0] = 1'b1;
        end
    end

    int max_length;
    int length [CHAINS];
    logic flush_level [CHAINS];
    int errors [CHAINS];
    int failed_chains;

    initial begin
        if (!$value$plusargs("max_length=%d", max_length)) begin
            $error("scan shift: +max_length is missing");
            $finish;
        end

        // Zeros fill every chain, so each output settles to the parity of its inversions.
        for (int shift = 0; shift < max_length; shift++) begin
            @(negedge clock);
            scan_in = '0;
        end
        @(negedge clock);
        for (int chain = 0; chain < CHAINS; chain++) begin
            flush_level[chain] = scan_out[chain];
            length[chain] = -1;
            errors[chain] = 0;
            if ($isunknown(scan_out[chain])) begin
                errors[chain]++;
                $display("chain %0d: output %b after %0d shifts of zeros", chain, scan_out[chain], max_length);
            end
        end

        // Sample n is taken before the n-th rising edge after the pattern starts, so
        // bit k of the pattern shows there when n = k + length.
        for (int sample = 0; sample <= max_length + PATTERN_BITS; sample++) begin
            if (sample > 0) begin
                @(negedge clock);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($isunknown(scan_out[chain])) begin
                    if (errors[chain] < 4) begin
                        $display("chain %0d: output %b at shift %0d", chain, scan_out[chain], sample);
                    end
                    errors[chain]++;
                end else if (length[chain] < 0) begin
                    if (scan_out[chain] != flush_level[chain]) begin
                        length[chain] = sample;
                    end
                end else if (sample - length[chain] < PATTERN_BITS) begin
                    if (scan_out[chain] != (pattern[chain][sample - length[chain]] ^ flush_level[chain])) begin
                        if (errors[chain] < 4) begin
                            $display("chain %0d: pattern bit %0d wrong at shift %0d", chain, sample - length[chain], sample);
                        end
                        errors[chain]++;
                    end
                end
            end
            scan_in = '0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (sample < PATTERN_BITS) begin
                    scan_in[chain] = pattern[chain][sample];
                end
            end
        end

        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0) begin
                $display("chain %0d no pattern within %0d shifts", chain, max_length + PATTERN_BITS);
                failed_chains++;
            end else if (errors[chain] > 0) begin
                $display("chain %0d length %0d inversion %0d errors %0d", chain, length[chain], flush_level[chain],
                         errors[chain]);
                failed_chains++;
            end else begin
                $display("chain %0d length %0d inversion %0d", chain, length[chain], flush_level[chain]);
            end
        end
        if (failed_chains > 0) begin
            $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
        end else begin
            $display("scan shift: %0d chains shifted their pattern", CHAINS);
        end
        $finish;
    end

endmodule
