// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PATTERNS = 3;
    localparam int REPORTED_MISMATCHES = 5;

    logic       core_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    int length [CHAINS];
    bit invert [CHAINS];
    bit on_ring [CHAINS];
    int failures = 0;

    // Both clocks at 100 MHz, ring_clk a quarter period late
    // The offset makes a chain that crosses into the other clock lose a bit, so the count shows it.
    always #5 core_clk = !core_clk;
    initial begin
        #2.5;
        forever #5 ring_clk = !ring_clk;
    end

    // Resets held inactive, functional inputs left open
    l2p_engine dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .axi_rst_n  (1'b1),
        .ring_clk   (ring_clk),
        .ring_rst_n (1'b1),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    function automatic string pattern_name(int pattern);
        case (pattern)
            0:       return "alternating";
            1:       return "walking one";
            default: return "random";
        endcase
    endfunction

    // Shift one chain: three patterns of its own length, then zeros to bring the last one out
    // The walking one is counted from the step at which it entered the chain.
    task automatic shift_chain(int chain);
        int  total = (PATTERNS + 1) * length[chain];
        bit  stream [];
        int  mismatches [PATTERNS];
        int  arrival = -1;
        bit  expected;
        bit  observed;
        int  pattern;
        int  offset;

        stream = new[total];
        for (int step = 0; step < total; step++) begin
            pattern = step / length[chain];
            offset = step % length[chain];
            case (pattern)
                0:       stream[step] = offset[0] == 1'b0;
                1:       stream[step] = offset == 0;
                2:       stream[step] = 1'($urandom);
                default: stream[step] = 1'b0;
            endcase
        end
        foreach (mismatches[index]) mismatches[index] = 0;

        for (int step = 0; step < total; step++) begin
            if (on_ring[chain]) @(negedge ring_clk);
            else @(negedge core_clk);

            // Check the bit shifted in length[chain] steps ago
            if (step >= length[chain]) begin
                pattern = (step - length[chain]) / length[chain];
                expected = stream[step - length[chain]] ^ invert[chain];
                observed = scan_out[chain];
                if (pattern == 1 && observed == (1'b1 ^ invert[chain]) && arrival < 0) begin
                    arrival = step - length[chain];
                end
                if (observed !== expected) begin
                    if (mismatches[pattern] < REPORTED_MISMATCHES) begin
                        $display("scan_shift_tb: chain %0d %s: bit %0d out is %b, expected %b", chain,
                                 pattern_name(pattern), step - length[chain], observed, expected);
                    end
                    mismatches[pattern]++;
                end
                if ((step - length[chain]) % length[chain] == length[chain] - 1) begin
                    if (mismatches[pattern] == 0 && pattern == 1) begin
                        $display("scan_shift_tb: chain %0d walking one passed, out after %0d shifts", chain,
                                 arrival);
                    end else if (mismatches[pattern] == 0) begin
                        $display("scan_shift_tb: chain %0d %s passed, %0d bits", chain, pattern_name(pattern),
                                 length[chain]);
                    end else begin
                        $display("scan_shift_tb: chain %0d %s FAILED, %0d of %0d bits wrong", chain,
                                 pattern_name(pattern), mismatches[pattern], length[chain]);
                        failures++;
                    end
                end
            end

            scan_in[chain] = stream[step];
        end
    endtask

    initial begin
        int ring_chains;

        // Read the traced chains
        if (!$value$plusargs("ring_chains=%d", ring_chains)) ring_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            string key;
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan_shift_tb: FAIL, no length given for chain %0d", chain);
            end
            key = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(key, value)) value = 0;
            invert[chain] = value[0];
            on_ring[chain] = ring_chains[chain];
            $display("scan_shift_tb: chain %0d, length %0d on %s, %s", chain, length[chain],
                     on_ring[chain] ? "ring_clk" : "core_clk", invert[chain] ? "inverting" : "not inverting");
        end

        // Shift every chain at once
        for (int chain = 0; chain < CHAINS; chain++) begin
            fork
                automatic int index = chain;
                shift_chain(index);
            join_none
        end
        wait fork;

        if (failures == 0) begin
            $display("scan_shift_tb: PASS, %0d chains, %0d patterns each", CHAINS, PATTERNS);
            $finish;
        end else begin
            $fatal(1, "scan_shift_tb: FAIL, %0d chain patterns wrong", failures);
        end
    end

endmodule
