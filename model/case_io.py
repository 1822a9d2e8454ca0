# ============================================================================
# case_io.py
# Ingress and egress case files, beats and control words
# ============================================================================

END = 0xFF
BARRIER = 0xFE
RESET_CHECKED = 0xFD
RESET_NOW = 0xFC

MAX_IDLE = 0xFB

RESET_CORE = 1
RESET_EGRESS = 2
RESET_WINDOW = 4


class Beat:
    def __init__(self, tid, data, keep, last, idle=0, user=0, control=None):
        self.tid = tid
        self.data = bytes(data)
        self.keep = keep
        self.last = last
        self.idle = idle
        self.user = user
        self.control = control

    def kept(self):
        return bytes(self.data[lane] for lane in range(16) if (self.keep >> lane) & 1)


def packet_beats(tid, payload, idle=0, gap=0):
    """Full beats, the last one in the low lanes; idle before the first beat."""
    beats = []
    for start in range(0, max(len(payload), 1), 16):
        chunk = payload[start:start + 16]
        keep = (1 << len(chunk)) - 1
        data = chunk + bytes(16 - len(chunk))
        last = start + 16 >= len(payload)
        beats.append(Beat(tid, data, keep, 1 if last else 0, idle if start == 0 else gap))
    return beats


def control_beat(kind, value=0, idle=0):
    data = bytes([value & 0xFF]) + bytes(15)
    return Beat(0, data, 0, 0, idle, control=kind)


def _word(top, flags, tid, keep, data):
    value = int.from_bytes(data, "little")
    return "%02X%01X%01X%04X%032X" % (top, flags, tid, keep, value)


def format_ingress(beats):
    lines = []
    for beat in beats:
        if beat.control is not None:
            lines.append(_word(beat.control, 0, 0, 0, beat.data))
        else:
            lines.append(_word(min(beat.idle, MAX_IDLE), beat.last, beat.tid, beat.keep, beat.data))
    lines.append(_word(END, 0, 0, 0, bytes(16)))
    return lines


def parse_word(line):
    line = line.strip()
    top = int(line[0:2], 16)
    flags = int(line[2], 16)
    tid = int(line[3], 16)
    keep = int(line[4:8], 16)
    data = int(line[8:40], 16).to_bytes(16, "little")
    return top, flags, tid, keep, data


def read_ingress(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("//"):
                continue
            top, flags, tid, keep, data = parse_word(line)
            if top == END:
                break
            if top in (BARRIER, RESET_CHECKED, RESET_NOW):
                beats.append(Beat(0, data, 0, 0, control=top))
            else:
                beats.append(Beat(tid, data, keep, flags & 1, top))
    return beats


def format_egress(records):
    """records: ("beat", Beat), ("barrier", None) or ("point", None)."""
    lines = []
    for kind, beat in records:
        if kind == "barrier":
            lines.append(_word(BARRIER, 0, 0, 0, bytes(16)))
        elif kind == "point":
            lines.append(_word(RESET_CHECKED, 0, 0, 0, bytes(16)))
        else:
            flags = (beat.user << 1) | beat.last
            lines.append(_word(0, flags, beat.tid, beat.keep, beat.data))
    lines.append(_word(END, 0, 0, 0, bytes(16)))
    return lines


def read_egress(path):
    records = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("//"):
                continue
            top, flags, tid, keep, data = parse_word(line)
            if top == END:
                break
            if top == BARRIER:
                records.append(("barrier", None))
            elif top == RESET_CHECKED:
                records.append(("point", None))
            else:
                records.append(("beat", Beat(tid, data, keep, flags & 1, user=(flags >> 1) & 1)))
    return records
