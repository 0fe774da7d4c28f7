`timescale 1ns/1ps

module coyote_rdo_tb;

    localparam int LINES = 32;
    localparam int GROUPS = 8;
    localparam int LINKS = 8;
    localparam int FRAME_BITS = 40;
    localparam int CANDIDATES = 64;        // run-change cycles followed at once
    localparam int MODEL_LAG = 4;          // receiver models run this many cycles behind the lines
    localparam int HISTORY = 8;
    localparam longint TIME_WRAP = 16384;
    localparam longint RECORD_WRAP = 524288;
    localparam int TIME_PACKET_DEADLINE = 72;
    localparam int SKID_DEPTH = 1;         // as the interface note states for this build
    localparam int SKID_WAIT [1:3] = '{698, 1034, 1202};   // W of the specification for each depth
    localparam int EXTEND_FIRST = 7;       // stop bit on the line to time extension, group and table waits included
    localparam int EXTEND_NEXT = 5;        // time extensions of one group at most this far apart while frames wait
    localparam int CORE_SYNC_STAGES = 5;   // reset_sync stages on clk_core
    localparam int CTRL_SYNC_STAGES = 3;   // reset_sync stages on clk_ctrl

    // ADDRESS MAP
    localparam bit [12:0] ADDR_ID = 13'h0000;
    localparam bit [12:0] ADDR_ACQ = 13'h0004;
    localparam bit [12:0] ADDR_LINK_MASK = 13'h0008;
    localparam bit [12:0] ADDR_STATUS = 13'h000C;
    localparam bit [12:0] ADDR_LOCKED = 13'h0010;
    localparam bit [12:0] ADDR_TIME = 13'h0014;
    localparam bit [12:0] ADDR_TABLE_STAT = 13'h0018;
    localparam bit [12:0] ADDR_MISMATCH0 = 13'h0020;
    localparam bit [12:0] ADDR_MISMATCH1 = 13'h0024;
    localparam bit [12:0] ADDR_LINE_STAT = 13'h0100;
    localparam bit [12:0] ADDR_TABLE0 = 13'h1000;
    localparam bit [12:0] ADDR_TABLE1 = 13'h1800;
    localparam bit [31:0] ID_VALUE = 32'h52444F01;

    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int DECERR = 3;
    localparam int ABORTED = -1;

    // CLOCKS
    real period_ns = 8.51;
    logic clk_core = 1'b0;
    logic clk_ctrl = 1'b0;
    bit ctrl_phase = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_ctrl = ~ctrl_phase;
            ctrl_phase = ~ctrl_phase;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    // DEVICE
    logic        rst_core_n = 1'b0;
    logic        rst_ctrl_n = 1'b0;
    logic [31:0] drain = '0;
    wire  [13:0] time_gray;
    wire  [63:0] link_data;
    logic        ctrl_awvalid = 1'b0;
    wire         ctrl_awready;
    logic [12:0] ctrl_awaddr = '0;
    logic        ctrl_wvalid = 1'b0;
    wire         ctrl_wready;
    logic [31:0] ctrl_wdata = '0;
    logic [3:0]  ctrl_wstrb = 4'hF;
    wire         ctrl_bvalid;
    logic        ctrl_bready = 1'b1;
    wire  [1:0]  ctrl_bresp;
    logic        ctrl_arvalid = 1'b0;
    wire         ctrl_arready;
    logic [12:0] ctrl_araddr = '0;
    wire         ctrl_rvalid;
    logic        ctrl_rready = 1'b1;
    wire  [31:0] ctrl_rdata;
    wire  [1:0]  ctrl_rresp;
    wire  [7:0]  scan_out;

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
        .ctrl_wstrb   (ctrl_wstrb),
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

    // ERRORS AND RANDOM NUMBERS
    string test_name = "workload";
    int errors = 0;
    longint cyc = 0;
    bit [63:0] random_state = 64'h9E3779B97F4A7C15;

    function automatic void fail(string message);
        errors++;
        if (errors <= 30) $display("ERROR cycle %0d: %s", cyc, message);
    endfunction

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
        if (high <= low) return low;
        return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic bit [13:0] to_gray(bit [13:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic bit [13:0] from_gray(bit [13:0] code);
        bit [13:0] value;
        value[13] = code[13];
        for (int k = 12; k >= 0; k--) value[k] = value[k + 1] ^ code[k];
        return value;
    endfunction

    // Latest count not after `count` whose low 14 bits are `low`, as the record holds it.
    function automatic longint extended_time(longint count, bit [13:0] low);
        longint value;
        value = count - ((count - longint'(low)) & (TIME_WRAP - 1));
        return value & (RECORD_WRAP - 1);
    endfunction

    // DECODE TABLES
    bit [15:0] table_entry [2][1024];
    bit        table_loaded [2][1024];

    function automatic bit [15:0] stored_entry(bit [10:0] data);
        return {4'b0000, ^data, data};
    endfunction

    function automatic bit [31:0] stored_word(bit [31:0] data);
        return {stored_entry(data[26:16]), stored_entry(data[10:0])};
    endfunction

    // TIME COUNT
    bit        time_tracking = 1'b0;
    longint    time_count = 0;
    bit [13:0] time_low = '0;
    longint    time_history [HISTORY];

    // LINE DRIVERS
    typedef struct {
        bit        busy;
        int        gap_min;
        int        gap_max;
        int        wait_cycles;
        int        position;
        bit [39:0] frame;
        bit [39:0] flip_next;
        int        frames_left;        // frames still to send, or -1 for no limit
    } driver_t;

    typedef struct {
        longint    stop_cycle;
        bit [39:0] frame;
        longint    stamp;
        bit        probe;
        int        probe_delay;
    } sent_t;

    driver_t driver [LINES];
    sent_t   sent [LINES][$];
    bit      line_history [LINES][HISTORY];
    int      frames_sent [LINES];
    longint  line_start [LINES];
    int      age_max = 200;
    int      far_age_percent = 0;     // hits that waited in the matrix close to its limit
    int      code_limit = 1024;
    int      table_words = 0;         // words loaded from the bottom of each table
    bit      counting_codes = 1'b0;
    int      probe_percent = 0;
    int      probe_delay_max = 0;
    int      invalid_percent = 5;

    // RECEIVER MODEL
    typedef struct packed {
        bit        run;
        bit        locked;
        bit        in_frame;
        bit [5:0]  position;
        bit [39:0] shift;
        bit [3:0]  good_run;
        bit        previous_bad;
        bit [5:0]  zero_run;
        bit        skip;
    } receiver_t;

    typedef struct {
        receiver_t state;
        int        errors_low;
        int        errors_high;
        int        unlocked_low;
        int        unlocked_high;
    } candidate_t;

    candidate_t candidate [LINES][CANDIDATES];
    int         candidates [LINES];
    bit         acq_model = 1'b0;          // settled run value seen by the receivers
    bit         window_open = 1'b0;
    bit         window_value = 1'b0;
    longint     window_low = 0;
    longint     window_high = 0;
    bit         window_closed_by_response = 1'b0;
    int         forwarded [LINES];
    int         false_frames = 0;

    localparam int EVENT_NONE = 0;
    localparam int EVENT_FORWARD = 1;
    localparam int EVENT_ERROR = 2;
    localparam int EVENT_UNLOCKED = 3;

    // Steps the receiver held in `state` by one cycle of its line.
    receiver_t state;

    function automatic int receiver_step(input bit line_bit, input bit run);
        bit good;
        bit [5:0] zero_run;
        // The zero count goes on while acquisition is stopped.
        if (!run) begin
            zero_run = line_bit ? 6'd0 : (state.zero_run == 6'd40 ? 6'd40 : state.zero_run + 6'd1);
            state = '0;
            state.zero_run = zero_run;
            return EVENT_NONE;
        end
        if (!state.run) begin
            state.run = 1'b1;
            if (state.zero_run == 6'd40) begin
                state.locked = 1'b1;
                state.zero_run = '0;
            end
        end

        if (state.in_frame) begin
            state.shift = {state.shift[38:0], line_bit};
            state.position = state.position + 6'd1;
            if (state.position != 6'd40) return EVENT_NONE;
            state.in_frame = 1'b0;
            state.position = '0;
            good = !state.shift[0] && !(^state.shift[38:1]);
            if (state.locked) begin
                if (good) begin
                    state.previous_bad = 1'b0;
                    return EVENT_FORWARD;
                end
                if (state.previous_bad) begin
                    state.locked = 1'b0;
                    state.previous_bad = 1'b0;
                    state.good_run = '0;
                    state.zero_run = '0;
                    state.skip = 1'b1;
                end else begin
                    state.previous_bad = 1'b1;
                end
                return EVENT_ERROR;
            end
            state.zero_run = '0;
            if (good) begin
                state.good_run = state.good_run + 4'd1;
                if (state.good_run == 4'd8) begin
                    state.locked = 1'b1;
                    state.good_run = '0;
                    state.previous_bad = 1'b0;
                end
            end else begin
                state.good_run = '0;
                state.skip = 1'b1;
            end
            return EVENT_UNLOCKED;
        end

        if (state.skip) begin
            state.skip = 1'b0;
            return EVENT_NONE;
        end
        if (line_bit) begin
            state.in_frame = 1'b1;
            state.position = 6'd1;
            state.shift = 40'd1;
            state.zero_run = '0;
            return EVENT_NONE;
        end
        if (!state.locked) begin
            state.zero_run = state.zero_run + 6'd1;
            if (state.zero_run == 6'd40) begin
                state.locked = 1'b1;
                state.zero_run = '0;
                state.good_run = '0;
                state.previous_bad = 1'b0;
            end
        end
        return EVENT_NONE;
    endfunction

    // SCOREBOARD
    typedef struct {
        int        line;
        bit [6:0]  column;
        bit [6:0]  row;
        bit [13:0] time_low;
        bit [3:0]  fine;
        bit [9:0]  count;
        bit [9:0]  code;
        bit        invalid;
        bit        true_frame;
        longint    stamp;
        longint    stop_count;
        bit        probe;
        int        probe_delay;
        longint    stop_cycle;
        bit        optional;
        bit        droppable;
        longint    extend_bound;       // latest time count of the extension
    } expect_t;

    expect_t expected [GROUPS][$];
    int      false_records = 0;
    bit      allow_overflow = 1'b0;
    int      dropped [LINES];
    int      mismatch_expected [8] = '{0, 0, 0, 0, 0, 0, 0, 0};   // raised only by the upset-injection test
    int      delivered [LINES];
    int      delivered_total = 0;
    int      invalid_seen = 0;
    int      wrap_crossings = 0;
    longint  latency_max = 0;
    int      probe_late_max = -1;
    int      probe_early_min = 1 << 30;
    int      probes_late = 0;
    int      probes_early = 0;
    bit      extend_check = 1'b0;
    longint  extend_last [GROUPS];
    int      extend_checked = 0;       // probes past their bound that came out in time
    longint  figure_from = -1;
    longint  figure_to = -1;
    int      figure_records = 0;
    bit      figure_armed = 1'b0;
    int      figure_first = 0;
    int      figure_frames = 400;
    int      figure_base = 0;
    int      delivered_before_cycle = 0;

    function automatic bit record_matches(expect_t entry, bit [47:0] record);
        longint got;
        longint late;
        if (record[46:40] != entry.column) return 1'b0;
        if (record[39:33] != entry.row) return 1'b0;
        if (record[13:10] != entry.fine) return 1'b0;
        if (record[9:0] != entry.count) return 1'b0;
        got = longint'(record[32:14]);
        if (entry.probe) begin
            late = (entry.stop_count + entry.probe_delay) & (RECORD_WRAP - 1);
            return got == late || got == ((late - TIME_WRAP) & (RECORD_WRAP - 1));
        end
        if (entry.true_frame) return got == (entry.stamp & (RECORD_WRAP - 1));
        return got == extended_time(entry.stop_count, entry.time_low) || got == extended_time(time_count, entry.time_low);
    endfunction

    function automatic string describe(expect_t entry);
        string text;
        text = $sformatf("line %0d column %0d row %0d time %0d fine %0d count %0d, stop bit in cycle %0d",
                         entry.line, entry.column, entry.row,
                         entry.true_frame ? (entry.stamp & (RECORD_WRAP - 1)) : longint'(entry.time_low),
                         entry.fine, entry.count, entry.stop_cycle);
        if (entry.optional) text = {text, ", optional"};
        if (!entry.true_frame) text = {text, ", false phase"};
        return text;
    endfunction

    function automatic void accept_record(int fifo, bit [47:0] record, int link);
        expect_t entry;
        if (^record) fail($sformatf("link %0d: record %012h of FIFO %0d has bad parity", link, record, fifo));
        forever begin
            if (expected[fifo].size() == 0) begin
                fail($sformatf("link %0d: record %012h of FIFO %0d was not expected", link, record, fifo));
                return;
            end
            entry = expected[fifo][0];
            if (record_matches(entry, record)) break;
            if (entry.optional || entry.droppable) begin
                if (entry.droppable && !entry.optional) dropped[entry.line]++;
                void'(expected[fifo].pop_front());
                continue;
            end
            fail($sformatf("link %0d: FIFO %0d sent %012h (column %0d row %0d time %0d fine %0d count %0d), expected %s",
                           link, fifo, record, record[46:40], record[39:33], record[32:14], record[13:10], record[9:0],
                           describe(entry)));
            void'(expected[fifo].pop_front());
            return;
        end

        void'(expected[fifo].pop_front());
        if (entry.line / 4 != fifo) fail($sformatf("line %0d record on FIFO %0d", entry.line, fifo));
        delivered[entry.line]++;
        delivered_total++;
        if (!entry.true_frame) false_records++;
        if (entry.invalid) invalid_seen++;
        if (entry.true_frame && !entry.probe && (entry.stamp >> 14) != (time_count >> 14)) wrap_crossings++;
        if (cyc - entry.stop_cycle > latency_max) latency_max = cyc - entry.stop_cycle;
        if (figure_armed && entry.line == 0) begin
            if (delivered[0] == figure_first) begin
                figure_base = delivered_before_cycle;
                figure_from = cyc;
            end else if (delivered[0] == figure_first + figure_frames) begin
                figure_records = delivered_before_cycle - figure_base;
                figure_to = cyc;
                figure_armed = 1'b0;
            end
        end
        if (entry.probe) begin
            if (longint'(record[32:14]) == ((entry.stop_count + entry.probe_delay) & (RECORD_WRAP - 1))) begin
                probes_late++;
                if (entry.probe_delay > probe_late_max) probe_late_max = entry.probe_delay;
                if (extend_check && entry.stop_count + entry.probe_delay > entry.extend_bound)
                    fail($sformatf("line %0d: time extended %0d cycles or more after the stop bit, bound %0d (%s)",
                                   entry.line, entry.probe_delay, entry.extend_bound - entry.stop_count, describe(entry)));
            end else begin
                probes_early++;
                if (entry.probe_delay < probe_early_min) probe_early_min = entry.probe_delay;
                if (extend_check && entry.probe_delay > entry.extend_bound - entry.stop_count) extend_checked++;
            end
        end
    endfunction

    function automatic int mandatory_left();
        int total = 0;
        for (int g = 0; g < GROUPS; g++)
            foreach (expected[g][k])
                if (!expected[g][k].optional && !expected[g][k].droppable) total++;
        return total;
    endfunction

    function automatic int entries_left();
        int total = 0;
        for (int g = 0; g < GROUPS; g++) total += expected[g].size();
        return total;
    endfunction

    // A frame forwarded by the receiver model becomes an expected record of its group.
    function automatic void forward_frame(int line, bit [39:0] frame, longint stop_cycle, longint stop_count, bit optional);
        expect_t entry;
        int table_index;
        bit [9:0] code;
        bit [15:0] stored;

        entry.line = line;
        entry.column = 7'(line * 4) + 7'(frame[38:37]);
        entry.row = frame[36:30];
        entry.time_low = from_gray(frame[29:16]);
        entry.fine = frame[15:12];
        code = frame[11:2];
        entry.code = code;
        table_index = line / 16;
        if (!table_loaded[table_index][code])
            fail($sformatf("line %0d used code %0d of table %0d before it was loaded", line, code, table_index));
        stored = table_entry[table_index][code];
        entry.invalid = stored[10];
        entry.count = stored[10] ? 10'd1023 : stored[9:0];
        entry.stop_cycle = stop_cycle;
        entry.stop_count = stop_count;
        entry.optional = optional;
        entry.droppable = allow_overflow;
        entry.true_frame = 1'b0;
        entry.probe = 1'b0;
        entry.probe_delay = 0;
        entry.stamp = 0;

        // Frames of a group are extended in queue order, the next one at most EXTEND_NEXT after the one before.
        entry.extend_bound = stop_count + EXTEND_FIRST;
        if (extend_last[line / 4] + EXTEND_NEXT > entry.extend_bound) entry.extend_bound = extend_last[line / 4] + EXTEND_NEXT;
        extend_last[line / 4] = entry.extend_bound;

        while (sent[line].size() > 0 && sent[line][0].stop_cycle < stop_cycle) void'(sent[line].pop_front());
        if (sent[line].size() > 0 && sent[line][0].stop_cycle == stop_cycle && sent[line][0].frame == frame) begin
            entry.true_frame = 1'b1;
            entry.stamp = sent[line][0].stamp;
            entry.probe = sent[line][0].probe;
            entry.probe_delay = sent[line][0].probe_delay;
        end else begin
            false_frames++;
        end
        if (!optional) forwarded[line]++;
        expected[line / 4].push_back(entry);
    endfunction

    // LATENCY WITHOUT CONTENTION
    // The targets of the interface (Latency): a record is written to its FIFO at most 8 cycles after the cycle in
    // which the stop bit is in the input register, and a header granted to an idle link is on the link at most 5
    // cycles after the grant. Cycle 0 is the clk_core edge that captures the stop bit in the receiver's input register,
    // which is the edge after the cycle in which the bench drives it (stop_cycle); the FIFO write is the write edge of
    // the hit FIFO's macro, the edge after the cycle in which its enable and write are high. The grant is counted
    // from the cycle in which the allocator grants (it registers the grant at the end of that cycle) to the cycle in
    // which the header byte is on link_data. Both need the internal probes below.
    localparam int STOP_TO_WRITE_BOUND = 8;
    localparam int GRANT_TO_BYTE_BOUND = 5;

    bit     latency_window = 1'b0;
    longint latency_stop [GROUPS];          // stop cycle of the frame in flight in each group, or -1
    longint latency_grant [LINKS];          // cycle of the grant in flight on each link, or -1
    int     latency_worst [2] = '{-1, -1};  // indexed by LATENCY_WRITE and LATENCY_GRANT
    int     latency_samples [2] = '{0, 0};
    bit     probes_built = 1'b0;

    localparam int LATENCY_WRITE = 0;        // stop bit to FIFO write
    localparam int LATENCY_GRANT = 1;        // grant to first link byte

    function automatic void latency_sample(int which, longint cycles, int where);
        int bound;
        string what;
        string unit;
        bound = which == LATENCY_WRITE ? STOP_TO_WRITE_BOUND : GRANT_TO_BYTE_BOUND;
        what = "grant to first link byte";
        unit = "link";
        if (which == LATENCY_WRITE) begin
            what = "stop bit to FIFO write";
            unit = "FIFO";
        end
        latency_samples[which]++;
        if (cycles > latency_worst[which]) latency_worst[which] = int'(cycles);
        if (cycles > bound || cycles < 0)
            fail($sformatf("%s %0d cycles without contention (%s %0d), bound %0d", what, cycles, unit, where, bound));
    endfunction

    // INTERNAL PROBES
    // Built only with +define+COYOTE_RDO_PROBES (tests/run_upset.sh and own builds). These probes observe the
    // design through hierarchical references, which is accepted for them: the FIFO macro's write edge, and the
    // allocator's eligibility inputs and grant inside u_xbar, are not visible at the ports. They are left out of
    // the build that signoff runs, because its design check refuses a bench that reaches inside dut, and its
    // mutant and gate-level runs simulate a flat netlist in which these names do not exist.
    // The allocator check follows the rule of the specification (Order and ownership) in every cycle: a FIFO is
    // eligible when its crossbar queue holds records and it has no owner, a link when it is in service, not busy
    // and has no time packet pending; the grant takes the first eligible FIFO and link at or after the bench's own
    // pointers (reset to 0, set to the granted number plus one), and comes whenever both exist.
`ifdef COYOTE_RDO_PROBES
    wire [GROUPS-1:0] probe_fifo_write;
    wire [3*GROUPS-1:0] probe_queue_count;
    for (genvar k = 0; k < GROUPS; k++) begin : probe_fifo
        assign probe_fifo_write[k] = dut.u_fifo[k].hfifo.u_store.enable & dut.u_fifo[k].hfifo.u_store.write;
        assign probe_queue_count[3 * k +: 3] = dut.u_xbar.queue[k].count;
    end
    wire       probe_core_rst_n = dut.core_rst_n;
    wire       probe_grant = dut.u_xbar.grant;
    wire [2:0] probe_grant_fifo = dut.u_xbar.grant_fifo;
    wire [2:0] probe_grant_link = dut.u_xbar.grant_link;
    wire [7:0] probe_owned = dut.u_xbar.owned;
    wire [7:0] probe_in_service = dut.u_xbar.in_service;
    wire [7:0] probe_busy = dut.u_xbar.busy;
    wire [7:0] probe_time_pending = dut.u_xbar.time_pending;

    bit [2:0] rule_fifo_pointer = '0;
    bit [2:0] rule_link_pointer = '0;
    bit       rule_armed = 1'b0;
    int       rule_grants = 0;

    initial probes_built = 1'b1;

    function automatic int first_from(bit [7:0] eligible, bit [2:0] pointer);
        for (int k = 0; k < 8; k++) if (eligible[3'(pointer + 3'(k))]) return int'(3'(pointer + 3'(k)));
        return -1;
    endfunction

    // Called in every cycle at the bench's sample point, after the falling clock edge.
    function automatic void probe_cycle();
        bit [7:0] fifo_eligible;
        bit [7:0] link_eligible;
        int want_fifo;
        int want_link;
        if (latency_window) begin
            for (int k = 0; k < GROUPS; k++)
                if (probe_fifo_write[k] && latency_stop[k] >= 0) begin
                    latency_sample(LATENCY_WRITE, cyc - latency_stop[k], k);
                    latency_stop[k] = -1;
                end
            if (probe_grant === 1'b1) latency_grant[probe_grant_link] = cyc;
        end

        if (probe_core_rst_n !== 1'b1) begin
            rule_fifo_pointer = '0;
            rule_link_pointer = '0;
            if (probe_core_rst_n === 1'b0) rule_armed = 1'b1;
            return;
        end
        if (!rule_armed) return;
        for (int f = 0; f < GROUPS; f++) fifo_eligible[f] = probe_queue_count[3 * f +: 3] != 3'd0 && !probe_owned[f];
        link_eligible = probe_in_service & ~probe_busy & ~probe_time_pending;
        want_fifo = first_from(fifo_eligible, rule_fifo_pointer);
        want_link = first_from(link_eligible, rule_link_pointer);
        if (want_fifo >= 0 && want_link >= 0) begin
            if (probe_grant !== 1'b1) begin
                fail($sformatf("allocator: no grant although FIFO %0d and link %0d are eligible (FIFOs %08b, links %08b)",
                               want_fifo, want_link, fifo_eligible, link_eligible));
                return;
            end
            if (int'(probe_grant_fifo) != want_fifo || int'(probe_grant_link) != want_link)
                fail($sformatf("allocator: granted FIFO %0d to link %0d, the rule gives FIFO %0d to link %0d (pointers %0d and %0d, FIFOs %08b, links %08b)",
                               probe_grant_fifo, probe_grant_link, want_fifo, want_link, rule_fifo_pointer, rule_link_pointer,
                               fifo_eligible, link_eligible));
            rule_grants++;
            rule_fifo_pointer = probe_grant_fifo + 3'd1;
            rule_link_pointer = probe_grant_link + 3'd1;
        end else if (probe_grant === 1'b1) begin
            fail($sformatf("allocator: grant of FIFO %0d to link %0d with FIFOs %08b and links %08b eligible",
                           probe_grant_fifo, probe_grant_link, fifo_eligible, link_eligible));
        end
    endfunction

    function automatic void probe_summary();
        $display("probes: %0d grants followed inside the allocator", rule_grants);
        if (rule_grants == 0) fail("probes: the allocator check saw no grant");
    endfunction
`else
    function automatic void probe_cycle();
    endfunction

    function automatic void probe_summary();
    endfunction
`endif

    // LINK PARSERS
    localparam int LINK_HEADER = 0;
    localparam int LINK_RECORD = 1;
    localparam int LINK_CHECK = 2;
    localparam int LINK_EPOCH = 3;
    localparam int LINK_EPOCH_CHECK = 4;

    typedef struct {
        int        state;
        int        fifo;
        int        records_left;
        int        byte_index;
        bit [47:0] record;
        bit [7:0]  check;
        bit [17:0] epoch;
    } parser_t;

    typedef struct {
        longint epoch;
        longint deadline;
        bit     optional;
    } tick_t;

    parser_t parser [LINKS];
    bit      in_packet [LINKS];
    int      owner [GROUPS];
    tick_t   time_expected [LINKS][$];
    int      headers_since_tick [LINKS];
    int      link_grace [LINKS];       // hit packets a link may still start after leaving service
    bit [7:0] mask_model = 8'hFF;
    bit [7:0] mask_settled = 8'hFF;
    bit      mask_window = 1'b0;
    bit [7:0] mask_old = 8'hFF;
    int      hit_packets = 0;
    int      time_packets = 0;
    longint  last_link_activity = 0;

    // ALLOCATOR ORDER AT THE PORTS
    // The rule of the specification (Order and ownership): the allocator keeps a FIFO pointer and a link pointer,
    // both reset to 0. A link is eligible when it is in service, not busy and has no time packet pending. The grant
    // goes to the lowest-numbered eligible link at or above the link pointer, or else to the lowest-numbered eligible
    // link, and the pointer becomes the granted link plus one (modulo 8). This checker follows every grant from the
    // link ports alone, so that it also runs where signoff simulates a netlist (mutants, gate level):
    // - A header that follows an idle byte was granted exactly in cycle g = header cycle - 2 (the framer forms the
    //   header in cycle g+1 and it is in the port register in cycle g+2). A header that follows a check byte was
    //   granted between the cycle in which the link became free (its previous packet's last record taken, which is
    //   no earlier than the first byte of that record, or its time packet's first byte) and two cycles before it.
    // - A link is eligible for certain in cycle g when it is in service for certain and its port shows an idle byte
    //   between packets in cycle g+1: the framer was then between packets in cycle g with no grant and no time
    //   packet waiting, so the link had taken every record of its packets.
    // - The pointer in cycle g is one above the link of the last grant before g. Where the headers leave the order of
    //   the grants open, each grant that may be the last one before g gives a candidate pointer.
    // A grant of known cycle fails when, for every candidate pointer, a link from the pointer up to the granted link
    // (cyclically, the granted link excluded) was eligible for certain. The FIFO choice needs the crossbar queues,
    // which the ports do not show; the internal probes (COYOTE_RDO_PROBES, below) check it with the link choice.
    localparam int LINK_HISTORY = 64;
    localparam int GRANT_LOG = 128;
    localparam int GRANT_SETTLE = 40;      // every grant before cycle g has shown its header by cycle g + GRANT_SETTLE

    typedef struct {
        longint lo;                         // earliest and latest cycle of the grant
        longint hi;
        int     link;
        int     fifo;
        int     serial;
    } grant_t;

    bit      link_idle_seen [LINKS][LINK_HISTORY];     // idle byte between packets on the port in that cycle
    bit      link_service_sure [LINKS][LINK_HISTORY];  // in service for certain in that cycle
    longint  link_free_from [LINKS];                    // earliest cycle of the link's next grant
    grant_t  grant_log [$];                             // grants in the order of their headers
    grant_t  grant_base;                                // the last grant dropped from the log, or the reset pointer
    grant_t  grant_due [$];                             // grants of known cycle still to check
    int      grant_serial = 0;
    int      link_order_checked = 0;
    int      link_order_open = 0;

    function automatic void reset_link_order();
        grant_log.delete();
        grant_due.delete();
        // Both pointers are 0 after a core reset, as after a grant of link 7.
        grant_base = '{lo: -1, hi: -1, link: LINKS - 1, fifo: GROUPS - 1, serial: -1};
        for (int l = 0; l < LINKS; l++) begin
            link_free_from[l] = 0;
            for (int h = 0; h < LINK_HISTORY; h++) begin
                link_idle_seen[l][h] = 1'b0;
                link_service_sure[l][h] = 1'b0;
            end
        end
    endfunction

    function automatic void note_link_cycle(int link, bit parsed, bit idle_between);
        link_idle_seen[link][cyc % LINK_HISTORY] = parsed && idle_between;
        link_service_sure[link][cyc % LINK_HISTORY] = parsed && (mask_window ? (mask_old[link] & mask_model[link]) : mask_model[link]);
    endfunction

    // A hit header on the port in this cycle: the grant behind it.
    function automatic void log_grant(int link, int fifo, int count);
        grant_t entry;
        bit exact;
        exact = link_idle_seen[link][(cyc - 1) % LINK_HISTORY];
        entry.hi = cyc - 2;
        entry.lo = exact ? cyc - 2 : link_free_from[link];
        if (entry.lo > entry.hi) entry.lo = entry.hi;
        entry.link = link;
        entry.fifo = fifo;
        entry.serial = grant_serial++;
        grant_log.push_back(entry);
        if (grant_log.size() > GRANT_LOG) grant_base = grant_log.pop_front();
        if (exact) grant_due.push_back(entry);
        else link_order_open++;
        link_free_from[link] = cyc + 6 * (count - 1);
    endfunction

    function automatic void check_link_order();
        while (grant_due.size() > 0 && grant_due[0].hi <= cyc - GRANT_SETTLE) check_grant_link(grant_due.pop_front());
    endfunction

    function automatic bit sure_eligible(int link, longint g);
        return link_service_sure[link][g % LINK_HISTORY] && link_idle_seen[link][(g + 1) % LINK_HISTORY];
    endfunction

    function automatic void check_grant_link(grant_t granted);
        longint g;
        longint latest;
        bit [LINKS-1:0] pointers;
        int blocker;
        int blocked_pointer;
        g = granted.hi;
        if (cyc - g > LINK_HISTORY - 2) return;
        // The last grant before g is no earlier than the latest start among the grants that are certainly before g.
        latest = grant_base.lo;
        foreach (grant_log[k])
            if (grant_log[k].serial != granted.serial && grant_log[k].hi <= g - 1 && grant_log[k].lo > latest) latest = grant_log[k].lo;
        pointers = '0;
        if (grant_base.hi >= latest) pointers[(grant_base.link + 1) % LINKS] = 1'b1;
        foreach (grant_log[k])
            if (grant_log[k].serial != granted.serial && grant_log[k].lo <= g - 1 && grant_log[k].hi >= latest)
                pointers[(grant_log[k].link + 1) % LINKS] = 1'b1;
        blocker = -1;
        blocked_pointer = -1;
        for (int p = 0; p < LINKS; p++) begin
            int found;
            if (!pointers[p]) continue;
            found = -1;
            for (int k = p; k != granted.link; k = (k + 1) % LINKS)
                if (sure_eligible(k, g)) begin
                    found = k;
                    break;
                end
            if (found < 0) begin
                link_order_checked++;
                return;
            end
            blocker = found;
            blocked_pointer = p;
        end
        fail($sformatf("link order: FIFO %0d granted to link %0d in cycle %0d, but link %0d was eligible and comes first from the link pointer (%0d, candidates %08b)",
                       granted.fifo, granted.link, g, blocker, blocked_pointer, pointers));
    endfunction

    function automatic void reset_parsers();
        for (int l = 0; l < LINKS; l++) begin
            parser[l] = '{default: 0};
            parser[l].state = LINK_HEADER;
            time_expected[l].delete();
            headers_since_tick[l] = 0;
            link_grace[l] = 0;
        end
        for (int g = 0; g < GROUPS; g++) owner[g] = -1;
        reset_link_order();
    endfunction

    function automatic void link_header(int link, bit [7:0] data);
        if (data == 8'h00) return;
        last_link_activity = cyc;
        if (data == 8'hC0) begin
            parser[link].state = LINK_EPOCH;
            parser[link].byte_index = 0;
            parser[link].check = data;
            link_free_from[link] = cyc;
            return;
        end
        if (data[7:6] != 2'b10 || data[2] != 1'b0 || data[1:0] == 2'd0) begin
            fail($sformatf("link %0d: byte %02h where a header or idle was due", link, data));
            return;
        end
        parser[link].fifo = int'(data[5:3]);
        parser[link].records_left = int'(data[1:0]);
        parser[link].byte_index = 0;
        parser[link].check = data;
        parser[link].state = LINK_RECORD;
        hit_packets++;
        log_grant(link, int'(data[5:3]), int'(data[1:0]));
        if (latency_window && latency_grant[link] >= 0) begin
            latency_sample(LATENCY_GRANT, cyc - latency_grant[link], link);
            latency_grant[link] = -1;
        end
        if (owner[data[5:3]] != -1)
            fail($sformatf("link %0d: header of FIFO %0d before the check byte of its packet on link %0d",
                           link, data[5:3], owner[data[5:3]]));
        owner[data[5:3]] = link;
        if (!mask_settled[link]) begin
            if (link_grace[link] > 0) link_grace[link]--;
            else fail($sformatf("link %0d started a packet while out of service", link));
        end
        if (time_expected[link].size() > 0) begin
            headers_since_tick[link]++;
            if (headers_since_tick[link] > 2)
                fail($sformatf("link %0d started a third hit packet with a time packet waiting", link));
        end
    endfunction

    function automatic void link_body(int link, bit [7:0] data);
        last_link_activity = cyc;
        case (parser[link].state)
            LINK_RECORD: begin
                parser[link].record = {parser[link].record[39:0], data};
                parser[link].check ^= data;
                parser[link].byte_index++;
                if (parser[link].byte_index == 6) begin
                    accept_record(parser[link].fifo, parser[link].record, link);
                    parser[link].byte_index = 0;
                    parser[link].records_left--;
                    if (parser[link].records_left == 0) parser[link].state = LINK_CHECK;
                end
            end
            LINK_CHECK: begin
                if (data != parser[link].check)
                    fail($sformatf("link %0d: check byte %02h, expected %02h", link, data, parser[link].check));
                owner[parser[link].fifo] = -1;
                parser[link].state = LINK_HEADER;
            end
            LINK_EPOCH: begin
                parser[link].check ^= data;
                if (parser[link].byte_index == 0) begin
                    if (data[7:2] != 6'd0) fail($sformatf("link %0d: first epoch byte %02h", link, data));
                    parser[link].epoch[17:16] = data[1:0];
                end else if (parser[link].byte_index == 1) begin
                    parser[link].epoch[15:8] = data;
                end else begin
                    parser[link].epoch[7:0] = data;
                    parser[link].state = LINK_EPOCH_CHECK;
                end
                parser[link].byte_index++;
            end
            LINK_EPOCH_CHECK: begin
                if (data != parser[link].check)
                    fail($sformatf("link %0d: time packet check byte %02h, expected %02h", link, data, parser[link].check));
                time_packets++;
                if (time_expected[link].size() == 0) begin
                    fail($sformatf("link %0d: time packet of epoch %0d was not expected", link, parser[link].epoch));
                end else begin
                    if (longint'(parser[link].epoch) != time_expected[link][0].epoch)
                        fail($sformatf("link %0d: time packet of epoch %0d, expected %0d",
                                       link, parser[link].epoch, time_expected[link][0].epoch));
                    void'(time_expected[link].pop_front());
                end
                headers_since_tick[link] = 0;
                parser[link].state = LINK_HEADER;
            end
            default: ;
        endcase
    endfunction

    // RESET WINDOWS
    longint core_fall = -1;
    longint core_rise = -1;
    longint ctrl_fall = -1;
    longint ctrl_rise = -1;
    int     core_resets = 0;

    function automatic void core_reset_inside();
        for (int g = 0; g < GROUPS; g++) expected[g].delete();
        reset_parsers();
        for (int l = 0; l < LINES; l++) begin
            candidates[l] = 1;
            candidate[l][0] = '{default: 0};
            dropped[l] = 0;
        end
        acq_model = 1'b0;
        window_open = 1'b0;
        for (int g = 0; g < GROUPS; g++) extend_last[g] = 0;
        mask_model = 8'hFF;
        mask_settled = 8'hFF;
        mask_window = 1'b0;
        invalid_seen = 0;
        for (int b = 0; b < 8; b++) mismatch_expected[b] = 0;
        core_resets++;
    endfunction

    // Inside the block each reset asserts and releases at the rising edge of its own clock that takes the input
    // change into the last synchronizer stage (none of them metastable in simulation). The core reset is inside
    // from cycle core_fall + CORE_SYNC_STAGES to core_rise + CORE_SYNC_STAGES - 1, and in_core_reset() adds a
    // cycle for the links' port register. The control windows count control edges, every other core edge.
    function automatic bit in_core_reset_inside();
        return core_fall >= 0 && cyc >= core_fall + CORE_SYNC_STAGES && (core_rise < core_fall || cyc < core_rise + CORE_SYNC_STAGES);
    endfunction

    function automatic bit in_core_reset();
        return core_fall >= 0 && cyc >= core_fall + CORE_SYNC_STAGES && (core_rise < core_fall || cyc <= core_rise + CORE_SYNC_STAGES);
    endfunction

    longint ctrl_fall_seen = -1;
    longint ctrl_rise_seen = -1;
    int     ctrl_edges_fall = 0;
    int     ctrl_edges_rise = 0;
    longint ctrl_inside_from = -1;         // first cycle of the control reset inside the block
    longint ctrl_inside_to = -1;           // first cycle after it
    int     reset_cycles_checked = 0;

    function automatic void follow_resets();
        if (ctrl_fall != ctrl_fall_seen) begin
            ctrl_fall_seen = ctrl_fall;
            ctrl_edges_fall = 0;
            ctrl_inside_from = -1;
            ctrl_inside_to = -1;
        end
        if (ctrl_rise != ctrl_rise_seen) begin
            ctrl_rise_seen = ctrl_rise;
            ctrl_edges_rise = 0;
        end
        // clk_ctrl is high at the sample point when the core edge before it was a control edge.
        if (clk_ctrl === 1'b1) begin
            if (ctrl_fall >= 0 && cyc > ctrl_fall && ctrl_edges_fall < CTRL_SYNC_STAGES) begin
                ctrl_edges_fall++;
                if (ctrl_edges_fall == CTRL_SYNC_STAGES) ctrl_inside_from = cyc;
            end
            if (ctrl_rise > ctrl_fall && cyc > ctrl_rise && ctrl_edges_rise < CTRL_SYNC_STAGES) begin
                ctrl_edges_rise++;
                if (ctrl_edges_rise == CTRL_SYNC_STAGES) ctrl_inside_to = cyc;
            end
        end
    endfunction

    function automatic bit in_ctrl_reset_inside();
        return ctrl_inside_from >= 0 && cyc >= ctrl_inside_from && (ctrl_inside_to < 0 || cyc < ctrl_inside_to);
    endfunction

    // The control port accepts at the edge at which a reset asserts inside the block, and at no control edge
    // after it until both resets have ended. Its ready outputs are therefore low in every cycle of either reset
    // inside the block, whichever phase of clk_ctrl the core reset asserts in.
    function automatic bit ports_must_refuse();
        return in_core_reset_inside() || in_ctrl_reset_inside();
    endfunction

    // MONITOR
    event cycle_done;

    function automatic void track_time();
        bit [13:0] low;
        longint tick_count;
        low = from_gray(time_gray);
        if (!time_tracking) return;
        if (low == time_low + 14'd1) begin
            time_count++;
        end else if (low == 14'd0) begin
            time_count = 0;
        end else begin
            fail($sformatf("time_gray jumped from %0d to %0d", time_low, low));
            time_count = longint'(low);
        end
        time_low = low;
        if (low == 14'd1) begin
            tick_count = time_count - 1;
            for (int l = 0; l < LINKS; l++) begin
                if (mask_window && (mask_old[l] != mask_model[l])) begin
                    time_expected[l].push_back('{tick_count >> 14, cyc + TIME_PACKET_DEADLINE, 1'b1});
                    headers_since_tick[l] = 0;
                end else if (mask_model[l]) begin
                    time_expected[l].push_back('{tick_count >> 14, cyc + TIME_PACKET_DEADLINE, 1'b0});
                    headers_since_tick[l] = 0;
                end
            end
        end
    endfunction

    function automatic void drive_lines();
        bit [31:0] bits;
        for (int l = 0; l < LINES; l++) begin
            if (driver[l].position < FRAME_BITS) begin
                bits[l] = driver[l].frame[39 - driver[l].position];
                driver[l].position++;
                if (driver[l].position == FRAME_BITS) driver[l].wait_cycles = random_range(driver[l].gap_min, driver[l].gap_max);
            end else if (driver[l].busy && driver[l].wait_cycles == 0) begin
                start_frame(l);
                if (driver[l].frames_left > 0) begin
                    driver[l].frames_left--;
                    if (driver[l].frames_left == 0) driver[l].busy = 1'b0;
                end
                bits[l] = driver[l].frame[39];
                driver[l].position = 1;
            end else begin
                bits[l] = 1'b0;
                if (driver[l].busy && driver[l].wait_cycles > 0) driver[l].wait_cycles--;
            end
            line_history[l][cyc % HISTORY] = bits[l];
        end
        drain = bits;
    endfunction

    function automatic bit [9:0] pick_code(int line, output bit invalid_pick);
        invalid_pick = 1'b0;
        if (!counting_codes) return 10'(random_range(0, code_limit - 1));
        if (random_range(0, 99) < invalid_percent) begin
            invalid_pick = 1'b1;
            return (random_range(0, 3) == 0) ? 10'd0 : counting_code(line / 16, random_range(1000, 1022));
        end
        return counting_code(line / 16, random_range(0, 999));
    endfunction

    function automatic void start_frame(int line);
        sent_t record;
        longint stamp;
        int age;
        bit invalid_pick;
        bit [13:0] stamp_gray;
        bit [39:0] frame;

        age = random_range(0, age_max);
        if (far_age_percent > 0 && random_range(0, 99) < far_age_percent) age = random_range(14000, 15100);
        if (age > time_count) age = int'(time_count);
        stamp = time_count - age;
        record.probe = 1'b0;
        record.probe_delay = 0;
        stamp_gray = to_gray(14'(stamp));
        if (probe_percent > 0 && random_range(0, 99) < probe_percent) begin
            record.probe = 1'b1;
            record.probe_delay = random_range(1, probe_delay_max);
            stamp_gray = to_gray(14'(time_count + FRAME_BITS - 1 + record.probe_delay));
        end
        frame = {1'b1, 2'(random32()), 7'(random32()), stamp_gray, 4'(random32()), pick_code(line, invalid_pick), 1'b0, 1'b0};
        frame[1] = ^frame[38:2];
        record.stop_cycle = cyc + FRAME_BITS - 1;
        if (latency_window) latency_stop[line / 4] = record.stop_cycle;
        record.frame = frame;
        record.stamp = stamp;
        sent[line].push_back(record);
        frames_sent[line]++;
        driver[line].frame = frame ^ driver[line].flip_next;
        driver[line].flip_next = '0;
    endfunction

    function automatic void step_models();
        longint model_cycle;
        longint stop_count;
        bit line_bit;
        bit run;
        int events;
        int forwarding;
        bit [39:0] frame;

        model_cycle = cyc - MODEL_LAG;
        if (model_cycle < 0) return;
        stop_count = time_history[model_cycle % HISTORY];
        // Receivers are held clear while the core reset lasts inside the block.
        if (core_fall >= 0 && model_cycle >= core_fall + CORE_SYNC_STAGES - 1
            && (core_rise < core_fall || model_cycle <= core_rise + CORE_SYNC_STAGES)) begin
            for (int l = 0; l < LINES; l++)
                for (int k = 0; k < candidates[l]; k++) candidate[l][k].state = '0;
            return;
        end
        for (int l = 0; l < LINES; l++) begin
            line_bit = line_history[l][model_cycle % HISTORY];
            forwarding = 0;
            for (int k = 0; k < candidates[l]; k++) begin
                if (window_open) run = (model_cycle >= window_low + k) ? window_value : acq_model;
                else run = acq_model;
                state = candidate[l][k].state;
                events = receiver_step(line_bit, run);
                candidate[l][k].state = state;
                if (events == EVENT_FORWARD) begin
                    forwarding++;
                    frame = candidate[l][k].state.shift;
                end else if (events == EVENT_ERROR) begin
                    candidate[l][k].errors_low++;
                    candidate[l][k].errors_high++;
                end else if (events == EVENT_UNLOCKED) begin
                    candidate[l][k].unlocked_low++;
                    candidate[l][k].unlocked_high++;
                end
            end
            if (forwarding > 0) forward_frame(l, frame, model_cycle, stop_count, forwarding != candidates[l]);
        end

        if (window_open && window_closed_by_response && model_cycle >= window_high) begin
            window_open = 1'b0;
            acq_model = window_value;
        end
        if (!window_open) merge_candidates();
    endfunction

    // Outside a frame the shift register still holds the last frame, which no later step reads, so two
    // candidates that differ only there are one.
    function automatic receiver_t merge_key(receiver_t receiver);
        if (!receiver.in_frame) receiver.shift = '0;
        return receiver;
    endfunction

    function automatic void merge_candidates();
        int kept;
        bit found;
        for (int l = 0; l < LINES; l++) begin
            if (candidates[l] == 1) continue;
            kept = 0;
            for (int k = 0; k < candidates[l]; k++) begin
                found = 1'b0;
                for (int j = 0; j < kept; j++) begin
                    if (merge_key(candidate[l][j].state) == merge_key(candidate[l][k].state)) begin
                        found = 1'b1;
                        if (candidate[l][k].errors_low < candidate[l][j].errors_low) candidate[l][j].errors_low = candidate[l][k].errors_low;
                        if (candidate[l][k].errors_high > candidate[l][j].errors_high) candidate[l][j].errors_high = candidate[l][k].errors_high;
                        if (candidate[l][k].unlocked_low < candidate[l][j].unlocked_low) candidate[l][j].unlocked_low = candidate[l][k].unlocked_low;
                        if (candidate[l][k].unlocked_high > candidate[l][j].unlocked_high) candidate[l][j].unlocked_high = candidate[l][k].unlocked_high;
                        break;
                    end
                end
                if (!found) begin
                    candidate[l][kept] = candidate[l][k];
                    kept++;
                end
            end
            candidates[l] = kept;
        end
    endfunction

    // From the first cycle of each reset inside the block, every output of its domain is at its reset value:
    // links idle and time_gray 0 in the core reset, every control output 0 in the control reset (no ready, no
    // response, OKAY and zero data), and the control port's ready outputs low in either.
    function automatic void check_reset_ports();
        bit checked = 1'b0;
        string where = "";
        if (in_core_reset()) begin
            checked = 1'b1;
            if (link_data !== 64'd0)
                fail($sformatf("links show %016h in cycle %0d of the core reset", link_data, cyc - core_fall - CORE_SYNC_STAGES));
            if (time_gray !== 14'd0)
                fail($sformatf("time_gray shows %04h in cycle %0d of the core reset", time_gray, cyc - core_fall - CORE_SYNC_STAGES));
        end
        if (ports_must_refuse()) begin
            checked = 1'b1;
            if (ctrl_awready !== 1'b0 || ctrl_wready !== 1'b0 || ctrl_arready !== 1'b0) begin
                if (in_core_reset_inside()) where = $sformatf(" in cycle %0d of the core reset", cyc - core_fall - CORE_SYNC_STAGES);
                if (in_ctrl_reset_inside()) where = {where, $sformatf(" in cycle %0d of the control reset", cyc - ctrl_inside_from)};
                fail($sformatf("control port ready (%b%b%b)%s", ctrl_awready, ctrl_wready, ctrl_arready, where));
            end
        end
        if (in_ctrl_reset_inside()) begin
            if (ctrl_bvalid !== 1'b0 || ctrl_rvalid !== 1'b0 || ctrl_bresp !== 2'd0 || ctrl_rresp !== 2'd0 || ctrl_rdata !== 32'd0)
                fail($sformatf("control outputs bvalid %b rvalid %b bresp %0d rresp %0d rdata %08h in cycle %0d of the control reset",
                               ctrl_bvalid, ctrl_rvalid, ctrl_bresp, ctrl_rresp, ctrl_rdata, cyc - ctrl_inside_from));
        end
        if (checked) reset_cycles_checked++;
    endfunction

    always @(negedge clk_core) begin
        cyc++;
        if (core_fall >= 0 && cyc == core_fall + CORE_SYNC_STAGES) core_reset_inside();
        if (core_fall >= 0 && core_rise > core_fall && cyc == core_rise + CORE_SYNC_STAGES) time_tracking = 1'b1;
        track_time();
        time_history[cyc % HISTORY] = time_count;
        follow_resets();
        check_reset_ports();
        probe_cycle();

        // Headers go first, so that a header in the cycle of its FIFO's previous check byte is caught.
        if (time_tracking && !in_core_reset()) begin
            delivered_before_cycle = delivered_total;
            for (int l = 0; l < LINKS; l++) in_packet[l] = parser[l].state != LINK_HEADER;
            for (int l = 0; l < LINKS; l++) note_link_cycle(l, 1'b1, !in_packet[l] && link_data[8 * l +: 8] == 8'h00);
            for (int l = 0; l < LINKS; l++) if (!in_packet[l]) link_header(l, link_data[8 * l +: 8]);
            for (int l = 0; l < LINKS; l++) if (in_packet[l]) link_body(l, link_data[8 * l +: 8]);
            for (int l = 0; l < LINKS; l++) begin
                while (time_expected[l].size() > 0 && time_expected[l][0].deadline < cyc) begin
                    if (!time_expected[l][0].optional)
                        fail($sformatf("link %0d: no time packet of epoch %0d", l, time_expected[l][0].epoch));
                    void'(time_expected[l].pop_front());
                    headers_since_tick[l] = 0;
                end
            end
            check_link_order();
        end else begin
            for (int l = 0; l < LINKS; l++) note_link_cycle(l, 1'b0, 1'b0);
        end

        drive_lines();
        step_models();
        -> cycle_done;
    end

    // CONTROL PORT MASTER
    task automatic ctrl_edge();
        do @(cycle_done); while (clk_ctrl !== 1'b0);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(cycle_done);
    endtask

    longint last_handshake = 0;
    bit     acq_hook = 1'b0;
    bit [3:0] write_strobes = 4'hF;
    longint last_response = 0;

    // One process runs the protocol, so that the many accesses of the tests stay small.
    bit        request_pending = 1'b0;
    bit        request_write = 1'b0;
    bit [12:0] request_address = '0;
    bit [31:0] request_data = '0;
    int        result_response = 0;
    bit [31:0] result_data = '0;

    task automatic axi_write(input bit [12:0] address, input bit [31:0] data, output int response);
        request_write = 1'b1;
        request_address = address;
        request_data = data;
        request_pending = 1'b1;
        wait (!request_pending);
        response = result_response;
    endtask

    task automatic axi_read(input bit [12:0] address, output bit [31:0] data, output int response);
        request_write = 1'b0;
        request_address = address;
        request_pending = 1'b1;
        wait (!request_pending);
        data = result_data;
        response = result_response;
    endtask

    // Waits at the sample point before each control edge until `ready` is seen, or gives up.
    task automatic serve_access();
        int waited;
        bit write;
        bit [12:0] address;
        write = request_write;
        address = request_address;
        result_data = '0;
        result_response = ABORTED;
        ctrl_edge();
        if (!rst_ctrl_n) return;
        if (write) begin
            ctrl_awaddr = address;
            ctrl_wdata = request_data;
            ctrl_wstrb = write_strobes;
            ctrl_awvalid = 1'b1;
            ctrl_wvalid = 1'b1;
            if (acq_hook) open_window(request_data[0]);
        end else begin
            ctrl_araddr = address;
            ctrl_arvalid = 1'b1;
        end
        waited = 0;
        forever begin
            #(period_ns / 4.0);
            if (!rst_ctrl_n) begin
                ctrl_awvalid = 1'b0;
                ctrl_wvalid = 1'b0;
                ctrl_arvalid = 1'b0;
                return;
            end
            if (write && ctrl_awready !== ctrl_wready) fail("ctrl_awready and ctrl_wready differ");
            if (write ? (ctrl_awready === 1'b1 && ctrl_wready === 1'b1) : (ctrl_arready === 1'b1)) break;
            waited++;
            if (waited > 400) begin
                fail($sformatf("access to %04h not accepted", address));
                ctrl_awvalid = 1'b0;
                ctrl_wvalid = 1'b0;
                ctrl_arvalid = 1'b0;
                return;
            end
            ctrl_edge();
        end
        last_handshake = cyc;
        ctrl_edge();
        ctrl_awvalid = 1'b0;
        ctrl_wvalid = 1'b0;
        ctrl_arvalid = 1'b0;
        waited = 0;
        forever begin
            #(period_ns / 4.0);
            if (!rst_ctrl_n) return;
            if (write ? ctrl_bvalid === 1'b1 : ctrl_rvalid === 1'b1) break;
            waited++;
            if (waited > 400) begin
                fail($sformatf("no response to the access to %04h", address));
                return;
            end
            ctrl_edge();
        end
        if (write) begin
            result_response = int'(ctrl_bresp);
        end else begin
            result_response = int'(ctrl_rresp);
            result_data = ctrl_rdata;
            if (result_response != OKAY && result_data != 32'd0)
                fail($sformatf("read of %04h: data %08h with response %0d", address, result_data, result_response));
        end
        last_response = cyc;
        ctrl_edge();
    endtask

    initial begin
        forever begin
            wait (request_pending);
            serve_access();
            request_pending = 1'b0;
        end
    end

    task automatic write_expect(input bit [12:0] address, input bit [31:0] data, input int want);
        int response;
        axi_write(address, data, response);
        if (response != want) fail($sformatf("write of %08h to %04h: response %0d, expected %0d", data, address, response, want));
    endtask

    task automatic read_expect(input bit [12:0] address, input bit [31:0] want, input int want_response);
        bit [31:0] data;
        int response;
        axi_read(address, data, response);
        if (response != want_response) fail($sformatf("read of %04h: response %0d, expected %0d", address, response, want_response));
        else if (data != want) fail($sformatf("read of %04h: %08h, expected %08h", address, data, want));
    endtask

    task automatic read_okay(input bit [12:0] address, output bit [31:0] data);
        int response;
        axi_read(address, data, response);
        if (response != OKAY) fail($sformatf("read of %04h: response %0d", address, response));
    endtask

    // ACQUISITION AND MASK
    task automatic set_acquisition(bit value);
        int response;
        axi_write_acq(value, response);
        if (response != OKAY) fail($sformatf("ACQ write: response %0d", response));
    endtask

    // The receivers see a write to ACQ in some cycle between its handshake and its response.
    task automatic axi_write_acq(bit value, output int response);
        wait_models_settled();
        acq_hook = 1'b1;
        axi_write(ADDR_ACQ, {31'd0, value}, response);
        acq_hook = 1'b0;
        window_high = last_response + 4;
        if (window_high >= window_low + CANDIDATES) fail("ACQ write took longer than the receiver models follow");
        for (int l = 0; l < LINES; l++)
            if (candidates[l] > window_high - window_low + 1) candidates[l] = int'(window_high - window_low + 1);
        window_closed_by_response = 1'b1;
        while (window_open) @(cycle_done);
    endtask

    function automatic void open_window(bit value);
        window_low = cyc - 1;
        window_value = value;
        window_closed_by_response = 1'b0;
        for (int l = 0; l < LINES; l++) begin
            for (int k = 1; k < CANDIDATES; k++) candidate[l][k] = candidate[l][0];
            candidates[l] = CANDIDATES;
        end
        window_open = 1'b1;
    endfunction

    task automatic wait_models_settled();
        int waited = 0;
        bit settled;
        forever begin
            settled = !window_open;
            for (int l = 0; l < LINES; l++) if (candidates[l] != 1) settled = 1'b0;
            if (settled) return;
            @(cycle_done);
            waited++;
            if (waited == 3000) fail("receiver models did not settle");
            if (waited > 3000) return;
        end
    endtask

    task automatic set_link_mask(bit [7:0] value, int want);
        int response;
        mask_old = mask_model;
        if (want == OKAY) begin
            mask_window = 1'b1;
            mask_model = value;
            for (int l = 0; l < LINKS; l++) if (mask_old[l] && !value[l]) link_grace[l] = 2;
            mask_settled = mask_old | value;
        end
        write_expect(ADDR_LINK_MASK, {24'd0, value}, want);
        core_cycles(8);
        mask_settled = mask_model;
        mask_window = 1'b0;
    endtask

    // LINE CONTROL
    task automatic lines_busy(bit [31:0] which, int gap_min, int gap_max);
        for (int l = 0; l < LINES; l++) begin
            if (!which[l]) continue;
            driver[l].frames_left = -1;
            driver[l].gap_min = gap_min;
            driver[l].gap_max = gap_max;
            driver[l].busy = 1'b1;
        end
    endtask

    // Sends a number of back-to-back frames on one line after a delay.
    task automatic send_frames(int line, int count, int delay);
        driver[line].frames_left = count;
        driver[line].wait_cycles = delay;
        driver[line].gap_min = 0;
        driver[line].gap_max = 0;
        driver[line].busy = 1'b1;
    endtask

    task automatic lines_idle();
        for (int l = 0; l < LINES; l++) driver[l].busy = 1'b0;
        core_cycles(FRAME_BITS + 2);
    endtask

    // Starts every line after its own delay, all counted from one cycle.
    task automatic lines_start_at(int delays [LINES], int gap_min, int gap_max);
        lines_idle();
        for (int l = 0; l < LINES; l++) begin
            driver[l].frames_left = -1;
            line_start[l] = cyc + 1 + delays[l];
            driver[l].wait_cycles = delays[l];
            driver[l].gap_min = gap_min;
            driver[l].gap_max = gap_max;
            driver[l].busy = 1'b1;
        end
    endtask

    // TABLES
    function automatic bit [9:0] counting_code(int table_index, int count);
        bit [9:0] state;
        state = table_index == 0 ? 10'h001 : 10'h2A5;
        for (int k = 0; k < count; k++) state = {state[8:0], state[9] ^ state[6]};
        return state;
    endfunction

    // Runs without false-phase frames load only the words that their codes use.
    task automatic load_tables(int words, bit counting);
        bit [15:0] entries [2][1024];
        bit [9:0] state;
        for (int t = 0; t < 2; t++) begin
            for (int e = 0; e < 1024; e++) begin
                entries[t][e] = {5'd0, (random_range(0, 99) < invalid_percent), 10'(random32())};
            end
            if (counting) begin
                for (int e = 0; e < 1024; e++) entries[t][e] = 16'h0400;
                state = t == 0 ? 10'h001 : 10'h2A5;
                for (int n = 0; n < 1023; n++) begin
                    entries[t][state] = n < 1000 ? 16'(n) : 16'h0400;
                    state = {state[8:0], state[9] ^ state[6]};
                end
            end
            for (int w = 0; w < words; w++) begin
                write_table(t, w, {5'd0, entries[t][2 * w + 1][10:0], 5'd0, entries[t][2 * w][10:0]}, OKAY);
            end
        end
        table_words = words;
        code_limit = 2 * words;
    endtask

    task automatic write_table(int table_index, int word, bit [31:0] data, int want);
        int response;
        axi_write((table_index == 0 ? ADDR_TABLE0 : ADDR_TABLE1) + 13'(4 * word), data, response);
        if (response != want)
            fail($sformatf("write of table %0d word %0d: response %0d, expected %0d", table_index, word, response, want));
        if (response == OKAY) begin
            table_entry[table_index][2 * word] = stored_entry(data[10:0]);
            table_entry[table_index][2 * word + 1] = stored_entry(data[26:16]);
            table_loaded[table_index][2 * word] = 1'b1;
            table_loaded[table_index][2 * word + 1] = 1'b1;
        end
    endtask

    task automatic check_table_word(int table_index, int word);
        read_expect((table_index == 0 ? ADDR_TABLE0 : ADDR_TABLE1) + 13'(4 * word),
                    {table_entry[table_index][2 * word + 1], table_entry[table_index][2 * word]}, OKAY);
    endtask

    // RUN END
    task automatic wait_drained();
        bit [31:0] status;
        int polls = 0;
        forever begin
            read_okay(ADDR_STATUS, status);
            if (status[0]) return;
            polls++;
            if (polls > 2000) begin
                fail("STATUS.DRAINED never rose");
                return;
            end
            core_cycles(20);
        end
    endtask

    int records_missing = 0;               // mandatory records that had not arrived at the end of the last wait

    task automatic wait_delivered(int limit);
        int waited = 0;
        while (cyc - last_link_activity < 100 || mandatory_left() > 0) begin
            core_cycles(10);
            waited += 10;
            if (waited > limit) begin
                fail($sformatf("%0d records never arrived", mandatory_left()));
                break;
            end
        end
        records_missing = mandatory_left();
        for (int g = 0; g < GROUPS; g++) begin
            foreach (expected[g][k])
                if (expected[g][k].droppable && !expected[g][k].optional) dropped[expected[g][k].line]++;
            if (mandatory_left() > 0)
                foreach (expected[g][k])
                    if (!expected[g][k].optional && !expected[g][k].droppable)
                        if (k < 3) fail($sformatf("missing record: %s", describe(expected[g][k])));
            expected[g].delete();
        end
    endtask

    function automatic int saturate(int value, int limit);
        return value > limit ? limit : value;
    endfunction

    task automatic check_counters();
        bit [31:0] value;
        bit [31:0] locked_low;
        bit [31:0] locked_high;
        int errors_low;
        int errors_high;
        int unlocked_low;
        int unlocked_high;
        int overflow_total = 0;

        for (int l = 0; l < LINES; l++) begin
            read_okay(ADDR_LINE_STAT + 13'(4 * l), value);
            errors_low = 1 << 30;
            errors_high = 0;
            unlocked_low = 1 << 30;
            unlocked_high = 0;
            locked_low[l] = 1'b1;
            locked_high[l] = 1'b0;
            for (int k = 0; k < candidates[l]; k++) begin
                if (candidate[l][k].errors_low < errors_low) errors_low = candidate[l][k].errors_low;
                if (candidate[l][k].errors_high > errors_high) errors_high = candidate[l][k].errors_high;
                if (candidate[l][k].unlocked_low < unlocked_low) unlocked_low = candidate[l][k].unlocked_low;
                if (candidate[l][k].unlocked_high > unlocked_high) unlocked_high = candidate[l][k].unlocked_high;
                locked_low[l] = locked_low[l] & candidate[l][k].state.locked;
                locked_high[l] = locked_high[l] | candidate[l][k].state.locked;
            end
            if (int'(value[7:0]) != saturate(dropped[l], 255))
                fail($sformatf("line %0d: OVERFLOW %0d, expected %0d", l, value[7:0], dropped[l]));
            if (int'(value[15:8]) < saturate(errors_low, 255) || int'(value[15:8]) > saturate(errors_high, 255))
                fail($sformatf("line %0d: ERROR %0d, expected %0d to %0d", l, value[15:8], errors_low, errors_high));
            if (int'(value[23:16]) < saturate(unlocked_low, 255) || int'(value[23:16]) > saturate(unlocked_high, 255))
                fail($sformatf("line %0d: UNLOCKED %0d, expected %0d to %0d", l, value[23:16], unlocked_low, unlocked_high));
            if (value[31:24] != 8'd0) fail($sformatf("line %0d: LINE_STAT bits 31:24 are %02h", l, value[31:24]));
            overflow_total += int'(value[7:0]);
        end
        if (allow_overflow) $display("overflow total %0d", overflow_total);

        read_okay(ADDR_LOCKED, value);
        if (((value ^ locked_low) & ~(locked_low ^ locked_high)) != 32'd0)
            fail($sformatf("LOCKED %08h, expected between %08h and %08h", value, locked_low, locked_high));
        read_okay(ADDR_TABLE_STAT, value);
        if (int'(value[15:0]) != saturate(invalid_seen, 65535))
            fail($sformatf("TABLE_STAT.INVALID %0d, expected %0d", value[15:0], invalid_seen));
        if (value[31:16] != 16'd0) fail($sformatf("TABLE_STAT.PARITY %0d", value[31:16]));
        read_okay(ADDR_MISMATCH0, value);
        for (int b = 0; b < 4; b++)
            if (int'(value[8 * b +: 8]) != saturate(mismatch_expected[b], 255))
                fail($sformatf("MISMATCH0 byte %0d is %0d, expected %0d", b, value[8 * b +: 8], mismatch_expected[b]));
        read_okay(ADDR_MISMATCH1, value);
        for (int b = 0; b < 4; b++)
            if (int'(value[8 * b +: 8]) != saturate(mismatch_expected[4 + b], 255))
                fail($sformatf("MISMATCH1 byte %0d is %0d, expected %0d", b, value[8 * b +: 8], mismatch_expected[4 + b]));
    endtask

    bit traffic_drained = 1'b0;            // the run's traffic has ended and every record has arrived

    task automatic finish_run(int limit);
        lines_idle();
        core_cycles(MODEL_LAG + 2);
        wait_delivered(limit);
        traffic_drained = 1'b1;
        check_counters();
        for (int l = 0; l < LINES; l++)
            if (candidates[l] != 1) $display("note: line %0d model still holds %0d run-change candidates", l, candidates[l]);
        $display("frames sent %0d, forwarded for certain %0d, records %0d, hit packets %0d, time packets %0d",
                 sum(frames_sent), sum(forwarded), delivered_total, hit_packets, time_packets);
        $display("frames forwarded at a false phase by the lock rule %0d, of which %0d left as records", false_frames, false_records);
        $display("longest stop-bit to link latency %0d cycles", latency_max);
        finish();
    endtask

    function automatic int sum(int values [LINES]);
        int total = 0;
        for (int l = 0; l < LINES; l++) total += values[l];
        return total;
    endfunction

    task automatic finish();
        $display("link order: %0d grants of known cycle checked at the ports, %0d granted during a packet and not placed",
                 link_order_checked, link_order_open);
        $display("reset: %0d cycles with outputs checked inside a reset", reset_cycles_checked);
        probe_summary();
        $display("test %s: %0d errors at cycle %0d", test_name, errors, cyc);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    endtask

    // RESETS
    task automatic core_reset(int length);
        rst_core_n = 1'b0;
        core_fall = cyc;
        core_cycles(length);
        rst_core_n = 1'b1;
        core_rise = cyc;
    endtask

    task automatic ctrl_reset(int length);
        rst_ctrl_n = 1'b0;
        ctrl_fall = cyc;
        core_cycles(length);
        rst_ctrl_n = 1'b1;
        ctrl_rise = cyc;
    endtask

    // Reads ID from the first control cycle after a reset input rises.
    task automatic first_access(longint rise);
        bit [31:0] data;
        int response;
        int edge_count;
        axi_read(ADDR_ID, data, response);
        edge_count = int'((last_handshake - rise) / 2) + 1;
        if (response != OKAY || data != ID_VALUE)
            fail($sformatf("first access after reset: %08h response %0d", data, response));
        if (edge_count > 6) fail($sformatf("first access accepted at control edge %0d after the reset", edge_count));
        $display("first access after reset accepted at control edge %0d", edge_count);
    endtask

    task automatic power_up();
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
        core_fall = 0;
        ctrl_fall = 0;
        core_cycles(12);
        while (clk_ctrl !== 1'b0) @(cycle_done);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        core_rise = cyc;
        ctrl_rise = cyc;
        first_access(cyc);
    endtask

    // TESTS
    `include "coyote_rdo_tests.svh"

    // WATCHDOG
    longint watchdog_cycles = 200000;

    always @(cycle_done) begin
        if (cyc > watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles", cyc));
            finish();
        end
    end

    initial begin
        int seed;
        for (int l = 0; l < LINES; l++) begin
            driver[l] = '{default: 0};
            driver[l].position = FRAME_BITS;
            driver[l].frames_left = -1;
            candidates[l] = 1;
            candidate[l][0] = '{default: 0};
            frames_sent[l] = 0;
            forwarded[l] = 0;
            dropped[l] = 0;
            delivered[l] = 0;
            for (int h = 0; h < HISTORY; h++) line_history[l][h] = 1'b0;
        end
        for (int t = 0; t < 2; t++) for (int e = 0; e < 1024; e++) begin
            table_entry[t][e] = '0;
            table_loaded[t][e] = 1'b0;
        end
        for (int h = 0; h < HISTORY; h++) time_history[h] = 0;
        reset_parsers();
        if ($value$plusargs("seed=%d", seed)) random_state = 64'(seed) * 64'h9E3779B97F4A7C15 + 1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        run_test();
    end

endmodule
