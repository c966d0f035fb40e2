"""Training length T of 8 or 16: register, latch, frame sizes and round trips."""

import os
import random
import unittest

from model.uruk import cases, channel, decoder, frame, interleaver, registers
from model.uruk import soft_mapper, transmitter
from model.uruk.ingress import Ingress
from model.uruk.receiver import run_frame
from model.uruk.registers import Config
from model.uruk.sample_buffer import SampleBuffer


def frame_words(length, rng):
    return [(tag, rng.randrange(-2047, 2048))
            for _ in range(2 * length) for tag in range(8)]


class TrainingRegister(unittest.TestCase):

    def test_reset_value_and_read_back(self):
        regs = registers.Registers()
        self.assertEqual(regs.read(registers.TRAIN_LEN), 8)
        self.assertEqual(regs.config().train_len, 8)

    def test_writes_store_8_or_16(self):
        for data, stored in ((0, 8), (1, 8), (8, 8), (12, 8), (15, 8),
                             (16, 16), (17, 16), (24, 16), (128, 16), (255, 16),
                             (0x110, 16), (0x10F, 8)):
            regs = registers.Registers()
            regs.write(registers.TRAIN_LEN, 16)
            regs.write(registers.TRAIN_LEN, data)
            self.assertEqual(regs.read(registers.TRAIN_LEN), stored, data)
            self.assertEqual(regs.config().train_len, stored, data)

    def test_other_registers_unchanged(self):
        regs = registers.Registers()
        for address, data in ((registers.FRAME_LEN, 24), (registers.PASSES, 2),
                              (registers.LAMBDA, 9), (registers.P_INIT, 1)):
            regs.write(address, data)
        before = {address: regs.read(address) for address in range(0x80)
                  if address != registers.TRAIN_LEN}
        regs.write(registers.TRAIN_LEN, 16)
        after = {address: regs.read(address) for address in before}
        self.assertEqual(after, before)

    def test_frame_len_reads_back_as_written_at_16(self):
        for frame_len in (24, 28, 31):
            regs = registers.Registers()
            regs.write(registers.TRAIN_LEN, 16)
            regs.write(registers.FRAME_LEN, frame_len)
            self.assertEqual(regs.read(registers.FRAME_LEN), frame_len)
            self.assertEqual(regs.config().frame_len, frame_len)

    def test_only_rst_n_resets_it(self):
        regs = registers.Registers()
        regs.write(registers.TRAIN_LEN, 16)
        regs.write(registers.FRAME_LEN, 40)
        regs.status = 0x02
        regs.frames = 3
        regs.core_reset()
        self.assertEqual(regs.read(registers.TRAIN_LEN), 16)
        self.assertEqual(regs.read(registers.FRAME_LEN), 40)
        self.assertEqual(regs.read(registers.FRAMES), 0)

        ingress = Ingress()
        ingress.reset()
        self.assertEqual(regs.read(registers.TRAIN_LEN), 16)

        regs.reset()
        self.assertEqual(regs.read(registers.TRAIN_LEN), 8)
        self.assertEqual(regs.read(registers.FRAME_LEN), 128)


class FrameShape(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual(frame.sizes(32, 16), (16, 32, 12))
        self.assertEqual(frame.sizes(64, 16), (48, 96, 44))
        self.assertEqual(frame.sizes(128, 16), (112, 224, 108))
        self.assertEqual(frame.sizes(128, 8), (120, 240, 116))
        self.assertEqual((frame.sizes(128, 16)[2] + 7) // 8, 14)

    def test_short_frames_at_16_are_taken_as_32(self):
        for frame_len in range(24, 129):
            self.assertEqual(frame.latched_length(frame_len, 8), frame_len)
            self.assertEqual(frame.latched_length(frame_len, 16), max(frame_len, 32))

    def test_training_symbols(self):
        bits = ((0, 0), (1, 1), (0, 1), (1, 0), (1, 1), (0, 0), (1, 0), (0, 1),
                (1, 1), (0, 1), (0, 0), (1, 0), (0, 0), (0, 1), (1, 0), (1, 1))
        for n, (in_phase, quadrature) in enumerate(bits):
            self.assertEqual(frame.training_symbol(n),
                             (frame.bit_symbol(in_phase), frame.bit_symbol(quadrature)), n)

    def test_transmitter_places_data_after_t_symbols(self):
        rng = random.Random(21)
        for length in (32, 64, 128):
            info = transmitter.information_bits(rng, frame.sizes(length, 16)[2])
            symbols = transmitter.symbols(info, length, 16)
            self.assertEqual(len(symbols), length)
            self.assertEqual(symbols[:16], [frame.training_symbol(n) for n in range(16)])
            channel_bits = interleaver.interleave(frame.encode(info))
            for m in range(length - 16):
                self.assertEqual(symbols[m + 16], (frame.bit_symbol(channel_bits[2 * m]),
                                                   frame.bit_symbol(channel_bits[2 * m + 1])))


class Latch(unittest.TestCase):
    """FRAME_LEN and TRAIN_LEN are latched together at a frame's first word."""

    def fill(self, buffer, words, registers_at):
        for k, (tag, data) in enumerate(words):
            frame_len, train_len = registers_at(k)
            buffer.word(k == 0, tag, data, frame_len, train_len)

    def test_write_while_a_frame_fills(self):
        rng = random.Random(31)
        buffer = SampleBuffer()
        words = frame_words(40, rng)
        self.fill(buffer, words, lambda k: (40, 16) if k == 0 else (24, 8))
        self.assertEqual(len(buffer.completed), 1)
        _, length, stored, training = buffer.completed[0]
        self.assertEqual((length, training, len(stored)), (40, 16, 640))

    def test_write_while_a_frame_waits(self):
        rng = random.Random(32)
        buffer = SampleBuffer()
        self.fill(buffer, frame_words(40, rng), lambda k: (40, 16))
        self.assertEqual(buffer.full, [True, False])

        # TRAIN_LEN = 8 while the first frame waits in buffer 0
        self.fill(buffer, frame_words(40, rng), lambda k: (40, 8))
        self.assertEqual([(entry[0], entry[1], entry[3]) for entry in buffer.completed],
                         [(0, 40, 16), (1, 40, 8)])

        buffer.release(0)
        self.fill(buffer, frame_words(40, rng), lambda k: (40, 16) if k == 0 else (40, 8))
        self.assertEqual(buffer.completed[2][0], 0)
        self.assertEqual(buffer.completed[2][3], 16)

    def test_short_frame_len_at_16_expects_512_words(self):
        rng = random.Random(33)
        for frame_len in (24, 28, 31):
            buffer = SampleBuffer()
            words = frame_words(32, rng)
            self.fill(buffer, words[:16 * frame_len], lambda k: (frame_len, 16))
            self.assertEqual(buffer.completed, [], frame_len)
            for k, (tag, data) in enumerate(words[16 * frame_len:]):
                buffer.word(False, tag, data, frame_len, 16)
            self.assertEqual(len(buffer.completed), 1, frame_len)
            _, length, stored, training = buffer.completed[0]
            self.assertEqual((length, training, len(stored)), (32, 16, 512))

    def test_core_reset_frees_both_buffers(self):
        rng = random.Random(34)
        buffer = SampleBuffer()
        self.fill(buffer, frame_words(32, rng), lambda k: (32, 16))
        self.fill(buffer, frame_words(32, rng), lambda k: (32, 16))
        buffer.core_reset()
        self.assertEqual(buffer.full, [False, False])

    def test_receiver_uses_the_latched_pair(self):
        case = dict(cases.TRAINING_CASES["t16_l32"])
        config, info, samples = cases.transmitted(case)
        words = cases.stream(samples)
        buffer = SampleBuffer()
        ingress = Ingress()
        for k, (tag, data) in enumerate(words):
            taken = ingress.word(1024 if k == 0 else 0, tag, data)
            buffer.word(*taken, *((24, 16) if k == 0 else (128, 8)))
        _, length, _, training = buffer.completed[0]
        latched = Config(frame_len=length, passes=config.passes,
                         lambda_setting=config.lambda_setting, pll_k1=config.pll_k1,
                         pll_k2=config.pll_k2, llr_scale=config.llr_scale,
                         p_init=config.p_init, train_len=training)
        result = run_frame(samples, latched)
        self.assertEqual(result["shape"], (32, 16))
        self.assertEqual(result["bits"], info)


def channel_free_steps(info, length, training, scale=16):
    """Decoder input of a noise-free frame through the mapper and the interleaver."""
    data, coded_bits, _ = frame.sizes(length, training)
    symbols = transmitter.symbols(info, length, training)[training:]
    pi = interleaver.permutation(coded_bits)
    memory = [0] * coded_bits
    for m, (re, im) in enumerate(symbols):
        memory[pi[2 * m]] = soft_mapper.llr(re, scale)
        memory[pi[2 * m + 1]] = soft_mapper.llr(im, scale)
    return [(memory[2 * k], memory[2 * k + 1]) for k in range(data)]


class RoundTrip(unittest.TestCase):

    def test_channel_free_at_every_length(self):
        rng = random.Random(41)
        for frame_len in range(24, 129):
            length = frame.latched_length(frame_len, 16)
            data, coded_bits, info_bits = frame.sizes(length, 16)
            info = transmitter.information_bits(rng, info_bits)
            run = decoder.decode(channel_free_steps(info, length, 16), info_bits)
            self.assertEqual(len(run["extrinsic"]), data, frame_len)
            self.assertEqual(run["bits"], info, frame_len)

    def test_clean_channel_through_the_receiver(self):
        # 20 dB, two passes: the clean two-path channel decodes at both T
        for frame_len in (24, 28, 31, 32, 64, 128):
            rng = random.Random(4200 + frame_len)
            config = Config(frame_len=frame_len, passes=2, lambda_setting=4,
                            pll_k1=4, pll_k2=8, llr_scale=16, p_init=2, train_len=16)
            length = frame.latched_length(frame_len, 16)
            info = transmitter.information_bits(rng, frame.sizes(length, 16)[2])
            symbols = transmitter.symbols(info, length, 16)
            responses = channel.impulse_responses(rng, cases.TWO_PATHS, 0.6)
            samples = channel.receive(rng, symbols, responses, 20.0)

            buffered = cases.frame_from_stream(cases.stream(samples), frame_len, 16)
            self.assertEqual(buffered, samples, frame_len)
            result = run_frame(buffered, config, trace=True)
            sent = frame.pack_bytes(info)
            self.assertEqual(result["bytes"], sent + [0] * (15 - len(sent)), frame_len)
            self.assertEqual(result["shape"], (length, 16))
            self.assertEqual(result["sizes"], frame.sizes(length, 16))

            # training decisions, LLR writes and soft fetch by n against T
            for entry in result["symbols"]:
                n = entry["n"]
                if n < 16:
                    self.assertEqual(entry["d"], frame.training_symbol(n), (frame_len, n))
                    self.assertIsNone(entry["llr"], (frame_len, n))
                    self.assertIsNone(entry["fb_llr"], (frame_len, n))
                else:
                    self.assertIsNotNone(entry["llr"], (frame_len, n))
                    self.assertEqual(entry["fb_llr"] is None, entry["pass"] == 0, (frame_len, n))
            for run in result["runs"]:
                self.assertEqual(len(run["steps"]), length - 16)
                self.assertEqual(len(run["bits"]), length - 20)

    def test_frame_len_below_32_decodes_as_32(self):
        case = dict(cases.TRAINING_CASES["t16_l32"])
        _, _, samples = cases.transmitted(case)
        outputs = []
        for frame_len in (24, 28, 31, 32):
            config = Config(frame_len=frame_len, passes=2, train_len=16, p_init=2)
            result = run_frame(samples, config)
            outputs.append((result["bytes"], result["taps"], result["llr0"], result["llr1"]))
        self.assertEqual(outputs[1:], outputs[:1] * 3)


class TrainingInterleaver(unittest.TestCase):

    def coded_bits_that_occur(self):
        found = set()
        for frame_len in range(0, 256):
            stored = registers.clamp(registers.FRAME_LEN, frame_len)
            for train_len in frame.TRAINING_LENGTHS:
                length = frame.latched_length(stored, train_len)
                found.add(frame.sizes(length, train_len)[1])
        return sorted(found)

    def test_permutation_for_every_coded_bit_count(self):
        found = self.coded_bits_that_occur()
        self.assertEqual(found, list(range(32, 241, 2)))
        for coded_bits in found:
            pi = interleaver.permutation(coded_bits)
            self.assertEqual(sorted(pi), list(range(coded_bits)), coded_bits)
            self.assertEqual(pi, [(127 * q) % coded_bits for q in range(coded_bits)])

    def test_step_is_wrong_below_32(self):
        # the reason FRAME_LEN below 32 is taken as 32 at T = 16
        self.assertEqual(interleaver.step(24), 55)
        for coded_bits in range(16, 31, 2):
            self.assertNotEqual(interleaver.step(coded_bits), 127 % coded_bits, coded_bits)
        for coded_bits in range(32, 241, 2):
            self.assertEqual(interleaver.step(coded_bits), 127 % coded_bits, coded_bits)


class TrainingCases(unittest.TestCase):

    def test_committed_files_are_the_model_output(self):
        root = os.path.join(os.path.dirname(__file__), os.pardir, os.pardir, "eco", "cases")
        for name in sorted(cases.TRAINING_CASES):
            directory = os.path.join(root, name)
            config, info, samples = cases.transmitted(cases.TRAINING_CASES[name])
            words = ["%04x" % cases.stream_word(tag, data) for tag, data in cases.stream(samples)]
            self.assertEqual(cases.read_lines(os.path.join(directory, "samples.hex")), words, name)

            loaded, buffered = cases.load(directory)
            self.assertEqual(buffered, samples, name)
            result = run_frame(buffered, loaded)
            self.assertEqual(result["bits"], info, name)
            for file_name, lines in cases.expected_files(loaded, result, info, True).items():
                stored = cases.read_lines(os.path.join(directory, file_name))
                self.assertEqual(stored, lines, (name, file_name))


if __name__ == "__main__":
    unittest.main()
