#!/usr/bin/env python3
"""Give a revision's synthesis the base's netlist of every module whose RTL the patch leaves alone.

Yosys maps an unchanged module differently after an edit elsewhere in the design, so the
equivalence proof of a revision would otherwise compare two structures of the same logic.
"""
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;", re.M)
SOURCE = re.compile(r'\(\*\s*src\s*=\s*"([^":]+)')


def split_modules(text):
    """Module name -> (port declarations, source file, text with its attributes)."""
    modules = {}
    starts = [match.start() for match in MODULE.finditer(text)]
    if not starts:
        sys.exit("keep_modules: no module in the netlist")
    for start in starts:
        head = text.rfind("\nendmodule", 0, start)
        head = 0 if head < 0 else text.index("\n", head + 1) + 1
        end = text.find("\nendmodule", start)
        if end < 0:
            sys.exit("keep_modules: a module has no endmodule")
        end = text.index("\n", end + 1) + 1 if text.find("\n", end + 1) >= 0 else len(text)
        block = text[head:end]
        header = text[start:text.index("\n", start)]
        name = MODULE.match(header).group(1)
        sources = SOURCE.findall(block[: start - head])
        if not sources:
            sys.exit(f"keep_modules: module {name} has no src attribute")
        ports = sorted(" ".join(match.group(0).split()) for match in DECLARATION.finditer(block))
        modules[name] = (ports, Path(sources[0]).name, block)
    return modules


def patched_files(patches):
    files = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            if line.startswith("+++ "):
                files.add(Path(line[4:].split()[0]).name)
    if not files:
        sys.exit("keep_modules: the patches change no file")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's synthesised netlist")
    parser.add_argument("revision", help="the revision's synthesised netlist, rewritten in place")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    changed = patched_files(args.patches)
    base = split_modules(Path(args.base).read_text())
    text = Path(args.revision).read_text()
    revision = split_modules(text)
    if set(base) != set(revision):
        sys.exit("keep_modules: the netlists hold different modules: "
                 + " ".join(sorted(set(base) ^ set(revision))))

    kept = []
    for name, (ports, source, block) in revision.items():
        if source in changed:
            continue
        if base[name][0] != ports:
            sys.exit(f"keep_modules: the ports of {name} differ from the base's")
        text = text.replace(block, base[name][2], 1)
        kept.append(name)
    Path(args.revision).write_text(text)
    print(f"keep_modules: {len(kept)} modules from the base, {len(revision) - len(kept)} synthesised "
          f"from the patched files {' '.join(sorted(changed))}")


if __name__ == "__main__":
    main()
