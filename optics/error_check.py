import argparse
import math
import os
import subprocess
import sys

import numpy as np

import frames
import optics

LSB_DIRECTION = 2.0**-16
LSB_COORDINATE = 2.0**-6
RECIPROCAL_ERROR = 1.25  # LSB of rm: table rounding 0.5, chord 0.25, interpolation rounding 0.5


# FIXED-POINT RECIPROCAL

def reciprocal_error():
    """Largest |rm - 2^32 / m| over every m in [2^16, 2^17), computed as the model does."""
    k = np.arange(257, dtype=np.int64)
    divisor = 256 + k
    table = ((1 << 25) + divisor) // (2 * divisor)
    m = np.arange(1 << 16, 1 << 17, dtype=np.int64)
    index = (m >> 8) & 0xFF
    fraction = m & 0xFF
    high, low = table[index], table[index + 1]
    rm = high - (((high - low) * fraction + 128) >> 8)
    return float(np.abs(rm - 2.0**32 / m).max())


# BOUND

def interpolation_bound(function, step=2):
    """h^2 / 8 (max |f_xx| + max |f_yy|) for bilinear interpolation on the 32-pixel grid,
    with the second derivatives taken by differences on a step-pixel grid."""
    y, x = np.mgrid[0:optics.HEIGHT + 1:step, 0:optics.WIDTH + 1:step].astype(float)
    bounds = []
    for values in function(x, y):
        fxx = np.abs(values[:, 2:] - 2 * values[:, 1:-1] + values[:, :-2]).max() / step**2
        fyy = np.abs(values[2:, :] - 2 * values[1:-1, :] + values[:-2, :]).max() / step**2
        bounds.append(optics.GRID**2 / 8.0 * (fxx + fyy))
    return np.array(bounds)


def fixed_point_bound(direction, pose, focal):
    """Largest coordinate error from quantized nodes, rotation, reciprocal, projection and the
    two flooring interpolations, per component, in texels."""
    if pose is None:
        s = direction
        error_s = np.full(3, 0.5 * LSB_DIRECTION)
    else:
        s = direction @ pose.T
        error_s = (np.abs(pose).sum(axis=1) + 1.0) * 0.5 * LSB_DIRECTION
    z = s[:, 2]
    if (z - error_s[2] < 0.25).any():
        raise ValueError("a node is close to the invalid range")
    bounds = []
    for a in range(2):
        q = np.abs(s[:, a] / z)
        if q.max() >= 1.99:
            raise ValueError("a node ratio is close to saturation")
        error_q = ((error_s[a] + q * error_s[2]) / (z - error_s[2])
                   + 2.0 * RECIPROCAL_ERROR * q * LSB_DIRECTION + 0.5 * LSB_DIRECTION)
        bounds.append(focal * error_q.max() + 0.5 * LSB_COORDINATE
                      + 2 * 31 / 32 * LSB_COORDINATE)
    return np.array(bounds)


def mesh_interpolation(node_u, node_v, lines):
    """Float bilinear interpolation of node positions (25 x 33) for lines 0 to lines - 1."""
    y = np.arange(lines)
    m = y >> 5
    fy = ((y & 31) / 32.0)[:, None]
    x = np.arange(optics.WIDTH)
    n = x >> 5
    k = (x & 31) / 32.0
    result = []
    for nodes in (node_u, node_v):
        row = nodes[m] * (1 - fy) + nodes[m + 1] * fy
        result.append(row[:, n] * (1 - k) + row[:, n + 1] * k)
    return result


# IDEAL PICTURE

def bilinear(texels, u, v):
    padded = np.pad(texels.astype(float), 2)
    x = u - 0.5 + 2
    y = v - 0.5 + 2
    x = np.clip(x, 0, padded.shape[1] - 2.0001)
    y = np.clip(y, 0, padded.shape[0] - 2.0001)
    x0 = np.floor(x).astype(int)
    y0 = np.floor(y).astype(int)
    fx = x - x0
    fy = y - y0
    top = padded[y0, x0] * (1 - fx) + padded[y0, x0 + 1] * fx
    bottom = padded[y0 + 1, x0] * (1 - fx) + padded[y0 + 1, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def scene_planes(path):
    rgb, maxval = frames.read_pnm(path)
    if maxval != 255 or rgb.ndim != 3:
        raise ValueError(f"{path}: not an RGB888 scene")
    planes = []
    for color, bits in enumerate((5, 6, 5)):
        value = rgb[..., color].astype(np.int64) >> (8 - bits)
        planes.append((value << (8 - bits)) | (value >> (2 * bits - 8)))
    return planes


def lipschitz(texels):
    padded = np.pad(texels.astype(float), 1)
    return (float(np.abs(np.diff(padded, axis=1)).max()),
            float(np.abs(np.diff(padded, axis=0)).max()))


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Bound the picture model against the optics.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--frames", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--meshes", help="meshes given to the model instead of the case's")
    parser.add_argument("--perturb", metavar="EYE,COLOR,NODE,LSB",
                        help="give the model the case's meshes with one node's dx moved")
    parser.add_argument("--markdown", help="append the result table to this file")
    parser.add_argument("--ideal", action="store_true",
                        help="also write the ideal pictures, rounded, as ideal_left.ppm and "
                        "ideal_right.ppm in the build folder")
    arguments = parser.parse_args()
    name = os.path.basename(os.path.normpath(arguments.case))
    os.makedirs(arguments.build, exist_ok=True)

    # MODEL RUN
    coords_path = os.path.join(arguments.build, "coords.bin")
    command = [arguments.model, "--case", arguments.case, "--frames", arguments.frames,
               "--out", arguments.build, "--coords", coords_path]
    if arguments.perturb:
        eye, color, node, shift = (int(v) for v in arguments.perturb.split(","))
        meshes = optics.read_meshes(os.path.join(arguments.case, "meshes.txt"))
        meshes[eye, color, node, 0] += shift
        arguments.meshes = os.path.join(arguments.build, "meshes.txt")
        with open(arguments.meshes, "w") as file:
            file.writelines(f"{dx} {dy} {dz}\n" for dx, dy, dz in meshes.reshape(-1, 3))
    if arguments.meshes:
        command += ["--meshes", arguments.meshes]
    print(" ".join(command))
    subprocess.run(command, check=True)

    registers = optics.read_registers(os.path.join(arguments.case, "regs.txt"))
    lines = registers.get(0x0007, optics.HEIGHT)
    focal = registers.get(0x0110, 0x4000) / 64.0
    center = (optics.signed18(registers.get(0x0111, 512 * 64)) / 64.0,
              optics.signed18(registers.get(0x0112, 384 * 64)) / 64.0)
    layer_writes = {address: value for address, value in registers.items()
                    if 0x0100 <= address < 0x010C}
    if layer_writes.get(0x0100, 0x3) & 0x5 != 0x1 or any(
            layer_writes.get(0x0100 + layer, 0) & 1 for layer in (1, 2, 3)) or any(
            layer_writes.get(address, default) != default
            for address, default in ((0x0104, 256), (0x0108, 0x4020100))):
        raise SystemExit(f"{name}: the intensity check needs the scene alone, over, at full "
                         "alpha and tint")
    world = bool(layer_writes.get(0x0100, 0x3) & 2)

    poses = optics.read_poses(os.path.join(arguments.case, "poses.txt"))
    schedule = optics.read_schedule(os.path.join(arguments.case, "schedule.txt"))
    serials = sorted({schedule[line] for line in range(lines)})

    coords = np.fromfile(coords_path, np.int32)
    expected = 2 * lines * 3 * optics.WIDTH * 5
    if coords.size != expected:
        raise SystemExit(f"{coords_path}: {coords.size} values, expected {expected}")
    coords = coords.reshape(2, lines, 3, optics.WIDTH, 5)
    if (coords[..., 4] != 3).any():
        raise SystemExit(f"{name}: some pixel has an invalid coordinate pair")

    pictures = [frames.read_pnm(os.path.join(arguments.build, side + ".ppm"))[0]
                for side in ("left", "right")]
    planes = scene_planes(os.path.join(arguments.frames, "scene.ppm"))

    measured_rm = reciprocal_error()
    print(f"reciprocal: largest |rm - 2^32/m| = {measured_rm:.3f} LSB "
          f"(bound {RECIPROCAL_ERROR})")
    failures = []
    if measured_rm > RECIPROCAL_ERROR:
        failures.append("reciprocal error above its bound")

    ideal_pictures = np.zeros((2, lines, optics.WIDTH, 3))
    y, x = np.mgrid[0:lines, 0:optics.WIDTH].astype(float)
    node_x, node_y = optics.node_positions()
    used_nodes = node_y <= optics.GRID * (((lines - 1) >> 5) + 1)
    rows = []
    for eye in range(2):
        for color in range(3):
            direction = optics.directions(optics.STEEPEST, eye, color, x, y)
            node_direction = optics.directions(optics.STEEPEST, eye, color, node_x, node_y)
            node_direction = node_direction[used_nodes]

            def mapping(pose):
                return lambda gx, gy: optics.project(
                    optics.directions(optics.STEEPEST, eye, color, gx, gy), pose, focal,
                    center)

            # reference positions and float mesh interpolation, both pairs
            reference = {pair: np.zeros((2, lines, optics.WIDTH)) for pair in ("rotated", "fixed")}
            meshed = {pair: np.zeros((2, lines, optics.WIDTH)) for pair in ("rotated", "fixed")}
            all_nodes = optics.directions(optics.STEEPEST, eye, color, node_x, node_y)
            for serial in serials:
                selected = np.array([schedule[line] == serial for line in range(lines)])
                u, v = optics.project(direction[selected], poses[serial], focal, center)
                reference["rotated"][0][selected] = u
                reference["rotated"][1][selected] = v
                node_u, node_v = optics.project(all_nodes, poses[serial], focal, center)
                u, v = mesh_interpolation(node_u.reshape(optics.MESH_ROWS, -1),
                                          node_v.reshape(optics.MESH_ROWS, -1), lines)
                meshed["rotated"][0][selected] = u[selected]
                meshed["rotated"][1][selected] = v[selected]
            u, v = optics.project(direction, None, focal, center)
            reference["fixed"][0], reference["fixed"][1] = u, v
            node_u, node_v = optics.project(all_nodes, None, focal, center)
            meshed["fixed"][0], meshed["fixed"][1] = mesh_interpolation(
                node_u.reshape(optics.MESH_ROWS, -1), node_v.reshape(optics.MESH_ROWS, -1), lines)

            # bounds, both pairs
            grid = {
                "rotated": np.max([interpolation_bound(mapping(poses[s])) for s in serials], 0),
                "fixed": interpolation_bound(mapping(None)),
            }
            rounding = {
                "rotated": np.max([fixed_point_bound(node_direction, poses[s], focal)
                                   for s in serials], 0),
                "fixed": fixed_point_bound(node_direction, None, focal),
            }
            bound = {pair: grid[pair] + rounding[pair] for pair in grid}
            for pair, columns in (("rotated", (0, 1)), ("fixed", (2, 3))):
                model_u = coords[eye, :, color, :, columns[0]] / 64.0
                model_v = coords[eye, :, color, :, columns[1]] / 64.0
                rows.append((eye, color, pair,
                             np.abs(model_u - reference[pair][0]).max(), bound[pair][0],
                             np.abs(model_v - reference[pair][1]).max(), bound[pair][1],
                             np.abs(model_u - meshed[pair][0]).max(), rounding[pair][0],
                             np.abs(model_v - meshed[pair][1]).max(), rounding[pair][1]))

            # alert pair, in alert texels
            ua = np.floor(coords[eye, :, color, :, 2] / 4.0) / 64.0
            va = np.floor(coords[eye, :, color, :, 3] / 4.0) / 64.0
            alert_bound = bound["fixed"] / 4.0 + 0.75 * LSB_COORDINATE
            alert_rounding = rounding["fixed"] / 4.0 + 0.75 * LSB_COORDINATE
            rows.append((eye, color, "alert", np.abs(ua - reference["fixed"][0] / 4).max(),
                         alert_bound[0], np.abs(va - reference["fixed"][1] / 4).max(),
                         alert_bound[1], np.abs(ua - meshed["fixed"][0] / 4).max(),
                         alert_rounding[0], np.abs(va - meshed["fixed"][1] / 4).max(),
                         alert_rounding[1]))

            # intensity of the scene alone
            pair = "rotated" if world else "fixed"
            ideal = bilinear(planes[color], reference[pair][0], reference[pair][1])
            ideal_pictures[eye, ..., color] = ideal
            error = np.abs(pictures[eye][..., color].astype(float) - ideal)
            slope_x, slope_y = lipschitz(planes[color])
            limit = slope_x * bound[pair][0] + slope_y * bound[pair][1] + 0.5
            rows.append((eye, color, "intensity", error.max(), limit, error.mean(), slope_x,
                         slope_y))

    if arguments.ideal:
        for eye, side in enumerate(("left", "right")):
            frames.write_pnm(os.path.join(arguments.build, f"ideal_{side}.ppm"),
                             np.clip(np.round(ideal_pictures[eye]), 0, 255).astype(np.uint8),
                             255)

    # REPORT
    table = [f"### Case {name}, {lines} lines, poses {serials[0]} to {serials[-1]}", "",
             "Position errors in texels (alert pair in alert texels). Total is against the "
             "true per-pixel projection, rounding against the float interpolation of the "
             "true nodes.", "",
             "| eye | color | pair | total u | bound | total v | bound | rounding u | bound "
             "| rounding v | bound | result |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    intensity = ["", "| eye | color | max error (levels) | bound | mean error | slope x, y "
                 "(levels a texel) | result |", "|---|---|---|---|---|---|---|"]
    color_names = ("red", "green", "blue")
    for row in rows:
        if row[2] == "intensity":
            eye, color, _, worst, limit, mean, slope_x, slope_y = row
            ok = worst <= limit
            intensity.append(f"| {eye} | {color_names[color]} | {worst:.3f} | {limit:.3f} | "
                             f"{mean:.3f} | {slope_x:.0f}, {slope_y:.0f} | "
                             f"{'pass' if ok else 'FAIL'} |")
            if not ok:
                failures.append(f"eye {eye} {color_names[color]} intensity {worst:.3f} "
                                f"exceeds {limit:.3f}")
            continue
        eye, color, pair = row[:3]
        figures = row[3:]
        ok = all(figures[i] <= figures[i + 1] for i in range(0, 8, 2))
        table.append(f"| {eye} | {color_names[color]} | {pair} | "
                     + " | ".join(f"{value:.4f}" for value in figures)
                     + f" | {'pass' if ok else 'FAIL'} |")
        if not ok:
            failures.append(f"eye {eye} {color_names[color]} {pair} position "
                            f"(total {figures[0]:.4f}, {figures[2]:.4f}; rounding "
                            f"{figures[4]:.4f}, {figures[6]:.4f}) exceeds its bound")
    text = "\n".join(table + intensity) + "\n"
    print(text)
    if arguments.markdown:
        with open(arguments.markdown, "a") as file:
            file.write(text + "\n")
    for failure in failures:
        print("FAIL " + failure)
    checks = len(rows) + 1
    print(f"optics error {name}: {checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
