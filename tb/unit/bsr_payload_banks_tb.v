// ============================================================================
// bsr_payload_banks_tb.v
// Unit testbench of the pooled payload banks
// ============================================================================

`timescale 1ns / 1ps

module bsr_payload_banks_tb;

    localparam E           = 4;
    localparam QUEUE_DEPTH = 1;
    localparam LINES       = 2048;
    localparam ORDER       = 4096;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     rst = 1'b1;
    integer cycle = 0;
    integer seed  = 11;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    reg            wr_req = 1'b0;
    reg  [2:0]     wr_source = 3'd0;
    reg  [7:0]     wr_line = 8'd0;
    reg  [127:0]   wr_data = 128'd0;
    wire           wr_grant;

    reg            move_want = 1'b0;
    reg  [2:0]     move_rd_source = 3'd0;
    reg  [7:0]     move_rd_line = 8'd0;
    reg  [2:0]     move_rd_pair = 3'd0;
    wire           move_rd_grant;
    wire [127:0]   move_rd_data;

    // The mover ANDs the grant into its issue, as the block's mover does
    wire           move_rd_req = move_want & move_rd_grant;

    reg  [E-1:0]   header_rd_req = {E{1'b0}};
    reg  [3*E-1:0] header_rd_source = {3*E{1'b0}};
    reg  [8*E-1:0] header_rd_line = {8*E{1'b0}};
    wire [E-1:0]   header_rd_grant;
    wire [E-1:0]   header_rd_valid;
    wire [127:0]   header_rd_data;

    bsr_payload_banks #(
        .NUM_ENGINES (E),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_dut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .wr_req           (wr_req),
        .wr_source        (wr_source),
        .wr_line          (wr_line),
        .wr_data          (wr_data),
        .wr_grant         (wr_grant),
        .move_rd_req      (move_rd_req),
        .move_rd_source   (move_rd_source),
        .move_rd_line     (move_rd_line),
        .move_rd_pair     (move_rd_pair),
        .move_rd_grant    (move_rd_grant),
        .move_rd_data     (move_rd_data),
        .header_rd_req    (header_rd_req),
        .header_rd_source (header_rd_source),
        .header_rd_line   (header_rd_line),
        .header_rd_grant  (header_rd_grant),
        .header_rd_valid  (header_rd_valid),
        .header_rd_data   (header_rd_data)
    );

    integer errors = 0;

    task error(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Memory layout
    // ------------------------------------------------------------------------

    function [2:0] pair_of(input [2:0] source, input [7:0] line);
        begin
            pair_of = line[2:0] + source;
        end
    endfunction

    function [7:0] row_of(input [2:0] source, input [7:0] line);
        begin
            row_of = {source, line[7:3]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Model of every source's newest lines
    // ------------------------------------------------------------------------

    reg [127:0] model       [0:LINES-1];
    reg         model_known [0:LINES-1];

    // Ingress and mover accounting per source, in lines modulo 512
    reg [8:0]   written [0:7];
    reg [8:0]   moved   [0:7];
    reg [8:0]   freed   [0:7];

    // Sources of accepted lines that the mover has not read, oldest first
    reg [2:0]   order [0:ORDER-1];
    integer     order_head = 0;
    integer     order_count = 0;

    function [127:0] random_line(input integer dummy);
        begin
            random_line = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endfunction

    task forget_all;
        integer index;
        begin
            for (index = 0; index < LINES; index = index + 1)
                model_known[index] = 1'b0;
            for (index = 0; index < 8; index = index + 1) begin
                written[index] = 9'd0;
                moved[index]   = 9'd0;
                freed[index]   = 9'd0;
            end
            order_head  = 0;
            order_count = 0;
        end
    endtask

    // Every accepted line counts as read and released
    task settle_all;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                moved[index] = written[index];
                freed[index] = written[index];
            end
            order_head  = 0;
            order_count = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bank pins
    // ------------------------------------------------------------------------

    wire [7:0] pin_ce;
    wire [7:0] pin_we;
    event      layout_check;
    integer    layout_lines = 0;
    integer    layout_errors = 0;

    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pins
            assign pin_ce[pair] = u_dut.g_pair[pair].u_bank0.ce;
            assign pin_we[pair] = u_dut.g_pair[pair].u_bank0.we;

            always @(posedge clk) begin
                if (u_dut.g_pair[pair].u_bank0.ce !== u_dut.g_pair[pair].u_bank1.ce
                    || u_dut.g_pair[pair].u_bank0.we !== u_dut.g_pair[pair].u_bank1.we
                    || (u_dut.g_pair[pair].u_bank0.ce
                        && u_dut.g_pair[pair].u_bank0.addr !== u_dut.g_pair[pair].u_bank1.addr))
                    error($sformatf("the two macros of pair %0d differ in enable, write enable or address", pair));
                if (rst && u_dut.g_pair[pair].u_clock_gate.enable !== 1'b1)
                    error($sformatf("clock gate of pair %0d is off during reset", pair));
            end

            // Line L of source s must sit in pair (L + s) mod 8, row 32 s + L / 8
            always @(layout_check) begin : layout
                integer row;
                reg [2:0]   source;
                reg [7:0]   line;
                reg [127:0] held;
                for (row = 0; row < 256; row = row + 1) begin
                    source = row / 32;
                    line   = {row[4:0], 3'd0} + ((pair - source) & 7);
                    held   = {u_dut.g_pair[pair].u_bank1.u_ram.mem[row], u_dut.g_pair[pair].u_bank0.u_ram.mem[row]};
                    if (model_known[{source, line}]) begin
                        layout_lines = layout_lines + 1;
                        if (held !== model[{source, line}]) begin
                            layout_errors = layout_errors + 1;
                            if (layout_errors <= 5)
                                error($sformatf("pair %0d row %0d holds %h, source %0d line %0d is %h",
                                                pair, row, held, source, line, model[{source, line}]));
                        end
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Traffic controls
    // ------------------------------------------------------------------------

    reg     traffic = 1'b0;
    reg     mover_on = 1'b0;
    integer gap_percent = 0;
    integer header_percent = 0;
    integer pause_every = 0;
    integer plan_length = 0;
    integer plan_next = 0;
    reg [2:0] plan_source [0:ORDER-1];

    // Counts, cleared by each case
    integer accepted = 0;
    integer ingress_held = 0;
    integer room_held = 0;
    integer mover_reads = 0;
    integer mover_lost = 0;
    integer header_reads = 0;
    integer header_lost = 0;
    integer bank_writes = 0;
    integer queue_reads = 0;

    task clear_counts;
        begin
            accepted     = 0;
            ingress_held = 0;
            room_held    = 0;
            mover_reads  = 0;
            mover_lost   = 0;
            header_reads = 0;
            header_lost  = 0;
            bank_writes  = 0;
            queue_reads  = 0;
        end
    endtask

    // Per-pair reads that were made on the banks and came back in one cycle
    reg [7:0] pair_mover_checked  = 8'd0;
    reg [7:0] pair_header_checked = 8'd0;

    // Last cycle, for the directed cases
    integer last_bank_reads = 0;
    reg     last_move_req = 1'b0;
    reg     last_move_grant = 1'b0;
    reg [E-1:0] last_header_grant = {E{1'b0}};

    // ------------------------------------------------------------------------
    // Checker and traffic, one process
    // ------------------------------------------------------------------------

    reg          move_pending = 1'b0;
    reg [127:0]  move_expected;
    reg [2:0]    move_pending_pair;
    reg          move_pending_bank;
    reg [2:0]    move_pending_source;
    reg [7:0]    move_pending_line;
    reg [E-1:0]  header_pending = {E{1'b0}};
    reg [127:0]  header_expected;
    reg [2:0]    header_pending_pair;
    reg          header_pending_bank;

    reg          target_forward = 1'b0;
    integer      reads_since_pause = 0;
    reg          release_valid = 1'b0;
    reg [2:0]    release_source;
    reg [8:0]    release_pointer;
    reg [E-1:0]  header_rest = {E{1'b0}};

    always @(posedge clk) begin : cycle_step
        integer     e;
        integer     grants;
        integer     reads;
        reg [10:0]  index;
        reg [2:0]   source;
        reg [7:0]   line;
        reg [8:0]   line9;
        reg         forward;
        reg         offer_valid;
        reg [2:0]   offer_source;
        reg [8:0]   offer_line;
        reg [8:0]   held;

        // Reads of the last cycle
        if (move_pending) begin
            if (move_rd_data !== move_expected)
                error($sformatf("mover read of source %0d line %0d (pair %0d) gives %h one cycle after the request, %h expected",
                                move_pending_source, move_pending_line, move_pending_pair, move_rd_data, move_expected));
            else if (move_pending_bank)
                pair_mover_checked[move_pending_pair] = 1'b1;
        end
        if (cycle > 0 && header_rd_valid !== header_pending)
            error($sformatf("header_rd_valid %b one cycle after grants %b", header_rd_valid, header_pending));
        else if (header_pending != {E{1'b0}}) begin
            if (header_rd_data !== header_expected)
                error($sformatf("header read (pair %0d) gives %h, %h expected", header_pending_pair,
                                header_rd_data, header_expected));
            else if (header_pending_bank)
                pair_header_checked[header_pending_pair] = 1'b1;
        end
        move_pending   = 1'b0;
        header_pending = {E{1'b0}};

        // Bank pins of this cycle
        reads = 0;
        for (e = 0; e < 8; e = e + 1) begin
            if (pin_ce[e] && pin_we[e])
                bank_writes = bank_writes + 1;
            if (pin_ce[e] && !pin_we[e])
                reads = reads + 1;
        end
        last_bank_reads   = reads;
        last_move_req     = move_want;
        last_move_grant   = move_rd_grant;
        last_header_grant = header_rd_grant;

        if (!rst) begin
            // Mover read
            if (move_want && !move_rd_grant)
                mover_lost = mover_lost + 1;
            if (move_rd_req) begin
                index   = {move_rd_source, move_rd_line};
                forward = wr_req && wr_source == move_rd_source && wr_line == move_rd_line;
                if (move_rd_pair !== pair_of(move_rd_source, move_rd_line))
                    error("bench drives a wrong move_rd_pair");
                if (!forward && !model_known[index])
                    error($sformatf("mover reads source %0d line %0d, never written", move_rd_source, move_rd_line));
                move_pending        = 1'b1;
                move_expected       = forward ? wr_data : model[index];
                move_pending_source = move_rd_source;
                move_pending_line   = move_rd_line;
                move_pending_pair   = pair_of(move_rd_source, move_rd_line);
                move_pending_bank   = pin_ce[move_pending_pair] && !pin_we[move_pending_pair];
                mover_reads         = mover_reads + 1;
                if (!move_pending_bank)
                    queue_reads = queue_reads + 1;
            end

            // Header grants
            grants = 0;
            for (e = 0; e < E; e = e + 1) begin
                if (header_rd_req[e] && !header_rd_grant[e])
                    header_lost = header_lost + 1;
                if (header_rd_grant[e]) begin
                    grants = grants + 1;
                    if (!header_rd_req[e])
                        error($sformatf("header grant to engine %0d, which is not asking", e));
                    index = {header_rd_source[3*e +: 3], header_rd_line[8*e +: 8]};
                    if (!model_known[index])
                        error($sformatf("engine %0d reads a line never written", e));
                    header_expected     = model[index];
                    header_pending_pair = pair_of(index[10:8], index[7:0]);
                    header_pending_bank = pin_ce[header_pending_pair] && !pin_we[header_pending_pair];
                    header_reads        = header_reads + 1;
                end
            end
            if (grants > 1)
                error($sformatf("%0d header grants in one cycle", grants));
            header_pending = header_rd_grant;

            // Ingress write
            if (wr_req && !wr_grant)
                ingress_held = ingress_held + 1;

            // Mover pointers move errors_before the accepted line is queued for it
            if (release_valid)
                freed[release_source] = release_pointer;
            release_valid = 1'b0;
            if (move_rd_req) begin
                if (!target_forward) begin
                    order_head  = (order_head + 1) % ORDER;
                    order_count = order_count - 1;
                end
                moved[move_rd_source] = moved[move_rd_source] + 9'd1;
                release_valid         = 1'b1;
                release_source        = move_rd_source;
                release_pointer       = moved[move_rd_source];
                reads_since_pause     = reads_since_pause + 1;
            end

            if (wr_req && wr_grant) begin
                index              = {wr_source, wr_line};
                model[index]       = wr_data;
                model_known[index] = 1'b1;
                line9              = written[wr_source];
                written[wr_source] = written[wr_source] + 9'd1;
                accepted           = accepted + 1;
                if (((line9 - moved[wr_source]) & 9'h1ff) < 9'd256) begin
                    order[(order_head + order_count) % ORDER] = wr_source;
                    order_count = order_count + 1;
                end
            end
        end

        // Next cycle's traffic
        if (rst) begin
            wr_req        <= 1'b0;
            move_want     <= 1'b0;
            header_rd_req <= {E{1'b0}};
            release_valid  = 1'b0;
        end else if (traffic) begin
            // Ingress, one line a cycle at most, held until granted
            offer_valid  = wr_req && !wr_grant;
            offer_source = wr_source;
            offer_line   = written[wr_source];
            if (!offer_valid) begin
                wr_req <= 1'b0;
                if (plan_next < plan_length && ($unsigned($random(seed)) % 100) >= gap_percent) begin
                    source = plan_source[plan_next];
                    held   = written[source] - freed[source];
                    if (held < 9'd256) begin
                        offer_valid  = 1'b1;
                        offer_source = source;
                        offer_line   = written[source];
                        wr_req      <= 1'b1;
                        wr_source   <= source;
                        wr_line     <= written[source][7:0];
                        wr_data     <= random_line(0);
                        plan_next    = plan_next + 1;
                    end else begin
                        room_held = room_held + 1;
                    end
                end
            end

            // Mover, oldest line first, or the line that ingress offers
            move_want <= 1'b0;
            if (mover_on) begin
                if (pause_every > 0 && reads_since_pause >= pause_every) begin
                    reads_since_pause = 0;
                end else if (order_count > 0) begin
                    source          = order[order_head];
                    line            = moved[source][7:0];
                    target_forward <= 1'b0;
                    move_want      <= 1'b1;
                    move_rd_source <= source;
                    move_rd_line   <= line;
                    move_rd_pair   <= pair_of(source, line);
                end else if (offer_valid && offer_line == moved[offer_source]) begin
                    target_forward <= 1'b1;
                    move_want      <= 1'b1;
                    move_rd_source <= offer_source;
                    move_rd_line   <= offer_line[7:0];
                    move_rd_pair   <= pair_of(offer_source, offer_line[7:0]);
                end
            end

            // Engines hold a request until granted and rest a cycle after it
            for (e = 0; e < E; e = e + 1) begin
                if (header_rd_grant[e]) begin
                    header_rd_req[e] <= 1'b0;
                    header_rest[e]    = 1'b1;
                end else if (header_rd_req[e]) begin
                end else if (header_rest[e]) begin
                    header_rest[e] = 1'b0;
                end else if (($unsigned($random(seed)) % 100) < header_percent) begin
                    source = $unsigned($random(seed)) % 8;
                    held   = written[source] - freed[source];
                    if (held != 9'd0) begin
                        line = freed[source][7:0] + ($unsigned($random(seed)) % held);
                        header_rd_req[e]           <= 1'b1;
                        header_rd_source[3*e +: 3] <= source;
                        header_rd_line[8*e +: 8]   <= line;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Case helpers
    // ------------------------------------------------------------------------

    task cycles(input integer count);
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    // Runs the plan to its end and waits until every line is read
    task run_plan(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((plan_next < plan_length || wr_req || (mover_on && (order_count > 0 || move_want)))
                   && waited < limit) begin
                cycles(1);
                waited = waited + 1;
            end
            if (waited >= limit)
                error($sformatf("plan not finished after %0d cycles (%0d of %0d lines offered)",
                                limit, plan_next, plan_length));
            traffic = 1'b0;
            cycles(1);
            header_rd_req = {E{1'b0}};
            move_want     = 1'b0;
            cycles(QUEUE_DEPTH + 3);
        end
    endtask

    task start_plan(input integer length);
        begin
            plan_length       = length;
            plan_next         = 0;
            reads_since_pause = 0;
            traffic           = 1'b1;
        end
    endtask

    task check_layout(input string name);
        integer errors_before;
        begin
            errors_before = layout_errors;
            layout_lines = 0;
            -> layout_check;
            #1;
            if (layout_errors != errors_before)
                error($sformatf("%0s: %0d lines not where the memory layout puts them", name, layout_errors - errors_before));
        end
    endtask

    task check_writes(input string name);
        begin
            if (bank_writes != accepted)
                error($sformatf("%0s: %0d bank writes for %0d accepted lines", name, bank_writes, accepted));
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer index;
    integer source_index;
    integer burst;
    integer line_count;
    integer capacity;
    integer reset_cycle;
    reg [7:0]   line_a;
    reg [2:0]   pair_a;
    reg [127:0] data_a;

    initial begin
        forget_all();
        rst = 1'b1;
        cycles(4);
        rst = 1'b0;
        cycles(2);

        // --------------------------------------------------------------------
        // Two sources at full rate, mover pausing one read in seven
        // --------------------------------------------------------------------

        // Packets of 1 to 24 lines alternate between sources 1 and 2
        clear_counts();
        index = 0;
        pair_a = 3'd1;
        while (index < 1600) begin
            burst = 1 + ($unsigned($random(seed)) % 24);
            for (line_count = 0; line_count < burst && index < 1600; line_count = line_count + 1) begin
                plan_source[index] = pair_a;
                index = index + 1;
            end
            pair_a = (pair_a == 3'd1) ? 3'd2 : 3'd1;
        end
        mover_on       = 1'b1;
        pause_every    = 6;
        gap_percent    = 0;
        header_percent = 0;
        start_plan(1600);
        run_plan(4000);
        $display("two sources at full rate: %0d lines, ingress held %0d cycles by the banks and %0d by a full source, mover reads %0d, lost %0d",
                 accepted, ingress_held, room_held, mover_reads, mover_lost);
        if (ingress_held != 0)
            error($sformatf("two sources at full rate: ingress held %0d cycles, the write queue should absorb every meeting", ingress_held));
        if (room_held != 0)
            error("two sources at full rate: a source filled, so ingress was not at full rate");
        if (mover_lost == 0)
            error("two sources at full rate: the mover never met ingress on a pair, the case shows nothing");
        check_writes("two sources at full rate");
        check_layout("two sources at full rate");
        settle_all();

        // --------------------------------------------------------------------
        // Reads of a line in the write queue, and of the line being written
        // --------------------------------------------------------------------

        clear_counts();
        mover_on = 1'b0;
        for (source_index = 0; source_index < 8; source_index = source_index + 1) begin
            // Ingress offers line A while engine 1 asks for it. The next cycle
            // A waits in the queue, and the mover and the header port read it.
            line_a = written[source_index][7:0];
            data_a = random_line(0);
            wr_req    = 1'b1;
            wr_source = source_index;
            wr_line   = line_a;
            wr_data   = data_a;
            header_rd_req[1]      = 1'b1;
            header_rd_source[5:3] = source_index;
            header_rd_line[15:8]  = line_a;
            target_forward        = 1'b0;
            cycles(1);
            wr_req         = 1'b0;
            move_want      = 1'b1;
            move_rd_source = source_index;
            move_rd_line   = line_a;
            move_rd_pair   = pair_of(source_index, line_a);
            cycles(1);
            if (!last_move_grant || last_header_grant != 4'b0010)
                error($sformatf("queued line of source %0d: mover grant %b, header grants %b", source_index,
                                last_move_grant, last_header_grant));
            if (last_bank_reads != 0)
                error($sformatf("queued line of source %0d: %0d bank reads, the queue holds the line", source_index,
                                last_bank_reads));
            move_want        = 1'b0;
            header_rd_req[1] = 1'b0;
            cycles(1);

            // The mover asks for the line that ingress offers in the same cycle
            line_a = written[source_index][7:0];
            wr_req         = 1'b1;
            wr_source      = source_index;
            wr_line        = line_a;
            wr_data        = random_line(0);
            target_forward = 1'b1;
            move_want      = 1'b1;
            move_rd_source = source_index;
            move_rd_line   = line_a;
            move_rd_pair   = pair_of(source_index, line_a);
            cycles(1);
            if (!last_move_grant || last_bank_reads != 0)
                error($sformatf("forwarded line of source %0d: mover grant %b, %0d bank reads", source_index,
                                last_move_grant, last_bank_reads));
            wr_req    = 1'b0;
            move_want = 1'b0;
            cycles(3);
        end
        target_forward = 1'b0;
        $display("reads from the write queue: %0d mover reads (%0d without a bank access), %0d header reads",
                 mover_reads, queue_reads, header_reads);
        if (queue_reads != 16 || header_reads != 8)
            error($sformatf("reads from the write queue: %0d mover reads without a bank access and %0d header reads, 16 and 8 expected",
                            queue_reads, header_reads));
        check_writes("reads from the write queue");
        settle_all();

        // --------------------------------------------------------------------
        // Every source full, then read out
        // --------------------------------------------------------------------

        clear_counts();
        for (index = 0; index < 2048 + 64; index = index + 1)
            plan_source[index] = index % 8;
        mover_on       = 1'b0;
        gap_percent    = 0;
        header_percent = 20;
        start_plan(2048 + 64);
        cycles(2048 + 300);
        traffic = 1'b0;
        cycles(1);
        header_rd_req = {E{1'b0}};
        cycles(4);
        capacity = 0;
        for (source_index = 0; source_index < 8; source_index = source_index + 1)
            capacity = capacity + ((written[source_index] - freed[source_index]) & 9'h1ff);
        check_layout("every source full");
        $display("every source full: %0d lines accepted, %0d held in all, %0d in the macros where the layout puts them",
                 accepted, capacity, layout_lines);
        if (capacity != 2048 || layout_lines < 2048 || plan_next != 2048)
            error($sformatf("every source full: %0d lines held and %0d offered, 2048 expected", capacity, plan_next));
        check_writes("every source full");

        // The mover reads all 2048 lines while engines read too
        plan_length = plan_next;
        mover_on    = 1'b1;
        pause_every = 0;
        traffic     = 1'b1;
        run_plan(8000);
        if (mover_reads != 2048)
            error($sformatf("every source full: mover read %0d lines, 2048 expected", mover_reads));
        settle_all();

        // --------------------------------------------------------------------
        // Wrap-around of a source
        // --------------------------------------------------------------------

        clear_counts();
        for (index = 0; index < 700; index = index + 1)
            plan_source[index] = 3'd6;
        mover_on       = 1'b1;
        pause_every    = 6;
        gap_percent    = 20;
        header_percent = 30;
        start_plan(700);
        run_plan(4000);
        $display("wrap-around: source 6 at line %0d after %0d lines, mover reads %0d",
                 written[6], accepted, mover_reads);
        if (mover_reads != 700)
            error($sformatf("wrap-around: %0d mover reads, 700 expected", mover_reads));
        check_writes("wrap-around");
        check_layout("wrap-around");
        settle_all();

        // --------------------------------------------------------------------
        // Discarded NAL unit
        // --------------------------------------------------------------------

        // Source 5 writes 40 lines of a NAL unit that is discarded while its
        // last line is still queued. The free pointer moves past lines never
        // read, and ingress then fills those lines again.
        clear_counts();
        for (index = 0; index < 40; index = index + 1)
            plan_source[index] = 3'd5;
        mover_on       = 1'b0;
        gap_percent    = 0;
        header_percent = 0;
        start_plan(40);
        while (plan_next < 40 || wr_req)
            cycles(1);
        traffic = 1'b0;
        if (!(u_dut.queue_valid[0]))
            error("discarded NAL unit: the last line is not in the write queue at the discard");
        moved[5]    = written[5];
        freed[5]    = written[5];
        order_head  = 0;
        order_count = 0;
        for (index = 0; index < 300; index = index + 1)
            plan_source[index] = 3'd5;
        mover_on       = 1'b1;
        pause_every    = 6;
        gap_percent    = 10;
        header_percent = 30;
        start_plan(300);
        run_plan(3000);
        $display("discarded NAL unit: 40 lines released unread, %0d lines written over them, mover reads %0d",
                 accepted - 40, mover_reads);
        if (mover_reads != 300)
            error($sformatf("discarded NAL unit: %0d mover reads, 300 expected", mover_reads));
        check_writes("discarded NAL unit");
        check_layout("discarded NAL unit");
        settle_all();

        // --------------------------------------------------------------------
        // Reset in a busy cycle
        // --------------------------------------------------------------------

        clear_counts();
        for (index = 0; index < 600; index = index + 1)
            plan_source[index] = $unsigned($random(seed)) % 8;
        mover_on       = 1'b1;
        pause_every    = 6;
        gap_percent    = 10;
        header_percent = 60;
        start_plan(600);
        cycles(150);
        while (!(wr_req && move_want && header_rd_req != {E{1'b0}} && u_dut.queue_valid[0]))
            cycles(1);
        reset_cycle = cycle;
        rst = 1'b1;
        cycles(3);
        traffic = 1'b0;
        cycles(1);
        forget_all();
        clear_counts();
        rst = 1'b0;
        #1;
        if (header_rd_valid != {E{1'b0}} || header_rd_grant != {E{1'b0}} || pin_ce != 8'd0)
            error($sformatf("first cycle after reset: header valid %b, grants %b, bank enables %b",
                            header_rd_valid, header_rd_grant, pin_ce));
        for (index = 0; index < 400; index = index + 1)
            plan_source[index] = $unsigned($random(seed)) % 8;
        start_plan(400);
        run_plan(3000);
        $display("reset in a busy cycle (cycle %0d): %0d lines after it, %0d bank writes, mover reads %0d, header reads %0d",
                 reset_cycle, accepted, bank_writes, mover_reads, header_reads);
        check_writes("reset in a busy cycle");
        check_layout("reset in a busy cycle");
        settle_all();

        // --------------------------------------------------------------------
        // One-cycle reads on every pair
        // --------------------------------------------------------------------

        // Source 3 holds lines 0 to 15 in the banks. Each pair is read by the
        // mover and by engine (pair mod 4), one pair at a time.
        clear_counts();
        for (index = 0; index < 16; index = index + 1)
            plan_source[index] = 3'd3;
        mover_on       = 1'b0;
        gap_percent    = 0;
        header_percent = 0;
        start_plan(16);
        run_plan(200);
        pair_mover_checked  = 8'd0;
        pair_header_checked = 8'd0;
        for (index = 0; index < 8; index = index + 1) begin
            data_a[7:0] = written[3][7:0] - 8'd16;
            line_a = data_a[7:0] + ((index - 3 - data_a[7:0]) & 7);
            pair_a = pair_of(3'd3, line_a);
            header_rd_req[index % 4]             = 1'b1;
            header_rd_source[3*(index % 4) +: 3] = 3'd3;
            header_rd_line[8*(index % 4) +: 8]   = line_a + 8'd8;
            move_want      = 1'b1;
            move_rd_source = 3'd3;
            move_rd_line   = line_a;
            move_rd_pair   = pair_a;
            target_forward = 1'b1;
            cycles(1);
            move_want = 1'b0;
            cycles(1);
            header_rd_req = {E{1'b0}};
            cycles(2);
        end
        target_forward = 1'b0;
        $display("one-cycle reads: pairs read by the mover %b, by the header port %b", pair_mover_checked,
                 pair_header_checked);
        if (pair_mover_checked != 8'hFF || pair_header_checked != 8'hFF)
            error("one-cycle reads: not every pair gave its data one cycle after the bank access");
        settle_all();

        // --------------------------------------------------------------------
        // Mixed traffic
        // --------------------------------------------------------------------

        clear_counts();
        for (index = 0; index < 3000; index = index + 1)
            plan_source[index] = (index / 37 + index % 3) % 8;
        mover_on       = 1'b1;
        pause_every    = 6;
        gap_percent    = 15;
        header_percent = 50;
        start_plan(3000);
        run_plan(12000);
        $display("mixed traffic: %0d lines, mover reads %0d (lost %0d grants), header reads %0d (%0d engine cycles waiting), ingress held %0d",
                 accepted, mover_reads, mover_lost, header_reads, header_lost, ingress_held);
        check_writes("mixed traffic");
        check_layout("mixed traffic");

        // --------------------------------------------------------------------
        // Verdict
        // --------------------------------------------------------------------

        if (errors == 0) begin
            $display("FIGURE bank_read_latency_cycles 1");
            $display("FIGURE bank_capacity_lines %0d", capacity);
            $display("PASS bsr_payload_banks_tb");
        end else begin
            $display("FAIL bsr_payload_banks_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL bsr_payload_banks_tb (timeout)");
        $finish;
    end

endmodule
