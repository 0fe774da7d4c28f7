// Triplicated register with one voter per copy and a mismatch flag.
(* keep_hierarchy *)
module tmr_register #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             en,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q,
    output wire             mismatch
);

    (* keep *) reg [WIDTH-1:0] copy_a;
    (* keep *) reg [WIDTH-1:0] copy_b;
    (* keep *) reg [WIDTH-1:0] copy_c;

    // VOTERS
    (* keep *) wire [WIDTH-1:0] vote_a;
    (* keep *) wire [WIDTH-1:0] vote_b;
    (* keep *) wire [WIDTH-1:0] vote_c;

    assign vote_a = (copy_a & (copy_b | copy_c)) | (copy_b & copy_c);
    assign vote_b = (copy_b & (copy_a | copy_c)) | (copy_a & copy_c);
    assign vote_c = (copy_c & (copy_a | copy_b)) | (copy_a & copy_b);

    // COPIES
    // Each copy reloads its own voted value when not written, so a single upset is scrubbed in one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_a <= RESET_VALUE;
        end else if (en) begin
            copy_a <= d;
        end else begin
            copy_a <= vote_a;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_b <= RESET_VALUE;
        end else if (en) begin
            copy_b <= d;
        end else begin
            copy_b <= vote_b;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_c <= RESET_VALUE;
        end else if (en) begin
            copy_c <= d;
        end else begin
            copy_c <= vote_c;
        end
    end

    assign q = vote_a;
    assign mismatch = |((copy_a ^ copy_b) | (copy_b ^ copy_c));

endmodule
