#!/usr/bin/env python3
"""Top-level test cases for the eac_top testbench, written to tests/cases/top/."""

import argparse
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_files import write_hex
from eac_frame import build_tile, check_reads, cover_header
from eac_model import face_to_direction
from eac_top_model import Descriptor, Memory, footprints_of, run_list, seam_rate_milli, tile_record

GENERATOR = "gen_top_cases.py"
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "top")

ORIENTATIONS = [(swap, negx, negy) for swap in (False, True) for negx in (False, True) for negy in (False, True)]

# Direction scale before the >> 7 of the stepper
SCALE = 1 << 22


def texel_angle(L):
    return math.pi / (2 << L)


class View:
    """Ray basis over global pixel coordinates, given in face A's (m, sc, tc) frame."""

    def __init__(self, face, origin, right, down):
        self.face = face
        self.origin = origin
        self.right = right
        self.down = down

    def world(self, vector):
        return tuple(round(v) for v in face_to_direction(self.face, *vector))

    def block(self, bx, by, width, height, fsize):
        origin = tuple(o + 32 * bx * r + 32 * by * d for o, r, d in zip(self.origin, self.right, self.down))
        return Descriptor(0, width, height, fsize, d0=self.world(origin),
                          du=self.world(self.right), dv=self.world(self.down))


def edge_view(face, side, L, edge, along=0.0, across_rate=0.5, along_rate=0.5, diagonal=False):
    """A view whose pixels cross one edge of face A.

    The crossed axis depends only on x (u sides), only on y (v sides) or
    only on x + y (diagonal), so every row or diagonal meets the edge at the
    same place. Pixel edge and edge + 1 straddle it at a quarter texel on
    either side; a diagonal view puts pixels with x + y = edge on it.
    across_rate and along_rate are texels per pixel.
    """
    sign = 1 if side & 1 else -1
    step = SCALE * texel_angle(L) * across_rate
    along_step = SCALE * texel_angle(L) * along_rate
    offset = edge if diagonal else edge + 0.5
    m0 = SCALE + step * offset
    crossed0 = sign * (SCALE - step * offset)
    other0 = along * SCALE
    if side < 2:
        def local(m, crossed, other):
            return (m, crossed, other)
    else:
        def local(m, crossed, other):
            return (m, other, crossed)
    if diagonal:
        right = local(-step, sign * step, along_step)
        down = local(-step, sign * step, -along_step)
    elif side < 2:
        right = local(-step, sign * step, 0)
        down = local(0, 0, along_step)
    else:
        right = local(0, 0, along_step)
        down = local(-step, sign * step, 0)
    return View(face, local(m0, crossed0, other0), right, down)


def turned_view(face, side, L, along, angle, rate, width, height):
    """A view centred on an edge point of face A, turned by angle against the edge."""
    sign = 1 if side & 1 else -1
    step = SCALE * texel_angle(L) * rate
    across = (-step, sign * step, 0)
    along_axis = (0, 0, step)
    if side >= 2:
        across = (across[0], 0, across[1])
        along_axis = (0, step, 0)
    right = tuple(math.cos(angle) * a + math.sin(angle) * b for a, b in zip(across, along_axis))
    down = tuple(-math.sin(angle) * a + math.cos(angle) * b for a, b in zip(across, along_axis))
    centre = (SCALE, sign * SCALE, along * SCALE) if side < 2 else (SCALE, along * SCALE, sign * SCALE)
    origin = tuple(c - width / 2 * r - height / 2 * d for c, r, d in zip(centre, right, down))
    return View(face, origin, right, down)


class TopCase:
    def __init__(self, name, desc_base, tile_base):
        self.name = name
        self.desc_base = desc_base
        self.next_tile = tile_base
        self.descriptors = []
        self.tiles = {}
        self.memory = Memory()

    def add(self, descriptor, orientations=None, rng=None, fit=False, tile=None):
        """Append a descriptor, with a tile that covers its footprints if it is valid."""
        if tile is not None:
            descriptor.tile = tile
        elif descriptor.valid():
            descriptor.tile = self.next_tile
            self.next_tile += 0x3000
        if descriptor.valid():
            fps = footprints_of(descriptor)
            header = self.cover(fps, descriptor.fsize, orientations or [ORIENTATIONS[0]] * 3, rng, fit)
            descriptor.windows = header.windows
            tile_words, owners = build_tile(header)
            check_reads(header, owners, fps)
            self.tiles[descriptor.tile] = tile_words
            self.memory.write(descriptor.tile, tile_record(tile_words))
        self.descriptors.append(descriptor)
        return descriptor

    @staticmethod
    def cover(fps, fsize, orientations, rng, fit):
        """Try the given window orientations first, then every other combination."""
        candidates = itertools.chain([orientations], itertools.product(ORIENTATIONS, repeat=3))
        for candidate in candidates:
            try:
                return cover_header(fps, fsize, list(candidate), rng, fit=fit)
            except ValueError:
                continue
        raise ValueError("no window orientation fits the tile")

    def write(self, root):
        for number, descriptor in enumerate(self.descriptors):
            self.memory.write(self.desc_base + 64 * number, descriptor.beats())
        result = run_list(self.descriptors, self.tiles)

        memory_lines = []
        previous = None
        for index in sorted(self.memory.words):
            if index != previous:
                memory_lines.append(f"@{index:04x}")
            memory_lines.append(f"{self.memory.words[index]:064x}")
            previous = index + 1

        seams = [sum(block.seams[part] for block in result.blocks) for part in range(4)]
        full_blocks = sum(1 for block in result.blocks
                          if block.descriptor.width == 32 and block.descriptor.height == 32)
        config = [self.desc_base, len(self.descriptors), len(result.beats), result.rejected,
                  2 if result.rejected else 0] + seams + [seam_rate_milli(result), full_blocks]

        folder = os.path.join(root, self.name)
        write_hex(os.path.join(folder, "memory.hex"), memory_lines, 64, GENERATOR)
        write_hex(os.path.join(folder, "config.hex"), config, 8, GENERATOR)
        write_hex(os.path.join(folder, "beats.hex"), result.beats, 33, GENERATOR)
        return result, config


def orientation_set(index):
    return [ORIENTATIONS[(index + n) % 8] for n in range(3)]


# Cases

def workload():
    """Eight 32x32 blocks, each with a cube edge that puts 16 crossings in every partition."""
    case = TopCase("workload", 0x000C0, 0x40000)
    edges = [(0, 1, 11, 5), (2, 2, 10, 20), (4, 0, 9, 30), (5, 3, 11, 0),
             (1, 0, 10, 15), (3, 2, 9, 30), (0, 3, 10, 13), (2, 1, 11, 0)]
    for number, (face, side, L, edge) in enumerate(edges):
        view = edge_view(face, side, L, edge, along=0.3 * (number % 3 - 1))
        case.add(view.block(0, 0, 32, 32, L - 9), orientation_set(number))
    return case


def seams():
    """Vertical, horizontal and diagonal cube edges across pairs of blocks."""
    case = TopCase("seams", 0x1F0000, 0x80000)
    vertical = edge_view(0, 0, 10, 17, along=-0.2)
    case.add(vertical.block(0, 0, 32, 32, 1), orientation_set(0))
    case.add(vertical.block(0, 1, 32, 32, 1), orientation_set(1))

    horizontal = edge_view(4, 3, 11, 40, along=0.25)
    case.add(horizontal.block(0, 1, 32, 32, 2), orientation_set(2))
    case.add(horizontal.block(1, 1, 32, 32, 2), orientation_set(3))

    diagonal = edge_view(3, 1, 9, 63, along=0.1, across_rate=1.0, along_rate=0.15, diagonal=True)
    case.add(diagonal.block(1, 0, 32, 32, 0), orientation_set(4))
    case.add(diagonal.block(0, 1, 32, 32, 0), orientation_set(5))
    return case


def shapes():
    """Narrow and short blocks, and descriptors that must be rejected."""
    case = TopCase("shapes", 0x00400, 0x20000)
    view = edge_view(2, 1, 10, 2)
    case.add(view.block(0, 0, 4, 1, 1), orientation_set(0))
    case.add(view.block(0, 0, 28, 3, 1), orientation_set(1))
    case.add(view.block(0, 0, 30, 4, 1), tile=0x30000)
    case.add(view.block(0, 0, 16, 8, 1), orientation_set(2))
    case.add(view.block(0, 0, 8, 0, 1), tile=0x31000)
    case.add(view.block(0, 0, 32, 2, 1), orientation_set(3))
    case.add(view.block(0, 0, 12, 5, 1), tile=0x32040)
    case.add(view.block(0, 0, 8, 32, 1), orientation_set(4))
    case.add(view.block(0, 0, 8, 4, 3), tile=0x33000)
    case.add(view.block(0, 0, 4, 1, 1), orientation_set(5))
    return case


def straddle():
    """Blocks that straddle a cube edge at an angle, with a window for each face."""
    case = TopCase("straddle", 0x10000, 0x50000)
    view = turned_view(0, 1, 10, 0.2, math.radians(25), 0.9, 16, 16)
    case.add(view.block(0, 0, 16, 16, 1), orientation_set(0))
    view = turned_view(5, 2, 9, -0.3, math.radians(-35), 0.7, 24, 20)
    case.add(view.block(0, 0, 24, 20, 0), orientation_set(3))
    view = turned_view(2, 0, 11, 0.0, math.radians(20), 0.6, 32, 32)
    case.add(view.block(0, 0, 32, 32, 2), orientation_set(6))
    return case


def random_case():
    """A few random blocks near random edges, with random window placement."""
    rng = random.Random(7)
    case = TopCase("random", 0x08000, 0x100000)
    for number in range(6):
        L = rng.choice((9, 10, 11))
        width = 4 * rng.randint(1, 8)
        height = rng.randint(1, 32)
        view = turned_view(rng.randrange(6), rng.randrange(4), L, rng.uniform(-0.9, 0.9),
                           rng.uniform(-math.pi, math.pi), rng.uniform(0.3, 1.1), width, height)
        orientation = [rng.choice(ORIENTATIONS) for _ in range(3)]
        case.add(view.block(0, 0, width, height, L - 9), orientation, rng, fit=True)
    return case


def window():
    """Fifty equal 28x7 blocks on one tile, then 130 empty descriptors.

    A block gives every partition 49 rays, one more than the reorder depth,
    so a pixel port that lets one block out at a time fills the windows with
    their head one entry further on each time. The empty descriptors are all
    rejected, which takes DESC_REJECTED past 128.
    """
    case = TopCase("window", 0x0C0000, 0x0D0000)
    view = edge_view(1, 2, 10, 40, along=0.4)
    for number in range(50):
        case.add(view.block(0, 0, 28, 7, 1), orientation_set(2), tile=0x0D0000)
    for number in range(130):
        case.add(Descriptor(0, 0, 0, 0))
    return case


def narrow():
    """Blocks four pixels wide, one of each height from 1 to 32, in random order.

    Each partition then owns one pixel of every row, so its last ray is the
    only one of the last row. Every block has its own view across a cube
    edge and a tile that holds all of its taps, and no pixel of its last row
    equals a pixel of its first.
    """
    rng = random.Random(23)
    case = TopCase("narrow", 0x1E0000, 0x140000)
    heights = list(range(1, 33))
    rng.shuffle(heights)
    for height in heights:
        L = rng.choice((9, 10, 11))
        view = turned_view(rng.randrange(6), rng.randrange(4), L, rng.uniform(-0.8, 0.8),
                           rng.uniform(-math.pi, math.pi), rng.uniform(0.4, 0.8), 4, height)
        orientation = [rng.choice(ORIENTATIONS) for _ in range(3)]
        case.add(view.block(0, 0, 4, height, L - 9), orientation, rng)
    for block in run_list(case.descriptors, case.tiles).blocks:
        last = block.descriptor.height - 1
        first_row = {block.pixels[(x, 0)] for x in range(4)}
        if last > 0 and any(block.pixels[(x, last)] in first_row for x in range(4)):
            raise ValueError(f"a 4x{last + 1} block repeats a pixel of its first row in its last")
    return case


CASES = {
    "workload": workload,
    "seams": seams,
    "shapes": shapes,
    "straddle": straddle,
    "random": random_case,
    "window": window,
    "narrow": narrow,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=ROOT, help="folder for the case folders")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        result, config = CASES[name]().write(args.out)
        per_block = " ".join("/".join(str(s) for s in block.seams) for block in result.blocks)
        print(f"{name}: {len(result.blocks)} blocks, {result.rejected} rejected, "
              f"{len(result.beats)} beats, seams per partition per block {per_block}, "
              f"rate {config[9]}")


if __name__ == "__main__":
    main()
