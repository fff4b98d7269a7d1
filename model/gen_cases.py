"""Writes the top-level test cases in tests/cases from the reference model."""

import argparse
import math
import os
import sys
import time

import numpy as np

import arundo_model
import control
import edge
import fit
import front
import scene
import star

GENERATOR = 'model/gen_cases.py'

FOCAL_X = 1604.0
FOCAL_Y = 1597.5
CENTRE_X = 515.25
CENTRE_Y = 508.75
CAMERA = np.array([[FOCAL_X, 0.0, CENTRE_X], [0.0, FOCAL_Y, CENTRE_Y], [0.0, 0.0, 1.0]])

# Semi-axes in km
AXES = (1.0, 0.8, 0.6)

EDGE_THRESHOLD = 4000
STAR_THRESHOLD = 450
BACKGROUND_THRESHOLD = 1000
BACKGROUND = 200
LIT_LEVEL = 3000
DARK_LEVEL = 1500


# Configuration packets

TYPE = {name: number for number, (name, _) in control.TYPES.items()}
UNKNOWN_TYPE = 0x09

def packet(packet_type, payload, length=None, last_after=None):
    """Header and payload as (word, last) entries. A wrong length or an early or late tlast
    makes the short and long packets that the parser must discard."""
    length = len(payload) if length is None else length
    last_after = len(payload) if last_after is None else last_after
    words = [control.header(packet_type, length)] + [w & 0xFFFF_FFFF for w in payload[:last_after]]
    return [(w, i == len(words) - 1) for i, w in enumerate(words)]


def sun_direction(angle):
    """Q1.14 light direction at angle degrees from +x towards +y, and its SUN words."""
    dx = round(16384 * math.cos(math.radians(angle)))
    dy = round(16384 * math.sin(math.radians(angle)))
    gain = round(2**29 / (abs(dx) + abs(dy)))
    words = [((dx & 0xFFFF) << 16) | (dy & 0xFFFF), gain]
    norm = math.hypot(dx, dy)
    return (dx / norm, dy / norm), words


def configuration(attitude, start, sun_words, convergence=5e-4, axes=AXES, passes=8):
    thresholds = fit.encode_thresholds(EDGE_THRESHOLD, STAR_THRESHOLD, BACKGROUND_THRESHOLD, passes, convergence)
    return (packet(TYPE['camera'], fit.encode_camera(FOCAL_X, FOCAL_Y, CENTRE_X, CENTRE_Y))
            + packet(TYPE['body'], fit.encode_body(axes, attitude))
            + packet(TYPE['position'], fit.encode_position(start))
            + packet(TYPE['sun'], sun_words)
            + packet(TYPE['thresholds'], thresholds))


def starting_position(truth, scale=None):
    """A prior off by a few percent of the range, or of the given scale, as a navigation filter
    would give."""
    scale = np.linalg.norm(truth) if scale is None else scale
    return np.asarray(truth) + scale * np.array([0.02, -0.015, 0.04])


# Body geometry

def outline(attitude, position, axes=AXES):
    return scene.outline_matrix(axes, attitude, position, CAMERA)


def lit_point(matrix, light):
    """Point of the outline whose outward normal faces the light source."""
    light = np.asarray(light, dtype=float)
    quadratic = matrix[:2, :2]
    centre = -np.linalg.solve(quadratic, matrix[:2, 2])
    step = -np.linalg.solve(quadratic, light)
    centre_value = np.append(centre, 1.0) @ matrix @ np.append(centre, 1.0)
    return centre + math.sqrt(-centre_value / (step @ quadratic @ step)) * step


def curvature_radius(matrix, point):
    gx, gy = 2 * (matrix @ np.append(point, 1.0))[:2]
    hxx, hxy, hyy = 2 * matrix[0, 0], 2 * matrix[0, 1], 2 * matrix[1, 1]
    curvature = abs(gy * gy * hxx - 2 * gx * gy * hxy + gx * gx * hyy) / (gx * gx + gy * gy) ** 1.5
    return 1.0 / curvature


def place_body(attitude, light, target, radius, guess, axes=AXES):
    """Body position whose lit limb touches target (x, y) with the given curvature radius."""
    def mismatch(position):
        matrix = outline(attitude, position, axes)
        point = lit_point(matrix, light)
        return np.array([point[0] - target[0], point[1] - target[1],
                         (curvature_radius(matrix, point) - radius) / 10])

    def size(position):
        try:
            return np.abs(mismatch(position)).max()
        except ValueError:
            return math.inf

    # Damped Newton steps, because a full step can leave the range where the lit point exists
    position = np.array(guess, dtype=float)
    for _ in range(200):
        error = mismatch(position)
        if np.abs(error).max() < 1e-9:
            break
        jacobian = np.zeros((3, 3))
        for i in range(3):
            delta = np.zeros(3)
            delta[i] = 1e-7 * np.linalg.norm(position)
            jacobian[:, i] = (mismatch(position + delta) - error) / delta[i]
        step = np.linalg.solve(jacobian, error)
        scale = 1.0
        while size(position - scale * step) >= np.abs(error).max() and scale > 1e-4:
            scale /= 2
        position = position - scale * step
    if size(position) > 1e-6:
        raise ValueError('body placement did not converge')

    # The outline is the same for -position, and only the body in front is wanted
    return position if position[2] > 0 else -position


def guess_towards(x, y, distance):
    ray = np.linalg.solve(CAMERA, [x, y, 1.0])
    return ray / np.linalg.norm(ray) * distance


def ray_cast(attitude, position, axes=AXES):
    """Pixels whose centre line of sight meets the body in front of the camera."""
    y, x = np.mgrid[0:scene.SIZE, 0:scene.SIZE]
    rays = np.stack([x, y, np.ones_like(x)], -1).astype(float) @ np.linalg.inv(CAMERA).T
    axes = np.asarray(axes)
    rays = (rays @ attitude) / axes
    centre = (attitude.T @ position) / axes
    a = (rays * rays).sum(-1)
    b = -2 * (rays * centre).sum(-1)
    c = centre @ centre - 1
    discriminant = b * b - 4 * a * c
    far = -b + np.sqrt(np.maximum(discriminant, 0))
    return (discriminant > 0) & (far > 0)


def check_body(attitude, position, conic, axes=AXES):
    """The quantized conic must agree with a ray cast on every fully covered or empty pixel."""
    position = np.asarray(position, dtype=float)
    matrix = scene.attitude_matrix(axes, attitude)
    if position @ matrix @ position <= 1:
        raise ValueError('camera inside the body')
    covered = scene.coverage(conic)
    hit = ray_cast(attitude, position, axes)
    wrong = int(((covered == 16) & ~hit).sum() + ((covered == 0) & hit).sum())
    if wrong:
        raise ValueError(f'conic disagrees with the ray cast on {wrong} pixels')
    return covered


def body_frame(config_entries, seed, attitude, position, light, noise=40, texture=None, axes=AXES):
    """Frame of a body that darkens from LIT_LEVEL at its lit limb to DARK_LEVEL at its far
    visible edge, so it stays above the background threshold everywhere."""
    conic = scene.body_conic(axes, attitude, position, CAMERA)
    covered = check_body(attitude, position, conic, axes)
    point = lit_point(outline(attitude, position, axes), light)

    y, x = np.nonzero(covered)
    depth = (x - point[0]) * light[0] + (y - point[1]) * light[1]
    slope = (LIT_LEVEL - DARK_LEVEL) / max(depth.max(), 1.0)
    shade = scene.shade_plane(light, point, LIT_LEVEL, slope)

    frame = scene.frame(config_entries, seed, conic, BACKGROUND, noise, shade,
                        texture if texture is not None else (0, 1, 0, 0, 0, 0))
    return frame, covered


# Stars

def place_stars(random, count, covered_maps, rows=(8, 1016), columns=(8, 1016), flux=(2000, 4000)):
    """Stars on the dark sky, at least 12 px from the body and 16 px from each other."""
    dark = np.ones((scene.SIZE, scene.SIZE), dtype=bool)
    for covered in covered_maps:
        dark &= covered == 0
    stars = []
    attempts = 0
    while len(stars) < count:
        attempts += 1
        if attempts > 100000:
            raise ValueError('no room for the stars')
        sx = int(random.integers(64 * columns[0], 64 * columns[1]))
        sy = int(random.integers(64 * rows[0], 64 * rows[1]))
        x, y = sx >> 6, sy >> 6
        if not dark[max(0, y - 12):y + 13, max(0, x - 12):x + 13].all():
            continue
        if any(abs(x - (u >> 6)) < 16 and abs(y - (v >> 6)) < 16 for u, v, _ in stars):
            continue
        stars.append((sx, sy, int(random.integers(flux[0], flux[1]))))
    return stars


def corner_star(case_scene, x, y, fraction=28):
    """Star centred on pixel (x, y) whose brightest corner, the pixel below and to the right, equals the
    background threshold. The corner test must reject it, and a threshold one higher would accept it."""
    image = scene.render(case_scene, 0)
    weight = (64 + fraction) ** 2
    flux = -(-(BACKGROUND_THRESHOLD - int(image[y + 1, x + 1])) * 65536 // weight)
    star_entry = (64 * x + fraction, 64 * y + fraction, flux)

    image = scene.render(dict(frames=case_scene['frames'], stars=case_scene['stars'] + [star_entry]), 0)
    corners = [int(image[y + dy, x + dx]) for dy in (-1, 1) for dx in (-1, 1)]
    word1 = STAR_THRESHOLD | (BACKGROUND_THRESHOLD << 16)
    if (max(corners) != BACKGROUND_THRESHOLD or (x, y) in star.detect(image, word1)
            or (x, y) not in star.detect(image, word1 + (1 << 16))):
        raise ValueError(f'no star at ({x}, {y}) with its corner on the background threshold')
    return star_entry


# Cases

def workload():
    """Lit limb along the bottom of the frame with its longest run on the last candidate line, under a sky
    of 40 stars. The second frame's SUN packet turns the light by 20 degrees, so that its scans are not
    parallel to the columns."""
    attitude = scene.rotation(0.35, -0.6, 0.9)
    light, sun_words = sun_direction(-90)
    position = place_body(attitude, light, (961, 1021.3), 2600, guess_towards(960, 300, 1.5))

    entries = configuration(attitude, starting_position(position), sun_words, convergence=0)
    frames, covered = [], []
    frame, cover = body_frame(len(entries), 0x1234_5678, attitude, position, light)
    frames.append(frame)
    covered.append(cover)

    light, sun_words = sun_direction(-70)
    entries += packet(TYPE['sun'], sun_words)
    frame, cover = body_frame(len(entries), 0x0BAD_CAFE, attitude, position, light)
    frames.append(frame)
    covered.append(cover)
    stars = place_stars(np.random.default_rng(1), 40, covered)
    return dict(scene=dict(frames=frames, stars=stars), entries=entries, truth=[position, position])


def sectors():
    """A small body lit from the middle of each of the eight sectors of the light direction. Every
    frame stops at a pass limit of three, so its last pass clears the words that the frame after
    next writes into the same buffer again."""
    attitude = scene.rotation(-0.4, 0.25, 2.1)
    position = guess_towards(470, 560, 9.0)
    start = starting_position(position)

    entries = []
    frames, covered = [], []
    for index in range(8):
        light, sun_words = sun_direction(45 * index + 10)
        if index == 0:
            entries += configuration(attitude, start, sun_words, convergence=0, passes=3)
        else:
            entries += packet(TYPE['sun'], sun_words)
        frame, cover = body_frame(len(entries), 0x5EC0_0001 + 977 * index, attitude, position, light)
        frames.append(frame)
        covered.append(cover)
    stars = place_stars(np.random.default_rng(2), 8, covered)
    return dict(scene=dict(frames=frames, stars=stars), entries=entries, truth=[position] * 8)


def limb2048():
    """Lit limb of 2,048 px curvature radius lit along the columns. The apex lies where the limb's
    run in one line, and so the queue's peak, is longest."""
    attitude = scene.rotation(1.1, 0.3, -0.5)
    light, sun_words = sun_direction(90)
    position = place_body(attitude, light, (530, 259.7), 2048, guess_towards(530, 1200, 1.5))

    entries = configuration(attitude, starting_position(position), sun_words)
    frame, covered = body_frame(len(entries), 0x2048_2048, attitude, position, light)
    stars = place_stars(np.random.default_rng(3), 6, [covered])
    return dict(scene=dict(frames=[frame], stars=stars), entries=entries, truth=[position])


def horizon():
    """Nearly straight horizon along line 60 of a large body seen from low altitude, so the queues
    overflow. A star above the horizon has its brightest corner on the background threshold."""
    axes = tuple(200 * a for a in AXES)
    attitude = scene.rotation(0.2, 1.2, 0.4)
    light, sun_words = sun_direction(90)

    # Solve for growing radii, because the lit point does not exist for most first guesses
    position = 162 * np.array([0.0, math.sin(math.radians(67)), math.cos(math.radians(67))])
    for radius in (3000, 6000, 10000, 16000, 25000):
        position = place_body(attitude, light, (512, 60.6), radius, position, axes)

    # The prior is off by a few percent of the altitude, not of the range. The convergence word is 27, five
    # bits long, so that its conversion takes the scalar rounding's shift of 39 places.
    entries = configuration(attitude, starting_position(position, 0.5), sun_words, 8e-5, axes)
    frame, covered = body_frame(len(entries), 0x0112_2334, attitude, position, light, axes=axes)
    stars = place_stars(np.random.default_rng(4), 3, [covered], rows=(8, 45))

    # Above the first star found, so that every probe of the reset runs holds it
    stars.append(corner_star(dict(frames=[frame], stars=stars), 300, 6))
    return dict(scene=dict(frames=[frame], stars=stars), entries=entries, truth=[position])


def stars_lit():
    """A noisy lit body at the top of the frame above most of the stars."""
    attitude = scene.rotation(2.2, -0.3, 0.7)
    light, sun_words = sun_direction(30)
    position = guess_towards(560, 230, 6.0)

    entries = configuration(attitude, starting_position(position), sun_words)
    frame, covered = body_frame(len(entries), 0x57A2_5111, attitude, position, light, noise=150)
    random = np.random.default_rng(5)
    stars = place_stars(random, 24, [covered], rows=(480, 1016))
    stars += place_stars(random, 3, [covered], rows=(8, 480))
    return dict(scene=dict(frames=[frame], stars=stars), entries=entries, truth=[position])


def texture():
    """Light along the lines towards -x, with stripes on the surface every 3 px up to the limb."""
    attitude = scene.rotation(-0.7, 0.9, 0.2)
    light, sun_words = sun_direction(180)
    position = place_body(attitude, light, (800.3, 520), 700, guess_towards(300, 520, 2.0))

    stripes = (1500, 3, 1, 0, 200, 797)
    entries = configuration(attitude, starting_position(position), sun_words)
    frame, covered = body_frame(len(entries), 0x7E47_0003, attitude, position, light, texture=stripes)
    stars = place_stars(np.random.default_rng(6), 5, [covered])
    return dict(scene=dict(frames=[frame], stars=stars), entries=entries, truth=[position])


def middle_limb_point(case_scene, index, entries):
    """Coordinates (a, b) of the middle valid word of a frame's edge list, with the configuration that
    the entries leave active."""
    state = control.Config()
    control.apply_packets(entries, state)
    state.frame_start()
    sun = state.active['sun']
    projection = front.projection(scene.render(case_scene, index), sun[0])
    threshold = arundo_model.signed16(state.active['thresholds'][0])
    words = edge.edge_list(projection, sun[0], sun[1], threshold)['words']
    valid = [w for w in words if w >> 63]
    word = valid[len(valid) // 2]
    return int(edge.wrap_key(word >> 45)), int(edge.wrap_key(word >> 27))


def config():
    """Only the second SUN packet and the complete packets before it decide the first frame's result. The
    second frame is fitted with a needle-shaped body along the optical axis and the principal point on one
    of its limb points."""
    attitude = scene.rotation(0.9, -1.1, -0.3)
    position = guess_towards(540, 470, 5.0)
    first_light, first_sun = sun_direction(0)
    light, second_sun = sun_direction(135)

    entries = configuration(attitude, starting_position(position), first_sun)
    entries += packet(TYPE['sun'], second_sun)
    entries += packet(TYPE['thresholds'], [0x7FFF, 0, 1, 0], last_after=2)
    long_position = fit.encode_position([0.5, 0.5, 50.0]) + [0x1111_1111, 0x2222_2222]
    entries += packet(TYPE['position'], long_position, length=3)
    entries += packet(UNKNOWN_TYPE, [0xDEAD_0001, 0xDEAD_0002, 0xDEAD_0003])
    entries += packet(control.BOUNDS_TYPE, [0x0000_4000, 0x0001_0000])

    frame, covered = body_frame(len(entries), 0xC0F1_6000, attitude, position, light)
    stars = place_stars(np.random.default_rng(7), 6, [covered])

    # Light along +x, a focal length of 1,024 px and inverse semi-axes of few significant bits make the
    # composed matrix exact, so the line of sight through the principal point has no x or y part. Its z part
    # of 1,536 sweep units takes a long semi-axis of 87,381 units, far outside the specified range, within
    # which every line of sight is at least 2^15 units long.
    sun_entries = packet(TYPE['sun'], first_sun)
    needle_frame, _ = body_frame(0, 0xC0F1_6001, attitude, position, first_light)
    case_scene = dict(frames=[frame, needle_frame], stars=stars)
    a, b = middle_limb_point(case_scene, 1, entries + sun_entries)
    entries += sun_entries
    entries += packet(TYPE['camera'], fit.encode_camera(1024.0, 1024.0, a / 64, b / 64))
    entries += packet(TYPE['body'], fit.encode_body((1 / 128, 1 / 128, 2**18 / 3), np.eye(3)))
    entries += packet(TYPE['position'], fit.encode_position([0.02, 0.01, 5.0]))
    needle_frame['config_entries'] = len(entries)

    state = control.Config()
    control.apply_packets(entries, state)
    state.frame_start()
    unit = fit.ScalarUnit(state.active)
    unit.run(fit.COMPOSE)
    sight = [a * unit.k[2 * i] + b * unit.k[2 * i + 1] + unit.w[i] for i in range(3)]
    if sight != [0, 0, 1536]:
        raise ValueError(f'line of sight {sight} through the principal point')
    return dict(scene=case_scene, entries=entries, truth=[position, position])


CASES = dict(workload=workload, sectors=sectors, limb2048=limb2048, horizon=horizon,
             stars_lit=stars_lit, texture=texture, config=config)


# Case files

def write_entries(path, entries, header):
    with open(path, 'w') as out:
        out.write(f'// {header}\n')
        out.write(f'{len(entries):09x}\n')
        for word, last in entries:
            out.write(f'{(int(last) << 32) | word:09x}\n')


def write_stars(path, stars, header):
    with open(path, 'w') as out:
        out.write(f'// {header}\n')
        out.write(f'{len(stars):04x}\n')
        for sx, sy, _ in stars:
            out.write(f'{sx:04x}\n{sy:04x}\n')


def write_case(directory, name, case, words):
    header = f'{name}: generated by {GENERATOR}, do not edit'
    scene.write_hex(os.path.join(directory, f'{name}_scene.hex'), scene.scene_words(case['scene']), header)
    write_entries(os.path.join(directory, f'{name}_config.hex'), case['entries'], header)
    write_entries(os.path.join(directory, f'{name}_expect.hex'), words, header)
    write_stars(os.path.join(directory, f'{name}_stars.hex'), case['scene']['stars'], header)


# Summary

STAR_TOLERANCE = 0.75


def star_matches(entries, stars):
    """Distances in pixels from each true star to the nearest reported one, and the number of
    reported stars with no true star within the tolerance."""
    reported = [((e >> 48) & 0xFFFF, (e >> 32) & 0xFFFF) for e in entries]
    truth = [(sx, sy) for sx, sy, _ in stars]

    def nearest(point, others):
        return min((math.hypot(point[0] - u, point[1] - v) / 64 for u, v in others), default=math.inf)

    errors = [nearest(star, reported) for star in truth]
    false = sum(1 for star in reported if nearest(star, truth) > STAR_TOLERANCE)
    return errors, false


def summary(name, case, result, seconds):
    lines = []
    for index, frame in enumerate(result['frames']):
        outcome = frame['fit']
        position, _ = fit.decode_result(outcome['position'], [0] * 6)
        truth = np.asarray(case['truth'][index])
        error = np.linalg.norm(np.asarray(position) - truth)
        errors, false = star_matches(frame['stars']['entries'], case['scene']['stars'])
        found = sum(1 for e in errors if e <= STAR_TOLERANCE)
        lines.append(
            f'{name} frame {index}: points {outcome["points"]}, passes {outcome["passes"]}, '
            f'converged {int(outcome["converged"])}, candidates dropped {frame["edges"]["dropped"]}, '
            f'position error {error * 1000:.2f} m at {np.linalg.norm(truth):.3f} km, '
            f'stars listed {len(frame["stars"]["entries"])} (dropped {frame["stars"]["dropped"]}), '
            f'true stars found {found}/{len(errors)}, false stars {false}, '
            f'worst star error {max(errors, default=0):.3f} px')
    lines.append(f'{name}: {len(result["words"])} result words, {seconds:.1f} s')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write the top-level test cases.')
    parser.add_argument('names', nargs='*', default=list(CASES))
    parser.add_argument('--directory', default=arundo_model.CASES)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    for name in arguments.names:
        begin = time.time()
        case = CASES[name]()
        result = arundo_model.run_case(case['scene'], case['entries'])
        write_case(arguments.directory, name, case, result['words'])
        print('\n'.join(summary(name, case, result, time.time() - begin)), flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
