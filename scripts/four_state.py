#!/usr/bin/env python3
# ======================================================================
# four_state.py
# Four-state reset run of the RTL or a netlist
# ======================================================================
"""Exit status: 0 pass, 1 an unknown control output, 2 the run could not be made."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import cell_library, sram_model

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v"]

# Reset cut for the negative run
CUT_FILE = "rtl/ilv_ingress.sv"
CUT_FROM = """        if (reset_core) begin
            config_write_pointer <= 2'd0;
        end else begin
            config_write_pointer <= write_pointer_next;
        end
"""
CUT_TO = """        config_write_pointer <= write_pointer_next;
"""


def fail_setup(message):
    print(f"four_state: cannot run: {message}")
    sys.exit(2)


def schedule_entries():
    text = (ROOT / "flow/config.tcl").read_text()
    match = re.search(r"^\s*set\s+schedule_entries\s+(\d+)", text, re.M)
    if not match:
        fail_setup("no schedule_entries in the flow settings")
    return int(match.group(1))


# A netlist takes no parameter, so it is renamed and wrapped by a module
# that accepts the bench's entry count and passes the ports through.
def netlist_files(build, netlist):
    text = netlist.read_text()
    header = re.search(r"^module\s+lucknow_ilv\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail_setup(f"no module lucknow_ilv in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M)
    copy = build / "netlist.v"
    copy.write_text(text[:header.start()] + "module lucknow_ilv_netlist(" + header.group(1) + ");"
                    + text[header.end():])
    ports = ",\n".join("    " + " ".join(filter(None, declaration)) for declaration in declarations)
    connections = ",\n".join(f"        .{name} ({name})" for _, _, name in declarations)
    wrapper = build / "netlist_wrapper.v"
    wrapper.write_text(f"module lucknow_ilv #(\n    parameter int SCHEDULE_ENTRIES = 64\n) (\n{ports}\n);\n\n"
                       f"    lucknow_ilv_netlist netlist (\n{connections}\n    );\n\nendmodule\n")
    library, _ = cell_library(netlist, build)
    return [wrapper, copy, library]


def rtl_files(build, cut):
    files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    if not cut:
        return files
    copy = build / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    result = []
    for path in files:
        target = copy / path.name
        text = path.read_text()
        if path == ROOT / CUT_FILE:
            if text.count(CUT_FROM) != 1:
                fail_setup(f"the reset to cut is not in {CUT_FILE}")
            text = text.replace(CUT_FROM, CUT_TO)
            print(f"four_state: reset of config_write_pointer cut in a copy of {CUT_FILE}")
        target.write_text(text)
        result.append(target)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cut-reset", action="store_true",
                        help="simulate a copy of the RTL with one reset removed")
    parser.add_argument("--netlist", help="simulate this gate-level netlist instead of the RTL")
    parser.add_argument("--build", default="build/dft")
    args = parser.parse_args()

    if args.netlist and args.cut_reset:
        fail_setup("the reset is cut in the RTL only")
    build = ROOT / args.build / ("four_state_bad" if args.cut_reset else
                                 "four_state_netlist" if args.netlist else "four_state")
    build.mkdir(parents=True, exist_ok=True)
    entries = schedule_entries()

    # Build
    image = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions",
               "-s", "four_state_tb", f"-Pfour_state_tb.SCHEDULE_ENTRIES={entries}",
               "-o", str(image), str(ROOT / "tb/four_state_tb.sv")]
    if args.netlist:
        command += [str(path) for path in netlist_files(build, (ROOT / args.netlist).resolve())]
    else:
        command += [str(path) for path in rtl_files(build, args.cut_reset)]
        command += [str(KIT_MODELS / "stdcell" / name) for name in CELL_MODELS]
    command.append(str(sram_model(build)))
    start = time.time()
    with open(build / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((build / "build.log").read_text()[-3000:])
        fail_setup("iverilog failed")

    # Run
    with open(build / "run.log", "w") as log:
        status = subprocess.run(["vvp", "-n", str(image)], cwd=build,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    output = (build / "run.log").read_text()
    for line in output.splitlines():
        if line.startswith(("four_state:", "ERROR")):
            print(line)
    print(f"four_state: SCHEDULE_ENTRIES {entries}, {time.time() - start:.1f} s, log in {build / 'run.log'}")

    if "four_state: PASS" in output and status == 0:
        return 0
    if "four_state: FAIL" in output:
        return 1
    fail_setup(f"the simulation ended without a result (status {status})")


if __name__ == "__main__":
    sys.exit(main())
