# ============================================================================
# sources.py
# Random tile-encoder streams within the source constraints
# ============================================================================

import copy

import vvc_writer as vw
from bits import ep_insert


def _pick(rng, probability):
    return 1 if rng.random() < probability else 0


def _rpl_lists(rng, count):
    lists = []
    for _ in range(count):
        entries = [(rng.randint(1, 40), _pick(rng, 0.3)) for _ in range(rng.choice((1, 1, 2, 2, 3, 4, 15, rng.randint(0, 15))))]
        lists.append(entries)
    return lists


def _partition(rng):
    depth = rng.choice((0, 1, 2, 3))
    return (rng.randint(0, 2), depth, rng.randint(0, 2), rng.randint(0, 2))


def random_features(rng):
    """Session-wide SPS and PPS choices that the header syntax depends on."""
    chroma = rng.choice((1, 1, 1, 0, 2, 3))
    f = {
        "chroma_format": chroma,
        "log2_ctu_minus5": rng.choice((0, 1, 2, 2)),
        "poc_lsb_minus4": rng.randint(0, 12),
        "poc_msb_len_minus1": rng.choice((None, None, rng.randint(0, 10))),
        "partition_override": _pick(rng, 0.4),
        "dual_tree": _pick(rng, 0.4) if chroma else 0,
        "intra_luma": _partition(rng),
        "intra_chroma": _partition(rng),
        "inter": _partition(rng),
        "transform_skip": rng.choice((None, (rng.randint(0, 3), _pick(rng, 0.5)))),
        "mts": rng.choice((None, (1, 1))),
        "joint_cbcr": _pick(rng, 0.5) if chroma else 0,
        "qp_tables": [(rng.randint(-10, 10), [(rng.randint(0, 9), rng.randint(0, 9)) for _ in range(rng.randint(1, 6))])],
        "sao": _pick(rng, 0.6),
        "alf": _pick(rng, 0.7),
        "idr_rpl": _pick(rng, 0.3),
        "rpl1_same": _pick(rng, 0.5),
        "tmvp": _pick(rng, 0.7),
        "bdof": rng.choice((None, 0, 1)),
        "dmvr": rng.choice((None, 0, 1)),
        "mmvd": rng.choice((None, 0, 1)),
        "six_minus_merge": rng.randint(0, 5),
        "gpm": rng.choice((None, 0, 1)),
        "affine": rng.choice((None, {"five_minus": 0, "six_param": 1, "amvr": 1, "prof": rng.choice((None, 0, 1))})),
        "ibc": rng.choice((None, 1)),
        "dep_quant": _pick(rng, 0.5),
        "sign_hiding": _pick(rng, 0.5),
        "bitdepth_minus8": rng.choice((0, 2)),
        "output_flag_present": _pick(rng, 0.3),
        "cabac_init": _pick(rng, 0.5),
        "default_minus1": [rng.choice((0, 0, 1, 2)), rng.choice((0, 0, 1, 2))],
        "rpl1_idx": _pick(rng, 0.4),
        "cu_qp_delta": _pick(rng, 0.5),
        "init_qp_minus26": rng.randint(-8, 8),
    }
    f["ccalf"] = _pick(rng, 0.5) if f["alf"] and chroma else 0
    f["rpl"] = [_rpl_lists(rng, rng.choice((0, 1, 2, 3, 5, 8))), None]
    f["rpl"][1] = f["rpl"][0] if f["rpl1_same"] else _rpl_lists(rng, rng.choice((0, 1, 2, 4, 8)))
    if rng.random() < 0.5:
        joint = rng.choice((None, 1))
        f["chroma_tools"] = {"cb": rng.randint(-3, 3), "cr": rng.randint(-3, 3), "joint": joint,
                             "slice_qp": _pick(rng, 0.5),
                             "list": rng.choice((None, [(1, -1, 0), (2, 2, 1)]))}
    else:
        f["chroma_tools"] = None
    if rng.random() < 0.6:
        disabled = _pick(rng, 0.3)
        f["deblocking"] = {"override": _pick(rng, 0.6), "disabled": disabled,
                           "offsets": [rng.randint(-6, 6) for _ in range(6)]}
    else:
        f["deblocking"] = None
    return f


def minimal_features():
    f = {
        "chroma_format": 1, "log2_ctu_minus5": 2, "poc_lsb_minus4": 4, "poc_msb_len_minus1": None,
        "partition_override": 0, "dual_tree": 0, "intra_luma": (1, 2, 1, 1), "intra_chroma": (1, 2, 1, 1),
        "inter": (1, 2, 1, 1), "transform_skip": None, "mts": None, "joint_cbcr": 1,
        "qp_tables": [(0, [(1, 1)])], "sao": 1, "alf": 1, "ccalf": 0, "idr_rpl": 0, "rpl1_same": 1,
        "rpl": [[[(1, 1)], [(1, 1), (2, 1)]]] * 2, "tmvp": 1, "bdof": None, "dmvr": None, "mmvd": None,
        "six_minus_merge": 1, "gpm": None, "affine": None, "ibc": None, "dep_quant": 1, "sign_hiding": 0,
        "bitdepth_minus8": 2, "output_flag_present": 0, "cabac_init": 0, "default_minus1": [0, 0],
        "rpl1_idx": 0, "cu_qp_delta": 0, "init_qp_minus26": 0, "chroma_tools": None, "deblocking": None,
    }
    return f


SPS_KEYS = ("chroma_format", "log2_ctu_minus5", "poc_lsb_minus4", "poc_msb_len_minus1", "partition_override",
            "dual_tree", "intra_luma", "intra_chroma", "inter", "transform_skip", "mts", "joint_cbcr",
            "qp_tables", "sao", "alf", "ccalf", "idr_rpl", "rpl1_same", "rpl", "tmvp", "bdof", "dmvr", "mmvd",
            "six_minus_merge", "gpm", "affine", "ibc", "dep_quant", "sign_hiding", "bitdepth_minus8")
PPS_KEYS = ("output_flag_present", "cabac_init", "default_minus1", "rpl1_idx", "cu_qp_delta",
            "init_qp_minus26", "chroma_tools", "deblocking")


def make_sps(f, sps_id, width, height, subpic=None, vps_id=0, **extra):
    s = {key: copy.deepcopy(f[key]) for key in SPS_KEYS}
    s.update(sps_id=sps_id, vps_id=vps_id, width=width, height=height, subpic=subpic)
    s.update(extra)
    return s


def make_pps(f, pps_id, sps_id, width, height, partition=None, **extra):
    p = {key: copy.deepcopy(f[key]) for key in PPS_KEYS}
    p.update(pps_id=pps_id, sps_id=sps_id, width=width, height=height, partition=partition)
    p.update(extra)
    return p


def merged_parameter_sets(f, pps_id, layout, id_len, ids, tile_size, vps=True):
    """Template bytes (NAL units without emulation prevention) for a session."""
    ctb = 1 << (f["log2_ctu_minus5"] + 5)
    width = max(x + w for x, y, w, h in layout) * ctb
    height = max(y + h for x, y, w, h in layout) * ctb
    sps = make_sps(f, 1, width, height, subpic={"layout": layout, "id_len": id_len, "ids": ids},
                   vps_id=1 if vps else 0)
    pps = make_pps(f, pps_id, 1, width, height,
                   partition={"log2_ctu_minus5": f["log2_ctu_minus5"], "width_ctb": width // ctb,
                              "height_ctb": height // ctb})
    units = []
    if vps:
        units.append(vw.nal_header(vw.NUT_VPS) + vw.write_vps({"vps_id": 1}))
    units.append(vw.nal_header(vw.NUT_SPS) + vw.write_sps(sps))
    units.append(vw.nal_header(vw.NUT_PPS) + vw.write_pps(pps))
    return units


def random_ph(rng, f, irap, poc_lsb, nal_type):
    inter = 0 if irap else 1
    h = {
        "gdr_or_irap": 1 if irap else 0,
        "non_ref": _pick(rng, 0.2) if not irap else 0,
        "gdr": 1 if nal_type == vw.NUT_GDR else 0,
        "inter": inter,
        "intra": 1 if irap else _pick(rng, 0.5),
        "poc_lsb": poc_lsb % (1 << (f["poc_lsb_minus4"] + 4)),
        "recovery_poc": rng.randint(0, 5),
        "poc_msb": rng.choice((None, 0, 1)) if f["poc_msb_len_minus1"] is not None else None,
        "output": _pick(rng, 0.8),
        "override": rng.choice((None, {"intra_luma": _partition(rng), "intra_chroma": _partition(rng),
                                       "inter": _partition(rng)})),
        "qp_subdiv_intra": rng.randint(0, 4),
        "qp_subdiv_inter": rng.randint(0, 4),
        "chroma_subdiv_intra": rng.randint(0, 3),
        "chroma_subdiv_inter": rng.randint(0, 3),
        "tmvp": _pick(rng, 0.6),
        "mmvd_fullpel": _pick(rng, 0.5),
        "mvd_l1_zero": _pick(rng, 0.5),
        "bdof_disabled": _pick(rng, 0.5),
        "dmvr_disabled": _pick(rng, 0.5),
        "prof_disabled": _pick(rng, 0.5),
        "joint_cbcr_sign": _pick(rng, 0.5),
    }
    if h["gdr"]:
        h["intra"] = 1
    return h


def random_slice(rng, f, ph, alf_count, long_lists=False):
    if ph["inter"]:
        slice_type = rng.choice((0, 1)) if not ph.get("intra") else rng.choice((0, 1, 2))
    else:
        slice_type = 2
    def explicit():
        if long_lists:
            return ("explicit", [(rng.randint(256, 4000), _pick(rng, 0.5)) for _ in range(rng.randint(3, 11))])
        return ("explicit", [(rng.randint(1, 9), _pick(rng, 0.5)) for _ in range(rng.randint(0, 4))])

    counts = [len(f["rpl"][0]), len(f["rpl"][1])]
    follows = counts[1] > 0 and not f["rpl1_idx"]
    rpl = []
    limit = min(counts) if follows else counts[0]
    if limit and not long_lists and rng.random() < 0.6:
        rpl.append(("sps", rng.randrange(limit)))
    else:
        rpl.append(explicit())
    if follows:
        rpl.append(rpl[0] if rpl[0][0] == "sps" else explicit())
    elif counts[1] and not long_lists and rng.random() < 0.6:
        rpl.append(("sps", rng.randrange(counts[1])))
    else:
        rpl.append(explicit())
    sh = {
        "slice_type": slice_type,
        "no_output_prior": _pick(rng, 0.3),
        "rpl": rpl,
        "override": rng.choice((None, [rng.randint(0, 3), rng.randint(0, 3)])),
        "cabac_init": _pick(rng, 0.5),
        "col_l0": _pick(rng, 0.5),
        "col_ref_idx": 0,
        "qp_delta": rng.randint(-10, 10),
        "cb_qp": rng.randint(-2, 2),
        "cr_qp": rng.randint(-2, 2),
        "joint_qp": rng.randint(-2, 2),
        "cu_chroma_qp": _pick(rng, 0.5),
        "sao_luma": _pick(rng, 0.5),
        "sao_chroma": _pick(rng, 0.5),
        "deblocking": rng.choice((None, {"disabled": _pick(rng, 0.3), "offsets": [rng.randint(-4, 4) for _ in range(6)]})),
        "dep_quant": _pick(rng, 0.5),
        "sign_hiding": _pick(rng, 0.5),
        "ts_disabled": _pick(rng, 0.5),
        "alf": None,
    }
    if alf_count > 0 and rng.random() < 0.8:
        alf = {"luma": [rng.randrange(alf_count) for _ in range(rng.randint(0, min(alf_count, 7)))],
               "cb": _pick(rng, 0.5), "cr": _pick(rng, 0.5), "chroma": rng.randrange(alf_count)}
        if f["ccalf"]:
            alf["cc_cb"] = rng.choice((None, rng.randrange(alf_count)))
            alf["cc_cr"] = rng.choice((None, rng.randrange(alf_count)))
        sh["alf"] = alf
    return sh


def remap_alf(sh, base):
    out = copy.deepcopy(sh)
    alf = out.get("alf")
    if alf is not None:
        alf["luma"] = [base + value for value in alf["luma"]]
        alf["chroma"] = base + alf["chroma"]
        for key in ("cc_cb", "cc_cr"):
            if alf.get(key) is not None:
                alf[key] = base + alf[key]
    return out


def slice_data(rng, length, zero_words=0):
    """Random slice data rich in 00 00 0x runs, ending in a stop bit."""
    data = bytearray()
    while len(data) < length - 1:
        roll = rng.random()
        if roll < 0.15:
            data += bytes([0, 0, rng.randint(0, 3)])
        elif roll < 0.2:
            data += bytes([0, 0, 0])
        else:
            data.append(rng.randint(0, 255))
    data = data[:max(length - 1, 0)]
    data.append(rng.choice((0x80, 0x40, 0x01, 0xC0, 0x13)))
    data += bytes(2 * zero_words)
    return bytes(data)


class Source:
    """One tile encoder's stream."""

    def __init__(self, rng, features, sps_id=0, pps_id=0, width=256, height=128, subpic_len=None, alf_count=0):
        self.rng = rng
        self.features = features
        subpic = {"layout": [(0, 0, 1, 1)], "id_len": subpic_len, "ids": None} if subpic_len else None
        self.sps = make_sps(features, sps_id, width, height, subpic=subpic)
        self.pps = make_pps(features, pps_id, sps_id, width, height)
        self.alf_count = alf_count
        self.subpic_id = rng.randrange(1 << subpic_len) if subpic_len else 0

    def nal(self, nal_type, rbsp):
        return vw.nal_header(nal_type) + ep_insert(rbsp)

    def parameter_sets(self):
        return [self.nal(vw.NUT_SPS, vw.write_sps(self.sps)), self.nal(vw.NUT_PPS, vw.write_pps(self.pps))]

    def picture_header(self, ph):
        h = dict(ph, pps_id=self.pps["pps_id"])
        return self.nal(vw.NUT_PH, vw.write_ph(h, self.sps, self.pps))

    def alf_aps(self, aps_id):
        coefficients = [self.rng.randint(-3, 3) for _ in range(12)]
        return self.nal(vw.NUT_PREFIX_APS, vw.write_alf_aps(aps_id, self.sps["chroma_format"] != 0, coefficients))

    def slice_rbsp(self, sh, ph, nal_type, data):
        sh = dict(sh, subpic_id=self.subpic_id)
        return vw.write_slice_header(sh, self.sps, self.pps, ph, nal_type) + data

    def slice(self, sh, ph, nal_type, data):
        return self.nal(nal_type, self.slice_rbsp(sh, ph, nal_type, data))
