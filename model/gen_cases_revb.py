"""Writes the revision B test cases (tests/cases/revb_*) from the reference model."""

import argparse
import os
import sys
import time

import numpy as np

import arundo_model
import control
import edge
import fit
import front
import gen_cases
import scene

GENERATOR = 'model/gen_cases_revb.py'

# Lit limb across the upper half of the frame, lit from above
ATTITUDE = scene.rotation(0.6, -0.4, 1.3)
LIGHT_ANGLE = 90
APEX = (515.0, 380.3)
CURVATURE = 300.0

# Stars on the sky side of the limb, along the light so that each lies on the scans of its limb points
STAR_FLUX = 14000
NEAR_DISTANCE = 4.5
FAR_DISTANCE = 14.0
NEAR_STARS = 7
FAR_STARS = 5

# Bounds as distances from the limb in pixels
FIRST_BOUND = 2.0
SECOND_BOUND = 8.0

# The workload's second frame: the smallest nonzero first bound, from the third pass
WORKLOAD_FIRST_FIELD = 1
WORKLOAD_BOUNDED_PASS = 3


def bounds_packet(first, second, first_pass=0):
    return gen_cases.packet(control.BOUNDS_TYPE, [(first & 0xFFFF) | (first_pass << 16), second & 0xFFFF])


def bound_field(pixels, radius):
    return max(1, min(0xFFFF, round(pixels / radius * 65536)))


def active_after(entries, revision_b=True):
    state = control.Config(revision_b)
    control.apply_packets(entries, state)
    state.frame_start()
    return state.active


def edge_words(image, active):
    sun = active['sun']
    projection = front.projection(image, sun[0])
    threshold = arundo_model.signed16(active['thresholds'][0])
    return edge.edge_list(projection, sun[0], sun[1], threshold)['words']


def word_position(word, light):
    """Image position (x, y) in pixels of an edge-list word."""
    a = int(edge.wrap_key(word >> 45)) / 64
    b = int(edge.wrap_key(word >> 27)) / 64
    return a * light[0] - b * light[1], a * light[1] + b * light[0]


def limb_stars(image, active, light):
    """Stars a little outside the lit limb, spread along it, each on the scan of a limb point."""
    words = [w for w in edge_words(image, active) if w >> 63]
    points = [word_position(w, light) for w in words]
    points.sort()
    stars = []
    distances = [NEAR_DISTANCE, FAR_DISTANCE] * FAR_STARS + [NEAR_DISTANCE] * (NEAR_STARS - FAR_STARS)
    chosen = np.linspace(0.12, 0.88, len(distances))
    for fraction, distance in zip(chosen, distances):
        x, y = points[int(fraction * (len(points) - 1))]
        sx = round(64 * (x - distance * light[0]))
        sy = round(64 * (y - distance * light[1]))
        stars.append((sx, sy, STAR_FLUX))
    return stars


def outlier_scene():
    """The body, its configuration and two frames whose edge lists carry the stars in place of limb points."""
    light, sun_words = gen_cases.sun_direction(LIGHT_ANGLE)
    position = gen_cases.place_body(ATTITUDE, light, APEX, CURVATURE, gen_cases.guess_towards(515, 560, 4.0))
    start = gen_cases.starting_position(position, 0.15 * np.linalg.norm(position))
    entries = gen_cases.configuration(ATTITUDE, start, sun_words, convergence=0)
    frames = []
    for seed in (0x0B0D_0001, 0x0B0D_0002):
        frame, _ = gen_cases.body_frame(len(entries), seed, ATTITUDE, position, light)
        frames.append(frame)
    clean = dict(frames=frames, stars=[])
    stars = limb_stars(scene.render(clean, 0), active_after(entries), light)
    return dict(frames=frames, stars=stars), entries, position, light


def outlier_points(case_scene, entries):
    """Scans whose word the stars changed, for the first frame."""
    active = active_after(entries)
    with_stars = edge_words(scene.render(case_scene, 0), active)
    clean = edge_words(scene.render(dict(frames=case_scene['frames'], stars=[]), 0), active)
    return sum(1 for a, b in zip(with_stars, clean) if a != b)


def first_pass(case_scene, entries, frame=0, number=1):
    """Residual magnitudes of a pass of a frame with the bounds off, the first unless number says, and that
    pass's W'."""
    active = active_after(entries)
    trace = []
    fit.fit_frame(edge_words(scene.render(case_scene, frame), active), active, revision_b=True, trace=trace)
    radius = min((trace[number - 1]['radius_squared'] & (2**42 - 1)) >> 15, 2**19 - 1)
    return sorted(abs(m) for m, _ in trace[number - 1]['weights']), radius


def exact_field(magnitudes, radius, target):
    """A field whose bound equals the magnitude of one point, with another point one to three units above.
    Returns (field, bound, next magnitude), searching upwards from the target bound."""
    for index, magnitude in enumerate(magnitudes):
        if magnitude < target or index + 1 == len(magnitudes):
            continue
        above = magnitudes[index + 1]
        if not magnitude < above <= magnitude + 3:
            continue
        field = round(magnitude * 65536 / radius)
        if 0 < field < 65536 and max(1, (field * radius + 2**15) >> 16) == magnitude:
            return field, magnitude, above
    raise ValueError(f'no point lands on a bound at or above {target}')


# Cases

def revb_outliers():
    """Weighting and dropping on the first frame. A BOUNDS packet sent while the first frame streams turns the
    drop off for the second frame only, and weights its points from the third pass on."""
    case_scene, entries, position, _ = outlier_scene()
    radius = CURVATURE
    first = bound_field(FIRST_BOUND, radius)
    second = bound_field(SECOND_BOUND, radius)
    entries = entries + bounds_packet(first, second)
    case_scene['frames'][0]['config_entries'] = len(entries)
    entries = entries + bounds_packet(first, 0, 3)
    case_scene['frames'][1]['config_entries'] = len(entries)
    notes = [f'bounds {first} and {second}, then {first} and 0 from the third pass; '
             f'{outlier_points(case_scene, entries)} scans hold a star']
    return dict(scene=case_scene, entries=entries, truth=[position, position], notes=notes)


def revb_bounds():
    """Points exactly on each bound and a few units past it in the first pass. The second frame has its
    second bound below the first, so its points are kept whole or dropped."""
    case_scene, entries, position, _ = outlier_scene()
    magnitudes, radius = first_pass(case_scene, entries)
    first, first_bound, first_above = exact_field(magnitudes, radius, magnitudes[len(magnitudes) // 3])
    second, second_bound, second_above = exact_field(magnitudes, radius, magnitudes[(9 * len(magnitudes)) // 10])
    entries = entries + bounds_packet(first, second)
    case_scene['frames'][0]['config_entries'] = len(entries)
    entries = entries + bounds_packet(second, first)
    case_scene['frames'][1]['config_entries'] = len(entries)
    notes = [f'first pass: W\' {radius}, bound 1 field {first} = {first_bound} with a point at {first_bound} '
             f'and the next at {first_above}, bound 2 field {second} = {second_bound} with a point at '
             f'{second_bound} and the next at {second_above}; second frame: bounds {second} and {first}']
    return dict(scene=case_scene, entries=entries, truth=[position, position], notes=notes)


def revb_workload():
    """Revision A's workload with both frames bounded. The first frame's first bound lies just below every
    residual of its first pass, so that every point of that pass is weighted. A BOUNDS packet sent while the
    first frame streams gives the second frame the smallest first bound and a second bound on the tail of the
    residuals, from its third pass on, so that its converged passes hold points on each bound and just past it."""
    case = gen_cases.workload()
    case_scene, entries = case['scene'], case['entries']
    first_entries = case_scene['frames'][0]['config_entries']

    # Each frame's residuals are drawn with the bounds off, from the configuration active during it
    magnitudes, radius = first_pass(case_scene, entries[:first_entries])
    field = (magnitudes[0] - 1) * 65536 // radius
    while max(1, (field * radius + 2**15) >> 16) >= magnitudes[0]:
        field -= 1
    first_bound = max(1, (field * radius + 2**15) >> 16)
    notes = [f'first frame: W\' {radius}, bound 1 field {field} = {first_bound} below every residual of the '
             f'first pass, from {magnitudes[0]} to {magnitudes[-1]}']
    magnitudes, radius = first_pass(case_scene, entries, frame=1, number=WORKLOAD_BOUNDED_PASS)
    first_bound = max(1, (WORKLOAD_FIRST_FIELD * radius + 2**15) >> 16)
    if first_bound not in magnitudes or first_bound + 1 not in magnitudes:
        raise ValueError(f'no points at {first_bound} and {first_bound + 1} in the second frame')
    second, second_bound, second_above = exact_field(magnitudes, radius, magnitudes[(99 * len(magnitudes)) // 100])
    entries = (entries[:first_entries] + bounds_packet(field, 0) + entries[first_entries:]
               + bounds_packet(WORKLOAD_FIRST_FIELD, second, WORKLOAD_BOUNDED_PASS))
    case_scene['frames'][0]['config_entries'] = first_entries + 3
    case_scene['frames'][1]['config_entries'] = len(entries)
    notes.append(f'second frame from pass {WORKLOAD_BOUNDED_PASS}: W\' {radius}, bound 1 field '
                 f'{WORKLOAD_FIRST_FIELD} = {first_bound} with points at {first_bound} and {first_bound + 1}, '
                 f'bound 2 field {second} = {second_bound} with a point at {second_bound} and the next at '
                 f'{second_above}')
    return dict(scene=case_scene, entries=entries, truth=case['truth'], notes=notes)


def revb_config():
    """Revision A's configuration case, whose BOUNDS packet revision B applies."""
    case = gen_cases.config()
    case['notes'] = ['the BOUNDS packet of case config, applied']
    return case


def write_case(directory, name, case, words):
    header = f'{name}: generated by {GENERATOR}, do not edit'
    path = os.path.join(directory, name)
    scene.write_hex(f'{path}_scene.hex', scene.scene_words(case['scene']), header)
    gen_cases.write_entries(f'{path}_config.hex', case['entries'], header)
    gen_cases.write_entries(f'{path}_expect.hex', words, header)
    gen_cases.write_stars(f'{path}_stars.hex', case['scene']['stars'], header)


CASES = dict(revb_outliers=revb_outliers, revb_bounds=revb_bounds, revb_config=revb_config,
             revb_workload=revb_workload)


def weighting_summary(result):
    """Weighted and dropped points of each pass of each frame, from the model's trace."""
    lines = []
    for index, frame in enumerate(result['frames']):
        trace = []
        words = frame['edges']['words']
        fit.fit_frame(words, frame['active'], revision_b=True, trace=trace)
        counts = []
        for item in trace:
            weighted = sum(1 for _, q in item['weights'] if 0 < q < fit.WEIGHT_ONE)
            dropped = sum(1 for _, q in item['weights'] if q == 0)
            counts.append(f'{weighted}/{dropped}')
        lines.append(f'  frame {index}: weighted/dropped by pass {" ".join(counts)}')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Write the revision B test cases.')
    parser.add_argument('names', nargs='*', default=list(CASES))
    parser.add_argument('--directory', default=arundo_model.CASES)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    for name in arguments.names:
        begin = time.time()
        case = CASES[name]()
        result = arundo_model.run_case(case['scene'], case['entries'], revision_b=True)
        baseline = arundo_model.run_case(case['scene'], case['entries'])
        write_case(arguments.directory, name, case, result['words'])
        for note in case['notes']:
            print(f'{name}: {note}')
        for index, (frame_b, frame_a) in enumerate(zip(result['frames'], baseline['frames'])):
            truth = np.asarray(case['truth'][index])
            errors = []
            for outcome in (frame_a['fit'], frame_b['fit']):
                position, _ = fit.decode_result(outcome['position'], [0] * 6)
                errors.append(np.linalg.norm(np.asarray(position) - truth) * 1000)
            print(f'{name} frame {index}: points {frame_b["fit"]["points"]}, passes {frame_a["fit"]["passes"]} and '
                  f'{frame_b["fit"]["passes"]}, position error revision A {errors[0]:.2f} m, '
                  f'revision B {errors[1]:.2f} m at {np.linalg.norm(truth):.3f} km')
        print('\n'.join(weighting_summary(result)))
        print(f'{name}: {len(result["words"])} result words, {time.time() - begin:.1f} s', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
