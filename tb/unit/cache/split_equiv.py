#!/usr/bin/env python3
"""Prove two versions of the cache's tiles_of equal with a yosys SAT miter over all inputs and four tile shapes."""
import re
import subprocess
import sys

old_src, new_src, out = sys.argv[1], sys.argv[2], sys.argv[3]


def function_of(path):
    text = open(path).read()
    found = re.search(r"  function automatic logic \[3:0\]\[\$bits\(tile_t\)-1:0\] tiles_of.*?endfunction", text, re.S)
    if not found:
        sys.exit(f"FAIL: tiles_of not found in {path}")
    return found.group(0)


def module(name, body, shape):
    tile_w, tile_h, slots, ways, set_mult = shape
    return f"""
module {name} (input logic [11:0] x, input logic [11:0] y, input logic en, input logic [9:0] lines,
               output logic [3:0][{{1 + 8 + 8 + $clog2({slots} / (4 * {ways})) + 1}}-1:0] t);
  localparam int TILE_W = {tile_w}, TILE_H = {tile_h}, SET_MULT = {set_mult}, SRC_W = 1024, SIDE_W = 1;
  localparam int WB = $clog2(TILE_W), HB = $clog2(TILE_H), SET_W = $clog2({slots} / (4 * {ways}));
  localparam int COLS = SRC_W / TILE_W;
  typedef struct packed {{ logic used; logic [7:0] i; logic [7:0] j; logic [SET_W-1:0] set; logic part; }} tile_t;
  typedef struct packed {{ logic [11:0] x; logic [11:0] y; logic en; logic [SIDE_W-1:0] side; }} window_t;
{body}
  assign t = tiles_of('{{x: x, y: y, en: en, side: 1'b0}}, lines);
endmodule
"""


failed = False
for shape in [(4, 4, 2048, 4, 0), (8, 4, 1024, 4, 2), (8, 8, 512, 4, 0), (4, 8, 1024, 2, 4)]:
    src = f"{out}/split_{'_'.join(map(str, shape))}.sv"
    with open(src, "w") as f:
        f.write(module("split_old", function_of(old_src), shape))
        f.write(module("split_new", function_of(new_src), shape))
    script = (f"read_slang {src} --top split_old --top split_new; proc; opt_clean; "
              "miter -equiv -make_assert -flatten split_old split_new miter; hierarchy -top miter; "
              "sat -verify -prove-asserts -show-ports miter")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=1200)
    verdict = "equal" if run.returncode == 0 else "FAIL"
    failed |= run.returncode != 0
    print(f"{verdict} tiles_of for TILE_W, TILE_H, SLOTS, WAYS, SET_MULT = {shape}")
    if run.returncode != 0:
        print("\n".join((run.stdout + run.stderr).splitlines()[-40:]))
sys.exit(1 if failed else 0)
