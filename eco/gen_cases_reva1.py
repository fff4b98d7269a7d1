#!/usr/bin/env python3
"""Writes the saturation case of revision A1 (tests/cases/saturation_*) or of revision B
(tests/cases/revb_saturation_*) from that revision's patched model."""

import argparse
import math
import os
import sys
import time

GENERATOR = 'eco/gen_cases_reva1.py'

REVISIONS = {
    'a1': dict(model='build/reva1/src/model', name='saturation', revision_b=False),
    'b': dict(model='build/revb/src/model', name='revb_saturation', revision_b=True),
}

# The background threshold sits below the darkest surface (1,500) and above the corners of a
# pixel-centred saturated star (about 1,225 at a sky of 200).
BACKGROUND_THRESHOLD = 1400

# Body of 150 px limb curvature lit from below, whose dark cap reaches up to line 53
ATTITUDE_ANGLES = (0.5, -0.3, 0.8)
LIGHT_ANGLE = -90
APEX = (512, 380.4)
CURVATURE = 150
SEEDS = (0x5A70_0001, 0x5A70_0002)

# Stars (x, y, flux) in pixels. The bright ones stand above the dark cap, on scans whose lit limb keeps
# them out of the edge list.
FLAGGED_STAR = (430, 30, 16400)
PLATEAU_STAR = (520.5, 40.5, 28000)
FAINT_STARS = [(100.3, 20.7, 2600), (250.6, 70.2, 4100), (700.2, 35.9, 3300), (900.8, 55.4, 2200),
               (600.4, 62.1, 3800), (180.45, 66.3, 3000)]

# Pixel-centred stars whose peaks in frame 0 have one bit clear each, so that every input of the flag's
# AND is seen low alone
NEAR_STARS = [(360, 45)] + [(350 + 20 * i, 15) for i in range(4)] + [(450 + 20 * i, 15) for i in range(7)]
NEAR_PEAKS = [4095 - (1 << bit) for bit in range(12)]


def load_model(folder):
    if not os.path.isdir(folder):
        sys.exit(f'{folder} is missing; make the patched sources first')
    sys.path.insert(0, os.path.abspath(folder))
    global arundo_model, fit, gen_cases, scene, star, np
    import numpy as np
    import arundo_model
    import fit
    import gen_cases
    import scene
    import star
    if not hasattr(star, 'PEAK_MAX'):
        sys.exit(f'the model in {folder} sets no saturation flag')


def subpixel(x, y, flux):
    return (round(64 * x), round(64 * y), flux)


def configuration(attitude, start, sun_words):
    thresholds = fit.encode_thresholds(gen_cases.EDGE_THRESHOLD, gen_cases.STAR_THRESHOLD, BACKGROUND_THRESHOLD,
                                       8, 5e-4)
    packet, kind = gen_cases.packet, gen_cases.TYPE
    return (packet(kind['camera'], fit.encode_camera(gen_cases.FOCAL_X, gen_cases.FOCAL_Y, gen_cases.CENTRE_X,
                                                     gen_cases.CENTRE_Y))
            + packet(kind['body'], fit.encode_body(gen_cases.AXES, attitude))
            + packet(kind['position'], fit.encode_position(start))
            + packet(kind['sun'], sun_words)
            + packet(kind['thresholds'], thresholds))


def near_stars(frames, stars):
    """Stars of NEAR_STARS whose peaks in frame 0 are NEAR_PEAKS."""
    image = scene.render(dict(frames=frames, stars=stars), 0)
    return [subpixel(x, y, 4 * (peak - int(image[y, x]))) for (x, y), peak in zip(NEAR_STARS, NEAR_PEAKS)]


def saturation():
    attitude = scene.rotation(*ATTITUDE_ANGLES)
    light, sun_words = gen_cases.sun_direction(LIGHT_ANGLE)
    position = gen_cases.place_body(attitude, light, APEX, CURVATURE, gen_cases.guess_towards(512, 300, 8.0))
    entries = configuration(attitude, gen_cases.starting_position(position), sun_words)

    frames, covered = [], []
    for seed in SEEDS:
        frame, cover = gen_cases.body_frame(len(entries), seed, attitude, position, light)
        frames.append(frame)
        covered.append(cover)

    stars = [subpixel(*FLAGGED_STAR), subpixel(*PLATEAU_STAR)] + [subpixel(*s) for s in FAINT_STARS]
    stars += near_stars(frames, stars)
    for sx, sy, _ in stars:
        x, y = sx >> 6, sy >> 6
        for cover in covered:
            if cover[y - 12:y + 13, x - 12:x + 13].any():
                raise ValueError(f'star at ({x}, {y}) lies within 12 px of the body')
    return dict(scene=dict(frames=frames, stars=stars), entries=entries, truth=[position, position])


def entry_at(entries, x, y):
    for entry in entries:
        if round(((entry >> 48) & 0xFFFF) / 64) == x and round(((entry >> 32) & 0xFFFF) / 64) == y:
            return entry
    return None


def check_saturation(case, result):
    """The numbers the case stands for, in every frame of the model's result."""
    flagged_x, flagged_y, _ = FLAGGED_STAR
    plateau_x, plateau_y = math.floor(PLATEAU_STAR[0]), math.floor(PLATEAU_STAR[1])
    problems = []
    for index, frame in enumerate(result['frames']):
        entries = frame['stars']['entries']
        image = frame['image']
        flagged = entry_at(entries, flagged_x, flagged_y)
        if flagged is None or not flagged & 1:
            problems.append(f'frame {index}: the star at ({flagged_x}, {flagged_y}) is not listed with the flag')
        corners = [int(image[flagged_y + dy, flagged_x + dx]) for dy in (-1, 1) for dx in (-1, 1)]
        if max(corners) >= BACKGROUND_THRESHOLD:
            problems.append(f'frame {index}: a corner of the flagged star is {max(corners)}')
        plateau = image[plateau_y:plateau_y + 2, plateau_x:plateau_x + 2]
        if (plateau != star.PEAK_MAX).any():
            problems.append(f'frame {index}: the plateau is not saturated')
        for dy in range(-1, 3):
            for dx in range(-1, 3):
                if entry_at(entries, plateau_x + dx, plateau_y + dy) is not None:
                    problems.append(f'frame {index}: a star is listed at the plateau')
        for entry in entries:
            if bool(entry & 1) != (((entry >> 4) & 0xFFF) == star.PEAK_MAX) or entry & 0xE:
                problems.append(f'frame {index}: entry {entry:016x} has wrong low bits')
        if len(entries) != len(case['scene']['stars']) - 1:
            problems.append(f'frame {index}: {len(entries)} stars listed, {len(case["scene"]["stars"]) - 1} wanted')
        for (x, y), peak in zip(NEAR_STARS, NEAR_PEAKS):
            near = entry_at(entries, x, y)
            if index == 0 and (near is None or (near >> 4) & 0xFFF != peak or near & 1):
                problems.append(f'frame 0: the star at ({x}, {y}) is not listed unflagged with peak {peak}')
    return problems


def check_edges(case, result):
    """The stars must leave the edge list as the body alone gives it."""
    body = dict(frames=case['scene']['frames'], stars=[])
    alone = arundo_model.run_case(body, case['entries'])
    return [f'frame {index}: the stars change the edge list' for index, (frame, reference)
            in enumerate(zip(result['frames'], alone['frames'])) if frame['edges'] != reference['edges']]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--revision', choices=sorted(REVISIONS), default='a1')
    parser.add_argument('--directory', default='tests/cases')
    arguments = parser.parse_args()
    revision = REVISIONS[arguments.revision]
    load_model(revision['model'])
    gen_cases.GENERATOR = GENERATOR

    begin = time.time()
    case = saturation()
    result = arundo_model.run_case(case['scene'], case['entries'], revision['revision_b'])
    problems = check_saturation(case, result) + check_edges(case, result)
    for index, frame in enumerate(result['frames']):
        flagged = sum(entry & 1 for entry in frame['stars']['entries'])
        print(f'{revision["name"]} frame {index}: {flagged} of {len(frame["stars"]["entries"])} entries flagged, '
              f'last centre row {max(((e >> 32) & 0xFFFF) >> 6 for e in frame["stars"]["entries"])}')
    print('\n'.join(gen_cases.summary(revision['name'], case, result, time.time() - begin)))
    if problems:
        print('\n'.join(problems))
        return 1

    os.makedirs(arguments.directory, exist_ok=True)
    gen_cases.write_case(arguments.directory, revision['name'], case, result['words'])
    print(f'{revision["name"]} written to {arguments.directory}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
