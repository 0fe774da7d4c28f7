`timescale 1ns/1ps

module coyote_rdo_upset_tb;

    coyote_rdo_tb bench ();

    // MISMATCH bytes: MISMATCH0 bytes 0 to 3, then MISMATCH1 bytes 0 to 3
    localparam int CONFIGURATION = 0;
    localparam int TIME_BASE = 1;
    localparam int RECEIVERS = 2;
    localparam int GROUPS = 3;
    localparam int FIFOS = 4;
    localparam int CROSSBAR = 5;
    localparam int FRAMERS = 6;
    localparam int CONTROL = 7;

    // With SKID_DEPTH 1 a skid buffer keeps only its occupancy, which stands for its pointers.
    int injections = 0;

    // Flips one bit of one copy between two edges, so the voters scrub it at the next edge of its clock.
    `define UPSET(path, unit) \
        begin \
            int position; \
            position = $urandom_range($bits(path) - 1, 0); \
            path[position] = ~path[position]; \
            bench.mismatch_expected[unit]++; \
            injections++; \
            $display("upset %0d in cycle %0d: bit %0d of %s", injections, bench.cyc, position, `"path`"); \
        end

    // Flips bit `position` of one copy of a valid or credit pulse register in a cycle in which the pulse is 1, so
    // that a single register would have lost that record or credit. With en tied high the copy reloads at the next
    // edge, and the other two copies keep the voted pulse.
    `define PULSE_UPSET(register, copy, position, unit) \
        begin \
            int waited; \
            waited = 0; \
            do begin \
                @(negedge bench.clk_core); \
                waited++; \
            end while (register.q[position] !== 1'b1 && waited < 4000); \
            #1; \
            if (register.q[position] === 1'b1) begin \
                register.copy[position] = ~register.copy[position]; \
                bench.mismatch_expected[unit]++; \
                injections++; \
                $display("upset %0d in cycle %0d: bit %0d of %s while the pulse is 1", injections, bench.cyc, position, `"register.copy`"); \
            end else begin \
                $display("upset of %s not injected: no pulse in %0d cycles", `"register.copy`", waited); \
            end \
        end

    task automatic core_gap(int cycles);
        repeat (cycles) @(negedge bench.clk_core);
        #1;
    endtask

    // Waits for a control access in flight and lands between two clk_ctrl edges.
    task automatic during_transfer();
        do @(negedge bench.clk_core); while (!(bench.ctrl_awvalid || bench.ctrl_arvalid || bench.ctrl_bvalid || bench.ctrl_rvalid));
        repeat ($urandom_range(3, 0)) @(negedge bench.clk_core);
        while (bench.clk_ctrl !== 1'b0) @(negedge bench.clk_core);
        #1;
    endtask

    task automatic during_traffic();
        core_gap($urandom_range(90, 40));
    endtask

    initial begin
        void'($urandom(11));
        wait (bench.cyc > 2000);

        // CONTROL PORT AND CONFIGURATION, during table loads
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_axi.u_state.copy_b, CONTROL)
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_axi.u_write.copy_c, CONTROL)
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_axi.u_response.copy_a, CONTROL)
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_regs.u_state.copy_a, CONTROL)
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_regs.u_response.copy_c, CONTROL)
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_regs.u_mask.copy_b, CONFIGURATION)
        during_transfer();
        `UPSET(bench.dut.u_ctrl.u_regs.u_run.copy_c, CONFIGURATION)

        // RESET SYNCHRONIZERS
        during_transfer();
        `UPSET(bench.dut.u_ctrl_reset.chain_c, CONTROL)
        core_gap(30);
        `UPSET(bench.dut.u_core_reset.chain_a, CONTROL)

        // DATA PATH, under full traffic
        wait (bench.delivered_total > 300);
        during_traffic();
        `UPSET(bench.dut.u_timebase.u_count.copy_b, TIME_BASE)
        during_traffic();
        `UPSET(bench.dut.u_rx[3].rx_line.u_occupancy.copy_a, RECEIVERS)
        during_traffic();
        `UPSET(bench.dut.u_rx[17].rx_line.u_occupancy.copy_c, RECEIVERS)
        during_traffic();
        `UPSET(bench.dut.u_rx[30].rx_line.u_occupancy.copy_b, RECEIVERS)
        during_traffic();
        `UPSET(bench.dut.u_grp[1].grp.u_queue.copy_a, GROUPS)
        during_traffic();
        `UPSET(bench.dut.u_grp[6].grp.u_queue_count.copy_b, GROUPS)
        during_traffic();
        `UPSET(bench.dut.u_fifo[0].hfifo.u_write_pointer.copy_c, FIFOS)
        during_traffic();
        `UPSET(bench.dut.u_fifo[2].hfifo.u_read_pointer.copy_a, FIFOS)
        during_traffic();
        `UPSET(bench.dut.u_fifo[5].hfifo.u_fill.copy_b, FIFOS)
        during_traffic();
        `UPSET(bench.dut.u_fifo[7].hfifo.u_credit.copy_c, FIFOS)
        during_traffic();
        `UPSET(bench.dut.u_xbar.queue[1].u_write_pointer.copy_b, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.queue[4].u_read_pointer.copy_a, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.queue[6].u_count.copy_c, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.u_owned.copy_a, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.u_busy.copy_b, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.u_fifo_pointer.copy_c, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.u_link_pointer.copy_a, CROSSBAR)
        // VALID AND CREDIT PULSES BETWEEN THE HIT FIFOS AND THE CROSSBAR QUEUES, each while its pulse is 1
        during_traffic();
        `PULSE_UPSET(bench.dut.u_fifo[1].hfifo.u_read_pending, copy_a, 0, FIFOS)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_fifo[6].hfifo.u_read_pending, copy_c, 0, FIFOS)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_fifo[3].hfifo.u_out_valid, copy_b, 0, FIFOS)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_fifo[4].hfifo.u_out_valid, copy_a, 0, FIFOS)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_fifo[0].hfifo.u_credit_return, copy_c, 0, FIFOS)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_fifo[5].hfifo.u_credit_return, copy_b, 0, FIFOS)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_xbar.u_arrival_valid, copy_a, 2, CROSSBAR)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_xbar.u_arrival_valid, copy_c, 7, CROSSBAR)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_xbar.u_fifo_credit, copy_b, 3, CROSSBAR)
        during_traffic();
        `PULSE_UPSET(bench.dut.u_xbar.u_fifo_credit, copy_a, 6, CROSSBAR)
        during_traffic();
        `UPSET(bench.dut.u_xbar.lane[0].u_framer.u_packet.copy_b, FRAMERS)
        during_traffic();
        `UPSET(bench.dut.u_xbar.lane[3].u_framer.u_pending.copy_c, FRAMERS)
        during_traffic();
        `UPSET(bench.dut.u_xbar.lane[5].u_framer.u_time_pending.copy_a, FRAMERS)
        during_traffic();
        `UPSET(bench.dut.u_timebase.u_count.copy_a, TIME_BASE)
        $display("upset injection: %0d upsets injected", injections);
    end

    // NO CREDIT LOST
    // Once the traffic has ended and every record has arrived (the bench's traffic_drained, before its last
    // counter reads), every hit FIFO holds its four credits again (u_credit reset value), every crossbar queue is
    // empty, and the scoreboard is missing no record. A credit lost or gained by an upset of a pulse would stay.
    localparam int CREDITS = 4;
    wire [2:0] credit [8];
    wire [2:0] queue_count [8];

    for (genvar k = 0; k < 8; k++) begin : drained
        assign credit[k] = bench.dut.u_fifo[k].hfifo.u_credit.q;
        assign queue_count[k] = bench.dut.u_xbar.queue[k].count;
    end

    bit credits_checked = 1'b0;

    initial begin
        wait (bench.traffic_drained);
        @(negedge bench.clk_core);
        for (int k = 0; k < 8; k++) begin
            if (int'(credit[k]) != CREDITS)
                bench.fail($sformatf("upset injection: FIFO %0d holds %0d credits after the drain, expected %0d", k, credit[k], CREDITS));
            if (queue_count[k] != 3'd0)
                bench.fail($sformatf("upset injection: crossbar queue %0d holds %0d records after the drain", k, queue_count[k]));
        end
        if (bench.records_missing != 0)
            bench.fail($sformatf("upset injection: %0d records never arrived", bench.records_missing));
        $display("upset injection: after the drain every FIFO holds credits %0d %0d %0d %0d %0d %0d %0d %0d, queues %0d %0d %0d %0d %0d %0d %0d %0d, %0d records missing",
                 credit[0], credit[1], credit[2], credit[3], credit[4], credit[5], credit[6], credit[7],
                 queue_count[0], queue_count[1], queue_count[2], queue_count[3], queue_count[4], queue_count[5],
                 queue_count[6], queue_count[7], bench.records_missing);
        credits_checked = 1'b1;
    end

    final if (!credits_checked) $display("upset injection: the credit check never ran\nBENCH FAIL");

endmodule
