#!/usr/bin/env python3
# ======================================================================
# latency_check.py  Workload latency on the RTL and routed netlist
# ======================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

CHECK = "latency_check"
FIGURE = "latency_cycles"


def workload_arguments(data, given):
    if given:
        return given.split()
    runs = data["bench"].get("plusargs") or [""]
    chosen = next((run for run in runs if "workload" in run), runs[0])
    return chosen.split()


def figure(text, name):
    values = re.findall(rf"^\s*FIGURE\s+{name}\s+(-?\d+(?:\.\d+)?)\s*$", text, re.M)
    return values[-1] if values else None


def main():
    parser = argparse.ArgumentParser(description="latency on the RTL and the routed netlist")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", ""))
    parser.add_argument("--design", default=os.environ.get("DESIGN_JSON", "design.json"))
    parser.add_argument("--plusargs", default=os.environ.get("BENCH_ARGS", ""))
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "latency"))
    options = parser.parse_args()

    gate_sim.title("Inputs")
    try:
        gate_sim.need_file(options.netlist, "netlist")
        data = gate_sim.design(options.design)
        bench = data["bench"]
        rtl = [os.path.normpath(path) for path in data["files"]]
        tests = list(bench["files"])
        for path in rtl + tests:
            gate_sim.need_file(path, "source")
        include = list(data.get("inc") or []) + list(bench.get("inc") or [])
        defines = list(data.get("defines") or []) + list(bench.get("defines") or [])
        arguments = workload_arguments(data, options.plusargs)
        clocks = data.get("clocks") or []
        if clocks and clocks[0].get("period_ns"):
            arguments.append(f"+period_ns={clocks[0]['period_ns']}")
        print(f"  design       {options.design} (top {data['top']}, bench {bench['top']})")
        print(f"  netlist      {options.netlist}")
        print(f"  workload     {' '.join(arguments) or '(no plusargs)'}")

        cells = gate_sim.cell_models(options.work)
        print(f"  cell models  {cells}, from {gate_sim.CELL_LIBERTY}")
        timescale = bench.get("timescale") or "1ns/1ps"

        results = {}
        for name, sources in (("rtl", rtl), ("netlist", [options.netlist])):
            gate_sim.title(f"Workload on the {name}")
            macros = gate_sim.macro_models(sources)
            for model in macros:
                print(f"  macro model  {model}")
            folder = os.path.join(options.work, name)
            executable = gate_sim.build(bench["top"], [cells] + macros + sources + tests,
                                        folder, include, defines, timescale)
            status, output = gate_sim.run(executable, arguments, os.path.join(folder, "run.log"))
            verdict = [line for line in output.splitlines() if "BENCH PASS" in line or "BENCH FAIL" in line]
            value = figure(output, FIGURE)
            print(f"  exit status  {status}")
            print(f"  bench says   {verdict[-1].strip() if verdict else 'nothing'}")
            print(f"  {FIGURE:<12} {value if value is not None else 'not printed'}")
            print(f"  log          {os.path.join(folder, 'run.log')}")
            results[name] = value
    except gate_sim.CheckError as error:
        gate_sim.fail_now(CHECK, str(error))

    gate_sim.title("Comparison")
    print(f"  {'run':<10} {FIGURE:>16}")
    for name, value in results.items():
        print(f"  {name:<10} {value if value is not None else '-':>16}")
    print()
    missing = [name for name, value in results.items() if value is None]
    if missing:
        gate_sim.fail_now(CHECK, f"no FIGURE {FIGURE} from the {' and the '.join(missing)} run")
    if float(results["rtl"]) != float(results["netlist"]):
        gate_sim.fail_now(CHECK, f"latency differs: RTL {results['rtl']}, netlist {results['netlist']} cycles")
    print(f"{CHECK}: PASS ({results['rtl']} cycles on both)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
