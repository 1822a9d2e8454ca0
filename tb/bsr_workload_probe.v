// ============================================================================
// bsr_workload_probe.v
// Cycle attribution over the workload measurement window
// ============================================================================

`timescale 1ns/1ps

module bsr_workload_probe;

    // ========================================================================
    // Rows
    // ========================================================================

    // ingress, one row per clk_core edge of the window
    localparam integer BEAT_TAKEN         = 0;
    localparam integer TVALID_LOW         = 1;
    localparam integer CATCH_UP           = 2;
    localparam integer OLDER_NAL_UNIT     = 3;
    localparam integer HEADER_READ        = 4;
    localparam integer DESCRIPTORS_FULL   = 5;
    localparam integer END_DESCRIPTOR     = 6;
    localparam integer SPILL_LINE         = 7;
    localparam integer BUFFER_FULL        = 8;
    localparam integer CONFIG_HOLD        = 9;
    localparam integer CONFIG_WAIT        = 10;
    localparam integer UNATTRIBUTED       = 11;
    localparam integer QUEUE_BEHIND_WRITE = 12;
    localparam integer QUEUE_BEHIND_MOVER = 13;
    localparam integer QUEUE_BEHIND_HEADER = 14;

    // mover at the egress FIFO
    localparam integer FIFO_FULL          = 15;
    localparam integer FULL_BEAT          = 16;
    localparam integer PARTIAL_BEAT       = 17;
    localparam integer NO_WRITE           = 18;

    // mover read issue
    localparam integer PAYLOAD_LINE       = 19;
    localparam integer HEADER_LINE        = 20;
    localparam integer TEMPLATE_LINE      = 21;
    localparam integer READBACK_SLOT      = 22;
    localparam integer END_SLOT           = 23;
    localparam integer WRITE_STALL        = 24;
    localparam integer END_SPILL          = 25;
    localparam integer INSERTION_DRAIN    = 26;
    localparam integer SEQUENCER          = 27;
    localparam integer ENGINE_PARSING     = 28;
    localparam integer NOTHING_DISPATCHED = 29;
    localparam integer ENGINES_REPORTING  = 30;
    localparam integer COMMAND_LOAD       = 31;
    localparam integer START              = 32;
    localparam integer HEADER_GATE        = 33;
    localparam integer PAYLOAD_END        = 34;
    localparam integer LENGTH_UNKNOWN     = 35;
    localparam integer BUFFER_EMPTY       = 36;
    localparam integer FINISH             = 37;
    localparam integer TEMPLATE_END       = 38;
    localparam integer LOST_GRANT         = 39;
    localparam integer OTHER              = 40;

    // ingress, shared entries, by the state of the oldest entry in use
    localparam integer POOL_DISPATCH      = 41;
    localparam integer POOL_PARSING       = 42;
    localparam integer POOL_ITEM          = 43;
    localparam integer POOL_MOVER         = 44;

    // pooled banks, events that need not add up to the window
    localparam integer QUEUE_PEAK         = 45;
    localparam integer QUEUE_READS        = 46;
    localparam integer HEADER_LOST_TURN   = 47;

    localparam integer ROWS               = 48;
    localparam integer NO_STALL           = -1;

    // entry states
    localparam integer ENTRY_FREE         = 0;
    localparam integer ENTRY_WAITING      = 1;
    localparam integer ENTRY_ENGINE       = 2;
    localparam integer ENTRY_ITEM         = 3;
    localparam integer ENTRY_MOVER        = 4;

    // mover issue states
    localparam [2:0] MOVER_IDLE     = 3'd0;
    localparam [2:0] MOVER_START    = 3'd1;
    localparam [2:0] MOVER_HEADER   = 3'd2;
    localparam [2:0] MOVER_PAYLOAD  = 3'd3;
    localparam [2:0] MOVER_FINISH   = 3'd4;
    localparam [2:0] MOVER_TEMPLATE = 3'd6;

    // ========================================================================
    // Observed signals
    // ========================================================================

    // bench
    wire         tvalid         = bilene_bsr_tb.s_axis_tvalid;
    wire         tready         = bilene_bsr_tb.s_axis_tready;

    // ingress stage 3
    wire         s2_valid       = bilene_bsr_tb.dut.u_ingress.s2_valid;
    wire         s2_config      = bilene_bsr_tb.dut.u_ingress.s2_config;
    wire         s3_accept      = bilene_bsr_tb.dut.u_ingress.s3_accept;
    wire         flush_pending  = bilene_bsr_tb.dut.u_ingress.flush_pending;
    wire         config_hold    = bilene_bsr_tb.dut.u_ingress.hold;
    wire         line_needed    = bilene_bsr_tb.dut.u_ingress.line_needed;
    wire         line_free      = bilene_bsr_tb.dut.u_ingress.line_free;
    wire         buffer_full    = bilene_bsr_tb.dut.u_ingress.buffer_full;
    wire         need_desc      = bilene_bsr_tb.dut.u_ingress.need_desc;
    wire         desc_free      = bilene_bsr_tb.dut.u_ingress.desc_free;
    wire         need_entry     = bilene_bsr_tb.dut.u_ingress.need_entry;
    wire         entries_full   = bilene_bsr_tb.dut.u_ingress.entries_full;
    wire [2:0]   wr_source      = bilene_bsr_tb.dut.u_ingress.wr_source;
    wire [7:0]   nal_open       = bilene_bsr_tb.dut.u_ingress.nal_open;
    wire [39:0]  nal_open_entry = bilene_bsr_tb.dut.u_ingress.nal_open_entry;

    // payload buffer ports
`ifdef BSR_V2
    localparam   POOLED         = 1;
    wire         move_read      = 1'b0;
    wire [2:0]   move_rd_source = 3'd0;
    wire         header_read    = 1'b0;
    wire [2:0]   header_source  = 3'd0;

    // pooled banks
    wire         wr_req         = bilene_bsr_tb.dut.u_buffers.wr_req;
    wire         wr_grant       = bilene_bsr_tb.dut.u_buffers.wr_grant;
    wire         head_valid     = bilene_bsr_tb.dut.u_buffers.queue_valid[0];
    wire [2:0]   head_pair      = bilene_bsr_tb.dut.u_buffers.head_pair;
    wire         move_rd_req    = bilene_bsr_tb.dut.u_buffers.move_rd_req;
    wire         move_bypass    = bilene_bsr_tb.dut.u_buffers.move_bypass;
    wire         header_asking  = bilene_bsr_tb.dut.u_buffers.header_asking;
    wire         header_granted = bilene_bsr_tb.dut.u_buffers.header_read;
    wire         header_queued  = bilene_bsr_tb.dut.u_buffers.header_queued;
    wire         move_rd_grant  = bilene_bsr_tb.dut.u_mover.u_issue.move_rd_grant;
    wire         line_ready     = bilene_bsr_tb.dut.u_mover.u_issue.line_ready;
    wire         can_issue      = bilene_bsr_tb.dut.u_mover.u_issue.can_issue;
    integer      queue_count;

    // Bank accesses of each pair, as the macros see them
    wire [7:0]   pair_write;
    wire [7:0]   pair_mover;
    wire [7:0]   pair_header;

    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            assign pair_write[pair]  = bilene_bsr_tb.dut.u_buffers.g_pair[pair].write_access;
            assign pair_mover[pair]  = bilene_bsr_tb.dut.u_buffers.g_pair[pair].mover_access;
            assign pair_header[pair] = bilene_bsr_tb.dut.u_buffers.g_pair[pair].header_target
                                       & ~bilene_bsr_tb.dut.u_buffers.g_pair[pair].mover_access;
        end
    endgenerate

    wire         head_refused   = head_valid && !pair_write[head_pair];
`else
    localparam   POOLED         = 0;
    wire         move_read      = bilene_bsr_tb.dut.u_buffers.move_read;
    wire [2:0]   move_rd_source = bilene_bsr_tb.dut.u_buffers.move_rd_source;
    wire         header_read    = bilene_bsr_tb.dut.u_buffers.header_read;
    wire [2:0]   header_source  = bilene_bsr_tb.dut.u_buffers.header_source;
`endif

    // mover issue
    wire [2:0]   mover_state    = bilene_bsr_tb.dut.u_mover.u_issue.state;
    wire [4:0]   work_entry     = bilene_bsr_tb.dut.u_mover.u_issue.work_entry;
    wire         work_known     = bilene_bsr_tb.dut.u_mover.u_issue.work_known;
    wire         source_open    = bilene_bsr_tb.dut.u_mover.u_issue.source_open;
    wire         line_more      = bilene_bsr_tb.dut.u_mover.u_issue.line_more;
    wire         intake_valid   = bilene_bsr_tb.dut.u_mover.u_issue.intake_valid;
    wire         queued_valid   = bilene_bsr_tb.dut.u_mover.u_issue.queued_valid;
    wire         last_sent      = bilene_bsr_tb.dut.u_mover.u_issue.last_sent;
    wire         slot_issue     = bilene_bsr_tb.dut.u_mover.u_issue.slot_issue;
    wire         line_issue     = bilene_bsr_tb.dut.u_mover.u_issue.line_issue;
    wire         header_issue   = bilene_bsr_tb.dut.u_mover.u_issue.header_issue;
    wire         template_issue = bilene_bsr_tb.dut.u_mover.u_issue.template_issue;

    // mover packer
    wire         write_stall    = bilene_bsr_tb.dut.u_mover.u_packer.write_stall;
    wire         drain          = bilene_bsr_tb.dut.u_mover.u_packer.drain;
    wire         closing        = bilene_bsr_tb.dut.u_mover.u_packer.closing;
    wire         fifo_wr_valid  = bilene_bsr_tb.dut.u_mover.u_packer.fifo_wr_valid;
    wire         fifo_full      = bilene_bsr_tb.dut.u_mover.u_packer.fifo_full;
    wire [149:0] fifo_wr_data   = bilene_bsr_tb.dut.u_mover.u_packer.fifo_wr_data;

    // sequencer and engines
    wire         command_valid  = bilene_bsr_tb.dut.u_sequencer.command_valid;
    wire [7:0]   emit_q         = bilene_bsr_tb.dut.u_sequencer.emit_q;
    wire         turn_active    = bilene_bsr_tb.dut.u_sequencer.turn_active;
    wire         engine_busy    = |(~bilene_bsr_tb.dut.engine_idle & ~bilene_bsr_tb.dut.item_valid);
    wire         engine_free    = |bilene_bsr_tb.dut.engine_idle;

    // descriptor entries; the pool's nets are tied off in release 1.1
    localparam integer ENGINES    = 6;

    wire integer            entry_bits     = bilene_bsr_tb.dut.N;
    wire integer            engine_count   = bilene_bsr_tb.dut.E;
    wire                    shared         = (entry_bits == 5);

    wire                    pool_take      = bilene_bsr_tb.dut.pool_take;
    wire [2:0]              pool_source    = bilene_bsr_tb.dut.pool_source;
    wire [4:0]              pool_entry     = bilene_bsr_tb.dut.pool_entry;
    wire                    assign_any     = |bilene_bsr_tb.dut.assign_valid;
    wire [4:0]              assign_entry   = bilene_bsr_tb.dut.assign_entry;
    wire [ENGINES-1:0]      item_valid     = bilene_bsr_tb.dut.item_valid;
    wire [ENGINES-1:0]      item_release   = bilene_bsr_tb.dut.item_release;
    wire [5*ENGINES-1:0]    item_entry     = bilene_bsr_tb.dut.item_entry;
    wire [23:0]             queue_retire   = bilene_bsr_tb.dut.queue_retire;

    // ========================================================================
    // Shared entries
    // ========================================================================

    // Each entry is followed from its allocation to its retire. A source
    // retires in the order of allocation, so a retire count that moves frees
    // the source's oldest entry in use.
    integer entry_state  [0:31];
    integer entry_source [0:31];
    integer entry_order  [0:31];
    integer allocated;
    reg [2:0] retire_seen [0:7];

    function automatic integer oldest_of(input integer source);
        integer index;
        begin
            oldest_of = -1;
            for (index = 0; index < 32; index = index + 1)
                if (entry_state[index] != ENTRY_FREE && (source < 0 || entry_source[index] == source) &&
                    (oldest_of < 0 || entry_order[index] < entry_order[oldest_of]))
                    oldest_of = index;
        end
    endfunction

    function automatic integer pool_cause();
        integer oldest;
        begin
            oldest = oldest_of(-1);
            case (oldest < 0 ? ENTRY_FREE : entry_state[oldest])
                ENTRY_WAITING: pool_cause = POOL_DISPATCH;
                ENTRY_ENGINE:  pool_cause = POOL_PARSING;
                ENTRY_ITEM:    pool_cause = POOL_ITEM;
                ENTRY_MOVER:   pool_cause = POOL_MOVER;
                default:       pool_cause = UNATTRIBUTED;
            endcase
        end
    endfunction

    task automatic follow_entries;
        integer source;
        integer engine;
        integer oldest;
        begin
            for (source = 0; source < 8; source = source + 1) begin
                if (queue_retire[3*source +: 3] != retire_seen[source]) begin
                    oldest = oldest_of(source);
                    if (oldest >= 0)
                        entry_state[oldest] = ENTRY_FREE;
                    retire_seen[source] = queue_retire[3*source +: 3];
                end
            end
            for (engine = 0; engine < engine_count; engine = engine + 1) begin
                if (item_release[engine])
                    entry_state[item_entry[5*engine +: 5]] = ENTRY_MOVER;
                else if (item_valid[engine] && entry_state[item_entry[5*engine +: 5]] == ENTRY_ENGINE)
                    entry_state[item_entry[5*engine +: 5]] = ENTRY_ITEM;
            end
            if (assign_any)
                entry_state[assign_entry] = ENTRY_ENGINE;
            if (pool_take) begin
                entry_state[pool_entry]  = ENTRY_WAITING;
                entry_source[pool_entry] = pool_source;
                entry_order[pool_entry]  = allocated;
                allocated = allocated + 1;
            end
        end
    endtask

    // ========================================================================
    // Ingress stage 3 stall cause
    // ========================================================================

    wire         mover_blocks   = move_read && move_rd_source == wr_source;
    wire         header_blocks  = header_read && header_source == wr_source;
    wire [4:0]   open_entry     = (nal_open_entry >> (entry_bits*wr_source)) & ((1 << entry_bits) - 1);
    wire         same_nal_unit  = nal_open[wr_source] && open_entry == work_entry;

    function automatic integer stage3_cause();
        begin
            if (!s2_valid || s3_accept)
                stage3_cause = NO_STALL;
            else if (flush_pending)
                stage3_cause = SPILL_LINE;
            else if (config_hold)
                stage3_cause = CONFIG_HOLD;
            else if (s2_config)
                stage3_cause = CONFIG_WAIT;
`ifdef BSR_V2
            // A line is refused only while the write queue is full. The
            // cause is the access that kept the head from its pair, or the
            // queue's depth when the head was written.
            else if (line_needed && !line_free)
                stage3_cause = !head_refused              ? QUEUE_BEHIND_WRITE
                             : pair_mover[head_pair]      ? QUEUE_BEHIND_MOVER
                             : pair_header[head_pair]     ? QUEUE_BEHIND_HEADER : UNATTRIBUTED;
`else
            else if (line_needed && !line_free && mover_blocks)
                stage3_cause = same_nal_unit ? CATCH_UP : OLDER_NAL_UNIT;
            else if (line_needed && !line_free && header_blocks)
                stage3_cause = HEADER_READ;
`endif
            else if (line_needed && buffer_full)
                stage3_cause = BUFFER_FULL;
            else if (need_desc && !desc_free)
                stage3_cause = END_DESCRIPTOR;
            else if (need_entry && entries_full)
                stage3_cause = shared ? pool_cause() : DESCRIPTORS_FULL;
            else
                stage3_cause = UNATTRIBUTED;
        end
    endfunction

    // ========================================================================
    // Mover rows
    // ========================================================================

    function automatic integer fifo_row();
        begin
            if (fifo_wr_valid && fifo_full)
                fifo_row = FIFO_FULL;
            else if (fifo_wr_valid && fifo_wr_data[143:128] == 16'hFFFF)
                fifo_row = FULL_BEAT;
            else if (fifo_wr_valid)
                fifo_row = PARTIAL_BEAT;
            else
                fifo_row = NO_WRITE;
        end
    endfunction

    // With the command queue, a command that has sent its last slot waits in
    // FINISH only for lack of a next command, so that cycle takes the cause
    // of an idle mover. The release mover spends it there in every command.
    wire         queue_present  = bilene_bsr_tb.dut.u_mover.u_issue.COMMAND_QUEUE != 0;
    wire         queue_held     = intake_valid || queued_valid;
    wire         waiting        = mover_state == MOVER_IDLE
                                  || (queue_present && mover_state == MOVER_FINISH && last_sent && !queue_held);

    function automatic integer issue_row();
        begin
            if (slot_issue)
                issue_row = line_issue     ? PAYLOAD_LINE
                          : header_issue   ? HEADER_LINE
                          : template_issue ? TEMPLATE_LINE
                          : mover_state == MOVER_IDLE ? READBACK_SLOT : END_SLOT;
            else if (write_stall)
                issue_row = WRITE_STALL;
            else if (drain)
                issue_row = closing ? END_SPILL : INSERTION_DRAIN;
            else if (mover_state == MOVER_IDLE && queue_held)
                issue_row = COMMAND_LOAD;
            else if (waiting)
                issue_row = (command_valid || emit_q != 8'd0 || turn_active) ? SEQUENCER
                          : engine_busy ? ENGINE_PARSING
                          : engine_free ? NOTHING_DISPATCHED : ENGINES_REPORTING;
            else if (mover_state == MOVER_START)
                issue_row = START;
            else if (mover_state == MOVER_HEADER)
                issue_row = HEADER_GATE;
`ifdef BSR_V2
            else if (mover_state == MOVER_PAYLOAD && line_ready && can_issue && !move_rd_grant)
                issue_row = LOST_GRANT;
`endif
            else if (mover_state == MOVER_PAYLOAD)
                issue_row = !line_more                  ? PAYLOAD_END
                          : !(work_known || source_open) ? LENGTH_UNKNOWN : BUFFER_EMPTY;
            else if (mover_state == MOVER_FINISH)
                issue_row = FINISH;
            else if (mover_state == MOVER_TEMPLATE)
                issue_row = TEMPLATE_END;
            else
                issue_row = OTHER;
        end
    endfunction

    // ========================================================================
    // Counting
    // ========================================================================

    string  row_name  [0:ROWS-1];
    string  row_table [0:ROWS-1];
    reg     row_used  [0:ROWS-1];
    integer count     [0:ROWS-1];
    integer closed    [0:ROWS-1];
    integer cycles;
    integer closed_cycles;
    integer last_cause;
    integer idle_since_beat;
    integer closed_drain;
    integer row;
    real    noted_end;

    task automatic close_window;
        integer index;
        begin
            for (index = 0; index < ROWS; index = index + 1)
                closed[index] = count[index];
            closed_cycles = cycles;
            closed_drain  = idle_since_beat;
        end
    endtask

    // An edge counts when it comes after the opening edge (the one that takes
    // the first beat) and no later than the egress transfer of the last counted
    // beat, which gives the integer part of the bench's window and the bench's
    // own tready and tvalid counts. That transfer moves with every counted
    // beat, so the counts are closed at the first edge after each move, or at
    // an edge that coincides with it.
    always @(posedge bilene_bsr_tb.clk_core) begin
        if (bilene_bsr_tb.measure_end != noted_end) begin
            noted_end = bilene_bsr_tb.measure_end;
            close_window();
        end

        if (bilene_bsr_tb.measuring && bilene_bsr_tb.core_edge_time > bilene_bsr_tb.measure_start) begin
            cycles = cycles + 1;

            // tready falls one edge after stage 3 refuses a beat
            if (!tvalid)
                row = TVALID_LOW;
            else if (tready)
                row = BEAT_TAKEN;
            else if (last_cause == NO_STALL)
                row = UNATTRIBUTED;
            else
                row = last_cause;
            count[row] = count[row] + 1;

            // Idle host cycles after the last beat are the window's drain
            if (row == BEAT_TAKEN)
                idle_since_beat = 0;
            else if (row == TVALID_LOW)
                idle_since_beat = idle_since_beat + 1;

            row = fifo_row();
            count[row] = count[row] + 1;

            row = issue_row();
            count[row] = count[row] + 1;

`ifdef BSR_V2
            if (queue_count > count[QUEUE_PEAK])
                count[QUEUE_PEAK] = queue_count;
            if ((move_rd_req && move_bypass) || (header_granted && header_queued))
                count[QUEUE_READS] = count[QUEUE_READS] + 1;
            if (header_asking && !header_granted)
                count[HEADER_LOST_TURN] = count[HEADER_LOST_TURN] + 1;
`endif

            if (bilene_bsr_tb.measure_end == bilene_bsr_tb.core_edge_time)
                close_window();
        end

        last_cause = stage3_cause();
        if (shared)
            follow_entries();
    end

`ifdef BSR_V2
    always @(*) begin
        queue_count = $countones(bilene_bsr_tb.dut.u_buffers.queue_valid);
    end
`endif

    // ========================================================================
    // Report
    // ========================================================================

    string omitted;

    // The count is formatted on its own, because Verilator 5.046 left-justifies
    // a %8d that follows a %-20s of a string variable.
    task automatic print_row(input string section, input string name, input integer value);
        $display("PROBE %-12s %-20s %s", section, name, $sformatf("%8d", value));
    endtask

    // Shared entries replace the per-source limit with the pool rows
    function automatic bit row_shown(input integer index);
        begin
            if (index == DESCRIPTORS_FULL)
                row_shown = !shared;
            else if (index >= POOL_DISPATCH && index <= POOL_MOVER)
                row_shown = shared;
            else
                row_shown = 1'b1;
        end
    endfunction

    // The window budget of the payload goal: every held ingress cycle and the
    // drain after the last beat, against the 740 cycles that 15.0 leaves
    // beside the beats and the host's own idle cycles
    task automatic print_budget;
        integer index;
        integer held;
        begin
            held = 0;
            for (index = 0; index < FIFO_FULL; index = index + 1)
                if (index != BEAT_TAKEN && index != TVALID_LOW)
                    held = held + closed[index];
            for (index = POOL_DISPATCH; index <= POOL_MOVER; index = index + 1)
                held = held + closed[index];
            print_row("budget", "held", held);
            print_row("budget", "drain", closed_drain);
            print_row("budget", "host_idle", closed[TVALID_LOW] - closed_drain);
            print_row("budget", "spent", held + closed_drain);
            print_row("budget", "allowed", 740);
        end
    endtask

    task automatic print_table(input string section);
        integer index;
        begin
            for (index = 0; index < ROWS; index = index + 1)
                if (row_table[index] == section && row_used[index] && row_name[index] != omitted && row_shown(index))
                    print_row(section, row_name[index], closed[index]);
            if (section != "banks")
                print_row(section, "total", closed_cycles);
        end
    endtask

    integer index;

    initial begin
        for (index = 0; index < ROWS; index = index + 1) begin
            count[index]  = 0;
            closed[index] = 0;
        end
        cycles        = 0;
        closed_cycles = 0;
        idle_since_beat = 0;
        closed_drain    = 0;
        last_cause    = NO_STALL;
        noted_end     = 0.0;

        // Test hook of the check in scripts/workload_probe.sh
        if (!$value$plusargs("probe_omit=%s", omitted))
            omitted = "";

        row_name[BEAT_TAKEN]         = "beat_taken";
        row_name[TVALID_LOW]         = "tvalid_low";
        row_name[CATCH_UP]           = "catch_up";
        row_name[OLDER_NAL_UNIT]     = "older_nal_unit";
        row_name[HEADER_READ]        = "header_read";
        row_name[DESCRIPTORS_FULL]   = "descriptors_full";
        row_name[END_DESCRIPTOR]     = "end_descriptor";
        row_name[SPILL_LINE]         = "spill_line";
        row_name[BUFFER_FULL]        = "buffer_full";
        row_name[CONFIG_HOLD]        = "config_hold";
        row_name[CONFIG_WAIT]        = "config_wait";
        row_name[UNATTRIBUTED]       = "unattributed";
        row_name[QUEUE_BEHIND_WRITE] = "queue_behind_write";
        row_name[QUEUE_BEHIND_MOVER] = "queue_behind_mover";
        row_name[QUEUE_BEHIND_HEADER] = "queue_behind_header";
        row_name[FIFO_FULL]          = "fifo_full";
        row_name[FULL_BEAT]          = "full_beat";
        row_name[PARTIAL_BEAT]       = "partial_beat";
        row_name[NO_WRITE]           = "no_write";
        row_name[PAYLOAD_LINE]       = "payload_line";
        row_name[HEADER_LINE]        = "header_line";
        row_name[TEMPLATE_LINE]      = "template_line";
        row_name[READBACK_SLOT]      = "readback_slot";
        row_name[END_SLOT]           = "end_slot";
        row_name[WRITE_STALL]        = "write_stall";
        row_name[END_SPILL]          = "end_spill";
        row_name[INSERTION_DRAIN]    = "insertion_drain";
        row_name[SEQUENCER]          = "sequencer";
        row_name[ENGINE_PARSING]     = "engine_parsing";
        row_name[NOTHING_DISPATCHED] = "nothing_dispatched";
        row_name[ENGINES_REPORTING]  = "engines_reporting";
        row_name[COMMAND_LOAD]       = "command_load";
        row_name[START]              = "start";
        row_name[HEADER_GATE]        = "header_gate";
        row_name[PAYLOAD_END]        = "payload_end";
        row_name[LENGTH_UNKNOWN]     = "length_unknown";
        row_name[BUFFER_EMPTY]       = "buffer_empty";
        row_name[FINISH]             = "finish";
        row_name[TEMPLATE_END]       = "template_end";
        row_name[LOST_GRANT]         = "lost_grant";
        row_name[OTHER]              = "other";
        row_name[POOL_DISPATCH]      = "pool_dispatch";
        row_name[POOL_PARSING]       = "pool_parsing";
        row_name[POOL_ITEM]          = "pool_item";
        row_name[POOL_MOVER]         = "pool_mover";
        row_name[QUEUE_PEAK]         = "queue_peak";
        row_name[QUEUE_READS]        = "queue_reads";
        row_name[HEADER_LOST_TURN]   = "header_lost_turn";

        for (index = 0; index < ROWS; index = index + 1) begin
            row_table[index] = (index < FIFO_FULL || (index >= POOL_DISPATCH && index < QUEUE_PEAK)) ? "ingress"
                             : (index < PAYLOAD_LINE) ? "mover_fifo"
                             : (index < QUEUE_PEAK)   ? "mover_issue" : "banks";
            row_used[index]  = 1'b1;
        end

        // Each build prints the rows of its own payload store
        row_used[CATCH_UP]            = !POOLED;
        row_used[OLDER_NAL_UNIT]      = !POOLED;
        row_used[HEADER_READ]         = !POOLED;
        row_used[QUEUE_BEHIND_WRITE]  = POOLED;
        row_used[QUEUE_BEHIND_MOVER]  = POOLED;
        row_used[QUEUE_BEHIND_HEADER] = POOLED;
        row_used[LOST_GRANT]          = POOLED;
        row_used[QUEUE_PEAK]          = POOLED;
        row_used[QUEUE_READS]         = POOLED;
        row_used[HEADER_LOST_TURN]    = POOLED;

        for (index = 0; index < 32; index = index + 1) begin
            entry_state[index]  = ENTRY_FREE;
            entry_source[index] = 0;
            entry_order[index]  = 0;
        end
        for (index = 0; index < 8; index = index + 1)
            retire_seen[index] = 3'd0;
        allocated = 0;
    end

    final begin
        if (bilene_bsr_tb.measure_present && bilene_bsr_tb.measure_end > bilene_bsr_tb.measure_start) begin
            print_row("window", "cycles", closed_cycles);
            print_table("ingress");
            print_table("mover_fifo");
            print_table("mover_issue");
            print_budget();
            if (POOLED)
                print_table("banks");
        end else begin
            $display("PROBE FAIL no measurement window");
        end
    end

endmodule

// Only the probe script compiles this file, so the sign-off bench is unchanged
bind bilene_bsr_tb bsr_workload_probe probe ();
