// ============================================================================
// bsr_mover_banks_tb.v
// Mover bench reading through the rebanked payload buffers
// ============================================================================

`define BSR_MOVER_BANKS
`include "tb/unit/bsr_mover_tb.v"
