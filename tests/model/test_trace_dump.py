# Trace dump parser on crafted rings

import copy
import importlib.util
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RINGS = ROOT / "tests" / "cases" / "trace_rings"


def load_generator():
    spec = importlib.util.spec_from_file_location("trace_rings", ROOT / "tests" / "cases" / "trace_rings.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules["trace_rings"] = module
    spec.loader.exec_module(module)
    return module


rings = load_generator()
CASES = {case.name: case for case in rings.CASES}
GOOD = [name for name, case in CASES.items() if case.error is None]


@pytest.fixture(scope="module")
def parser():
    try:
        from model import trace_dump
    except ImportError as error:
        pytest.fail(f"model.trace_dump does not import: {error}")
    return trace_dump


def load_case(name):
    path = RINGS / f"{name}.json"
    if not path.is_file():
        pytest.fail(f"missing ring file {path}")
    return json.loads(path.read_text())


def generated_case(case):
    return json.loads(rings.to_json(*rings.build(case, check_hand=False)))


def parse(parser, ring):
    band = {"L1": parser.BAND_L1, "L2": parser.BAND_L2}[ring["band"]]
    words = [int(word, 16) for word in ring["words"]]
    return parser.parse_ring(words, ring["stop"], ring["wrapped"], band, ring["ring_words"])


# Expected samples, expanded from their runs

def expected_samples(ring):
    words = [int(word, 16) for word in ring.get("expected_words", ring["words"])]
    samples = []
    for run in ring["expected"]["samples"]:
        position, half = run["position"], run["half"]
        for k in range(run["count"]):
            word = words[position]
            index = None if run["index"] is None else run["index"] + k
            samples.append((position, word >> 16 if half else word & 0xFFFF, index, run["restart_epoch"]))
            if half:
                position = (position + 1) % ring["ring_words"]
            half ^= 1
    if len(samples) != ring["expected"]["sample_count"]:
        raise AssertionError(f"runs hold {len(samples)} samples, the case states {ring['expected']['sample_count']}")
    return samples


# Comparison with the expected result

HEADER_FIELDS = ("kind", "position", "pad", "count", "epoch", "restart_epoch", "indexed", "causes", "mark_low")


def compare_headers(stream, ring):
    expected = ring["expected"]["headers"]
    if len(stream.headers) != len(expected):
        raise AssertionError(f"{len(stream.headers)} headers, expected {len(expected)}")
    for number, (header, wanted) in enumerate(zip(stream.headers, expected)):
        for name in HEADER_FIELDS:
            value = getattr(header, name)
            if name == "causes" and value is not None:
                value = sorted(value, key=rings.CAUSES.index)
            if value != wanted[name]:
                raise AssertionError(f"header {number} at {wanted['position']:#x}: {name} {value!r}, "
                                     f"expected {wanted[name]!r}")


def compare_samples(stream, ring):
    expected = expected_samples(ring)
    if len(stream.samples) != len(expected):
        raise AssertionError(f"{len(stream.samples)} samples, expected {len(expected)}")
    wrong = []
    for number, (sample, wanted) in enumerate(zip(stream.samples, expected)):
        found = (sample.position, sample.value, sample.index, sample.restart_epoch)
        if found != wanted:
            wrong.append(f"sample {number} (position, value, index, R) {found}, expected {wanted}")
    if wrong:
        raise AssertionError(f"{len(wrong)} of {len(expected)} samples differ, first: " + "; ".join(wrong[:3]))


def check_ring(parser, ring, parts=("stream", "headers", "samples")):
    if ring["expected"]["error"] is not None:
        try:
            parse(parser, ring)
        except parser.TraceFormatError:
            return None
        raise AssertionError(f"ring parsed, TraceFormatError expected ({ring['expected']['reason']})")
    try:
        stream = parse(parser, ring)
    except parser.TraceFormatError as error:
        raise AssertionError(f"good ring refused: {error}") from error
    if "stream" in parts:
        band = {"L1": parser.BAND_L1, "L2": parser.BAND_L2}[ring["band"]]
        if (stream.band, stream.wrapped) != (band, ring["wrapped"]):
            raise AssertionError(f"band and wrap {(stream.band, stream.wrapped)}, expected {(band, ring['wrapped'])}")
    if "headers" in parts:
        compare_headers(stream, ring)
    if "samples" in parts:
        compare_samples(stream, ring)
    return stream


# Committed files

def test_ring_files_match_generator(report):
    committed = {path.stem for path in RINGS.glob("*.json")}
    assert committed == set(CASES), f"files without a case {committed - set(CASES)}, " \
                                    f"cases without a file {set(CASES) - committed}"
    for name, case in CASES.items():
        text = (RINGS / f"{name}.json").read_text()
        assert json.loads(text)["generated"] == rings.GENERATED
        assert rings.to_json(*rings.build(case)) == text, \
            f"{name}.json differs from python3 tests/cases/trace_rings.py"
    report(f"{len(CASES)} ring files match the generator")


# Every case

@pytest.mark.parametrize("name", list(CASES))
def test_ring(parser, name, report):
    ring = load_case(name)
    stream = check_ring(parser, ring)
    if stream is None:
        report(f"{name}: TraceFormatError as expected ({ring['expected']['reason']})")
        return
    indexed = sum(sample.index is not None for sample in stream.samples)
    report(f"{name}: {len(stream.headers)} headers, {indexed} indexed and "
           f"{len(stream.samples) - indexed} unknown samples as expected")


# Rings changed so that a rule gives another result

def ring_changes(name):
    case = CASES[name]
    if case.error is not None:
        return [("intact", generated_case(rings.intact(case)), "error")]
    original = rings.build(case, check_hand=False)[1]
    found = []
    for label, mutated in rings.mutations(case):
        ring = generated_case(mutated)
        if ring["expected"]["samples"] != original["samples"]:
            part = "samples"
        elif ring["expected"]["headers"] != original["headers"]:
            part = "headers"
        else:
            part = "unchanged"
        found.append((label, ring, part))
    return found


# Check each changed ring against the committed result, by the part that the rules change
@pytest.mark.parametrize("name", list(CASES))
def test_ring_changes_detected(parser, name, report):
    expected = load_case(name)["expected"]
    checked, missed = {}, []
    for label, ring, part in ring_changes(name):
        if part == "unchanged":
            continue
        ring["expected"] = expected
        try:
            check_ring(parser, ring, ("headers", "samples") if part == "error" else (part,))
        except AssertionError:
            checked[part] = checked.get(part, 0) + 1
            continue
        missed.append(f"{label} ({part})")
    assert not missed, f"changed rings that pass the check of {name}: {', '.join(missed)}"
    assert checked, f"no ring change of {name} alters its result"
    report(f"{name}: every changed ring fails the check ({', '.join(f'{n} by {part}' for part, n in checked.items())})")


@pytest.mark.parametrize("name", list(CASES))
def test_changed_rings_follow_rules(parser, name, report):
    wrong = []
    changes = ring_changes(name)
    for label, ring, _ in changes:
        try:
            check_ring(parser, ring)
        except AssertionError as error:
            wrong.append(f"{label}: {error}")
    assert not wrong, "\n".join(wrong)
    report(f"{name}: {len(changes)} changed rings parse as the rules give")


# Expected results changed by one field

def expected_corruptions(ring):
    expected = ring["expected"]
    found = []

    def change(label, edit):
        corrupted = copy.deepcopy(ring)
        edit(corrupted)
        found.append((label, corrupted))

    runs = expected["samples"]
    known = next((k for k, run in enumerate(runs) if run["index"] is not None), None)
    unknown = next((k for k, run in enumerate(runs) if run["index"] is None), None)
    if known is not None:
        change("index_plus_1", lambda r: r["expected"]["samples"][known].update(index=runs[known]["index"] + 1))
        change("restart_plus_2", lambda r: r["expected"]["samples"][known].update(
            restart_epoch=runs[known]["restart_epoch"] + 2))
        change("known_to_unknown", lambda r: r["expected"]["samples"][known].update(index=None, restart_epoch=None))
    if unknown is not None:
        change("unknown_to_known", lambda r: r["expected"]["samples"][unknown].update(index=0, restart_epoch=2))
    if runs:
        last = runs[-1]

        def drop(r):
            r["expected"]["samples"][-1]["count"] -= 1
            r["expected"]["sample_count"] -= 1
            if r["expected"]["samples"][-1]["count"] == 0:
                r["expected"]["samples"].pop()

        change("sample_dropped", drop)

        # Flip the expected value only, the parser still reads the committed words
        def flip(r):
            word = int(r["words"][last["position"]], 16) ^ 1 << 16 * last["half"]
            r["expected_words"] = list(r["words"])
            r["expected_words"][last["position"]] = f"{word:08x}"

        change("value_flipped", flip)
    for number, header in enumerate(expected["headers"]):
        if header["kind"] == "epoch":
            change(f"header{number}_indexed_flipped", lambda r, n=number, h=header: r["expected"]["headers"][n].update(
                indexed=not h["indexed"]))
            change(f"header{number}_restart_plus_2", lambda r, n=number, h=header: r["expected"]["headers"][n].update(
                restart_epoch=h["restart_epoch"] + 2))
            break
    for number, header in enumerate(expected["headers"]):
        if header["kind"] == "gap":
            change(f"header{number}_mark_low", lambda r, n=number, h=header: r["expected"]["headers"][n].update(
                mark_low=h["mark_low"] ^ 1))
            change(f"header{number}_causes", lambda r, n=number, h=header: r["expected"]["headers"][n].update(
                causes=h["causes"][1:] if len(h["causes"]) > 1 else ["link_down" if h["causes"] != ["link_down"]
                                                                     else "clock_loss"]))
            break
    first = expected["headers"][0]
    change("header0_count_plus_1", lambda r: r["expected"]["headers"][0].update(count=first["count"] + 1))
    change("header0_epoch_plus_1", lambda r: r["expected"]["headers"][0].update(epoch=first["epoch"] + 1))
    change("header0_pad_flipped", lambda r: r["expected"]["headers"][0].update(pad=not first["pad"]))
    change("header0_kind", lambda r: r["expected"]["headers"][0].update(
        kind="trigger" if first["kind"] != "trigger" else "epoch"))
    change("header_dropped", lambda r: r["expected"]["headers"].pop(0))
    return found


@pytest.mark.parametrize("name", GOOD)
def test_expected_changes_detected(parser, name, report):
    changes = expected_corruptions(load_case(name))
    missed = []
    for label, corrupted in changes:
        try:
            check_ring(parser, corrupted)
        except AssertionError:
            continue
        missed.append(label)
    assert not missed, f"changed results of {name} that pass the check: {', '.join(missed)}"
    report(f"{name}: all {len(changes)} changed results fail the check")


def test_error_expectation_detected(parser):
    ring = load_case("l1_mid_epoch")
    ring["expected"] = {"error": "TraceFormatError", "reason": "planted"}
    with pytest.raises(AssertionError):
        check_ring(parser, ring)


# Command line

def run_cli(*arguments):
    return subprocess.run([sys.executable, "-m", "model.trace_dump", *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)


def write_ring(path, ring):
    path.write_text("".join(f"{word}\n" for word in ring["words"]))
    return path


def test_cli_good_ring(tmp_path, report):
    ring = load_case("pad_before_each_type")
    samples = expected_samples(ring)
    indexed = sum(index is not None for _, _, index, _ in samples)
    done = run_cli(write_ring(tmp_path / "ring.txt", ring), "--stop", ring["stop"], "--band", ring["band"],
                   "--ring-words", ring["ring_words"])
    assert done.returncode == 0, f"exit {done.returncode}: {done.stderr}"
    lines = [line for line in done.stdout.splitlines() if line.strip()]
    assert len(lines) >= len(ring["expected"]["headers"]) + 2, done.stdout
    for count in (indexed, len(samples) - indexed):
        assert re.search(rf"\b{count}\b", done.stdout), f"count {count} not printed:\n{done.stdout}"
    for kind in {header["kind"] for header in ring["expected"]["headers"]}:
        assert kind in done.stdout.lower(), f"no {kind} header printed:\n{done.stdout}"
    report(f"CLI: exit 0, {len(lines)} lines, {indexed} indexed and {len(samples) - indexed} unknown printed")


def test_cli_wrapped_ring(tmp_path):
    ring = load_case("wrapped_lone_b")
    done = run_cli(write_ring(tmp_path / "ring.txt", ring), "--stop", ring["stop"], "--wrapped",
                   "--band", ring["band"])
    assert done.returncode == 0, f"exit {done.returncode}: {done.stderr}"
    assert re.search(rf"\b{ring['expected']['sample_count']}\b", done.stdout), done.stdout


def test_cli_malformed_ring(tmp_path, report):
    ring = load_case("bad_band_bit")
    done = run_cli(write_ring(tmp_path / "ring.txt", ring), "--stop", ring["stop"], "--band", ring["band"])
    assert done.returncode == 1, f"exit {done.returncode}, expected 1\n{done.stdout}{done.stderr}"
    assert (done.stdout + done.stderr).strip(), "no message"
    assert "Traceback" not in done.stderr, done.stderr
    report(f"CLI on a malformed ring: exit 1, {(done.stdout + done.stderr).strip().splitlines()[-1]}")


def test_cli_unreadable_file(tmp_path):
    missing = run_cli(tmp_path / "absent.txt", "--stop", 4, "--band", "L1")
    assert missing.returncode == 1, f"missing file: exit {missing.returncode}"
    garbled = tmp_path / "garbled.txt"
    garbled.write_text("e4000000\nnot a word\n")
    done = run_cli(garbled, "--stop", 2, "--band", "L1")
    assert done.returncode == 1, f"unparsed line: exit {done.returncode}"
    assert "Traceback" not in missing.stderr + done.stderr
