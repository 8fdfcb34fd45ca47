import argparse
import json
import os
import subprocess
import sys
from dataclasses import asdict, replace
from multiprocessing import Pool
from pathlib import Path

# element-wise work only, so keep openblas from starting a thread per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import fetch  # noqa: E402
import line  # noqa: E402

HERE = Path(__file__).resolve().parent
OUTPUT = HERE.parent / "build" / "model"
WORKERS = 2
LATENCY = 400
SWEEP_LINES = 8
FRAME_LINES = 1104

failures = []
results = {}


def show(text=""):
    print(text, flush=True)


def require(condition, what):
    if not condition:
        failures.append(what)
        show(f"FAIL: {what}")


def run(manager, latency, raster=fetch.NOMINAL, lines=SWEEP_LINES):
    result = fetch.simulate(manager, latency, raster, lines)
    result.pop("lines")
    result["manager"] = asdict(manager)
    result["raster"] = asdict(raster)
    return result


def run_many(jobs):
    with Pool(WORKERS) as pool:
        return pool.starmap(run, jobs)


def row(result):
    manager = result["manager"]
    lowest = ["-" if value is None else value for value in result["lowest"]]
    return (f"{manager['policy']:12s} {manager['base_burst']:3d}/{manager['index_burst']:<3d} "
            f"{manager['base_staging']:3d}/{manager['index_staging']:<3d} {manager['port_delay']:5d} "
            f"{result['latency']:7d} {result['pixels_per_cycle']:8.3f} "
            f"{lowest[0]:>5} {lowest[0]:>5} {lowest[1]:>5} {lowest[2]:>5}  "
            f"{result['underflows'][0]}/{result['underflows'][1]}/{result['underflows'][2]}")


def table(title, rows):
    show(title)
    show("policy       burst   staging delay latency  pix/cyc  lane0 lane1   gfx    tt  underflow words")
    for result in rows:
        show(row(result))
    show()


def highest_latency(manager, raster=fetch.NOMINAL, lines=SWEEP_LINES):
    low, high = 0, 2000
    if fetch.simulate(manager, low, raster, lines)["underflow"]:
        return None
    while high - low > 1:
        middle = (low + high) // 2
        if fetch.simulate(manager, middle, raster, lines)["underflow"]:
            high = middle
        else:
            low = middle
    return low


def command(arguments, expect):
    show("$ python3 model/" + " ".join(arguments))
    completed = subprocess.run([sys.executable, str(HERE / arguments[0])] + arguments[1:],
                               capture_output=True, text=True)
    show(completed.stdout.rstrip())
    if completed.stderr.strip():
        show(completed.stderr.rstrip())
    show(f"exit {completed.returncode}")
    require((completed.returncode == 0) == expect, f"{' '.join(arguments)} exit {completed.returncode}")
    show()
    return completed.returncode


def check_lines(revision):
    show("line reference, path a and path b against the defining blend and zlib.crc32")
    checked = 0
    for seed in range(1, 9):
        width = (2880, 1440, 256, 64, 16)[seed % 5]
        memory, settings = line.random_scene(seed, width, lines=3)
        for number in range(3):
            a = line.path_a_line(memory, settings, number, revision=revision)
            b = line.path_b_line(memory, settings, number, revision=revision)
            reference = line.defining_line(memory, settings, number, revision=revision)
            same = a["record"] == b["record"] == reference["record"]
            same &= all((a[phase] == reference[phase]).all() and (b[phase] == reference[phase]).all()
                        for phase in ("even", "odd"))
            require(same, f"line record seed {seed} line {number}")
            checked += 1

    # the same starved pixels in both paths still agree, and differ from the clean line
    memory, settings = line.random_scene(3, 256, lines=1)
    starved = {"gfx": set(range(16, 20)), "base": {7}}
    a = line.path_a_line(memory, settings, 0, starved, revision)
    b = line.path_b_line(memory, settings, 0, starved, revision)
    clean = line.path_a_line(memory, settings, 0, revision=revision)
    require(a["record"] == b["record"] != clean["record"], "starved line records")
    show(f"{checked} lines checked, records and pixels agree: {'PASS' if not failures else 'FAIL'}")
    show()


def check_visible_telltale():
    show("eco1 telltale signatures on visible pixels")
    memory, settings = line.random_scene(4, 256, lines=1)
    settings.enables = {layer: True for layer in line.LAYERS}
    palette = settings.palette("a", "tt")
    indices = line.layer_indices(memory, settings, "tt", 0)
    shown = {int(index) for index in indices if palette[index] >> 24}
    hidden = {int(index) for index in indices if not palette[index] >> 24}
    require(bool(shown) and bool(hidden), "eco1 scene uses visible and hidden telltale entries")

    # colour bits of entries with alpha 0 rewritten in path b only
    settings.palettes["b"]["tt"] = [entry ^ 0x00A5A5A5 if k in hidden else entry for k, entry in enumerate(palette)]
    for revision, expect_same in (("base", False), ("eco1", True)):
        a = line.path_a_line(memory, settings, 0, revision=revision)["record"]
        b = line.path_b_line(memory, settings, 0, revision=revision)["record"]
        words = [name for name, x, y in zip(line.RECORD_LAYERS, a, b) if x != y]
        show(f"{revision}: hidden entries rewritten in path b, {len(hidden)} indices in use, "
             f"records differ in: {', '.join(words) or 'none'}")
        require((a == b) == expect_same, f"{revision} record with hidden telltale entries rewritten")

    # a visible entry rewritten in path b still gives a telltale mismatch
    settings.palettes["b"]["tt"] = [entry ^ 0x00010000 if k == min(shown) else entry for k, entry in enumerate(palette)]
    a = line.path_a_line(memory, settings, 0, revision="eco1")["record"]
    b = line.path_b_line(memory, settings, 0, revision="eco1")["record"]
    require(a[2] != b[2], "eco1 visible telltale entry rewritten")
    show(f"eco1: visible entry {min(shown)} rewritten in path b, telltale words differ: {a[2] != b[2]}")

    # no visible pixel leaves the telltale word at the crc of an empty stream
    settings.palettes["b"]["tt"] = list(palette)
    settings.enables["tt"] = False
    a = line.path_a_line(memory, settings, 0, revision="eco1")["record"]
    b = line.path_b_line(memory, settings, 0, revision="eco1")["record"]
    require(a[2] == b[2] == 0, "eco1 telltale word with the layer disabled")
    show(f"eco1: telltale layer disabled, telltale word a {a[2]:016x} b {b[2]:016x}")
    show()


def check_requests():
    checked = 0
    for width in range(16, 2881, 16):
        for longest in (1, 2, 4, 8, 16):
            for layer, beats in (("base", width // 4), ("index", width // 16)):
                address = 0x40000 + 256 * (width % 23)
                expected = address
                for start, arlen in fetch.requests(address, beats, longest):
                    size = arlen + 1
                    good = start == expected and size <= longest and size & (size - 1) == 0
                    good &= start // 4096 == (start + 16 * size - 1) // 4096
                    require(good, f"{layer} request {start:#x} arlen {arlen} for width {width}")
                    expected += 16 * size
                    checked += 1
                require(expected == address + 16 * beats, f"{layer} line of width {width} not covered")
    show(f"burst split: {checked} requests checked, powers of two within 4 KB pages, lines covered")
    show()


def main():
    parser = argparse.ArgumentParser(description="reference model checks and fetch sweeps")
    parser.add_argument("--revision", choices=line.REVISIONS, default="base")
    args = parser.parse_args()
    OUTPUT.mkdir(parents=True, exist_ok=True)
    if args.revision != "base":
        show(f"revision {args.revision}")
        results["revision"] = args.revision

    check_lines(args.revision)
    if args.revision == "eco1":
        check_visible_telltale()
    check_requests()

    # proofs, and each proof shown to fail on a wrong formula
    command(["prove_blend.py"], expect=True)
    command(["prove_blend.py", "--wrong", "a", "--wrong", "b"], expect=False)
    command(["prove_crc.py"], expect=True)
    command(["prove_crc.py", "--wrong", "a32", "--wrong", "a24", "--wrong", "b16x2", "--wrong", "b16+8"],
            expect=False)

    plan = run_many([(fetch.PLANNED[path], LATENCY) for path in "ab"])
    table(f"read managers with the planned staging (2 base beats, 2 beats per index half), {SWEEP_LINES} lines", plan)
    results["plan"] = plan

    # staging sweep at the planned bursts
    jobs = [(replace(fetch.PLANNED[path], base_staging=base, index_staging=index), LATENCY)
            for path in "ab" for index in (3, 4, 5) for base in (2, 3, 4, 5, 6, 8)]
    sweep = run_many(jobs)
    table(f"staging sweep, latency {LATENCY}, {SWEEP_LINES} lines", sweep)
    results["staging_sweep"] = sweep

    # each cycle between a beat's acceptance and its first fifo write costs base staging
    jobs = [(replace(fetch.PLANNED[path], base_staging=base, index_staging=4, port_delay=delay), LATENCY)
            for path in "ab" for delay in (1, 2, 3, 4) for base in (4, 5, 6, 7)]
    delays = run_many(jobs)
    table(f"port delay sensitivity, latency {LATENCY}, {SWEEP_LINES} lines", delays)
    results["port_delay"] = delays

    chosen = run_many([(fetch.CHOSEN[path], LATENCY, fetch.NOMINAL, FRAME_LINES) for path in "ab"])
    table(f"chosen staging, latency {LATENCY}, {FRAME_LINES} lines from a frame start (one frame and the next frame's first lines)",
          chosen)
    results["chosen"] = chosen
    for path, result in zip("ab", chosen):
        require(result["pixels_per_cycle"] >= 2.0 and not result["underflow"], f"path {path} at latency {LATENCY}")

    with Pool(WORKERS) as pool:
        limits = pool.map(highest_latency, [fetch.CHOSEN[path] for path in "ab"])
    results["highest_latency"] = dict(zip("ab", limits))
    jobs = []
    for path, limit in zip("ab", limits):
        jobs += [(fetch.CHOSEN[path], latency) for latency in (0, 200, LATENCY, limit, limit + 1, 500, 600)]
    latencies = run_many(jobs)
    table("latency sweep, chosen staging", latencies)
    results["latency_sweep"] = latencies
    for path, limit in zip("ab", limits):
        show(f"path {path}: no underflow up to latency {limit}, underflow from {limit + 1}")
    show()

    # pixels starved just past the limit, carried into path a's line record
    starved_run = fetch.simulate(fetch.CHOSEN["a"], limits[0] + 1, lines=2, keep_starved=True)
    starved = starved_run["lines"][1]["starved"]
    memory, settings = line.random_scene(5, fetch.NOMINAL.width, lines=1)
    settings.enables = {layer: True for layer in line.LAYERS}
    clean = line.path_a_line(memory, settings, 0, revision=args.revision)["record"]
    hit = line.path_a_line(memory, settings, 0, starved, args.revision)["record"]
    changed = [name for name, before, after in zip(line.RECORD_LAYERS, clean, hit) if before != after]
    counts = ", ".join(f"{layer} {len(pixels)}" for layer, pixels in starved.items())
    show(f"path a at latency {limits[0] + 1}, raster line 1: starved pixels {counts}; "
         f"record words changed: {', '.join(changed) or 'none'}")
    require(bool(changed) == any(starved.values()), "starved pixels reach the line record")
    show()

    # longer index bursts, as in design review finding DR-2
    jobs = []
    for path in "ab":
        chosen_manager = fetch.CHOSEN[path]
        for burst in (8, 16):
            jobs.append((replace(chosen_manager, index_burst=burst), LATENCY))
            jobs.append((replace(chosen_manager, index_burst=burst, index_staging=burst), LATENCY))
            jobs.append((replace(chosen_manager, index_burst=burst, base_staging=16, index_staging=burst), LATENCY))
    longer = run_many(jobs)
    table("index bursts of 8 and 16 beats", longer)
    results["index_bursts"] = longer

    jobs = [(fetch.CHOSEN[path], latency, fetch.SHORT, 3 * fetch.SHORT.lines_per_frame)
            for path in "ab" for latency in (100, LATENCY)]
    short = run_many(jobs)
    raster = fetch.SHORT
    table(f"short test lines ({raster.width} pixels, {raster.line_cycles} cycles per line, "
          f"{raster.active_lines} of {raster.lines_per_frame} lines active, three frames)", short)
    results["short"] = short
    for result in short:
        require(not result["underflow"], f"short lines at latency {result['latency']}")

    for path, result in zip("ab", chosen):
        show(f"pixels_per_cycle path_{path} {result['pixels_per_cycle']:.3f}")

    name = "results.json" if args.revision == "base" else f"results_{args.revision}.json"
    (OUTPUT / name).write_text(json.dumps(results, indent=1))
    show(f"results written to {OUTPUT / name}")
    if failures:
        show(f"{len(failures)} checks failed: " + "; ".join(failures))
        return 1
    show("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
