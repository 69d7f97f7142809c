#!/usr/bin/env python3
"""Dracaenite-ZSU bench case generator"""

import argparse
import pathlib
import random

from zsu_model import (DEPTH_MAX, LOAD_BEATS, RESET_SAMPLE_POS, Face, Pixel, Tile, check_examples,
                       pack_sample_pos, run_tile, sample_offsets)

MAGIC = 0x5A534355
CASE_WORDS = 16384
BAND = 0x800000
EXTREME_GRID = [(-8, 7), (7, -8), (-8, -8), (7, 7)]
EXTREME_GRID_MIRROR = [(7, 7), (-8, 7), (7, -8), (-8, -8)]
BOOTH_SWEEP = [0, 2, 5, 7, -8, -6, -3, -1]
COMMAND = "python3 model/zsu_cases.py"


def plane_words(z, dzdx, dzdy):
    low = (z & 0xFFFFFF) | ((dzdx & 0xFF) << 24)
    high = ((dzdx >> 8) & 0xFFF) | ((dzdy & 0xFFFFF) << 12)
    return low, high


class TileBuilder:
    """Pixels and faces of one tile, and faces aimed at its stored depths."""

    def __init__(self, rng, sample_pos=RESET_SAMPLE_POS, kinds=None):
        self.rng = rng
        self.sample_pos = sample_pos
        self.offsets = sample_offsets(sample_pos)
        self.kinds = kinds or {"planar1": 25, "planar2": 35, "explicit": 25, "empty": 8, "split2": 7}
        self.pixels = [[self.random_pixel() for _ in range(2)] for _ in range(256)]
        self.faces = []

    # Random values

    def count(self):
        pick = self.rng.random()
        if pick < 0.4:
            return 0
        if pick < 0.6:
            return 1
        if pick < 0.75:
            return 255
        return self.rng.randint(2, 254)

    def depth(self):
        pick = self.rng.random()
        if pick < 0.04:
            return self.rng.randint(0, 0x400)
        if pick < 0.08:
            return DEPTH_MAX - self.rng.randint(0, 0x400)
        return BAND + self.rng.randint(-0x3000, 0x3000)

    def slope(self):
        pick = self.rng.random()
        if pick < 0.08:
            return 0
        if pick < 0.7:
            return self.rng.randint(-300, 300)
        if pick < 0.93:
            return self.rng.randint(-6000, 6000)
        return self.rng.choice([-(1 << 19), (1 << 19) - 1, self.rng.randint(-(1 << 19), (1 << 19) - 1)])

    def garbage(self, bits):
        return self.rng.getrandbits(bits)

    # Pixels

    def random_pixel(self, kind=None):
        if kind is None:
            names = list(self.kinds)
            kind = self.rng.choices(names, [self.kinds[name] for name in names])[0]
        rng = self.rng
        reserved = self.garbage(8) << 8
        words = [self.garbage(32) for _ in range(4)]
        slots = rng.getrandbits(4)
        split = 0
        if kind in ("planar1", "planar1_slot1", "planar2", "split2", "planes3"):
            planes = {"planar1": 1, "planar1_slot1": 1, "planar2": 2, "split2": 2, "planes3": 3}[kind]
            if kind == "planar1":
                slots = 0
            elif kind == "planar1_slot1":
                slots = rng.randint(1, 15)
            for p in range(min(planes, 2)):
                words[2 * p], words[2 * p + 1] = plane_words(self.depth(), self.slope(), self.slope())

            # Give slot 1 of a one-plane pixel a real plane most of the time,
            # because its samples evaluate depth words 2 and 3
            if kind == "planar1_slot1" and rng.random() < 0.8:
                words[2], words[3] = plane_words(self.depth(), self.slope(), self.slope())
            split = 1 if kind == "split2" else rng.getrandbits(1) if kind == "planes3" else 0
            mode = (planes << 1) | (slots << 3) | (split << 7)
        elif kind == "empty":
            split = rng.getrandbits(1)
            mode = (slots << 3) | (split << 7)
        elif kind in ("explicit", "explicit_split0"):
            words = [self.depth() | (self.garbage(8) << 24) for _ in range(4)]
            split = 1 if kind == "explicit" else 0
            mode = 1 | (rng.getrandbits(2) << 1) | (slots << 3) | (split << 7)
        else:
            raise ValueError(kind)
        if split or kind.startswith("explicit"):
            if rng.random() < 0.5 and not kind.startswith("explicit"):
                per_slot = [self.count(), self.count()]
                counts = [per_slot[(slots >> s) & 1] for s in range(4)]
            else:
                counts = [self.count() for _ in range(4)]
            stencil = sum(count << (8 * s) for s, count in enumerate(counts))
        else:
            stencil = self.count() | (self.count() << 8) | (self.garbage(16) << 16)
        return Pixel(words, stencil, mode | reserved)

    def set_pixel(self, pair, i, kind):
        self.pixels[pair][i] = self.random_pixel(kind)

    def load_beats(self):
        beats = []
        for pair in self.pixels:
            for pixel in pair:
                beats.append(sum(word << (32 * n) for n, word in enumerate(pixel.depth_words)))
            word = self.garbage(128)
            for i, pixel in enumerate(pair):
                word &= ~(((1 << 48) - 1) << (64 * i))
                word |= (pixel.stencil | (pixel.mode << 32)) << (64 * i)
            beats.append(word)
        assert len(beats) == LOAD_BEATS
        return beats

    # Faces

    def cover(self):
        pick = self.rng.random()
        if pick < 0.08:
            return 0
        if pick < 0.4:
            return 0xF
        return self.rng.randint(1, 15)

    def add(self, pair, cover0, cover1, back, z0, dzdx, dzdy):
        z0 = max(min(z0, (1 << 25) - 1), -(1 << 25))
        dzdx = max(min(dzdx, (1 << 19) - 1), -(1 << 19))
        dzdy = max(min(dzdy, (1 << 19) - 1), -(1 << 19))
        face = Face(pair, cover0, cover1, back, z0, dzdx, dzdy, reserved=self.garbage(44))
        self.faces.append(face)
        return face

    def near(self, pair, cover0=None, cover1=None, back=None, pixel=None, delta=None, dzdx=None, sample=None):
        """A face whose depth lies close to one stored sample depth of the pair."""
        rng = self.rng
        cover0 = self.cover() if cover0 is None else cover0
        cover1 = self.cover() if cover1 is None else cover1
        back = rng.getrandbits(1) if back is None else back
        pixel = rng.getrandbits(1) if pixel is None else pixel
        s = rng.randrange(4) if sample is None else sample
        stored = self.pixels[pair][pixel].stored_depths(self.offsets)[s]
        dzdx = self.slope() if dzdx is None else dzdx
        dzdy = self.slope()
        if delta is None:
            pick = rng.random()
            if pick < 0.35:
                delta = rng.choice([-1, 0, 0, 1])
            elif pick < 0.85:
                delta = rng.randint(-0x800, 0x800)
            else:
                return self.add(pair, cover0, cover1, back, rng.randint(-(1 << 25), (1 << 25) - 1), dzdx, dzdy)
        x, y = self.offsets[s]
        z0 = stored - dzdx * (x + 16 * pixel) - dzdy * y + delta
        return self.add(pair, cover0, cover1, back, z0, dzdx, dzdy)

    def behind(self, pair, cover0, cover1, back):
        """A face that fails the test wherever the stored depth is below the maximum."""
        return self.add(pair, cover0, cover1, back, (1 << 25) - 1, 0, 0)

    def random_faces(self, count, run_fraction=0.3, pairs=None):
        pairs = pairs or list(range(256))
        while count > 0:
            pair = self.rng.choice(pairs)
            if self.rng.random() < run_fraction:
                length = min(self.rng.randint(2, 5), count)
            else:
                length = 1
            for _ in range(length):
                if self.rng.random() < 0.15:
                    self.behind(pair, self.cover(), self.cover(), self.rng.getrandbits(1))
                else:
                    self.near(pair)
            count -= length

    def empty_last(self, pair=None):
        pair = self.rng.randrange(256) if pair is None else pair
        self.add(pair, 0, 0, self.rng.getrandbits(1), self.rng.randint(-(1 << 25), (1 << 25) - 1), self.slope(), self.slope())

    def build(self):
        assert self.faces, "a tile needs a last beat"
        self.faces[-1].last = True
        load = self.load_beats()
        unload, mask, load_error = run_tile(load, self.faces, self.sample_pos)
        header = self.sample_pos | (len(self.faces) << 32) | (int(load_error) << 48)
        return [header] + load + [face.word() for face in self.faces] + unload + mask


# Runs

def case_workload(rng):
    tiles = []
    for sample_pos in (RESET_SAMPLE_POS, random_grid(rng)):
        tile = TileBuilder(rng, sample_pos)
        tile.random_faces(512, run_fraction=0.35)
        tiles.append(tile)
    return tiles


def case_stalls(rng):
    tiles = []
    for sample_pos in (RESET_SAMPLE_POS, random_grid(rng), random_grid(rng)):
        tile = TileBuilder(rng, sample_pos)
        tile.random_faces(300, run_fraction=0.4)
        tiles.append(tile)
    return tiles


def same_pair_faces(tile, distance, pair, fillers, scenario):
    """Two or three faces on one pair, the given number of beats apart."""
    rng = tile.rng
    steps = []
    if scenario == "split":
        first = rng.randrange(4)
        steps.append((1 << first, 0, 1))
        steps.append((1 << first, 0, 0))
    elif scenario == "odd":
        first = rng.randrange(4)
        steps.append((0, 1 << first, 1))
        steps.append((0, 0xF, rng.getrandbits(1)))
    elif scenario == "banks":
        steps.append((0xF, 0, 1))
        steps.append((0, 0xF, 1))
        steps.append((0xF, 0xF, 0))
    else:
        steps.append((tile.cover(), tile.cover(), rng.getrandbits(1)))
        steps.append((tile.cover(), tile.cover(), rng.getrandbits(1)))
    for index, (cover0, cover1, back) in enumerate(steps):
        if index:
            for _ in range(distance - 1):
                filler = rng.choice(fillers)
                tile.near(filler)
        if scenario == "random":
            tile.near(pair, cover0, cover1, back)
        else:
            tile.behind(pair, cover0, cover1, back)


def case_same_pair(rng):
    tiles = []
    for sample_pos in (RESET_SAMPLE_POS, random_grid(rng)):
        tile = TileBuilder(rng, sample_pos, kinds={"planar1": 25, "planar2": 30, "explicit": 20, "split2": 20, "empty": 5})
        pairs = list(range(256))
        rng.shuffle(pairs)
        targets, fillers = pairs[:128], pairs[128:]
        index = 0
        for scenario in ("split", "odd", "banks", "random"):
            for distance in range(1, 9):
                pair = targets[index % len(targets)]
                index += 1
                same_pair_faces(tile, distance, pair, fillers, scenario)

        # Long runs on one pair
        for _ in range(6):
            pair = rng.choice(targets)
            for _ in range(rng.randint(6, 10)):
                if rng.random() < 0.5:
                    tile.behind(pair, tile.cover(), tile.cover(), rng.getrandbits(1))
                else:
                    tile.near(pair)
        tile.random_faces(120, run_fraction=0.6, pairs=targets[:24])
        tiles.append(tile)
    return tiles


def case_tile_boundary(rng):
    # The output pass reads pair 0 first, so the first two tiles end on the
    # lowest pairs, whose unload follows their last writes most closely
    endings = [[6, 5, 4, 3, 2, 1, 0], [0, 1, 2, 3, 4, 5, 6], [0, 255, 1, 128, 17, 200, 93]]
    tiles = []
    previous = []
    for number, ending in enumerate(endings):
        tile = TileBuilder(rng, RESET_SAMPLE_POS if number != 1 else random_grid(rng))
        # Start on the previous tile's last pairs, the very last one first
        for pair in reversed(previous):
            tile.behind(pair, 0xF, 0xF, rng.getrandbits(1))
        for pair in previous:
            tile.near(pair, 0xF, 0xF)
        tile.random_faces(80, run_fraction=0.3, pairs=[p for p in range(256) if p not in ending + previous])
        for pair in ending:
            tile.behind(pair, 0xF, 0xF, rng.getrandbits(1))
        tiles.append(tile)
        previous = ending
    return tiles


def case_compression(rng):
    tiles = []
    faulty = {"planar1": 15, "planar1_slot1": 12, "planar2": 25, "explicit": 15, "empty": 12, "split2": 15, "planes3": 10,
              "explicit_split0": 8}
    clean = {"planar1": 20, "planar2": 30, "explicit": 15, "empty": 15, "split2": 20}
    for kinds, sample_pos in ((faulty, RESET_SAMPLE_POS), (clean, random_grid(rng))):
        tile = TileBuilder(rng, sample_pos, kinds=kinds)
        pairs = list(range(256))
        rng.shuffle(pairs)

        # Place one-plane pixels with slot 1 samples in the first tile only,
        # because the interface leaves open whether they set LOAD_ERR
        if kinds is faulty:
            for pair in pairs[120:150]:
                for i in range(2):
                    tile.set_pixel(pair, i, "planar1_slot1")

        # Split one sample away from its slot, then bring it back
        for pair in pairs[:60]:
            sample = rng.randrange(4)
            back = rng.getrandbits(1)
            tile.behind(pair, 1 << sample, 1 << sample, back)
            for _ in range(rng.randint(0, 3)):
                tile.near(rng.choice(pairs[60:]))
            tile.behind(pair, 1 << sample, 1 << sample, 1 - back)

        # Move every sample of a slot together
        for pair in pairs[60:120]:
            for i in range(2):
                slots = (tile.pixels[pair][i].mode >> 3) & 0xF
                cover = slots if rng.getrandbits(1) else ~slots & 0xF
                if i:
                    tile.behind(pair, 0, cover, rng.getrandbits(1))
                else:
                    tile.behind(pair, cover, 0, rng.getrandbits(1))

        # Aim faces at slot 1 samples of one-plane pixels, which evaluate depth words 2 and 3
        if kinds is faulty:
            for pair in pairs[120:150]:
                for _ in range(2):
                    pixel = rng.getrandbits(1)
                    slots = (tile.pixels[pair][pixel].mode >> 3) & 0xF
                    sample = rng.choice([s for s in range(4) if (slots >> s) & 1])
                    tile.near(pair, pixel=pixel, sample=sample, delta=rng.choice([-1, 0, 1, rng.randint(-64, 64)]))
        tile.random_faces(120, run_fraction=0.3)
        tiles.append(tile)
    return tiles


def case_odd_pixel(rng):
    tiles = []
    for sample_pos in (RESET_SAMPLE_POS, pack_sample_pos(EXTREME_GRID), pack_sample_pos(EXTREME_GRID_MIRROR)):
        tile = TileBuilder(rng, sample_pos, kinds={"planar1": 30, "planar2": 40, "explicit": 30})
        for _ in range(300):
            pair = rng.randrange(256)
            dzdx = rng.choice([1, -1]) * rng.randint(1000, 300000)
            if rng.random() < 0.2:
                dzdx = rng.choice([-(1 << 19), (1 << 19) - 1])
            delta = rng.choice([-1, 0, 1]) if rng.random() < 0.7 else rng.randint(-64, 64)
            tile.near(pair, tile.cover(), 0xF if rng.random() < 0.6 else tile.cover(), pixel=1, delta=delta, dzdx=dzdx)
        tiles.append(tile)

    # Sweep every sample's offsets over the Booth codes against steep stored planes
    # Eight offsets cover every radix-4 Booth code of both digits of a 4-bit offset, which is all that the
    # evaluators decode, and keep the case inside the bench's word limit. A stored dzdy of 1000 or more moves
    # the depth of a wrongly decoded sample far past a face aimed within one unit of it.
    for number in range(len(BOOTH_SWEEP)):
        offsets = [(BOOTH_SWEEP[(3 * number + s + 1) % 8], BOOTH_SWEEP[(number + 2 * s) % 8]) for s in range(4)]
        tile = TileBuilder(rng, pack_sample_pos(offsets), kinds={"planar1": 40, "planar2": 40, "explicit": 20})
        for pair in range(256):
            steep_pixel(tile, pair)
        for _ in range(150):
            pair = rng.randrange(256)
            sample = 0 if rng.random() < 0.5 else rng.randrange(4)
            cover1 = 0xF if rng.random() < 0.5 else (1 << sample) | rng.getrandbits(4)
            tile.near(pair, tile.cover(), cover1, pixel=1, sample=sample, delta=rng.choice([-1, 0, 0, 1]))
        tiles.append(tile)
    return tiles


def steep_pixel(tile, pair):
    """Give the odd pixel of a pair planes with a large dzdy."""
    rng = tile.rng
    tile.set_pixel(pair, 1, "planar1" if rng.random() < 0.6 else "planar2")
    pixel = tile.pixels[pair][1]
    for p in range(pixel.planes):
        dzdy = rng.choice([1, -1]) * rng.randint(1000, 300000)
        pixel.depth_words[2 * p], pixel.depth_words[2 * p + 1] = plane_words(tile.depth(), tile.slope(), dzdy)


def case_registers(rng):
    tiles = []
    for sample_pos in (random_grid(rng), random_grid(rng)):
        tile = TileBuilder(rng, sample_pos)
        tile.random_faces(150, run_fraction=0.3)
        tiles.append(tile)
    return tiles


def case_core_reset(rng):
    tiles = []
    for number in range(3):
        tile = TileBuilder(rng, RESET_SAMPLE_POS)

        # Make pair 0 the first target so that a stale forwarding entry shows
        if number == 2:
            for i in range(2):
                tile.set_pixel(0, i, "planar2")
            tile.behind(0, 0xF, 0xF, 1)
            tile.behind(0, 0x3, 0xC, 0)
            tile.near(0)
        else:
            for _ in range(4):
                tile.behind(0, 0xF, 0xF, 1)
        tile.random_faces(200, run_fraction=0.3)
        tiles.append(tile)
    return tiles


def case_ahb_reset(rng):
    tiles = []
    for sample_pos in (random_grid(rng), random_grid(rng)):
        tile = TileBuilder(rng, sample_pos)
        tile.random_faces(250, run_fraction=0.3)
        tiles.append(tile)
    return tiles


def case_reset_min(rng):
    tiles = []
    for _ in range(2):
        tile = TileBuilder(rng, RESET_SAMPLE_POS)
        tile.behind(0, 0xF, 0xF, 1)
        tile.random_faces(200, run_fraction=0.3)
        tiles.append(tile)
    return tiles


def case_empty_tile(rng):
    tiles = []
    for kinds in (None, {"planar1": 20, "planar2": 20, "explicit": 20, "empty": 20, "split2": 10, "planes3": 5, "explicit_split0": 5}):
        tile = TileBuilder(rng, random_grid(rng), kinds=kinds)
        tile.empty_last()
        tiles.append(tile)
    return tiles


def case_lanes1(rng):
    tiles = []
    tile = TileBuilder(rng, RESET_SAMPLE_POS)
    tile.random_faces(200, run_fraction=0.4)
    tiles.append(tile)
    tile = TileBuilder(rng, pack_sample_pos(EXTREME_GRID))
    pairs = list(range(256))
    rng.shuffle(pairs)
    for scenario in ("split", "odd", "banks", "random"):
        for distance in range(1, 9):
            same_pair_faces(tile, distance, pairs[distance], pairs[128:], scenario)
    tile.random_faces(60, run_fraction=0.6, pairs=pairs[:16])
    tiles.append(tile)
    return tiles


def random_grid(rng):
    return pack_sample_pos([(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(4)])


CASES = {
    "workload": (case_workload, 1),
    "stalls": (case_stalls, 2),
    "same_pair": (case_same_pair, 3),
    "tile_boundary": (case_tile_boundary, 4),
    "compression": (case_compression, 5),
    "odd_pixel": (case_odd_pixel, 6),
    "registers": (case_registers, 7),
    "core_reset": (case_core_reset, 8),
    "ahb_reset": (case_ahb_reset, 9),
    "reset_min": (case_reset_min, 10),
    "empty_tile": (case_empty_tile, 11),
    "lanes1": (case_lanes1, 12),
}


def write_case(folder, name, tiles):
    words = [(MAGIC << 96) | len(tiles)]
    for tile in tiles:
        words += tile.build()
    assert len(words) <= CASE_WORDS, f"{name}: {len(words)} words"
    path = folder / f"{name}.hex"
    with path.open("w") as out:
        out.write(f"// Generated by {COMMAND}; do not edit.\n")
        out.write(f"// Case {name}: {len(tiles)} tiles, {len(words)} words of 128 bits.\n")
        for word in words:
            out.write(f"{word:032x}\n")
    return path, len(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    check_examples()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        build, seed = CASES[name]
        path, count = write_case(folder, name, build(random.Random(seed)))
        print(f"wrote {path} ({count} words)")


if __name__ == "__main__":
    main()
