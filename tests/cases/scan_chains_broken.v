// Eight chains of three scan flops, one ending at the wrong port and one left open, which check_floorplan must reject.
module coyote_rdo (
    input  wire       clk_core,
    input  wire       scan_en,
    input  wire [7:0] scan_in,
    output wire [7:0] scan_out,
    output wire       data_out
);
    wire [23:0] q;
    wire        middle;
    wire        high;

    sg13g2_tiehi u_tie (.L_HI(high));
    sg13g2_tielo u_low (.L_LO(scan_out[5]));

    sg13g2_sdfrbpq_1 u_flop_0 (.CLK(clk_core), .D(high), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(high), .Q(q[0]));
    sg13g2_sdfrbpq_1 u_flop_1 (.CLK(clk_core), .D(q[0]), .SCD(q[0]), .SCE(scan_en), .RESET_B(high), .Q(q[1]));
    sg13g2_sdfrbpq_1 u_flop_2 (.CLK(clk_core), .D(q[0]), .SCD(q[1]), .SCE(scan_en), .RESET_B(high), .Q(q[2]));
    sg13g2_buf_2 u_out_0 (.A(q[2]), .X(scan_out[0]));

    sg13g2_sdfrbpq_1 u_flop_3 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(high), .Q(q[3]));
    sg13g2_sdfrbpq_1 u_flop_4 (.CLK(clk_core), .D(q[0]), .SCD(q[3]), .SCE(scan_en), .RESET_B(high), .Q(q[4]));
    sg13g2_sdfrbpq_1 u_flop_5 (.CLK(clk_core), .D(q[0]), .SCD(q[4]), .SCE(scan_en), .RESET_B(high), .Q(q[5]));
    sg13g2_buf_2 u_out_1 (.A(q[5]), .X(scan_out[1]));

    sg13g2_sdfrbpq_1 u_flop_6 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(high), .Q(q[6]));
    sg13g2_buf_2 u_middle (.A(q[6]), .X(middle));
    sg13g2_sdfrbpq_1 u_flop_7 (.CLK(clk_core), .D(q[0]), .SCD(middle), .SCE(scan_en), .RESET_B(high), .Q(q[7]));
    sg13g2_sdfrbpq_1 u_flop_8 (.CLK(clk_core), .D(q[0]), .SCD(q[7]), .SCE(scan_en), .RESET_B(high), .Q(q[8]));
    sg13g2_buf_2 u_out_2 (.A(q[8]), .X(scan_out[2]));

    sg13g2_sdfrbpq_1 u_flop_9 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(high), .Q(q[9]));
    sg13g2_sdfrbpq_1 u_flop_10 (.CLK(clk_core), .D(q[0]), .SCD(q[9]), .SCE(scan_en), .RESET_B(high), .Q(q[10]));
    sg13g2_sdfrbpq_1 u_flop_11 (.CLK(clk_core), .D(q[0]), .SCD(q[10]), .SCE(scan_en), .RESET_B(high), .Q(q[11]));
    sg13g2_buf_2 u_out_3 (.A(q[11]), .X(scan_out[3]));

    sg13g2_sdfrbpq_1 u_flop_12 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(high), .Q(q[12]));
    sg13g2_sdfrbpq_1 u_flop_13 (.CLK(clk_core), .D(q[0]), .SCD(q[12]), .SCE(scan_en), .RESET_B(high), .Q(q[13]));
    sg13g2_sdfrbpq_1 u_flop_14 (.CLK(clk_core), .D(q[0]), .SCD(q[13]), .SCE(scan_en), .RESET_B(high), .Q(q[14]));
    sg13g2_buf_2 u_out_4 (.A(q[14]), .X(scan_out[4]));

    sg13g2_sdfrbpq_1 u_flop_15 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(high), .Q(q[15]));
    sg13g2_sdfrbpq_1 u_flop_16 (.CLK(clk_core), .D(q[0]), .SCD(q[15]), .SCE(scan_en), .RESET_B(high), .Q(q[16]));
    sg13g2_sdfrbpq_1 u_flop_17 (.CLK(clk_core), .D(q[0]), .SCD(q[16]), .SCE(scan_en), .RESET_B(high), .Q(q[17]));
    sg13g2_buf_2 u_out_5 (.A(q[17]), .X(scan_out[6]));

    sg13g2_sdfrbpq_1 u_flop_18 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(high), .Q(q[18]));
    sg13g2_sdfrbpq_1 u_flop_19 (.CLK(clk_core), .D(q[0]), .SCD(q[18]), .SCE(scan_en), .RESET_B(high), .Q(q[19]));
    sg13g2_sdfrbpq_1 u_flop_20 (.CLK(clk_core), .D(q[0]), .SCD(q[19]), .SCE(scan_en), .RESET_B(high), .Q(q[20]));
    sg13g2_sdfrbpq_1 u_flop_21 (.CLK(clk_core), .D(q[0]), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(high), .Q(q[21]));
    sg13g2_sdfrbpq_1 u_flop_22 (.CLK(clk_core), .D(q[0]), .SCD(q[21]), .SCE(scan_en), .RESET_B(high), .Q(q[22]));
    sg13g2_sdfrbpq_1 u_flop_23 (.CLK(clk_core), .D(q[0]), .SCD(q[22]), .SCE(scan_en), .RESET_B(high), .Q(q[23]));
    sg13g2_buf_2 u_out_7 (.A(q[23]), .X(scan_out[7]));

    sg13g2_dfrbpq_1 u_plain (.CLK(clk_core), .D(q[3]), .RESET_B(high), .Q(data_out));
endmodule
