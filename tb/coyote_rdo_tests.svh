    // COMMON STEPS
    localparam bit [31:0] ALL_LINES = 32'hFFFF_FFFF;
    localparam int RESET_MINIMUM = 10;     // core cycles, 5 clk_ctrl cycles, 85.1 ns (interface, Resets)

    // Lines idle for 40 cycles before the start are locked at once, so traffic may follow at once.
    task automatic start_idle_lock();
        set_acquisition(1'b1);
    endtask

    task automatic check_registers_after_core_reset();
        read_expect(ADDR_ACQ, 32'd0, OKAY);
        read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
        read_expect(ADDR_LOCKED, 32'd0, OKAY);
        read_expect(ADDR_TABLE_STAT, 32'd0, OKAY);
        read_expect(ADDR_LINE_STAT + 13'(4 * random_range(0, LINES - 1)), 32'd0, OKAY);
    endtask

    // Keeps mask changes clear of the cycles in which links are given time packets.
    task automatic avoid_time_tick();
        while ((time_count & (TIME_WRAP - 1)) > TIME_WRAP - 300 || (time_count & (TIME_WRAP - 1)) < 100) @(cycle_done);
    endtask

    task automatic report_figure(string name, real value);
        $display("FIGURE %s %0.4f", name, value);
    endtask

    function automatic bit [12:0] table_address(int table_index, int word);
        return (table_index == 0 ? ADDR_TABLE0 : ADDR_TABLE1) + 13'(4 * word);
    endfunction

    // WORKLOAD
    // Exit criterion 1: every line busy, 0.8 hits per cycle at the links, and the power activity.
    task automatic test_workload();
        real figure;
        watchdog_cycles = 60000;
        power_up();
        load_tables(128, 1'b0);
        age_max = 1000;
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 0);

        // The window runs between two records of line 0 that are 400 frames apart, so it spans whole frame periods.
        figure_first = delivered[0] + 25;
        figure_frames = 400;
        figure_armed = 1'b1;
        while (figure_armed && cyc < watchdog_cycles) @(cycle_done);
        figure = real'(figure_records) / real'(figure_to - figure_from);
        $display("%0d hits at the links in %0d cycles", figure_records, figure_to - figure_from);
        report_figure("link_hits_per_cycle", figure);
        report_figure("workload_from_ns", real'(figure_from) * period_ns);
        report_figure("workload_to_ns", real'(figure_to) * period_ns);
        if (figure < 0.8) fail($sformatf("link throughput %0.4f below 0.8 hits per cycle", figure));
        finish_run(20000);
    endtask

    // ONE LINK
    // R8: one link in service under full load, overflow counted, longest wait before time extension.
    task automatic test_one_link();
        int delays [LINES];
        watchdog_cycles = 80000;
        power_up();
        load_tables(128, 1'b0);
        set_link_mask(8'h00, SLVERR);
        read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        avoid_time_tick();
        set_link_mask(8'h20, OKAY);
        read_expect(ADDR_LINK_MASK, 32'h0000_0020, OKAY);
        allow_overflow = 1'b1;
        probe_percent = 40;
        probe_delay_max = SKID_WAIT[SKID_DEPTH] + 300;
        age_max = 200;
        start_idle_lock();

        // Lines 4g+1 to 4g+3 stop one cycle apart and line 4g last, so that its frame can join three queued ones.
        for (int l = 0; l < LINES; l++) delays[l] = (l + 3) % 4;
        lines_start_at(delays, 0, 0);
        core_cycles(8000);
        lines_idle();
        avoid_time_tick();
        set_link_mask(8'hFF, OKAY);
        core_cycles(MODEL_LAG + 2);
        wait_delivered(40000);
        $display("one link: frames forwarded %0d, records received %0d, overflow expected %0d",
                 sum(forwarded), delivered_total, sum(dropped));
        $display("longest wait from stop bit to time extension seen by probes: at least %0d cycles (%0d probes late, %0d early, shortest early delay %0d)",
                 probe_late_max, probes_late, probes_early, probe_early_min);
        if (probes_early == 0) fail("no probe was extended before its delay, so the longest wait is not bounded");
        // Five cycles pass from the stop bit on the line to the skid buffer, ahead of the wait W.
        if (probe_late_max > SKID_WAIT[SKID_DEPTH] + 5)
            fail($sformatf("a frame waited at least %0d cycles before its time extension, above W = %0d", probe_late_max, SKID_WAIT[SKID_DEPTH]));
        $display("one link: longest wait against W = %0d for SKID_DEPTH %0d", SKID_WAIT[SKID_DEPTH], SKID_DEPTH);
        if (sum(dropped) == 0) fail("one link under full load dropped no frame");
        check_counters();
        finish();
    endtask

    // COUNTING
    // Counting mode: a photon-counting table, codes decode to counts, invalid entries give 1023.
    task automatic test_counting();
        watchdog_cycles = 60000;
        power_up();
        invalid_percent = 8;
        load_tables(512, 1'b1);
        for (int k = 0; k < 4; k++) begin
            check_table_word(0, random_range(0, 511));
            check_table_word(1, random_range(0, 511));
        end
        counting_codes = 1'b1;
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 80);
        core_cycles(6000);
        lines_idle();
        core_cycles(MODEL_LAG + 2);
        wait_delivered(20000);
        if (invalid_seen == 0) fail("no invalid entry was read");
        $display("counting: %0d records, %0d from invalid entries", delivered_total, invalid_seen);
        check_counters();
        finish();
    endtask

    // REGISTERS
    // Every register and error response (R8: SLVERR for a zero mask), a write and a read in one cycle,
    // and writes that leave the register read just before them alone.
    task automatic test_registers();
        bit [31:0] value;
        int response;
        longint count_at_request;
        bit [12:0] unmapped [8] = '{13'h001C, 13'h0028, 13'h0040, 13'h00FC, 13'h0180, 13'h0200, 13'h0800, 13'h0FFC};
        watchdog_cycles = 60000;
        power_up();

        // reset values
        read_expect(ADDR_ID, ID_VALUE, OKAY);
        read_expect(ADDR_ACQ, 32'd0, OKAY);
        read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
        read_expect(ADDR_LOCKED, 32'd0, OKAY);
        read_expect(ADDR_TABLE_STAT, 32'd0, OKAY);
        read_expect(ADDR_MISMATCH0, 32'd0, OKAY);
        read_expect(ADDR_MISMATCH1, 32'd0, OKAY);
        for (int l = 0; l < LINES; l++) read_expect(ADDR_LINE_STAT + 13'(4 * l), 32'd0, OKAY);

        // low address bits and strobes
        read_expect(ADDR_ID + 13'd1, ID_VALUE, OKAY);
        read_expect(ADDR_ID + 13'd3, ID_VALUE, OKAY);
        write_expect(ADDR_LINK_MASK + 13'd2, 32'h0000_000F, OKAY);
        read_expect(ADDR_LINK_MASK, 32'h0000_000F, OKAY);
        write_strobes = 4'h0;
        write_expect(ADDR_LINK_MASK, 32'h0000_00A5, OKAY);
        write_strobes = 4'hF;
        read_expect(ADDR_LINK_MASK, 32'h0000_00A5, OKAY);

        // link mask
        write_expect(ADDR_LINK_MASK, 32'h0000_0000, SLVERR);
        read_expect(ADDR_LINK_MASK, 32'h0000_00A5, OKAY);
        write_expect(ADDR_LINK_MASK, 32'h0000_005A, OKAY);
        read_expect(ADDR_LINK_MASK, 32'h0000_005A, OKAY);
        avoid_time_tick();
        set_link_mask(8'hFF, OKAY);

        // read-only registers
        write_expect(ADDR_ID, 32'h1234_5678, SLVERR);
        write_expect(ADDR_STATUS, 32'h0000_0002, SLVERR);
        write_expect(ADDR_LOCKED, 32'hFFFF_FFFF, SLVERR);
        write_expect(ADDR_TIME, 32'd0, SLVERR);
        read_expect(ADDR_ID, ID_VALUE, OKAY);
        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
        read_expect(ADDR_LOCKED, 32'd0, OKAY);

        // unmapped addresses
        foreach (unmapped[k]) begin
            read_expect(unmapped[k], 32'd0, DECERR);
            write_expect(unmapped[k], 32'h0000_0000, DECERR);
        end
        read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        read_expect(ADDR_ACQ, 32'd0, OKAY);

        // time count
        for (int k = 0; k < 3; k++) begin
            count_at_request = time_count;
            read_okay(ADDR_TIME, value);
            if (longint'(value) < count_at_request || longint'(value) > time_count)
                fail($sformatf("TIME %0d outside %0d to %0d", value, count_at_request, time_count));
        end

        // tables while stopped and drained
        write_table(0, 7, 32'hFFFF_FFFF, OKAY);
        check_table_word(0, 7);
        write_table(1, 511, 32'h0403_0005, OKAY);
        check_table_word(1, 511);
        load_tables(512, 1'b0);
        for (int k = 0; k < 4; k++) check_table_word(k & 1, random_range(0, 63));

        // a write and a read waiting in the same cycle
        same_cycle_access(ADDR_LINK_MASK, 32'h0000_0033, ADDR_LINK_MASK, 32'h0000_0033);
        same_cycle_access(table_address(0, 9), 32'h0155_02AA, table_address(0, 9), stored_word(32'h0155_02AA));
        table_entry[0][18] = stored_entry(11'h2AA);
        table_entry[0][19] = stored_entry(11'h155);
        avoid_time_tick();
        set_link_mask(8'hFF, OKAY);

        // address without data, and data without address
        address_before_data();

        // held responses
        held_responses();

        // running: tables refused, status
        start_idle_lock();
        read_expect(ADDR_STATUS, 32'h0000_0002, OKAY);
        read_expect(ADDR_ACQ, 32'h0000_0001, OKAY);
        read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, OKAY);
        write_table(0, 3, 32'h0000_0001, SLVERR);
        read_expect(table_address(0, 3), 32'd0, SLVERR);
        read_expect(table_address(1, 60), 32'd0, SLVERR);

        // counters: errors, unlocked frames, invalid entries, clears
        lines_busy(ALL_LINES, 0, 0);
        core_cycles(200);
        for (int l = 0; l < LINES; l += 3) driver[l].flip_next[39 - random_range(1, 39)] = 1'b1;
        core_cycles(200);
        set_acquisition(1'b0);
        core_cycles(random_range(10, 50));
        set_acquisition(1'b1);
        core_cycles(1500);
        lines_idle();
        core_cycles(MODEL_LAG + 2);
        wait_delivered(5000);
        check_counters();
        for (int l = 0; l < LINES; l += 5) begin
            write_expect(ADDR_LINE_STAT + 13'(4 * l), 32'd0, OKAY);
            read_expect(ADDR_LINE_STAT + 13'(4 * l), 32'd0, OKAY);
            for (int k = 0; k < candidates[l]; k++) begin
                candidate[l][k].errors_low = 0;
                candidate[l][k].errors_high = 0;
                candidate[l][k].unlocked_low = 0;
                candidate[l][k].unlocked_high = 0;
            end
        end
        read_okay(ADDR_TABLE_STAT, value);
        if (invalid_seen == 0) fail("no invalid entry was read");
        write_expect(ADDR_TABLE_STAT, 32'hFFFF_FFFF, OKAY);
        invalid_seen = 0;
        read_expect(ADDR_TABLE_STAT, 32'd0, OKAY);
        write_expect(ADDR_MISMATCH0, 32'd0, OKAY);
        write_expect(ADDR_MISMATCH1, 32'd0, OKAY);

        // stop: status falls to drained, tables open again
        set_acquisition(1'b0);
        wait_drained();
        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
        check_table_word(0, 3);
        read_expect(ADDR_LOCKED, 32'd0, OKAY);

        // a read leaves nothing for the next write
        read_then_write();
        finish_run(5000);
    endtask

    // Each write follows a read of another register, which must keep its value through the write.
    task automatic read_then_write();
        bit [31:0] first;
        bit [31:0] second;
        int counting_lines = 0;
        for (int l = 1; l < LINES; l += 5) begin
            read_okay(ADDR_LINE_STAT + 13'(4 * l), first);
            write_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
            read_okay(ADDR_LINE_STAT + 13'(4 * l), second);
            if (second != first)
                fail($sformatf("line %0d: LINE_STAT went from %06h to %06h over a write of LINK_MASK", l, first, second));
            if (first != 32'd0) counting_lines++;
        end
        if (counting_lines == 0) fail("no line counter was left to hold through a write");

        // The LINK_MASK writes carry bit 0 at 1, so a write that strayed to ACQ would start acquisition.
        read_expect(ADDR_ACQ, 32'd0, OKAY);
        write_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        read_expect(ADDR_ACQ, 32'd0, OKAY);
        read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
    endtask

    // Write and read valid in one cycle: the write is served first.
    task automatic same_cycle_access(bit [12:0] write_address, bit [31:0] data, bit [12:0] read_address, bit [31:0] want);
        longint write_taken = -1;
        longint read_taken = -1;
        bit [31:0] got;
        bit have_write = 1'b0;
        bit have_read = 1'b0;
        int waited = 0;
        ctrl_edge();
        ctrl_awaddr = write_address;
        ctrl_wdata = data;
        ctrl_awvalid = 1'b1;
        ctrl_wvalid = 1'b1;
        ctrl_araddr = read_address;
        ctrl_arvalid = 1'b1;
        while (!(have_write && have_read) && waited < 400) begin
            #(period_ns / 4.0);
            if (ctrl_awvalid && ctrl_awready && ctrl_wready) write_taken = cyc;
            if (ctrl_arvalid && ctrl_arready) read_taken = cyc;
            if (ctrl_bvalid) begin
                have_write = 1'b1;
                if (ctrl_bresp != 2'd0) fail($sformatf("same-cycle write: response %0d", ctrl_bresp));
            end
            if (ctrl_rvalid) begin
                have_read = 1'b1;
                got = ctrl_rdata;
                if (ctrl_rresp != 2'd0) fail($sformatf("same-cycle read: response %0d", ctrl_rresp));
                if (!have_write) fail("same-cycle read answered before the write");
            end
            ctrl_edge();
            if (write_taken >= 0) begin
                ctrl_awvalid = 1'b0;
                ctrl_wvalid = 1'b0;
            end
            if (read_taken >= 0) ctrl_arvalid = 1'b0;
            waited++;
        end
        if (!(have_write && have_read)) fail("same-cycle write and read did not both complete");
        if (read_taken >= 0 && write_taken >= 0 && read_taken < write_taken) fail("same-cycle read accepted before the write");
        if (got != want) fail($sformatf("same-cycle read of %04h gave %08h, expected %08h", read_address, got, want));
    endtask

    task automatic address_before_data();
        int response;
        ctrl_edge();
        ctrl_awaddr = ADDR_LINK_MASK;
        ctrl_awvalid = 1'b1;
        for (int k = 0; k < 6; k++) begin
            #(period_ns / 4.0);
            if (ctrl_awready || ctrl_wready) fail("write address accepted without its data");
            ctrl_edge();
        end
        ctrl_awvalid = 1'b0;
        ctrl_wdata = 32'h0000_0011;
        ctrl_wvalid = 1'b1;
        for (int k = 0; k < 6; k++) begin
            #(period_ns / 4.0);
            if (ctrl_awready || ctrl_wready) fail("write data accepted without its address");
            ctrl_edge();
        end
        ctrl_wvalid = 1'b0;
        core_cycles(4);
        read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        write_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
        read_beside_address();
    endtask

    // A read is served while a write address waits for its data, and the write follows once the data come.
    task automatic read_beside_address();
        bit read_seen = 1'b0;
        bit write_seen = 1'b0;
        bit write_sent = 1'b0;
        int waited = 0;
        ctrl_edge();
        ctrl_awaddr = ADDR_LINK_MASK;
        ctrl_awvalid = 1'b1;
        ctrl_araddr = ADDR_ID;
        ctrl_arvalid = 1'b1;
        while (!(read_seen && write_seen) && waited < 400) begin
            #(period_ns / 4.0);
            if (ctrl_arvalid && ctrl_arready) begin
                ctrl_edge();
                ctrl_arvalid = 1'b0;
                continue;
            end
            if (ctrl_awvalid && ctrl_awready && ctrl_wready) begin
                if (!ctrl_wvalid) fail("write address accepted without its data");
                ctrl_edge();
                ctrl_awvalid = 1'b0;
                ctrl_wvalid = 1'b0;
                continue;
            end
            if (ctrl_bvalid) begin
                if (!read_seen) fail("write response while the write data were held back");
                if (ctrl_bresp != 2'd0) fail($sformatf("write after a read: response %0d", ctrl_bresp));
                write_seen = 1'b1;
            end
            if (ctrl_rvalid) begin
                if (ctrl_rresp != 2'd0 || ctrl_rdata != ID_VALUE)
                    fail($sformatf("read beside a waiting write address: %08h response %0d", ctrl_rdata, ctrl_rresp));
                read_seen = 1'b1;
            end
            ctrl_edge();
            if (read_seen && !write_sent) begin
                ctrl_wdata = 32'h0000_00FF;
                ctrl_wvalid = 1'b1;
                write_sent = 1'b1;
            end
            waited++;
        end
        if (!read_seen) fail("no read response while a write address waited");
        if (!write_seen) fail("no write response once the write data came");
        ctrl_awvalid = 1'b0;
        ctrl_wvalid = 1'b0;
        ctrl_arvalid = 1'b0;
        read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
    endtask

    task automatic held_responses();
        bit [1:0] response;
        bit [31:0] data;
        ctrl_bready = 1'b0;
        ctrl_rready = 1'b0;
        ctrl_edge();
        ctrl_awaddr = ADDR_LINK_MASK;
        ctrl_wdata = 32'h0000_00FF;
        ctrl_awvalid = 1'b1;
        ctrl_wvalid = 1'b1;
        forever begin
            #(period_ns / 4.0);
            if (ctrl_awready === 1'b1) break;
            ctrl_edge();
        end
        ctrl_edge();
        ctrl_awvalid = 1'b0;
        ctrl_wvalid = 1'b0;
        while (ctrl_bvalid !== 1'b1) ctrl_edge();
        response = ctrl_bresp;
        for (int k = 0; k < 5; k++) begin
            ctrl_edge();
            if (ctrl_bvalid !== 1'b1 || ctrl_bresp !== response) fail("write response not held while bready is low");
        end
        ctrl_bready = 1'b1;
        ctrl_edge();
        ctrl_edge();
        if (ctrl_bvalid !== 1'b0) fail("write response held after its handshake");

        ctrl_araddr = ADDR_ID;
        ctrl_arvalid = 1'b1;
        forever begin
            #(period_ns / 4.0);
            if (ctrl_arready === 1'b1) break;
            ctrl_edge();
        end
        ctrl_edge();
        ctrl_arvalid = 1'b0;
        while (ctrl_rvalid !== 1'b1) ctrl_edge();
        data = ctrl_rdata;
        for (int k = 0; k < 5; k++) begin
            ctrl_edge();
            if (ctrl_rvalid !== 1'b1 || ctrl_rdata !== data) fail("read response not held while rready is low");
        end
        if (data != ID_VALUE) fail($sformatf("held read of ID gave %08h", data));
        ctrl_rready = 1'b1;
        ctrl_edge();
        ctrl_edge();
        if (ctrl_rvalid !== 1'b0) fail("read response held after its handshake");
    endtask

    // FRAMING
    // R5: bit errors, stop errors, relock, acquisition start at every bit phase, idle-gap lock.
    task automatic test_framing();
        int delays [LINES];
        int flips [LINES];
        int bit_index;
        int line;
        bit [39:0] covered;
        watchdog_cycles = 80000;
        power_up();
        load_tables(512, 1'b0);
        age_max = 300;
        start_idle_lock();
        read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, OKAY);

        // single bit errors in a locked stream
        lines_busy(ALL_LINES, 0, 0);
        for (int l = 0; l < LINES; l++) flips[l] = 0;
        for (int k = 0; k < 120; k++) begin
            core_cycles(25);
            line = random_range(0, LINES - 1);
            if (driver[line].flip_next != 0) continue;
            case (random_range(0, 3))
                0: bit_index = 39;
                default: bit_index = random_range(1, 38);
            endcase
            driver[line].flip_next[39 - bit_index] = 1'b1;
            flips[line]++;
        end
        core_cycles(200);
        $display("framing: %0d single bit errors injected", sum(flips));

        // two bad frames in a row, start bits lost
        for (int k = 0; k < 16; k++) begin
            line = random_range(0, LINES - 1);
            driver[line].flip_next[39 - random_range(1, 38)] = 1'b1;
            while (driver[line].flip_next != 0) @(cycle_done);
            driver[line].flip_next[39 - random_range(1, 39)] = 1'b1;
            line = random_range(0, LINES - 1);
            driver[line].flip_next[39] = 1'b1;
            core_cycles(60);
        end
        core_cycles(400);

        // acquisition start at every bit phase of back-to-back frames
        for (int l = 0; l < LINES; l++) delays[l] = l;
        lines_start_at(delays, 0, 0);
        covered = '0;
        for (int round = 0; round < 4; round++) begin
            set_acquisition(1'b0);
            core_cycles(50);
            while ((cyc - line_start[0]) % FRAME_BITS != (round * 11) % FRAME_BITS) @(cycle_done);
            set_acquisition(1'b1);
            for (int l = 0; l < LINES; l++) covered[int'((window_low - line_start[l]) % FRAME_BITS)] = 1'b1;
            core_cycles(1200);
        end
        $display("framing: acquisition started at %0d of 40 bit phases", $countones(covered));
        if (covered != {40{1'b1}}) fail("acquisition starts missed some bit phases");

        // sparse lines right after an idle period and a start
        lines_idle();
        set_acquisition(1'b0);
        core_cycles(60);
        set_acquisition(1'b1);
        lines_busy(ALL_LINES, 41, 70);
        core_cycles(600);

        // idle gaps, locking by the idle proof and by good frames
        lines_busy(ALL_LINES, 41, 70);
        for (int k = 0; k < 12; k++) begin
            line = random_range(0, LINES - 1);
            driver[line].flip_next[39 - random_range(1, 38)] = 1'b1;
            while (driver[line].flip_next != 0) @(cycle_done);
            driver[line].flip_next[39 - random_range(1, 38)] = 1'b1;
            core_cycles(100);
        end
        core_cycles(1000);
        lines_busy(ALL_LINES, 10, 39);
        for (int k = 0; k < 12; k++) begin
            line = random_range(0, LINES - 1);
            driver[line].flip_next[39 - random_range(1, 38)] = 1'b1;
            while (driver[line].flip_next != 0) @(cycle_done);
            driver[line].flip_next[39 - random_range(1, 38)] = 1'b1;
            core_cycles(100);
        end
        core_cycles(1000);
        finish_run(10000);
    endtask

    // ORDER
    // R1: aligned line phases with table contention, stop-bit order per group. R4: a 14-bit wrap.
    // Probes bound the time extension of every group under table contention.
    task automatic test_order();
        int delays [LINES];
        watchdog_cycles = 60000;
        power_up();
        load_tables(128, 1'b0);
        age_max = 3000;
        far_age_percent = 5;
        probe_percent = 30;
        probe_delay_max = 24;
        extend_check = 1'b1;
        start_idle_lock();
        for (int pattern = 0; pattern < 6 || time_count < TIME_WRAP + 3200; pattern++) begin
            for (int l = 0; l < LINES; l++) begin
                case (pattern % 6)
                    0: delays[l] = 0;
                    1: delays[l] = (l % 4 == 0) ? 1 : 0;
                    2: delays[l] = (l % 4 == 1) ? 0 : 1;
                    3: delays[l] = 3 - (l % 4);
                    4: delays[l] = (l / 4) % 2;
                    default: delays[l] = random_range(0, 3);
                endcase
            end
            lines_start_at(delays, 0, 0);
            core_cycles(1200);
        end
        lines_idle();
        core_cycles(MODEL_LAG + 2);
        wait_delivered(10000);
        if (wrap_crossings == 0) fail("no hit was stamped before a 14-bit wrap and extended after it");
        $display("hits stamped before a 14-bit wrap and sent after it: %0d", wrap_crossings);
        $display("probes past their extension bound and extended before it: %0d", extend_checked);
        if (extend_checked < 100) fail("too few probes tested the extension bound");
        finish_run(10000);
    endtask

    // DRAIN
    // R3: stop under full load with a table write at once, SLVERR until drained, old counts for accepted frames.
    task automatic test_drain();
        int words [$];
        int response;
        bit [31:0] status;
        bit drained_seen = 1'b0;
        int refused = 0;
        int table_index;
        int word;
        bit [31:0] new_data;
        watchdog_cycles = 80000;
        power_up();
        load_tables(128, 1'b0);
        allow_overflow = 1'b1;
        age_max = 100;
        avoid_time_tick();
        set_link_mask(8'h04, OKAY);
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 0);
        core_cycles(3600);

        // words of the frames still waiting, newest first
        set_acquisition(1'b0);
        for (int g = GROUPS - 1; g >= 0; g--)
            for (int k = expected[g].size() - 1; k >= 0 && k >= expected[g].size() - 3; k--)
                words.push_back(((expected[g][k].line / 16) << 9) | (expected[g][k].code >> 1));
        words.push_back(0);

        for (int k = 0; k < 400; k++) begin
            table_index = words[k % words.size()] >> 9;
            word = words[k % words.size()] & 511;
            new_data = ~{table_entry[table_index][2 * word + 1], table_entry[table_index][2 * word]} & 32'h07FF_07FF;
            axi_write(table_address(table_index, word), new_data, response);
            read_okay(ADDR_STATUS, status);
            if (response == OKAY) begin
                if (!status[0]) fail("table write accepted before STATUS.DRAINED");
                table_entry[table_index][2 * word] = stored_entry(new_data[10:0]);
                table_entry[table_index][2 * word + 1] = stored_entry(new_data[26:16]);
                break;
            end
            if (response != SLVERR) fail($sformatf("table write while draining: response %0d", response));
            if (drained_seen) fail("table write refused after STATUS.DRAINED");
            drained_seen = status[0];
            refused++;
            if (refused == 20) begin
                avoid_time_tick();
                set_link_mask(8'hFF, OKAY);
            end
        end
        $display("drain: %0d table writes refused before the pipeline drained", refused);
        if (refused == 0) fail("no table write was refused after the stop");
        foreach (words[k]) check_table_word(words[k] >> 9, words[k] & 511);

        lines_idle();
        core_cycles(MODEL_LAG + 2);
        wait_delivered(30000);
        check_counters();

        // the new contents serve the next acquisition
        allow_overflow = 1'b0;
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 20);
        core_cycles(1500);
        finish_run(10000);
    endtask

    // RESETS
    // Offsets of a reset from the start of a table access, in core cycles, cover every cycle of the transfer.
    task automatic reset_sweep(bit core, bit write_access, int offsets);
        int response;
        int table_index;
        int word;
        bit [31:0] old_word;
        bit [31:0] new_word;
        bit [31:0] data;
        bit [31:0] neighbour;
        longint rise;
        int answers [4] = '{0, 0, 0, 0};
        int response_kept;
        longint handshake_kept;
        longint response_cycle_kept;
        int lost = 0;
        for (int offset = 0; offset < offsets; offset++) begin
            table_index = offset & 1;
            word = random_range(0, table_words - 1);
            old_word = {table_entry[table_index][2 * word + 1], table_entry[table_index][2 * word]};
            neighbour = {table_entry[table_index][2 * (word ^ 1) + 1], table_entry[table_index][2 * (word ^ 1)]};
            data = random32() & 32'h07FF_07FF;
            fork
                begin
                    if (write_access) axi_write(table_address(table_index, word), data, response);
                    else axi_read(table_address(table_index, word), new_word, response);
                end
                begin
                    ctrl_edge();
                    core_cycles(offset);
                    if (core) core_reset(10);
                    else ctrl_reset(10);
                end
            join
            rise = core ? core_rise : ctrl_rise;
            response_kept = response;
            handshake_kept = last_handshake;
            response_cycle_kept = last_response;
            if (response == ABORTED) lost++;
            else answers[response]++;
            if (response != ABORTED && last_handshake > rise && (last_handshake - rise) / 2 + 1 > 6)
                fail($sformatf("an access waiting through a reset was accepted at control edge %0d after it", (last_handshake - rise) / 2 + 1));
            if (response == ABORTED) first_access(rise);
            if (core && response == ABORTED) fail("an access was lost in a core reset");
            if (!core && response != ABORTED && response != OKAY) fail($sformatf("response %0d around a control reset", response));
            if (response == DECERR) fail("DECERR for a table access");
            if (!write_access && response == OKAY && new_word != old_word)
                fail($sformatf("read of table %0d word %0d around a reset gave %08h, expected %08h", table_index, word, new_word, old_word));
            axi_read(table_address(table_index, word), new_word, response);
            if (response != OKAY) fail($sformatf("table read after a reset: response %0d", response));
            if (write_access) begin
                if (new_word != old_word && new_word != stored_word(data))
                    fail($sformatf("table %0d word %0d holds %08h after a reset, neither %08h nor %08h",
                                   table_index, word, new_word, old_word, stored_word(data)));
                if (response_kept == OKAY && new_word != stored_word(data))
                    fail($sformatf("table %0d word %0d holds %08h after an OKAY write of %08h (offset %0d, accepted in cycle %0d, answered in cycle %0d, reset from cycle %0d to %0d)",
                                   table_index, word, new_word, data, offset, handshake_kept, response_cycle_kept, core ? core_fall : ctrl_fall, rise));
            end else if (new_word != old_word) begin
                fail($sformatf("table %0d word %0d changed by a read around a reset", table_index, word));
            end
            table_entry[table_index][2 * word] = new_word[15:0];
            table_entry[table_index][2 * word + 1] = new_word[31:16];
            check_table_word(table_index, word ^ 1);
            check_table_word(table_index ^ 1, word);
            if (core) begin
                read_expect(ADDR_ACQ, 32'd0, OKAY);
                read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
            end
        end
        $display("%s reset in each cycle of a table %s: %0d OKAY, %0d SLVERR, %0d responses lost",
                 core ? "core" : "control", write_access ? "write" : "read", answers[OKAY], answers[SLVERR], lost);
    endtask

    // The first cycle after the later of the resets ends inside the block, counted from the cycle in which both
    // inputs rose: the core reset releases at core edge CORE_SYNC_STAGES, the control reset at control edge
    // CTRL_SYNC_STAGES, which is one core edge later when clk_ctrl is high at the rise.
    function automatic longint first_cycle_after(longint rise, bit core, bit ctrl, bit ctrl_high_at_rise);
        longint after;
        longint ctrl_after;
        after = core ? rise + CORE_SYNC_STAGES : rise;
        ctrl_after = rise + 2 * CTRL_SYNC_STAGES - (ctrl_high_at_rise ? 0 : 1);
        if (ctrl && ctrl_after > after) after = ctrl_after;
        return after;
    endfunction

    // Lines 4g start a frame whose start bit is on the line in the first cycle after the reset. After a core reset
    // acquisition is stopped, so it must leave no record and no count; after a control reset alone it is forwarded.
    task automatic frames_after_reset(longint after);
        for (int g = 0; g < GROUPS; g++) send_frames(4 * g, 1, int'(after - cyc - 1));
    endtask

    task automatic check_after_core_reset();
        check_registers_after_core_reset();
        for (int g = 0; g < GROUPS; g++) read_expect(ADDR_LINE_STAT + 13'(16 * g), 32'd0, OKAY);
        read_expect(ADDR_MISMATCH0, 32'd0, OKAY);
        read_expect(ADDR_MISMATCH1, 32'd0, OKAY);
    endtask

    // A reset in traffic, at a random phase of clk_ctrl. The ports are checked from the first cycle of the reset
    // inside the block (check_reset_ports), and the first cycle after it gets an access (first_access) and frames.
    task automatic reset_mid_traffic(bit core, bit ctrl, int length);
        longint rise;
        bit phase;
        bit ctrl_high;
        start_idle_lock();
        lines_busy(ALL_LINES & ~32'h1111_1111, 0, random_range(0, 10));
        core_cycles(random_range(1200, 1800));
        phase = 1'(random_range(0, 1));
        while (clk_ctrl !== phase) @(cycle_done);
        if (core && ctrl) begin
            rst_core_n = 1'b0;
            rst_ctrl_n = 1'b0;
            core_fall = cyc;
            ctrl_fall = cyc;
            core_cycles(length);
            rst_core_n = 1'b1;
            rst_ctrl_n = 1'b1;
            core_rise = cyc;
            ctrl_rise = cyc;
            rise = cyc;
        end else if (core) begin
            core_reset(length);
            rise = core_rise;
        end else begin
            ctrl_reset(length);
            rise = ctrl_rise;
        end
        ctrl_high = clk_ctrl === 1'b1;
        frames_after_reset(first_cycle_after(rise, core, ctrl, ctrl_high));
        first_access(rise);
        if (core) begin
            check_after_core_reset();
            lines_idle();
        end else begin
            read_expect(ADDR_ACQ, 32'h0000_0001, OKAY);
            read_expect(ADDR_LINK_MASK, 32'h0000_00FF, OKAY);
            core_cycles(800);
            lines_idle();
            core_cycles(MODEL_LAG + 2);
            wait_delivered(10000);
            check_counters();
            set_acquisition(1'b0);
            wait_drained();
        end
    endtask

    task automatic measure_transfer();
        int response;
        longint started;
        started = cyc;
        write_table(0, 0, {table_entry[0][1], table_entry[0][0]} & 32'h07FF_07FF, OKAY);
        $display("a table write takes %0d core cycles", cyc - started);
    endtask

    // R6: the core reset alone, mid-traffic and in each cycle of a control transfer.
    task automatic test_reset_core();
        watchdog_cycles = 80000;
        power_up();
        load_tables(128, 1'b0);
        reset_mid_traffic(1'b1, 1'b0, 25);
        reset_mid_traffic(1'b1, 1'b0, RESET_MINIMUM);
        for (int k = 0; k < 3; k++) check_table_word(k & 1, random_range(0, table_words - 1));
        measure_transfer();
        reset_sweep(1'b1, 1'b1, 30);
        reset_sweep(1'b1, 1'b0, 30);
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 0);
        core_cycles(1500);
        $display("core resets %0d", core_resets);
        finish_run(10000);
    endtask

    // R6: the control reset alone, mid-traffic and in each cycle of a control transfer.
    task automatic test_reset_ctrl();
        watchdog_cycles = 80000;
        power_up();
        load_tables(128, 1'b0);
        reset_mid_traffic(1'b0, 1'b1, 25);
        reset_mid_traffic(1'b0, 1'b1, RESET_MINIMUM);
        measure_transfer();
        reset_sweep(1'b0, 1'b1, 30);
        reset_sweep(1'b0, 1'b0, 30);
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 0);
        core_cycles(1500);
        finish_run(10000);
    endtask

    // Both resets at the minimum length, from a random start state and at a random cycle.
    task automatic test_reset_both();
        int length = RESET_MINIMUM;
        watchdog_cycles = 80000;
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        for (int k = random_range(20, 200); k > 0; k--) begin
            drain = random32();
            @(cycle_done);
        end
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
        core_fall = cyc;
        ctrl_fall = cyc;
        drain = '0;
        core_cycles(length);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        core_rise = cyc;
        ctrl_rise = cyc;
        frames_after_reset(first_cycle_after(cyc, 1'b1, 1'b1, clk_ctrl === 1'b1));
        first_access(core_rise);
        check_after_core_reset();
        load_tables(128, 1'b0);
        reset_mid_traffic(1'b1, 1'b1, length);
        for (int k = 0; k < 4; k++) begin
            int response;
            int word;
            bit [31:0] data;
            bit [31:0] old_word;
            bit [31:0] new_word;
            word = random_range(0, table_words - 1);
            data = random32() & 32'h07FF_07FF;
            old_word = {table_entry[k & 1][2 * word + 1], table_entry[k & 1][2 * word]};
            fork
                axi_write(table_address(k & 1, word), data, response);
                begin
                    core_cycles(random_range(0, 24));
                    rst_core_n = 1'b0;
                    rst_ctrl_n = 1'b0;
                    core_fall = cyc;
                    ctrl_fall = cyc;
                    core_cycles(length);
                    rst_core_n = 1'b1;
                    rst_ctrl_n = 1'b1;
                    core_rise = cyc;
                    ctrl_rise = cyc;
                end
            join
            first_access(core_rise);
            axi_read(table_address(k & 1, word), new_word, response);
            if (response != OKAY || (new_word != old_word && new_word != stored_word(data)))
                fail($sformatf("table %0d word %0d holds %08h after both resets, neither %08h nor %08h",
                               k & 1, word, new_word, old_word, stored_word(data)));
            table_entry[k & 1][2 * word] = new_word[15:0];
            table_entry[k & 1][2 * word + 1] = new_word[31:16];
        end
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 0);
        core_cycles(1500);
        finish_run(10000);
    endtask

    // RESET ACCEPT
    // A core reset falls at each core cycle of offset into a stream of back-to-back reads of ID and writes of
    // LINE_STAT, so the reset enters the core domain at a control edge for one offset and between two control
    // edges for the next. The edge of entry is the first sample after the fall with time_gray at 0, and it must be
    // core edge CORE_SYNC_STAGES after the fall. A handshake on AW, W or AR at that edge is allowed, and at any
    // later control edge until time_gray counts again it is not.
    // A read and a write of the stream take 24 core cycles from handshake to handshake, so 28 offsets put the
    // fall at every point of both.
    localparam int ACCEPT_OFFSETS = 28;

    int     accept_offset = -1;
    longint accept_entry = -1;             // sample of the edge at which the core domain entered reset
    bit     accept_window = 1'b0;          // from that edge to the last one before time_gray counts again
    bit     accept_entry_on_ctrl = 1'b0;
    int     accept_phases [2] = '{0, 0};   // entries between control edges, and at a control edge
    // read and write valid towards the first control edge after the entry, by phase
    int     accept_held [2][2] = '{'{0, 0}, '{0, 0}};
    longint accept_late_edge = -1;
    int     accepted_at_entry = 0;
    int     accepted_after = 0;            // accesses that waited through the reset
    int     accept_answers [4] = '{0, 0, 0, 0};

    // Samples valid and ready before each control edge and judges the handshake at the sample after the edge.
    task automatic watch_reset_accept();
        longint fall_seen = core_fall;
        bit fall_followed = 1'b0;
        longint handshake_edge = -1;
        bit write_taken = 1'b0;
        bit read_taken = 1'b0;
        forever begin
            @(cycle_done);

            // entry into the core reset and its end
            if (core_fall != fall_seen) begin
                fall_seen = core_fall;
                fall_followed = 1'b1;
                accept_entry = -1;
                accept_window = 1'b0;
            end
            if (fall_followed && accept_entry < 0 && cyc > core_fall && time_gray === 14'd0) begin
                accept_entry = cyc;
                accept_window = 1'b1;
                accept_entry_on_ctrl = clk_ctrl === 1'b1;
                accept_phases[accept_entry_on_ctrl]++;
                if (cyc != core_fall + CORE_SYNC_STAGES)
                    fail($sformatf("core reset at offset %0d: core domain in reset from core edge %0d after the fall, not %0d",
                                   accept_offset, cyc - core_fall, CORE_SYNC_STAGES));
            end else if (accept_window && time_gray !== 14'd0) begin
                accept_window = 1'b0;
            end

            // handshake at the edge just passed
            if (handshake_edge == cyc && accept_window) begin
                if (cyc == accept_entry) begin
                    accepted_at_entry++;
                end else begin
                    accept_late_edge = cyc;
                    if (write_taken) fail(late_accept("write"));
                    if (read_taken) fail(late_accept("read"));
                end
            end
            handshake_edge = -1;

            #(period_ns / 4.0);
            if (clk_ctrl === 1'b0) begin
                write_taken = (ctrl_awvalid && ctrl_awready === 1'b1) || (ctrl_wvalid && ctrl_wready === 1'b1);
                read_taken = ctrl_arvalid && ctrl_arready === 1'b1;
                if (write_taken || read_taken) handshake_edge = cyc + 1;
                if (accept_window && cyc + 1 > accept_entry && cyc + 1 <= accept_entry + 2) begin
                    if (ctrl_arvalid) accept_held[0][accept_entry_on_ctrl]++;
                    if (ctrl_awvalid) accept_held[1][accept_entry_on_ctrl]++;
                end
            end
        end
    endtask

    function automatic string late_accept(string kind);
        string phase = "a core edge between control edges";
        if (accept_entry_on_ctrl) phase = "a control edge";
        return $sformatf("core reset at offset %0d: %s accepted at control edge %0d, with the core domain in reset from edge %0d (%s)",
                         accept_offset, kind, cyc, accept_entry, phase);
    endfunction

    // One access of the stream, judged by where its handshake fell against this offset's reset.
    task automatic stream_access(bit write_access, longint start);
        bit [31:0] data;
        int response;
        bit fallen;
        string kind = "read";
        if (write_access) begin
            kind = "write";
            axi_write(ADDR_LINE_STAT + 13'(4 * random_range(0, LINES - 1)), 32'd0, response);
        end else begin
            axi_read(ADDR_ID, data, response);
        end
        fallen = core_fall >= start;
        if (response == ABORTED || response == DECERR) begin
            fail($sformatf("core reset at offset %0d: %s of the stream answered %0d", accept_offset, kind, response));
            return;
        end
        accept_answers[response]++;
        if (fallen && core_rise > core_fall && last_handshake >= core_rise) accepted_after++;
        if (response == OKAY && !write_access && data != ID_VALUE)
            fail($sformatf("core reset at offset %0d: read of ID gave %08h", accept_offset, data));
        if (last_handshake + 1 == accept_late_edge) return;
        // An access accepted before the core domain entered reset and answered after the fall may be refused.
        if (response != OKAY && !(fallen && last_response > core_fall && (accept_entry < 0 || last_handshake + 1 <= accept_entry)))
            fail($sformatf("core reset at offset %0d: %s accepted at control edge %0d answered %0d (fall in cycle %0d, reset entered at edge %0d)",
                           accept_offset, kind, last_handshake + 1, response, core_fall, accept_entry));
    endtask

    // The stream goes on until the core domain is seen in reset, or else until the reset input rises.
    function automatic bit stream_goes_on(longint start);
        if (core_fall < start) return 1'b1;
        return accept_entry <= core_fall && core_rise < core_fall;
    endfunction

    task automatic reset_into_stream(int offset);
        longint start;
        int accesses = 0;
        int edge_count;
        accept_offset = offset;
        start = cyc;
        fork
            while (stream_goes_on(start)) begin
                stream_access(accesses % 2 == 1, start);
                accesses++;
            end
            begin
                ctrl_edge();
                core_cycles(offset);
                core_reset(RESET_MINIMUM);
            end
        join
        if (accept_entry < 0) fail($sformatf("core reset at offset %0d: time_gray never showed 0", offset));

        // An access that waited through the reset is the first one after it.
        if (last_handshake >= core_rise) begin
            edge_count = int'((last_handshake - core_rise) / 2) + 1;
            if (edge_count > 6) fail($sformatf("core reset at offset %0d: waiting access accepted at control edge %0d after the reset", offset, edge_count));
        end else begin
            first_access(core_rise);
        end
        core_cycles(12);
    endtask

    // No access accepted at a control edge inside the core reset, at both phases of clk_ctrl.
    task automatic test_reset_accept();
        string channels [2] = '{"read", "write"};
        string phases [2] = '{"between control edges", "at a control edge"};
        watchdog_cycles = 20000;
        power_up();
        fork
            watch_reset_accept();
        join_none
        for (int offset = 0; offset < ACCEPT_OFFSETS; offset++) reset_into_stream(offset);
        $display("reset accept: %0d core resets, %0d entered at a control edge and %0d between control edges",
                 ACCEPT_OFFSETS, accept_phases[1], accept_phases[0]);
        $display("reset accept: %0d accesses accepted at the edge of entry, %0d after the reset, %0d OKAY, %0d SLVERR",
                 accepted_at_entry, accepted_after, accept_answers[OKAY], accept_answers[SLVERR]);
        $display("reset accept: read valid at the first control edge after entry %0d and %0d times, write valid %0d and %0d times (at a control edge, between)",
                 accept_held[0][1], accept_held[0][0], accept_held[1][1], accept_held[1][0]);
        if (accept_phases[0] == 0 || accept_phases[1] == 0) fail("the core resets did not enter at both phases of clk_ctrl");
        foreach (accept_held[kind, phase])
            if (accept_held[kind][phase] == 0)
                fail($sformatf("no %s waited at the first control edge after an entry %s", channels[kind], phases[phase]));

        // traffic after the resets
        load_tables(8, 1'b0);
        start_idle_lock();
        lines_busy(ALL_LINES, 0, 20);
        core_cycles(400);
        finish_run(5000);
    endtask

    // LATENCY WITHOUT CONTENTION
    // One frame at a time, on lines spread over every group, with idle links, no table contention and no time
    // tick near: the worst stop-bit-to-FIFO-write and grant-to-first-byte latencies over every sample, against 8 and
    // 5 cycles (interface, Latency). The probes measure them; a build without them only sends the frames.
    task automatic latency_without_contention(int samples);
        for (int g = 0; g < GROUPS; g++) latency_stop[g] = -1;
        for (int l = 0; l < LINKS; l++) latency_grant[l] = -1;
        latency_window = 1'b1;
        for (int k = 0; k < samples; k++) begin
            avoid_time_tick();
            send_frames((5 * k) % LINES, 1, 0);
            core_cycles(100);
        end
        latency_window = 1'b0;
        if (!probes_built) begin
            $display("latency without contention: not measured, the probes are not built (COYOTE_RDO_PROBES)");
            return;
        end
        $display("latency without contention: %0d FIFO writes and %0d grants measured over %0d frames",
                 latency_samples[LATENCY_WRITE], latency_samples[LATENCY_GRANT], samples);
        $display("FIGURE stop_to_fifo_write_cycles %0d", latency_worst[LATENCY_WRITE]);
        $display("FIGURE grant_to_first_byte_cycles %0d", latency_worst[LATENCY_GRANT]);
        if (latency_samples[LATENCY_WRITE] != samples || latency_samples[LATENCY_GRANT] != samples)
            fail($sformatf("latency: %0d frames sent, but %0d FIFO writes and %0d grants measured",
                           samples, latency_samples[LATENCY_WRITE], latency_samples[LATENCY_GRANT]));
    endtask

    // ROUND ROBIN OVER PART OF THE LINKS
    // One frame at a time on idle links, with each link k = 1 to 7 in turn the highest one in service beside some
    // lower ones: the link pointer then stands above every link in service but k, so the rule must give k before it
    // wraps to the lowest link (checked at the ports by check_grant_link, and inside by the probes). Two groups on
    // different tables then send a frame in the same cycle, so that two FIFOs wait at once for the FIFO choice.
    task automatic round_robin_masks();
        bit [7:0] mask;
        for (int k = 1; k < LINKS; k++) begin
            mask = 8'(1 << k) | 8'h01 | (k > 2 ? 8'(1 << (k / 2)) : 8'h00);
            avoid_time_tick();
            set_link_mask(mask, OKAY);
            for (int n = 0; n < 10; n++) begin
                avoid_time_tick();
                send_frames((7 * n + k) % LINES, 1, 0);
                core_cycles(60);
            end
            for (int n = 0; n < 8; n++) begin
                avoid_time_tick();
                send_frames(4 * ((n + k) % 4), 1, 0);
                send_frames(16 + 4 * ((n + 2 * k) % 4), 1, 0);
                core_cycles(80);
            end
        end
        avoid_time_tick();
        set_link_mask(8'hFF, OKAY);
    endtask

    // PROTOCOL
    // The directed cases of the crossbar protocol models: ownership at the grant and until the check byte,
    // credits at the pop, a granted packet kept by a link leaving service, and a time packet holding back grants.
    task automatic test_protocol();
        longint target;
        watchdog_cycles = 60000;
        power_up();
        load_tables(128, 1'b0);
        start_idle_lock();

        // latency without contention, and the round robin over part of the links
        latency_without_contention(64);
        round_robin_masks();

        // credit at the pop: a burst of group 1 behind full packets of group 0 on one link
        avoid_time_tick();
        set_link_mask(8'h01, OKAY);
        lines_busy(32'h0000_000F, 0, 0);
        core_cycles(200);
        for (int l = 4; l < 8; l++) send_frames(l, 2, l - 4);
        core_cycles(600);
        lines_idle();
        core_cycles(300);

        // link free at the last record: four groups behind full packets on link 6
        avoid_time_tick();
        set_link_mask(8'h40, OKAY);
        lines_busy(32'h0000_FFFF, 0, 0);
        core_cycles(400);
        lines_idle();
        core_cycles(800);

        // release at the check byte: a second hit of group 1 d cycles after the first
        avoid_time_tick();
        set_link_mask(8'h03, OKAY);
        for (int d = 1; d <= 24; d++) begin
            send_frames(4, 1, 0);
            send_frames(5, 1, d);
            core_cycles(FRAME_BITS + d + 60);
        end

        // owner at the grant: groups 0 and 1 keep both links busy, group 2 sends now and then
        lines_busy(32'h0000_00FF, 0, 0);
        lines_busy(32'h0000_0F00, 20, 200);
        core_cycles(1500);
        lines_idle();
        core_cycles(300);

        // a link leaving service keeps its granted packet, with the mask write swept across the first packet
        for (int offset = 0; offset < 40; offset++) begin
            avoid_time_tick();
            set_link_mask(8'h01, OKAY);
            core_cycles(40);
            for (int l = 0; l < 8; l++) send_frames(l, 1, l % 4);
            core_cycles(FRAME_BITS + offset);
            set_link_mask(8'h02, OKAY);
            core_cycles(120);
        end
        core_cycles(200);

        // time packet wait: one hit of group 1 whose record reaches its FIFO near a tick, d = -30 to +10
        avoid_time_tick();
        set_link_mask(8'h01, OKAY);
        for (int tick = 1; tick <= 2; tick++) begin
            target = longint'(tick) * TIME_WRAP - 30 - 46 + (tick == 2 ? 5 : 0);
            while (time_count < target - 2) @(cycle_done);
            for (int k = 0; k < 4; k++) send_frames(4 + k, (k == 0 && tick == 1) ? 2 : 1, int'(target + 10 * k - time_count - 1));
            core_cycles(400);
        end
        finish_run(10000);
    endtask

    task automatic run_test();
        case (test_name)
            "workload": test_workload();
            "one_link": test_one_link();
            "counting": test_counting();
            "registers": test_registers();
            "framing": test_framing();
            "order": test_order();
            "drain": test_drain();
            "reset_core": test_reset_core();
            "reset_ctrl": test_reset_ctrl();
            "reset_both": test_reset_both();
            "reset_accept": test_reset_accept();
            "protocol": test_protocol();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish();
            end
        endcase
    endtask
