// ============================================================================
// bsr_config_tb.v
// Unit testbench of the configuration unit
// ============================================================================

`timescale 1ns/1ps

module bsr_config_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam integer E            = 4;
    localparam integer MAX_EXPECTED = 4096;
    localparam integer ERROR_LIMIT  = 10;

    localparam [3:0] OP_NOOP      = 4'd0;
    localparam [3:0] OP_REG_WRITE = 4'd1;
    localparam [3:0] OP_REG_READ  = 4'd2;
    localparam [3:0] OP_MAP_WRITE = 4'd3;
    localparam [3:0] OP_MAP_READ  = 4'd4;
    localparam [3:0] OP_TPL_WRITE = 4'd5;
    localparam [3:0] OP_TPL_READ  = 4'd6;

    localparam integer FAULT_NONE     = 0;
    localparam integer FAULT_KEEP     = 1;
    localparam integer FAULT_RESERVED = 2;
    localparam integer FAULT_HIGH     = 3;

    integer seed;
    integer errors;

    // ========================================================================
    // Block under test
    // ========================================================================

    reg            clk;
    reg            rst;

    reg            cfg_cmd_valid;
    reg  [127:0]   cfg_cmd_data;
    reg            cfg_cmd_malformed;
    wire           cfg_cmd_ready;
    wire           hold;
    reg  [15:0]    nal_accepted;
    reg  [15:0]    nal_retired;
    reg  [5:0]     nal_assigned;
    reg  [E-1:0]   item_waiting;
    reg            dispatch_idle;

    wire [31:0]    pass_types;
    wire [19:0]    watchdog_limit;
    wire [23:0]    src_alf_base;
    wire [31:0]    src_alf_count;
    wire [23:0]    src_session;
    wire [23:0]    src_slot;
    wire [7:0]     src_active;
    wire [7:0]     ses_enable;
    wire [23:0]    ses_slot_count_m1;
    wire [47:0]    ses_pps_id;
    wire [31:0]    ses_subpic_len_m1;
    wire [71:0]    ses_vps_bytes;
    wire [71:0]    ses_sps_bytes;
    wire [71:0]    ses_pps_bytes;

    reg  [7:0]     src_error;
    reg  [31:0]    src_picture;
    reg  [15:0]    awaited_state;
    reg  [23:0]    awaited_slot;
    reg  [31:0]    awaited_picture;

    reg  [E-1:0]   map_rd_req;
    reg  [6*E-1:0] map_rd_addr;
    wire [E-1:0]   map_rd_grant;
    wire [27:0]    map_rd_data;

    wire           tpl_wr_req;
    wire [5:0]     tpl_wr_addr;
    wire [255:0]   tpl_wr_data;
    wire           tpl_wr_grant;
    wire           tpl_rd_req;
    wire [5:0]     tpl_rd_addr;
    wire           tpl_rd_grant;
    reg  [255:0]   tpl_rd_data;

    wire           rb_valid;
    wire [127:0]   rb_data;
    reg            rb_ready;

    reg  [12:0]    event_ingress;
    reg  [12:0]    event_sequencer;
    reg  [12:0]    event_mover;

    bsr_config #(
        .NUM_ENGINES (E)
    ) u_config (
        .clk               (clk),
        .rst               (rst),
        .cfg_cmd_valid     (cfg_cmd_valid),
        .cfg_cmd_data      (cfg_cmd_data),
        .cfg_cmd_malformed (cfg_cmd_malformed),
        .cfg_cmd_ready     (cfg_cmd_ready),
        .hold              (hold),
        .nal_accepted      (nal_accepted),
        .nal_retired       (nal_retired),
        .nal_assigned      (nal_assigned),
        .item_waiting      (item_waiting),
        .dispatch_idle     (dispatch_idle),
        .pass_types        (pass_types),
        .watchdog_limit    (watchdog_limit),
        .src_alf_base      (src_alf_base),
        .src_alf_count     (src_alf_count),
        .src_session       (src_session),
        .src_slot          (src_slot),
        .src_active        (src_active),
        .ses_enable        (ses_enable),
        .ses_slot_count_m1 (ses_slot_count_m1),
        .ses_pps_id        (ses_pps_id),
        .ses_subpic_len_m1 (ses_subpic_len_m1),
        .ses_vps_bytes     (ses_vps_bytes),
        .ses_sps_bytes     (ses_sps_bytes),
        .ses_pps_bytes     (ses_pps_bytes),
        .src_error         (src_error),
        .src_picture       (src_picture),
        .awaited_state     (awaited_state),
        .awaited_slot      (awaited_slot),
        .awaited_picture   (awaited_picture),
        .map_rd_req        (map_rd_req),
        .map_rd_addr       (map_rd_addr),
        .map_rd_grant      (map_rd_grant),
        .map_rd_data       (map_rd_data),
        .tpl_wr_req        (tpl_wr_req),
        .tpl_wr_addr       (tpl_wr_addr),
        .tpl_wr_data       (tpl_wr_data),
        .tpl_wr_grant      (tpl_wr_grant),
        .tpl_rd_req        (tpl_rd_req),
        .tpl_rd_addr       (tpl_rd_addr),
        .tpl_rd_grant      (tpl_rd_grant),
        .tpl_rd_data       (tpl_rd_data),
        .rb_valid          (rb_valid),
        .rb_data           (rb_data),
        .rb_ready          (rb_ready),
        .event_ingress     (event_ingress),
        .event_sequencer   (event_sequencer),
        .event_mover       (event_mover)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // ========================================================================
    // Template store, as the mover keeps it
    // ========================================================================

    reg  [255:0] template_store [0:63];
    reg          mover_busy;
    integer      line;

    assign tpl_wr_grant = tpl_wr_req & ~mover_busy;
    assign tpl_rd_grant = tpl_rd_req & ~tpl_wr_req & ~mover_busy;

    always @(posedge clk) begin
        mover_busy <= ($random(seed) & 3) == 0;
        if (tpl_wr_grant)
            template_store[tpl_wr_addr] <= tpl_wr_data;
        if (tpl_rd_grant)
            tpl_rd_data <= template_store[tpl_rd_addr];
    end

    // ========================================================================
    // Engine map reads
    // ========================================================================

    reg  [27:0]  map_model [0:63];
    reg  [E-1:0] map_pending;
    reg  [5:0]   map_expected_addr;
    reg          map_check;
    integer      map_waited [0:E-1];
    integer      map_reads;
    integer      engine;
    integer      engine_percent;
    reg          engines_on;

    always @(posedge clk) begin
        if (map_check && map_rd_data != map_model[map_expected_addr])
            fail("engine map read data differs");
        map_check = 1'b0;

        if (map_rd_grant & ~map_rd_req)
            fail("map grant without request");
        if ((map_rd_grant & (map_rd_grant - 1'b1)) != {E{1'b0}})
            fail("two map grants at once");

        for (engine = 0; engine < E; engine = engine + 1) begin
            if (map_rd_grant[engine]) begin
                map_check         = 1'b1;
                map_expected_addr = map_rd_addr[6*engine +: 6];
                map_reads         = map_reads + 1;
                map_waited[engine] = 0;
                map_rd_req[engine] <= 1'b0;
            end else if (map_rd_req[engine]) begin
                map_waited[engine] = map_waited[engine] + 1;
                if (map_waited[engine] > E)
                    fail("engine waited past its round-robin turn");
            end else if (engines_on && ($random(seed) & 32'h7fffffff) % 100 < engine_percent) begin
                map_rd_req[engine] <= 1'b1;
                map_rd_addr[6*engine +: 6] <= $random(seed);
            end
        end

        // The map changes at the edge of the configuration's write
        if (u_config.map_write)
            map_model[u_config.command_address[5:0]] = u_config.command_data[27:0];
    end

    // ========================================================================
    // Responses
    // ========================================================================

    reg  [127:0] expected_response [0:MAX_EXPECTED-1];
    integer      expected_count;
    integer      response_count;
    integer      ready_percent;

    always @(posedge clk) begin
        rb_ready <= ($random(seed) & 32'h7fffffff) % 100 < ready_percent;
        if (rb_valid && rb_ready) begin
            if (response_count >= expected_count)
                fail("unexpected response");
            else if (rb_data != expected_response[response_count]) begin
                fail("response differs");
                $display("  got %h", rb_data);
                $display("  exp %h", expected_response[response_count]);
            end
            response_count = response_count + 1;
        end
    end

    // ========================================================================
    // Reference model of the registers
    // ========================================================================

    reg  [31:0]  model_pass;
    reg  [19:0]  model_watchdog;
    reg  [6:0]   model_src_cfg [0:7];
    reg  [13:0]  model_ses_cfg [0:7];
    reg  [26:0]  model_ses_tpl [0:7];
    reg  [2:0]   model_session [0:7];
    reg  [2:0]   model_slot [0:7];
    reg  [7:0]   model_placed;
    reg  [191:0] model_staging;
    reg  [255:0] model_templates [0:63];
    reg  [27:0]  model_map [0:63];
    reg  [31:0]  model_counter [0:12];

    task model_reset;
        integer index;
        begin
            model_pass     = 32'd0;
            model_watchdog = 20'h10000;
            model_placed   = 8'd0;
            model_staging  = 192'd0;
            for (index = 0; index < 8; index = index + 1) begin
                model_src_cfg[index] = 7'd0;
                model_ses_cfg[index] = 14'd0;
                model_ses_tpl[index] = 27'd0;
                model_session[index] = 3'd0;
                model_slot[index]    = 3'd0;
            end
            for (index = 0; index < 13; index = index + 1)
                model_counter[index] = 32'd0;
        end
    endtask

    // Register read value and whether the address names a register
    task model_register;
        input  [15:0] address;
        output [63:0] value;
        output        known;
        output        writable;
        reg [2:0] index;
        begin
            index    = address[2:0];
            value    = 64'd0;
            known    = 1'b1;
            writable = 1'b0;
            if (address == 16'h0000)
                value = {28'd0, 4'd4, 32'h42535201};
            else if (address == 16'h0001) begin
                value = {32'd0, model_pass};
                writable = 1'b1;
            end else if (address == 16'h0002) begin
                value = {44'd0, model_watchdog};
                writable = 1'b1;
            end else if (address >= 16'h0100 && address <= 16'h0107) begin
                value = {57'd0, model_src_cfg[index]};
                writable = 1'b1;
            end else if (address >= 16'h0180 && address <= 16'h0187)
                value = {44'd0, src_picture[4*index +: 4], 3'd0, model_placed[index], 1'b0, model_slot[index],
                         1'b0, model_session[index], 3'd0, src_error[index]};
            else if (address[15:8] == 8'h02 && address[7] == 1'b0 && address[3:0] == 4'd0) begin
                value = {50'd0, model_ses_cfg[address[6:4]]};
                writable = 1'b1;
            end else if (address[15:8] == 8'h02 && address[7] == 1'b0 && address[3:0] == 4'd1) begin
                value = {37'd0, model_ses_tpl[address[6:4]]};
                writable = 1'b1;
            end else if (address[15:8] == 8'h02 && address[7] == 1'b0 && address[3:0] == 4'd2)
                value = {55'd0, awaited_state[2*address[6:4] +: 2] == 2'd0, 1'b0,
                         awaited_slot[3*address[6:4] +: 3], awaited_picture[4*address[6:4] +: 4]};
            else if (address[15:4] == 12'h030 && address[3:0] <= 4'd12) begin
                value = {32'd0, model_counter[address[3:0]]};
                writable = 1'b1;
            end else
                known = 1'b0;
        end
    endtask

    // ========================================================================
    // Command driver
    // ========================================================================

    task send;
        input [3:0]   opcode;
        input [7:0]   tag;
        input [15:0]  address;
        input [63:0]  data;
        input integer fault;
        reg   [127:0] word;
        reg   [63:0]  value;
        reg           known;
        reg           writable;
        reg           read;
        reg           ignored;
        reg   [2:0]   source;
        integer       index;
        begin
            word = {data, 32'd0, address, tag, 4'd0, opcode};
            if (fault == FAULT_RESERVED)
                word[40 + ($random(seed) & 15)] = 1'b1;
            if (fault == FAULT_HIGH)
                word[4 + ($random(seed) & 3)] = 1'b1;

            // Model
            model_register(address, value, known, writable);
            read    = (opcode == OP_REG_READ) || (opcode == OP_MAP_READ) || (opcode == OP_TPL_READ);
            ignored = (fault != FAULT_NONE) || (opcode > OP_TPL_READ);
            case (opcode)
                OP_NOOP:      known = 1'b1;
                OP_REG_WRITE: known = known & writable;
                OP_REG_READ:  known = known;
                OP_MAP_WRITE, OP_MAP_READ: known = (address < 16'd64);
                OP_TPL_WRITE, OP_TPL_READ: known = (address < 16'd256);
                default:      known = 1'b0;
            endcase
            if (opcode == OP_MAP_READ)
                value = {36'd0, model_map[address[5:0]]};
            if (opcode == OP_TPL_READ)
                value = model_templates[address[7:2]][64*address[1:0] +: 64];
            if (!known)
                value = 64'd0;

            if (read && fault == FAULT_NONE && opcode <= OP_TPL_READ) begin
                expected_response[expected_count] = {value, 32'd0, address, tag, 3'd0, ~known, opcode};
                expected_count = expected_count + 1;
            end
            if (ignored || !known)
                model_counter[1] = model_counter[1] + 1;

            if (!ignored && known) begin
                if (opcode == OP_REG_WRITE) begin
                    if (address == 16'h0001) model_pass = data[31:0];
                    if (address == 16'h0002) model_watchdog = data[19:0];
                    if (address[15:8] == 8'h01) model_src_cfg[address[2:0]] = data[6:0];
                    if (address[15:8] == 8'h02 && address[3:0] == 4'd0) model_ses_cfg[address[6:4]] = data[13:0];
                    if (address[15:8] == 8'h02 && address[3:0] == 4'd1) model_ses_tpl[address[6:4]] = data[26:0];
                    if (address[15:8] == 8'h03) model_counter[address[3:0]] = 32'd0;
                end
                if (opcode == OP_MAP_WRITE) begin
                    model_map[address[5:0]] = data[27:0];
                    for (index = 0; index < 8; index = index + 1)
                        if (model_placed[index] && {model_session[index], model_slot[index]} == address[5:0])
                            model_placed[index] = 1'b0;
                    if (data[27]) begin
                        source = data[26:24];
                        model_placed[source]  = 1'b1;
                        model_session[source] = address[5:3];
                        model_slot[source]    = address[2:0];
                    end
                end
                if (opcode == OP_TPL_WRITE) begin
                    if (address[1:0] == 2'd3)
                        model_templates[address[7:2]] = {data, model_staging};
                    else
                        model_staging[64*address[1:0] +: 64] = data;
                end
            end

            // Drive until taken
            @(negedge clk);
            cfg_cmd_valid     = 1'b1;
            cfg_cmd_data      = word;
            cfg_cmd_malformed = (fault == FAULT_KEEP);
            @(posedge clk);
            while (!cfg_cmd_ready)
                @(posedge clk);
            @(negedge clk);
            cfg_cmd_valid = 1'b0;
            cfg_cmd_data  = {4{$random(seed)}};
        end
    endtask

    task drain;
        begin
            while (response_count < expected_count || cfg_cmd_valid || !cfg_cmd_ready)
                @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    task check_vectors;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                if (src_session[3*index +: 3] != model_session[index] || src_slot[3*index +: 3] != model_slot[index])
                    fail("source session or slot differs");
                if (src_active[index] != (model_placed[index] & model_ses_cfg[model_session[index]][0]))
                    fail("source active differs");
                if (src_alf_base[3*index +: 3] != model_src_cfg[index][2:0] ||
                    src_alf_count[4*index +: 4] != model_src_cfg[index][6:3])
                    fail("source ALF fields differ");
                if (ses_enable[index] != model_ses_cfg[index][0] ||
                    ses_slot_count_m1[3*index +: 3] != model_ses_cfg[index][3:1] ||
                    ses_pps_id[6*index +: 6] != model_ses_cfg[index][9:4] ||
                    ses_subpic_len_m1[4*index +: 4] != model_ses_cfg[index][13:10])
                    fail("session fields differ");
                if (ses_vps_bytes[9*index +: 9] != model_ses_tpl[index][8:0] ||
                    ses_sps_bytes[9*index +: 9] != model_ses_tpl[index][17:9] ||
                    ses_pps_bytes[9*index +: 9] != model_ses_tpl[index][26:18])
                    fail("template lengths differ");
            end
            if (pass_types != model_pass || watchdog_limit != model_watchdog)
                fail("global register differs");
        end
    endtask

    // ========================================================================
    // Test sequence
    // ========================================================================

    integer step;
    integer address;
    integer pulses;
    integer held_cycles;
    reg [63:0] value;

    initial begin
        seed = 11;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        errors            = 0;
        expected_count    = 0;
        response_count    = 0;
        ready_percent     = 60;
        map_reads         = 0;
        map_check         = 1'b0;
        engines_on        = 1'b0;
        engine_percent    = 12;
        rst               = 1'b1;
        cfg_cmd_valid     = 1'b0;
        cfg_cmd_data      = 128'd0;
        cfg_cmd_malformed = 1'b0;
        nal_accepted      = 16'd0;
        nal_retired       = 16'd0;
        nal_assigned      = 6'd0;
        item_waiting      = {E{1'b0}};
        dispatch_idle     = 1'b0;
        src_error         = 8'hA5;
        src_picture       = 32'h76543210;
        awaited_state     = 16'h1B6C;
        awaited_slot      = 24'hFAC688;
        awaited_picture   = 32'h13579BDF;
        map_rd_req        = {E{1'b0}};
        map_rd_addr       = {6*E{1'b0}};
        event_ingress     = 13'd0;
        event_sequencer   = 13'd0;
        event_mover       = 13'd0;
        for (engine = 0; engine < E; engine = engine + 1)
            map_waited[engine] = 0;
        for (line = 0; line < 64; line = line + 1) begin
            template_store[line]  = 256'd0;
            model_templates[line] = 256'd0;
            map_model[line]       = 28'd0;
            model_map[line]       = 28'd0;
        end
        model_reset;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Registers after reset, then written and read back
        for (address = 0; address < 3; address = address + 1)
            send(OP_REG_READ, address, address, 64'd0, FAULT_NONE);
        check_vectors;
        send(OP_REG_WRITE, 8'h10, 16'h0001, {4{$random(seed)}}, FAULT_NONE);
        send(OP_REG_WRITE, 8'h11, 16'h0002, {4{$random(seed)}}, FAULT_NONE);
        for (step = 0; step < 8; step = step + 1) begin
            send(OP_REG_WRITE, 8'h20 + step, 16'h0100 + step, {4{$random(seed)}}, FAULT_NONE);
            send(OP_REG_WRITE, 8'h30 + step, 16'h0200 + 16*step, {4{$random(seed)}}, FAULT_NONE);
            send(OP_REG_WRITE, 8'h40 + step, 16'h0201 + 16*step, {4{$random(seed)}}, FAULT_NONE);
        end
        send(OP_REG_READ, 8'h50, 16'h0000, 64'd0, FAULT_NONE);
        send(OP_REG_READ, 8'h51, 16'h0001, 64'd0, FAULT_NONE);
        send(OP_REG_READ, 8'h52, 16'h0002, 64'd0, FAULT_NONE);
        for (step = 0; step < 8; step = step + 1) begin
            send(OP_REG_READ, 8'h60 + step, 16'h0100 + step, 64'd0, FAULT_NONE);
            send(OP_REG_READ, 8'h68 + step, 16'h0180 + step, 64'd0, FAULT_NONE);
            send(OP_REG_READ, 8'h70 + step, 16'h0200 + 16*step, 64'd0, FAULT_NONE);
            send(OP_REG_READ, 8'h78 + step, 16'h0201 + 16*step, 64'd0, FAULT_NONE);
            send(OP_REG_READ, 8'h80 + step, 16'h0202 + 16*step, 64'd0, FAULT_NONE);
        end
        drain;
        check_vectors;

        // Addresses that name nothing, read-only writes and bad commands
        send(OP_REG_READ,  8'h90, 16'h0003, 64'd0, FAULT_NONE);
        send(OP_REG_READ,  8'h91, 16'h0108, 64'd0, FAULT_NONE);
        send(OP_REG_READ,  8'h92, 16'h0203, 64'd0, FAULT_NONE);
        send(OP_REG_READ,  8'h93, 16'h0280, 64'd0, FAULT_NONE);
        send(OP_REG_READ,  8'h94, 16'h030D, 64'd0, FAULT_NONE);
        send(OP_MAP_READ,  8'h95, 16'h0040, 64'd0, FAULT_NONE);
        send(OP_TPL_READ,  8'h96, 16'h0100, 64'd0, FAULT_NONE);
        send(OP_REG_WRITE, 8'h97, 16'h0000, 64'd7, FAULT_NONE);
        send(OP_REG_WRITE, 8'h98, 16'h0183, 64'd7, FAULT_NONE);
        send(OP_REG_WRITE, 8'h99, 16'h0212, 64'd7, FAULT_NONE);
        send(4'd7,         8'h9A, 16'h0001, 64'd7, FAULT_NONE);
        send(4'd15,        8'h9B, 16'h0001, 64'd7, FAULT_NONE);
        send(OP_REG_WRITE, 8'h9C, 16'h0001, 64'd9, FAULT_KEEP);
        send(OP_REG_READ,  8'h9D, 16'h0001, 64'd0, FAULT_RESERVED);
        send(OP_REG_WRITE, 8'h9E, 16'h0001, 64'd9, FAULT_HIGH);
        send(OP_NOOP,      8'h9F, 16'h1234, 64'd0, FAULT_NONE);
        send(OP_REG_READ,  8'hA0, 16'h0301, 64'd0, FAULT_NONE);
        drain;
        check_vectors;

        // Map writes and reads, engines reading at the same time
        engines_on = 1'b1;
        for (step = 0; step < 8; step = step + 1)
            send(OP_REG_WRITE, 8'hB0 + step, 16'h0200 + 16*step, {50'd0, 14'h1 | ($random(seed) & 14'h3FFE)}, FAULT_NONE);
        for (step = 0; step < 80; step = step + 1) begin
            value = {$random(seed), $random(seed)};
            send(OP_MAP_WRITE, step, $random(seed) & 63, value, FAULT_NONE);
            if ((step & 3) == 0)
                send(OP_MAP_READ, step, $random(seed) & 63, 64'd0, FAULT_NONE);
            if ((step & 7) == 0) begin
                drain;
                check_vectors;
            end
        end
        send(OP_REG_WRITE, 8'hC0, 16'h0230, 64'd0, FAULT_NONE);
        for (step = 0; step < 8; step = step + 1)
            send(OP_REG_READ, 8'hC8 + step, 16'h0180 + step, 64'd0, FAULT_NONE);
        drain;
        check_vectors;
        for (step = 0; step < 64; step = step + 1)
            send(OP_MAP_READ, step, step, 64'd0, FAULT_NONE);
        drain;

        // Every engine asking in every cycle, so configuration waits
        engine_percent = 100;
        repeat (200) @(posedge clk);
        engine_percent = 12;
        send(OP_MAP_READ, 8'hC7, 16'h0011, 64'd0, FAULT_NONE);
        drain;
        engines_on = 1'b0;

        // Templates, staged by quarters and read back by quarters
        for (step = 0; step < 120; step = step + 1) begin
            address = $random(seed) & 255;
            send(OP_TPL_WRITE, step, address, {$random(seed), $random(seed)}, FAULT_NONE);
            if ((step % 5) == 0)
                send(OP_TPL_READ, step, $random(seed) & 255, 64'd0, FAULT_NONE);
        end
        for (step = 0; step < 16; step = step + 1)
            send(OP_TPL_READ, step, {step[3:0], 4'd0} | ($random(seed) & 15), 64'd0, FAULT_NONE);
        drain;

        // Hold until every accepted NAL unit has retired
        nal_accepted = 16'd5;
        nal_retired  = 16'd2;
        send(OP_REG_WRITE, 8'hD0, 16'h0001, 64'h0000_0000_0000_0AAA, FAULT_NONE);
        drain;
        if (pass_types != 32'h0AAA)
            fail("global write was held");
        fork
            send(OP_REG_WRITE, 8'hD1, 16'h0200, 64'h0000_0000_0000_0000, FAULT_NONE);
            begin
                held_cycles = 0;
                repeat (40) begin
                    @(posedge clk);
                    if (hold)
                        held_cycles = held_cycles + 1;
                    if (!ses_enable[0])
                        fail("held write applied early");
                end
                nal_retired = 16'd5;
                @(posedge clk);
                @(posedge clk);
                @(posedge clk);
                if (ses_enable[0] || hold)
                    fail("held write not applied");
            end
        join
        if (held_cycles < 38)
            fail("hold not asserted for the held write");
        nal_accepted = 16'd9;
        fork
            begin
                send(OP_MAP_WRITE, 8'hD2, 16'h0011, {36'd0, 1'b1, 3'd6, 24'h123456}, FAULT_NONE);
                send(OP_REG_READ,  8'hD3, 16'h0186, 64'd0, FAULT_NONE);
            end
            begin
                repeat (20) @(posedge clk);
                if (!hold || map_model[6'h11] == {1'b1, 3'd6, 24'h123456})
                    fail("map write not held");
                nal_retired = 16'd9;
            end
        join
        drain;
        check_vectors;

        // Hold released once every NAL unit left waits for a later one: two
        // taken by engines and held for their slots, two that the dispatcher
        // cannot assign. One cycle with a single waiting item restarts the
        // eight-cycle run.
        nal_accepted = 16'd13;
        nal_assigned = 6'd11;
        item_waiting = 4'b0101;
        fork
            send(OP_REG_WRITE, 8'hD4, 16'h0200, 64'h0000_0000_0000_0001, FAULT_NONE);
            begin
                repeat (30) begin
                    @(posedge clk);
                    if (ses_enable[0])
                        fail("held write applied while the dispatcher works");
                end
                @(negedge clk);
                dispatch_idle = 1'b1;
                repeat (5) @(negedge clk);
                item_waiting = 4'b0001;
                @(negedge clk);
                item_waiting = 4'b0101;
                held_cycles = 0;
                while (!ses_enable[0] && held_cycles < 20) begin
                    @(negedge clk);
                    held_cycles = held_cycles + 1;
                end
                if (!ses_enable[0])
                    fail("held write not applied with every NAL unit waiting");
                else if (held_cycles != 9)
                    fail("held write not applied in the ninth waiting cycle");
            end
        join
        drain;
        check_vectors;
        dispatch_idle = 1'b0;
        item_waiting  = {E{1'b0}};
        nal_assigned  = 6'd0;
        nal_retired   = 16'd13;

        // Counters: events from three units at once, saturation and clear
        for (step = 0; step < 300; step = step + 1) begin
            @(negedge clk);
            event_ingress   = $random(seed) & 13'h0805;
            event_sequencer = $random(seed) & 13'h07F8;
            event_mover     = $random(seed) & 13'h1FFD;
            for (address = 0; address < 13; address = address + 1)
                model_counter[address] = model_counter[address] + event_ingress[address] +
                                         event_sequencer[address] + event_mover[address];
        end
        @(negedge clk);
        event_ingress   = 13'd0;
        event_sequencer = 13'd0;
        event_mover     = 13'd0;
        for (address = 0; address < 13; address = address + 1)
            send(OP_REG_READ, address, 16'h0300 + address, 64'd0, FAULT_NONE);
        drain;

        // Near the limit by deposit, since 2^32 events are out of reach
        @(negedge clk);
        u_config.counter[5] = 32'hFFFFFFFD;
        @(negedge clk);
        event_ingress   = 13'h0020;
        event_sequencer = 13'h0020;
        event_mover     = 13'h0020;
        @(negedge clk);
        @(negedge clk);
        event_ingress   = 13'd0;
        event_sequencer = 13'd0;
        event_mover     = 13'd0;
        model_counter[5] = 32'hFFFFFFFF;
        send(OP_REG_READ,  8'hE5, 16'h0305, 64'd0, FAULT_NONE);
        send(OP_REG_WRITE, 8'hE6, 16'h0305, 64'd1, FAULT_NONE);
        send(OP_REG_READ,  8'hE7, 16'h0305, 64'd0, FAULT_NONE);
        send(OP_REG_WRITE, 8'hE8, 16'h0301, 64'd1, FAULT_NONE);
        send(OP_REG_READ,  8'hE9, 16'h0301, 64'd0, FAULT_NONE);
        drain;

        // Responses under a stalled readback slot
        ready_percent = 5;
        for (step = 0; step < 40; step = step + 1)
            send(OP_REG_READ, step, 16'h0300 + (step % 13), 64'd0, FAULT_NONE);
        drain;

        if (response_count != expected_count)
            fail("response count differs");
        $display("config: %0d responses, %0d engine map reads", response_count, map_reads);
        if (errors == 0)
            $display("PASS bsr_config_tb");
        else
            $display("FAIL bsr_config_tb (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL bsr_config_tb (timeout)");
        $finish;
    end

endmodule
