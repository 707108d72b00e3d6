#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scale_spef.py  Corner scaling of extracted capacitance
# ---------------------------------------------------------------------------

import argparse


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--cap-scale", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Ground and coupling capacitances end in their value, as does each
    # net's total on its *D_NET line.
    in_caps = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] == "*D_NET":
                words[2] = scaled(words[2], args.cap_scale)
                line = " ".join(words) + "\n"
            elif words and words[0].startswith("*"):
                in_caps = words[0] == "*CAP"
            elif in_caps and len(words) >= 3:
                words[-1] = scaled(words[-1], args.cap_scale)
                line = " ".join(words) + "\n"
            target.write(line)


if __name__ == "__main__":
    main()
