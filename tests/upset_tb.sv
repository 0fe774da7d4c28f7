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

endmodule
