#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Test-case generator for the Bilene-BSR testbench
# ============================================================================
"""Writes tests/cases/NAME/ingress.hex and egress.hex for every case.

Usage: python3 model/make_cases.py [--out tests/cases] [--only NAME ...]

ingress.hex holds one 160-bit word per line, 40 hex digits, most significant
first: {idle[7:0], 3'b0, tlast, tid[3:0], tkeep[15:0], tdata[127:0]}. idle is
the number of clk_core cycles with s_axis_tvalid low before the beat, 0 to
251. tdata[7:0] is the first byte of the beat and tkeep[0] its keep bit. A
word whose top byte is above 251 is a control word, with its argument in
tdata[7:0]:

  FF  end of file
  FE  barrier: wait until every expected egress beat before the matching
      barrier word of egress.hex has arrived
  FD  reset point, resets in tdata[1:0] (bit 0 rst_core_n, bit 1 rst_egress_n).
      With tdata[2] 0 (checked): wait until the segment's expected beats have
      arrived, assert the resets for the minimum length, release, go on.
      With tdata[2] 1 (window): go on feeding beats, and assert the resets at
      a point chosen by the bench's plusargs before the next barrier, which
      closes the window. With tdata[3] 1 as well (sweep): hold m_axis_tready
      low until the window's burst waits in the egress FIFO, send its first
      beat alone, then assert the resets one clk_egress cycle later at each
      successive sweep point, from three cycles before the edge of the
      burst's second beat to the cycle after its last.
  FC  reset now: assert the core reset at once, between the beats around the
      word, which may lie inside a packet.

egress.hex holds the expected beats, one word per line:
{8'h00, 2'b0, tuser, tlast, tid[3:0], tkeep[15:0], tdata[127:0]}, in order
within each TID, and the same barrier (FE) and reset point (FD) words as
ingress.hex, in the same order. The reset point words split the file into
segments. A reset ends its segment: expected beats that have not arrived are
dropped, and a packet cut by a core reset is ended by one abort beat. The
expected beats of a window's traffic belong to the segment before the reset.
A word with top byte FF ends the file. Lines starting with // are comments.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_io
import engine
import sources
import vvc_writer as vw
from bits import ep_insert, ep_remove
from bsr_model import Model

REG_PASS_TYPES = 0x0001
REG_WATCHDOG = 0x0002
COUNTER_BASE = 0x0300
COUNTERS = 13

RESET_SWEEP = 8


def src_cfg_address(source):
    return 0x0100 + source


def src_status_address(source):
    return 0x0180 + source


def ses_address(session, offset):
    return 0x0200 + 16 * session + offset


def sparse_beats(rng, tid, payload, idle=0):
    """Beats with null bytes in random lanes, some of them empty."""
    beats = []
    start = 0
    while True:
        roll = rng.random()
        if roll < 0.1:
            keep = 0
        elif roll < 0.3:
            keep = 0xFFFF
        elif roll < 0.5:
            keep = rng.choice((0xFF00, 0xF000, 0x8000, 0xFF80, 0xF0F0, 0x0FF0))
        else:
            keep = rng.randrange(1, 0x10000)
        lanes = [lane for lane in range(16) if (keep >> lane) & 1][:len(payload) - start]
        keep = sum(1 << lane for lane in lanes)
        data = bytearray(rng.randrange(256) for _ in range(16))
        for lane, byte in zip(lanes, payload[start:start + len(lanes)]):
            data[lane] = byte
        start += len(lanes)
        last = start >= len(payload)
        beats.append(case_io.Beat(tid, data, keep, 1 if last else 0, idle if not beats else 0))
        if last:
            return beats


class CaseBuilder:
    def __init__(self, name, seed, engines=2):
        self.name = name
        self.engines = engines
        self.rng = random.Random(seed)
        self.beats = []
        self.tag = 0
        self.pending = []
        self.sparse_sources = set()

    # Configuration packets

    def command(self, opcode, address=0, data=0):
        word = opcode | ((self.tag & 0xFF) << 8) | (address << 16) | (data << 64)
        self.tag += 1
        self.pending.append(word.to_bytes(16, "little"))

    def flush(self, idle=0):
        for index, data in enumerate(self.pending):
            last = index == len(self.pending) - 1
            self.beats.append(case_io.Beat(15, data, 0xFFFF, 1 if last else 0, idle if index == 0 else 0))
        self.pending = []

    def noop(self, idle=0):
        self.command(0)
        self.flush(idle)

    def write(self, address, data):
        self.command(1, address, data)

    def read(self, address):
        self.command(2, address)

    def map_entry(self, session, slot, source, subpic_id, slice_address=0, address_bits=0, valid=1):
        entry = (valid << 27) | (source << 24) | (subpic_id << 8) | (slice_address << 4) | address_bits
        self.command(3, 8 * session + slot, entry)

    def templates(self, session, units):
        store = b"".join(units)
        if len(store) > 256:
            raise ValueError("templates of session %d take %d bytes" % (session, len(store)))
        store += bytes((-len(store)) % 32)
        for line in range(len(store) // 32):
            for quarter in range(4):
                chunk = store[32 * line + 8 * quarter:32 * line + 8 * quarter + 8]
                self.command(5, (session << 5) | (line << 2) | quarter, int.from_bytes(chunk, "little"))
        sizes = [0, 0, 0]
        for unit in units:
            sizes[{vw.NUT_VPS: 0, vw.NUT_SPS: 1, vw.NUT_PPS: 2}[unit[1] >> 3]] = len(unit)
        self.write(ses_address(session, 1), sizes[0] | (sizes[1] << 9) | (sizes[2] << 18))

    def read_status(self, sessions=range(8), sources=range(8)):
        for index in range(COUNTERS):
            self.read(COUNTER_BASE + index)
        for session in sessions:
            self.read(ses_address(session, 2))
        for source in sources:
            self.read(src_status_address(source))

    # Traffic

    def nal(self, source, unit, idle=0, gap=0):
        if source in self.sparse_sources:
            self.beats.extend(sparse_beats(self.rng, source, unit, idle))
        else:
            self.beats.extend(case_io.packet_beats(source, unit, idle, gap))

    def barrier(self):
        self.beats.append(case_io.control_beat(case_io.BARRIER))

    def settle_then_read(self, **kwargs):
        self.barrier()
        for _ in range(4):
            self.noop(idle=case_io.MAX_IDLE)
        self.read_status(**kwargs)
        self.flush()

    def reset(self, mask, now=False):
        self.beats.append(case_io.control_beat(case_io.RESET_NOW if now else case_io.RESET_CHECKED, mask))

    # Output

    def write_files(self, out_dir, command):
        model = Model(self.engines)
        model.run(self.beats)
        path = os.path.join(out_dir, self.name)
        os.makedirs(path, exist_ok=True)
        header = "// Generated by %s; do not edit.\n" % command
        with open(os.path.join(path, "ingress.hex"), "w") as handle:
            handle.write(header)
            handle.write("\n".join(case_io.format_ingress(self.beats)) + "\n")
        records = model.egress_records()
        with open(os.path.join(path, "egress.hex"), "w") as handle:
            handle.write(header)
            handle.write("\n".join(case_io.format_egress(records)) + "\n")
        ingress_beats = sum(1 for beat in self.beats if beat.control is None)
        egress_beats = sum(1 for kind, _ in records if kind == "beat")
        return ingress_beats, egress_beats, model


# ----------------------------------------------------------------------------
# Sessions of sources
# ----------------------------------------------------------------------------

class SessionPlan:
    """A merged session: sources in slot order, their templates and map."""

    def __init__(self, case, session, source_ids, features=None, id_len=None, alf_counts=None,
                 address_bits=0, vps=True, long_lists=False):
        rng = case.rng
        self.case = case
        self.long_lists = long_lists
        self.session = session
        self.source_ids = list(source_ids)
        self.features = features or bounded_features(rng)
        self.id_len = id_len or rng.choice((4, 6, 8, 16))
        self.pps_id = rng.randrange(64)
        self.address_bits = address_bits
        self.poc = 0
        self.alf_counts = alf_counts or [0] * len(self.source_ids)
        self.bases = []
        base = 0
        for count in self.alf_counts:
            self.bases.append(base)
            base += count
        if base > 8:
            raise ValueError("ALF APS ranges exceed 8 IDs")
        ids = rng.sample(range(1 << min(self.id_len, 12)), len(self.source_ids))
        self.subpic_ids = ids
        self.sources = []
        for slot, source in enumerate(self.source_ids):
            subpic_len = rng.choice((None, None, rng.randint(1, 16)))
            self.sources.append(sources.Source(rng, self.features, sps_id=rng.randrange(16),
                                               pps_id=rng.randrange(64), width=256, height=128,
                                               subpic_len=subpic_len, alf_count=self.alf_counts[slot]))
        self.vps = vps
        self.make_templates()

    def make_templates(self):
        count = len(self.source_ids)
        columns = 2 if count > 1 else 1
        ctb = 1 << (self.features["log2_ctu_minus5"] + 5)
        width_ctb = max(256 // ctb, 1)
        height_ctb = max(128 // ctb, 1)
        layout = [((slot % columns) * width_ctb, (slot // columns) * height_ctb, width_ctb, height_ctb)
                  for slot in range(count)]
        self.template_units = sources.merged_parameter_sets(self.features, self.pps_id, layout, self.id_len,
                                                            self.subpic_ids, None, vps=self.vps)

    def configure(self, enable=True):
        case = self.case
        for slot, source in enumerate(self.source_ids):
            case.write(src_cfg_address(source), self.bases[slot] | (self.alf_counts[slot] << 3))
            case.map_entry(self.session, slot, source, self.subpic_ids[slot],
                           slot % (1 << self.address_bits) if self.address_bits else 0, self.address_bits)
        case.templates(self.session, self.template_units)
        value = (1 if enable else 0) | ((len(self.source_ids) - 1) << 1) | (self.pps_id << 4) | ((self.id_len - 1) << 10)
        case.write(ses_address(self.session, 0), value)

    def access_unit(self, irap=False, sizes=(40, 400), nal_type=None, aps_probability=0.3, zero_words=0,
                    skip=(), slot_ph=None):
        """NAL units of one access unit as (source, bytes), in merged order.

        slot_ph(slot, ph), when given, returns the PH that the slot sends.
        """
        rng = self.case.rng
        if nal_type is None:
            nal_type = rng.choice((vw.NUT_IDR_W_RADL, vw.NUT_IDR_N_LP, vw.NUT_CRA)) if irap else vw.NUT_TRAIL
        if irap and nal_type in (vw.NUT_IDR_W_RADL, vw.NUT_IDR_N_LP):
            self.poc = 0
        ph = sources.random_ph(rng, self.features, irap, self.poc, nal_type)
        self.poc += 1
        units = []
        if irap:
            for slot, source in enumerate(self.sources):
                for unit in source.parameter_sets():
                    units.append((slot, "ps", unit))
        for slot, source in enumerate(self.sources):
            units.append((slot, "ph", source.picture_header(slot_ph(slot, ph) if slot_ph else ph)))
            if source.alf_count and rng.random() < aps_probability:
                units.append((slot, "aps", source.alf_aps(rng.randrange(source.alf_count))))
            sh = sources.random_slice(rng, self.features, ph, source.alf_count, self.long_lists)
            length = rng.randint(*sizes) if isinstance(sizes, tuple) else sizes(rng)
            data = sources.slice_data(rng, length, zero_words)
            units.append((slot, "slice", source.slice(sh, ph, nal_type, data)))
        return [(self.source_ids[slot], unit) for slot, kind, unit in units if (slot, kind) not in skip]


def bounded_features(rng):
    """Random features whose merged templates fit the 256-byte store."""
    while True:
        features = sources.random_features(rng)
        units = sources.merged_parameter_sets(features, 0, [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)],
                                              16, [1, 2, 3, 4], None)
        if sum(len(unit) for unit in units) <= 200:
            return features


def interleave(rng, streams, idle=lambda rng: 0):
    """Merges per-session lists of (source, unit) at NAL boundaries."""
    queues = [list(stream) for stream in streams if stream]
    merged = []
    while queues:
        queue = rng.choice(queues)
        merged.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return merged


def send(case, units, idle=lambda rng: 0):
    for source, unit in units:
        case.nal(source, unit, idle(case.rng))


def standard_setup(case, plans, watchdog=None, pass_types=0):
    case.noop()
    if watchdog is not None:
        case.write(REG_WATCHDOG, watchdog)
    if pass_types:
        case.write(REG_PASS_TYPES, pass_types)
    for plan in plans:
        plan.configure()
    case.flush()
    case.barrier()


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload_size(rng):
    roll = rng.random()
    if roll < 0.6:
        return rng.randint(200, 1500)
    if roll < 0.9:
        return rng.randint(1500, 4000)
    return rng.randint(5000, 10000)


def case_workload(case):
    plans = [SessionPlan(case, 0, [0, 1, 2, 3], alf_counts=[2, 2, 2, 2]),
             SessionPlan(case, 1, [4, 5]),
             SessionPlan(case, 2, [6, 7], alf_counts=[1, 1])]
    standard_setup(case, plans)
    for picture in range(12):
        streams = [plan.access_unit(irap=picture % 6 == 0, sizes=workload_size) for plan in plans]
        send(case, interleave(case.rng, streams))
    case.settle_then_read()


def case_interleave(case):
    # Session 1 carries explicit reference picture lists in every slice
    # header, long enough to fill most of the engine's header buffer, and
    # sources 2, 3, 6 and 7 send null bytes in random lanes.
    plans = [SessionPlan(case, 0, [0, 1, 2, 3]), SessionPlan(case, 1, [4, 5, 6, 7], long_lists=True)]
    case.sparse_sources = {2, 3, 6, 7}
    standard_setup(case, plans)
    for picture in range(24):
        streams = [plan.access_unit(irap=picture % 12 == 0, sizes=(10, 120)) for plan in plans]
        send(case, interleave(case.rng, streams))
    case.settle_then_read()


def case_layout_change(case):
    plan = SessionPlan(case, 0, [0, 1, 2], alf_counts=[1, 1, 1])
    other = SessionPlan(case, 1, [4, 5])
    standard_setup(case, [plan, other])
    for picture in range(4):
        streams = [plan.access_unit(irap=picture == 0, sizes=(60, 600)),
                   other.access_unit(irap=picture == 0, sizes=(60, 600))]
        send(case, interleave(case.rng, streams))

    # Viewport switch: new slot order and IDs, source 3 replaces source 2.
    case.map_entry(0, 2, 2, 0, valid=0)
    plan.source_ids = [1, 3, 0]
    plan.sources = [plan.sources[1], sources.Source(case.rng, plan.features, sps_id=3, pps_id=9,
                                                    alf_count=1), plan.sources[0]]
    plan.alf_counts = [1, 1, 1]
    plan.subpic_ids = [9, 10, 11]
    plan.address_bits = 2
    plan.pps_id = (plan.pps_id + 1) % 64
    plan.make_templates()
    plan.configure()
    case.flush()
    for picture in range(4):
        streams = [plan.access_unit(irap=picture == 0, sizes=(60, 600)),
                   other.access_unit(irap=False, sizes=(60, 600))]
        send(case, interleave(case.rng, streams))
    case.settle_then_read()


def case_egress_stall(case):
    plans = [SessionPlan(case, 0, [0, 1]), SessionPlan(case, 3, [2, 3, 4])]
    standard_setup(case, plans)
    for picture in range(10):
        streams = [plan.access_unit(irap=picture == 0, sizes=(300, 2500)) for plan in plans]
        send(case, interleave(case.rng, streams))
    case.settle_then_read()


def case_missing(case):
    plan = SessionPlan(case, 0, [0, 1, 2, 3])
    standard_setup(case, [plan], watchdog=3000)
    send(case, plan.access_unit(irap=True))
    send(case, plan.access_unit())

    # A slice dropped by the host: slot 1 is abandoned by its next picture.
    send(case, plan.access_unit(skip={(1, "slice")}))
    send(case, plan.access_unit())

    # Slot 0's PH lost: the whole picture is dropped as older.
    send(case, plan.access_unit(skip={(0, "ph")}))
    send(case, plan.access_unit())

    # A subpicture that never arrives: slot 2's source stops; the watchdog
    # abandons it once slot 3's slice is held.
    send(case, plan.access_unit(skip={(2, "slice")}))
    case.barrier()
    for _ in range(2):
        send(case, plan.access_unit(skip={(2, "ph"), (2, "slice")}))
        case.barrier()
    send(case, plan.access_unit(irap=True))
    send(case, plan.access_unit())
    case.settle_then_read(sessions=[0], sources=range(4))


def case_alf_aps(case):
    plan = SessionPlan(case, 0, [0, 1, 2], alf_counts=[2, 3, 3])
    plan.features["alf"] = 1
    plan.features["ccalf"] = 1 if plan.features["chroma_format"] else 0
    for source in plan.sources:
        source.sps.update(alf=1, ccalf=plan.features["ccalf"])
    plan.make_templates()

    # Slot 1 stays unfilled while source 1 is in error, and the held items of
    # the other sources fill their queues, so the watchdog must break the wait.
    standard_setup(case, [plan], watchdog=3000)
    for picture in range(4):
        send(case, plan.access_unit(irap=picture == 0, aps_probability=1.0))

    # An SPS that enables LMCS puts source 1 in error until its next IRAP.
    lmcs_sps = dict(plan.sources[1].sps, lmcs=1)
    case.nal(1, vw.nal_unit(vw.NUT_SPS, vw.write_sps(lmcs_sps)))
    case.nal(1, vw.nal_unit(vw.NUT_PREFIX_APS, vw.write_lmcs_aps(0)))
    for picture in range(2):
        send(case, plan.access_unit(aps_probability=1.0))

    # A PH of slot 2 that differs from slot 0's.
    units = plan.access_unit(aps_probability=1.0)
    for index, (source, unit) in enumerate(units):
        if source == plan.source_ids[2] and unit[1] >> 3 == vw.NUT_PH:
            other = sources.random_ph(case.rng, plan.features, False, plan.poc + 7, vw.NUT_TRAIL)
            units[index] = (source, plan.sources[2].picture_header(other))
    send(case, units)

    # An ALF APS ID at the count marks source 2 in error.
    case.nal(2, plan.sources[2].alf_aps(3))
    send(case, plan.access_unit(aps_probability=1.0))
    send(case, plan.access_unit(irap=True, aps_probability=1.0))
    send(case, plan.access_unit(aps_probability=1.0))
    case.settle_then_read(sessions=[0], sources=range(3))


def case_big_slices(case):
    plans = [SessionPlan(case, 0, [0, 1]), SessionPlan(case, 1, [2])]
    standard_setup(case, plans)
    for picture in range(3):
        streams = [plan.access_unit(irap=picture == 0, sizes=(11500, 12288), zero_words=picture)
                   for plan in plans]
        send(case, interleave(case.rng, streams))
    send(case, plans[0].access_unit(sizes=(4090, 4100), zero_words=3))
    case.settle_then_read(sessions=[0, 1], sources=range(3))


def case_resets(case):
    plans = [SessionPlan(case, 0, [0, 1], alf_counts=[1, 2]), SessionPlan(case, 1, [2, 3], alf_counts=[2, 1])]
    standard_setup(case, plans)

    # Every source and session register holds a nonzero value before the
    # first reset, so that the readback after it shows what was cleared.
    for source in range(4, 8):
        case.write(src_cfg_address(source), (source - 4) | (1 << 3))
    for session in range(2, 8):
        case.write(ses_address(session, 1), 16 | (32 << 9) | (24 << 18))
    case.flush()

    def traffic(pictures, irap=True):
        for picture in range(pictures):
            streams = [plan.access_unit(irap=irap and picture == 0, sizes=(30, 700)) for plan in plans]
            send(case, interleave(case.rng, streams))

    def restart(readback=False):
        case.noop()
        if readback:
            for address in (REG_PASS_TYPES, REG_WATCHDOG):
                case.read(address)
            for source in range(8):
                case.read(src_cfg_address(source))
            for session in range(8):
                case.read(ses_address(session, 0))
                case.read(ses_address(session, 1))
            case.read_status()
            case.flush()
        for plan in plans:
            plan.configure()
        for index in range(COUNTERS):
            case.write(COUNTER_BASE + index, 0)
        case.flush()
        case.barrier()

    # Checked resets: core, egress, both. After a core reset the registers
    # are read back before they are written again, so these points must keep
    # their resets. Ingress runs on during an egress reset alone, and the
    # responses of reads taken then are lost with the FIFO, so none is read
    # after it.
    traffic(3)
    for mask in (case_io.RESET_CORE, case_io.RESET_EGRESS, case_io.RESET_CORE | case_io.RESET_EGRESS):
        case.reset(mask)
        restart(readback=bool(mask & case_io.RESET_CORE))
        traffic(3)

    # Reset windows under traffic of non-IRAP pictures
    for mask in (case_io.RESET_CORE, case_io.RESET_EGRESS):
        case.barrier()
        case.reset(mask | case_io.RESET_WINDOW)
        traffic(2, irap=False)
        case.barrier()
        restart()
        traffic(2)

    # Core reset inside a slice packet
    units = plans[0].access_unit(sizes=(300, 400))
    for source, unit in units[:-1]:
        case.nal(source, unit)
        beats = case_io.packet_beats(units[-1][0], units[-1][1])
    case.beats.extend(beats[:3])
    case.reset(case_io.RESET_CORE, now=True)
    case.beats.extend(beats[3:])
    restart(readback=True)
    traffic(3)

    # Core reset sweep: the same IRAP picture and burst at every point, so
    # that successive points cut the burst one beat later
    def sweep_point():
        case.noop()
        plans[0].configure()
        for index in range(COUNTERS):
            case.write(COUNTER_BASE + index, 0)
        case.flush()
        send(case, irap)
        case.barrier()
        case.reset(case_io.RESET_CORE | case_io.RESET_WINDOW | RESET_SWEEP)
        send(case, burst)
        case.barrier()

    irap = plans[0].access_unit(irap=True, nal_type=vw.NUT_IDR_N_LP, sizes=(30, 60))
    burst = plans[0].access_unit(sizes=(60, 60))
    sweep_point()

    # One point for every cycle from three before the edge of the burst's
    # beat 1 to the one after its last beat
    for _ in range(burst_beats(case.beats) + 2):
        sweep_point()
    restart()
    traffic(2)
    case.settle_then_read(sessions=[0, 1], sources=range(4))


def burst_beats(beats):
    """Expected egress beats of the reset window that the beats end with."""
    model = Model()
    model.run(beats)
    kinds = [kind for kind, _ in model.egress_records()]
    end = len(kinds) - 1 - kinds[::-1].index("point")
    start = end - 1 - kinds[end - 1::-1].index("barrier")
    return end - start - 1


def case_malformed(case, more_traffic=None):
    plan = SessionPlan(case, 2, [5, 6])
    standard_setup(case, [plan], pass_types=(1 << vw.NUT_PREFIX_SEI) | (1 << vw.NUT_EOS))
    send(case, plan.access_unit(irap=True))

    # Packets on unused TIDs
    for tid in range(8, 15):
        case.nal(tid, bytes(case.rng.randrange(256) for _ in range(case.rng.randint(1, 40))))

    # Configuration errors: short beat, bad opcode, reserved bits, no address
    case.beats.append(case_io.Beat(15, bytes(16), 0x7FFF, 1))
    case.command(9)
    case.command(1, 0x0001, 0)
    case.pending[-1] = (int.from_bytes(case.pending[-1], "little") | (1 << 40)).to_bytes(16, "little")
    for bit in list(range(4, 8)) + list(range(32, 64)):
        case.command(0)
        case.pending[-1] = (int.from_bytes(case.pending[-1], "little") | (1 << bit)).to_bytes(16, "little")
    case.write(0x7777, 5)
    case.read(0x7777)
    case.command(4, 70)
    case.command(6, 300)
    case.flush()

    # NAL units: too short, truncated slice, VPS, suffix APS, passed and dropped types
    case.nal(5, bytes([0x00]))
    units = plan.access_unit()
    send(case, [(source, unit[:6] if index == len(units) - 1 else unit) for index, (source, unit) in enumerate(units)])
    case.nal(5, vw.nal_unit(vw.NUT_VPS, vw.write_vps({"vps_id": 2})))
    case.nal(6, vw.nal_unit(vw.NUT_SUFFIX_APS, vw.write_alf_aps(0, 1, [1] * 12)))
    units = plan.access_unit()
    sei = vw.nal_unit(vw.NUT_PREFIX_SEI, bytes([5, 2, 0, 0, 0x80]))
    aud = vw.nal_unit(vw.NUT_AUD, bytes([0x50]))
    eos = vw.nal_header(vw.NUT_EOS)
    units.insert(1, (plan.source_ids[0], sei))
    units.insert(2, (plan.source_ids[0], vw.nal_header(vw.NUT_PREFIX_SEI, 0x15, 1) + sei[2:]))
    units.insert(3, (plan.source_ids[0], vw.nal_header(vw.NUT_PREFIX_SEI, 0x2A, 5) + sei[2:]))
    units.insert(4, (plan.source_ids[0], aud))
    units.append((plan.source_ids[1], eos))
    send(case, units)

    # Idle source and a PPS without its SPS
    case.nal(0, plan.sources[0].parameter_sets()[0])
    case.nal(7, plan.sources[1].parameter_sets()[1])
    send(case, plan.access_unit())

    # A passed EOS between slot 0's PH and slice, whose packet closes with an
    # empty beat long after its header bytes. The mover takes it before its
    # length is known, and then the slice, which has arrived whole.
    units = plan.access_unit(sizes=(40, 200))
    source = plan.source_ids[0]
    send(case, units[:1])
    case.beats.append(case_io.Beat(source, eos + bytes(14), 0x0003, 0))
    case.beats.append(case_io.Beat(source, bytes(16), 0, 1, case_io.MAX_IDLE))
    send(case, units[1:])

    # Readback of every register kind and table
    case.barrier()
    case.noop(idle=case_io.MAX_IDLE)
    for address in (0x0000, 0x0001, 0x0002, src_cfg_address(5), ses_address(2, 0), ses_address(2, 1)):
        case.read(address)
    # Only written entries are read, since the map is not cleared at power-up
    for index in (16, 17):
        case.command(4, index)
    for quarter in range(8):
        case.command(6, (2 << 5) | quarter)
    case.flush()

    # Zero runs of 17 to 49 bytes, each ended by a byte with bit 4 set, so
    # that some beat takes eight 0x03 and keeps a data byte in its last lane
    case.barrier()
    send(case, picture_with(plan, zero_runs))

    # Packets with 40 idle cycles before every beat after the first, so
    # that the engines parse each header while its NAL unit is still open
    for source, unit in plan.access_unit(sizes=(40, 200)):
        case.nal(source, unit, gap=40)

    # A PH of a source placed in slot 0 of session 7, which is disabled
    case.map_entry(7, 0, 1, 3)
    case.flush()
    other = sources.random_ph(case.rng, plan.features, False, 3, vw.NUT_TRAIL)
    case.nal(1, plan.sources[0].picture_header(other))

    # Source 6 takes an SPS whose second list 1 structure has 8 entries, and
    # a B slice that uses it, so the override flag rests on that count alone.
    long_lists = plan.sources[1]
    long_lists.sps["rpl1_same"] = 0
    long_lists.sps["rpl"] = [[[(1, 0)], [(2, 0)]], [[(1, 0)], [(delta, 0) for delta in range(1, 9)]]]
    send(case, plan.access_unit(irap=True, nal_type=vw.NUT_CRA))

    def b_slice(slot, header):
        if slot == 1:
            header.update(slice_type=0, rpl=[("sps", 1), ("sps", 1)], override=[0, 5])

    send(case, picture_with(plan, short_data, b_slice))

    # A PPS cut to its first 4 RBSP bytes, parsed by engine 0 with both
    # engines free, and source 0 placed in session 2 beyond its slot count
    case.barrier()
    case.nal(6, long_lists.parameter_sets()[-1][:6])
    case.map_entry(2, 5, 0, 7)
    case.flush()

    # A PPS that ends 7 bytes early, inside its parsed part, and a long SEI
    # of an idle source at once behind it. The engine must judge the PPS by
    # its exact length while the latest descriptor written is the SEI's start.
    case.barrier()
    case.nal(5, plan.sources[0].parameter_sets()[-1][:-7])
    sei = bytes([5, 255]) + bytes(case.rng.randrange(1, 256) for _ in range(3000))
    case.nal(7, vw.nal_unit(vw.NUT_PREFIX_SEI, sei))
    case.barrier()
    if more_traffic:
        more_traffic(case, plan)
    case.settle_then_read(sessions=[2], sources=range(8))


def case_malformed_three_engines(case):
    case_malformed(case, three_engine_traffic)


def three_engine_traffic(case, plan):
    # Idle sources 3 and 4 hold engines 0 and 1 with an SPS parse each, so
    # engine 2 takes source 5's SPS while its beats still arrive 40 cycles
    # apart, and source 1, which shares the low source bits, has nothing open
    case.barrier()
    for source in (3, 4):
        idle = sources.Source(case.rng, plan.features, sps_id=source)
        case.nal(source, idle.parameter_sets()[0])
    units = plan.access_unit(irap=True)
    case.nal(units[0][0], units[0][1], gap=40)
    send(case, units[1:])

    # Both pictures take every one of the 32 descriptor entries, with the PH,
    # 29 SEI and slice of source 6 ahead of slot 0's slice. The SEI of idle
    # source 3 behind the first picture waits for an entry, so the pool is
    # empty again when the first of the source 6 entries is freed.
    sei = vw.nal_unit(vw.NUT_PREFIX_SEI, bytes([5, 2, 0, 0, 0x80]))
    for behind in ([(3, sei)], []):
        units = plan.access_unit(sizes=(40, 200))
        case.barrier()
        send(case, units[:1])
        case.barrier()
        ahead = [units[2]] + [(plan.source_ids[1], sei)] * 29 + [units[3]]
        send(case, ahead + [units[1]] + behind)
    case.barrier()


def picture_with(plan, fill, edit=None):
    """A non-IRAP access unit whose slice data comes from fill."""
    rng = plan.case.rng
    ph = sources.random_ph(rng, plan.features, False, plan.poc, vw.NUT_TRAIL)
    plan.poc += 1
    units = []
    for slot, source in enumerate(plan.sources):
        units.append((plan.source_ids[slot], source.picture_header(ph)))
        header = sources.random_slice(rng, plan.features, ph, source.alf_count, plan.long_lists)
        if edit:
            edit(slot, header)
        units.append((plan.source_ids[slot], source.slice(header, ph, vw.NUT_TRAIL, fill(rng))))
    return units


def zero_runs(rng):
    data = bytearray()
    for length in range(17, 50):
        data += bytes(length) + bytes([0xF0, rng.randint(0x10, 0xFF)])
    data.append(0x80)
    return bytes(data)


def short_data(rng):
    return sources.slice_data(rng, rng.randint(4, 8))


def case_awaited(case):
    plan = SessionPlan(case, 0, [6, 7])
    standard_setup(case, [plan])
    send(case, plan.access_unit(irap=True))
    send(case, plan.access_unit())
    case.barrier()

    # Both engines parse an idle source's SPS while two more idle SPS and
    # then the awaited PH of source 6 queue. The PH must take the first
    # engine that frees, ahead of the older SPS.
    idle = [sources.Source(case.rng, plan.features, sps_id=source) for source in range(4)]
    for source in range(4):
        case.nal(source, idle[source].parameter_sets()[0])
    send(case, plan.access_unit())
    case.settle_then_read(sessions=[0], sources=range(8))


def case_held_write(case):
    plan = SessionPlan(case, 0, [0, 1])
    standard_setup(case, [plan], watchdog=20000)
    send(case, plan.access_unit(irap=True))
    case.barrier()

    # Source 1's PH waits for slot 1 when a write to session 5 arrives, and
    # slot 0's slice comes behind the write
    ph0, slice0, ph1, slice1 = plan.access_unit(sizes=(100, 100))
    send(case, [ph0, ph1])
    case.write(ses_address(5, 1), 16 | (32 << 9) | (24 << 18))
    case.flush(idle=case_io.MAX_IDLE)
    send(case, [slice0, slice1])
    case.barrier()
    case.noop(idle=case_io.MAX_IDLE)
    case.read(ses_address(5, 1))
    case.flush()
    case.settle_then_read(sessions=[0, 5], sources=range(2))


def case_held_write_session(case):
    plan = SessionPlan(case, 0, [0, 1])
    standard_setup(case, [plan], watchdog=20000)
    send(case, plan.access_unit(irap=True))
    case.barrier()

    # Templates without the VPS while the next IRAP picture's PH waits, so
    # that picture leaves with the new templates
    ph0, slice0, ph1, slice1 = plan.access_unit()
    irap = plan.access_unit(irap=True, nal_type=vw.NUT_CRA)
    ahead = [index for index, (source, unit) in enumerate(irap) if unit[1] >> 3 == vw.NUT_PH][0] + 1
    send(case, [ph0, ph1, slice0] + irap[:ahead])
    plan.vps = False
    plan.make_templates()
    case.templates(0, plan.template_units)
    case.flush(idle=case_io.MAX_IDLE)
    send(case, [slice1] + irap[ahead:])
    case.barrier()

    # A new subpicture ID for slot 1 while its source's PH waits, so that
    # the slice behind the write carries it
    ph0, slice0, ph1, slice1 = plan.access_unit()
    send(case, [ph0, ph1])
    plan.subpic_ids[1] = (plan.subpic_ids[1] + 1) % (1 << min(plan.id_len, 12))
    case.map_entry(0, 1, 1, plan.subpic_ids[1])
    case.flush(idle=case_io.MAX_IDLE)
    send(case, [slice0, slice1])
    case.barrier()

    # One slot instead of two while slot 1 is emitted and the next PH
    # waits, so that slot 1's slice ends the picture
    ph0, slice0, ph1, slice1 = plan.access_unit()
    following = plan.access_unit()
    send(case, [ph0, ph1, slice0, following[0]])
    case.write(ses_address(0, 0), 1 | (plan.pps_id << 4) | ((plan.id_len - 1) << 10))
    case.flush(idle=case_io.MAX_IDLE)
    send(case, [slice1] + following[1:])
    case.barrier()

    # Two slots again, then session 0 disabled while slot 1 is emitted and
    # the next IRAP picture's PH waits. The PH is discarded, and so is all
    # that follows until the session is enabled again.
    session_config = 1 | (1 << 1) | (plan.pps_id << 4) | ((plan.id_len - 1) << 10)
    case.write(ses_address(0, 0), session_config)
    case.flush()
    ph0, slice0, ph1, slice1 = plan.access_unit()
    irap = plan.access_unit(irap=True, nal_type=vw.NUT_CRA)
    ahead = [index for index, (source, unit) in enumerate(irap) if unit[1] >> 3 == vw.NUT_PH][0] + 1
    send(case, [ph0, ph1, slice0] + irap[:ahead])
    case.write(ses_address(0, 0), session_config & ~1)
    case.flush(idle=case_io.MAX_IDLE)
    send(case, [slice1] + irap[ahead:])
    case.barrier()
    plan.make_templates()
    plan.configure()
    case.flush()
    send(case, plan.access_unit(irap=True))
    send(case, plan.access_unit())
    case.settle_then_read(sessions=[0], sources=range(2))


def case_egress_reset(case):
    plan = SessionPlan(case, 0, [0, 1, 2], alf_counts=[1, 1, 2])
    standard_setup(case, [plan])
    send(case, plan.access_unit(irap=True, aps_probability=1.0))
    send(case, plan.access_unit(aps_probability=1.0))

    def slow(source, unit):
        case.nal(source, unit, gap=150)

    def restart():
        case.noop()
        plan.configure()
        for index in range(COUNTERS):
            case.write(COUNTER_BASE + index, 0)
        case.flush()
        case.barrier()
        send(case, plan.access_unit(irap=True, nal_type=vw.NUT_IDR_N_LP, aps_probability=1.0))
        send(case, plan.access_unit(aps_probability=1.0))

    # Window 1: slot 2's PH, ALF APS and slice arrive ahead of slot 1's
    # slice, which is moved while its beats still arrive. Slot 2's first
    # unit then waits in the mover behind it when the reset falls.
    case.barrier()
    case.reset(case_io.RESET_EGRESS | case_io.RESET_WINDOW)
    units = plan.access_unit(sizes=(150, 200), aps_probability=1.0)
    late = [index for index, (source, unit) in enumerate(units) if source == 1][-1]
    send(case, units[:late] + units[late + 1:])
    slow(*units[late])
    case.barrier()
    restart()

    # Window 2: the IRAP picture after it has its slot 0 PH ahead of the
    # slice of slot 2, which is moved while its beats still arrive. The
    # PH's template turn then waits for the mover when the reset falls.
    case.barrier()
    case.reset(case_io.RESET_EGRESS | case_io.RESET_WINDOW)
    units = plan.access_unit(sizes=(150, 200), aps_probability=1.0)
    irap = plan.access_unit(irap=True, nal_type=vw.NUT_CRA, aps_probability=1.0)
    ahead = [index for index, (source, unit) in enumerate(irap)
             if source == 0 and unit[1] >> 3 in (vw.NUT_SPS, vw.NUT_PPS, vw.NUT_PH)]
    send(case, units[:-1])
    send(case, [irap[index] for index in ahead])
    slow(*units[-1])
    send(case, [unit for index, unit in enumerate(irap) if index not in ahead])
    case.barrier()
    restart()
    case.settle_then_read(sessions=[0], sources=range(3))


def case_ph_trailing(case):
    # Slot 0's PHs carry bytes after their rbsp_trailing_bits: 34 in the IRAP
    # picture and the next, then 1, then 100 (beyond the parse window), then
    # 34 in packets with 40 idle cycles before every beat after the first, so
    # that the PH is moved while its NAL unit is still open. The tail follows
    # the stop bit's nonzero byte, so its emulation prevention is its own.
    plan = SessionPlan(case, 0, [0])
    standard_setup(case, [plan])
    for picture, (length, gap) in enumerate(((34, 0), (34, 0), (1, 0), (100, 0), (34, 40), (0, 0))):
        tail = ep_insert(sources.slice_data(case.rng, length)) if length else b""
        for source, unit in plan.access_unit(irap=picture == 0, sizes=(40, 200)):
            if unit[1] >> 3 == vw.NUT_PH:
                unit += tail
            case.nal(source, unit, gap=gap)
    case.settle_then_read(sessions=[0], sources=[0])


def case_ph_tmvp(case):
    # After the IRAP picture every PH overrides the partition constraints
    # and, but for one intra-only picture, allows inter slices and no intra
    # slices. The slices of these pictures are P slices whose
    # sh_collocated_ref_idx is present exactly when ctx_ph_tmvp is 1. In a
    # failing picture one slot's PH fails, and that slot's slice is coded for
    # the ctx_ph_tmvp that its source must keep.
    features = bounded_features(case.rng)
    features.update(tmvp=1, partition_override=1, output_flag_present=1)
    plan = SessionPlan(case, 0, [0, 1], features=features)
    standard_setup(case, [plan])
    send(case, plan.access_unit(irap=True))

    # ph_log2_diff_min_qt_min_cb_inter_slice of 65,535 has 16 leading zero
    # bits, and a PH cut before its ph_temporal_mvp_enabled_flag ends there.
    for failure, slot, tmvp in ((None, None, 1), ("limit", 0, 1), ("limit", 1, 1), ("cut", 0, 1),
                                ("cut", 1, 1), (None, None, 1), ("intra", None, 0), ("limit", 0, 0),
                                ("limit", 1, 0), (None, None, 0), (None, None, 1)):
        send(case, tmvp_picture(plan, failure, slot, tmvp))
    case.settle_then_read(sessions=[0], sources=range(2))


def tmvp_picture(plan, failure, failing_slot, tmvp):
    """A picture whose slices are coded for ctx_ph_tmvp equal to tmvp."""
    rng = plan.case.rng
    inter = 0 if failure == "intra" else 1
    for _ in range(1000):
        ph = sources.random_ph(rng, plan.features, False, plan.poc, vw.NUT_TRAIL)
        ph.update(inter=inter, intra=1 - inter, tmvp=tmvp)
        if ph["override"] is None:
            continue
        if failure != "cut" or tmvp_position(plan.sources[failing_slot], ph) % 8 == 0:
            break
    else:
        raise ValueError("no PH with its temporal MVP flag on a byte boundary")
    plan.poc += 1
    units = []
    for slot, source in enumerate(plan.sources):
        unit = source.picture_header(ph)
        if slot == failing_slot and failure == "limit":
            unit = source.picture_header(dict(ph, override=dict(ph["override"], inter=(65535, 0, 0, 0))))
        elif slot == failing_slot and failure == "cut":
            unit = unit[:2] + ep_insert(vw.write_ph(dict(ph, pps_id=source.pps["pps_id"]), source.sps,
                                                    source.pps)[:tmvp_position(source, ph) // 8])
        units.append((plan.source_ids[slot], unit))

        # The failing slot's slice is drawn until the other ctx_ph_tmvp value
        # makes it a header error, because a misparse that ends at the same
        # place copies the same bits.
        for _ in range(1000):
            header = sources.random_slice(rng, plan.features, ph, source.alf_count)
            if inter:
                header.update(slice_type=1, rpl=[("explicit", [(1, 0), (2, 0), (3, 0)]), ("explicit", [(1, 0)])],
                              override=[rng.randint(1, 2), 0], col_ref_idx=rng.randint(0, 1))
            rbsp = source.slice_rbsp(header, ph, vw.NUT_TRAIL, short_data(rng))
            if slot != failing_slot or misparsed(plan, slot, rbsp, 1 - tmvp):
                break
        else:
            raise ValueError("no slice that the other ctx_ph_tmvp misparses")
        units.append((plan.source_ids[slot], source.nal(vw.NUT_TRAIL, rbsp)))
    return units


def misparsed(plan, slot, rbsp, tmvp):
    """True when the slot's slice is a header error with ctx_ph_tmvp tmvp."""
    source = plan.sources[slot]
    ctx = engine.Context()
    for unit in source.parameter_sets():
        engine.parse_parameter_set(ep_remove(unit[2:]), ctx, unit[1] >> 3 == vw.NUT_SPS)
    ctx.ph_inter = 1
    ctx.ph_tmvp = tmvp
    config = engine.SliceConfig(plan.subpic_ids[slot], plan.id_len, base=plan.bases[slot],
                                count=plan.alf_counts[slot])
    return engine.parse_slice(rbsp, ctx, vw.NUT_TRAIL, config).status == engine.HEADER_ERROR


def tmvp_position(source, ph):
    """Bit position of ph_temporal_mvp_enabled_flag in the source's PH RBSP."""
    codes = []
    for flag in (0, 1):
        rbsp = vw.write_ph(dict(ph, pps_id=source.pps["pps_id"], tmvp=flag), source.sps, source.pps)
        codes.append("".join(format(byte, "08b") for byte in rbsp))
    return next(index for index, (zero, one) in enumerate(zip(*codes)) if zero != one)


def case_ph_mismatches(case):
    # Sessions of two, three and one slots, whose other slots mostly send PHs
    # that differ from slot 0's in ph_pic_order_cnt_lsb alone, so that each
    # counts a mismatch and the slot's slice is dropped as older. Some
    # sources skip whole pictures, which the watchdog or the source's next
    # picture abandons. Every NAL unit is followed by an AUD of each of
    # sources 6 and 7, placed in disabled session 7, whose discards (counter
    # 3) often fall in the cycle after another session's PH comparison.
    plans = [SessionPlan(case, 0, [0, 1]), SessionPlan(case, 1, [2, 3, 4]), SessionPlan(case, 2, [5])]
    standard_setup(case, plans, watchdog=3000)
    case.map_entry(7, 0, 6, 0)
    case.map_entry(7, 1, 7, 1)
    case.flush()
    aud = vw.nal_unit(vw.NUT_AUD, bytes([0x50]))
    for picture in range(16):
        streams = []
        for plan in plans:
            skip = set()
            if picture and case.rng.random() < 0.2:
                slot = case.rng.randrange(len(plan.source_ids))
                skip = {(slot, "ph"), (slot, "slice")}
            streams.append(plan.access_unit(irap=picture == 0, sizes=(8, 40), skip=skip,
                                            slot_ph=lambda slot, ph: other_poc(plan, slot, ph)))
        for unit in interleave(case.rng, streams):
            send(case, [unit, (6, aud), (7, aud)])
    case.settle_then_read(sessions=[0, 1, 2, 7], sources=range(8))


def other_poc(plan, slot, ph):
    """The PH of a slot other than 0, mostly with another POC LSB."""
    if slot == 0 or plan.case.rng.random() < 0.2:
        return ph
    return dict(ph, poc_lsb=(ph["poc_lsb"] + 7) % (1 << (plan.features["poc_lsb_minus4"] + 4)))


def case_long_nal(case):
    plan = SessionPlan(case, 3, [7])
    standard_setup(case, [plan], pass_types=0xFFFFFFFF)
    send(case, plan.access_unit(irap=True))

    # A prefix SEI one byte over the limit, a slice of 66,000 RBSP bytes
    # whose packet ends in the abort beat while its slot still ends, and an
    # SEI over the limit from idle source 2, which is dropped whole
    send(case, sized_picture(plan, 300, sei_bytes=65536))
    send(case, sized_picture(plan, 66000))
    case.nal(2, vw.nal_unit(vw.NUT_PREFIX_SEI, plain_bytes(case.rng, 66000)))
    send(case, plan.access_unit())
    case.settle_then_read(sessions=[3], sources=[2, 7])


def case_largest_nal(case):
    plan = SessionPlan(case, 3, [7])
    standard_setup(case, [plan], pass_types=0xFFFFFFFF)
    send(case, plan.access_unit(irap=True))

    # A prefix SEI and a slice of exactly 65,535 RBSP bytes
    send(case, sized_picture(plan, 65535, sei_bytes=65535))
    send(case, plan.access_unit())
    case.settle_then_read(sessions=[3], sources=[7])


def sized_picture(plan, slice_bytes, sei_bytes=0):
    """A picture of a one-slot session whose slice, and prefix SEI if any,
    hold exactly the given RBSP sizes."""
    rng = plan.case.rng
    source = plan.sources[0]
    ph = sources.random_ph(rng, plan.features, False, plan.poc, vw.NUT_TRAIL)
    plan.poc += 1
    units = [source.picture_header(ph)]
    if sei_bytes:
        units.append(vw.nal_unit(vw.NUT_PREFIX_SEI, plain_bytes(rng, sei_bytes)))
    header = sources.random_slice(rng, plan.features, ph, source.alf_count)
    size = len(source.slice_rbsp(header, ph, vw.NUT_TRAIL, b""))
    units.append(source.slice(header, ph, vw.NUT_TRAIL, sources.slice_data(rng, slice_bytes - size)))
    return [(plan.source_ids[0], unit) for unit in units]


def plain_bytes(rng, length):
    """Bytes without a zero, which need no emulation prevention."""
    return bytes(rng.randint(0x10, 0xFF) for _ in range(length))


CASES = {
    "workload": (case_workload, 11),
    "interleave": (case_interleave, 12),
    "layout_change": (case_layout_change, 13),
    "egress_stall": (case_egress_stall, 14),
    "missing": (case_missing, 15),
    "alf_aps": (case_alf_aps, 16),
    "big_slices": (case_big_slices, 17),
    "resets": (case_resets, 18),
    "malformed": (case_malformed, 19),
    "awaited": (case_awaited, 20),
    "egress_reset_cut": (case_egress_reset, 21),
    "malformed_three_engines": (case_malformed_three_engines, 19),
    "held_write": (case_held_write, 21),
    "held_write_session": (case_held_write_session, 22),
    "ph_trailing": (case_ph_trailing, 21),
    "ph_tmvp": (case_ph_tmvp, 22),
    "ph_mismatches": (case_ph_mismatches, 23),
    "long_nal": (case_long_nal, 21),
    "largest_nal": (case_largest_nal, 22),
}

# Cases written for the derivative, with its engine count in the ID register
ENGINES = {"malformed_three_engines": 3}


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    names = args.only or list(CASES)
    for name in names:
        function, seed = CASES[name]
        case = CaseBuilder(name, seed, ENGINES.get(name, 2))
        function(case)
        ingress, egress, model = case.write_files(args.out, "python3 model/make_cases.py")
        print("%-14s %6d ingress beats %6d egress beats" % (name, ingress, egress))
    return 0


if __name__ == "__main__":
    sys.exit(main())
