// ============================================================================
// bsr_syntax_sequencer.v
// Microcode sequencer for the supported header syntax
// ============================================================================

module bsr_syntax_sequencer (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire [2:0]   structure,
    input  wire         nal_irap,
    input  wire         nal_idr,
    input  wire [3:0]   alf_count,

    input  wire         context_load,
    input  wire [129:0] context_load_data,
    output wire [129:0] context_data,

    input  wire         stall,
    input  wire [7:0]   window_top,
    output wire         advance,
    output reg  [2:0]   kind,
    output reg  [5:0]   width,

    input  wire [15:0]  d_value,
    input  wire         d_first_bit,
    input  wire         d_limit,
    output wire         d_emit,
    output reg  [2:0]   d_sub,
    output reg          d_signature,

    output wire         finished,
    output reg          violation,
    output reg          header_error,
    output reg          type_drop,
    output wire         irap
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [2:0] K_U             = 3'd0;
    localparam [2:0] K_UE            = 3'd1;
    localparam [2:0] K_SE            = 3'd2;
    localparam [2:0] K_ALIGN         = 3'd3;
    localparam [2:0] K_END           = 3'd4;

    localparam [5:0] W_SUBPIC        = 6'd40;
    localparam [5:0] W_POC_LSB       = 6'd41;
    localparam [5:0] W_POC_MSB       = 6'd42;
    localparam [5:0] W_RPL_IDX0      = 6'd43;
    localparam [5:0] W_RPL_IDX1      = 6'd44;

    localparam [2:0] C_RUN           = 3'd0;
    localparam [2:0] C_JUMP          = 3'd1;
    localparam [2:0] C_LOOP_A        = 3'd2;
    localparam [2:0] C_LOOP_B        = 3'd3;
    localparam [2:0] C_IMM           = 3'd4;
    localparam [2:0] C_OVERRIDE      = 3'd5;
    localparam [2:0] C_OVERRIDE1     = 3'd6;

    localparam [8:0] UNUSED          = 9'd0;

    localparam [6:0] CL_NONE            = 7'd0;
    localparam [6:0] CL_T_NEXT          = 7'd1;
    localparam [6:0] CL_T_CNT           = 7'd2;
    localparam [6:0] CL_T_MTT           = 7'd3;
    localparam [6:0] CL_T_PTL           = 7'd4;
    localparam [6:0] CL_T_VPS           = 7'd5;
    localparam [6:0] CL_T_CTU           = 7'd6;
    localparam [6:0] CL_T_TB64          = 7'd7;
    localparam [6:0] CL_T_SAME          = 7'd8;
    localparam [6:0] CL_T_AMVR          = 7'd9;
    localparam [6:0] CL_T_AFFINE        = 7'd10;
    localparam [6:0] CL_T_JOINT         = 7'd11;
    localparam [6:0] CL_T_IRAP          = 7'd12;
    localparam [6:0] CL_T_NON_REF       = 7'd13;
    localparam [6:0] CL_T_GDR           = 7'd14;
    localparam [6:0] CL_T_INTRA         = 7'd15;
    localparam [6:0] CL_T_OVERRIDE      = 7'd16;
    localparam [6:0] CL_T_ALF           = 7'd17;
    localparam [6:0] CL_T_CB            = 7'd18;
    localparam [6:0] CL_T_CR            = 7'd19;
    localparam [6:0] CL_T_DBF_PARAMS    = 7'd20;
    localparam [6:0] CL_T_DBF_OFF       = 7'd21;
    localparam [6:0] CL_T_DEP_QUANT     = 7'd22;
    localparam [6:0] CL_T_SIGN_HIDING   = 7'd23;
    localparam [6:0] CL_SLICE_TYPE      = 7'd24;
    localparam [6:0] CL_RPL_SPS0        = 7'd25;
    localparam [6:0] CL_RPL_IDX0        = 7'd26;
    localparam [6:0] CL_ENTRIES0        = 7'd27;
    localparam [6:0] CL_RPL_SPS1        = 7'd28;
    localparam [6:0] CL_RPL_IDX1        = 7'd29;
    localparam [6:0] CL_ENTRIES1        = 7'd30;
    localparam [6:0] CL_OVERRIDE        = 7'd31;
    localparam [6:0] CL_ACTIVE0         = 7'd32;
    localparam [6:0] CL_ACTIVE1         = 7'd33;
    localparam [6:0] CL_COL_L0          = 7'd34;
    localparam [6:0] CL_PH_INTER        = 7'd35;
    localparam [6:0] CL_SUBPIC_PRESENT  = 7'd73;
    localparam [6:0] CL_POC_MSB_FLAG    = 7'd82;
    localparam [6:0] CL_PART_OVERRIDE   = 7'd88;
    localparam [6:0] CL_DUAL_TREE       = 7'd89;
    localparam [6:0] CL_TRANSFORM_SKIP  = 7'd90;
    localparam [6:0] CL_JOINT_CBCR      = 7'd91;
    localparam [6:0] CL_SAO             = 7'd92;
    localparam [6:0] CL_ALF             = 7'd93;
    localparam [6:0] CL_CCALF           = 7'd94;
    localparam [6:0] CL_IDR_RPL         = 7'd95;
    localparam [6:0] CL_TEMPORAL_MVP    = 7'd104;
    localparam [6:0] CL_MMVD_FULLPEL    = 7'd105;
    localparam [6:0] CL_BDOF_IN_PH      = 7'd106;
    localparam [6:0] CL_DMVR_IN_PH      = 7'd107;
    localparam [6:0] CL_PROF_IN_PH      = 7'd108;
    localparam [6:0] CL_DEP_QUANT       = 7'd109;
    localparam [6:0] CL_SIGN_HIDING     = 7'd110;
    localparam [6:0] CL_OUTPUT_FLAG     = 7'd117;
    localparam [6:0] CL_CABAC_INIT      = 7'd118;
    localparam [6:0] CL_DEFAULT_GT1_0   = 7'd119;
    localparam [6:0] CL_DEFAULT_GT1_1   = 7'd120;
    localparam [6:0] CL_RPL1_IDX        = 7'd121;
    localparam [6:0] CL_CU_QP_DELTA     = 7'd122;
    localparam [6:0] CL_CHROMA_OFFSETS  = 7'd123;
    localparam [6:0] CL_SLICE_CHROMA_QP = 7'd124;
    localparam [6:0] CL_CHROMA_QP_LIST  = 7'd125;
    localparam [6:0] CL_DBF_OVERRIDE    = 7'd126;
    localparam [6:0] CL_DBF_DISABLED    = 7'd127;

    localparam [3:0] CD_NONE         = 4'd0;
    localparam [3:0] CD_SPS_ID       = 4'd1;
    localparam [3:0] CD_CHROMA       = 4'd2;
    localparam [3:0] CD_SUBPIC_LEN   = 4'd3;
    localparam [3:0] CD_POC_LSB      = 4'd4;
    localparam [3:0] CD_POC_MSB_LEN  = 4'd5;
    localparam [3:0] CD_RPL_COUNT0   = 4'd6;
    localparam [3:0] CD_RPL_COUNT1   = 4'd7;
    localparam [3:0] CD_ENTRIES0     = 4'd8;
    localparam [3:0] CD_ENTRIES1     = 4'd9;
    localparam [3:0] CD_PPS_ID       = 4'd10;
    localparam [3:0] CD_MERGE        = 4'd11;
    localparam [3:0] CD_PH_TMVP      = 4'd12;

    localparam [3:0] CHK_NONE        = 4'd0;
    localparam [3:0] CHK_EQ0         = 4'd1;
    localparam [3:0] CHK_EQ1         = 4'd2;
    localparam [3:0] CHK_LE2         = 4'd3;
    localparam [3:0] CHK_LE8         = 4'd4;
    localparam [3:0] CHK_LE12        = 4'd5;
    localparam [3:0] CHK_LE15        = 4'd6;
    localparam [3:0] CHK_POC_MSB     = 4'd7;
    localparam [3:0] CHK_SPS_ID      = 4'd8;
    localparam [3:0] CHK_PPS_ID      = 4'd9;
    localparam [3:0] CHK_ALF_ID      = 4'd10;
    localparam [3:0] CHK_RPL_IDX0    = 4'd11;
    localparam [3:0] CHK_RPL_IDX1    = 4'd12;
    localparam [3:0] CHK_STOP        = 4'd13;
    localparam [3:0] CHK_APS_TYPE    = 4'd14;

    localparam [2:0] SUB_NONE        = 3'd0;
    localparam [2:0] SUB_PPS_ID      = 3'd1;
    localparam [2:0] SUB_INSERT      = 3'd2;
    localparam [2:0] SUB_DROP        = 3'd3;
    localparam [2:0] SUB_ALF3        = 3'd4;
    localparam [2:0] SUB_ALF5        = 3'd5;
    localparam [2:0] SUB_ALIGN       = 3'd6;

    localparam [1:0] LL_NONE         = 2'd0;
    localparam [1:0] LL_DEC_A        = 2'd1;
    localparam [1:0] LL_DEC_B        = 2'd2;
    localparam [1:0] LL_CLR_INDEX    = 2'd3;

    localparam [1:0] LD_NONE         = 2'd0;
    localparam [1:0] LD_LOAD_A       = 2'd1;
    localparam [1:0] LD_LOAD_A1      = 2'd2;
    localparam [1:0] LD_LOAD_B       = 2'd3;

    localparam [2:0] STRUCT_SPS      = 3'd0;
    localparam [2:0] STRUCT_PPS      = 3'd1;
    localparam [2:0] STRUCT_PH       = 3'd2;
    localparam [2:0] STRUCT_SLICE    = 3'd3;

    // Context copy layout, shared with the engine and bsr_context
    localparam integer CX_SPS_VALID    = 1;
    localparam integer CX_SPS_ID       = 3;
    localparam integer CX_CHROMA       = 7;
    localparam integer CX_SUBPIC_LEN   = 10;
    localparam integer CX_POC_LSB      = 14;
    localparam integer CX_POC_MSB_LEN  = 19;
    localparam integer CX_COUNT0       = 32;
    localparam integer CX_COUNT1       = 36;
    localparam integer CX_ENTRIES0     = 40;
    localparam integer CX_ENTRIES1     = 72;
    localparam integer CX_PPS_ID       = 111;

    // ------------------------------------------------------------------------
    // Microcode ROM
    // ------------------------------------------------------------------------

    // Entries sit in blocks of 32 addresses. The successor of an element is
    // its taken entry when its condition holds, and otherwise the first entry
    // at or after its run address, inside that block, whose presence term
    // holds. Absent elements are skipped that way without costing a cycle.
    // Fields: kind, width, condition, taken, run, flag capture, value
    // capture, check, substitution, loop step, loop load.

    localparam [8:0] S_ID              = 9'd0;
    localparam [8:0] S_VPS             = 9'd1;
    localparam [8:0] S_SUBLAYERS       = 9'd2;
    localparam [8:0] S_CHROMA          = 9'd3;
    localparam [8:0] S_CTU             = 9'd4;
    localparam [8:0] S_PTL             = 9'd5;
    localparam [8:0] P_PROFILE         = 9'd6;
    localparam [8:0] P_TIER            = 9'd7;
    localparam [8:0] P_LEVEL           = 9'd8;
    localparam [8:0] P_FRAME_ONLY      = 9'd9;
    localparam [8:0] P_MULTILAYER      = 9'd10;
    localparam [8:0] P_GCI             = 9'd11;
    localparam [8:0] P_GCI_ALIGN       = 9'd12;
    localparam [8:0] P_NUM_SUB         = 9'd13;
    localparam [8:0] P_SUB_IDC         = 9'd14;
    localparam [8:0] S_GDR             = 9'd15;
    localparam [8:0] S_RPR             = 9'd16;
    localparam [8:0] S_RES_CHANGE      = 9'd17;
    localparam [8:0] S_WIDTH           = 9'd18;
    localparam [8:0] S_HEIGHT          = 9'd19;
    localparam [8:0] S_CONF            = 9'd20;
    localparam [8:0] S_CONF_LEFT       = 9'd21;
    localparam [8:0] S_CONF_RIGHT      = 9'd22;
    localparam [8:0] S_CONF_TOP        = 9'd23;
    localparam [8:0] S_CONF_BOTTOM     = 9'd24;
    localparam [8:0] S_SUBPIC          = 9'd25;
    localparam [8:0] S_NUM_SUBPICS     = 9'd26;
    localparam [8:0] S_SUBPIC_LEN      = 9'd27;
    localparam [8:0] S_SUBPIC_EXPLICIT = 9'd28;
    localparam [8:0] S_SUBPIC_MAPPED   = 9'd29;
    localparam [8:0] S_SUBPIC_ID       = 9'd30;
    localparam [8:0] S_BITDEPTH        = 9'd31;
    localparam [8:0] S_WPP             = 9'd32;
    localparam [8:0] S_ENTRY_POINTS    = 9'd33;
    localparam [8:0] S_POC_LSB         = 9'd34;
    localparam [8:0] S_POC_MSB         = 9'd35;
    localparam [8:0] S_POC_MSB_LEN     = 9'd36;
    localparam [8:0] S_EXTRA_PH        = 9'd37;
    localparam [8:0] S_EXTRA_SH        = 9'd38;
    localparam [8:0] D_DEC_BUFFERING   = 9'd39;
    localparam [8:0] D_REORDER         = 9'd40;
    localparam [8:0] D_LATENCY         = 9'd41;
    localparam [8:0] S_MIN_CB          = 9'd42;
    localparam [8:0] S_PART_OVERRIDE   = 9'd43;
    localparam [8:0] S_QT_INTRA        = 9'd44;
    localparam [8:0] S_MTT_INTRA       = 9'd45;
    localparam [8:0] S_BT_INTRA        = 9'd46;
    localparam [8:0] S_TT_INTRA        = 9'd47;
    localparam [8:0] S_DUAL_TREE       = 9'd48;
    localparam [8:0] S_QT_CHROMA       = 9'd49;
    localparam [8:0] S_MTT_CHROMA      = 9'd50;
    localparam [8:0] S_BT_CHROMA       = 9'd51;
    localparam [8:0] S_TT_CHROMA       = 9'd52;
    localparam [8:0] S_QT_INTER        = 9'd53;
    localparam [8:0] S_MTT_INTER       = 9'd54;
    localparam [8:0] S_BT_INTER        = 9'd55;
    localparam [8:0] S_TT_INTER        = 9'd56;
    localparam [8:0] S_MAX_TB64        = 9'd57;
    localparam [8:0] S_TS              = 9'd58;
    localparam [8:0] S_TS_MAX          = 9'd64;
    localparam [8:0] S_BDPCM           = 9'd65;
    localparam [8:0] S_MTS             = 9'd66;
    localparam [8:0] S_MTS_INTRA       = 9'd67;
    localparam [8:0] S_MTS_INTER       = 9'd68;
    localparam [8:0] S_LFNST           = 9'd69;
    localparam [8:0] S_JOINT_CBCR      = 9'd70;
    localparam [8:0] S_SAME_QP         = 9'd71;
    localparam [8:0] S_QP_START        = 9'd72;
    localparam [8:0] S_QP_POINTS       = 9'd73;
    localparam [8:0] S_SAO             = 9'd74;
    localparam [8:0] S_ALF             = 9'd75;
    localparam [8:0] S_CCALF           = 9'd76;
    localparam [8:0] S_LMCS            = 9'd77;
    localparam [8:0] S_WP              = 9'd78;
    localparam [8:0] S_WBP             = 9'd79;
    localparam [8:0] S_LONG_TERM       = 9'd80;
    localparam [8:0] S_INTER_LAYER     = 9'd81;
    localparam [8:0] S_IDR_RPL         = 9'd82;
    localparam [8:0] S_RPL1_SAME       = 9'd83;
    localparam [8:0] S_RPL_COUNT0      = 9'd84;
    localparam [8:0] S_QP_IN           = 9'd85;
    localparam [8:0] S_QP_DIFF         = 9'd86;
    localparam [8:0] S_DELTA0          = 9'd87;
    localparam [8:0] S_SIGN0           = 9'd88;
    localparam [8:0] S_DELTA1          = 9'd89;
    localparam [8:0] S_SIGN1           = 9'd90;
    localparam [8:0] S_ENTRIES0        = 9'd96;
    localparam [8:0] S_RPL_COUNT1      = 9'd97;
    localparam [8:0] S_ENTRIES1        = 9'd98;
    localparam [8:0] S_WRAP            = 9'd99;
    localparam [8:0] S_TMVP            = 9'd100;
    localparam [8:0] S_SBTMVP          = 9'd101;
    localparam [8:0] S_AMVR            = 9'd102;
    localparam [8:0] S_BDOF            = 9'd103;
    localparam [8:0] S_BDOF_IN_PH      = 9'd104;
    localparam [8:0] S_SMVD            = 9'd105;
    localparam [8:0] S_DMVR            = 9'd106;
    localparam [8:0] S_DMVR_IN_PH      = 9'd107;
    localparam [8:0] S_MMVD            = 9'd108;
    localparam [8:0] S_MMVD_FULLPEL    = 9'd109;
    localparam [8:0] S_MERGE           = 9'd110;
    localparam [8:0] S_SBT             = 9'd111;
    localparam [8:0] S_AFFINE          = 9'd112;
    localparam [8:0] S_SUBBLOCK        = 9'd113;
    localparam [8:0] S_6PARAM          = 9'd114;
    localparam [8:0] S_AFFINE_AMVR     = 9'd115;
    localparam [8:0] S_AFFINE_PROF     = 9'd116;
    localparam [8:0] S_PROF_IN_PH      = 9'd117;
    localparam [8:0] S_BCW             = 9'd118;
    localparam [8:0] S_CIIP            = 9'd119;
    localparam [8:0] S_GPM             = 9'd120;
    localparam [8:0] S_GPM_CAND        = 9'd121;
    localparam [8:0] S_PAR_MERGE       = 9'd122;
    localparam [8:0] S_ISP             = 9'd128;
    localparam [8:0] S_MRL             = 9'd129;
    localparam [8:0] S_MIP             = 9'd130;
    localparam [8:0] S_CCLM            = 9'd131;
    localparam [8:0] S_CHROMA_HOR      = 9'd132;
    localparam [8:0] S_CHROMA_VER      = 9'd133;
    localparam [8:0] S_PALETTE         = 9'd134;
    localparam [8:0] S_ACT             = 9'd135;
    localparam [8:0] S_MIN_QP_TS       = 9'd136;
    localparam [8:0] S_IBC             = 9'd137;
    localparam [8:0] S_IBC_CAND        = 9'd138;
    localparam [8:0] S_LADF            = 9'd139;
    localparam [8:0] S_SCALING         = 9'd140;
    localparam [8:0] S_DEP_QUANT       = 9'd141;
    localparam [8:0] S_SIGN_HIDING     = 9'd142;
    localparam [8:0] S_VIRTUAL         = 9'd143;
    localparam [8:0] S_TIMING_HRD      = 9'd144;
    localparam [8:0] S_END             = 9'd145;
    localparam [8:0] Q_ID              = 9'd160;
    localparam [8:0] Q_SPS_ID          = 9'd161;
    localparam [8:0] Q_MIXED           = 9'd162;
    localparam [8:0] Q_WIDTH           = 9'd163;
    localparam [8:0] Q_HEIGHT          = 9'd164;
    localparam [8:0] Q_CONF            = 9'd165;
    localparam [8:0] Q_CONF_LEFT       = 9'd166;
    localparam [8:0] Q_CONF_RIGHT      = 9'd167;
    localparam [8:0] Q_CONF_TOP        = 9'd168;
    localparam [8:0] Q_CONF_BOTTOM     = 9'd169;
    localparam [8:0] Q_SCALING         = 9'd170;
    localparam [8:0] Q_SCALING_LEFT    = 9'd171;
    localparam [8:0] Q_SCALING_RIGHT   = 9'd172;
    localparam [8:0] Q_SCALING_TOP     = 9'd173;
    localparam [8:0] Q_SCALING_BOTTOM  = 9'd174;
    localparam [8:0] Q_OUTPUT          = 9'd175;
    localparam [8:0] Q_NO_PARTITION    = 9'd176;
    localparam [8:0] Q_SUBPIC_MAPPING  = 9'd177;
    localparam [8:0] Q_CABAC_INIT      = 9'd178;
    localparam [8:0] Q_DEFAULT0        = 9'd179;
    localparam [8:0] Q_DEFAULT1        = 9'd180;
    localparam [8:0] Q_RPL1_IDX        = 9'd181;
    localparam [8:0] Q_WP              = 9'd182;
    localparam [8:0] Q_WBP             = 9'd183;
    localparam [8:0] Q_WRAP            = 9'd184;
    localparam [8:0] Q_WRAP_OFFSET     = 9'd185;
    localparam [8:0] Q_INIT_QP         = 9'd186;
    localparam [8:0] Q_CU_QP_DELTA     = 9'd187;
    localparam [8:0] Q_CHROMA_TOOL     = 9'd192;
    localparam [8:0] Q_CB_OFFSET       = 9'd193;
    localparam [8:0] Q_CR_OFFSET       = 9'd194;
    localparam [8:0] Q_JOINT           = 9'd195;
    localparam [8:0] Q_JOINT_VALUE     = 9'd196;
    localparam [8:0] Q_SLICE_CHROMA_QP = 9'd197;
    localparam [8:0] Q_CHROMA_QP_LIST  = 9'd198;
    localparam [8:0] Q_LIST_LEN        = 9'd199;
    localparam [8:0] Q_LIST_JOINT      = 9'd200;
    localparam [8:0] Q_LIST_CB         = 9'd201;
    localparam [8:0] Q_DBF_CONTROL     = 9'd202;
    localparam [8:0] Q_DBF_OVERRIDE    = 9'd203;
    localparam [8:0] Q_DBF_DISABLED    = 9'd204;
    localparam [8:0] Q_LUMA_BETA       = 9'd205;
    localparam [8:0] Q_LUMA_TC         = 9'd206;
    localparam [8:0] Q_CB_BETA         = 9'd207;
    localparam [8:0] Q_CB_TC           = 9'd208;
    localparam [8:0] Q_CR_BETA         = 9'd209;
    localparam [8:0] Q_CR_TC           = 9'd210;
    localparam [8:0] Q_PH_EXTENSION    = 9'd211;
    localparam [8:0] Q_SH_EXTENSION    = 9'd212;
    localparam [8:0] Q_END             = 9'd213;
    localparam [8:0] Q_LIST_CR         = 9'd214;
    localparam [8:0] H_IRAP            = 9'd224;
    localparam [8:0] H_NON_REF         = 9'd225;
    localparam [8:0] H_GDR             = 9'd226;
    localparam [8:0] H_INTER           = 9'd227;
    localparam [8:0] H_INTRA           = 9'd228;
    localparam [8:0] H_PPS_ID          = 9'd229;
    localparam [8:0] H_POC_LSB         = 9'd230;
    localparam [8:0] A_TYPE            = 9'd231;
    localparam [8:0] A_ID              = 9'd232;
    localparam [8:0] A_END             = 9'd233;
    localparam [8:0] H_RECOVERY        = 9'd256;
    localparam [8:0] H_MSB_PRESENT     = 9'd257;
    localparam [8:0] H_MSB_VALUE       = 9'd258;
    localparam [8:0] H_OUTPUT          = 9'd259;
    localparam [8:0] H_PART_OVERRIDE   = 9'd260;
    localparam [8:0] H_QT_INTRA        = 9'd261;
    localparam [8:0] H_MTT_INTRA       = 9'd262;
    localparam [8:0] H_BT_INTRA        = 9'd263;
    localparam [8:0] H_TT_INTRA        = 9'd264;
    localparam [8:0] H_QT_CHROMA       = 9'd265;
    localparam [8:0] H_MTT_CHROMA      = 9'd266;
    localparam [8:0] H_BT_CHROMA       = 9'd267;
    localparam [8:0] H_TT_CHROMA       = 9'd268;
    localparam [8:0] H_CU_QP_INTRA     = 9'd269;
    localparam [8:0] H_CHROMA_QP_INTRA = 9'd270;
    localparam [8:0] H_QT_INTER        = 9'd271;
    localparam [8:0] H_MTT_INTER       = 9'd272;
    localparam [8:0] H_BT_INTER        = 9'd273;
    localparam [8:0] H_TT_INTER        = 9'd274;
    localparam [8:0] H_CU_QP_INTER     = 9'd275;
    localparam [8:0] H_CHROMA_QP_INTER = 9'd276;
    localparam [8:0] H_TMVP            = 9'd277;
    localparam [8:0] H_FULLPEL         = 9'd278;
    localparam [8:0] H_MVD_L1_ZERO     = 9'd279;
    localparam [8:0] H_BDOF            = 9'd280;
    localparam [8:0] H_DMVR            = 9'd281;
    localparam [8:0] H_PROF            = 9'd282;
    localparam [8:0] H_JOINT_SIGN      = 9'd283;
    localparam [8:0] H_TRAILING        = 9'd284;
    localparam [8:0] H_END             = 9'd285;
    localparam [8:0] L_PH_IN_SH        = 9'd288;
    localparam [8:0] L_SUBPIC_ID       = 9'd289;
    localparam [8:0] L_TYPE            = 9'd290;
    localparam [8:0] L_NO_OUTPUT       = 9'd291;
    localparam [8:0] L_ALF             = 9'd292;
    localparam [8:0] L_LUMA_COUNT      = 9'd293;
    localparam [8:0] L_LUMA_ID         = 9'd294;
    localparam [8:0] L_CB              = 9'd295;
    localparam [8:0] L_CR              = 9'd296;
    localparam [8:0] L_CHROMA_ID       = 9'd297;
    localparam [8:0] L_CC_CB           = 9'd298;
    localparam [8:0] L_CC_CB_ID        = 9'd299;
    localparam [8:0] L_CC_CR           = 9'd300;
    localparam [8:0] L_CC_CR_ID        = 9'd301;
    localparam [8:0] L_RPL_SPS0        = 9'd302;
    localparam [8:0] L_RPL_IDX0        = 9'd303;
    localparam [8:0] L_ENTRIES0        = 9'd304;
    localparam [8:0] L_DELTA0          = 9'd305;
    localparam [8:0] L_RPL_SPS1        = 9'd306;
    localparam [8:0] L_RPL_IDX1        = 9'd307;
    localparam [8:0] L_ENTRIES1        = 9'd308;
    localparam [8:0] L_DELTA1          = 9'd309;
    localparam [8:0] L_OVERRIDE        = 9'd310;
    localparam [8:0] L_ACTIVE0         = 9'd311;
    localparam [8:0] L_ACTIVE1         = 9'd312;
    localparam [8:0] L_CABAC_INIT      = 9'd313;
    localparam [8:0] L_COL_L0          = 9'd314;
    localparam [8:0] L_COL_IDX         = 9'd315;
    localparam [8:0] L_QP_DELTA        = 9'd316;
    localparam [8:0] L_SIGN0           = 9'd317;
    localparam [8:0] L_SIGN1           = 9'd318;
    localparam [8:0] L_CB_QP           = 9'd320;
    localparam [8:0] L_CR_QP           = 9'd321;
    localparam [8:0] L_JOINT_QP        = 9'd322;
    localparam [8:0] L_CU_CHROMA_QP    = 9'd323;
    localparam [8:0] L_SAO_LUMA        = 9'd324;
    localparam [8:0] L_SAO_CHROMA      = 9'd325;
    localparam [8:0] L_DBF_PARAMS      = 9'd326;
    localparam [8:0] L_DBF_OFF         = 9'd327;
    localparam [8:0] L_LUMA_BETA       = 9'd328;
    localparam [8:0] L_LUMA_TC         = 9'd329;
    localparam [8:0] L_CB_BETA         = 9'd330;
    localparam [8:0] L_CB_TC           = 9'd331;
    localparam [8:0] L_CR_BETA         = 9'd332;
    localparam [8:0] L_CR_TC           = 9'd333;
    localparam [8:0] L_DEP_QUANT       = 9'd334;
    localparam [8:0] L_SIGN_HIDING     = 9'd335;
    localparam [8:0] L_TS_OFF          = 9'd336;
    localparam [8:0] L_ALIGN           = 9'd337;
    localparam [8:0] L_END             = 9'd338;

    function [51:0] rom_entry;
        input [8:0] address;
        begin
            case (address)
                S_ID              : rom_entry = {K_U,     6'd4,     C_RUN,       UNUSED,     S_VPS,             CL_NONE,            CD_SPS_ID,      CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_VPS             : rom_entry = {K_U,     6'd4,     C_RUN,       UNUSED,     S_SUBLAYERS,       CL_T_VPS,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBLAYERS       : rom_entry = {K_U,     6'd3,     C_RUN,       UNUSED,     S_CHROMA,          CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_CHROMA          : rom_entry = {K_U,     6'd2,     C_RUN,       UNUSED,     S_CTU,             CL_NONE,            CD_CHROMA,      CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CTU             : rom_entry = {K_U,     6'd2,     C_RUN,       UNUSED,     S_PTL,             CL_T_CTU,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_PTL             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     P_PROFILE,         CL_T_PTL,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_PROFILE         : rom_entry = {K_U,     6'd7,     C_RUN,       UNUSED,     P_TIER,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_TIER            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     P_LEVEL,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_LEVEL           : rom_entry = {K_U,     6'd8,     C_RUN,       UNUSED,     P_FRAME_ONLY,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_FRAME_ONLY      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     P_MULTILAYER,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_MULTILAYER      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     P_GCI,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_GCI             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     P_GCI_ALIGN,       CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                P_GCI_ALIGN       : rom_entry = {K_U,     6'd5,     C_RUN,       UNUSED,     P_NUM_SUB,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                P_NUM_SUB         : rom_entry = {K_U,     6'd8,     C_RUN,       UNUSED,     P_SUB_IDC,         CL_T_CNT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_LOAD_A};
                P_SUB_IDC         : rom_entry = {K_U,     6'd32,    C_LOOP_A,    P_SUB_IDC,  S_GDR,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_A,     LD_NONE};
                S_GDR             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_RPR,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_RPR             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_RES_CHANGE,      CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_RES_CHANGE      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_WIDTH,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_WIDTH           : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_HEIGHT,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_HEIGHT          : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_CONF,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CONF            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_CONF_LEFT,       CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CONF_LEFT       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_CONF_RIGHT,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CONF_RIGHT      : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_CONF_TOP,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CONF_TOP        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_CONF_BOTTOM,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CONF_BOTTOM     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_SUBPIC,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBPIC          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_NUM_SUBPICS,     CL_SUBPIC_PRESENT,  CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_NUM_SUBPICS     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_SUBPIC_LEN,      CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBPIC_LEN      : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_SUBPIC_EXPLICIT, CL_NONE,            CD_SUBPIC_LEN,  CHK_LE15,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBPIC_EXPLICIT : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SUBPIC_MAPPED,   CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBPIC_MAPPED   : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SUBPIC_ID,       CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBPIC_ID       : rom_entry = {K_U,     W_SUBPIC, C_RUN,       UNUSED,     S_BITDEPTH,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BITDEPTH        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_WPP,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_WPP             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_ENTRY_POINTS,    CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_ENTRY_POINTS    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_POC_LSB,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_POC_LSB         : rom_entry = {K_U,     6'd4,     C_RUN,       UNUSED,     S_POC_MSB,         CL_NONE,            CD_POC_LSB,     CHK_LE12,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_POC_MSB         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_POC_MSB_LEN,     CL_POC_MSB_FLAG,    CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_POC_MSB_LEN     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_EXTRA_PH,        CL_NONE,            CD_POC_MSB_LEN, CHK_POC_MSB,  SUB_NONE,   LL_NONE,      LD_NONE};
                S_EXTRA_PH        : rom_entry = {K_U,     6'd2,     C_RUN,       UNUSED,     S_EXTRA_SH,        CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_EXTRA_SH        : rom_entry = {K_U,     6'd2,     C_RUN,       UNUSED,     D_DEC_BUFFERING,   CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                D_DEC_BUFFERING   : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     D_REORDER,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                D_REORDER         : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     D_LATENCY,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                D_LATENCY         : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_MIN_CB,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MIN_CB          : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_PART_OVERRIDE,   CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_PART_OVERRIDE   : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_QT_INTRA,        CL_PART_OVERRIDE,   CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_QT_INTRA        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_MTT_INTRA,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MTT_INTRA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_BT_INTRA,        CL_T_MTT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BT_INTRA        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_TT_INTRA,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_TT_INTRA        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_DUAL_TREE,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_DUAL_TREE       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_QT_CHROMA,       CL_DUAL_TREE,       CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_QT_CHROMA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_MTT_CHROMA,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MTT_CHROMA      : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_BT_CHROMA,       CL_T_MTT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BT_CHROMA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_TT_CHROMA,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_TT_CHROMA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_QT_INTER,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_QT_INTER        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_MTT_INTER,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MTT_INTER       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_BT_INTER,        CL_T_MTT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BT_INTER        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_TT_INTER,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_TT_INTER        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_MAX_TB64,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MAX_TB64        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_TS,              CL_T_TB64,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_TS              : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_TS_MAX,          CL_TRANSFORM_SKIP,  CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_TS_MAX          : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_BDPCM,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BDPCM           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MTS,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MTS             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MTS_INTRA,       CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MTS_INTRA       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MTS_INTER,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MTS_INTER       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_LFNST,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_LFNST           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_JOINT_CBCR,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_JOINT_CBCR      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SAME_QP,         CL_JOINT_CBCR,      CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SAME_QP         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_QP_START,        CL_NONE,            CD_NONE,        CHK_EQ1,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_QP_START        : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     S_QP_POINTS,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_QP_POINTS       : rom_entry = {K_UE,    6'd0,     C_JUMP,      S_QP_IN,    UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_LOAD_A1};
                S_SAO             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_ALF,             CL_SAO,             CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_ALF             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_CCALF,           CL_ALF,             CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CCALF           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_LMCS,            CL_CCALF,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_LMCS            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_WP,              CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_WP              : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_WBP,             CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_WBP             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_LONG_TERM,       CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_LONG_TERM       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_INTER_LAYER,     CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_INTER_LAYER     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_IDR_RPL,         CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_IDR_RPL         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_RPL1_SAME,       CL_IDR_RPL,         CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_RPL1_SAME       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_RPL_COUNT0,      CL_T_SAME,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_RPL_COUNT0      : rom_entry = {K_UE,    6'd0,     C_IMM,       S_ENTRIES0, S_RPL_COUNT1,      CL_NONE,            CD_RPL_COUNT0,  CHK_LE8,      SUB_NONE,   LL_CLR_INDEX, LD_LOAD_A};
                S_QP_IN           : rom_entry = {K_UE,    6'd0,     C_JUMP,      S_QP_DIFF,  UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_QP_DIFF         : rom_entry = {K_UE,    6'd0,     C_LOOP_A,    S_QP_IN,    S_SAO,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_A,     LD_NONE};
                S_DELTA0          : rom_entry = {K_UE,    6'd0,     C_JUMP,      S_SIGN0,    UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SIGN0           : rom_entry = {K_U,     6'd1,     C_LOOP_B,    S_DELTA0,   S_ENTRIES0,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_B,     LD_NONE};
                S_DELTA1          : rom_entry = {K_UE,    6'd0,     C_JUMP,      S_SIGN1,    UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SIGN1           : rom_entry = {K_U,     6'd1,     C_LOOP_B,    S_DELTA1,   S_ENTRIES1,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_B,     LD_NONE};
                S_ENTRIES0        : rom_entry = {K_UE,    6'd0,     C_IMM,       S_DELTA0,   S_ENTRIES0,        CL_NONE,            CD_ENTRIES0,    CHK_LE15,     SUB_NONE,   LL_DEC_A,     LD_LOAD_B};
                S_RPL_COUNT1      : rom_entry = {K_UE,    6'd0,     C_IMM,       S_ENTRIES1, S_WRAP,            CL_NONE,            CD_RPL_COUNT1,  CHK_LE8,      SUB_NONE,   LL_CLR_INDEX, LD_LOAD_A};
                S_ENTRIES1        : rom_entry = {K_UE,    6'd0,     C_IMM,       S_DELTA1,   S_ENTRIES1,        CL_NONE,            CD_ENTRIES1,    CHK_LE15,     SUB_NONE,   LL_DEC_A,     LD_LOAD_B};
                S_WRAP            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_TMVP,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_TMVP            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SBTMVP,          CL_TEMPORAL_MVP,    CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SBTMVP          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_AMVR,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_AMVR            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_BDOF,            CL_T_AMVR,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BDOF            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_BDOF_IN_PH,      CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BDOF_IN_PH      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SMVD,            CL_BDOF_IN_PH,      CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SMVD            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_DMVR,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_DMVR            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_DMVR_IN_PH,      CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_DMVR_IN_PH      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MMVD,            CL_DMVR_IN_PH,      CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MMVD            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MMVD_FULLPEL,    CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MMVD_FULLPEL    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MERGE,           CL_MMVD_FULLPEL,    CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MERGE           : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_SBT,             CL_NONE,            CD_MERGE,       CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SBT             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_AFFINE,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_AFFINE          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SUBBLOCK,        CL_T_AFFINE,        CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SUBBLOCK        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_6PARAM,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_6PARAM          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_AFFINE_AMVR,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_AFFINE_AMVR     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_AFFINE_PROF,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_AFFINE_PROF     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_PROF_IN_PH,      CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_PROF_IN_PH      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_BCW,             CL_PROF_IN_PH,      CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_BCW             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_CIIP,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CIIP            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_GPM,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_GPM             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_GPM_CAND,        CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_GPM_CAND        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_PAR_MERGE,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_PAR_MERGE       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_ISP,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_ISP             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MRL,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MRL             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MIP,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MIP             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_CCLM,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CCLM            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_CHROMA_HOR,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CHROMA_HOR      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_CHROMA_VER,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_CHROMA_VER      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_PALETTE,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_PALETTE         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_ACT,             CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_ACT             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_MIN_QP_TS,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_MIN_QP_TS       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_IBC,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_IBC             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_IBC_CAND,        CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_IBC_CAND        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     S_LADF,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_LADF            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SCALING,         CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_SCALING         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_DEP_QUANT,       CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_DEP_QUANT       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_SIGN_HIDING,     CL_DEP_QUANT,       CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_SIGN_HIDING     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_VIRTUAL,         CL_SIGN_HIDING,     CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                S_VIRTUAL         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_TIMING_HRD,      CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_TIMING_HRD      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     S_END,             CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                S_END             : rom_entry = {K_END,   6'd0,     C_RUN,       UNUSED,     UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_ID              : rom_entry = {K_U,     6'd6,     C_RUN,       UNUSED,     Q_SPS_ID,          CL_NONE,            CD_PPS_ID,      CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SPS_ID          : rom_entry = {K_U,     6'd4,     C_RUN,       UNUSED,     Q_MIXED,           CL_NONE,            CD_NONE,        CHK_SPS_ID,   SUB_NONE,   LL_NONE,      LD_NONE};
                Q_MIXED           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_WIDTH,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_WIDTH           : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_HEIGHT,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_HEIGHT          : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_CONF,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CONF            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_CONF_LEFT,       CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CONF_LEFT       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_CONF_RIGHT,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CONF_RIGHT      : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_CONF_TOP,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CONF_TOP        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_CONF_BOTTOM,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CONF_BOTTOM     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_SCALING,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SCALING         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_SCALING_LEFT,    CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SCALING_LEFT    : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_SCALING_RIGHT,   CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SCALING_RIGHT   : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_SCALING_TOP,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SCALING_TOP     : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_SCALING_BOTTOM,  CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SCALING_BOTTOM  : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_OUTPUT,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_OUTPUT          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_NO_PARTITION,    CL_OUTPUT_FLAG,     CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_NO_PARTITION    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_SUBPIC_MAPPING,  CL_NONE,            CD_NONE,        CHK_EQ1,      SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SUBPIC_MAPPING  : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_CABAC_INIT,      CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CABAC_INIT      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_DEFAULT0,        CL_CABAC_INIT,      CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_DEFAULT0        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_DEFAULT1,        CL_DEFAULT_GT1_0,   CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_DEFAULT1        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_RPL1_IDX,        CL_DEFAULT_GT1_1,   CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_RPL1_IDX        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_WP,              CL_RPL1_IDX,        CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_WP              : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_WBP,             CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                Q_WBP             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_WRAP,            CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                Q_WRAP            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_WRAP_OFFSET,     CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_WRAP_OFFSET     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     Q_INIT_QP,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_INIT_QP         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_CU_QP_DELTA,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CU_QP_DELTA     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_CHROMA_TOOL,     CL_CU_QP_DELTA,     CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CHROMA_TOOL     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_CB_OFFSET,       CL_CHROMA_OFFSETS,  CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CB_OFFSET       : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_CR_OFFSET,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CR_OFFSET       : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_JOINT,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_JOINT           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_JOINT_VALUE,     CL_T_JOINT,         CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_JOINT_VALUE     : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_SLICE_CHROMA_QP, CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SLICE_CHROMA_QP : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_CHROMA_QP_LIST,  CL_SLICE_CHROMA_QP, CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CHROMA_QP_LIST  : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_LIST_LEN,        CL_CHROMA_QP_LIST,  CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_LIST_LEN        : rom_entry = {K_UE,    6'd0,     C_JUMP,      Q_LIST_CB,  UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_LOAD_A1};
                Q_LIST_JOINT      : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_LIST_CB,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_LIST_CB         : rom_entry = {K_SE,    6'd0,     C_JUMP,      Q_LIST_CR,  UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_A,     LD_NONE};
                Q_DBF_CONTROL     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_DBF_OVERRIDE,    CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_DBF_OVERRIDE    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_DBF_DISABLED,    CL_DBF_OVERRIDE,    CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_DBF_DISABLED    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_LUMA_BETA,       CL_DBF_DISABLED,    CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_LUMA_BETA       : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_LUMA_TC,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_LUMA_TC         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_CB_BETA,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CB_BETA         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_CB_TC,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CB_TC           : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_CR_BETA,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CR_BETA         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_CR_TC,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_CR_TC           : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_PH_EXTENSION,    CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_PH_EXTENSION    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_SH_EXTENSION,    CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                Q_SH_EXTENSION    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     Q_END,             CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_NONE,   LL_NONE,      LD_NONE};
                Q_END             : rom_entry = {K_END,   6'd0,     C_RUN,       UNUSED,     UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                Q_LIST_CR         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     Q_LIST_JOINT,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_IRAP            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_NON_REF,         CL_T_IRAP,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_NON_REF         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_GDR,             CL_T_NON_REF,       CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_GDR             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_INTER,           CL_T_GDR,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_INTER           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_INTRA,           CL_PH_INTER,        CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_INTRA           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_PPS_ID,          CL_T_INTRA,         CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_PPS_ID          : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_POC_LSB,         CL_NONE,            CD_NONE,        CHK_PPS_ID,   SUB_PPS_ID, LL_NONE,      LD_NONE};
                H_POC_LSB         : rom_entry = {K_U,     W_POC_LSB,C_RUN,       UNUSED,     H_RECOVERY,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                A_TYPE            : rom_entry = {K_U,     6'd3,     C_RUN,       UNUSED,     A_ID,              CL_NONE,            CD_NONE,        CHK_APS_TYPE, SUB_NONE,   LL_NONE,      LD_NONE};
                A_ID              : rom_entry = {K_U,     6'd5,     C_RUN,       UNUSED,     A_END,             CL_NONE,            CD_NONE,        CHK_ALF_ID,   SUB_ALF5,   LL_NONE,      LD_NONE};
                A_END             : rom_entry = {K_END,   6'd0,     C_RUN,       UNUSED,     UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_RECOVERY        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_MSB_PRESENT,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_MSB_PRESENT     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_MSB_VALUE,       CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_MSB_VALUE       : rom_entry = {K_U,     W_POC_MSB,C_RUN,       UNUSED,     H_OUTPUT,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_OUTPUT          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_PART_OVERRIDE,   CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_PART_OVERRIDE   : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_QT_INTRA,        CL_T_OVERRIDE,      CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_QT_INTRA        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_MTT_INTRA,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_MTT_INTRA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_BT_INTRA,        CL_T_MTT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_BT_INTRA        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_TT_INTRA,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_TT_INTRA        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_QT_CHROMA,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_QT_CHROMA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_MTT_CHROMA,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_MTT_CHROMA      : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_BT_CHROMA,       CL_T_MTT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_BT_CHROMA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_TT_CHROMA,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_TT_CHROMA       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_CU_QP_INTRA,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_CU_QP_INTRA     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_CHROMA_QP_INTRA, CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_CHROMA_QP_INTRA : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_QT_INTER,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_QT_INTER        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_MTT_INTER,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_MTT_INTER       : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_BT_INTER,        CL_T_MTT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_BT_INTER        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_TT_INTER,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_TT_INTER        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_CU_QP_INTER,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_CU_QP_INTER     : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_CHROMA_QP_INTER, CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_CHROMA_QP_INTER : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     H_TMVP,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_TMVP            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_FULLPEL,         CL_NONE,            CD_PH_TMVP,     CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_FULLPEL         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_MVD_L1_ZERO,     CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_MVD_L1_ZERO     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_BDOF,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_BDOF            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_DMVR,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_DMVR            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_PROF,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_PROF            : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_JOINT_SIGN,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_JOINT_SIGN      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     H_TRAILING,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                H_TRAILING        : rom_entry = {K_ALIGN, 6'd0,     C_RUN,       UNUSED,     H_END,             CL_NONE,            CD_NONE,        CHK_STOP,     SUB_ALIGN,  LL_NONE,      LD_NONE};
                H_END             : rom_entry = {K_END,   6'd0,     C_RUN,       UNUSED,     UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_PH_IN_SH        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_SUBPIC_ID,       CL_NONE,            CD_NONE,        CHK_EQ0,      SUB_INSERT, LL_NONE,      LD_NONE};
                L_SUBPIC_ID       : rom_entry = {K_U,     W_SUBPIC, C_RUN,       UNUSED,     L_TYPE,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_DROP,   LL_NONE,      LD_NONE};
                L_TYPE            : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     L_NO_OUTPUT,       CL_SLICE_TYPE,      CD_NONE,        CHK_LE2,      SUB_NONE,   LL_NONE,      LD_NONE};
                L_NO_OUTPUT       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_ALF,             CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_ALF             : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_LUMA_COUNT,      CL_T_ALF,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_LUMA_COUNT      : rom_entry = {K_U,     6'd3,     C_RUN,       UNUSED,     L_LUMA_ID,         CL_T_CNT,           CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_LOAD_A};
                L_LUMA_ID         : rom_entry = {K_U,     6'd3,     C_LOOP_A,    L_LUMA_ID,  L_CB,              CL_NONE,            CD_NONE,        CHK_ALF_ID,   SUB_ALF3,   LL_DEC_A,     LD_NONE};
                L_CB              : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_CR,              CL_T_CB,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CR              : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_CHROMA_ID,       CL_T_CR,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CHROMA_ID       : rom_entry = {K_U,     6'd3,     C_RUN,       UNUSED,     L_CC_CB,           CL_NONE,            CD_NONE,        CHK_ALF_ID,   SUB_ALF3,   LL_NONE,      LD_NONE};
                L_CC_CB           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_CC_CB_ID,        CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CC_CB_ID        : rom_entry = {K_U,     6'd3,     C_RUN,       UNUSED,     L_CC_CR,           CL_NONE,            CD_NONE,        CHK_ALF_ID,   SUB_ALF3,   LL_NONE,      LD_NONE};
                L_CC_CR           : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_CC_CR_ID,        CL_T_NEXT,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CC_CR_ID        : rom_entry = {K_U,     6'd3,     C_RUN,       UNUSED,     L_RPL_SPS0,        CL_NONE,            CD_NONE,        CHK_ALF_ID,   SUB_ALF3,   LL_NONE,      LD_NONE};
                L_RPL_SPS0        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_RPL_IDX0,        CL_RPL_SPS0,        CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_RPL_IDX0        : rom_entry = {K_U,     W_RPL_IDX0,C_OVERRIDE,  L_OVERRIDE, L_RPL_SPS1,        CL_RPL_IDX0,        CD_NONE,        CHK_RPL_IDX0, SUB_NONE,   LL_NONE,      LD_NONE};
                L_ENTRIES0        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     L_DELTA0,          CL_ENTRIES0,        CD_NONE,        CHK_LE15,     SUB_NONE,   LL_NONE,      LD_LOAD_B};
                L_DELTA0          : rom_entry = {K_UE,    6'd0,     C_JUMP,      L_SIGN0,    UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_RPL_SPS1        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_RPL_IDX1,        CL_RPL_SPS1,        CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_RPL_IDX1        : rom_entry = {K_U,     W_RPL_IDX1,C_OVERRIDE1, L_OVERRIDE, L_ENTRIES1,        CL_RPL_IDX1,        CD_NONE,        CHK_RPL_IDX1, SUB_NONE,   LL_NONE,      LD_NONE};
                L_ENTRIES1        : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     L_DELTA1,          CL_ENTRIES1,        CD_NONE,        CHK_LE15,     SUB_NONE,   LL_NONE,      LD_LOAD_B};
                L_DELTA1          : rom_entry = {K_UE,    6'd0,     C_JUMP,      L_SIGN1,    UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_OVERRIDE        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_ACTIVE0,         CL_OVERRIDE,        CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_ACTIVE0         : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     L_ACTIVE1,         CL_ACTIVE0,         CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_ACTIVE1         : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     L_CABAC_INIT,      CL_ACTIVE1,         CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CABAC_INIT      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_COL_L0,          CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_COL_L0          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_COL_IDX,         CL_COL_L0,          CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_COL_IDX         : rom_entry = {K_UE,    6'd0,     C_RUN,       UNUSED,     L_QP_DELTA,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_QP_DELTA        : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CB_QP,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_SIGN0           : rom_entry = {K_U,     6'd1,     C_LOOP_B,    L_DELTA0,   L_RPL_SPS1,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_B,     LD_NONE};
                L_SIGN1           : rom_entry = {K_U,     6'd1,     C_LOOP_B,    L_DELTA1,   L_OVERRIDE,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_DEC_B,     LD_NONE};
                L_CB_QP           : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CR_QP,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CR_QP           : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_JOINT_QP,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_JOINT_QP        : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CU_CHROMA_QP,    CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CU_CHROMA_QP    : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_SAO_LUMA,        CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_SAO_LUMA        : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_SAO_CHROMA,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_SAO_CHROMA      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_DBF_PARAMS,      CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_DBF_PARAMS      : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_DBF_OFF,         CL_T_DBF_PARAMS,    CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_DBF_OFF         : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_LUMA_BETA,       CL_T_DBF_OFF,       CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_LUMA_BETA       : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_LUMA_TC,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_LUMA_TC         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CB_BETA,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CB_BETA         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CB_TC,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CB_TC           : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CR_BETA,         CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CR_BETA         : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_CR_TC,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_CR_TC           : rom_entry = {K_SE,    6'd0,     C_RUN,       UNUSED,     L_DEP_QUANT,       CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_DEP_QUANT       : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_SIGN_HIDING,     CL_T_DEP_QUANT,     CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_SIGN_HIDING     : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_TS_OFF,          CL_T_SIGN_HIDING,   CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_TS_OFF          : rom_entry = {K_U,     6'd1,     C_RUN,       UNUSED,     L_ALIGN,           CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                L_ALIGN           : rom_entry = {K_ALIGN, 6'd0,     C_RUN,       UNUSED,     L_END,             CL_NONE,            CD_NONE,        CHK_STOP,     SUB_ALIGN,  LL_NONE,      LD_NONE};
                L_END             : rom_entry = {K_END,   6'd0,     C_RUN,       UNUSED,     UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
                default            : rom_entry = {K_END,   6'd0,     C_JUMP,     UNUSED,     UNUSED,            CL_NONE,            CD_NONE,        CHK_NONE,     SUB_NONE,   LL_NONE,      LD_NONE};
            endcase
        end
    endfunction

    // One-hot form of an entry's capture code, so that forwarding a flag
    // read in this cycle costs no decode on the successor path.
    function [127:0] rom_forward;
        input [8:0] address;
        begin
            case (address)
                S_VPS             : rom_forward = 128'd1 << CL_T_VPS;
                S_CTU             : rom_forward = 128'd1 << CL_T_CTU;
                S_PTL             : rom_forward = 128'd1 << CL_T_PTL;
                P_NUM_SUB         : rom_forward = 128'd1 << CL_T_CNT;
                S_RPR             : rom_forward = 128'd1 << CL_T_NEXT;
                S_CONF            : rom_forward = 128'd1 << CL_T_NEXT;
                S_SUBPIC          : rom_forward = 128'd1 << CL_SUBPIC_PRESENT;
                S_SUBPIC_EXPLICIT : rom_forward = 128'd1 << CL_T_NEXT;
                S_SUBPIC_MAPPED   : rom_forward = 128'd1 << CL_T_NEXT;
                S_POC_MSB         : rom_forward = 128'd1 << CL_POC_MSB_FLAG;
                S_PART_OVERRIDE   : rom_forward = 128'd1 << CL_PART_OVERRIDE;
                S_MTT_INTRA       : rom_forward = 128'd1 << CL_T_MTT;
                S_DUAL_TREE       : rom_forward = 128'd1 << CL_DUAL_TREE;
                S_MTT_CHROMA      : rom_forward = 128'd1 << CL_T_MTT;
                S_MTT_INTER       : rom_forward = 128'd1 << CL_T_MTT;
                S_MAX_TB64        : rom_forward = 128'd1 << CL_T_TB64;
                S_TS              : rom_forward = 128'd1 << CL_TRANSFORM_SKIP;
                S_MTS             : rom_forward = 128'd1 << CL_T_NEXT;
                S_JOINT_CBCR      : rom_forward = 128'd1 << CL_JOINT_CBCR;
                S_SAO             : rom_forward = 128'd1 << CL_SAO;
                S_ALF             : rom_forward = 128'd1 << CL_ALF;
                S_CCALF           : rom_forward = 128'd1 << CL_CCALF;
                S_IDR_RPL         : rom_forward = 128'd1 << CL_IDR_RPL;
                S_RPL1_SAME       : rom_forward = 128'd1 << CL_T_SAME;
                S_TMVP            : rom_forward = 128'd1 << CL_TEMPORAL_MVP;
                S_AMVR            : rom_forward = 128'd1 << CL_T_AMVR;
                S_BDOF            : rom_forward = 128'd1 << CL_T_NEXT;
                S_BDOF_IN_PH      : rom_forward = 128'd1 << CL_BDOF_IN_PH;
                S_DMVR            : rom_forward = 128'd1 << CL_T_NEXT;
                S_DMVR_IN_PH      : rom_forward = 128'd1 << CL_DMVR_IN_PH;
                S_MMVD            : rom_forward = 128'd1 << CL_T_NEXT;
                S_MMVD_FULLPEL    : rom_forward = 128'd1 << CL_MMVD_FULLPEL;
                S_AFFINE          : rom_forward = 128'd1 << CL_T_AFFINE;
                S_AFFINE_PROF     : rom_forward = 128'd1 << CL_T_NEXT;
                S_PROF_IN_PH      : rom_forward = 128'd1 << CL_PROF_IN_PH;
                S_GPM             : rom_forward = 128'd1 << CL_T_NEXT;
                S_IBC             : rom_forward = 128'd1 << CL_T_NEXT;
                S_DEP_QUANT       : rom_forward = 128'd1 << CL_DEP_QUANT;
                S_SIGN_HIDING     : rom_forward = 128'd1 << CL_SIGN_HIDING;
                Q_CONF            : rom_forward = 128'd1 << CL_T_NEXT;
                Q_SCALING         : rom_forward = 128'd1 << CL_T_NEXT;
                Q_OUTPUT          : rom_forward = 128'd1 << CL_OUTPUT_FLAG;
                Q_CABAC_INIT      : rom_forward = 128'd1 << CL_CABAC_INIT;
                Q_DEFAULT0        : rom_forward = 128'd1 << CL_DEFAULT_GT1_0;
                Q_DEFAULT1        : rom_forward = 128'd1 << CL_DEFAULT_GT1_1;
                Q_RPL1_IDX        : rom_forward = 128'd1 << CL_RPL1_IDX;
                Q_WRAP            : rom_forward = 128'd1 << CL_T_NEXT;
                Q_CU_QP_DELTA     : rom_forward = 128'd1 << CL_CU_QP_DELTA;
                Q_CHROMA_TOOL     : rom_forward = 128'd1 << CL_CHROMA_OFFSETS;
                Q_JOINT           : rom_forward = 128'd1 << CL_T_JOINT;
                Q_SLICE_CHROMA_QP : rom_forward = 128'd1 << CL_SLICE_CHROMA_QP;
                Q_CHROMA_QP_LIST  : rom_forward = 128'd1 << CL_CHROMA_QP_LIST;
                Q_DBF_CONTROL     : rom_forward = 128'd1 << CL_T_NEXT;
                Q_DBF_OVERRIDE    : rom_forward = 128'd1 << CL_DBF_OVERRIDE;
                Q_DBF_DISABLED    : rom_forward = 128'd1 << CL_DBF_DISABLED;
                H_IRAP            : rom_forward = 128'd1 << CL_T_IRAP;
                H_NON_REF         : rom_forward = 128'd1 << CL_T_NON_REF;
                H_GDR             : rom_forward = 128'd1 << CL_T_GDR;
                H_INTER           : rom_forward = 128'd1 << CL_PH_INTER;
                H_INTRA           : rom_forward = 128'd1 << CL_T_INTRA;
                H_MSB_PRESENT     : rom_forward = 128'd1 << CL_T_NEXT;
                H_PART_OVERRIDE   : rom_forward = 128'd1 << CL_T_OVERRIDE;
                H_MTT_INTRA       : rom_forward = 128'd1 << CL_T_MTT;
                H_MTT_CHROMA      : rom_forward = 128'd1 << CL_T_MTT;
                H_MTT_INTER       : rom_forward = 128'd1 << CL_T_MTT;
                L_TYPE            : rom_forward = 128'd1 << CL_SLICE_TYPE;
                L_ALF             : rom_forward = 128'd1 << CL_T_ALF;
                L_LUMA_COUNT      : rom_forward = 128'd1 << CL_T_CNT;
                L_CB              : rom_forward = 128'd1 << CL_T_CB;
                L_CR              : rom_forward = 128'd1 << CL_T_CR;
                L_CC_CB           : rom_forward = 128'd1 << CL_T_NEXT;
                L_CC_CR           : rom_forward = 128'd1 << CL_T_NEXT;
                L_RPL_SPS0        : rom_forward = 128'd1 << CL_RPL_SPS0;
                L_RPL_IDX0        : rom_forward = 128'd1 << CL_RPL_IDX0;
                L_ENTRIES0        : rom_forward = 128'd1 << CL_ENTRIES0;
                L_RPL_SPS1        : rom_forward = 128'd1 << CL_RPL_SPS1;
                L_RPL_IDX1        : rom_forward = 128'd1 << CL_RPL_IDX1;
                L_ENTRIES1        : rom_forward = 128'd1 << CL_ENTRIES1;
                L_OVERRIDE        : rom_forward = 128'd1 << CL_OVERRIDE;
                L_ACTIVE0         : rom_forward = 128'd1 << CL_ACTIVE0;
                L_ACTIVE1         : rom_forward = 128'd1 << CL_ACTIVE1;
                L_COL_L0          : rom_forward = 128'd1 << CL_COL_L0;
                L_DBF_PARAMS      : rom_forward = 128'd1 << CL_T_DBF_PARAMS;
                L_DBF_OFF         : rom_forward = 128'd1 << CL_T_DBF_OFF;
                L_DEP_QUANT       : rom_forward = 128'd1 << CL_T_DEP_QUANT;
                L_SIGN_HIDING     : rom_forward = 128'd1 << CL_T_SIGN_HIDING;
                default            : rom_forward = 128'd0;
            endcase
        end
    endfunction

    // The entry of the element being read; its successors are read from the
    // ROM during the element's cycle and chosen at the end of it.
    reg  [51:0] word;
    reg  [127:0] forward;
    reg  [8:0]  address;

    wire [2:0]  rom_kind     = word[51:49];
    wire [5:0]  rom_width    = word[48:43];
    wire [2:0]  rom_cond     = word[42:40];
    wire [8:0]  rom_taken    = word[39:31];
    wire [8:0]  rom_run      = word[30:22];
    wire [6:0]  rom_capture  = word[21:15];
    wire [3:0]  rom_capture_d = word[14:11];
    wire [3:0]  rom_check    = word[10:7];
    wire [2:0]  rom_sub      = word[6:4];
    wire [1:0]  rom_loop     = word[3:2];
    wire [1:0]  rom_load     = word[1:0];

    // ------------------------------------------------------------------------
    // Local context and temporaries
    // ------------------------------------------------------------------------

    reg  [129:0] cx;
    reg  [2:0]   structure_q;
    reg          active;
    reg          failed;

    reg        flag_next;
    reg        flag_cnt;
    reg        flag_mtt;
    reg        flag_ptl;
    reg        flag_vps;
    reg        flag_ctu;
    reg        flag_tb64;
    reg        flag_same;
    reg        flag_amvr;
    reg        flag_affine;
    reg        flag_joint;
    reg        flag_irap;
    reg        flag_non_ref;
    reg        flag_gdr;
    reg        flag_intra;
    reg        flag_override;
    reg        flag_alf;
    reg        flag_cb;
    reg        flag_cr;
    reg        flag_dbf_params;
    reg        flag_dbf_off;
    reg        flag_dep_quant;
    reg        flag_sign_hiding;
    reg        flag_merge4;
    reg        flag_merge3;

    reg        slice_b;
    reg        slice_i;
    reg        rpl_sps0;
    reg        rpl_sps1_read;
    reg  [2:0] s_idx0;
    reg  [2:0] s_idx1;
    reg        s_gt1e0;
    reg        s_gt1e1;
    reg        override_seen;
    reg        override_flag;
    reg        active_nz0;
    reg        active_nz1;
    reg        col_l0;

    reg  [7:0] count_a;
    reg  [7:0] count_b;
    reg  [2:0] index;

    assign context_data = cx;
    assign irap         = flag_irap;

    // ------------------------------------------------------------------------
    // Element decode for the bit-pointer loop
    // ------------------------------------------------------------------------

    wire [1:0] rpl_count0_width = (cx[CX_COUNT0+3:CX_COUNT0] > 4'd4) ? 2'd3 :
                                  (cx[CX_COUNT0+3:CX_COUNT0] > 4'd2) ? 2'd2 : 2'd1;
    wire [1:0] rpl_count1_width = (cx[CX_COUNT1+3:CX_COUNT1] > 4'd4) ? 2'd3 :
                                  (cx[CX_COUNT1+3:CX_COUNT1] > 4'd2) ? 2'd2 : 2'd1;

    always @* begin
        kind = rom_kind;
        case (rom_width)
            W_SUBPIC   : width = {2'b00, cx[CX_SUBPIC_LEN+3:CX_SUBPIC_LEN]} + 6'd1;
            W_POC_LSB  : width = {2'b00, cx[CX_POC_LSB+3:CX_POC_LSB]} + 6'd4;
            W_POC_MSB  : width = {1'b0, cx[CX_POC_MSB_LEN+4:CX_POC_MSB_LEN]} + 6'd1;
            W_RPL_IDX0 : width = {4'd0, rpl_count0_width};
            W_RPL_IDX1 : width = {4'd0, rpl_count1_width};
            default    : width = rom_width;
        endcase
    end

    // A u(n) element of up to 8 bits is nonzero when any of its top bits is
    // set; an Exp-Golomb element is nonzero unless its code is the single 1.
    wire [7:0] top_mask  = ~(8'hFF >> width[3:0]);
    wire       imm       = (rom_kind == K_U) ? |(window_top & top_mask) : ~window_top[7];

    wire [2:0] fast_idx  = (width[1:0] == 2'd1) ? {2'b00, window_top[7]} :
                           (width[1:0] == 2'd2) ? {1'b0, window_top[7:6]} : window_top[7:5];
    wire       fast_b    = window_top[7];
    wire       fast_i    = (window_top[7:5] == 3'b011);
    wire       fast_gt1  = (rom_kind == K_U) ? |(window_top & {top_mask[6:0], 1'b0}) :
                           (~window_top[7] & (window_top[7:5] != 3'b010));

    // ------------------------------------------------------------------------
    // Loop counters
    // ------------------------------------------------------------------------

    reg        d_valid;
    reg  [3:0] d_capture_d;
    reg  [3:0] d_check;
    reg  [1:0] d_load;
    reg  [2:0] d_index;
    reg        count_gt1;

    wire        d_live     = d_valid & ~failed;
    wire [16:0] d_count    = (d_load == LD_LOAD_A1) ? {1'b0, d_value} + 17'd1 : {1'b0, d_value};
    wire        count_over = d_live & (d_load != LD_NONE) & (d_count > 17'd255);
    wire        load_a     = d_live & ((d_load == LD_LOAD_A) | (d_load == LD_LOAD_A1));
    wire        load_b     = d_live & (d_load == LD_LOAD_B);
    wire [7:0]  count_a_in = load_a ? d_count[7:0] : count_a;
    wire [7:0]  count_b_in = load_b ? d_count[7:0] : count_b;
    wire [7:0]  count_a_next = count_a_in - {7'd0, (rom_loop == LL_DEC_A)};
    wire [7:0]  count_b_next = count_b_in - {7'd0, (rom_loop == LL_DEC_B)};

    // While a count is still in stage D, the loop test of the first pass
    // uses the count-above-1 flag taken from the code bits a cycle earlier,
    // so that the decoded value stays off the successor path.
    wire        a_more = load_a ? count_gt1 : |(count_a - {7'd0, (rom_loop == LL_DEC_A)});
    wire        b_more = load_b ? count_gt1 : |(count_b - {7'd0, (rom_loop == LL_DEC_B)});

    // ------------------------------------------------------------------------
    // Conditions that do not depend on the element being read
    // ------------------------------------------------------------------------

    wire c_chroma_nz   = |cx[CX_CHROMA+1:CX_CHROMA];
    wire c_chroma_420  = (cx[CX_CHROMA+1:CX_CHROMA] == 2'd1);
    wire c_chroma_444  = (cx[CX_CHROMA+1:CX_CHROMA] == 2'd3);
    wire c_count0_nz   = |cx[CX_COUNT0+3:CX_COUNT0];
    wire c_count0_gt1  = |cx[CX_COUNT0+3:CX_COUNT0+1];
    wire c_count1_nz   = |cx[CX_COUNT1+3:CX_COUNT1];
    wire c_count1_gt1  = |cx[CX_COUNT1+3:CX_COUNT1+1];
    wire n_irap        = nal_irap;
    wire n_rpl         = ~nal_idr | cx[31];
    wire s_b           = slice_b;
    wire s_i           = slice_i;

    // Reference picture list entry counts above 1, by list and structure index
    wire [7:0] table0;
    wire [7:0] table1;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_table
            assign table0[bit_index] = |cx[CX_ENTRIES0 + 4*bit_index + 3 : CX_ENTRIES0 + 4*bit_index + 1];
            assign table1[bit_index] = |cx[CX_ENTRIES1 + 4*bit_index + 3 : CX_ENTRIES1 + 4*bit_index + 1];
        end
    endgenerate

    wire       list1_silent = c_count1_nz & ~cx[121];
    wire [2:0] idx1_in_use  = cx[121] ? s_idx1 : s_idx0;

    // An override flag right after an rpl_idx is decided by the taken branch,
    // because its presence needs the index being read in this cycle.
    wire held_gt1_0     = n_rpl & (rpl_sps0 ? table0[s_idx0] : s_gt1e0);
    wire imm_override0  = (~s_i & table0[fast_idx]) | (s_b & table1[fast_idx]);
    wire imm_override1  = (~s_i & held_gt1_0) | (s_b & table1[fast_idx]);
    wire reading_index  = (rom_capture == CL_RPL_IDX0) | (rom_capture == CL_RPL_IDX1);

    // ------------------------------------------------------------------------
    // Successor run, evaluated for both values of the element being read
    // ------------------------------------------------------------------------

    // A flag read in this cycle can decide the presence of the next entries.
    // Both outcomes are resolved from registered state, and the element's
    // value only picks one of them at the end of the cycle.
    wire [9:0] run_choice;

    genvar outcome;
    generate
        for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : g_outcome
            wire         imm_assumed = (outcome == 1);
            wire [129:0] cf;

            for (bit_index = 0; bit_index < 130; bit_index = bit_index + 1) begin : g_forward
                if (bit_index >= 9 && bit_index < 32) begin : g_sps_flag
                    assign cf[bit_index] = forward[64 + bit_index] ? imm_assumed : cx[bit_index];
                end else if (bit_index >= 104 && bit_index < 128) begin : g_flag
                    assign cf[bit_index] = forward[bit_index] ? imm_assumed : cx[bit_index];
                end else if (bit_index == 128) begin : g_inter
                    assign cf[bit_index] = forward[CL_PH_INTER] ? imm_assumed : cx[bit_index];
                end else begin : g_field
                    assign cf[bit_index] = cx[bit_index];
                end
            end

            wire c_subpic_present  = cf[9];
            wire c_poc_msb_flag    = cf[18];
            wire c_part_override   = cf[24];
            wire c_dual_tree       = cf[25];
            wire c_transform_skip  = cf[26];
            wire c_joint_cbcr      = cf[27];
            wire c_sao             = cf[28];
            wire c_alf             = cf[29];
            wire c_ccalf           = cf[30];
            wire c_temporal_mvp    = cf[104];
            wire c_mmvd_fullpel    = cf[105];
            wire c_bdof_in_ph      = cf[106];
            wire c_dmvr_in_ph      = cf[107];
            wire c_prof_in_ph      = cf[108];
            wire c_dep_quant       = cf[109];
            wire c_sign_hiding     = cf[110];
            wire c_output_flag     = cf[117];
            wire c_cabac_init      = cf[118];
            wire c_default_gt1_0   = cf[119];
            wire c_default_gt1_1   = cf[120];
            wire c_rpl1_idx        = cf[121];
            wire c_cu_qp_delta     = cf[122];
            wire c_chroma_offsets  = cf[123];
            wire c_slice_chroma_qp = cf[124];
            wire c_chroma_qp_list  = cf[125];
            wire c_dbf_override    = cf[126];
            wire c_dbf_disabled    = cf[127];
            wire c_ph_inter        = cf[128];
            wire c_ph_tmvp         = cf[129];

            wire t_next        = forward[CL_T_NEXT]        ? imm_assumed : flag_next;
            wire t_cnt         = (forward[CL_T_CNT] || forward[CL_ENTRIES0] ||
                                  forward[CL_ENTRIES1])    ? imm_assumed : flag_cnt;
            wire t_mtt         = forward[CL_T_MTT]         ? imm_assumed : flag_mtt;
            wire t_ptl         = forward[CL_T_PTL]         ? imm_assumed : flag_ptl;
            wire t_vps         = flag_vps;
            wire t_ctu         = flag_ctu;
            wire t_tb64        = forward[CL_T_TB64]        ? imm_assumed : flag_tb64;
            wire t_same        = flag_same;
            wire t_amvr        = flag_amvr;
            wire t_affine      = forward[CL_T_AFFINE]      ? imm_assumed : flag_affine;
            wire t_joint       = forward[CL_T_JOINT]       ? imm_assumed : flag_joint;
            wire t_irap        = forward[CL_T_IRAP]        ? imm_assumed : flag_irap;
            wire t_non_ref     = forward[CL_T_NON_REF]     ? imm_assumed : flag_non_ref;
            wire t_gdr         = forward[CL_T_GDR]         ? imm_assumed : flag_gdr;
            wire t_intra       = forward[CL_T_INTRA]       ? imm_assumed :
                                 forward[CL_PH_INTER]      ? ~imm_assumed : flag_intra;
            wire t_override    = forward[CL_T_OVERRIDE]    ? imm_assumed : flag_override;
            wire t_alf         = forward[CL_T_ALF]         ? imm_assumed : flag_alf;
            wire t_cb          = forward[CL_T_CB]          ? imm_assumed : flag_cb;
            wire t_cr          = forward[CL_T_CR]          ? imm_assumed : flag_cr;
            wire t_dbf_params  = forward[CL_T_DBF_PARAMS]  ? imm_assumed : flag_dbf_params;
            wire t_dbf_off     = forward[CL_T_DBF_OFF]     ? imm_assumed : flag_dbf_off;
            wire t_dep_quant   = forward[CL_T_DEP_QUANT]   ? imm_assumed : flag_dep_quant;
            wire t_sign_hiding = forward[CL_T_SIGN_HIDING] ? imm_assumed : flag_sign_hiding;
            wire t_merge4      = flag_merge4;
            wire t_merge3      = flag_merge3;

            wire s_rpl_sps0    = forward[CL_RPL_SPS0]  ? imm_assumed : rpl_sps0;
            wire s_sps1_read   = forward[CL_RPL_SPS1]  ? imm_assumed : rpl_sps1_read;
            wire s_present     = forward[CL_OVERRIDE]  ? 1'b1        : override_seen;
            wire s_override    = forward[CL_OVERRIDE]  ? imm_assumed : override_flag;
            wire s_m1nz0       = forward[CL_ACTIVE0]   ? imm_assumed : active_nz0;
            wire s_m1nz1       = forward[CL_ACTIVE1]   ? imm_assumed : active_nz1;
            wire s_col_l0      = forward[CL_COL_L0]    ? imm_assumed : col_l0;

            // rpl_sps_flag[1] as read or inferred
            wire s_rpl_sps1    = c_rpl1_idx ? s_sps1_read : (c_count1_nz & s_rpl_sps0);

            wire gt1_0 = n_rpl & (s_rpl_sps0 ? table0[s_idx0] : s_gt1e0);
            wire gt1_1 = n_rpl & (s_rpl_sps1 ? table1[idx1_in_use] : s_gt1e1);

            wire override_present = ((~s_i & gt1_0) | (s_b & gt1_1)) & ~reading_index;
            wire active_gt1_0     = ~s_i & s_present & (s_override ? s_m1nz0 : (gt1_0 & c_default_gt1_0));
            wire active_gt1_1     = s_b & s_present & (s_override ? s_m1nz1 : (gt1_1 & c_default_gt1_1));

            reg [511:0] present;

            always @* begin
                present = 512'd0;
                present[S_ID             ] = 1'b1;
                present[S_VPS            ] = 1'b1;
                present[S_SUBLAYERS      ] = 1'b1;
                present[S_CHROMA         ] = 1'b1;
                present[S_CTU            ] = 1'b1;
                present[S_PTL            ] = 1'b1;
                present[P_PROFILE        ] = t_ptl;
                present[P_TIER           ] = t_ptl;
                present[P_LEVEL          ] = t_ptl;
                present[P_FRAME_ONLY     ] = t_ptl;
                present[P_MULTILAYER     ] = t_ptl;
                present[P_GCI            ] = t_ptl;
                present[P_GCI_ALIGN      ] = t_ptl;
                present[P_NUM_SUB        ] = t_ptl;
                present[P_SUB_IDC        ] = t_ptl & t_cnt;
                present[S_GDR            ] = 1'b1;
                present[S_RPR            ] = 1'b1;
                present[S_RES_CHANGE     ] = t_next;
                present[S_WIDTH          ] = 1'b1;
                present[S_HEIGHT         ] = 1'b1;
                present[S_CONF           ] = 1'b1;
                present[S_CONF_LEFT      ] = t_next;
                present[S_CONF_RIGHT     ] = t_next;
                present[S_CONF_TOP       ] = t_next;
                present[S_CONF_BOTTOM    ] = t_next;
                present[S_SUBPIC         ] = 1'b1;
                present[S_NUM_SUBPICS    ] = c_subpic_present;
                present[S_SUBPIC_LEN     ] = c_subpic_present;
                present[S_SUBPIC_EXPLICIT] = c_subpic_present;
                present[S_SUBPIC_MAPPED  ] = c_subpic_present & t_next;
                present[S_SUBPIC_ID      ] = c_subpic_present & t_next;
                present[S_BITDEPTH       ] = 1'b1;
                present[S_WPP            ] = 1'b1;
                present[S_ENTRY_POINTS   ] = 1'b1;
                present[S_POC_LSB        ] = 1'b1;
                present[S_POC_MSB        ] = 1'b1;
                present[S_POC_MSB_LEN    ] = c_poc_msb_flag;
                present[S_EXTRA_PH       ] = 1'b1;
                present[S_EXTRA_SH       ] = 1'b1;
                present[D_DEC_BUFFERING  ] = t_ptl;
                present[D_REORDER        ] = t_ptl;
                present[D_LATENCY        ] = t_ptl;
                present[S_MIN_CB         ] = 1'b1;
                present[S_PART_OVERRIDE  ] = 1'b1;
                present[S_QT_INTRA       ] = 1'b1;
                present[S_MTT_INTRA      ] = 1'b1;
                present[S_BT_INTRA       ] = t_mtt;
                present[S_TT_INTRA       ] = t_mtt;
                present[S_DUAL_TREE      ] = c_chroma_nz;
                present[S_QT_CHROMA      ] = c_dual_tree;
                present[S_MTT_CHROMA     ] = c_dual_tree;
                present[S_BT_CHROMA      ] = c_dual_tree & t_mtt;
                present[S_TT_CHROMA      ] = c_dual_tree & t_mtt;
                present[S_QT_INTER       ] = 1'b1;
                present[S_MTT_INTER      ] = 1'b1;
                present[S_BT_INTER       ] = t_mtt;
                present[S_TT_INTER       ] = t_mtt;
                present[S_MAX_TB64       ] = t_ctu;
                present[S_TS             ] = 1'b1;
                present[S_TS_MAX         ] = c_transform_skip;
                present[S_BDPCM          ] = c_transform_skip;
                present[S_MTS            ] = 1'b1;
                present[S_MTS_INTRA      ] = t_next;
                present[S_MTS_INTER      ] = t_next;
                present[S_LFNST          ] = 1'b1;
                present[S_JOINT_CBCR     ] = c_chroma_nz;
                present[S_SAME_QP        ] = c_chroma_nz;
                present[S_QP_START       ] = c_chroma_nz;
                present[S_QP_POINTS      ] = c_chroma_nz;
                present[S_SAO            ] = 1'b1;
                present[S_ALF            ] = 1'b1;
                present[S_CCALF          ] = c_alf & c_chroma_nz;
                present[S_LMCS           ] = 1'b1;
                present[S_WP             ] = 1'b1;
                present[S_WBP            ] = 1'b1;
                present[S_LONG_TERM      ] = 1'b1;
                present[S_INTER_LAYER    ] = t_vps;
                present[S_IDR_RPL        ] = 1'b1;
                present[S_RPL1_SAME      ] = 1'b1;
                present[S_RPL_COUNT0     ] = 1'b1;
                present[S_ENTRIES0       ] = a_more;
                present[S_RPL_COUNT1     ] = ~t_same;
                present[S_ENTRIES1       ] = a_more;
                present[S_WRAP           ] = 1'b1;
                present[S_TMVP           ] = 1'b1;
                present[S_SBTMVP         ] = c_temporal_mvp;
                present[S_AMVR           ] = 1'b1;
                present[S_BDOF           ] = 1'b1;
                present[S_BDOF_IN_PH     ] = t_next;
                present[S_SMVD           ] = 1'b1;
                present[S_DMVR           ] = 1'b1;
                present[S_DMVR_IN_PH     ] = t_next;
                present[S_MMVD           ] = 1'b1;
                present[S_MMVD_FULLPEL   ] = t_next;
                present[S_MERGE          ] = 1'b1;
                present[S_SBT            ] = 1'b1;
                present[S_AFFINE         ] = 1'b1;
                present[S_SUBBLOCK       ] = t_affine;
                present[S_6PARAM         ] = t_affine;
                present[S_AFFINE_AMVR    ] = t_affine & t_amvr;
                present[S_AFFINE_PROF    ] = t_affine;
                present[S_PROF_IN_PH     ] = t_affine & t_next;
                present[S_BCW            ] = 1'b1;
                present[S_CIIP           ] = 1'b1;
                present[S_GPM            ] = t_merge4;
                present[S_GPM_CAND       ] = t_merge4 & t_merge3 & t_next;
                present[S_PAR_MERGE      ] = 1'b1;
                present[S_ISP            ] = 1'b1;
                present[S_MRL            ] = 1'b1;
                present[S_MIP            ] = 1'b1;
                present[S_CCLM           ] = c_chroma_nz;
                present[S_CHROMA_HOR     ] = c_chroma_420;
                present[S_CHROMA_VER     ] = c_chroma_420;
                present[S_PALETTE        ] = 1'b1;
                present[S_ACT            ] = c_chroma_444 & ~t_tb64;
                present[S_MIN_QP_TS      ] = c_transform_skip;
                present[S_IBC            ] = 1'b1;
                present[S_IBC_CAND       ] = t_next;
                present[S_LADF           ] = 1'b1;
                present[S_SCALING        ] = 1'b1;
                present[S_DEP_QUANT      ] = 1'b1;
                present[S_SIGN_HIDING    ] = 1'b1;
                present[S_VIRTUAL        ] = 1'b1;
                present[S_TIMING_HRD     ] = t_ptl;
                present[S_END            ] = 1'b1;
                present[Q_ID             ] = 1'b1;
                present[Q_SPS_ID         ] = 1'b1;
                present[Q_MIXED          ] = 1'b1;
                present[Q_WIDTH          ] = 1'b1;
                present[Q_HEIGHT         ] = 1'b1;
                present[Q_CONF           ] = 1'b1;
                present[Q_CONF_LEFT      ] = t_next;
                present[Q_CONF_RIGHT     ] = t_next;
                present[Q_CONF_TOP       ] = t_next;
                present[Q_CONF_BOTTOM    ] = t_next;
                present[Q_SCALING        ] = 1'b1;
                present[Q_SCALING_LEFT   ] = t_next;
                present[Q_SCALING_RIGHT  ] = t_next;
                present[Q_SCALING_TOP    ] = t_next;
                present[Q_SCALING_BOTTOM ] = t_next;
                present[Q_OUTPUT         ] = 1'b1;
                present[Q_NO_PARTITION   ] = 1'b1;
                present[Q_SUBPIC_MAPPING ] = 1'b1;
                present[Q_CABAC_INIT     ] = 1'b1;
                present[Q_DEFAULT0       ] = 1'b1;
                present[Q_DEFAULT1       ] = 1'b1;
                present[Q_RPL1_IDX       ] = 1'b1;
                present[Q_WP             ] = 1'b1;
                present[Q_WBP            ] = 1'b1;
                present[Q_WRAP           ] = 1'b1;
                present[Q_WRAP_OFFSET    ] = t_next;
                present[Q_INIT_QP        ] = 1'b1;
                present[Q_CU_QP_DELTA    ] = 1'b1;
                present[Q_CHROMA_TOOL    ] = 1'b1;
                present[Q_CB_OFFSET      ] = c_chroma_offsets;
                present[Q_CR_OFFSET      ] = c_chroma_offsets;
                present[Q_JOINT          ] = c_chroma_offsets;
                present[Q_JOINT_VALUE    ] = c_chroma_offsets & t_joint;
                present[Q_SLICE_CHROMA_QP] = c_chroma_offsets;
                present[Q_CHROMA_QP_LIST ] = c_chroma_offsets;
                present[Q_LIST_LEN       ] = c_chroma_qp_list;
                present[Q_LIST_JOINT     ] = c_chroma_qp_list & t_joint;
                present[Q_LIST_CB        ] = a_more;
                present[Q_DBF_CONTROL    ] = 1'b1;
                present[Q_DBF_OVERRIDE   ] = t_next;
                present[Q_DBF_DISABLED   ] = t_next;
                present[Q_LUMA_BETA      ] = t_next & ~c_dbf_disabled;
                present[Q_LUMA_TC        ] = t_next & ~c_dbf_disabled;
                present[Q_CB_BETA        ] = t_next & ~c_dbf_disabled & c_chroma_offsets;
                present[Q_CB_TC          ] = t_next & ~c_dbf_disabled & c_chroma_offsets;
                present[Q_CR_BETA        ] = t_next & ~c_dbf_disabled & c_chroma_offsets;
                present[Q_CR_TC          ] = t_next & ~c_dbf_disabled & c_chroma_offsets;
                present[Q_PH_EXTENSION   ] = 1'b1;
                present[Q_SH_EXTENSION   ] = 1'b1;
                present[Q_END            ] = 1'b1;
                present[H_IRAP           ] = 1'b1;
                present[H_NON_REF        ] = 1'b1;
                present[H_GDR            ] = t_irap;
                present[H_INTER          ] = 1'b1;
                present[H_INTRA          ] = c_ph_inter;
                present[H_PPS_ID         ] = 1'b1;
                present[H_POC_LSB        ] = 1'b1;
                present[A_TYPE           ] = 1'b1;
                present[A_ID             ] = 1'b1;
                present[A_END            ] = 1'b1;
                present[H_RECOVERY       ] = t_gdr;
                present[H_MSB_PRESENT    ] = c_poc_msb_flag;
                present[H_MSB_VALUE      ] = c_poc_msb_flag & t_next;
                present[H_OUTPUT         ] = c_output_flag & ~t_non_ref;
                present[H_PART_OVERRIDE  ] = c_part_override;
                present[H_QT_INTRA       ] = t_intra & t_override;
                present[H_MTT_INTRA      ] = t_intra & t_override;
                present[H_BT_INTRA       ] = t_intra & t_override & t_mtt;
                present[H_TT_INTRA       ] = t_intra & t_override & t_mtt;
                present[H_QT_CHROMA      ] = t_intra & t_override & c_dual_tree;
                present[H_MTT_CHROMA     ] = t_intra & t_override & c_dual_tree;
                present[H_BT_CHROMA      ] = t_intra & t_override & c_dual_tree & t_mtt;
                present[H_TT_CHROMA      ] = t_intra & t_override & c_dual_tree & t_mtt;
                present[H_CU_QP_INTRA    ] = t_intra & c_cu_qp_delta;
                present[H_CHROMA_QP_INTRA] = t_intra & c_chroma_qp_list;
                present[H_QT_INTER       ] = c_ph_inter & t_override;
                present[H_MTT_INTER      ] = c_ph_inter & t_override;
                present[H_BT_INTER       ] = c_ph_inter & t_override & t_mtt;
                present[H_TT_INTER       ] = c_ph_inter & t_override & t_mtt;
                present[H_CU_QP_INTER    ] = c_ph_inter & c_cu_qp_delta;
                present[H_CHROMA_QP_INTER] = c_ph_inter & c_chroma_qp_list;
                present[H_TMVP           ] = c_ph_inter & c_temporal_mvp;
                present[H_FULLPEL        ] = c_ph_inter & c_mmvd_fullpel;
                present[H_MVD_L1_ZERO    ] = c_ph_inter;
                present[H_BDOF           ] = c_ph_inter & c_bdof_in_ph;
                present[H_DMVR           ] = c_ph_inter & c_dmvr_in_ph;
                present[H_PROF           ] = c_ph_inter & c_prof_in_ph;
                present[H_JOINT_SIGN     ] = c_joint_cbcr;
                present[H_TRAILING       ] = 1'b1;
                present[H_END            ] = 1'b1;
                present[L_PH_IN_SH       ] = 1'b1;
                present[L_SUBPIC_ID      ] = c_subpic_present;
                present[L_TYPE           ] = c_ph_inter;
                present[L_NO_OUTPUT      ] = n_irap;
                present[L_ALF            ] = c_alf;
                present[L_LUMA_COUNT     ] = t_alf;
                present[L_LUMA_ID        ] = t_alf & t_cnt;
                present[L_CB             ] = t_alf & c_chroma_nz;
                present[L_CR             ] = t_alf & c_chroma_nz;
                present[L_CHROMA_ID      ] = t_cb | t_cr;
                present[L_CC_CB          ] = t_alf & c_ccalf;
                present[L_CC_CB_ID       ] = t_alf & c_ccalf & t_next;
                present[L_CC_CR          ] = t_alf & c_ccalf;
                present[L_CC_CR_ID       ] = t_alf & c_ccalf & t_next;
                present[L_RPL_SPS0       ] = n_rpl & c_count0_nz;
                present[L_RPL_IDX0       ] = n_rpl & s_rpl_sps0 & c_count0_gt1;
                present[L_ENTRIES0       ] = n_rpl & ~s_rpl_sps0;
                present[L_DELTA0         ] = n_rpl & ~s_rpl_sps0 & t_cnt;
                present[L_RPL_SPS1       ] = n_rpl & c_count1_nz & c_rpl1_idx;
                present[L_RPL_IDX1       ] = n_rpl & s_rpl_sps1 & c_count1_gt1 & c_rpl1_idx;
                present[L_ENTRIES1       ] = n_rpl & ~s_rpl_sps1;
                present[L_DELTA1         ] = n_rpl & ~s_rpl_sps1 & t_cnt;
                present[L_OVERRIDE       ] = override_present;
                present[L_ACTIVE0        ] = s_override & gt1_0;
                present[L_ACTIVE1        ] = s_override & s_b & gt1_1;
                present[L_CABAC_INIT     ] = ~s_i & c_cabac_init;
                present[L_COL_L0         ] = s_b & c_ph_tmvp;
                present[L_COL_IDX        ] = ~s_i & c_ph_tmvp & (s_col_l0 ? active_gt1_0 : active_gt1_1);
                present[L_QP_DELTA       ] = 1'b1;
                present[L_CB_QP          ] = c_slice_chroma_qp;
                present[L_CR_QP          ] = c_slice_chroma_qp;
                present[L_JOINT_QP       ] = c_slice_chroma_qp & c_joint_cbcr;
                present[L_CU_CHROMA_QP   ] = c_chroma_qp_list;
                present[L_SAO_LUMA       ] = c_sao;
                present[L_SAO_CHROMA     ] = c_sao & c_chroma_nz;
                present[L_DBF_PARAMS     ] = c_dbf_override;
                present[L_DBF_OFF        ] = t_dbf_params & ~c_dbf_disabled;
                present[L_LUMA_BETA      ] = t_dbf_params & ~t_dbf_off;
                present[L_LUMA_TC        ] = t_dbf_params & ~t_dbf_off;
                present[L_CB_BETA        ] = t_dbf_params & ~t_dbf_off & c_chroma_offsets;
                present[L_CB_TC          ] = t_dbf_params & ~t_dbf_off & c_chroma_offsets;
                present[L_CR_BETA        ] = t_dbf_params & ~t_dbf_off & c_chroma_offsets;
                present[L_CR_TC          ] = t_dbf_params & ~t_dbf_off & c_chroma_offsets;
                present[L_DEP_QUANT      ] = c_dep_quant;
                present[L_SIGN_HIDING    ] = c_sign_hiding & ~t_dep_quant;
                present[L_TS_OFF         ] = c_transform_skip & ~t_dep_quant & ~t_sign_hiding;
                present[L_ALIGN          ] = 1'b1;
                present[L_END            ] = 1'b1;
            end

            wire [31:0] run_present = present[{rom_run[8:5], 5'd0} +: 32];
            wire [31:0] run_mask    = run_present & (32'hFFFF_FFFF << rom_run[4:0]);

            // Lowest set bit of the run, as a log-depth tree
            reg  [15:0] level1_any;
            reg  [15:0] level1_index;
            reg  [7:0]  level2_any;
            reg  [15:0] level2_index;
            reg  [3:0]  level3_any;
            reg  [11:0] level3_index;
            reg  [7:0]  level4_index;
            integer     node;

            always @* begin
                for (node = 0; node < 16; node = node + 1) begin
                    level1_any[node]   = run_mask[2*node] | run_mask[2*node+1];
                    level1_index[node] = ~run_mask[2*node];
                end
                for (node = 0; node < 8; node = node + 1) begin
                    level2_any[node]          = level1_any[2*node] | level1_any[2*node+1];
                    level2_index[2*node +: 2] = level1_any[2*node] ? {1'b0, level1_index[2*node]} :
                                                                      {1'b1, level1_index[2*node+1]};
                end
                for (node = 0; node < 4; node = node + 1) begin
                    level3_any[node]          = level2_any[2*node] | level2_any[2*node+1];
                    level3_index[3*node +: 3] = level2_any[2*node] ? {1'b0, level2_index[4*node +: 2]} :
                                                                      {1'b1, level2_index[4*node+2 +: 2]};
                end
                for (node = 0; node < 2; node = node + 1) begin
                    level4_index[4*node +: 4] = level3_any[2*node] ? {1'b0, level3_index[6*node +: 3]} :
                                                                      {1'b1, level3_index[6*node+3 +: 3]};
                end
            end

            assign run_choice[5*outcome +: 5] = (level3_any[0] | level3_any[1]) ? {1'b0, level4_index[3:0]} :
                                                                                  {1'b1, level4_index[7:4]};
        end
    endgenerate

    // Two candidate successors are looked up in the ROM from registered
    // state, so that the element just read only selects one of them.
    reg        early_taken;
    reg        late_known;

    always @* begin
        early_taken = 1'b0;
        late_known  = 1'b0;
        case (rom_cond)
            C_JUMP   : early_taken = 1'b1;
            C_LOOP_A : early_taken = a_more;
            C_LOOP_B : early_taken = b_more;
            C_RUN    : late_known  = 1'b0;
            default  : late_known  = 1'b1;
        endcase
    end

    wire [8:0] run_address0 = {rom_run[8:5], run_choice[4:0]};
    wire [8:0] run_address1 = {rom_run[8:5], run_choice[9:5]};
    wire       early        = (rom_cond == C_JUMP) | (rom_cond == C_LOOP_A) | (rom_cond == C_LOOP_B);
    wire [8:0] candidate0   = early ? (early_taken ? rom_taken : run_address0) : run_address0;
    wire [8:0] candidate1   = early ? (early_taken ? rom_taken : run_address0) :
                              late_known ? rom_taken : run_address1;

    reg select_late;

    always @* begin
        case (rom_cond)
            C_OVERRIDE  : select_late = list1_silent & imm_override0;
            C_OVERRIDE1 : select_late = imm_override1;
            default     : select_late = imm;
        endcase
    end

    wire [51:0]  entry0   = rom_entry(candidate0);
    wire [51:0]  entry1   = rom_entry(candidate1);
    wire [127:0] forward0 = rom_forward(candidate0);
    wire [127:0] forward1 = rom_forward(candidate1);

    // ------------------------------------------------------------------------
    // Stage D: checks and value captures, one cycle after the element
    // ------------------------------------------------------------------------

    wire [3:0] entries_count0 = cx[CX_COUNT0+3:CX_COUNT0];
    wire [3:0] entries_count1 = cx[CX_COUNT1+3:CX_COUNT1];
    wire       high_zero      = ~|d_value[15:8];
    wire [7:0] value8         = d_value[7:0];
    reg        check_pass;

    always @* begin
        case (d_check)
            CHK_EQ0      : check_pass = (d_value == 16'd0);
            CHK_EQ1      : check_pass = (d_value == 16'd1);
            CHK_LE2      : check_pass = high_zero & (value8 <= 8'd2);
            CHK_LE8      : check_pass = high_zero & (value8 <= 8'd8);
            CHK_LE12     : check_pass = high_zero & (value8 <= 8'd12);
            CHK_LE15     : check_pass = high_zero & (value8 <= 8'd15);
            CHK_POC_MSB  : check_pass = high_zero & (value8 <= (8'd27 - {4'd0, cx[CX_POC_LSB+3:CX_POC_LSB]}));
            CHK_SPS_ID   : check_pass = cx[CX_SPS_VALID] & (d_value[3:0] == cx[CX_SPS_ID+3:CX_SPS_ID]);
            CHK_PPS_ID   : check_pass = (d_value == {10'd0, cx[CX_PPS_ID+5:CX_PPS_ID]});
            CHK_ALF_ID   : check_pass = high_zero & (value8 < {4'd0, alf_count});
            CHK_RPL_IDX0 : check_pass = (value8 < {4'd0, entries_count0}) &
                                        (~list1_silent | (value8 < {4'd0, entries_count1}));
            CHK_RPL_IDX1 : check_pass = (value8 < {4'd0, entries_count1});
            default      : check_pass = 1'b1;
        endcase
    end

    wire limit_class_violation = (structure_q == STRUCT_SPS) | (structure_q == STRUCT_PPS);
    wire fail_limit  = d_live & (d_limit | count_over);
    wire fail_stop   = d_live & ~d_limit & (d_check == CHK_STOP) & ~d_first_bit;
    wire fail_type   = d_live & ~d_limit & (d_check == CHK_APS_TYPE) & (d_value != 16'd0);
    wire fail_check  = d_live & ~d_limit & ~check_pass;
    wire fail_now    = fail_limit | fail_stop | fail_type | fail_check;

    assign advance  = active & ~failed & ~stall & (rom_kind != K_END);
    assign finished = active & (failed | (rom_kind == K_END)) & ~d_valid;
    assign d_emit   = d_live & ~fail_now;

    wire capture_l  = advance & ~fail_now;

    // ctx_ph_tmvp is written from stage D once its flag has passed the limit
    // check, and as 0 at the first element taken after the place of an absent
    // flag. A PH that fails before the flag, or in it, keeps the old value.
    reg  tmvp_row_done;
    wire tmvp_row_reached = (structure_q == STRUCT_PH) & (address >= H_TMVP) & (address <= H_TRAILING);

    always @(posedge clk) begin
        if (start) begin
            tmvp_row_done <= 1'b0;
        end else if (capture_l && tmvp_row_reached) begin
            tmvp_row_done <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            active       <= 1'b0;
            failed       <= 1'b0;
            violation    <= 1'b0;
            header_error <= 1'b0;
            type_drop    <= 1'b0;
            d_valid      <= 1'b0;
        end else if (start) begin
            active       <= 1'b1;
            failed       <= 1'b0;
            violation    <= 1'b0;
            header_error <= 1'b0;
            type_drop    <= 1'b0;
            d_valid      <= 1'b0;
        end else begin
            if (finished) begin
                active <= 1'b0;
            end
            d_valid <= advance & ~fail_now;
            if (fail_now) begin
                failed       <= 1'b1;
                violation    <= (fail_limit & limit_class_violation) | (~fail_limit & fail_check);
                header_error <= (fail_limit & ~limit_class_violation) | (~fail_limit & fail_stop);
                type_drop    <= ~fail_limit & fail_type;
            end
        end
    end

    reg [8:0] start_address;

    always @* begin
        case (structure)
            STRUCT_SPS   : start_address = S_ID;
            STRUCT_PPS   : start_address = Q_ID;
            STRUCT_PH    : start_address = H_IRAP;
            STRUCT_SLICE : start_address = L_PH_IN_SH;
            default      : start_address = A_TYPE;
        endcase
    end

    always @(posedge clk) begin
        if (start) begin
            word        <= rom_entry(start_address);
            forward     <= rom_forward(start_address);
            address     <= start_address;
            structure_q <= structure;
        end else if (advance) begin
            word    <= select_late ? entry1 : entry0;
            forward <= select_late ? forward1 : forward0;
            address <= select_late ? candidate1 : candidate0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            d_capture_d <= rom_capture_d;
            d_check     <= rom_check;
            d_load      <= rom_load;
            d_index     <= index;
            d_sub       <= rom_sub;
            d_signature <= (structure_q == STRUCT_PH) & (rom_sub == SUB_NONE);
        end
    end

    // Loop counters
    always @(posedge clk) begin
        if (start) begin
            count_a <= 8'd0;
            count_b <= 8'd0;
            index   <= 3'd0;
        end else begin
            count_a <= advance ? count_a_next : count_a_in;
            count_b <= advance ? count_b_next : count_b_in;
            if (advance && rom_loop == LL_CLR_INDEX) begin
                index <= 3'd0;
            end else if (advance && rom_loop == LL_DEC_A) begin
                index <= index + 3'd1;
            end
        end
    end

    // Temporaries of the current NAL unit
    always @(posedge clk) begin
        if (start) begin
            flag_next        <= 1'b0;
            flag_cnt         <= 1'b0;
            flag_mtt         <= 1'b0;
            flag_ptl         <= 1'b0;
            flag_vps         <= 1'b0;
            flag_ctu         <= 1'b0;
            flag_tb64        <= 1'b0;
            flag_same        <= 1'b0;
            flag_amvr        <= 1'b0;
            flag_affine      <= 1'b0;
            flag_joint       <= 1'b0;
            flag_irap        <= 1'b0;
            flag_non_ref     <= 1'b0;
            flag_gdr         <= 1'b0;
            flag_intra       <= 1'b0;
            flag_override    <= 1'b0;
            flag_alf         <= 1'b0;
            flag_cb          <= 1'b0;
            flag_cr          <= 1'b0;
            flag_dbf_params  <= 1'b0;
            flag_dbf_off     <= 1'b0;
            flag_dep_quant   <= 1'b0;
            flag_sign_hiding <= 1'b0;
            flag_merge4      <= 1'b0;
            flag_merge3      <= 1'b0;
            slice_b          <= 1'b0;
            slice_i          <= 1'b1;
            rpl_sps0         <= 1'b0;
            rpl_sps1_read    <= 1'b0;
            s_idx0           <= 3'd0;
            s_idx1           <= 3'd0;
            s_gt1e0          <= 1'b0;
            s_gt1e1          <= 1'b0;
            override_seen    <= 1'b0;
            override_flag    <= 1'b0;
            active_nz0       <= 1'b0;
            active_nz1       <= 1'b0;
            col_l0         <= 1'b1;
            count_gt1        <= 1'b0;
        end else begin
            if (capture_l) begin
                case (rom_capture)
                    CL_T_NEXT        : flag_next <= imm;
                    CL_T_MTT         : flag_mtt <= imm;
                    CL_T_PTL         : flag_ptl <= imm;
                    CL_T_VPS         : flag_vps <= imm;
                    CL_T_CTU         : flag_ctu <= imm;
                    CL_T_TB64        : flag_tb64 <= imm;
                    CL_T_SAME        : flag_same <= imm;
                    CL_T_AMVR        : flag_amvr <= imm;
                    CL_T_AFFINE      : flag_affine <= imm;
                    CL_T_JOINT       : flag_joint <= imm;
                    CL_T_IRAP        : flag_irap <= imm;
                    CL_T_NON_REF     : flag_non_ref <= imm;
                    CL_T_GDR         : flag_gdr <= imm;
                    CL_T_OVERRIDE    : flag_override <= imm;
                    CL_T_ALF         : flag_alf <= imm;
                    CL_T_CB          : flag_cb <= imm;
                    CL_T_CR          : flag_cr <= imm;
                    CL_T_DBF_PARAMS  : flag_dbf_params <= imm;
                    CL_T_DBF_OFF     : flag_dbf_off <= imm;
                    CL_T_DEP_QUANT   : flag_dep_quant <= imm;
                    CL_T_SIGN_HIDING : flag_sign_hiding <= imm;
                    CL_T_CNT         : flag_cnt <= imm;
                    CL_PH_INTER      : flag_intra <= ~imm;
                    CL_T_INTRA       : flag_intra <= imm;
                    CL_SLICE_TYPE    : begin
                        slice_b <= fast_b;
                        slice_i <= fast_i;
                    end
                    CL_RPL_SPS0      : rpl_sps0 <= imm;
                    CL_RPL_SPS1      : rpl_sps1_read <= imm;
                    CL_RPL_IDX0      : s_idx0 <= fast_idx;
                    CL_RPL_IDX1      : s_idx1 <= fast_idx;
                    CL_ENTRIES0      : begin
                        s_gt1e0 <= fast_gt1;
                        flag_cnt <= imm;
                    end
                    CL_ENTRIES1      : begin
                        s_gt1e1 <= fast_gt1;
                        flag_cnt <= imm;
                    end
                    CL_OVERRIDE      : begin
                        override_seen <= 1'b1;
                        override_flag <= imm;
                    end
                    CL_ACTIVE0       : active_nz0 <= imm;
                    CL_ACTIVE1       : active_nz1 <= imm;
                    CL_COL_L0        : col_l0 <= imm;
                    default          : ;
                endcase
                if (rom_load != LD_NONE) begin
                    count_gt1 <= fast_gt1;
                end
            end
            if (d_live && d_capture_d == CD_MERGE) begin
                flag_merge4 <= high_zero & (value8 <= 8'd4);
                flag_merge3 <= high_zero & (value8 <= 8'd3);
            end
        end
    end

    // Context copy: loaded at assignment, cleared per structure at the start
    // of its parse, then written by the captures. The entry counts are
    // written through constant selects, because Yosys reads a variable-base
    // part-select on the left as a shift with a negative offset, and the
    // Verilog that it writes from that is simulated with the offset lost.
    integer entry;

    always @(posedge clk) begin
        if (context_load) begin
            cx <= context_load_data;
        end else if (start) begin
            case (structure)
                STRUCT_SPS : cx[110:3]   <= 108'd0;
                STRUCT_PPS : cx[127:111] <= 17'd0;
                default    : cx          <= cx;
            endcase
        end else begin
            if (capture_l) begin
                cx <= imm ? g_outcome[1].cf : g_outcome[0].cf;
                if (tmvp_row_reached && !tmvp_row_done && rom_capture_d != CD_PH_TMVP) begin
                    cx[129] <= 1'b0;
                end
            end
            if (d_live) begin
                case (d_capture_d)
                    CD_SPS_ID      : cx[CX_SPS_ID+3:CX_SPS_ID]           <= d_value[3:0];
                    CD_CHROMA      : cx[CX_CHROMA+1:CX_CHROMA]           <= d_value[1:0];
                    CD_SUBPIC_LEN  : cx[CX_SUBPIC_LEN+3:CX_SUBPIC_LEN]   <= d_value[3:0];
                    CD_POC_LSB     : cx[CX_POC_LSB+3:CX_POC_LSB]         <= d_value[3:0];
                    CD_POC_MSB_LEN : cx[CX_POC_MSB_LEN+4:CX_POC_MSB_LEN] <= d_value[4:0];
                    CD_RPL_COUNT0  : begin
                        cx[CX_COUNT0+3:CX_COUNT0] <= d_value[3:0];
                        if (flag_same) begin
                            cx[CX_COUNT1+3:CX_COUNT1] <= d_value[3:0];
                        end
                    end
                    CD_RPL_COUNT1  : cx[CX_COUNT1+3:CX_COUNT1]           <= d_value[3:0];
                    CD_ENTRIES0    : begin
                        for (entry = 0; entry < 8; entry = entry + 1) begin
                            if (d_index == entry) begin
                                cx[CX_ENTRIES0 + 4*entry +: 4] <= d_value[3:0];
                                if (flag_same) begin
                                    cx[CX_ENTRIES1 + 4*entry +: 4] <= d_value[3:0];
                                end
                            end
                        end
                    end
                    CD_ENTRIES1    : begin
                        for (entry = 0; entry < 8; entry = entry + 1) begin
                            if (d_index == entry) begin
                                cx[CX_ENTRIES1 + 4*entry +: 4] <= d_value[3:0];
                            end
                        end
                    end
                    CD_PPS_ID      : cx[CX_PPS_ID+5:CX_PPS_ID]           <= d_value[5:0];
                    CD_PH_TMVP     : if (!fail_now) cx[129]              <= d_value[0];
                    default        : ;
                endcase
            end
        end
    end

endmodule
