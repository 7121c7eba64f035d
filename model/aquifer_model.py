#!/usr/bin/env python3
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gen_constants import cordic_angle, cordic_start, seed  # noqa: E402

D_MIN = 16
RESIDUAL_MAX = 4094
RESIDUAL_BAD = 4095
SLOT_CYCLES = 6

AXIAL = (0, 2, 4, 6, 8)
STEREO = (1, 3, 5, 7)
STEREO_RADIUS = (480, 816, 1152, 1488)  # 1/16 cm

# TABLE PLACEMENT
# superlayer -> (macro, field index)
LR_FIELD = {0: ("lr0", 0), 2: ("lr0", 1), 4: ("lr0", 2), 6: ("lr0", 3), 8: ("lr1", 0),
            1: ("lr2", 0), 3: ("lr2", 1), 5: ("lr2", 2), 7: ("lr2", 3)}
PAIR = {0: (0, 0), 2: (0, 1), 4: (1, 0), 6: (1, 1), 8: (2, 0),
        1: (3, 0), 3: (3, 1), 5: (4, 0), 7: (4, 1)}

MACROS = ("lr0", "lr1", "lr2", "drift0", "drift1", "drift2", "drift3", "drift4",
          "geom0", "geom1", "geom2", "geom3", "geom4", "arc")

KIND_LR = 0
KIND_DRIFT = 1
KIND_GEOM = 2
KIND_ARC = 3


class UnwrittenEntry(Exception):
    pass


# INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def resize(field, width):
    field = signed(field, 16)
    if width >= 16:
        return field << (width - 16)
    return field >> (16 - width)


def round16(value, width):
    if width > 16:
        return sat((value + (1 << (width - 17))) >> (width - 16), 16)
    if width == 16:
        return value
    return value << (16 - width)


def normalize(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


# TABLES

def empty_tables():
    return {name: [None] * 256 for name in MACROS}


def address(kind, table, entry, half=0):
    return (kind << 12) | (table << 9) | (half << 8) | entry


def apply_write(tables, addr, data):
    kind = (addr >> 12) & 0xF
    table = (addr >> 9) & 0x7
    half = (addr >> 8) & 1
    entry = addr & 0xFF
    if kind == KIND_LR:
        tables[f"lr{table}"][entry] = data & 0xFFFF
    elif kind == KIND_DRIFT:
        tables[f"drift{table}"][entry] = data & 0xFFFFFFFF
    elif kind == KIND_GEOM:
        name = f"geom{table}"
        old = tables[name][entry] or 0
        shift = 32 * half
        tables[name][entry] = (old & ~(0xFFFFFFFF << shift)) | ((data & 0xFFFFFFFF) << shift)
    elif kind == KIND_ARC:
        tables["arc"][entry] = data & 0xFFFFFFFF
    else:
        raise ValueError(f"not a table address: {addr:04x}")


def read(tables, name, entry):
    value = tables[name][entry]
    if value is None:
        raise UnwrittenEntry(f"{name}[{entry}]")
    return value


# CANDIDATE WORD

def candidate_fields(word):
    segment = [(word >> (24 * s)) & 0xFF for s in range(9)]
    pattern = [(word >> (24 * s + 8)) & 0xFF for s in range(9)]
    time = [(word >> (24 * s + 16)) & 0xFF for s in range(9)]
    mask = (word >> 216) & 0x1FF
    tag = (word >> 225) & 0x7F
    return segment, pattern, time, mask, tag


def candidate_word(segment, pattern, time, mask, tag):
    word = 0
    for s in range(9):
        word |= (segment[s] & 0xFF) << (24 * s)
        word |= (pattern[s] & 0xFF) << (24 * s + 8)
        word |= (time[s] & 0xFF) << (24 * s + 16)
    return word | ((mask & 0x1FF) << 216) | ((tag & 0x7F) << 225)


# TABLE UNIT

def hit_fields(tables, superlayer, segment, pattern, time, width):
    macro, field = LR_FIELD[superlayer]
    lr = (read(tables, macro, pattern) >> (4 * field)) & 0xF
    pair, half = PAIR[superlayer]
    drift = (read(tables, f"drift{pair}", time) >> (16 * half)) & 0xFFFF
    geometry = (read(tables, f"geom{pair}", segment) >> (32 * half)) & 0xFFFFFFFF
    code = lr & 3
    delta = resize(drift, width)
    if lr & 4:
        delta = -delta
    return code, delta, geometry


# NORMAL EQUATIONS

def accumulate(points, width):
    bits = 2 * width
    sums = [0] * 5
    for x, y, code in points:
        terms = (1 << code, x << code, y << code, (x * x << code) >> 5, (x * y << code) >> 5)
        sums = [signed(total + term, bits) for total, term in zip(sums, terms)]
    return sums


def residual(points, a, b, width, scale):
    chi = 0
    for x, y, code in points:
        error = y - ((a * x + (1 << (width - 3))) >> (width - 2)) - b
        chi += sat(scale(error), 12) ** 2 << code
    return chi


# LINE SOLVE

def reciprocal(dn, width):
    index = (dn >> (width - 8)) & 127
    r0 = seed(index) << (width - 8)
    t = dn * r0
    q = ((1 << (2 * width + 1)) - t) >> width
    return min((r0 * q) >> width, 1 << (width + 1))


def line_solve(points, width, scale):
    count = len(points)
    s0, sx, sy, sxx, sxy = accumulate(points, width)
    det = s0 * sxx - ((sx * sx) >> 5)
    num_a = s0 * sxy - ((sx * sy) >> 5)
    num_b = sxx * sy - sx * sxy
    result = {"det": det, "ok": False, "a": 0, "b": 0, "chi": 0, "dn": 0, "na": 0}
    if count < 2 or det < D_MIN:
        return result

    shift = det.bit_length() - width
    dn = normalize(det, shift)
    na = sat(normalize(num_a, shift), width + 3)
    nb = sat(normalize(num_b, shift), 2 * width + 2)

    r = reciprocal(dn, width)
    a = sat((na * r + (1 << (width + 1))) >> (width + 2), width)
    b = sat((nb * r + (1 << (2 * width - 1))) >> (2 * width), width)
    chi = residual(points, a, b, width, scale)
    result.update(ok=True, a=a, b=b, chi=chi, dn=dn, na=na)
    return result


# CIRCLE

def cordic(dn, na, width):
    bits = width + 4
    x, y, z = dn, sat(na, width + 2), 0
    p, q = cordic_start(width), 0
    for i in range(width):
        d = 1 if y >= 0 else -1
        x, y = signed(x + d * (y >> i), bits), signed(y - d * (x >> i), bits)
        p, q = signed(p + d * (q >> i), bits), signed(q - d * (p >> i), bits)
        z = signed(z + d * cordic_angle(width, i), bits)
    return sat(z, width), p


def circle_scale(width):
    if width >= 16:
        return lambda error: error >> (width - 16)
    return lambda error: error << (16 - width)


def line_scale(error):
    return error


# FIT

def fit_candidate(word, tables, width=16):
    # Every superlayer is looked up whatever the mask, as the table unit does,
    # so a case that addresses an unwritten entry fails here.
    segment, pattern, time, mask, tag = candidate_fields(word)
    hits = {s: hit_fields(tables, s, segment[s], pattern[s], time[s], width) for s in range(9)}

    # axial hits
    # Hit coordinates before they are saturated to the datapath width, by superlayer.
    unsaturated = {}
    points = []
    for s in AXIAL:
        code, delta, geometry = hits[s]
        gu = resize(geometry & 0xFFFF, width)
        gv = resize(geometry >> 16, width)
        half = 1 << (width - 3)
        unsaturated[s] = (gu - ((gv * delta + half) >> (width - 2)), gv + ((gu * delta + half) >> (width - 2)))
        u, v = (sat(value, width) for value in unsaturated[s])
        if mask >> s & 1:
            points.append((u, v, code))
    circle = line_solve(points, width, circle_scale(width))

    kappa = phi0 = 0
    res2d = RESIDUAL_BAD
    if circle["ok"]:
        phi0, cosphi = cordic(circle["dn"], circle["na"], width)
        kappa = sat((circle["b"] * cosphi + (1 << (width - 4))) >> (width - 3), width)
        res2d = min(RESIDUAL_MAX, circle["chi"])

    # stereo hits
    arc_code = min(255, abs(kappa) >> (width - 12))
    arc_word = read(tables, "arc", arc_code)
    points = []
    z_values = []
    for j, s in enumerate(STEREO):
        code, delta, geometry = hits[s]
        arc = STEREO_RADIUS[j] + ((arc_word >> (8 * j)) & 0xFF)
        phi_hit = resize(geometry & 0xFFFF, width) + delta
        kz = signed(geometry >> 16, 16)
        dphi = phi_hit - phi0 - ((kappa * arc + (1 << 8)) >> 9)
        unsaturated[s] = ((dphi * kz + (1 << (width - 3))) >> (width - 2),)
        z = sat(unsaturated[s][0], width)
        z_values.append(z)
        if mask >> s & 1:
            points.append((arc, z, code))
    line = line_solve(points, width, line_scale)

    z0 = cot = 0
    res3d = RESIDUAL_BAD
    if circle["ok"] and line["ok"]:
        cot = line["a"]
        z0 = line["b"]
        res3d = min(RESIDUAL_MAX, line["chi"] >> 4)

    return {
        "tag": tag, "mask": mask, "kappa": kappa, "phi0": phi0, "z0": z0, "cot": cot,
        "res2d": res2d, "res3d": res3d, "ok2d": circle["ok"], "ok3d": circle["ok"] and line["ok"],
        "det2d": circle["det"], "det3d": line["det"], "arc_code": arc_code, "z": z_values,
        "unsaturated": unsaturated,
        "kappa16": round16(kappa, width), "phi016": round16(phi0, width),
        "z016": sat(z0, 16), "cot16": round16(cot, width),
    }


def track_word(result):
    word = result["tag"] & 0x7F
    word |= (result["mask"] & 0x1FF) << 7
    word |= (result["kappa16"] & 0xFFFF) << 16
    word |= (result["phi016"] & 0xFFFF) << 32
    word |= (result["z016"] & 0xFFFF) << 48
    word |= (result["cot16"] & 0xFFFF) << 64
    word |= (result["res2d"] & 0xFFF) << 80
    word |= (result["res3d"] & 0xFFF) << 92
    return word


def fit(word, tables, width=16):
    return track_word(fit_candidate(word, tables, width))


def track_fields(word):
    return {
        "tag": word & 0x7F, "mask": (word >> 7) & 0x1FF,
        "kappa": signed(word >> 16, 16), "phi0": signed(word >> 32, 16),
        "z0": signed(word >> 48, 16), "cot": signed(word >> 64, 16),
        "res2d": (word >> 80) & 0xFFF, "res3d": (word >> 92) & 0xFFF,
    }


# ACCEPTANCE

def accept_stream(gaps, enabled=True):
    """Accept flags for candidates presented after gaps[n] idle cycles each."""
    if isinstance(enabled, bool):
        enabled = [enabled] * len(gaps)
    flags = []
    cycle = 0
    last = None
    for gap, enable in zip(gaps, enabled):
        cycle += gap + 1
        accept = enable and (last is None or cycle - last >= SLOT_CYCLES)
        if accept:
            last = cycle
        flags.append(accept)
    return flags


# SELF-TEST

def _track_tables(phi, kappa, z0, cot, drift):
    """Tables for one track: wires offset by the drift distance, sides alternating by pairs."""
    tables = empty_tables()
    radii = (20.0, 30.0, 40.5, 51.0, 61.5, 72.0, 82.5, 93.0, 103.5)
    tables["lr0"][0] = tables["lr1"][0] = tables["lr2"][0] = 0x0000
    tables["lr0"][1] = tables["lr1"][1] = tables["lr2"][1] = 0x5555
    for pair in range(5):
        tables[f"drift{pair}"][0] = 0
        tables[f"drift{pair}"][1] = 0
    for s, radius in enumerate(radii):
        if kappa == 0.0:
            turn, arc = 0.0, radius
        else:
            turn = math.asin(kappa * radius / 2)
            arc = 2 / kappa * turn
        azimuth = phi + turn
        left = (s >> 1) & 1
        shift = drift / radius if left else -drift / radius
        pair, half = PAIR[s]
        if s in AXIAL:
            u = round(math.cos(azimuth + shift) / radius * 2 ** 18)
            v = round(math.sin(azimuth + shift) / radius * 2 ** 18)
            field = ((v & 0xFFFF) << 16) | (u & 0xFFFF)
        else:
            kz = radius / 0.07
            wire = azimuth + (z0 + cot * arc) / kz + shift
            field = ((round(kz * 16) & 0xFFFF) << 16) | (round(wire * 2 ** 14) & 0xFFFF)
        tables[f"geom{pair}"][0] = (tables[f"geom{pair}"][0] or 0) | (field << (32 * half))
        tables[f"drift{pair}"][1] |= round(drift / radius * 2 ** 14) << (16 * half)
    for code in range(256):
        curvature = (code + 0.5) * 2 ** -14
        offsets = 0
        for j, radius in enumerate((30.0, 51.0, 72.0, 93.0)):
            arc = 2 / curvature * math.asin(curvature * radius / 2)
            offsets |= max(0, min(255, round((arc - radius) * 16))) << (8 * j)
        tables["arc"][code] = offsets
    return tables


def _track_candidate(mask, tag):
    return candidate_word([0] * 9, [(s >> 1) & 1 for s in range(9)], [1] * 9, mask, tag)


def self_test():
    failures = []

    def check(name, condition, detail=""):
        if not condition:
            failures.append(f"{name} {detail}".rstrip())

    check("sat", sat(40000, 16) == 32767 and sat(-40000, 16) == -32768 and sat(5, 16) == 5)
    check("resize", resize(0x8000, 18) == -131072 and resize(0xFFFF, 14) == -1 and resize(7, 14) == 1)
    check("round16", round16(3, 18) == 1 and round16(1, 18) == 0 and round16(-3, 14) == -12)
    check("seed", seed(0) == 510 and seed(127) == 256)

    # Two unit-weight points (0, 0) and (1024, 512), worked by hand: D = 32768,
    # Na = 16384, Nb = 0, r = 131070, a = (16384 * 131070 + 2**17) >> 18 = 8192,
    # b = 0, and both residuals are zero. A third point (512, 300) of weight 2
    # leaves the fit off the line.
    line = line_solve([(0, 0, 0), (1024, 512, 0)], 16, line_scale)
    check("line solve", (line["det"], line["a"], line["b"], line["chi"]) == (32768, 8192, 0, 0),
          str(line))
    line = line_solve([(0, 0, 0), (1024, 512, 0), (512, 300, 1)], 16, line_scale)
    check("line residual", line["chi"] > 0 and line["ok"], str(line))

    for width in range(14, 19):
        worst = max(abs(reciprocal(dn, width) - (1 << (2 * width)) / dn)
                    for dn in range(1 << (width - 1), 1 << width, 37))
        check(f"reciprocal W={width}", worst < 2 ** (width - 13) + 2, f"worst {worst:.2f}")
        for angle in (-0.78, -0.3, 0.0, 0.5, 0.78):
            dn = 3 << (width - 2)
            phi, cosine = cordic(dn, round(dn * math.tan(angle)), width)
            scale = 2 ** (width - 2)
            check(f"cordic W={width} {angle}",
                  abs(phi - angle * scale) <= 3 and abs(cosine - math.cos(angle) * scale) <= 8,
                  f"phi {phi} cos {cosine}")

    # Exact wires still leave a small bias, because every product is floored.
    # A 2 LSB curvature error moves z by about 0.5 cm at the outer stereo layer.
    cases = ((0.3, 0.0, 5.0, 0.4, 0.0), (-0.5, 0.011, -12.0, -0.8, 0.2), (0.1, -0.008, 0.0, 0.2, 0.3))
    for phi, kappa, z0, cot, drift in cases:
        tables = _track_tables(phi, kappa, z0, cot, drift)
        result = fit_candidate(_track_candidate(0x1FF, 0x55), tables)
        label = f"track phi={phi} kappa={kappa}"
        check(label + " kappa", abs(result["kappa"] - kappa * 2 ** 18) <= 6, str(result["kappa"]))
        check(label + " phi0", abs(result["phi0"] - phi * 2 ** 14) <= 3, str(result["phi0"]))
        check(label + " z0", abs(result["z0"] - z0 * 16) <= 8, str(result["z0"]))
        check(label + " cot", abs(result["cot"] - cot * 2 ** 14) <= 328, str(result["cot"]))
        check(label + " residuals", result["res2d"] < 1000 and result["res3d"] < 100,
              f'{result["res2d"]} {result["res3d"]}')

    # degenerate fits
    tables = _track_tables(0.2, 0.005, 3.0, 0.3, 0.1)
    word = _track_candidate(0x0AB, 0x12)
    expect = 0x12 | (0x0AB << 7) | (4095 << 80) | (4095 << 92)
    check("one axial hit", fit(word, tables) == expect, f"{fit(word, tables):027x}")
    word = _track_candidate(0x157, 0x01)
    fields = track_fields(fit(word, tables))
    check("one stereo hit", fields["res3d"] == 4095 and fields["z0"] == 0 and fields["cot"] == 0
          and fields["res2d"] < 4095 and fields["kappa"] != 0)

    # acceptance
    check("accept", accept_stream([0, 5, 4, 0, 0, 5, 6]) == [True, True, False, True, False, True, True])
    check("accept disabled", accept_stream([0, 5, 5], [True, False, True]) == [True, False, True])

    for failure in failures:
        print("FAIL", failure)
    print("self-test", "failed" if failures else "passed")
    return not failures


if __name__ == "__main__":
    if "--self-test" in sys.argv[1:]:
        sys.exit(0 if self_test() else 1)
    print("usage: aquifer_model.py --self-test", file=sys.stderr)
    sys.exit(2)
