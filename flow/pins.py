#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pins.py  Port positions along the die edges
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re


# ---------------------------------------------------------------------------
# DEF and LEF reading
# ---------------------------------------------------------------------------

def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [part.split() for part in body.group(1).split(";") if part.strip()] if body else []


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for words in statements(text, "COMPONENTS"):
        if "FIXED" in words or "PLACED" in words:
            at = words.index("(")
            components[words[1].replace("\\", "")] = (words[2], int(words[at + 1]) / dbu,
                                                      int(words[at + 2]) / dbu, words[at + 4])
    ports = [words[1] for words in statements(text, "PINS")]
    return die, components, ports


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def bits(ports, name):
    found = [port for port in ports if re.fullmatch(rf"{re.escape(name)}(\[\d+\])?", port)]
    return sorted(found, key=lambda port: int(re.search(r"\[(\d+)\]", port).group(1)) if "[" in port else -1)


def box_of(components, sizes, wrapper):
    for name, (master, x, y, orient) in components.items():
        if re.match(rf"{wrapper}[./](.*[./])?u_macro$", name):
            width, height = sizes[master]
            return x, y, x + width, y + height
    raise SystemExit(f"pins: no macro in {wrapper}")


# ---------------------------------------------------------------------------
# Placement along an edge
# ---------------------------------------------------------------------------

def spread(names, low, high, pitch, centre=None):
    """Positions on the pitch grid, about the centre and inside [low, high]."""
    span = (len(names) - 1) * pitch
    if span > high - low:
        raise SystemExit(f"pins: {len(names)} pins need {span:.1f} um, only {high - low:.1f} um is free")
    centre = (low + high) / 2 if centre is None else centre
    start = min(max(centre - span / 2, low), high - span)
    start = math.ceil(start / pitch) * pitch
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--horizontal-layer", required=True)
    parser.add_argument("--vertical-layer", required=True)
    parser.add_argument("--horizontal-pitch", type=float, required=True)
    parser.add_argument("--vertical-pitch", type=float, required=True)
    parser.add_argument("--clearance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components, ports = read_def(args.def_path)
    sizes = lef_sizes(args.lef)
    die_llx, die_lly, die_urx, die_ury = die

    win = box_of(components, sizes, "u_win_ram")
    fft_d128 = box_of(components, sizes, "u_fft_d128")
    fft_d32 = box_of(components, sizes, "u_fft_d32")
    bg = box_of(components, sizes, "u_bg_ram")
    acc_lo = box_of(components, sizes, "u_acc_lo")

    # West edge, between the north and south rows, centred on the upper band
    # beside the window unit where it fits. The clock sits mid-bus.
    adc = bits(ports, "adc_i") + bits(ports, "adc_q") + bits(ports, "adc_valid")
    half = len(adc) // 2
    west = adc[:half] + ["rst_sample_n", "clk_sample"] + adc[half:]
    west_low = acc_lo[3] + args.clearance
    west_high = min(win[1], fft_d128[1]) - args.clearance
    west_centre = (fft_d32[3] + west_high) / 2

    # South edge, east of u_bg_ram
    south = (bits(ports, "mark_valid") + bits(ports, "mark_revolution") + bits(ports, "mark_azimuth")
             + bits(ports, "test_mode") + bits(ports, "scan_en")
             + [name for index in range(8) for name in (f"scan_in[{index}]", f"scan_out[{index}]")])
    south_low = bg[2] + args.clearance
    south_high = die_urx - args.clearance

    # East edge, beside the lower band, where the FIFO and the AHB slave sit
    ahb_in = (bits(ports, "ahb_hsel") + bits(ports, "ahb_htrans") + bits(ports, "ahb_hwrite")
              + bits(ports, "ahb_hsize") + bits(ports, "ahb_hready") + bits(ports, "ahb_haddr")
              + bits(ports, "ahb_hwdata"))
    ahb_out = bits(ports, "ahb_hreadyout") + bits(ports, "ahb_hresp") + bits(ports, "ahb_hrdata")
    result = bits(ports, "res_ready") + bits(ports, "res_valid") + bits(ports, "res_data")
    east = result + bits(ports, "irq") + ["rst_fabric_n", "clk_fabric"] + ahb_out + ahb_in
    east_low = die_lly + args.clearance
    east_high = fft_d32[1] - args.clearance

    placed = set(west) | set(south) | set(east)
    missing = sorted(set(ports) - placed)
    unknown = sorted(placed - set(ports))
    if missing or unknown:
        raise SystemExit(f"pins: no side for {missing}, not ports {unknown}")

    with open(args.out, "w") as out:
        out.write("# ---------------------------------------------------------------------------\n")
        out.write(f"# {os.path.basename(args.out)}  Generated by flow/pins.py\n")
        out.write("# ---------------------------------------------------------------------------\n\n")
        sides = (("west", west, west_low, west_high, west_centre), ("south", south, south_low, south_high, None),
                 ("east", east, east_low, east_high, None))
        for side, names, low, high, centre in sides:
            vertical = side == "south"
            layer = args.vertical_layer if vertical else args.horizontal_layer
            pitch = args.vertical_pitch if vertical else args.horizontal_pitch
            for name, offset in spread(names, low, high, pitch, centre):
                x = offset if vertical else (die_llx if side == "west" else die_urx)
                y = die_lly if vertical else offset
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                          f"-force_to_die_boundary\n")
    print(f"pins: {len(west)} west, {len(south)} south, {len(east)} east")


if __name__ == "__main__":
    main()
