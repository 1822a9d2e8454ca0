# ============================================================================
# test_model.py
# End-to-end tests of the block model
# ============================================================================

import os
import random
import tempfile
import unittest

import bsr_model
import make_cases
import sources
import vvc_writer as vw
from bits import ep_insert, ep_remove

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def packets(model, tid):
    return [data for kind, session, data, _ in model.output if kind == "packet" and session == tid]


class Session:
    """Two sources merged into session 3 with known parameters."""

    def __init__(self, seed=5):
        self.case = make_cases.CaseBuilder("test", seed)
        rng = self.case.rng
        self.features = sources.minimal_features()
        self.features.update(alf=1, ccalf=1, chroma_format=1)
        self.plan = make_cases.SessionPlan(self.case, 3, [6, 2], features=self.features, id_len=9,
                                           alf_counts=[2, 3], address_bits=1)
        self.expected = []
        self.expected.extend(self.templates())

    def templates(self):
        return [unit[:2] + ep_insert(unit[2:]) for unit in self.plan.template_units]

    def picture(self, irap, skip=(), signature_break=False):
        rng = self.case.rng
        plan = self.plan
        nal_type = vw.NUT_CRA if irap else vw.NUT_TRAIL
        ph = sources.random_ph(rng, self.features, irap, plan.poc, nal_type)
        plan.poc += 1
        out = []
        if irap and plan.poc > 1:
            self.expected.extend(self.templates())
        for slot, source in enumerate(plan.sources):
            number = plan.source_ids[slot]
            if irap:
                for unit in source.parameter_sets():
                    out.append((number, unit))
            header = ph
            if signature_break and slot == 1:
                header = dict(ph, poc_lsb=(ph["poc_lsb"] + 1) % 256)
            if (slot, "ph") not in skip:
                out.append((number, source.picture_header(header)))
            if slot == 0:
                rbsp = vw.write_ph(dict(ph, pps_id=plan.pps_id), source.sps, source.pps)
                self.expected.append(vw.nal_header(vw.NUT_PH) + ep_insert(rbsp))
            aps_id = rng.randrange(source.alf_count)
            aps = source.alf_aps(aps_id)
            out.append((number, aps))
            sh = sources.random_slice(rng, self.features, ph, source.alf_count)
            data = sources.slice_data(rng, rng.randint(20, 300), rng.randint(0, 1))
            if (slot, "slice") not in skip:
                out.append((number, source.slice(sh, ph, nal_type, data)))
            if signature_break and slot == 1:
                continue
            rbsp = ep_remove(aps[2:])
            self.expected.append(aps[:2] + ep_insert(bytes([plan.bases[slot] + aps_id]) + rbsp[1:]))
            if (slot, "slice") in skip:
                continue
            merged = vw.write_slice_header(dict(sources.remap_alf(sh, plan.bases[slot]), subpic_id=plan.subpic_ids[slot]),
                                           source.sps, source.pps, ph, nal_type, subpic_len=9,
                                           slice_address=(slot % 2, 1))
            self.expected.append(vw.nal_header(nal_type) + ep_insert(merged + data))
        return out

    def run(self, units):
        make_cases.standard_setup(self.case, [self.plan])
        make_cases.send(self.case, units)
        model = bsr_model.Model()
        model.run(self.case.beats)
        return model


class SessionTest(unittest.TestCase):
    def test_emitted_stream(self):
        session = Session()
        units = session.picture(True) + session.picture(False) + session.picture(False)
        model = session.run(units)
        self.assertEqual(packets(model, 3), session.expected)
        self.assertEqual(model.counters[bsr_model.C_EMITTED], len(session.expected))
        self.assertEqual(model.counters[bsr_model.C_RESET_DISCARD], 1)

    def test_other_session_interleaved(self):
        first = Session(8)
        second = make_cases.SessionPlan(first.case, 5, [1, 4])
        units = first.picture(True) + first.picture(False)
        other = second.access_unit(irap=True) + second.access_unit()
        make_cases.standard_setup(first.case, [first.plan, second])
        make_cases.send(first.case, make_cases.interleave(first.case.rng, [units, other]))
        model = bsr_model.Model()
        model.run(first.case.beats)
        self.assertEqual(packets(model, 3), first.expected)
        self.assertEqual(len(packets(model, 5)), len(second.template_units) + 2 * 3)

    def test_missing_slice_and_signature(self):
        session = Session(9)
        units = session.picture(True) + session.picture(False, skip={(1, "slice")})
        units += session.picture(False, signature_break=True) + session.picture(False)
        model = session.run(units)
        self.assertEqual(packets(model, 3), session.expected)
        self.assertEqual(model.counters[bsr_model.C_ABANDON], 1)
        self.assertEqual(model.counters[bsr_model.C_PH_DIFF], 1)
        self.assertEqual(model.counters[bsr_model.C_OLDER], 2)

    def test_lost_slot0_header(self):
        session = Session(10)
        units = session.picture(True)
        kept = list(session.expected)
        units += session.picture(False, skip={(0, "ph")})
        session.expected = kept
        units += session.picture(False)
        model = session.run(units)
        self.assertEqual(packets(model, 3), session.expected)
        self.assertEqual(model.counters[bsr_model.C_OLDER], 4)


class ConfigurationTest(unittest.TestCase):
    def test_responses(self):
        case = make_cases.CaseBuilder("config", 1)
        case.noop()
        case.write(0x0001, 0x12345678)
        case.map_entry(2, 1, 5, 0x0ABC, 3, 2)
        case.read(0x0000)
        case.read(0x0001)
        case.read(0x0185)
        case.command(4, 17)
        case.read(0x0999)
        case.flush()
        model = bsr_model.Model()
        model.run(case.beats)
        words = [int.from_bytes(data, "little") for data in packets(model, 15)]
        self.assertEqual(words[0] >> 64, (bsr_model.ENGINES << 32) | 0x42535201)
        self.assertEqual(words[1] >> 64, 0x12345678)
        self.assertEqual(words[2] >> 64, (2 << 4) | (1 << 8) | (1 << 12))
        self.assertEqual(words[3] >> 64, (1 << 27) | (5 << 24) | (0x0ABC << 8) | (3 << 4) | 2)
        self.assertEqual((words[4] >> 4) & 0xF, 1)
        self.assertEqual([(word >> 8) & 0xFF for word in words], [3, 4, 5, 6, 7])


class MapOwnershipTest(unittest.TestCase):
    """Map writes over a source's own entry, read back through SRC_STATUS."""

    def statuses(self, model):
        fields = []
        for data in packets(model, 15):
            word = int.from_bytes(data, "little")
            if (word & 0xF, (word >> 16) & 0xFFF8) != (2, 0x0180):
                continue
            value = word >> 64
            fields.append({"source": (word >> 16) & 7, "placed": (value >> 12) & 1,
                           "session": (value >> 4) & 7, "slot": (value >> 8) & 7,
                           "error": value & 1, "picture": (value >> 16) & 0xF})
        return fields

    def test_invalid_write_idles_owner(self):
        case = make_cases.CaseBuilder("map", 6)
        case.noop()
        case.map_entry(2, 1, 5, 0x11)
        case.map_entry(3, 0, 6, 0x22)
        case.map_entry(2, 1, 6, 0, valid=0)
        case.read(make_cases.src_status_address(5))
        case.read(make_cases.src_status_address(6))
        case.flush()
        model = bsr_model.Model()
        model.run(case.beats)
        owner, named = self.statuses(model)
        self.assertEqual((owner["placed"], owner["session"], owner["slot"]), (0, 2, 1))
        self.assertEqual((named["placed"], named["session"], named["slot"]), (1, 3, 0))

    def test_valid_write_takes_slot(self):
        case = make_cases.CaseBuilder("map", 7)
        plan = make_cases.SessionPlan(case, 0, [0, 1])
        make_cases.standard_setup(case, [plan])
        make_cases.send(case, plan.access_unit(irap=True))
        case.map_entry(0, 1, 4, plan.subpic_ids[1])
        case.read(make_cases.src_status_address(1))
        case.read(make_cases.src_status_address(4))
        case.flush()
        make_cases.send(case, plan.access_unit())
        model = bsr_model.Model()
        model.run(case.beats)
        owner, named = self.statuses(model)
        self.assertEqual((owner["placed"], owner["session"], owner["slot"]), (0, 0, 1))
        self.assertEqual((named["placed"], named["session"], named["slot"]), (1, 0, 1))

        # Source 1's PH and slice are dropped, and slot 1 waits for source 4
        self.assertEqual(model.counters[bsr_model.C_SOURCE], 2)
        self.assertEqual(len(packets(model, 0)), len(plan.template_units) + 5)
        self.assertEqual((model.sessions[0].state, model.sessions[0].slot), (bsr_model.EMIT, 1))

    def test_source_moves(self):
        case = make_cases.CaseBuilder("map", 8)
        plan = make_cases.SessionPlan(case, 0, [0, 1])
        make_cases.standard_setup(case, [plan])
        make_cases.send(case, plan.access_unit(irap=True) + plan.access_unit())
        case.read(make_cases.src_status_address(1))
        case.map_entry(2, 0, 1, 0x33)
        case.read(make_cases.src_status_address(1))
        case.map_entry(0, 1, 1, 0, valid=0)
        case.read(make_cases.src_status_address(1))
        case.map_entry(2, 0, 0, 0, valid=0)
        case.read(make_cases.src_status_address(1))
        case.read(make_cases.src_status_address(0))
        case.flush()
        model = bsr_model.Model()
        model.run(case.beats)
        before, moved, old_entry, removed, other = self.statuses(model)
        self.assertEqual((before["placed"], before["session"], before["slot"], before["picture"]), (1, 0, 1, 2))
        self.assertEqual((moved["placed"], moved["session"], moved["slot"]), (1, 2, 0))

        # The entry that the source left is no longer its own
        self.assertEqual((old_entry["placed"], old_entry["session"], old_entry["slot"]), (1, 2, 0))
        self.assertEqual((removed["placed"], removed["session"], removed["slot"]), (0, 2, 0))
        self.assertEqual((other["placed"], other["session"], other["slot"]), (1, 0, 0))

        # Picture count and error state stay with the source
        for status in (moved, old_entry, removed):
            self.assertEqual((status["error"], status["picture"]), (before["error"], before["picture"]))


class HeldWriteTest(unittest.TestCase):
    """Writes made while an item waits for its slot behind them."""

    def build(self, write):
        case = make_cases.CaseBuilder("held", 3)
        plan = make_cases.SessionPlan(case, 0, [0, 1])
        make_cases.standard_setup(case, [plan])
        make_cases.send(case, plan.access_unit(irap=True))
        ph0, slice0, ph1, slice1 = plan.access_unit()
        make_cases.send(case, [ph0, ph1])
        write(case, plan)
        case.flush()
        make_cases.send(case, [slice0, slice1])
        model = bsr_model.Model()
        model.run(case.beats)
        return model, plan

    def test_other_session(self):
        model, plan = self.build(lambda case, plan: case.write(make_cases.ses_address(5, 1), 16))
        self.assertEqual(len(packets(model, 0)), len(plan.template_units) + 6)
        self.assertEqual(model.counters[bsr_model.C_ABANDON], 0)
        self.assertEqual(model.ses_template[5], 16)

    def test_disabled_session(self):
        def disable(case, plan):
            case.write(make_cases.ses_address(0, 0), (1 << 1) | (plan.pps_id << 4) | ((plan.id_len - 1) << 10))

        model, plan = self.build(disable)
        self.assertEqual(len(packets(model, 0)), len(plan.template_units) + 4)
        self.assertEqual(model.counters[bsr_model.C_WAIT_IRAP], 1)
        self.assertEqual(model.counters[bsr_model.C_SOURCE], 2)


class ResetTest(unittest.TestCase):
    def build(self, mask, now=False):
        session = Session(12)
        make_cases.standard_setup(session.case, [session.plan])
        make_cases.send(session.case, session.picture(True))
        if mask & 4:
            session.case.reset(mask)
            make_cases.send(session.case, session.picture(False))
            session.case.barrier()
        else:
            session.case.reset(mask, now)
        session.case.noop()
        model = bsr_model.Model()
        model.run(session.case.beats)
        return model, session

    def markers(self, model):
        return [kind for kind, _, _, _ in model.output if kind != "packet"]

    def test_window_core_reset(self):
        model, session = self.build(1 | 4)
        self.assertEqual(self.markers(model), ["barrier", "point", "barrier"])
        self.assertEqual(packets(model, 3), session.expected)
        self.assertEqual(model.ses_cfg[3], 0)
        self.assertEqual(model.counters[bsr_model.C_RESET_DISCARD], 1)

    def test_window_egress_reset(self):
        model, session = self.build(2 | 4)
        self.assertEqual(model.sessions[3].state, bsr_model.WAIT_IRAP)
        self.assertEqual(model.ses_cfg[3] & 1, 1)

    def test_reset_now_needs_core_alone(self):
        with self.assertRaises(bsr_model.ModelError):
            self.build(3, now=True)


class SizeLimitTest(unittest.TestCase):
    def run_sei(self, rbsp_bytes):
        case = make_cases.CaseBuilder("size", 4)
        plan = make_cases.SessionPlan(case, 3, [7])
        make_cases.standard_setup(case, [plan], pass_types=1 << vw.NUT_PREFIX_SEI)
        units = plan.access_unit(irap=True)
        sei = vw.nal_unit(vw.NUT_PREFIX_SEI, make_cases.plain_bytes(case.rng, rbsp_bytes))
        make_cases.send(case, units[:-1] + [(7, sei)] + units[-1:])
        model = bsr_model.Model()
        model.run(case.beats)
        beats = [beat for kind, beat in model.egress_records() if kind == "beat" and beat.tid == 3]
        return sei, model, beats

    def test_largest_unit_whole(self):
        sei, model, beats = self.run_sei(65535)
        self.assertTrue(sei in packets(model, 3), "SEI of 65,535 RBSP bytes not emitted whole")
        self.assertEqual(model.counters[bsr_model.C_SIZE], 0)
        self.assertFalse(any(beat.user for beat in beats))

    def test_longer_unit_aborted(self):
        sei, model, beats = self.run_sei(65536)
        self.assertTrue(sei[:65537] in packets(model, 3), "SEI not cut to 65,535 RBSP bytes")
        self.assertEqual(model.counters[bsr_model.C_SIZE], 1)
        aborts = [index for index, beat in enumerate(beats) if beat.user]
        self.assertEqual(len(aborts), 1)
        abort = beats[aborts[0]]
        self.assertEqual((abort.keep, abort.last), (0, 1))
        cut = b"".join(beat.data for beat in beats[aborts[0] - 4096:aborts[0]])
        self.assertTrue(cut == sei[:65536], "beats before the abort beat differ")
        self.assertEqual(model.counters[bsr_model.C_EMITTED], len(packets(model, 3)) - 1)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for name, (function, seed) in make_cases.CASES.items():
                case = make_cases.CaseBuilder(name, seed, make_cases.ENGINES.get(name, 2))
                function(case)
                case.write_files(directory, "python3 model/make_cases.py")
                for file_name in ("ingress.hex", "egress.hex"):
                    committed = os.path.join(ROOT, "tests", "cases", name, file_name)
                    with open(committed) as handle:
                        old = handle.read()
                    with open(os.path.join(directory, name, file_name)) as handle:
                        self.assertEqual(handle.read(), old, "%s/%s is out of date" % (name, file_name))

    def test_model_reads_its_files(self):
        path = os.path.join(ROOT, "tests", "cases", "interleave")
        with tempfile.TemporaryDirectory() as directory:
            output = os.path.join(directory, "egress.hex")
            bsr_model.main([os.path.join(path, "ingress.hex"), output])
            words = []
            for name in (output, os.path.join(path, "egress.hex")):
                with open(name) as handle:
                    words.append([line for line in handle if not line.startswith("//")])
            self.assertEqual(words[0], words[1])


if __name__ == "__main__":
    unittest.main()
