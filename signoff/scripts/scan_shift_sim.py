#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py  Shift a pattern through every scan chain
# ======================================================================

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import spare_check  # noqa: E402

CHECK = "scan_shift_sim"
CHAINS = 8
PERIOD_NS = 40.0
HELD_HIGH = ("rst_n", "s_axi_aresetn", "scan_en", "scan_mode")
CLOCKS = ("clk", "s_axi_aclk")

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  localparam real HALF = {half};
  logic clock = 1'b0;
  logic [{top_bit}:0] scan_in = '0;
  wire  [{top_bit}:0] scan_out;
  logic [{top_bit}:0] pattern [0:CYCLES-1];

  always #(HALF) clock = ~clock;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      @(posedge clock);
      #(HALF / 2);
      $display("OUT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


# Instances that have a scan data pin, by name
def scan_instances(text):
    names = []
    for name, pins in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        if re.search(r"\.SCD\s*\(", pins):
            names.append(name.lstrip("\\"))
    return names


# Pins and nets of the instances whose names start with a prefix
def prefixed_instances(text, prefix):
    instances = {}
    for name, pins in re.findall(r"^\s*\w+\s+(\\?" + re.escape(prefix) + r"\S*)\s*\(([^;]*)\);", text, re.M):
        instances[name.lstrip("\\")] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
    return instances


# A used flop must take its inputs off the ties of the spare groups, and a
# free one must keep every input on them.
def used_flop_problems(text, prefix, used, flops):
    instances = prefixed_instances(text, prefix)
    unknown = [name for name in used if name not in instances]
    if unknown:
        raise gate_sim.CheckError(f"listed spares not in the netlist: {' '.join(unknown[:5])}")
    ties = {net for pins in instances.values() for pin, net in pins.items() if pin in ("L_HI", "L_LO")}
    problems = []
    for name in flops:
        inputs = [net for pin, net in instances[name].items() if pin not in ("Q", "Q_N")]
        tied = bool(inputs) and all(net in ties for net in inputs)
        if name in used and tied:
            problems.append(f"{name} is listed as used, but its inputs are still tied")
        elif name not in used and not tied:
            problems.append(f"{name} is connected, but not listed as used")
    return problems


def top_ports(text, top):
    match = re.search(rf"^\s*module\s+\\?{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise gate_sim.CheckError(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            match.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# A chain of n flops gives out[t] = in[t - n + 1], or its complement where
# the chain inverts.
def chain_length(sent, seen):
    count = len(sent)
    sent_text = "".join(str(bit) for bit in sent)
    flipped = sent_text.translate(str.maketrans("01", "10"))
    seen_text = "".join("x" if bit is None else str(bit) for bit in seen)
    for length in range(1, count - 63):
        if seen_text[length - 1:] == sent_text[:count - length + 1]:
            return length, False
        if seen_text[length - 1:] == flipped[:count - length + 1]:
            return length, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", ""))
    parser.add_argument("--top", default=os.environ.get("TOP", "lfva"))
    parser.add_argument("--seed", type=int, default=int(os.environ.get("SEED", "1")))
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "scan"))
    parser.add_argument("--spare-prefix", default=os.environ.get("SPARE_PREFIX", ""))
    parser.add_argument("--used", default=os.environ.get("SPARES_USED", ""))
    options = parser.parse_args()

    gate_sim.title("Inputs")
    try:
        gate_sim.need_file(options.netlist, "netlist")
        with open(options.netlist, errors="replace") as handle:
            text = handle.read()
        ports = top_ports(text, options.top)
        for name in HELD_HIGH + CLOCKS + ("scan_in", "scan_out"):
            if name not in ports:
                raise gate_sim.CheckError(f"the netlist's {options.top} has no port {name}")
        width = ports["scan_in"][1]
        chains = int(re.findall(r"\d+", width)[0]) + 1 if width else 1
        if chains != CHAINS:
            raise gate_sim.CheckError(f"scan_in has {chains} bits, not {CHAINS}")
        scan_flops = len(re.findall(r"\.SCD\s*\(", text))

        # Spare flops are on no chain, so they are not expected back, except
        # those that an ECO has used.
        used = {}
        if options.used:
            if not options.spare_prefix:
                raise gate_sim.CheckError("SPARES_USED is given without SPARE_PREFIX")
            try:
                used = spare_check.read_used(options.used, options.spare_prefix)
            except spare_check.CheckError as error:
                raise gate_sim.CheckError(str(error))
        spare_flops = 0
        used_flops = []
        problems = []
        if options.spare_prefix:
            spare_names = [name for name in scan_instances(text) if name.startswith(options.spare_prefix)]
            used_flops = [name for name in spare_names if name in used]
            spare_flops = len(spare_names) - len(used_flops)
            scan_flops -= spare_flops
            if options.used:
                problems = used_flop_problems(text, options.spare_prefix, used, spare_names)
        if scan_flops == 0:
            raise gate_sim.CheckError("the netlist has no scan flop (no SCD pin)")
        print(f"  netlist      {options.netlist}")
        print(f"  scan flops   {scan_flops}")
        if options.spare_prefix:
            print(f"  spare flops  {spare_flops} ({options.spare_prefix}*, on no chain)")
        if options.used:
            print(f"  used spares  {options.used} ({len(used)} cells)")
            print(f"  used flops   {len(used_flops)} (expected on a chain)")
            for problem in problems:
                print(f"    {problem}")
        print(f"  shift        scan_en = scan_mode = 1, both clocks at {PERIOD_NS:g} ns")

        # Every chain is shorter than all the scan flops together, so this
        # many cycles brings the whole pattern out with a margin to compare.
        cycles = scan_flops + 256
        generator = random.Random(options.seed)
        sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        os.makedirs(options.work, exist_ok=True)
        pattern = os.path.join(options.work, "pattern.mem")
        with open(pattern, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

        connections = []
        for name, (direction, _) in ports.items():
            if name in CLOCKS:
                value = "clock"
            elif name in HELD_HIGH:
                value = "1'b1"
            elif name in ("scan_in", "scan_out"):
                value = name
            elif direction == "input":
                value = "'0"
            else:
                value = ""
            connections.append(f"    .{name}({value})")
        bench = os.path.join(options.work, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(BENCH.format(cycles=cycles, half=PERIOD_NS / 2, top_bit=CHAINS - 1,
                                      top=options.top, pattern=os.path.abspath(pattern),
                                      connections=",\n".join(connections)))
        print(f"  bench        {bench} ({cycles} cycles, seed {options.seed})")

        cells = gate_sim.cell_models(options.work)
        macros = gate_sim.macro_models([options.netlist])
        executable = gate_sim.build("scan_shift_tb", [cells] + macros + [options.netlist, bench],
                                    os.path.join(options.work, "build"))
        log = os.path.join(options.work, "run.log")
        status, output = gate_sim.run(executable, [], log)
    except gate_sim.CheckError as error:
        gate_sim.fail_now(CHECK, str(error))

    seen = [[None] * cycles for _ in range(CHAINS)]
    samples = 0
    for match in re.finditer(r"^OUT (\d+) ([01xzXZ]+)$", output, re.M):
        cycle = int(match.group(1))
        bits = match.group(2)[::-1]
        if len(bits) != CHAINS or cycle >= cycles:
            gate_sim.fail_now(CHECK, f"unreadable sample: {match.group(0)}")
        for chain in range(CHAINS):
            seen[chain][cycle] = int(bits[chain]) if bits[chain] in "01" else None
        samples += 1
    if status != 0 or "SHIFT DONE" not in output or samples != cycles:
        gate_sim.fail_now(CHECK, f"the shift run stopped early ({samples} of {cycles} samples, "
                                 f"exit status {status}), see {log}")

    gate_sim.title("Chains")
    print(f"  {'chain':<8} {'flops':>7}  result")
    total = 0
    failed = False
    for chain in range(CHAINS):
        length, inverted = chain_length(sent[chain], seen[chain])
        if length is None:
            failed = True
            print(f"  {chain:<8} {'-':>7}  MISMATCH: scan_out[{chain}] does not return the pattern")
            continue
        total += length
        print(f"  {chain:<8} {length:>7}  pattern returned{' inverted' if inverted else ''}")
    print()
    print(f"  {total} flops on the chains, {scan_flops} scan flops in the netlist")
    if total != scan_flops and not failed:
        failed = True
        print(f"  {scan_flops - total} scan flops are on no chain")
    if problems:
        failed = True
        print(f"  {len(problems)} spare flops differ from the list of used spares")
    print()
    if failed:
        print(f"{CHECK}: FAIL")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
