"""Integer renderer of the verification scenes and the geometry behind them."""

import numpy as np

SIZE = 1024
PIXEL_MAX = 4095
CONIC_LIMIT = 1 << 60
FRAME_WORDS = 19

_MASK32 = 0xFFFFFFFF


def no_body():
    return (0, 0, 0, 0, 0, 1)


def frame(config_entries, seed, conic=None, background=200, noise=0,
          shade=(0, 0, 0), texture=(0, 1, 0, 0, 0, 0)):
    return dict(config_entries=config_entries, seed=seed,
                conic=tuple(conic) if conic is not None else no_body(),
                background=background, noise=noise, shade=tuple(shade),
                texture=tuple(texture))


# Scene file

def scene_words(scene):
    words = [len(scene['frames']), len(scene['stars'])]
    for star in scene['stars']:
        words.extend(star)

    for f in scene['frames']:
        words.extend([f['config_entries'], f['seed']])
        words.extend(f['conic'])
        words.extend([f['background'], f['noise']])
        words.extend(f['shade'])
        words.extend(f['texture'])
    return [int(w) for w in words]


def parse_words(words):
    frame_count, star_count = words[0], words[1]
    stars = [tuple(words[2 + 3 * q:5 + 3 * q]) for q in range(star_count)]
    frames = []
    base = 2 + 3 * star_count
    for i in range(frame_count):
        w = words[base + i * FRAME_WORDS:base + (i + 1) * FRAME_WORDS]
        frames.append(dict(config_entries=w[0], seed=w[1], conic=tuple(w[2:8]),
                           background=w[8], noise=w[9], shade=tuple(w[10:13]),
                           texture=tuple(w[13:19])))
    return dict(frames=frames, stars=stars)


def write_hex(path, words, header):
    with open(path, 'w') as out:
        out.write(f'// {header}\n')
        for w in words:
            out.write(f'{w & 0xFFFFFFFFFFFFFFFF:016x}\n')


def read_hex_lines(path):
    with open(path) as source:
        lines = [line.split('//')[0].strip() for line in source]
    return [line for line in lines if line]


def read_hex(path):
    words = [int(line, 16) for line in read_hex_lines(path)]
    return [w - (1 << 64) if w >> 63 else w for w in words]


# Rendering

def check_conic(conic):
    a, b, c, d, e, f = conic
    bound = (abs(a) + abs(b) + abs(c)) * (1 << 26) + (abs(d) + abs(e)) * (1 << 13) + abs(f)
    if bound > CONIC_LIMIT:
        raise ValueError('conic coefficients exceed the 64-bit bound')


def coverage(conic):
    check_conic(conic)
    a, b, c, d, e, f = (np.int64(x) for x in conic)
    base = 8 * np.arange(SIZE, dtype=np.int64)
    count = np.zeros((SIZE, SIZE), dtype=np.int64)
    for j in range(4):
        v = base + (2 * j - 3)
        row_terms = (c * v * v + e * v + f)[:, None]
        row_cross = (b * v)[:, None]
        for i in range(4):
            u = base + (2 * i - 3)
            q = (a * u * u + d * u)[None, :] + row_cross * u[None, :] + row_terms
            count += q < 0
    return count


def surface(shade, texture):
    g0, gx, gy = shade
    amplitude, period, tu, tv, w0, w1 = texture
    x = np.arange(SIZE, dtype=np.int64)[None, :]
    y = np.arange(SIZE, dtype=np.int64)[:, None]
    value = (g0 + gx * x + gy * y) >> 16

    w = tu * x + tv * y
    inside = (w >= w0) & (w < w1)
    stripe = inside & (((w - w0) % period) == 0)
    value = value + amplitude * stripe
    return np.clip(value, 0, PIXEL_MAX)


def star_field(stars):
    image = np.zeros((SIZE + 6, SIZE + 6), dtype=np.int64)
    for sx, sy, flux in stars:
        fx, fy = sx & 63, sy & 63
        hx = np.array([64 - fx, 128 - fx, 64 + fx, fx], dtype=np.int64)
        hy = np.array([64 - fy, 128 - fy, 64 + fy, fy], dtype=np.int64)
        x0 = (sx >> 6) - 1
        y0 = (sy >> 6) - 1
        patch = (flux * hy[:, None] * hx[None, :]) >> 16
        image[y0 + 3:y0 + 7, x0 + 3:x0 + 7] += patch
    return image[3:SIZE + 3, 3:SIZE + 3]


def _xorshift_step(z):
    z ^= (z << 13) & _MASK32
    z ^= z >> 17
    z ^= (z << 5) & _MASK32
    return z


def _apply(matrix, states):
    result = np.zeros_like(states)
    for bit in range(32):
        result ^= np.where((states >> np.uint32(bit)) & np.uint32(1), matrix[bit], np.uint32(0))
    return result


def xorshift_sequence(seed, count):
    """States after 1..count steps; the generator is linear over GF(2), so
    blocks are extended by applying the matrix of a whole block at once."""
    states = np.array([_xorshift_step(seed)], dtype=np.uint32)
    jump = np.array([_xorshift_step(1 << bit) for bit in range(32)], dtype=np.uint32)
    while len(states) < count:
        states = np.concatenate([states, _apply(jump, states)])
        jump = _apply(jump, jump)
    return states[:count]


def noise(seed, span):
    z = xorshift_sequence(seed, SIZE * SIZE).astype(np.int64)
    return (((z >> 16) * span) >> 16).reshape(SIZE, SIZE)


def render(scene, frame_index):
    f = scene['frames'][frame_index]
    background = f['background']
    k = coverage(f['conic'])
    s = surface(f['shade'], f['texture'])
    base = background + (((s - background) * k) >> 4)

    value = base + star_field(scene['stars']) + noise(f['seed'], f['noise'])
    return np.clip(value, 0, PIXEL_MAX).astype(np.uint16)


# Geometry

def attitude_matrix(axes, attitude):
    """Quadratic form of the body in camera axes, 1 on its surface."""
    return attitude @ np.diag(1.0 / np.asarray(axes, dtype=float) ** 2) @ attitude.T


def outline_matrix(axes, attitude, position, camera):
    """Image conic of the body's outline, negative inside, in pixel units."""
    m = attitude_matrix(axes, attitude)
    c = np.asarray(position, dtype=float)
    mc = m @ c
    w = (c @ mc - 1.0) * m - np.outer(mc, mc)
    k_inverse = np.linalg.inv(camera)
    return k_inverse.T @ w @ k_inverse


def quantize_conic(matrix):
    a = matrix[0, 0] / 64
    b = 2 * matrix[0, 1] / 64
    c = matrix[1, 1] / 64
    d = 2 * matrix[0, 2] / 8
    e = 2 * matrix[1, 2] / 8
    f = matrix[2, 2]
    bound = (abs(a) + abs(b) + abs(c)) * 2.0 ** 26 + (abs(d) + abs(e)) * 2.0 ** 13 + abs(f)
    scale = 2.0 ** 59 / bound
    conic = tuple(int(round(x * scale)) for x in (a, b, c, d, e, f))
    check_conic(conic)
    return conic


def body_conic(axes, attitude, position, camera):
    return quantize_conic(outline_matrix(axes, attitude, position, camera))


def shade_plane(light, lit_point, lit_level, slope):
    """Plane that is lit_level at lit_point and falls by slope grey levels a
    pixel along the light direction."""
    dx, dy = light
    gx = -slope * dx * 65536
    gy = -slope * dy * 65536
    g0 = lit_level * 65536 - gx * lit_point[0] - gy * lit_point[1]
    return (int(round(g0)), int(round(gx)), int(round(gy)))


def rotation(roll, pitch, yaw):
    cr, sr = np.cos(roll), np.sin(roll)
    cp, sp = np.cos(pitch), np.sin(pitch)
    cy, sy = np.cos(yaw), np.sin(yaw)
    rx = np.array([[1, 0, 0], [0, cr, -sr], [0, sr, cr]])
    ry = np.array([[cp, 0, sp], [0, 1, 0], [-sp, 0, cp]])
    rz = np.array([[cy, -sy, 0], [sy, cy, 0], [0, 0, 1]])
    return rz @ ry @ rx
