// Saturating status counter on a gated clock, cleared by a register write.
module ctrl_counter #(
    parameter WIDTH = 8,
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,
    input  wire                  clear,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [WIDTH-1:0]      count
);

    wire [WIDTH:0] sum = {1'b0, count} + {{(WIDTH + 1 - STEP_WIDTH){1'b0}}, step};
    wire           full = &count;
    wire           gated_clk;

    // CLOCK GATE
    clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | ((|step) & ~full)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // COUNT
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {WIDTH{1'b0}};
        end else if (clear) begin
            count <= {WIDTH{1'b0}};
        end else if (sum[WIDTH]) begin
            count <= {WIDTH{1'b1}};
        end else begin
            count <= sum[WIDTH-1:0];
        end
    end

endmodule
