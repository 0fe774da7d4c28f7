// Packet framer of one link: hit packets, time packets and idle bytes.
module framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_service,     // registered link mask bit
    input  wire        grant,
    input  wire [2:0]  grant_fifo,
    input  wire [1:0]  grant_count,
    input  wire        time_tick,
    input  wire [17:0] time_epoch,     // held by the crossbar until the next tick
    input  wire [47:0] head_record,    // queue head of select_fifo
    output wire [2:0]  select_fifo,
    output wire        take,
    output wire        take_last,
    output wire        packet_end,
    output wire [2:0]  packet_fifo,
    output wire        time_pending,
    output reg  [7:0]  link_data,
    output reg         mismatch
);

    localparam [2:0] BETWEEN    = 3'd0;
    localparam [2:0] RECORD     = 3'd1;
    localparam [2:0] HIT_CHECK  = 3'd2;
    localparam [2:0] EPOCH      = 3'd3;
    localparam [2:0] TIME_CHECK = 3'd4;

    localparam [7:0] IDLE_BYTE = 8'h00;
    localparam [7:0] TIME_HEADER = 8'hC0;

    // PACKET STATE
    wire [2:0] phase;
    wire [2:0] position;          // byte within the record or the epoch
    wire [1:0] records_left;      // records still to take after the one held
    wire       pending;
    wire [2:0] pending_fifo;
    wire [1:0] pending_count;
    wire       packet_mismatch;
    wire       pending_mismatch;
    wire       time_mismatch;

    reg  [2:0] phase_next;
    reg  [2:0] position_next;
    reg  [1:0] records_left_next;
    reg  [2:0] packet_fifo_next;

    wire between;
    wire start_hit;
    wire start_time;
    wire next_record;

    assign between = phase == BETWEEN;
    assign start_hit = between & pending;
    assign start_time = between & ~pending & time_pending & in_service;
    assign next_record = (phase == RECORD) & (position == 3'd5) & (records_left != 2'd0);

    assign take = start_hit | next_record;
    assign take_last = (start_hit & (pending_count == 2'd1)) | (next_record & (records_left == 2'd1));
    assign select_fifo = between ? pending_fifo : packet_fifo;
    assign packet_end = phase == HIT_CHECK;

    always @(*) begin
        phase_next = phase;
        position_next = position + 3'd1;
        records_left_next = records_left;
        packet_fifo_next = packet_fifo;
        case (phase)
            BETWEEN: begin
                position_next = 3'd0;
                if (start_hit) begin
                    phase_next = RECORD;
                    records_left_next = pending_count - 2'd1;
                    packet_fifo_next = pending_fifo;
                end else if (start_time) begin
                    phase_next = EPOCH;
                end
            end
            RECORD: begin
                if (position == 3'd5) begin
                    position_next = 3'd0;
                    if (records_left == 2'd0) begin
                        phase_next = HIT_CHECK;
                    end else begin
                        records_left_next = records_left - 2'd1;
                    end
                end
            end
            EPOCH: begin
                if (position == 3'd2) begin
                    phase_next = TIME_CHECK;
                end
            end
            default: begin
                phase_next = BETWEEN;
                position_next = 3'd0;
            end
        endcase
    end

    tmr_register #(
        .WIDTH (11)
    ) u_packet (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (~between | take | start_time),
        .d        ({phase_next, position_next, records_left_next, packet_fifo_next}),
        .q        ({phase, position, records_left, packet_fifo}),
        .mismatch (packet_mismatch)
    );

    // PENDING GRANT
    // The allocator grants only a link that has taken every record of its packets, so grant and start_hit never meet.
    tmr_register #(
        .WIDTH (6)
    ) u_pending (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (grant | start_hit),
        .d        ({grant, grant_fifo, grant_count}),
        .q        ({pending, pending_fifo, pending_count}),
        .mismatch (pending_mismatch)
    );

    // PENDING TIME PACKET
    // A tick during the start of a time packet leaves another one pending, because the epoch may have changed.
    tmr_register #(
        .WIDTH (1)
    ) u_time_pending (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (time_tick | start_time | (time_pending & ~in_service)),
        .d        (in_service & (time_tick | ~start_time)),
        .q        (time_pending),
        .mismatch (time_mismatch)
    );

    // RECORD REGISTER
    reg  [47:0] record;
    wire        record_clock;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (record_clock)
    );

    always @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            record <= 48'd0;
        end else begin
            record <= head_record;
        end
    end

    // BYTE SELECTION
    reg  [7:0] record_byte;
    reg  [7:0] epoch_byte;
    reg  [7:0] start_byte;
    reg  [7:0] link_byte;
    reg  [7:0] check;

    always @(*) begin
        case (position)
            3'd0: record_byte = record[47:40];
            3'd1: record_byte = record[39:32];
            3'd2: record_byte = record[31:24];
            3'd3: record_byte = record[23:16];
            3'd4: record_byte = record[15:8];
            default: record_byte = record[7:0];
        endcase
    end

    always @(*) begin
        case (position)
            3'd0: epoch_byte = {6'd0, time_epoch[17:16]};
            3'd1: epoch_byte = time_epoch[15:8];
            default: epoch_byte = time_epoch[7:0];
        endcase
    end

    always @(*) begin
        if (pending) begin
            start_byte = {2'b10, pending_fifo, 1'b0, pending_count};
        end else if (start_time) begin
            start_byte = TIME_HEADER;
        end else begin
            start_byte = IDLE_BYTE;
        end
    end

    always @(*) begin
        case (phase)
            BETWEEN: link_byte = start_byte;
            RECORD: link_byte = record_byte;
            EPOCH: link_byte = epoch_byte;
            HIT_CHECK: link_byte = check;
            TIME_CHECK: link_byte = check;
            default: link_byte = IDLE_BYTE;
        endcase
    end

    // CHECK AND PORT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= 8'd0;
            link_data <= IDLE_BYTE;
        end else begin
            check <= between ? link_byte : check ^ link_byte;
            link_data <= link_byte;
        end
    end

    // MISMATCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= packet_mismatch | pending_mismatch | time_mismatch;
        end
    end

endmodule
