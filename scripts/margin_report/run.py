#!/usr/bin/env python3
"""Every pin within the repair stage's 15% margin of its slew and capacitance limits.

Sign-off judges each pin against its full limit and names only the worst one, so the margin
that the repair keeps cannot be read from it. This report reads a routed database with an
extraction of each corner (sign-off's own, by --spef-dir), and the cell and SRAM views of that
corner with every max_transition and max_capacitance scaled by --fraction, in a session a
corner. Each pin that OpenSTA then reports over its scaled limit is listed with its full limit,
and the report fails. A corner whose report section is missing or holds a line that is not
understood fails the run.
"""
import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from tool_run import Broken, finish as finish_as, run as run_as  # noqa: E402

NAME = "margin"
ROOT = Path(__file__).resolve().parents[2]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist"]
LIMIT = re.compile(r"^(\s*(?:default_)?max_(?:transition|capacitance)\s*:\s*\"?)([0-9.eE+-]+)(\"?\s*;.*)$")


def scale_liberty(source, target, fraction):
    lines = []
    scaled = 0
    for line in source.read_text().splitlines():
        match = LIMIT.match(line)
        if match:
            value = float(match.group(2)) * fraction
            line = f"{match.group(1)}{value:.6g}{match.group(3)}"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        raise Broken(f"{source}: no max_transition or max_capacitance to scale")
    target.write_text("\n".join(lines) + "\n")
    return scaled


def parse(corner, text, fraction):
    """The pins over their scaled limits, by check; every line of both sections is understood."""
    sections = {}
    current = None
    begun = False
    for line in text.splitlines():
        if line.startswith("margin-report begin"):
            begun = True
            continue
        if line.startswith("margin-report end"):
            current = None
            begun = False
            continue
        if not begun:
            continue
        heading = line.strip()
        if heading in ("max slew", "max capacitance"):
            current = heading
            sections[current] = []
            continue
        if heading == "" or heading.startswith("Pin ") or set(heading) <= set("-") \
                or heading.startswith("Corner:") or heading.startswith("Scene:"):
            continue
        fields = heading.split()
        if current is None:
            raise Broken(f"{corner}: report line outside a section: {line}")
        if len(fields) == 5 and fields[4] == "(VIOLATED)":
            pin, limit, value, slack = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
            sections[current].append((pin, limit / fraction, value))
            continue
        raise Broken(f"{corner}: report line not understood: {line}")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-dir", help="one SPEF a corner, named after its cell library")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--fraction", type=float, default=0.85)
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--out", default="build/checks/margin")
    parser.add_argument("--show", type=int, default=40, help="pins listed a corner")
    args = parser.parse_args()

    passed = failed = 0
    try:
        pdk = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
        if not os.environ.get("PDK_ROOT") or not pdk.is_dir():
            raise Broken("PDK_ROOT does not hold ihp-sg13g2")
        if not 0 < args.fraction <= 1:
            raise Broken(f"fraction {args.fraction} is not in (0, 1]")
        for name in (args.odb, args.sdc):
            if not Path(name).is_file():
                raise Broken(f"{name} is missing")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        corners = args.corners.split()
        if not corners or any(corner not in CORNERS for corner in corners):
            raise Broken(f"corners {args.corners} are not among {' '.join(CORNERS)}")
        setrc = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
        if not setrc.is_file():
            raise Broken(f"{setrc} is missing (FLOW_HOME)")
        print(f"{NAME}: {args.odb}, limits scaled by {args.fraction}, "
              f"parasitics {'from ' + args.spef_dir if args.spef_dir else 'estimated from placement'}")
        with tempfile.TemporaryDirectory(prefix="margin_") as scratch:
            scratch = Path(scratch)
            for corner in corners:
                cell_corner, sram_corner = CORNERS[corner]
                libs = [(pdk / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cell_corner}.lib")]
                libs += [pdk / "sg13g2_sram" / "lib" / f"{macro}_{sram_corner}.lib" for macro in SRAMS]
                scaled_libs = []
                for lib in libs:
                    if not lib.is_file():
                        raise Broken(f"{lib} is missing")
                    target = scratch / lib.name
                    scale_liberty(lib, target, args.fraction)
                    scaled_libs.append(target)
                if args.spef_dir:
                    spef = Path(args.spef_dir) / f"{cell_corner}.spef"
                    if not spef.is_file():
                        raise Broken(f"{spef} is missing")
                    parasitics = f"read_spef {spef}"
                else:
                    parasitics = f"source {setrc}\nestimate_parasitics -placement"
                script = scratch / f"{corner}.tcl"
                script.write_text("\n".join(
                    [f"read_liberty {lib}" for lib in scaled_libs]
                    + [f"read_db {args.odb}", parasitics, "set ::clock_tree_built 1",
                       f"read_sdc {args.sdc}", "set_propagated_clock [all_clocks]",
                       "puts \"margin-report begin\"",
                       "report_check_types -max_slew -max_capacitance -violators -digits 6",
                       "puts \"margin-report end\""]) + "\n")
                log = out / f"{corner}.log"
                text = run_as(NAME, corner, ["openroad", "-no_init", "-exit", str(script)], log, 1800)
                if "margin-report end" not in text:
                    raise Broken(f"{corner}: the report did not end, see {log}")
                sections = parse(corner, text, args.fraction)
                over = [(check, pin, limit, value) for check, pins in sections.items()
                        for pin, limit, value in pins]
                ranked = sorted(over, key=lambda row: -row[3] / row[2])
                for check, pin, limit, value in ranked[:args.show]:
                    unit = "ns" if check == "max slew" else "pF"
                    print(f"FAIL {corner} {check}: {pin} {value:.4f} of {limit:.4f} {unit} "
                          f"({100 * value / limit:.1f}% of its limit)")
                if len(ranked) > args.show:
                    print(f"FAIL {corner}: {len(ranked) - args.show} more such pins, "
                          f"listed in {log}")
                if over:
                    print(f"FAIL {corner}: {len(ranked)} pins over {100 * args.fraction:.0f}% "
                          f"of their slew or capacitance limits")
                    failed += 1
                else:
                    passed += 1
                    print(f"PASS {corner}: every pin within {100 * args.fraction:.0f}% of its slew "
                          f"and capacitance limits")
    except Broken as error:
        print(f"{NAME}: {error}")
        finish_as(NAME, passed, failed + 1, 2)
    finish_as(NAME, passed, failed)


if __name__ == "__main__":
    main()
