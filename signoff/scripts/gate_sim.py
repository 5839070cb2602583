# ======================================================================
# gate_sim.py  Verilator builds of RTL and netlists for the checks
# ======================================================================

import glob
import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
THREADS = os.environ.get("THREADS", "4")
RUN_SECONDS = int(os.environ.get("SIM_SECONDS", "1800"))

# The clock gates' Liberty holds a state table, which read_liberty skips, so
# they get models of their own: a latch open while CLK is low.
CLOCK_GATES = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} at {path or '(not given)'}")
    return path


def design(path):
    need_file(path, "design description")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"could not read {path}: {error}")
    for key in ("top", "files", "bench"):
        if not data.get(key):
            raise CheckError(f"{path} has no {key}")
    for key in ("top", "files"):
        if not data["bench"].get(key):
            raise CheckError(f"{path} has no bench {key}")
    return data


def cell_models(folder, liberty=CELL_LIBERTY):
    need_file(liberty, "cell Liberty")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "cells.v")
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {target}"]
    result = subprocess.run(command, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(target):
        raise CheckError(f"could not turn {liberty} into cell models: {result.stderr.strip()}")
    with open(target) as handle:
        text = handle.read()
    for name in re.findall(r"^module (\w+)", CLOCK_GATES, re.M):
        text = re.sub(rf"^module {name}\b.*?^endmodule\n", "", text, flags=re.M | re.S)
    with open(target, "w") as handle:
        handle.write(text + CLOCK_GATES)
    return target


def macro_models(sources):
    names = set()
    for source in sources:
        with open(source, errors="replace") as handle:
            names.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+[\\\w]", handle.read()))
    files = []
    for name in sorted(names):
        model = os.path.join(KIT, "sg13g2_sram", "verilog", f"{name}.v")
        need_file(model, f"model of {name}")
        files.append(model)
    if files:
        core = glob.glob(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_*_core_behavioral_bm_bist.v"))
        files.extend(sorted(core))
    return files


def build(top, files, folder, include=(), defines=(), timescale="1ns/1ps", options=()):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    command = ["verilator", "--binary", "--timing", "-j", THREADS,
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", timescale, "--top-module", top, "-Mdir", folder,
               "-o", "simulation", "-DFUNCTIONAL"]
    command += [f"+incdir+{path}" for path in include]
    command += [f"-D{define}" for define in defines]
    command += list(options)
    command += list(files)
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    executable = os.path.join(folder, "simulation")
    if result.returncode != 0 or not os.path.isfile(executable):
        raise CheckError(f"the build of {top} failed, see {log}")
    return executable


def run(executable, arguments, log, seconds=RUN_SECONDS):
    command = [executable, "+verilator+rand+reset+2"] + list(arguments)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{executable} ran over {seconds} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    return result.returncode, result.stdout


def fail_now(check, message):
    print(f"{check}: {message}")
    print(f"{check}: FAIL")
    sys.exit(1)


def title(text):
    print()
    print("-" * 72)
    print(text)
    print("-" * 72)
