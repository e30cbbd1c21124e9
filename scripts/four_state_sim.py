#!/usr/bin/env python3
"""Four-state reset simulation in Icarus, failing on any control output that the resets leave unknown."""
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_sim import ROOT, CLOCK_GATE_MODELS, SRAM_MODEL, SimulationError, cell_models, netlist_cells, run, \
    write_netlist

BENCH = ROOT / "tests/scan/four_state_tb.sv"
CONTROL_OUTPUTS = ["echo_ready", "dly_ready", "pix_valid", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "scan_out"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design.json whose files are simulated")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="flat Verilog netlist in place of the RTL")
    source.add_argument("--odb", help="database, written out as a netlist first")
    parser.add_argument("--work", default="build/dft_reset", help="scratch folder")
    parser.add_argument("--reset-cycles", type=int, default=16, help="core cycles with both resets low")
    parser.add_argument("--run-cycles", type=int, default=48, help="core cycles after the release")
    args = parser.parse_args()

    started = time.time()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log = work / "simulate.log"
    try:
        design = json.loads((ROOT / args.design).read_text())
        clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        if args.odb:
            netlist = work / "netlist.v"
            write_netlist((ROOT / args.odb).resolve(), netlist, work)
            sources = [netlist, *cell_models(netlist_cells(netlist), work)]
        elif args.netlist:
            netlist = (ROOT / args.netlist).resolve()
            sources = [netlist, *cell_models(netlist_cells(netlist), work)]
        else:
            sources = [ROOT / name for name in design["files"]] + [SRAM_MODEL, CLOCK_GATE_MODELS]
        for path in sources:
            if not path.exists():
                raise SimulationError(f"missing {path}")

        defines = design.get("defines") or {}
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        run(["iverilog", "-g2012", *[f"-D{define}" for define in defines], "-s", "four_state_tb",
             "-o", str(work / "four_state.vvp"), str(BENCH),
             *map(str, sources)], work / "compile.log")
        run(["vvp", "-n", str(work / "four_state.vvp"),
             f"+core_period_ns={clocks['core_clk']}", f"+fabric_period_ns={clocks['hclk']}",
             f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"], log)
    except (SimulationError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"FOUR STATE FAIL: cannot run: {error}")
        return 2

    lines = log.read_text().splitlines()
    if "FOUR STATE DONE" not in lines:
        print(f"FOUR STATE FAIL: simulation ended early, log {log}")
        return 2
    unknown = [line.split(None, 1)[1] for line in lines if line.startswith("UNKNOWN ")]
    for line in lines:
        if line.startswith(("CHECK FROM", "RELEASED", "FINAL")):
            print(f"  {line}")

    print(f"Four-state: {'netlist ' + str(sources[0]) if args.netlist or args.odb else 'RTL of ' + args.design}, "
          f"{time.time() - started:.1f} s")
    if unknown:
        for text in unknown:
            print(f"  unknown: {text}")
        print(f"FOUR STATE FAIL: {len(unknown)} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset")
        return 1
    print(f"FOUR STATE PASS: {', '.join(CONTROL_OUTPUTS)} known from reset on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
