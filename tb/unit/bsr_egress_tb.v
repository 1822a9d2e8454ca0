// ============================================================================
// bsr_egress_tb.v
// Unit testbench of the egress FIFO and egress stage
// ============================================================================

`timescale 1ps / 1ps

module bsr_egress_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk_core     = 1'b0;
    reg clk_egress   = 1'b0;
    reg rst_core_n   = 1'b0;
    reg rst_egress_n = 1'b0;

    always #556 clk_core   = ~clk_core;
    always #500 clk_egress = ~clk_egress;

    wire core_reset_n;
    wire egress_reset_n;
    wire rst        = ~core_reset_n;
    wire egress_rst = ~egress_reset_n;

    bsr_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .rst_n_out (core_reset_n)
    );

    bsr_reset_sync u_egress_reset_sync (
        .clk       (clk_egress),
        .rst_n_in  (rst_egress_n),
        .rst_n_out (egress_reset_n)
    );

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    reg          wr_valid = 1'b0;
    reg  [149:0] wr_data;
    wire         full;
    wire         egress_reset;
    wire         rd_valid;
    wire [149:0] rd_data;
    wire         rd_take;
    wire         core_reset;

    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [3:0]   m_axis_tid;
    wire         m_axis_tuser;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b1;

    bsr_egress_fifo u_egress_fifo (
        .clk_core     (clk_core),
        .rst          (rst),
        .clk_egress   (clk_egress),
        .egress_rst   (egress_rst),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .full         (full),
        .egress_reset (egress_reset),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .rd_take      (rd_take),
        .core_reset   (core_reset)
    );

    bsr_egress u_egress (
        .clk           (clk_egress),
        .egress_rst    (egress_rst),
        .core_reset    (core_reset),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_take       (rd_take),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Writer, clk_core: packets of 1 to 6 beats
    // ------------------------------------------------------------------------

    reg [149:0] expected [0:65535];
    integer     expected_head = 0;
    integer     expected_tail = 0;
    integer     seed = 11;
    integer     write_percent = 100;
    integer     writing = 0;
    integer     beats_left = 0;
    reg [3:0]   packet_tid;
    reg [149:0] word;
    integer     lane;

    always @(posedge clk_core) begin
        if (rst || egress_reset) begin
            wr_valid   <= 1'b0;
            beats_left = 0;
        end else begin
            if (wr_valid && !full) begin
                expected[expected_tail % 65536] = wr_data;
                expected_tail = expected_tail + 1;
                wr_valid <= 1'b0;
            end
            if (writing && (!wr_valid || !full) && ($unsigned($random(seed)) % 100) < write_percent) begin
                if (beats_left == 0) begin
                    beats_left = 1 + $unsigned($random(seed)) % 6;
                    packet_tid = $unsigned($random(seed)) % 8;
                end
                word = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                word[148:145] = packet_tid;
                word[149]     = 1'b0;
                word[144]     = (beats_left == 1);
                word[143:128] = 16'hFFFF;
                if (beats_left == 1) begin
                    lane = 1 + $unsigned($random(seed)) % 16;
                    word[143:128] = ~(16'hFFFF << lane);
                end
                beats_left = beats_left - 1;
                wr_data  <= word;
                wr_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receiver, clk_egress
    // ------------------------------------------------------------------------

    integer     errors = 0;
    integer     received = 0;
    integer     aborts = 0;
    integer     aborts_expected = 0;
    integer     ready_percent = 100;
    reg         expect_abort = 1'b0;
    reg [3:0]   abort_tid;
    reg         open = 1'b0;
    reg [3:0]   open_tid;
    integer     k;

    always @(posedge clk_egress) begin
        if (m_axis_tvalid && m_axis_tready) begin
            if (m_axis_tuser) begin
                aborts = aborts + 1;
                if (!expect_abort || m_axis_tkeep != 16'd0 || !m_axis_tlast || m_axis_tid != abort_tid) begin
                    $display("ERROR unexpected abort beat at %0t", $time);
                    errors = errors + 1;
                end
                expect_abort = 1'b0;
            end else begin
                if (expect_abort) begin
                    $display("ERROR beat before the abort beat at %0t", $time);
                    errors = errors + 1;
                    expect_abort = 1'b0;
                end
                if (expected_head >= expected_tail) begin
                    $display("ERROR beat with nothing expected at %0t", $time);
                    errors = errors + 1;
                end else if ({m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata}
                             !== expected[expected_head % 65536]) begin
                    $display("ERROR beat %0d differs at %0t", expected_head, $time);
                    errors = errors + 1;
                end
                expected_head = expected_head + 1;
            end
            received = received + 1;
            open     = !m_axis_tlast;
            open_tid = m_axis_tid;
        end
        m_axis_tready <= ($unsigned($random(seed)) % 100) < ready_percent;
    end

    // tvalid must fall in the same cycle as the egress reset
    always @(negedge rst_egress_n) begin
        #1;
        if (m_axis_tvalid) begin
            $display("ERROR tvalid still 1 after an egress reset assertion at %0t", $time);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer start_received;
    integer start_time;

    task reset_pulse;
        input integer core;
        input integer egress;
        begin
            @(posedge clk_core);
            #($unsigned($random(seed)) % 1000);
            if (core) begin
                rst_core_n <= 1'b0;
            end
            if (egress) begin
                rst_egress_n <= 1'b0;
            end
            #1;
            writing = 0;

            // A core reset alone reaches the egress side through a two-flop
            // copy, so beats already in the FIFO may still go out at the
            // first three clk_egress edges
            if (core && !egress) begin
                repeat (3) @(posedge clk_egress);
                #1;
                if (m_axis_tvalid) begin
                    $display("ERROR tvalid still 1 three clk_egress edges after rst_core_n fell at %0t", $time);
                    errors = errors + 1;
                end
            end
            expected_head = expected_tail;
            expect_abort  = core && !egress && open;
            aborts_expected = aborts_expected + expect_abort;
            abort_tid     = open_tid;
            if (egress) begin
                open = 1'b0;
            end
            repeat (32) @(posedge clk_core);
            rst_core_n   <= 1'b1;
            rst_egress_n <= 1'b1;
            repeat (8) @(posedge clk_core);
            expected_head = expected_tail;
            writing = 1;
        end
    endtask

    task wait_open_packet;
        begin
            @(posedge clk_egress);
            while (!open) begin
                @(posedge clk_egress);
            end
        end
    endtask

    // A bench that stops making progress fails instead of hanging
    initial begin
        #100000000;
        $display("FAIL bsr_egress_tb (timeout)");
        $finish;
    end

    initial begin
        repeat (40) @(posedge clk_core);
        rst_core_n   <= 1'b1;
        rst_egress_n <= 1'b1;
        repeat (10) @(posedge clk_core);
        writing = 1;

        // Rate with both sides free: the core side limits at 0.9 beats per ns
        start_received = received;
        start_time     = $time;
        repeat (2000) @(posedge clk_core);
        $display("beats per egress cycle with tready 1: %0d/1000",
                 (received - start_received) * 1000000 / ($time - start_time));
        if ((received - start_received) * 1000000 / ($time - start_time) < 880) begin
            $display("ERROR egress does not keep up with the core side");
            errors = errors + 1;
        end

        // Back-pressure fills the FIFO
        ready_percent = 30;
        repeat (3000) @(posedge clk_core);
        ready_percent = 80;
        write_percent = 60;
        repeat (2000) @(posedge clk_core);

        // Core reset with a packet open, then an egress reset, then both
        // The first two core resets hold tready low through the reset, so
        // that their packets cannot close in the egress side's late cycles
        for (k = 0; k < 4; k = k + 1) begin
            wait_open_packet;
            if (k < 2) begin
                ready_percent = 0;
                repeat (2) @(posedge clk_egress);
                while (!open) begin
                    ready_percent = 80;
                    wait_open_packet;
                    ready_percent = 0;
                    repeat (2) @(posedge clk_egress);
                end
            end
            reset_pulse(1, 0);
            ready_percent = 80;
            repeat (500) @(posedge clk_core);
        end
        for (k = 0; k < 3; k = k + 1) begin
            wait_open_packet;
            reset_pulse(0, 1);
            repeat (500) @(posedge clk_core);
        end
        wait_open_packet;
        reset_pulse(1, 1);
        repeat (500) @(posedge clk_core);
        writing = 0;
        repeat (200) @(posedge clk_core);

        if (expected_head != expected_tail) begin
            $display("ERROR %0d beats never arrived", expected_tail - expected_head);
            errors = errors + 1;
        end
        // The reset strikes at a random offset, so a packet may just have closed
        if (aborts != aborts_expected || aborts_expected < 2) begin
            $display("ERROR %0d abort beats, %0d expected", aborts, aborts_expected);
            errors = errors + 1;
        end
        $display("beats received %0d, abort beats %0d", received, aborts);
        if (errors == 0) begin
            $display("PASS bsr_egress_tb");
        end else begin
            $display("FAIL bsr_egress_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
