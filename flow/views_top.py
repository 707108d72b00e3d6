#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_top.py  Stand-in top netlist and constraints for the views
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def module_ports(path, module):
    """Ports of the module in port order, as (direction, name, msb, lsb)."""
    ports = []
    inside = False
    for line in open(path):
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
            continue
        found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
        if found:
            direction, msb, lsb, names = found.groups()
            for name in names.split(","):
                ports.append((direction, name.strip(), msb and int(msb), lsb and int(lsb)))
        elif re.match(r"\s*(wire|assign|endmodule|[A-Za-z_]\w*\s+[\\\w])", line) and ports:
            break
    return ports


def bits(ports):
    for direction, name, msb, lsb in ports:
        if msb is None:
            yield direction, name
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                yield direction, f"{name}[{index}]"


def write_netlist(path, top, module, instance, ports):
    with open(path, "w") as out:
        out.write(f"module {top} ({', '.join(name for _, name, _, _ in ports)});\n")
        for direction, name, msb, lsb in ports:
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            out.write(f"  {direction}{width} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
        out.write(f"\n  {module} {instance} (\n    {connections}\n  );\nendmodule\n")


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                        r"-add_delay(?: -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]$")

# Commands that name only clocks and ports, and so read the same at the top
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_false_path",
        "set_load", "set_case_analysis", "set_timing_derate")


def commands(path):
    """Commands of an SDC file with their line numbers, continuations joined."""
    pending = ""
    start = 0
    for number, line in enumerate(open(path), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            yield start, " ".join(text.split())


def block_figures(path):
    """Arrivals that the block's session took at each input, by side."""
    arrivals = {}
    for line in open(path):
        words = line.split()
        if len(words) == 9 and words[0] == "input" and words[3] != "-":
            arrivals[(words[1], "max")] = float(words[3])
        if len(words) == 9 and words[0] == "input" and words[6] != "-":
            arrivals[(words[1], "min")] = float(words[6])
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the views")
    parser.add_argument("--sdc", required=True, help="functional constraints of the views")
    parser.add_argument("--ports", required=True, help="port figures of one corner's session")
    parser.add_argument("--module", default="dpp")
    parser.add_argument("--top", default="dpp_top")
    parser.add_argument("--instance", default="u_dpp")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdc", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"views-top: no ports of module {args.module} in {args.netlist}")
    write_netlist(args.out_netlist, args.top, args.module, args.instance, ports)

    # Budgets from the views' constraints
    kept = []
    delays = []
    for number, text in commands(args.sdc):
        verb = text.split()[0]
        found = PORT_DELAY.match(text)
        if found:
            command, value, clock, side, port = found.groups()
            delays.append((command, float(value), clock, side, port))
        elif verb in KEPT and "get_pins" not in text and "get_cells" not in text:
            kept.append(text)
        elif verb in ("current_design", "set_driving_cell"):
            continue
        else:
            sys.exit(f"views-top: {args.sdc} line {number} not understood: {text[:80]}")
    if not delays:
        sys.exit(f"views-top: no port budgets in {args.sdc}")

    # The budgets count from the mean clock arrival inside the block. The
    # chip's launching and capturing registers are balanced to it, so each
    # clock's reference arrival, late and early, is added as the block's
    # session found it.
    arrivals = block_figures(args.ports)
    reference = {}
    for command, value, clock, side, port in delays:
        if command == "set_input_delay" and (port, side) in arrivals:
            reference.setdefault((clock, side), []).append(arrivals[(port, side)] - value)
    for (clock, side), values in sorted(reference.items()):
        if max(values) - min(values) > 0.001:
            sys.exit(f"views-top: {clock} {side} reference arrival differs between inputs, "
                     f"{min(values):.3f} to {max(values):.3f} ns")
    clocks = {clock for command, value, clock, side, port in delays}
    missing = [f"{clock} {side}" for clock in sorted(clocks) for side in ("max", "min")
               if (clock, side) not in reference]
    if missing:
        sys.exit(f"views-top: no reference arrival for {', '.join(missing)} in {args.ports}")

    with open(args.out_sdc, "w") as out:
        out.write(f"# Stand-in top of {args.module}, from {args.sdc} and {args.ports}\n")
        for clock, side in sorted(reference):
            out.write(f"# reference arrival {clock} {side} {reference[(clock, side)][0]:.4f}\n")
        for text in kept:
            out.write(text + "\n")
        for command, value, clock, side, port in delays:
            other = "min" if side == "max" else "max"
            if command == "set_input_delay":
                value += reference[(clock, side)][0]
            else:
                value -= reference[(clock, other)][0]
            out.write(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                      f"[get_ports {{{port}}}]\n")
    print(f"views-top: {len(list(bits(ports)))} ports, {len(delays)} port delays, "
          + ", ".join(f"{clock} {side} {values[0]:.3f} ns" for (clock, side), values in sorted(reference.items())))


if __name__ == "__main__":
    main()
