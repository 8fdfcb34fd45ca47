import argparse
import os
import random
import sys
import zlib
from dataclasses import dataclass, field

# element-wise work only, so keep openblas from starting a thread per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import blend  # noqa: E402
import crc  # noqa: E402

LAYERS = ("base", "gfx", "tt")
RECORD_LAYERS = ("base", "gfx", "tt", "out")
REVISIONS = ("base", "eco1", "eco2")


@dataclass
class Settings:
    width: int
    enables: dict = field(default_factory=lambda: {"base": True, "gfx": True, "tt": True})
    addresses: dict = field(default_factory=lambda: {"base": 0, "gfx": 0, "tt": 0})
    strides: dict = field(default_factory=lambda: {"base": 0, "gfx": 0, "tt": 0})
    palettes: dict = field(default_factory=dict)

    def palette(self, path, layer):
        return self.palettes[path][layer]


def read_bytes(memory, address, count):
    if isinstance(memory, dict):
        return bytes(memory.get(address + k, 0) for k in range(count))
    chunk = bytes(memory[address:address + count])
    return chunk + bytes(count - len(chunk))


def base_words(memory, settings, line):
    if not settings.enables["base"]:
        return np.zeros(settings.width, dtype=np.int64)
    address = settings.addresses["base"] + line * settings.strides["base"]
    raw = read_bytes(memory, address, 4 * settings.width)
    return np.frombuffer(raw, dtype="<u4").astype(np.int64)


def layer_indices(memory, settings, layer, line):
    address = settings.addresses[layer] + line * settings.strides[layer]
    raw = read_bytes(memory, address, settings.width)
    return np.frombuffer(raw, dtype=np.uint8).astype(np.int64)


def palette_words(memory, settings, path, layer, line):
    if not settings.enables[layer]:
        return np.zeros(settings.width, dtype=np.int64)
    palette = np.asarray(settings.palette(path, layer), dtype=np.int64)
    return palette[layer_indices(memory, settings, layer, line)]


def starve(words, pixels):
    # an empty fifo gives transparent black, never palette entry 0
    words = words.copy()
    if pixels:
        words[np.fromiter(pixels, dtype=np.int64)] = 0
    return words


def layer_words(memory, settings, path, line, starved=None):
    starved = starved or {}
    words = {
        "base": base_words(memory, settings, line),
        "gfx": palette_words(memory, settings, path, "gfx", line),
        "tt": palette_words(memory, settings, path, "tt", line),
    }
    return {layer: starve(words[layer], starved.get(layer, ())) for layer in LAYERS}


def visible(words):
    return words[(words >> 24) != 0]


def lane_signatures(words, colour, word_step, colour_step, phase, revision="base"):
    lane = {layer: words[layer][phase::2] for layer in LAYERS}

    # from eco1 the telltale crc takes only pixels with nonzero alpha
    if revision == "eco1":
        lane["tt"] = visible(lane["tt"])
    result = {layer: crc.signature(lane[layer], word_step) for layer in LAYERS}
    result["out"] = crc.signature(colour[phase::2], colour_step)
    return result


def record(even, odd):
    return [odd[layer] << 32 | even[layer] for layer in RECORD_LAYERS]


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}, expected one of {', '.join(REVISIONS)}")


def path_a_line(memory, settings, line, starved=None, revision="base"):
    check_revision(revision)
    words = layer_words(memory, settings, "a", line, starved)
    colour = blend.blend_pixels(words["base"], words["gfx"], words["tt"], blend.blend_a)
    lanes = [lane_signatures(words, colour, crc.path_a_word, crc.path_a_colour, phase, revision) for phase in (0, 1)]
    return {"even": colour[0::2], "odd": colour[1::2], "lanes": lanes, "record": record(lanes[0], lanes[1])}


def path_b_line(memory, settings, line, starved=None, revision="base"):
    check_revision(revision)
    words = layer_words(memory, settings, "b", line, starved)
    colour = blend.blend_pixels(words["base"], words["gfx"], words["tt"], blend.blend_b)

    # lane 0 of path b carries the odd phase
    lanes = [lane_signatures(words, colour, crc.path_b_word, crc.path_b_colour, phase, revision) for phase in (1, 0)]
    return {"even": colour[0::2], "odd": colour[1::2], "lanes": lanes, "record": record(lanes[1], lanes[0])}


def defining_line(memory, settings, line, path="a", revision="base"):
    # defining blend formula and zlib.crc32 over the byte streams, no parallel steps
    check_revision(revision)
    words = layer_words(memory, settings, path, line)
    colour = blend.blend_pixels(words["base"], words["gfx"], words["tt"], blend.blend_reference)
    streams = {layer: words[layer].astype("<u4").tobytes() for layer in LAYERS}
    rgb = colour.astype("<u4").tobytes()
    streams["out"] = b"".join(rgb[k:k + 3] for k in range(0, len(rgb), 4))
    result = []
    for layer in RECORD_LAYERS:
        size = 3 if layer == "out" else 4
        data = streams[layer]
        even = b"".join(data[k:k + size] for k in range(0, len(data), 2 * size))
        odd = b"".join(data[k:k + size] for k in range(size, len(data), 2 * size))
        if layer == "tt" and revision == "eco1":
            even = visible(words["tt"][0::2]).astype("<u4").tobytes()
            odd = visible(words["tt"][1::2]).astype("<u4").tobytes()
        result.append(zlib.crc32(odd) << 32 | zlib.crc32(even))
    return {"even": colour[0::2], "odd": colour[1::2], "record": result}


def random_palette(generator):
    alphas = [0, 255] + [generator.randrange(256) for _ in range(6)]
    return [generator.choice(alphas) << 24 | generator.getrandbits(24) for _ in range(256)]


def random_scene(seed, width=2880, lines=4):
    generator = random.Random(seed)
    stride_base = width * 4 + 256 * generator.randrange(3)
    stride_index = -(-width // 256) * 256 + 256 * generator.randrange(3)
    addresses = {"base": 0}
    addresses["gfx"] = addresses["base"] + lines * stride_base + 256 * generator.randrange(4)
    addresses["tt"] = addresses["gfx"] + lines * stride_index + 256 * generator.randrange(4)
    memory = bytearray(generator.randbytes(addresses["tt"] + lines * stride_index))

    # sparse telltale and mostly opaque or clear graphics, as on a real panel
    for address in range(addresses["tt"], len(memory)):
        if generator.random() < 0.7:
            memory[address] = 0
    palette_gfx = random_palette(generator)
    palette_tt = random_palette(generator)
    palette_tt[0] = 0

    settings = Settings(
        width=width,
        enables={layer: generator.random() < 0.9 for layer in LAYERS},
        addresses=addresses,
        strides={"base": stride_base, "gfx": stride_index, "tt": stride_index},
        palettes={path: {"gfx": list(palette_gfx), "tt": list(palette_tt)} for path in ("a", "b")},
    )
    return memory, settings


def main():
    parser = argparse.ArgumentParser(description="line record of both paths for a random scene")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--line", type=int, default=0)
    parser.add_argument("--width", type=int, default=2880)
    parser.add_argument("--pixels", type=int, default=4, help="output pixels to print")
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    args = parser.parse_args()
    if args.width % 16:
        parser.error("width must be a multiple of 16 pixels")

    memory, settings = random_scene(args.seed, args.width, args.line + 1)
    a = path_a_line(memory, settings, args.line, revision=args.revision)
    b = path_b_line(memory, settings, args.line, revision=args.revision)
    reference = defining_line(memory, settings, args.line, revision=args.revision)

    enabled = " ".join(f"{layer}={int(settings.enables[layer])}" for layer in LAYERS)
    revision = "" if args.revision == "base" else f" revision {args.revision}"
    print(f"seed {args.seed} line {args.line} width {args.width} {enabled}{revision}")
    for k in range(min(args.pixels, args.width // 2)):
        print(f"pixel pair {k}: even {int(a['even'][k]):06x} odd {int(a['odd'][k]):06x}")
    for k, layer in enumerate(RECORD_LAYERS):
        print(f"record[{k}] {layer:4s} a {a['record'][k]:016x} b {b['record'][k]:016x}")

    same = a["record"] == b["record"] == reference["record"]
    print("records agree with each other and with zlib.crc32" if same else "RECORD MISMATCH")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
