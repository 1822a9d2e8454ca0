// ============================================================================
// bilene_bsr_xcheck_tb.v
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module bilene_bsr_xcheck_tb;

    localparam real    CORE_PERIOD   = 1.111;
    localparam real    EGRESS_PERIOD = 1.0;
    localparam integer RESET_CYCLES  = 32;
    localparam integer CHECK_CYCLES  = 400;

    // ========================================================================
    // Block under test
    // ========================================================================

    reg          clk_core;
    reg          clk_egress;
    reg          rst_core_n;
    reg          rst_egress_n;

    reg  [127:0] s_axis_tdata;
    reg  [15:0]  s_axis_tkeep;
    reg          s_axis_tlast;
    reg  [3:0]   s_axis_tid;
    reg          s_axis_tvalid;
    wire         s_axis_tready;

    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [3:0]   m_axis_tid;
    wire         m_axis_tuser;
    wire         m_axis_tvalid;
    reg          m_axis_tready;

    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    bilene_bsr dut (
        .clk_core      (clk_core),
        .clk_egress    (clk_egress),
        .rst_core_n    (rst_core_n),
        .rst_egress_n  (rst_egress_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tid    (s_axis_tid),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk_core = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        clk_egress = 1'b0;
        #0.37;
        forever begin
            #(EGRESS_PERIOD / 2.0);
            clk_egress = ~clk_egress;
        end
    end

    // ========================================================================
    // Output checks
    // ========================================================================

    reg     checking;
    integer errors;
    integer core_edges;
    integer egress_edges;
    integer beats;

    always @(posedge clk_core) begin
        if (checking) begin
            core_edges = core_edges + 1;
            if (^s_axis_tready === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("XCHECK ERROR %0.3f ns: s_axis_tready is %b", $realtime, s_axis_tready);
            end
        end
    end

    always @(posedge clk_egress) begin
        if (checking) begin
            egress_edges = egress_edges + 1;
            if (^{m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tkeep, scan_out} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("XCHECK ERROR %0.3f ns: tvalid %b tlast %b tuser %b tid %b tkeep %b scan_out %b",
                             $realtime, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tid,
                             m_axis_tkeep, scan_out);
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready)
                beats = beats + 1;
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task send_command(input [127:0] command);
        integer wait_cycles;
        begin
            wait_cycles   = 0;
            @(negedge clk_core);
            s_axis_tdata  = command;
            s_axis_tkeep  = 16'hFFFF;
            s_axis_tlast  = 1'b1;
            s_axis_tid    = 4'hF;
            s_axis_tvalid = 1'b1;
            @(posedge clk_core);
            while (s_axis_tready !== 1'b1 && wait_cycles < CHECK_CYCLES) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_core);
            end
            if (s_axis_tready !== 1'b1)
                $display("XCHECK INFO command %h not taken", command[15:0]);
            @(negedge clk_core);
            s_axis_tvalid = 1'b0;
            s_axis_tdata  = 128'bx;
            s_axis_tkeep  = 16'bx;
            s_axis_tlast  = 1'bx;
            s_axis_tid    = 4'bx;
        end
    endtask

    // With +skip_reset the resets never fall, so the state stays unknown and
    // the run must fail; this shows that the check can fail.
    initial begin
        checking      = 1'b0;
        errors        = 0;
        core_edges    = 0;
        egress_edges  = 0;
        beats         = 0;
        rst_core_n    = 1'bx;
        rst_egress_n  = 1'bx;
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = 128'bx;
        s_axis_tkeep  = 16'bx;
        s_axis_tlast  = 1'bx;
        s_axis_tid    = 4'bx;
        m_axis_tready = 1'b1;
        scan_en       = 1'b0;
        scan_in       = 16'd0;

        // reset from the unknown state
        #0.01;
        if ($test$plusargs("skip_reset")) begin
            rst_core_n   = 1'b1;
            rst_egress_n = 1'b1;
        end else begin
            rst_core_n   = 1'b0;
            rst_egress_n = 1'b0;
            repeat (RESET_CYCLES)
                @(posedge clk_core);
            #0.3;
            rst_core_n   = 1'b1;
            rst_egress_n = 1'b1;
        end
        checking = 1'b1;

        // no-op, then a read of the ID register
        repeat (4)
            @(posedge clk_core);
        send_command(128'd0);
        send_command({64'd0, 16'h0000, 16'h0000, 8'h5A, 4'h0, 4'h2});
        repeat (CHECK_CYCLES)
            @(posedge clk_core);

        $display("XCHECK INFO %0d core and %0d egress edges checked, %0d egress beats", core_edges, egress_edges, beats);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d unknown control outputs", errors);
        $finish;
    end

endmodule
