"""Fit engine model: configuration encoders and the bit-accurate fit of one edge buffer."""

import math

PASS_LIMIT_MAX = 8
ZERO_EXPONENT = -512


# Word helpers

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def _field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# Configuration encoders

def encode_camera(fx, fy, cx, cy):
    words = [round(2**40 / fx), round(2**40 / fy), round(-cx / fx * 2**28), round(-cy / fy * 2**28)]
    if not all(0 < w < 2**32 for w in words[:2]):
        raise ValueError("focal length out of range (256 px and up)")
    if not all(-2**31 <= w < 2**31 for w in words[2:]):
        raise ValueError("principal point out of range")
    return [w & 0xFFFFFFFF for w in words]


def encode_body(semi_axes, attitude):
    words = [round(2**24 / s) for s in semi_axes]
    if not all(0 < w < 2**32 for w in words):
        raise ValueError("semi-axis out of range")
    for row in attitude:
        for value in row:
            words.append(_saturate(round(value * 2**30), 32) & 0xFFFFFFFF)
    return words


def encode_position(t):
    words = [round(v * 2**16) for v in t]
    if not all(-2**31 <= w < 2**31 for w in words):
        raise ValueError("position out of range")
    return [w & 0xFFFFFFFF for w in words]


def encode_thresholds(edge_threshold, star_threshold, background_threshold, pass_limit, convergence):
    """convergence is the step length, in scaled body units, below which the fit stops (0: never)."""
    word3 = min(round(convergence * convergence * 2**32), 2**32 - 1)
    return [
        edge_threshold & 0xFFFF,
        (star_threshold & 0xFFF) | ((background_threshold & 0xFFF) << 16),
        pass_limit & 0xF,
        word3,
    ]


def decode_result(position_words, normal_words):
    position = [_signed(w, 32) / 2**16 for w in position_words]
    normal = [_signed(w, 32) / 2**19 for w in normal_words]
    return position, normal


# Seed tables

def _rsqrt_seed(index):
    """K0 of the 1/sqrt table: y0 = K0 / 256 for X in the index's interval of [0.25, 1)."""
    if index >> 5:
        low, width = 0.5, 1 / 64
    else:
        low, width = 0.25, 1 / 128
    middle = low + ((index & 31) + 0.5) * width
    return round(256 / math.sqrt(middle))


def _reciprocal_seed(index):
    """S of the reciprocal table: 1/mu ~ S / 1024 for mu in [1 + index/32, 1 + (index+1)/32)."""
    return round(1024 / (1 + (index + 0.5) / 32))


RSQRT_SEED = [_rsqrt_seed(i) for i in range(64)]
RECIPROCAL_SEED = [_reciprocal_seed(i) for i in range(32)]


# Scalar floating point: a 20-bit signed mantissa m and a 10-bit exponent x, value m * 2^x

def _exponent(value):
    return _signed(value, 10)


def _redundant_sign_bits(value, width):
    magnitude = value if value >= 0 else ~value
    return width - 2 - (magnitude.bit_length() - 1)


def normalize(value, exponent):
    """Round a 45-bit integer times 2^exponent to a float."""
    value = _signed(value, 45)
    if value == 0:
        return (0, ZERO_EXPONENT)
    shift = _redundant_sign_bits(value, 45)
    shifted = _signed(value << shift, 45)
    mantissa = shifted >> 25
    if (shifted >> 24) & 1 and mantissa != 2**19 - 1:
        mantissa += 1
    return (mantissa, _exponent(exponent - shift + 25))


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return (0, ZERO_EXPONENT)
    return normalize(a[0] * b[0], a[1] + b[1])


def fadd(a, b, subtract=False):
    left = a[0] << 23
    right = (-b[0] if subtract else b[0]) << 23
    difference = a[1] - b[1]
    if difference >= 0:
        right >>= min(difference, 63)
        exponent = a[1]
    else:
        left >>= min(-difference, 63)
        exponent = b[1]
    return normalize(left + right, exponent - 23)


def store(value, lsb_exponent, bits):
    """Floor of value / 2^lsb_exponent, saturated to a signed field."""
    mantissa, exponent = value
    if mantissa == 0:
        return 0
    shift = exponent - lsb_exponent
    if shift > 24:
        return _saturate(mantissa << 25, bits)
    result = (mantissa << 24) >> min(24 - shift, 63)
    return _saturate(result, bits)


def seed_reciprocal(value):
    mantissa, exponent = value
    index = (mantissa >> 13) & 31
    return (RECIPROCAL_SEED[index] << 9, _exponent(-exponent - 37))


def seed_rsqrt(value):
    mantissa, exponent = value
    if exponent & 1:
        index = 32 + ((mantissa >> 13) & 31)
        half = (exponent + 19) >> 1
    else:
        index = (mantissa >> 13) & 31
        half = (exponent + 20) >> 1
    return (RSQRT_SEED[index] << 10, _exponent(-18 - half))


SCALE_MAX = 11
ACCUMULATORS = ["N11", "N12", "N13", "N22", "N23", "N33", "G1", "G2", "G3"]

CONSTANTS = {
    "ZERO": (0, ZERO_EXPONENT),
    "QUARTER": (2**18, -20),
    "ONE": (2**18, -18),
    "TWO": (2**18, -17),
    "THREE": (3 * 2**17, -17),
    "HALF": (2**18, -19),
}


# Programs of the scalar unit, one instruction a tuple. Registers f0 to f15 hold floats, K0 to K5 and
# W0 to W2 are the fixed registers read by the sweep and the passes.

# Subroutines take their argument in f0, return the result in f1 and change f2.

RECIPROCAL = [("seedr", 1, 0)] + [
    ("mul", 2, 0, 1),
    ("sub", 2, "TWO", 2),
    ("mul", 1, 1, 2),
] * 2 + [("ret",)]

RSQRT = [("seedq", 1, 0)] + [
    ("mul", 2, 1, 1),
    ("mul", 2, 0, 2),
    ("sub", 2, "THREE", 2),
    ("mul", 2, 1, 2),
    ("mul", 1, "HALF", 2),
] * 2 + [("ret",)]

SUBROUTINES = {"RECIPROCAL": RECIPROCAL, "RSQRT": RSQRT}


def _move(target, source):
    return ("mul", target, "ONE", source)


def _compose_program():
    program = [
        ("load", 0, "CAMERA0"),
        ("load", 1, "CAMERA1"),
        ("mul", 2, "DX", 0),
        ("mul", 3, "DY", 1),
        ("mul", 4, "DY", 0),
        ("mul", 5, "DX", 1),
    ]
    for i in range(3):
        program += [
            ("mul", 6, f"R0{i}", 2),
            ("mul", 7, f"R1{i}", 3),
            ("add", 6, 6, 7),
            ("mul", 7, f"R1{i}", 5),
            ("mul", 8, f"R0{i}", 4),
            ("sub", 7, 7, 8),
            ("load", 8, f"BODY{i}"),
            ("mul", 10 + i, 8, 6),
            ("mul", 13 + i, 8, 7),
        ]
    program += [("xclr",)] + [("xmax", 10 + j) for j in range(6)]
    for i in range(3):
        program += [("stk", 2 * i, 10 + i), ("stk", 2 * i + 1, 13 + i)]
    program += [("load", 0, "CAMERA2"), ("load", 1, "CAMERA3")]
    for i in range(3):
        program += [
            ("mul", 6, f"R0{i}", 0),
            ("mul", 7, f"R1{i}", 1),
            ("add", 6, 6, 7),
            ("add", 6, f"R2{i}", 6),
            ("load", 8, f"BODY{i}"),
            ("mul", 6, 8, 6),
            ("stw", i, 6),
        ]
    program += [("load", 0, "POSITION0"), ("load", 1, "POSITION1"), ("load", 2, "POSITION2")]
    for i in range(3):
        program += [
            ("mul", 6, f"R0{i}", 0),
            ("mul", 7, f"R1{i}", 1),
            ("add", 6, 6, 7),
            ("mul", 7, f"R2{i}", 2),
            ("add", 6, 6, 7),
            ("load", 8, f"BODY{i}"),
            ("mul", 13 + i, 8, 6),
        ]
    return program + [("end",)]


def _prepare_program():
    program = [
        ("mul", 0, 13, 13),
        ("mul", 1, 14, 14),
        ("add", 0, 0, 1),
        ("mul", 1, 15, 15),
        ("add", 0, 0, 1),
        ("sub", 1, 0, "ONE"),
        ("testp", 1),
        ("skip",),
        ("call", "RSQRT"),
        _move(9, 1),
        ("mul", 3, 13, 9),
        ("mul", 4, 14, 9),
        ("mul", 5, 15, 9),
    ]
    for i in range(3):
        program += [("load", 0, f"BODY{i}"), ("mul", 6 + i, f"R0{i}", 0)]
    program += [
        ("mul", 0, 6, 3),
        ("mul", 1, 7, 4),
        ("add", 0, 0, 1),
        ("mul", 1, 8, 5),
        ("add", 0, 0, 1),
        ("mul", 1, 0, 3),
        ("sub", 6, 6, 1),
        ("mul", 1, 0, 4),
        ("sub", 7, 7, 1),
        ("mul", 1, 0, 5),
        ("sub", 8, 8, 1),
        ("mul", 0, 6, 6),
        ("mul", 1, 7, 7),
        ("add", 0, 0, 1),
        ("mul", 1, 8, 8),
        ("add", 0, 0, 1),
        ("call", "RSQRT"),
        ("mul", 6, 6, 1),
        ("mul", 7, 7, 1),
        ("mul", 8, 8, 1),
        ("stq", 0, 6),
        ("stq", 1, 7),
        ("stq", 2, 8),
        ("mul", 0, 4, 8),
        ("mul", 1, 5, 7),
        ("sub", 0, 0, 1),
        ("stq", 3, 0),
        ("mul", 0, 5, 6),
        ("mul", 1, 3, 8),
        ("sub", 0, 0, 1),
        ("stq", 4, 0),
        ("mul", 0, 3, 7),
        ("mul", 1, 4, 6),
        ("sub", 0, 0, 1),
        ("stq", 5, 0),
        ("stl", 9),
        ("mul", 0, 9, 9),
        ("strho", 0, 0),
        ("end",),
    ]
    return program


def _solve_program():
    program = [("load", 3 + j, name) for j, name in enumerate(["N11", "N12", "N13", "N22", "N23", "N33"])]
    program += [("load", 10 + j, name) for j, name in enumerate(["G1", "G2", "G3"])]
    program += [
        ("testp", 3),
        _move(0, 3),
        ("call", "RECIPROCAL"),
        _move(9, 1),
        ("mul", 3, 4, 9),
        ("mul", 0, 3, 4),
        ("sub", 6, 6, 0),
        ("mul", 0, 5, 9),
        ("mul", 1, 0, 4),
        ("sub", 7, 7, 1),
        ("mul", 1, 0, 5),
        ("sub", 8, 8, 1),
        _move(5, 0),
        ("testp", 6),
        _move(0, 6),
        ("call", "RECIPROCAL"),
        _move(6, 1),
        ("mul", 4, 7, 6),
        ("mul", 0, 4, 7),
        ("sub", 8, 8, 0),
        ("testp", 8),
        _move(0, 8),
        ("call", "RECIPROCAL"),
        _move(8, 1),
        ("mul", 0, 3, 10),
        ("sub", 11, 11, 0),
        ("mul", 0, 5, 10),
        ("sub", 12, 12, 0),
        ("mul", 0, 4, 11),
        ("sub", 12, 12, 0),
        ("mul", 10, 10, 9),
        ("mul", 11, 11, 6),
        ("mul", 12, 12, 8),
        ("mul", 0, 4, 12),
        ("sub", 11, 11, 0),
        ("mul", 0, 3, 11),
        ("sub", 10, 10, 0),
        ("mul", 0, 5, 12),
        ("sub", 10, 10, 0),
    ]
    # Update: move the axis by the circle centre and set the range from its radius
    program += [
        ("load", 0, "W0"),
        ("mul", 1, 0, 0),
        ("sub", 0, 0, 1),
        ("testp", 0),
        ("call", "RSQRT"),
        ("mul", 9, "HALF", 1),
        ("mul", 6, 9, 10),
        ("mul", 7, 9, 11),
    ]
    for i in range(3):
        program += [
            ("load", 0, f"K{i}"),
            ("mul", 0, 0, 6),
            ("add", 3 + i, 13 + i, 0),
            ("load", 0, f"K{3 + i}"),
            ("mul", 0, 0, 7),
            ("add", 3 + i, 3 + i, 0),
        ]
    program += [
        ("mul", 0, 10, 10),
        ("mul", 1, 11, 11),
        ("add", 0, 0, 1),
        ("mul", 0, "QUARTER", 0),
        ("add", 0, 0, 12),
        ("load", 1, "W0"),
        ("add", 8, 0, 1),
        ("testp", 8),
        ("mul", 0, 3, 3),
        ("mul", 1, 4, 4),
        ("add", 0, 0, 1),
        ("mul", 1, 5, 5),
        ("add", 0, 0, 1),
        ("mul", 0, 0, 8),
        ("call", "RSQRT"),
        ("skip",),
        ("mul", 3, 3, 1),
        ("mul", 4, 4, 1),
        ("mul", 5, 5, 1),
        ("sub", 6, 3, 13),
        ("sub", 7, 4, 14),
        ("sub", 8, 5, 15),
        _move(13, 3),
        _move(14, 4),
        _move(15, 5),
        ("mul", 0, 6, 6),
        ("mul", 1, 7, 7),
        ("add", 0, 0, 1),
        ("mul", 1, 8, 8),
        ("add", 0, 0, 1),
        ("load", 1, "CONVERGENCE"),
        ("sub", 0, 0, 1),
        ("testn", 0),
        ("end",),
    ]
    return program


def _final_program():
    program = []
    for i in range(3):
        program += [("load", 0, f"BODY{i}"), ("call", "RECIPROCAL"), ("mul", 3 + i, 1, 13 + i)]
    for j in range(3):
        program += [
            ("mul", 6, f"R{j}0", 3),
            ("mul", 7, f"R{j}1", 4),
            ("add", 6, 6, 7),
            ("mul", 7, f"R{j}2", 5),
            ("add", 6, 6, 7),
            ("stp", j, 6),
        ]
    for n, name in enumerate(["N11", "N12", "N13", "N22", "N23", "N33"]):
        program += [("load", 0, name), ("stn", n, 0)]
    return program + [("end",)]


def _clear_program():
    program = [("stp", j, "ZERO") for j in range(3)]
    program += [("stn", n, "ZERO") for n in range(6)]
    return program + [("end",)]


COMPOSE = _compose_program()
PREPARE = _prepare_program()
SOLVE = _solve_program()
FINAL = _final_program()
CLEAR = _clear_program()


class ScalarUnit:
    """Register state of the scalar unit and the fixed registers it loads and stores."""

    def __init__(self, active, count_exponent=0):
        camera = active["camera"]
        body = active["body"]
        position = active["position"]
        sun0 = active["sun"][0]
        self.loads = {
            "CAMERA0": (camera[0], -46),
            "CAMERA1": (camera[1], -46),
            "CAMERA2": (_signed(camera[2], 32), -28),
            "CAMERA3": (_signed(camera[3], 32), -28),
            "CONVERGENCE": (active["thresholds"][3], -32),
        }
        for i in range(3):
            self.loads[f"BODY{i}"] = (body[i], -24)
            self.loads[f"POSITION{i}"] = (_signed(position[i], 32), -16)
        self.operands = dict(CONSTANTS)
        for k in range(3):
            for i in range(3):
                self.operands[f"R{k}{i}"] = (_signed(body[3 + 3 * k + i] >> 12, 20), -18)
        self.operands["DX"] = (_signed(sun0 >> 16, 16), -14)
        self.operands["DY"] = (_signed(sun0, 16), -14)
        self.f = [(0, ZERO_EXPONENT)] * 16
        self.k = [0] * 6
        self.w = [0] * 3
        self.block_exponent = ZERO_EXPONENT
        self.scale = 0
        self.accumulators = [0] * 9
        self.singular = False
        self.converged = False
        self.count_exponent = count_exponent

    def operand(self, name):
        return self.f[name] if isinstance(name, int) else self.operands[name]

    def load(self, name):
        scale = self.scale
        exponents = {
            "N11": -25 - 2 * scale, "N12": -25 - 2 * scale, "N13": -17 - scale,
            "N22": -25 - 2 * scale, "N23": -17 - scale, "N33": self.count_exponent,
            "G1": -26 - 3 * scale, "G2": -26 - 3 * scale, "G3": -18 - 2 * scale,
        }
        if name in exponents:
            return normalize(self.accumulators[ACCUMULATORS.index(name)], exponents[name])
        if name[0] == "K":
            return normalize(_signed(self.k[int(name[1])], 32), -18)
        if name == "W0":
            return normalize(self.w[0], -34 - 2 * scale)
        value, exponent = self.loads[name]
        return normalize(value, exponent)

    def store(self, op, index, value):
        if op == "stk":
            self.k[index] = store(value, self.block_exponent, 20)
        elif op == "stq":
            self.k[index] = store(value, -18, 20)
        elif op == "stn":
            self.k[index] = store(value, -20, 32)
        elif op == "stw":
            self.w[index] = store(value, self.block_exponent, 44)
        elif op == "strho":
            self.w[index] = store(value, -34 - 2 * self.scale, 44)
        else:
            self.w[index] = store(value, -16, 32)

    def run(self, program):
        for instruction in program:
            op = instruction[0]
            if op in ("end", "ret"):
                return True
            if op == "skip":
                if self.singular:
                    return False
            elif op == "call":
                if not self.run(SUBROUTINES[instruction[1]]):
                    return False
            elif op == "mul":
                self.f[instruction[1]] = fmul(self.operand(instruction[2]), self.operand(instruction[3]))
            elif op in ("add", "sub"):
                self.f[instruction[1]] = fadd(self.operand(instruction[2]), self.operand(instruction[3]),
                                              op == "sub")
            elif op == "load":
                self.f[instruction[1]] = self.load(instruction[2])
            elif op == "seedr":
                self.f[instruction[1]] = seed_reciprocal(self.f[instruction[2]])
            elif op == "seedq":
                self.f[instruction[1]] = seed_rsqrt(self.f[instruction[2]])
            elif op == "xclr":
                self.block_exponent = ZERO_EXPONENT
            elif op == "xmax":
                self.block_exponent = max(self.block_exponent, self.f[instruction[1]][1])
            elif op == "stl":
                self.scale = max(0, min(SCALE_MAX, -self.f[instruction[1]][1] - 19))
            elif op.startswith("st"):
                self.store(op, instruction[1], self.operand(instruction[2]))
            elif op == "testp":
                self.singular |= self.f[instruction[1]][0] <= 0
            elif op == "testn":
                self.converged = self.f[instruction[1]][0] < 0
            else:
                raise ValueError(op)
        return True


# Preparation sweep: line of sight of one edge-list point, normalized to 20-bit components

def _product(x, y, tally):
    """One use of a shared 20 x 20 multiplier."""
    assert -2**19 <= x < 2**19 and -2**19 <= y < 2**19
    tally[0] += 1
    return x * y


def sweep_word(word, k, w, tally=None):
    tally = tally if tally is not None else [0]
    a = _signed(_field(word, 62, 45), 18)
    b = _signed(_field(word, 44, 27), 18)
    r = [_signed(_product(a, k[2 * i], tally) + _product(b, k[2 * i + 1], tally) + w[i], 45)
         for i in range(3)]

    shift = min(_redundant_sign_bits(v, 45) for v in r)
    rn = [min((_signed(v << shift, 45) + 2**24) >> 25, 2**19 - 1) for v in r]

    x = sum(_product(v, v, tally) for v in rn)
    small = 1 if x < 2**38 else 0
    xs = x << (2 * small)
    upper = xs >> 39
    if upper:
        index = 32 + _field(xs, 38, 34)
        xr = min((xs + 2**20) >> 21, 2**19 - 1)
    else:
        index = _field(xs, 37, 33)
        xr = min((xs + 2**19) >> 20, 2**19 - 1)

    k0 = RSQRT_SEED[index]
    u = _product(xr, k0 * k0, tally)
    if upper:
        d = _saturate((2**35 - u + 2**10) >> 11, 20)
    else:
        d = _saturate((2**36 - u + 2**11) >> 12, 20)
    p = d + ((3 * _product(d, d, tally) + 2**25) >> 26)
    y = min((k0 << 10) + ((_product(k0, p, tally) + 2**14) >> 15), 2**19 - 1)

    h = [_saturate((_product(v, y, tally) + (1 << (19 - small))) >> (20 - small), 20) for v in rn]
    return (1 << 63) | ((h[0] & 0xFFFFF) << 40) | ((h[1] & 0xFFFFF) << 20) | (h[2] & 0xFFFFF)


# One Gauss-Newton pass: accumulators of N = sum J J^T and g = sum J e

def pass_accumulate(words, k, rho_squared, scale, tally=None):
    """Accumulators of one pass, in the order of ACCUMULATORS."""
    tally = tally if tally is not None else [0]
    sums = [0] * 9
    for word in words:
        if not word >> 63:
            continue
        h = [_signed(_field(word, 59, 40), 20), _signed(_field(word, 39, 20), 20), _signed(word, 20)]
        plane = []
        for axis in range(2):
            s = sum(_product(h[i], _signed(k[3 * axis + i], 20), tally) for i in range(3))
            plane.append(_saturate(((s << scale) + 2**18) >> 19, 20))
        su, sv = plane
        uu = _product(su, su, tally)
        uv = _product(su, sv, tally)
        vv = _product(sv, sv, tally)
        m = _saturate((uu + vv - rho_squared + 2**15) >> 16, 20)
        sums[0] += (uu + 2**8) >> 9
        sums[1] += (uv + 2**8) >> 9
        sums[2] += su
        sums[3] += (vv + 2**8) >> 9
        sums[4] += sv
        sums[5] += 1
        sums[6] += (_product(su, m, tally) + 2**8) >> 9
        sums[7] += (_product(sv, m, tally) + 2**8) >> 9
        sums[8] += m
    return [_signed(v, 40) for v in sums]


# Revision B: robust weighting of each point by the square of bound over residual

WEIGHT_ONE = 1 << 18
WEIGHT_COUNT_EXPONENT = -18


def _inverse_square_seed(index):
    """T of the 1/mu^2 table: 1/mu^2 ~ T / 2^19 for mu in [1 + index/64, 1 + (index+1)/64)."""
    return round(2**19 / (1 + (index + 0.5) / 64) ** 2)


INVERSE_SQUARE_SEED = [_inverse_square_seed(i) for i in range(64)]


def first_bounded_pass(bounds):
    """Pass from which the bounds apply: BOUNDS word 0 bits 19:16, where 0 also means the first pass."""
    return max(1, (bounds[0] >> 16) & 0xF)


def convert_bounds(bounds, radius_squared, tally=None):
    """The two BOUNDS fields in units of the residual m of one pass, and the normalized square of the first.

    A field is a fraction of the limb's radius with 16 fraction bits. Zero leaves its bound off, and any
    other field gives a bound of at least one unit.
    """
    tally = tally if tally is not None else [0]
    radius = min((radius_squared & (2**42 - 1)) >> 15, 2**19 - 1)
    converted = []
    for word in bounds:
        field = word & 0xFFFF
        converted.append(max(1, (_product(field, radius, tally) + 2**15) >> 16) if field else 0)
    first, second = converted
    if not first:
        return dict(first=0, second=second, square=0, exponent=0)
    exponent = first.bit_length() - 1
    normalized = first << (18 - exponent)
    return dict(first=first, second=second, square=_product(normalized, normalized, tally) >> 19,
                exponent=exponent)


def point_weight(residual, bounds, tally=None):
    """Weight q of one point in units of 2^-18: 0 past the second bound, (B1/|m|)^2 past the first, else 1."""
    tally = tally if tally is not None else [0]
    magnitude = abs(residual)
    if bounds["second"] and magnitude > bounds["second"]:
        return 0
    if not bounds["first"] or magnitude <= bounds["first"]:
        return WEIGHT_ONE
    leading = magnitude.bit_length() - 1
    index = _field(magnitude << (19 - leading), 18, 13)
    raw = _product(INVERSE_SQUARE_SEED[index], bounds["square"], tally)
    shift = 18 + 2 * (leading - bounds["exponent"])
    return min(WEIGHT_ONE, ((raw >> (shift - 1)) + 1) >> 1)


KEPT_MINIMUM = 3


def pass_accumulate_weighted(words, k, rho_squared, scale, bounds, tally=None, weights=None):
    """Accumulators of one pass of revision B and the count of points of nonzero weight, up to three. With
    both bounds off the accumulators equal those of pass_accumulate, except N33, which holds the sum of the
    weights in units of 2^-18."""
    tally = tally if tally is not None else [0]
    sums = [0] * 9
    kept = 0
    for word in words:
        if not word >> 63:
            continue
        h = [_signed(_field(word, 59, 40), 20), _signed(_field(word, 39, 20), 20), _signed(word, 20)]
        plane = []
        for axis in range(2):
            s = sum(_product(h[i], _signed(k[3 * axis + i], 20), tally) for i in range(3))
            plane.append(_saturate(((s << scale) + 2**18) >> 19, 20))
        su, sv = plane
        m = _saturate((_product(su, su, tally) + _product(sv, sv, tally) - rho_squared + 2**15) >> 16, 20)
        q = point_weight(m, bounds, tally)
        kept = min(KEPT_MINIMUM, kept + (q > 0))
        if weights is not None:
            weights.append((m, q))
        tu = (_product(q, su, tally) + 2**17) >> 18
        tv = (_product(q, sv, tally) + 2**17) >> 18
        z = (_product(q, m, tally) + 2**17) >> 18
        sums[0] += (_product(tu, su, tally) + 2**8) >> 9
        sums[1] += (_product(tu, sv, tally) + 2**8) >> 9
        sums[2] += tu
        sums[3] += (_product(tv, sv, tally) + 2**8) >> 9
        sums[4] += tv
        sums[5] += q
        sums[6] += (_product(tu, m, tally) + 2**8) >> 9
        sums[7] += (_product(tv, m, tally) + 2**8) >> 9
        sums[8] += z
    return [_signed(v, 40) for v in sums], kept


def pass_limit(thresholds):
    limit = thresholds[2] & 0xF
    return PASS_LIMIT_MAX if limit == 0 or limit > PASS_LIMIT_MAX else limit


def fit_frame(edge_words, active, framing_error=False, revision_b=False, trace=None):
    """Fit one edge buffer with the configuration captured at frame end.

    edge_words holds the 1,024 words by scan. The position and normal matrix come back as the
    32-bit words of the result packet. A frame with a framing error gets zero results. revision_b
    weights the points with the active BOUNDS words. trace, a list, receives for each pass of revision B
    the converted bounds and the (residual, weight) pair of every valid point.
    """
    if framing_error:
        return dict(position=[0] * 3, normal=[0] * 6, passes=0, points=0, converged=False)

    unit = ScalarUnit(active, WEIGHT_COUNT_EXPONENT if revision_b else 0)
    unit.run(COMPOSE)

    words = []
    for word in edge_words:
        words.append(sweep_word(word, unit.k, unit.w) if word >> 63 else 0)
    points = sum(1 for word in words if word >> 63)

    limit = pass_limit(active["thresholds"])
    passes = 0
    unit.run(PREPARE)
    while not unit.singular:
        too_few = False
        if revision_b:
            fields = active.get("bounds", [0, 0])
            if passes + 1 < first_bounded_pass(fields):
                fields = [0, 0]
            bounds = convert_bounds(fields, unit.w[0])
            weights = []
            unit.accumulators, kept = pass_accumulate_weighted(words, unit.k, unit.w[0], unit.scale, bounds,
                                                               weights=weights)
            too_few = (bounds["first"] or bounds["second"]) and kept < KEPT_MINIMUM
            if trace is not None:
                trace.append(dict(bounds=bounds, scale=unit.scale, radius_squared=unit.w[0], weights=weights))
        else:
            unit.accumulators = pass_accumulate(words, unit.k, unit.w[0], unit.scale)
        passes += 1
        # With fewer than three points of nonzero weight the fit stops before the solve, as for a singular
        # matrix, because the solve's pivot tests cannot see a rank below three through its rounding.
        if too_few:
            break
        unit.run(SOLVE)
        if unit.singular or unit.converged or passes == limit:
            break
        unit.run(PREPARE)

    unit.run(FINAL)
    return dict(
        position=[v & 0xFFFFFFFF for v in unit.w],
        normal=[v & 0xFFFFFFFF for v in unit.k],
        passes=passes,
        points=points,
        converged=unit.converged,
    )
