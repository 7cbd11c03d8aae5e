# Generated tables against their definitions

import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import reference as spec

ROOT = Path(__file__).resolve().parents[2]
GEN = ROOT / "rtl" / "gen"


def run_check(*extra):
    return subprocess.run([sys.executable, "-m", "model.gen_tables", "--check", *extra],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_generated_files_are_current(report):
    result = run_check()
    report(f"gen_tables --check exit {result.returncode}: {result.stdout.strip().splitlines()[-1:]}")
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_catches_a_stale_file(tmp_path, report):
    copy = tmp_path / "gen"
    shutil.copytree(GEN, copy)
    lines = (copy / "chan_twiddle.mem").read_text().splitlines()
    data = [i for i, line in enumerate(lines) if line and not line.startswith("//")]
    lines[data[5]] = "00000" if lines[data[5]].strip("0") else "00001"
    (copy / "chan_twiddle.mem").write_text("\n".join(lines) + "\n")
    result = run_check("--out", str(copy))
    report(f"gen_tables --check on a copy with one altered twiddle word: exit {result.returncode}")
    assert result.returncode != 0


@pytest.mark.parametrize("name, word", [("corr_twiddle_s1_quarter.mem", 37), ("code_spectrum_half.mem", 0),
                                        ("doppler_nco_quarter.mem", 200)])
def test_load_catches_a_bad_folded_table(tmp_path, name, word, report):
    from model import tables as table_module

    copy = tmp_path / "gen"
    shutil.copytree(GEN, copy)
    lines = (copy / name).read_text().splitlines()
    data = [i for i, line in enumerate(lines) if line and not line.startswith("//")]
    value = int(lines[data[word]], 16)
    lines[data[word]] = format(value ^ 1, "0{}x".format(len(lines[data[word]])))
    (copy / name).write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError, match="rebuild"):
        table_module.load(str(copy))
    report(f"tables.load refuses {name} with word {word} altered in its last bit")


def test_generator_refuses_an_asymmetric_table(monkeypatch, report):
    from model import gen_tables

    twiddles = gen_tables.twiddles

    def skewed(span):
        re, im = twiddles(span)
        re = re.copy()
        re[span // 4 + 3] += 1
        return re, im

    monkeypatch.setattr(gen_tables, "twiddles", skewed)
    with pytest.raises(ValueError, match="quadrant"):
        gen_tables.twiddle_quarter(512)

    spectrum = gen_tables.code_spectrum

    def skewed_spectrum():
        re, im = spectrum()
        im = im.copy()
        im[5] += 1
        return re, im

    monkeypatch.setattr(gen_tables, "code_spectrum", skewed_spectrum)
    with pytest.raises(ValueError, match="conjugate"):
        gen_tables.code_spectrum_half()
    report("gen_tables refuses a twiddle table and a code spectrum that lost their symmetry")


def test_prototype_filter(tables, report):
    h = np.asarray(tables.h)
    assert h.shape == (512,)
    assert h.max() == 131071 and h.min() >= -131072
    assert np.array_equal(h, h[::-1]), "prototype is not linear phase"

    # windowed sinc with its cutoff at half the channel spacing is near -6 dB there
    n = np.arange(512)

    def response(f):
        return abs(np.sum(h * np.exp(-2j * np.pi * f * n)))

    cutoff_db = 20 * np.log10(response(1 / 128) / response(0))
    adjacent_db = 20 * np.log10(response(1 / 64) / response(0))
    report(f"h: peak {h.max()}, symmetric, {cutoff_db:.2f} dB at half spacing, {adjacent_db:.1f} dB at the next channel centre")
    assert -7.0 < cutoff_db < -5.0


@pytest.mark.parametrize("name, size", [("chan_tw", 64), ("corr_tw", 2048)])
def test_twiddles(tables, name, size, report):
    table = np.asarray(getattr(tables, name))
    expected_re, expected_im = spec.twiddle_table(size)
    assert table.shape == (size, 2)
    wrong = np.count_nonzero((table[:, 0] != expected_re) | (table[:, 1] != expected_im))
    report(f"{name}: {wrong} of {size} entries differ from round(65536 exp(-j 2 pi k / {size}))")
    assert wrong == 0


@pytest.mark.parametrize("prefix, amplitude", [("slot", 131071), ("dop", 8191)])
def test_nco_tables(tables, prefix, amplitude, report):
    cos_t, sin_t = spec.nco_tables(amplitude)
    got_cos = np.asarray(getattr(tables, f"{prefix}_cos"))
    got_sin = np.asarray(getattr(tables, f"{prefix}_sin"))
    assert np.array_equal(got_cos, cos_t) and np.array_equal(got_sin, sin_t)
    report(f"{prefix} NCO: 1,024 entries of round({amplitude} cos/sin(2 pi (a + 0.5) / 1024)), peak {got_cos.max()}")


def test_glonass_code(report):
    chips = spec.glonass_code()
    assert chips.sum() == 256, "an m-sequence of period 511 has 256 ones"
    assert list(chips[:9]) == [1, 1, 1, 1, 1, 1, 1, 0, 0]

    # the register returns to all ones after exactly 511 shifts
    register = [1] * 9
    period = None
    for step in range(1, 600):
        register = [register[4] ^ register[8]] + register[:8]
        if register == [1] * 9:
            period = step
            break
    report(f"code: period {period}, {chips.sum()} ones, first chips {''.join(map(str, chips[:12]))}")
    assert period == 511


def test_code_spectrum(tables, report):
    spectrum = np.asarray(tables.code_spec)
    assert spectrum.shape == (2048, 2)
    assert np.abs(spectrum).max() == 131071

    # expected table from the DFT of one sampled code period
    exact = np.fft.fft(spec.code_samples().astype(float))
    scale = 131071 / max(np.abs(exact.real).max(), np.abs(exact.imag).max())
    natural = np.round(exact * scale)
    expected = natural[spec.bitrev(np.arange(2048), 11)]
    wrong = np.count_nonzero((spectrum[:, 0] != expected.real) | (spectrum[:, 1] != expected.imag))
    report(f"code spectrum: {wrong} of 2048 bit-reversed entries differ from the rounded DFT of the code")
    assert wrong == 0

    # the table alone gives back the code, starting at its all-ones state
    stored = np.empty(2048, dtype=complex)
    stored[spec.bitrev(np.arange(2048), 11)] = spectrum[:, 0] + 1j * spectrum[:, 1]
    recovered = np.sign(np.fft.ifft(stored).real).astype(np.int64)
    assert np.array_equal(recovered, spec.code_samples())


def test_farrow_matrix(tables, report):
    # fit the Keys kernel weights with cubics in mu; doubled they must be integers
    points = np.arange(4) / 4
    vandermonde = np.array([[p ** power for power in range(4)] for p in points])
    weights = np.array([[float(w) for w in spec.keys_weights(p)] for p in points])
    coefficients = np.linalg.solve(vandermonde, weights) * 2
    expected = np.round(coefficients).astype(np.int64)
    assert np.allclose(coefficients, expected, atol=1e-9)

    got = np.asarray(tables.farrow)
    report(f"Farrow matrix (rows mu^0..mu^3, taps x_-1..x_2) from the Keys kernel: {expected.tolist()}")
    assert np.array_equal(got, expected)


def test_package_constants(report):
    from model import params

    text = (GEN / "capraia_tables_pkg.sv").read_text()

    def value(name):
        match = re.search(rf"{name}\s*=\s*(-?)(?:\d+'s?d)?(\d+)\s*;", text)
        assert match, f"{name} missing from the package"
        return int(match.group(1) + match.group(2))

    for name, expected in [("CHAN_FIR_SHIFT", 8), ("SLOT_MIX_SHIFT", 21), ("FARROW_FRACTION_BITS", 12),
                           ("CODE_PRODUCT_SHIFT", 17), ("TWIDDLE_SHIFT", 16)]:
        assert value(name) == expected, name

    config = params.Config()
    pairs = [("SCHED_CHAN_L1_DEFAULT", config.sched_chan_l1), ("SCHED_CHAN_L2_DEFAULT", config.sched_chan_l2),
             ("SCHED_FWD_DEFAULT", config.sched_fwd), ("SCHED_INV_DEFAULT", config.sched_inv),
             ("POW_SHIFT_DEFAULT", config.pow_shift), ("NUM_BINS_DEFAULT", config.num_bins),
             ("DOPPLER_FIRST_DEFAULT", config.dop_first), ("DOPPLER_STEP_DEFAULT", config.dop_step)]
    for name, model_value in pairs:
        assert value(name) == model_value, f"{name} differs between the package and the model"

    # slot k in channel 8 + k is bin (-(8 + k)) mod 64
    expected_bins = [(-(8 + i - 7)) % 64 for i in range(14)]
    assert list(config.bin_map) == expected_bins * 2
    report(f"package shifts match the spec, register defaults match the model, bin map {expected_bins}")
