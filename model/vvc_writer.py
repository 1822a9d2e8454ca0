# ============================================================================
# vvc_writer.py
# H.266 writer for parameter sets, headers and ALF APS
# ============================================================================

from bits import BitWriter, ceil_log2, ep_insert

NUT_TRAIL = 0
NUT_STSA = 1
NUT_RADL = 2
NUT_RASL = 3
NUT_IDR_W_RADL = 7
NUT_IDR_N_LP = 8
NUT_CRA = 9
NUT_GDR = 10
NUT_OPI = 12
NUT_DCI = 13
NUT_VPS = 14
NUT_SPS = 15
NUT_PPS = 16
NUT_PREFIX_APS = 17
NUT_SUFFIX_APS = 18
NUT_PH = 19
NUT_AUD = 20
NUT_EOS = 21
NUT_PREFIX_SEI = 23
NUT_SUFFIX_SEI = 24
NUT_FD = 25

B_SLICE = 0
P_SLICE = 1
I_SLICE = 2


def nal_header(nal_type, layer_id=0, temporal_id=0):
    return bytes([layer_id & 0x3F, ((nal_type & 0x1F) << 3) | (temporal_id + 1)])


def nal_unit(nal_type, rbsp, temporal_id=0):
    return nal_header(nal_type, 0, temporal_id) + ep_insert(rbsp)


# ----------------------------------------------------------------------------
# Profile, tier and level
# ----------------------------------------------------------------------------

def write_ptl(w, p):
    w.u(7, p.get("profile_idc", 1))
    w.u(1, p.get("tier", 0))
    w.u(8, p.get("level_idc", 51))
    w.flag(p.get("frame_only", 1))
    w.flag(p.get("multilayer", 0))
    w.flag(p.get("gci_present", 0))
    if p.get("gci_present", 0):
        # Constraint flags, all zero, then no reserved bits.
        w.u(32, 0)
        w.u(32, 0)
        w.u(7, 0)
        w.u(8, 0)
    while not w.byte_aligned():
        w.u(1, 0)
    sub_profiles = p.get("sub_profiles", [])
    w.u(8, len(sub_profiles))
    for value in sub_profiles:
        w.u(32, value)


def write_rpl_struct(w, sps, list_index, rpls_index, entries):
    w.ue(len(entries))
    long_term = sps.get("long_term", 0)
    sps_lists = sps["rpl"][0 if sps["rpl1_same"] else list_index]
    if long_term and rpls_index < len(sps_lists) and entries:
        w.flag(0)
    weighted = sps.get("weighted_pred", 0) or sps.get("weighted_bipred", 0)
    for index, (delta, negative) in enumerate(entries):
        if sps.get("inter_layer", 0):
            w.flag(0)
        if long_term:
            w.flag(1)
        # AbsDeltaPocSt is abs_delta_poc_st + 1 unless weighted prediction is on.
        if weighted and index != 0:
            w.ue(delta)
            if delta > 0:
                w.flag(negative)
        else:
            w.ue(delta - 1)
            w.flag(negative)


def write_partition(w, values):
    min_qt, depth, bt, tt = values
    w.ue(min_qt)
    w.ue(depth)
    if depth != 0:
        w.ue(bt)
        w.ue(tt)


# ----------------------------------------------------------------------------
# VPS (single layer)
# ----------------------------------------------------------------------------

def write_vps(v):
    w = BitWriter()
    w.u(4, v["vps_id"])
    w.u(6, 0)
    w.u(3, 0)
    w.u(6, 0)
    while not w.byte_aligned():
        w.u(1, 0)
    write_ptl(w, v.get("ptl", {}))
    w.flag(0)
    w.trailing_bits()
    return w.data()


# ----------------------------------------------------------------------------
# SPS
# ----------------------------------------------------------------------------

def write_sps(s):
    w = BitWriter()
    chroma = s["chroma_format"]
    w.u(4, s["sps_id"])
    w.u(4, s.get("vps_id", 0))
    w.u(3, s.get("max_sublayers_minus1", 0))
    w.u(2, chroma)
    w.u(2, s["log2_ctu_minus5"])
    ptl_present = s.get("ptl_present", 1)
    w.flag(ptl_present)
    if ptl_present:
        write_ptl(w, s.get("ptl", {}))
    w.flag(s.get("gdr_enabled", 0))
    rpr = s.get("rpr", 0)
    w.flag(rpr)
    if rpr:
        w.flag(s.get("res_change", 0))
    w.ue(s["width"])
    w.ue(s["height"])
    window = s.get("conf_window")
    w.flag(window is not None)
    if window is not None:
        for value in window:
            w.ue(value)

    subpic = s.get("subpic")
    w.flag(subpic is not None)
    if subpic is not None:
        count = len(subpic["layout"])
        w.ue(count - 1)
        ctb = 1 << (s["log2_ctu_minus5"] + 5)
        width_ctb = -(-s["width"] // ctb)
        height_ctb = -(-s["height"] // ctb)
        if count > 1:
            w.flag(subpic.get("independent", 1))
            w.flag(0)
            for index, (x, y, sw, sh) in enumerate(subpic["layout"]):
                if index > 0 and s["width"] > ctb:
                    w.u(ceil_log2(width_ctb), x)
                if index > 0 and s["height"] > ctb:
                    w.u(ceil_log2(height_ctb), y)
                if index < count - 1 and s["width"] > ctb:
                    w.u(ceil_log2(width_ctb), sw - 1)
                if index < count - 1 and s["height"] > ctb:
                    w.u(ceil_log2(height_ctb), sh - 1)
                if not subpic.get("independent", 1):
                    w.flag(1)
                    w.flag(0)
        w.ue(subpic["id_len"] - 1)
        ids = subpic.get("ids")
        w.flag(ids is not None)
        if ids is not None:
            w.flag(1)
            for value in ids:
                w.u(subpic["id_len"], value)

    w.ue(s.get("bitdepth_minus8", 2))
    w.flag(s.get("entropy_sync", 0))
    w.flag(s.get("entry_points", 1))
    w.u(4, s["poc_lsb_minus4"])
    msb = s.get("poc_msb_len_minus1")
    w.flag(msb is not None)
    if msb is not None:
        w.ue(msb)
    w.u(2, s.get("extra_ph_bytes", 0))
    for _ in range(8 * s.get("extra_ph_bytes", 0)):
        w.flag(0)
    w.u(2, s.get("extra_sh_bytes", 0))
    for _ in range(8 * s.get("extra_sh_bytes", 0)):
        w.flag(0)
    if ptl_present:
        if s.get("max_sublayers_minus1", 0) > 0:
            w.flag(0)
        for value in s.get("dpb", (4, 2, 0)):
            w.ue(value)

    # Block partitioning
    w.ue(s.get("min_cb_minus2", 0))
    w.flag(s["partition_override"])
    write_partition(w, s["intra_luma"])
    if chroma != 0:
        w.flag(s["dual_tree"])
        if s["dual_tree"]:
            write_partition(w, s["intra_chroma"])
    write_partition(w, s["inter"])
    if s["log2_ctu_minus5"] > 0:
        w.flag(s.get("max_tb64", 1))

    # Transform and chroma QP
    ts = s.get("transform_skip")
    w.flag(ts is not None)
    if ts is not None:
        w.ue(ts[0])
        w.flag(ts[1])
    mts = s.get("mts")
    w.flag(mts is not None)
    if mts is not None:
        w.flag(mts[0])
        w.flag(mts[1])
    w.flag(s.get("lfnst", 1))
    if chroma != 0:
        w.flag(s["joint_cbcr"])
        tables = s["qp_tables"]
        w.flag(s.get("same_qp_table", 1))
        for start, points in tables:
            w.se(start)
            w.ue(len(points) - 1)
            for value_in, value_diff in points:
                w.ue(value_in)
                w.ue(value_diff)

    # In-loop filters and inter tools
    w.flag(s["sao"])
    w.flag(s["alf"])
    if s["alf"] and chroma != 0:
        w.flag(s["ccalf"])
    w.flag(s.get("lmcs", 0))
    w.flag(s.get("weighted_pred", 0))
    w.flag(s.get("weighted_bipred", 0))
    w.flag(s.get("long_term", 0))
    if s.get("vps_id", 0) > 0:
        w.flag(s.get("inter_layer", 0))
    w.flag(s["idr_rpl"])
    same = s["rpl1_same"]
    w.flag(same)
    for list_index in range(1 if same else 2):
        lists = s["rpl"][list_index]
        w.ue(len(lists))
        for rpls_index, entries in enumerate(lists):
            write_rpl_struct(w, s, list_index, rpls_index, entries)
    w.flag(s.get("wraparound", 0))
    w.flag(s["tmvp"])
    if s["tmvp"]:
        w.flag(s.get("sbtmvp", 1))
    w.flag(s.get("amvr", 1))
    bdof = s.get("bdof")
    w.flag(bdof is not None)
    if bdof is not None:
        w.flag(bdof)
    w.flag(s.get("smvd", 1))
    dmvr = s.get("dmvr")
    w.flag(dmvr is not None)
    if dmvr is not None:
        w.flag(dmvr)
    mmvd = s.get("mmvd")
    w.flag(mmvd is not None)
    if mmvd is not None:
        w.flag(mmvd)
    six_minus = s.get("six_minus_merge", 1)
    w.ue(six_minus)
    w.flag(s.get("sbt", 1))
    affine = s.get("affine")
    w.flag(affine is not None)
    if affine is not None:
        w.ue(affine.get("five_minus", 0))
        w.flag(affine.get("six_param", 1))
        if s.get("amvr", 1):
            w.flag(affine.get("amvr", 1))
        prof = affine.get("prof")
        w.flag(prof is not None)
        if prof is not None:
            w.flag(prof)
    w.flag(s.get("bcw", 1))
    w.flag(s.get("ciip", 1))
    merge_candidates = 6 - six_minus
    if merge_candidates >= 2:
        gpm = s.get("gpm")
        w.flag(gpm is not None)
        if gpm is not None and merge_candidates >= 3:
            w.ue(gpm)
    w.ue(s.get("parallel_merge_minus2", 0))
    w.flag(s.get("isp", 1))
    w.flag(s.get("mrl", 1))
    w.flag(s.get("mip", 1))
    if chroma != 0:
        w.flag(s.get("cclm", 1))
    if chroma == 1:
        w.flag(s.get("chroma_h_collocated", 0))
        w.flag(s.get("chroma_v_collocated", 1))
    palette = s.get("palette", 0)
    w.flag(palette)
    max_tb64 = s.get("max_tb64", 1) if s["log2_ctu_minus5"] > 0 else 0
    if chroma == 3 and not max_tb64:
        w.flag(s.get("act", 0))
    if ts is not None or palette:
        w.ue(s.get("min_qp_prime_ts", 2))
    ibc = s.get("ibc")
    w.flag(ibc is not None)
    if ibc is not None:
        w.ue(ibc)
    w.flag(s.get("ladf", 0))
    w.flag(s.get("explicit_scaling", 0))
    w.flag(s["dep_quant"])
    w.flag(s["sign_hiding"])
    w.flag(s.get("virtual_boundaries", 0))
    if ptl_present:
        w.flag(s.get("timing_hrd", 0))
    w.flag(s.get("field_seq", 0))
    vui = s.get("vui")
    w.flag(vui is not None)
    if vui is not None:
        w.ue(len(vui) - 1)
        while not w.byte_aligned():
            w.u(1, 0)
        for byte in vui:
            w.u(8, byte)
    w.flag(0)
    w.trailing_bits()
    return w.data()


# ----------------------------------------------------------------------------
# PPS
# ----------------------------------------------------------------------------

def write_pps(p):
    w = BitWriter()
    w.u(6, p["pps_id"])
    w.u(4, p["sps_id"])
    w.flag(0)
    w.ue(p["width"])
    w.ue(p["height"])
    window = p.get("conf_window")
    w.flag(window is not None)
    if window is not None:
        for value in window:
            w.ue(value)
    scaling = p.get("scaling_window")
    w.flag(scaling is not None)
    if scaling is not None:
        for value in scaling:
            w.se(value)
    w.flag(p["output_flag_present"])
    partition = p.get("partition")
    w.flag(partition is None)
    w.flag(0)
    if partition is not None:
        # One tile, one slice per subpicture.
        w.u(2, partition["log2_ctu_minus5"])
        w.ue(0)
        w.ue(0)
        w.ue(partition["width_ctb"] - 1)
        w.ue(partition["height_ctb"] - 1)
        w.flag(1)
        w.flag(partition.get("filter_across_slices", 0))
    w.flag(p["cabac_init"])
    for value in p["default_minus1"]:
        w.ue(value)
    w.flag(p["rpl1_idx"])
    w.flag(p.get("weighted_pred", 0))
    w.flag(p.get("weighted_bipred", 0))
    wrap = p.get("wraparound")
    w.flag(wrap is not None)
    if wrap is not None:
        w.ue(wrap)
    w.se(p.get("init_qp_minus26", 0))
    w.flag(p["cu_qp_delta"])
    chroma = p.get("chroma_tools")
    w.flag(chroma is not None)
    if chroma is not None:
        w.se(chroma["cb"])
        w.se(chroma["cr"])
        joint = chroma.get("joint")
        w.flag(joint is not None)
        if joint is not None:
            w.se(joint)
        w.flag(chroma["slice_qp"])
        offsets = chroma.get("list")
        w.flag(offsets is not None)
        if offsets is not None:
            w.ue(len(offsets) - 1)
            for cb, cr, jc in offsets:
                w.se(cb)
                w.se(cr)
                if joint is not None:
                    w.se(jc)
    dbf = p.get("deblocking")
    w.flag(dbf is not None)
    if dbf is not None:
        w.flag(dbf["override"])
        w.flag(dbf["disabled"])
        if partition is not None and dbf["override"]:
            w.flag(0)
        if not dbf["disabled"]:
            offsets = dbf["offsets"]
            w.se(offsets[0])
            w.se(offsets[1])
            if chroma is not None:
                for value in offsets[2:6]:
                    w.se(value)
    if partition is not None:
        w.flag(0)
        w.flag(0)
        w.flag(0)
        w.flag(0)
    w.flag(p.get("ph_extension", 0))
    w.flag(p.get("sh_extension", 0))
    w.flag(0)
    w.trailing_bits()
    return w.data()


# ----------------------------------------------------------------------------
# Picture header
# ----------------------------------------------------------------------------

def write_ph(h, sps, pps):
    w = BitWriter()
    irap = h["gdr_or_irap"]
    w.flag(irap)
    w.flag(h["non_ref"])
    gdr = h.get("gdr", 0) if irap else 0
    if irap:
        w.flag(gdr)
    inter = h["inter"]
    w.flag(inter)
    intra = h.get("intra", 1) if inter else 1
    if inter:
        w.flag(intra)
    w.ue(h["pps_id"])
    w.u(sps["poc_lsb_minus4"] + 4, h["poc_lsb"])
    if gdr:
        w.ue(h.get("recovery_poc", 0))
    msb = sps.get("poc_msb_len_minus1")
    if msb is not None:
        value = h.get("poc_msb")
        w.flag(value is not None)
        if value is not None:
            w.u(msb + 1, value)
    if pps["output_flag_present"] and not h["non_ref"]:
        w.flag(h.get("output", 1))
    override = h.get("override") if sps["partition_override"] else None
    if sps["partition_override"]:
        w.flag(override is not None)
    if intra:
        if override is not None:
            write_partition(w, override["intra_luma"])
            if sps["chroma_format"] != 0 and sps["dual_tree"]:
                write_partition(w, override["intra_chroma"])
        if pps["cu_qp_delta"]:
            w.ue(h.get("qp_subdiv_intra", 0))
        if pps.get("chroma_tools") and pps["chroma_tools"].get("list") is not None:
            w.ue(h.get("chroma_subdiv_intra", 0))
    if inter:
        if override is not None:
            write_partition(w, override["inter"])
        if pps["cu_qp_delta"]:
            w.ue(h.get("qp_subdiv_inter", 0))
        if pps.get("chroma_tools") and pps["chroma_tools"].get("list") is not None:
            w.ue(h.get("chroma_subdiv_inter", 0))
        if sps["tmvp"]:
            w.flag(h["tmvp"])
        if sps.get("mmvd") is not None and sps["mmvd"]:
            w.flag(h.get("mmvd_fullpel", 0))
        w.flag(h.get("mvd_l1_zero", 0))
        if sps.get("bdof") is not None and sps["bdof"]:
            w.flag(h.get("bdof_disabled", 0))
        if sps.get("dmvr") is not None and sps["dmvr"]:
            w.flag(h.get("dmvr_disabled", 0))
        affine = sps.get("affine")
        if affine is not None and affine.get("prof") is not None and affine["prof"]:
            w.flag(h.get("prof_disabled", 0))
    if sps["chroma_format"] != 0 and sps["joint_cbcr"]:
        w.flag(h.get("joint_cbcr_sign", 0))
    w.trailing_bits()
    return w.data()


# ----------------------------------------------------------------------------
# Slice header
# ----------------------------------------------------------------------------

def slice_entries(sps, pps, header, list_index):
    choice = header["rpl"][list_index]
    if choice[0] == "sps":
        return len(sps["rpl"][list_index if not sps["rpl1_same"] else 0][choice[1]])
    return len(choice[1])


def write_slice_header(sh, sps, pps, ph, nal_type, subpic_len=None, slice_address=None):
    """subpic_len and slice_address are only given for a merged-stream header."""
    w = BitWriter()
    chroma = sps["chroma_format"]
    w.flag(0)
    if subpic_len is not None:
        w.u(subpic_len, sh["subpic_id"])
    elif sps.get("subpic") is not None:
        w.u(sps["subpic"]["id_len"], sh["subpic_id"])
    if slice_address is not None and slice_address[1] > 0:
        w.u(slice_address[1], slice_address[0])
    slice_type = sh["slice_type"] if ph["inter"] else I_SLICE
    if ph["inter"]:
        w.ue(slice_type)
    if nal_type in (NUT_IDR_W_RADL, NUT_IDR_N_LP, NUT_CRA, NUT_GDR):
        w.flag(sh.get("no_output_prior", 0))
    if sps["alf"]:
        alf = sh.get("alf")
        w.flag(alf is not None)
        if alf is not None:
            w.u(3, len(alf["luma"]))
            for value in alf["luma"]:
                w.u(3, value)
            cb = cr = 0
            if chroma != 0:
                cb = alf.get("cb", 0)
                cr = alf.get("cr", 0)
                w.flag(cb)
                w.flag(cr)
            if cb or cr:
                w.u(3, alf["chroma"])
            if chroma != 0 and sps["ccalf"]:
                for key in ("cc_cb", "cc_cr"):
                    value = alf.get(key)
                    w.flag(value is not None)
                    if value is not None:
                        w.u(3, value)
    idr = nal_type in (NUT_IDR_W_RADL, NUT_IDR_N_LP)
    entries = [0, 0]
    if not idr or sps["idr_rpl"]:
        rpl_sps = [0, 0]
        rpl_index = [0, 0]
        for i in range(2):
            count = len(sps["rpl"][0 if sps["rpl1_same"] else i])
            choice = sh["rpl"][i]
            signalled = count > 0 and (i == 0 or pps["rpl1_idx"])
            if signalled:
                rpl_sps[i] = 1 if choice[0] == "sps" else 0
                w.flag(rpl_sps[i])
            elif count == 0:
                rpl_sps[i] = 0
            else:
                rpl_sps[i] = rpl_sps[0]
            if rpl_sps[i]:
                if signalled and count > 1:
                    rpl_index[i] = choice[1]
                    w.u(ceil_log2(count), rpl_index[i])
                elif i == 1 and not pps["rpl1_idx"]:
                    rpl_index[1] = rpl_index[0]
                else:
                    rpl_index[i] = 0
                lists = sps["rpl"][0 if sps["rpl1_same"] else i]
                entries[i] = len(lists[rpl_index[i]])
            else:
                write_rpl_struct(w, sps, i, count, choice[1])
                entries[i] = len(choice[1])
    sh["_entries"] = entries
    active = [0, 0]
    override = None
    if (slice_type != I_SLICE and entries[0] > 1) or (slice_type == B_SLICE and entries[1] > 1):
        override = sh.get("override")
        w.flag(override is not None)
        if override is not None:
            for i in range(2 if slice_type == B_SLICE else 1):
                if entries[i] > 1:
                    w.ue(override[i])
    for i in range(2):
        if slice_type == B_SLICE or (slice_type == P_SLICE and i == 0):
            if override is not None:
                active[i] = (override[i] if entries[i] > 1 else 0) + 1
            elif (slice_type != I_SLICE and entries[0] > 1) or (slice_type == B_SLICE and entries[1] > 1):
                active[i] = min(entries[i], pps["default_minus1"][i] + 1)
            else:
                active[i] = 1
    if slice_type != I_SLICE:
        if pps["cabac_init"]:
            w.flag(sh.get("cabac_init", 0))
        if ph["inter"] and sps["tmvp"] and ph["tmvp"]:
            col_l0 = 1
            if slice_type == B_SLICE:
                col_l0 = sh.get("col_l0", 1)
                w.flag(col_l0)
            if (col_l0 and active[0] > 1) or (not col_l0 and active[1] > 1):
                w.ue(sh.get("col_ref_idx", 0))
    w.se(sh.get("qp_delta", 0))
    chroma_tools = pps.get("chroma_tools")
    if chroma_tools is not None and chroma_tools["slice_qp"]:
        w.se(sh.get("cb_qp", 0))
        w.se(sh.get("cr_qp", 0))
        if chroma != 0 and sps["joint_cbcr"]:
            w.se(sh.get("joint_qp", 0))
    if chroma_tools is not None and chroma_tools.get("list") is not None:
        w.flag(sh.get("cu_chroma_qp", 0))
    if sps["sao"]:
        w.flag(sh.get("sao_luma", 0))
        if chroma != 0:
            w.flag(sh.get("sao_chroma", 0))
    dbf = pps.get("deblocking")
    if dbf is not None and dbf["override"]:
        params = sh.get("deblocking")
        w.flag(params is not None)
        if params is not None:
            disabled = 0
            if not dbf["disabled"]:
                disabled = params["disabled"]
                w.flag(disabled)
            if not disabled:
                offsets = params["offsets"]
                w.se(offsets[0])
                w.se(offsets[1])
                if chroma_tools is not None:
                    for value in offsets[2:6]:
                        w.se(value)
    dep_quant = 0
    if sps["dep_quant"]:
        dep_quant = sh.get("dep_quant", 0)
        w.flag(dep_quant)
    sign_hiding = 0
    if sps["sign_hiding"] and not dep_quant:
        sign_hiding = sh.get("sign_hiding", 0)
        w.flag(sign_hiding)
    if sps.get("transform_skip") is not None and not dep_quant and not sign_hiding:
        w.flag(sh.get("ts_disabled", 0))
    w.trailing_bits()
    return w.data()


# ----------------------------------------------------------------------------
# ALF APS
# ----------------------------------------------------------------------------

def write_alf_aps(aps_id, chroma_present, coefficients, params_type=0):
    w = BitWriter()
    w.u(3, params_type)
    w.u(5, aps_id)
    w.flag(chroma_present)
    w.flag(1)
    if chroma_present:
        w.flag(0)
        w.flag(0)
        w.flag(0)
    w.flag(0)
    w.ue(0)
    for value in coefficients:
        w.ue(abs(value))
        if value:
            w.flag(value < 0)
    w.flag(0)
    w.trailing_bits()
    return w.data()


def write_lmcs_aps(aps_id):
    w = BitWriter()
    w.u(3, 1)
    w.u(5, aps_id)
    w.flag(0)
    w.ue(0)
    w.ue(0)
    w.ue(3)
    for index in range(16):
        w.u(4, index & 7)
        if index & 7:
            w.flag(0)
    w.flag(0)
    w.trailing_bits()
    return w.data()
