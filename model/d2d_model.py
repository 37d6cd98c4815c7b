#!/usr/bin/env python3
"""Reference model of the Tanglang-D2D adapter: CRC, flits, packing, alignment and retry."""

import argparse
import random
import sys
from collections import deque
from fractions import Fraction
from pathlib import Path

# LINK CONSTANTS
BEAT_BYTES = 128
BEAT_DWORDS = 32
FLIT68_BYTES = 68
FLIT68_DWORDS = 17
FLIT256_BYTES = 256
PAYLOAD68_BYTES = 64
CLOCK_NS = 1.0

SEQ_MAX = 255
DUPLICATE_RANGE = 127
WINDOW = {68: 127, 256: 64}
SLOTS = {68: 256, 256: 64}

KIND_EXPLICIT = 0
KIND_ACK = 1
KIND_NAK = 2
KIND_PAUSE = 3

# CRC
CRC_POLY = 0x8005
CRC_MESSAGE_BYTES = 128


def crc16_bitwise(data):
    """CRC as written in the interface note, one message bit at a time."""
    if len(data) > CRC_MESSAGE_BYTES:
        raise ValueError("CRC message longer than 128 bytes")
    message = bytes(data) + bytes(CRC_MESSAGE_BYTES - len(data))
    crc = 0
    for byte in message:
        for bit in range(8):
            feedback = ((crc >> 15) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc


def _reverse_byte(value):
    return int(f"{value:08b}"[::-1], 2)


def _crc_table():
    table = []
    for top in range(256):
        crc = top << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()
_REVERSED = [_reverse_byte(value) for value in range(256)]


def crc16(data):
    """Byte-wide form of crc16_bitwise; bit 0 of each byte enters first."""
    if len(data) > CRC_MESSAGE_BYTES:
        raise ValueError("CRC message longer than 128 bytes")
    crc = 0
    for byte in bytes(data) + bytes(CRC_MESSAGE_BYTES - len(data)):
        crc = ((crc << 8) & 0xFFFF) ^ _CRC_TABLE[(crc >> 8) ^ _REVERSED[byte]]
    return crc


# FLIT HEADER
def build_header(sequence, kind, stack=0, protocol=0, upper=0):
    for name, value, limit in (("sequence", sequence, 256), ("kind", kind, 4), ("stack", stack, 2),
                               ("protocol", protocol, 8), ("upper", upper, 4)):
        if not 0 <= value < limit:
            raise ValueError(f"header field {name} out of range: {value}")
    return sequence | kind << 8 | stack << 10 | protocol << 11 | upper << 14


def parse_header(header):
    return {
        "sequence": header & 0xFF,
        "kind": (header >> 8) & 0x3,
        "stack": (header >> 10) & 0x1,
        "protocol": (header >> 11) & 0x7,
        "upper": (header >> 14) & 0x3,
    }


def header_of(flit):
    return flit[0] | flit[1] << 8


# 68-BYTE FLIT
def build_flit68(header, payload):
    if len(payload) != PAYLOAD68_BYTES:
        raise ValueError("a 68-byte flit carries 64 payload bytes")
    body = bytes([header & 0xFF, header >> 8]) + bytes(payload)
    crc = crc16(body)
    return body + bytes([crc & 0xFF, crc >> 8])


def check_flit68(flit):
    if len(flit) != FLIT68_BYTES:
        raise ValueError("a 68-byte flit is 68 bytes")
    return crc16(flit[:66]) == (flit[66] | flit[67] << 8)


def payload68(flit):
    return bytes(flit[2:66])


# 256-BYTE FLIT
def build_flit256(header, body):
    """body is bytes 2..125 and 128..253 of the flit (250 bytes) as the stack sent them."""
    if len(body) != 250:
        raise ValueError("a 256-byte flit carries 250 body bytes")
    half0 = bytes([header & 0xFF, header >> 8]) + bytes(body[:124])
    half1 = bytes(body[124:])
    crc0 = crc16(half0)
    crc1 = crc16(half1)
    return half0 + bytes([crc0 & 0xFF, crc0 >> 8]) + half1 + bytes([crc1 & 0xFF, crc1 >> 8])


def check_half256(half):
    if len(half) != BEAT_BYTES:
        raise ValueError("a 256-byte flit half is 128 bytes")
    return crc16(half[:126]) == (half[126] | half[127] << 8)


def flit256_from_stack(header, image):
    """Flit from a stack's 256-byte image: the stack keeps header bits [15:14] and the body."""
    upper = image[1] >> 6
    return build_flit256(header | upper << 14, bytes(image[2:126]) + bytes(image[128:254]))


def delivered256(flit):
    """Image given to the receiving stack: header bits [13:0] and both CRC fields zero."""
    image = bytearray(flit)
    image[0] = 0
    image[1] &= 0xC0
    image[126:128] = bytes(2)
    image[254:256] = bytes(2)
    return bytes(image)


def halves256(flit):
    return flit[:BEAT_BYTES], flit[BEAT_BYTES:]


def corrupted(data):
    """Copy with bit 0 of byte 2 flipped, so a flit or half fails its CRC."""
    return data[:2] + bytes([data[2] ^ 1]) + data[3:]


def nop_flit(flit_format, nak=False, number=0):
    header = build_header(number, KIND_NAK if nak else KIND_ACK)
    if flit_format == 68:
        return build_flit68(header, bytes(PAYLOAD68_BYTES))
    return build_flit256(header, bytes(250))


def pause_flit(flit_format):
    header = build_header(0, KIND_PAUSE)
    if flit_format == 68:
        return build_flit68(header, bytes(PAYLOAD68_BYTES))
    return build_flit256(header, bytes(250))


# 68-BYTE PACKING
def packing_pattern():
    """Leftover dwords before each beat and new flits taken, over one period."""
    pattern = []
    leftover = 0
    while True:
        taken = 2 if leftover <= 14 else 1
        pattern.append((leftover, taken))
        leftover = leftover + taken * FLIT68_DWORDS - BEAT_DWORDS
        if leftover == 0:
            return pattern


class Packer68:
    """Transmit packer: one full beat every cycle, flits back to back."""

    def __init__(self):
        self.residue = b""

    def room(self):
        return 2 if len(self.residue) // 4 <= 14 else 1

    def pack(self, flits):
        if len(flits) != self.room():
            raise ValueError(f"the packer takes {self.room()} flits in this beat")
        stream = self.residue + b"".join(flits)
        beat, self.residue = stream[:BEAT_BYTES], stream[BEAT_BYTES:]
        return beat


class Aligner68:
    """Receive aligner: counts valid beats only and restarts at dword 0 after a pause or retrain."""

    def __init__(self):
        self.partial = b""
        self.beat_index = 0

    def restart(self):
        self.partial = b""

    def push(self, beat, valid=True):
        """Returns the flits that end in this beat as (flit, crc_ok)."""
        if not valid:
            return []
        flits = []
        stream = self.partial + bytes(beat)
        self.partial = b""
        while len(stream) >= FLIT68_BYTES:
            flit, stream = stream[:FLIT68_BYTES], stream[FLIT68_BYTES:]
            good = check_flit68(flit)
            flits.append((flit, good))
            fields = parse_header(header_of(flit))
            if good and fields["kind"] == KIND_PAUSE and fields["protocol"] == 0:
                stream = b""
        self.partial = stream
        self.beat_index += 1
        return flits


# SEQUENCE ARITHMETIC
def seq_add(number, step):
    return (number - 1 + step) % SEQ_MAX + 1


def seq_distance(start, end):
    """Steps from start forward to end, with 0 read as 255."""
    start = SEQ_MAX if start == 0 else start
    end = SEQ_MAX if end == 0 else end
    return (end - start) % SEQ_MAX


# RETRY TRANSMITTER
class RetryTransmitter:
    def __init__(self, flit_format=68, replay_timer=0x200, replay_limit=4, window=None):
        self.flit_format = flit_format
        self.window = window if window is not None else WINDOW[flit_format]
        self.replay_timer = replay_timer
        self.replay_limit = replay_limit
        self.next_seq = 1
        self.unacked = deque()          # (sequence, stack, payload)
        self.replay_queue = deque()
        self.explicit = True
        self.timer = 0
        self.replays = 0
        self.replays_started = 0
        self.link_error = False

    def can_accept(self):
        return not self.replay_queue and len(self.unacked) < self.window and not self.link_error

    def next_flit(self, offered, acknak, protocols):
        """Chooses the next flit: replay first, then a new payload, else a NOP.

        offered is a deque of (stack, payload); acknak is a callable that returns
        (nak, number) and is called only when the header carries Ack or Nak.
        """
        if self.link_error:
            return None
        if self.replay_queue:
            sequence, stack, payload = self.replay_queue.popleft()
        elif offered and len(self.unacked) < self.window:
            stack, payload = offered.popleft()
            sequence = self.next_seq
            self.next_seq = seq_add(self.next_seq, 1)
            self.unacked.append((sequence, stack, payload))
        else:
            nak, number = acknak()
            return nop_flit(self.flit_format, nak, number), None

        if self.explicit:
            header = build_header(sequence, KIND_EXPLICIT, stack, protocols[stack])
        else:
            nak, number = acknak()
            header = build_header(number, KIND_NAK if nak else KIND_ACK, stack, protocols[stack])
        self.explicit = not self.explicit
        if self.flit_format == 68:
            return build_flit68(header, payload), sequence
        return flit256_from_stack(header, payload), sequence

    def receive_acknak(self, nak, number):
        base = seq_add(self.unacked[0][0], -1) if self.unacked else seq_add(self.next_seq, -1)
        freed = seq_distance(base, number)
        if freed > len(self.unacked):
            freed = 0
        for _ in range(freed):
            self.unacked.popleft()
        if freed:
            self.timer = 0
            self.replays = 0
        if nak and self.unacked:
            self.start_replay()

    def tick(self):
        """One cycle of the replay timer."""
        if self.unacked and not self.link_error:
            self.timer += 1
            if self.timer >= self.replay_timer:
                self.start_replay()

    def start_replay(self, counted=True):
        if counted:
            if self.replays == self.replay_limit:
                self.link_error = True
                self.replay_queue.clear()
                return
            self.replays += 1
            self.replays_started += 1
        self.replay_queue = deque(self.unacked)
        self.explicit = True
        self.timer = 0

    def retrain(self):
        self.explicit = True
        if self.unacked:
            self.start_replay(counted=False)
        else:
            self.replay_queue.clear()


# RETRY RECEIVER
class RetryReceiver:
    def __init__(self, retry=True):
        self.retry = retry
        self.expected = 1
        self.last = 0
        self.trust = False
        self.previous = None
        self.nak_due = False
        self.nak_out = False
        self.crc_errors = 0
        self.gaps = 0
        self.waiting = None             # half 0 of a 256-byte flit and its CRC result

    def acknak(self):
        nak = self.nak_due
        self.nak_due = False
        return nak, self.last

    def _error(self):
        self.trust = False
        self.previous = None
        if not self.nak_out:
            self.nak_out = True
            self.nak_due = True

    def _crc_error(self):
        self.crc_errors += 1
        if self.retry:
            self._error()

    def restart(self):
        self.waiting = None

    def retrain(self):
        self.restart()
        self.trust = False
        self.previous = None

    def receive(self, fields, good):
        """Returns ('deliver', number), ('drop', reason) and the Ack or Nak read, if any."""
        if not good:
            self._crc_error()
            return ("drop", "crc"), None
        acknak = None
        if fields["kind"] in (KIND_ACK, KIND_NAK):
            acknak = (fields["kind"] == KIND_NAK, fields["sequence"])
        if fields["protocol"] == 0:
            return ("drop", "nop"), acknak
        if not self.retry:
            return ("deliver", fields["sequence"]), acknak

        if fields["kind"] == KIND_EXPLICIT:
            number = fields["sequence"]
            self.trust = True
        elif not self.trust:
            return ("drop", "untrusted"), acknak
        else:
            number = seq_add(self.previous, 1)
        self.previous = number

        ahead = seq_distance(self.expected, number)
        if ahead == 0:
            self.last = number
            self.expected = seq_add(number, 1)
            self.nak_out = False
            self.nak_due = False
            return ("deliver", number), acknak
        if ahead >= SEQ_MAX - DUPLICATE_RANGE:
            return ("drop", "duplicate"), acknak
        self.gaps += 1
        self._error()
        return ("drop", "gap"), acknak

    def receive_half(self, half):
        """Takes one half of a 256-byte flit. Returns None after half 0, else as receive()."""
        good = check_half256(half)
        if self.waiting is None:
            # Take a failed half 0 at once, because a restart can cut off its half 1.
            self.waiting = (half, good)
            if not good:
                self._crc_error()
            return None

        first, first_good = self.waiting
        self.waiting = None
        if not first_good:
            return ("drop", "crc"), None
        return self.receive(parse_header(header_of(first)), good)


# ONE DIRECTION OF A LINK, FOR EXPECTED TRACES
class RetryLink:
    """Two adapters joined by a fixed-latency link, one flit per slot each way.

    corrupt(direction, slot) says whether the flit sent in that slot is received
    with a CRC error; retrain_at lists slots at which the link retrains. In
    256-byte mode a damaged flit fails in half 0, and a retrain falls between
    the halves of the flit due in its slot.
    """

    def __init__(self, flit_format=68, latency=8, replay_timer=64, replay_limit=4,
                 corrupt=None, retrain_at=(), protocols=(1, 2)):
        self.flit_format = flit_format
        self.latency = latency
        self.corrupt = corrupt or (lambda direction, slot: False)
        self.retrain_at = set(retrain_at)
        self.protocols = protocols
        self.tx = [RetryTransmitter(flit_format, replay_timer, replay_limit) for _ in range(2)]
        self.rx = [RetryReceiver() for _ in range(2)]
        self.offered = [deque(), deque()]
        self.delivered = [[], []]
        self.wire = [deque(), deque()]
        self.trace = []

    def offer(self, side, stack, payload):
        self.offered[side].append((stack, payload))

    def step(self, slot):
        if slot in self.retrain_at:
            for side in range(2):
                due = self.wire[side][0] if len(self.wire[side]) == self.latency else None
                if self.flit_format == 256 and due is not None:
                    flit, damaged, _ = due
                    first, _ = halves256(flit)
                    self.rx[1 - side].receive_half(corrupted(first) if damaged else first)
            for side in range(2):
                self.wire[side].clear()
                self.tx[side].retrain()
                self.rx[side].retrain()
            self.trace.append((slot, "retrain"))

        for side in range(2):
            sent = self.tx[side].next_flit(self.offered[side], self.rx[side].acknak, self.protocols)
            if sent is None:
                self.wire[side].append(None)
                continue
            flit, sequence = sent
            damaged = self.corrupt(side, slot)
            self.wire[side].append((flit, damaged, slot))
            fields = parse_header(header_of(flit))
            self.trace.append((slot, "send", side, sequence, fields["kind"], fields["sequence"], damaged))

        for side in range(2):
            if len(self.wire[side]) <= self.latency:
                continue
            item = self.wire[side].popleft()
            if item is None:
                continue
            flit, damaged, _ = item
            fields = parse_header(header_of(flit))
            if self.flit_format == 256:
                first, second = halves256(flit)
                self.rx[1 - side].receive_half(corrupted(first) if damaged else first)
                result, acknak = self.rx[1 - side].receive_half(second)
            else:
                result, acknak = self.rx[1 - side].receive(fields, not damaged)
            if result[0] == "deliver":
                self.delivered[1 - side].append((fields["stack"], payload_of(flit, self.flit_format)))
            self.trace.append((slot, "receive", 1 - side, result))
            if acknak is not None:
                self.tx[1 - side].receive_acknak(*acknak)

        for side in range(2):
            self.tx[side].tick()

    def run(self, slots, start=0):
        for slot in range(start, start + slots):
            self.step(slot)

    def idle(self):
        return all(not self.tx[side].unacked and not self.offered[side] for side in range(2))


def payload_of(flit, flit_format):
    if flit_format == 68:
        return payload68(flit)
    return delivered256(flit)


# TEST STREAMS
def known_payload(index, size=PAYLOAD68_BYTES):
    return bytes((index * 29 + byte * 7 + 3) & 0xFF for byte in range(size))


def packed_stream(cycles, idle=()):
    """Flits and beats of our transmitter with retry, from known payloads.

    Payload k comes from stack k mod 2; in the cycles listed in idle no payload
    is offered, so NOP flits fill the beat.
    """
    tx = RetryTransmitter(68)
    packer = Packer68()
    offered = deque()
    flits = []
    beats = []
    payload_index = 0
    position = 0
    for cycle in range(cycles):
        room = packer.room()
        if cycle not in idle:
            while len(offered) < room:
                offered.append((payload_index % 2, known_payload(payload_index)))
                payload_index += 1
        chosen = []
        for _ in range(room):
            flit, _ = tx.next_flit(offered, lambda: (False, 0), (1, 2))
            chosen.append(flit)
            flits.append((len(flits), position // BEAT_DWORDS, position % BEAT_DWORDS, flit))
            position += FLIT68_DWORDS
        beats.append(packer.pack(chosen))
    return flits, beats


def crc_vectors(count_each=150, seed=68256):
    rng = random.Random(seed)
    vectors = []
    for length in (66, 126):
        fixed = [bytes(length), bytes([0xFF] * length)]
        for bit in (0, 1, 7, 8, 15, 16, length * 8 - 1):
            message = bytearray(length)
            message[bit // 8] |= 1 << (bit % 8)
            fixed.append(bytes(message))
        fixed.append(bytes(range(length)))
        for message in fixed:
            vectors.append((length, message))
        for _ in range(count_each - len(fixed)):
            vectors.append((length, bytes(rng.getrandbits(8) for _ in range(length))))
    return [(length, message, crc16(message)) for length, message in vectors]


def as_bus(data):
    """Hex of a byte string as a bus value, byte 0 in the low bits."""
    return bytes(reversed(data)).hex()


def write_vectors(out_dir):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    regenerate = "python3 model/d2d_model.py vectors --out tb/vectors"

    lines = [f"// generated by model/d2d_model.py, regenerate with: {regenerate}",
             "// <message bytes> <message, byte 0 in the low bits> <crc16>"]
    for length, message, crc in crc_vectors():
        lines.append(f"{length} {as_bus(message)} {crc:04x}")
    (out_dir / "crc.hex").write_text("\n".join(lines) + "\n")

    flits, beats = packed_stream(40, idle=range(18, 21))
    lines = [f"// generated by model/d2d_model.py, regenerate with: {regenerate}",
             "// F <flit> <first beat> <first dword> <68-byte flit, byte 0 in the low bits>",
             "// B <beat> <1024-bit beat, byte 0 in the low bits>",
             "// payload k (from 0) comes from stack k mod 2 with protocol 1 or 2, byte i = (29k + 7i + 3) mod 256",
             "// no payload is offered in cycles 18 to 20, so NOP flits fill them; Ack fields carry 0"]
    for index, beat_number, dword, flit in flits:
        lines.append(f"F {index} {beat_number} {dword} {as_bus(flit)}")
    for number, beat in enumerate(beats):
        lines.append(f"B {number} {as_bus(beat)}")
    (out_dir / "pack68.hex").write_text("\n".join(lines) + "\n")


# FIGURES
def figures():
    pattern = packing_pattern()
    cycles = len(pattern)
    flits = sum(taken for _, taken in pattern)
    rate = Fraction(flits, cycles)
    flit68_ns = CLOCK_NS / float(rate)
    coverage68_window = WINDOW[68] * flit68_ns
    coverage68_slots = SLOTS[68] * flit68_ns
    coverage256 = WINDOW[256] * 2 * CLOCK_NS
    rows = [
        ("beat", f"{BEAT_BYTES} bytes per cycle, {BEAT_BYTES * 8 / CLOCK_NS:.0f} Gb/s, "
                 f"{BEAT_BYTES / CLOCK_NS:.0f} GB/s per direction"),
        ("flits per cycle, 68-byte", f"{rate.numerator}/{rate.denominator} = {float(rate):.4f}"),
        ("flits per cycle, 256-byte", "1/2"),
        ("packing period, 68-byte", f"{cycles} cycles, {flits} flits"),
        ("packing leftovers", " ".join(str(leftover) for leftover, _ in pattern)),
        ("flits per beat", " ".join(str(taken) for _, taken in pattern)),
        ("payload efficiency, 68-byte", f"{PAYLOAD68_BYTES}/{FLIT68_BYTES} = {PAYLOAD68_BYTES / FLIT68_BYTES:.4f}"),
        ("replay window, 68-byte", f"{WINDOW[68]} flits, {coverage68_window:.1f} ns"),
        ("replay slots, 68-byte", f"{SLOTS[68]} slots, {coverage68_slots:.1f} ns"),
        ("replay window, 256-byte", f"{WINDOW[256]} flits, {coverage256:.1f} ns"),
    ]
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("figures", help="print the link figures")
    vectors = commands.add_parser("vectors", help="write the testbench vectors")
    vectors.add_argument("--out", default="tb/vectors")
    crc = commands.add_parser("crc", help="CRC of a hex message, byte 0 first")
    crc.add_argument("message")
    args = parser.parse_args(argv)

    if args.command == "figures":
        width = max(len(name) for name, _ in figures())
        for name, value in figures():
            print(f"{name:<{width}}  {value}")
    elif args.command == "vectors":
        write_vectors(args.out)
    elif args.command == "crc":
        print(f"{crc16(bytes.fromhex(args.message)):04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
