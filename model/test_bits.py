# ============================================================================
# test_bits.py
# Tests of Exp-Golomb codes, emulation prevention and signature
# ============================================================================

import random
import unittest

from bits import BitReader, BitWriter, LimitError, crc_word, ep_insert, ep_remove


class ExpGolombTest(unittest.TestCase):
    def test_round_trip(self):
        values = list(range(40)) + [255, 4095, 32000]
        writer = BitWriter()
        for value in values:
            writer.ue(value)
            writer.se(value - 20)
        writer.trailing_bits()
        reader = BitReader(writer.data())
        for value in values:
            self.assertEqual(reader.ue_code()[2], value)
            code_num = reader.ue_code()[2]
            self.assertEqual((code_num + 1) // 2 if code_num & 1 else -(code_num // 2), value - 20)

    def test_longest_code(self):
        writer = BitWriter()
        writer.ue(65535)
        writer.trailing_bits()
        with self.assertRaises(LimitError):
            BitReader(writer.data()).ue_code()

    def test_window(self):
        reader = BitReader(bytes(8), limit=2)
        reader.read(16)
        with self.assertRaises(LimitError):
            reader.read(1)


class EmulationPreventionTest(unittest.TestCase):
    def test_known_patterns(self):
        self.assertEqual(ep_insert(bytes([0, 0, 1])), bytes([0, 0, 3, 1]))
        self.assertEqual(ep_insert(bytes([0, 0, 0, 0])), bytes([0, 0, 3, 0, 0, 3]))
        self.assertEqual(ep_insert(bytes([0, 0, 4])), bytes([0, 0, 4]))
        self.assertEqual(ep_insert(bytes([5, 0])), bytes([5, 0, 3]))
        self.assertEqual(ep_remove(bytes([0, 0, 3, 0, 0, 3])), bytes([0, 0, 0, 0]))

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(500):
            data = bytes(rng.choice((0, 0, 0, 1, 2, 3, 255)) for _ in range(rng.randint(1, 60)))
            trailing = len(data) - len(data.rstrip(b"\x00"))
            if trailing % 2 == 0:
                # An RBSP ends in cabac_zero_words, so its zero tail is even.
                self.assertEqual(ep_remove(ep_insert(data)), data)
            coded = ep_insert(data)
            for index in range(len(coded) - 2):
                self.assertFalse(coded[index] == 0 and coded[index + 1] == 0 and coded[index + 2] <= 2)


class SignatureTest(unittest.TestCase):
    def test_chapter_example(self):
        state = 0xFFFFFFFF
        for word in (3, 2, 2, 2, 0x15):
            state = crc_word(state, word)
        self.assertEqual(state, 0x8AD4802F)


if __name__ == "__main__":
    unittest.main()
