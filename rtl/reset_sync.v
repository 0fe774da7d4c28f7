// Reset synchronizer, three voted chains, assertion and release on the clock.
module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n,
    output wire rst_early_n,    // two clock edges ahead of rst_n
    output wire mismatch
);

    // CHAINS
    // The chains have no asynchronous clear, so the domain enters and leaves reset only after a clock edge.
    (* keep *) reg [STAGES-1:0] chain_a;
    (* keep *) reg [STAGES-1:0] chain_b;
    (* keep *) reg [STAGES-1:0] chain_c;

    always @(posedge clk) begin
        chain_a <= {chain_a[STAGES-2:0], raw_rst_n};
    end

    always @(posedge clk) begin
        chain_b <= {chain_b[STAGES-2:0], raw_rst_n};
    end

    always @(posedge clk) begin
        chain_c <= {chain_c[STAGES-2:0], raw_rst_n};
    end

    // VOTE AND TEST BYPASS
    wire last_a = chain_a[STAGES-1];
    wire last_b = chain_b[STAGES-1];
    wire last_c = chain_c[STAGES-1];
    wire voted = (last_a & (last_b | last_c)) | (last_b & last_c);

    // The early vote is taken two stages before the last one, so it has passed three stages only when STAGES is 5
    // or more. Leave rst_early_n open on a shorter chain.
    wire early_a = chain_a[STAGES-3];
    wire early_b = chain_b[STAGES-3];
    wire early_c = chain_c[STAGES-3];
    wire early_voted = (early_a & (early_b | early_c)) | (early_b & early_c);

    assign rst_n = test_mode ? raw_rst_n : voted;
    assign rst_early_n = test_mode ? raw_rst_n : early_voted;
    assign mismatch = (last_a ^ last_b) | (last_b ^ last_c);

endmodule
