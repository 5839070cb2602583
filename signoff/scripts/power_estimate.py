#!/usr/bin/env python3
# ======================================================================
# power_estimate.py  Workload power of the final netlist at typical
# ======================================================================

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from latency_check import figure, workload_arguments  # noqa: E402

CHECK = "power_estimate"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_estimate.tcl")

# The bench writes no activity of its own, so this module is bound into it
# and dumps the design from time zero to the bench's $finish.
SAIF_DUMP = """
module power_saif_dump;
  string file;
  initial begin
    if (!$value$plusargs("saif=%s", file))
      file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, {bench}.{design});
  end
endmodule

bind {bench} power_saif_dump power_saif_dump ();
"""


def design_instance(top, sources):
    pattern = re.compile(rf"^\s*{re.escape(top)}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", re.M)
    for source in sources:
        with open(source, errors="replace") as handle:
            found = pattern.search(handle.read())
        if found:
            return found.group(1)
    raise gate_sim.CheckError(f"the bench holds no instance of {top}")


# The bench's closing summary gives the periods it ran at, as in
# "clk 7.400 ns  s_axi_aclk 14.807 ns".
def bench_clocks(output, ports):
    periods = {}
    for name, value in re.findall(r"\b(\w+) (\d+\.\d+) ns\b", output):
        if name in ports:
            periods[name] = value
    missing = [port for port in ports if port not in periods]
    if missing:
        raise gate_sim.CheckError(f"the bench did not say the period of {', '.join(missing)}")
    return periods


# Verilator writes each package of the bench as a top instance of its own,
# which read_saif refuses, so only the bench's instance is kept.
def bench_saif(source, target, bench):
    depth = 0
    skipping = False
    kept = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            text = line.strip()
            if depth == 1 and text.startswith("(INSTANCE "):
                skipping = text.split()[1] != bench
                kept = kept or not skipping
            if not skipping:
                out.write(line)
            plain = re.sub(r"\\.", "", line)
            depth += plain.count("(") - plain.count(")")
            if skipping and depth == 1:
                skipping = False
    if not kept or depth != 0:
        raise gate_sim.CheckError(f"{source} holds no complete instance {bench}")


def limit(text, name):
    try:
        return float(text)
    except ValueError:
        raise gate_sim.CheckError(f"{name} is '{text}', not a number")


def main():
    parser = argparse.ArgumentParser(description="workload power of the final netlist at typical")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", ""))
    parser.add_argument("--design", default=os.environ.get("DESIGN_JSON", "design.json"))
    parser.add_argument("--plusargs", default=os.environ.get("BENCH_ARGS", ""))
    parser.add_argument("--power-limit", default=os.environ.get("POWER_LIMIT_MW", ""))
    parser.add_argument("--clock-power-limit", default=os.environ.get("CLOCK_POWER_LIMIT_MW", ""))
    parser.add_argument("--annotated-min", default=os.environ.get("ANNOTATED_MIN_PCT", "95"))
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "power"))
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()

    gate_sim.title("Inputs")
    try:
        power_limit = limit(options.power_limit, "POWER_LIMIT_MW")
        clock_limit = limit(options.clock_power_limit, "CLOCK_POWER_LIMIT_MW")
        annotated_min = limit(options.annotated_min, "ANNOTATED_MIN_PCT")
        gate_sim.need_file(options.netlist, "netlist")
        gate_sim.need_file(SCRIPT, "OpenROAD script")
        data = gate_sim.design(options.design)
        bench = data["bench"]
        tests = list(bench["files"])
        for path in tests:
            gate_sim.need_file(path, "bench source")
        include = list(data.get("inc") or []) + list(bench.get("inc") or [])
        defines = list(data.get("defines") or []) + list(bench.get("defines") or [])
        arguments = workload_arguments(data, options.plusargs)
        clocks = data.get("clocks") or []
        if not clocks or not clocks[0].get("period_ns"):
            raise gate_sim.CheckError(f"{options.design} gives no clock period")
        arguments.append(f"+period_ns={clocks[0]['period_ns']}")
        ports = [clock["port"] for clock in clocks]
        instance = design_instance(data["top"], tests)
        print(f"  design       {options.design} (top {data['top']}, bench {bench['top']})")
        print(f"  netlist      {options.netlist}")
        print(f"  workload     {' '.join(arguments)}")
        print(f"  limits       {power_limit} mW in all, {clock_limit} mW in the clock network, "
              f"{annotated_min} % of pins annotated")

        gate_sim.title("Workload on the netlist")
        os.makedirs(options.work, exist_ok=True)
        cells = gate_sim.cell_models(options.work)
        macros = gate_sim.macro_models([options.netlist])
        dump = os.path.join(options.work, "power_saif_dump.sv")
        with open(dump, "w") as handle:
            handle.write(SAIF_DUMP.format(bench=bench["top"], design=instance))
        folder = os.path.join(options.work, "simulation")
        raw = os.path.abspath(os.path.join(folder, "bench.saif"))
        saif = os.path.abspath(os.path.join(options.work, "activity.saif"))
        for name in ("activity.saif", "instances.tsv", "power.rpt"):
            if os.path.exists(os.path.join(options.work, name)):
                os.remove(os.path.join(options.work, name))
        executable = gate_sim.build(bench["top"], [cells] + macros + [options.netlist] + tests + [dump],
                                    folder, include, defines, bench.get("timescale") or "1ns/1ps",
                                    options=["--trace-saif", "--trace-underscore"])
        built = time.time()
        print(f"  built        in {built - started:.0f} s, {folder}")
        log = os.path.join(folder, "run.log")
        status, output = gate_sim.run(executable, arguments + [f"+saif={raw}"], log)
        verdict = [line.strip() for line in output.splitlines() if "BENCH PASS" in line or "BENCH FAIL" in line]
        print(f"  ran          in {time.time() - built:.0f} s, exit status {status}, "
              f"bench says {verdict[-1] if verdict else 'nothing'}")
        if status != 0 or not verdict or verdict[-1] != "BENCH PASS":
            raise gate_sim.CheckError(f"the workload did not pass on the netlist, see {log}")
        gate_sim.need_file(raw, "SAIF")
        bench_saif(raw, saif, bench["top"])
        periods = bench_clocks(output, ports)
        print(f"  activity     {saif}, the whole run, {os.path.getsize(saif) / 1e6:.1f} MB")
        print(f"  clocks       {', '.join(f'{name} {value} ns' for name, value in periods.items())}")
    except gate_sim.CheckError as error:
        gate_sim.fail_now(CHECK, str(error))

    environment = dict(os.environ, SAIF=saif, SAIF_SCOPE=f"{bench['top']}/{instance}",
                       BENCH_CLOCKS=" ".join(f"{name} {value}" for name, value in periods.items()),
                       POWER_DIR=options.work)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_init", "-no_splash",
               "-threads", gate_sim.THREADS, SCRIPT]
    log = os.path.join(options.work, "openroad.log")
    analysed = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=environment)
    except OSError as error:
        gate_sim.fail_now(CHECK, f"could not start {command[0]}: {error}")
    with open(log, "w") as handle:
        lines = []
        for line in process.stdout:
            sys.stdout.write(line)
            handle.write(line)
            lines.append(line)
        status = process.wait()
    text = "".join(lines)
    if status != 0:
        gate_sim.fail_now(CHECK, f"OpenROAD stopped with status {status}, see {log}")

    gate_sim.title("Verdict")
    names = ("power_mw", "clock_power_mw", "internal_power_mw", "switching_power_mw",
             "leakage_power_mw", "activity_annotated_pct")
    values = {name: figure(text, name) for name in names}
    missing = [name for name, value in values.items() if value is None]
    if missing:
        gate_sim.fail_now(CHECK, f"OpenROAD printed no {', '.join(missing)}, see {log}")
    values = {name: float(value) for name, value in values.items()}
    print(f"  {'figure':<24} {'value':>10} {'limit':>10}")
    print(f"  {'power_mw':<24} {values['power_mw']:>10.3f} {'<= ' + str(power_limit):>10}")
    print(f"  {'clock_power_mw':<24} {values['clock_power_mw']:>10.3f} {'<= ' + str(clock_limit):>10}")
    print(f"  {'activity_annotated_pct':<24} {values['activity_annotated_pct']:>10.2f} {'>= ' + str(annotated_min):>10}")
    print(f"  {'elapsed_s':<24} {time.time() - started:>10.0f}   (analysis {time.time() - analysed:.0f} s)")
    print()

    failures = []
    if values["activity_annotated_pct"] < annotated_min:
        failures.append(f"only {values['activity_annotated_pct']:.2f} % of pins have SAIF activity")
    if values["power_mw"] > power_limit:
        failures.append(f"power {values['power_mw']:.3f} mW is above {power_limit} mW")
    if values["clock_power_mw"] > clock_limit:
        failures.append(f"clock network power {values['clock_power_mw']:.3f} mW is above {clock_limit} mW")
    if failures:
        for failure in failures:
            print(f"{CHECK}: {failure}")
        print(f"{CHECK}: FAIL")
        return 1
    print(f"{CHECK}: PASS ({values['power_mw']:.3f} mW, clock network {values['clock_power_mw']:.3f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
