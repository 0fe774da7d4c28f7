// Netlist with a four-input NAND and a latch, which check_cells must reject.
module coyote_rdo (
    input  wire clk_core,
    input  wire [3:0] drain,
    output wire [1:0] link_data
);
    wire both, held;

    sg13g2_nand4_1 u_nand (.A(drain[0]), .B(drain[1]), .C(drain[2]), .D(drain[3]), .Y(both));
    sg13g2_dlhq_1 u_latch (.D(both), .GATE(clk_core), .Q(held));
    sg13g2_dfrbpq_1 u_flop (.CLK(clk_core), .D(held), .RESET_B(drain[0]), .Q(link_data[0]));
    sg13g2_buf_2 u_buf (.A(held), .X(link_data[1]));
endmodule
