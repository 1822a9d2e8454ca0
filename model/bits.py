# ============================================================================
# bits.py
# Bit reader, bit writer and emulation prevention
# ============================================================================

CRC_POLY = 0x04C11DB7


class LimitError(Exception):
    pass


class EndError(Exception):
    pass


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, length, code):
        for position in range(length - 1, -1, -1):
            self.bits.append((code >> position) & 1)

    def u(self, length, value):
        if length == 0:
            return
        if value < 0 or value >= (1 << length):
            raise ValueError("value %d does not fit u(%d)" % (value, length))
        self.put(length, value)

    def flag(self, value):
        self.u(1, 1 if value else 0)

    def ue(self, value):
        length, code = ue_code(value)
        self.put(length, code)

    def se(self, value):
        self.ue(se_to_code_num(value))

    def byte_aligned(self):
        return len(self.bits) % 8 == 0

    def trailing_bits(self):
        self.put(1, 1)
        while not self.byte_aligned():
            self.put(1, 0)

    def bit_length(self):
        return len(self.bits)

    def data(self):
        if not self.byte_aligned():
            raise ValueError("writer is not byte-aligned")
        out = bytearray()
        for start in range(0, len(self.bits), 8):
            byte = 0
            for bit in self.bits[start:start + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


class BitReader:
    """Reads an RBSP; limit is the parse window in bytes."""

    def __init__(self, data, limit=None):
        self.data = data
        self.position = 0
        self.limit_bits = None if limit is None else 8 * limit

    def _bit(self):
        if self.limit_bits is not None and self.position >= self.limit_bits:
            raise LimitError("parse window exceeded")
        if self.position >= 8 * len(self.data):
            raise EndError("RBSP ended")
        byte = self.data[self.position >> 3]
        bit = (byte >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read(self, length):
        code = 0
        for _ in range(length):
            code = (code << 1) | self._bit()
        return code

    def ue_code(self):
        """Returns (length, code, codeNum) of one Exp-Golomb code."""
        zeros = 0
        while self._bit() == 0:
            zeros += 1
            if zeros > 15:
                raise LimitError("Exp-Golomb code over 31 bits")
        info = self.read(zeros)
        code = (1 << zeros) | info
        return 2 * zeros + 1, code, code - 1

    def byte_aligned(self):
        return self.position % 8 == 0


def ue_code(value):
    code = value + 1
    length = 2 * code.bit_length() - 1
    return length, code


def se_to_code_num(value):
    return 2 * value - 1 if value > 0 else -2 * value


def code_num_to_se(code_num):
    return (code_num + 1) // 2 if code_num & 1 else -(code_num // 2)


def ceil_log2(value):
    return (value - 1).bit_length() if value > 1 else 0


def ep_insert(rbsp):
    """Emulation prevention over an RBSP, with the final 0x03 after a 0x00."""
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if rbsp and rbsp[-1] == 0:
        out.append(3)
    return bytes(out)


def ep_remove(payload):
    out = bytearray()
    zeros = 0
    for byte in payload:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def crc_word(state, word):
    state ^= word
    for _ in range(32):
        top = state >> 31
        state = (state << 1) & 0xFFFFFFFF
        if top:
            state ^= CRC_POLY
    return state
