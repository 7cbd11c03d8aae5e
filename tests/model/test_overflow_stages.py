# Overflow flags set one stage at a time by the crafted cases

import json

import numpy as np
import pytest

from model import engine, fft, flags, overflow_cases, params, scenario
from model.fixedpoint import rnd

STAGES = [(name, stage) for name, (count, _, _) in flags.FFTS.items() for stage in range(count)]


def case_file(case_path, name, stage):
    return case_path(overflow_cases.case_name(name, stage) + ".json")


def mismatches(case, word):
    """What is wrong with an OVERFLOW word for a case, as a list of messages."""
    problems = []
    recorded = int(case["expected"]["overflow"], 16)
    if word != recorded:
        problems.append(f"OVERFLOW 0x{word:07x}, the case records 0x{recorded:07x}")
    name = case["expected"]["fft"]
    stage = case["expected"]["stage"]
    vector = flags.stage_vector(word, name)
    if sum(vector) != 1 or vector[stage] != 1:
        problems.append(f"{name} stages {vector}, not stage {stage} alone")
    if bin(word).count("1") != 1:
        problems.append(f"OVERFLOW 0x{word:07x} does not hold exactly one bit")
    return problems


def correlator_trace(case):
    """Constant snapshot of a correlator case, and the correlator with its trace."""
    loaded = scenario.load(case)
    cfg = scenario.config(loaded)
    snapshots, _, _ = overflow_cases.run(case)
    q_re, q_im = snapshots[overflow_cases.SLOT_I]
    return q_re, q_im, engine.correlate(q_re, q_im, cfg, trace=True)


@pytest.mark.parametrize("name,stage", STAGES, ids=[f"{n}_stage{s}" for n, s in STAGES])
def test_case_sets_its_stage_alone(case_path, name, stage, report):
    path = case_file(case_path, name, stage)
    committed = json.loads(path.read_text())
    assert committed["generated"] == overflow_cases.GENERATED

    # Rebuild the case and compare it with the committed file
    fresh = overflow_cases.build_case(name, stage)
    assert overflow_cases.to_json(dict(fresh, expected=committed["expected"])) == path.read_text(), \
        f"{path.name} differs from python3 -m model.overflow_cases"

    word = overflow_cases.run(committed)[2]["overflow"]
    report(f"{path.name}: OVERFLOW 0x{word:07x} ({', '.join(flags.overflow_names(word))})")
    assert mismatches(committed, word) == []


def test_check_rejects_a_wrong_vector(case_path, report):
    committed = json.loads(case_file(case_path, "inv", 3).read_text())
    word = int(committed["expected"]["overflow"], 16)
    assert mismatches(committed, word) == []
    for wrong in (word | 1 << 21, 1 << 21, 0):
        problems = mismatches(committed, wrong)
        report(f"OVERFLOW 0x{wrong:07x} against inv stage 3: {'; '.join(problems)}")
        assert problems


def test_channel_dc_input_reaches_bin_zero_alone(report):
    # A constant input reaches each branch through its own eight taps, so the
    # branches differ a little and the FFT input is nearly constant
    x = np.full(16 * params.BRANCHES, overflow_cases.DC_LEVEL[0])
    v_re, _ = engine.polyphase_fir(x, x)
    u = rnd(v_re[-1], params.CHAN_FIR_SHIFT)
    spread = (u.max() - u.min()) / u.mean()
    report(f"DC {overflow_cases.DC_LEVEL[0]} gives branches {u.min()} to {u.max()} ({spread:.2%})")
    assert 4 * u.min() > 131071
    assert spread < 0.01


def test_forward_input_overflows_any_unshifted_stage(case_path, report):
    committed = json.loads(case_file(case_path, "fwd", 0).read_text())
    q_re, q_im, result = correlator_trace(committed)
    assert np.all(q_re == overflow_cases.FORWARD_SNAPSHOT[0]) and np.all(q_im == overflow_cases.FORWARD_SNAPSHOT[1])
    d_re, d_im = result.trace["mix"]
    report(f"constant snapshot {overflow_cases.FORWARD_SNAPSHOT}: mixer output ({d_re.min()}, {d_im.min()}) "
           f"to ({d_re.max()}, {d_im.max()})")
    assert d_re.min() == d_re.max() and d_im.min() == d_im.max()

    # Even the radix-2 stage, which only doubles, overflows without its shift
    assert 2 * int(d_re.min()) < -131072


@pytest.mark.parametrize("stage", range(6))
def test_inverse_single_bin_premise(case_path, stage, report):
    committed = json.loads(case_file(case_path, "inv", stage).read_text())
    q_re, q_im, result = correlator_trace(committed)
    recipe = overflow_cases.INVERSE_RECIPES[stage]
    assert np.all(q_re == recipe["snapshot"][0]) and np.all(q_im == recipe["snapshot"][1])
    assert not result.stage_flags["code"] and not result.stage_flags["fwd"].any()

    # The code product of every period holds one bin far above the others
    Y_re, Y_im = result.trace["prod"]
    magnitude = np.hypot(Y_re, Y_im)[0]
    top = np.argsort(magnitude, axis=-1)[:, -2:]
    largest = magnitude[np.arange(3), top[:, 1]]
    second = magnitude[np.arange(3), top[:, 0]]
    bins = fft.bitrev_order(params.PERIOD)[top[:, 1]]
    report(f"inv stage {stage}: |Y| {largest.round(0).tolist()} at bins {bins.tolist()}, "
           f"next {second.round(0).tolist()}")
    assert np.all(second < largest / 100)
    if stage == 0:
        # Stage 0 has no twiddle, so it overflows only by negating a part at -131,072
        assert min(Y_re.min(), Y_im.min()) == -131072
    else:
        # The stage's twiddle turns a bin above 131,071 onto an axis
        assert np.all(largest > 131071.5)
