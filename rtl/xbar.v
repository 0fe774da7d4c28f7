// Crossbar: per-FIFO queues, round-robin allocator, record selection and the eight link framers.
module xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [7:0]   fifo_valid,
    input  wire [383:0] fifo_record,
    output wire [7:0]   fifo_credit,
    input  wire [7:0]   link_mask,
    input  wire         time_tick,
    input  wire [17:0]  time_epoch,
    output wire [63:0]  link_data,
    output reg          mismatch,
    output reg          framer_mismatch
);

    genvar fifo;
    genvar link;
    genvar slot;

    // FRAMER SIDE
    wire [23:0]  select_fifo;      // link l on bits 3l+2:3l
    wire [7:0]   take;
    wire [7:0]   take_last;
    wire [7:0]   packet_end;
    wire [23:0]  packet_fifo;
    wire [7:0]   time_pending;
    wire [7:0]   framer_flag;

    // QUEUE SIDE
    wire [383:0] head_record;      // queue f head on bits 48f+47:48f
    wire [23:0]  queue_count;      // queue f on bits 3f+2:3f
    wire [7:0]   pop;
    wire [23:0]  queue_flag;

    // INPUT REGISTERS
    // Records, mask and tick come over long wires and are registered here before any logic.
    wire [7:0]   arrival_valid;
    wire [1:0]   pulse_flag;
    wire [383:0] arrival_record;
    reg  [7:0]   in_service;
    reg          tick;
    reg  [17:0]  epoch;
    wire         epoch_clock;

    // The mask resets to every link in service, as LINK_MASK does, so that the first tick reaches every link.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_service <= 8'hFF;
            tick <= 1'b0;
        end else begin
            in_service <= link_mask;
            tick <= time_tick;
        end
    end

    // The valid and credit pulses are queue count state in flight, so they are triplicated like the counts.
    tmr_register #(
        .WIDTH (8)
    ) u_arrival_valid (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (1'b1),
        .d        (fifo_valid),
        .q        (arrival_valid),
        .mismatch (pulse_flag[0])
    );

    generate
        for (fifo = 0; fifo < 8; fifo = fifo + 1) begin : arrival
            reg  [47:0] record;
            wire        arrival_clock;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_valid[fifo]),
                .test_enable (test_enable),
                .gated_clk   (arrival_clock)
            );

            always @(posedge arrival_clock or negedge rst_n) begin
                if (!rst_n) begin
                    record <= 48'd0;
                end else begin
                    record <= fifo_record[48*fifo+47:48*fifo];
                end
            end

            assign arrival_record[48*fifo+47:48*fifo] = record;
        end
    endgenerate

    clock_gate u_epoch_gate (
        .clk         (clk),
        .enable      (time_tick),
        .test_enable (test_enable),
        .gated_clk   (epoch_clock)
    );

    always @(posedge epoch_clock or negedge rst_n) begin
        if (!rst_n) begin
            epoch <= 18'd0;
        end else begin
            epoch <= time_epoch;
        end
    end

    // QUEUES
    generate
        for (fifo = 0; fifo < 8; fifo = fifo + 1) begin : queue
            wire [1:0]  write_pointer;
            wire [1:0]  read_pointer;
            wire [2:0]  count;
            wire        push;
            wire [191:0] entries;
            reg  [47:0] head;

            // Credits keep a record from ever arriving at a full queue. One that does after a double upset of
            // a valid or credit pulse is dropped, which also takes the surplus credit out of the loop.
            assign push = arrival_valid[fifo] & ~count[2];

            for (slot = 0; slot < 4; slot = slot + 1) begin : store
                reg  [47:0] entry;
                wire        entry_clock;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (push & (write_pointer == slot)),
                    .test_enable (test_enable),
                    .gated_clk   (entry_clock)
                );

                always @(posedge entry_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        entry <= 48'd0;
                    end else begin
                        entry <= arrival_record[48*fifo+47:48*fifo];
                    end
                end

                assign entries[48*slot+47:48*slot] = entry;
            end

            always @(*) begin
                case (read_pointer)
                    2'd0: head = entries[47:0];
                    2'd1: head = entries[95:48];
                    2'd2: head = entries[143:96];
                    default: head = entries[191:144];
                endcase
            end

            assign head_record[48*fifo+47:48*fifo] = head;
            assign queue_count[3*fifo+2:3*fifo] = count;

            tmr_register #(
                .WIDTH (2)
            ) u_write_pointer (
                .clk      (clk),
                .rst_n    (rst_n),
                .en       (push),
                .d        (write_pointer + 2'd1),
                .q        (write_pointer),
                .mismatch (queue_flag[3*fifo])
            );

            tmr_register #(
                .WIDTH (2)
            ) u_read_pointer (
                .clk      (clk),
                .rst_n    (rst_n),
                .en       (pop[fifo]),
                .d        (read_pointer + 2'd1),
                .q        (read_pointer),
                .mismatch (queue_flag[3*fifo+1])
            );

            tmr_register #(
                .WIDTH (3)
            ) u_count (
                .clk      (clk),
                .rst_n    (rst_n),
                .en       (push ^ pop[fifo]),
                .d        (push ? count + 3'd1 : count - 3'd1),
                .q        (count),
                .mismatch (queue_flag[3*fifo+2])
            );
        end
    endgenerate

    // POPS AND RELEASES
    // Only the owning link takes records of a FIFO, so at most one term of each OR is set.
    wire [63:0] pop_match;         // FIFO f, link l on bit 8f+l
    wire [63:0] release_match;
    wire [7:0]  release_fifo;

    generate
        for (fifo = 0; fifo < 8; fifo = fifo + 1) begin : match
            for (link = 0; link < 8; link = link + 1) begin : by_link
                assign pop_match[8*fifo+link] = take[link] & (select_fifo[3*link+2:3*link] == fifo);
                assign release_match[8*fifo+link] = packet_end[link] & (packet_fifo[3*link+2:3*link] == fifo);
            end

            assign pop[fifo] = pop_match[8*fifo+7:8*fifo] != 8'd0;
            assign release_fifo[fifo] = release_match[8*fifo+7:8*fifo] != 8'd0;
        end
    endgenerate

    tmr_register #(
        .WIDTH (8)
    ) u_fifo_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (1'b1),
        .d        (pop),
        .q        (fifo_credit),
        .mismatch (pulse_flag[1])
    );

    // ALLOCATOR STATE
    wire [7:0] owned;
    wire [7:0] busy;
    wire [2:0] fifo_pointer;
    wire [2:0] link_pointer;
    wire [3:0] allocator_flag;

    // FIFO CHOICE
    wire [7:0] fifo_eligible;
    wire [7:0] fifo_from_pointer;
    wire [7:0] fifo_upper;
    wire [7:0] fifo_candidates;
    reg  [7:0] fifo_onehot;
    reg        fifo_seen;
    wire [2:0] grant_fifo;

    generate
        for (fifo = 0; fifo < 8; fifo = fifo + 1) begin : fifo_rank
            assign fifo_eligible[fifo] = ~owned[fifo] & (queue_count[3*fifo+2:3*fifo] != 3'd0);
        end
    endgenerate

    assign fifo_from_pointer = 8'hFF << fifo_pointer;

    assign fifo_upper = fifo_eligible & fifo_from_pointer;
    assign fifo_candidates = (fifo_upper != 8'd0) ? fifo_upper : fifo_eligible;

    always @(*) begin : fifo_first
        integer position;
        fifo_seen = 1'b0;
        for (position = 0; position < 8; position = position + 1) begin
            fifo_onehot[position] = fifo_candidates[position] & ~fifo_seen;
            fifo_seen = fifo_seen | fifo_candidates[position];
        end
    end

    assign grant_fifo[0] = (fifo_onehot & 8'hAA) != 8'd0;
    assign grant_fifo[1] = (fifo_onehot & 8'hCC) != 8'd0;
    assign grant_fifo[2] = (fifo_onehot & 8'hF0) != 8'd0;

    // LINK CHOICE
    wire [7:0] link_eligible;
    wire [7:0] link_from_pointer;
    wire [7:0] link_upper;
    wire [7:0] link_candidates;
    reg  [7:0] link_onehot;
    reg        link_seen;
    wire [2:0] grant_link;

    assign link_from_pointer = 8'hFF << link_pointer;
    assign link_eligible = in_service & ~busy & ~time_pending;
    assign link_upper = link_eligible & link_from_pointer;
    assign link_candidates = (link_upper != 8'd0) ? link_upper : link_eligible;

    always @(*) begin : link_first
        integer position;
        link_seen = 1'b0;
        for (position = 0; position < 8; position = position + 1) begin
            link_onehot[position] = link_candidates[position] & ~link_seen;
            link_seen = link_seen | link_candidates[position];
        end
    end

    assign grant_link[0] = (link_onehot & 8'hAA) != 8'd0;
    assign grant_link[1] = (link_onehot & 8'hCC) != 8'd0;
    assign grant_link[2] = (link_onehot & 8'hF0) != 8'd0;

    // GRANT
    // The packet takes at most three of the records now in the queue. No other link can take them in the meantime.
    wire       grant;
    wire [7:0] grant_fifo_onehot;
    wire [7:0] grant_link_onehot;
    reg  [1:0] grant_count;

    assign grant = fifo_seen & link_seen;
    assign grant_fifo_onehot = fifo_onehot & {8{grant}};
    assign grant_link_onehot = link_onehot & {8{grant}};

    always @(*) begin : count_select
        integer position;
        grant_count = 2'd0;
        for (position = 0; position < 8; position = position + 1) begin
            if (fifo_onehot[position]) begin
                grant_count = grant_count | (queue_count[3*position+2] ? 2'd3 : queue_count[3*position+:2]);
            end
        end
    end

    // OWNERS, BUSY LINKS, POINTERS
    // A FIFO is released as its check byte enters the port register, a link as its last record is taken.
    tmr_register #(
        .WIDTH (8)
    ) u_owned (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (grant | (release_fifo != 8'd0)),
        .d        ((owned & ~release_fifo) | grant_fifo_onehot),
        .q        (owned),
        .mismatch (allocator_flag[0])
    );

    tmr_register #(
        .WIDTH (8)
    ) u_busy (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (grant | (take_last != 8'd0)),
        .d        ((busy & ~take_last) | grant_link_onehot),
        .q        (busy),
        .mismatch (allocator_flag[1])
    );

    tmr_register #(
        .WIDTH (3)
    ) u_fifo_pointer (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (grant),
        .d        (grant_fifo + 3'd1),
        .q        (fifo_pointer),
        .mismatch (allocator_flag[2])
    );

    tmr_register #(
        .WIDTH (3)
    ) u_link_pointer (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (grant),
        .d        (grant_link + 3'd1),
        .q        (link_pointer),
        .mismatch (allocator_flag[3])
    );

    // FRAMERS
    generate
        for (link = 0; link < 8; link = link + 1) begin : lane
            reg [47:0] selected;

            always @(*) begin
                case (select_fifo[3*link+2:3*link])
                    3'd0: selected = head_record[47:0];
                    3'd1: selected = head_record[95:48];
                    3'd2: selected = head_record[143:96];
                    3'd3: selected = head_record[191:144];
                    3'd4: selected = head_record[239:192];
                    3'd5: selected = head_record[287:240];
                    3'd6: selected = head_record[335:288];
                    default: selected = head_record[383:336];
                endcase
            end

            framer u_framer (
                .clk          (clk),
                .rst_n        (rst_n),
                .test_enable  (test_enable),
                .in_service   (in_service[link]),
                .grant        (grant_link_onehot[link]),
                .grant_fifo   (grant_fifo),
                .grant_count  (grant_count),
                .time_tick    (tick),
                .time_epoch   (epoch),
                .head_record  (selected),
                .select_fifo  (select_fifo[3*link+2:3*link]),
                .take         (take[link]),
                .take_last    (take_last[link]),
                .packet_end   (packet_end[link]),
                .packet_fifo  (packet_fifo[3*link+2:3*link]),
                .time_pending (time_pending[link]),
                .link_data    (link_data[8*link+7:8*link]),
                .mismatch     (framer_flag[link])
            );
        end
    endgenerate

    // MISMATCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
            framer_mismatch <= 1'b0;
        end else begin
            mismatch <= (queue_flag != 24'd0) | (allocator_flag != 4'd0) | (pulse_flag != 2'd0);
            framer_mismatch <= framer_flag != 8'd0;
        end
    end

endmodule
