// Global time count and the matrix time bus.
module timebase (
    input  wire        clk,
    input  wire        rst_n,
    output wire [31:0] time_count,
    output wire [13:0] time_gray,
    output wire        time_tick,
    output wire [17:0] time_epoch,
    output wire        mismatch
);

    // COUNT
    wire [31:0] count;
    wire [31:0] count_next = count + 32'd1;
    wire        count_mismatch;

    tmr_register #(
        .WIDTH (32)
    ) u_count (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (1'b1),
        .d        (count_next),
        .q        (count),
        .mismatch (count_mismatch)
    );

    assign time_count = count;
    assign time_epoch = count[31:14];

    // TIME BUS AND TICK
    // Both registers are loaded from the next count, so they agree with the count in every cycle.
    reg [13:0] gray;
    reg        tick;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gray <= 14'd0;
            tick <= 1'b1;
        end else begin
            gray <= count_next[13:0] ^ (count_next[13:0] >> 1);
            tick <= (count_next[13:0] == 14'd0);
        end
    end

    assign time_gray = gray;
    assign time_tick = tick;

    // MISMATCH
    reg mismatch_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_flag <= 1'b0;
        end else begin
            mismatch_flag <= count_mismatch;
        end
    end

    assign mismatch = mismatch_flag;

endmodule
