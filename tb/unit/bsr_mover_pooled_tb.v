// ============================================================================
// bsr_mover_pooled_tb.v
// Mover bench reading through the pooled payload banks
// ============================================================================

`define BSR_MOVER_BANKS
`define BSR_MOVER_POOLED
`include "tb/unit/bsr_mover_tb.v"
