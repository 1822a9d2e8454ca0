// ============================================================================
// bsr_context.v
// Per-source syntax context with engine read and write ports
// ============================================================================

module bsr_context #(
    parameter NUM_ENGINES = 4
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       scan_en,

    input  wire [2:0]                 read_source,
    output wire [129:0]               read_data,

    input  wire [NUM_ENGINES-1:0]     write_req,
    input  wire [3*NUM_ENGINES-1:0]   write_source,
    input  wire [130*NUM_ENGINES-1:0] write_data,
    output reg  [NUM_ENGINES-1:0]     write_grant,

    output wire [7:0]                 src_error
);

    // ------------------------------------------------------------------------
    // Write arbitration
    // ------------------------------------------------------------------------

    // An engine writes once per NAL unit and holds its request until granted,
    // so a fixed priority cannot starve any engine for long.
    reg  [129:0] selected_data;
    reg  [2:0]   selected_source;
    reg          selected_valid;
    integer      engine;

    always @* begin
        write_grant     = {NUM_ENGINES{1'b0}};
        selected_data   = 130'd0;
        selected_source = 3'd0;
        selected_valid  = 1'b0;
        for (engine = NUM_ENGINES - 1; engine >= 0; engine = engine - 1) begin
            if (write_req[engine]) begin
                write_grant     = {NUM_ENGINES{1'b0}};
                write_grant[engine] = 1'b1;
                selected_data   = write_data[130*engine +: 130];
                selected_source = write_source[3*engine +: 3];
                selected_valid  = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one clock gate per source
    // ------------------------------------------------------------------------

    wire [130*8-1:0] stored;
    wire [129:0]     load_data = rst ? 130'd0 : selected_data;

    genvar source;
    generate
        for (source = 0; source < 8; source = source + 1) begin : g_source
            wire        source_clock;
            reg [129:0] fields;

            bsr_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (selected_valid & (selected_source == source))),
                .scan_enable (scan_en),
                .gated_clk   (source_clock)
            );

            always @(posedge source_clock) begin
                fields <= load_data;
            end

            assign stored[130*source +: 130] = fields;
            assign src_error[source]         = fields[0];
        end
    endgenerate

    assign read_data = stored[130*read_source +: 130];

endmodule
