// Decode table on one 512x32 macro, shared by four groups and the control port.
module dtab (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  group_request,
    input  wire [35:0] group_address,
    output wire [3:0]  group_grant,
    output wire [31:0] read_data,
    input  wire        ctrl_request,
    input  wire        ctrl_write,
    input  wire [8:0]  ctrl_address,
    input  wire [31:0] ctrl_write_data,
    output wire        ctrl_ack,
    output wire [31:0] ctrl_read_data,
    output wire        idle
);

    // ROUND ROBIN
    reg  [1:0] last_group;
    wire [3:0] after_last = 4'b1110 << last_group;
    wire [3:0] masked = group_request & after_last;
    wire [3:0] masked_pick = masked & (~masked + 4'd1);
    wire [3:0] plain_pick = group_request & (~group_request + 4'd1);
    wire [3:0] grant = (masked != 4'd0) ? masked_pick : plain_pick;
    wire       group_read = |group_request;

    assign group_grant = grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_group <= 2'd3;
        end else if (group_read) begin
            last_group <= {grant[3] | grant[2], grant[3] | grant[1]};
        end
    end

    // CONTROL ACCESS
    // A control access starts only in a cycle without a group request and holds off its own repeat until it is acknowledged.
    reg  [2:0] ctrl_stages;
    wire       ctrl_start = ctrl_request & ~group_read & ~|ctrl_stages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_stages <= 3'd0;
        end else begin
            ctrl_stages <= {ctrl_stages[1:0], ctrl_start};
        end
    end

    assign ctrl_ack = ctrl_stages[2];

    // Entry parity bits 11 and 27 are set here and bits 15:12 and 31:28 stored as 0.
    wire [10:0] low_entry = ctrl_write_data[10:0];
    wire [10:0] high_entry = ctrl_write_data[26:16];
    wire [31:0] table_word = {4'd0, ^high_entry, high_entry, 4'd0, ^low_entry, low_entry};

    // MACRO INPUT REGISTERS
    wire [8:0] granted_address = ({9{grant[0]}} & group_address[8:0])
                               | ({9{grant[1]}} & group_address[17:9])
                               | ({9{grant[2]}} & group_address[26:18])
                               | ({9{grant[3]}} & group_address[35:27])
                               | ({9{ctrl_start}} & ctrl_address);

    reg        macro_enable;
    reg        macro_write;
    reg [8:0]  macro_address;
    reg [31:0] macro_write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            macro_address <= 9'd0;
            macro_write_data <= 32'd0;
        end else begin
            macro_enable <= group_read | ctrl_start;
            macro_write <= ctrl_start & ctrl_write;
            macro_address <= granted_address;
            macro_write_data <= table_word;
        end
    end

    // MACRO AND OUTPUT CAPTURE
    // DOUT goes straight into the capture register, because the macro leaves only about 1.1 ns after its clock to output.
    wire [31:0] macro_read_data;
    reg  [31:0] captured;

    sram_512x32 u_table (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (macro_write_data),
        .read_data  (macro_read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 32'd0;
        end else begin
            captured <= macro_read_data;
        end
    end

    assign read_data = captured;
    assign ctrl_read_data = captured;

    // GROUP READS IN FLIGHT
    reg [2:0] group_stages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_stages <= 3'd0;
        end else begin
            group_stages <= {group_stages[1:0], group_read};
        end
    end

    assign idle = ~|group_stages;

endmodule
