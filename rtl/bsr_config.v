// ============================================================================
// bsr_config.v
// Configuration commands, registers, map, counters and responses
// ============================================================================

`default_nettype none

module bsr_config #(
    parameter NUM_ENGINES = 4
) (
    input  wire                       clk,
    input  wire                       rst,

    input  wire                       cfg_cmd_valid,
    input  wire [127:0]               cfg_cmd_data,
    input  wire                       cfg_cmd_malformed,
    output wire                       cfg_cmd_ready,
    output wire                       hold,
    input  wire [15:0]                nal_accepted,
    input  wire [15:0]                nal_retired,
    input  wire [5:0]                 nal_assigned,
    input  wire [NUM_ENGINES-1:0]     item_waiting,
    input  wire                       dispatch_idle,

    output reg  [31:0]                pass_types,
    output reg  [19:0]                watchdog_limit,
    output wire [23:0]                src_alf_base,
    output wire [31:0]                src_alf_count,
    output wire [23:0]                src_session,
    output wire [23:0]                src_slot,
    output wire [7:0]                 src_active,
    output wire [7:0]                 ses_enable,
    output wire [23:0]                ses_slot_count_m1,
    output wire [47:0]                ses_pps_id,
    output wire [31:0]                ses_subpic_len_m1,
    output wire [71:0]                ses_vps_bytes,
    output wire [71:0]                ses_sps_bytes,
    output wire [71:0]                ses_pps_bytes,

    input  wire [7:0]                 src_error,
    input  wire [31:0]                src_picture,
    input  wire [15:0]                awaited_state,
    input  wire [23:0]                awaited_slot,
    input  wire [31:0]                awaited_picture,

    input  wire [NUM_ENGINES-1:0]     map_rd_req,
    input  wire [6*NUM_ENGINES-1:0]   map_rd_addr,
    output reg  [NUM_ENGINES-1:0]     map_rd_grant,
    output wire [27:0]                map_rd_data,

    output wire                       tpl_wr_req,
    output wire [5:0]                 tpl_wr_addr,
    output wire [255:0]               tpl_wr_data,
    input  wire                       tpl_wr_grant,
    output wire                       tpl_rd_req,
    output wire [5:0]                 tpl_rd_addr,
    input  wire                       tpl_rd_grant,
    input  wire [255:0]               tpl_rd_data,

    output reg                        rb_valid,
    output reg  [127:0]               rb_data,
    input  wire                       rb_ready,

    input  wire [12:0]                event_ingress,
    input  wire [12:0]                event_sequencer,
    input  wire [12:0]                event_mover
);

    localparam        E              = NUM_ENGINES;
    localparam [31:0] ENGINE_COUNT   = NUM_ENGINES;
    localparam [31:0] LAST_INDEX     = NUM_ENGINES - 1;
    localparam [2:0]  LAST_ENGINE    = LAST_INDEX[2:0];

    localparam [3:0]  OP_NOOP        = 4'd0;
    localparam [3:0]  OP_REG_WRITE   = 4'd1;
    localparam [3:0]  OP_REG_READ    = 4'd2;
    localparam [3:0]  OP_MAP_WRITE   = 4'd3;
    localparam [3:0]  OP_MAP_READ    = 4'd4;
    localparam [3:0]  OP_TPL_WRITE   = 4'd5;
    localparam [3:0]  OP_TPL_READ    = 4'd6;

    localparam [31:0] BLOCK_ID       = 32'h42535201;
    localparam [19:0] WATCHDOG_RESET = 20'h10000;
    localparam        COUNTERS       = 13;

    // ========================================================================
    // Command register
    // ========================================================================

    reg          command_valid;
    reg  [3:0]   command_opcode;
    reg  [7:0]   command_tag;
    reg  [15:0]  command_address;
    reg  [63:0]  command_data;
    reg          command_malformed;
    reg          command_reading;

    wire         command_done;

    assign cfg_cmd_ready = ~command_valid;

    always @(posedge clk) begin
        if (rst)
            command_valid <= 1'b0;
        else if (cfg_cmd_valid & ~command_valid)
            command_valid <= 1'b1;
        else if (command_done)
            command_valid <= 1'b0;
    end

    // Reserved fields are folded into the malformed flag at capture
    always @(posedge clk) begin
        if (cfg_cmd_valid & ~command_valid) begin
            command_opcode    <= cfg_cmd_data[3:0];
            command_tag       <= cfg_cmd_data[15:8];
            command_address   <= cfg_cmd_data[31:16];
            command_data      <= cfg_cmd_data[127:64];
            command_malformed <= cfg_cmd_malformed | (cfg_cmd_data[7:4] != 4'd0) |
                                 (cfg_cmd_data[63:32] != 32'd0) | (cfg_cmd_data[3:0] > OP_TPL_READ);
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [2:0]   address_index    = command_address[2:0];
    wire [2:0]   address_session  = command_address[6:4];

    wire         address_id       = (command_address == 16'h0000);
    wire         address_pass     = (command_address == 16'h0001);
    wire         address_watchdog = (command_address == 16'h0002);
    wire         address_src_cfg  = (command_address[15:3] == 13'h0020);
    wire         address_src_stat = (command_address[15:3] == 13'h0030);
    wire         address_session_block = (command_address[15:7] == 9'h004) & (command_address[3:2] == 2'd0);
    wire         address_ses_cfg  = address_session_block & (command_address[1:0] == 2'd0);
    wire         address_ses_tpl  = address_session_block & (command_address[1:0] == 2'd1);
    wire         address_ses_stat = address_session_block & (command_address[1:0] == 2'd2);
    wire         address_counter  = (command_address[15:4] == 12'h030) & (command_address[3:0] < COUNTERS);
    wire         address_map      = (command_address[15:6] == 10'd0);
    wire         address_template = (command_address[15:8] == 8'd0);

    wire         register_readable = address_id | address_pass | address_watchdog | address_src_cfg |
                                     address_src_stat | address_ses_cfg | address_ses_tpl |
                                     address_ses_stat | address_counter;
    wire         register_writable = address_pass | address_watchdog | address_src_cfg |
                                     address_ses_cfg | address_ses_tpl | address_counter;

    wire         op_reg_write = (command_opcode == OP_REG_WRITE);
    wire         op_reg_read  = (command_opcode == OP_REG_READ);
    wire         op_map_write = (command_opcode == OP_MAP_WRITE);
    wire         op_map_read  = (command_opcode == OP_MAP_READ);
    wire         op_tpl_write = (command_opcode == OP_TPL_WRITE);
    wire         op_tpl_read  = (command_opcode == OP_TPL_READ);
    wire         op_read      = op_reg_read | op_map_read | op_tpl_read;

    wire         address_known = (op_reg_write & register_writable) | (op_reg_read & register_readable) |
                                 ((op_map_write | op_map_read) & address_map) |
                                 ((op_tpl_write | op_tpl_read) & address_template) |
                                 (command_opcode == OP_NOOP);

    wire         command_ignored = command_malformed | ~address_known;
    wire         command_responds = ~command_malformed & op_read;
    wire         command_status  = ~address_known;

    // ------------------------------------------------------------------------
    // Hold rule
    // ------------------------------------------------------------------------

    wire         command_held = ~command_ignored &
                                ((op_reg_write & (address_src_cfg | address_ses_cfg | address_ses_tpl)) |
                                 op_map_write | op_tpl_write);

    // Registered, because both counts come from other units. Ingress starts
    // no NAL unit while a command is held, so a drained state seen one cycle
    // late is still drained.
    reg          traffic_drained;

    always @(posedge clk) begin
        if (rst)
            traffic_drained <= 1'b1;
        else
            traffic_drained <= (nal_accepted == nal_retired);
    end

    assign hold = command_valid & command_held;

    // A held write also goes ahead once every NAL unit left in the block
    // waits for one behind the write. Each NAL unit that an engine holds is
    // then an item held for a later slot, and the dispatcher can place none
    // of the others. The state must last PARKED_CYCLES cycles, longer than a
    // freed engine takes to clear the dispatcher's registered idle flag.
    localparam [3:0] PARKED_CYCLES = 4'd8;

    reg  [2:0]   waiting_count;
    reg  [3:0]   parked_run;

    always @(*) begin : waiting_sum
        integer i;

        waiting_count = 3'd0;
        for (i = 0; i < E; i = i + 1)
            waiting_count = waiting_count + {2'd0, item_waiting[i]};
    end

    wire [5:0]   taken_outstanding = nal_assigned - nal_retired[5:0];
    wire         parked_now        = hold & dispatch_idle & (taken_outstanding == {3'd0, waiting_count});
    wire         traffic_parked    = (parked_run == PARKED_CYCLES);

    always @(posedge clk) begin
        if (rst | ~parked_now | command_done)
            parked_run <= 4'd0;
        else if (~traffic_parked)
            parked_run <= parked_run + 4'd1;
    end

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------

    wire         response_free = ~rb_valid;
    wire         command_ready = command_valid & ~command_reading &
                                 (~command_held | traffic_drained | traffic_parked) &
                                 (~command_responds | response_free);

    wire         map_command  = ~command_ignored & (op_map_write | op_map_read);
    wire         tpl_commit   = ~command_ignored & op_tpl_write & (command_address[1:0] == 2'd3);
    wire         tpl_fetch    = ~command_ignored & op_tpl_read;

    wire         config_map_grant;

    assign tpl_wr_req  = command_ready & tpl_commit;
    assign tpl_wr_addr = command_address[7:2];
    assign tpl_rd_req  = command_ready & tpl_fetch;
    assign tpl_rd_addr = command_address[7:2];

    // A map or template read finishes in the cycle after its grant, when the
    // macro output is valid.
    wire         read_issued = (command_ready & map_command & op_map_read & config_map_grant) |
                               (tpl_rd_req & tpl_rd_grant);
    wire         write_made  = command_ready & (map_command & op_map_write ? config_map_grant :
                                                tpl_commit ? tpl_wr_grant : ~(map_command | tpl_fetch));

    assign command_done = command_reading | write_made;

    always @(posedge clk) begin
        if (rst)
            command_reading <= 1'b0;
        else
            command_reading <= read_issued;
    end

    wire         execute     = command_ready & ~command_ignored & ~(map_command | tpl_commit | tpl_fetch);
    wire         reg_write   = execute & op_reg_write;
    wire         map_write   = command_ready & op_map_write & map_command & config_map_grant;
    wire         tpl_stage   = execute & op_tpl_write;
    wire         own_event   = command_ready & command_ignored;

    // ========================================================================
    // Map macro, engines round robin first, configuration last
    // ========================================================================

    reg  [2:0]   map_turn;
    reg  [2:0]   map_winner;
    reg          map_found;
    reg  [5:0]   map_engine_addr;

    always @(*) begin : map_arbiter
        integer i;

        map_found  = 1'b0;
        map_winner = 3'd0;
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (map_rd_req[i]) begin
                map_found  = 1'b1;
                map_winner = i[2:0];
            end
        end
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (map_rd_req[i] && i[2:0] >= map_turn)
                map_winner = i[2:0];
        end

        map_rd_grant    = {E{1'b0}};
        map_engine_addr = 6'd0;
        for (i = 0; i < E; i = i + 1) begin
            if (map_found && map_winner == i[2:0]) begin
                map_rd_grant[i] = 1'b1;
                map_engine_addr = map_rd_addr[6*i +: 6];
            end
        end
    end

    wire         config_map_req = command_ready & map_command;

    assign config_map_grant = config_map_req & ~map_found;

    always @(posedge clk) begin
        if (rst)
            map_turn <= 3'd0;
        else if (map_found)
            map_turn <= (map_winner == LAST_ENGINE) ? 3'd0 : map_winner + 3'd1;
    end

    bsr_sram_64x28 u_map (
        .clk   (clk),
        .ce    (map_found | config_map_grant),
        .we    (map_write),
        .addr  (map_found ? map_engine_addr : command_address[5:0]),
        .wdata (command_data[27:0]),
        .rdata (map_rd_data)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    reg  [6:0]   source_config [0:7];
    reg  [13:0]  session_config [0:7];
    reg  [26:0]  session_template [0:7];
    reg  [2:0]   source_session [0:7];
    reg  [2:0]   source_slot [0:7];
    reg  [7:0]   source_placed;
    reg  [191:0] template_staging;

    wire         map_entry_valid  = command_data[27];
    wire [2:0]   map_entry_source = command_data[26:24];

    always @(posedge clk) begin : register_write
        integer i;

        if (rst) begin
            pass_types     <= 32'd0;
            watchdog_limit <= WATCHDOG_RESET;
            source_placed  <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                source_config[i]    <= 7'd0;
                session_config[i]   <= 14'd0;
                session_template[i] <= 27'd0;
                source_session[i]   <= 3'd0;
                source_slot[i]      <= 3'd0;
            end
        end else begin
            if (reg_write) begin
                if (address_pass)
                    pass_types <= command_data[31:0];
                if (address_watchdog)
                    watchdog_limit <= command_data[19:0];
                if (address_src_cfg)
                    source_config[address_index] <= command_data[6:0];
                if (address_ses_cfg)
                    session_config[address_session] <= command_data[13:0];
                if (address_ses_tpl)
                    session_template[address_session] <= command_data[26:0];
            end

            // A map write takes the slot from whichever source held it, then
            // a valid entry gives it to the entry's source.
            if (map_write) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (source_placed[i] && {source_session[i], source_slot[i]} == command_address[5:0])
                        source_placed[i] <= 1'b0;
                end
                if (map_entry_valid) begin
                    source_placed[map_entry_source]  <= 1'b1;
                    source_session[map_entry_source] <= command_address[5:3];
                    source_slot[map_entry_source]    <= command_address[2:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (tpl_stage) begin
            case (command_address[1:0])
                2'd0:    template_staging[63:0]    <= command_data;
                2'd1:    template_staging[127:64]  <= command_data;
                default: template_staging[191:128] <= command_data;
            endcase
        end
    end

    assign tpl_wr_data = {command_data, template_staging};

    // ------------------------------------------------------------------------
    // Register vectors
    // ------------------------------------------------------------------------

    genvar unit;
    generate
        for (unit = 0; unit < 8; unit = unit + 1) begin : g_vector
            assign src_alf_base[3*unit +: 3]      = source_config[unit][2:0];
            assign src_alf_count[4*unit +: 4]     = source_config[unit][6:3];
            assign src_session[3*unit +: 3]       = source_session[unit];
            assign src_slot[3*unit +: 3]          = source_slot[unit];
            assign src_active[unit]               = source_placed[unit] & session_config[source_session[unit]][0];
            assign ses_enable[unit]               = session_config[unit][0];
            assign ses_slot_count_m1[3*unit +: 3] = session_config[unit][3:1];
            assign ses_pps_id[6*unit +: 6]        = session_config[unit][9:4];
            assign ses_subpic_len_m1[4*unit +: 4] = session_config[unit][13:10];
            assign ses_vps_bytes[9*unit +: 9]     = session_template[unit][8:0];
            assign ses_sps_bytes[9*unit +: 9]     = session_template[unit][17:9];
            assign ses_pps_bytes[9*unit +: 9]     = session_template[unit][26:18];
        end
    endgenerate

    // ========================================================================
    // Counters
    // ========================================================================

    reg  [31:0]  counter [0:COUNTERS-1];
    reg  [2:0]   increment [0:COUNTERS-1];
    reg  [2:0]   increment_q [0:COUNTERS-1];
    reg  [31:0]  counter_next [0:COUNTERS-1];
    reg  [32:0]  counter_sum;

    wire         counter_clear = reg_write & address_counter;

    always @(*) begin : event_sum
        integer i;

        for (i = 0; i < COUNTERS; i = i + 1) begin
            increment[i] = {2'd0, event_ingress[i]} + {2'd0, event_sequencer[i]} + {2'd0, event_mover[i]};
            if (i == 1)
                increment[i] = increment[i] + {2'd0, own_event};
        end
    end

    // Events are counted one cycle late, from a register, so that the pulses
    // of the other units do not reach the counters' carry chains.
    always @(posedge clk) begin : event_register
        integer i;

        for (i = 0; i < COUNTERS; i = i + 1) begin
            if (rst)
                increment_q[i] <= 3'd0;
            else
                increment_q[i] <= increment[i];
        end
    end

    // An event that is pending at the clearing write is kept
    always @(*) begin : counter_next_value
        integer i;

        for (i = 0; i < COUNTERS; i = i + 1) begin
            counter_sum = {1'b0, counter[i]} + {30'd0, increment_q[i]};
            if (counter_clear && command_address[3:0] == i[3:0])
                counter_next[i] = {29'd0, increment_q[i]};
            else if (counter_sum[32])
                counter_next[i] = 32'hFFFFFFFF;
            else
                counter_next[i] = counter_sum[31:0];
        end
    end

    always @(posedge clk) begin : counter_update
        integer i;

        for (i = 0; i < COUNTERS; i = i + 1) begin
            if (rst)
                counter[i] <= 32'd0;
            else
                counter[i] <= counter_next[i];
        end
    end

    // ========================================================================
    // Responses
    // ========================================================================

    reg  [63:0]  register_value;

    always @(*) begin
        register_value = 64'd0;
        if (address_id)
            register_value = {28'd0, ENGINE_COUNT[3:0], BLOCK_ID};
        if (address_pass)
            register_value = {32'd0, pass_types};
        if (address_watchdog)
            register_value = {44'd0, watchdog_limit};
        if (address_src_cfg)
            register_value = {57'd0, source_config[address_index]};
        if (address_src_stat)
            register_value = {44'd0, src_picture[4*address_index +: 4], 3'd0, source_placed[address_index],
                              1'b0, source_slot[address_index], 1'b0, source_session[address_index],
                              3'd0, src_error[address_index]};
        if (address_ses_cfg)
            register_value = {50'd0, session_config[address_session]};
        if (address_ses_tpl)
            register_value = {37'd0, session_template[address_session]};
        if (address_ses_stat)
            register_value = {55'd0, awaited_state[2*address_session +: 2] == 2'd0, 1'b0,
                              awaited_slot[3*address_session +: 3], awaited_picture[4*address_session +: 4]};
        if (address_counter)
            register_value = {32'd0, counter[command_address[3:0]]};
    end

    wire [63:0]  template_quarter = tpl_rd_data[64*command_address[1:0] +: 64];
    wire [63:0]  read_value = command_status ? 64'd0 :
                              op_reg_read ? register_value :
                              op_map_read ? {36'd0, map_rd_data} : template_quarter;

    wire         response_load = (command_ready & op_read & ~command_malformed &
                                  (command_status | op_reg_read)) | command_reading;

    always @(posedge clk) begin
        if (rst)
            rb_valid <= 1'b0;
        else if (response_load)
            rb_valid <= 1'b1;
        else if (rb_ready)
            rb_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (response_load)
            rb_data <= {read_value, 32'd0, command_address, command_tag, 3'd0, command_status, command_opcode};
    end

endmodule

`default_nettype wire
