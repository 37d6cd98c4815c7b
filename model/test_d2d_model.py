#!/usr/bin/env python3
import random
import sys
import tempfile
import unittest
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import d2d_model as m  # noqa: E402

REPO = Path(__file__).resolve().parent.parent


def crc_by_division(data):
    """Independent CRC: message bits as a polynomial, first bit highest, times x^16 mod G."""
    message = bytes(data) + bytes(m.CRC_MESSAGE_BYTES - len(data))
    value = 0
    for byte in message:
        for bit in range(8):
            value = value << 1 | ((byte >> bit) & 1)
    value <<= 16
    generator = 0x18005
    for degree in range(value.bit_length() - 1, 15, -1):
        if value >> degree & 1:
            value ^= generator << (degree - 16)
    return value


class CrcTest(unittest.TestCase):
    def test_forms_agree(self):
        rng = random.Random(1)
        for length in (0, 1, 66, 126, 128):
            for _ in range(20):
                data = bytes(rng.getrandbits(8) for _ in range(length))
                self.assertEqual(m.crc16(data), m.crc16_bitwise(data))
                self.assertEqual(m.crc16(data), crc_by_division(data))

    def test_zero_and_linearity(self):
        self.assertEqual(m.crc16(bytes(66)), 0)
        rng = random.Random(2)
        a = bytes(rng.getrandbits(8) for _ in range(126))
        b = bytes(rng.getrandbits(8) for _ in range(126))
        both = bytes(x ^ y for x, y in zip(a, b))
        self.assertEqual(m.crc16(both), m.crc16(a) ^ m.crc16(b))

    def test_zero_extension_counts(self):
        # The message is padded at the top to 128 bytes, so a trailing zero byte changes nothing.
        data = bytes(range(66))
        self.assertEqual(m.crc16(data), m.crc16(data + bytes(1)))

    def test_single_bit(self):
        message = bytearray(66)
        message[0] = 1
        self.assertEqual(m.crc16(message), crc_by_division(message))
        self.assertNotEqual(m.crc16(message), 0)

    def test_too_long(self):
        with self.assertRaises(ValueError):
            m.crc16(bytes(129))


class FlitTest(unittest.TestCase):
    def test_header_fields(self):
        header = m.build_header(0xA5, m.KIND_NAK, 1, 5, 2)
        self.assertEqual(header, 0xA5 | 2 << 8 | 1 << 10 | 5 << 11 | 2 << 14)
        self.assertEqual(m.parse_header(header),
                         {"sequence": 0xA5, "kind": 2, "stack": 1, "protocol": 5, "upper": 2})
        with self.assertRaises(ValueError):
            m.build_header(256, 0)

    def test_flit68(self):
        payload = m.known_payload(3)
        flit = m.build_flit68(m.build_header(7, m.KIND_EXPLICIT, 0, 1), payload)
        self.assertEqual(len(flit), 68)
        self.assertEqual(flit[0], 7)
        self.assertEqual(flit[1], 1 << 3)
        self.assertEqual(m.payload68(flit), payload)
        crc = m.crc16(flit[:66])
        self.assertEqual(flit[66], crc & 0xFF)
        self.assertEqual(flit[67], crc >> 8)
        self.assertTrue(m.check_flit68(flit))
        for bit in (0, 100, 527, 543):
            damaged = bytearray(flit)
            damaged[bit // 8] ^= 1 << (bit % 8)
            self.assertFalse(m.check_flit68(bytes(damaged)))

    def test_flit256(self):
        image = bytes(m.known_payload(9, 256))
        flit = m.flit256_from_stack(m.build_header(9, m.KIND_ACK, 1, 2), image)
        half0, half1 = m.halves256(flit)
        self.assertTrue(m.check_half256(half0))
        self.assertTrue(m.check_half256(half1))
        self.assertEqual(flit[1] >> 6, image[1] >> 6)
        self.assertEqual(flit[2:126], image[2:126])
        self.assertEqual(flit[128:254], image[128:254])
        self.assertEqual(half1[126] | half1[127] << 8, m.crc16(image[128:254]))
        delivered = m.delivered256(flit)
        self.assertEqual(delivered[0], 0)
        self.assertEqual(delivered[1], image[1] & 0xC0)
        self.assertEqual(delivered[126:128], bytes(2))
        self.assertEqual(delivered[254:], bytes(2))
        damaged = bytearray(flit)
        damaged[200] ^= 0x10
        self.assertTrue(m.check_half256(bytes(damaged[:128])))
        self.assertFalse(m.check_half256(bytes(damaged[128:])))

    def test_nop_and_pause(self):
        nop = m.nop_flit(68, nak=True, number=12)
        fields = m.parse_header(m.header_of(nop))
        self.assertEqual((fields["kind"], fields["sequence"], fields["protocol"], fields["stack"]),
                         (m.KIND_NAK, 12, 0, 0))
        self.assertEqual(m.payload68(nop), bytes(64))
        pause = m.pause_flit(68)
        self.assertEqual(m.parse_header(m.header_of(pause))["kind"], m.KIND_PAUSE)


class PackingTest(unittest.TestCase):
    def test_pattern(self):
        pattern = m.packing_pattern()
        self.assertEqual(len(pattern), 17)
        self.assertEqual(sum(taken for _, taken in pattern), 32)
        self.assertEqual([leftover for leftover, _ in pattern],
                         [0, 2, 4, 6, 8, 10, 12, 14, 16, 1, 3, 5, 7, 9, 11, 13, 15])

    def test_flit_ends(self):
        # A beat never holds more than two flit ends.
        flits, beats = m.packed_stream(34)
        ends = {}
        for _, beat, dword, _ in flits:
            end = beat * 32 + dword + 16
            ends[end // 32] = ends.get(end // 32, 0) + 1
        self.assertLessEqual(max(ends.values()), 2)
        self.assertEqual(len(flits), 64)

    def test_round_trip(self):
        flits, beats = m.packed_stream(40, idle=range(18, 21))
        aligner = m.Aligner68()
        received = []
        for beat in beats:
            received.extend(aligner.push(beat))
        sent = [flit for _, _, _, flit in flits]
        self.assertEqual([flit for flit, _ in received], sent[:len(received)])
        self.assertTrue(all(good for _, good in received))
        self.assertGreaterEqual(len(received), len(sent) - 1)
        nops = [flit for flit, _ in received if m.parse_header(m.header_of(flit))["protocol"] == 0]
        self.assertGreater(len(nops), 0)

    def test_pause_at_every_offset(self):
        # The partner pauses after a flit that ends at each dword offset of a beat.
        for skip in range(17):
            stream = [m.nop_flit(68) for _ in range(skip)]
            stream.append(m.pause_flit(68))
            data = b"".join(stream)
            data += bytes(-len(data) % m.BEAT_BYTES)
            after = [m.build_flit68(m.build_header(n, 0, 0, 1), m.known_payload(n)) for n in (1, 2, 3)]
            tail = b"".join(after)
            tail += bytes(-len(tail) % m.BEAT_BYTES)
            aligner = m.Aligner68()
            received = []
            beats = [data[i:i + 128] for i in range(0, len(data), 128)]
            for beat in beats:
                received.extend(aligner.push(beat))
            received.extend(aligner.push(bytes(128), valid=False))
            for i in range(0, len(tail), 128):
                received.extend(aligner.push(tail[i:i + 128]))
            self.assertTrue(all(good for _, good in received), skip)
            self.assertEqual([flit for flit, _ in received][-3:], after, skip)


def run_link(link, payloads, limit=20000):
    for index in range(payloads):
        link.offer(0, index % 2, m.known_payload(index))
        link.offer(1, index % 2, m.known_payload(1000 + index))
    slot = 0
    while slot < limit and not link.idle():
        link.step(slot)
        slot += 1
    for _ in range(2 * link.latency + 2):
        link.step(slot)
        slot += 1
    return slot


class RetryTest(unittest.TestCase):
    def expect_exact(self, link, payloads):
        for side, base in ((1, 0), (0, 1000)):
            got = [payload for _, payload in link.delivered[side]]
            self.assertEqual(got, [m.known_payload(base + i) for i in range(payloads)])

    def test_clean_link_wraps(self):
        link = m.RetryLink(latency=8)
        run_link(link, 700)
        self.expect_exact(link, 700)
        self.assertEqual(link.tx[0].replays_started, 0)

    def test_corruption_and_retrain(self):
        for seed in range(6):
            rng = random.Random(seed)
            link = m.RetryLink(latency=rng.randint(1, 12), replay_timer=48, replay_limit=15,
                               corrupt=lambda side, slot: rng.random() < 0.03,
                               retrain_at=[rng.randint(50, 900) for _ in range(3)])
            run_link(link, 600)
            self.assertFalse(link.tx[0].link_error or link.tx[1].link_error, seed)
            self.expect_exact(link, 600)

    def test_256_byte_format(self):
        rng = random.Random(7)
        link = m.RetryLink(flit_format=256, latency=6, replay_timer=40,
                           corrupt=lambda side, slot: rng.random() < 0.05)
        for index in range(150):
            link.offer(0, index % 2, m.known_payload(index, 256))
        run_link(link, 0)
        expected = [m.delivered256(m.flit256_from_stack(0, m.known_payload(i, 256))) for i in range(150)]
        self.assertEqual([payload for _, payload in link.delivered[1]], expected)

    def test_window_limit(self):
        tx = m.RetryTransmitter(68)
        offered = deque((0, m.known_payload(i)) for i in range(200))
        sent = 0
        while tx.next_flit(offered, lambda: (False, 0), (1, 2))[1] is not None:
            sent += 1
        self.assertEqual(sent, 127)
        tx.receive_acknak(False, 10)
        self.assertEqual(len(tx.unacked), 117)

    def test_replay_limit(self):
        tx = m.RetryTransmitter(68, replay_timer=16, replay_limit=4)
        offered = deque([(0, m.known_payload(0))])
        tx.next_flit(offered, lambda: (False, 0), (1, 2))
        for _ in range(4 * 16):
            tx.tick()
        self.assertEqual(tx.replays_started, 4)
        self.assertFalse(tx.link_error)
        for _ in range(16):
            tx.tick()
        self.assertTrue(tx.link_error)

    def test_replay_starts_explicit(self):
        # Model case: a replay that begins where the alternation would give an implicit header.
        tx = m.RetryTransmitter(68, replay_timer=4)
        offered = deque([(0, m.known_payload(0))])
        first, _ = tx.next_flit(offered, lambda: (False, 0), (1, 2))
        for _ in range(4):
            tx.tick()
        again, sequence = tx.next_flit(deque(), lambda: (False, 0), (1, 2))
        self.assertEqual(sequence, 1)
        self.assertEqual(m.parse_header(m.header_of(again))["kind"], m.KIND_EXPLICIT)
        self.assertEqual(again, first)

    def test_retrain_with_replay_in_flight(self):
        # Model case: the retrain drops the replayed copy of 1, and the copy of 2 after it
        # must not be taken as number 3.
        link = m.RetryLink(latency=3, replay_timer=6, retrain_at=[9])
        run_link(link, 4)
        self.expect_exact(link, 4)

    def test_ack_outside_window_frees_nothing(self):
        tx = m.RetryTransmitter(68)
        offered = deque((0, m.known_payload(i)) for i in range(3))
        for _ in range(3):
            tx.next_flit(offered, lambda: (False, 0), (1, 2))
        tx.receive_acknak(False, 200)
        self.assertEqual(len(tx.unacked), 3)

    def test_receiver_rules(self):
        rx = m.RetryReceiver()
        explicit = {"kind": 0, "sequence": 1, "protocol": 1, "stack": 0, "upper": 0}
        implicit = {"kind": 1, "sequence": 0, "protocol": 1, "stack": 0, "upper": 0}
        self.assertEqual(rx.receive(implicit, True)[0], ("drop", "untrusted"))
        self.assertEqual(rx.receive(explicit, True)[0], ("deliver", 1))
        self.assertEqual(rx.receive(implicit, True)[0], ("deliver", 2))
        self.assertEqual(rx.receive(explicit, True)[0], ("drop", "duplicate"))
        self.assertEqual(rx.receive(dict(explicit, sequence=5), True)[0], ("drop", "gap"))
        self.assertEqual(rx.acknak(), (True, 2))
        self.assertEqual(rx.acknak(), (False, 2))
        self.assertEqual(rx.receive(explicit, False)[0], ("drop", "crc"))
        self.assertFalse(rx.nak_due)
        self.assertEqual(rx.receive(dict(explicit, sequence=3), True)[0], ("deliver", 3))
        self.assertEqual(rx.receive(explicit, False)[0], ("drop", "crc"))
        self.assertEqual(rx.acknak(), (True, 3))


def flit256(number):
    header = m.build_header(number, m.KIND_EXPLICIT, 0, 1)
    return m.flit256_from_stack(header, m.known_payload(number, 256))


class Flit256ReceiveTest(unittest.TestCase):
    def receiver(self, retry=True):
        rx = m.RetryReceiver(retry=retry)
        first, second = m.halves256(flit256(1))
        self.assertIsNone(rx.receive_half(first))
        self.assertEqual(rx.receive_half(second), (("deliver", 1), None))
        return rx

    def test_half0_fails_then_half1(self):
        for half1_good in (True, False):
            rx = self.receiver()
            first, second = m.halves256(flit256(2))
            self.assertIsNone(rx.receive_half(m.corrupted(first)))
            self.assertEqual(rx.crc_errors, 1)
            self.assertEqual(rx.receive_half(second if half1_good else m.corrupted(second)),
                             (("drop", "crc"), None))
            self.assertEqual(rx.crc_errors, 1)
            self.assertEqual(rx.acknak(), (True, 1))
            self.assertEqual(rx.acknak(), (False, 1))

    def test_half0_fails_then_restart(self):
        for restart in ("retrain", "restart"):
            rx = self.receiver()
            first, _ = m.halves256(flit256(2))
            rx.receive_half(m.corrupted(first))
            getattr(rx, restart)()
            self.assertEqual(rx.crc_errors, 1, restart)
            self.assertEqual(rx.acknak(), (True, 1), restart)

            # The replay starts again at half 0.
            first, second = m.halves256(flit256(2))
            self.assertIsNone(rx.receive_half(first), restart)
            self.assertEqual(rx.receive_half(second), (("deliver", 2), None), restart)
            self.assertEqual(rx.crc_errors, 1, restart)

    def test_half0_fails_with_nak_outstanding(self):
        for restart in (False, True):
            rx = self.receiver()

            # Nak for a gap
            rx.receive(m.parse_header(m.header_of(flit256(5))), True)
            self.assertEqual(rx.acknak(), (True, 1))

            first, second = m.halves256(flit256(2))
            rx.receive_half(m.corrupted(first))
            if restart:
                rx.retrain()
            else:
                rx.receive_half(second)
            self.assertEqual(rx.crc_errors, 1)
            self.assertTrue(rx.nak_out)
            self.assertEqual(rx.acknak(), (False, 1))

    def test_half0_fails_with_retry_off(self):
        for restart in (False, True):
            rx = self.receiver(retry=False)
            first, second = m.halves256(flit256(2))
            self.assertIsNone(rx.receive_half(m.corrupted(first)))
            if restart:
                rx.restart()
            else:
                self.assertEqual(rx.receive_half(second), (("drop", "crc"), None))
            self.assertEqual(rx.crc_errors, 1)
            self.assertFalse(rx.acknak()[0])

    def test_half1_fails(self):
        rx = self.receiver()
        first, second = m.halves256(flit256(2))
        self.assertIsNone(rx.receive_half(first))
        self.assertEqual(rx.crc_errors, 0)
        self.assertEqual(rx.receive_half(m.corrupted(second)), (("drop", "crc"), None))
        self.assertEqual(rx.crc_errors, 1)
        self.assertEqual(rx.acknak(), (True, 1))

    def test_half0_passes_then_restart(self):
        for restart in ("retrain", "restart"):
            rx = self.receiver()
            first, _ = m.halves256(flit256(2))
            self.assertIsNone(rx.receive_half(first))
            getattr(rx, restart)()
            self.assertEqual(rx.crc_errors, 0, restart)
            self.assertEqual(rx.acknak(), (False, 1), restart)

            # The waiting half is gone, so the next beat is a half 0.
            first, second = m.halves256(flit256(2))
            self.assertIsNone(rx.receive_half(first), restart)
            self.assertEqual(rx.receive_half(second), (("deliver", 2), None), restart)

    def test_retrain_cuts_flit(self):
        # The retrain at slot 8 falls between the halves of the flit sent at slot 4.
        for damaged, errors, replays in ((True, 1, 1), (False, 0, 0)):
            def corrupt(side, slot, damaged=damaged):
                return damaged and (side, slot) == (0, 4)

            link = m.RetryLink(flit_format=256, latency=4, replay_timer=100, retrain_at=[8],
                               corrupt=corrupt)
            for index in range(12):
                link.offer(0, index % 2, m.known_payload(index, 256))
            run_link(link, 0)
            expected = [m.delivered256(m.flit256_from_stack(0, m.known_payload(i, 256)))
                        for i in range(12)]
            self.assertEqual([payload for _, payload in link.delivered[1]], expected, damaged)
            self.assertEqual(link.rx[1].crc_errors, errors, damaged)
            naks = [entry for entry in link.trace
                    if entry[1] == "send" and entry[2] == 1 and entry[4] == m.KIND_NAK]
            self.assertEqual(len(naks), errors, damaged)
            self.assertTrue(all(entry[0] >= 8 for entry in naks), damaged)
            self.assertEqual(link.tx[0].replays_started, replays, damaged)


class VectorTest(unittest.TestCase):
    def test_vectors_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            m.write_vectors(scratch)
            for name in ("crc.hex", "pack68.hex"):
                committed = REPO / "tb" / "vectors" / name
                self.assertTrue(committed.exists(), f"{name} missing, run make vectors")
                self.assertEqual(committed.read_text(), (Path(scratch) / name).read_text(),
                                 f"{name} is stale, run make vectors")

    def test_crc_file_checks(self):
        lines = (REPO / "tb" / "vectors" / "crc.hex").read_text().splitlines()
        self.assertTrue(lines[0].startswith("// generated by model/d2d_model.py"))
        entries = [line.split() for line in lines if not line.startswith("//")]
        self.assertGreaterEqual(len(entries), 200)
        for length, bus, crc in entries:
            message = bytes(reversed(bytes.fromhex(bus)))
            self.assertEqual(len(message), int(length))
            self.assertEqual(crc_by_division(message), int(crc, 16))

    def test_figures(self):
        rows = dict(m.figures())
        self.assertTrue(rows["flits per cycle, 68-byte"].startswith("32/17"))
        self.assertEqual(rows["replay window, 256-byte"], "64 flits, 128.0 ns")


if __name__ == "__main__":
    unittest.main()
