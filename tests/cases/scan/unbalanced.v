// ============================================================================
// unbalanced.v
// Stitched netlist with chains of two and four flops
// ============================================================================

module bilene_bsr (clk_core, clk_egress, rst_core_n, rst_egress_n, s_axis_tdata, s_axis_tkeep,
    s_axis_tlast, s_axis_tid, s_axis_tvalid, s_axis_tready, m_axis_tdata, m_axis_tkeep,
    m_axis_tlast, m_axis_tid, m_axis_tuser, m_axis_tvalid, m_axis_tready, scan_en, scan_in,
    scan_out);
  input clk_core;
  input clk_egress;
  input rst_core_n;
  input rst_egress_n;
  input [127:0] s_axis_tdata;
  input [15:0] s_axis_tkeep;
  input s_axis_tlast;
  input [3:0] s_axis_tid;
  input s_axis_tvalid;
  output s_axis_tready;
  output [127:0] m_axis_tdata;
  output [15:0] m_axis_tkeep;
  output m_axis_tlast;
  output [3:0] m_axis_tid;
  output m_axis_tuser;
  output m_axis_tvalid;
  input m_axis_tready;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire tie_hi, tie_lo, core_rst_n, reset_meta_n, egress_rst_n, egress_meta_n;
  wire clk_core_buf, clk_egress_buf, clk_core_gated, clk_egress_gated;
  wire gate_core_en, gate_egress_en, se_a, se_b;
  wire [3:0] c0, c1, c2, c3, c4, c5, c6, c7, c8, c9, c10, c11, c12, c13, c14, c15;
  wire [3:0] d0, d1, d2, d3, d4, d5, d6, d7, d8, d9, d10, d11, d12, d13, d14, d15;
  wire [1:0] extra15;
  wire lock2, lock3, inv4, si5, so5, hold6, sync_meta_qn, inv11a, inv11b, chain9_tail;

  // Ties and scan enable tree
  TIEHIx1_ASAP7_75t_R tie_high (.H(tie_hi));
  TIELOx1_ASAP7_75t_R tie_low (.L(tie_lo));
  BUFx4_ASAP7_75t_R se_buf_a (.A(scan_en), .Y(se_a));
  BUFx4_ASAP7_75t_R se_buf_b (.A(se_a), .Y(se_b));

  // Reset synchronizers, off the chains
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.reset_meta$_DFF_PN0_  (.CLK(clk_core), .D(tie_hi), .QN(reset_meta_n), .RESETN(rst_core_n), .SETN(tie_hi));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.rst_n_out$_DFF_PN0_  (.CLK(clk_core), .D(reset_meta_n), .QN(core_rst_n), .RESETN(rst_core_n), .SETN(tie_hi));
  DFFASRHQNx1_ASAP7_75t_L \u_egress_reset_sync.reset_meta$_DFF_PN0_  (.CLK(clk_egress), .D(tie_hi), .QN(egress_meta_n), .RESETN(rst_egress_n), .SETN(tie_hi));
  DFFASRHQNx1_ASAP7_75t_L \u_egress_reset_sync.rst_n_out$_DFF_PN0_  (.CLK(clk_egress), .D(egress_meta_n), .QN(egress_rst_n), .RESETN(rst_egress_n), .SETN(tie_hi));

  // Clock buffers and gates
  BUFx2_ASAP7_75t_R clk_core_root (.A(clk_core), .Y(clk_core_buf));
  BUFx2_ASAP7_75t_R clk_egress_root (.A(clk_egress), .Y(clk_egress_buf));
  NAND2xp5_ASAP7_75t_R gate_core_logic (.A(c12[0]), .B(c13[1]), .Y(gate_core_en));
  NAND2xp5_ASAP7_75t_R gate_egress_logic (.A(c2[2]), .B(core_rst_n), .Y(gate_egress_en));
  ICGx1_ASAP7_75t_R \u_context.u_gate.u_icg  (.CLK(clk_core_buf), .ENA(gate_core_en), .SE(se_a), .GCLK(clk_core_gated));
  ICGx2_ASAP7_75t_R \u_egress.u_gate.u_icg  (.CLK(clk_egress), .ENA(gate_egress_en), .SE(se_b), .GCLK(clk_egress_gated));

  // Functional logic
  XOR2xp5_ASAP7_75t_R d_logic_0 (.A(c0[2]), .B(s_axis_tdata[0]), .Y(d0[0]));
  NAND2xp5_ASAP7_75t_R d_logic_1 (.A(c0[0]), .B(c1[1]), .Y(d1[0]));
  AND2x2_ASAP7_75t_R d_logic_2 (.A(c2[1]), .B(s_axis_tvalid), .Y(d2[0]));
  NOR2xp33_ASAP7_75t_R d_logic_3 (.A(c3[0]), .B(m_axis_tready), .Y(d3[0]));
  XNOR2xp5_ASAP7_75t_R d_logic_4 (.A(c4[1]), .B(c5[2]), .Y(d4[0]));
  OR2x2_ASAP7_75t_R d_logic_5 (.A(c6[0]), .B(s_axis_tlast), .Y(d5[0]));
  AO21x1_ASAP7_75t_R d_logic_6 (.A1(c7[0]), .A2(c8[1]), .B(s_axis_tid[2]), .Y(d6[0]));
  INVx1_ASAP7_75t_R d_logic_7 (.A(c9[2]), .Y(d7[0]));
  NAND2xp5_ASAP7_75t_R d_logic_8 (.A(c10[0]), .B(core_rst_n), .Y(d8[0]));
  XOR2xp5_ASAP7_75t_R d_logic_9 (.A(c11[1]), .B(c14[0]), .Y(d9[0]));
  AND2x2_ASAP7_75t_R d_logic_10 (.A(c15[1]), .B(egress_rst_n), .Y(d10[0]));

  // Synchronizer first stage, off the chains
  DFFHQNx1_ASAP7_75t_L \u_egress_fifo.u_read_pointer_sync.sync_meta[0]$_SDFF_PP0_  (.CLK(clk_core), .D(c13[0]), .QN(sync_meta_qn));

  // Chain 0: core clock through a buffer
  SDFHx1_ASAP7_75t_R \u_config.count_reg[0]  (.CLK(clk_core_buf), .D(d0[0]), .QN(c0[0]), .SE(se_a), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R \u_config.count_reg[1]  (.CLK(clk_core_buf), .D(d1[0]), .QN(c0[1]), .SE(se_a), .SI(c0[0]));
  SDFHx2_ASAP7_75t_R \u_config.count_reg[2]  (.CLK(clk_core_buf), .D(c0[1]), .QN(c0[2]), .SE(se_a), .SI(c0[1]));
  assign scan_out[0] = c0[2];

  // Chain 1: gated core clock
  SDFHx1_ASAP7_75t_R \u_context.entry_reg[0]  (.CLK(clk_core_gated), .D(d2[0]), .QN(c1[0]), .SE(se_a), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R \u_context.entry_reg[1]  (.CLK(clk_core_gated), .D(c1[0]), .QN(c1[1]), .SE(se_a), .SI(c1[0]));
  SDFHx1_ASAP7_75t_R \u_context.entry_reg[2]  (.CLK(clk_core_gated), .D(s_axis_tdata[5]), .QN(c1[2]), .SE(se_a), .SI(c1[1]));
  assign scan_out[1] = c1[2];

  // Chain 2: core to egress through a lockup latch
  SDFHx1_ASAP7_75t_R \u_dispatch.slot_reg[0]  (.CLK(clk_core), .D(d3[0]), .QN(c2[0]), .SE(se_a), .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R \u_dispatch.slot_reg[1]  (.CLK(clk_core), .D(c2[0]), .QN(c2[1]), .SE(se_a), .SI(c2[0]));
  DLLx1_ASAP7_75t_R lockup_2 (.CLK(clk_core), .D(c2[1]), .Q(lock2));
  SDFHx1_ASAP7_75t_R \u_egress.beat_reg[0]  (.CLK(clk_egress_buf), .D(d4[0]), .QN(c2[2]), .SE(se_b), .SI(lock2));
  assign scan_out[2] = c2[2];

  // Chain 3: egress to core through a lockup latch
  SDFHx1_ASAP7_75t_R \u_egress.beat_reg[1]  (.CLK(clk_egress_buf), .D(c2[2]), .QN(c3[0]), .SE(se_b), .SI(scan_in[3]));
  DLLx1_ASAP7_75t_R lockup_3 (.CLK(clk_egress_buf), .D(c3[0]), .Q(lock3));
  SDFHx1_ASAP7_75t_R \u_dispatch.slot_reg[2]  (.CLK(clk_core), .D(d5[0]), .QN(c3[1]), .SE(se_a), .SI(lock3));
  SDFHx1_ASAP7_75t_R \u_dispatch.slot_reg[3]  (.CLK(clk_core), .D(c3[1]), .QN(c3[2]), .SE(se_a), .SI(c3[1]));
  assign scan_out[3] = c3[2];

  // Chain 4: an inverter between flops
  SDFHx1_ASAP7_75t_R \u_ingress.state_reg[0]  (.CLK(clk_core), .D(d6[0]), .QN(c4[0]), .SE(se_a), .SI(scan_in[4]));
  INVx1_ASAP7_75t_R scan_inv_4 (.A(c4[0]), .Y(inv4));
  SDFHx1_ASAP7_75t_R \u_ingress.state_reg[1]  (.CLK(clk_core), .D(c4[0]), .QN(c4[1]), .SE(se_a), .SI(inv4));
  SDFHx1_ASAP7_75t_R \u_ingress.state_reg[2]  (.CLK(clk_core), .D(s_axis_tkeep[3]), .QN(c4[2]), .SE(se_a), .SI(c4[1]));
  assign scan_out[4] = c4[2];

  // Chain 5: buffers at both ends
  BUFx2_ASAP7_75t_R scan_in_buf_5 (.A(scan_in[5]), .Y(si5));
  SDFHx1_ASAP7_75t_R \u_ingress.count_reg[0]  (.CLK(clk_core), .D(d7[0]), .QN(c5[0]), .SE(se_a), .SI(si5));
  SDFHx1_ASAP7_75t_R \u_ingress.count_reg[1]  (.CLK(clk_core), .D(c5[0]), .QN(c5[1]), .SE(se_a), .SI(c5[0]));
  SDFHx1_ASAP7_75t_R \u_ingress.count_reg[2]  (.CLK(clk_core), .D(c5[1]), .QN(c5[2]), .SE(se_a), .SI(c5[1]));
  BUFx4f_ASAP7_75t_R scan_out_buf_5 (.A(c5[2]), .Y(so5));
  assign scan_out[5] = so5;

  // Chain 6: hold buffer, low-threshold cells
  SDFHx1_ASAP7_75t_L \u_mover.offset_reg[0]  (.CLK(clk_core), .D(d8[0]), .QN(c6[0]), .SE(se_a), .SI(scan_in[6]));
  HB1xp67_ASAP7_75t_L scan_hold_6 (.A(c6[0]), .Y(hold6));
  SDFHx1_ASAP7_75t_L \u_mover.offset_reg[1]  (.CLK(clk_core), .D(c6[0]), .QN(c6[1]), .SE(se_a), .SI(hold6));
  SDFHx1_ASAP7_75t_L \u_mover.offset_reg[2]  (.CLK(clk_core), .D(c6[1]), .QN(c6[2]), .SE(se_a), .SI(c6[1]));
  assign scan_out[6] = c6[2];

  // Chain 7: second stage of a synchronizer
  SDFHx1_ASAP7_75t_R \u_egress_fifo.u_read_pointer_sync.sync_out[0]$_SDFF_PP0_  (.CLK(clk_core), .D(sync_meta_qn), .QN(c7[0]), .SE(se_a), .SI(scan_in[7]));
  SDFHx1_ASAP7_75t_R \u_mover.length_reg[0]  (.CLK(clk_core), .D(d9[0]), .QN(c7[1]), .SE(se_a), .SI(c7[0]));
  SDFHx1_ASAP7_75t_R \u_mover.length_reg[1]  (.CLK(clk_core), .D(c7[1]), .QN(c7[2]), .SE(se_a), .SI(c7[1]));
  assign scan_out[7] = c7[2];

  // Chain 8: gated egress clock
  SDFHx1_ASAP7_75t_R \u_egress.word_reg[0]  (.CLK(clk_egress_gated), .D(d10[0]), .QN(c8[0]), .SE(se_b), .SI(scan_in[8]));
  SDFHx1_ASAP7_75t_R \u_egress.word_reg[1]  (.CLK(clk_egress_gated), .D(c8[0]), .QN(c8[1]), .SE(se_b), .SI(c8[0]));
  SDFHx1_ASAP7_75t_R \u_egress.word_reg[2]  (.CLK(clk_egress_gated), .D(c8[1]), .QN(c8[2]), .SE(se_b), .SI(c8[1]));
  assign scan_out[8] = c8[2];

  // Chain 9: output through an alias
  SDFHx1_ASAP7_75t_R \u_sequencer.pc_reg[0]  (.CLK(clk_core), .D(c9[1]), .QN(c9[0]), .SE(se_a), .SI(scan_in[9]));
  SDFHx1_ASAP7_75t_R \u_sequencer.pc_reg[1]  (.CLK(clk_core), .D(c9[0]), .QN(c9[1]), .SE(se_a), .SI(c9[0]));
  SDFHx1_ASAP7_75t_R \u_sequencer.pc_reg[2]  (.CLK(clk_core), .D(c9[1]), .QN(c9[2]), .SE(se_a), .SI(c9[1]));
  assign chain9_tail = c9[2];
  assign scan_out[9] = chain9_tail;

  // Chain 10: super-low-threshold cells
  SDFHx4_ASAP7_75t_SL \u_engine.field_reg[0]  (.CLK(clk_core), .D(c10[2]), .QN(c10[0]), .SE(se_a), .SI(scan_in[10]));
  SDFHx3_ASAP7_75t_SL \u_engine.field_reg[1]  (.CLK(clk_core), .D(c10[0]), .QN(c10[1]), .SE(se_a), .SI(c10[0]));
  SDFHx2_ASAP7_75t_SL \u_engine.field_reg[2]  (.CLK(clk_core), .D(c10[1]), .QN(c10[2]), .SE(se_a), .SI(c10[1]));
  assign scan_out[10] = c10[2];

  // Chain 11: two inverters before the output
  SDFHx1_ASAP7_75t_R \u_engine.bits_reg[0]  (.CLK(clk_core), .D(c11[2]), .QN(c11[0]), .SE(se_a), .SI(scan_in[11]));
  SDFHx1_ASAP7_75t_R \u_engine.bits_reg[1]  (.CLK(clk_core), .D(c11[0]), .QN(c11[1]), .SE(se_a), .SI(c11[0]));
  SDFHx1_ASAP7_75t_R \u_engine.bits_reg[2]  (.CLK(clk_core), .D(c11[1]), .QN(c11[2]), .SE(se_a), .SI(c11[1]));
  INVx1_ASAP7_75t_R scan_inv_11a (.A(c11[2]), .Y(inv11a));
  INVx2_ASAP7_75t_R scan_inv_11b (.A(inv11a), .Y(inv11b));
  assign scan_out[11] = inv11b;

  // Chains 12 to 15: two flops each
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[0]  (.CLK(clk_core_buf), .D(s_axis_tdata[12]), .QN(c12[0]), .SE(se_a), .SI(scan_in[12]));
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[1]  (.CLK(clk_core_buf), .D(c12[0]), .QN(c12[1]), .SE(se_a), .SI(c12[0]));
  assign scan_out[12] = c12[1];
  SDFHx1_ASAP7_75t_R \u_egress_fifo.read_reg[0]  (.CLK(clk_egress), .D(s_axis_tdata[13]), .QN(c13[0]), .SE(se_b), .SI(scan_in[13]));
  SDFHx1_ASAP7_75t_R \u_egress_fifo.read_reg[1]  (.CLK(clk_egress), .D(c13[0]), .QN(c13[1]), .SE(se_b), .SI(c13[0]));
  assign scan_out[13] = c13[1];
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[2]  (.CLK(clk_core), .D(s_axis_tdata[14]), .QN(c14[0]), .SE(se_a), .SI(scan_in[14]));
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[3]  (.CLK(clk_core), .D(c14[0]), .QN(c14[1]), .SE(se_a), .SI(c14[0]));
  assign scan_out[14] = c14[1];
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[4]  (.CLK(clk_core), .D(s_axis_tdata[15]), .QN(c15[0]), .SE(se_a), .SI(scan_in[15]));
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[5]  (.CLK(clk_core), .D(c15[0]), .QN(c15[1]), .SE(se_a), .SI(c15[0]));
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[6]  (.CLK(clk_core), .D(c15[1]), .QN(extra15[0]), .SE(se_a), .SI(c15[1]));
  SDFHx1_ASAP7_75t_R \u_packer.fill_reg[7]  (.CLK(clk_core), .D(extra15[0]), .QN(extra15[1]), .SE(se_a), .SI(extra15[0]));
  assign scan_out[15] = extra15[1];

  // Functional outputs
  INVx1_ASAP7_75t_R ready_out (.A(c4[2]), .Y(s_axis_tready));
  BUFx2_ASAP7_75t_R valid_out (.A(c8[2]), .Y(m_axis_tvalid));
  assign m_axis_tdata = {124'd0, c13[1], c2[2], c8[1], c8[0]};
  assign m_axis_tkeep = 16'hffff;
  assign m_axis_tlast = tie_lo;
  assign m_axis_tid = 4'd0;
  assign m_axis_tuser = tie_lo;
endmodule
