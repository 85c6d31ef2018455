#!/usr/bin/env python3
"""Longest polled fan of the widest fans over a range of SPP values.

tests/cases/wedge_sweep.py [SPP ...] (default 0x480 to 0x7F0 in steps of 0x10)

For each SPP it writes a program like the wide part of run workload (fans of
255, 250, 245 and 240 counts across each diagonal, full spokes back to back),
runs the chip bench built by tb/run.sh (TB_OUT, default build/tb/chip) on it,
prints the longest fan that the bench measured, and removes the program. The
figure is the bench's polled one (design specification, section Wedge time).
A run without a BENCH PASS line or without a measured fan is an error.
"""

import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import gen_cases as g  # noqa: E402

m = g.m


def program(name, spp):
    sc = g.Scenario(name, seed=11)
    sc.start(spp=spp)
    sc.load_table()
    sc.write(m.MAX_STEP, 0x00FF)
    sc.write(m.IRQ_ENABLE, m.IRQ_DROP)
    azimuths = []
    for centre in (1024, 3072, 5120, 7168):
        for width in (255, 250, 245, 240):
            base = centre - width // 2
            azimuths += [base, base + width]
    for a in azimuths:
        sc.spoke(a, beats=2048, preload=False)
    sc.emit(g.OP_MEASURE, len(azimuths), "measure each fan, no limit")
    sc.wait_idle()
    sc.read(m.DROP_COUNT, 0)
    sc.finish()


def main():
    values = [int(x, 0) for x in sys.argv[1:]] or list(range(0x480, 0x800, 0x10))
    bench = os.path.join(ROOT, os.environ.get("TB_OUT", "build/tb/chip"), "psc_chip_tb")
    status = 0
    worst = (0, None)
    for spp in values:
        name = f"wedge_sweep_{spp:03x}"
        program(name, spp)
        try:
            out = subprocess.run([bench, f"+test={name}", "+period_ns=11.111"], cwd=ROOT,
                                 capture_output=True, text=True, timeout=600).stdout
        finally:
            for path in glob.glob(os.path.join(HERE, f"{name}*.hex")):
                os.remove(path)
        cycles = [int(x) for x in re.findall(r"fan done within (\d+) core cycles", out)]
        verdict = [line for line in out.splitlines() if line.startswith("BENCH")]
        if not cycles or verdict[-1:] != ["BENCH PASS"]:
            print(f"SPP 0x{spp:03X}: ERROR {verdict[-1:] or 'no verdict'}, {len(cycles)} fans measured")
            status = 1
            continue
        print(f"SPP 0x{spp:03X}: longest wide fan {max(cycles[1::2])}, longest one-count fan {max(cycles[0::2])}")
        worst = max(worst, (max(cycles), spp))
    if worst[1] is None:
        print("no SPP measured")
        return 1
    print(f"longest fan {worst[0]} core cycles, at SPP 0x{worst[1]:03X}")
    return status


if __name__ == "__main__":
    sys.exit(main())
