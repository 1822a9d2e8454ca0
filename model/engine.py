# ============================================================================
# engine.py
# Rewrite engine: syntax subset parser, context and rewrite
# ============================================================================

from bits import BitReader, BitWriter, EndError, LimitError, ceil_log2, crc_word

HEADER_WINDOW = 64
PARAMETER_SET_WINDOW = 256
HEADER_BUFFER = 64
LOOP_LIMIT = 255

OK = "ok"
VIOLATION = "violation"
HEADER_ERROR = "header_error"
TYPE_DROP = "type_drop"


class Violation(Exception):
    pass


class Context:
    """Source context fields of the syntax chapter, section 4."""

    FIELDS = (
        "sps_valid", "pps_valid", "error",
        "sps_id", "chroma_format", "subpic_present", "subpic_len_m1",
        "poc_lsb_len_m4", "poc_msb_flag", "poc_msb_len_m1",
        "partition_override", "dual_tree", "transform_skip", "joint_cbcr",
        "sao", "alf", "ccalf", "idr_rpl", "temporal_mvp", "mmvd_fullpel",
        "bdof_in_ph", "dmvr_in_ph", "prof_in_ph", "dep_quant", "sign_hiding",
        "pps_id", "output_flag", "cabac_init", "rpl1_idx", "cu_qp_delta",
        "chroma_offsets", "slice_chroma_qp", "chroma_qp_list",
        "dbf_override", "dbf_disabled", "ph_inter", "ph_tmvp",
    )

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)
        self.rpl_count = [0, 0]
        self.rpl_entries = [[0] * 8, [0] * 8]
        self.default_gt1 = [0, 0]

    def ready(self):
        return self.pps_valid == 1

    def fail(self):
        self.sps_valid = 0
        self.pps_valid = 0
        self.error = 1


class Parser:
    """One element per call; echoes code bits to the packer and signature."""

    def __init__(self, rbsp, window, packer=None, signature=False):
        self.reader = BitReader(rbsp, window)
        self.packer = packer
        self.signature = 0xFFFFFFFF if signature else None

    def _emit(self, length, code, write, fold):
        if write and self.packer is not None:
            self.packer.put(length, code)
        if fold and self.signature is not None:
            self.signature = crc_word(self.signature, (1 << length) | code)

    def u(self, length, write=True, fold=True):
        if length == 0:
            return 0
        value = self.reader.read(length)
        self._emit(length, value, write, fold)
        return value

    def ue(self, write=True, fold=True):
        length, code, value = self.reader.ue_code()
        self._emit(length, code, write, fold)
        return value

    def se(self, write=True, fold=True):
        length, code, value = self.reader.ue_code()
        self._emit(length, code, write, fold)
        return (value + 1) // 2 if value & 1 else -(value // 2)

    def skip_to_alignment(self):
        while not self.reader.byte_aligned():
            self.reader.read(1)

    def byte_position(self):
        return self.reader.position // 8


def check(condition):
    if not condition:
        raise Violation()


def loop_count(value):
    if value > LOOP_LIMIT:
        raise LimitError("loop count")
    return value


# ----------------------------------------------------------------------------
# Parameter sets
# ----------------------------------------------------------------------------

def _ptl(p):
    p.u(7)
    p.u(1)
    p.u(8)
    p.u(1)
    p.u(1)
    check(p.u(1) == 0)
    p.skip_to_alignment()
    for _ in range(loop_count(p.u(8))):
        p.u(32)


def _rpl_struct(p, ctx, list_index, rpls_index, capture, same):
    entries = p.ue()
    check(entries <= 15)
    for _ in range(entries):
        p.ue()
        p.u(1)
    if capture:
        ctx.rpl_entries[list_index][rpls_index] = entries
        if same:
            ctx.rpl_entries[1][rpls_index] = entries
    return entries


def _sps(p, ctx):
    ctx.sps_id = p.u(4)
    vps_id = p.u(4)
    check(p.u(3) == 0)
    ctx.chroma_format = p.u(2)
    chroma = ctx.chroma_format
    log2_ctu_m5 = p.u(2)
    ptl_dpb_hrd = p.u(1)
    if ptl_dpb_hrd:
        _ptl(p)
    p.u(1)
    if p.u(1):
        p.u(1)
    p.ue()
    p.ue()
    if p.u(1):
        for _ in range(4):
            p.ue()
    ctx.subpic_present = p.u(1)
    ctx.subpic_len_m1 = 0
    if ctx.subpic_present:
        check(p.ue() == 0)
        length_m1 = p.ue()
        check(length_m1 <= 15)
        ctx.subpic_len_m1 = length_m1
        if p.u(1):
            if p.u(1):
                p.u(length_m1 + 1)
    p.ue()
    check(p.u(1) == 0)
    p.u(1)
    ctx.poc_lsb_len_m4 = p.u(4)
    check(ctx.poc_lsb_len_m4 <= 12)
    ctx.poc_msb_flag = p.u(1)
    ctx.poc_msb_len_m1 = 0
    if ctx.poc_msb_flag:
        value = p.ue()
        check(value <= 27 - ctx.poc_lsb_len_m4)
        ctx.poc_msb_len_m1 = value
    check(p.u(2) == 0)
    check(p.u(2) == 0)
    if ptl_dpb_hrd:
        for _ in range(3):
            p.ue()

    p.ue()
    ctx.partition_override = p.u(1)
    p.ue()
    if p.ue() != 0:
        p.ue()
        p.ue()
    ctx.dual_tree = p.u(1) if chroma != 0 else 0
    if ctx.dual_tree:
        p.ue()
        if p.ue() != 0:
            p.ue()
            p.ue()
    p.ue()
    if p.ue() != 0:
        p.ue()
        p.ue()
    max_tb64 = p.u(1) if log2_ctu_m5 != 0 else 0

    ctx.transform_skip = p.u(1)
    if ctx.transform_skip:
        p.ue()
        p.u(1)
    if p.u(1):
        p.u(1)
        p.u(1)
    p.u(1)
    ctx.joint_cbcr = 0
    if chroma != 0:
        ctx.joint_cbcr = p.u(1)
        check(p.u(1) == 1)
        p.se()
        points = loop_count(p.ue() + 1)
        for _ in range(points):
            p.ue()
            p.ue()

    ctx.sao = p.u(1)
    ctx.alf = p.u(1)
    ctx.ccalf = p.u(1) if ctx.alf and chroma != 0 else 0
    check(p.u(1) == 0)
    check(p.u(1) == 0)
    check(p.u(1) == 0)
    check(p.u(1) == 0)
    if vps_id != 0:
        check(p.u(1) == 0)
    ctx.idr_rpl = p.u(1)
    same = p.u(1)
    for list_index in range(1 if same else 2):
        count = p.ue()
        check(count <= 8)
        ctx.rpl_count[list_index] = count
        if same:
            ctx.rpl_count[1] = count
        for rpls_index in range(count):
            _rpl_struct(p, ctx, list_index, rpls_index, True, same)

    p.u(1)
    ctx.temporal_mvp = p.u(1)
    if ctx.temporal_mvp:
        p.u(1)
    amvr = p.u(1)
    ctx.bdof_in_ph = p.u(1) if p.u(1) else 0
    p.u(1)
    ctx.dmvr_in_ph = p.u(1) if p.u(1) else 0
    ctx.mmvd_fullpel = p.u(1) if p.u(1) else 0
    six_minus_merge = p.ue()
    p.u(1)
    ctx.prof_in_ph = 0
    if p.u(1):
        p.ue()
        p.u(1)
        if amvr:
            p.u(1)
        if p.u(1):
            ctx.prof_in_ph = p.u(1)
    p.u(1)
    p.u(1)
    if six_minus_merge <= 4:
        if p.u(1) and six_minus_merge <= 3:
            p.ue()
    p.ue()
    p.u(1)
    p.u(1)
    p.u(1)
    if chroma != 0:
        p.u(1)
    if chroma == 1:
        p.u(1)
        p.u(1)
    check(p.u(1) == 0)
    if chroma == 3 and not max_tb64:
        p.u(1)
    if ctx.transform_skip:
        p.ue()
    if p.u(1):
        p.ue()
    check(p.u(1) == 0)
    check(p.u(1) == 0)
    ctx.dep_quant = p.u(1)
    ctx.sign_hiding = p.u(1)
    check(p.u(1) == 0)
    if ptl_dpb_hrd:
        check(p.u(1) == 0)


def _pps(p, ctx):
    ctx.pps_id = p.u(6)
    check(ctx.sps_valid == 1 and p.u(4) == ctx.sps_id)
    p.u(1)
    p.ue()
    p.ue()
    if p.u(1):
        for _ in range(4):
            p.ue()
    if p.u(1):
        for _ in range(4):
            p.se()
    ctx.output_flag = p.u(1)
    check(p.u(1) == 1)
    check(p.u(1) == 0)
    ctx.cabac_init = p.u(1)
    ctx.default_gt1 = [1 if p.ue() > 0 else 0, 1 if p.ue() > 0 else 0]
    ctx.rpl1_idx = p.u(1)
    check(p.u(1) == 0)
    check(p.u(1) == 0)
    if p.u(1):
        p.ue()
    p.se()
    ctx.cu_qp_delta = p.u(1)
    ctx.chroma_offsets = p.u(1)
    ctx.slice_chroma_qp = 0
    ctx.chroma_qp_list = 0
    if ctx.chroma_offsets:
        p.se()
        p.se()
        joint = p.u(1)
        if joint:
            p.se()
        ctx.slice_chroma_qp = p.u(1)
        ctx.chroma_qp_list = p.u(1)
        if ctx.chroma_qp_list:
            for _ in range(loop_count(p.ue() + 1)):
                p.se()
                p.se()
                if joint:
                    p.se()
    ctx.dbf_override = 0
    ctx.dbf_disabled = 0
    if p.u(1):
        ctx.dbf_override = p.u(1)
        ctx.dbf_disabled = p.u(1)
        if not ctx.dbf_disabled:
            p.se()
            p.se()
            if ctx.chroma_offsets:
                for _ in range(4):
                    p.se()
    check(p.u(1) == 0)
    check(p.u(1) == 0)


def parse_parameter_set(rbsp, ctx, is_sps):
    p = Parser(rbsp, PARAMETER_SET_WINDOW)
    try:
        if is_sps:
            _sps(p, ctx)
        else:
            _pps(p, ctx)
    except (Violation, LimitError, EndError):
        ctx.fail()
        return VIOLATION
    if is_sps:
        ctx.sps_valid = 1
        ctx.pps_valid = 0
    else:
        ctx.pps_valid = 1
        ctx.error = 0
    return OK


# ----------------------------------------------------------------------------
# Picture header
# ----------------------------------------------------------------------------

class HeaderResult:
    def __init__(self, status, header=b"", offset=0, signature=0, irap=0):
        self.status = status
        self.header = header
        self.offset = offset
        self.signature = signature
        self.irap = irap


def _finish_header(p, packer):
    packer.trailing_bits()
    header = packer.data()
    if len(header) > HEADER_BUFFER:
        raise LimitError("rewritten header")
    return header


def parse_ph(rbsp, ctx, merged_pps_id):
    packer = BitWriter()
    p = Parser(rbsp, HEADER_WINDOW, packer, signature=True)
    try:
        irap = p.u(1)
        non_ref = p.u(1)
        gdr = p.u(1) if irap else 0
        inter = p.u(1)
        ctx.ph_inter = inter
        intra = p.u(1) if inter else 1
        pps_id = p.ue(write=False, fold=False)
        check(pps_id == ctx.pps_id)
        packer.ue(merged_pps_id)
        p.u(ctx.poc_lsb_len_m4 + 4)
        if gdr:
            p.ue()
        if ctx.poc_msb_flag:
            if p.u(1):
                p.u(ctx.poc_msb_len_m1 + 1)
        if ctx.output_flag and not non_ref:
            p.u(1)
        override = p.u(1) if ctx.partition_override else 0
        if intra:
            if override:
                p.ue()
                if p.ue() != 0:
                    p.ue()
                    p.ue()
                if ctx.dual_tree:
                    p.ue()
                    if p.ue() != 0:
                        p.ue()
                        p.ue()
            if ctx.cu_qp_delta:
                p.ue()
            if ctx.chroma_qp_list:
                p.ue()
        if inter:
            if override:
                p.ue()
                if p.ue() != 0:
                    p.ue()
                    p.ue()
            if ctx.cu_qp_delta:
                p.ue()
            if ctx.chroma_qp_list:
                p.ue()
        # ctx_ph_tmvp is written at its row, as 0 when the row is absent, so a
        # PH that fails before the row or in it keeps the previous value.
        ctx.ph_tmvp = p.u(1) if inter and ctx.temporal_mvp else 0
        if inter:
            if ctx.mmvd_fullpel:
                p.u(1)
            p.u(1)
            if ctx.bdof_in_ph:
                p.u(1)
            if ctx.dmvr_in_ph:
                p.u(1)
            if ctx.prof_in_ph:
                p.u(1)
        if ctx.joint_cbcr:
            p.u(1)
        if p.u(1, write=False, fold=False) != 1:
            return HeaderResult(HEADER_ERROR)
        p.skip_to_alignment()
        header = _finish_header(p, packer)
    except Violation:
        ctx.fail()
        return HeaderResult(VIOLATION)
    except (LimitError, EndError):
        return HeaderResult(HEADER_ERROR)
    return HeaderResult(OK, header, len(rbsp), p.signature, irap)


# ----------------------------------------------------------------------------
# Slice header
# ----------------------------------------------------------------------------

class SliceConfig:
    """What the engine reads from configuration for one slice."""

    def __init__(self, subpic_id, subpic_len, slice_address=0, address_bits=0, base=0, count=0):
        self.subpic_id = subpic_id
        self.subpic_len = subpic_len
        self.slice_address = slice_address
        self.address_bits = address_bits
        self.base = base
        self.count = count


def _alf_id(p, packer, config):
    value = p.u(3, write=False)
    check(value < config.count)
    packer.u(3, (config.base + value) & 7)


def _ref_pic_lists(p, ctx):
    entries = [0, 0]
    rpl_sps = [0, 0]
    rpl_index = [0, 0]
    for i in range(2):
        count = ctx.rpl_count[i]
        signalled = count > 0 and (i == 0 or ctx.rpl1_idx)
        if signalled:
            rpl_sps[i] = p.u(1)
        else:
            rpl_sps[i] = 0 if count == 0 else rpl_sps[0]
        if rpl_sps[i]:
            if signalled and count > 1:
                rpl_index[i] = p.u(ceil_log2(count))
            elif i == 1 and not ctx.rpl1_idx:
                rpl_index[i] = rpl_index[0]
            else:
                rpl_index[i] = 0
            check(rpl_index[i] < count)
            entries[i] = ctx.rpl_entries[i][rpl_index[i]]
        else:
            entries[i] = _rpl_struct(p, ctx, i, count, False, False)
    return entries


def parse_slice(rbsp, ctx, nal_type, config):
    packer = BitWriter()
    p = Parser(rbsp, HEADER_WINDOW, packer)
    try:
        check(p.u(1) == 0)
        if ctx.subpic_present:
            p.u(ctx.subpic_len_m1 + 1, write=False)
        packer.u(config.subpic_len, config.subpic_id & ((1 << config.subpic_len) - 1))
        if config.address_bits:
            packer.u(config.address_bits, config.slice_address & ((1 << config.address_bits) - 1))
        slice_type = 2
        if ctx.ph_inter:
            slice_type = p.ue()
            check(slice_type <= 2)
        if nal_type in (7, 8, 9, 10):
            p.u(1)
        if ctx.alf:
            if p.u(1):
                for _ in range(p.u(3)):
                    _alf_id(p, packer, config)
                cb = cr = 0
                if ctx.chroma_format != 0:
                    cb = p.u(1)
                    cr = p.u(1)
                if cb or cr:
                    _alf_id(p, packer, config)
                if ctx.ccalf:
                    if p.u(1):
                        _alf_id(p, packer, config)
                    if p.u(1):
                        _alf_id(p, packer, config)
        entries = [0, 0]
        if nal_type not in (7, 8) or ctx.idr_rpl:
            entries = _ref_pic_lists(p, ctx)
        override_present = (slice_type != 2 and entries[0] > 1) or (slice_type == 0 and entries[1] > 1)
        override = p.u(1) if override_present else 0
        minus1 = [0, 0]
        if override:
            if entries[0] > 1:
                minus1[0] = p.ue()
            if slice_type == 0 and entries[1] > 1:
                minus1[1] = p.ue()
        active_gt1 = [0, 0]
        for i in range(2):
            if slice_type == 2 or (slice_type == 1 and i == 1):
                continue
            if not override_present:
                active_gt1[i] = 0
            elif override:
                active_gt1[i] = 1 if minus1[i] > 0 else 0
            else:
                active_gt1[i] = 1 if entries[i] > 1 and ctx.default_gt1[i] else 0
        if slice_type != 2 and ctx.cabac_init:
            p.u(1)
        col_l0 = 1
        if slice_type == 0 and ctx.ph_tmvp:
            col_l0 = p.u(1)
        if slice_type != 2 and ctx.ph_tmvp:
            if (col_l0 and active_gt1[0]) or (not col_l0 and active_gt1[1]):
                p.ue()
        p.se()
        if ctx.slice_chroma_qp:
            p.se()
            p.se()
            if ctx.joint_cbcr:
                p.se()
        if ctx.chroma_qp_list:
            p.u(1)
        if ctx.sao:
            p.u(1)
            if ctx.chroma_format != 0:
                p.u(1)
        params = p.u(1) if ctx.dbf_override else 0
        disabled = p.u(1) if params and not ctx.dbf_disabled else 0
        if params and not disabled:
            p.se()
            p.se()
            if ctx.chroma_offsets:
                for _ in range(4):
                    p.se()
        dep_quant = p.u(1) if ctx.dep_quant else 0
        sign_hiding = p.u(1) if ctx.sign_hiding and not dep_quant else 0
        if ctx.transform_skip and not dep_quant and not sign_hiding:
            p.u(1)
        if p.u(1, write=False) != 1:
            return HeaderResult(HEADER_ERROR)
        p.skip_to_alignment()
        offset = p.byte_position()
        header = _finish_header(p, packer)
    except Violation:
        ctx.fail()
        return HeaderResult(VIOLATION)
    except (LimitError, EndError):
        return HeaderResult(HEADER_ERROR)
    return HeaderResult(OK, header, offset)


# ----------------------------------------------------------------------------
# ALF APS
# ----------------------------------------------------------------------------

def parse_aps(rbsp, ctx, base, count):
    if len(rbsp) < 1:
        return HeaderResult(HEADER_ERROR)
    params_type = rbsp[0] >> 5
    aps_id = rbsp[0] & 0x1F
    if params_type != 0:
        return HeaderResult(TYPE_DROP)
    if aps_id >= count:
        ctx.fail()
        return HeaderResult(VIOLATION)
    return HeaderResult(OK, bytes([(params_type << 5) | ((base + aps_id) & 0x1F)]), 1)
