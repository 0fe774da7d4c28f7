`timescale 1ns/1ps

module coyote_rdo_scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int SEGMENTS = 4;
    localparam real HALF_PERIOD = 20.0;       // one 40 ns tester clock on both clock ports

    logic             clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // DESIGN IN SHIFT
    coyote_rdo dut (
        .clk_core     (clock),
        .clk_ctrl     (clock),
        .rst_core_n   (1'b1),
        .rst_ctrl_n   (1'b1),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .drain        ('0),
        .time_gray    (),
        .link_data    (),
        .ctrl_awvalid (1'b0),
        .ctrl_awready (),
        .ctrl_awaddr  ('0),
        .ctrl_wvalid  (1'b0),
        .ctrl_wready  (),
        .ctrl_wdata   ('0),
        .ctrl_wstrb   ('0),
        .ctrl_bvalid  (),
        .ctrl_bready  (1'b0),
        .ctrl_bresp   (),
        .ctrl_arvalid (1'b0),
        .ctrl_arready (),
        .ctrl_araddr  ('0),
        .ctrl_rvalid  (),
        .ctrl_rready  (1'b0),
        .ctrl_rdata   (),
        .ctrl_rresp   ()
    );

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest = 0;
    int segment_length;
    int stream_length;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("ERROR: no valid +length%0d", chain);
                $fatal(1);
            end
            if (length[chain] > longest) longest = length[chain];
        end
        segment_length = longest + 1;
        stream_length = SEGMENTS * segment_length;
    end

    // PATTERN
    // Segments of one chain length each: alternating bits, a walking one, a walking zero and a
    // pseudo-random stream. The phase and the seed differ by chain, so two exchanged chains of
    // equal length still fail.
    logic pattern [CHAINS][];

    task automatic make_pattern(int chain);
        logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
        pattern[chain] = new[stream_length];
        for (int position = 0; position < stream_length; position++) begin
            int offset = position % segment_length;
            case (position / segment_length)
                0: pattern[chain][position] = 1'((offset + chain) % 2);
                1: pattern[chain][position] = (offset == chain);
                2: pattern[chain][position] = (offset != chain);
                default: begin
                    pattern[chain][position] = lfsr[0];
                    lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
                end
            endcase
        end
    endtask

    // SHIFT AND COMPARE
    // scan_in changes with the falling edge, and scan_out is sampled 1 ns before each rising edge.
    // Before edge n the last flop of a chain of length L holds the bit shifted in at edge n - L.
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    initial begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(chain);
            first_mismatch[chain] = -1;
        end

        for (int edge_index = 0; edge_index < stream_length + longest; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = edge_index < stream_length ? pattern[chain][edge_index] : 1'b0;
            end
            #(HALF_PERIOD - 2.0);

            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int position = edge_index - length[chain];
                if (position >= 0 && position < stream_length) begin
                    compared[chain]++;
                    if ($isunknown(scan_out[chain]) || scan_out[chain] !== pattern[chain][position]) begin
                        if (mismatches[chain] < 5) begin
                            $display("chain %0d: bit %0d out as %b, expected %b", chain, position,
                                     scan_out[chain], pattern[chain][position]);
                        end
                        if (first_mismatch[chain] < 0) first_mismatch[chain] = position;
                        mismatches[chain]++;
                    end
                end
            end

            #1.0 clock = 1'b1;
            #(HALF_PERIOD) clock = 1'b0;
        end

        // RESULTS
        begin
            int failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (compared[chain] == stream_length && mismatches[chain] == 0) begin
                    $display("chain %0d: %0d flops, %0d bits compared, PASS", chain, length[chain],
                             compared[chain]);
                end else begin
                    $display("chain %0d: %0d flops, %0d of %0d bits wrong (first at %0d), FAIL", chain,
                             length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
                    failed++;
                end
            end
            $display("scan shift: %0d cycles, %0d of %0d chains failed", stream_length + longest, failed,
                     CHAINS);
            if (failed > 0) $fatal(1, "scan shift: FAIL");
            $display("scan shift: PASS");
            $finish;
        end
    end

endmodule
