#!/usr/bin/env python3
# ============================================================================
# bsr_model.py
# Bit-exact reference model of Bilene-BSR
# ============================================================================

import argparse
import sys

import case_io
import engine
from bits import ep_insert, ep_remove

SOURCES = 8
SESSIONS = 8
SLOTS = 8
ENGINES = 2
ID_VALUE = 0x42535201
MAX_RBSP = 65535

# Counter indices (register 0x0300 + index)
C_TID = 0
C_CONFIG = 1
C_RESET_DISCARD = 2
C_SOURCE = 3
C_PH_DIFF = 4
C_OLDER = 5
C_ABANDON = 6
C_TYPE = 7
C_CONSTRAINT = 8
C_WAIT_IRAP = 9
C_HEADER = 10
C_SIZE = 11
C_EMITTED = 12
COUNTERS = 13

KIND_DROPPED = 0
KIND_PH0 = 1
KIND_PH = 2
KIND_APS = 3
KIND_SLICE = 4
KIND_PASS = 5
KIND_PH0_LOST = 6
KIND_SLICE_LOST = 7
LOST_KINDS = (KIND_PH0_LOST, KIND_SLICE_LOST)

SLICE_TYPES = (0, 1, 2, 3, 7, 8, 9, 10)
PASS_CLASS = (4, 5, 6, 11, 12, 13) + tuple(range(20, 32))

WAIT_IRAP = 0
WAIT_PH = 1
EMIT = 2


class ModelError(Exception):
    pass


def newer(count, reference):
    return 1 <= (count - reference) % 16 <= 7


def older(count, reference):
    difference = (count - reference) % 16
    return difference == 8 or difference >= 9


class Item:
    def __init__(self, source, session, slot, picture, kind, nal_header, header=b"", payload=b""):
        self.source = source
        self.session = session
        self.slot = slot
        self.picture = picture
        self.kind = kind
        self.nal_header = nal_header
        self.header = header
        self.payload = payload
        self.irap = 0
        self.signature = 0
        self.cut = False


class Session:
    def __init__(self):
        self.state = WAIT_IRAP
        self.picture = 0
        self.slot = 0
        self.held = []
        self.signature = 0
        self.mismatch = False


class Model:
    def __init__(self, engines=ENGINES):
        self.engines = engines
        self.map = [0] * 64
        self.templates = [bytearray(256) for _ in range(SESSIONS)]
        self.output = []
        self.window = None
        self.reset_core()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset_core(self):
        self.pass_types = 0
        self.watchdog = 0x10000
        self.src_cfg = [0] * SOURCES
        self.ses_cfg = [0] * SESSIONS
        self.ses_template = [0] * SESSIONS
        self.src_session = [0] * SOURCES
        self.src_slot = [0] * SOURCES
        self.src_has_slot = [0] * SOURCES
        self.src_count = [0] * SOURCES
        self.ses_count = [0] * SESSIONS
        self.counters = [0] * COUNTERS
        self.contexts = [engine.Context() for _ in range(SOURCES)]
        self.sessions = [Session() for _ in range(SESSIONS)]
        self.staging = [bytes(8)] * 3
        self.open_packet = None
        self.discard_to_last = True

    def reset_egress(self):
        for session in self.sessions:
            if session.held:
                raise ModelError("egress reset with held items")
            session.state = WAIT_IRAP

    # ------------------------------------------------------------------------
    # Output and counters
    # ------------------------------------------------------------------------

    def count(self, index):
        self.counters[index] = min(self.counters[index] + 1, 0xFFFFFFFF)

    def emit_nal(self, session, nal_header, body, cut=False):
        self.output.append(("packet", session, bytes(nal_header) + ep_insert(bytes(body)), 1 if cut else 0))
        if not cut:
            self.count(C_EMITTED)

    def emit_templates(self, index):
        sizes = self.ses_template[index]
        lengths = (sizes & 0x1FF, (sizes >> 9) & 0x1FF, (sizes >> 18) & 0x1FF)
        offset = 0
        store = self.templates[index]
        for length in lengths:
            if length:
                unit = bytes(store[offset:offset + length])
                self.emit_nal(index, unit[:2], unit[2:])
            offset += length

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def run(self, beats):
        for beat in beats:
            if beat.control is not None:
                self.control(beat)
                continue
            if self.discard_to_last:
                self.count(C_RESET_DISCARD)
                if beat.last:
                    self.discard_to_last = False
                continue
            if self.open_packet is None:
                self.open_packet = (beat.tid, bytearray())
            tid, data = self.open_packet
            if tid == 15:
                self.config_beat(beat)
            elif tid < 8:
                data.extend(beat.kept())
            if beat.last:
                self.open_packet = None
                if tid < 8:
                    self.nal_unit(tid, bytes(data))
                elif tid != 15:
                    self.count(C_TID)
        self.settle()

    def control(self, beat):
        """Barriers and reset points, with their markers for the egress file."""
        if beat.control == case_io.BARRIER:
            self.settle()
            if self.window is not None:
                self.output.append(("point", None, b"", 0))
                self.apply_reset(self.window)
                self.window = None
            self.output.append(("barrier", None, b"", 0))
            return
        mask = beat.data[0] & 7
        if self.window is not None:
            raise ModelError("reset point inside a reset window")
        if beat.control == case_io.RESET_NOW:
            if mask != case_io.RESET_CORE:
                raise ModelError("a reset now must be the core reset alone")
        elif mask & case_io.RESET_WINDOW:
            # The window's traffic belongs to the segment before the reset, and
            # its state is reset at the barrier that closes the window.
            self.window = mask & 3
            return
        elif self.open_packet is not None:
            raise ModelError("checked reset inside a packet")
        self.settle()
        self.output.append(("point", None, b"", 0))
        self.apply_reset(mask & 3)

    def apply_reset(self, mask):
        if mask & case_io.RESET_CORE:
            self.reset_core()
        elif mask & case_io.RESET_EGRESS:
            self.reset_egress()

    def source_active(self, source):
        return self.src_has_slot[source] and self.ses_cfg[self.src_session[source]] & 1

    def nal_unit(self, source, data):
        if len(data) < 2:
            self.count(C_SIZE)
            return
        nal_header = data[:2]
        nal_type = data[1] >> 3
        active = self.source_active(source)
        session = self.src_session[source]
        if nal_type == 19 and active:
            if self.src_slot[source] == 0:
                self.ses_count[session] = (self.ses_count[session] + 1) % 16
            self.src_count[source] = self.ses_count[session]
        picture = self.src_count[source]
        rbsp = ep_remove(data[2:])

        # A unit over the limit has left in part before its end arrives. Its
        # first MAX_RBSP bytes go through as a unit of their own, and its
        # packet, if any, ends in the abort beat.
        cut = len(rbsp) > MAX_RBSP
        if cut:
            self.count(C_SIZE)
            rbsp = rbsp[:MAX_RBSP]
        item = self.parse(source, nal_type, nal_header, rbsp, active, picture)
        if item is not None:
            item.cut = cut
            self.deliver(item)

    # ------------------------------------------------------------------------
    # Engine
    # ------------------------------------------------------------------------

    def parse(self, source, nal_type, nal_header, rbsp, active, picture):
        ctx = self.contexts[source]
        if nal_type in (15, 16):
            if engine.parse_parameter_set(rbsp, ctx, nal_type == 15) != engine.OK:
                self.count(C_CONSTRAINT)
            return None
        if not active:
            self.count(C_SOURCE)
            return None
        if nal_type in (14, 18):
            self.count(C_TYPE)
            return None
        session = self.src_session[source]
        slot = self.src_slot[source]
        if not ctx.ready():
            self.count(C_SOURCE)
            return self.lost(source, session, slot, picture, nal_type, nal_header)
        if nal_type in PASS_CLASS:
            if not (self.pass_types >> nal_type) & 1:
                self.count(C_TYPE)
                return None
            return Item(source, session, slot, picture, KIND_PASS, nal_header, b"", rbsp)
        config = self.src_cfg[source]
        base = config & 7
        id_count = (config >> 3) & 0xF
        if nal_type == 19:
            merged_pps = (self.ses_cfg[session] >> 4) & 0x3F
            result = engine.parse_ph(rbsp, ctx, merged_pps)
            kind = KIND_PH0 if slot == 0 else KIND_PH
        elif nal_type == 17:
            result = engine.parse_aps(rbsp, ctx, base, id_count)
            kind = KIND_APS
        else:
            entry = self.map[8 * session + slot]
            subpic_len = ((self.ses_cfg[session] >> 10) & 0xF) + 1
            slice_config = engine.SliceConfig((entry >> 8) & 0xFFFF, subpic_len,
                                              (entry >> 4) & 0xF, entry & 0xF, base, id_count)
            result = engine.parse_slice(rbsp, ctx, nal_type, slice_config)
            kind = KIND_SLICE
        if result.status == engine.TYPE_DROP:
            self.count(C_TYPE)
            return None
        if result.status == engine.VIOLATION:
            self.count(C_CONSTRAINT)
            return self.lost(source, session, slot, picture, nal_type, nal_header)
        if result.status == engine.HEADER_ERROR:
            self.count(C_HEADER)
            return self.lost(source, session, slot, picture, nal_type, nal_header)
        item = Item(source, session, slot, picture, kind, nal_header, result.header, rbsp[result.offset:])
        item.irap = result.irap
        item.signature = result.signature
        return item

    def lost(self, source, session, slot, picture, nal_type, nal_header):
        """A dropped slot 0 PH or slice still tells the sequencer its place."""
        if nal_type == 19 and slot == 0:
            return Item(source, session, slot, picture, KIND_PH0_LOST, nal_header)
        if nal_type in SLICE_TYPES:
            return Item(source, session, slot, picture, KIND_SLICE_LOST, nal_header)
        return None

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------

    def slot_count(self, index):
        return ((self.ses_cfg[index] >> 1) & 7) + 1

    def deliver(self, item):
        self.sessions[item.session].held.append(item)
        self.advance(item.session)

    def start_picture(self, index, item):
        session = self.sessions[index]
        if item.irap:
            self.emit_templates(index)
        self.emit_nal(index, item.nal_header, item.header + item.payload, item.cut)
        session.state = EMIT
        session.picture = item.picture
        session.slot = 0
        session.signature = item.signature
        session.mismatch = False

    def next_slot(self, index):
        """The slot stays at the last one while the session waits for a PH."""
        session = self.sessions[index]
        session.mismatch = False
        if session.slot >= self.slot_count(index) - 1:
            session.state = WAIT_PH
        else:
            session.slot += 1

    def decide(self, index, item):
        """Returns True when the item has been taken from the held list."""
        session = self.sessions[index]
        lost = item.kind in LOST_KINDS
        if not self.ses_cfg[index] & 1:
            if not lost:
                self.count(C_WAIT_IRAP)
            return True
        if session.state == WAIT_IRAP:
            if item.kind in (KIND_PH0, KIND_PH0_LOST) and newer(item.picture, session.picture):
                if item.kind == KIND_PH0 and item.irap:
                    self.start_picture(index, item)
                    return True
                session.picture = item.picture
            elif newer(item.picture, session.picture):
                return False
            if not lost:
                self.count(C_WAIT_IRAP)
            return True
        if session.state == WAIT_PH:
            if item.kind in (KIND_PH0, KIND_PH0_LOST) and newer(item.picture, session.picture):
                if item.kind == KIND_PH0:
                    self.start_picture(index, item)
                else:
                    session.picture = item.picture
                return True
            if newer(item.picture, session.picture):
                return False
            if not lost:
                self.count(C_OLDER)
            return True
        if item.slot == session.slot:
            if item.picture == session.picture:
                if item.kind == KIND_SLICE_LOST:
                    self.next_slot(index)
                elif item.kind == KIND_PH:
                    if item.signature != session.signature:
                        self.count(C_PH_DIFF)
                        session.mismatch = True
                elif session.mismatch:
                    self.count(C_OLDER)
                    if item.kind == KIND_SLICE:
                        self.next_slot(index)
                else:
                    self.emit_nal(index, item.nal_header, item.header + item.payload, item.cut)
                    if item.kind == KIND_SLICE:
                        self.next_slot(index)
                return True
            if newer(item.picture, session.picture):
                self.count(C_ABANDON)
                self.next_slot(index)
                return False
            if not lost:
                self.count(C_OLDER)
            return True
        if older(item.picture, session.picture) or (item.picture == session.picture and item.slot < session.slot):
            if not lost:
                self.count(C_OLDER)
            return True
        return False

    def advance(self, index):
        session = self.sessions[index]
        progress = True
        while progress:
            progress = False
            for item in list(session.held):
                state = (session.state, session.slot, session.picture)
                taken = self.decide(index, item)
                if taken:
                    session.held.remove(item)
                if taken or state != (session.state, session.slot, session.picture):
                    progress = True
                    break

    def settle(self):
        """Fires watchdogs until no session holds an item behind a missing one."""
        for index, session in enumerate(self.sessions):
            while session.held and session.state == EMIT:
                self.count(C_ABANDON)
                self.next_slot(index)
                self.advance(index)

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def config_beat(self, beat):
        if beat.keep != 0xFFFF:
            self.count(C_CONFIG)
            return
        word = int.from_bytes(beat.data, "little")
        opcode = word & 0xF
        tag = (word >> 8) & 0xFF
        address = (word >> 16) & 0xFFFF
        data = word >> 64
        if (word >> 4) & 0xF or (word >> 32) & 0xFFFFFFFF or opcode > 6:
            self.count(C_CONFIG)
            return
        if opcode == 0:
            return
        if opcode == 1:
            self.register_write(address, data)
        elif opcode == 2:
            value = self.register_read(address)
            self.respond(opcode, tag, address, value)
        elif opcode == 3:
            if address >= 64:
                self.count(C_CONFIG)
                return
            self.map_write(address, data & 0xFFFFFFF)
            self.held_write_made()
        elif opcode == 4:
            value = self.map[address] if address < 64 else None
            self.respond(opcode, tag, address, value)
        elif opcode == 5:
            if address >= 256:
                self.count(C_CONFIG)
                return
            self.template_write(address, data)
            self.held_write_made()
        elif opcode == 6:
            value = None
            if address < 256:
                start = (address >> 2) * 32 + (address & 3) * 8
                store = self.templates[address >> 5]
                value = int.from_bytes(bytes(store[start % 256:start % 256 + 8]), "little")
            self.respond(opcode, tag, address, value)

    def held_write_made(self):
        """Items waiting for their slot stay, and are decided again under the write."""
        for index in range(SESSIONS):
            self.advance(index)

    def respond(self, opcode, tag, address, value):
        status = 0 if value is not None else 1
        if value is None:
            self.count(C_CONFIG)
        word = opcode | (status << 4) | (tag << 8) | (address << 16) | ((value or 0) << 64)
        self.output.append(("packet", 15, word.to_bytes(16, "little"), 0))

    def register_kind(self, address):
        if address <= 2:
            return "global", address
        if 0x0100 <= address < 0x0108:
            return "src_cfg", address - 0x0100
        if 0x0180 <= address < 0x0188:
            return "src_status", address - 0x0180
        if 0x0200 <= address < 0x0280 and (address & 0xF) <= 2:
            return ("ses_cfg", "ses_template", "ses_status")[address & 0xF], (address - 0x0200) >> 4
        if 0x0300 <= address < 0x0300 + COUNTERS:
            return "counter", address - 0x0300
        return None, None

    def register_write(self, address, data):
        kind, index = self.register_kind(address)
        if kind is None:
            self.count(C_CONFIG)
        elif kind == "global":
            if index == 1:
                self.pass_types = data & 0xFFFFFFFF
            elif index == 2:
                self.watchdog = data & 0xFFFFF
        elif kind == "src_cfg":
            self.src_cfg[index] = data & 0x7F
            self.held_write_made()
        elif kind == "ses_cfg":
            self.ses_cfg[index] = data & 0x3FFF
            if not data & 1:
                self.sessions[index].state = WAIT_IRAP
            self.held_write_made()
        elif kind == "ses_template":
            self.ses_template[index] = data & 0x7FFFFFF
            self.held_write_made()
        elif kind == "counter":
            self.counters[index] = 0

    def register_read(self, address):
        kind, index = self.register_kind(address)
        if kind is None:
            return None
        if kind == "global":
            return (ID_VALUE | (self.engines << 32), self.pass_types, self.watchdog)[index]
        if kind == "src_cfg":
            return self.src_cfg[index]
        if kind == "src_status":
            return (self.contexts[index].error | (self.src_session[index] << 4) | (self.src_slot[index] << 8)
                    | (self.src_has_slot[index] << 12) | (self.src_count[index] << 16))
        if kind == "ses_cfg":
            return self.ses_cfg[index]
        if kind == "ses_template":
            return self.ses_template[index]
        if kind == "ses_status":
            session = self.sessions[index]
            return session.picture | (session.slot << 4) | ((1 if session.state == WAIT_IRAP else 0) << 8)
        return self.counters[index]

    def map_write(self, address, entry):
        """The source whose own entry is overwritten goes idle, whatever source the entry names."""
        session, slot = address >> 3, address & 7
        for source in range(SOURCES):
            if self.src_has_slot[source] and (self.src_session[source], self.src_slot[source]) == (session, slot):
                self.src_has_slot[source] = 0

        if (entry >> 27) & 1:
            source = (entry >> 24) & 7
            self.src_session[source] = session
            self.src_slot[source] = slot
            self.src_has_slot[source] = 1
        self.map[address] = entry

    def template_write(self, address, data):
        quarter = address & 3
        payload = (data & ((1 << 64) - 1)).to_bytes(8, "little")
        if quarter < 3:
            self.staging[quarter] = payload
            return
        line = b"".join(self.staging) + payload
        session, index = address >> 5, (address >> 2) & 7
        self.templates[session][32 * index:32 * index + 32] = line

    # ------------------------------------------------------------------------
    # Egress beats
    # ------------------------------------------------------------------------

    def egress_records(self):
        """The last beat of a cut packet is replaced by the abort beat."""
        records = []
        for kind, tid, data, cut in self.output:
            if kind != "packet":
                records.append((kind, None))
                continue
            beats = case_io.packet_beats(tid, data)
            if cut:
                beats[-1] = case_io.Beat(tid, bytes(16), 0, 1, user=1)
            records.extend(("beat", beat) for beat in beats)
        return records


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bilene-BSR reference model")
    parser.add_argument("ingress")
    parser.add_argument("egress")
    parser.add_argument("--engines", type=int, default=ENGINES)
    args = parser.parse_args(argv)
    model = Model(args.engines)
    model.run(case_io.read_ingress(args.ingress))
    with open(args.egress, "w") as handle:
        handle.write("// Generated by model/bsr_model.py from %s\n" % args.ingress)
        handle.write("\n".join(case_io.format_egress(model.egress_records())) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
