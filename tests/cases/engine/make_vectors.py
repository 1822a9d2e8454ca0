#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Header vectors for the rewrite engine unit testbench
# ============================================================================
"""Writes the vectors of tb/unit/bsr_engine_tb.v into this folder.

Run from the repository root:  python3 tests/cases/engine/make_vectors.py [seed]

The headers come from the project's H.266 writer (model/vvc_writer.py), and
the expected outcome of every NAL unit from the reference engine model
(model/engine.py). The files, all read with $readmemh, are:

  config.hex   line 0 PASS_TYPES; lines 1-8 source s {active, slot[2:0],
               session[2:0], alf_count[3:0], alf_base[2:0]}; lines 9-16
               session e {subpic_len_m1[3:0], pps_id[5:0]}
  map.hex      64 map entries of 28 bits, address {session, slot}
  lines.hex    8 x 256 payload buffer lines of 128 bits, address
               {source, line}, first RBSP byte in bits 7:0
  nal.hex      one record of 644 bits per NAL unit, in assignment order:
                 643:628 RBSP length    627:625 source         624:623 entry
                 622:577 descriptor     576     arrives during the parse
                 575:573 item_kind      572:569 item_drop_reason
                 568     item_irap      567:536 item_signature
                 535:529 header bytes   528:522 payload offset
                 521:512 syntax elements parsed (0 when not counted)
                 511:0   rewritten header, first byte in bits 7:0
               A record of all ones ends the list.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import engine as model                    # noqa: E402
import vvc_writer as vw                   # noqa: E402
from bits import BitWriter                # noqa: E402

SOURCES = 8
LINES = 256
SEED = 20

NUT_AUD = 20
NUT_SEI = 23


# ----------------------------------------------------------------------------
# Element count of the reference parser
# ----------------------------------------------------------------------------

class Counter:
    elements = 0
    parameter_set = False


def counting(method):
    def wrapper(self, *args, **kwargs):
        length = args[0] if (method.__name__ == "u" and args) else None
        if length != 0:
            Counter.elements += 1
        return method(self, *args, **kwargs)
    wrapper.__name__ = method.__name__
    return wrapper


def counting_alignment(method):
    # The PTL alignment bits are one element of the engine; the trailing
    # zero bits of a header belong to its stop bit.
    def wrapper(self, *args, **kwargs):
        if Counter.parameter_set:
            Counter.elements += 1
        return method(self, *args, **kwargs)
    return wrapper


model.Parser.u = counting(model.Parser.u)
model.Parser.ue = counting(model.Parser.ue)
model.Parser.se = counting(model.Parser.se)
model.Parser.skip_to_alignment = counting_alignment(model.Parser.skip_to_alignment)


# ----------------------------------------------------------------------------
# Random parameter sets
# ----------------------------------------------------------------------------

def pick(rng, probability):
    return 1 if rng.random() < probability else 0


def random_rpl_entries(rng, most):
    return [(rng.randint(1, 8), pick(rng, 0.5)) for _ in range(rng.randint(0, most))]


def random_sps(rng, sps_id, big=False):
    chroma = rng.choice([0, 1, 1, 1, 2, 3])
    ctu = rng.randint(0, 2)
    s = {
        "sps_id": sps_id,
        "vps_id": rng.choice([0, 0, 1]),
        "chroma_format": chroma,
        "log2_ctu_minus5": ctu,
        "ptl_present": pick(rng, 0.8),
        "ptl": {"sub_profiles": [rng.getrandbits(32) for _ in range(rng.choice([0, 0, 1, 2]))]},
        "gdr_enabled": pick(rng, 0.3),
        "rpr": pick(rng, 0.3),
        "res_change": pick(rng, 0.5),
        "width": rng.choice([256, 512, 640]),
        "height": rng.choice([256, 384, 512]),
        "bitdepth_minus8": rng.choice([0, 2]),
        "entry_points": pick(rng, 0.5),
        "poc_lsb_minus4": rng.randint(0, 12),
        "min_cb_minus2": rng.randint(0, 2),
        "partition_override": pick(rng, 0.5),
        "intra_luma": (rng.randint(0, 3), rng.choice([0, 1, 3]), rng.randint(0, 2), rng.randint(0, 2)),
        "dual_tree": pick(rng, 0.5),
        "intra_chroma": (rng.randint(0, 3), rng.choice([0, 2]), rng.randint(0, 2), rng.randint(0, 2)),
        "inter": (rng.randint(0, 3), rng.choice([0, 2, 3]), rng.randint(0, 2), rng.randint(0, 2)),
        "max_tb64": pick(rng, 0.6),
        "lfnst": pick(rng, 0.7),
        "joint_cbcr": pick(rng, 0.5),
        "qp_tables": [(rng.randint(-4, 4), [(rng.randint(0, 9), rng.randint(0, 9))
                                            for _ in range(rng.randint(1, 4))])],
        "sao": pick(rng, 0.7),
        "alf": pick(rng, 0.7),
        "ccalf": pick(rng, 0.5),
        "idr_rpl": pick(rng, 0.4),
        "rpl1_same": pick(rng, 0.4),
        "tmvp": pick(rng, 0.7),
        "amvr": pick(rng, 0.7),
        "six_minus_merge": rng.choice([0, 1, 2, 3, 4, 5]),
        "dep_quant": pick(rng, 0.5),
        "sign_hiding": pick(rng, 0.5),
    }
    if pick(rng, 0.4):
        s["conf_window"] = tuple(rng.randint(0, 8) for _ in range(4))
    if pick(rng, 0.4):
        s["subpic"] = {"layout": [(0, 0, 1, 1)], "id_len": rng.randint(1, 16)}
        if pick(rng, 0.5):
            s["subpic"]["ids"] = [rng.getrandbits(s["subpic"]["id_len"])]
    if pick(rng, 0.5):
        s["poc_msb_len_minus1"] = rng.randint(0, 27 - s["poc_lsb_minus4"])
    if pick(rng, 0.5):
        s["transform_skip"] = (rng.randint(0, 3), pick(rng, 0.5))
    if pick(rng, 0.6):
        s["mts"] = (pick(rng, 0.5), pick(rng, 0.5))
    for key in ("bdof", "dmvr", "mmvd"):
        if pick(rng, 0.6):
            s[key] = pick(rng, 0.5)
    if pick(rng, 0.6):
        s["affine"] = {"five_minus": rng.randint(0, 4), "six_param": pick(rng, 0.5),
                       "amvr": pick(rng, 0.5)}
        if pick(rng, 0.6):
            s["affine"]["prof"] = pick(rng, 0.5)
    if pick(rng, 0.6):
        s["gpm"] = rng.randint(0, 3)
    if pick(rng, 0.4):
        s["ibc"] = rng.randint(0, 5)
    if chroma == 3 and not (ctu > 0 and s["max_tb64"]):
        s["act"] = pick(rng, 0.5)
    lists = rng.randint(0, 8) if not big else 8
    most = 15 if big else 6
    s["rpl"] = [[random_rpl_entries(rng, most) for _ in range(lists)],
                [random_rpl_entries(rng, most) for _ in range(rng.randint(0, 8) if not big else 8)]]
    return s


def random_pps(rng, pps_id, sps):
    p = {
        "pps_id": pps_id,
        "sps_id": sps["sps_id"],
        "width": sps["width"],
        "height": sps["height"],
        "output_flag_present": pick(rng, 0.5),
        "cabac_init": pick(rng, 0.5),
        "default_minus1": [rng.randint(0, 2), rng.randint(0, 2)],
        "rpl1_idx": pick(rng, 0.5),
        "init_qp_minus26": rng.randint(-6, 6),
        "cu_qp_delta": pick(rng, 0.5),
    }
    if pick(rng, 0.3):
        p["conf_window"] = tuple(rng.randint(0, 4) for _ in range(4))
    if pick(rng, 0.3):
        p["scaling_window"] = tuple(rng.randint(-4, 4) for _ in range(4))
    if pick(rng, 0.3):
        p["wraparound"] = rng.randint(0, 7)
    if sps["chroma_format"] != 0 and pick(rng, 0.7):
        tools = {"cb": rng.randint(-3, 3), "cr": rng.randint(-3, 3), "slice_qp": pick(rng, 0.5)}
        if pick(rng, 0.5):
            tools["joint"] = rng.randint(-2, 2)
        if pick(rng, 0.5):
            tools["list"] = [(rng.randint(-2, 2), rng.randint(-2, 2), rng.randint(-2, 2))
                             for _ in range(rng.randint(1, 3))]
        p["chroma_tools"] = tools
    if pick(rng, 0.7):
        p["deblocking"] = {"override": pick(rng, 0.6), "disabled": pick(rng, 0.3),
                           "offsets": [rng.randint(-3, 3) for _ in range(6)]}
    return p


def random_ph(rng, sps, pps, irap):
    inter = 0 if irap else 1
    h = {"gdr_or_irap": irap, "non_ref": pick(rng, 0.3), "inter": inter, "intra": pick(rng, 0.5),
         "pps_id": pps["pps_id"], "poc_lsb": rng.getrandbits(sps["poc_lsb_minus4"] + 4),
         "tmvp": pick(rng, 0.7), "qp_subdiv_intra": rng.randint(0, 2), "qp_subdiv_inter": rng.randint(0, 2),
         "chroma_subdiv_intra": rng.randint(0, 2), "chroma_subdiv_inter": rng.randint(0, 2),
         "mvd_l1_zero": pick(rng, 0.5), "bdof_disabled": pick(rng, 0.5), "dmvr_disabled": pick(rng, 0.5),
         "prof_disabled": pick(rng, 0.5), "mmvd_fullpel": pick(rng, 0.5),
         "joint_cbcr_sign": pick(rng, 0.5), "output": pick(rng, 0.5)}
    if irap and sps["gdr_enabled"] and pick(rng, 0.5):
        h["gdr"] = 1
        h["recovery_poc"] = rng.randint(0, 30)
    if sps.get("poc_msb_len_minus1") is not None and pick(rng, 0.5):
        h["poc_msb"] = rng.getrandbits(sps["poc_msb_len_minus1"] + 1)
    if sps["partition_override"] and pick(rng, 0.6):
        h["override"] = {"intra_luma": (1, 2, 1, 1), "intra_chroma": (0, rng.choice([0, 1, 2]), 1, 0),
                         "inter": (2, rng.choice([0, 3]), 0, 1)}
    return h


def random_slice(rng, sps, pps, ph, nal_type, alf_count):
    sh = {"subpic_id": rng.getrandbits(sps["subpic"]["id_len"]) if sps.get("subpic") else 0,
          "slice_type": rng.choice([0, 1, 2]) if ph["inter"] else 2,
          "no_output_prior": pick(rng, 0.5), "qp_delta": rng.randint(-5, 5),
          "cabac_init": pick(rng, 0.5), "col_l0": pick(rng, 0.5), "col_ref_idx": rng.randint(0, 1),
          "cb_qp": rng.randint(-2, 2), "cr_qp": rng.randint(-2, 2), "joint_qp": rng.randint(-2, 2),
          "cu_chroma_qp": pick(rng, 0.5), "sao_luma": pick(rng, 0.5), "sao_chroma": pick(rng, 0.5),
          "dep_quant": pick(rng, 0.5), "sign_hiding": pick(rng, 0.5), "ts_disabled": pick(rng, 0.5)}
    if sps["alf"] and pick(rng, 0.7) and alf_count > 0:
        sh["alf"] = {"luma": [rng.randrange(alf_count) for _ in range(rng.randint(0, 3))],
                     "cb": pick(rng, 0.5), "cr": pick(rng, 0.5), "chroma": rng.randrange(alf_count)}
        if pick(rng, 0.5):
            sh["alf"]["cc_cb"] = rng.randrange(alf_count)
        if pick(rng, 0.5):
            sh["alf"]["cc_cr"] = rng.randrange(alf_count)
    choices = []
    count1 = len(sps["rpl"][0 if sps["rpl1_same"] else 1])
    silent1 = count1 > 0 and not pps["rpl1_idx"]
    for i in range(2):
        lists = sps["rpl"][0 if sps["rpl1_same"] else i]
        signalled = len(lists) > 0 and (i == 0 or pps["rpl1_idx"])
        # With list 1 inferred from list 0, the index must exist in both.
        usable = min(len(lists), count1) if (i == 0 and silent1) else len(lists)
        if signalled and usable > 0 and pick(rng, 0.6):
            choices.append(("sps", rng.randrange(usable)))
        elif not signalled and len(lists) > 0 and i == 1:
            if choices[0][0] == "sps":
                choices.append(("sps", choices[0][1] if choices[0][1] < len(lists) else 0))
            else:
                choices.append(("explicit", random_rpl_entries(rng, 4)))
        else:
            choices.append(("explicit", random_rpl_entries(rng, 4)))
    sh["rpl"] = choices
    if pick(rng, 0.5):
        sh["override"] = [rng.randint(0, 2), rng.randint(0, 2)]
    if pps.get("deblocking") and pps["deblocking"]["override"] and pick(rng, 0.6):
        sh["deblocking"] = {"disabled": pick(rng, 0.3), "offsets": [rng.randint(-3, 3) for _ in range(6)]}
    return sh


# ----------------------------------------------------------------------------
# Test plan
# ----------------------------------------------------------------------------

class Source:
    def __init__(self, index, session, slot, active, base, count):
        self.index = index
        self.session = session
        self.slot = slot
        self.active = active
        self.base = base
        self.count = count
        self.context = model.Context()
        self.line = 0
        self.entry = 0
        self.picture = 0
        self.sps = None
        self.pps = None
        self.ph = None


class Plan:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = [[0] * LINES for _ in range(SOURCES)]
        self.records = []
        self.map = [0] * 64
        self.pass_types = (1 << NUT_AUD)
        self.session_pps = [self.rng.randint(0, 63) for _ in range(8)]
        self.session_len_m1 = [self.rng.randint(0, 15) for _ in range(8)]
        # source, session, slot, active, ALF APS ID count
        layout = [(0, 0, 0, 1, 3), (1, 0, 1, 1, 2), (2, 1, 0, 0, 4), (3, 1, 1, 1, 0),
                  (4, 2, 0, 1, 2), (5, 2, 1, 1, 0), (6, 3, 0, 1, 6), (7, 3, 1, 1, 2)]
        self.sources = []
        base = {}
        for index, session, slot, active, count in layout:
            start = base.get(session, 0)
            base[session] = start + count
            self.sources.append(Source(index, session, slot, active, start, count))
            address_bits = self.rng.choice([0, 0, 2, 3, 4, 6])
            entry = ((1 << 27) | (index << 24) | (self.rng.getrandbits(16) << 8) |
                     (self.rng.getrandbits(4) << 4) | address_bits)
            self.map[session * 8 + slot] = entry

    # ---- one NAL unit
    def add(self, source, nal_type, rbsp, late=False, error=False, picture_step=False):
        s = self.sources[source]
        if picture_step:
            s.picture = (s.picture + 1) % 16
        header = vw.nal_header(nal_type)
        start = s.line
        count = (len(rbsp) + 15) // 16
        for index in range(count):
            chunk = rbsp[16 * index:16 * index + 16].ljust(16, b"\x00")
            self.lines[source][(start + index) % LINES] = int.from_bytes(chunk, "little")
        s.line = (s.line + count) % 512
        entry = s.entry
        s.entry = (s.entry + 1) % 4
        expected = self.expect(s, nal_type, rbsp, error)
        complete = 0 if late else 1
        length = 0 if late else len(rbsp)
        descriptor = ((start % LINES) << 38) | (length << 22) | (int.from_bytes(header, "big") << 6) | \
                     (s.picture << 2) | (complete << 1) | (1 if error else 0)
        self.records.append(dict(source=source, entry=entry, descriptor=descriptor, late=late,
                                 start9=start, lines=count, length=len(rbsp), **expected))

    def expect(self, s, nal_type, rbsp, error):
        result = dict(kind=0, reason=0, irap=0, signature=0, bytes=0, offset=0, elements=0, header=b"")
        if error:
            return result
        ctx = s.context
        Counter.elements = 0
        Counter.parameter_set = nal_type in (vw.NUT_SPS, vw.NUT_PPS)
        if nal_type in (vw.NUT_SPS, vw.NUT_PPS):
            status = model.parse_parameter_set(rbsp, ctx, nal_type == vw.NUT_SPS)
            if status == model.VIOLATION:
                result["reason"] = 8
            else:
                result["elements"] = Counter.elements
            return result
        vcl = nal_type <= 3 or 7 <= nal_type <= 10
        if not s.active:
            result["reason"] = 3
            return result
        if nal_type in (vw.NUT_VPS, vw.NUT_SUFFIX_APS):
            result["reason"] = 7
            return result
        lost_kind = 6 if (nal_type == vw.NUT_PH and s.slot == 0) else 7 if vcl else 0
        if not ctx.ready():
            result["reason"] = 3
            result["kind"] = lost_kind
            return result
        if not (vcl or nal_type in (vw.NUT_PH, vw.NUT_PREFIX_APS)):
            passed = (self.pass_types >> nal_type) & 1
            result["kind"] = 5 if passed else 0
            result["reason"] = 0 if passed else 7
            return result
        if nal_type == vw.NUT_PH:
            outcome = model.parse_ph(rbsp, ctx, self.session_pps[s.session])
            ok_kind = 1 if s.slot == 0 else 2
        elif nal_type == vw.NUT_PREFIX_APS:
            outcome = model.parse_aps(rbsp, ctx, s.base, s.count)
            ok_kind = 3
            Counter.elements = 2
        else:
            entry = self.map[s.session * 8 + s.slot]
            config = model.SliceConfig((entry >> 8) & 0xFFFF, self.session_len_m1[s.session] + 1,
                                       (entry >> 4) & 0xF, entry & 0xF, s.base, s.count)
            outcome = model.parse_slice(rbsp, ctx, nal_type, config)
            ok_kind = 4
        if outcome.status == model.OK:
            result.update(kind=ok_kind, irap=outcome.irap if nal_type == vw.NUT_PH else 0,
                          signature=outcome.signature if nal_type == vw.NUT_PH else 0,
                          bytes=len(outcome.header), offset=outcome.offset, header=outcome.header,
                          elements=Counter.elements)
        else:
            result["reason"] = {model.VIOLATION: 8, model.HEADER_ERROR: 10, model.TYPE_DROP: 7}[outcome.status]
            if outcome.status != model.TYPE_DROP:
                result["kind"] = lost_kind
        return result

    # ---- a source's stream
    def parameter_sets(self, source, big=False, settings=None):
        s = self.sources[source]
        s.sps = random_sps(self.rng, self.rng.randint(0, 15), big)
        s.sps.update(settings or {})
        s.pps = random_pps(self.rng, self.rng.randint(0, 63), s.sps)
        self.add(source, vw.NUT_SPS, vw.write_sps(s.sps))
        self.add(source, vw.NUT_PPS, vw.write_pps(s.pps))

    def picture(self, source, irap, late=False):
        s = self.sources[source]
        s.ph = random_ph(self.rng, s.sps, s.pps, irap)
        self.add(source, vw.NUT_PH, vw.write_ph(s.ph, s.sps, s.pps), late=late, picture_step=True)
        if s.sps["alf"] and s.count > 0 and self.rng.random() < 0.5:
            aps = vw.write_alf_aps(self.rng.randrange(s.count), s.sps["chroma_format"] != 0, [1, -2, 0, 3])
            self.add(source, vw.NUT_PREFIX_APS, aps)
        nal_type = self.rng.choice([vw.NUT_IDR_W_RADL, vw.NUT_IDR_N_LP, vw.NUT_CRA]) if irap else \
            self.rng.choice([vw.NUT_TRAIL, vw.NUT_TRAIL, vw.NUT_STSA, vw.NUT_RASL])
        sh = random_slice(self.rng, s.sps, s.pps, s.ph, nal_type, s.count)
        data = bytes(self.rng.getrandbits(8) for _ in range(self.rng.randint(4, 40)))
        rbsp = vw.write_slice_header(sh, s.sps, s.pps, s.ph, nal_type) + b"\x00\x00\x01" + data
        self.add(source, nal_type, rbsp, late=late and self.rng.random() < 0.5)

    def build(self):
        rng = self.rng
        # Ordinary streams on every source, one of them with a parameter set
        # that spans most of its 256-byte window.
        # Source 5 always overrides the partitioning of a dual-tree picture,
        # and source 7 codes 4:4:4 with 32x32 CTUs and GDR pictures.
        forced = {5: {"chroma_format": 1, "dual_tree": 1, "partition_override": 1},
                  7: {"chroma_format": 3, "log2_ctu_minus5": 0, "gdr_enabled": 1, "alf": 1, "ccalf": 1}}
        for source in range(SOURCES):
            settings = forced.get(source)
            self.parameter_sets(source, big=(source == 6), settings=settings)
        for round_index in range(6):
            for source in range(SOURCES):
                self.picture(source, irap=(round_index % 3 == 0), late=(round_index == 4))

        # Types handled without parsing
        self.add(0, NUT_AUD, b"\x50")
        self.add(0, NUT_SEI, b"\x05\x02\x11\x22\x80")
        self.add(0, vw.NUT_VPS, b"\x01\x02\x03\x80")
        self.add(0, vw.NUT_SUFFIX_APS, vw.write_alf_aps(0, 1, [1]))
        self.add(0, vw.NUT_PREFIX_APS, vw.write_lmcs_aps(1))
        self.add(1, vw.NUT_TRAIL, b"", error=True)

        # ALF APS ID at or beyond the count: the source is in error until a
        # valid SPS and PPS arrive
        self.add(1, vw.NUT_PREFIX_APS, vw.write_alf_aps(2, 1, [1, 1]))
        self.add(1, vw.NUT_VPS, b"\x01\x02\x03\x80")
        self.add(1, NUT_AUD, b"\x50")
        self.picture(1, irap=False)
        self.parameter_sets(1)
        self.picture(1, irap=True)

        # SPS that enables LMCS
        s = self.sources[4]
        bad = dict(s.sps)
        bad["lmcs"] = 1
        self.add(4, vw.NUT_SPS, vw.write_sps(bad))
        self.picture(4, irap=False)
        self.parameter_sets(4)
        self.picture(4, irap=True)

        # PH whose stop bit is 0, and a slice header cut short
        s = self.sources[0]
        ph = random_ph(rng, s.sps, s.pps, 0)
        rbsp = bytearray(vw.write_ph(ph, s.sps, s.pps))
        rbsp[-1] &= rbsp[-1] - 1 if rbsp[-1] & (rbsp[-1] - 1) else 0
        self.add(0, vw.NUT_PH, bytes(rbsp), picture_step=True)
        self.picture(0, irap=False)
        sh = random_slice(rng, s.sps, s.pps, s.ph, vw.NUT_TRAIL, s.count)
        header = vw.write_slice_header(sh, s.sps, s.pps, s.ph, vw.NUT_TRAIL)
        self.add(0, vw.NUT_TRAIL, header[:max(1, len(header) // 2)])

        # PH with a PPS ID that is not the source's
        ph = random_ph(rng, s.sps, s.pps, 1)
        ph["pps_id"] = (s.pps["pps_id"] + 1) % 64
        self.add(0, vw.NUT_PH, vw.write_ph(ph, s.sps, s.pps), picture_step=True)
        self.parameter_sets(0)
        self.picture(0, irap=True)

        # A last round for every source
        for source in range(SOURCES):
            if self.sources[source].context.ready():
                self.picture(source, irap=False)

    # ---- files
    def write(self, folder):
        notice = "// generated by tests/cases/engine/make_vectors.py; do not edit\n"
        with open(os.path.join(folder, "config.hex"), "w") as out:
            out.write(notice)
            out.write("%08x\n" % self.pass_types)
            for s in self.sources:
                word = (s.active << 13) | (s.slot << 10) | (s.session << 7) | (s.count << 3) | s.base
                out.write("%08x\n" % word)
            for session in range(8):
                out.write("%08x\n" % ((self.session_len_m1[session] << 6) | self.session_pps[session]))
        with open(os.path.join(folder, "map.hex"), "w") as out:
            out.write(notice)
            for entry in self.map:
                out.write("%07x\n" % entry)
        with open(os.path.join(folder, "lines.hex"), "w") as out:
            out.write(notice)
            for source in range(SOURCES):
                for line in self.lines[source]:
                    out.write("%032x\n" % line)
        with open(os.path.join(folder, "nal.hex"), "w") as out:
            out.write(notice)
            for r in self.records:
                header = int.from_bytes(r["header"].ljust(64, b"\x00"), "little")
                word = (r["length"] << 628) | (r["source"] << 625) | (r["entry"] << 623) | (r["descriptor"] << 577) | \
                       ((1 if r["late"] else 0) << 576) | (r["kind"] << 573) | (r["reason"] << 569) | \
                       (r["irap"] << 568) | (r["signature"] << 536) | (r["bytes"] << 529) | \
                       (r["offset"] << 522) | (min(r["elements"], 1023) << 512) | header
                out.write("%0161x\n" % word)
            out.write("f" * 161 + "\n")


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else SEED
    plan = Plan(seed)
    plan.build()
    plan.write(HERE)
    kinds = {}
    for r in plan.records:
        key = (r["kind"], r["reason"])
        kinds[key] = kinds.get(key, 0) + 1
    print("%d NAL units; (kind, reason) counts: %s" % (len(plan.records), sorted(kinds.items())))


if __name__ == "__main__":
    main()
