# ----------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# ----------------------------------------------------------------------------
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_model as dm  # noqa: E402

SAMPLE_RATE = 552.96
CARRIER = 100.0
TRUE_COEFS = np.array([1.0, 0.2j, 0.1 - 0.05j, 0.0])
RECOVERY_TOLERANCE = 2


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def carrier(rng, count, rate, centre, bandwidth, rms):
    """Band-limited complex noise around centre, scaled to rms (of 1.0)."""
    noise = rng.normal(size=4 * count) + 1j * rng.normal(size=4 * count)
    spectrum = np.fft.fft(noise)
    frequency = np.fft.fftfreq(len(noise)) * rate
    spectrum[np.abs(frequency - centre) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)[:count]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2)) * rms


def quantise(signal):
    parts = np.stack([np.round(signal.real * 32768), np.round(signal.imag * 32768)], -1)
    return np.clip(parts, -32768, 32767).astype(np.int64)


def as_complex(parts):
    parts = np.asarray(parts)
    return parts[..., 0] + 1j * parts[..., 1]


def coefs_from_complex(values):
    return quantise(np.asarray(values) / 2)


def postdistorted(obs, coefs, branches):
    """z = sum c[j] psi[j](obs), rounded to Q1.15."""
    psi = as_complex(dm.basis(obs, 0x4000, branches))
    return quantise((np.asarray(coefs)[:, None] * psi).sum(axis=0) / 32768)


def recovery_error(R, b, iterations=8):
    result = dm.solve(R, b, dm.identity_set(2), iterations, 1, 1, 1 << 16)
    expected = coefs_from_complex(TRUE_COEFS)
    return int(np.abs(result["coefs"] - expected).max()), result


def recovery_sums(seed):
    """Known coefficients through capture, basis and sums."""
    rng = np.random.default_rng(seed)
    length, start, offset, tap_phase = 2048, 40, 3, 1
    obs = quantise(carrier(rng, length, SAMPLE_RATE, CARRIER, 40.0, 0.25))
    z = postdistorted(obs, TRUE_COEFS, 2)

    # Place both streams on the lane-rate time line the capture sees
    span = start + 2 * offset + 2 * length + 4
    lane_out = rng.integers(-32768, 32768, (span, 2))
    obs_port = rng.integers(-32768, 32768, (span, 2))
    j = np.arange(length)
    lane_out[start + 2 * j - 2 - tap_phase] = z
    obs_port[start + 2 * offset + 2 * j] = obs
    z_cap, obs_cap = dm.capture(lane_out, obs_port, start, length, offset, tap_phase)
    assert (z_cap == z).all() and (obs_cap == obs).all()
    sums = dm.learning_sums(z_cap, obs_cap, 0x4000, 2)
    return sums["R"], sums["b"]


# ----------------------------------------------------------------------------
# Amplifier
# ----------------------------------------------------------------------------
def amplifier(x):
    """Compression with AM/PM and one memory tap two lane samples back."""
    previous = np.concatenate([np.zeros(2, complex), x[:-2]])
    drive = x + (0.05 - 0.03j) * previous
    magnitude = np.abs(drive)
    gain = (1 - 0.2 * magnitude ** 2) * np.exp(1j * 0.25 * magnitude ** 2)
    return drive * gain


def nmse_db(measured, reference):
    error = np.sum(np.abs(measured - reference) ** 2)
    return 10 * np.log10(error / np.sum(np.abs(reference) ** 2))


def indirect_learning(turns, seed=5):
    rng = np.random.default_rng(seed)
    length, delay_lane = 2048, 6
    offset, tap_phase = (delay_lane - 2) // 2, 0
    settings = dict(dm.DEFAULT_SETTINGS, iterations=8)
    active = dm.identity_set(2)
    errors = []
    for _ in range(turns):
        x = quantise(carrier(rng, 2 * length + 64, 2 * SAMPLE_RATE, CARRIER, 80.0, 0.25))
        y = dm.actuator(x, active, 2)
        pa_out = amplifier(as_complex(y) / 32768)
        errors.append(nmse_db(pa_out[16:], as_complex(x)[16:] / 32768))

        obs_port = np.zeros_like(y)
        obs_port[delay_lane:] = quantise(pa_out)[:-delay_lane]
        z, obs = dm.capture(y, obs_port, 16, length, offset, tap_phase)
        turn = dm.learning_turn(z, obs, active, settings, 2)
        assert not turn["skip_energy"] and not turn["skip_step"]
        active = turn["coefs"]
    return errors, active


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_identity():
    rng = np.random.default_rng(12)
    x = np.concatenate([rng.integers(-32768, 32768, (4000, 2)),
                        np.array([[-32768, -32768], [32767, 32767], [-32768, 32767],
                                  [-32767, 0], [0, -32768]])])
    expected = np.where(x == -32768, -32767, x)
    for branches in (2, 3):
        y = dm.actuator(x, dm.identity_set(branches), branches)
        assert (y == expected).all()
        assert (dm.actuator(x, dm.identity_set(branches), branches, symmetric=False) == x).all()


def test_actuator_saturates():
    x = np.array([[-32768, -32768]] * 4)
    coefs = np.array([[32767, -32768]] * 4)
    y = dm.actuator(x, coefs, 2).tolist()
    assert y == [[-32767, 5], [-32767, 5], [-32767, 10], [-32767, 10]], y
    y = dm.actuator(x, coefs, 2, symmetric=False).tolist()
    assert y == [[-32768, 5], [-32768, 5], [-32768, 10], [-32768, 10]], y
    x = np.array([[32767, 32767]] * 4)
    coefs = np.full((4, 2), 32767)
    assert dm.actuator(x, coefs, 2).tolist() == [[0, 32767]] * 4


def test_symmetric_changes_minus_full_scale_only():
    rng = np.random.default_rng(13)
    x = rng.integers(-32768, 32768, (4000, 2))
    for branches in (2, 3):
        coefs = rng.integers(-32768, 32768, (4000, 2 * branches, 2))
        saturated = dm.actuator(x, coefs, branches, symmetric=False)
        y = dm.actuator(x, coefs, branches)
        assert (saturated == -32768).sum() > 100
        assert (y == np.where(saturated == -32768, -32767, saturated)).all()
        assert y.min() == -32767


def test_symmetric_zero():
    x = np.zeros((64, 2), dtype=np.int64)
    coefs = np.full((4, 2), -32768)
    assert not dm.actuator(x, coefs, 2).any()
    assert not dm.actuator(x, dm.identity_set(2), 2).any()


def test_lane_vectors():
    """The lane vectors hold negative full scale as -32767 and never -32768."""
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with open(os.path.join(cases, "lane_vectors.hex")) as handle:
        rows = [line.split() for line in handle if not line.startswith("#")]
    assert len(rows) == 2048
    parts = [part for row in rows for part in (row[1][:4], row[1][4:])]
    assert "8000" not in parts
    assert parts.count("8001") > 100, parts.count("8001")


def test_recovery():
    R, b = recovery_sums(21)
    error, result = recovery_error(R, b)
    assert error <= RECOVERY_TOLERANCE, (error, result["coefs"])
    assert not result["skip_step"]


def test_recovery_fails_with_conjugated_gram():
    R, b = recovery_sums(21)
    n = len(b)
    wrong = [[R[j][i] for j in range(n)] for i in range(n)]
    error, _ = recovery_error(wrong, b)
    assert error > 100 * RECOVERY_TOLERANCE, error


def test_indirect_learning():
    # The second turn overshoots, as it does with an exact solve in floating
    # point, and the later turns settle
    errors, _ = indirect_learning(6)
    assert max(errors[1:]) < errors[0] - 8, errors
    assert errors[-1] < errors[0] - 14, errors
    assert abs(errors[-1] - errors[-2]) < 0.5, errors


def test_zero_input():
    z = np.zeros((1024, 2), dtype=np.int64)
    rng = np.random.default_rng(2)
    obs = quantise(carrier(rng, 1024, SAMPLE_RATE, CARRIER, 40.0, 0.25))
    turn = dm.learning_turn(z, obs, dm.identity_set(2), dm.DEFAULT_SETTINGS, 2)
    assert turn["skip_energy"]
    assert (turn["coefs"] == dm.identity_set(2)).all()


def test_zero_observation():
    rng = np.random.default_rng(3)
    z = quantise(carrier(rng, 1024, SAMPLE_RATE, CARRIER, 40.0, 0.25))
    obs = np.zeros((1024, 2), dtype=np.int64)
    turn = dm.learning_turn(z, obs, dm.identity_set(2), dm.DEFAULT_SETTINGS, 2)
    assert turn["skip_energy"]

    # Floors off: the solver must stop on its own floors, never divide by zero
    settings = dict(dm.DEFAULT_SETTINGS, energy_floor_z=0, energy_floor_o=0)
    turn = dm.learning_turn(z, obs, dm.identity_set(2), settings, 2)
    assert turn["early_stop"] and turn["iterations"] == 0
    assert (turn["coefs"] == dm.identity_set(2)).all()
    settings["res_floor"] = 0
    turn = dm.learning_turn(z, obs, dm.identity_set(2), settings, 2)
    assert turn["early_stop"] and turn["iterations"] == 0


def test_single_tone():
    k = np.arange(2048)
    tone = 0.25 * np.exp(2j * np.pi * CARRIER / SAMPLE_RATE * k)
    obs = quantise(tone)
    z = quantise(tone * (1.2 - 0.3j))
    settings = dict(dm.DEFAULT_SETTINGS, iterations=15, curv_floor=1 << 12)
    turn = dm.learning_turn(z, obs, dm.identity_set(2), settings, 2)
    assert not turn["skip_energy"] and not turn["skip_step"]
    assert turn["early_stop"] and turn["iterations"] < 15, turn["iterations"]
    assert np.abs(turn["coefs"][2:]).max() <= 2, turn["coefs"]

    # A tone seen by an identity lane is solved at the start
    turn = dm.learning_turn(obs, obs, dm.identity_set(2), settings, 2)
    assert turn["early_stop"] and turn["iterations"] == 0


def test_step_bound():
    R, b = recovery_sums(21)
    result = dm.solve(R, b, dm.identity_set(2), 8, 1, 1, 1000)
    assert result["skip_step"] and result["step"] > 1000


def test_divider():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        top = int(rng.integers(-2**62, 2**62)) >> int(rng.integers(0, 60))
        bottom = int(rng.integers(1, 2**62)) >> int(rng.integers(0, 60))
        if bottom == 0:
            continue
        quotient, exponent = dm.divide(top, bottom)
        value = quotient * 2.0 ** exponent
        assert abs(value - top / bottom) <= abs(top / bottom) * 2**-29 + 1e-300


def test_gram_layout():
    rng = np.random.default_rng(6)
    obs = rng.integers(-32768, 32768, (512, 2))
    z = rng.integers(-32768, 32768, (512, 2))
    sums = dm.learning_sums(z, obs, 0xFFFF, 3)
    words = dm.gram_words(sums["R"], sums["b"])
    assert len(words) == 2 * 6 * 9 // 2
    R, b = dm.gram_from_words(words, 6)
    assert R == sums["R"] and b == sums["b"]
    assert sums["energy_o"] == int((dm.basis(obs, 0xFFFF, 3)[0] ** 2).sum())


def test_bad_input_is_caught():
    """The recovery check must fail on a wrong answer."""
    R, b = recovery_sums(21)
    error, _ = recovery_error(R, [(v[0], -v[1]) for v in b])
    assert error > RECOVERY_TOLERANCE


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
