.. ============================================================================
.. syntax.rst
.. VVC syntax subset, source constraints and rewrite rules
.. ============================================================================

===========================
Bilene-BSR Syntax Subset
===========================

The rewrite engines parse the source streams' SPS, PPS, picture headers,
slice headers and ALF APS one syntax element per cycle. A syntax sequencer
walks the tables of this chapter in order, so that every element that the
engine meets is one of the rows below, and the header end is found by
parsing. Each element is parsed, and then captured into the source context,
checked, substituted or folded into the picture header signature, as its row
says. Every element of a picture header or slice header is also written to
the engine's bit packer, so that the rewritten header is the source header
with the substitutions of section 6 applied.

The source streams come from the system's own tile encoders, which are
constrained as section 3 states. The syntax is that of H.266 (Versatile Video
Coding), section 7.3, and element names, descriptors and inference rules are
those of H.266, section 7.4. Elements that the constraints remove are not
listed in the tables; each table is followed by the list of them.

1 Notation
==========

The descriptors are those of H.266, section 7.2, restricted as follows.

==========  ===================================================================
descriptor  code
==========  ===================================================================
u(n)        n bits, first bit most significant, n from 1 to 32
u(v)        unsigned, with the width given in the row
f(n)        n bits of a fixed value
ue(v)       Exp-Golomb code of at most 31 bits (at most 15 leading zero bits)
se(v)       signed Exp-Golomb code, same length limit as ue(v)
==========  ===================================================================

The action column uses the following terms.

================  ==============================================================
action            meaning
================  ==============================================================
parse             the element is read; its value may steer later rows
capture F         the value is written to context field F (section 4)
check = v         the value must be v, else the source is in error (section 8)
check <= v        the value must be at most v, else the source is in error
substitute        the output gets another value, given in the row and section 6
signature         the code bits are folded into the PH signature (section 7)
================  ==============================================================

Conditions name context fields (``ctx_*``), earlier elements of the same
structure and the NAL unit's ``nal_unit_type``. An element that is absent
takes the value that H.266 infers for it, and a context field whose element
is absent is written with the value given in its row. A loop row repeats the
rows that follow it, as many as it says, with the loop index in the given
range. Loop counts are at most 255.

2 NAL unit types
================

Each source NAL unit is handled by its ``nal_unit_type`` (H.266, Table 5) as
below. The NAL unit header is never changed.

=====  ==============  ======================================================
type   name            handling
=====  ==============  ======================================================
0      TRAIL_NUT       slice: header rewritten, slice data copied
1      STSA_NUT        slice
2      RADL_NUT        slice
3      RASL_NUT        slice
4-6    RSV_VCL_4..6    pass class
7      IDR_W_RADL      slice
8      IDR_N_LP        slice
9      CRA_NUT         slice
10     GDR_NUT         slice
11     RSV_IRAP_11     pass class
12     OPI_NUT         pass class
13     DCI_NUT         pass class
14     VPS_NUT         dropped and counted (counter 7); the merged VPS comes from
                       the session's template
15     SPS_NUT         parsed into the source context, not forwarded
16     PPS_NUT         parsed into the source context, not forwarded
17     PREFIX_APS_NUT  by ``aps_params_type``: ALF (0) is patched and emitted,
                       LMCS (1), scaling list (2) and reserved values are
                       dropped and counted (counter 7)
18     SUFFIX_APS_NUT  dropped and counted (counter 7)
19     PH_NUT          parsed; the PH of the source in slot 0 is rewritten and
                       emitted, every other source's PH is compared with it by
                       signature and dropped
20-31  AUD_NUT to      pass class
       UNSPEC_31
=====  ==============  ======================================================

A NAL unit of the pass class is emitted unchanged when bit ``nal_unit_type``
of PASS_TYPES is set, and is dropped and counted (counter 7) when it is
clear. Suffix APS are dropped because a subpicture's items end with its slice,
so an ALF APS must be sent as a prefix APS.

The engine takes its decisions for a NAL unit in the order below, and the
first that applies ends them.

=====  ====================================================  =====================
order  condition                                             outcome
=====  ====================================================  =====================
1      SPS or PPS                                            parsed (section 5)
2      the source is idle (no own map entry, or its session  dropped, counter 3
       is disabled)
3      VPS or suffix APS                                     dropped, counter 7
4      the source is not ready (section 4.1)                 dropped, counter 3
5      pass class                                            passed, or dropped
                                                             with counter 7
6      PH, prefix APS or slice                               parsed (section 5)
=====  ====================================================  =====================

3 Source-stream constraints
===========================

A source stream must satisfy H.266 and the constraints below. The engine
checks each one where the tables say so. A violation marks the source in
error, and its NAL units are dropped and counted until a valid SPS and a
valid PPS have arrived (section 4.1).

3.1 SPS
-------

The SPS must have the values below.

================================================  ===========================================
element                                           required
================================================  ===========================================
sps_max_sublayers_minus1                          0
gci_present_flag                                  0, where the profile_tier_level() is present
sps_subpic_info_present_flag                      0, or 1 with sps_num_subpics_minus1 0
sps_num_extra_ph_bytes, sps_num_extra_sh_bytes    0
sps_entropy_coding_sync_enabled_flag              0
sps_same_qp_table_for_chroma_flag                 1, where present
sps_lmcs_enabled_flag                             0
sps_explicit_scaling_list_enabled_flag            0
sps_weighted_pred_flag, sps_weighted_bipred_flag  0
sps_long_term_ref_pics_flag                       0
sps_inter_layer_prediction_enabled_flag           0, where present
sps_num_ref_pic_lists[i]                          at most 8
num_ref_entries[i][j]                             at most 15, in the SPS and in slice headers
sps_palette_enabled_flag                          0
sps_ladf_enabled_flag                             0
sps_virtual_boundaries_enabled_flag               0
sps_timing_hrd_params_present_flag                0, where present
================================================  ===========================================

Four of these are conditional in H.266 and are required only where present.
gci_present_flag and sps_timing_hrd_params_present_flag exist only when
sps_ptl_dpb_hrd_params_present_flag is 1, sps_same_qp_table_for_chroma_flag
only when sps_chroma_format_idc is not 0 (it is inferred 1 otherwise), and
sps_inter_layer_prediction_enabled_flag only when sps_video_parameter_set_id is
not 0.

With sps_subpic_info_present_flag 1 and one subpicture, the SPS carries no
subpicture layout, and the source's slice headers carry an sh_subpic_id of
sps_subpic_id_len_minus1 + 1 bits, which is replaced (section 6.2). The
subpicture ID itself is never used.

The SPS is parsed up to and including sps_timing_hrd_params_present_flag, or
up to sps_virtual_boundaries_enabled_flag when
sps_ptl_dpb_hrd_params_present_flag is 0. No later SPS element changes the
syntax of a picture header or slice header, and the SPS is not forwarded, so
sps_field_seq_flag, the VUI, the extensions and the trailing bits are neither
parsed nor checked. Parsing also stops at the first failed check.

3.2 PPS
-------

The PPS must have the values below.

================================================  ====================================================
element                                           required
================================================  ====================================================
pps_seq_parameter_set_id                          the source's SPS ID, with a valid SPS in the context
pps_no_pic_partition_flag                         1
pps_subpic_id_mapping_present_flag                0
pps_weighted_pred_flag, pps_weighted_bipred_flag  0
pps_picture_header_extension_present_flag         0
pps_slice_header_extension_present_flag           0
================================================  ====================================================

With pps_no_pic_partition_flag 1 a source picture is one tile and one slice,
pps_rect_slice_flag is inferred 1, and every pps_*_info_in_ph_flag is
inferred 0, so all tool information is in the slice headers. The weighted
prediction flags are required 0 by H.266 when the SPS flags are 0, and are
checked here because the slice header's pred_weight_table() is not in the
subset. The PPS is parsed up to and including
pps_slice_header_extension_present_flag, because no later element changes a
header's syntax; pps_extension_flag and what follows are not parsed.

3.3 Picture header, slices and ALF APS
--------------------------------------

Every picture has its PH in a PH NAL unit of its own
(sh_picture_header_in_slice_header_flag 0), and ph_pic_parameter_set_id must
be the ID of the source's PPS. A source picture is one slice, in one NAL
unit.

Each source uses ALF APS IDs 0 to count - 1 only, where count is the ALF APS
ID count of its SRC_CFG register. The host gives the sources of a session
disjoint ranges base to base + count - 1 within 0 to 7. An ALF APS, or an
ALF APS ID in a slice header, at or beyond the count is a violation. ALF APS
are sent as prefix APS.

4 Source context
================

The source context keeps, for each source, the fields below. They hold what
the picture header and slice header syntax needs, and nothing else. Every
field is cleared by the core reset.

4.1 Source state
----------------

Three state bits decide whether a source's NAL units are parsed.

===============  =====  ========================================================
field            width  meaning
===============  =====  ========================================================
ctx_sps_valid    1      an SPS that passed every check has arrived
ctx_pps_valid    1      a PPS that passed every check has arrived since that SPS;
                        the source is ready
ctx_error        1      the source is in error (SRC_STATUS bit 0)
===============  =====  ========================================================

An SPS that passes every check sets ctx_sps_valid and clears ctx_pps_valid,
so that a PPS must follow it. A PPS that passes every check, including the
match of pps_seq_parameter_set_id with ctx_sps_id while ctx_sps_valid is 1,
sets ctx_pps_valid and clears ctx_error. A violation in any NAL unit clears
ctx_sps_valid and ctx_pps_valid, sets ctx_error, and drops the NAL unit
(counter 8). A source is ready while ctx_pps_valid is 1. The PH, slices, APS
and pass-class NAL units of a source that is not ready are dropped and counted
(counter 3) without being parsed.

4.2 Fields
----------

The fields below are captured by the rows of section 5. Each is written only
by an SPS, PPS or PH of its own source.

========================  ======  ==========================================================  ====
field                     width   source element                                              from
========================  ======  ==========================================================  ====
ctx_sps_id                4       sps_seq_parameter_set_id                                    SPS
ctx_chroma_format         2       sps_chroma_format_idc                                       SPS
ctx_subpic_present        1       sps_subpic_info_present_flag                                SPS
ctx_subpic_len_m1         4       sps_subpic_id_len_minus1 (0 when absent)                    SPS
ctx_poc_lsb_len_m4        4       sps_log2_max_pic_order_cnt_lsb_minus4                       SPS
ctx_poc_msb_flag          1       sps_poc_msb_cycle_flag                                      SPS
ctx_poc_msb_len_m1        5       sps_poc_msb_cycle_len_minus1 (0 when absent)                SPS
ctx_partition_override    1       sps_partition_constraints_override_enabled_flag             SPS
ctx_dual_tree             1       sps_qtbtt_dual_tree_intra_flag (0 when absent)              SPS
ctx_transform_skip        1       sps_transform_skip_enabled_flag                             SPS
ctx_joint_cbcr            1       sps_joint_cbcr_enabled_flag (0 when absent)                 SPS
ctx_sao                   1       sps_sao_enabled_flag                                        SPS
ctx_alf                   1       sps_alf_enabled_flag                                        SPS
ctx_ccalf                 1       sps_ccalf_enabled_flag (0 when absent)                      SPS
ctx_idr_rpl               1       sps_idr_rpl_present_flag                                    SPS
ctx_rpl_count[i]          4 x 2   sps_num_ref_pic_lists[i]; list 1 takes list 0's count when  SPS
                                  sps_rpl1_same_as_rpl0_flag is 1
ctx_rpl_entries[i][j]     4 x 16  num_ref_entries[i][j], j from 0 to 7; list 1 takes list     SPS
                                  0's entries when sps_rpl1_same_as_rpl0_flag is 1
ctx_temporal_mvp          1       sps_temporal_mvp_enabled_flag                               SPS
ctx_mmvd_fullpel          1       sps_mmvd_fullpel_only_enabled_flag (0 when absent)          SPS
ctx_bdof_in_ph            1       sps_bdof_control_present_in_ph_flag (0 when absent)         SPS
ctx_dmvr_in_ph            1       sps_dmvr_control_present_in_ph_flag (0 when absent)         SPS
ctx_prof_in_ph            1       sps_prof_control_present_in_ph_flag (0 when absent)         SPS
ctx_dep_quant             1       sps_dep_quant_enabled_flag                                  SPS
ctx_sign_hiding           1       sps_sign_data_hiding_enabled_flag                           SPS
ctx_pps_id                6       pps_pic_parameter_set_id                                    PPS
ctx_output_flag           1       pps_output_flag_present_flag                                PPS
ctx_cabac_init            1       pps_cabac_init_present_flag                                 PPS
ctx_default_gt1[i]        1 x 2   pps_num_ref_idx_default_active_minus1[i] > 0                PPS
ctx_rpl1_idx              1       pps_rpl1_idx_present_flag                                   PPS
ctx_cu_qp_delta           1       pps_cu_qp_delta_enabled_flag                                PPS
ctx_chroma_offsets        1       pps_chroma_tool_offsets_present_flag                        PPS
ctx_slice_chroma_qp       1       pps_slice_chroma_qp_offsets_present_flag (0 when absent)    PPS
ctx_chroma_qp_list        1       pps_cu_chroma_qp_offset_list_enabled_flag (0 when absent)   PPS
ctx_dbf_override          1       pps_deblocking_filter_override_enabled_flag (0 when         PPS
                                  absent)
ctx_dbf_disabled          1       pps_deblocking_filter_disabled_flag (0 when absent)         PPS
ctx_ph_inter              1       ph_inter_slice_allowed_flag                                 PH
ctx_ph_tmvp               1       ph_temporal_mvp_enabled_flag (0 when absent)                PH
========================  ======  ==========================================================  ====

The fields hold 127 bits for each source, 64 of them in the reference
picture list table. The reset value of every field is 0. A field is written
when its row is parsed, before the structure's checks are complete, so a
failing SPS or PPS leaves fields that are not used, since the source is then
not ready.

The engine also keeps temporaries for the NAL unit that it parses: the value
of each parse-only element that a later condition names, loop counters, and
for a slice the slice type and the entry counts of its two reference picture
lists. These do not outlive the NAL unit.

5 Syntax tables
===============

5.1 NAL unit header
-------------------

The NAL unit header (H.266, section 7.3.1.2) is the two bytes ahead of the
RBSP and is carried in the descriptor. It is not parsed by the engine and is
emitted unchanged.

=====================  ====  =========================================
element                desc  use
=====================  ====  =========================================
forbidden_zero_bit     f(1)  copied
nuh_reserved_zero_bit  u(1)  copied
nuh_layer_id           u(6)  copied
nal_unit_type          u(5)  selects the handling (section 2)
nuh_temporal_id_plus1  u(3)  copied
=====================  ====  =========================================

5.2 Sequence parameter set
--------------------------

The SPS RBSP (H.266, section 7.3.2.4) is parsed as follows, up to the end
given in section 3.1.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
sps_seq_parameter_set_id                          u(4)    always                                            capture ctx_sps_id
sps_video_parameter_set_id                        u(4)    always                                            parse
sps_max_sublayers_minus1                          u(3)    always                                            check = 0
sps_chroma_format_idc                             u(2)    always                                            capture ctx_chroma_format
sps_log2_ctu_size_minus5                          u(2)    always                                            parse
sps_ptl_dpb_hrd_params_present_flag               u(1)    always                                            parse
profile_tier_level(1, 0)                          5.3     sps_ptl_dpb_hrd_params_present_flag               table 5.3
sps_gdr_enabled_flag                              u(1)    always                                            parse
sps_ref_pic_resampling_enabled_flag               u(1)    always                                            parse
sps_res_change_in_clvs_allowed_flag               u(1)    sps_ref_pic_resampling_enabled_flag               parse
sps_pic_width_max_in_luma_samples                 ue(v)   always                                            parse
sps_pic_height_max_in_luma_samples                ue(v)   always                                            parse
sps_conformance_window_flag                       u(1)    always                                            parse
loop (next 1 row)                                         sps_conformance_window_flag; 4 times
sps_conf_win_*_offset                             ue(v)   (left, right, top, bottom)                        parse
sps_subpic_info_present_flag                      u(1)    always                                            capture ctx_subpic_present
sps_num_subpics_minus1                            ue(v)   sps_subpic_info_present_flag                      check = 0
sps_subpic_id_len_minus1                          ue(v)   sps_subpic_info_present_flag                      check <= 15, capture ctx_subpic_len_m1
                                                                                                            (0 when absent)
sps_subpic_id_mapping_explicitly_signalled_flag   u(1)    sps_subpic_info_present_flag                      parse
sps_subpic_id_mapping_present_flag                u(1)    sps_subpic_info_present_flag and                  parse
                                                          sps_subpic_id_mapping_explicitly_signalled_flag
sps_subpic_id[0]                                  u(v)    as above and sps_subpic_id_mapping_present_flag;  parse
                                                          ctx_subpic_len_m1 + 1 bits
sps_bitdepth_minus8                               ue(v)   always                                            parse
sps_entropy_coding_sync_enabled_flag              u(1)    always                                            check = 0
sps_entry_point_offsets_present_flag              u(1)    always                                            parse
sps_log2_max_pic_order_cnt_lsb_minus4             u(4)    always                                            check <= 12, capture ctx_poc_lsb_len_m4
sps_poc_msb_cycle_flag                            u(1)    always                                            capture ctx_poc_msb_flag
sps_poc_msb_cycle_len_minus1                      ue(v)   sps_poc_msb_cycle_flag                            check <= 27 -
                                                                                                            sps_log2_max_pic_order_cnt_lsb_minus4,
                                                                                                            capture ctx_poc_msb_len_m1 (0 when
                                                                                                            absent)
sps_num_extra_ph_bytes                            u(2)    always                                            check = 0
sps_num_extra_sh_bytes                            u(2)    always                                            check = 0
dpb_parameters(0, 0)                              5.4     sps_ptl_dpb_hrd_params_present_flag               table 5.4
sps_log2_min_luma_coding_block_size_minus2        ue(v)   always                                            parse
sps_partition_constraints_override_enabled_flag   u(1)    always                                            capture ctx_partition_override
sps_log2_diff_min_qt_min_cb_intra_slice_luma      ue(v)   always                                            parse
sps_max_mtt_hierarchy_depth_intra_slice_luma      ue(v)   always                                            parse
sps_log2_diff_max_bt_min_qt_intra_slice_luma      ue(v)   sps_max_mtt_hierarchy_depth_intra_slice_luma !=   parse
                                                          0
sps_log2_diff_max_tt_min_qt_intra_slice_luma      ue(v)   sps_max_mtt_hierarchy_depth_intra_slice_luma !=   parse
                                                          0
sps_qtbtt_dual_tree_intra_flag                    u(1)    ctx_chroma_format != 0                            capture ctx_dual_tree (0 when absent)
sps_log2_diff_min_qt_min_cb_intra_slice_chroma    ue(v)   sps_qtbtt_dual_tree_intra_flag                    parse
sps_max_mtt_hierarchy_depth_intra_slice_chroma    ue(v)   sps_qtbtt_dual_tree_intra_flag                    parse
sps_log2_diff_max_bt_min_qt_intra_slice_chroma    ue(v)   sps_qtbtt_dual_tree_intra_flag and                parse
                                                          sps_max_mtt_hierarchy_depth_intra_slice_chroma
                                                          != 0
sps_log2_diff_max_tt_min_qt_intra_slice_chroma    ue(v)   as the row above                                  parse
sps_log2_diff_min_qt_min_cb_inter_slice           ue(v)   always                                            parse
sps_max_mtt_hierarchy_depth_inter_slice           ue(v)   always                                            parse
sps_log2_diff_max_bt_min_qt_inter_slice           ue(v)   sps_max_mtt_hierarchy_depth_inter_slice != 0      parse
sps_log2_diff_max_tt_min_qt_inter_slice           ue(v)   sps_max_mtt_hierarchy_depth_inter_slice != 0      parse
sps_max_luma_transform_size_64_flag               u(1)    sps_log2_ctu_size_minus5 != 0                     parse (0 when absent)
sps_transform_skip_enabled_flag                   u(1)    always                                            capture ctx_transform_skip
sps_log2_transform_skip_max_size_minus2           ue(v)   sps_transform_skip_enabled_flag                   parse
sps_bdpcm_enabled_flag                            u(1)    sps_transform_skip_enabled_flag                   parse
sps_mts_enabled_flag                              u(1)    always                                            parse
sps_explicit_mts_intra_enabled_flag               u(1)    sps_mts_enabled_flag                              parse
sps_explicit_mts_inter_enabled_flag               u(1)    sps_mts_enabled_flag                              parse
sps_lfnst_enabled_flag                            u(1)    always                                            parse
sps_joint_cbcr_enabled_flag                       u(1)    ctx_chroma_format != 0                            capture ctx_joint_cbcr (0 when absent)
sps_same_qp_table_for_chroma_flag                 u(1)    ctx_chroma_format != 0                            check = 1
sps_qp_table_start_minus26[0]                     se(v)   ctx_chroma_format != 0                            parse
sps_num_points_in_qp_table_minus1[0]              ue(v)   ctx_chroma_format != 0                            parse
loop (next 2 rows)                                        ctx_chroma_format != 0; j = 0 ..
                                                          sps_num_points_in_qp_table_minus1[0]
sps_delta_qp_in_val_minus1[0][j]                  ue(v)   in the loop                                       parse
sps_delta_qp_diff_val[0][j]                       ue(v)   in the loop                                       parse
sps_sao_enabled_flag                              u(1)    always                                            capture ctx_sao
sps_alf_enabled_flag                              u(1)    always                                            capture ctx_alf
sps_ccalf_enabled_flag                            u(1)    sps_alf_enabled_flag and ctx_chroma_format != 0   capture ctx_ccalf (0 when absent)
sps_lmcs_enabled_flag                             u(1)    always                                            check = 0
sps_weighted_pred_flag                            u(1)    always                                            check = 0
sps_weighted_bipred_flag                          u(1)    always                                            check = 0
sps_long_term_ref_pics_flag                       u(1)    always                                            check = 0
sps_inter_layer_prediction_enabled_flag           u(1)    sps_video_parameter_set_id != 0                   check = 0
sps_idr_rpl_present_flag                          u(1)    always                                            capture ctx_idr_rpl
sps_rpl1_same_as_rpl0_flag                        u(1)    always                                            parse
sps_num_ref_pic_lists[0]                          ue(v)   always                                            check <= 8, capture ctx_rpl_count[0]
                                                                                                            (and [1] when
                                                                                                            sps_rpl1_same_as_rpl0_flag)
loop (next 1 row)                                         j = 0 .. sps_num_ref_pic_lists[0] - 1
ref_pic_list_struct(0, j)                         5.5     in the loop                                       table 5.5
sps_num_ref_pic_lists[1]                          ue(v)   not sps_rpl1_same_as_rpl0_flag                    check <= 8, capture ctx_rpl_count[1]
loop (next 1 row)                                         not sps_rpl1_same_as_rpl0_flag; j = 0 ..
                                                          sps_num_ref_pic_lists[1] - 1
ref_pic_list_struct(1, j)                         5.5     in the loop                                       table 5.5
sps_ref_wraparound_enabled_flag                   u(1)    always                                            parse
sps_temporal_mvp_enabled_flag                     u(1)    always                                            capture ctx_temporal_mvp
sps_sbtmvp_enabled_flag                           u(1)    sps_temporal_mvp_enabled_flag                     parse
sps_amvr_enabled_flag                             u(1)    always                                            parse
sps_bdof_enabled_flag                             u(1)    always                                            parse
sps_bdof_control_present_in_ph_flag               u(1)    sps_bdof_enabled_flag                             capture ctx_bdof_in_ph (0 when absent)
sps_smvd_enabled_flag                             u(1)    always                                            parse
sps_dmvr_enabled_flag                             u(1)    always                                            parse
sps_dmvr_control_present_in_ph_flag               u(1)    sps_dmvr_enabled_flag                             capture ctx_dmvr_in_ph (0 when absent)
sps_mmvd_enabled_flag                             u(1)    always                                            parse
sps_mmvd_fullpel_only_enabled_flag                u(1)    sps_mmvd_enabled_flag                             capture ctx_mmvd_fullpel (0 when absent)
sps_six_minus_max_num_merge_cand                  ue(v)   always                                            parse
sps_sbt_enabled_flag                              u(1)    always                                            parse
sps_affine_enabled_flag                           u(1)    always                                            parse
sps_five_minus_max_num_subblock_merge_cand        ue(v)   sps_affine_enabled_flag                           parse
sps_6param_affine_enabled_flag                    u(1)    sps_affine_enabled_flag                           parse
sps_affine_amvr_enabled_flag                      u(1)    sps_affine_enabled_flag and                       parse
                                                          sps_amvr_enabled_flag
sps_affine_prof_enabled_flag                      u(1)    sps_affine_enabled_flag                           parse
sps_prof_control_present_in_ph_flag               u(1)    sps_affine_enabled_flag and                       capture ctx_prof_in_ph (0 when absent)
                                                          sps_affine_prof_enabled_flag
sps_bcw_enabled_flag                              u(1)    always                                            parse
sps_ciip_enabled_flag                             u(1)    always                                            parse
sps_gpm_enabled_flag                              u(1)    sps_six_minus_max_num_merge_cand <= 4             parse
sps_max_num_merge_cand_minus_max_num_gpm_cand     ue(v)   sps_gpm_enabled_flag and                          parse
                                                          sps_six_minus_max_num_merge_cand <= 3
sps_log2_parallel_merge_level_minus2              ue(v)   always                                            parse
sps_isp_enabled_flag                              u(1)    always                                            parse
sps_mrl_enabled_flag                              u(1)    always                                            parse
sps_mip_enabled_flag                              u(1)    always                                            parse
sps_cclm_enabled_flag                             u(1)    ctx_chroma_format != 0                            parse
sps_chroma_horizontal_collocated_flag             u(1)    ctx_chroma_format = 1                             parse
sps_chroma_vertical_collocated_flag               u(1)    ctx_chroma_format = 1                             parse
sps_palette_enabled_flag                          u(1)    always                                            check = 0
sps_act_enabled_flag                              u(1)    ctx_chroma_format = 3 and not                     parse
                                                          sps_max_luma_transform_size_64_flag
sps_min_qp_prime_ts                               ue(v)   sps_transform_skip_enabled_flag                   parse
sps_ibc_enabled_flag                              u(1)    always                                            parse
sps_six_minus_max_num_ibc_merge_cand              ue(v)   sps_ibc_enabled_flag                              parse
sps_ladf_enabled_flag                             u(1)    always                                            check = 0
sps_explicit_scaling_list_enabled_flag            u(1)    always                                            check = 0
sps_dep_quant_enabled_flag                        u(1)    always                                            capture ctx_dep_quant
sps_sign_data_hiding_enabled_flag                 u(1)    always                                            capture ctx_sign_hiding
sps_virtual_boundaries_enabled_flag               u(1)    always                                            check = 0; last element when
                                                                                                            sps_ptl_dpb_hrd_params_present_flag is 0
sps_timing_hrd_params_present_flag                u(1)    sps_ptl_dpb_hrd_params_present_flag               check = 0; last element
================================================  ======  ================================================  ========================================

The constraints remove these SPS elements: sps_independent_subpics_flag,
sps_subpic_same_size_flag and the per-subpicture loop (one subpicture),
sps_extra_ph_bit_present_flag and sps_extra_sh_bit_present_flag,
sps_sublayer_dpb_params_flag (one sublayer), the second and third chroma QP
tables, the LADF loop, the scaling matrix flags and the virtual boundary
elements. sps_min_qp_prime_ts is present only by sps_transform_skip_enabled_flag
because sps_palette_enabled_flag is 0.

5.3 profile_tier_level(1, 0)
----------------------------

The profile, tier and level structure (H.266, section 7.3.3.1) and its
general_constraints_info() (section 7.3.3.2) are parsed as follows. The
structure starts byte-aligned in the SPS.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
general_profile_idc                               u(7)    always                                            parse
general_tier_flag                                 u(1)    always                                            parse
general_level_idc                                 u(8)    always                                            parse
ptl_frame_only_constraint_flag                    u(1)    always                                            parse
ptl_multilayer_enabled_flag                       u(1)    always                                            parse
gci_present_flag                                  u(1)    always                                            check = 0
gci_alignment_zero_bit                            f(1)    until byte-aligned (5 bits)                       parse
ptl_num_sub_profiles                              u(8)    always                                            parse
loop (next 1 row)                                         i = 0 .. ptl_num_sub_profiles - 1
general_sub_profile_idc[i]                        u(32)   in the loop                                       parse
================================================  ======  ================================================  ========================================

With MaxNumSubLayersMinus1 0 the structure has no ptl_sublayer_level_present_flag
and no sublayer_level_idc, and ptl_reserved_zero_bit is absent because the
structure is byte-aligned after the GCI. With gci_present_flag 0 the GCI has
no constraint flags.

5.4 dpb_parameters(0, 0)
------------------------

The DPB parameters (H.266, section 7.3.4) hold one set for the single
sublayer.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
dpb_max_dec_pic_buffering_minus1[0]               ue(v)   always                                            parse
dpb_max_num_reorder_pics[0]                       ue(v)   always                                            parse
dpb_max_latency_increase_plus1[0]                 ue(v)   always                                            parse
================================================  ======  ================================================  ========================================

H.266 allows dpb_max_latency_increase_plus1 up to 2^32 - 2, and the code
limit of section 8 bounds it at 65,534.

5.5 ref_pic_list_struct(listIdx, rplsIdx)
-----------------------------------------

A reference picture list structure (H.266, section 7.3.10) is parsed in the
SPS, with rplsIdx below sps_num_ref_pic_lists[listIdx], and in a slice
header's ref_pic_lists(), with rplsIdx equal to ctx_rpl_count[listIdx].

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
num_ref_entries[listIdx][rplsIdx]                 ue(v)   always                                            check <= 15; in the SPS capture
                                                                                                            ctx_rpl_entries[listIdx][rplsIdx] (and
                                                                                                            [1][rplsIdx] when
                                                                                                            sps_rpl1_same_as_rpl0_flag), in a slice
                                                                                                            header the list's entry count
loop (next 2 rows)                                        i = 0 .. num_ref_entries - 1
abs_delta_poc_st[listIdx][rplsIdx][i]             ue(v)   in the loop                                       parse
strp_entry_sign_flag[listIdx][rplsIdx][i]         u(1)    in the loop                                       parse
================================================  ======  ================================================  ========================================

The constraints remove ltrp_in_header_flag, inter_layer_ref_pic_flag,
ilrp_idx, st_ref_pic_flag (inferred 1) and rpls_poc_lsb_lt. With weighted
prediction off, AbsDeltaPocSt is abs_delta_poc_st + 1 for every entry, which
is never 0, so strp_entry_sign_flag is always present.

5.6 Picture parameter set
-------------------------

The PPS RBSP (H.266, section 7.3.2.5) is parsed as follows, up to the end
given in section 3.2.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
pps_pic_parameter_set_id                          u(6)    always                                            capture ctx_pps_id
pps_seq_parameter_set_id                          u(4)    always                                            check = ctx_sps_id, with ctx_sps_valid 1
pps_mixed_nalu_types_in_pic_flag                  u(1)    always                                            parse
pps_pic_width_in_luma_samples                     ue(v)   always                                            parse
pps_pic_height_in_luma_samples                    ue(v)   always                                            parse
pps_conformance_window_flag                       u(1)    always                                            parse
loop (next 1 row)                                         pps_conformance_window_flag; 4 times
pps_conf_win_*_offset                             ue(v)   (left, right, top, bottom)                        parse
pps_scaling_window_explicit_signalling_flag       u(1)    always                                            parse
loop (next 1 row)                                         pps_scaling_window_explicit_signalling_flag; 4
                                                          times
pps_scaling_win_*_offset                          se(v)   (left, right, top, bottom)                        parse
pps_output_flag_present_flag                      u(1)    always                                            capture ctx_output_flag
pps_no_pic_partition_flag                         u(1)    always                                            check = 1
pps_subpic_id_mapping_present_flag                u(1)    always                                            check = 0
pps_cabac_init_present_flag                       u(1)    always                                            capture ctx_cabac_init
pps_num_ref_idx_default_active_minus1[0]          ue(v)   always                                            capture ctx_default_gt1[0] = (value > 0)
pps_num_ref_idx_default_active_minus1[1]          ue(v)   always                                            capture ctx_default_gt1[1] = (value > 0)
pps_rpl1_idx_present_flag                         u(1)    always                                            capture ctx_rpl1_idx
pps_weighted_pred_flag                            u(1)    always                                            check = 0
pps_weighted_bipred_flag                          u(1)    always                                            check = 0
pps_ref_wraparound_enabled_flag                   u(1)    always                                            parse
pps_pic_width_minus_wraparound_offset             ue(v)   pps_ref_wraparound_enabled_flag                   parse
pps_init_qp_minus26                               se(v)   always                                            parse
pps_cu_qp_delta_enabled_flag                      u(1)    always                                            capture ctx_cu_qp_delta
pps_chroma_tool_offsets_present_flag              u(1)    always                                            capture ctx_chroma_offsets
pps_cb_qp_offset                                  se(v)   pps_chroma_tool_offsets_present_flag              parse
pps_cr_qp_offset                                  se(v)   pps_chroma_tool_offsets_present_flag              parse
pps_joint_cbcr_qp_offset_present_flag             u(1)    pps_chroma_tool_offsets_present_flag              parse
pps_joint_cbcr_qp_offset_value                    se(v)   pps_chroma_tool_offsets_present_flag and          parse
                                                          pps_joint_cbcr_qp_offset_present_flag
pps_slice_chroma_qp_offsets_present_flag          u(1)    pps_chroma_tool_offsets_present_flag              capture ctx_slice_chroma_qp (0 when
                                                                                                            absent)
pps_cu_chroma_qp_offset_list_enabled_flag         u(1)    pps_chroma_tool_offsets_present_flag              capture ctx_chroma_qp_list (0 when
                                                                                                            absent)
pps_chroma_qp_offset_list_len_minus1              ue(v)   pps_chroma_tool_offsets_present_flag and          parse
                                                          pps_cu_chroma_qp_offset_list_enabled_flag
loop (next 3 rows)                                        as the row above; i = 0 ..
                                                          pps_chroma_qp_offset_list_len_minus1
pps_cb_qp_offset_list[i]                          se(v)   in the loop                                       parse
pps_cr_qp_offset_list[i]                          se(v)   in the loop                                       parse
pps_joint_cbcr_qp_offset_list[i]                  se(v)   in the loop and                                   parse
                                                          pps_joint_cbcr_qp_offset_present_flag
pps_deblocking_filter_control_present_flag        u(1)    always                                            parse
pps_deblocking_filter_override_enabled_flag       u(1)    pps_deblocking_filter_control_present_flag        capture ctx_dbf_override (0 when absent)
pps_deblocking_filter_disabled_flag               u(1)    pps_deblocking_filter_control_present_flag        capture ctx_dbf_disabled (0 when absent)
pps_luma_beta_offset_div2                         se(v)   pps_deblocking_filter_control_present_flag and    parse
                                                          not pps_deblocking_filter_disabled_flag
pps_luma_tc_offset_div2                           se(v)   as the row above                                  parse
pps_cb_beta_offset_div2                           se(v)   as the row above and                              parse
                                                          pps_chroma_tool_offsets_present_flag
pps_cb_tc_offset_div2                             se(v)   as the row above                                  parse
pps_cr_beta_offset_div2                           se(v)   as the row above                                  parse
pps_cr_tc_offset_div2                             se(v)   as the row above                                  parse
pps_picture_header_extension_present_flag         u(1)    always                                            check = 0
pps_slice_header_extension_present_flag           u(1)    always                                            check = 0; last element
================================================  ======  ================================================  ========================================

The constraints remove pps_num_subpics_minus1, pps_subpic_id_len_minus1 and
pps_subpic_id, the whole partitioning block (pps_log2_ctu_size_minus5 to
pps_loop_filter_across_slices_enabled_flag), pps_dbf_info_in_ph_flag and the
five other pps_*_info_in_ph_flag elements.

5.7 Picture header
------------------

The PH RBSP (H.266, sections 7.3.2.8 and 7.3.2.7) is a
picture_header_structure() followed by rbsp_trailing_bits(). It is parsed
with the source's own context, and every element except
ph_pic_parameter_set_id is folded into the signature.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
ph_gdr_or_irap_pic_flag                           u(1)    always                                            signature; reported with the item
ph_non_ref_pic_flag                               u(1)    always                                            signature
ph_gdr_pic_flag                                   u(1)    ph_gdr_or_irap_pic_flag                           signature
ph_inter_slice_allowed_flag                       u(1)    always                                            capture ctx_ph_inter, signature
ph_intra_slice_allowed_flag                       u(1)    ph_inter_slice_allowed_flag                       signature (1 when absent)
ph_pic_parameter_set_id                           ue(v)   always                                            check = ctx_pps_id; substitute: merged
                                                                                                            PPS ID of the session (SES_CFG), ue(v)
ph_pic_order_cnt_lsb                              u(v)    always; ctx_poc_lsb_len_m4 + 4 bits               signature
ph_recovery_poc_cnt                               ue(v)   ph_gdr_pic_flag                                   signature
ph_poc_msb_cycle_present_flag                     u(1)    ctx_poc_msb_flag                                  signature
ph_poc_msb_cycle_val                              u(v)    ph_poc_msb_cycle_present_flag;                    signature
                                                          ctx_poc_msb_len_m1 + 1 bits
ph_pic_output_flag                                u(1)    ctx_output_flag and not ph_non_ref_pic_flag       signature
ph_partition_constraints_override_flag            u(1)    ctx_partition_override                            signature
ph_log2_diff_min_qt_min_cb_intra_slice_luma       ue(v)   ph_intra_slice_allowed_flag and                   signature
                                                          ph_partition_constraints_override_flag (A)
ph_max_mtt_hierarchy_depth_intra_slice_luma       ue(v)   A                                                 signature
ph_log2_diff_max_bt_min_qt_intra_slice_luma       ue(v)   A and                                             signature
                                                          ph_max_mtt_hierarchy_depth_intra_slice_luma != 0
ph_log2_diff_max_tt_min_qt_intra_slice_luma       ue(v)   as the row above                                  signature
ph_log2_diff_min_qt_min_cb_intra_slice_chroma     ue(v)   A and ctx_dual_tree                               signature
ph_max_mtt_hierarchy_depth_intra_slice_chroma     ue(v)   A and ctx_dual_tree                               signature
ph_log2_diff_max_bt_min_qt_intra_slice_chroma     ue(v)   A and ctx_dual_tree and                           signature
                                                          ph_max_mtt_hierarchy_depth_intra_slice_chroma !=
                                                          0
ph_log2_diff_max_tt_min_qt_intra_slice_chroma     ue(v)   as the row above                                  signature
ph_cu_qp_delta_subdiv_intra_slice                 ue(v)   ph_intra_slice_allowed_flag and ctx_cu_qp_delta   signature
ph_cu_chroma_qp_offset_subdiv_intra_slice         ue(v)   ph_intra_slice_allowed_flag and                   signature
                                                          ctx_chroma_qp_list
ph_log2_diff_min_qt_min_cb_inter_slice            ue(v)   ph_inter_slice_allowed_flag and                   signature
                                                          ph_partition_constraints_override_flag (B)
ph_max_mtt_hierarchy_depth_inter_slice            ue(v)   B                                                 signature
ph_log2_diff_max_bt_min_qt_inter_slice            ue(v)   B and ph_max_mtt_hierarchy_depth_inter_slice !=   signature
                                                          0
ph_log2_diff_max_tt_min_qt_inter_slice            ue(v)   as the row above                                  signature
ph_cu_qp_delta_subdiv_inter_slice                 ue(v)   ph_inter_slice_allowed_flag and ctx_cu_qp_delta   signature
ph_cu_chroma_qp_offset_subdiv_inter_slice         ue(v)   ph_inter_slice_allowed_flag and                   signature
                                                          ctx_chroma_qp_list
ph_temporal_mvp_enabled_flag                      u(1)    ph_inter_slice_allowed_flag and ctx_temporal_mvp  capture ctx_ph_tmvp (0 when absent),
                                                                                                            signature
ph_mmvd_fullpel_only_flag                         u(1)    ph_inter_slice_allowed_flag and ctx_mmvd_fullpel  signature
ph_mvd_l1_zero_flag                               u(1)    ph_inter_slice_allowed_flag                       signature
ph_bdof_disabled_flag                             u(1)    ph_inter_slice_allowed_flag and ctx_bdof_in_ph    signature
ph_dmvr_disabled_flag                             u(1)    ph_inter_slice_allowed_flag and ctx_dmvr_in_ph    signature
ph_prof_disabled_flag                             u(1)    ph_inter_slice_allowed_flag and ctx_prof_in_ph    signature
ph_joint_cbcr_sign_flag                           u(1)    ctx_joint_cbcr                                    signature
rbsp_stop_one_bit                                 f(1)    always                                            must be 1, else a header error;
                                                                                                            rewritten
rbsp_alignment_zero_bit                           f(1)    until byte-aligned                                parse; rewritten
================================================  ======  ================================================  ========================================

The constraints remove ph_extra_bit, every ALF, LMCS, scaling list and
virtual boundary element, the ref_pic_lists() and collocated picture elements
(pps_rpl_info_in_ph_flag 0), pred_weight_table(), ph_qp_delta, the SAO and
deblocking elements and the PH extension. ph_mvd_l1_zero_flag,
ph_bdof_disabled_flag and ph_dmvr_disabled_flag are present by H.266's
presence rule, which holds whenever pps_rpl_info_in_ph_flag is 0. The PH of a
source in any slot updates ctx_ph_inter and ctx_ph_tmvp of that source. A PH
that fails (section 8) before its parse has passed ph_temporal_mvp_enabled_flag,
or the place of that flag when it is absent, keeps the previous ctx_ph_tmvp.

5.8 Slice header
----------------

The slice layer RBSP (H.266, sections 7.3.2.14 and 7.3.7.1) is a
slice_header() followed by the slice data. The slice header is parsed with
the context of the source's latest PH. ``slice_type`` below is sh_slice_type
(0 B, 1 P, 2 I).

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
sh_picture_header_in_slice_header_flag            u(1)    always                                            check = 0
sh_subpic_id                                      u(v)    ctx_subpic_present; ctx_subpic_len_m1 + 1 bits    substitute (section 6.2); written
                                                                                                            whether present or not
sh_slice_type                                     ue(v)   ctx_ph_inter                                      check <= 2 (2 when absent)
sh_no_output_of_prior_pics_flag                   u(1)    nal_unit_type 7, 8, 9 or 10                       parse
sh_alf_enabled_flag                               u(1)    ctx_alf                                           parse
sh_num_alf_aps_ids_luma                           u(3)    sh_alf_enabled_flag                               parse
loop (next 1 row)                                         i = 0 .. sh_num_alf_aps_ids_luma - 1
sh_alf_aps_id_luma[i]                             u(3)    in the loop                                       check < count; substitute base + value,
                                                                                                            u(3)
sh_alf_cb_enabled_flag                            u(1)    sh_alf_enabled_flag and ctx_chroma_format != 0    parse
sh_alf_cr_enabled_flag                            u(1)    as the row above                                  parse
sh_alf_aps_id_chroma                              u(3)    sh_alf_cb_enabled_flag or sh_alf_cr_enabled_flag  check < count; substitute base + value,
                                                                                                            u(3)
sh_alf_cc_cb_enabled_flag                         u(1)    sh_alf_enabled_flag and ctx_ccalf                 parse
sh_alf_cc_cb_aps_id                               u(3)    sh_alf_cc_cb_enabled_flag                         check < count; substitute base + value,
                                                                                                            u(3)
sh_alf_cc_cr_enabled_flag                         u(1)    sh_alf_enabled_flag and ctx_ccalf                 parse
sh_alf_cc_cr_aps_id                               u(3)    sh_alf_cc_cr_enabled_flag                         check < count; substitute base + value,
                                                                                                            u(3)
ref_pic_lists()                                   5.9     nal_unit_type not 7 or 8, or ctx_idr_rpl          table 5.9; entry counts 0 when absent
sh_num_ref_idx_active_override_flag               u(1)    (slice_type != 2 and entries[0] > 1) or           parse
                                                          (slice_type = 0 and entries[1] > 1)
sh_num_ref_idx_active_minus1[0]                   ue(v)   sh_num_ref_idx_active_override_flag and           parse (0 when absent)
                                                          entries[0] > 1
sh_num_ref_idx_active_minus1[1]                   ue(v)   sh_num_ref_idx_active_override_flag and           parse (0 when absent)
                                                          slice_type = 0 and entries[1] > 1
sh_cabac_init_flag                                u(1)    slice_type != 2 and ctx_cabac_init                parse
sh_collocated_from_l0_flag                        u(1)    slice_type = 0 and ctx_ph_tmvp                    parse (1 when absent)
sh_collocated_ref_idx                             ue(v)   slice_type != 2 and ctx_ph_tmvp and               parse
                                                          ((sh_collocated_from_l0_flag and active_gt1[0])
                                                          or (not sh_collocated_from_l0_flag and
                                                          active_gt1[1]))
sh_qp_delta                                       se(v)   always                                            parse
sh_cb_qp_offset                                   se(v)   ctx_slice_chroma_qp                               parse
sh_cr_qp_offset                                   se(v)   ctx_slice_chroma_qp                               parse
sh_joint_cbcr_qp_offset                           se(v)   ctx_slice_chroma_qp and ctx_joint_cbcr            parse
sh_cu_chroma_qp_offset_enabled_flag               u(1)    ctx_chroma_qp_list                                parse
sh_sao_luma_used_flag                             u(1)    ctx_sao                                           parse
sh_sao_chroma_used_flag                           u(1)    ctx_sao and ctx_chroma_format != 0                parse
sh_deblocking_params_present_flag                 u(1)    ctx_dbf_override                                  parse (0 when absent)
sh_deblocking_filter_disabled_flag                u(1)    sh_deblocking_params_present_flag and not         parse (0 when absent)
                                                          ctx_dbf_disabled
sh_luma_beta_offset_div2                          se(v)   sh_deblocking_params_present_flag and not         parse
                                                          sh_deblocking_filter_disabled_flag (D)
sh_luma_tc_offset_div2                            se(v)   D                                                 parse
sh_cb_beta_offset_div2                            se(v)   D and ctx_chroma_offsets                          parse
sh_cb_tc_offset_div2                              se(v)   D and ctx_chroma_offsets                          parse
sh_cr_beta_offset_div2                            se(v)   D and ctx_chroma_offsets                          parse
sh_cr_tc_offset_div2                              se(v)   D and ctx_chroma_offsets                          parse
sh_dep_quant_used_flag                            u(1)    ctx_dep_quant                                     parse (0 when absent)
sh_sign_data_hiding_used_flag                     u(1)    ctx_sign_hiding and not sh_dep_quant_used_flag    parse (0 when absent)
sh_ts_residual_coding_disabled_flag               u(1)    ctx_transform_skip and not                        parse
                                                          sh_dep_quant_used_flag and not
                                                          sh_sign_data_hiding_used_flag
alignment_bit_equal_to_one                        f(1)    always                                            must be 1, else a header error;
                                                                                                            rewritten
alignment_bit_equal_to_zero                       f(1)    until byte-aligned                                parse; rewritten
================================================  ======  ================================================  ========================================

Here count and base are the ALF APS ID count and base of the source's SRC_CFG
register, and entries[i] is the entry count of list i from table 5.9 (0 for
both lists when ref_pic_lists() is absent). active_gt1[i] stands for
NumRefIdxActive[i] > 1 (H.266, section 7.4.8) and is derived as follows.

================================================  ===========================================
case                                              active_gt1[i]
================================================  ===========================================
list i unused (slice_type 2, or 1 with i = 1)     0
sh_num_ref_idx_active_override_flag absent        0 (inferred 1 with sh_num_ref_idx_active_minus1[i] 0)
sh_num_ref_idx_active_override_flag = 1           sh_num_ref_idx_active_minus1[i] > 0
sh_num_ref_idx_active_override_flag = 0           entries[i] > 1 and ctx_default_gt1[i]
================================================  ===========================================

The constraints remove sh_slice_address (one slice per source picture),
sh_extra_bit, sh_num_tiles_in_slice_minus1 (rectangular slices),
sh_lmcs_used_flag, sh_explicit_scaling_list_used_flag, pred_weight_table(),
the slice header extension and the entry points. NumEntryPoints is 0 because
a source picture is one tile and sps_entropy_coding_sync_enabled_flag is 0.
The slice data that follows byte_alignment() is not parsed.

5.9 ref_pic_lists()
-------------------

The slice header's reference picture lists (H.266, section 7.3.9) are parsed
for i = 0 and then i = 1 as follows.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
loop (next 3 rows)                                        i = 0 .. 1
rpl_sps_flag[i]                                   u(1)    ctx_rpl_count[i] > 0 and (i = 0 or ctx_rpl1_idx)  parse
rpl_idx[i]                                        u(v)    rpl_sps_flag[i] and ctx_rpl_count[i] > 1 and (i   check < ctx_rpl_count[i]
                                                          = 0 or ctx_rpl1_idx);
                                                          Ceil(Log2(ctx_rpl_count[i])) bits
ref_pic_list_struct(i, ctx_rpl_count[i])          5.5     not rpl_sps_flag[i]                               table 5.5
================================================  ======  ================================================  ========================================

When rpl_sps_flag[i] is absent it is 0 if ctx_rpl_count[i] is 0, and
otherwise (i = 1 without ctx_rpl1_idx) it is rpl_sps_flag[0]. When rpl_idx[i]
is absent it is rpl_idx[0] for i = 1 with rpl_sps_flag[1] 1 and ctx_rpl1_idx
0, and 0 otherwise. The check on rpl_idx[i] applies to the parsed and the
inferred value. The width Ceil(Log2(n)) is 1 bit for n = 2, 2 bits for 3 or 4
and 3 bits for 5 to 8. The entry count of list i is
ctx_rpl_entries[i][rpl_idx[i]] when rpl_sps_flag[i] is 1, and the
num_ref_entries of the explicit structure otherwise. The constraints remove
the long-term entries (poc_lsb_lt, delta_poc_msb_present_flag and
delta_poc_msb_cycle_lt).

5.10 Adaptation parameter set
-----------------------------

An APS RBSP (H.266, section 7.3.2.6) is parsed for its first byte only.

================================================  ======  ================================================  ========================================
element                                           desc    present when                                      action
================================================  ======  ================================================  ========================================
aps_params_type                                   u(3)    always                                            0 (ALF) goes on; any other value drops
                                                                                                            the NAL unit (counter 7)
aps_adaptation_parameter_set_id                   u(5)    always                                            check < count; substitute base + value,
                                                                                                            u(5); last element
================================================  ======  ================================================  ========================================

The rest of the ALF APS, from aps_chroma_present_flag on, is copied
unchanged from RBSP byte 1. A check that fails drops the APS and marks the
source in error.

6 Output
========

6.1 Rewritten header
--------------------

An emitted NAL unit is its two NAL unit header bytes, the rewritten header
from the engine's header buffer, and the payload copied from the source RBSP.
The table below gives both parts for each kind.

==========  ===================================================  ===============================
kind        rewritten header                                     copied payload
==========  ===================================================  ===============================
PH          every PH element in order, with the substitution     none; source bytes after the
            of ph_pic_parameter_set_id, then                     trailing bits are discarded
            rbsp_trailing_bits() (a 1 bit, then 0 bits to the
            byte boundary)
slice       every slice header element in order, with the        every RBSP byte after the
            substitutions of section 6.2, then byte_alignment()  source's byte_alignment(),
            (a 1 bit, then 0 bits to the byte boundary)          unchanged, byte for byte
ALF APS     one byte: aps_params_type, then the substituted      every RBSP byte from byte 1,
            aps_adaptation_parameter_set_id                      unchanged
==========  ===================================================  ===============================

Every element that is not substituted is written with its own code bits, so
a header without substitutions comes out bit-exact. Emulation prevention is
applied by the mover over the header and payload together.

6.2 Substitutions
-----------------

The substitutions are listed below. The map entry is the one of the source's
session and slot.

========================================  ================================  ===============================
element                                   output value                      output code
========================================  ================================  ===============================
ph_pic_parameter_set_id                   merged PPS ID (SES_CFG bits 9:4)  ue(v)
sh_subpic_id                              map entry subpic_id               u(v), SES_CFG subpicture ID
                                                                            length minus 1, plus 1, bits
sh_slice_address                          map entry slice_address           u(v), map entry
                                                                            slice_address_bits bits
sh_alf_aps_id_luma[i]                     SRC_CFG base + source value       u(3)
sh_alf_aps_id_chroma                      SRC_CFG base + source value       u(3)
sh_alf_cc_cb_aps_id, sh_alf_cc_cr_aps_id  SRC_CFG base + source value       u(3)
aps_adaptation_parameter_set_id           SRC_CFG base + source value       u(5)
========================================  ================================  ===============================

sh_subpic_id is always written, directly after
sh_picture_header_in_slice_header_flag, whether the source slice header had
one or not; a source sh_subpic_id is consumed and not written. sh_slice_address
is written directly after it when the map entry's slice_address_bits is not
0, and is absent from the output otherwise. The subpicture ID and slice
address are written with the low bits of the map values.

7 PH signature
==============

Every PH is folded into a 32-bit signature, so that the PH of each source can
be compared with slot 0's PH of the same picture. The fold takes one element
per cycle and costs one fixed XOR network.

The signature starts at 0xFFFFFFFF. For each PH element in syntax order
except ph_pic_parameter_set_id and the trailing bits, let n be the length of
its code in bits (1 to 31) and c the code bits read as an unsigned number,
first bit most significant. The element's word is w = 2^n + c, so that the
leading 1 marks the code length. The signature s becomes the CRC-32 remainder
of the 32 bits of s XOR w, taken most significant bit first, with the
generator 0x04C11DB7:

::

    s = s XOR w
    repeat 32 times:
        s = (s << 1) XOR (0x04C11DB7 if bit 31 of s was 1 else 0), to 32 bits

The signature is not complemented at the end. For a ue(v) element c is the
codeNum + 1, and for a u(n) element c is its value. As an example, an IRAP
PH with ph_non_ref_pic_flag 0, ph_gdr_pic_flag 0 and
ph_inter_slice_allowed_flag 0, a 4-bit ph_pic_order_cnt_lsb of 5 and no
further elements has the words 0x00000003, 0x00000002, 0x00000002,
0x00000002 and 0x00000015, and the signature 0x8AD4802F.

8 Limits and errors
===================

The engine's limits are stated here once.

=======================================  =============================================
limit                                    value
=======================================  =============================================
code of one element                      at most 32 bits; a ue(v) or se(v) with more
                                         than 15 leading zero bits is over the limit
parsed PH or slice header                the source header, up to its trailing bits or
                                         byte_alignment(), within the first 64 RBSP
                                         bytes
parsed SPS or PPS                        the parsed part within the first 256 RBSP
                                         bytes
rewritten header                         at most 64 bytes in the header buffer
loop count                               at most 255
=======================================  =============================================

The SPS and PPS get the larger parse window because an SPS with 8 lists of 15
entries in each direction does not fit 64 bytes. The NAL unit header is not
counted in any of these limits.

A NAL unit fails in one of three ways, and is dropped and counted as below.

==================================================  ===========================================
failure                                             outcome
==================================================  ===========================================
a check of section 5 in an SPS, PPS, PH, slice      violation: counter 8, the source is in error
header or ALF APS fails                             (section 4.1)
a PH, slice header or APS breaks a limit, ends      header error: counter 10, the source's state
before its parse ends, or has a stop or alignment   is unchanged
bit of 0 where 1 is required
an SPS or PPS breaks a limit or ends before its     violation: counter 8, the source is in error
parse ends
==================================================  ===========================================

A PH that fails is lost for its picture, which the sequencing rules then
handle as a missing picture header.

9 Merged parameter sets
=======================

The rewritten headers are decoded with the session's merged SPS and PPS from
the template store, so the host must build the templates to match the
sources. The merged SPS must carry sps_subpic_info_present_flag 1 with
sps_subpic_id_len_minus1 equal to SES_CFG's subpicture ID length minus 1,
and the merged PPS must have the ID of SES_CFG bits 9:4, every
pps_*_info_in_ph_flag 0, and a slice layout in which each slot's slice has
the sh_slice_address width of its map entry and no entry points. Apart from
the parameter-set IDs, the picture size and the subpicture, tile and slice
layout, every SPS and PPS element that a row of section 5 captures, checks or
names in a condition must have the same value in the merged parameter sets as
in each source of the session, including the reference picture list
structures, and the sources of a session must agree on them. The elements that only carry
decoding parameters (for example pps_init_qp_minus26 and the chroma QP
offsets) must agree as well, so that each subpicture decodes as its source
did.
