"""Writes the revision B fit-engine unit-bench cases from the model: configuration, edge words, expected results."""

import importlib.util
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import check_fit  # noqa: E402
import fit  # noqa: E402

# Revision A's bench has a generator of the same name
_spec = importlib.util.spec_from_file_location("revision_a_vectors",
                                               os.path.join(HERE, "..", "fit_engine", "make_vectors.py"))
revision_a = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(revision_a)

# Revision A's cases with the bounds off, then the weighting cases:
# name, scene, buffer, frame number, pass limit, convergence step, framing error, start, BOUNDS words, split, kept
# A split moves the limb points along their scans by that many 1/64 px, alternately out and in, so that no
# point lies on the fitted limb. With a first bound of one unit every point is then past it in every pass.
# A nonzero kept leaves only that many valid words.
NO_ERROR = revision_a.NO_ERROR
FROM_THIRD_PASS = 3 << 16
ON_BOUNDS = "on bounds"
CASES = [case + ((0, 0), 0, 0) for case in revision_a.CASES] + [
    ("every_point_weighted", 1, 0, 20, 8, 0.0, NO_ERROR, None, (1, 0), 192, 0),
    ("weighted_and_dropped", 2, 1, 21, 8, 0.0, NO_ERROR, None, (40, 800), 0, 0),
    ("every_point_dropped", 3, 0, 22, 8, 0.0, NO_ERROR, None, (0, 1), 0, 0),
    ("equal_bounds", 1, 1, 23, 8, 0.0, NO_ERROR, None, (300, 300), 0, 0),
    ("second_below_first", 2, 0, 24, 4, 0.0, NO_ERROR, None, (2000, 600), 0, 0),
    ("weighted_far_body", 1, 1, 25, 8, 1e-4, NO_ERROR, None, (20, 0), 0, 0),
    ("range_error_bounded_at_once", 0, 0, 26, 8, 0.0, NO_ERROR, (0.42, -0.315, 6.3), (328, 1966), 0, 0),
    ("range_error_bounded_later", 0, 1, 27, 8, 0.0, NO_ERROR, (0.42, -0.315, 6.3),
     (328 | FROM_THIRD_PASS, 1966), 0, 0),
    ("two_points_kept", 3, 0, 28, 8, 0.0, NO_ERROR, None, (0, 0xFFFF), 0, 2),
    ("three_points_kept", 3, 1, 29, 2, 0.0, NO_ERROR, None, (0, 0xFFFF), 0, 3),
    ("points_on_both_bounds", 0, 0, 30, 8, 0.0, NO_ERROR, None, ON_BOUNDS, 0, 0),
]


def keep(words, count):
    if not count:
        return words
    kept = []
    for word in words:
        kept.append(word if word >> 63 and sum(1 for w in kept if w) < count else 0)
    return kept


def split(words, offset):
    moved = []
    for index, word in enumerate(w for w in words if w >> 63):
        a = fit._signed(word >> 45, 18) + (offset if index % 2 else -offset)
        moved.append((word & ~(0x3FFFF << 45)) | ((a & 0x3FFFF) << 45))
    result = iter(moved)
    return [next(result) if word >> 63 else 0 for word in words]


def on_bounds(words, active):
    """Fields that put one point of the first pass exactly on each bound and the next one 1 to 3 units past
    it, near a third and nine tenths of the way up the residuals."""
    active = dict(active, bounds=[0, 0])
    trace = []
    fit.fit_frame(words, active, revision_b=True, trace=trace)
    radius = min((trace[0]["radius_squared"] & (2**42 - 1)) >> 15, 2**19 - 1)
    magnitudes = sorted(abs(m) for m, _ in trace[0]["weights"])
    fields = []
    for target in (magnitudes[len(magnitudes) // 3], magnitudes[(9 * len(magnitudes)) // 10]):
        for index, magnitude in enumerate(magnitudes[:-1]):
            field = round(magnitude * 65536 / radius)
            if (magnitude >= target and magnitude < magnitudes[index + 1] <= magnitude + 3 and 0 < field < 65536
                    and max(1, (field * radius + 2**15) >> 16) == magnitude):
                fields.append(field)
                break
        else:
            raise ValueError(f"no point lands on a bound near {target}")
    return tuple(fields)


def case_lines(scene_index, buffer, number, limit, convergence, error, start, bounds, offset, count):
    scene = check_fit.SCENES[scene_index]
    words = keep(split(check_fit.limb_words(scene, random.Random(11 + scene_index)), offset), count)
    active = check_fit.active_config(scene, start or scene["start"], limit, convergence)
    active["bounds"] = list(on_bounds(words, active) if bounds == ON_BOUNDS else bounds)
    trace = []
    result = fit.fit_frame(words, active, framing_error=error in (revision_a.FRAME_END_ERROR,
                                                                  revision_a.EDGE_DONE_ERROR),
                           revision_b=True, trace=trace)
    status = (result["points"] << 6) | (result["passes"] << 2) | (int(result["converged"]) << 1)
    status |= int(error in (revision_a.FRAME_END_ERROR, revision_a.EDGE_DONE_ERROR))

    config = (active["camera"] + active["body"] + active["position"] + active["sun"] + active["thresholds"]
              + active["bounds"])
    lines = [(error << 20) | (buffer << 16) | number]
    lines += config
    lines += words
    lines += [status] + result["position"] + result["normal"]
    counts = []
    for item in trace:
        first, second = item["bounds"]["first"], item["bounds"]["second"]
        dropped = sum(1 for m, _ in item["weights"] if 0 < second < abs(m))
        past = sum(1 for m, _ in item["weights"] if 0 < first < abs(m)) - sum(
            1 for m, _ in item["weights"] if 0 < first < abs(m) and 0 < second < abs(m))
        zero = sum(1 for m, q in item["weights"] if q == 0 and not 0 < second < abs(m))
        counts.append((past, dropped, zero, len(item["weights"])))
    return lines, result, counts, active["bounds"]


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    names = []
    for name, scene_index, buffer, number, limit, convergence, error, start, bounds, offset, count in CASES:
        lines, result, counts, bounds = case_lines(scene_index, buffer, number, limit, convergence, error, start,
                                                   bounds, offset, count)
        with open(os.path.join(folder, f"{name}.hex"), "w") as out:
            out.write("// generated by tests/unit/fit_engine_revb/make_vectors.py\n")
            for value in lines:
                out.write(f"{value & 0xFFFFFFFFFFFFFFFF:016x}\n")
        names.append(name)
        weights = " ".join(f"{w}/{d}/{z}/{n}" for w, d, z, n in counts)
        if name == "every_point_weighted" and any(w + d < n for w, d, _, n in counts):
            raise ValueError(f"{name}: a point is within the first bound")
        print(f"{name}: bounds {bounds[0]:#x} and {bounds[1]:#x}, points {result['points']}, passes {result['passes']}, "
              f"converged {int(result['converged'])}, past the first bound/dropped/weight zero/valid by pass {weights}")
    with open(os.path.join(folder, "cases.txt"), "w") as out:
        out.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
