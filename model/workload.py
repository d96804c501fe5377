"""Brooklime-VFE sustained workload"""

import argparse
import math
import random
import sys
from dataclasses import dataclass

import vfe_model

SWEEPS = 10
WEDGE_DEGREES = 5.0
GROUND_Z = -190
PAD_POINT = vfe_model.pack_point(-32768, -32768, -32768, 0, 0)


def default_config(seed=1):
    """Grid of 20 cm in x and y and 25 cm in z around the sensor, with a fixed layer."""
    rng = random.Random(seed)
    config = vfe_model.Config()
    config.origin = [-10240, -10240, -300]
    config.recip = [3277, 3277, 2621]
    config.weight = [[rng.randint(-12, 12) for _ in range(vfe_model.INPUTS)]
                     for _ in range(vfe_model.OUTPUTS)]
    config.bias = [rng.randint(-2000, 2000) for _ in range(vfe_model.OUTPUTS)]
    config.scale = [rng.randint(200, 900) for _ in range(vfe_model.OUTPUTS)]
    config.shift = [rng.randint(13, 16) for _ in range(vfe_model.OUTPUTS)]
    return config


def index_range(config, axis, index):
    """Return the first and last offset from the origin (cm) that quantize to index."""
    recip = config.recip[axis]
    first = -(-(index << 16) // recip)
    last = -(-((index + 1) << 16) // recip) - 1
    return first, last


@dataclass
class SurfaceVoxel:
    index: tuple
    azimuth: float
    distance: float
    kind: str


@dataclass
class Workload:
    config: object
    sectors: list
    voxels: list

    def beats(self):
        return vfe_model.beats_from_sectors(self.sectors, PAD_POINT)


def voxel_of(config, x, y, z):
    point = vfe_model.pack_point(round(x), round(y), round(z), 0, 0)
    quantized = vfe_model.quantize(config, point)
    return None if quantized is None else quantized.index


def surface_voxels(config, rng, sector, target):
    """Choose the voxels that one azimuth wedge returns, nearest first, up to target."""
    start = math.radians(sector * WEDGE_DEGREES)
    width = math.radians(WEDGE_DEGREES)
    chosen = {}

    def add(index, kind):
        if index is None or index in chosen or len(chosen) >= target:
            return
        centre = [sum(index_range(config, axis, index[axis])) / 2 + config.origin[axis]
                  for axis in range(3)]
        chosen[index] = SurfaceVoxel(index, math.atan2(centre[1], centre[0]) % (2 * math.pi),
                                     math.hypot(centre[0], centre[1]), kind)

    # Place a wall across part of the wedge
    wall_distance = rng.uniform(900, 1500)
    wall_first = start + width * rng.uniform(0.0, 0.4)
    wall_last = wall_first + width * rng.uniform(0.3, 0.6)
    bisector = (wall_first + wall_last) / 2
    half_length = wall_distance * math.tan((wall_last - wall_first) / 2)
    steps = int(2 * half_length / 4) + 1
    for step in range(steps + 1):
        along = -half_length + 2 * half_length * step / steps
        x = wall_distance * math.cos(bisector) - along * math.sin(bisector)
        y = wall_distance * math.sin(bisector) + along * math.cos(bisector)
        for z in range(GROUND_Z + 10, GROUND_Z + 300, 10):
            add(voxel_of(config, x, y, z), "wall")

    # Place poles in front of the wall
    for _ in range(rng.randint(1, 3)):
        distance = rng.uniform(400, wall_distance - 100)
        azimuth = start + width * rng.uniform(0.05, 0.95)
        for z in range(GROUND_Z + 10, GROUND_Z + 350, 10):
            add(voxel_of(config, distance * math.cos(azimuth), distance * math.sin(azimuth), z),
                "pole")

    # Add ground rings outwards, hidden behind the wall
    distance = 350.0
    while len(chosen) < target:
        if distance > 9500:
            raise ValueError("wedge %d cannot hold %d voxels" % (sector, target))
        steps = int(distance * width / 4) + 1
        for step in range(steps + 1):
            azimuth = start + width * step / steps
            if distance > wall_distance and wall_first <= azimuth <= wall_last:
                continue
            add(voxel_of(config, distance * math.cos(azimuth), distance * math.sin(azimuth),
                         GROUND_Z), "ground")
        distance *= 1.04
    return sorted(chosen.values(), key=lambda voxel: (voxel.azimuth, voxel.distance))


def voxel_points(config, rng, voxel, count, lag):
    """Draw count points inside one voxel, in azimuth order."""
    bounds = [index_range(config, axis, voxel.index[axis]) for axis in range(3)]
    points = []
    for _ in range(count):
        x = config.origin[0] + rng.randint(*bounds[0])
        y = config.origin[1] + rng.randint(*bounds[1])
        if voxel.kind == "ground":
            z = min(max(GROUND_Z + rng.randint(-6, 6), config.origin[2] + bounds[2][0]),
                    config.origin[2] + bounds[2][1])
            intensity = rng.randint(8, 48)
        elif voxel.kind == "wall":
            z = config.origin[2] + rng.randint(*bounds[2])
            intensity = rng.randint(60, 160)
        else:
            z = config.origin[2] + rng.randint(*bounds[2])
            intensity = rng.randint(120, 255)
        points.append((math.atan2(y, x), vfe_model.pack_point(x, y, z, intensity, lag)))
    points.sort()
    return [point for _, point in points]


def visit_size(rng, points_per_voxel):
    base = int(points_per_voxel)
    count = base + (rng.random() < points_per_voxel - base)
    if base >= 2:
        count += rng.choice((-1, 0, 0, 1))
    return max(1, count)


def generate(seed=1, sectors=4, points_per_voxel=4.0, voxels=(200, 500), config=None,
             verbose=False):
    """Build the ten-sweep scene, sector after sector and sweep after sweep in each."""
    rng = random.Random(seed)
    point_rng = random.Random("points %d" % seed)
    if config is None:
        config = default_config(seed)
    workload = Workload(config, [], [])
    for sector in range(sectors):
        target = rng.randint(voxels[0], voxels[1])
        surface = surface_voxels(config, rng, sector, target)
        points = []
        for sweep in range(SWEEPS):
            lag = SWEEPS - 1 - sweep
            for voxel in surface:
                count = visit_size(point_rng, points_per_voxel)
                points.extend(voxel_points(config, point_rng, voxel, count, lag))
        workload.sectors.append(points)
        workload.voxels.append(surface)
        if verbose:
            print("workload: sector %d, %d voxels, %d points" % (sector, len(surface), len(points)))
    return workload


@dataclass
class Statistics:
    sectors: int
    points: int
    points_kept: int
    voxels: list
    voxels_kept: list
    points_per_sector: list
    points_per_voxel_per_sweep: float
    outside: int
    probe: int
    full: int


def statistics(workload):
    """Measure the workload through the reference model's quantizer and hash table."""
    voxels = []
    voxels_kept = []
    points_per_sector = []
    kept = 0
    outside = probe = full = 0
    for points in workload.sectors:
        padded = len(points) + (-len(points)) % 4
        table = vfe_model.HashTable()
        keys = set()
        for point in points:
            quantized = vfe_model.quantize(workload.config, point)
            if quantized is None:
                outside += 1
                continue
            keys.add(quantized.key)
            outcome = table.lookup(quantized.key)[0]
            if outcome == "probe":
                probe += 1
            elif outcome == "full":
                full += 1
            else:
                kept += 1
        outside += padded - len(points)
        voxels.append(len(keys))
        voxels_kept.append(table.voxels)
        points_per_sector.append(padded)
    return Statistics(
        sectors=len(workload.sectors),
        points=sum(points_per_sector),
        points_kept=kept,
        voxels=voxels,
        voxels_kept=voxels_kept,
        points_per_sector=points_per_sector,
        points_per_voxel_per_sweep=kept / (SWEEPS * sum(voxels_kept)) if sum(voxels_kept) else 0.0,
        outside=outside,
        probe=probe,
        full=full,
    )


def write_memh(path, words, digits):
    with open(path, "w") as handle:
        handle.write("// Generated by model/workload.py; do not edit\n")
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Generate the sustained workload and report its statistics.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sectors", type=int, default=4)
    parser.add_argument("--points-per-voxel", type=float, default=4.0,
                        help="mean points per voxel per sweep")
    parser.add_argument("--voxels", type=int, nargs=2, default=(200, 500), metavar=("MIN", "MAX"),
                        help="range of voxels per sector")
    parser.add_argument("--beats", help="write the beats here ({tlast, tdata} per line)")
    parser.add_argument("--config", help="write the ring word here")
    arguments = parser.parse_args(argv)

    workload = generate(arguments.seed, arguments.sectors, arguments.points_per_voxel,
                        tuple(arguments.voxels), verbose=True)
    result = statistics(workload)
    print("workload: %d sectors, %d points, %d kept"
          % (result.sectors, result.points, result.points_kept))
    print("workload: voxels per sector %s" % " ".join(str(count) for count in result.voxels))
    print("workload: voxels kept per sector %s" % " ".join(str(count) for count in result.voxels_kept))
    print("workload: points per sector %s" % " ".join(str(count) for count in result.points_per_sector))
    print("workload: points per voxel per sweep %.2f" % result.points_per_voxel_per_sweep)
    print("workload: dropped outside %d, probe %d, full %d"
          % (result.outside, result.probe, result.full))

    if arguments.beats:
        beats = workload.beats()
        write_memh(arguments.beats, [int(last) << 256 | data for data, last in beats], 65)
        print("workload: wrote %d beats to %s" % (len(beats), arguments.beats))
    if arguments.config:
        write_memh(arguments.config, [vfe_model.pack_config(workload.config)], 492)
        print("workload: wrote the configuration to %s" % arguments.config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
