#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from tool_run import Broken, finish as finish_as, run as run_as  # noqa: E402

NAME = "reset-x"
ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def finish(passed, failed, code=None):
    finish_as(NAME, passed, failed, code)


def run(step, command, log, timeout, environment=None):
    return run_as(NAME, step, command, log, timeout, environment)


def source_path(name, folder):
    # the ECO copies name their files from the project root, a plain copy from its own folder
    path = Path(name)
    if path.is_absolute():
        return path
    if (folder / path).is_file():
        return folder / path
    return ROOT / path


def inputs(pdk, design_file):
    design = json.loads(design_file.read_text())
    sources = [source_path(name, design_file.parent) for name in design["files"]]
    stdcell = pdk / "sg13g2_stdcell"
    sram = pdk / "sg13g2_sram"
    liberty = [stdcell / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [sram / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    models = [sram / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models += [sram / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               sram / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

    # the clock gate cell and the primitives it is built from
    models += [stdcell / "verilog" / "sg13g2_stdcell.v", stdcell / "verilog" / "sg13g2_udp.v"]

    missing = [str(path) for path in sources + liberty + models if not path.is_file()]
    if missing:
        raise Broken("missing input: " + ", ".join(missing))
    return design["top"], sources, liberty, models


# cells without a logic function in the kit models
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
POWER_PINS = ("VDD", "VSS", "VPWR", "VGND", "VPB", "VNB")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S*\s|[^()\\])*)\)")


def prepare_netlist(source, target, top, delay):
    text = source.read_text()
    if not re.search(rf"^module\s+{top}\b", text, re.M):
        raise Broken(f"{source} has no module {top}")
    dropped = {}
    power = 0
    delayed = 0
    wires = []
    assigns = []
    kept = []
    first = None

    position = 0
    for match in STATEMENT.finditer(text):
        statement = match.group(0)
        position = match.end()
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            kept.append(statement)
            continue
        cell = instance.group(1)
        if first is None:
            first = len(kept)
        if PHYSICAL.match(cell):
            dropped[cell] = dropped.get(cell, 0) + 1
            continue

        powered = power

        def connect(pin):
            nonlocal power, delayed
            name, net = pin.group(1), pin.group(2).strip()
            if name in POWER_PINS:
                power += 1
                return ""
            if delay > 0 and SEQUENTIAL.match(cell) and name in ("Q", "Q_N") and net:
                delayed += 1
                wire = f"reset_x_q{delayed}"
                wires.append(f"\n wire {wire};")
                assigns.append(f" assign #{delay} {net} = {wire};\n")
                return f".{name}({wire})"
            return pin.group(0)

        statement = PIN.sub(connect, statement)
        if power != powered:
            statement = re.sub(r",(\s*)(?=,|\))", r"\1", statement)
            statement = re.sub(r"\(\s*,", "(", statement)
        kept.append(statement)
    rest = text[position:]

    # new wires ahead of the first instance, their delays at the end
    if rest.count("endmodule") != 1 or first is None:
        raise Broken(f"{source} is not a single module of cell instances")
    body = "".join(kept[:first]) + "".join(wires) + "".join(kept[first:])
    rest = rest.replace("endmodule", "".join(assigns) + "endmodule")
    target.write_text("`timescale 1ns / 1ps\n" + body + rest)
    return dropped, power, delayed


def main():
    parser = argparse.ArgumentParser(
        description="four-state reset simulation of the RTL or a gate netlist")
    parser.add_argument("--no-core-reset", action="store_true",
                        help="never assert rst_core_n (a bad input: the run must fail)")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design.json that names the RTL and the SRAM macros")
    parser.add_argument("--netlist", help="simulate this gate netlist instead of the RTL")
    parser.add_argument("--q-delay", type=float, default=0.1,
                        help="ns from a netlist flop or latch to its Q, 0 for none")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    options = parser.parse_args()

    if options.out:
        out = Path(options.out)
    else:
        out = ROOT / "build" / "checks" / ("reset_x_netlist" if options.netlist else "reset_x")
    out.mkdir(parents=True, exist_ok=True)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Broken("PDK_ROOT is not set")
    design = Path(options.design).absolute()
    if not design.is_file():
        raise Broken(f"missing input: {design}")
    top, sources, liberty, models = inputs(Path(pdk_root) / "ihp-sg13g2" / "libs.ref", design)
    print(f"{NAME}: design {design}")

    image = out / "reset_x.vvp"
    image.unlink(missing_ok=True)
    if options.netlist:
        netlist = Path(options.netlist).absolute()
        if not netlist.is_file():
            raise Broken(f"missing input: {netlist}")
        print(f"{NAME}: netlist {netlist}")

        # every check looks at ports, and one that reads inside the design may not find its net
        inside = sorted(set(re.findall(r"\bdut\.[\w.]+", (HERE / "reset_x_tb.sv").read_text())))
        if inside:
            raise Broken("the bench reads " + ", ".join(inside)
                         + ", which a netlist need not contain")

        design_under_test = out / "netlist.v"
        design_under_test.unlink(missing_ok=True)

        # The kit's flop models switch Q with no delay, so a flop late in the clock tree can
        # take the new value of a flop earlier in the tree. Every flop and latch output is
        # delayed to avoid this, while the clock tree buffers and clock gates stay at zero delay.
        dropped, power, delayed = prepare_netlist(netlist, design_under_test, top, options.q_delay)
        for cell, count in sorted(dropped.items()):
            print(f"{NAME}: NOTE dropped {count} {cell}")
        print(f"{NAME}: NOTE removed {power} power pin connections, "
              f"delayed {delayed} flop and latch outputs by {options.q_delay} ns")
    else:
        # The synthesis front end elaborates the RTL first, because Icarus cannot read it (packed
        # array parameters, named struct patterns, loop-indexed selects of packed arrays). Only
        # proc and the mux rewrites follow, so registers, resets and enables stay as written, and
        # an unknown select leaves unknown each bit in which its choices differ, as in a netlist.
        design_under_test = out / "rtl.v"
        script = out / "elaborate.ys"
        design_under_test.unlink(missing_ok=True)
        lines = [f"read_liberty -lib {path}" for path in liberty]
        lines += [
            "read_slang --keep-hierarchy --ignore-assertions --top " + top + " "
            + " ".join(str(path) for path in sources),
            "setattr -unset init",
            "proc",
            "bwmuxmap",
            "pmuxtree",
            f"write_verilog -noattr {design_under_test}",
        ]
        script.write_text("\n".join(lines) + "\n")
        run("elaborate", ["yosys", "-q", "-l", str(out / "elaborate.log"), str(script)],
            out / "elaborate.stdout", options.timeout)

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image),
               str(HERE / "reset_x_tb.sv"), str(design_under_test)] + [str(path) for path in models]
    run("compile", command, out / "compile.log", options.timeout)

    command = ["vvp", "-n", str(image)]
    if options.no_core_reset:
        command.append("+no_core_reset")
    text = run("simulate", command, out / "simulate.log", options.timeout)

    passed = failed = 0
    done = False
    for line in text.splitlines():
        if line.startswith("CHECK PASS"):
            passed += 1
            print(f"{NAME}: PASS {line[11:]}")
        elif line.startswith("CHECK FAIL"):
            failed += 1
            print(f"{NAME}: FAIL {line[11:]}")
        elif line.startswith("NOTE"):
            print(f"{NAME}: {line}")
        elif line.startswith("BENCH DONE"):
            done = True
    if not done or passed + failed == 0:
        raise Broken(f"the bench stopped before its report, see {out / 'simulate.log'}")
    finish(passed, failed)


if __name__ == "__main__":
    try:
        main()
    except Broken as problem:
        print(f"{NAME}: ERROR {problem}")
        finish(0, 1, 2)
    except Exception as problem:
        print(f"{NAME}: ERROR {type(problem).__name__}: {problem}")
        finish(0, 1, 2)
