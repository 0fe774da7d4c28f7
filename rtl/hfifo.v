// Hit FIFO of one group on a single-port macro, with read prefetch toward the crossbar.
module hfifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        write,
    input  wire [47:0] write_record,
    output reg         write_ready,
    output wire        out_valid,
    output reg  [47:0] out_record,
    input  wire        out_credit,
    output reg         mismatch
);

    localparam [8:0] READY_LIMIT = 9'd248;   // 256 places less the 8 kept for records in flight
    localparam [2:0] QUEUE_DEPTH = 3'd4;      // crossbar queue entries

    wire [7:0] write_pointer;
    wire [7:0] read_pointer;
    wire [8:0] fill;
    wire [2:0] credit;
    wire       write_pointer_mismatch;
    wire       read_pointer_mismatch;
    wire       fill_mismatch;
    wire       credit_mismatch;
    wire       credit_return_mismatch;
    wire       read_pending_mismatch;
    wire       out_valid_mismatch;

    // INPUT REGISTER
    reg         input_valid;
    reg  [47:0] input_record;
    wire        input_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= write;
        end
    end

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (input_clock)
    );

    always @(posedge input_clock or negedge rst_n) begin
        if (!rst_n) begin
            input_record <= 48'd0;
        end else begin
            input_record <= write_record;
        end
    end

    // PORT ACCESS
    // The registered input record always takes the port, so the input register never backs up.
    wire       read_fire;
    wire       sram_enable;
    wire [7:0] sram_address;
    wire [47:0] read_data;

    assign read_fire = ~input_valid & (fill != 9'd0) & (credit != 3'd0);
    assign sram_enable = input_valid | read_fire;
    assign sram_address = input_valid ? write_pointer : read_pointer;

    sram_256x48 u_store (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (input_valid),
        .address    (sram_address),
        .write_data (input_record),
        .read_data  (read_data)
    );

    // POINTERS AND FILL
    wire [8:0] fill_next;

    assign fill_next = input_valid ? fill + 9'd1 : (read_fire ? fill - 9'd1 : fill);

    tmr_register #(
        .WIDTH (8)
    ) u_write_pointer (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (input_valid),
        .d        (write_pointer + 8'd1),
        .q        (write_pointer),
        .mismatch (write_pointer_mismatch)
    );

    tmr_register #(
        .WIDTH (8)
    ) u_read_pointer (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (read_fire),
        .d        (read_pointer + 8'd1),
        .q        (read_pointer),
        .mismatch (read_pointer_mismatch)
    );

    tmr_register #(
        .WIDTH (9)
    ) u_fill (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (sram_enable),
        .d        (fill_next),
        .q        (fill),
        .mismatch (fill_mismatch)
    );

    // WRITE READY
    // Next cycle's input register holds this cycle's write, so it is counted as a used place.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else if (write) begin
            write_ready <= fill_next < READY_LIMIT;
        end else begin
            write_ready <= fill_next <= READY_LIMIT;
        end
    end

    // CREDITS
    // The credit and valid pulses are counter state in flight, so they are triplicated like the counters.
    wire credit_return;

    tmr_register #(
        .WIDTH (1)
    ) u_credit_return (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (1'b1),
        .d        (out_credit),
        .q        (credit_return),
        .mismatch (credit_return_mismatch)
    );

    tmr_register #(
        .WIDTH       (3),
        .RESET_VALUE (QUEUE_DEPTH)
    ) u_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (read_fire ^ credit_return),
        .d        (read_fire ? credit - 3'd1 : credit + 3'd1),
        .q        (credit),
        .mismatch (credit_mismatch)
    );

    // CAPTURE AND OUTPUT
    // DOUT goes straight into the output register, which also drives the long wire to the crossbar.
    wire read_pending;
    wire output_clock;

    tmr_register #(
        .WIDTH (1)
    ) u_read_pending (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (1'b1),
        .d        (read_fire),
        .q        (read_pending),
        .mismatch (read_pending_mismatch)
    );

    tmr_register #(
        .WIDTH (1)
    ) u_out_valid (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (1'b1),
        .d        (read_pending),
        .q        (out_valid),
        .mismatch (out_valid_mismatch)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            out_record <= 48'd0;
        end else begin
            out_record <= read_data;
        end
    end

    // MISMATCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= write_pointer_mismatch | read_pointer_mismatch | fill_mismatch | credit_mismatch
                        | credit_return_mismatch | read_pending_mismatch | out_valid_mismatch;
        end
    end

endmodule
