"""Reference model of the whole block: configuration, frames and result packets of one case."""

import argparse
import os
import sys

import control
import edge
import fit
import front
import scene
import star

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def frame_bursts(frame_count):
    """Full frames back to back, each releasing the stores of the frame two before it."""
    bursts = []
    for index in range(frame_count):
        releases = []
        if index >= 2:
            store = index % 2
            releases = [('edge', store), ('star', store)]
        bursts.append(front.Burst(beats=front.BEATS_PER_FRAME, releases=releases))
    return front.accept_frames(bursts)


def process_frame(image, active, revision_b=False):
    sun = active['sun']
    thresholds = active['thresholds']

    projection = front.projection(image, sun[0])
    edges = edge.edge_list(projection, sun[0], sun[1], signed16(thresholds[0]))
    stars = star.star_list(image, thresholds[1])
    result = fit.fit_frame(edges['words'], active, revision_b=revision_b)
    return edges, stars, result


def run_case(case_scene, config_entries, revision_b=False):
    """Expected result words of every frame of a case, with the details behind them."""
    frame_count = len(case_scene['frames'])
    acceptance = frame_bursts(frame_count)
    config = control.Config(revision_b)
    sent = 0
    words = []
    frames = []

    for index, frame in enumerate(case_scene['frames']):
        control.apply_packets(config_entries[sent:frame['config_entries']], config)
        sent = frame['config_entries']
        accepted = acceptance['frames'][index]
        if not accepted['accepted']:
            continue
        config.frame_start()
        active = {name: list(values) for name, values in config.active.items()}

        image = scene.render(case_scene, index)
        edges, stars, result = process_frame(image, active, revision_b)

        dropped = sum(1 for f in acceptance['frames'][:index + 1] if not f['accepted'])
        fields = dict(
            frame=accepted['number'],
            frames_dropped=dropped,
            framing_error=False,
            converged=result['converged'],
            passes=result['passes'],
            points=result['points'],
            candidates_dropped=edges['dropped'],
            stars_dropped=stars['dropped'],
            position=result['position'],
            normal=result['normal'],
            packets_dropped=0,
        )
        packet = control.result_packet(fields, stars['entries'])
        words.extend(packet)
        frames.append(dict(active=active, image=image, edges=edges, stars=stars, fit=result, packet=packet))
    return dict(words=words, frames=frames)


# Case files

def read_entries(path):
    values = [int(w, 16) for w in scene.read_hex_lines(path)]
    count = values[0]
    return [(v & 0xFFFF_FFFF, bool(v >> 32 & 1)) for v in values[1:1 + count]]


def check_case(name, directory=CASES, revision_b=False):
    case_scene = scene.parse_words(scene.read_hex(os.path.join(directory, f'{name}_scene.hex')))
    config_entries = read_entries(os.path.join(directory, f'{name}_config.hex'))
    expected = read_entries(os.path.join(directory, f'{name}_expect.hex'))
    words = run_case(case_scene, config_entries, revision_b)['words']
    if words == expected:
        print(f'{name}: {len(words)} result words match')
        return True

    for index, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            print(f'{name}: word {index} is {got[0]:08x}/{int(got[1])}, file has {want[0]:08x}/{int(want[1])}')
            break
    else:
        print(f'{name}: {len(words)} result words, file has {len(expected)}')
    return False


def main():
    parser = argparse.ArgumentParser(description='Run cases from tests/cases through the model and compare.')
    parser.add_argument('names', nargs='+')
    parser.add_argument('--directory', default=CASES)
    parser.add_argument('--revision-b', action='store_true', help='stage BOUNDS and weight the fit')
    arguments = parser.parse_args()
    results = [check_case(name, arguments.directory, arguments.revision_b) for name in arguments.names]
    failed = results.count(False)
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
