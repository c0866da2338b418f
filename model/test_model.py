"""Hand-computed checks of the reference model and of the committed case files."""

import copy
import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import rxf_model as rxf  # noqa: E402


class NumberFormats(unittest.TestCase):

    def test_wrapped_difference(self):
        self.assertEqual(rxf.wrapped_difference(0x00000010, 0xFFFFFFF0), 32)
        self.assertEqual(rxf.wrapped_difference(0xFFFFFFF0, 0x00000010), -32)
        self.assertEqual(rxf.wrapped_difference(0x80000000, 0), -(1 << 31))
        self.assertEqual(rxf.wrapped_difference(0x7FFFFFFF, 0), (1 << 31) - 1)

    def test_shift_rounds_half_up(self):
        self.assertEqual(rxf.scaled_displacement(4096, 13), (1, False))
        self.assertEqual(rxf.scaled_displacement(4095, 13), (0, False))
        self.assertEqual(rxf.scaled_displacement(-4096, 13), (0, False))
        self.assertEqual(rxf.scaled_displacement(-4097, 13), (-1, False))
        self.assertEqual(rxf.scaled_displacement(-5, 0), (-5, False))

    def test_shift_31_has_no_overflow(self):
        # 2^31 - 1 + 2^30 does not fit 32 bits, and must still give +1
        self.assertEqual(rxf.scaled_displacement((1 << 31) - 1, 31), (1, False))
        self.assertEqual(rxf.scaled_displacement(1 << 30, 31), (1, False))
        self.assertEqual(rxf.scaled_displacement((1 << 30) - 1, 31), (0, False))
        self.assertEqual(rxf.scaled_displacement(-(1 << 31), 31), (-1, False))
        self.assertEqual(rxf.scaled_displacement(-(1 << 30), 31), (0, False))

    def test_saturation_flags(self):
        self.assertEqual(rxf.scaled_displacement(131071, 0), (131071, False))
        self.assertEqual(rxf.scaled_displacement(131072, 0), (131071, True))
        self.assertEqual(rxf.scaled_displacement(-131072, 0), (-131072, False))
        self.assertEqual(rxf.scaled_displacement(-131073, 0), (-131072, True))
        self.assertEqual(rxf.scaled_displacement((1 << 30) - 4096, 13), (131071, True))
        self.assertEqual(rxf.scaled_displacement((1 << 30) - 4097, 13), (131071, False))

    def test_squared_distance(self):
        self.assertEqual(rxf.squared_distance(131071, 0, 0), 16776960)
        self.assertEqual(rxf.squared_distance(131072, 0, 0), 1 << 24)
        self.assertEqual(rxf.squared_distance(22, 0, 0), 0)
        self.assertEqual(rxf.squared_distance(23, 0, 0), 1)
        self.assertEqual(rxf.squared_distance(32, 0, 0), 1)
        self.assertEqual(rxf.squared_distance(64, 0, 0), 4)

    def test_interpolation(self):
        self.assertEqual(rxf.interpolate(1, 0, 0), 256)
        self.assertEqual(rxf.interpolate(-1, 0, 0), -256)
        self.assertEqual(rxf.interpolate(0, 1, 128), 1)
        self.assertEqual(rxf.interpolate(0, 1, 127), 0)
        self.assertEqual(rxf.interpolate(0, -1, 128), 0)
        self.assertEqual(rxf.interpolate(0, -1, 129), -1)
        self.assertEqual(rxf.interpolate(32767, 32767, 65535), 16776576)
        self.assertEqual(rxf.interpolate(-32768, -32768, 65535), -16777088)

    def test_contribution(self):
        self.assertEqual(rxf.axis_contribution(1, 32), 1)
        self.assertEqual(rxf.axis_contribution(1, 31), 0)
        self.assertEqual(rxf.axis_contribution(-1, 32), 0)
        self.assertEqual(rxf.axis_contribution(-1, 33), -1)

    def test_table_word_fields(self):
        word = rxf.table_word(2, 512, -3, 256)
        self.assertEqual(word, 0x0100FFFD02000002)
        self.assertEqual(rxf.table_coefficients(word), (2, 512, -3, 256))

    def test_grouping_example(self):
        # 32 contributions of +2^35 in pipeline 0, 32 of -2^35 in pipeline 1
        share0 = share1 = 0
        for _ in range(32):
            share0 = rxf.accumulate(share0, 1 << 35, 40)
            share1 = rxf.accumulate(share1, -(1 << 35), 40)
        self.assertEqual(share0, (1 << 39) - 1)
        self.assertEqual(share1, -(1 << 39))
        self.assertEqual(rxf.saturate(share1 + share0, 40), -1)

    def test_energy_saturates_at_48_bits(self):
        total = (1 << 47) - 10
        total = rxf.accumulate(total, 1 << 24, 48)
        self.assertEqual(total, (1 << 47) - 1)
        total = rxf.accumulate(-(1 << 47) + 5, -(1 << 24), 48)
        self.assertEqual(total, -(1 << 47))

    def test_xorshift32(self):
        self.assertEqual(rxf.xorshift32(1), 270369)
        self.assertEqual(rxf.xorshift32(0), 0)

    def test_swap_index(self):
        self.assertEqual(rxf.swap_index(-5, 0), 5)
        self.assertEqual(rxf.swap_index(-63, 0), 63)
        self.assertEqual(rxf.swap_index(-64, 0), 63)
        self.assertEqual(rxf.swap_index(-(63 << 4), 4), 63)
        self.assertEqual(rxf.swap_index(-(63 << 4) + 1, 4), 62)
        self.assertEqual(rxf.swap_index(-(1 << 40), 127), 0)

    def test_log_entry(self):
        self.assertEqual(rxf.log_entry(0b01, 0, 0xE1, 5), 0x0005E101)
        self.assertEqual(rxf.log_entry(0b01, 1, 0xE4, 0x12345), 0x2345E405)


def j_beat(replica, x=0, y=0, z=0, atom_type=0):
    return rxf.position_beat(rxf.POS_J, replica, atom_type, x, y, z)


def i_beat(replica, x=0, y=0, z=0, atom_type=0):
    return rxf.position_beat(rxf.POS_I, replica, atom_type, x, y, z)


STEP_END = rxf.position_beat(rxf.POS_STEP_END)


class Unit(unittest.TestCase):

    def setUp(self):
        self.model = rxf.RxfModel()
        self.model.release_reset("both")

    def run_step(self, beats):
        out = []
        for beat in beats:
            out += self.model.position(beat)
        return [rxf.decode_force(beat) for beat in out]

    def test_reset_values(self):
        model = self.model
        self.assertEqual(model.read(rxf.ID), 0x52584603)
        self.assertEqual(model.read(rxf.SEED), 0x9E3779B9)
        self.assertEqual(model.read(rxf.LABELS), 0xE4)
        self.assertEqual(model.read(rxf.LOG_COUNT), 0)
        self.assertEqual(model.read(rxf.SWAP_LOG), 0)
        self.assertEqual(model.read(rxf.LOG_PEEK), 0)
        self.assertEqual(model.read(0x02C), 0)
        self.assertEqual(model.read(rxf.table_lo_address(3)), 0)

    def test_register_fields(self):
        model = self.model
        model.write(rxf.CONFIG, 0xFFFFFFFF)
        self.assertEqual(model.read(rxf.CONFIG), 0x7F1F)
        model.write(rxf.SEED, 0)
        self.assertEqual(model.read(rxf.SEED), 0x9E3779B9)
        model.write(rxf.SEED, 5)
        self.assertEqual(model.read(rxf.SEED), 5)
        self.assertEqual(model.generator, 5)
        model.write(rxf.ID, 0)
        self.assertEqual(model.read(rxf.ID), 0x52584603)

    def test_single_pair_by_hand(self):
        model = self.model
        model.write(rxf.table_lo_address(0), 0x02000002)
        model.write(rxf.table_hi_address(0), 0x0100FFFD)
        forces = self.run_step([j_beat(2, x=64), i_beat(2), STEP_END])
        # r2 = 4, fr = 520, e = -764, c = (520 * 64 + 32) >> 6 = 520
        self.assertEqual(forces, [(rxf.FRC_I, 2, (-520, 0, 0)),
                                  (rxf.FRC_J, 2, (520, 0, 0)),
                                  (rxf.FRC_STEP_END, 0, (0, 0, 0))])
        self.assertEqual(model.read(rxf.energy_lo_address(2)), 0xFFFFFD04)
        self.assertEqual(model.read(rxf.energy_hi_address(2)), 0xFFFFFFFF)
        # every delta is 0, so both even pairs swap
        self.assertEqual(model.read(rxf.LABELS), 0xB1)
        self.assertEqual(model.read(rxf.SWAP_LOG), 0x0000B103)
        self.assertEqual(model.read(rxf.STEP_COUNT), 1)
        self.assertEqual(model.read(rxf.STATUS) & rxf.STATUS_PARITY, rxf.STATUS_PARITY)

    def test_self_exclusion_and_saturated_axis(self):
        model = self.model
        model.write(rxf.table_lo_address(0), 0x00000100)
        model.write(rxf.table_hi_address(0), 0x00000001)
        model.write(rxf.table_lo_address(255), 0x7FFF7FFF)
        model.write(rxf.table_hi_address(255), 0x7FFF7FFF)
        forces = self.run_step([
            j_beat(0, atom_type=7),          # the i-atom itself
            j_beat(0, x=131072),             # clipped to 131071, flagged
            j_beat(0, x=0, atom_type=6),     # same place, other type
            i_beat(0, atom_type=7),
            STEP_END])
        self.assertEqual(forces[0], (rxf.FRC_I, 0, (0, 0, 0)))
        self.assertEqual([f[2] for f in forces[1:4]], [(0, 0, 0)] * 3)
        # only the pair of another type at distance 0 has energy
        self.assertEqual(model.read(rxf.energy_lo_address(0)), 256)

    def test_i_force_order(self):
        beats = [i_beat(0, x=1), i_beat(1, x=2), i_beat(0, x=3), i_beat(2, x=4),
                 i_beat(1, x=5), STEP_END]
        forces = self.run_step(beats)
        self.assertEqual([(kind, replica) for kind, replica, _ in forces],
                         [(1, 0), (1, 0), (1, 1), (1, 1), (1, 2), (2, 0)])

    def test_pipeline_grouping(self):
        model = self.model
        model.write(rxf.table_lo_address(255), 0x7FFF7FFF)
        model.write(rxf.table_hi_address(255), 0x7FFF7FFF)
        beats = []
        for slot in range(64):
            beats.append(j_beat(1, x=131071 if slot % 2 == 0 else -131071))
        forces = self.run_step(beats + [i_beat(1), STEP_END])
        self.assertEqual(forces[0], (rxf.FRC_I, 1, (-1, 0, 0)))

    def test_j_force_saturates_per_pair(self):
        model = self.model
        model.write(rxf.table_lo_address(255), 0x7FFF7FFF)
        model.write(rxf.table_hi_address(255), 0x7FFF7FFF)
        beats = [j_beat(3)] + [i_beat(3, x=-131071)] * 20 + [i_beat(3, x=131071)] * 2
        forces = self.run_step(beats + [STEP_END])
        pulling = forces[0][2][0]
        pushing = forces[21][2][0]
        self.assertTrue((1 << 34) < -pulling < (1 << 35))
        self.assertTrue((1 << 34) < pushing < (1 << 35))
        # saturated after 16 pairs, then two pairs from the other side
        self.assertEqual(forces[22][2][0], (1 << 39) - 1 - 2 * pushing)

    def test_limit_crossed_by_the_28th_pair(self):
        model = self.model
        model.write(rxf.table_lo_address(255), 0x7FFF7FFF)
        model.write(rxf.table_hi_address(255), 0x7FFF7FFF)
        reach = 75674
        j_atoms = [j_beat(0, reach, reach, reach), j_beat(0, -reach, -reach, -reach)]
        # r2 = 16777014, t = 65334, fr = 16750849, so c = 19806308550 on every axis
        forces = self.run_step(j_atoms + [i_beat(0)] * 27 + [STEP_END])
        self.assertEqual(forces[27][2], (27 * 19806308550,) * 3)
        self.assertEqual(forces[28][2], (-27 * 19806308550,) * 3)
        forces = self.run_step(j_atoms + [i_beat(0)] * 28 + [STEP_END])
        self.assertEqual(forces[28][2], ((1 << 39) - 1,) * 3)
        self.assertEqual(forces[29][2], (-(1 << 39),) * 3)

    def test_busy_table_write(self):
        model = self.model
        model.write(rxf.table_lo_address(9), 1)
        self.assertEqual(model.write(rxf.table_hi_address(9), 2), rxf.RESP_OKAY)
        model.position(j_beat(0))
        model.write(rxf.table_lo_address(9), 3)
        self.assertEqual(model.write(rxf.table_hi_address(9), 4), rxf.RESP_SLVERR)
        self.assertEqual(model.table[9], 0x0000000200000001)

    def test_sequence_errors(self):
        model = self.model
        self.run_step([j_beat(0)] * 65 + [STEP_END])
        self.assertTrue(model.read(rxf.STATUS) & rxf.STATUS_SEQ_ERROR)
        self.assertEqual(model.read(rxf.IRQ_STATUS), 3)
        model.write(rxf.STATUS, rxf.STATUS_SEQ_ERROR)
        model.write(rxf.IRQ_STATUS, 3)
        forces = self.run_step([j_beat(0), i_beat(0, x=1 << 31), j_beat(0),
                                rxf.position_beat(rxf.POS_RESERVED), STEP_END])
        self.assertEqual(len(forces), 3)
        self.assertTrue(model.read(rxf.STATUS) & rxf.STATUS_SEQ_ERROR)

    def test_log_overflow(self):
        model = self.model
        for _ in range(17):
            self.run_step([STEP_END])
        self.assertEqual(model.read(rxf.LOG_COUNT), 16)
        self.assertTrue(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
        entries = [model.read(rxf.SWAP_LOG) for _ in range(17)]
        self.assertEqual(entries[0] >> 16, 0)
        self.assertEqual(entries[15] >> 16, 15)
        self.assertEqual(entries[16], 0)

    def test_log_peek(self):
        model = self.model
        self.run_step([STEP_END])
        self.run_step([STEP_END])
        # every delta is 0: the even step accepts both pairs, the odd step its one pair
        first, second = 0x0000B103, 0x00017205
        self.assertEqual(model.read(rxf.LOG_PEEK), first)
        self.assertEqual(model.read(rxf.LOG_PEEK), first)
        self.assertEqual(model.read(rxf.LOG_COUNT), 2)
        self.assertEqual(model.write(rxf.LOG_PEEK, 0xFFFFFFFF), rxf.RESP_OKAY)
        self.assertEqual(model.read(rxf.LOG_COUNT), 2)
        self.assertEqual(model.read(0x02C), 0)
        # peek then pop, pop then peek
        self.assertEqual(model.read(rxf.SWAP_LOG), first)
        self.assertEqual(model.read(rxf.LOG_PEEK), second)
        self.assertEqual(model.read(rxf.SWAP_LOG), second)
        self.assertEqual(model.read(rxf.LOG_PEEK), 0)
        self.assertEqual(model.read(rxf.LOG_COUNT), 0)

    def test_log_peek_on_the_edge_of_a_push(self):
        # The read sees the log as it stood before the push, so it comes first here
        model = self.model
        self.assertEqual(model.read(rxf.LOG_PEEK), 0)
        self.run_step([STEP_END])
        self.assertEqual(model.read(rxf.LOG_COUNT), 1)
        for _ in range(15):
            self.run_step([STEP_END])
        oldest = model.read(rxf.LOG_PEEK)
        self.assertEqual(oldest, 0x0000B103)
        self.assertFalse(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
        self.assertEqual(model.read(rxf.LOG_PEEK), oldest)
        self.run_step([STEP_END])
        self.assertEqual(model.read(rxf.LOG_COUNT), 16)
        self.assertTrue(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
        self.assertEqual(model.read(rxf.IRQ_STATUS), rxf.IRQ_STEP_DONE | rxf.IRQ_ERROR)
        self.assertEqual(model.log[-1] >> 16, 15)
        # a pop on the edge of a push keeps the new entry
        model.write(rxf.STATUS, rxf.STATUS_LOG_OVERFLOW)
        self.assertEqual(model.read(rxf.SWAP_LOG), oldest)
        self.run_step([STEP_END])
        self.assertEqual(model.read(rxf.LOG_COUNT), 16)
        self.assertFalse(model.read(rxf.STATUS) & rxf.STATUS_LOG_OVERFLOW)
        self.assertEqual(model.log[-1] >> 16, 17)

    def test_swap_by_table(self):
        model = self.model
        model.write(rxf.table_lo_address(0), 0)
        model.write(rxf.table_hi_address(0), 0x00000001)     # e = 256 per pair
        model.write(rxf.beta_address(0), 10)
        model.write(rxf.beta_address(1), 20)
        u = model.upcoming_random(1)[0]
        model.write(rxf.exp_address(63), u)
        # E0 = 256 > E1 = 0 and beta0 < beta1: delta < 0, index 63, u < u fails
        self.run_step([j_beat(0), i_beat(0, x=64), STEP_END])
        self.assertEqual(model.read(rxf.SWAP_LOG) & 3, 0b10)

    def test_resets(self):
        model = self.model
        model.write(rxf.IRQ_ENABLE, 1)
        model.write(rxf.SEED, 77)
        self.run_step([STEP_END])
        model.assert_reset("core")
        self.assertEqual(model.read(rxf.STATUS) & 7, rxf.STATUS_CORE_RESET)
        self.assertEqual(model.read(rxf.STEP_COUNT), 0)
        self.assertEqual(model.read(rxf.LABELS), 0xE4)
        self.assertEqual(model.generator, rxf.SEED_DEFAULT)
        self.assertEqual(model.read(rxf.LOG_COUNT), 1)
        self.assertEqual(model.irq(), 1)
        model.release_reset("core")
        model.assert_reset("ctl")
        self.assertEqual(model.irq(), 0)
        self.assertEqual(model.read(rxf.LOG_COUNT), 0)
        self.assertEqual(model.read(rxf.IRQ_ENABLE), 0)


def replay(path):
    """Plays a case file against a fresh model, as the bench plays it against the unit."""
    model = rxf.RxfModel()
    model.release_reset("both")
    produced, expected = [], []
    armed = None
    fired = False
    stream = model
    lines = [line.split() for line in path.read_text().splitlines()]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
        if not line or line.startswith("#"):
            continue
        op, *args = line.split()
        if op in "Ww":
            address, data, response = (int(a, 16) for a in args)
            assert model.write(address, data) == response, where
        elif op in "RT":
            address, data, mask = (int(a, 16) for a in args)
            assert model.read(address) & mask == data, where
        elif op == "P":
            # An S line reads on the edge of this step end's log push, so it sees the log first
            following = next((words for words in lines[number:]
                              if words and words[0] != "F" and not words[0].startswith("#")), [])
            if following[:1] == ["S"]:
                address, data, mask = (int(a, 16) for a in following[1:])
                assert model.read(address) & mask == data, f"{where}, S line after it"
            produced += stream.position(int(args[0], 16))
        elif op == "F":
            expected.append(int(args[0], 16))
        elif op == "Q":
            assert produced == expected, where
        elif op == "I":
            assert model.irq() == int(args[0]), where
        elif op == "U":
            # Its Y reads are timed against the reset, which acts here at Z
            armed = "core"
            fired = False
        elif op == "X":
            domain, trigger = args[0], args[2]
            armed = domain
            fired = trigger == "now"
            if fired:
                model.assert_reset(domain)
            elif domain != "ctl":
                # A core reset cuts the step short, so its beats go to a copy.
                stream = copy.deepcopy(model)
        elif op == "Z":
            assert produced == expected[:len(produced)], where
            if not fired:
                model.assert_reset(armed)
            if armed != "ctl":
                produced, expected = [], []
            model.release_reset(armed)
            stream = model
            armed = None
        elif op == "E":
            assert produced == expected, where
            return len(expected)
    raise AssertionError(f"{path.name}: no E line")


def replay_sweep(path):
    """Plays a sweep file against the model, following both outcomes where a C line allows two.

    The operation between J and Z acts before the reset in the first outcome.
    In the second the reset acts first, and a core reset then drops the beat
    or a control reset the write.
    """
    models = [rxf.RxfModel()]
    models[0].release_reset("both")
    produced, expected = [], []
    armed = None
    swept = None
    second = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
        if not line or line.startswith("#"):
            continue
        op, *args = line.split()
        if op in "WwLD":
            address, data, *responses = (int(a, 16) for a in args)
            if swept is not None:
                assert op in "LD" and swept[2] is None, where
                swept[2] = (address, data, responses[-1])
                assert models[0].write(address, data) == responses[0], where
            else:
                assert op != "D", where
                assert all(model.write(address, data) == responses[0] for model in models), where
        elif op == "R":
            address, data, mask = (int(a, 16) for a in args)
            assert all(model.read(address) & mask == data for model in models), where
        elif op == "K":
            address, first, other, mask = (int(a, 16) for a in args)
            assert len(models) == 2, where
            assert models[0].read(address) & mask == first, where
            assert models[1].read(address) & mask == other, where
        elif op == "P":
            beat = int(args[0], 16)
            if swept is not None:
                assert swept[2] is None, where
                swept[2] = beat
                swept[3] = models[0].position(beat)
                produced += swept[3]
            else:
                released = [model.position(beat) for model in models]
                assert all(out == released[0] for out in released), where
                produced += released[0]
        elif op == "F":
            expected.append(int(args[0], 16))
        elif op == "Q":
            assert produced == expected, where
        elif op == "I":
            assert all(model.irq() == int(args[0]) for model in models), where
        elif op == "X":
            assert args[2] == "now" and armed is None, where
            armed = args[0]
            for model in models:
                model.assert_reset(armed)
        elif op == "J":
            assert armed is None, where
            assert all(gen_cases.model_state(model) == gen_cases.model_state(models[0])
                       for model in models), f"{where}: outcomes of the last sweep still differ"
            models = models[:1]
            armed = args[0]
            swept = [armed, copy.deepcopy(models[0]), None, []]
        elif op == "Z":
            assert armed is not None, where
            for model in models:
                model.assert_reset(armed)
            second = None
            if swept is not None:
                _, second, operation, released = swept
                assert operation is not None, where
                second.assert_reset(armed)
                if isinstance(operation, int) and armed == "ctl":
                    assert second.position(operation) == released, where
                elif not isinstance(operation, int) and armed == "core":
                    address, data, response = operation
                    assert second.write(address, data) == response, where
            if armed != "ctl":
                assert produced == expected[:len(produced)], where
                produced, expected = [], []
            for model in models + ([second] if second is not None else []):
                model.release_reset(armed)
            armed = None
            swept = None
        elif op == "C":
            assert second is not None, where
            models = [models[0], second]
        elif op == "E":
            assert produced == expected, where
            return len(expected)
    raise AssertionError(f"{path.name}: no E line")


class CaseFiles(unittest.TestCase):

    def test_generated_files_are_current(self):
        generated = gen_cases.generate()
        for name, case in generated.items():
            path = gen_cases.CASE_DIR / f"{name}.txt"
            self.assertTrue(path.exists(), path)
            self.assertEqual(path.read_text(), case.text(), path)

    def test_every_file_parses(self):
        paths = sorted(gen_cases.CASE_DIR.glob("*.txt"))
        self.assertEqual({p.stem for p in paths}, set(gen_cases.RUNS))
        for path in paths:
            gen_cases.check_case_file(path)

    def test_every_file_replays(self):
        for path in sorted(gen_cases.CASE_DIR.glob("*.txt")):
            (replay_sweep if path.stem in gen_cases.SWEEPS else replay)(path)

    def test_log_reads_on_the_edge_of_a_push(self):
        lines = (gen_cases.CASE_DIR / "swap.txt").read_text().splitlines()
        same_edge = [tuple(int(n, 16) for n in line.split()[1:3]) for line in lines
                     if line.startswith("S ")]
        self.assertEqual(len(same_edge), 3)
        (empty_address, empty), (full_address, oldest), (pop_address, popped) = same_edge
        self.assertEqual((empty_address, empty), (rxf.LOG_PEEK, 0))
        self.assertEqual((full_address, pop_address), (rxf.LOG_PEEK, rxf.SWAP_LOG))
        self.assertNotEqual(oldest, 0)
        self.assertEqual(popped, oldest)
        tight = [line.split()[1] for line in lines if line.startswith("T ")]
        self.assertIn(["028", "020", "028"], [tight[i:i + 3] for i in range(len(tight) - 2)])
        self.assertIn(["020", "028", "020"], [tight[i:i + 3] for i in range(len(tight) - 2)])

    def test_timed_reads_follow_the_status_table(self):
        busy, ready, core, parity = (rxf.STATUS_BUSY, rxf.STATUS_READY, rxf.STATUS_CORE_RESET,
                                     rxf.STATUS_PARITY)
        case = gen_cases.Case("timed reads")
        case.setup()
        case.beats([gen_cases.STEP_END])
        case.finish_step()
        case.beats([gen_cases.j_beat(0, gen_cases.atom_at(1, 2, 3))])
        case.accept()

        # Core reset of 8 cycles with c on a ctl_clk edge
        reads = [("fall", d, rxf.STATUS) for d in (0, 2, 4)]
        reads += [("fall", d, rxf.STEP_COUNT) for d in (2, 4)]
        reads += [("rise", d, rxf.STATUS) for d in (0, 2)]
        reads += [("ready", k, rxf.STATUS) for k in (-1, 0)]
        case.timed_reset(8, True, reads)
        values = [int(line.split()[4], 16) for line in case.lines if line.startswith("Y ")]
        self.assertEqual(values, [busy | ready | parity, busy | ready | parity | core, core,
                                  1, 0, core, 0, 0, ready])

        # Step with its first beat between ctl_clk edges
        beats = [gen_cases.j_beat(1, gen_cases.atom_at(4, 5, 6))] * 12 + [gen_cases.STEP_END]
        reads = [("first", 1, rxf.STATUS), ("first", 3, rxf.STATUS)]
        reads += [("done", k, address) for address in (rxf.STATUS, rxf.STEP_COUNT, rxf.LABELS)
                  for k in (-2, -1, 0)]
        reads += [("done", k, rxf.IRQ_STATUS) for k in (-1, 0)]
        case.timed_step(False, beats, reads)
        timed = [line.split()[4:] for line in case.lines if line.startswith("Y ")][-13:]
        self.assertTrue(all(mask == "ffffffff" for _, mask in timed))
        self.assertEqual([int(value, 16) for value, _ in timed],
                         [ready, busy | ready, busy | ready, busy | ready | parity, ready | parity,
                          0, 1, 1, 0xE4, 0xB1, 0xB1, 0, rxf.IRQ_STEP_DONE])

    def test_timed_and_held_lines_are_checked(self):
        bad = ["G", "H 5", "U 3 1\nZ", "U 24 2\nZ", "U 24 1\nY edge 0 008 0 ffffffff\nZ",
               "U 24 1\nY fall +2 008 0 ffffffff\nZ", "U 24 1\nY fall 2 008 4 3\nZ",
               "V 1\nY first 2 8"]
        good = ["H 5\nG", "U 24 1\nY fall -6 008 3 ffffffff\nY ready 0 008 2 ffffffff\nZ",
                "V 0\nY first 1 008 2 ffffffff\nY done -1 008 23 ffffffff\nQ"]
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "case.txt"
            for body in bad:
                path.write_text(f"{gen_cases.HEADER}\n{body}\nE\n")
                with self.assertRaises(ValueError, msg=body):
                    gen_cases.check_case_file(path)
            for body in good:
                path.write_text(f"{gen_cases.HEADER}\n{body}\nE\n")
                gen_cases.check_case_file(path)

    def test_s_line_needs_a_step_end(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "case.txt"
            path.write_text(f"{gen_cases.HEADER}\nR 000 0 0\nS 028 0 ffffffff\nE\n")
            with self.assertRaises(ValueError):
                gen_cases.check_case_file(path)
            path.write_text(f"{gen_cases.HEADER}\nP 800000000000000000000000000\n"
                            f"F 8000000000000000000000000000000\nS 028 0 ffffffff\nQ\nE\n")
            gen_cases.check_case_file(path)


if __name__ == "__main__":
    unittest.main()
