// ============================================================================
// bsr_regfile_64x64_tied.v
// Register file copy with a constant read enable
// ============================================================================

module bsr_regfile_64x64_tied (
    input         wclk,
    input         we,
    input  [5:0]  waddr,
    input  [63:0] wdata,
    input         rclk,
    /* verilator lint_off UNUSEDSIGNAL */
    input         re,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [5:0]  raddr,
    output [63:0] rdata
);

    fakeregfile_64x64 u_ram (
        .wclk      (wclk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (`READ_ENABLE),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
