#!/usr/bin/env python3
"""Trace rings of a top-level break test against the front-end samples."""

import argparse
import bisect
import sys
import traceback
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
if str(REPOSITORY) not in sys.path:
    sys.path.insert(0, str(REPOSITORY))

BANDS = ("L1", "L2")
EPOCHS = 65536
PLANTS = ("flip", "span", "cause", "mark", "restart", "shift", "trigger", "gap_epoch", "missing")


class CheckError(Exception):
    """A file or expectation that the checker cannot use."""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            print("PASS " + name, flush=True)
        else:
            self.failed += 1
            print("FAIL {}: {}".format(name, detail) if detail else "FAIL " + name, flush=True)

    def note(self, text):
        print(text, flush=True)


def read_lines(path):
    if not path.is_file():
        raise CheckError("missing file {}".format(path))
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append((number, line))
    return lines


def read_words(path):
    words = []
    for number, line in read_lines(path):
        if len(line) != 8:
            raise CheckError("{} line {}: '{}' is not an 8-digit hex word".format(path, number, line))
        try:
            words.append(int(line, 16))
        except ValueError:
            raise CheckError("{} line {}: '{}' is not an 8-digit hex word".format(path, number, line))
    return words


def read_meta(directory):
    meta = {}
    for number, line in read_lines(directory / "meta.txt"):
        fields = line.split()
        if len(fields) == 2:
            meta[fields[0]] = fields[1]
    for name in ("offset_l1", "offset_l2"):
        if name not in meta:
            raise CheckError("{} has no {}".format(directory / "meta.txt", name))
    return {"L1": int(meta["offset_l1"]), "L2": int(meta["offset_l2"])}


def read_front_end(directory, band):
    samples = []
    for number, line in read_lines(directory / "fe_{}.hex".format(band)):
        try:
            samples.append(int(line, 16))
        except ValueError:
            raise CheckError("fe_{}.hex line {}: '{}' is not a sample".format(band, number, line))
    return samples


def read_rings(path):
    rings = {}
    for number, line in read_lines(path):
        fields = line.split()
        try:
            band = fields[0]
            values = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
            rings[band] = {"stop": values["stop"], "wrapped": bool(values["wrapped"]),
                           "ring_words": values["ring_words"]}
        except (IndexError, KeyError, ValueError):
            raise CheckError("{} line {}: '{}' is not 'BAND stop N wrapped W ring_words N'".format(path, number, line))
    for band in BANDS:
        if band not in rings:
            raise CheckError("{} has no line for {}".format(path, band))
    return rings


def parse_epoch(text):
    """Restart epoch, None for the end of the stream, or "next" for the next break's gap header."""
    if text in ("end", "next"):
        return None if text == "end" else text
    return int(text)


def read_expectation(path):
    """Restart epochs, breaks and triggers of each band, as the test planned them."""
    expected = {band: {"restarts": {}, "breaks": [], "trigger": None} for band in BANDS}
    for number, line in read_lines(path):
        fields = line.split()
        try:
            if fields[0] != "band" or fields[1] not in BANDS:
                raise ValueError
            band = expected[fields[1]]
            values = dict(zip(fields[3::2], fields[4::2]))
            if fields[2] == "restart":
                shift = dict(zip(fields[4::2], fields[5::2]))
                band["restarts"][int(fields[3])] = int(shift.get("shift", "0"))
            elif fields[2] == "break":
                band["breaks"].append({
                    "mark": int(values["from"]),
                    "restart": parse_epoch(values["to"]),
                    "causes": frozenset(values["causes"].split(",")),
                    "gap_epoch": int(values["gap_epoch"]) if "gap_epoch" in values else None,
                    "span_epochs": 0,
                })
            elif fields[2] == "trigger":
                band["trigger"] = int(fields[3])
            else:
                raise ValueError
        except (IndexError, KeyError, ValueError):
            raise CheckError("{} line {}: cannot read '{}'".format(path, number, line))
    for name, band in expected.items():
        if not band["restarts"]:
            raise CheckError("{} names no restart epoch of {}".format(path, name))
        if band["trigger"] is None:
            raise CheckError("{} does not say whether {} has a trigger header".format(path, name))
    return expected


def plant_expectation(expected, plant):
    """Move one expectation so that the run must fail."""
    for band in BANDS:
        breaks = expected[band]["breaks"]
        if plant == "span" and breaks:
            breaks[0]["span_epochs"] = 1
            return "{} span of unknown samples starts one epoch after M".format(band)
        if plant == "cause" and breaks:
            breaks[0]["causes"] = frozenset(breaks[0]["causes"] ^ {"link_down"})
            return "{} break causes with link_down toggled".format(band)
        if plant == "mark" and breaks:
            breaks[0]["mark"] += 256
            return "{} break M 256 epochs later".format(band)
        if plant == "gap_epoch" and breaks and breaks[0]["restart"] is None:
            breaks[0]["gap_epoch"] += 1
            return "{} end gap header epoch one higher".format(band)
    if plant == "restart":
        restarts = expected["L1"]["restarts"]
        epoch = max(restarts)
        restarts[epoch + 2] = restarts.pop(epoch)
        return "L1 restart epoch {} expected as {}".format(epoch, epoch + 2)
    if plant == "shift":
        restarts = expected["L1"]["restarts"]
        epoch = min(restarts)
        restarts[epoch] += 1
        return "L1 samples of restart epoch {} expected one sample later".format(epoch)
    if plant == "trigger":
        expected["L1"]["trigger"] = 1 - expected["L1"]["trigger"]
        return "L1 trigger header count toggled"
    return None


def stream_order(stream, ring_words, oldest):
    """Number of samples ahead of each header, in stream order."""
    ages = [(sample.position - oldest) % ring_words for sample in stream.samples]
    return [bisect.bisect_left(ages, (header.position - oldest) % ring_words) for header in stream.headers]


def check_band(report, name, band_code, words, ring, expected, front_end, offset, samples_per_epoch, parse_ring):
    stream = parse_ring(words, ring["stop"], ring["wrapped"], band_code, ring["ring_words"])
    samples = stream.samples
    headers = stream.headers
    at = stream_order(stream, ring["ring_words"], ring["stop"] if ring["wrapped"] else 0)
    count = len(samples)
    indexed = sum(sample.index is not None for sample in samples)
    report.note("{}: {} words, stop {}, wrapped {}, {} headers, {} samples, {} indexed".format(
        name, len(words), ring["stop"], int(ring["wrapped"]), len(headers), count, indexed))
    for header, place in zip(headers, at):
        if header.kind == "epoch":
            detail = "epoch {} R {} indexed {}".format(header.epoch, header.restart_epoch, int(header.indexed))
        elif header.kind == "gap":
            detail = "epoch {} causes {} M low {}".format(header.epoch, ",".join(sorted(header.causes)),
                                                           header.mark_low)
        else:
            detail = "epoch {}".format(header.epoch)
        report.note("  {} header at ring offset {} before sample {}: {}".format(header.kind, header.position, place,
                                                                                 detail))

    # Indexed samples against the front end
    restarts = expected["restarts"]
    wrong = 0
    foreign = 0
    for number, sample in enumerate(samples):
        if sample.index is None:
            continue
        if sample.restart_epoch not in restarts:
            foreign += 1
            continue
        absolute = sample.restart_epoch * samples_per_epoch + sample.index + restarts[sample.restart_epoch]
        word = absolute - offset
        value = front_end[word] if 0 <= word < len(front_end) else None
        if value != sample.value:
            if wrong < 3:
                report.note("  {} sample {} is {:04x}, index {} of R {} is front-end sample {} ({})".format(
                    name, number, sample.value, sample.index, sample.restart_epoch, absolute,
                    "none" if value is None else "{:04x}".format(value)))
            wrong += 1
    report.check(indexed > 0 and wrong == 0,
                 "{} {} indexed samples equal the front end's".format(name, indexed),
                 "{} differ".format(wrong) if indexed else "no indexed sample")
    report.check(foreign == 0, "{} indexed samples carry R {}".format(name, sorted(restarts)),
                 "{} samples carry another R".format(foreign))

    # Span of each break, from the marked sample of M to the restart mark or the end
    gaps = [k for k, header in enumerate(headers) if header.kind == "gap"]
    breaks = expected["breaks"]
    report.check(len(gaps) == len(breaks), "{} has {} gap headers".format(name, len(breaks)),
                 "{} gap headers".format(len(gaps)))
    allowed = [False] * count
    for number, (gap, plan) in enumerate(zip(gaps, breaks)):
        header = headers[gap]
        label = "{} break {} (M {}, {})".format(name, number + 1, plan["mark"],
                                               "to the end" if plan["restart"] is None
                                               else "to the next break" if plan["restart"] == "next"
                                               else "R {}".format(plan["restart"]))
        report.check(header.causes == plan["causes"],
                     "{}: gap header causes {}".format(label, ",".join(sorted(plan["causes"]))),
                     ",".join(sorted(header.causes)))
        report.check(header.mark_low == plan["mark"] % 256, "{}: gap header M low {}".format(label, plan["mark"] % 256),
                     str(header.mark_low))

        # Marked sample of M, no further back than the gap header before. A
        # break that follows another before the band runs again reaches back
        # to that break's gap header.
        previous_gap = gaps[number - 1] if number > 0 else -1
        start = None
        epochs_between = 0
        if number > 0 and breaks[number - 1]["restart"] == "next":
            start = at[previous_gap]
        else:
            for k in range(gap - 1, previous_gap, -1):
                if headers[k].kind != "epoch":
                    continue
                if headers[k].indexed and headers[k].epoch == plan["mark"] % EPOCHS:
                    start = at[k]
                    break
                epochs_between += 1
            report.check(start is not None, "{}: indexed epoch header of M ahead of the gap header".format(label),
                         "not found")
            report.check(epochs_between <= 1,
                         "{}: at most one epoch header between M and the gap header".format(label),
                         "{} epoch headers".format(epochs_between))
        if start is None:
            start = at[previous_gap] if previous_gap >= 0 else 0
        start += plan["span_epochs"] * samples_per_epoch

        # Epoch of the latest mark ahead of the header
        if plan["gap_epoch"] is not None:
            report.check(header.epoch == plan["gap_epoch"] % EPOCHS,
                         "{}: gap header epoch {}".format(label, plan["gap_epoch"]), str(header.epoch))
        else:
            latest = [headers[k].epoch for k in range(gap) if headers[k].kind == "epoch"]
            report.check(latest and header.epoch == latest[-1],
                         "{}: gap header carries the epoch of the latest mark".format(label),
                         "epoch {}, latest epoch header {}".format(header.epoch, latest[-1] if latest else "none"))

        # Restart mark, the next break's gap header, or the stop header right behind the gap header
        if plan["restart"] == "next":
            end = at[gaps[number + 1]] if number + 1 < len(gaps) else count
            indexed_between = sum(bool(headers[k].indexed) for k in range(gap + 1, gaps[number + 1])
                                  if headers[k].kind == "epoch") if number + 1 < len(gaps) else 0
            report.check(indexed_between == 0, "{}: no indexed epoch header before the next gap header".format(label),
                         "{} indexed".format(indexed_between))
        elif plan["restart"] is None:
            following = headers[gap + 1] if gap + 1 < len(headers) else None
            report.check(following is not None and following.kind == "stop" and at[gap + 1] == at[gap],
                         "{}: gap header right ahead of the stop header".format(label),
                         "next header {}".format(following.kind if following else "none"))
            end = count
        else:
            end = None
            indexed_between = 0
            for k in range(gap + 1, len(headers)):
                if headers[k].kind == "gap":
                    break
                if headers[k].kind != "epoch":
                    continue
                if headers[k].epoch == plan["restart"] % EPOCHS:
                    report.check(headers[k].indexed and headers[k].restart_epoch == plan["restart"],
                                 "{}: restart mark indexed with R {}".format(label, plan["restart"]),
                                 "indexed {}, R {}".format(int(headers[k].indexed), headers[k].restart_epoch))
                    end = at[k]
                    break
                indexed_between += headers[k].indexed
            report.check(end is not None, "{}: epoch header of the restart after the gap header".format(label),
                         "not found")
            report.check(indexed_between == 0, "{}: no indexed epoch header between the gap and the restart".format(
                label), "{} indexed".format(indexed_between))
            if end is None:
                end = count
        report.note("  {}: samples {} to {} may be unknown".format(label, start, end - 1))
        for k in range(start, end):
            allowed[k] = True

    # Samples ahead of the first epoch or gap header, by rule 5
    first = next((k for k, header in enumerate(headers) if header.kind in ("epoch", "gap")), None)
    oldest = 0
    if first is None:
        oldest = count
    elif headers[first].kind == "epoch" and headers[first].indexed and headers[first].epoch != \
            headers[first].restart_epoch % EPOCHS:
        oldest = max(0, at[first] - samples_per_epoch)
    else:
        oldest = at[first]
    for k in range(oldest):
        allowed[k] = True

    outside = [k for k in range(count) if samples[k].index is None and not allowed[k]]
    inside = [k for k in range(oldest, count) if samples[k].index is not None and allowed[k]]
    report.check(not outside, "{} every unknown sample inside a break span or rule 5 at the oldest end".format(name),
                 "{} unknown outside, first at sample {}".format(len(outside), outside[0] if outside else 0))
    report.check(not inside, "{} no indexed sample inside a break span".format(name),
                 "{} indexed inside, first at sample {}".format(len(inside), inside[0] if inside else 0))

    # Epoch headers at every mark, N samples apart while indexed
    marks = [k for k, header in enumerate(headers) if header.kind in ("epoch", "gap")]
    skipped = []
    for before, after in zip(marks, marks[1:]):
        if headers[before].kind != "epoch" or headers[after].kind != "epoch":
            continue
        step = (headers[after].epoch - headers[before].epoch) % EPOCHS
        length = at[after] - at[before]
        if step != 1 or (headers[before].indexed and headers[after].indexed and length != samples_per_epoch):
            skipped.append("{} to {} over {} samples".format(headers[before].epoch, headers[after].epoch, length))
    report.check(not skipped, "{} consecutive epoch headers one epoch and N samples apart".format(name),
                 "; ".join(skipped[:3]))

    # Trigger and stop headers
    triggers = sum(header.kind == "trigger" for header in headers)
    report.check(triggers == expected["trigger"], "{} has {} trigger header".format(name, expected["trigger"]),
                 str(triggers))
    stop = headers[-1]
    if len(headers) > 1 and headers[-2].kind == "gap" and at[-2] == at[-1]:
        report.check(stop.epoch == headers[-2].epoch, "{} stop header carries the gap header's epoch".format(name),
                     "{} and {}".format(stop.epoch, headers[-2].epoch))
    elif samples and samples[-1].index is not None:
        due = (samples[-1].restart_epoch + samples[-1].index // samples_per_epoch + 1) % EPOCHS
        report.check(stop.epoch == due, "{} stop header at the mark check of epoch {}".format(name, due),
                     "epoch {}".format(stop.epoch))
    else:
        # A held or armed band that owes no gap header stops at once
        latest = [header.epoch for header in headers[:-1] if header.kind in ("epoch", "gap")]
        report.check(latest and stop.epoch == latest[-1],
                     "{} stop header after unknown samples carries the latest mark".format(name),
                     "epoch {}, latest epoch or gap header {}".format(stop.epoch, latest[-1] if latest else "none"))
    return indexed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path, help="log folder of the test: rings.txt, ring_L1.hex, ring_L2.hex, "
                        "expect.txt")
    parser.add_argument("--case", type=Path, required=True, help="case folder with meta.txt, fe_L1.hex, fe_L2.hex")
    parser.add_argument("--plant", choices=PLANTS, help="move one input so that the check must fail")
    args = parser.parse_args(argv)

    report = Report()
    try:
        from model import trace_dump
        directory = args.directory
        report.note("trace_break_check: {}".format(directory))
        expected = read_expectation(directory / "expect.txt")
        rings = read_rings(directory / "rings.txt")
        offsets = read_meta(args.case)
        if args.plant:
            detail = plant_expectation(expected, args.plant)
            if args.plant in ("flip", "missing"):
                detail = "planted in the ring"
            if detail is None:
                raise CheckError("plant {} does not apply to this test".format(args.plant))
            report.note("trace_break_check: plant {}, {}".format(args.plant, detail))
        checked = 0
        for band_code, name in enumerate(BANDS):
            path = directory / "ring_{}.hex".format(name)
            if args.plant == "missing" and name == "L2":
                path = directory / "ring_L2.missing"
            words = read_words(path)
            ring = rings[name]
            if args.plant == "flip" and name == "L1":
                stream = trace_dump.parse_ring(words, ring["stop"], ring["wrapped"], band_code, ring["ring_words"])
                numbered = [sample for sample in stream.samples if sample.index is not None]
                if not numbered:
                    raise CheckError("no indexed L1 sample to flip")
                target = numbered[len(numbered) // 2]
                words[target.position] ^= 0x00010001
                report.note("trace_break_check: flipped bits 0 and 16 of L1 ring offset {}".format(target.position))
            checked += check_band(report, name, band_code, words, ring, expected[name],
                                  read_front_end(args.case, name), offsets[name],
                                  trace_dump.SAMPLES_PER_EPOCH[band_code], trace_dump.parse_ring)
        report.check(checked > 0, "samples checked in both rings", "none")
    except CheckError as error:
        report.check(False, "inputs readable", str(error))
    except Exception as error:
        traceback.print_exc()
        report.check(False, "parser and checker ran", "{}: {}".format(type(error).__name__, error))
    print("trace_break_check: {} passed, {} failed".format(report.passed, report.failed), flush=True)
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
