import dataclasses
import math

import numpy as np

WIDTH = 1024
HEIGHT = 768
MESH_COLUMNS = 33
MESH_ROWS = 25
GRID = 32
ONE = 65536  # Q2.16

# PROJECTION REGISTERS
PROJ_F = 800 * 64  # Q10.6 texels
PROJ_CX = 512 * 64  # Q11.6
PROJ_CY = 384 * 64


@dataclasses.dataclass(frozen=True)
class Eyepiece:
    center_x: float  # optical axis on the panel, pixels
    center_y: float
    pitch: float  # boresight, degrees
    roll: float


@dataclasses.dataclass(frozen=True)
class Optics:
    magnification: float = 0.85  # texels a pixel at the optical axis, level view
    radial: float = 0.2025  # k1 of tan = g r (1 + k1 (r / 640)^2)
    lateral: tuple = (0.00296, 0.0, -0.00296)  # magnification offset per color
    eyes: tuple = (
        Eyepiece(517.5, 400.0, 0.09, 0.15),
        Eyepiece(505.5, 400.0, -0.09, -0.15),
    )

    def tangent_scale(self):
        return self.magnification / (PROJ_F / 64.0)


STEEPEST = Optics()


def rotation_x(degrees):
    c, s = math.cos(math.radians(degrees)), math.sin(math.radians(degrees))
    return np.array([[1, 0, 0], [0, c, -s], [0, s, c]])


def rotation_z(degrees):
    c, s = math.cos(math.radians(degrees)), math.sin(math.radians(degrees))
    return np.array([[c, -s, 0], [s, c, 0], [0, 0, 1]])


def rotation_axis(axis, degrees):
    axis = np.asarray(axis, float) / np.linalg.norm(axis)
    k = np.array([[0, -axis[2], axis[1]], [axis[2], 0, -axis[0]], [-axis[1], axis[0], 0]])
    angle = math.radians(degrees)
    return np.eye(3) + math.sin(angle) * k + (1 - math.cos(angle)) * (k @ k)


def directions(optics, eye, color, x, y):
    """Head-frame unit direction in which display point (x, y) of an eye and color is seen."""
    piece = optics.eyes[eye]
    px = np.asarray(x, float) - piece.center_x
    py = np.asarray(y, float) - piece.center_y
    r2 = (px * px + py * py) / 640.0**2
    scale = optics.tangent_scale() * (1 + optics.radial * r2) * (1 + optics.lateral[color])
    tangent = np.stack([px * scale, py * scale, np.ones_like(px)], axis=-1)
    tangent /= np.linalg.norm(tangent, axis=-1, keepdims=True)
    boresight = rotation_z(piece.roll) @ rotation_x(piece.pitch)
    return tangent @ boresight.T


def project(direction, pose=None, focal=PROJ_F / 64.0, center=(PROJ_CX / 64.0, PROJ_CY / 64.0)):
    """Source position in texels of head-frame directions under a pose (3 x 3, float)."""
    s = direction if pose is None else direction @ np.asarray(pose, float).T
    return center[0] + focal * s[..., 0] / s[..., 2], center[1] + focal * s[..., 1] / s[..., 2]


# MESHES

def node_positions():
    m, n = np.mgrid[0:MESH_ROWS, 0:MESH_COLUMNS]
    return (GRID * n).astype(float).ravel(), (GRID * m).astype(float).ravel()


def mesh_nodes(optics, eye, color):
    x, y = node_positions()
    return np.round(directions(optics, eye, color, x, y) * ONE).astype(np.int64)


def mesh_text(optics, edit=None):
    """Mesh file text; edit, when given, takes and returns each eye and color's nodes."""
    lines = []
    for eye in range(2):
        for color in range(3):
            nodes = mesh_nodes(optics, eye, color)
            if edit is not None:
                nodes = edit(nodes)
            for dx, dy, dz in nodes:
                lines.append(f"{dx} {dy} {dz}")
    return "\n".join(lines) + "\n"


def read_meshes(path):
    values = np.loadtxt(path, dtype=np.int64, ndmin=2)
    if values.shape != (6 * MESH_ROWS * MESH_COLUMNS, 3):
        raise ValueError(f"{path}: expected 4950 lines of three integers")
    return values.reshape(2, 3, MESH_ROWS * MESH_COLUMNS, 3)


# POSES

def quantize_pose(matrix):
    return np.round(np.asarray(matrix) * ONE).astype(np.int64).ravel()


def turn_poses(count=100, rate=300.0, tilt=30.0, middle=50):
    """Poses at 1 kHz for a turn at rate degrees a second about an axis tilted from the
    yaw axis toward the roll axis, passing through the level pose at serial middle."""
    axis = (0.0, math.cos(math.radians(tilt)), math.sin(math.radians(tilt)))
    return [(serial, quantize_pose(rotation_axis(axis, rate * (serial - middle) / 1000.0)))
            for serial in range(count)]


def pose_text(poses):
    return "".join(f"{serial} " + " ".join(str(v) for v in r) + "\n" for serial, r in poses)


def read_poses(path):
    poses = {}
    for line in open(path):
        if line.strip():
            values = [int(v) for v in line.split()]
            if len(values) != 10:
                raise ValueError(f"{path}: pose line needs 10 integers")
            poses[values[0]] = np.array(values[1:], float).reshape(3, 3) / ONE
    return poses


# SCHEDULE AND REGISTERS

LINE_TIME = 1344 / 65e6  # seconds


def schedule_text(lines, first_serial=0, start=0.0):
    """Lines with the pose committed at 1 kHz that is current when each line starts, from time
    start (ms) after the commit of first_serial."""
    rows = []
    for line in range(lines):
        serial = first_serial + int(math.floor(start + line * LINE_TIME * 1000.0))
        rows.append(f"{line} {serial} 0 0")
    return "\n".join(rows) + "\n"


def read_schedule(path):
    serials = {}
    for line in open(path):
        if line.strip():
            values = [int(v) for v in line.split()]
            if len(values) != 4:
                raise ValueError(f"{path}: schedule line needs 4 integers")
            serials[values[0]] = values[1]
    return serials


def registers_text(lines=HEIGHT, layers=None):
    writes = [(0x0007, lines), (0x0110, PROJ_F), (0x0111, PROJ_CX), (0x0112, PROJ_CY)]
    writes += layers or [(0x0100, 0x3)]
    return "".join(f"{address:04x} {value:x}\n" for address, value in writes)


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.strip():
            address, value = (int(v, 16) for v in line.split())
            registers[address] = value
    return registers


def signed18(value):
    value &= 0x3FFFF
    return value - (1 << 18) if value & 0x20000 else value


# FIGURES OF A MESH SET

def figures(optics, pose=None, step=4):
    """Steepness figures of the optics in the level view, on a grid of step pixels."""
    y, x = np.mgrid[0:HEIGHT + 1:step, 0:WIDTH + 1:step].astype(float)
    area = 0.0
    separation_top = 0.0
    separation = 0.0
    positions = {}
    for eye in range(2):
        for color in range(3):
            u, v = project(directions(optics, eye, color, x, y), pose)
            positions[eye, color] = (u, v)
            ux, uy = np.gradient(u, step, axis=1), np.gradient(u, step, axis=0)
            vx, vy = np.gradient(v, step, axis=1), np.gradient(v, step, axis=0)
            area = max(area, float(np.abs(ux * vy - uy * vx).max()))
        red, blue = positions[eye, 0], positions[eye, 2]
        gap = np.hypot(red[0] - blue[0], red[1] - blue[1])
        separation = max(separation, float(gap.max()))
        separation_top = max(separation_top, float(gap[0].max()))
    rows = max(float(np.abs(positions[0, c][1] - positions[1, c][1]).max()) for c in range(3))
    u_all = np.concatenate([positions[k][0].ravel() for k in positions])
    v_all = np.concatenate([positions[k][1].ravel() for k in positions])
    return {
        "largest texel area per pixel": area,
        "largest linear minification": math.sqrt(area),
        "red-blue separation, top edge (texels)": separation_top,
        "red-blue separation, anywhere (texels)": separation,
        "rows between the eyes (texels)": rows,
        "footprint u (texels)": (float(u_all.min()), float(u_all.max())),
        "footprint v (texels)": (float(v_all.min()), float(v_all.max())),
    }
