// ============================================================================
// bsr_dispatch.v
// Descriptor queue and engine assignment
// ============================================================================

`default_nettype none

module bsr_dispatch #(
    parameter NUM_ENGINES        = 4,
    parameter ENTRY_BITS         = 2,
    parameter SHARED_DESCRIPTORS = 0
) (
    input  wire                     clk,
    input  wire                     rst,

    input  wire                     queue_wr_req,
    input  wire [ENTRY_BITS+2:0]    queue_wr_addr,
    input  wire [45:0]              queue_wr_data,
    output wire                     queue_wr_grant,
    input  wire [8*ENTRY_BITS+7:0]  queue_tail,

    input  wire                     queue_rd_req,
    input  wire [ENTRY_BITS+2:0]    queue_rd_addr,
    output wire [45:0]              queue_rd_data,

    input  wire                     pool_take,
    input  wire [ENTRY_BITS-1:0]    pool_entry,
    input  wire [8*ENTRY_BITS-1:0]  queue_next,
    input  wire [7:0]               queue_next_valid,

    input  wire [NUM_ENGINES-1:0]   engine_idle,
    output wire [NUM_ENGINES-1:0]   assign_valid,
    output wire [2:0]               assign_source,
    output wire [ENTRY_BITS-1:0]    assign_entry,
    output wire [45:0]              assign_descriptor,

    input  wire [23:0]              src_session,
    input  wire [23:0]              src_slot,
    input  wire [7:0]               src_active,
    input  wire [15:0]              awaited_state,
    input  wire [23:0]              awaited_slot,
    input  wire [31:0]              awaited_picture,

    output reg  [5:0]               nal_assigned,
    output reg                      dispatch_idle
);

    localparam E = NUM_ENGINES;
    localparam C = ENTRY_BITS + 1;

    localparam [1:0] ENGINE_FREE     = 2'd0;
    localparam [1:0] ENGINE_RESERVED = 2'd1;
    localparam [1:0] ENGINE_BUSY     = 2'd2;

    localparam [1:0] AWAIT_IRAP      = 2'd0;
    localparam [1:0] AWAIT_PH        = 2'd1;
    localparam [1:0] AWAIT_SLOT      = 2'd2;

    localparam [4:0] NUT_VPS         = 5'd14;
    localparam [4:0] NUT_SPS         = 5'd15;
    localparam [4:0] NUT_PPS         = 5'd16;
    localparam [4:0] NUT_SUFFIX_APS  = 5'd18;
    localparam [4:0] NUT_PH          = 5'd19;

    // ------------------------------------------------------------------------
    // Queue macro, mover read first, dispatcher read second, ingress write last
    // ------------------------------------------------------------------------

    // Queue keys are {source, entry}, and the macro takes the low five bits
    wire                  dispatch_req;
    wire [ENTRY_BITS+2:0] dispatch_addr;
    wire                  dispatch_grant = dispatch_req & ~queue_rd_req;

    assign queue_wr_grant = queue_wr_req & ~queue_rd_req & ~dispatch_req;

    wire                  queue_ce  = queue_rd_req | dispatch_req | queue_wr_req;
    wire [ENTRY_BITS+2:0] queue_key = queue_rd_req ? queue_rd_addr :
                                      dispatch_req ? dispatch_addr : queue_wr_addr;

    bsr_sram_32x46 u_queue (
        .clk   (clk),
        .ce    (queue_ce),
        .we    (queue_wr_grant),
        .addr  (queue_key[4:0]),
        .wdata (queue_wr_data),
        .rdata (queue_rd_data)
    );

    // ------------------------------------------------------------------------
    // Arrival stamps
    // ------------------------------------------------------------------------

    // Each descriptor gets a 6-bit arrival stamp. At most 32 are
    // outstanding, so two stamps never differ by more than 31 and a modular
    // comparison orders them.
    reg  [C-1:0] seen_tail [0:7];
    reg  [5:0]   stamp [0:31];
    reg  [5:0]   arrival;
    reg  [C-1:0] head [0:7];

    reg          publish_found;
    reg  [2:0]   publish_source;

    always @(*) begin : publish_search
        integer i;

        publish_found  = 1'b0;
        publish_source = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (seen_tail[i] != queue_tail[C*i +: C]) begin
                publish_found  = 1'b1;
                publish_source = i[2:0];
            end
        end
    end

    // Shared entries are stamped when ingress takes them, which is the
    // order of publication as well.
    wire         stamp_event;
    wire [4:0]   stamp_index;

    generate
        if (SHARED_DESCRIPTORS) begin : g_shared_stamp
            assign stamp_event = pool_take;
            assign stamp_index = pool_entry;
        end else begin : g_fixed_stamp
            assign stamp_event = publish_found;
            assign stamp_index = {publish_source, seen_tail[publish_source][1:0]};
        end
    endgenerate

    always @(posedge clk) begin : arrival_count
        integer i;

        if (rst) begin
            arrival <= 6'd0;
            for (i = 0; i < 8; i = i + 1)
                seen_tail[i] <= {C{1'b0}};
        end else begin
            if (stamp_event)
                arrival <= arrival + 6'd1;
            if (publish_found)
                seen_tail[publish_source] <= seen_tail[publish_source] + {{ENTRY_BITS{1'b0}}, 1'b1};
        end
    end

    always @(posedge clk) begin
        if (stamp_event)
            stamp[stamp_index] <= arrival;
    end

    // ------------------------------------------------------------------------
    // Head entries
    // ------------------------------------------------------------------------

    // Release 1.1 keeps four entries per source in order, so the head entry
    // is the low bits of the dispatched count. Shared entries follow the
    // source lists of the pool, and a head stamp is registered per source.
    // It lags the list by a cycle, which is never seen, because a head that
    // moves needs a queue read or a publication before it is eligible.
    wire [8*ENTRY_BITS-1:0] head_entries;
    wire [7:0]              head_known;
    wire [47:0]             head_stamps;

    genvar list;
    generate
        for (list = 0; list < 8; list = list + 1) begin : g_head
            if (SHARED_DESCRIPTORS) begin : g_shared
                reg [5:0] next_stamp;

                always @(posedge clk)
                    next_stamp <= stamp[queue_next[ENTRY_BITS*list +: ENTRY_BITS]];

                assign head_entries[ENTRY_BITS*list +: ENTRY_BITS] = queue_next[ENTRY_BITS*list +: ENTRY_BITS];
                assign head_known[list]                            = queue_next_valid[list];
                assign head_stamps[6*list +: 6]                    = next_stamp;
            end else begin : g_fixed
                assign head_entries[ENTRY_BITS*list +: ENTRY_BITS] = head[list][1:0];
                assign head_known[list]                            = 1'b1;
                assign head_stamps[6*list +: 6]                    = stamp[4*list + head[list][1:0]];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head descriptor cache
    // ------------------------------------------------------------------------

    reg  [7:0]   cached;
    reg  [7:0]   cached_dropped;
    reg  [7:0]   cached_header;
    reg  [3:0]   cached_picture [0:7];

    reg          read_pending;
    reg          read_assign;
    reg  [2:0]   read_source;
    reg  [2:0]   read_engine;

    wire [7:0]   waiting;

    // A descriptor written to the head entry of a source with an empty cache
    // fills the cache from the write data, which saves the fill read.
    wire [2:0]   snoop_source = queue_wr_addr[ENTRY_BITS +: 3];
    wire         snoop        = queue_wr_grant & ~cached[snoop_source] & head_known[snoop_source] &
                                (queue_wr_addr[ENTRY_BITS-1:0] == head_entries[ENTRY_BITS*snoop_source +: ENTRY_BITS]);

    genvar source;
    generate
        for (source = 0; source < 8; source = source + 1) begin : g_waiting
            assign waiting[source] = (head[source] != seen_tail[source]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    reg  [1:0]   engine_state [0:E-1];
    reg  [2:0]   engine_source [0:E-1];
    reg  [E-1:0] engine_free;
    reg  [7:0]   source_busy;
    reg  [2:0]   free_count;
    reg  [2:0]   free_engine;

    always @(*) begin : engine_status
        integer i;

        source_busy = 8'd0;
        free_count  = 3'd0;
        free_engine = 3'd0;
        for (i = E - 1; i >= 0; i = i - 1) begin
            engine_free[i] = (engine_state[i] == ENGINE_FREE) & engine_idle[i];
            if (engine_state[i] != ENGINE_FREE)
                source_busy[engine_source[i]] = 1'b1;
            if (engine_free[i])
                free_engine = i[2:0];
        end
        for (i = 0; i < E; i = i + 1)
            free_count = free_count + {2'd0, engine_free[i]};
    end

    // ------------------------------------------------------------------------
    // Items that the sequencer will not hold
    // ------------------------------------------------------------------------

    reg  [7:0]   not_held;
    reg  [7:0]   awaited;
    reg  [2:0]   session;
    reg  [1:0]   state;
    reg  [2:0]   slot;
    reg  [3:0]   picture;
    reg  [3:0]   distance;
    reg          same;
    reg          older;

    always @(*) begin : hold_prediction
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            session  = src_session[3*i +: 3];
            state    = awaited_state[2*session +: 2];
            slot     = awaited_slot[3*session +: 3];
            picture  = awaited_picture[4*session +: 4];
            distance = cached_picture[i] - picture;
            same     = (distance == 4'd0);
            older    = (distance >= 4'd9);
            not_held[i] = ~src_active[i] | cached_dropped[i] | older | (state == AWAIT_IRAP) |
                          ((state == AWAIT_PH) & (same | ((src_slot[3*i +: 3] == 3'd0) & cached_header[i]))) |
                          ((state == AWAIT_SLOT) & same & (src_slot[3*i +: 3] <= slot));
            awaited[i]  = src_active[i] & (src_slot[3*i +: 3] == ((state == AWAIT_SLOT) ? slot : 3'd0));
        end
    end

    // ------------------------------------------------------------------------
    // Oldest eligible source, awaited sources first
    // ------------------------------------------------------------------------

    // The prediction is registered, because the sequencer state comes from
    // the far end of the band. A head filled in this cycle reads as held
    // until its own prediction is ready.
    reg  [7:0]   not_held_q;
    reg  [7:0]   awaited_q;

    always @(posedge clk) begin
        if (rst) begin
            not_held_q <= 8'd0;
            awaited_q  <= 8'd0;
        end else begin
            not_held_q <= not_held & cached;
            awaited_q  <= awaited;
        end
    end

    wire [7:0]   eligible  = waiting & cached & ~source_busy &
                             ((free_count >= 3'd2) ? 8'hFF : ((free_count == 3'd1) ? not_held_q : 8'h00));

    // A source that a session waits on goes first, so that the parameter
    // sets and the picture header in front of its slice are parsed before
    // the other sources' queues.
    wire [7:0]   preferred = eligible & awaited_q;
    wire [7:0]   candidate = (preferred != 8'd0) ? preferred : eligible;

    reg  [5:0]   head_stamp [0:7];
    reg  [5:0]   round_stamp [0:7];
    reg  [2:0]   round_index [0:7];
    reg  [7:0]   round_valid;
    reg  [5:0]   stamp_difference;
    reg          take_left;

    always @(*) begin : oldest_search
        integer i;
        integer k;
        integer width;

        for (i = 0; i < 8; i = i + 1) begin
            head_stamp[i]  = head_stamps[6*i +: 6];
            round_stamp[i] = head_stamp[i];
            round_index[i] = i[2:0];
            round_valid[i] = candidate[i];
        end
        for (width = 4; width >= 1; width = width / 2) begin
            for (k = 0; k < width; k = k + 1) begin
                stamp_difference = round_stamp[2*k + 1] - round_stamp[2*k];
                take_left        = round_valid[2*k] & (~round_valid[2*k + 1] | (stamp_difference < 6'd32));
                round_stamp[k]   = take_left ? round_stamp[2*k] : round_stamp[2*k + 1];
                round_index[k]   = take_left ? round_index[2*k] : round_index[2*k + 1];
                round_valid[k]   = round_valid[2*k] | round_valid[2*k + 1];
            end
        end
    end

    wire         assign_candidate = round_valid[0];
    wire [2:0]   assign_choice    = round_index[0];

    // The choice is registered and read from the queue in the next cycle.
    // Only this unit's own reads make a source busy or an engine taken, so
    // the choice still holds when it is issued.
    reg          pick_valid;
    reg  [2:0]   pick_source;
    reg  [2:0]   pick_engine;

    always @(posedge clk) begin
        if (rst)
            pick_valid <= 1'b0;
        else if (!pick_valid)
            pick_valid <= assign_candidate;
        else if (dispatch_grant)
            pick_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!pick_valid) begin
            pick_source <= assign_choice;
            pick_engine <= free_engine;
        end
    end

    // ------------------------------------------------------------------------
    // Cache fill candidate
    // ------------------------------------------------------------------------

    reg          fill_candidate;
    reg  [2:0]   fill_choice;

    always @(*) begin : fill_search
        integer i;

        fill_candidate = 1'b0;
        fill_choice    = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (waiting[i] && !cached[i] && !(read_pending && !read_assign && read_source == i[2:0])) begin
                fill_candidate = 1'b1;
                fill_choice    = i[2:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Dispatcher read
    // ------------------------------------------------------------------------

    wire [2:0]   request_source = pick_valid ? pick_source : fill_choice;

    assign dispatch_req  = pick_valid | fill_candidate;
    assign dispatch_addr = {request_source, head_entries[ENTRY_BITS*request_source +: ENTRY_BITS]};

    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= dispatch_grant;
    end

    always @(posedge clk) begin
        if (dispatch_grant) begin
            read_assign <= pick_valid;
            read_source <= request_source;
            read_engine <= pick_engine;
        end
    end

    // ------------------------------------------------------------------------
    // Assignment
    // ------------------------------------------------------------------------

    wire         assign_now = read_pending & read_assign;

    // Types that the engine always reports as dropped, and descriptor errors
    wire [4:0]   fill_type    = queue_rd_data[13:9];
    wire         fill_dropped = queue_rd_data[0] | (fill_type == NUT_VPS) | (fill_type == NUT_SPS) |
                                (fill_type == NUT_PPS) | (fill_type == NUT_SUFFIX_APS);

    genvar engine;
    generate
        for (engine = 0; engine < E; engine = engine + 1) begin : g_assign
            assign assign_valid[engine] = assign_now & (read_engine == engine);
        end
    endgenerate

    assign assign_source     = read_source;
    assign assign_entry      = head_entries[ENTRY_BITS*read_source +: ENTRY_BITS];
    assign assign_descriptor = queue_rd_data;

    // ------------------------------------------------------------------------
    // Configuration hold
    // ------------------------------------------------------------------------

    // At most 32 descriptors are in use, so the count of assigned NAL units
    // not yet retired fits six bits.
    always @(posedge clk) begin
        if (rst) begin
            nal_assigned  <= 6'd0;
            dispatch_idle <= 1'b0;
        end else begin
            if (assign_now)
                nal_assigned <= nal_assigned + 6'd1;
            dispatch_idle <= ~pick_valid & ~read_pending & ~fill_candidate & ~publish_found & ~queue_wr_req;
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : queue_state
        integer i;

        if (rst) begin
            cached <= 8'd0;
            for (i = 0; i < 8; i = i + 1)
                head[i] <= {C{1'b0}};
            for (i = 0; i < E; i = i + 1)
                engine_state[i] <= ENGINE_FREE;
        end else begin
            if (snoop)
                cached[snoop_source] <= 1'b1;
            if (read_pending & ~read_assign)
                cached[read_source] <= 1'b1;
            if (assign_now) begin
                cached[read_source] <= 1'b0;
                head[read_source]   <= head[read_source] + {{ENTRY_BITS{1'b0}}, 1'b1};
            end

            for (i = 0; i < E; i = i + 1) begin
                case (engine_state[i])
                    ENGINE_FREE:
                        if (dispatch_grant && pick_valid && pick_engine == i[2:0])
                            engine_state[i] <= ENGINE_RESERVED;
                    ENGINE_RESERVED:
                        engine_state[i] <= ENGINE_BUSY;
                    default:
                        if (engine_idle[i])
                            engine_state[i] <= ENGINE_FREE;
                endcase
            end
        end
    end

    wire [4:0]   snoop_type    = queue_wr_data[13:9];
    wire         snoop_dropped = queue_wr_data[0] | (snoop_type == NUT_VPS) | (snoop_type == NUT_SPS) |
                                 (snoop_type == NUT_PPS) | (snoop_type == NUT_SUFFIX_APS);

    always @(posedge clk) begin : cache_fill
        integer i;

        if (snoop) begin
            cached_dropped[snoop_source] <= snoop_dropped;
            cached_header[snoop_source]  <= (snoop_type == NUT_PH);
            cached_picture[snoop_source] <= queue_wr_data[5:2];
        end
        if (read_pending & ~read_assign) begin
            cached_dropped[read_source] <= fill_dropped;
            cached_header[read_source]  <= (fill_type == NUT_PH);
            cached_picture[read_source] <= queue_rd_data[5:2];
        end
        for (i = 0; i < E; i = i + 1) begin
            if (dispatch_grant && pick_valid && pick_engine == i[2:0])
                engine_source[i] <= pick_source;
        end
    end

endmodule

`default_nettype wire
