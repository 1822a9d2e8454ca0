// ============================================================================
// bsr_mover_issue.v
// Mover command intake, read issue and read register
// ============================================================================

module bsr_mover_issue #(
    parameter NUM_ENGINES        = 4,
    parameter POOLED_BANKS       = 0,
    parameter COMMAND_QUEUE      = 0,
    parameter ENTRY_BITS         = 2,
    parameter SHARED_DESCRIPTORS = 0
) (
    input                          clk,
    input                          rst,
    input                          egress_reset,
    input                          hold,

    // Commands
    input                          command_valid,
    output                         command_ready,
    input      [1:0]               command_kind,
    input      [3:0]               command_tid,
    input      [2:0]               command_engine,
    input      [2:0]               command_source,
    input      [ENTRY_BITS-1:0]    command_entry,
    /* verilator lint_off UNUSEDSIGNAL */
    // Start line and picture of a descriptor are not needed: the release
    // unit keeps the 9-bit start of every source's head NAL unit.
    input      [45:0]              command_descriptor,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [6:0]               command_header_bytes,
    input      [6:0]               command_payload_offset,
    input      [16:0]              command_template,
    input      [127:0]             command_readback,

    output                         discard_valid,
    output     [2:0]               discard_source,
    output     [ENTRY_BITS-1:0]    discard_entry,

    // Engine header buffers
    output reg [NUM_ENGINES-1:0]   header_done,
    output     [2*NUM_ENGINES-1:0] header_line_select,
    input      [128*NUM_ENGINES-1:0] header_line_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [512*NUM_ENGINES-1:0] header_buffer_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Payload buffers and ingress progress
    output                         move_rd_req,
    output     [2:0]               move_rd_source,
    output     [7:0]               move_rd_line,
    output     [2:0]               move_rd_pair,
    input                          move_rd_grant,
    input      [127:0]             move_rd_data,
    input                          wr_req,
    input      [2:0]               wr_source,
    input      [7:0]               wr_line,
    input      [71:0]              wr_pointer,
    input      [7:0]               nal_open,
    input      [8*ENTRY_BITS-1:0]  nal_open_entry,

    // Release unit
    input      [71:0]              head_start,
    input      [23:0]              queue_retire,
    input      [8*ENTRY_BITS+7:0]  queue_head,
    input      [32*ENTRY_BITS-1:0] queue_link,
    output                         move_release_valid,
    output     [2:0]               move_release_source,
    output     [8:0]               move_release_pointer,
    output                         move_retire_valid,
    output     [2:0]               move_retire_source,
    output     [8:0]               move_retire_pointer,

    // Descriptor queue
    output                         move_queue_req,
    output     [ENTRY_BITS+2:0]    move_queue_addr,
    input                          move_queue_return,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [45:0]              queue_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Template store
    output                         template_read,
    output     [5:0]               template_addr,
    input      [255:0]             template_data,

    // Read register, to P2
    output                         read_take,
    output reg [127:0]             read_data,
    output reg [3:0]               read_start,
    output reg [4:0]               read_count,
    output reg                     read_first,
    output reg                     read_prefix,
    output reg                     read_last,
    output reg                     read_abort,
    output reg                     read_raw,
    output reg [3:0]               read_tid,
    output reg [15:0]              read_nal_header
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam KIND_NAL      = 2'd0;
    localparam KIND_TEMPLATE = 2'd1;
    localparam KIND_READBACK = 2'd2;
    localparam KIND_DISCARD  = 2'd3;

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_START    = 3'd1;
    localparam STATE_HEADER   = 3'd2;
    localparam STATE_PAYLOAD  = 3'd3;
    localparam STATE_FINISH   = 3'd4;
    localparam STATE_DRAIN    = 3'd5;
    localparam STATE_TEMPLATE = 3'd6;

    localparam [4:0] NUT_PH = 5'd19;

    localparam SOURCE_PAYLOAD  = 2'd0;
    localparam SOURCE_HEADER   = 2'd1;
    localparam SOURCE_TEMPLATE = 2'd2;
    localparam SOURCE_READBACK = 2'd3;

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------

    reg         intake_valid;
    reg [1:0]   intake_kind;
    reg [3:0]   intake_tid;
    reg [2:0]   intake_engine;
    reg [2:0]   intake_source;
    reg [ENTRY_BITS-1:0] intake_entry;
    reg [15:0]  intake_length;
    reg         intake_complete;
    reg [15:0]  intake_nal_header;
    reg [6:0]   intake_header_bytes;
    reg [6:0]   intake_offset;
    reg [16:0]  intake_template;
    reg [127:0] intake_readback;

    // Second queue entry, behind the intake registers. Without the queue its
    // registers are neither driven nor read.
    /* verilator lint_off UNDRIVEN */
    wire        queued_valid;
    reg [1:0]   queued_kind;
    reg [3:0]   queued_tid;
    reg [2:0]   queued_engine;
    reg [2:0]   queued_source;
    reg [ENTRY_BITS-1:0] queued_entry;
    reg [15:0]  queued_length;
    reg         queued_complete;
    reg [15:0]  queued_nal_header;
    reg [6:0]   queued_header_bytes;
    reg [6:0]   queued_offset;
    reg [16:0]  queued_template;
    reg [127:0] queued_readback;
    /* verilator lint_on UNDRIVEN */

    // Discards only set a pending bit in the release unit, so they are taken
    // in any cycle. command_ready covers the other kinds.
    wire command_other = command_valid && (command_kind != KIND_DISCARD);
    wire queue_busy    = intake_valid || queued_valid;
    wire queue_full    = intake_valid && queued_valid;

    // With the queue, command_ready looks one command ahead: the sequencer
    // issues again in the cycle after a command without waiting for its intake.
    assign command_ready  = (COMMAND_QUEUE != 0) ? !queue_full && !(queue_busy && command_other) : !intake_valid;
    assign discard_valid  = command_valid && (command_kind == KIND_DISCARD);
    assign discard_source = command_source;
    assign discard_entry  = command_entry;

    wire command_take = command_valid && !((COMMAND_QUEUE != 0) ? queue_full : intake_valid) && (command_kind != KIND_DISCARD);

    // Commands held or taken during an egress reset are cut like the one
    // being moved: NAL units are drained, templates and readbacks dropped.
    // A command keeps its mark after the reset, because the drain ahead of
    // it waits for its NAL unit to end on ingress and can outlast the reset.
    reg  intake_cut;
    wire queued_cut;
    wire head_cut = intake_cut || egress_reset;

    // ------------------------------------------------------------------------
    // Working state
    // ------------------------------------------------------------------------

    reg [2:0]   state;
    reg [3:0]   work_tid;
    reg [2:0]   work_engine;
    reg [2:0]   work_source;
    reg [ENTRY_BITS-1:0] work_entry;
    reg [15:0]  work_nal_header;
    reg [6:0]   work_header_bytes;
    reg [6:0]   work_offset;
    reg         work_known;
    reg         known_pending;
    reg         work_abort;
    reg [15:0]  work_length;
    reg [12:0]  work_lines;
    reg         work_payload;
    reg         work_head;
    reg [8:0]   work_start;

    reg [1:0]   header_index;
    reg [12:0]  line_index;
    reg [12:0]  lines_left;
    reg         at_first;
    reg         last_was_first;
    reg [8:0]   line_pointer;
    reg [3:0]   residue;
    reg [3:0]   residue_before;
    reg         first_pending;
    reg         last_sent;
    reg         last_tentative;
    reg         done_sent;
    reg         descriptor_wait;

    reg [3:0]   template_half;
    reg [3:0]   template_start;
    reg [8:0]   template_remaining;

    reg         release_pending;
    reg [8:0]   release_pointer;

    // ------------------------------------------------------------------------
    // Source view
    // ------------------------------------------------------------------------

    wire [8:0]  source_written = wr_pointer[9*work_source +: 9];

    // Every write pointer is compared with the next line and the result of
    // the moved source is picked after, which keeps the select off the compare.
    reg  [7:0]  source_select;
    reg  [7:0]  line_written_each;
    integer     compare_source;

    always @(*) begin
        for (compare_source = 0; compare_source < 8; compare_source = compare_source + 1) begin
            line_written_each[compare_source] = (wr_pointer[9*compare_source +: 9] != line_pointer);
        end
    end

    wire        line_written   = |(line_written_each & source_select);
    wire [8:0]  source_start   = head_start[9*work_source +: 9];
    wire        source_open    = nal_open[work_source] && (nal_open_entry[ENTRY_BITS*work_source +: ENTRY_BITS] == work_entry);
    wire        source_head;

    // Shared entries: the pool gives each source's oldest entry and its held bit
    generate
        if (SHARED_DESCRIPTORS) begin : g_shared_head
            assign source_head = (queue_head[(ENTRY_BITS+1)*work_source +: ENTRY_BITS+1] == {1'b1, work_entry});
        end else begin : g_fixed_head
            assign source_head = (queue_retire[3*work_source +: 2] == work_entry);
        end
    endgenerate

    // A PH has no payload, so source bytes after its trailing bits are
    // neither read nor emitted. Its lines are freed when it retires.
    wire        work_bare      = (work_nal_header[7:3] == NUT_PH);

    wire [12:0] first_line     = {10'd0, work_offset[6:4]};
    wire [3:0]  first_start    = work_offset[3:0];
    wire [12:0] intake_lines   = {1'b0, intake_length[15:4]} + {12'd0, intake_length[3:0] != 4'd0};
    wire [12:0] queue_lines    = {1'b0, queue_rd_data[37:26]} + {12'd0, queue_rd_data[25:22] != 4'd0};
    wire        payload_known  = work_payload && !work_bare;
    wire [8:0]  lines_written  = source_written - work_start;
    wire [8:0]  first_line_9   = {6'd0, work_offset[6:4]};

    // While the NAL unit is open, a line is known to be full once a later
    // line exists, so the payload exists once byte work_offset is covered.
    wire        payload_seen   = source_open && !work_bare
                                 && ((lines_written >= first_line_9 + 9'd2)
                                     || (first_start == 4'd0 && lines_written >= first_line_9 + 9'd1));

    wire [4:0]  last_bytes     = (work_length[3:0] == 4'd0) ? 5'd16 : {1'b0, work_length[3:0]};

    // ------------------------------------------------------------------------
    // Slot selection
    // ------------------------------------------------------------------------

    reg         slot_issue;
    reg [1:0]   slot_source;
    reg [3:0]   slot_start;
    reg [4:0]   slot_count;
    reg         slot_last;
    reg         slot_abort;
    reg         slot_raw;
    reg         slot_tentative;
    reg         slot_half;
    reg [3:0]   slot_tid;
    reg         slot_first;
    reg         slot_prefix;
    reg         line_issue;
    reg         template_issue;
    reg         header_issue;

    wire [1:0]  header_last_index = work_header_bytes[5:4] - {1'b0, work_header_bytes[3:0] == 4'd0};
    wire        header_is_last    = (header_index == header_last_index);
    wire [4:0]  header_count      = header_is_last
                                    ? ((work_header_bytes[3:0] == 4'd0) ? 5'd16 : {1'b0, work_header_bytes[3:0]})
                                    : 5'd16;
    wire        header_gate       = !header_is_last || work_known || payload_seen;

    // Line counts are kept in registers so that no wide compare sits in
    // front of the issue decision.
    wire        line_more         = work_known ? (payload_known && lines_left != 13'd0) : !work_bare;
    wire        line_is_last      = (lines_left == 13'd1);
    wire [3:0]  line_start        = at_first ? first_start : 4'd0;
    wire [4:0]  line_count        = ((work_known && line_is_last) ? last_bytes : 5'd16) - {1'b0, line_start};
    wire        line_forward      = wr_req && (wr_source == work_source) && (wr_line == line_pointer[7:0]);
    wire        line_ready        = line_more
                                    && (line_written || line_forward)
                                    && (work_known || source_open);

    wire [4:0]  template_room     = 5'd16 - {1'b0, template_start};
    wire        template_fits     = (template_remaining <= {4'd0, template_room});
    wire [4:0]  template_count    = template_fits ? template_remaining[4:0] : template_room;

    // A last slot whose bytes overflow the current chunk needs an end slot
    wire [4:0]  header_total      = {1'b0, residue} + header_count;
    wire [4:0]  line_total_bytes  = {1'b0, residue} + line_count;
    wire [4:0]  template_total    = {1'b0, residue} + template_count;

    wire        can_issue         = !hold && !egress_reset;

    always @(*) begin
        slot_issue     = 1'b0;
        slot_source    = SOURCE_PAYLOAD;
        slot_start     = 4'd0;
        slot_count     = 5'd0;
        slot_last      = 1'b0;
        slot_abort     = 1'b0;
        slot_raw       = 1'b0;
        slot_tentative = 1'b0;
        slot_half      = template_half[0];
        slot_tid       = work_tid;
        slot_first     = first_pending;
        slot_prefix    = first_pending;
        line_issue     = 1'b0;
        template_issue = 1'b0;
        header_issue   = 1'b0;

        case (state)
            STATE_IDLE: begin
                if (intake_valid && intake_kind == KIND_READBACK && can_issue && !head_cut) begin
                    slot_issue  = 1'b1;
                    slot_source = SOURCE_READBACK;
                    slot_count  = 5'd16;
                    slot_last   = 1'b1;
                    slot_raw    = 1'b1;
                    slot_tid    = 4'd15;
                    slot_first  = 1'b1;
                    slot_prefix = 1'b0;
                end
            end

            STATE_HEADER: begin
                slot_source = SOURCE_HEADER;
                slot_count  = header_count;
                slot_last   = header_is_last && work_known && !payload_known && (header_total <= 5'd16);
                slot_abort  = work_abort;
                if (can_issue && header_gate) begin
                    slot_issue   = 1'b1;
                    header_issue = 1'b1;
                end
            end

            STATE_PAYLOAD: begin
                slot_source    = SOURCE_PAYLOAD;
                slot_start     = line_start;
                slot_count     = line_count;
                slot_last      = work_known && line_is_last && (line_total_bytes <= 5'd16);
                slot_abort     = work_abort;
                slot_tentative = !work_known;
                if (can_issue && line_ready && move_rd_grant) begin
                    slot_issue = 1'b1;
                    line_issue = 1'b1;
                end
            end

            STATE_FINISH: begin
                slot_source = SOURCE_PAYLOAD;
                slot_last   = 1'b1;
                slot_abort  = work_abort;
                if (can_issue && !last_sent && !last_tentative) begin
                    slot_issue = 1'b1;
                end
            end

            STATE_TEMPLATE: begin
                slot_source = SOURCE_TEMPLATE;
                slot_start  = template_start;
                slot_count  = template_count;
                slot_prefix = 1'b0;
                if (template_remaining == 9'd0) begin
                    slot_source = SOURCE_PAYLOAD;
                    slot_start  = 4'd0;
                    slot_count  = 5'd0;
                    slot_last   = 1'b1;
                    if (can_issue && !last_sent) begin
                        slot_issue = 1'b1;
                    end
                end else begin
                    slot_last = template_fits && (template_total <= 5'd16);
                    if (can_issue) begin
                        slot_issue     = 1'b1;
                        template_issue = 1'b1;
                    end
                end
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    // The request is combinational so that a line written in this cycle is
    // forwarded by the buffers instead of costing ingress its write slot.
    assign move_rd_req    = line_issue;
    assign move_rd_source = work_source;
    assign move_rd_line   = line_pointer[7:0];

    assign template_read  = template_issue;
    assign template_addr  = {work_tid[2:0], template_half[3:1]};

    reg [1:0] select_line;
    assign header_line_select = {NUM_ENGINES{select_line}};

    assign move_queue_req  = !work_known && !known_pending && !source_open && !descriptor_wait && work_head
                             && (state == STATE_HEADER || state == STATE_PAYLOAD || state == STATE_DRAIN);
    assign move_queue_addr = {work_source, work_entry};

    wire descriptor_done = move_queue_return && queue_rd_data[1];

    // ------------------------------------------------------------------------
    // Releases
    // ------------------------------------------------------------------------

    // A command that starts straight from the queue releases its skipped
    // lines, and the command before it retires, one cycle after the load.
    wire       start_release;
    wire       retire_pending;
    /* verilator lint_off UNDRIVEN */
    reg [2:0]  retire_source;
    reg [ENTRY_BITS-1:0] retire_entry;
    reg [8:0]  retire_pointer;
    /* verilator lint_on UNDRIVEN */

    wire start_now  = (state == STATE_START) && source_head && !egress_reset;
    wire follow_now = (state == STATE_DRAIN) && work_head && !work_known && source_open;

    assign move_release_valid   = start_now || follow_now || release_pending || start_release;
    assign move_release_source  = work_source;
    assign move_release_pointer = start_now ? source_start + first_line_9
                                : follow_now ? source_written
                                : start_release ? line_pointer
                                : release_pointer;

    wire [8:0] end_pointer = work_start + work_lines[8:0];

    assign move_retire_valid   = ((state == STATE_FINISH) && last_sent)
                                 || ((state == STATE_DRAIN) && work_head && work_known)
                                 || retire_pending;
    assign move_retire_source  = retire_pending ? retire_source : work_source;
    assign move_retire_pointer = retire_pending ? retire_pointer : end_pointer;

    // ------------------------------------------------------------------------
    // Finishing a line of unknown length
    // ------------------------------------------------------------------------

    reg        issue_valid;
    reg        skid_valid;
    reg        read_valid;
    reg        read_tentative;

    wire [3:0]  tentative_start = last_was_first ? first_start : 4'd0;
    wire [4:0]  final_count     = last_bytes - {1'b0, tentative_start};
    wire [4:0]  final_total     = {1'b0, residue_before} + final_count;
    wire        final_spill     = (final_total > 5'd16);
    wire        finalize        = (state == STATE_FINISH) && !egress_reset && last_tentative
                                  && !issue_valid && !skid_valid;

    // ------------------------------------------------------------------------
    // Hand-over from the queue
    // ------------------------------------------------------------------------

    wire       done_deferred;

    // The source's head is predicted across a retire that the release unit
    // has not counted yet, which is the moved NAL unit's at its last slot
    // and in the cycle after.
    wire       work_nal   = (state == STATE_HEADER) || (state == STATE_PAYLOAD) || (state == STATE_FINISH);

    // Consecutive NAL units of a source follow the entry links when the
    // entries are shared, and the entry count otherwise.
    wire [ENTRY_BITS-1:0] work_successor;
    wire [ENTRY_BITS-1:0] retire_successor;
    wire                  intake_head;

    generate
        if (SHARED_DESCRIPTORS) begin : g_shared_successor
            assign work_successor   = queue_link[ENTRY_BITS*work_entry +: ENTRY_BITS];
            assign retire_successor = queue_link[ENTRY_BITS*retire_entry +: ENTRY_BITS];
            assign intake_head      = (queue_head[(ENTRY_BITS+1)*intake_source +: ENTRY_BITS+1] == {1'b1, intake_entry});
        end else begin : g_counted_successor
            assign work_successor   = work_entry + 1'b1;
            assign retire_successor = retire_entry + 1'b1;
            assign intake_head      = (queue_retire[3*intake_source +: 2] == intake_entry[1:0]);
        end
    endgenerate

    wire       after_work = work_nal && (intake_source == work_source) && (intake_entry == work_successor);
    wire       after_retire = retire_pending && (intake_source == retire_source)
                              && (intake_entry == retire_successor);
    wire       next_head  = after_work || after_retire || intake_head;
    wire [8:0] next_start = after_work ? end_pointer
                          : after_retire ? retire_pointer
                          : head_start[9*intake_source +: 9];
    wire [8:0] next_first = {6'd0, intake_offset[6:4]};

    wire       start_direct = (COMMAND_QUEUE != 0) && (intake_kind == KIND_NAL) && !head_cut && next_head;

    wire       drain_direct = (intake_kind == KIND_NAL) && head_cut;

    // With the queue, a length that arrives after the last line was sent
    // ends the payload in the same cycle instead of the next.
    wire       lines_done = (COMMAND_QUEUE != 0) && known_pending
                            && ((work_lines == line_index) || !(work_length > {9'd0, work_offset}));

    // The next command loads with the last slot of the current one, so its
    // first slot can issue in the following cycle. A last line sent before
    // the length was known ends the command when its count is settled.
    wire       end_slot   = slot_issue && slot_last && (state != STATE_IDLE);
    wire       end_final  = finalize && !final_spill;
    wire       load_fast  = (COMMAND_QUEUE != 0) && (end_slot || end_final) && intake_valid && !head_cut
                            && ((intake_kind == KIND_NAL)
                                || (intake_kind == KIND_TEMPLATE && intake_template[8:0] != 9'd0));

    // ------------------------------------------------------------------------
    // Command state machine
    // ------------------------------------------------------------------------

    reg       done_fire;
    reg [2:0] done_engine;

    // With the queue, header_done follows the copy of the header buffer
    wire [NUM_ENGINES-1:0] copy_done;
    wire [127:0]           copy_line;

    wire      command_end = ((state == STATE_FINISH) && last_sent)
                            || ((state == STATE_TEMPLATE) && template_remaining == 9'd0 && last_sent);
    wire      load_work   = (intake_valid && (intake_kind != KIND_READBACK)
                             && ((state == STATE_IDLE) || command_end))
                            || load_fast;

    // ------------------------------------------------------------------------
    // Bank pair of the next line
    // ------------------------------------------------------------------------

    // Line L of source s lies in pair (L + s) mod 8 of the pooled banks. The
    // pair follows line_pointer in a register of its own, so that the banks'
    // arbiter never waits for an adder.
    generate
        if (POOLED_BANKS) begin : g_pair
            reg [2:0] line_pair;

            always @(posedge clk) begin
                if (load_work && start_direct) begin
                    line_pair <= next_start[2:0] + next_first[2:0] + intake_source;
                end else if (start_now) begin
                    line_pair <= source_start[2:0] + first_line_9[2:0] + work_source;
                end else if (line_issue) begin
                    line_pair <= line_pair + 3'd1;
                end
            end

            assign move_rd_pair = line_pair;
        end else begin : g_no_pair
            assign move_rd_pair = 3'd0;
        end
    endgenerate

    // Queue moves
    wire      readback_pop = (state == STATE_IDLE) && intake_valid && (intake_kind == KIND_READBACK)
                             && (can_issue || egress_reset || head_cut);
    wire      head_free    = !intake_valid || load_work || readback_pop;
    wire      intake_shift = (COMMAND_QUEUE != 0) && queued_valid && head_free && !readback_pop;
    wire      intake_fill  = command_take
                             && ((COMMAND_QUEUE == 0) || (head_free && !queued_valid && !readback_pop));
    /* verilator lint_off UNUSEDSIGNAL */
    wire      queued_fill  = (COMMAND_QUEUE != 0) && command_take && !intake_fill;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            intake_valid    <= 1'b0;
            state           <= STATE_IDLE;
            release_pending <= 1'b0;
            descriptor_wait <= 1'b0;
            known_pending   <= 1'b0;
            done_fire       <= 1'b0;
            header_done     <= {NUM_ENGINES{1'b0}};
        end else begin
            header_done     <= (COMMAND_QUEUE != 0) ? copy_done
                                                    : {{(NUM_ENGINES-1){1'b0}}, done_fire} << done_engine;
            done_fire       <= 1'b0;
            release_pending <= line_issue && !load_fast;

            if (done_deferred) begin
                done_fire   <= 1'b1;
                done_engine <= work_engine;
            end

            if (move_queue_req) begin
                descriptor_wait <= 1'b1;
            end else if (move_queue_return) begin
                descriptor_wait <= 1'b0;
            end
            known_pending <= descriptor_done;
            if (descriptor_done) begin
                work_length <= queue_rd_data[37:22];
                work_lines  <= queue_lines;
                work_abort  <= queue_rd_data[0];
            end
            if (known_pending) begin
                work_known   <= 1'b1;
                lines_left   <= work_lines - line_index;
                work_payload <= (work_length > {9'd0, work_offset});
            end

            if (slot_issue) begin
                residue        <= residue + slot_count[3:0];
                residue_before <= residue;
                first_pending  <= 1'b0;
                last_sent      <= slot_last;
                last_tentative <= slot_tentative;
            end

            case (state)
                STATE_IDLE: begin
                    if (readback_pop) begin
                        intake_valid <= 1'b0;
                    end
                end

                STATE_START: begin
                    if (egress_reset) begin
                        state <= STATE_DRAIN;
                    end else if (source_head) begin
                        work_head    <= 1'b1;
                        work_start   <= source_start;
                        line_pointer <= source_start + first_line_9;
                        line_index   <= first_line;
                        lines_left   <= work_lines - first_line;
                        work_payload <= (work_length > {9'd0, work_offset});
                        at_first     <= 1'b1;
                        residue      <= 4'd2;
                        header_index <= 2'd0;
                        if (work_header_bytes == 7'd0) begin
                            state       <= STATE_PAYLOAD;
                            done_fire   <= 1'b1;
                            done_engine <= work_engine;
                            done_sent   <= 1'b1;
                        end else begin
                            state <= STATE_HEADER;
                        end
                    end
                end

                STATE_HEADER: begin
                    if (egress_reset) begin
                        state <= STATE_DRAIN;
                    end else if (header_issue) begin
                        select_line  <= header_index;
                        header_index <= header_index + 2'd1;
                        if (header_is_last) begin
                            state       <= STATE_PAYLOAD;
                            done_fire   <= 1'b1;
                            done_engine <= work_engine;
                            done_sent   <= 1'b1;
                        end
                    end
                end

                STATE_PAYLOAD: begin
                    if (egress_reset) begin
                        state <= STATE_DRAIN;
                    end else begin
                        if (line_issue) begin
                            line_index      <= line_index + 13'd1;
                            lines_left      <= lines_left - 13'd1;
                            at_first        <= 1'b0;
                            last_was_first  <= at_first;
                            line_pointer    <= line_pointer + 9'd1;
                            release_pointer <= line_pointer + 9'd1;
                        end
                        if (work_known && (!line_more || (line_issue && line_is_last))) begin
                            state <= STATE_FINISH;
                        end
                        if (lines_done) begin
                            state <= STATE_FINISH;
                        end
                    end
                end

                STATE_FINISH: begin
                    if (last_sent) begin
                        state <= STATE_IDLE;
                    end else if (egress_reset) begin
                        state <= STATE_DRAIN;
                    end else if (finalize) begin
                        residue        <= final_total[3:0];
                        last_sent      <= !final_spill;
                        last_tentative <= 1'b0;
                    end
                end

                STATE_DRAIN: begin
                    if (!done_sent) begin
                        done_fire   <= 1'b1;
                        done_engine <= work_engine;
                        done_sent   <= 1'b1;
                    end
                    if (!work_head) begin
                        if (source_head) begin
                            work_head  <= 1'b1;
                            work_start <= source_start;
                        end
                    end else if (work_known) begin
                        state <= STATE_IDLE;
                    end
                end

                STATE_TEMPLATE: begin
                    if (egress_reset || (template_remaining == 9'd0 && last_sent)) begin
                        state <= STATE_IDLE;
                    end else if (template_issue) begin
                        template_half      <= template_half + 4'd1;
                        template_start     <= 4'd0;
                        template_remaining <= template_remaining - {4'd0, template_count};
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            // Next command, also straight from the end of the previous one
            if (load_work) begin
                intake_valid       <= 1'b0;
                work_tid           <= intake_tid;
                work_engine        <= intake_engine;
                work_source        <= intake_source;
                source_select      <= 8'd1 << intake_source;
                work_entry         <= intake_entry;
                work_nal_header    <= intake_nal_header;
                work_header_bytes  <= intake_header_bytes;
                work_offset        <= intake_offset;
                work_known         <= intake_complete;
                work_abort         <= 1'b0;
                work_length        <= intake_length;
                work_lines         <= intake_lines;
                work_head          <= 1'b0;
                done_sent          <= 1'b0;
                first_pending      <= 1'b1;
                last_sent          <= 1'b0;
                last_tentative     <= 1'b0;
                template_half      <= intake_template[16:13];
                template_start     <= intake_template[12:9];
                template_remaining <= intake_template[8:0];
                residue            <= 4'd0;
                if (intake_kind == KIND_NAL) begin
                    state <= STATE_START;
                end else if (intake_kind == KIND_TEMPLATE && intake_template[8:0] != 9'd0 && !egress_reset
                             && !head_cut) begin
                    state <= STATE_TEMPLATE;
                end

                // Start without the START cycle when the NAL unit heads its source
                if (start_direct) begin
                    work_head    <= 1'b1;
                    work_start   <= next_start;
                    line_pointer <= next_start + next_first;
                    line_index   <= {4'd0, next_first};
                    lines_left   <= intake_lines - {4'd0, next_first};
                    work_payload <= (intake_length > {9'd0, intake_offset});
                    at_first     <= 1'b1;
                    residue      <= 4'd2;
                    header_index <= 2'd0;
                    if (intake_header_bytes == 7'd0) begin
                        state     <= STATE_PAYLOAD;
                        done_sent <= 1'b1;
                    end else begin
                        state <= STATE_HEADER;
                    end
                end
                if (drain_direct) begin
                    state <= STATE_DRAIN;
                end
            end

            if (intake_fill || intake_shift) begin
                intake_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Intake registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (intake_shift) begin
            intake_kind         <= queued_kind;
            intake_tid          <= queued_tid;
            intake_engine       <= queued_engine;
            intake_source       <= queued_source;
            intake_entry        <= queued_entry;
            intake_length       <= queued_length;
            intake_complete     <= queued_complete;
            intake_nal_header   <= queued_nal_header;
            intake_header_bytes <= queued_header_bytes;
            intake_offset       <= queued_offset;
            intake_template     <= queued_template;
            intake_readback     <= queued_readback;
        end else if (intake_fill) begin
            intake_kind         <= command_kind;
            intake_tid          <= command_tid;
            intake_engine       <= command_engine;
            intake_source       <= command_source;
            intake_entry        <= command_entry;
            intake_length       <= command_descriptor[37:22];
            intake_complete     <= command_descriptor[1];
            intake_nal_header   <= command_descriptor[21:6];
            intake_header_bytes <= command_header_bytes;
            intake_offset       <= command_payload_offset;
            intake_template     <= {command_template[16:9], command_template[8:0]};
            intake_readback     <= command_readback;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            intake_cut <= 1'b0;
        end else begin
            intake_cut <= egress_reset || (intake_shift ? queued_cut : (intake_cut && !intake_fill));
        end
    end

    // ------------------------------------------------------------------------
    // Queue entry and hand-over registers
    // ------------------------------------------------------------------------

    genvar copy_index;

    generate
        if (COMMAND_QUEUE != 0) begin : g_queue
            reg queued_valid_q;
            reg queued_cut_q;
            reg retire_pending_q;
            reg start_release_q;
            reg done_deferred_q;

            assign queued_valid   = queued_valid_q;
            assign queued_cut     = queued_cut_q;
            assign retire_pending = retire_pending_q;
            assign start_release  = start_release_q;
            assign done_deferred  = done_deferred_q;

            always @(posedge clk) begin
                if (rst) begin
                    queued_valid_q   <= 1'b0;
                    queued_cut_q     <= 1'b0;
                    retire_pending_q <= 1'b0;
                    start_release_q  <= 1'b0;
                    done_deferred_q  <= 1'b0;
                end else begin
                    queued_valid_q   <= queued_fill || (queued_valid && !intake_shift);
                    queued_cut_q     <= egress_reset || (queued_cut && !queued_fill);
                    retire_pending_q <= load_fast && work_nal;
                    start_release_q  <= load_work && start_direct;
                    done_deferred_q  <= load_work && start_direct && (intake_header_bytes == 7'd0);
                end
            end

            always @(posedge clk) begin
                if (load_fast) begin
                    retire_source  <= work_source;
                    retire_entry   <= work_entry;
                    retire_pointer <= end_pointer;
                end

                if (queued_fill) begin
                    queued_kind         <= command_kind;
                    queued_tid          <= command_tid;
                    queued_engine       <= command_engine;
                    queued_source       <= command_source;
                    queued_entry        <= command_entry;
                    queued_length       <= command_descriptor[37:22];
                    queued_complete     <= command_descriptor[1];
                    queued_nal_header   <= command_descriptor[21:6];
                    queued_header_bytes <= command_header_bytes;
                    queued_offset       <= command_payload_offset;
                    queued_template     <= command_template;
                    queued_readback     <= command_readback;
                end
            end

            // Header copies
            // A NAL command's header buffer is copied in the cycle after it is
            // taken, and its engine gets header_done with the copy. The three
            // copies are used in the order of the takes, because no more than
            // three NAL commands are held: the queued one, the head and the
            // one being moved.
            reg [511:0] header_copy [0:2];
            reg [1:0]   copy_write;
            reg         copy_valid;
            reg [2:0]   copy_engine;
            reg [1:0]   copy_slot;
            reg [1:0]   queued_slot;
            reg [1:0]   intake_slot;
            reg [1:0]   work_slot;
            reg [1:0]   issue_slot;

            wire        copy_take = command_take && (command_kind == KIND_NAL);
            wire [1:0]  copy_next = (copy_write == 2'd2) ? 2'd0 : copy_write + 2'd1;

            always @(posedge clk) begin
                if (rst) begin
                    copy_write <= 2'd0;
                    copy_valid <= 1'b0;
                end else begin
                    copy_valid <= copy_take;
                    if (copy_take) begin
                        copy_write <= copy_next;
                    end
                end
            end

            always @(posedge clk) begin
                copy_engine <= command_engine;
                copy_slot   <= copy_write;
                issue_slot  <= work_slot;
                if (queued_fill) begin
                    queued_slot <= copy_write;
                end
                if (intake_shift) begin
                    intake_slot <= queued_slot;
                end else if (intake_fill) begin
                    intake_slot <= copy_write;
                end
                if (load_work) begin
                    work_slot <= intake_slot;
                end
            end

            for (copy_index = 0; copy_index < 3; copy_index = copy_index + 1) begin : g_copy
                always @(posedge clk) begin
                    if (copy_valid && copy_slot == copy_index) begin
                        header_copy[copy_index] <= header_buffer_data[512*copy_engine +: 512];
                    end
                end
            end

            wire [511:0] issue_copy = header_copy[issue_slot];

            assign copy_done = {{(NUM_ENGINES-1){1'b0}}, copy_valid} << copy_engine;
            assign copy_line = issue_copy[128*select_line +: 128];
        end else begin : g_no_queue
            assign copy_done      = {NUM_ENGINES{1'b0}};
            assign copy_line      = 128'd0;
            assign queued_valid   = 1'b0;
            assign queued_cut     = 1'b0;
            assign retire_pending = 1'b0;
            assign start_release  = 1'b0;
            assign done_deferred  = 1'b0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Issue register (bank access cycle)
    // ------------------------------------------------------------------------

    reg [1:0]   issue_source;
    reg [2:0]   issue_engine;
    reg         issue_half;
    reg [3:0]   issue_start;
    reg [4:0]   issue_count;
    reg         issue_first;
    reg         issue_prefix;
    reg         issue_last;
    reg         issue_abort;
    reg         issue_raw;
    reg         issue_tentative;
    reg [3:0]   issue_tid;
    reg [15:0]  issue_nal_header;

    always @(posedge clk) begin
        if (rst || egress_reset) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= slot_issue;
        end
    end

    // The slot fields load in every cycle, so the late issue decision only
    // reaches issue_valid and not the enables of the whole register.
    always @(posedge clk) begin
        issue_source     <= slot_source;
        issue_engine     <= work_engine;
        issue_half       <= slot_half;
        issue_start      <= slot_start;
        issue_count      <= slot_count;
        issue_first      <= slot_first;
        issue_prefix     <= slot_prefix;
        issue_last       <= slot_last;
        issue_abort      <= slot_abort;
        issue_raw        <= slot_raw;
        issue_tentative  <= slot_tentative;
        issue_tid        <= slot_tid;
        issue_nal_header <= work_nal_header;
    end

    // ------------------------------------------------------------------------
    // Read register and skid
    // ------------------------------------------------------------------------

    reg [127:0] arriving_data;

    always @(*) begin
        case (issue_source)
            SOURCE_PAYLOAD:  arriving_data = move_rd_data;
            SOURCE_HEADER:   arriving_data = (COMMAND_QUEUE != 0) ? copy_line
                                                                  : header_line_data[128*issue_engine +: 128];
            SOURCE_TEMPLATE: arriving_data = issue_half ? template_data[255:128] : template_data[127:0];
            default:         arriving_data = intake_readback;
        endcase
    end

    reg [127:0] skid_data;
    reg [3:0]   skid_start;
    reg [4:0]   skid_count;
    reg         skid_first;
    reg         skid_prefix;
    reg         skid_last;
    reg         skid_abort;
    reg         skid_raw;
    reg         skid_tentative;
    reg [3:0]   skid_tid;
    reg [15:0]  skid_nal_header;

    // A line whose length is still open waits here until a later slot or the
    // final descriptor settles its byte count.
    assign read_take = !hold && read_valid && !read_tentative;

    // Bank data that arrives during a hold goes to the skid register, because
    // the next access to that buffer changes the bank output.
    wire read_free    = !read_valid || read_take;
    wire load_skid    = issue_valid && (hold || !read_free);
    wire load_arrival = issue_valid && !hold && read_free && !skid_valid;
    wire load_from_skid = skid_valid && !hold && read_free;

    always @(posedge clk) begin
        if (rst || egress_reset) begin
            skid_valid     <= 1'b0;
            read_valid     <= 1'b0;
            read_tentative <= 1'b0;
        end else begin
            if (load_skid) begin
                skid_valid     <= 1'b1;
                skid_tentative <= issue_tentative && !slot_issue;
            end else if (load_from_skid) begin
                skid_valid <= 1'b0;
            end else if (slot_issue) begin
                skid_tentative <= 1'b0;
            end

            if (load_from_skid) begin
                read_valid     <= 1'b1;
                read_tentative <= skid_tentative && !slot_issue;
            end else if (load_arrival) begin
                read_valid     <= 1'b1;
                read_tentative <= issue_tentative && !slot_issue;
            end else if (read_take) begin
                read_valid <= 1'b0;
            end else if (slot_issue || finalize) begin
                read_tentative <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load_skid) begin
            skid_data       <= arriving_data;
            skid_start      <= issue_start;
            skid_count      <= issue_count;
            skid_first      <= issue_first;
            skid_prefix     <= issue_prefix;
            skid_last       <= issue_last;
            skid_abort      <= issue_abort;
            skid_raw        <= issue_raw;
            skid_tid        <= issue_tid;
            skid_nal_header <= issue_nal_header;
        end

        if (load_from_skid) begin
            read_data       <= skid_data;
            read_start      <= skid_start;
            read_count      <= skid_count;
            read_first      <= skid_first;
            read_prefix     <= skid_prefix;
            read_last       <= skid_last;
            read_abort      <= skid_abort;
            read_raw        <= skid_raw;
            read_tid        <= skid_tid;
            read_nal_header <= skid_nal_header;
        end else if (load_arrival) begin
            read_data       <= arriving_data;
            read_start      <= issue_start;
            read_count      <= issue_count;
            read_first      <= issue_first;
            read_prefix     <= issue_prefix;
            read_last       <= issue_last;
            read_abort      <= issue_abort;
            read_raw        <= issue_raw;
            read_tid        <= issue_tid;
            read_nal_header <= issue_nal_header;
        end else if (finalize) begin
            read_count <= final_count;
            read_last  <= !final_spill;
            read_abort <= work_abort;
        end
    end

endmodule
