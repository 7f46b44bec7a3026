"""Hand-worked checks of the reference model and of the committed cases."""

import pathlib
import sys
import unittest

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    from model import fhtx_model as fm
    from model import gen_cases
else:
    from . import fhtx_model as fm
    from . import gen_cases


class Units(unittest.TestCase):

    def test_constellation(self):
        # 16QAM 0b0110: I = 3, Q = -1
        self.assertEqual(fm.constellation_map(0b0110, 2), (15543, -5181))
        self.assertEqual(fm.constellation_map(0b11, 1), (-11585, -11585))
        # 256QAM 0x2A: I = 15 (the largest level), Q = 5
        self.assertEqual(fm.constellation_map(0x2A, 4), (18855, 6285))
        # Index bits above Qm - 1 are ignored
        self.assertEqual(fm.constellation_map(0xF6, 2), (15543, -5181))
        self.assertEqual(fm.constellation_map(0x5A, 0), (0, 0))
        for code, n in zip(range(1, 5), (2, 10, 42, 170)):
            self.assertEqual(fm.STEP[code], round(2 ** 14 / np.sqrt(n)))

    def test_average_power(self):
        for code in range(1, 5):
            x_i, x_q = fm.constellation_map(np.arange(1 << fm.BITS_PER_SYMBOL[code]), code)
            power = np.mean(x_i.astype(float) ** 2 + x_q.astype(float) ** 2)
            self.assertAlmostEqual(power / 2 ** 28, 1.0, delta=0.002)

    def test_rounding(self):
        self.assertEqual([fm.rha(v, 1) for v in (3, -3, 1, -1, 2)], [2, -2, 1, -1, 1])
        self.assertEqual([fm.rha(v, 2) for v in (5, 6, -6, -5)], [1, 2, -2, -1])
        self.assertEqual(fm.sat(40000, 16), 32767)
        self.assertEqual(fm.sat(-200, 8), -128)

    def test_round_away(self):
        self.assertEqual(fm.raz(0, 18), 0)
        self.assertEqual([fm.raz(v, 1) for v in (3, -3, 2, -2, 1, -1)], [2, -2, 1, -1, 1, -1])

        # Exact multiples keep their quotient, anything beyond takes the next step
        step = 1 << 18
        values = [step, -step, 3 * step, -3 * step, step + 1, -step - 1, step - 1, 1, -1]
        self.assertEqual([fm.raz(v, 18) for v in values], [1, -1, 3, -3, 2, -2, 1, 1, -1])
        self.assertEqual(list(fm.raz(np.array(values), 18)), [1, -1, 3, -3, 2, -2, 1, 1, -1])

    def test_precode(self):
        # W = 0.5 on layer 0 only: 7771.5 and -2590.5 round away from zero
        weights = [(16384, 0), (0, 0), (0, 0), (0, 0)]
        x = [(15543, -5181), (11585, 11585), (0, 0), (0, 0)]
        self.assertEqual(fm.precode_subcarrier(weights, x), (7772, -2591))
        # W = j turns (x_I, x_Q) into (-x_Q, x_I)
        weights = [(0, 16384), (0, 0), (0, 0), (0, 0)]
        self.assertEqual(fm.precode_subcarrier(weights, x), (2591, 7772))
        # Four full-scale layers saturate
        weights = [(32767, 0)] * 4
        x = [(18855, 18855)] * 4
        self.assertEqual(fm.precode_subcarrier(weights, x), (32767, 32767))

    def test_seed_table(self):
        seeds = fm.SEED[16:]
        self.assertEqual((seeds.min(), seeds.max()), (257, 504))
        self.assertEqual((fm.SEED[16], fm.SEED[63]), (504, 257))
        self.assertTrue(np.all(seeds < 512))

    def test_newton_step_positive(self):
        m16 = np.arange(1 << 14, 1 << 16)
        r0 = fm.SEED[m16 >> 10]
        u = (m16 * r0 * r0) >> 16
        self.assertTrue(np.all(3 * (1 << 16) - u > 0))
        self.assertLess(int(u.max()), 1 << 19)

    def test_gain(self):
        # g = T / sqrt(n) with 2^16 as 1.0, within 0.1%, and below the exact value
        rng = np.random.default_rng(1)
        n = rng.integers(2, 1 << 31, 20000)
        threshold = np.minimum(np.sqrt(n).astype(np.int64) - 1, 32767)
        g = fm.clip_gain(n, threshold)
        exact = threshold / np.sqrt(n.astype(float)) * 65536
        self.assertTrue(np.all(np.abs(g - exact) <= 0.001 * exact + 1))

        # n = 1.6e9: k = 0, m16 = 24414, i = 23, r0 = 422, u = 66341, r1 = 53684
        self.assertEqual(fm.clip_gain(4 * 20000 ** 2, 20000), 32766)
        # n = 2^31: m16 = 32768, i = 32, r0 = 359, u = 64440, r1 = 46336
        self.assertEqual(fm.clip_gain(2 ** 31, 32767), 46334)

    def test_filter(self):
        r = np.zeros(fm.NUM_SUBCARRIERS, dtype=np.int64)
        r[100] = 1
        r[0] = 2
        r[-1] = -1
        f = fm.residue_filter(r)
        self.assertEqual(list(f[98:103]), [1, 4, 6, 4, 1])
        self.assertEqual(list(f[:3]), [12, 8, 2])
        self.assertEqual(list(f[-3:]), [-1, -4, -6])

    def test_update_and_freeze(self):
        # mu = 256 equivalent: f = 16 r adds r / 64 steps
        self.assertEqual(fm.correction_update(0, 16 * 640, 255), 10)
        self.assertEqual(fm.correction_update(120, 16 * 6400, 255), 127)
        self.assertEqual(fm.correction_update(-120, -16 * 6400, 255), -128)

        # A lone residue of -85 reaches the update as f = 6 r, which rounding
        # to nearest would drop
        self.assertEqual(fm.rha(255 * 6 * -85, 18), 0)
        self.assertEqual(fm.correction_update(0, 6 * -85, 255), -1)
        self.assertEqual(fm.correction_update(0, 1, 1), 1)
        self.assertEqual(fm.correction_update(7, 0, 255), 7)
        self.assertEqual(fm.correction_update(-3, 5000, 0), -3)
        # mu f = 2^18 exactly is one step, one more is two
        self.assertEqual(fm.correction_update(0, 2048, 128), 1)
        self.assertEqual(fm.correction_update(0, 2049, 128), 2)
        self.assertEqual(fm.correction_update(0, -2049, 128), -2)
        sums = np.array([10, 500, 500, 0])
        write, frozen = fm.freeze_decision(sums, 500, np.array([1, 1, 0, 2]), np.array([False, False, False, True]))
        self.assertEqual(list(write), [True, False, True, False])
        self.assertEqual(list(frozen), [False, True, False, True])

    def test_exponent(self):
        cases = [(255, 0), (256, 1), (-256, 0), (-257, 1), (511, 1), (512, 2), (32767, 7), (-32768, 7), (0, 0)]
        for value, exponent in cases:
            row = np.zeros(24, dtype=np.int64)
            row[5] = value
            self.assertEqual(int(fm.prb_exponent(row[None, :])[0]), exponent, value)

    def test_prb_packing(self):
        y_i = [0, 1, 2, -1] + [0] * 8
        y_q = [0] * 12
        record = fm.compress_prb(y_i, y_q)
        self.assertEqual(len(record), 28)
        bits = "".join(f"{b:08b}" for b in record[1:])
        mantissas = [int(bits[9 * i:9 * i + 9], 2) for i in range(24)]
        self.assertEqual(record[0], 0)
        self.assertEqual(mantissas[:8], [0, 0, 1, 0, 2, 0, 0x1FF, 0])
        # e = 2 for 1000: 1000 >> 2 = 250, -1000 >> 2 = -250
        record = fm.compress_prb([1000, -1000] + [0] * 10, [3] + [0] * 11)
        bits = "".join(f"{b:08b}" for b in record[1:])
        self.assertEqual(record[0], 2)
        self.assertEqual([int(bits[9 * i:9 * i + 9], 2) for i in range(3)], [250, 0, 512 - 250])

    def test_antenna_symbol(self):
        header = fm.header_beat(0x12345, 3, 4, 5)
        self.assertEqual(header, 0x2345E50000000000)
        y = np.zeros(fm.NUM_SUBCARRIERS, dtype=np.int64)
        beats = fm.pack_antenna_symbol(header, y, y)
        self.assertEqual(len(beats), fm.BEATS_PER_ANTENNA_SYMBOL)
        self.assertEqual(beats[1:], [0] * 956)
        y[0] = 256
        beats = fm.pack_antenna_symbol(header, y, y)
        self.assertEqual(beats[1] >> 56, 1)
        self.assertEqual((beats[1] >> 47) & 0x1FF, 128)

    def test_messages(self):
        # The loader rebuilds what the generator encodes
        rng = np.random.default_rng(5)
        w_i, w_q = gen_cases.random_weights(rng)
        grid = gen_cases.random_grid(rng, True)
        engine = fm.Engine()
        for data, last in gen_cases.weight_message(w_i, w_q, rng) + gen_cases.grid_message(grid, rng):
            engine.sym(data, last)
        self.assertTrue(engine.weights_pending)
        loaded_i, loaded_q = fm.weights_from_words(engine.weight_words[1])
        self.assertTrue(np.array_equal(loaded_i, w_i) and np.array_equal(loaded_q, w_q))
        loaded = engine.bank_grid[0]
        self.assertTrue(np.array_equal(loaded.indices, grid.indices))
        self.assertTrue(np.array_equal(loaded.code, grid.code) and np.array_equal(loaded.mask, grid.mask))
        self.assertEqual(engine.counters["malformed"], 0)

    def test_malformed(self):
        engine = fm.Engine()
        # Unknown type: the grid header with sym_last is dropped with it
        engine.sym(7 << 60, 0)
        engine.sym(fm.GRID_MESSAGE << 60, 1)
        self.assertEqual(engine.counters["malformed"], 1)
        self.assertEqual(engine.loader_state, "idle")

        # Header alone with sym_last, then a reserved code counted once
        engine.sym(fm.GRID_MESSAGE << 60, 1)
        self.assertEqual(engine.counters["malformed"], 2)
        engine.sym(fm.GRID_MESSAGE << 60, 0)
        engine.sym(5, 0)
        engine.sym(0, 0)
        engine.sym(0, 1)
        self.assertEqual(engine.counters["malformed"], 3)
        self.assertEqual(engine.loader_state, "idle")

    def test_memory_words(self):
        self.assertEqual(fm.grid_word([1, 2, 3, 0x1FF], 4, 0b1010), (10 << 35) | (4 << 32) | 0xFF030201)
        self.assertEqual(fm.correction_word((-1, 2), (3, -128)), 0x800302FF)
        w_i = np.zeros((fm.NUM_GROUPS, 4, 4), dtype=np.int64)
        w_q = np.zeros_like(w_i)
        w_i[5, 3, 2] = -2
        w_q[5, 3, 2] = 7
        # Antenna 3 is e = 1 of half 1, so layer 2 sits in slot 6
        self.assertEqual(fm.weight_word(w_i, w_q, 5, 1), 0x0007FFFE << 192)

    def test_pass_limit_clamp(self):
        self.assertEqual([fm.clamp_pass_limit(v) for v in (0, 1, 5, 6, 7, 9)], [1, 1, 5, 5, 5, 1])

    def test_snapshot_under_reset(self):
        word = fm.encode_command(fm.RESET_MAIN, cycles=60, snapshot=1)
        self.assertEqual(fm.decode_command(word), (fm.RESET_MAIN, {"cycles": 60, "snapshot": 1}))

        # BUSY reads 1 straight after the reset and the copy holds the cleared counters
        engine = fm.Engine()
        engine.snapshot_copies = [7] * 5
        engine.wait(1000)
        engine.reset_main(60, snapshot=True)
        self.assertEqual(engine.read(fm.SNAPSHOT), 1)
        engine.wait(400)
        self.assertEqual(engine.read(fm.SNAPSHOT), 0)
        self.assertEqual(engine.read(fm.COUNTER_BASE), 0)

        # Too short a hold, and a read of BUSY after other commands, are refused
        with self.assertRaises(fm.ModelError):
            fm.Engine().reset_main(39, snapshot=True)
        engine = fm.Engine()
        engine.reset_main(60, snapshot=True)
        engine.wait(10)
        with self.assertRaises(fm.ModelError):
            engine.read(fm.SNAPSHOT)

    def test_taken(self):
        word = fm.encode_command(fm.TAKEN, lines=12345)
        self.assertEqual(fm.decode_command(word), (fm.TAKEN, {"lines": 12345}))

        # Only all the lines expected so far can be waited for
        engine = fm.Engine()
        with self.assertRaises(fm.ModelError):
            engine.taken(1)
        engine.taken(0)


class FrozenInPassOne(unittest.TestCase):
    """A PRB frozen in pass 1, and an empty PRB, get no correction for the rest of the symbol."""

    def test_antenna_pass(self):
        # PRB 10 peaks and fails an allowance of 1 at once, PRB 30 is empty.
        # The words of an earlier symbol are offered as the stored correction.
        p_i = np.zeros(fm.NUM_SUBCARRIERS, dtype=np.int64)
        p_q = np.zeros_like(p_i)
        p_i[120:126] = 30000
        p_i[360:366] = 30000
        code = np.ones(fm.NUM_PRBS, dtype=np.int64)
        code[30] = 0
        config = fm.Config(5, None, [1] * 4, [0xFF] * 4)
        mu = config.mu_of_code(np.repeat(code, fm.PRB_SUBCARRIERS))
        allowance = config.allow_of_code(code)
        earlier = (np.full(fm.NUM_SUBCARRIERS, 5), np.full(fm.NUM_SUBCARRIERS, -3))
        frozen = np.zeros(fm.NUM_PRBS, dtype=bool)

        y, peaks, stored, frozen, sums = fm.antenna_pass(p_i, p_q, earlier, frozen, 20000, mu, allowance, code, True)
        self.assertGreater(peaks, 0)
        self.assertTrue(frozen[10] and not frozen[30])
        self.assertGreaterEqual(sums[10], 1)
        for prb in (10, 30):
            span = slice(12 * prb, 12 * prb + 12)
            self.assertFalse(np.any(stored[0][span]) or np.any(stored[1][span]))

        for _ in range(4):
            y, peaks, stored, frozen, sums = fm.antenna_pass(p_i, p_q, stored, frozen, 20000, mu, allowance, code, False)
            for prb in (10, 30):
                span = slice(12 * prb, 12 * prb + 12)
                self.assertTrue(np.array_equal(y[0][span], p_i[span]) and np.array_equal(y[1][span], p_q[span]))
                self.assertFalse(np.any(stored[0][span]) or np.any(stored[1][span]))
            self.assertTrue(frozen[10] and not frozen[30])

    def test_case(self):
        # Symbol 2 of frozen_pass1 freezes PRB 10 of antenna 0 in pass 1 and
        # leaves PRB 30 empty, after symbol 1 left corrections in both
        engine = fm.Engine()
        for word in fm.read_hex(gen_cases.CASES / "frozen_pass1" / "program.hex"):
            engine.execute(word)
        (_, _, _, first), (_, _, _, second) = engine.symbols
        old = [item for item in first if item.antenna == 0][-1]
        items = [item for item in second if item.antenna == 0]
        self.assertEqual(len(items), 5)
        for prb, frozen in ((gen_cases.FROZEN_PRB, True), (gen_cases.EMPTY_PRB, False)):
            span = gen_cases.prb_span(prb)
            self.assertTrue(np.any(old.stored[0][span]) or np.any(old.stored[1][span]))
            self.assertEqual(bool(items[0].frozen[prb]), frozen)
            for item in items:
                self.assertFalse(np.any(item.stored[0][span]) or np.any(item.stored[1][span]))
                self.assertEqual(gen_cases.prb_record(item, prb), gen_cases.prb_record(items[0], prb))


class Cases(unittest.TestCase):
    """Each committed case, rerun from its program alone, gives its expect file."""

    def test_cases(self):
        for builder in gen_cases.BUILDERS:
            folder = gen_cases.CASES / builder.__name__
            with self.subTest(case=builder.__name__):
                program = fm.read_hex(folder / "program.hex")
                stall_factor = gen_cases.STALL_FACTOR.get(builder.__name__, 1.0)
                expect, mismatches = fm.run_program(program, stall_factor)
                self.assertEqual(mismatches, [])
                self.assertEqual(expect, fm.read_hex(folder / "expect.hex"))


if __name__ == "__main__":
    unittest.main()
