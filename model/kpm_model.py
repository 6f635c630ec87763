#!/usr/bin/env python3
"""Matcher reference model"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tables import exp_table, gelu_table

KEYPOINTS = 256
FEATURES = 64
HIDDEN = 128
LAYERS = 4
BLOCK_KEYPOINTS = 32
DESCRIPTOR_BEATS = 128
BEAT_BYTES = 16
WEIGHT_BYTES = 317248
WEIGHT_PACKET_BEATS = 256
MAX_MATCHES = 64

PKT_CONFIG = 1
PKT_DESC_A = 2
PKT_DESC_B = 3
PKT_WEIGHTS = 4

ERR_SHORT = 0
ERR_LONG = 1
ERR_UNEXPECTED = 2
ERR_CONFIG = 3
ERR_ABORTED = 4

EXP = np.array(exp_table(), dtype=np.int64)
GELU = np.array(gelu_table(), dtype=np.int64)

REPO = Path(__file__).resolve().parent.parent


# Saturation and rounding

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sat8(value):
    return saturate(value, 8)


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def rhe(value, shift):
    """Divide by 2**shift, rounding half to even."""
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    odd = (quotient & 1) == 1
    return quotient + ((remainder > half) | ((remainder == half) & odd))


def requant(acc, bias, mult, shift):
    return sat8(rhe(sat32(acc + bias) * mult, shift))


def recip(value):
    return (2**31 - 1) // np.asarray(value, dtype=np.int64)


# Weight records

RECORD_SHAPES = {
    "q": (FEATURES, FEATURES),
    "k": (FEATURES, FEATURES),
    "v": (FEATURES, FEATURES),
    "w1": (HIDDEN, HIDDEN),
    "w2": (FEATURES, HIDDEN),
    "f": (FEATURES, FEATURES),
}


def record_size(kind):
    rows, cols = RECORD_SHAPES[kind]
    return 32 + 4 * rows + rows * cols


def record_order():
    """Every use of a matrix as (layer, kind, image), in stream order.

    The image is the one whose state the record reads, so the first two
    records of a cross layer project X_B into the keys and values that
    the queries of image A attend to.
    """
    order = []
    for layer in range(LAYERS):
        if layer % 2 == 0:
            for image in "AB":
                for kind in ("q", "k", "v", "w1", "w2"):
                    order.append((layer, kind, image))
        else:
            order += [(layer, "k", "B"), (layer, "v", "B"), (layer, "q", "B"),
                      (layer, "q", "A"), (layer, "k", "A"), (layer, "v", "A"),
                      (layer, "w1", "A"), (layer, "w2", "A"),
                      (layer, "w1", "B"), (layer, "w2", "B")]
    order += [(LAYERS, "f", "A"), (LAYERS, "f", "B")]
    return order


@dataclass
class Record:
    mult: int
    shift: int
    bias: np.ndarray
    weights: np.ndarray

    def encode(self):
        rows, cols = self.weights.shape
        head = np.zeros(32, dtype=np.uint8)
        head[0] = self.mult & 0xFF
        head[1] = (self.mult >> 8) & 0xFF
        head[2] = self.shift
        bias = self.bias.astype("<i4").reshape(rows // 8, 8).view(np.uint8)
        weights = self.weights.astype(np.int8).reshape(rows // 8, 8 * cols)
        groups = np.concatenate([bias, weights.view(np.uint8)], axis=1)
        return head.tobytes() + groups.tobytes()


def parse_record(stream, offset, kind):
    rows, cols = RECORD_SHAPES[kind]
    head = stream[offset:offset + 32]
    mult = int(head[0]) | (int(head[1]) << 8)
    shift = int(head[2]) & 0x3F

    # split the groups into bias words and rows
    body = stream[offset + 32:offset + record_size(kind)]
    groups = body.reshape(rows // 8, 32 + 8 * cols)
    bias = groups[:, :32].copy().view("<i4").reshape(rows).astype(np.int64)
    weights = groups[:, 32:].copy().view(np.int8).reshape(rows, cols)
    return Record(mult, shift, bias, weights.astype(np.int64))


def parse_weights(stream):
    stream = np.frombuffer(bytes(stream), dtype=np.uint8)
    records = {}
    offset = 0
    for use in record_order():
        records[use] = parse_record(stream, offset, use[1])
        offset += record_size(use[1])
    return records


def encode_weights(records):
    """Weight stream from a dictionary keyed like record_order()."""
    return b"".join(records[use].encode() for use in record_order())


# Layer arithmetic

def project(record, state):
    return requant(state @ record.weights.T, record.bias, record.mult, record.shift)


def attention(query, key, value, shift, trace, prefix):
    acc = sat32(query @ key.T)
    score = sat16(acc >> shift)
    rmax = score.max(axis=1, keepdims=True)
    expo = EXP[np.minimum(rmax - score, 255)]
    prob = np.minimum((expo + 128) >> 8, 127)
    rsum = expo.sum(axis=1)
    msum = prob @ value
    message = sat8(rhe(msum * recip(rsum)[:, None], 23))
    if trace is not None:
        trace[prefix + "S"] = score
        trace[prefix + "rmax"] = rmax[:, 0]
        trace[prefix + "rsum"] = rsum
        trace[prefix + "P"] = prob
        trace[prefix + "msum"] = msum
        trace[prefix + "M"] = message
    return message


def feed_forward(state, message, first, second, trace, prefix):
    joined = np.concatenate([state, message], axis=1)
    pre = requant(joined @ first.weights.T, first.bias, first.mult, first.shift)
    hidden = GELU[pre & 0xFF]
    out = requant(hidden @ second.weights.T, second.bias, second.mult, second.shift)
    if trace is not None:
        trace[prefix + "pre"] = pre
        trace[prefix + "H"] = hidden
        trace[prefix + "Y"] = out
    return sat8(state + out)


@dataclass
class Config:
    na: int
    nb: int
    weight_count: int = WEIGHT_BYTES
    shifts: tuple = (8, 8, 8, 8)
    m_score: int = 1
    s_score: int = 0

    def encode(self):
        beat = self.na | (self.nb << 16) | (self.weight_count << 32)
        for layer, shift in enumerate(self.shifts):
            beat |= shift << (64 + 8 * layer)
        beat |= self.m_score << 96
        beat |= self.s_score << 112
        return beat

    @staticmethod
    def decode(beat):
        shifts = tuple((beat >> (64 + 8 * layer)) & 0xFF for layer in range(LAYERS))
        return Config(na=beat & 0xFFFF,
                      nb=(beat >> 16) & 0xFFFF,
                      weight_count=(beat >> 32) & 0xFFFFFFFF,
                      shifts=shifts,
                      m_score=(beat >> 96) & 0xFFFF,
                      s_score=(beat >> 112) & 0xFF)


def compute_frame(config, desc_a, desc_b, weight_stream, trace=None):
    """Matches of one frame as a list of (conf, i, j), best first."""
    na = config.na
    nb = config.nb
    if na == 0 or nb == 0:
        return []
    records = parse_weights(weight_stream)
    state = {"A": np.asarray(desc_a[:na], dtype=np.int64),
             "B": np.asarray(desc_b[:nb], dtype=np.int64)}
    other = {"A": "B", "B": "A"}

    for layer in range(LAYERS):
        shift = config.shifts[layer] & 0x0F
        cross = layer % 2 == 1
        new_state = {}

        # project from the states at the start of the layer
        proj = {}
        for image in "AB":
            source = other[image] if cross else image
            proj[image, "q"] = project(records[layer, "q", image], state[image])
            proj[image, "k"] = project(records[layer, "k", source], state[source])
            proj[image, "v"] = project(records[layer, "v", source], state[source])

        # attend and feed forward
        for image in "AB":
            prefix = f"layer{layer}_{image}_"
            if trace is not None:
                trace[prefix + "Q"] = proj[image, "q"]
                trace[prefix + "K"] = proj[image, "k"]
                trace[prefix + "V"] = proj[image, "v"]
            message = attention(proj[image, "q"], proj[image, "k"], proj[image, "v"],
                                shift, trace, prefix)
            new_state[image] = feed_forward(state[image], message,
                                            records[layer, "w1", image],
                                            records[layer, "w2", image],
                                            trace, prefix)
            if trace is not None:
                trace[prefix + "X"] = new_state[image]
        state = new_state

    # final projection and score matrix
    final_a = project(records[LAYERS, "f", "A"], state["A"])
    final_b = project(records[LAYERS, "f", "B"], state["B"])
    dot = sat32(final_a @ final_b.T)
    scores = sat8(rhe(dot * config.m_score, config.s_score & 0x3F))

    # dual softmax
    rmax = scores.max(axis=1)
    rarg = scores.argmax(axis=1)
    cmax = scores.max(axis=0)
    carg = scores.argmax(axis=0)
    rsum = EXP[rmax[:, None] - scores].sum(axis=1)
    csum = EXP[cmax[None, :] - scores].sum(axis=0)

    # mutual maximum in row order
    rows = np.nonzero(carg[rarg] == np.arange(na))[0]
    cols = rarg[rows]
    conf = (recip(rsum[rows]) * recip(csum[cols])) >> 16
    candidates = np.stack([rows, cols, conf], axis=1)

    # keep the best, equal confidences in arrival order
    order = np.argsort(-conf, kind="stable")[:MAX_MATCHES]
    matches = [(int(conf[k]), int(rows[k]), int(cols[k])) for k in order]

    if trace is not None:
        trace["final_FA"] = final_a
        trace["final_FB"] = final_b
        trace["final_S"] = scores
        trace["final_rmax"] = rmax
        trace["final_rarg"] = rarg
        trace["final_cmax"] = cmax
        trace["final_carg"] = carg
        trace["final_rsum"] = rsum
        trace["final_csum"] = csum
        trace["final_candidates"] = candidates
        trace["final_matches"] = np.array(matches, dtype=np.int64).reshape(-1, 3)
    return matches


# Input packets

def header(kind, block, length):
    return kind | (block << 8) | (length << 16)


def beats_from_bytes(data):
    data = np.frombuffer(bytes(data), dtype=np.uint8).reshape(-1, BEAT_BYTES)
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def bytes_from_beats(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def descriptor_packets(kind, desc, count):
    packets = []
    for block in range((count + BLOCK_KEYPOINTS - 1) // BLOCK_KEYPOINTS):
        rows = np.asarray(desc[BLOCK_KEYPOINTS * block:BLOCK_KEYPOINTS * (block + 1)])
        words = rows.astype(np.int8).reshape(2, 16, FEATURES).transpose(2, 0, 1)
        payload = beats_from_bytes(words.reshape(-1).view(np.uint8).tobytes())
        packets.append([header(kind, block, DESCRIPTOR_BEATS)] + payload)
    return packets


def weight_packets(stream, packet_beats=WEIGHT_PACKET_BEATS):
    beats = beats_from_bytes(stream)
    packets = []
    for start in range(0, len(beats), packet_beats):
        payload = beats[start:start + packet_beats]
        packets.append([header(PKT_WEIGHTS, 0, len(payload))] + payload)
    return packets


@dataclass
class Frame:
    config: Config
    desc_a: np.ndarray
    desc_b: np.ndarray
    weights: bytes
    note: str = "good frame"

    def packets(self):
        config = [header(PKT_CONFIG, 0, 1), self.config.encode()]
        return ([config]
                + descriptor_packets(PKT_DESC_A, self.desc_a, self.config.na)
                + descriptor_packets(PKT_DESC_B, self.desc_b, self.config.nb)
                + weight_packets(self.weights))


def stream_beats(packets):
    """Input beats (data, last) of a list of packets."""
    beats = []
    for packet in packets:
        for position, data in enumerate(packet):
            beats.append((data, position == len(packet) - 1))
    return beats


# Stream model

def match_beat(conf, row, col):
    return conf | (row << 16) | (col << 24)


def status_beat(matches, flags, na, nb, number):
    beat = matches | (flags << 8)
    beat |= (na & 0x1FF) << 16
    beat |= (nb & 0x1FF) << 25
    beat |= (number & 0x7FFF) << 48
    return beat | (1 << 63)


@dataclass
class OpenFrame:
    config: Config
    blocks: list
    desc: dict = field(default_factory=dict)
    weights: list = field(default_factory=list)
    owed: int = WEIGHT_BYTES


@dataclass
class FrameResult:
    na: int
    nb: int
    flags: int
    matches: list
    trace: dict = None


class StreamModel:
    """Input beats in, output beats out, one frame after another."""

    def __init__(self, trace=False):
        self.trace = trace
        self.frame = None
        self.output = []
        self.results = []

    def run(self, beats):
        packet = []
        for data, last in beats:
            packet.append(data)
            if last:
                self.packet(packet, True)
                packet = []
        if packet:
            self.packet(packet, False)
        return self.output

    def emit(self, na, nb, flags, matches, trace=None):
        for conf, row, col in matches:
            self.output.append((match_beat(conf, row, col), False))
        number = len(self.results)
        self.output.append((status_beat(len(matches), flags, na, nb, number), True))
        self.results.append(FrameResult(na, nb, flags, matches, trace))

    def end_frame(self, flags):
        config = self.frame.config
        self.emit(config.na, config.nb, flags, [])
        self.frame = None

    @staticmethod
    def length_flags(length, payload, complete):
        """Short or long flags, or None while the packet is still arriving."""
        if len(payload) > length or (not complete and len(payload) == length):
            return 1 << ERR_LONG
        if not complete:
            return None
        if len(payload) < length:
            return 1 << ERR_SHORT
        return 0

    def packet(self, beats, complete):
        kind = beats[0] & 0xFF
        block = (beats[0] >> 8) & 0xFF
        length = (beats[0] >> 16) & 0xFFFF
        payload = beats[1:]

        if kind == PKT_CONFIG:
            if self.frame is not None:
                self.end_frame(1 << ERR_UNEXPECTED)
            self.configure(length, payload, complete)
            return

        # drop anything but a configuration with no frame open
        if self.frame is None:
            return

        frame = self.frame
        if kind in (PKT_DESC_A, PKT_DESC_B):
            if not frame.blocks or frame.blocks[0] != (kind, block) or length != DESCRIPTOR_BEATS:
                self.end_frame(1 << ERR_UNEXPECTED)
                return
            flags = self.length_flags(length, payload, complete)
            if flags is None:
                return
            if flags:
                self.end_frame(flags)
                return
            frame.blocks.pop(0)
            frame.desc[kind, block] = payload
            return

        if kind == PKT_WEIGHTS:
            if frame.blocks or BEAT_BYTES * length > frame.owed:
                self.end_frame(1 << ERR_UNEXPECTED)
                return
            flags = self.length_flags(length, payload, complete)
            if flags is None:
                return
            if flags:
                self.end_frame(flags)
                return
            frame.weights += payload
            frame.owed -= BEAT_BYTES * length
            if frame.owed == 0:
                self.finish()
            return

        self.end_frame(1 << ERR_UNEXPECTED)

    def configure(self, length, payload, complete):
        # a configuration of the wrong length is dropped unread
        if length != 1:
            self.emit(0, 0, 1 << ERR_CONFIG, [])
            return

        flags = self.length_flags(1, payload, complete)
        if flags is None:
            return
        if not payload:
            self.emit(0, 0, flags, [])
            return

        config = Config.decode(payload[0])
        if config.na > KEYPOINTS or config.nb > KEYPOINTS or config.weight_count != WEIGHT_BYTES:
            flags |= 1 << ERR_CONFIG
        if flags:
            self.emit(config.na, config.nb, flags, [])
            return

        blocks = [(PKT_DESC_A, b) for b in range(-(-config.na // BLOCK_KEYPOINTS))]
        blocks += [(PKT_DESC_B, b) for b in range(-(-config.nb // BLOCK_KEYPOINTS))]
        self.frame = OpenFrame(config, blocks)

    def descriptors(self, kind, count):
        desc = np.zeros((KEYPOINTS, FEATURES), dtype=np.int64)
        for block in range(-(-count // BLOCK_KEYPOINTS)):
            data = np.frombuffer(bytes_from_beats(self.frame.desc[kind, block]), dtype=np.int8)
            rows = data.reshape(FEATURES, 2, 16).transpose(1, 2, 0).reshape(BLOCK_KEYPOINTS, FEATURES)
            desc[BLOCK_KEYPOINTS * block:BLOCK_KEYPOINTS * (block + 1)] = rows
        return desc[:count]

    def finish(self):
        config = self.frame.config
        desc_a = self.descriptors(PKT_DESC_A, config.na)
        desc_b = self.descriptors(PKT_DESC_B, config.nb)
        trace = {} if self.trace else None
        if trace is not None:
            trace["desc_A"] = desc_a
            trace["desc_B"] = desc_b
        matches = compute_frame(config, desc_a, desc_b,
                                bytes_from_beats(self.frame.weights), trace)
        self.emit(config.na, config.nb, 0, matches, trace)
        self.frame = None


def run_stream(beats, trace=False):
    model = StreamModel(trace)
    model.run(beats)
    return model


def expected_output(frames):
    """Output beats for well-formed frames sent back to back."""
    packets = [packet for frame in frames for packet in frame.packets()]
    return run_stream(stream_beats(packets)).output


# Case files

def read_beats(path, width):
    beats = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or len(fields[1]) != width:
            raise ValueError(f"{path}: bad line {line!r}")
        beats.append((int(fields[1], 16), fields[0] == "1"))
    return beats


def format_beats(beats, width):
    return "".join(f"{int(last)} {data:0{width}x}\n" for data, last in beats)


def dump_case(case_dir):
    case_dir = Path(case_dir)
    out_dir = REPO / "build" / "model" / case_dir.name
    print(f"reading {case_dir / 'in.hex'}")
    beats = read_beats(case_dir / "in.hex", 32)
    model = run_stream(beats, trace=True)

    # write each frame's intermediates
    for number, result in enumerate(model.results):
        frame_dir = out_dir / f"frame{number}"
        frame_dir.mkdir(parents=True, exist_ok=True)
        summary = [f"nA {result.na} nB {result.nb} flags 0x{result.flags:02x} "
                   f"matches {len(result.matches)}"]
        for name, array in (result.trace or {}).items():
            array = np.asarray(array, dtype=np.int64)
            np.save(frame_dir / f"{name}.npy", array)
            np.savetxt(frame_dir / f"{name}.txt", np.atleast_1d(array), fmt="%d")
            summary.append(f"{name} {'x'.join(map(str, array.shape))}")
        (frame_dir / "summary.txt").write_text("\n".join(summary) + "\n")
        print(f"frame {number}: {summary[0]}, {len(summary) - 1} arrays in {frame_dir}")

    # compare with the expected output when it is there
    expected_path = case_dir / "out.hex"
    if expected_path.exists():
        expected = read_beats(expected_path, 16)
        if expected == model.output:
            print(f"output matches {expected_path} ({len(expected)} beats)")
        else:
            print(f"output differs from {expected_path}")
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Matcher reference model")
    parser.add_argument("--dump", metavar="CASE_DIR", help="write intermediate results of a case")
    parser.add_argument("--run", metavar="IN_HEX", help="print the output beats of an input file")
    args = parser.parse_args()
    if args.dump:
        return dump_case(args.dump)
    if args.run:
        model = run_stream(read_beats(args.run, 32))
        sys.stdout.write(format_beats(model.output, 16))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
