// ============================================================================
// bsr_mover.v
// Payload mover, rotator and emulation-prevention insertion
// ============================================================================

module bsr_mover #(
    parameter NUM_ENGINES        = 4,
    parameter POOLED_BANKS       = 0,
    parameter COMMAND_QUEUE      = 0,
    parameter ENTRY_BITS         = 2,
    parameter SHARED_DESCRIPTORS = 0
) (
    input                            clk,
    input                            rst,
    input                            egress_reset,

    // Sequencer commands
    input                            command_valid,
    output                           command_ready,
    input      [1:0]                 command_kind,
    input      [3:0]                 command_tid,
    input      [2:0]                 command_engine,
    input      [2:0]                 command_source,
    input      [ENTRY_BITS-1:0]      command_entry,
    input      [45:0]                command_descriptor,
    input      [6:0]                 command_header_bytes,
    input      [6:0]                 command_payload_offset,
    input      [16:0]                command_template,
    input      [127:0]               command_readback,
    output     [NUM_ENGINES-1:0]     header_done,

    // Engine header buffers
    output     [2*NUM_ENGINES-1:0]   header_line_select,
    input      [128*NUM_ENGINES-1:0] header_line_data,
    input      [512*NUM_ENGINES-1:0] header_buffer_data,

    // Payload buffers
    output                           move_rd_req,
    output     [2:0]                 move_rd_source,
    output     [7:0]                 move_rd_line,
    output     [2:0]                 move_rd_pair,
    input                            move_rd_grant,
    input      [127:0]               move_rd_data,

    // Ingress progress
    input                            wr_req,
    input      [2:0]                 wr_source,
    input      [7:0]                 wr_line,
    input      [71:0]                wr_pointer,
    input      [7:0]                 nal_open,
    input      [8*ENTRY_BITS-1:0]    nal_open_entry,

    // Descriptor queue
    output reg                       queue_rd_req,
    output reg [ENTRY_BITS+2:0]      queue_rd_addr,
    input      [45:0]                queue_rd_data,
    input      [8*ENTRY_BITS+7:0]    queue_head,
    input      [32*ENTRY_BITS-1:0]    queue_link,

    // Releases
    output     [71:0]                free_pointer,
    output     [23:0]                queue_retire,
    output     [15:0]                nal_retired,

    // Template store port of configuration
    input                            tpl_wr_req,
    input      [5:0]                 tpl_wr_addr,
    input      [255:0]               tpl_wr_data,
    output                           tpl_wr_grant,
    input                            tpl_rd_req,
    input      [5:0]                 tpl_rd_addr,
    output                           tpl_rd_grant,
    output     [255:0]               tpl_rd_data,

    // Egress FIFO
    output                           fifo_wr_valid,
    output     [149:0]               fifo_wr_data,
    input                            fifo_full,

    output     [12:0]                event_mover
);

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    wire         hold;
    wire         flush = rst | egress_reset;

    wire         discard_valid;
    wire [2:0]   discard_source;
    wire [ENTRY_BITS-1:0] discard_entry;
    wire [71:0]  head_start;
    wire         move_release_valid;
    wire [2:0]   move_release_source;
    wire [8:0]   move_release_pointer;
    wire         move_retire_valid;
    wire [2:0]   move_retire_source;
    wire [8:0]   move_retire_pointer;
    wire         move_queue_req;
    wire [ENTRY_BITS+2:0] move_queue_addr;
    wire         discard_queue_req;
    wire [ENTRY_BITS+2:0] discard_queue_addr;

    wire         template_read;
    wire [5:0]   template_addr;
    wire [255:0] template_data;

    wire         read_take;
    wire [127:0] read_data;
    wire [3:0]   read_start;
    wire [4:0]   read_count;
    wire         read_first;
    wire         read_prefix;
    wire         read_last;
    wire         read_abort;
    wire         read_raw;
    wire [3:0]   read_tid;
    wire [15:0]  read_nal_header;

    wire         chunk_valid;
    wire [127:0] chunk_data;
    wire [4:0]   chunk_count;
    wire         chunk_first;
    wire         chunk_last;
    wire         chunk_abort;
    wire         chunk_raw;
    wire [3:0]   chunk_tid;

    wire         mark_valid;
    wire [127:0] mark_data;
    wire [15:0]  mark_insert;
    wire [4:0]   mark_count;
    wire         mark_final;
    wire         mark_last;
    wire         mark_abort;
    wire [3:0]   mark_tid;

    wire         lane_valid;
    wire [199:0] lane_data;
    wire [4:0]   lane_count;
    wire         lane_last;
    wire         lane_abort;
    wire [3:0]   lane_tid;

    wire         emitted;

    assign event_mover = {emitted, 12'd0};

    // ------------------------------------------------------------------------
    // Descriptor queue reads
    // ------------------------------------------------------------------------

    reg queue_tag;
    reg queue_return;
    reg queue_return_tag;

    always @(posedge clk) begin
        if (rst) begin
            queue_rd_req <= 1'b0;
            queue_return <= 1'b0;
        end else begin
            queue_rd_req <= move_queue_req | discard_queue_req;
            queue_return <= queue_rd_req;
        end
    end

    always @(posedge clk) begin
        queue_rd_addr    <= move_queue_req ? move_queue_addr : discard_queue_addr;
        queue_tag        <= !move_queue_req;
        queue_return_tag <= queue_tag;
    end

    // ------------------------------------------------------------------------
    // Template store
    // ------------------------------------------------------------------------

    assign tpl_wr_grant = tpl_wr_req && !template_read;
    assign tpl_rd_grant = tpl_rd_req && !template_read && !tpl_wr_req;
    assign tpl_rd_data  = template_data;

    bsr_sram_64x256 u_templates (
        .clk   (clk),
        .ce    (template_read | tpl_wr_grant | tpl_rd_grant),
        .we    (tpl_wr_grant),
        .addr  (template_read ? template_addr : (tpl_wr_grant ? tpl_wr_addr : tpl_rd_addr)),
        .wdata (tpl_wr_data),
        .rdata (template_data)
    );

    // ------------------------------------------------------------------------
    // Releases and discards
    // ------------------------------------------------------------------------

    bsr_mover_release #(
        .ENTRY_BITS         (ENTRY_BITS),
        .SHARED_DESCRIPTORS (SHARED_DESCRIPTORS)
    ) u_release (
        .clk                  (clk),
        .rst                  (rst),
        .wr_pointer           (wr_pointer),
        .nal_open             (nal_open),
        .nal_open_entry       (nal_open_entry),
        .discard_valid        (discard_valid),
        .discard_source       (discard_source),
        .discard_entry        (discard_entry),
        .move_release_valid   (move_release_valid),
        .move_release_source  (move_release_source),
        .move_release_pointer (move_release_pointer),
        .move_retire_valid    (move_retire_valid),
        .move_retire_source   (move_retire_source),
        .move_retire_pointer  (move_retire_pointer),
        .discard_queue_req    (discard_queue_req),
        .discard_queue_addr   (discard_queue_addr),
        .discard_queue_grant  (!move_queue_req),
        .discard_queue_return (queue_return & queue_return_tag),
        .queue_rd_data        (queue_rd_data),
        .queue_head           (queue_head),
        .free_pointer         (free_pointer),
        .head_start           (head_start),
        .queue_retire         (queue_retire),
        .nal_retired          (nal_retired)
    );

    // ------------------------------------------------------------------------
    // P0 and P1, command intake, read issue and read register
    // ------------------------------------------------------------------------

    bsr_mover_issue #(
        .NUM_ENGINES        (NUM_ENGINES),
        .POOLED_BANKS       (POOLED_BANKS),
        .COMMAND_QUEUE      (COMMAND_QUEUE),
        .ENTRY_BITS         (ENTRY_BITS),
        .SHARED_DESCRIPTORS (SHARED_DESCRIPTORS)
    ) u_issue (
        .clk                    (clk),
        .rst                    (rst),
        .egress_reset           (egress_reset),
        .hold                   (hold),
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
        .discard_valid          (discard_valid),
        .discard_source         (discard_source),
        .discard_entry          (discard_entry),
        .header_done            (header_done),
        .header_line_select     (header_line_select),
        .header_line_data       (header_line_data),
        .header_buffer_data     (header_buffer_data),
        .move_rd_req            (move_rd_req),
        .move_rd_source         (move_rd_source),
        .move_rd_line           (move_rd_line),
        .move_rd_pair           (move_rd_pair),
        .move_rd_grant          (move_rd_grant),
        .move_rd_data           (move_rd_data),
        .wr_req                 (wr_req),
        .wr_source              (wr_source),
        .wr_line                (wr_line),
        .wr_pointer             (wr_pointer),
        .nal_open               (nal_open),
        .nal_open_entry         (nal_open_entry),
        .head_start             (head_start),
        .queue_retire           (queue_retire),
        .queue_head             (queue_head),
        .queue_link             (queue_link),
        .move_release_valid     (move_release_valid),
        .move_release_source    (move_release_source),
        .move_release_pointer   (move_release_pointer),
        .move_retire_valid      (move_retire_valid),
        .move_retire_source     (move_retire_source),
        .move_retire_pointer    (move_retire_pointer),
        .move_queue_req         (move_queue_req),
        .move_queue_addr        (move_queue_addr),
        .move_queue_return      (queue_return & !queue_return_tag),
        .queue_rd_data          (queue_rd_data),
        .template_read          (template_read),
        .template_addr          (template_addr),
        .template_data          (template_data),
        .read_take              (read_take),
        .read_data              (read_data),
        .read_start             (read_start),
        .read_count             (read_count),
        .read_first             (read_first),
        .read_prefix            (read_prefix),
        .read_last              (read_last),
        .read_abort             (read_abort),
        .read_raw               (read_raw),
        .read_tid               (read_tid),
        .read_nal_header        (read_nal_header)
    );

    // ------------------------------------------------------------------------
    // P2 to P5
    // ------------------------------------------------------------------------

    bsr_mover_align u_align (
        .clk           (clk),
        .rst           (flush),
        .hold          (hold),
        .in_valid      (read_take),
        .in_data       (read_data),
        .in_start      (read_start),
        .in_count      (read_count),
        .in_first      (read_first),
        .in_prefix     (read_prefix),
        .in_last       (read_last),
        .in_abort      (read_abort),
        .in_raw        (read_raw),
        .in_tid        (read_tid),
        .in_nal_header (read_nal_header),
        .chunk_valid   (chunk_valid),
        .chunk_data    (chunk_data),
        .chunk_count   (chunk_count),
        .chunk_first   (chunk_first),
        .chunk_last    (chunk_last),
        .chunk_abort   (chunk_abort),
        .chunk_raw     (chunk_raw),
        .chunk_tid     (chunk_tid)
    );

    bsr_mover_detect u_detect (
        .clk         (clk),
        .rst         (flush),
        .hold        (hold),
        .chunk_valid (chunk_valid),
        .chunk_data  (chunk_data),
        .chunk_count (chunk_count),
        .chunk_first (chunk_first),
        .chunk_last  (chunk_last),
        .chunk_abort (chunk_abort),
        .chunk_raw   (chunk_raw),
        .chunk_tid   (chunk_tid),
        .mark_valid  (mark_valid),
        .mark_data   (mark_data),
        .mark_insert (mark_insert),
        .mark_count  (mark_count),
        .mark_final  (mark_final),
        .mark_last   (mark_last),
        .mark_abort  (mark_abort),
        .mark_tid    (mark_tid)
    );

    bsr_mover_insert u_insert (
        .clk         (clk),
        .rst         (flush),
        .hold        (hold),
        .mark_valid  (mark_valid),
        .mark_data   (mark_data),
        .mark_insert (mark_insert),
        .mark_count  (mark_count),
        .mark_final  (mark_final),
        .mark_last   (mark_last),
        .mark_abort  (mark_abort),
        .mark_tid    (mark_tid),
        .lane_valid  (lane_valid),
        .lane_data   (lane_data),
        .lane_count  (lane_count),
        .lane_last   (lane_last),
        .lane_abort  (lane_abort),
        .lane_tid    (lane_tid)
    );

    bsr_mover_packer u_packer (
        .clk           (clk),
        .rst           (flush),
        .lane_valid    (lane_valid),
        .lane_data     (lane_data),
        .lane_count    (lane_count),
        .lane_last     (lane_last),
        .lane_abort    (lane_abort),
        .lane_tid      (lane_tid),
        .hold          (hold),
        .fifo_wr_valid (fifo_wr_valid),
        .fifo_wr_data  (fifo_wr_data),
        .fifo_full     (fifo_full),
        .emitted       (emitted)
    );

endmodule
