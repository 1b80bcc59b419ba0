# ============================================================================
# test_model.py   Hand-worked checks of the reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vtx_model as vm

OPEN_CUTS = (0xFFFFF, 0xFFFFF, 0xFFFFF)


def identity_tables(model):
    for address in range(vm.TABLE_ENTRIES):
        model.alignment[address] = 0
        model.gain[address] = 4096


def send_words(model, words):
    primitives, readbacks = [], []
    for n in range(0, len(words), 2):
        pair = words[n:n + 2] + [0]
        new_primitives, new_readbacks = model.beat(vm.beat_data(pair[0], pair[1]))
        primitives += new_primitives
        readbacks += new_readbacks
    return primitives, readbacks


# ============================================================================
# Hit arithmetic
# ============================================================================

class HitArithmetic(unittest.TestCase):

    def test_table_address(self):
        # projection 0, layer 1, positron arm, segment 0
        self.assertEqual(vm.table_address(1, 0, 2053), 0x30)
        # projection 1, layer 3, electron arm, segment 15
        self.assertEqual(vm.table_address(3, 1, 2047), 0xEF)

    def test_aligned_position_floors_the_scale_term(self):
        # strip 2053: p = 80, (5 - 64) * 100 = -5900, -5900 >>> 10 = -6
        entry = vm.alignment_entry(offset=-20, scale=100)
        self.assertEqual(vm.aligned_position(2053, entry), 80 - 20 - 6)

    def test_aligned_position_saturates(self):
        self.assertEqual(vm.aligned_position(0, vm.alignment_entry(-2000, 0)), -32768)
        self.assertEqual(vm.aligned_position(4095, vm.alignment_entry(2000, 0)), 32767)

    def test_calibrated_energy(self):
        # 300 * 5000 = 1500000, >> 12 = 366
        self.assertEqual(vm.calibrated_energy(300, 5000), 366)


# ============================================================================
# Track fit and tile
# ============================================================================

class TileArithmetic(unittest.TestCase):

    def test_track_fit(self):
        # fitted line -5 + 20 z, residuals 5 -5 -5 5, so R = 10 * 20
        track = vm.fit_track([0, 10, 30, 60])
        self.assertEqual(track, vm.Track(100, 200, 200, 327675))
        self.assertEqual(vm.reduced_slope(track.slope), 319)

    def test_vertex_one_layer_before_layer_zero(self):
        electron = vm.pack_candidate([-100, -200, -300, -400], [-50, -100, -150, -200])
        positron = vm.pack_candidate([100, 200, 300, 400], [50, 100, 150, 200])
        result, detail = vm.fit_pair_detail(OPEN_CUTS, 3, 9, electron, positron)
        self.assertEqual(detail.numerator, [4000, 2000])
        self.assertEqual(detail.denominator, [-4000, -2000])
        self.assertEqual(detail.vertex, [-1024, -1024])
        self.assertTrue(result.passed)
        self.assertEqual((result.tag, result.index, result.residual, result.z), (3, 9, 0, -1024))

    def test_quotient_truncates_toward_zero(self):
        # 4000 * 1024 / 3000 = 1365.33
        self.assertEqual(vm.vertex_position(4000, -3000), -1365)
        self.assertEqual(vm.vertex_position(-4000, -3000), 1365)

    def test_quotient_range(self):
        self.assertIsNone(vm.vertex_position(512, 2))
        self.assertIsNone(vm.vertex_position(-512, 2))
        self.assertEqual(vm.vertex_position(510, 2), 261120)
        self.assertIsNone(vm.vertex_position(7, 0))

    def test_cut_boundaries(self):
        electron = vm.pack_candidate([-100, -200, -300, -400], [-50, -100, -150, -200])
        positron = vm.pack_candidate([110, 200, 300, 400], [50, 100, 150, 200])
        _, detail = vm.fit_pair_detail(OPEN_CUTS, 0, 0, electron, positron)
        self.assertEqual(detail.residual, 100)
        self.assertTrue(vm.fit_pair((100, 0xFFFFF, 0xFFFFF), 0, 0, electron, positron).passed)
        self.assertFalse(vm.fit_pair((98, 0xFFFFF, 0xFFFFF), 0, 0, electron, positron).passed)

        half_angle = detail.angle >> 1
        self.assertTrue(vm.fit_pair((0xFFFFF, 0xFFFFF, half_angle), 0, 0, electron, positron).passed)
        self.assertFalse(vm.fit_pair((0xFFFFF, 0xFFFFF, half_angle - 1), 0, 0, electron, positron).passed)


# ============================================================================
# Top level
# ============================================================================

class TopLevel(unittest.TestCase):

    def one_pair_event(self):
        hits = []
        for k in range(4):
            hits.append(vm.hit_word(k, 0, 2048 - 10 * (k + 1), 400, 9))
            hits.append(vm.hit_word(k, 1, 2048 - 5 * (k + 1), 400, 9))
            hits.append(vm.hit_word(k, 0, 2048 + 10 * (k + 1), 200, 9))
            hits.append(vm.hit_word(k, 1, 2048 + 5 * (k + 1), 200, 9))
        hits[-1] = vm.hit_word(3, 1, 2048 + 20, 200, 9, last=True)
        return hits

    def test_one_pair_primitive(self):
        # E_e = 3200, E_p = 1600, W = 200 and 100, u_ex = -2560, u_px = 2559,
        # dir_x = trunc(-256100 / 300) = -853, dir_y = -427, z = -1024
        model = vm.VtxModel()
        identity_tables(model)
        primitives, _ = send_words(model, self.one_pair_event())
        self.assertEqual(primitives, [0x400004BFC0FCAFE5])

    def test_registers_and_event_count(self):
        model = vm.VtxModel()
        identity_tables(model)
        words = [vm.reg_write_word(vm.REG_ID, 5), vm.reg_write_word(vm.REG_TIME_WINDOW, 0xFFFFF),
                 vm.reg_read_word(vm.REG_ID), vm.reg_read_word(vm.REG_TIME_WINDOW),
                 vm.reg_read_word(0x3F), vm.event_end_word(),
                 vm.hit_word(2, 1, 100, 50, 3), 0,
                 vm.reg_read_word(vm.REG_EVENT_COUNT)]
        primitives, readbacks = send_words(model, words)
        self.assertEqual(primitives, [0x0000000000000000, 0x0001000000000000])
        self.assertEqual(readbacks, [0x80000000000B7C01, 0x8004000000001F1F,
                                     0x803F000000000000, 0x8009000000000002])

    def test_table_write_and_reset(self):
        model = vm.VtxModel()
        send_words(model, [vm.table_write_word(1, 0x13, 0x1000)] + [0] * (2 * vm.RESET_TABLE_RISK))
        words = vm.alignment_packet(0x12, 0xABCD12345678) + [vm.table_read_word(0, 0x12),
                                                             vm.table_write_word(1, 0x12, 0x0FFF),
                                                             vm.table_read_word(1, 0x12)]
        _, readbacks = send_words(model, words)
        self.assertEqual(readbacks, [0x9012ABCD12345678, 0xA012000000000FFF])

        # entries written in the last 8 beats before reset become unknown
        model.reset()
        self.assertIsNone(model.alignment[0x12])
        self.assertIsNone(model.gain[0x12])
        self.assertEqual(model.gain[0x13], 0x1000)

    def test_idle_cycles_count_toward_the_reset_window(self):
        # 8 idle cycles after a write keep it, 7 leave it unknown
        model = vm.VtxModel()
        send_words(model, [vm.table_write_word(1, 0x20, 0x0800)])
        model.idle(vm.RESET_TABLE_RISK)
        send_words(model, [vm.table_write_word(1, 0x21, 0x0801)])
        model.idle(vm.RESET_TABLE_RISK - 1)
        model.reset()
        self.assertEqual(model.gain[0x20], 0x0800)
        self.assertIsNone(model.gain[0x21])


if __name__ == "__main__":
    unittest.main()
