// Group of four lines: stop-bit order, time extension, table lookup and record.
module grp #(
    parameter GROUP = 0,
    parameter SKID_DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [3:0]   frame_written,
    input  wire [3:0]   frame_valid,
    input  wire [147:0] frame_payload,
    output wire [3:0]   frame_pop,
    input  wire [18:0]  time_count,
    output wire         table_request,
    output wire [8:0]   table_address,
    input  wire         table_grant,
    input  wire [31:0]  table_data,
    output wire         fifo_write,
    output wire [47:0]  fifo_record,
    input  wire         fifo_ready,
    output wire         table_invalid,
    output wire         table_parity_error,
    output wire         idle,
    output wire         mismatch
);

    localparam QUEUE_DEPTH = 4 * SKID_DEPTH;
    localparam COUNT_WIDTH = (QUEUE_DEPTH > 7) ? 4 : 3;
    localparam [2:0] GROUP_BITS = GROUP;

    // frame_valid is left unused because the order queue already holds one entry for every frame in the skid buffers.

    // ORDER QUEUE
    // Entries shift toward slot 0 on a pop, so the head line is always slot 0.
    wire [2*QUEUE_DEPTH-1:0] queue;
    wire [COUNT_WIDTH-1:0]   queue_count;
    wire                     queue_mismatch;
    wire                     count_mismatch;

    reg                      request_valid;
    wire                     queue_busy = (queue_count != 0);
    wire                     pop = queue_busy & ~request_valid;
    wire [1:0]               head = queue[1:0];

    // Lines whose stop bits meet in one cycle are queued lowest line first.
    wire [COUNT_WIDTH-1:0] base = queue_count - pop;
    wire [COUNT_WIDTH-1:0] offset1 = {{(COUNT_WIDTH-1){1'b0}}, frame_written[0]};
    wire [COUNT_WIDTH-1:0] offset2 = offset1 + {{(COUNT_WIDTH-1){1'b0}}, frame_written[1]};
    wire [COUNT_WIDTH-1:0] offset3 = offset2 + {{(COUNT_WIDTH-1){1'b0}}, frame_written[2]};
    wire [COUNT_WIDTH-1:0] written_total = offset3 + {{(COUNT_WIDTH-1){1'b0}}, frame_written[3]};

    wire [COUNT_WIDTH-1:0] slot0 = base;
    wire [COUNT_WIDTH-1:0] slot1 = base + offset1;
    wire [COUNT_WIDTH-1:0] slot2 = base + offset2;
    wire [COUNT_WIDTH-1:0] slot3 = base + offset3;

    reg [2*QUEUE_DEPTH-1:0] queue_next;

    // Every entry is written at a constant index. Yosys turns a write at a variable index into a part-select
    // with a negative base, which Verilator misplaces, so the flattened netlist would queue every line as line 0.
    always @(*) begin : queue_insert
        integer position;
        queue_next = pop ? {2'b00, queue[2*QUEUE_DEPTH-1:2]} : queue;
        for (position = 0; position < QUEUE_DEPTH; position = position + 1) begin
            if (frame_written[0] && slot0 == position) begin
                queue_next[2*position +: 2] = 2'd0;
            end
            if (frame_written[1] && slot1 == position) begin
                queue_next[2*position +: 2] = 2'd1;
            end
            if (frame_written[2] && slot2 == position) begin
                queue_next[2*position +: 2] = 2'd2;
            end
            if (frame_written[3] && slot3 == position) begin
                queue_next[2*position +: 2] = 2'd3;
            end
        end
    end

    wire queue_change = pop | (|frame_written);

    tmr_register #(
        .WIDTH (2 * QUEUE_DEPTH)
    ) u_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (queue_change),
        .d        (queue_next),
        .q        (queue),
        .mismatch (queue_mismatch)
    );

    tmr_register #(
        .WIDTH (COUNT_WIDTH)
    ) u_queue_count (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (queue_change),
        .d        (base + written_total),
        .q        (queue_count),
        .mismatch (count_mismatch)
    );

    // LINE SELECT
    wire [36:0] selected = frame_payload[37*head +: 37];

    assign frame_pop = {3'b000, pop} << head;

    // REQUEST STAGE
    wire        request_clk;
    reg  [1:0]  request_line;
    reg  [1:0]  request_subcolumn;
    reg  [6:0]  request_row;
    reg  [13:0] request_gray;
    reg  [3:0]  request_fine;
    reg  [9:0]  request_code;
    reg         ready;          // fifo_ready, registered at this end of the long path

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_line <= 2'd0;
            request_subcolumn <= 2'd0;
            request_row <= 7'd0;
            request_gray <= 14'd0;
            request_fine <= 4'd0;
            request_code <= 10'd0;
        end else begin
            request_line <= head;
            request_subcolumn <= selected[36:35];
            request_row <= selected[34:28];
            request_gray <= selected[27:14];
            request_fine <= selected[13:10];
            request_code <= selected[9:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            request_valid <= pop | (request_valid & ~table_grant);
            ready <= fifo_ready;
        end
    end

    assign table_request = request_valid & ready;
    assign table_address = request_code[9:1];

    // LOOKUP STAGE
    // The time count crosses the die, so it goes into a register at the grant with no logic in front.
    wire        lookup_clk;
    reg         lookup_valid;
    reg  [18:0] lookup_time;

    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (table_grant),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_time <= 19'd0;
        end else begin
            lookup_time <= time_count;
        end
    end

    // GRAY DECODE AND TIME EXTENSION
    // The request stage is reloaded only once it is empty, so it still holds the granted frame in the cycle after the grant.
    wire [13:0] gray_fold1 = request_gray ^ (request_gray >> 1);
    wire [13:0] gray_fold2 = gray_fold1 ^ (gray_fold1 >> 2);
    wire [13:0] gray_fold4 = gray_fold2 ^ (gray_fold2 >> 4);
    wire [13:0] stamp = gray_fold4 ^ (gray_fold4 >> 8);

    // The record time keeps the stamp as its low 14 bits and borrows from the count above when the stamp is ahead.
    wire        borrow = (stamp > lookup_time[13:0]);
    wire [18:0] extended_time = {lookup_time[18:14] - borrow, stamp};
    wire [6:0]  column = {GROUP_BITS, request_line, request_subcolumn};

    // BODY STAGE
    // Grants are at least two cycles apart, so the body stage holds its record until the table data arrive.
    wire        body_clk;
    reg         body_valid;
    reg  [36:0] body_fields;
    reg         body_odd;
    reg         body_parity;
    reg         record_valid;

    clock_gate u_body_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (test_enable),
        .gated_clk   (body_clk)
    );

    always @(posedge body_clk or negedge rst_n) begin
        if (!rst_n) begin
            body_fields <= 37'd0;
            body_odd <= 1'b0;
        end else begin
            body_fields <= {column, request_row, extended_time, request_fine};
            body_odd <= request_code[0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            body_valid <= 1'b0;
            record_valid <= 1'b0;
            body_parity <= 1'b0;
        end else begin
            lookup_valid <= table_grant;
            body_valid <= lookup_valid;
            record_valid <= body_valid;
            body_parity <= ^body_fields;
        end
    end

    // ENTRY CHECK AND RECORD
    // A used entry has even parity and a clear invalid flag, so its count has the parity of bit 11.
    wire [11:0] entry = body_odd ? table_data[27:16] : table_data[11:0];
    wire        entry_bad = ^entry;
    wire        replace = entry_bad | entry[10];
    wire [9:0]  count = entry[9:0] | {10{replace}};

    assign fifo_write = record_valid;
    assign fifo_record = {body_parity ^ (entry[11] & ~replace), body_fields, count};

    // TABLE STATUS
    reg invalid_pulse;
    reg parity_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            invalid_pulse <= 1'b0;
            parity_pulse <= 1'b0;
        end else begin
            invalid_pulse <= record_valid & ~entry_bad & entry[10];
            parity_pulse <= record_valid & entry_bad;
        end
    end

    assign table_invalid = invalid_pulse;
    assign table_parity_error = parity_pulse;

    assign idle = ~(queue_busy | request_valid | lookup_valid | body_valid | record_valid);

    // MISMATCH
    reg mismatch_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_flag <= 1'b0;
        end else begin
            mismatch_flag <= queue_mismatch | count_mismatch;
        end
    end

    assign mismatch = mismatch_flag;

endmodule
