#!/usr/bin/env python3
"""Compare the lanes' symbol sums from the search testbench with the model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import srch_model as model


def read_report(path):
    searches = []
    samples = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "search":
            code, symbol, t0 = (int(value) for value in fields[1:4])
            searches.append({"code": code, "symbol": symbol, "t0": t0, "sums": []})
        elif fields[0] == "sum":
            if not searches:
                raise SystemExit(f"{path}: sum before the first search")
            searches[-1]["sums"].append(tuple(int(value) for value in fields[1:6]))
        elif fields[0] == "sample":
            samples[int(fields[1])] = int(fields[2], 16)
    return searches, samples


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: srch_search_check.py REPORT")
    searches, samples = read_report(sys.argv[1])
    if not searches or not samples:
        raise SystemExit(f"{sys.argv[1]}: no searches or no samples")
    words = [samples[index] for index in range(len(samples))]
    sample_values = model.sample_array(words)

    checked = 0
    failed = 0
    for number, search in enumerate(searches):
        expected = {}
        for segment in range(model.SEGMENTS):
            expected[segment] = model.segment_sums(sample_values, search["t0"], search["symbol"],
                                                   search["code"], segment)
        for segment, hypothesis, antenna, real, imag in search["sums"]:
            want = tuple(int(value) for value in expected[segment][hypothesis, antenna])
            checked += 1
            if (real, imag) != want:
                failed += 1
                if failed <= 10:
                    print(f"search {number} segment {segment} hypothesis {hypothesis} antenna {antenna}: "
                          f"{real} {imag}, model {want[0]} {want[1]}")
        print(f"search_check: search {number} n={search['code']} K={search['symbol']} t0={search['t0']}: "
              f"{len(search['sums'])} sums")
    print(f"search_check: {checked - failed} passed, {failed} failed")
    if checked == 0 or failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
