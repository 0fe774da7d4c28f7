`timescale 1ns/1ps

module reset_xcheck_tb;

    reg         clk_core = 1'b0;
    reg         clk_ctrl = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_ctrl_n = 1'b0;
    reg  [31:0] drain = 32'd0;
    reg         ctrl_awvalid = 1'b0;
    reg  [12:0] ctrl_awaddr = 13'd0;
    reg         ctrl_wvalid = 1'b0;
    reg  [31:0] ctrl_wdata = 32'd0;
    reg         ctrl_bready = 1'b1;
    reg         ctrl_arvalid = 1'b0;
    reg  [12:0] ctrl_araddr = 13'd0;
    reg         ctrl_rready = 1'b1;
    wire [13:0] time_gray;
    wire [63:0] link_data;
    wire        ctrl_awready;
    wire        ctrl_wready;
    wire        ctrl_bvalid;
    wire [1:0]  ctrl_bresp;
    wire        ctrl_arready;
    wire        ctrl_rvalid;
    wire [31:0] ctrl_rdata;
    wire [1:0]  ctrl_rresp;
    wire [7:0]  scan_out;

    coyote_rdo dut (
        .clk_core     (clk_core),
        .clk_ctrl     (clk_ctrl),
        .rst_core_n   (rst_core_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .drain        (drain),
        .time_gray    (time_gray),
        .link_data    (link_data),
        .ctrl_awvalid (ctrl_awvalid),
        .ctrl_awready (ctrl_awready),
        .ctrl_awaddr  (ctrl_awaddr),
        .ctrl_wvalid  (ctrl_wvalid),
        .ctrl_wready  (ctrl_wready),
        .ctrl_wdata   (ctrl_wdata),
        .ctrl_wstrb   (4'hF),
        .ctrl_bvalid  (ctrl_bvalid),
        .ctrl_bready  (ctrl_bready),
        .ctrl_bresp   (ctrl_bresp),
        .ctrl_arvalid (ctrl_arvalid),
        .ctrl_arready (ctrl_arready),
        .ctrl_araddr  (ctrl_araddr),
        .ctrl_rvalid  (ctrl_rvalid),
        .ctrl_rready  (ctrl_rready),
        .ctrl_rdata   (ctrl_rdata),
        .ctrl_rresp   (ctrl_rresp),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // CLOCKS
    always #4.255 clk_core = ~clk_core;

    always @(posedge clk_core) clk_ctrl <= ~clk_ctrl;

    // CHECKS
    integer unknown = 0;
    reg     checking = 1'b0;

    wire [150:0] outputs = {time_gray, link_data, ctrl_awready, ctrl_wready, ctrl_bvalid, ctrl_bresp,
                            ctrl_arready, ctrl_rvalid, ctrl_rdata, ctrl_rresp, scan_out};

    always @(negedge clk_core) begin
        if (checking && ^outputs === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 10) $display("unknown output at %0t ns: %h", $time, outputs);
        end
    end

    task ctrl_cycle;
        begin
            @(negedge clk_core);
            while (clk_ctrl !== 1'b0) @(negedge clk_core);
        end
    endtask

    task read_word(input [12:0] address);
        begin
            ctrl_cycle;
            ctrl_araddr = address;
            ctrl_arvalid = 1'b1;
            #2;
            while (ctrl_arready !== 1'b1) begin
                ctrl_cycle;
                #2;
            end
            ctrl_cycle;
            ctrl_arvalid = 1'b0;
            #2;
            while (ctrl_rvalid !== 1'b1) begin
                ctrl_cycle;
                #2;
            end
            $display("read %h: %h response %0d", address, ctrl_rdata, ctrl_rresp);
        end
    endtask

    task write_word(input [12:0] address, input [31:0] data);
        begin
            ctrl_cycle;
            ctrl_awaddr = address;
            ctrl_wdata = data;
            ctrl_awvalid = 1'b1;
            ctrl_wvalid = 1'b1;
            #2;
            while (ctrl_awready !== 1'b1) begin
                ctrl_cycle;
                #2;
            end
            ctrl_cycle;
            ctrl_awvalid = 1'b0;
            ctrl_wvalid = 1'b0;
            #2;
            while (ctrl_bvalid !== 1'b1) begin
                ctrl_cycle;
                #2;
            end
            $display("write %h: response %0d", address, ctrl_bresp);
        end
    endtask

    // The resets are held for the minimum length, 10 core cycles.
    initial begin
        repeat (10) @(negedge clk_core);
        while (clk_ctrl !== 1'b0) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        repeat (12) @(negedge clk_core);
        checking = 1'b1;
        read_word(13'h0000);
        read_word(13'h000C);
        write_word(13'h0008, 32'h0000_000F);
        read_word(13'h0008);
        read_word(13'h0100);
        repeat (200) @(negedge clk_core);
        if (unknown == 0) $display("RESET XCHECK PASS");
        else $display("RESET XCHECK FAIL: %0d cycles with an unknown output", unknown);
        $finish;
    end

endmodule
