// ============================================================================
// scan_shift_tb.v
// Scan shift testbench of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 16;
    localparam MAX_CYCLES = 65536;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg                clk_core     = 1'b0;
    reg                clk_egress   = 1'b0;
    reg                rst_core_n   = 1'b0;
    reg                rst_egress_n = 1'b0;
    reg                scan_en      = 1'b0;
    reg  [CHAINS-1:0]  scan_in      = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

    wire               s_axis_tready;
    wire [127:0]       m_axis_tdata;
    wire [15:0]        m_axis_tkeep;
    wire               m_axis_tlast;
    wire [3:0]         m_axis_tid;
    wire               m_axis_tuser;
    wire               m_axis_tvalid;

    bilene_bsr dut (
        .clk_core      (clk_core),
        .clk_egress    (clk_egress),
        .rst_core_n    (rst_core_n),
        .rst_egress_n  (rst_egress_n),
        .s_axis_tdata  (128'd0),
        .s_axis_tkeep  (16'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tid    (4'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    integer    length  [0:CHAINS-1];
    reg        parity  [0:CHAINS-1];
    reg        traced  [0:CHAINS-1];
    reg        other   [0:CHAINS-1];
    integer    checked [0:CHAINS-1];
    integer    errors  [0:CHAINS-1];
    integer    unknown [0:CHAINS-1];
    integer    first   [0:CHAINS-1];
    reg [CHAINS-1:0] applied [0:MAX_CYCLES-1];

    string     table_file;
    integer    handle;
    integer    fields;
    integer    chain;
    integer    flops;
    integer    inverts;
    integer    complete;
    integer    longest;
    integer    loaded;

    task automatic read_table;
        begin
            if (!$value$plusargs("chains=%s", table_file))
                table_file = "chains.txt";
            handle = $fopen(table_file, "r");
            if (handle == 0) begin
                $display("SHIFT FAIL chain table %s could not be read", table_file);
                $finish;
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                traced[chain] = 1'b0;
                other[chain]  = 1'b0;
            end
            loaded  = 0;
            longest = 0;
            while (!$feof(handle)) begin
                fields = $fscanf(handle, "%d %d %d %d\n", chain, flops, inverts, complete);
                if (fields == 4 && chain >= 0 && chain < CHAINS) begin
                    length[chain] = flops;
                    parity[chain] = inverts[0];
                    traced[chain] = complete == 1;
                    other[chain]  = complete == 2;
                    loaded        = loaded + 1;
                    if (complete == 1 && flops > longest)
                        longest = flops;
                end
            end
            $fclose(handle);
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    real       period;
    integer    extra;
    integer    cycles;
    integer    cycle;
    integer    seed;
    integer    total_errors;
    reg [31:0] random [0:CHAINS-1];
    reg        expected;
    reg        observed;
    string     first_error;

    function automatic [31:0] next_random(input [31:0] value);
        reg [31:0] state;
        begin
            state = value ^ (value << 13);
            state = state ^ (state >> 17);
            next_random = state ^ (state << 5);
        end
    endfunction

    task automatic pulse_clocks;
        begin
            #(period / 2.0);
            clk_core   = 1'b1;
            clk_egress = 1'b1;
            #(period / 2.0);
            clk_core   = 1'b0;
            clk_egress = 1'b0;
        end
    endtask

    // scan_out is sampled and scan_in driven a quarter period before each
    // rising edge, while every clock is low.
    task automatic shift_cycle(input integer index);
        begin
            #(period / 4.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (traced[chain] && index >= length[chain]) begin
                    expected = applied[index - length[chain]][chain] ^ parity[chain];
                    observed = scan_out[chain];
                    checked[chain] = checked[chain] + 1;
                    if (observed !== expected) begin
                        if (observed !== 1'b0 && observed !== 1'b1)
                            unknown[chain] = unknown[chain] + 1;
                        if (errors[chain] == 0)
                            first[chain] = index;
                        errors[chain] = errors[chain] + 1;
                    end
                end
                random[chain]         = next_random(random[chain]);
                applied[index][chain] = random[chain][0];
            end
            scan_in = applied[index];
            #(period / 4.0);
            clk_core   = 1'b1;
            clk_egress = 1'b1;
            #(period / 2.0);
            clk_core   = 1'b0;
            clk_egress = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period))
            period = 10.0;
        if (!$value$plusargs("extra=%d", extra))
            extra = 32;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        read_table;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            errors[chain]  = 0;
            unknown[chain] = 0;
            first[chain]   = -1;
            random[chain]  = next_random(32'h9E3779B9 ^ (seed * 32'h01000193) ^ (chain + 1));
        end

        // Reset, with both clocks running
        repeat (4)
            pulse_clocks;
        #(period / 4.0);
        rst_core_n   = 1'b1;
        rst_egress_n = 1'b1;
        repeat (2)
            pulse_clocks;
        #(period / 4.0);
        scan_en = 1'b1;
        #(period / 4.0);

        // Fill each chain, then shift the whole pattern through the longest
        cycles = 2 * longest + extra;
        if (cycles > MAX_CYCLES) begin
            $display("SHIFT FAIL %0d shift cycles needed, at most %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $display("SHIFT %0d cycles at %0.1f ns, longest chain %0d flops", cycles, period, longest);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1)
            shift_cycle(cycle);

        // Summary
        total_errors = 0;
        $display("SHIFT chain  flops  parity  checked  errors  unknown  first error");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (other[chain]) begin
                $display("SHIFT %5d  shifted in another part", chain);
            end else if (!traced[chain]) begin
                $display("SHIFT %5d  not traced, not shifted", chain);
                total_errors = total_errors + 1;
            end else begin
                first_error = "-";
                if (errors[chain] != 0)
                    first_error = $sformatf("cycle %0d", first[chain]);
                $display("SHIFT %5d  %5d  %-6s  %7d  %6d  %7d  %0s", chain, length[chain],
                         parity[chain] ? "odd" : "even", checked[chain], errors[chain], unknown[chain],
                         first_error);
                total_errors = total_errors + errors[chain];
                if (checked[chain] == 0)
                    total_errors = total_errors + 1;
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (traced[chain] && errors[chain] != 0)
                $display("SHIFT FAIL chain %0d: %0d of %0d bits wrong, first at cycle %0d",
                         chain, errors[chain], checked[chain], first[chain]);
        if (loaded != CHAINS)
            $display("SHIFT FAIL chain table holds %0d chains, %0d expected", loaded, CHAINS);
        else if (total_errors == 0)
            $display("SHIFT PASS");
        else
            $display("SHIFT FAIL");
        $finish;
    end

endmodule
