// ============================================================================
// bsr_regfile_64x64.v
// Two-clock register file, 64 x 64, for the egress FIFO
// ============================================================================

module bsr_regfile_64x64 (
    input         wclk,
    input         we,
    input  [5:0]  waddr,
    input  [63:0] wdata,
    input         rclk,
    input         re,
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
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
