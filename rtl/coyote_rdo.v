// Readout periphery: 32 drain lines in, eight 8-bit links out.
module coyote_rdo #(
    parameter SKID_DEPTH = 1
) (
    // CLOCKS AND RESETS
    input  wire        clk_core,
    input  wire        clk_ctrl,
    input  wire        rst_core_n,
    input  wire        rst_ctrl_n,

    // MATRIX
    input  wire [31:0] drain,
    output wire [13:0] time_gray,

    // LINKS
    output wire [63:0] link_data,

    // CONTROL PORT
    input  wire        ctrl_awvalid,
    output wire        ctrl_awready,
    input  wire [12:0] ctrl_awaddr,
    input  wire        ctrl_wvalid,
    output wire        ctrl_wready,
    input  wire [31:0] ctrl_wdata,
    input  wire [3:0]  ctrl_wstrb,
    output wire        ctrl_bvalid,
    input  wire        ctrl_bready,
    output wire [1:0]  ctrl_bresp,
    input  wire        ctrl_arvalid,
    output wire        ctrl_arready,
    input  wire [12:0] ctrl_araddr,
    output wire        ctrl_rvalid,
    input  wire        ctrl_rready,
    output wire [31:0] ctrl_rdata,
    output wire [1:0]  ctrl_rresp,

    // TEST
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // RESETS
    wire core_rst_n;
    wire core_rst_early_n;
    wire ctrl_rst_n;
    wire core_sync_mismatch;
    wire ctrl_sync_mismatch;

    // Five stages, so that the control port sees the core reset coming two clk_core edges before it asserts.
    reset_sync #(
        .STAGES (5)
    ) u_core_reset (
        .clk         (clk_core),
        .raw_rst_n   (rst_core_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n),
        .rst_early_n (core_rst_early_n),
        .mismatch    (core_sync_mismatch)
    );

    reset_sync u_ctrl_reset (
        .clk         (clk_ctrl),
        .raw_rst_n   (rst_ctrl_n),
        .test_mode   (test_mode),
        .rst_n       (ctrl_rst_n),
        .rst_early_n (),
        .mismatch    (ctrl_sync_mismatch)
    );

    // CONFIGURATION AND STATUS
    wire         acq_run;
    wire [7:0]   link_mask;
    wire [31:0]  line_locked;
    wire [31:0]  line_idle;
    wire [31:0]  line_mismatch;
    wire [767:0] line_stat;
    wire [31:0]  line_clear;
    wire [7:0]   group_idle;
    wire [7:0]   group_mismatch;
    wire [7:0]   group_invalid;
    wire [7:0]   group_parity_error;
    wire [1:0]   table_idle;
    wire [1:0]   table_ctrl_request;
    wire         table_ctrl_write;
    wire [8:0]   table_ctrl_address;
    wire [31:0]  table_ctrl_write_data;
    wire [1:0]   table_ctrl_ack;
    wire [63:0]  table_ctrl_read_data;
    wire [7:0]   fifo_mismatch;
    wire         xbar_mismatch;
    wire         framer_mismatch;

    // TIME BASE
    wire [31:0] time_count;
    wire        time_tick;
    wire [17:0] time_epoch;
    wire        time_mismatch;

    timebase u_timebase (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .time_count (time_count),
        .time_gray  (time_gray),
        .time_tick  (time_tick),
        .time_epoch (time_epoch),
        .mismatch   (time_mismatch)
    );

    // RECEIVERS
    wire [31:0]   frame_written;
    wire [31:0]   frame_valid;
    wire [1183:0] frame_payload;                // line i on 37i+36:37i
    wire [31:0]   frame_pop;

    genvar line;

    generate
        for (line = 0; line < 32; line = line + 1) begin : u_rx
            rx_line #(
                .SKID_DEPTH (SKID_DEPTH)
            ) rx_line (
                .clk            (clk_core),
                .rst_n          (core_rst_n),
                .test_enable    (scan_en),
                .acq_run        (acq_run),
                .drain_bit      (drain[line]),
                .frame_written  (frame_written[line]),
                .frame_valid    (frame_valid[line]),
                .frame_payload  (frame_payload[37 * line +: 37]),
                .frame_pop      (frame_pop[line]),
                .locked         (line_locked[line]),
                .overflow_count (line_stat[24 * line +: 8]),
                .error_count    (line_stat[24 * line + 8 +: 8]),
                .unlocked_count (line_stat[24 * line + 16 +: 8]),
                .count_clear    (line_clear[line]),
                .idle           (line_idle[line]),
                .mismatch       (line_mismatch[line])
            );
        end
    endgenerate

    // GROUPS
    wire [7:0]   group_table_request;
    wire [71:0]  group_table_address;           // group g on 9g+8:9g
    wire [7:0]   group_table_grant;
    wire [63:0]  table_read_data;               // table t on 32t+31:32t
    wire [7:0]   group_fifo_write;
    wire [383:0] group_fifo_record;             // group g on 48g+47:48g
    wire [7:0]   fifo_write_ready;

    genvar group;

    generate
        for (group = 0; group < 8; group = group + 1) begin : u_grp
            grp #(
                .GROUP      (group),
                .SKID_DEPTH (SKID_DEPTH)
            ) grp (
                .clk                (clk_core),
                .rst_n              (core_rst_n),
                .test_enable        (scan_en),
                .frame_written      (frame_written[4 * group +: 4]),
                .frame_valid        (frame_valid[4 * group +: 4]),
                .frame_payload      (frame_payload[148 * group +: 148]),
                .frame_pop          (frame_pop[4 * group +: 4]),
                .time_count         (time_count[18:0]),
                .table_request      (group_table_request[group]),
                .table_address      (group_table_address[9 * group +: 9]),
                .table_grant        (group_table_grant[group]),
                .table_data         (table_read_data[32 * (group / 4) +: 32]),
                .fifo_write         (group_fifo_write[group]),
                .fifo_record        (group_fifo_record[48 * group +: 48]),
                .fifo_ready         (fifo_write_ready[group]),
                .table_invalid      (group_invalid[group]),
                .table_parity_error (group_parity_error[group]),
                .idle               (group_idle[group]),
                .mismatch           (group_mismatch[group])
            );
        end
    endgenerate

    // DECODE TABLES
    genvar table_number;

    generate
        for (table_number = 0; table_number < 2; table_number = table_number + 1) begin : u_dtab
            dtab dtab (
                .clk             (clk_core),
                .rst_n           (core_rst_n),
                .group_request   (group_table_request[4 * table_number +: 4]),
                .group_address   (group_table_address[36 * table_number +: 36]),
                .group_grant     (group_table_grant[4 * table_number +: 4]),
                .read_data       (table_read_data[32 * table_number +: 32]),
                .ctrl_request    (table_ctrl_request[table_number]),
                .ctrl_write      (table_ctrl_write),
                .ctrl_address    (table_ctrl_address),
                .ctrl_write_data (table_ctrl_write_data),
                .ctrl_ack        (table_ctrl_ack[table_number]),
                .ctrl_read_data  (table_ctrl_read_data[32 * table_number +: 32]),
                .idle            (table_idle[table_number])
            );
        end
    endgenerate

    // HIT FIFOS
    wire [7:0]   fifo_out_valid;
    wire [383:0] fifo_out_record;               // FIFO f on 48f+47:48f
    wire [7:0]   fifo_out_credit;

    genvar fifo;

    generate
        for (fifo = 0; fifo < 8; fifo = fifo + 1) begin : u_fifo
            hfifo hfifo (
                .clk          (clk_core),
                .rst_n        (core_rst_n),
                .test_enable  (scan_en),
                .write        (group_fifo_write[fifo]),
                .write_record (group_fifo_record[48 * fifo +: 48]),
                .write_ready  (fifo_write_ready[fifo]),
                .out_valid    (fifo_out_valid[fifo]),
                .out_record   (fifo_out_record[48 * fifo +: 48]),
                .out_credit   (fifo_out_credit[fifo]),
                .mismatch     (fifo_mismatch[fifo])
            );
        end
    endgenerate

    // CROSSBAR AND FRAMERS
    xbar u_xbar (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .fifo_valid      (fifo_out_valid),
        .fifo_record     (fifo_out_record),
        .fifo_credit     (fifo_out_credit),
        .link_mask       (link_mask),
        .time_tick       (time_tick),
        .time_epoch      (time_epoch),
        .link_data       (link_data),
        .mismatch        (xbar_mismatch),
        .framer_mismatch (framer_mismatch)
    );

    // CONTROL
    ctrl u_ctrl (
        .clk_core           (clk_core),
        .rst_core_n         (core_rst_n),
        .rst_core_early_n   (core_rst_early_n),
        .clk_ctrl           (clk_ctrl),
        .rst_ctrl_n         (ctrl_rst_n),
        .test_enable        (scan_en),
        .core_sync_mismatch (core_sync_mismatch),
        .ctrl_sync_mismatch (ctrl_sync_mismatch),
        .awvalid            (ctrl_awvalid),
        .awready            (ctrl_awready),
        .awaddr             (ctrl_awaddr[12:2]),
        .wvalid             (ctrl_wvalid),
        .wready             (ctrl_wready),
        .wdata              (ctrl_wdata),
        .bvalid             (ctrl_bvalid),
        .bready             (ctrl_bready),
        .bresp              (ctrl_bresp),
        .arvalid            (ctrl_arvalid),
        .arready            (ctrl_arready),
        .araddr             (ctrl_araddr[12:2]),
        .rvalid             (ctrl_rvalid),
        .rready             (ctrl_rready),
        .rdata              (ctrl_rdata),
        .rresp              (ctrl_rresp),
        .acq_run            (acq_run),
        .link_mask          (link_mask),
        .line_locked        (line_locked),
        .line_idle          (line_idle),
        .line_mismatch      (line_mismatch),
        .line_stat          (line_stat),
        .line_clear         (line_clear),
        .group_idle         (group_idle),
        .group_mismatch     (group_mismatch),
        .group_invalid      (group_invalid),
        .group_parity_error (group_parity_error),
        .table_idle         (table_idle),
        .table_request      (table_ctrl_request),
        .table_write        (table_ctrl_write),
        .table_address      (table_ctrl_address),
        .table_write_data   (table_ctrl_write_data),
        .table_ack          (table_ctrl_ack),
        .table_read_data    (table_ctrl_read_data),
        .time_count         (time_count),
        .time_mismatch      (time_mismatch),
        .fifo_mismatch      (fifo_mismatch),
        .xbar_mismatch      (xbar_mismatch),
        .framer_mismatch    (framer_mismatch)
    );

    // SCAN
    // Chains are stitched after placement, so the outputs stay tied low in the RTL.
    assign scan_out = 8'd0;

endmodule
