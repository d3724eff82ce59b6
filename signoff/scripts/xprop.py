#!/usr/bin/env python3
"""Control outputs after reset in four states"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

PROJECT = Path(__file__).resolve().parents[2]
SIMULATOR = PROJECT / "tools" / "xprop.sh"
BENCH = Path(__file__).resolve().parent / "xprop_tb.sv"


def log(message):
    print(f"xprop: {message}", flush=True)


def fail(message):
    log(f"cannot run, {message}")
    log("FAIL")
    sys.exit(1)


# Memory models: the kit's, and the project's own for the register file,
# whose kit model lacks the LEF's pins
def memory_models():
    kit = netlist_sim.platform_dir() / "verilog"
    models = [kit / "fakeram_256x128.v", kit / "fakeram7_256x32.v", PROJECT / "tb" / "models" / "fakeregfile_128x64.sv"]
    for model in models:
        if not model.is_file():
            fail(f"the memory model {model} is missing")
    return models


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset")
    parser.add_argument("--netlist", default="build/ctx_top/synth/synth.v")
    parser.add_argument("--top", default="ctx_top")
    parser.add_argument("--work", default="build/ctx_top/xprop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Read the netlist and gather its models
    netlist = Path(args.netlist).resolve()
    log(f"reading {netlist}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        modules = netlist_sim.read_netlist(netlist)
        models = netlist_sim.kit_models(work, delayed_outputs=True)
        directions = netlist_sim.model_directions(models)
    except netlist_sim.NetlistError as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"the netlist has no module {args.top}")
    memories = memory_models()
    known = set(directions) | set(modules) | set(netlist_sim.MEMORIES)
    missing = sorted({cell for module in modules.values() for cell, _, _ in module.instances if cell not in known})
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")
    log(f"{sum(len(module.instances) for module in modules.values())} instances")

    # Simulate the reset sequence
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + memories + [netlist, BENCH]) + "\n")
    log(f"simulating the reset sequence from {file_list}")
    run = subprocess.run([str(SIMULATOR), str(file_list), str(args.seed), str(args.threads)],
                         capture_output=True, text=True, cwd=work)
    output = run.stdout + run.stderr
    (work / "xprop.log").write_text(output)
    for line in output.splitlines():
        if line.startswith("xprop_tb:"):
            log(line[len("xprop_tb:"):].strip())
    summary = re.search(r"^xprop_tb: checked (\d+) samples, (\d+) with an unknown", output, re.M)
    if summary is None:
        print(output[-3000:])
        fail(f"the simulation ended without its summary (exit {run.returncode}), see {work / 'xprop.log'}")
    if int(summary.group(1)) == 0:
        fail("the simulation checked nothing")
    if int(summary.group(2)) > 0 or run.returncode != 0:
        log(f"MISS a control output is unknown after reset in {summary.group(2)} of {summary.group(1)} samples")
        log("FAIL")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
