"""Compares the offset pipeline bench's results with the model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import edge  # noqa: E402


def main():
    passed = failed = peaks = 0
    for line in open(sys.argv[1]):
        packed, candidate, magnitude, negative = line.split()
        value = int(packed, 16)
        threshold, minus, centre, plus = (edge.signed16(value >> shift) for shift in (48, 32, 16, 0))
        peak = bool(edge.is_peak(minus, centre, plus, threshold))
        ok = peak == (candidate == "1")
        if ok and peak:
            peaks += 1
            offset = int(edge.subpixel_offset(minus, centre, plus))
            ok = abs(offset) == int(magnitude) and (offset < 0) == (negative == "1") or offset == 0 == int(magnitude)
        if ok:
            passed += 1
        else:
            failed += 1
            if failed <= 5:
                print(f"check_offset: mismatch {minus} {centre} {plus} thr {threshold}: {candidate} {magnitude} {negative}")
    print(f"check_offset: {peaks} peaks divided")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
