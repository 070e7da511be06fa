import re
import sys

SECTIONS = [
    "configuration",
    "live set",
    "band",
    "overfetch",
    "miss traffic",
    "memory",
    "store ports",
    "writers",
    "splits",
    "queue",
    "lines",
    "result",
]


def problems(path):
    try:
        with open(path) as f:
            text = f.read()
    except OSError as e:
        return [f"cannot read: {e.strerror}"]

    found = re.findall(r"^== (.+) ==$", text, re.M)
    out = [f"section '{s}' missing" for s in SECTIONS if s not in found]

    result = text.split("== result ==", 1)[1] if "== result ==" in text else ""
    for name in ("underruns", "overflows", "rows-over"):
        m = re.search(rf"^{name} (\d+)$", result, re.M)
        if not m:
            out.append(f"no '{name}' line in the result")
        elif int(m.group(1)) != 0:
            out.append(f"{name} {m.group(1)}")
    return out


def main(argv):
    if len(argv) < 3 or len(argv) % 2 == 0:
        print("usage: check_report.py pass|fail REPORT [pass|fail REPORT ...]", file=sys.stderr)
        return 2

    passed = failed = 0
    for expect, path in zip(argv[1::2], argv[2::2]):
        if expect not in ("pass", "fail"):
            print(f"check_report.py: expectation must be pass or fail, not {expect}", file=sys.stderr)
            return 2
        found = problems(path)
        ok = not found if expect == "pass" else bool(found)
        verdict = "ok" if ok else "MISMATCH"
        detail = "; ".join(found) if found else "clean"
        print(f"{verdict:8s} expect {expect}  {path}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"perf-reports: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
