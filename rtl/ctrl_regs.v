// Register file, status counters and table access of the control port, on the core clock.
module ctrl_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         sync_mismatch,          // this domain's reset synchronizer

    // REQUEST FROM THE CONTROL PORT
    input  wire         request,
    input  wire         request_write,
    input  wire [10:0]  request_address,        // word address
    input  wire [31:0]  request_data,
    input  wire         ctrl_in_reset,
    input  wire         ctrl_mismatch_toggle,

    // ANSWER TO THE CONTROL PORT
    output wire         acknowledge,
    output wire [1:0]   response,
    output reg  [31:0]  response_data,
    output reg          in_reset,

    // CONFIGURATION
    output wire         acq_run,
    output wire [7:0]   link_mask,

    // RECEIVERS
    input  wire [31:0]  line_locked,
    input  wire [31:0]  line_idle,
    input  wire [31:0]  line_mismatch,
    input  wire [767:0] line_stat,              // line i on 24i+23:24i, laid out as LINE_STAT
    output wire [31:0]  line_clear,

    // GROUPS
    input  wire [7:0]   group_idle,
    input  wire [7:0]   group_mismatch,
    input  wire [7:0]   group_invalid,
    input  wire [7:0]   group_parity_error,

    // TABLES
    input  wire [1:0]   table_idle,
    output wire [1:0]   table_request,
    output reg          table_write,
    output reg  [8:0]   table_address,
    output reg  [31:0]  table_write_data,
    input  wire [1:0]   table_ack,
    input  wire [63:0]  table_read_data,        // table t on 32t+31:32t

    // OTHER UNITS
    input  wire [31:0]  time_count,
    input  wire         time_mismatch,
    input  wire [7:0]   fifo_mismatch,
    input  wire         xbar_mismatch,
    input  wire         framer_mismatch
);

    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] LINE_WAIT   = 3'd1;
    localparam [2:0] LINE_READ   = 3'd2;
    localparam [2:0] TABLE0_WAIT = 3'd3;
    localparam [2:0] TABLE1_WAIT = 3'd4;
    localparam [2:0] DONE        = 3'd5;

    localparam [1:0] OKAY   = 2'd0;
    localparam [1:0] SLVERR = 2'd2;
    localparam [1:0] DECERR = 2'd3;

    localparam [31:0] BLOCK_ID = 32'h52444F01;

    wire [2:0]  state;
    reg  [2:0]  state_next;
    wire        state_mismatch;
    wire        response_mismatch;
    wire        run;
    wire        run_mismatch;
    wire [7:0]  mask;
    wire        mask_mismatch;
    reg         drained;
    wire [15:0] invalid_count;
    wire [15:0] parity_count;
    wire [63:0] mismatch_count;                 // unit u on 8u+7:8u
    reg  [23:0] line_value;

    // ADDRESS DECODE
    wire       start = (state == IDLE) && request;
    wire       in_table = request_address[10];
    wire       in_lines = (request_address[10:5] == 6'd2);
    wire       in_low = (request_address[10:4] == 7'd0);
    wire [3:0] offset = request_address[3:0];
    wire       mapped_low = in_low && (offset != 4'd7) && (offset < 4'd10);
    wire       read_only = (offset == 4'd0) || (offset == 4'd3) || (offset == 4'd4) || (offset == 4'd5);
    wire       zero_mask = (offset == 4'd2) && (request_data[7:0] == 8'd0);

    reg [1:0] decision;

    always @(*) begin
        if (in_table) begin
            decision = drained ? OKAY : SLVERR;
        end else if (in_lines) begin
            decision = OKAY;
        end else if (!mapped_low) begin
            decision = DECERR;
        end else if (request_write && (read_only || zero_mask)) begin
            decision = SLVERR;
        end else begin
            decision = OKAY;
        end
    end

    wire write_ok = start && request_write && (decision == OKAY);

    // REGISTER READ
    reg [31:0] read_value;

    always @(*) begin
        case (offset)
            4'd0: read_value = BLOCK_ID;
            4'd1: read_value = {31'd0, run};
            4'd2: read_value = {24'd0, mask};
            4'd3: read_value = {30'd0, run, drained};
            4'd4: read_value = line_locked;
            4'd5: read_value = time_count;
            4'd6: read_value = {parity_count, invalid_count};
            4'd8: read_value = mismatch_count[31:0];
            4'd9: read_value = mismatch_count[63:32];
            default: read_value = 32'd0;
        endcase
    end

    // ACCESS STATE
    wire table_done = ((state == TABLE0_WAIT) && table_ack[0]) || ((state == TABLE1_WAIT) && table_ack[1]);

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start && (decision != OKAY)) begin
                    state_next = DONE;
                end else if (start && in_table) begin
                    state_next = request_address[9] ? TABLE1_WAIT : TABLE0_WAIT;
                end else if (start && in_lines && !request_write) begin
                    state_next = LINE_WAIT;
                end else if (start) begin
                    state_next = DONE;
                end
            end
            LINE_WAIT: begin
                state_next = LINE_READ;
            end
            LINE_READ: begin
                state_next = DONE;
            end
            TABLE0_WAIT: begin
                if (table_done) begin
                    state_next = DONE;
                end
            end
            TABLE1_WAIT: begin
                if (table_done) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (!request) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    tmr_register #(
        .WIDTH (3)
    ) u_state (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (state_next != state),
        .d        (state_next),
        .q        (state),
        .mismatch (state_mismatch)
    );

    tmr_register #(
        .WIDTH (2)
    ) u_response (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (start),
        .d        (decision),
        .q        (response),
        .mismatch (response_mismatch)
    );

    assign acknowledge = (state == DONE);

    // READ DATA
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_data <= 32'd0;
        end else if (start) begin
            response_data <= (decision == OKAY) ? read_value : 32'd0;
        end else if (state == LINE_READ) begin
            response_data <= {8'd0, line_value};
        end else if (table_done) begin
            response_data <= (state == TABLE1_WAIT) ? table_read_data[63:32] : table_read_data[31:0];
        end
    end

    // CONFIGURATION
    tmr_register #(
        .WIDTH (1)
    ) u_run (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (write_ok && in_low && (offset == 4'd1)),
        .d        (request_data[0]),
        .q        (run),
        .mismatch (run_mismatch)
    );

    tmr_register #(
        .WIDTH       (8),
        .RESET_VALUE (8'hFF)
    ) u_mask (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (write_ok && in_low && (offset == 4'd2)),
        .d        (request_data[7:0]),
        .q        (mask),
        .mismatch (mask_mismatch)
    );

    assign acq_run = run;
    assign link_mask = mask;

    // COUNTER CLEARS
    reg clear_table_stat;
    reg clear_mismatch0;
    reg clear_mismatch1;
    reg clear_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_table_stat <= 1'b0;
            clear_mismatch0 <= 1'b0;
            clear_mismatch1 <= 1'b0;
            clear_line <= 1'b0;
        end else begin
            clear_table_stat <= write_ok && in_low && (offset == 4'd6);
            clear_mismatch0 <= write_ok && in_low && (offset == 4'd8);
            clear_mismatch1 <= write_ok && in_low && (offset == 4'd9);
            clear_line <= write_ok && in_lines;
        end
    end

    // LINE COUNTER READ-BACK
    // Eight banks each pick one of their four lines, so the placer can keep each bank near its receivers.
    reg  [4:0] line_select;
    wire       line_enable = (start && in_lines && !request_write) || (state == LINE_WAIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_select <= 5'd0;
        end else begin
            line_select <= request_address[4:0];
        end
    end

    assign line_clear = {31'd0, clear_line} << line_select;

    wire [191:0] bank_value;
    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : u_bank
            wire [95:0] lines = line_stat[96 * bank +: 96];
            wire        bank_clk;
            reg  [23:0] picked;
            reg  [23:0] value;

            always @(*) begin
                case (line_select[1:0])
                    2'd0: picked = lines[23:0];
                    2'd1: picked = lines[47:24];
                    2'd2: picked = lines[71:48];
                    default: picked = lines[95:72];
                endcase
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (line_enable),
                .test_enable (test_enable),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 24'd0;
                end else begin
                    value <= picked;
                end
            end

            assign bank_value[24 * bank +: 24] = value;
        end
    endgenerate

    wire line_clk;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_enable),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    reg [23:0] bank_picked;

    always @(*) begin
        case (line_select[4:2])
            3'd0: bank_picked = bank_value[23:0];
            3'd1: bank_picked = bank_value[47:24];
            3'd2: bank_picked = bank_value[71:48];
            3'd3: bank_picked = bank_value[95:72];
            3'd4: bank_picked = bank_value[119:96];
            3'd5: bank_picked = bank_value[143:120];
            3'd6: bank_picked = bank_value[167:144];
            default: bank_picked = bank_value[191:168];
        endcase
    end

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_value <= 24'd0;
        end else begin
            line_value <= bank_picked;
        end
    end

    // TABLE ACCESS
    wire command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start && in_table),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_address <= 9'd0;
            table_write_data <= 32'd0;
        end else begin
            table_write <= request_write;
            table_address <= request_address[8:0];
            table_write_data <= request_data;
        end
    end

    assign table_request[0] = (state == TABLE0_WAIT);
    assign table_request[1] = (state == TABLE1_WAIT);

    // DRAIN STATUS
    // DRAINED waits seven cycles after a stop, so that a frame still on its way into a skid buffer is seen.
    reg       all_idle;
    reg [2:0] stop_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_idle <= 1'b1;
        end else begin
            all_idle <= (&line_idle) && (&group_idle) && (&table_idle);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_count <= 3'd7;
        end else if (run) begin
            stop_count <= 3'd0;
        end else if (stop_count != 3'd7) begin
            stop_count <= stop_count + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b1;
        end else begin
            drained <= (stop_count == 3'd7) && all_idle;
        end
    end

    // TABLE ENTRY ERRORS
    function [3:0] ones;
        input [7:0] bits;
        integer k;
        begin
            ones = 4'd0;
            for (k = 0; k < 8; k = k + 1) begin
                ones = ones + {3'd0, bits[k]};
            end
        end
    endfunction

    wire [3:0] invalid_pulses = ones(group_invalid);
    wire [3:0] parity_pulses = ones(group_parity_error);
    reg  [3:0] invalid_step;
    reg  [3:0] parity_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            invalid_step <= 4'd0;
            parity_step <= 4'd0;
        end else begin
            invalid_step <= invalid_pulses;
            parity_step <= parity_pulses;
        end
    end

    ctrl_counter #(
        .WIDTH      (16),
        .STEP_WIDTH (4)
    ) u_invalid (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (clear_table_stat),
        .step        (invalid_step),
        .count       (invalid_count)
    );

    ctrl_counter #(
        .WIDTH      (16),
        .STEP_WIDTH (4)
    ) u_parity (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (clear_table_stat),
        .step        (parity_step),
        .count       (parity_count)
    );

    // MISMATCH COUNTERS
    // A mismatch on the control clock shows as a change of its toggle flag. The flag is cleared by the control
    // reset and the seen copy by the core reset, so changes are ignored while either flag says reset.
    reg       toggle_seen;
    reg [7:0] unit_mismatch;
    wire      ctrl_mismatch = (ctrl_mismatch_toggle != toggle_seen) && !ctrl_in_reset && !in_reset;
    wire      port_mismatch = state_mismatch || response_mismatch || sync_mismatch || ctrl_mismatch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            unit_mismatch <= 8'd0;
        end else begin
            toggle_seen <= ctrl_mismatch_toggle;
            unit_mismatch[0] <= run_mismatch || mask_mismatch;
            unit_mismatch[1] <= time_mismatch;
            unit_mismatch[2] <= |line_mismatch;
            unit_mismatch[3] <= |group_mismatch;
            unit_mismatch[4] <= |fifo_mismatch;
            unit_mismatch[5] <= xbar_mismatch;
            unit_mismatch[6] <= framer_mismatch;
            unit_mismatch[7] <= port_mismatch;
        end
    end

    genvar unit;

    generate
        for (unit = 0; unit < 8; unit = unit + 1) begin : u_mismatch
            ctrl_counter #(
                .WIDTH      (8),
                .STEP_WIDTH (1)
            ) u_count (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       ((unit < 4) ? clear_mismatch0 : clear_mismatch1),
                .step        (unit_mismatch[unit]),
                .count       (mismatch_count[8 * unit +: 8])
            );
        end
    endgenerate

    // RESET FLAG
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= 1'b0;
        end
    end

endmodule
