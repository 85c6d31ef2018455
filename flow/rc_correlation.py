#!/usr/bin/env python3
"""Net capacitance of the global route's estimate against the extraction."""
import re
import statistics
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read_spef(path):
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1])
                caps[name.replace("\\", "")] = float(fields[2])
            elif re.match(r"^\*\d+ ", line):
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
    if scale is None or not caps:
        raise SystemExit(f"{path}: no capacitance unit or no nets")
    # pF
    return {name: cap * scale for name, cap in caps.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: rc_correlation.py ESTIMATE.spef EXTRACTED.spef")
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    common = [name for name in estimate if name in extracted and estimate[name] > 0]
    if len(common) < 0.9 * len(extracted):
        raise SystemExit(f"only {len(common)} of {len(extracted)} extracted nets found in the estimate")

    # nets over 20 fF carry the slew and capacitance misses
    large = [name for name in common if extracted[name] > 0.02]
    ratios = sorted(extracted[name] / estimate[name] for name in large)
    total = sum(extracted[name] for name in large) / sum(estimate[name] for name in large)
    print(f"nets compared: {len(common)} ({len(large)} over 20 fF extracted)")
    print(f"extracted / estimated, nets over 20 fF: total {total:.3f}, "
          f"median {statistics.median(ratios):.3f}, "
          f"10% {ratios[len(ratios) // 10]:.3f}, 90% {ratios[len(ratios) * 9 // 10]:.3f}")
    print("largest excess (extracted - estimated), pF:")
    worst = sorted(large, key=lambda name: extracted[name] - estimate[name], reverse=True)[:15]
    for name in worst:
        print(f"  {extracted[name]:.4f} {estimate[name]:.4f} {name}")


if __name__ == "__main__":
    main()
