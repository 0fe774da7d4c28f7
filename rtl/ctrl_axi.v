// AXI4-Lite slave of the control port, on the control clock.
module ctrl_axi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sync_mismatch,       // this domain's reset synchronizer

    // AXI4-LITE SLAVE
    input  wire        awvalid,
    output wire        awready,
    input  wire [12:2] awaddr,
    input  wire        wvalid,
    output wire        wready,
    input  wire [31:0] wdata,
    output wire        bvalid,
    input  wire        bready,
    output wire [1:0]  bresp,
    input  wire        arvalid,
    output wire        arready,
    input  wire [12:2] araddr,
    output wire        rvalid,
    input  wire        rready,
    output reg  [31:0] rdata,
    output wire [1:0]  rresp,

    // REQUEST TO THE REGISTER FILE
    output wire        request,
    output wire        request_write,
    output reg  [10:0] request_address,     // word address
    output reg  [31:0] request_data,
    output reg         in_reset,
    output reg         mismatch_toggle,

    // ANSWER FROM THE REGISTER FILE
    input  wire        core_in_reset,
    input  wire        core_rst_early_n,    // low two clk_core edges before the core domain enters reset
    input  wire        acknowledge,
    input  wire [1:0]  response,
    input  wire [31:0] response_data
);

    localparam [2:0] IDLE         = 3'd0;
    localparam [2:0] ACCEPT_WRITE = 3'd1;
    localparam [2:0] ACCEPT_READ  = 3'd2;
    localparam [2:0] ISSUE        = 3'd3;
    localparam [2:0] PENDING      = 3'd4;
    localparam [2:0] RESPOND      = 3'd5;

    localparam [1:0] SLVERR = 2'd2;

    wire [2:0] state;
    reg  [2:0] state_next;
    wire       write;
    wire [1:0] held_response;
    wire       state_mismatch;
    wire       write_mismatch;
    wire       held_response_mismatch;

    // HANDSHAKE STATE
    // A ready raised at a control edge stays up until the next one, two clk_core cycles later. The slave therefore
    // looks at the early core reset, which falls two clk_core edges before the core domain enters reset, so that
    // no access is accepted after the core domain has entered reset.
    wire core_open = !core_in_reset && core_rst_early_n;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (core_open && awvalid && wvalid) begin
                    state_next = ACCEPT_WRITE;
                end else if (core_open && arvalid) begin
                    state_next = ACCEPT_READ;
                end
            end
            ACCEPT_WRITE: begin
                state_next = (awvalid && wvalid) ? ISSUE : IDLE;
            end
            ACCEPT_READ: begin
                state_next = arvalid ? ISSUE : IDLE;
            end
            ISSUE: begin
                if (core_in_reset) begin
                    state_next = RESPOND;
                end else if (!acknowledge) begin
                    state_next = PENDING;
                end
            end
            PENDING: begin
                if (core_in_reset || acknowledge) begin
                    state_next = RESPOND;
                end
            end
            RESPOND: begin
                if (write ? bready : rready) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    tmr_register #(
        .WIDTH (3)
    ) u_state (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (state_next != state),
        .d        (state_next),
        .q        (state),
        .mismatch (state_mismatch)
    );

    tmr_register #(
        .WIDTH (1)
    ) u_write (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (state == IDLE),
        .d        (awvalid & wvalid),
        .q        (write),
        .mismatch (write_mismatch)
    );

    // RESPONSE
    // Loaded in every waiting cycle, so the value taken when the state moves on to RESPOND is the one that stays.
    wire waiting = (state == ISSUE) || (state == PENDING);

    tmr_register #(
        .WIDTH (2)
    ) u_response (
        .clk      (clk),
        .rst_n    (rst_n),
        .en       (waiting),
        .d        (core_in_reset ? SLVERR : response),
        .q        (held_response),
        .mismatch (held_response_mismatch)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= 32'd0;
        end else if (waiting) begin
            rdata <= core_in_reset ? 32'd0 : response_data;
        end
    end

    // ADDRESS AND DATA
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_address <= 11'd0;
        end else if (state == ACCEPT_WRITE) begin
            request_address <= awaddr;
        end else if (state == ACCEPT_READ) begin
            request_address <= araddr;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_data <= 32'd0;
        end else if (state == ACCEPT_WRITE) begin
            request_data <= wdata;
        end
    end

    // PORT OUTPUTS
    // Ready is decoded from registered state and is never raised after the early core reset has fallen, so the last
    // access that can be accepted is the one at the clk_core edge at which the core domain enters reset. That access
    // is answered with SLVERR.
    assign awready = (state == ACCEPT_WRITE);
    assign wready = (state == ACCEPT_WRITE);
    assign arready = (state == ACCEPT_READ);
    assign bvalid = (state == RESPOND) && write;
    assign rvalid = (state == RESPOND) && !write;
    assign bresp = held_response;
    assign rresp = held_response;

    assign request = (state == PENDING);
    assign request_write = write;

    // RESET FLAG
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= 1'b0;
        end
    end

    // MISMATCH
    // The flag toggles once per control cycle with a mismatch, so the core side counts one per control cycle.
    wire any_mismatch = state_mismatch | write_mismatch | held_response_mismatch | sync_mismatch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_toggle <= 1'b0;
        end else if (any_mismatch) begin
            mismatch_toggle <= ~mismatch_toggle;
        end
    end

endmodule
