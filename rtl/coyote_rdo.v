// Readout periphery: 32 drain lines in, eight 8-bit links out.
module coyote_rdo #(
    parameter SKID_DEPTH = 2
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

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

endmodule
