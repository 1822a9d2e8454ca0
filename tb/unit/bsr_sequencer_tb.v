// ============================================================================
// bsr_sequencer_tb.v
// Unit testbench of the output sequencer
// ============================================================================

`timescale 1ns / 1ps

module bsr_sequencer_tb;

    localparam NE = 4;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     rst = 1'b1;
    integer errors = 0;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg  [NE-1:0]    item_valid = {NE{1'b0}};
    reg  [3*NE-1:0]  item_source;
    reg  [2*NE-1:0]  item_entry;
    reg  [3*NE-1:0]  item_session;
    reg  [3*NE-1:0]  item_slot;
    reg  [4*NE-1:0]  item_picture;
    reg  [3*NE-1:0]  item_kind;
    reg  [NE-1:0]    item_irap;
    reg  [32*NE-1:0] item_signature;
    reg  [46*NE-1:0] item_descriptor;
    reg  [7*NE-1:0]  item_header_bytes;
    reg  [7*NE-1:0]  item_payload_offset;
    reg  [4*NE-1:0]  item_drop_reason;
    wire [NE-1:0]    item_release;
    wire [NE-1:0]    item_waiting;

    reg  [7:0]       ses_enable = 8'h03;
    reg  [23:0]      ses_slot_count_m1 = {18'd0, 3'd0, 3'd1};
    reg  [71:0]      ses_vps_bytes = {63'd0, 9'd20};
    reg  [71:0]      ses_sps_bytes = {63'd0, 9'd0};
    reg  [71:0]      ses_pps_bytes = {63'd0, 9'd33};
    reg  [19:0]      watchdog_limit = 20'd1000;
    reg              hold = 1'b0;
    reg              rb_valid = 1'b0;
    reg  [127:0]     rb_data = 128'h1234;
    wire             rb_ready;

    wire [15:0]      awaited_state;
    wire [23:0]      awaited_slot;
    wire [31:0]      awaited_picture;

    wire             command_valid;
    reg              command_ready = 1'b1;
    wire [1:0]       command_kind;
    wire [3:0]       command_tid;
    wire [2:0]       command_engine;
    wire [2:0]       command_source;
    wire [1:0]       command_entry;
    wire [45:0]      command_descriptor;
    wire [6:0]       command_header_bytes;
    wire [6:0]       command_payload_offset;
    wire [16:0]      command_template;
    wire [127:0]     command_readback;
    reg  [NE-1:0]    header_done = {NE{1'b0}};

    reg              fifo_full = 1'b0;
    reg              egress_reset = 1'b0;
    wire [12:0]      event_sequencer;

    bsr_sequencer #(
        .NUM_ENGINES (NE)
    ) dut (
        .clk                    (clk),
        .rst                    (rst),
        .item_valid             (item_valid),
        .item_source            (item_source),
        .item_entry             (item_entry),
        .item_session           (item_session),
        .item_slot              (item_slot),
        .item_picture           (item_picture),
        .item_kind              (item_kind),
        .item_irap              (item_irap),
        .item_signature         (item_signature),
        .item_descriptor        (item_descriptor),
        .item_header_bytes      (item_header_bytes),
        .item_payload_offset    (item_payload_offset),
        .item_drop_reason       (item_drop_reason),
        .item_release           (item_release),
        .item_waiting           (item_waiting),
        .ses_enable             (ses_enable),
        .ses_slot_count_m1      (ses_slot_count_m1),
        .ses_vps_bytes          (ses_vps_bytes),
        .ses_sps_bytes          (ses_sps_bytes),
        .ses_pps_bytes          (ses_pps_bytes),
        .watchdog_limit         (watchdog_limit),
        .hold                   (hold),
        .rb_valid               (rb_valid),
        .rb_data                (rb_data),
        .rb_ready               (rb_ready),
        .awaited_state          (awaited_state),
        .awaited_slot           (awaited_slot),
        .awaited_picture        (awaited_picture),
        .command_valid          (command_valid),
        .command_ready          (command_ready),
        .command_kind           (command_kind),
        .command_tid            (command_tid),
        .command_engine         (command_engine),
        .command_source         (command_source),
        .command_entry          (command_entry),
        .command_descriptor     (command_descriptor),
        .command_header_bytes   (command_header_bytes),
        .command_payload_offset (command_payload_offset),
        .command_template       (command_template),
        .command_readback       (command_readback),
        .header_done            (header_done),
        .fifo_full              (fifo_full),
        .egress_reset           (egress_reset),
        .event_sequencer        (event_sequencer)
    );

    // ------------------------------------------------------------------------
    // Engine and mover models
    // ------------------------------------------------------------------------

    // A command log entry is {kind, tid, source, template offset, length}
    reg [27:0] logged [0:255];
    integer    logged_count = 0;
    integer    counted [0:12];
    integer    intake_busy = 0;
    integer    done_wait [0:NE-1];
    integer    engine;
    integer    bit_index;

    always @(posedge clk) begin
        if (!rst) begin
            for (engine = 0; engine < NE; engine = engine + 1) begin
                header_done[engine] <= 1'b0;
                if (item_release[engine]) begin
                    item_valid[engine] <= 1'b0;
                end
                if (done_wait[engine] == 1) begin
                    header_done[engine] <= 1'b1;
                end
                if (done_wait[engine] > 0) begin
                    done_wait[engine] = done_wait[engine] - 1;
                end
            end
            for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin
                counted[bit_index] = counted[bit_index] + event_sequencer[bit_index];
            end

            // The intake stays busy for a few cycles after each move
            if (intake_busy > 0) begin
                intake_busy = intake_busy - 1;
            end
            if (command_valid) begin
                if (command_kind != 2'd3 && !command_ready) begin
                    $display("ERROR command presented while the intake is busy");
                    errors = errors + 1;
                end
                if (command_kind == 2'd2 && (!rb_ready || command_readback != rb_data)) begin
                    $display("ERROR readback not handed over");
                    errors = errors + 1;
                end
                // Fields that a kind does not use are logged as 0
                logged[logged_count] = {command_kind,
                                        (command_kind == 2'd3) ? 4'd0 : command_tid,
                                        (command_kind == 2'd0 || command_kind == 2'd3) ? command_source : 3'd0,
                                        (command_kind == 2'd1) ? command_template : 17'd0};
                logged_count = logged_count + 1;
                if (command_kind != 2'd3) begin
                    intake_busy = 3;
                end
                if (command_kind == 2'd0) begin
                    done_wait[command_engine] = 4;
                end
            end
            command_ready <= (intake_busy == 0);
            if (rb_ready) begin
                rb_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tasks
    // ------------------------------------------------------------------------

    task finish;
        input integer which;
        input integer source;
        input integer session;
        input integer slot;
        input integer picture;
        input integer kind;
        input integer irap;
        input integer signature;
        input integer reason;
        begin
            // An engine takes a few cycles between release and its next item
            while (item_valid[which]) begin
                @(posedge clk);
            end
            repeat (2) @(posedge clk);
            item_source[3*which +: 3]          <= source;
            item_entry[2*which +: 2]           <= 2'd0;
            item_session[3*which +: 3]         <= session;
            item_slot[3*which +: 3]            <= slot;
            item_picture[4*which +: 4]         <= picture;
            item_kind[3*which +: 3]            <= kind;
            item_irap[which]                   <= irap;
            item_signature[32*which +: 32]     <= signature;
            item_descriptor[46*which +: 46]    <= 46'd0;
            item_header_bytes[7*which +: 7]    <= 7'd5;
            item_payload_offset[7*which +: 7]  <= 7'd3;
            item_drop_reason[4*which +: 4]     <= reason;
            item_valid[which]                  <= 1'b1;
            @(posedge clk);
        end
    endtask

    task settle;
        begin
            repeat (30) @(posedge clk);
        end
    endtask

    integer expected_count = 0;
    reg [27:0] expected [0:255];

    task expect_command;
        input integer kind;
        input integer tid;
        input integer source;
        input integer offset;
        input integer length;
        begin
            expected[expected_count] = {kind[1:0], tid[3:0], source[2:0], offset[7:0], length[8:0]};
            expected_count = expected_count + 1;
        end
    endtask

    task check_count;
        input integer index;
        input integer value;
        begin
            if (counted[index] != value) begin
                $display("ERROR counter %0d is %0d, expected %0d", index, counted[index], value);
                errors = errors + 1;
            end
        end
    endtask

    task check_waiting;
        input [NE-1:0] engines;
        begin
            if (item_waiting != engines) begin
                $display("ERROR waiting items %b, expected %b", item_waiting, engines);
                errors = errors + 1;
            end
        end
    endtask

    task check_session;
        input integer session;
        input integer state;
        input integer slot;
        input integer picture;
        begin
            if (awaited_state[2*session +: 2] != state || awaited_slot[3*session +: 3] != slot
                || awaited_picture[4*session +: 4] != picture) begin
                $display("ERROR session %0d state %0d slot %0d picture %0d, expected %0d %0d %0d", session,
                         awaited_state[2*session +: 2], awaited_slot[3*session +: 3],
                         awaited_picture[4*session +: 4], state, slot, picture);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    // Session 0 has slots 0 and 1 (sources 0 and 1), session 1 one slot (source 4)
    localparam DROPPED = 0, SLOT0_PH = 1, OTHER_PH = 2, APS = 3, SLICE = 4, PH_LOST = 6, SLICE_LOST = 7;
    localparam NAL = 0, TEMPLATE = 1, READBACK = 2, DISCARD = 3;

    integer k;

    // A bench that stops making progress fails instead of hanging
    initial begin
        #200000;
        $display("FAIL bsr_sequencer_tb (timeout)");
        $finish;
    end

    initial begin
        for (k = 0; k < 13; k = k + 1) begin
            counted[k] = 0;
        end
        for (k = 0; k < NE; k = k + 1) begin
            done_wait[k] = 0;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // Waiting for IRAP: a trailing picture is discarded
        finish(0, 0, 0, 0, 1, SLOT0_PH, 0, 32'h11, 0);
        settle;
        expect_command(DISCARD, 0, 0, 0, 0);
        check_count(9, 1);

        // IRAP picture, slot 1's slice parsed before slot 0's
        finish(0, 0, 0, 0, 2, SLOT0_PH, 1, 32'h22, 0);
        finish(1, 1, 0, 1, 2, SLICE, 0, 0, 0);
        finish(2, 1, 0, 1, 2, OTHER_PH, 0, 32'h22, 0);
        settle;
        expect_command(TEMPLATE, 0, 0, 0, 20);
        expect_command(TEMPLATE, 0, 0, 20, 33);
        expect_command(NAL, 0, 0, 0, 0);
        check_session(0, 2, 0, 2);
        finish(3, 0, 0, 0, 2, APS, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        finish(3, 0, 0, 0, 2, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(DISCARD, 0, 1, 0, 0);
        expect_command(NAL, 0, 1, 0, 0);
        check_session(0, 1, 1, 2);
        check_count(4, 0);

        // Next picture: the other PH differs, so slot 1's slice is dropped
        finish(0, 0, 0, 0, 3, SLOT0_PH, 0, 32'h33, 0);
        finish(1, 0, 0, 0, 3, SLICE, 0, 0, 0);
        finish(2, 1, 0, 1, 3, OTHER_PH, 0, 32'h34, 0);
        settle;
        finish(2, 1, 0, 1, 3, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(DISCARD, 0, 1, 0, 0);
        expect_command(DISCARD, 0, 1, 0, 0);
        check_count(4, 1);
        check_count(5, 1);
        check_session(0, 1, 1, 3);

        // Picture 4: slot 1's source starts picture 5, so slot 1 is abandoned
        finish(0, 0, 0, 0, 4, SLOT0_PH, 0, 32'h44, 0);
        finish(1, 0, 0, 0, 4, SLICE, 0, 0, 0);
        settle;
        finish(2, 1, 0, 1, 5, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        check_count(6, 1);
        check_session(0, 1, 1, 4);

        // Picture 5: its held slice of slot 1 goes out after slot 0
        finish(0, 0, 0, 0, 5, SLOT0_PH, 0, 32'h55, 0);
        finish(1, 0, 0, 0, 5, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 1, 0, 0);
        check_session(0, 1, 1, 5);

        // Picture 6: slot 1 never arrives while picture 7's PH is held
        finish(0, 0, 0, 0, 6, SLOT0_PH, 0, 32'h66, 0);
        finish(1, 0, 0, 0, 6, SLICE, 0, 0, 0);
        settle;
        watchdog_limit <= 20'd40;
        fifo_full      <= 1'b1;
        finish(3, 0, 0, 0, 7, SLOT0_PH, 0, 32'h77, 0);
        repeat (100) @(posedge clk);
        check_count(6, 1);
        fifo_full <= 1'b0;
        repeat (60) @(posedge clk);
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        check_count(6, 2);
        check_session(0, 2, 0, 7);
        watchdog_limit <= 20'd1000;

        // An older item, an engine drop, and a readback between them
        finish(1, 1, 0, 1, 6, SLICE, 0, 0, 0);
        finish(2, 4, 1, 0, 0, DROPPED, 0, 0, 3);
        settle;
        rb_valid <= 1'b1;
        settle;
        expect_command(DISCARD, 0, 1, 0, 0);
        expect_command(DISCARD, 0, 4, 0, 0);
        expect_command(READBACK, 15, 0, 0, 0);
        check_count(5, 2);
        check_count(3, 1);

        // Picture 8's PH lost in its engine: the picture's items are older
        finish(1, 0, 0, 0, 7, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        finish(2, 1, 0, 1, 7, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 1, 0, 0);
        finish(3, 0, 0, 0, 8, PH_LOST, 0, 0, 10);
        settle;
        finish(0, 0, 0, 0, 8, SLICE, 0, 0, 0);
        finish(1, 1, 0, 1, 8, SLICE, 0, 0, 0);
        settle;
        expect_command(DISCARD, 0, 0, 0, 0);
        expect_command(DISCARD, 0, 0, 0, 0);
        expect_command(DISCARD, 0, 1, 0, 0);
        check_count(5, 4);
        check_count(10, 1);
        check_session(0, 1, 1, 8);

        // Link reset: every session waits for an IRAP picture again
        egress_reset <= 1'b1;
        repeat (3) @(posedge clk);
        check_session(0, 0, 1, 8);
        finish(0, 0, 0, 0, 9, SLOT0_PH, 1, 32'h99, 0);
        repeat (10) @(posedge clk);
        egress_reset <= 1'b0;
        settle;
        expect_command(TEMPLATE, 0, 0, 0, 20);
        expect_command(TEMPLATE, 0, 0, 20, 33);
        expect_command(NAL, 0, 0, 0, 0);
        check_session(0, 2, 0, 9);

        // A slice lost in its engine closes its slot at once
        finish(1, 0, 0, 0, 9, SLICE_LOST, 0, 0, 8);
        finish(2, 1, 0, 1, 9, SLICE, 0, 0, 0);
        settle;
        expect_command(DISCARD, 0, 0, 0, 0);
        expect_command(NAL, 0, 1, 0, 0);
        check_count(8, 1);
        check_count(6, 2);
        check_session(0, 1, 1, 9);

        // Picture 10: slot 1 never arrives while picture 11's PH waits, and
        // the watchdog stops while a configuration write is held. The slot
        // count drops to one, so the abandoned slot 1 ends the picture.
        finish(0, 0, 0, 0, 10, SLOT0_PH, 0, 32'hAA, 0);
        finish(1, 0, 0, 0, 10, SLICE, 0, 0, 0);
        settle;
        watchdog_limit <= 20'd40;
        hold           <= 1'b1;
        finish(3, 0, 0, 0, 11, SLOT0_PH, 0, 32'hBB, 0);
        repeat (100) @(posedge clk);
        check_waiting(4'b1000);
        check_count(6, 2);
        ses_slot_count_m1[2:0] <= 3'd0;
        hold                   <= 1'b0;
        repeat (60) @(posedge clk);
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        check_count(6, 3);
        check_session(0, 2, 0, 11);
        check_waiting(4'b0000);
        watchdog_limit <= 20'd1000;

        // Slot 1's slice, emitted after the count drops to one, ends the picture
        ses_slot_count_m1[2:0] <= 3'd1;
        finish(1, 0, 0, 0, 11, SLICE, 0, 0, 0);
        settle;
        check_session(0, 2, 1, 11);
        ses_slot_count_m1[2:0] <= 3'd0;
        finish(2, 1, 0, 1, 11, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 1, 0, 0);
        check_session(0, 1, 1, 11);

        // Session 0 disabled while picture 13's IRAP PH waits: it is discarded
        ses_slot_count_m1[2:0] <= 3'd1;
        finish(0, 0, 0, 0, 12, SLOT0_PH, 0, 32'hCC, 0);
        finish(1, 0, 0, 0, 12, SLICE, 0, 0, 0);
        settle;
        expect_command(NAL, 0, 0, 0, 0);
        expect_command(NAL, 0, 0, 0, 0);
        finish(3, 0, 0, 0, 13, SLOT0_PH, 1, 32'hDD, 0);
        settle;
        check_waiting(4'b1000);
        ses_enable[0] <= 1'b0;
        settle;
        expect_command(DISCARD, 0, 0, 0, 0);
        check_count(9, 2);
        check_session(0, 0, 1, 12);
        check_waiting(4'b0000);
        ses_enable[0] <= 1'b1;

        // --------------------------------------------------------------------
        // Results
        // --------------------------------------------------------------------

        if (logged_count != expected_count) begin
            $display("ERROR %0d commands, %0d expected", logged_count, expected_count);
            errors = errors + 1;
        end
        for (k = 0; k < logged_count && k < expected_count; k = k + 1) begin
            if (logged[k] !== expected[k]) begin
                $display("ERROR command %0d is %h, expected %h", k, logged[k], expected[k]);
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("PASS bsr_sequencer_tb");
        end else begin
            $display("FAIL bsr_sequencer_tb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
