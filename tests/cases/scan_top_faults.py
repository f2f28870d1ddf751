#!/usr/bin/env python3
"""Faulty copies of the top netlist for the scan shift test, one fault each:
  iso    pwr_cl_iso follows the all_clamped flop, without scan_mode: the gate
         that drives the port is cut off and an inverter on the flop's QN
         drives it instead
  clamp  the clamp of partition 2, scan output 1, is enabled by the
         isolation flop alone, without scan_en"""

import re
import sys


def reconnect(text, wanted, pin, net):
    for match in re.finditer(r"^ *\w+ +(\S+) *\(([^;]*);", text, re.M):
        if wanted(match.group(1), match.group(2)):
            break
    else:
        sys.exit(f"no instance for the {pin} fault")
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", match.group(0))
    if count != 1:
        sys.exit(f"{match.group(1)} has no pin {pin}")
    print(f"{match.group(1)}: {pin} now on {net}")
    return text[:match.start()] + body + text[match.end():]


def flop_output(text, register):
    flop = re.search(r"\\u_power_ctrl\." + register + r"\S*\s*\([^;]*?\.QN\(([^)]*)\)", text, re.S)
    if not flop:
        sys.exit(f"no {register} flop in the netlist")
    return flop.group(1).strip()


# The port's driver keeps its inputs and its output goes to an implicit net
# of its own. An inverter of a type that the netlist already uses takes the
# port, since QN carries the inverse of the register.
def drive_from_flop(text, port, net):
    inverter = re.search(r"^ *(INVx\w+) ", text, re.M)
    if not inverter:
        sys.exit("no inverter cell in the netlist")
    text = reconnect(text, lambda name, pins: f".Y({port})" in pins, "Y", "fault_iso_open")
    end = text.index("endmodule", text.index(".Y(fault_iso_open)"))
    cell = f" {inverter.group(1)} fault_iso (.A({net}),\n    .Y({port}));\n"
    print(f"fault_iso: {inverter.group(1)} from {net} to {port}")
    return text[:end] + cell + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("iso", "clamp"):
        sys.exit("usage: scan_top_faults.py iso|clamp NETLIST OUT")
    fault, netlist, out = sys.argv[1:]
    text = open(netlist).read()

    if fault == "iso":
        text = drive_from_flop(text, "pwr_cl_iso", flop_output(text, "all_clamped"))
    else:
        clamp = "\\g_iso[2].u_wedge_iso.u_clamp_scan.g_bit[1].u_and"
        text = reconnect(text, lambda name, pins: name == clamp, "B", flop_output(text, "isolate"))
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
