"""Trace ring dump parser."""

import argparse
import gc
import re
import sys
from collections import deque
from dataclasses import dataclass
from itertools import repeat
from pathlib import Path

BAND_L1, BAND_L2 = 0, 1
BAND_NAMES = {BAND_L1: "L1", BAND_L2: "L2"}
SAMPLES_PER_EPOCH = {BAND_L1: 36000, BAND_L2: 28000}
RING_WORDS = {BAND_L1: 9437184, BAND_L2: 7340032}

EPOCH_MODULUS = 65536
HEADER_TAG = 0xE
HEADER_KINDS = ("gap", "epoch", "trigger", "stop")

# Gap header causes by bit of B, from bit 24 up
CAUSES = ("clock_loss", "index_slip", "bridge_overflow", "host_retrain", "host_restart", "link_down",
          "held_at_start", "no_final_check")


class TraceFormatError(Exception):
    """A band's ring that cannot be parsed."""


@dataclass(frozen=True)
class Header:
    kind: str
    position: int
    pad: bool
    count: int
    epoch: int
    restart_epoch: int | None
    indexed: bool | None
    causes: frozenset[str] | None
    mark_low: int | None


@dataclass(frozen=True, slots=True)
class Sample:
    value: int
    position: int
    index: int | None
    restart_epoch: int | None


@dataclass(frozen=True)
class Stream:
    band: int
    wrapped: bool
    headers: list[Header]
    samples: list[Sample]


def _where(offset):
    return "ring offset {} (0x{:06X})".format(offset, offset)


def _describe(word):
    if word >> 28 != HEADER_TAG:
        return "0x{:08X}, not a header".format(word)
    kind = HEADER_KINDS[(word >> 26) & 3]
    article = "an" if kind == "epoch" else "a"
    return "0x{:08X}, {} {} header of {}".format(word, article, kind, BAND_NAMES[(word >> 24) & 1])


def _is_header_word(word, band):
    return word >> 28 == HEADER_TAG and (word >> 24) & 1 == band


def _header(word_a, word_b, position):
    kind = HEADER_KINDS[(word_a >> 26) & 3]
    restart_epoch = indexed = causes = mark_low = None
    if kind == "epoch":
        restart_epoch = (word_b >> 17) << 1
        indexed = bool((word_b >> 16) & 1)
    elif kind == "gap":
        causes = frozenset(name for bit, name in enumerate(CAUSES) if (word_b >> (24 + bit)) & 1)
        mark_low = (word_b >> 16) & 0xFF
    return Header(kind=kind, position=position, pad=bool((word_a >> 25) & 1), count=word_a & 0xFFFFFF,
                  epoch=word_b & 0xFFFF, restart_epoch=restart_epoch, indexed=indexed, causes=causes,
                  mark_low=mark_low)


def _check_arguments(words, stop, wrapped, band, ring_words):
    if band not in SAMPLES_PER_EPOCH:
        raise ValueError("band must be BAND_L1 (0) or BAND_L2 (1), not {!r}".format(band))
    name = BAND_NAMES[band]
    if wrapped:
        if ring_words is None:
            ring_words = len(words)
        if len(words) != ring_words:
            raise TraceFormatError("{} ring is wrapped, so the dump must hold the whole ring of {} words, "
                                   "not {}".format(name, ring_words, len(words)))
        if not 0 <= stop < ring_words:
            raise TraceFormatError("{} stop pointer {} lies outside the wrapped ring of {} words (a pointer at "
                                   "the ring end is passed as 0)".format(name, stop, ring_words))
    else:
        if ring_words is None:
            ring_words = RING_WORDS[band]
        if not 2 <= stop <= ring_words:
            raise TraceFormatError("{} stop pointer {} must lie from 2 to {}, the ring length, in a ring that "
                                   "has not wrapped".format(name, stop, ring_words))
        if len(words) < stop:
            raise TraceFormatError("{} ring has not wrapped, so the dump must hold the {} words from the ring "
                                   "start to the stop pointer, not {}".format(name, stop, len(words)))
    if ring_words < 2:
        raise TraceFormatError("{} ring of {} words cannot hold a stop header".format(name, ring_words))
    return ring_words


def _find_headers(stream, offset, wrapped, band):
    """Header words as (stream position of A, A, B), oldest first, and the first sample word."""
    name = BAND_NAMES[band]

    # check the stop header
    at = len(stream) - 2
    word_a = stream[at]
    if not _is_header_word(word_a, band) or HEADER_KINDS[(word_a >> 26) & 3] != "stop":
        raise TraceFormatError("{}: expected word A of the {} stop header (0x{:X} in bits 31:28, type 3, band "
                               "bit {}) in the two words before the stop pointer, found {}".format(
                                   _where(offset(at)), name, HEADER_TAG, band, _describe(word_a)))

    # walk the chain of counts back
    chain = []
    while True:
        word_a = stream[at]
        chain.append((at, word_a, stream[at + 1]))
        count = word_a & 0xFFFFFF
        previous_b = at - count - 1
        if previous_b >= 1:
            previous_a = previous_b - 1
            found = stream[previous_a]
            if not _is_header_word(found, band):
                raise TraceFormatError("{}: expected word A of an {} header, {} words before the header at {}, "
                                       "found {}".format(_where(offset(previous_a)), name, count + 2,
                                                         _where(offset(at)), _describe(found)))
            if HEADER_KINDS[(found >> 26) & 3] == "stop":
                raise TraceFormatError("{}: stop header ahead of the one before the stop pointer at {}".format(
                    _where(offset(previous_a)), _where(offset(len(stream) - 2))))
            at = previous_a
            continue

        # reach the oldest end
        if wrapped:
            first = 1 if previous_b == 0 else 0
        elif previous_b == -1:
            first = 0
        elif previous_b == 0:
            raise TraceFormatError("{}: the count {} of this header puts word B of the header before it at ring "
                                   "offset 0, so its word A would run past the start of a ring that has not "
                                   "wrapped".format(_where(offset(at)), count))
        else:
            raise TraceFormatError("{}: the count {} of this header runs past the start of a ring that has not "
                                   "wrapped, where {} words precede it".format(_where(offset(at)), count, at))
        break
    chain.reverse()
    return chain, first


def _offsets(start, end, base, ring_words):
    """Ring offsets of stream positions start to end - 1."""
    low, high = start + base, end + base
    if high <= ring_words:
        return range(low, high)
    if low >= ring_words:
        return range(low - ring_words, high - ring_words)
    return list(range(low, ring_words)) + list(range(high - ring_words))


def _collect_samples(stream, chain, first, base, ring_words):
    """Sample values and ring offsets in stream order, and the number of samples ahead of each header."""
    values, positions, ends = [], [], []
    start = first
    for at, word_a, _ in chain:
        end = at
        if (word_a >> 25) & 1:
            if word_a & 0xFFFFFF == 0:
                raise TraceFormatError("{}: pad bit set with count 0, so the pad word would overlap word B of the "
                                       "header before it".format(_where((at + base) % ring_words)))
            if at - 1 >= start:
                end = at - 1
                if stream[end] >> 16:
                    raise TraceFormatError("{}: pad word of the header at {} has bits 31:16 = 0x{:04X}, "
                                           "expected zero".format(_where((end + base) % ring_words),
                                                                  _where((at + base) % ring_words),
                                                                  stream[end] >> 16))

        # split each word into two samples, bits 15:0 first
        block = stream[start:end]
        pair = [0] * (2 * len(block))
        pair[0::2] = [word & 0xFFFF for word in block]
        pair[1::2] = [word >> 16 for word in block]
        values += pair
        offsets = _offsets(start, end, base, ring_words)
        pair[0::2] = offsets
        pair[1::2] = offsets
        positions += pair

        # take the one sample of the pad word
        if end < at:
            values.append(stream[end] & 0xFFFF)
            positions.append((end + base) % ring_words)
        ends.append(len(values))
        start = at + 2
    return values, positions, ends


def _number(headers, ends, total, samples_per_epoch):
    """Band index and R of every sample, None where unknown."""
    indices = [None] * total
    restarts = [None] * total

    running = None
    numbered_first = False
    after_gap = 0
    marks = []
    previous_end = 0
    for header, end in zip(headers, ends):
        # count on from the last indexed epoch header
        if running is not None and end > previous_end:
            index, restart_epoch = running
            indices[previous_end:end] = range(index, index + end - previous_end)
            restarts[previous_end:end] = [restart_epoch] * (end - previous_end)
            running = (index + end - previous_end, restart_epoch)
        previous_end = end

        if header.kind == "epoch":
            running = None
            if header.indexed:
                index = ((header.epoch - header.restart_epoch) % EPOCH_MODULUS) * samples_per_epoch
                running = (index, header.restart_epoch)
                marks.append((header.epoch & 0xFF, end))

                # number back from the first epoch header
                if not numbered_first and header.epoch != header.restart_epoch:
                    back = min(samples_per_epoch, end)
                    indices[end - back:end] = range(index - back, index)
                    restarts[end - back:end] = [header.restart_epoch] * back
            numbered_first = True

        elif header.kind == "gap":
            running = None
            numbered_first = True

            # unmark back to the last mark known right
            known_right = [marked for low, marked in marks if low == header.mark_low]
            unknown_from = known_right[-1] if known_right else after_gap
            indices[unknown_from:end] = [None] * (end - unknown_from)
            restarts[unknown_from:end] = [None] * (end - unknown_from)
            marks = []
            after_gap = end
    return indices, restarts


def _build_samples(values, positions, indices, restarts):
    """Sample objects from their columns."""
    # Fill the slots through their descriptors in C-level loops, with the collector held off. The
    # frozen __init__ and the collector's passes over millions of new objects take three times as
    # long on a full-size ring.
    collecting = gc.isenabled()
    gc.disable()
    try:
        samples = list(map(object.__new__, repeat(Sample, len(values))))
        for field, column in zip(("value", "position", "index", "restart_epoch"),
                                 (values, positions, indices, restarts)):
            deque(map(getattr(Sample, field).__set__, samples, column), maxlen=0)
    finally:
        if collecting:
            gc.enable()
    return samples


def _word_list(words):
    if hasattr(words, "tolist"):
        words = words.tolist()
    return list(words)


def parse_ring(words, stop, wrapped, band, ring_words=None):
    """Headers and numbered samples of a band's ring as dumped, oldest first."""
    words = _word_list(words)
    ring_words = _check_arguments(words, stop, wrapped, band, ring_words)

    # line the stream up, oldest word first
    base = stop if wrapped else 0
    stream = words[stop:] + words[:stop] if wrapped else words[:stop]
    if min(stream) < 0 or max(stream) > 0xFFFFFFFF:
        bad = next(at for at, word in enumerate(stream) if not 0 <= word <= 0xFFFFFFFF)
        raise TraceFormatError("{}: {} is not a 32-bit word".format(_where((bad + base) % ring_words), stream[bad]))

    def offset(at):
        return (at + base) % ring_words

    chain, first = _find_headers(stream, offset, wrapped, band)
    headers = [_header(word_a, word_b, offset(at)) for at, word_a, word_b in chain]
    values, positions, ends = _collect_samples(stream, chain, first, base, ring_words)
    del stream
    indices, restarts = _number(headers, ends, len(values), SAMPLES_PER_EPOCH[band])

    samples = _build_samples(values, positions, indices, restarts)
    return Stream(band=band, wrapped=bool(wrapped), headers=headers, samples=samples)


HEX_FILE = re.compile(r"(?:[0-9A-Fa-f]{8}\r?\n)*(?:[0-9A-Fa-f]{8}\r?\n?)?")
HEX_WORD = re.compile(r"[0-9A-Fa-f]{8}")


def read_ring_file(path):
    """Words of a dump file with one 8-digit hex word per line."""
    text = Path(path).read_text()
    if not HEX_FILE.fullmatch(text):
        for number, line in enumerate(text.splitlines(), 1):
            if not HEX_WORD.fullmatch(line):
                raise ValueError("{} line {}: expected 8 hex digits, found {!r}".format(path, number, line[:40]))
        raise ValueError("{}: expected one 8-digit hex word per line".format(path))
    return [int(line, 16) for line in text.splitlines()]


HEADER_COLUMNS = "{:8}  {:7}  {:>8}  {:3}  {:>5}"


def header_line(header):
    """One summary line of a header."""
    line = HEADER_COLUMNS.format("0x{:06X}".format(header.position), header.kind, header.count,
                                 "pad" if header.pad else "", header.epoch)
    if header.kind == "epoch":
        line += "  R {}{}".format(header.restart_epoch, ", indexed" if header.indexed else "")
    elif header.kind == "gap":
        line += "  M low 0x{:02X}, causes {}".format(
            header.mark_low, " ".join(name for name in CAUSES if name in header.causes) or "none")
    return line


def _number_argument(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Headers and sample numbering of a band's trace ring dump.")
    parser.add_argument("ring_file", help="dump of the ring, one 8-digit hex word per line from the ring start")
    parser.add_argument("--stop", type=_number_argument, required=True,
                        help="TRACE_STOP_Lx minus the ring's first address")
    parser.add_argument("--wrapped", action="store_true", help="the band's wrapped bit of TRACE_STATUS is set")
    parser.add_argument("--band", choices=("L1", "L2"), required=True)
    parser.add_argument("--ring-words", type=_number_argument, help="ring length, by default the full-size ring")
    args = parser.parse_args(argv)

    band = BAND_L1 if args.band == "L1" else BAND_L2
    print("trace_dump: {} ring {}, stop {}, {}".format(args.band, args.ring_file, args.stop,
                                                      "wrapped" if args.wrapped else "not wrapped"), flush=True)
    try:
        words = read_ring_file(args.ring_file)
        stream = parse_ring(words, args.stop, args.wrapped, band, args.ring_words)
    except (OSError, UnicodeDecodeError, ValueError, TraceFormatError) as error:
        print("trace_dump: error: {}".format(error), file=sys.stderr)
        return 1

    print(HEADER_COLUMNS.format("offset", "type", "count", "pad", "epoch"))
    for header in stream.headers:
        print(header_line(header))
    unknown = sum(1 for sample in stream.samples if sample.index is None)
    print("trace_dump: {} headers, {} samples indexed, {} unknown".format(
        len(stream.headers), len(stream.samples) - unknown, unknown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
