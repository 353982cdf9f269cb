# ----------------------------------------------------------------------------
# dpd_model.py : bit-exact reference model of the engine
# ----------------------------------------------------------------------------
import numpy as np


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def round14(v):
    return (v + (1 << 13)) >> 14


def round15(v):
    return (v + (1 << 14)) >> 15


def sat16(v):
    return np.clip(v, -32768, 32767)


def sym16(v):
    """-32768 becomes -32767, every other value is kept."""
    v = np.asarray(v)
    return np.where(v == -32768, -32767, v)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack_iq(word):
    return to_signed(int(word) >> 16, 16), to_signed(int(word), 16)


def pack_words(parts):
    """Complex int array (..., 2) -> 32-bit words."""
    parts = np.asarray(parts, dtype=np.int64)
    return ((parts[..., 0] & 0xFFFF) << 16) | (parts[..., 1] & 0xFFFF)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    re = ((words >> 16) & 0xFFFF).astype(np.int64)
    im = (words & 0xFFFF).astype(np.int64)
    re = np.where(re >= 32768, re - 65536, re)
    im = np.where(im >= 32768, im - 65536, im)
    return np.stack([re, im], axis=-1)


def cmul(a, b):
    """Exact complex product per part of int arrays (..., 2)."""
    re = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([re, im], axis=-1)


def isqrt_floor(s):
    s = np.asarray(s, dtype=np.int64)
    r = np.floor(np.sqrt(s.astype(np.float64))).astype(np.int64)
    r = np.where(r * r > s, r - 1, r)
    r = np.where((r + 1) * (r + 1) <= s, r + 1, r)
    return r


def envelope(x):
    """Rounded magnitude of Q1.15 complex samples, U1.15."""
    x = np.asarray(x, dtype=np.int64)
    s = x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]
    r = isqrt_floor(s)
    return r + (s - r * r > r).astype(np.int64)


def identity_set(branches):
    coefs = np.zeros((2 * branches, 2), dtype=np.int64)
    coefs[0, 0] = 1 << 14
    return coefs


def delay(x, d):
    """Delay along axis 0 by d samples, zero filled."""
    out = np.zeros_like(x)
    if d < len(x):
        out[d:] = x[:len(x) - d]
    return out


# ----------------------------------------------------------------------------
# Actuator
# ----------------------------------------------------------------------------
def actuator(samples, coefs, branches, symmetric=True):
    """Lane output y for samples x (N, 2) in Q1.15.

    coefs is one set (2B, 2) in Q2.14, or one set per output sample
    (N, 2B, 2), the set in force for y[n] in every branch. A part at
    -32768 leaves the output register as -32767. With symmetric cleared, the
    result is that of the saturation stage, before the output register.
    """
    x = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    coefs = np.asarray(coefs, dtype=np.int64)
    if coefs.ndim == 2:
        coefs = np.broadcast_to(coefs, (len(x),) + coefs.shape)
    e = envelope(x)

    acc = np.zeros_like(x)
    for m in range(branches):
        x_m = delay(x, 2 * m)
        e_m = delay(e, 2 * m)
        u = cmul(x_m, coefs[:, 2 * m])
        v = round14(cmul(x_m, coefs[:, 2 * m + 1]))
        w = v * e_m[:, None]
        acc = acc + 2 * u + w
    y = sat16(round15(acc))
    if symmetric:
        y = sym16(y)
    return y


# ----------------------------------------------------------------------------
# Capture alignment
# ----------------------------------------------------------------------------
def capture(lane_out, obs_port, start, length, offset, tap_phase):
    """Captured streams (z, obs) for a turn.

    lane_out[t] is tx_out_iq in the clk_lane cycle after edge t, obs_port[t]
    the value of obs_iq registered at clk_lane edge t (only even t are used).
    """
    j = np.arange(length)
    z = np.asarray(lane_out)[start + 2 * j - 2 - tap_phase]
    obs = np.asarray(obs_port)[start + 2 * offset + 2 * j]
    return z.astype(np.int64), obs.astype(np.int64)


# ----------------------------------------------------------------------------
# Basis and correlation sums
# ----------------------------------------------------------------------------
def normalise_obs(obs, gain):
    return sat16(round14(np.asarray(obs, dtype=np.int64) * int(gain)))


def basis(obs, gain, branches):
    """psi[j][k] for j = 2m + p, shape (2B, N, 2)."""
    o = normalise_obs(obs, gain)
    eo = envelope(o)
    o1 = sat16(round15(o * eo[:, None]))
    psi = []
    for m in range(branches):
        psi.append(delay(o, m))
        psi.append(delay(o1, m))
    return np.stack(psi)


def cmul_conj(a, b):
    """conj(a) * b, exact per part."""
    re = a[..., 0] * b[..., 0] + a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] - a[..., 1] * b[..., 0]
    return np.stack([re, im], axis=-1)


def correlate(psi, z):
    """Gram sums R (n, n, 2) and b (n, 2) as Python integers."""
    n = psi.shape[0]
    z = np.asarray(z, dtype=np.int64)
    R = [[None] * n for _ in range(n)]
    b = []
    for i in range(n):
        for j in range(i, n):
            s = cmul_conj(psi[i], psi[j]).sum(axis=0)
            R[i][j] = (int(s[0]), int(s[1]))
            R[j][i] = (int(s[0]), -int(s[1]))
        s = cmul_conj(psi[i], z).sum(axis=0)
        b.append((int(s[0]), int(s[1])))
    return R, b


def sum_order(n):
    """Sums t = 0 .. n(n+3)/2 - 1 as ('R', i, j) or ('b', i, i)."""
    order = [("R", i, j) for i in range(n) for j in range(i, n)]
    order += [("b", i, i) for i in range(n)]
    return order


def gram_words(R, b):
    """Gram SRAM words of one lane region: sign-extended 64-bit parts."""
    words = []
    for kind, i, j in sum_order(len(b)):
        value = R[i][j] if kind == "R" else b[i]
        words += [value[0] & (2**64 - 1), value[1] & (2**64 - 1)]
    return words


def gram_from_words(words, n):
    R = [[None] * n for _ in range(n)]
    b = [None] * n
    for t, (kind, i, j) in enumerate(sum_order(n)):
        value = (to_signed(words[2 * t], 64), to_signed(words[2 * t + 1], 64))
        if kind == "R":
            R[i][j] = value
            R[j][i] = (value[0], -value[1])
        else:
            b[i] = value
    return R, b


def energy(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return int((samples[:, 0] ** 2 + samples[:, 1] ** 2).sum())


def energy_register(value):
    return min(value >> 12, 2**32 - 1)


def learning_sums(z, obs, gain, branches):
    """Everything the correlator stores and reports for one capture."""
    psi = basis(obs, gain, branches)
    R, b = correlate(psi, z)
    return {"R": R, "b": b, "energy_z": energy(z), "energy_o": R[0][0][0]}


# ----------------------------------------------------------------------------
# Solver arithmetic
# ----------------------------------------------------------------------------
VECTOR_BITS = 30
COEF_FRACTION = 28
RES_FLOOR_SHIFT = 56
CURV_FLOOR_SHIFT = 60
SHIFT_LOW = -63
SHIFT_HIGH = 16


def round_shift(value, shift):
    """value * 2^shift, rounded half up when shift is negative."""
    if shift >= 0:
        return value << shift
    return (value + (1 << (-shift - 1))) >> -shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def normalise(parts):
    """Shared exponent e so that round_shift(v, -e) has its largest part in
    [2^29, 2^30]; an all-zero vector gets e = -30."""
    length = max(abs(v) for v in parts).bit_length()
    e = length - VECTOR_BITS
    return [round_shift(v, -e) for v in parts], e


def mantissa32(value):
    length = value.bit_length()
    if length > 32:
        return value >> (length - 32), length
    return value << (32 - length), length


def divide(numerator, denominator):
    """Signed quotient Q and exponent E with numerator/denominator close to
    Q * 2^E; Q has 31 magnitude bits, truncated. denominator > 0."""
    if numerator == 0:
        return 0, 0
    top, top_length = mantissa32(abs(numerator))
    bottom, bottom_length = mantissa32(denominator)
    remainder = top
    quotient = 0
    for _ in range(31):
        quotient <<= 1
        if remainder >= bottom:
            remainder -= bottom
            quotient |= 1
        remainder <<= 1
    quotient = quotient if numerator > 0 else -quotient
    return quotient, top_length - bottom_length - 30


def below_floor(value, exponent, floor, base):
    """value * 2^exponent < floor * 2^base, exactly (value >= 0)."""
    k = exponent - base
    if k >= 0:
        return value <= (floor - 1) >> k
    return (value >> -k) < floor


def clamp(value, low, high):
    return max(low, min(high, value))


def complex_parts(vector):
    return [part for value in vector for part in value]


def pair_parts(parts):
    return [(parts[2 * i], parts[2 * i + 1]) for i in range(len(parts) // 2)]


def gram_normalise(R, b):
    n = len(b)
    stored = [R[i][j] for i in range(n) for j in range(i, n)] + list(b)
    length = max(abs(v) for value in stored for v in value).bit_length()
    shift = length - VECTOR_BITS
    Rn = [[None] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            re = round_shift(R[i][j][0], -shift)
            im = round_shift(R[i][j][1], -shift)
            Rn[i][j] = (re, im)
            Rn[j][i] = (re, -im)
    bn = [(round_shift(v[0], -shift), round_shift(v[1], -shift)) for v in b]
    return Rn, bn, shift


def matrix_vector(Rn, vector):
    out = []
    for row in Rn:
        re = sum(a[0] * v[0] - a[1] * v[1] for a, v in zip(row, vector))
        im = sum(a[0] * v[1] + a[1] * v[0] for a, v in zip(row, vector))
        out.append((re, im))
    return out


def real_dot(a, b):
    """Re(a^H b)."""
    return sum(x[0] * y[0] + x[1] * y[1] for x, y in zip(a, b))


def solve(R, b, active, iterations, res_floor, curv_floor, step_bound,
          trace=None):
    """Fixed-point conjugate gradient on R c = b.

    active is the lane's set (n, 2) in Q2.14. Returns the new set, the
    statuses and the number of updates.
    """
    n = len(b)
    Rn, bn, gram_shift = gram_normalise(R, b)
    coef = [(int(c[0]) << (COEF_FRACTION - 14), int(c[1]) << (COEF_FRACTION - 14))
            for c in active]

    early_stop = False
    updates = 0
    direction = None
    product = None
    curvature_old = None
    applied = matrix_vector(Rn, coef)
    wide = [((bi[0] << COEF_FRACTION) - a[0], (bi[1] << COEF_FRACTION) - a[1])
            for bi, a in zip(bn, applied)]
    parts, residual_exp = normalise(complex_parts(wide))
    residual = pair_parts(parts)
    for k in range(iterations):
        # Residual floor
        rho = real_dot(residual, residual)
        if below_floor(rho, 2 * residual_exp, res_floor, RES_FLOOR_SHIFT):
            early_stop = True
            break

        # Direction
        if k == 0:
            wide = [(r[0] << 30, r[1] << 30) for r in residual]
        else:
            gradient = real_dot(product, residual)
            beta, beta_exp = divide(-gradient, curvature_old)
            shift = clamp(beta_exp + 30, SHIFT_LOW, SHIFT_HIGH)
            wide = [((r[0] << 30) + round_shift(beta * d[0], shift),
                     (r[1] << 30) + round_shift(beta * d[1], shift))
                    for r, d in zip(residual, direction)]
        parts, _ = normalise(complex_parts(wide))
        direction = pair_parts(parts)

        # Curvature
        parts, product_exp = normalise(complex_parts(matrix_vector(Rn, direction)))
        product = pair_parts(parts)
        curvature = real_dot(direction, product)
        if curvature <= 0 or below_floor(curvature, product_exp, curv_floor,
                                         CURV_FLOOR_SHIFT):
            early_stop = True
            break

        # Step
        numerator = real_dot(direction, residual)
        alpha, alpha_exp = divide(numerator, curvature)
        shift = clamp(alpha_exp + residual_exp - product_exp, SHIFT_LOW, SHIFT_HIGH)
        coef = [(sat(c[0] + round_shift(alpha * d[0], shift), 32),
                 sat(c[1] + round_shift(alpha * d[1], shift), 32))
                for c, d in zip(coef, direction)]

        # Residual update
        shift = clamp(alpha_exp + 30, SHIFT_LOW, SHIFT_HIGH)
        wide = [((r[0] << 30) - round_shift(alpha * q[0], shift),
                 (r[1] << 30) - round_shift(alpha * q[1], shift))
                for r, q in zip(residual, product)]
        parts, update_exp = normalise(complex_parts(wide))
        residual = pair_parts(parts)
        residual_exp += update_exp - 30
        curvature_old = curvature
        updates += 1
        if trace is not None:
            trace.append({"residual_exp": residual_exp, "rho": rho,
                          "product_exp": product_exp, "curvature": curvature,
                          "alpha": alpha, "alpha_exp": alpha_exp,
                          "coef": list(coef)})

    new = [(int(sat16(round14(c[0]))), int(sat16(round14(c[1])))) for c in coef]
    step = max(abs(x - int(y)) for c, a in zip(new, active) for x, y in zip(c, a))
    return {"coefs": np.array(new, dtype=np.int64), "step": step,
            "skip_step": step > step_bound, "early_stop": early_stop,
            "iterations": updates, "gram_shift": gram_shift}


# ----------------------------------------------------------------------------
# Learning turn
# ----------------------------------------------------------------------------
def learning_turn(z, obs, active, settings, branches):
    """Correlation, energy floors and solve of one turn."""
    sums = learning_sums(z, obs, settings["obs_gain"], branches)
    result = {"sums": sums, "skip_energy": False, "skip_step": False,
              "early_stop": False, "iterations": 0,
              "coefs": np.asarray(active, dtype=np.int64)}
    if ((sums["energy_z"] >> 12) < settings["energy_floor_z"]
            or (sums["energy_o"] >> 12) < settings["energy_floor_o"]):
        result["skip_energy"] = True
        return result
    solved = solve(sums["R"], sums["b"], active, settings["iterations"],
                   settings["res_floor"], settings["curv_floor"],
                   settings["step_bound"])
    result.update(solved)
    if solved["skip_step"]:
        result["coefs"] = np.asarray(active, dtype=np.int64)
    return result


DEFAULT_SETTINGS = {"obs_gain": 0x4000, "iterations": 4, "res_floor": 1,
                    "curv_floor": 1, "energy_floor_z": 0x100,
                    "energy_floor_o": 0x100, "step_bound": 0x4000}
