#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# find_net.py
# Trace probes and trace comparison for find_net.sh
# ----------------------------------------------------------------------------

# Usage:
#   find_net.py probe SIGNAL NET_LIST NETLIST RTL_PROBE.sv GATE_PROBE.sv
#   find_net.py compare NET_LIST RTL_TRACE GATE_TRACE [RTL_TRACE GATE_TRACE ...]

import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUS_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_nets(path):
    nets = []
    with open(path) as text:
        for line in text:
            level, name, driver = line.split()
            nets.append((int(level), name, driver))
    return nets


# Layout names escape the brackets of flattened names (a\[3\].b), while a
# bit of a port bus keeps plain brackets (ld_data[5]).
def verilog_name(name):
    if "\\" in name:
        return "\\" + name.replace("\\", "") + " "
    if IDENTIFIER.fullmatch(name) or BUS_BIT.fullmatch(name):
        return name
    return "\\" + name + " "


def declared_base(reference):
    if reference.startswith("\\"):
        return reference.rstrip()
    bit = BUS_BIT.fullmatch(reference)
    return bit.group(1) if bit else reference


def probe_module(expressions, dut_clock, period, reset):
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module find_net_top;",
        "",
        "  vrf_lane_tb vrf_lane_tb ();",
        "",
        "  int trace;",
        "  bit reset_seen;",
        "",
        "  initial begin",
        "    string path;",
        '    if (!$value$plusargs("trace=%s", path))',
        '      path = "trace.txt";',
        '    trace = $fopen(path, "w");',
        "  end",
        "",
        "  // Values are taken a quarter period ahead of each rising edge, after",
        "  // the testbench has changed its inputs at the falling edge.",
        f"  always @(negedge {dut_clock}) begin",
        f"    #({period} / 4.0);",
        f"    if (!{reset})",
        "      reset_seen = 1;",
        "    if (reset_seen) begin",
    ]
    for start in range(0, len(expressions), 32):
        group = expressions[start:start + 32]
        lines.append('      $fwrite(trace, "%s", %s);' % ("%b" * len(group), ", ".join(group)))
    lines += [
        '      $fwrite(trace, "\\n");',
        "    end",
        "  end",
        "",
        "  final",
        "    $fclose(trace);",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def probe(signal, net_list, netlist, rtl_probe, gate_probe):
    parts = signal.split(".")
    if len(parts) < 3 or parts[0] != "vrf_lane_tb":
        fail(f"{signal} is not a path below vrf_lane_tb.DUT")
    top = parts[0]
    dut = ".".join(parts[:2])
    clock = f"{top}.core_clk"
    period = f"{top}.period_ns"
    reset = f"{top}.core_rst_drive"

    with open(netlist) as text:
        declared = set(DECLARATION.findall(text.read()))

    expressions = []
    for level, name, driver in read_nets(net_list):
        reference = verilog_name(name)
        if declared_base(reference) not in declared:
            fail(f"net {name} of the layout has no declaration in {netlist}")
        expressions.append(f"{dut}.{reference}")

    with open(rtl_probe, "w") as out:
        out.write(probe_module([signal], clock, period, reset))
    with open(gate_probe, "w") as out:
        out.write(probe_module(expressions, clock, period, reset))


def read_trace(path):
    with open(path) as text:
        return [line.strip() for line in text if line.strip()]


def compare(net_list, pairs):
    nets = read_nets(net_list)
    same = [True] * len(nets)
    inverse = [True] * len(nets)
    cycles = 0
    ones = 0

    for rtl_path, gate_path in pairs:
        rtl = read_trace(rtl_path)
        gates = read_trace(gate_path)
        if len(rtl) != len(gates):
            fail(f"{rtl_path} holds {len(rtl)} cycles and {gate_path} {len(gates)}")
        for wanted, row in zip(rtl, gates):
            if len(wanted) != 1 or wanted not in "01":
                fail(f"{rtl_path}: the signal must be one known bit, read '{wanted}'")
            if len(row) != len(nets):
                fail(f"{gate_path}: {len(row)} values in a cycle for {len(nets)} nets")
            for index, value in enumerate(row):
                if value != wanted:
                    same[index] = False
                if value == wanted:
                    inverse[index] = False
        cycles += len(rtl)
        ones += sum(value == "1" for value in rtl)

    print(f"{len(nets)} candidate nets, {cycles} cycles, signal at 1 in {ones}")
    if ones == 0 or ones == cycles:
        print("the signal never changes, so no net can be told by it")
        return 1

    found = 0
    for index, (level, name, driver) in enumerate(nets):
        if same[index] or inverse[index]:
            polarity = "true" if same[index] else "inverse"
            print(f"match {name} {polarity} {cycles} {ones}")
            found += 1
    if found == 0:
        print("no candidate net carries the signal")
        return 1
    return 0


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "probe":
        probe(*sys.argv[2:])
        return 0
    if len(sys.argv) >= 5 and len(sys.argv) % 2 == 1 and sys.argv[1] == "compare":
        traces = sys.argv[3:]
        return compare(sys.argv[2], list(zip(traces[0::2], traces[1::2])))
    sys.exit("usage: find_net.py probe SIGNAL NET_LIST NETLIST RTL_PROBE GATE_PROBE\n"
             "       find_net.py compare NET_LIST RTL_TRACE GATE_TRACE ...")


if __name__ == "__main__":
    sys.exit(main())
