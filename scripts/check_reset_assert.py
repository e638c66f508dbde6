#!/usr/bin/env python3
# ============================================================================
# check_reset_assert.py : reset assertion reaches logic only through flops
# ============================================================================
"""Usage: scripts/check_reset_assert.py DESIGN_JSON [NETLIST_JSON]

Reads the RTL of a design (designs/NAME.json) into Yosys, flattened, and
checks every flip-flop with an asynchronous reset or set. Its output may
drive exactly one load, the data input of another flip-flop, with no logic
between. Where that flip-flop is an ordinary one, its own output must again
drive exactly one ordinary flip-flop the same way. An asynchronous
assertion is then taken by a clock edge, and can settle for a whole cycle,
before any logic or port sees it.

With NETLIST_JSON the Yosys run is skipped and that file is read instead.
Exits 0 when every asynchronous flip-flop passes, 1 on a violation, and 2
when the check cannot run.
"""

import json
import os
import subprocess
import sys
import tempfile

ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
PLAIN_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def fail_to_run(text):
    print(f"check_reset_assert: cannot run: {text}")
    sys.exit(2)


def elaborate(design_path, out_path):
    with open(design_path) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for macro in design.get("macros", []):
        if "model" in macro:
            files.append(macro["model"])
    models = os.path.join(os.path.dirname(os.path.abspath(design_path)), "..", "tb", "models")
    for name in sorted(os.listdir(models)):
        path = os.path.join("tb", "models", name)
        if name.endswith(".sv") and path not in files:
            files.append(path)
    # Assertions hold no register, and the frontend takes no concurrent ones
    script = (f"read_slang --ignore-assertions --top {design['top']} {' '.join(files)}; "
              f"hierarchy -top {design['top']}; proc; flatten; opt_clean; "
              f"write_json {out_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out_path):
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        fail_to_run("Yosys did not elaborate the design")
    return design["top"]


def load(netlist_path, top):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if top not in modules:
        fail_to_run(f"module {top} not in {netlist_path}")
    return modules[top]


def index_loads(module):
    loads = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("output", "inout"):
            for bit in port["bits"]:
                loads.setdefault(bit, []).append(("port", name, None))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append(("cell", name, port))
    return loads


def describe(load):
    kind, name, port = load
    if kind == "port":
        return f"output port {name}"
    return f"{name}.{port}"


def main():
    if len(sys.argv) not in (2, 3):
        fail_to_run(__doc__.strip().splitlines()[0])
    design_path = sys.argv[1]
    with open(design_path) as handle:
        top = json.load(handle)["top"]

    if len(sys.argv) == 3:
        netlist_path = sys.argv[2]
    else:
        folder = tempfile.mkdtemp(prefix="reset_assert_")
        netlist_path = os.path.join(folder, "design.json")
        elaborate(design_path, netlist_path)
    module = load(netlist_path, top)

    cells = module["cells"]
    loads = index_loads(module)
    async_cells = sorted(name for name, cell in cells.items() if cell["type"] in ASYNC_TYPES)
    if not async_cells:
        fail_to_run("no flip-flop with an asynchronous reset found; nothing to check is not a pass")

    def single_flop_load(name):
        """The one flip-flop whose data input alone this cell's output feeds, or an error text."""
        found = []
        for bit in cells[name]["connections"]["Q"]:
            found.extend(loads.get(bit, []))
        if len(found) != 1:
            listed = ", ".join(describe(load) for load in found[:6])
            more = f" and {len(found) - 6} more" if len(found) > 6 else ""
            return None, f"{len(found)} loads ({listed}{more})"
        kind, load_name, port = found[0]
        if kind != "cell" or port != "D" or cells[load_name]["type"] not in ASYNC_TYPES | PLAIN_TYPES:
            return None, f"drives {describe(found[0])}, which is not a flip-flop's data input"
        return load_name, None

    violations = 0
    for name in async_cells:
        load_name, error = single_flop_load(name)
        if error:
            print(f"FAIL {name}: {error}")
            violations += 1
            continue
        if cells[load_name]["type"] in ASYNC_TYPES:
            print(f"ok   {name}: to {load_name} (asynchronous, checked on its own)")
            continue
        second, error = single_flop_load(load_name)
        if error:
            print(f"FAIL {name}: first plain flop {load_name} has {error}")
            violations += 1
            continue
        if cells[second]["type"] not in PLAIN_TYPES:
            print(f"FAIL {name}: first plain flop {load_name} drives {second}, not a plain flop")
            violations += 1
            continue
        print(f"ok   {name}: to {load_name}, then {second}")

    print(f"check_reset_assert: {len(async_cells)} asynchronous flip-flops, {violations} violations")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
