# ============================================================================
# test_engine.py
# Engine parse and rewrite against the H.266 writer
# ============================================================================

import random
import unittest

import engine
import sources
import vvc_writer as vw
from bits import ep_remove


def load(ctx, source):
    results = []
    for unit in source.parameter_sets():
        results.append(engine.parse_parameter_set(ep_remove(unit[2:]), ctx, unit[1] >> 3 == vw.NUT_SPS))
    return results


class CrossCheckTest(unittest.TestCase):
    """Random sources: every rewritten header equals the writer's merged header."""

    def test_random_sources(self):
        rng = random.Random(7)
        for trial in range(400):
            features = sources.random_features(rng)
            alf_count = rng.randint(0, 4)
            source = sources.Source(rng, features, sps_id=rng.randrange(16), pps_id=rng.randrange(64),
                                    subpic_len=rng.choice((None, 1, 7, 16)), alf_count=alf_count)
            ctx = engine.Context()
            self.assertEqual(load(ctx, source), [engine.OK, engine.OK], trial)
            self.assertEqual(ctx.rpl_count, [len(features["rpl"][0]), len(features["rpl"][1])])
            for picture in range(4):
                nal_type = (vw.NUT_IDR_W_RADL, vw.NUT_CRA, vw.NUT_TRAIL, vw.NUT_TRAIL)[picture]
                ph = sources.random_ph(rng, features, picture < 2, picture, nal_type)
                unit = source.picture_header(ph)
                merged_pps = rng.randrange(64)
                result = engine.parse_ph(ep_remove(unit[2:]), ctx, merged_pps)
                self.assertEqual(result.status, engine.OK)
                self.assertEqual(result.header, vw.write_ph(dict(ph, pps_id=merged_pps), source.sps, source.pps))
                self.assertEqual(result.irap, 1 if picture < 2 else 0)

                sh = sources.random_slice(rng, features, ph, alf_count)
                data = sources.slice_data(rng, rng.randint(1, 80), rng.randint(0, 2))
                rbsp = source.slice_rbsp(sh, ph, nal_type, data)
                base = rng.randint(0, 8 - alf_count) if alf_count else 0
                length = rng.randint(1, 16)
                bits = rng.choice((0, 0, 1, 4))
                config = engine.SliceConfig(rng.randrange(1 << length), length, rng.randrange(1 << bits), bits,
                                            base, alf_count)
                result = engine.parse_slice(rbsp, ctx, nal_type, config)
                self.assertEqual(result.status, engine.OK)
                expected = vw.write_slice_header(dict(sources.remap_alf(sh, base), subpic_id=config.subpic_id),
                                                 source.sps, source.pps, ph, nal_type, subpic_len=length,
                                                 slice_address=(config.slice_address, bits))
                self.assertEqual(result.header, expected)
                self.assertEqual(rbsp[result.offset:], data)


class ConstraintTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)
        self.features = sources.minimal_features()
        self.source = sources.Source(self.rng, self.features, alf_count=2)

    def sps_result(self, **change):
        ctx = engine.Context()
        sps = dict(self.source.sps, **change)
        return engine.parse_parameter_set(vw.write_sps(sps), ctx, True), ctx

    def test_sps_violations(self):
        for change in ({"lmcs": 1}, {"explicit_scaling": 1}, {"long_term": 0, "weighted_pred": 1},
                       {"palette": 1}, {"entropy_sync": 1}, {"max_sublayers_minus1": 1},
                       {"extra_ph_bytes": 1}, {"virtual_boundaries": 0, "ladf": 0, "timing_hrd": 1},
                       {"same_qp_table": 0}):
            status, ctx = self.sps_result(**change)
            self.assertEqual(status, engine.VIOLATION, change)
            self.assertEqual((ctx.sps_valid, ctx.error), (0, 1))

    def test_sps_rest_not_parsed(self):
        status, ctx = self.sps_result(field_seq=1, vui=bytes(range(40)))
        self.assertEqual(status, engine.OK)

    def test_pps_needs_its_sps(self):
        ctx = engine.Context()
        self.assertEqual(engine.parse_parameter_set(vw.write_pps(self.source.pps), ctx, False), engine.VIOLATION)
        load(ctx, self.source)
        self.assertTrue(ctx.ready())
        self.assertEqual(ctx.error, 0)
        pps = dict(self.source.pps, ph_extension=1)
        self.assertEqual(engine.parse_parameter_set(vw.write_pps(pps), ctx, False), engine.VIOLATION)
        self.assertFalse(ctx.ready())

    def test_alf_ids(self):
        ctx = engine.Context()
        load(ctx, self.source)
        aps = vw.write_alf_aps(1, 1, [0] * 12)
        result = engine.parse_aps(aps, ctx, 5, 2)
        self.assertEqual(result.header, bytes([6]))
        self.assertEqual(result.offset, 1)
        self.assertEqual(engine.parse_aps(vw.write_lmcs_aps(0), ctx, 5, 2).status, engine.TYPE_DROP)
        self.assertEqual(engine.parse_aps(vw.write_alf_aps(2, 1, [0] * 12), ctx, 5, 2).status, engine.VIOLATION)
        self.assertEqual(ctx.error, 1)

    def test_slice_alf_id_at_count(self):
        ctx = engine.Context()
        load(ctx, self.source)
        ph = sources.random_ph(self.rng, self.features, True, 0, vw.NUT_IDR_N_LP)
        engine.parse_ph(ep_remove(self.source.picture_header(ph)[2:]), ctx, 0)
        sh = sources.random_slice(self.rng, self.features, ph, 3)
        sh["alf"] = {"luma": [2], "cb": 0, "cr": 0, "chroma": 0}
        rbsp = self.source.slice_rbsp(sh, ph, vw.NUT_IDR_N_LP, b"\x80")
        result = engine.parse_slice(rbsp, ctx, vw.NUT_IDR_N_LP, engine.SliceConfig(1, 4, 0, 0, 0, 2))
        self.assertEqual(result.status, engine.VIOLATION)

    def test_header_limits(self):
        ctx = engine.Context()
        load(ctx, self.source)
        ph = sources.random_ph(self.rng, self.features, True, 0, vw.NUT_IDR_N_LP)
        rbsp = ep_remove(self.source.picture_header(ph)[2:])
        self.assertEqual(engine.parse_ph(rbsp[:1], ctx, 0).status, engine.HEADER_ERROR)
        self.assertEqual(engine.parse_ph(rbsp, ctx, 3).status, engine.OK)
        wrong = engine.Context()
        load(wrong, self.source)
        wrong.pps_id ^= 1
        self.assertEqual(engine.parse_ph(rbsp, wrong, 3).status, engine.VIOLATION)

        sh = sources.random_slice(self.rng, self.features, ph, 0)
        sh["rpl"] = [("explicit", [(1, 0)] * 15)] * 2
        sh["qp_delta"] = 4000
        rbsp = self.source.slice_rbsp(sh, ph, vw.NUT_CRA, b"\x80")
        self.assertEqual(engine.parse_slice(rbsp, ctx, vw.NUT_CRA, engine.SliceConfig(1, 4)).status, engine.OK)
        long_header = b"".join([b"\x00"] * 80)
        self.assertEqual(engine.parse_slice(long_header, ctx, vw.NUT_TRAIL, engine.SliceConfig(1, 4)).status,
                         engine.HEADER_ERROR)


if __name__ == "__main__":
    unittest.main()
