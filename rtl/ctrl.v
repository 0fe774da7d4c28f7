// Control unit: AXI4-Lite slave on the control clock and register file on the core clock.
module ctrl (
    // CLOCKS AND RESETS
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         rst_core_early_n,       // low two clk_core edges ahead of rst_core_n
    input  wire         clk_ctrl,
    input  wire         rst_ctrl_n,
    input  wire         test_enable,
    input  wire         core_sync_mismatch,
    input  wire         ctrl_sync_mismatch,

    // AXI4-LITE SLAVE
    input  wire         awvalid,
    output wire         awready,
    input  wire [12:2]  awaddr,
    input  wire         wvalid,
    output wire         wready,
    input  wire [31:0]  wdata,
    output wire         bvalid,
    input  wire         bready,
    output wire [1:0]   bresp,
    input  wire         arvalid,
    output wire         arready,
    input  wire [12:2]  araddr,
    output wire         rvalid,
    input  wire         rready,
    output wire [31:0]  rdata,
    output wire [1:0]   rresp,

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
    output wire         table_write,
    output wire [8:0]   table_address,
    output wire [31:0]  table_write_data,
    input  wire [1:0]   table_ack,
    input  wire [63:0]  table_read_data,        // table t on 32t+31:32t

    // OTHER UNITS
    input  wire [31:0]  time_count,
    input  wire         time_mismatch,
    input  wire [7:0]   fifo_mismatch,
    input  wire         xbar_mismatch,
    input  wire         framer_mismatch
);

    // BETWEEN THE CLOCK DOMAINS
    wire        request;
    wire        request_write;
    wire [10:0] request_address;
    wire [31:0] request_data;
    wire        ctrl_in_reset;
    wire        ctrl_mismatch_toggle;
    wire        acknowledge;
    wire [1:0]  response;
    wire [31:0] response_data;
    wire        core_in_reset;

    // CONTROL CLOCK
    ctrl_axi u_axi (
        .clk             (clk_ctrl),
        .rst_n           (rst_ctrl_n),
        .sync_mismatch   (ctrl_sync_mismatch),
        .awvalid         (awvalid),
        .awready         (awready),
        .awaddr          (awaddr),
        .wvalid          (wvalid),
        .wready          (wready),
        .wdata           (wdata),
        .bvalid          (bvalid),
        .bready          (bready),
        .bresp           (bresp),
        .arvalid         (arvalid),
        .arready         (arready),
        .araddr          (araddr),
        .rvalid          (rvalid),
        .rready          (rready),
        .rdata           (rdata),
        .rresp           (rresp),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .in_reset        (ctrl_in_reset),
        .mismatch_toggle (ctrl_mismatch_toggle),
        .core_in_reset   (core_in_reset),
        .core_rst_early_n (rst_core_early_n),
        .acknowledge     (acknowledge),
        .response        (response),
        .response_data   (response_data)
    );

    // CORE CLOCK
    ctrl_regs u_regs (
        .clk                  (clk_core),
        .rst_n                (rst_core_n),
        .test_enable          (test_enable),
        .sync_mismatch        (core_sync_mismatch),
        .request              (request),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .ctrl_in_reset        (ctrl_in_reset),
        .ctrl_mismatch_toggle (ctrl_mismatch_toggle),
        .acknowledge          (acknowledge),
        .response             (response),
        .response_data        (response_data),
        .in_reset             (core_in_reset),
        .acq_run              (acq_run),
        .link_mask            (link_mask),
        .line_locked          (line_locked),
        .line_idle            (line_idle),
        .line_mismatch        (line_mismatch),
        .line_stat            (line_stat),
        .line_clear           (line_clear),
        .group_idle           (group_idle),
        .group_mismatch       (group_mismatch),
        .group_invalid        (group_invalid),
        .group_parity_error   (group_parity_error),
        .table_idle           (table_idle),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_address        (table_address),
        .table_write_data     (table_write_data),
        .table_ack            (table_ack),
        .table_read_data      (table_read_data),
        .time_count           (time_count),
        .time_mismatch        (time_mismatch),
        .fifo_mismatch        (fifo_mismatch),
        .xbar_mismatch        (xbar_mismatch),
        .framer_mismatch      (framer_mismatch)
    );

endmodule
