#!/usr/bin/env python3
"""Stall probe of a top-level run, summed over the lines shown black and over those finished."""
import argparse
import collections
import sys


def read_probe(path):
    records = collections.defaultdict(list)
    with open(path) as f:
        header = None
        for text in f:
            if text.startswith("#"):
                header = text[1:].split()
                continue
            values = text.split()
            row = dict(zip(header, values))
            for key in row:
                row[key] = float(row[key]) if key in ("start_us", "done_us") else int(row[key])
            records[(row["eye"], row["line"])].append(row)
    return records


def read_lines(path):
    lines = []
    with open(path) as f:
        for text in f:
            words = text.split()
            # eye line start matched, three layer frames (a ring buffer's has spaces), then six fixed fields
            if len(words) < 13:
                sys.exit(f"probe_summary: {path} has no black flag (a harness older than the probe)")
            lines.append({"eye": int(words[0]), "line": int(words[1]), "start_us": float(words[2]),
                          "matched": int(words[3]), "black": int(words[-1])})
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("probe")
    parser.add_argument("lines")
    args = parser.parse_args()

    probe = read_probe(args.probe)
    lines = read_lines(args.lines)
    fields = ["clocks", "generating", "taken", "refused", "engine", "unresolved", "held", "queue_full", "other",
              "head_waits", "head_scene", "head_sensor", "head_symbol", "ring_full", "port_taken", "starved",
              "alert_wait", "queued_max", "misses_scene", "misses_sensor", "misses_symbol",
              "request_waits_scene", "request_waits_sensor", "request_waits_symbol",
              "fills_scene", "fills_sensor", "fills_symbol"]
    groups = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    late = collections.Counter()
    unmatched = 0
    black_by_line = collections.defaultdict(list)
    for shown in lines:
        candidates = [r for r in probe.get((shown["eye"], shown["line"]), []) if r["start_us"] < shown["start_us"]]
        if not candidates:
            unmatched += 1
            continue
        record = max(candidates, key=lambda r: r["start_us"])
        kind = "black" if shown["black"] and not shown["matched"] else "shown"
        key = (shown["eye"], kind)
        counts[key] += 1
        for field in fields:
            groups[key][field] += record[field]
        if record["done_us"] == 0 or record["done_us"] > shown["start_us"]:
            late[key] += 1
        if kind == "black":
            black_by_line[shown["eye"]].append(shown["line"])

    print(f"{len(lines)} lines, {unmatched} without a probe record")
    keys = sorted(counts)
    print("mean per line       " + "".join(f"{f'eye {e} {k}':>14}" for e, k in keys))
    print("lines               " + "".join(f"{counts[k]:>14}" for k in keys))
    print("done after shown    " + "".join(f"{late[k]:>14}" for k in keys))
    for field in fields:
        print(f"{field:<20}" + "".join(f"{groups[k][field] / counts[k]:>14.1f}" for k in keys))
    for eye, numbers in sorted(black_by_line.items()):
        numbers = sorted(set(numbers))
        spans, first = [], numbers[0]
        for a, b in zip(numbers, numbers[1:] + [None]):
            if b != a + 1:
                spans.append(f"{first}" if first == a else f"{first}-{a}")
                first = b
        print(f"eye {eye} black lines: " + ", ".join(spans))


if __name__ == "__main__":
    main()
