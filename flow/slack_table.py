"""The flow's worst slack by mode and corner against sign-off's, as an RST table."""

import argparse
import json
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture")


def read_flow(file_name):
    slacks = {}
    with open(file_name) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            mode, corner, period, setup, _, hold, _ = line.split()
            slacks[mode, corner] = float(period), float(setup), float(hold)
    return slacks


def signoff_figure(figures, check, mode, corner):
    name = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
    if name not in figures:
        raise KeyError(name)
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode_timing", help="mode_timing.txt of the flow")
    parser.add_argument("signoff_report", help="report.json of a sign-off run")
    args = parser.parse_args()

    flow = read_flow(args.mode_timing)
    with open(args.signoff_report) as report:
        figures = json.load(report)["figures"]

    missing = []
    rows = []
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            if (mode, corner) not in flow:
                missing.append(f"flow {mode} {corner}")
                continue
            period, setup, hold = flow[mode, corner]
            try:
                signoff_setup = signoff_figure(figures, "setup", mode, corner)
                signoff_hold = signoff_figure(figures, "hold", mode, corner)
            except KeyError as error:
                missing.append(f"sign-off {error.args[0]}")
                continue
            setup_gap = setup - signoff_setup
            hold_gap = hold - signoff_hold
            rows.append([mode, corner, f"{setup:+.3f}", f"{signoff_setup:+.3f}", f"{setup_gap:+.3f}",
                         f"{hold:+.3f}", f"{signoff_hold:+.3f}", f"{hold_gap:+.3f}",
                         f"{100 * setup_gap / period:+.2f}", f"{100 * hold_gap / period:+.2f}"])
    if missing:
        sys.exit("slack_table: missing figures: " + ", ".join(missing))

    # Slacks in ns; the last two columns are the differences as a share of the clk_core period.
    header = ["mode", "corner", "flow setup", "sign-off setup", "difference", "flow hold", "sign-off hold",
              "difference", "setup % period", "hold % period"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
