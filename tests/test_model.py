import itertools
import math
import os
import random
import sys
import unittest

# No bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import djt_model as model


def engine_word(phi=0, eta=0, sig=0, pt8=0, d08=0, z08=0, qual=0):
    return model.pack(model.ENGINE_FIELDS, phi=phi, eta=eta, sig=sig, pt8=pt8, d08=d08, z08=z08, qual=qual)


def jet_word(phi=0, eta=0, event=0, index=0, pt=0, nconst=0):
    return model.pack(model.JET_FIELDS, event=event, index=index, phi=phi, eta=eta, pt=pt, nconst=nconst)


def zero_parameters():
    return model.NetworkParameters(
        w1=[[0] * model.INPUTS for _ in range(model.HIDDEN)],
        w2=[[0] * model.HIDDEN for _ in range(model.HIDDEN)],
        w3=[0] * model.HIDDEN,
        bias1=[0] * model.HIDDEN,
        bias2=[0] * model.HIDDEN,
        bias3=0,
        shift1=0,
        shift2=0,
        shift3=0,
    )


class TrimTest(unittest.TestCase):
    def test_example(self):
        # event 0x5A, phi 0x6A3, eta -300, pt 0xA57, d0 -523, z0 1000, sig 0x4D, qual 0xC8, hits 5
        word = 0x2D351F6A052BFBEA1F426E45
        self.assertEqual(model.trim(word), 0x6A3ED44DA5823EC8)
        self.assertEqual(model.broadcast_word(word), 0x4C6A3ED44DA5823EC8)

    def test_saturation_and_missing_hits(self):
        # event 3, phi 0xFF, eta -2048, pt 0xFFFF, d0 -8192, z0 -8192, sig 0x10, qual 0x77, hits 0
        word = 0x187FC007FFFC001000083B8
        self.assertEqual(model.trim(word), 0x0FF80010FFFFFF00)
        self.assertEqual(model.broadcast_word(word), 0x600FF80010FFFFFF00)

    def test_end_of_event_beat(self):
        word = model.track_end(0xA7, filler=(1 << 87) - 1)
        self.assertEqual(model.broadcast_word(word), 0xE0_00000000000000A7)


class SectorTest(unittest.TestCase):
    def sectors(self, phi):
        word = model.pack(model.TRACK_FIELDS, phi=phi, hits=1)
        return sorted(model.beat_sectors(model.broadcast_word(word)))

    def test_border_track_goes_to_two_sectors(self):
        self.assertEqual(self.sectors(3 * 512 + 400), [3, 4])
        self.assertEqual(self.sectors(512 + 127), [0, 1])
        self.assertEqual(self.sectors(512 + 128), [1])
        self.assertEqual(self.sectors(512 + 383), [1])
        self.assertEqual(self.sectors(512 + 384), [1, 2])

    def test_border_wraps_around_the_circle(self):
        self.assertEqual(self.sectors(4095), [0, 7])
        self.assertEqual(self.sectors(5), [0, 7])


class ConeTest(unittest.TestCase):
    def test_edge_at_cone_r2(self):
        jet = jet_word(phi=1000, eta=-20)
        self.assertTrue(model.in_cone(engine_word(phi=1075, eta=80), jet, 15625))
        self.assertTrue(model.in_cone(engine_word(phi=925, eta=-120), jet, 15625))
        self.assertFalse(model.in_cone(engine_word(phi=1075, eta=81), jet, 15625))
        self.assertFalse(model.in_cone(engine_word(phi=1125, eta=-19), jet, 15625))

    def test_offset_of_1024(self):
        jet = jet_word(phi=0, eta=0)
        self.assertFalse(model.in_cone(engine_word(phi=1024), jet, 0x1FFFFF))
        self.assertTrue(model.in_cone(engine_word(phi=1023), jet, 0x1FFFFF))
        self.assertFalse(model.in_cone(engine_word(phi=4096 - 1024), jet, 0x1FFFFF))
        self.assertTrue(model.in_cone(engine_word(phi=4096 - 1023), jet, 0x1FFFFF))
        self.assertFalse(model.in_cone(engine_word(eta=-1024), jet, 0x1FFFFF))
        self.assertFalse(model.in_cone(engine_word(phi=1024, eta=1024), jet, 0x1FFFFF))

    def test_phi_wraps_across_zero(self):
        self.assertEqual(model.cone_offsets(engine_word(phi=4090), jet_word(phi=10)), (-16, 0))
        self.assertEqual(model.cone_offsets(engine_word(phi=10), jet_word(phi=4090)), (16, 0))
        self.assertEqual(model.cone_offsets(engine_word(phi=2058), jet_word(phi=10)), (-2048, 0))
        self.assertTrue(model.in_cone(engine_word(phi=4090), jet_word(phi=10), 256))
        self.assertFalse(model.in_cone(engine_word(phi=4089), jet_word(phi=10), 256))

    def test_eta_difference_is_signed(self):
        self.assertEqual(model.cone_offsets(engine_word(eta=-2048), jet_word(eta=2047)), (0, -4095))

    def test_largest_cone_reaches_the_jet_engine(self):
        radius = math.isqrt(model.CONE_R2_MAX)
        for jet_phi in itertools.chain(range(0, 512), range(7 * 512, 4096)):
            sector = model.sector_of(jet_phi)
            for dphi in range(-radius, radius + 1):
                phi = (jet_phi + dphi) % 4096
                up, down = model.border_bits(phi)
                engines = {model.sector_of(phi), (model.sector_of(phi) + up) % 8, (model.sector_of(phi) - down) % 8}
                self.assertIn(sector, engines, f"jet phi {jet_phi}, track phi {phi}")

        # One unit further out, a track beside the border no longer reaches the jet's engine
        self.assertEqual(model.border_bits(512 - radius - 1), (0, 0))


class NetworkTest(unittest.TestCase):
    def test_hidden_clip_at_255(self):
        params = zero_parameters()
        params.w1[0][0] = 127
        params.w2[0][0] = 1
        params.w3[0] = 1
        inputs = [255] + [0] * (model.INPUTS - 1)
        self.assertEqual(model.network(inputs, params), 255)

        params.shift1 = 7
        self.assertEqual(model.network(inputs, params), 253)

    def test_hidden_clip_at_0(self):
        params = zero_parameters()
        params.w1[0][0] = -1
        params.w2[0][0] = 1
        params.w3[0] = 1
        params.bias3 = 7
        self.assertEqual(model.network([3] + [0] * (model.INPUTS - 1), params), 7)

    def test_score_clip_at_minimum(self):
        params = zero_parameters()
        params.w1[0][0] = 127
        params.w2[0][0] = 127
        params.w3[0] = -128
        inputs = [255] + [0] * (model.INPUTS - 1)
        self.assertEqual(model.network(inputs, params), -32640)

        params.bias3 = -129
        self.assertEqual(model.network(inputs, params), -32768)

        params.bias3 = -128
        self.assertEqual(model.network(inputs, params), -32768)

        params.bias3 = -127
        self.assertEqual(model.network(inputs, params), -32767)

    def test_shift_rounds_down(self):
        params = zero_parameters()
        params.bias2[0] = 1
        params.w3[0] = -5
        params.shift3 = 1
        self.assertEqual(model.network([0] * model.INPUTS, params), -3)

    def test_weight_layout(self):
        registers = model.EngineRegisters()
        for macro in range(2):
            for row in range(model.NETWORK_ROWS):
                value = (row + 1) | (0x80 + row) << 56 if macro else row
                registers.write(model.weight_address(macro, row, 0), value & 0xFFFFFFFF)
                registers.write(model.weight_address(macro, row, 1), value >> 32)
        params = registers.network_parameters()
        self.assertEqual(params.w1[0][5], 5)
        self.assertEqual(params.w1[1][5], 0)
        self.assertEqual(params.w1[8][59], 60)
        self.assertEqual(params.w1[15][59], -128 + 59)
        self.assertEqual(params.w2[15][2], -128 + 62)
        self.assertEqual(params.w3[8], 77)
        self.assertEqual(params.w3[0], 76)


class RegisterTest(unittest.TestCase):
    def test_hold_register(self):
        registers = model.EngineRegisters()

        # Hold register undefined after power-up
        registers.write(model.weight_address(0, 9, 1), 0xAABBCCDD)
        with self.assertRaises(model.UndefinedWeight):
            registers.read(model.weight_address(0, 9, 0))
        with self.assertRaises(model.UndefinedWeight):
            registers.row(0, 9)
        self.assertEqual(registers.read(model.weight_address(0, 9, 1)), 0xAABBCCDD)

        registers.write(model.weight_address(1, 3, 0), 0x11223344)
        with self.assertRaises(model.UndefinedWeight):
            registers.read(model.weight_address(1, 3, 0))

        registers.write(model.weight_address(1, 10, 1), 0x55667788)
        self.assertEqual(registers.row(1, 10), 0x5566778811223344)

        registers.write(model.weight_address(0, 9, 0), 0x01020304)
        self.assertEqual(registers.read(model.weight_address(0, 9, 1)), 0xAABBCCDD)
        registers.write(model.weight_address(0, 9, 1), 0x05060708)
        self.assertEqual(registers.row(0, 9), 0x0506070801020304)

        registers.write(model.weight_address(1, 9, 1), 0x0A0B0C0D)
        self.assertEqual(registers.row(1, 9), 0x0A0B0C0D01020304)
        self.assertEqual(registers.row(1, 10), 0x5566778811223344)

    def test_hold_register_kept_through_reset(self):
        registers = model.EngineRegisters()
        row = model.weight_address(0, 80, 0)
        registers.write(row, 0x11223344)
        registers.write(row | 1, 0x55667788)
        registers.reset()

        # A high half written again after the reset writes the same row
        registers.write(row | 1, 0x55667788)
        self.assertEqual(registers.row(0, 80), 0x5566778811223344)
        registers.write(model.weight_address(1, 81, 1), 0x99AABBCC)
        self.assertEqual(registers.row(1, 81), 0x99AABBCC11223344)

        tagger = model.TaggerRegisters()
        tagger.write(0xC000 | row, 0x01010101)
        tagger.write(0x8000 | 2 << 11 | row, 0x02020202)
        tagger.reset()
        tagger.write(0xC000 | row | 1, 0x0F0F0F0F)
        self.assertEqual(tagger.read(0x8000 | 2 << 11 | row), 0x02020202)
        self.assertEqual(tagger.read(0x8000 | 6 << 11 | row), 0x01010101)
        self.assertEqual(tagger.read(0x8000 | 6 << 11 | row | 1), 0x0F0F0F0F)

    def test_hold_register_of_each_engine(self):
        registers = model.TaggerRegisters()
        registers.write(0xC000 | model.weight_address(0, 20, 0), 0x11111111)
        registers.write(0x8000 | 2 << 11 | model.weight_address(0, 20, 0), 0x22222222)
        registers.write(0xC000 | model.weight_address(0, 20, 1), 0x33333333)
        self.assertEqual(registers.read(0x8000 | 2 << 11 | model.weight_address(0, 20, 0)), 0x22222222)
        self.assertEqual(registers.read(0x8000 | 3 << 11 | model.weight_address(0, 20, 0)), 0x11111111)
        self.assertEqual(registers.read(0xC000 | 3 << 11 | model.weight_address(0, 20, 1)), 0x33333333)

    def test_register_map(self):
        registers = model.TaggerRegisters()
        self.assertEqual(registers.read(0x0000), 0x444A5401)
        self.assertEqual(registers.read(0x000F), 0x7FFF)
        self.assertEqual(registers.read(0x8000 | 5 << 11 | 0x222), 16384)

        registers.write(0x0000, 0)
        registers.write(0x0003, 0x1234)
        registers.write(0x0009, 0xFFFFFF38)
        registers.write(0xC000 | 0x221, 0xFFFFF9A)
        registers.write(0x8000 | 4 << 11 | 0x202, 0x12345)
        registers.write(0xC400 | 0x222, 7)
        registers.write(0x8000 | 1 << 11 | 0x232, 9)

        self.assertEqual(registers.read(0x0000), 0x444A5401)
        self.assertEqual(registers.read(0x0003), 0)
        self.assertEqual(registers.read(0x4009), 0)
        self.assertEqual(registers.read(0x0009), 0xFF38)
        self.assertEqual(registers.read(0x8000 | 7 << 11 | 0x221), 0xF9A)
        self.assertEqual(registers.read(0x8000 | 4 << 11 | 0x202), 0x2345)
        self.assertEqual(registers.read(0x8000 | 3 << 11 | 0x202), 0)
        self.assertEqual(registers.read(0x8000 | 0x222), 16384)
        self.assertEqual(registers.read(0x8400 | 0x221), 0)
        self.assertEqual(registers.read(0x8000 | 1 << 11 | 0x232), 0)
        self.assertEqual(registers.read(0x8000 | 0x223), 0)

    def test_cone_radius_limit(self):
        registers = model.EngineRegisters()
        self.assertEqual(registers.read(0x222), 16384)
        written = (
            (100, 100), (16383, 16383), (16384, 16384), (16385, 16384), (65536, 16384),
            (0x1FFFFF, 16384), (0xFFFFFFFF, 16384), (0x00204000, 16384), (0x00201000, 0x1000),
        )
        for data, stored in written:
            registers.write(0x222, data)
            self.assertEqual(registers.read(0x222), stored, f"write of {data:#x}")
        registers.reset()
        self.assertEqual(registers.cone_r2, 16384)


class SelectionTest(unittest.TestCase):
    def test_equal_sig_ranks_by_momentum(self):
        low = engine_word(sig=100, pt8=10, d08=200)
        high = engine_word(sig=100, pt8=20)
        selected = model.select([model.sort_key(low), model.sort_key(high)])
        self.assertEqual(model.network_inputs(selected)[:10], [100, 20, 0, 0, 0, 100, 10, 200, 0, 0])

    def test_tie_at_rank_12_does_not_depend_on_order(self):
        jet = jet_word(phi=1000, eta=0)
        tracks = [engine_word(phi=1000 + i, sig=200 - i, pt8=5) for i in range(10)]
        tracks += [engine_word(phi=990 - i, eta=3 * i, sig=50, pt8=7, d08=1, z08=2, qual=3) for i in range(4)]
        tracks += [engine_word(phi=980, sig=50, pt8=6, qual=255)]
        keys = sorted((model.sort_key(track) for track in tracks), reverse=True)
        self.assertEqual(keys[10], keys[12])

        params = zero_parameters()
        expected = model.score_jet(0, jet, tracks, 0, params, 400)
        self.assertEqual(expected.ntrk, 15)
        self.assertEqual(expected.inputs[55:60], [50, 7, 1, 2, 3])
        shuffle = random.Random(3)
        for _ in range(20):
            shuffle.shuffle(tracks)
            self.assertEqual(model.score_jet(0, jet, tracks, 0, params, 400).inputs, expected.inputs)

    def test_empty_ranks_are_zero(self):
        self.assertEqual(model.network_inputs([model.sort_key(engine_word(sig=1, qual=9))]), [1, 0, 0, 0, 9] + [0] * 55)


class EngineTest(unittest.TestCase):
    def configured_engine(self):
        registers = model.EngineRegisters()
        for macro, row, half in itertools.product(range(2), range(model.NETWORK_ROWS), range(2)):
            registers.write(model.weight_address(macro, row, half), 0)
        return registers

    def test_page_truncation(self):
        registers = self.configured_engine()
        tracks = [model.pack(model.TRACK_FIELDS, event=4, phi=2 * 512 + 200, hits=1) for _ in range(66)]
        bc0 = [model.broadcast_word(word) for word in tracks + [model.track_end(4)]]
        bc1 = [model.broadcast_word(model.track_end(4))]
        jets = [jet_word(phi=2 * 512 + 200, event=4, index=6), model.jet_end(4)]
        results = model.run_engine(2, bc0, bc1, jets, registers)
        self.assertEqual([(result.ntrk, result.trunc) for result in results], [(64, 1)])
        self.assertEqual(registers.track_drops, 2)
        self.assertEqual(registers.jets_scored, 1)
        self.assertEqual(model.field(results[0].score_data(), 7, 0), 64 << 1 | 1)

    def test_track_count_saturates(self):
        registers = self.configured_engine()
        tracks = [model.pack(model.TRACK_FIELDS, event=4, phi=200, hits=1) for _ in range(64)]
        bc = [model.broadcast_word(word) for word in tracks + [model.track_end(4)]]
        results = model.run_engine(0, bc, bc, [jet_word(phi=200, event=4), model.jet_end(4)], registers)
        self.assertEqual((results[0].ntrk, results[0].trunc), (128, 0))
        self.assertEqual(model.field(results[0].score_data(), 7, 0), 127 << 1)


def zero_weight_writes():
    return [(0xC000 | model.weight_address(macro, row, half), 0)
            for macro, row, half in itertools.product(range(2), range(model.NETWORK_ROWS), range(2))]


class TaggerTest(unittest.TestCase):
    def test_realignment_and_threshold(self):
        writes = zero_weight_writes()
        writes += [(0xC000 | 0x220, 0xFF38), (0x000B, 0xFF38), (0x000C, 0xFF39)]
        track = model.pack(model.TRACK_FIELDS, event=8, phi=3 * 512 + 10, hits=1)
        trk0 = [model.track_end(7), track, model.track_end(8)]
        trk1 = [model.track_end(6), model.track_end(7), model.track_end(8)]
        jets = [jet_word(phi=4 * 512, event=7), model.jet_end(7)]
        jets += [jet_word(phi=4 * 512 + 5, event=8, index=2, pt=99, nconst=4),
                 jet_word(phi=3 * 512 + 5, event=8, index=1), model.jet_end(8)]
        run = model.run_tagger(trk0, trk1, jets, writes)

        self.assertEqual(run.first_event, 8)
        self.assertEqual(run.registers.realign_drops, 5)
        self.assertEqual(run.tagged, [1 << 63 | 0x04010000FF380002, 0x04020063FF380400])

    def test_cone_beside_a_border(self):
        jet_phi = 2 * 512 + 10
        track_phis = (jet_phi - 200, jet_phi - 128, jet_phi - 129, jet_phi + 128, jet_phi + 129, jet_phi + 200)
        tracks = [model.pack(model.TRACK_FIELDS, event=3, phi=phi, hits=1) for phi in track_phis]
        trk0 = [model.track_end(2)] + tracks[:3] + [model.track_end(3)]
        trk1 = [model.track_end(2)] + tracks[3:] + [model.track_end(3)]
        jets = [model.jet_end(2), jet_word(phi=jet_phi, event=3), model.jet_end(3)]

        # At the reset radius and after a write above the limit
        for extra in ([], [(0xC000 | 0x222, 65536)], [(0xC000 | 0x222, 0x1FFFFF)]):
            run = model.run_tagger(trk0, trk1, jets, zero_weight_writes() + extra)
            self.assertEqual(run.registers.engines[2].cone_r2, 16384)
            self.assertEqual(model.field(run.tagged[0], 7, 1), 2)

        run = model.run_tagger(trk0, trk1, jets, zero_weight_writes() + [(0xC000 | 0x222, 16383)])
        self.assertEqual(model.field(run.tagged[0], 7, 1), 0)


def summary(result):
    failed = len(result.failures) + len(result.errors)
    return f"{result.testsRun - failed} passed, {failed} failed"


class ModelSuite(unittest.TestSuite):
    def run(self, result, debug=False):
        super().run(result, debug)
        sys.stderr.flush()
        print(summary(result), flush=True)
        return result


def load_tests(loader, tests, pattern):
    return ModelSuite(tests)


if __name__ == "__main__":
    cases = [value for value in list(globals().values())
             if isinstance(value, type) and issubclass(value, unittest.TestCase)]
    tests = unittest.TestSuite(unittest.defaultTestLoader.loadTestsFromTestCase(case) for case in cases)
    result = unittest.TextTestRunner(stream=sys.stdout).run(tests)
    print(summary(result))
    sys.exit(0 if result.wasSuccessful() else 1)
