// ============================================================================
// bsr_sequencer.v
// Output sequencer, per-session order and mover commands
// ============================================================================

module bsr_sequencer #(
    parameter NUM_ENGINES   = 4,
    parameter COMMAND_QUEUE = 0,
    parameter ENTRY_BITS    = 2
) (
    input                                   clk,
    input                                   rst,

    // Engine items
    input      [NUM_ENGINES-1:0]            item_valid,
    input      [3*NUM_ENGINES-1:0]          item_source,
    input      [ENTRY_BITS*NUM_ENGINES-1:0] item_entry,
    input      [3*NUM_ENGINES-1:0]          item_session,
    input      [3*NUM_ENGINES-1:0]          item_slot,
    input      [4*NUM_ENGINES-1:0]          item_picture,
    input      [3*NUM_ENGINES-1:0]          item_kind,
    input      [NUM_ENGINES-1:0]            item_irap,
    input      [32*NUM_ENGINES-1:0]         item_signature,
    input      [46*NUM_ENGINES-1:0]         item_descriptor,
    input      [7*NUM_ENGINES-1:0]          item_header_bytes,
    input      [7*NUM_ENGINES-1:0]          item_payload_offset,
    input      [4*NUM_ENGINES-1:0]          item_drop_reason,
    output reg [NUM_ENGINES-1:0]            item_release,
    output reg [NUM_ENGINES-1:0]            item_waiting,

    // Configuration
    input      [7:0]                        ses_enable,
    input      [23:0]                       ses_slot_count_m1,
    input      [71:0]                       ses_vps_bytes,
    input      [71:0]                       ses_sps_bytes,
    input      [71:0]                       ses_pps_bytes,
    input      [19:0]                       watchdog_limit,
    input                                   hold,
    input                                   rb_valid,
    input      [127:0]                      rb_data,
    output                                  rb_ready,

    // Session state
    output     [15:0]                       awaited_state,
    output     [23:0]                       awaited_slot,
    output     [31:0]                       awaited_picture,

    // Mover
    output reg                              command_valid,
    input                                   command_ready,
    output reg [1:0]                        command_kind,
    output reg [3:0]                        command_tid,
    output reg [2:0]                        command_engine,
    output     [2:0]                        command_source,
    output     [ENTRY_BITS-1:0]             command_entry,
    output     [45:0]                       command_descriptor,
    output     [6:0]                        command_header_bytes,
    output     [6:0]                        command_payload_offset,
    output reg [16:0]                       command_template,
    output     [127:0]                      command_readback,
    input      [NUM_ENGINES-1:0]            header_done,

    // Egress FIFO
    input                                   fifo_full,
    input                                   egress_reset,

    output reg [12:0]                       event_sequencer
);

    localparam E = NUM_ENGINES;

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam WAIT_IRAP = 2'd0;
    localparam WAIT_PH   = 2'd1;
    localparam EMITTING  = 2'd2;

    localparam KIND_DROPPED    = 3'd0;
    localparam KIND_SLOT0_PH   = 3'd1;
    localparam KIND_OTHER_PH   = 3'd2;
    localparam KIND_SLICE      = 3'd4;
    localparam KIND_PH_LOST    = 3'd6;
    localparam KIND_SLICE_LOST = 3'd7;

    localparam ACTION_HOLD    = 3'd0;
    localparam ACTION_DROP    = 3'd1;
    localparam ACTION_EMIT    = 3'd2;
    localparam ACTION_EMIT_PH = 3'd3;
    localparam ACTION_ABANDON = 3'd4;

    localparam COMMAND_NAL      = 2'd0;
    localparam COMMAND_TEMPLATE = 2'd1;
    localparam COMMAND_READBACK = 2'd2;
    localparam COMMAND_DISCARD  = 2'd3;

    localparam COUNT_MISMATCH  = 4'd4;
    localparam COUNT_OLDER     = 4'd5;
    localparam COUNT_ABANDONED = 4'd6;
    localparam COUNT_NO_IRAP   = 4'd9;

    // ------------------------------------------------------------------------
    // Session state
    // ------------------------------------------------------------------------

    reg [1:0]  state      [0:7];
    reg [2:0]  slot       [0:7];
    reg [3:0]  picture    [0:7];
    reg [31:0] signature  [0:7];
    reg        mismatch   [0:7];
    reg [19:0] watchdog   [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_export
            assign awaited_state[2*g +: 2]   = state[g];
            assign awaited_slot[3*g +: 3]    = slot[g];
            assign awaited_picture[4*g +: 4] = picture[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Item classification, one per engine
    // ------------------------------------------------------------------------

    reg [E-1:0] committed;
    reg [E-1:0] awaiting_header;

    reg [3*E-1:0] class_action;
    reg [4*E-1:0] class_reason;
    reg [E-1:0]   class_advance;
    reg [E-1:0]   class_compare;
    reg [E-1:0]   class_skip;

    integer engine;
    integer view_engine;
    integer view_session_index;
    integer fire_session;
    integer pick_index;
    integer watch_session;
    integer session;
    integer event_bit;

    reg [2:0] view_session;
    reg [2:0] item_s;
    reg [2:0] item_k;
    reg [3:0] item_q;
    reg [2:0] item_t;
    reg [3:0] item_diff;
    reg       item_equal;
    reg       item_newer;
    reg       item_lost;
    reg       item_ph0;
    reg [3:0] item_reason;

    always @(*) begin
        for (engine = 0; engine < E; engine = engine + 1) begin
            item_s     = item_session[3*engine +: 3];
            item_k     = item_slot[3*engine +: 3];
            item_q     = item_picture[4*engine +: 4];
            item_t     = item_kind[3*engine +: 3];
            item_diff  = item_q - picture[item_s];
            item_equal = (item_diff == 4'd0);
            item_newer = (item_diff != 4'd0) && !item_diff[3];

            item_lost   = (item_t == KIND_PH_LOST) || (item_t == KIND_SLICE_LOST);
            item_ph0    = (item_t == KIND_SLOT0_PH) || (item_t == KIND_PH_LOST);
            item_reason = item_drop_reason[4*engine +: 4];

            class_action[3*engine +: 3] = ACTION_HOLD;
            class_reason[4*engine +: 4] = 4'd0;
            class_advance[engine]       = 1'b0;
            class_compare[engine]       = 1'b0;
            class_skip[engine]       = 1'b0;

            // A lost item counts under its engine reason, never as older
            if (item_t == KIND_DROPPED) begin
                class_action[3*engine +: 3] = ACTION_DROP;
                class_reason[4*engine +: 4] = item_reason;
            end else if (!ses_enable[item_s]) begin
                class_action[3*engine +: 3] = ACTION_DROP;
                class_reason[4*engine +: 4] = item_lost ? item_reason : COUNT_NO_IRAP;
            end else if (state[item_s] == WAIT_IRAP) begin
                if (item_t == KIND_SLOT0_PH && item_irap[engine] && item_newer) begin
                    class_action[3*engine +: 3] = ACTION_EMIT_PH;
                end else if (!item_newer || item_ph0) begin
                    class_action[3*engine +: 3] = ACTION_DROP;
                    class_reason[4*engine +: 4] = item_lost ? item_reason : COUNT_NO_IRAP;
                    class_skip[engine]       = item_ph0 && item_newer;
                end
            end else if (state[item_s] == WAIT_PH) begin
                if (item_t == KIND_SLOT0_PH && item_newer) begin
                    class_action[3*engine +: 3] = ACTION_EMIT_PH;
                end else if (!item_newer || item_ph0) begin
                    class_action[3*engine +: 3] = ACTION_DROP;
                    class_reason[4*engine +: 4] = item_lost ? item_reason : COUNT_OLDER;
                    class_skip[engine]       = item_ph0 && item_newer;
                end
            end else if (item_k == slot[item_s] && item_equal) begin
                if (item_t == KIND_SLICE_LOST) begin
                    class_action[3*engine +: 3] = ACTION_DROP;
                    class_reason[4*engine +: 4] = item_reason;
                    class_advance[engine]       = 1'b1;
                end else if (item_t == KIND_OTHER_PH) begin
                    class_action[3*engine +: 3] = ACTION_DROP;
                    class_compare[engine]       = 1'b1;
                end else if (mismatch[item_s] || item_ph0) begin
                    class_action[3*engine +: 3] = ACTION_DROP;
                    class_reason[4*engine +: 4] = item_lost ? item_reason : COUNT_OLDER;
                    class_advance[engine]       = (item_t == KIND_SLICE);
                end else begin
                    class_action[3*engine +: 3] = ACTION_EMIT;
                    class_advance[engine]       = (item_t == KIND_SLICE);
                end
            end else if (item_k == slot[item_s] && item_newer) begin
                class_action[3*engine +: 3] = ACTION_ABANDON;
            end else if (!item_newer && !(item_equal && item_k >= slot[item_s])) begin
                class_action[3*engine +: 3] = ACTION_DROP;
                class_reason[4*engine +: 4] = item_lost ? item_reason : COUNT_OLDER;
            end

            if (!item_valid[engine]) begin
                class_action[3*engine +: 3] = ACTION_HOLD;
            end
        end
    end


    // ------------------------------------------------------------------------
    // Registered classification
    // ------------------------------------------------------------------------

    // Each item is classified one cycle before it is acted on. An action
    // changes its session's state at the end of a cycle, so a class computed
    // in that cycle for the same session is stale and waits one more cycle.
    reg [3*E-1:0] action_q;
    reg [4*E-1:0] reason_q;
    reg [E-1:0]   advance_q;
    reg [E-1:0]   compare_q;
    reg [E-1:0]   skip_q;
    reg [3*E-1:0] session_q;
    reg [7:0]     touched;

    always @(posedge clk) begin
        if (rst) begin
            action_q <= {E{ACTION_HOLD}};
        end else begin
            action_q <= class_action;
        end
        reason_q  <= class_reason;
        advance_q <= class_advance;
        compare_q <= class_compare;
        skip_q    <= class_skip;
        session_q <= item_session;
    end

    // Items held for a later slot or picture, for the configuration hold
    integer       wait_engine;

    always @(posedge clk) begin
        for (wait_engine = 0; wait_engine < E; wait_engine = wait_engine + 1) begin
            item_waiting[wait_engine] <= !rst && item_valid[wait_engine] && !committed[wait_engine]
                                         && (class_action[3*wait_engine +: 3] == ACTION_HOLD);
        end
    end

    reg [3*E-1:0] action;
    integer       mask_engine;

    always @(*) begin
        action = action_q;
        for (mask_engine = 0; mask_engine < E; mask_engine = mask_engine + 1) begin
            if (committed[mask_engine] || touched[session_q[3*mask_engine +: 3]]) begin
                action[3*mask_engine +: 3] = ACTION_HOLD;
            end
        end
    end

    // Engine numbers are three bits wide for up to six engines
    /* verilator lint_off WIDTHTRUNC */

    // ------------------------------------------------------------------------
    // Emit candidates of each session
    // ------------------------------------------------------------------------

    // A session has at most one item that can be emitted at a time, so its
    // candidate is kept per session and read without an engine mux.
    reg [7:0] emit_next;
    reg [7:0] emit_next_ph;
    reg [7:0] emit_next_advance;
    reg [2:0] emit_next_engine [0:7];
    integer   candidate_engine;
    integer   candidate_session;

    always @(*) begin
        for (candidate_session = 0; candidate_session < 8; candidate_session = candidate_session + 1) begin
            emit_next[candidate_session]         = 1'b0;
            emit_next_ph[candidate_session]      = 1'b0;
            emit_next_advance[candidate_session] = 1'b0;
            emit_next_engine[candidate_session]  = 3'd0;
        end
        for (candidate_engine = E - 1; candidate_engine >= 0; candidate_engine = candidate_engine - 1) begin
            if (class_action[3*candidate_engine +: 3] == ACTION_EMIT
                || class_action[3*candidate_engine +: 3] == ACTION_EMIT_PH) begin
                emit_next[item_session[3*candidate_engine +: 3]]         = 1'b1;
                emit_next_ph[item_session[3*candidate_engine +: 3]]      = (class_action[3*candidate_engine +: 3]
                                                                            == ACTION_EMIT_PH);
                emit_next_advance[item_session[3*candidate_engine +: 3]] = class_advance[candidate_engine];
                emit_next_engine[item_session[3*candidate_engine +: 3]]  = candidate_engine[2:0];
            end
        end
    end

    reg [7:0] emit_q;
    reg [7:0] emit_ph_q;
    reg [7:0] emit_advance_q;
    reg [2:0] emit_engine_q [0:7];
    integer   emit_session;

    always @(posedge clk) begin
        emit_q         <= rst ? 8'd0 : emit_next;
        emit_ph_q      <= emit_next_ph;
        emit_advance_q <= emit_next_advance;
        for (emit_session = 0; emit_session < 8; emit_session = emit_session + 1) begin
            emit_engine_q[emit_session] <= emit_next_engine[emit_session];
        end
    end

    // ------------------------------------------------------------------------
    // Session views of the items
    // ------------------------------------------------------------------------

    reg [7:0] slot_present;
    reg [7:0] held_present;
    reg [7:0] emit_request;

    always @(*) begin
        for (view_session_index = 0; view_session_index < 8; view_session_index = view_session_index + 1) begin
            slot_present[view_session_index] = 1'b0;
            held_present[view_session_index] = 1'b0;
            emit_request[view_session_index] = emit_q[view_session_index] && !touched[view_session_index]
                                               && !egress_reset
                                               && !committed[emit_engine_q[view_session_index]];
        end
        for (view_engine = 0; view_engine < E; view_engine = view_engine + 1) begin
            view_session = item_session[3*view_engine +: 3];
            if (item_valid[view_engine] && item_slot[3*view_engine +: 3] == slot[view_session]) begin
                slot_present[view_session] = 1'b1;
            end
            if (item_valid[view_engine] && !committed[view_engine] && action[3*view_engine +: 3] == ACTION_HOLD) begin
                held_present[view_session] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Choice of this cycle's action
    // ------------------------------------------------------------------------

    // One action per cycle: a state change without a command, a discard, or
    // one emit. Emits wait for a free mover intake and go round robin.
    reg       turn_active;
    reg       turn_load;
    reg [1:0] turn_step;
    reg [2:0] turn_engine;
    reg [2:0] turn_session;

    reg [7:0] watchdog_fire;
    reg [7:0] watchdog_over;
    reg [7:0] watchdog_count;
    reg       write_held;
    integer   over_session;

    always @(posedge clk) begin
        write_held <= !rst && hold;
        for (over_session = 0; over_session < 8; over_session = over_session + 1) begin
            watchdog_over[over_session] <= (watchdog[over_session] >= watchdog_limit);
        end
    end

    // The watchdogs stop while a configuration write is held, so that no
    // waiting item starts to leave between the check that lets the write
    // through and the write itself.
    always @(*) begin
        for (fire_session = 0; fire_session < 8; fire_session = fire_session + 1) begin
            watchdog_fire[fire_session] = (state[fire_session] == EMITTING) && watchdog_over[fire_session]
                                          && !touched[fire_session] && !write_held;
        end
    end

    reg       pick_valid;
    reg [2:0] pick_engine;
    reg [2:0] pick_action;

    always @(*) begin
        pick_valid  = 1'b0;
        pick_engine = 3'd0;
        pick_action = ACTION_HOLD;
        for (pick_index = E - 1; pick_index >= 0; pick_index = pick_index - 1) begin
            if (action[3*pick_index +: 3] == ACTION_DROP || action[3*pick_index +: 3] == ACTION_ABANDON) begin
                pick_valid  = 1'b1;
                pick_engine = pick_index[2:0];
                pick_action = action[3*pick_index +: 3];
            end
        end
    end

    reg       watchdog_valid;
    reg [2:0] watchdog_session;

    always @(*) begin
        watchdog_valid   = 1'b0;
        watchdog_session = 3'd0;
        for (watch_session = 7; watch_session >= 0; watch_session = watch_session - 1) begin
            if (watchdog_fire[watch_session]) begin
                watchdog_valid   = 1'b1;
                watchdog_session = watch_session[2:0];
            end
        end
    end

    // The mover's queue counts this cycle's command in command_ready itself
    wire       intake_free  = command_ready
                              && ((COMMAND_QUEUE != 0) || !(command_valid && command_kind != COMMAND_DISCARD));
    // A readback issued in this cycle still shows rb_valid, and with the
    // queue the next grant can come in this cycle, so the request is masked.
    wire       rb_request   = rb_valid && !((COMMAND_QUEUE != 0) && rb_ready);
    wire [8:0] turn_request = {rb_request, emit_request};

    // The rotation is kept as a mask of the requesters at or after the
    // pointer, so the grant is two lowest-bit searches and no modulo.
    reg  [8:0] rotation_mask;
    wire [8:0] masked_request = turn_request & rotation_mask;
    wire [8:0] search         = (masked_request != 9'd0) ? masked_request : turn_request;
    wire [8:0] grant_onehot   = search & (~search + 9'd1);
    wire       grant_valid    = (turn_request != 9'd0);

    wire do_cancel   = turn_active && egress_reset;
    wire do_watchdog = watchdog_valid;
    wire do_pick     = !do_watchdog && !do_cancel && pick_valid;
    wire do_turn     = !do_watchdog && !do_pick && turn_active && !turn_load && intake_free && !egress_reset;
    wire do_grant    = !do_watchdog && !do_pick && !turn_active && intake_free && grant_valid;

    // ------------------------------------------------------------------------
    // Template lengths of the turn's session
    // ------------------------------------------------------------------------

    wire [8:0] vps_bytes = ses_vps_bytes[9*turn_session +: 9];
    wire [8:0] sps_bytes = ses_sps_bytes[9*turn_session +: 9];
    wire [8:0] pps_bytes = ses_pps_bytes[9*turn_session +: 9];

    reg [7:0] step_offset;
    reg [8:0] step_bytes;

    always @(*) begin
        case (turn_step)
            2'd0: begin
                step_offset = 8'd0;
                step_bytes  = vps_bytes;
            end
            2'd1: begin
                step_offset = vps_bytes[7:0];
                step_bytes  = sps_bytes;
            end
            default: begin
                step_offset = vps_bytes[7:0] + sps_bytes[7:0];
                step_bytes  = pps_bytes;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Readback and command fields
    // ------------------------------------------------------------------------

    assign command_readback       = rb_data;
    assign rb_ready               = command_valid && (command_kind == COMMAND_READBACK);
    assign command_source         = item_source[3*command_engine +: 3];
    assign command_entry          = item_entry[ENTRY_BITS*command_engine +: ENTRY_BITS];
    assign command_descriptor     = item_descriptor[46*command_engine +: 46];
    assign command_header_bytes   = item_header_bytes[7*command_engine +: 7];
    assign command_payload_offset = item_payload_offset[7*command_engine +: 7];

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg        compare_valid;
    reg [2:0]  compare_session;
    reg [2:0]  compare_slot;
    reg [31:0] compare_signature;

    wire [2:0]  pick_session = session_q[3*pick_engine +: 3];
    wire [2:0]  pick_slot    = item_slot[3*pick_engine +: 3];
    wire [3:0]  pick_reason  = reason_q[4*pick_engine +: 4];
    wire [12:0] drop_event   = (pick_reason == 4'd0) ? 13'd0 : (13'd1 << pick_reason);

    always @(posedge clk) begin
        if (rst) begin
            command_valid   <= 1'b0;
            item_release    <= {E{1'b0}};
            committed       <= {E{1'b0}};
            awaiting_header <= {E{1'b0}};
            turn_active     <= 1'b0;
            turn_load       <= 1'b0;
            rotation_mask   <= 9'h1FF;
            compare_valid   <= 1'b0;
            event_sequencer <= 13'd0;
            touched         <= 8'hFF;
            watchdog_count  <= 8'd0;
            for (session = 0; session < 8; session = session + 1) begin
                state[session]    <= WAIT_IRAP;
                slot[session]     <= 3'd0;
                picture[session]  <= 4'd0;
                mismatch[session] <= 1'b0;
                watchdog[session] <= 20'd0;
            end
        end else begin
            command_valid   <= 1'b0;
            item_release    <= awaiting_header & header_done;
            awaiting_header <= awaiting_header & ~header_done;
            committed       <= committed & item_valid;
            event_sequencer <= 13'd0;
            compare_valid   <= 1'b0;
            touched         <= 8'd0;
            turn_load       <= 1'b0;

            // Watchdogs, counting one cycle behind their condition
            for (session = 0; session < 8; session = session + 1) begin
                watchdog_count[session] <= (state[session] == EMITTING) && !slot_present[session]
                                           && held_present[session] && !fifo_full && !egress_reset
                                           && !write_held;
                if (watchdog_count[session] && !watchdog_fire[session]) begin
                    watchdog[session] <= watchdog[session] + 20'd1;
                end
            end

            // Picture header comparison, one cycle after its discard
            if (compare_valid && signature[compare_session] != compare_signature
                && slot[compare_session] == compare_slot) begin
                mismatch[compare_session]       <= 1'b1;
                touched[compare_session]        <= 1'b1;
                event_sequencer[COUNT_MISMATCH] <= 1'b1;
            end

            // Picture and signature of a picture header taken in the last cycle
            if (turn_load) begin
                picture[turn_session]   <= item_picture[4*turn_engine +: 4];
                signature[turn_session] <= item_signature[32*turn_engine +: 32];
                touched[turn_session]   <= 1'b1;
            end

            if (do_watchdog) begin
                event_sequencer[COUNT_ABANDONED] <= 1'b1;
                touched[watchdog_session]        <= 1'b1;
                mismatch[watchdog_session]       <= 1'b0;
                watchdog[watchdog_session]       <= 20'd0;
                if (slot[watchdog_session] >= ses_slot_count_m1[3*watchdog_session +: 3]) begin
                    state[watchdog_session] <= WAIT_PH;
                end else begin
                    slot[watchdog_session] <= slot[watchdog_session] + 3'd1;
                end
            end

            if (do_pick) begin
                touched[pick_session] <= 1'b1;
                if (pick_action == ACTION_ABANDON) begin
                    event_sequencer[COUNT_ABANDONED] <= 1'b1;
                    mismatch[pick_session]           <= 1'b0;
                    watchdog[pick_session]           <= 20'd0;
                    if (slot[pick_session] >= ses_slot_count_m1[3*pick_session +: 3]) begin
                        state[pick_session] <= WAIT_PH;
                    end else begin
                        slot[pick_session] <= slot[pick_session] + 3'd1;
                    end
                end else begin
                    command_valid             <= 1'b1;
                    command_kind              <= COMMAND_DISCARD;
                    command_engine            <= pick_engine;
                    item_release[pick_engine] <= 1'b1;
                    committed[pick_engine]    <= 1'b1;
                    compare_valid             <= compare_q[pick_engine];
                    compare_session           <= pick_session;
                    compare_slot              <= pick_slot;
                    compare_signature         <= item_signature[32*pick_engine +: 32];

                    // The discard sets its own bit alone, because the comparison
                    // of the last cycle can count a mismatch in this one.
                    for (event_bit = 0; event_bit < 13; event_bit = event_bit + 1) begin
                        if (drop_event[event_bit]) begin
                            event_sequencer[event_bit] <= 1'b1;
                        end
                    end

                    if (skip_q[pick_engine]) begin
                        picture[pick_session] <= item_picture[4*pick_engine +: 4];
                    end
                    if (advance_q[pick_engine]) begin
                        mismatch[pick_session] <= 1'b0;
                        watchdog[pick_session] <= 20'd0;
                        if (slot[pick_session] >= ses_slot_count_m1[3*pick_session +: 3]) begin
                            state[pick_session] <= WAIT_PH;
                        end else begin
                            slot[pick_session] <= slot[pick_session] + 3'd1;
                        end
                    end
                end
            end

            // Readback slot of the round robin
            if (do_grant && grant_onehot[8]) begin
                command_valid <= 1'b1;
                command_kind  <= COMMAND_READBACK;
                command_tid   <= 4'd15;
                rotation_mask <= 9'h1FF;
            end

            // An emit, or the start of a template turn
            for (session = 0; session < 8; session = session + 1) begin
                if (do_grant && grant_onehot[session]) begin
                    rotation_mask                     <= ~((grant_onehot << 1) - 9'd1);
                    touched[session]                  <= 1'b1;
                    committed[emit_engine_q[session]] <= 1'b1;
                    if (emit_ph_q[session]) begin
                        turn_active       <= 1'b1;
                        turn_load         <= 1'b1;
                        turn_engine       <= emit_engine_q[session];
                        turn_session      <= session[2:0];
                        turn_step         <= item_irap[emit_engine_q[session]] ? 2'd0 : 2'd3;
                        state[session]    <= EMITTING;
                        slot[session]     <= 3'd0;
                        mismatch[session] <= 1'b0;
                        watchdog[session] <= 20'd0;
                    end else begin
                        awaiting_header[emit_engine_q[session]] <= 1'b1;
                        command_valid  <= 1'b1;
                        command_kind   <= COMMAND_NAL;
                        command_tid    <= {1'b0, session[2:0]};
                        command_engine <= emit_engine_q[session];
                        if (emit_advance_q[session]) begin
                            mismatch[session] <= 1'b0;
                            watchdog[session] <= 20'd0;
                            if (slot[session] >= ses_slot_count_m1[3*session +: 3]) begin
                                state[session] <= WAIT_PH;
                            end else begin
                                slot[session] <= slot[session] + 3'd1;
                            end
                        end
                    end
                end
            end

            // Template turn: VPS, SPS and PPS, then the picture header
            if (do_turn) begin
                command_engine <= turn_engine;
                command_tid    <= {1'b0, turn_session};
                if (turn_step == 2'd3) begin
                    turn_active                  <= 1'b0;
                    awaiting_header[turn_engine] <= 1'b1;
                    command_valid                <= 1'b1;
                    command_kind                 <= COMMAND_NAL;
                end else begin
                    turn_step        <= turn_step + 2'd1;
                    command_valid    <= (step_bytes != 9'd0);
                    command_kind     <= COMMAND_TEMPLATE;
                    command_template <= {step_offset, step_bytes};
                end
            end

            // A link reset ends the turn. Its picture header has no command yet
            // and is discarded, so that no part of the access unit follows the
            // release.
            if (do_cancel) begin
                turn_active               <= 1'b0;
                command_valid             <= 1'b1;
                command_kind              <= COMMAND_DISCARD;
                command_engine            <= turn_engine;
                item_release[turn_engine] <= 1'b1;
            end

            // Sessions that are disabled, or behind a link reset, wait for IRAP
            for (session = 0; session < 8; session = session + 1) begin
                if (!ses_enable[session] || egress_reset) begin
                    state[session] <= WAIT_IRAP;
                    if (state[session] != WAIT_IRAP) begin
                        touched[session] <= 1'b1;
                    end
                end
            end
        end
    end
    /* verilator lint_on WIDTHTRUNC */

endmodule
