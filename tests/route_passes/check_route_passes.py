#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_route_passes.py  Pass regions on a small layout and broken reports
# ---------------------------------------------------------------------------

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "route_passes.py"

# Two SRAMs 40 um apart on a 1000 x 600 um die, west pins from 300 to
# 400 um and a tie cell whose name starts like an SRAM's
LAYOUT = """VERSION 5.8 ;
DESIGN dpp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
COMPONENTS 4 ;
    - u_left.u_macro RM_TEST + FIXED ( 100000 100000 ) FS ;
    - u_right.u_macro RM_TEST + FIXED ( 340000 100000 ) N ;
    - u_left.u_macro_7 TIE_TEST + PLACED ( 600000 300000 ) N ;
    - _000001_ sg13g2_inv_1 + PLACED ( 700000 300000 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_i[0] + NET adc_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 300000 ) N ;
    - adc_i[1] + NET adc_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 400000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -40115 ) ( 1100 40115 )
        + FIXED ( 500000 300000 ) N ;
END PINS
END DESIGN
"""

MACROS = """MACRO RM_TEST
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
END RM_TEST
MACRO TIE_TEST
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END TIE_TEST
"""


def route(counts):
    lines = ["[INFO DRT-0194] Start detail routing."]
    for number, count in enumerate(counts):
        suffix = {1: "st", 2: "nd", 3: "rd"}.get(number, "th")
        lines += [f"[INFO DRT-0195] Start {number}{suffix} optimization iteration.",
                  f"    Completing 100% with {count} violations.",
                  f"[INFO DRT-0199]   Number of violations = {count}."]
        if count:
            lines += ["Viol/Layer      Metal2 Metal5",
                      f"Metal Spacing   {count - 1:>6} {0:>6}",
                      f"Short           {0:>6} {1:>6}"]
        lines.append("[INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 10.00 (MB)")
    lines += ["[INFO DRT-0199]   Number of violations = 0.", "[INFO DRT-0198] Complete detail routing."]
    return lines


# Only the first route counts, the one after hold repair does not
LOG = "\n".join(route([7, 5, 0]) + route([3, 0])) + "\n"


def marker(kind, layer, x, y, sources="net:a net:b"):
    return (f"violation type: {kind}\n\tsrcs: {sources}\n"
            f"\tbbox = ({x - 0.1:.4f}, {y - 0.1:.4f}) - ({x + 0.1:.4f}, {y + 0.1:.4f}) on Layer {layer}\n")


PASS_ONE = (marker("Short", "Metal5", 150.0, 201.0)
            + marker("Metal Spacing", "Metal2", 320.0, 150.0)
            + marker("Metal Spacing", "Metal2", 318.0, 160.0)
            + marker("Same Net", "Metal2", 5.0, 350.0, "net:adc_i[0] net:adc_i[0]")
            + marker("Metal Spacing", "Metal2", 800.0, 500.0))

EXPECTED = ["Pass 0: 7 markers, types and layers from the log",
            "u_left north edge", "channel u_left/u_right", "west pin span", "open core north-east",
            "summary: pass 1, 2 of 5 markers (40%) at channel u_left/u_right; no report of pass 0",
            "route_passes: PASS reports match the logs"]


def case_folder(folder):
    (folder / "layout.def").write_text(LAYOUT)
    (folder / "macros.lef").write_text(MACROS)
    (folder / "route.log").write_text(LOG)
    (folder / "route.drc.rpt-1.rpt").write_text(PASS_ONE)
    (folder / "route.drc.rpt-2.rpt").write_text("")


def run(folder, *extra):
    command = [sys.executable, str(SCRIPT), "--reports", str(folder / "route.drc.rpt"),
               "--log", str(folder / "route.log"), "--def", str(folder / "layout.def"),
               "--lef", str(folder / "macros.lef"), "--out", str(folder / "passes.txt"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def good(folder):
    case_folder(folder)
    result = run(folder, "--first-pass", "1")
    if result.returncode != 0:
        return f"exit {result.returncode}: {(result.stdout + result.stderr).strip()}"
    text = (folder / "passes.txt").read_text()
    missing = [line for line in EXPECTED if line not in text]
    if missing:
        return f"no {missing[0]!r} in the table"
    if "u_left.u_macro_7" in text or "TIE_TEST" in text:
        return "the tie cell was taken for an SRAM"
    return None


# A change may return more options for the script
def failing(change, phrase):
    def case(folder):
        case_folder(folder)
        extra = change(folder)
        result = run(folder, *(extra if isinstance(extra, list) else ["--first-pass", "1"]))
        output = result.stdout + result.stderr
        if result.returncode == 0:
            return "exit 0"
        if phrase not in output:
            return f"output {output.strip()!r} lacks {phrase!r}"
        return None
    return case


def unparsed(folder):
    path = folder / "route.drc.rpt-1.rpt"
    sources = "\tsrcs: net:a net:b\n"
    path.write_text(path.read_text().replace(sources, sources + "\tcomment: shape\n", 1))


def dropped(folder):
    (folder / "route.drc.rpt-1.rpt").write_text(PASS_ONE[:PASS_ONE.rindex("violation type")])


def other_log(folder):
    (folder / "stage.log").write_text("\n".join(route([7, 5, 1]) + route([3, 0])) + "\n")
    return ["--first-pass", "1", "--log", str(folder / "stage.log")]


def stray_report(folder):
    (folder / "route.drc.rpt-3.rpt").write_text("")


# A check of pass 0's snapshot whose second marker has a stray line
def broken_recheck(folder):
    (folder / "recheck.rpt").write_text(PASS_ONE + "\tcomment: shape\n")
    return ["--first-pass", "1", "--recheck", str(folder / "recheck.rpt")]


CASES = {
    "good input": good,
    "unparsed line": failing(unparsed, "unparsed line: \tcomment: shape"),
    "marker without a box": failing(lambda folder: (folder / "route.drc.rpt-2.rpt").write_text(
        "violation type: Short\n\tsrcs: net:a net:b\n"), "ends before its box"),
    "count against the log": failing(dropped, "FAIL pass 1: 4 markers in the report, [5] in the logs"),
    "missing report": failing(lambda folder: (folder / "route.drc.rpt-2.rpt").unlink(),
                              "FAIL pass 2: the report"),
    "first pass without a report": failing(lambda folder: ["--first-pass", "0"], "FAIL pass 0: the report"),
    "report of no pass": failing(stray_report, "belongs to no pass of the log"),
    "logs that differ": failing(other_log, "FAIL pass 2: 0 markers in the report, [0, 1] in the logs"),
    "unparsed line in the pass 0 check": failing(broken_recheck, "unparsed line: \tcomment: shape"),
    "log without a route": failing(lambda folder: (folder / "route.log").write_text("read dpp.odb\n"),
                                   "holds no pass of a detailed route"),
    "no SRAM placed": failing(lambda folder: (folder / "layout.def").write_text(
        LAYOUT.replace("RM_TEST", "sg13g2_buf_1")), "no SRAM"),
}


def main():
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "power_breakdown"))
    from test_power_breakdown import run_cases
    return run_cases(CASES)


if __name__ == "__main__":
    sys.exit(main())
