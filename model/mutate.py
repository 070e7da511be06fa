import argparse
import concurrent.futures
import csv
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Build broken copies of the picture model and "
                                 "check that the unit tests reject every one.")
parser.add_argument("--build", required=True)
parser.add_argument("--cxx", default="g++")
parser.add_argument("--flags", default="-std=c++17 -O2")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

model = pathlib.Path(__file__).resolve().parent
source = (model / "picture.cpp").read_text()
build = pathlib.Path(arguments.build)
with open(model / "mutants.tsv", newline="") as table:
    mutants = list(csv.DictReader(table, delimiter="\t"))
if not mutants:
    sys.exit("mutants.tsv: no rows")


def run(mutant):
    name = f"mutant {mutant['id']} ({mutant['step']})"
    if source.count(mutant["original"]) != 1:
        return name, "line not found exactly once in picture.cpp"
    folder = build / mutant["id"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "picture.cpp").write_text(source.replace(mutant["original"], mutant["replacement"]))
    shutil.copy(model / "picture.h", folder / "picture.h")
    binary = folder / "test_picture"
    compile_result = subprocess.run(
        [arguments.cxx, *arguments.flags.split(), f"-I{folder}", "-o", str(binary),
         str(model / "test_picture.cpp"), str(folder / "picture.cpp")],
        capture_output=True, text=True)
    if compile_result.returncode != 0:
        return name, "does not build:\n" + compile_result.stderr
    (folder / "scratch").mkdir()
    test = subprocess.run([str(binary), str(folder / "scratch")], capture_output=True, text=True,
                          timeout=300)
    (folder / "test.log").write_text(test.stdout + test.stderr)
    failures = [line for line in test.stdout.splitlines() if line.startswith("FAIL")]
    if test.returncode == 0:
        if mutant["equivalent"]:
            return name, None
        return name, "survived: the unit tests passed"
    return name, None if failures else "test crashed without a failing check"


with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(run, mutants))

caught = 0
for mutant, (name, problem) in zip(mutants, results):
    if problem:
        print(f"{name}: {problem}")
        continue
    caught += 1
    log = (build / mutant["id"] / "test.log").read_text().splitlines()
    if log[0].startswith("FAIL"):
        print(f"{name}: caught, {log[0]}")
    else:
        print(f"{name}: equivalent ({mutant['equivalent']}), survived as expected")
print(f"model mutants: {caught} passed, {len(results) - caught} failed")
sys.exit(0 if caught == len(results) else 1)
