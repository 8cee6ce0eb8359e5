#!/usr/bin/env python3

import argparse
import re
import shutil
from pathlib import Path

X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_outputs(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"no module {top} in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, found = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not found:
            raise SystemExit(f"no output declaration of {port}")
    return text


def kinds(findings):
    """The kinds named in a findings file of gatesyn ref."""
    if not findings.exists():
        raise SystemExit(f"{findings} is missing")
    return {line.split()[0] for line in findings.read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description="writes job.yaml and copies the netlist and hints below the job folder")
    parser.add_argument("--folder", required=True, help="the job's folder, which holds in/ref.v")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="the stages folder of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held in the check")
    parser.add_argument("--remove-output", action="append", default=[], help="an output that the reference lacks")
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    reference = inputs / "ref.v"
    if not reference.exists():
        raise SystemExit(f"{reference} is missing")

    netlist = Path(args.netlist).read_text()
    if args.remove_output:
        netlist = strip_outputs(netlist, args.top, args.remove_output)
    (inputs / "net.v").write_text(netlist)

    hints = []
    if args.hints:
        if not Path(args.hints).is_dir():
            raise SystemExit(f"{args.hints} is no folder")
        shutil.copytree(Path(args.hints).resolve(), inputs / "stages", dirs_exist_ok=True)
        hints = ["in/stages"]

    golden_x = "dont_care" if kinds(Path(f"{reference}.findings")) & X_KINDS else "free"

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in args.constant) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'run.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
