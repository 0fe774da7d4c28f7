// Drain line receiver with lock rule, skid buffer and line counters.
module rx_line #(
    parameter SKID_DEPTH = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        acq_run,
    input  wire        drain_bit,
    output wire        frame_written,
    output wire        frame_valid,
    output wire [36:0] frame_payload,
    input  wire        frame_pop,
    output wire        locked,
    output wire [7:0]  overflow_count,
    output wire [7:0]  error_count,
    output wire [7:0]  unlocked_count,
    input  wire        count_clear,
    output wire        idle,
    output wire        mismatch
);

    localparam OCCUPANCY_WIDTH = (SKID_DEPTH > 1) ? 2 : 1;
    localparam POINTER_WIDTH = (SKID_DEPTH > 2) ? 2 : 1;
    localparam [31:0] DEPTH = SKID_DEPTH;
    localparam [31:0] LAST_INDEX = SKID_DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_INDEX[POINTER_WIDTH-1:0];
    localparam [OCCUPANCY_WIDTH-1:0] FULL = DEPTH[OCCUPANCY_WIDTH-1:0];

    // INPUT REGISTER
    reg line_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_bit <= 1'b0;
        end else begin
            line_bit <= drain_bit;
        end
    end

    // DESERIALIZER
    reg [5:0]  bits_left;    // frame bits still to come after the one in line_bit, 0 outside a frame
    reg [38:0] frame_bits;   // bits 1 to 39 of the last frame, stop bit at 0
    reg        frame_parity; // XOR of bits 1 to 39, 0 for a good frame
    reg        frame_done;   // cycle 1 of a frame

    reg        lock_state;
    reg        last_bad;
    reg [2:0]  good_run;
    reg [5:0]  zero_run;     // zero cycles outside a frame, up to 40

    wire in_frame = (bits_left != 6'd0);
    wire frame_end = frame_done & acq_run;
    wire frame_good = ~frame_bits[0] & ~frame_parity;
    wire frame_bad = frame_end & ~frame_good;
    wire stop_bit_now = in_frame & (bits_left == 6'd1);

    // A bad frame that leaves the receiver unlocked skips a cycle, which moves the search by one bit.
    wire skip_cycle = frame_bad & (~lock_state | last_bad);
    wire start_bit = acq_run & ~in_frame & line_bit & ~skip_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bits <= 39'd0;
        end else begin
            frame_bits <= {frame_bits[37:0], line_bit};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_parity <= 1'b0;
        end else if (start_bit) begin
            frame_parity <= 1'b0;
        end else begin
            frame_parity <= frame_parity ^ line_bit;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_left <= 6'd0;
            frame_done <= 1'b0;
        end else if (!acq_run) begin
            bits_left <= 6'd0;
            frame_done <= 1'b0;
        end else begin
            frame_done <= stop_bit_now;
            if (start_bit) begin
                bits_left <= 6'd39;
            end else if (in_frame) begin
                bits_left <= bits_left - 6'd1;
            end
        end
    end

    // LOCK RULE
    // Zeros are counted while acquisition is stopped too, so an idle line is locked from its first running cycle.
    wire zero_cycle = ~in_frame & ~line_bit;
    wire zero_run_full = (zero_run == 6'd40);
    wire gap_lock = zero_run_full & ~lock_state;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_run <= 6'd0;
        end else if (!zero_cycle) begin
            zero_run <= 6'd0;
        end else if (!zero_run_full) begin
            zero_run <= zero_run + 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_state <= 1'b0;
            last_bad <= 1'b0;
            good_run <= 3'd0;
        end else if (!acq_run) begin
            lock_state <= 1'b0;
            last_bad <= 1'b0;
            good_run <= 3'd0;
        end else if (frame_end && lock_state) begin
            if (frame_good) begin
                last_bad <= 1'b0;
            end else if (last_bad) begin
                lock_state <= 1'b0;
                last_bad <= 1'b0;
            end else begin
                last_bad <= 1'b1;
            end
        end else if (frame_end) begin
            if (!frame_good) begin
                good_run <= 3'd0;
            end else if (good_run == 3'd7) begin
                lock_state <= 1'b1;
                good_run <= 3'd0;
            end else begin
                good_run <= good_run + 3'd1;
            end
        end else if (gap_lock) begin
            lock_state <= 1'b1;
            good_run <= 3'd0;
        end
    end

    assign locked = lock_state;

    // FRAME HANDLING
    wire [OCCUPANCY_WIDTH-1:0] occupancy;
    wire skid_full = (occupancy == FULL);
    wire forward = frame_end & lock_state & frame_good;

    assign frame_written = forward & ~skid_full;

    wire overflow_event = forward & skid_full;
    wire error_event = frame_bad & lock_state;
    wire unlocked_event = frame_end & ~lock_state;

    // SKID BUFFER
    wire occupancy_mismatch;
    wire pointer_mismatch;

    tmr_register #(
        .WIDTH (OCCUPANCY_WIDTH)
    ) u_occupancy (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (frame_written | frame_pop),
        .d        (occupancy + frame_written - frame_pop),
        .q        (occupancy),
        .mismatch (occupancy_mismatch)
    );

    assign frame_valid = (occupancy != 0);
    assign idle = ~frame_valid;

    generate
        if (SKID_DEPTH == 1) begin : single_entry
            wire gated_clk;
            reg [36:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (frame_written),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 37'd0;
                end else begin
                    entry <= frame_bits[38:2];
                end
            end

            assign frame_payload = entry;
            assign pointer_mismatch = 1'b0;
        end else begin : entries
            wire [POINTER_WIDTH-1:0] write_pointer;
            wire [POINTER_WIDTH-1:0] read_pointer;
            wire                     write_mismatch;
            wire                     read_mismatch;
            wire [37*SKID_DEPTH-1:0] payloads;

            wire last_write = (write_pointer == LAST_ENTRY);
            wire last_read = (read_pointer == LAST_ENTRY);

            tmr_register #(
                .WIDTH (POINTER_WIDTH)
            ) u_write_pointer (
                .clk      (clk),
                .rst_n    (rst_n),
                .en       (frame_written),
                .d        (last_write ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1),
                .q        (write_pointer),
                .mismatch (write_mismatch)
            );

            tmr_register #(
                .WIDTH (POINTER_WIDTH)
            ) u_read_pointer (
                .clk      (clk),
                .rst_n    (rst_n),
                .en       (frame_pop),
                .d        (last_read ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1),
                .q        (read_pointer),
                .mismatch (read_mismatch)
            );

            genvar i;
            for (i = 0; i < SKID_DEPTH; i = i + 1) begin : entry
                wire gated_clk;
                reg [36:0] payload;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (frame_written & (write_pointer == i)),
                    .test_enable (test_enable),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        payload <= 37'd0;
                    end else begin
                        payload <= frame_bits[38:2];
                    end
                end

                assign payloads[37*i +: 37] = payload;
            end

            assign frame_payload = payloads[37*read_pointer +: 37];
            assign pointer_mismatch = write_mismatch | read_mismatch;
        end
    endgenerate

    // LINE COUNTERS
    wire [2:0]  count_events = {unlocked_event, error_event, overflow_event};
    wire [23:0] counts;

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : counter
            wire gated_clk;
            reg [7:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (count_clear | (count_events[j] & ~&value)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else if (count_clear) begin
                    value <= 8'd0;
                end else begin
                    value <= value + 8'd1;
                end
            end

            assign counts[8*j +: 8] = value;
        end
    endgenerate

    assign overflow_count = counts[7:0];
    assign error_count = counts[15:8];
    assign unlocked_count = counts[23:16];

    // MISMATCH
    reg mismatch_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_flag <= 1'b0;
        end else begin
            mismatch_flag <= occupancy_mismatch | pointer_mismatch;
        end
    end

    assign mismatch = mismatch_flag;

endmodule
