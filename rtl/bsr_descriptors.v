// ============================================================================
// bsr_descriptors.v
// Shared descriptor entries: free pool and source lists
// ============================================================================

`default_nettype none

module bsr_descriptors (
    input  wire         clk,
    input  wire         rst,

    output reg          pool_valid,
    output reg  [4:0]   pool_entry,
    input  wire         pool_take,
    input  wire [2:0]   pool_source,

    input  wire         advance,
    input  wire [2:0]   advance_source,
    output wire [39:0]  queue_next,
    output wire [7:0]   queue_next_valid,

    input  wire [23:0]  queue_retire,
    output wire [47:0]  queue_head,
    output wire [159:0] queue_link
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // An entry is free, offered to ingress, or in the list of one source.
    // A list runs from head (oldest not retired) through next (oldest not
    // dispatched) to tail (newest allocated).
    reg  [31:0]  free;
    reg  [4:0]   link [0:31];
    reg  [4:0]   head [0:7];
    reg  [4:0]   next [0:7];
    reg  [4:0]   tail [0:7];
    reg  [7:0]   held;
    reg  [7:0]   undispatched;
    reg  [2:0]   retire_seen [0:7];

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_link
            assign queue_link[5*entry +: 5] = link[entry];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Retires
    // ------------------------------------------------------------------------

    // The mover counts the retires of each source, at most one per cycle, so
    // a count that differs from its copy marks the source's head as retired.
    reg  [7:0]   retire;
    reg  [7:0]   last_left;
    reg  [31:0]  freed;

    always @(*) begin : retire_decode
        integer i;

        freed = 32'd0;
        for (i = 0; i < 8; i = i + 1) begin
            retire[i]    = (queue_retire[3*i +: 3] != retire_seen[i]);
            last_left[i] = (head[i] == tail[i]);
            if (retire[i])
                freed[head[i]] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Offer
    // ------------------------------------------------------------------------

    // The offered entry is out of the free set, so the search reads
    // registers only and the late take just enables the load.
    reg          free_found;
    reg  [4:0]   free_first;

    always @(*) begin : first_free
        integer i;

        free_found = 1'b0;
        free_first = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (free[i]) begin
                free_found = 1'b1;
                free_first = i[4:0];
            end
        end
    end

    wire         offer_load = ~pool_valid | pool_take;

    always @(posedge clk) begin
        if (rst) begin
            free       <= 32'hFFFF_FFFF;
            pool_valid <= 1'b0;
        end else if (offer_load) begin
            free       <= (free & ~(32'd1 << free_first)) | freed;
            pool_valid <= free_found;
        end else begin
            free       <= free | freed;
        end
    end

    always @(posedge clk) begin
        if (offer_load)
            pool_entry <= free_first;
    end

    // ------------------------------------------------------------------------
    // Source lists
    // ------------------------------------------------------------------------

    // A take that meets the retire of the last entry of its source starts a
    // new list, and the freed entry's link is left as it is.
    wire         take_after = held[pool_source] & ~(retire[pool_source] & last_left[pool_source]);

    always @(posedge clk) begin
        if (pool_take & take_after)
            link[tail[pool_source]] <= pool_entry;
    end

    always @(posedge clk) begin : lists
        integer i;

        if (rst) begin
            held         <= 8'd0;
            undispatched <= 8'd0;
            for (i = 0; i < 8; i = i + 1)
                retire_seen[i] <= 3'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                retire_seen[i] <= queue_retire[3*i +: 3];

                if (pool_take && pool_source == i[2:0])
                    held[i] <= 1'b1;
                else if (retire[i] && last_left[i])
                    held[i] <= 1'b0;

                if (pool_take && pool_source == i[2:0])
                    undispatched[i] <= 1'b1;
                else if (advance && advance_source == i[2:0] && next[i] == tail[i])
                    undispatched[i] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin : pointers
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            if (pool_take && pool_source == i[2:0])
                tail[i] <= pool_entry;

            if (pool_take && pool_source == i[2:0] && !(held[i] && !(retire[i] && last_left[i])))
                head[i] <= pool_entry;
            else if (retire[i] && !last_left[i])
                head[i] <= link[head[i]];

            if (advance && advance_source == i[2:0] && next[i] != tail[i])
                next[i] <= link[next[i]];
            else if (pool_take && pool_source == i[2:0] &&
                     (!undispatched[i] || (advance && advance_source == i[2:0])))
                next[i] <= pool_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    genvar source;
    generate
        for (source = 0; source < 8; source = source + 1) begin : g_source
            assign queue_next[5*source +: 5]  = next[source];
            assign queue_head[6*source +: 6]  = {held[source], head[source]};
        end
    endgenerate

    assign queue_next_valid = undispatched;

endmodule

`default_nettype wire
