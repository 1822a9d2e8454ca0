// ============================================================================
// bsr_descriptors_tb.v
// Unit testbench of the shared descriptor entries
// ============================================================================

`timescale 1ns / 1ps

module bsr_descriptors_tb;

    localparam NE         = 4;
    localparam ENTRY_BITS = 5;
    localparam ENTRIES    = 32;
    localparam MAX_NALS   = 4096;
    localparam RING       = 64;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     rst = 1'b1;
    integer errors = 0;
    integer cycle = 0;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Units under test, wired as at the top of the derivative
    // ------------------------------------------------------------------------

    // Ingress side, driven by the bench
    reg           pool_take = 1'b0;
    reg  [2:0]    pool_source = 3'd0;
    wire          pool_valid;
    wire [4:0]    pool_entry;
    reg           queue_wr_req = 1'b0;
    reg  [7:0]    queue_wr_addr = 8'd0;
    reg  [45:0]   queue_wr_data = 46'd0;
    wire          queue_wr_grant;
    reg  [47:0]   queue_tail = 48'd0;
    reg  [7:0]    nal_open = 8'd0;
    reg  [39:0]   nal_open_entry = 40'd0;

    // Engines
    reg  [NE-1:0] engine_idle = {NE{1'b1}};
    wire [NE-1:0] assign_valid;
    wire [2:0]    assign_source;
    wire [4:0]    assign_entry;
    wire [45:0]   assign_descriptor;

    // Between the pool, the dispatcher and the mover
    wire [39:0]   queue_next;
    wire [7:0]    queue_next_valid;
    wire [47:0]   queue_head;
    wire [23:0]   queue_retire;

    // Mover side: the queue read glue of bsr_mover, discards and retires
    reg           queue_rd_req = 1'b0;
    reg  [7:0]    queue_rd_addr = 8'd0;
    reg           queue_return = 1'b0;
    wire [45:0]   queue_rd_data;
    reg           discard_valid = 1'b0;
    reg  [2:0]    discard_source = 3'd0;
    reg  [4:0]    discard_entry = 5'd0;
    reg           move_retire_valid = 1'b0;
    reg  [2:0]    move_retire_source = 3'd0;
    wire          discard_queue_req;
    wire [7:0]    discard_queue_addr;
    wire [71:0]   free_pointer;
    wire [71:0]   head_start;
    wire [15:0]   nal_retired;
    wire [5:0]    nal_assigned;
    wire          dispatch_idle;

    bsr_descriptors u_pool (
        .clk              (clk),
        .rst              (rst),
        .pool_valid       (pool_valid),
        .pool_entry       (pool_entry),
        .pool_take        (pool_take),
        .pool_source      (pool_source),
        .advance          (|assign_valid),
        .advance_source   (assign_source),
        .queue_next       (queue_next),
        .queue_next_valid (queue_next_valid),
        .queue_retire     (queue_retire),
        .queue_head       (queue_head)
    );

    // No source is active, so every NAL unit is one that is never held and
    // no source is awaited: the dispatcher orders by arrival alone.
    bsr_dispatch #(
        .NUM_ENGINES        (NE),
        .ENTRY_BITS         (ENTRY_BITS),
        .SHARED_DESCRIPTORS (1)
    ) u_dispatch (
        .clk               (clk),
        .rst               (rst),
        .queue_wr_req      (queue_wr_req),
        .queue_wr_addr     (queue_wr_addr),
        .queue_wr_data     (queue_wr_data),
        .queue_wr_grant    (queue_wr_grant),
        .queue_tail        (queue_tail),
        .queue_rd_req      (queue_rd_req),
        .queue_rd_addr     (queue_rd_addr),
        .queue_rd_data     (queue_rd_data),
        .pool_take         (pool_take),
        .pool_entry        (pool_entry),
        .queue_next        (queue_next),
        .queue_next_valid  (queue_next_valid),
        .engine_idle       (engine_idle),
        .assign_valid      (assign_valid),
        .assign_source     (assign_source),
        .assign_entry      (assign_entry),
        .assign_descriptor (assign_descriptor),
        .src_session       (24'd0),
        .src_slot          (24'd0),
        .src_active        (8'd0),
        .awaited_state     (16'd0),
        .awaited_slot      (24'd0),
        .awaited_picture   (32'd0),
        .nal_assigned      (nal_assigned),
        .dispatch_idle     (dispatch_idle)
    );

    bsr_mover_release #(
        .ENTRY_BITS         (ENTRY_BITS),
        .SHARED_DESCRIPTORS (1)
    ) u_release (
        .clk                  (clk),
        .rst                  (rst),
        .wr_pointer           (72'd0),
        .nal_open             (nal_open),
        .nal_open_entry       (nal_open_entry),
        .discard_valid        (discard_valid),
        .discard_source       (discard_source),
        .discard_entry        (discard_entry),
        .move_release_valid   (1'b0),
        .move_release_source  (3'd0),
        .move_release_pointer (9'd0),
        .move_retire_valid    (move_retire_valid),
        .move_retire_source   (move_retire_source),
        .move_retire_pointer  (9'd0),
        .discard_queue_req    (discard_queue_req),
        .discard_queue_addr   (discard_queue_addr),
        .discard_queue_grant  (1'b1),
        .discard_queue_return (queue_return),
        .queue_rd_data        (queue_rd_data),
        .queue_head           (queue_head),
        .free_pointer         (free_pointer),
        .head_start           (head_start),
        .queue_retire         (queue_retire),
        .nal_retired          (nal_retired)
    );

    always @(posedge clk) begin
        if (rst) begin
            queue_rd_req <= 1'b0;
            queue_return <= 1'b0;
        end else begin
            queue_rd_req <= discard_queue_req;
            queue_return <= queue_rd_req;
        end
        queue_rd_addr <= discard_queue_addr;
    end

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    // NAL units are numbered in order of arrival. Each source keeps its own
    // units in a ring, with counts of those allocated, published, dispatched
    // and retired: the specification's order of a source's NAL units.
    integer nal_count;
    integer nal_source     [0:MAX_NALS-1];
    integer nal_entry      [0:MAX_NALS-1];
    reg     nal_drop       [0:MAX_NALS-1];
    reg     nal_done       [0:MAX_NALS-1];
    reg     nal_move_sent  [0:MAX_NALS-1];
    reg     nal_drop_sent  [0:MAX_NALS-1];

    integer entry_nal      [0:ENTRIES-1];
    integer ring           [0:8*RING-1];
    integer allocated      [0:7];
    integer published      [0:7];
    integer dispatched     [0:7];
    integer retired        [0:7];
    integer in_engine      [0:7];
    integer open_nal       [0:7];
    integer last_event     [0:7];
    reg [2:0] retire_seen  [0:7];

    integer in_use;
    integer retire_total;
    integer last_pool_event;
    integer pool_empty_cycles;
    integer most_held;
    integer empty_held;
    integer empty_held_others;

    integer engine_nal     [0:NE-1];
    integer engine_left    [0:NE-1];

    integer discard_queue  [0:MAX_NALS-1];
    integer discard_head;
    integer discard_tail;
    integer move_queue     [0:MAX_NALS-1];
    integer move_head;
    integer move_tail;
    integer mover_wait;

    // Knobs of the scenarios
    reg     engine_hold = 1'b0;
    integer engine_permits = 0;
    integer parse_min = 2;
    integer parse_span = 6;
    reg     mover_hold = 1'b0;
    integer mover_span = 4;
    reg     strict_order = 1'b0;
    integer seed = 11;

    task automatic model_reset;
        integer index;
        begin
            for (index = 0; index < ENTRIES; index = index + 1)
                entry_nal[index] = -1;
            for (index = 0; index < 8; index = index + 1) begin
                allocated[index]   = 0;
                published[index]   = 0;
                dispatched[index]  = 0;
                retired[index]     = 0;
                in_engine[index]   = -1;
                open_nal[index]    = -1;
                last_event[index]  = cycle;
                retire_seen[index] = 3'd0;
            end
            for (index = 0; index < NE; index = index + 1) begin
                engine_nal[index]  = -1;
                engine_left[index] = 0;
            end
            in_use          = 0;
            retire_total    = 0;
            last_pool_event = cycle;
            discard_head    = 0;
            discard_tail    = 0;
            move_head       = 0;
            move_tail       = 0;
            mover_wait      = 0;
        end
    endtask

    function automatic integer held_by(input integer source);
        held_by = allocated[source] - retired[source];
    endfunction

    function automatic [45:0] descriptor_of(input integer number, input integer complete);
        reg [4:0] nal_type;
        begin
            // Dropped units are parameter sets (SPS), the others slices (type 1)
            nal_type      = nal_drop[number] ? 5'd15 : 5'd1;
            descriptor_of = {number[7:0], complete ? number[15:0] + 16'd7 : 16'd0,
                             nal_source[number][2:0], number[12:8], nal_type, 3'd1,
                             4'd0, complete[0], 1'b0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Ingress model
    // ------------------------------------------------------------------------

    // Ingress takes an entry at the start of a NAL unit, writes the start
    // descriptor and publishes it, and writes the end descriptor when the
    // packet ends. A single-beat unit has one complete descriptor.
    task automatic start_nal(input integer source, input integer single, input integer drop);
        integer number;
        integer entry;
        begin
            number = nal_count;
            nal_count = nal_count + 1;
            nal_source[number]    = source;
            nal_drop[number]      = drop;
            nal_done[number]      = 1'b0;
            nal_move_sent[number] = 1'b0;
            nal_drop_sent[number] = 1'b0;

            while (!pool_valid) begin
                if (pool_empty_cycles == 0) begin
                    empty_held        = held_by(source);
                    empty_held_others = in_use - held_by(source);
                end
                pool_empty_cycles = pool_empty_cycles + 1;
                @(posedge clk);
            end
            pool_take   <= 1'b1;
            pool_source <= source;
            @(posedge clk);
            entry = pool_entry;
            pool_take <= 1'b0;

            if (entry_nal[entry] >= 0) begin
                $display("ERROR entry %0d offered to source %0d while NAL unit %0d of source %0d holds it",
                         entry, source, entry_nal[entry], nal_source[entry_nal[entry]]);
                errors = errors + 1;
            end
            entry_nal[entry] = number;
            nal_entry[number] = entry;
            ring[RING*source + allocated[source] % RING] = number;
            allocated[source] = allocated[source] + 1;
            in_use = in_use + 1;
            last_event[source] = cycle;
            last_pool_event = cycle;
            if (held_by(source) > most_held)
                most_held = held_by(source);

            queue_wr_req  <= 1'b1;
            queue_wr_addr <= {source[2:0], entry[4:0]};
            queue_wr_data <= descriptor_of(number, single);
            @(posedge clk);
            while (!queue_wr_grant)
                @(posedge clk);
            queue_wr_req <= 1'b0;
            queue_tail[6*source +: 6] <= queue_tail[6*source +: 6] + 6'd1;
            published[source] = published[source] + 1;
            if (single) begin
                nal_done[number] = 1'b1;
            end else begin
                nal_open[source] <= 1'b1;
                nal_open_entry[5*source +: 5] <= entry[4:0];
                open_nal[source] = number;
            end
        end
    endtask

    task automatic end_nal(input integer source);
        integer number;
        begin
            number = open_nal[source];
            queue_wr_req  <= 1'b1;
            queue_wr_addr <= {source[2:0], nal_entry[number][4:0]};
            queue_wr_data <= descriptor_of(number, 1);
            @(posedge clk);
            while (!queue_wr_grant)
                @(posedge clk);
            queue_wr_req <= 1'b0;
            nal_open[source] <= 1'b0;
            nal_done[number] = 1'b1;
            open_nal[source] = -1;
        end
    endtask

    task automatic packet(input integer source, input integer single, input integer drop, input integer beats);
        begin
            start_nal(source, single, drop);
            if (!single) begin
                repeat (beats) @(posedge clk);
                end_nal(source);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Engine, sequencer and mover models, and the checks
    // ------------------------------------------------------------------------

    integer engine;
    integer source;
    integer other;
    integer number;
    integer older;
    integer entry;
    reg     sent;

    always @(posedge clk) begin
        cycle = cycle + 1;
        discard_valid     <= 1'b0;
        move_retire_valid <= 1'b0;

        if (!rst) begin
            // Retires, seen as a move of a source's retire count
            for (source = 0; source < 8; source = source + 1) begin
                if (queue_retire[3*source +: 3] != retire_seen[source]) begin
                    if (queue_retire[3*source +: 3] != retire_seen[source] + 3'd1) begin
                        $display("ERROR retire count of source %0d jumps from %0d to %0d", source,
                                 retire_seen[source], queue_retire[3*source +: 3]);
                        errors = errors + 1;
                    end
                    retire_seen[source] = queue_retire[3*source +: 3];
                    if (retired[source] >= dispatched[source]) begin
                        $display("ERROR source %0d retires a NAL unit that was never dispatched", source);
                        errors = errors + 1;
                    end else begin
                        number = ring[RING*source + retired[source] % RING];
                        if (!(nal_move_sent[number] || (nal_drop_sent[number] && nal_done[number]))) begin
                            $display("ERROR NAL unit %0d of source %0d retired before %s", number, source,
                                     nal_drop_sent[number] ? "its end descriptor" : "its move or discard");
                            errors = errors + 1;
                        end
                        entry_nal[nal_entry[number]] = -1;
                        retired[source] = retired[source] + 1;
                        in_use = in_use - 1;
                        retire_total = retire_total + 1;
                    end
                    last_event[source] = cycle;
                    last_pool_event = cycle;
                end
            end

            // Assignments: the oldest published NAL unit of the source, with
            // its own descriptor, and one per source in the engines
            for (engine = 0; engine < NE; engine = engine + 1) begin
                if (assign_valid[engine]) begin
                    source = assign_source;
                    if (engine_nal[engine] >= 0 || !engine_idle[engine]) begin
                        $display("ERROR engine %0d assigned while busy", engine);
                        errors = errors + 1;
                    end else if (in_engine[source] >= 0) begin
                        $display("ERROR source %0d assigned to engine %0d while engine %0d holds its NAL unit %0d",
                                 source, engine, in_engine[source], engine_nal[in_engine[source]]);
                        errors = errors + 1;
                    end else if (dispatched[source] >= published[source]) begin
                        $display("ERROR source %0d assigned with no published NAL unit", source);
                        errors = errors + 1;
                    end else begin
                        number = ring[RING*source + dispatched[source] % RING];
                        if (assign_entry != nal_entry[number][4:0] ||
                            assign_descriptor[45:38] != number[7:0] ||
                            assign_descriptor[21:14] != {source[2:0], number[12:8]}) begin
                            $display("ERROR source %0d assigned entry %0d (start %0d), expected NAL unit %0d in entry %0d",
                                     source, assign_entry, assign_descriptor[45:38], number, nal_entry[number]);
                            errors = errors + 1;
                        end
                        if (strict_order) begin
                            for (other = 0; other < 8; other = other + 1) begin
                                if (other != source && in_engine[other] < 0 && dispatched[other] < published[other]) begin
                                    older = ring[RING*other + dispatched[other] % RING];
                                    if (older < number) begin
                                        $display("ERROR NAL unit %0d of source %0d dispatched ahead of older NAL unit %0d of source %0d",
                                                 number, source, older, other);
                                        errors = errors + 1;
                                    end
                                end
                            end
                        end
                        dispatched[source]  = dispatched[source] + 1;
                        in_engine[source]   = engine;
                        engine_nal[engine]  = number;
                        engine_left[engine] = parse_min + ($unsigned($random(seed)) % parse_span);
                        engine_idle[engine] <= 1'b0;
                    end
                end else if (engine_nal[engine] >= 0) begin
                    if (engine_left[engine] > 0) begin
                        engine_left[engine] = engine_left[engine] - 1;
                    end else if (!engine_hold || engine_permits > 0) begin
                        if (engine_hold)
                            engine_permits = engine_permits - 1;
                        number = engine_nal[engine];
                        if (nal_drop[number]) begin
                            discard_queue[discard_tail] = number;
                            discard_tail = discard_tail + 1;
                        end else begin
                            move_queue[move_tail] = number;
                            move_tail = move_tail + 1;
                        end
                        in_engine[nal_source[number]] = -1;
                        engine_nal[engine] = -1;
                        engine_idle[engine] <= 1'b1;
                    end
                end
            end

            // The sequencer sends one discard per cycle
            if (discard_head < discard_tail) begin
                number = discard_queue[discard_head];
                discard_head = discard_head + 1;
                discard_valid  <= 1'b1;
                discard_source <= nal_source[number];
                discard_entry  <= nal_entry[number];
                nal_drop_sent[number] = 1'b1;
            end

            // The mover takes its commands in order, each once its NAL unit
            // heads its source and has ended
            if (mover_wait > 0) begin
                mover_wait = mover_wait - 1;
            end else if (!mover_hold && move_head < move_tail) begin
                number = move_queue[move_head];
                source = nal_source[number];
                if (queue_head[6*source +: 6] == {1'b1, nal_entry[number][4:0]} && nal_done[number]) begin
                    if (ring[RING*source + retired[source] % RING] != number) begin
                        $display("ERROR queue head of source %0d is entry %0d of NAL unit %0d, older units are not retired",
                                 source, nal_entry[number], number);
                        errors = errors + 1;
                    end
                    move_retire_valid  <= 1'b1;
                    move_retire_source <= source;
                    nal_move_sent[number] = 1'b1;
                    move_head = move_head + 1;
                    mover_wait = 1 + ($unsigned($random(seed)) % mover_span);
                end
            end

            // Head entry of each source, for the mover, once settled
            for (source = 0; source < 8; source = source + 1) begin
                if (cycle - last_event[source] > 2) begin
                    sent = (retired[source] < allocated[source]);
                    entry = sent ? nal_entry[ring[RING*source + retired[source] % RING]] : 0;
                    if (queue_head[6*source + 5] != sent ||
                        (sent && queue_head[6*source +: 5] != entry[4:0])) begin
                        $display("ERROR queue head of source %0d is %b, expected held %0d entry %0d",
                                 source, queue_head[6*source +: 6], sent, entry);
                        errors = errors + 1;
                        last_event[source] = cycle;
                    end
                end
            end

            // A freed entry comes back to the pool
            if (in_use < ENTRIES && cycle - last_pool_event > 3 && !pool_valid) begin
                $display("ERROR no entry offered with %0d of %0d in use", in_use, ENTRIES);
                errors = errors + 1;
                last_pool_event = cycle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    task automatic settle(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((in_use > 0 || discard_head < discard_tail || move_head < move_tail) && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (in_use > 0) begin
                $display("ERROR %0d entries still in use after %0d cycles", in_use, limit);
                errors = errors + 1;
            end
            repeat (4) @(posedge clk);
        end
    endtask

    task automatic check_totals(input [255:0] phase);
        begin
            if (nal_retired != retire_total[15:0]) begin
                $display("ERROR %0s: nal_retired %0d, %0d retires seen", phase, nal_retired, retire_total);
                errors = errors + 1;
            end
            if (nal_assigned != nal_retired[5:0] || !dispatch_idle) begin
                $display("ERROR %0s: %0d assigned against %0d retired, dispatcher idle %b", phase,
                         nal_assigned, nal_retired[5:0], dispatch_idle);
                errors = errors + 1;
            end
        end
    endtask

    // With the engines and the mover held, the pool gives exactly 32
    // distinct entries and then runs empty, so every entry has come back.
    task automatic fill_pool(input [255:0] phase);
        integer count;
        begin
            engine_hold    = 1'b1;
            engine_permits = 0;
            mover_hold     = 1'b1;
            for (count = 0; count < ENTRIES; count = count + 1)
                packet(count % 7, 1, count % 3 == 0, 0);
            repeat (8) @(posedge clk);
            if (pool_valid || in_use != ENTRIES) begin
                $display("ERROR %0s: pool offers an entry with %0d entries in use", phase, in_use);
                errors = errors + 1;
            end
            engine_hold = 1'b0;
            mover_hold  = 1'b0;
            settle(4000);
            check_totals(phase);
        end
    endtask

    // Random traffic over all sources, with closed and open NAL units,
    // discards and moves, until the given count of NAL units has started
    task automatic traffic(input integer count);
        integer index;
        integer pick;
        begin
            for (index = 0; index < count; index = index + 1) begin
                pick = $unsigned($random(seed)) % 16;
                packet(pick % 8, pick < 10, ($unsigned($random(seed)) % 10) < 3,
                       $unsigned($random(seed)) % 12);
                if (($unsigned($random(seed)) % 40) == 0) begin
                    mover_hold = 1'b1;
                    repeat (30) @(posedge clk);
                    mover_hold = 1'b0;
                end
            end
        end
    endtask

    reg     reset_request = 1'b0;
    reg     reset_done = 1'b0;
    integer reset_busy = 0;

    // The reset is asserted in the middle of a cycle in which ingress takes
    // an entry and a retire or an assignment happens as well.
    always @(negedge clk) begin
        if (reset_request && !reset_done && pool_take && (move_retire_valid || discard_valid || |assign_valid)) begin
            rst = 1'b1;
            reset_done = 1'b1;
            reset_busy = {pool_take, move_retire_valid, discard_valid, |assign_valid};
        end
    end

    integer index;
    reg     burst_done;

    initial begin
        #3000000;
        $display("FAIL bsr_descriptors_tb (timeout)");
        $finish;
    end

    initial begin
        nal_count = 0;
        pool_empty_cycles = 0;
        most_held = 0;
        empty_held = 0;
        empty_held_others = 0;
        model_reset();
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        model_reset();
        repeat (4) @(posedge clk);

        // Start of the IRAP picture: every other source holds two slices
        // while source 0 sends 26 small NAL units (parameter sets, which
        // are discarded, and picture headers and APS, which are moved).
        mover_hold = 1'b1;
        parse_min  = 12;
        parse_span = 8;
        for (index = 0; index < 14; index = index + 1)
            packet(1 + index % 7, index >= 7, 0, 3);
        burst_done = 1'b0;
        fork
            begin
                for (index = 0; index < 26; index = index + 1)
                    packet(0, 1, index % 3 != 2, 0);
                burst_done = 1'b1;
            end
            begin
                wait (pool_empty_cycles >= 60 || burst_done);
                mover_hold = 1'b0;
            end
        join
        if (pool_empty_cycles == 0) begin
            $display("ERROR the pool never ran empty at the IRAP picture");
            errors = errors + 1;
        end
        if (empty_held + empty_held_others != ENTRIES || empty_held_others != 14) begin
            $display("ERROR pool empty with %0d entries of source 0 and %0d of the others in use",
                     empty_held, empty_held_others);
            errors = errors + 1;
        end
        $display("INFO IRAP picture: pool empty with %0d entries of source 0 and %0d of the others, ingress waited %0d cycles, source 0 held up to %0d",
                 empty_held, empty_held_others, pool_empty_cycles, most_held);
        settle(6000);
        check_totals("IRAP picture");

        // Oldest first by arrival: the engines are held while NAL units of
        // interleaved sources queue, then freed one at a time.
        parse_min  = 1;
        parse_span = 3;
        engine_hold = 1'b1;
        engine_permits = 0;
        for (index = 0; index < 4; index = index + 1)
            packet(index, 1, 0, 0);
        repeat (10) @(posedge clk);
        strict_order = 1'b1;
        packet(6, 1, 0, 0);
        packet(5, 1, 1, 0);
        packet(6, 1, 0, 0);
        packet(7, 1, 0, 0);
        packet(4, 0, 1, 2);
        packet(5, 1, 0, 0);
        packet(7, 1, 1, 0);
        packet(6, 1, 0, 0);
        repeat (10) @(posedge clk);
        for (index = 0; index < 12; index = index + 1) begin
            engine_permits = engine_permits + 1;
            repeat (12) @(posedge clk);
        end
        strict_order = 1'b0;
        engine_hold = 1'b0;
        settle(4000);
        check_totals("oldest first");

        // Discard of a NAL unit that is still open: its entry is freed only
        // after the end descriptor, and comes back to the pool.
        parse_min  = 2;
        parse_span = 2;
        packet(3, 1, 0, 0);
        start_nal(5, 0, 1);
        index = nal_count - 1;
        while (!nal_drop_sent[index])
            @(posedge clk);
        repeat (40) @(posedge clk);
        if (entry_nal[nal_entry[index]] != index) begin
            $display("ERROR the open NAL unit %0d was released before its end", index);
            errors = errors + 1;
        end
        end_nal(5);
        settle(2000);
        check_totals("open discard");
        fill_pool("after the discards");

        // Interleaved sources
        parse_span = 14;
        mover_span = 7;
        traffic(400);
        settle(20000);
        check_totals("interleaved sources");
        fill_pool("after the interleaved sources");

        // Reset in a busy cycle, then the pool and the lists start empty
        reset_request = 1'b1;
        fork
            traffic(400);
            wait (reset_done);
        join_any
        disable fork;
        if (!reset_done) begin
            $display("ERROR no busy cycle met for the reset");
            errors = errors + 1;
        end
        @(posedge clk);
        pool_take      <= 1'b0;
        queue_wr_req   <= 1'b0;
        queue_tail     <= 48'd0;
        nal_open       <= 8'd0;
        engine_idle    <= {NE{1'b1}};
        engine_hold    = 1'b0;
        mover_hold     = 1'b0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        model_reset();
        @(posedge clk);
        for (index = 0; index < 8; index = index + 1) begin
            if (queue_head[6*index + 5] || queue_next_valid[index] || queue_retire[3*index +: 3] != 3'd0) begin
                $display("ERROR source %0d not empty after the reset (head %b, next %b, retired %0d)", index,
                         queue_head[6*index +: 6], queue_next_valid[index], queue_retire[3*index +: 3]);
                errors = errors + 1;
            end
        end
        if (nal_retired != 16'd0) begin
            $display("ERROR nal_retired %0d after the reset", nal_retired);
            errors = errors + 1;
        end
        repeat (20) @(posedge clk);
        if (|assign_valid || !pool_valid) begin
            $display("ERROR after the reset: assignment %b, entry offered %b", assign_valid, pool_valid);
            errors = errors + 1;
        end
        $display("INFO reset in a cycle with take, move retire, discard, assignment = %b", reset_busy[3:0]);
        fill_pool("after the reset");
        traffic(100);
        settle(8000);
        check_totals("after the reset");

        $display("INFO %0d NAL units, %0d retires after the reset", nal_count, retire_total);
        if (errors == 0)
            $display("PASS bsr_descriptors_tb");
        else
            $display("FAIL bsr_descriptors_tb (%0d errors)", errors);
        $finish;
    end

endmodule
