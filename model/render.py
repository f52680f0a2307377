# Tile scene rendering

from dataclasses import dataclass, field

import numpy as np

SIZE = 512
MASK32 = 0xFFFFFFFF


@dataclass
class Scene:
    """One source tile: rectangles in 1/16 pixel (pixel x covers [16x, 16x + 16))."""
    rects: list = field(default_factory=list)
    lo: int = 100
    hi: int = 600
    noise_mask: int = 0
    seed: int = 0
    beats: int = 32768
    last_beat: int = 32767
    gap: int = 0
    restart: bool = False
    core_reset: bool = False
    abandon_beat: int = 0


def coverage(low, high):
    starts = 16 * np.arange(SIZE, dtype=np.int64)
    return np.clip(np.minimum(high, starts + 16) - np.maximum(low, starts), 0, 16)


def noise(seed, mask):
    x = np.arange(SIZE, dtype=np.uint64)[None, :]
    y = np.arange(SIZE, dtype=np.uint64)[:, None]
    h = (np.uint64(seed) ^ ((x * np.uint64(0x9E3779B1)) & np.uint64(MASK32))
         ^ ((y * np.uint64(0x85EBCA77)) & np.uint64(MASK32)))
    h = ((h ^ (h >> np.uint64(15))) * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    h = h ^ (h >> np.uint64(13))
    return (h & np.uint64(mask)).astype(np.int64)


def render(scene):
    acc = np.zeros((SIZE, SIZE), dtype=np.int64)
    for x0, y0, x1, y1 in scene.rects:
        acc += np.outer(coverage(y0, y1), coverage(x0, x1))
    acc = np.minimum(acc, 256)
    value = scene.lo + (((scene.hi - scene.lo) * acc) >> 8)
    if scene.noise_mask:
        value = value + noise(scene.seed, scene.noise_mask)
    return np.minimum(value, 1023)
