#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_power_breakdown.py  Power breakdown on a small and broken inputs
# ---------------------------------------------------------------------------

import json
import pathlib
import subprocess
import sys
import tempfile

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "power_breakdown.py"

NETLIST = r"""module dpp (clk_sample,
    clk_fabric,
    din,
    dout);
 input clk_sample;
 input clk_fabric;
 input [1:0] din;
 output dout;

 wire clknet_0_clk_sample;
 wire gated_clk;
 wire clknet_gated;
 wire enable;
 wire tie_high;
 wire hold_in;
 wire window_q;
 wire _001_;
 wire \u_fft.data[0] ;
 wire \u_fabric.u_registers.ctrl ;
 wire [1:0] m;

 // clock tree
 sg13g2_buf_8 clkbuf_0_clk_sample (.A(clk_sample),
    .X(clknet_0_clk_sample));
 sg13g2_slgcp_1 \u_window.u_gate.u_cell  (.CLK(clknet_0_clk_sample),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(gated_clk));
 sg13g2_buf_2 clkbuf_1_gated (.A(gated_clk),
    .X(clknet_gated));

 (* keep *)
 sg13g2_sdfrbpq_1 \u_fft.data[0]$_DFF_P_  (.CLK(clknet_0_clk_sample),
    .D(_001_),
    .Q(\u_fft.data[0] ),
    .RESET_B(tie_high),
    .SCD(window_q),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_window.hold[0]$_DFFE_PP_  (.CLK(clknet_gated),
    .D(hold_in),
    .Q(window_q),
    .RESET_B(tie_high),
    .SCD(\u_fft.data[0] ),
    .SCE(1'b0));
 sg13g2_dfrbpq_1 \u_fabric.u_registers.ctrl$_DFF_P_  (.CLK(clk_fabric),
    .D(din[1]),
    .Q(\u_fabric.u_registers.ctrl ),
    .RESET_B(tie_high));
 sg13g2_nand2_1 _000001_ (.A(din[0]),
    .B(din[1]),
    .Y(_001_));
 sg13g2_inv_1 _000002_ (.A(\u_fabric.u_registers.ctrl ),
    .Y(enable));
 sg13g2_buf_1 hold1 (.A(\u_fft.data[0] ),
    .X(hold_in));
 sg13g2_buf_1 output1 (.A(window_q),
    .X(dout));
 sg13g2_tiehi tie_hi (.L_HI(tie_high));
 sg13g2_antennanp ANTENNA_1 (.A(din[0]));
 RM_IHPSG13_2P_256x32_c2_bm_bist \u_fft_d32.u_macro  (.A_CLK(clknet_0_clk_sample),
    .A_DIN({din[1],
    din[0]}),
    .A_DOUT(m));
endmodule
"""

# Instance, cell and total power in mW
POWER = [
    ("clkbuf_0_clk_sample", "sg13g2_buf_8", 1.0),
    ("u_window.u_gate.u_cell", "sg13g2_slgcp_1", 0.1),
    ("clkbuf_1_gated", "sg13g2_buf_2", 0.2),
    ("u_fft.data[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 0.5),
    ("u_window.hold[0]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 0.4),
    ("u_fabric.u_registers.ctrl$_DFF_P_", "sg13g2_dfrbpq_1", 0.3),
    ("_000001_", "sg13g2_nand2_1", 0.05),
    ("_000002_", "sg13g2_inv_1", 0.01),
    ("hold1", "sg13g2_buf_1", 0.02),
    ("output1", "sg13g2_buf_1", 0.03),
    ("tie_hi", "sg13g2_tiehi", 0.0),
    ("ANTENNA_1", "sg13g2_antennanp", 0.0),
    ("u_fft_d32.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2.0),
    ("FILLER_0_1", "sg13g2_fill_1", 0.0),
]

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def row(name, cell, milliwatts):
    watts = milliwatts / 1e3
    return f"{name}\t{cell}\t{watts * 0.75!r}\t{watts * 0.25!r}\t0.0\t{watts!r}"


def report_text(rows=None):
    rows = POWER if rows is None else rows
    return "\n".join([HEADER] + [row(*one) for one in rows]) + "\n"


def run(folder, instances, netlist, *extra):
    command = [sys.executable, str(SCRIPT), "--instances", str(instances), "--netlist", str(netlist), *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=folder)


def columns(text, label):
    for line in text.splitlines():
        if line.startswith(label + " "):
            return line[len(label):].split()
    return None


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def good(folder):
    instances = folder / "instances.tsv"
    netlist = folder / "dpp.v"
    report = folder / "report.json"
    instances.write_text(report_text())
    netlist.write_text(NETLIST)
    report.write_text(json.dumps({"figures": {"power_mw": 4.61, "clock_power_mw": 1.3, "sequential_power_mw": 1.2,
                                              "combinational_power_mw": 0.11, "macro_power_mw": 2.0}}))
    result = run(folder, instances, netlist, "--report", str(report), "--out", str(folder / "out.txt"))
    if result.returncode != 0:
        return f"exit {result.returncode}: {result.stderr.strip()}"
    text = (folder / "out.txt").read_text()
    expected = {
        "Clock network": ["1.30", "28.2"],
        "Registers, gated": ["0.40", "8.7"],
        "Registers, ungated": ["0.80", "17.4"],
        "Combinational logic": ["0.11", "2.4"],
        "Macros": ["2.00", "43.4"],
        "Total": ["4.61", "100.0"],
        "u_fft.(rest)": ["0.00", "0.00", "0.50", "0.05", "0.00", "0.00", "0.55", "11.9", "0.33"],
        "u_window": ["0.30", "0.40", "0.00", "0.06", "0.00", "0.00", "0.76", "16.5", "0.33"],
        "u_fabric.u_registers": ["0.00", "0.00", "0.30", "0.00", "0.00", "0.00", "0.30", "6.5", "0.00"],
        "top": ["1.00", "0.00", "0.00", "0.00", "0.00", "0.00", "1.00", "21.7", "0.00"],
        "u_window.hold": ["u_window.u_gate.u_cell", "1", "1", "0.40", "0.63", "1033.33", "1.03", "22.4"],
        "u_window.u_gate.u_cell": ["clk_sample", "1", "0.30", "0.40", "400.00", "0.70", "15.2"],
        "clk_fabric (ungated)": ["clk_fabric", "1", "0.00", "0.30", "300.00", "0.30", "6.5"],
    }
    for label, values in expected.items():
        found = columns(text, label)
        if found != values:
            return f"row {label!r} reads {found}, expected {values}"
    return None


def failing(change, phrase):
    def case(folder):
        instances = folder / "instances.tsv"
        netlist = folder / "dpp.v"
        instances.write_text(report_text())
        netlist.write_text(NETLIST)
        extra = change(folder, instances, netlist)
        result = run(folder, instances, netlist, *(extra if isinstance(extra, list) else []))
        lines = result.stderr.strip().splitlines()
        if result.returncode == 0:
            return "exit 0"
        if len(lines) != 1 or phrase not in lines[0]:
            return f"reason {result.stderr.strip()!r} lacks {phrase!r}"
        return None
    return case


def truncated(folder, instances, netlist):
    text = instances.read_text()
    instances.write_text(text[:text.rindex("\t", 0, len(text) - 1) - 20])


def untraced(folder, instances, netlist):
    netlist.write_text(NETLIST.replace(".CLK(clk_fabric)", ".CLK(_001_)"))


def report_mismatch(folder, instances, netlist):
    report = folder / "report.json"
    report.write_text(json.dumps({"figures": {"power_mw": 5.0, "clock_power_mw": 1.3, "sequential_power_mw": 1.2,
                                              "combinational_power_mw": 0.11, "macro_power_mw": 2.0}}))
    return ["--report", str(report)]


CASES = {
    "good input": good,
    "missing report": failing(lambda folder, instances, netlist: instances.unlink(), "cannot read"),
    "missing netlist": failing(lambda folder, instances, netlist: netlist.unlink(), "cannot read"),
    "empty report": failing(lambda folder, instances, netlist: instances.write_text(""), "is empty"),
    "unknown header": failing(lambda folder, instances, netlist: instances.write_text(
        report_text().replace("total_w", "power_w")), "unknown header"),
    "truncated row": failing(truncated, "columns, expected 6"),
    "power not a number": failing(lambda folder, instances, netlist: instances.write_text(
        report_text().replace("0.0\t", "n/a\t", 1)), "not a number"),
    "row total does not add up": failing(lambda folder, instances, netlist: instances.write_text(
        report_text() + "extra\tsg13g2_buf_1\t1e-6\t0.0\t0.0\t2e-6\n"), "do not add up"),
    "instance not in netlist": failing(lambda folder, instances, netlist: instances.write_text(
        report_text(POWER + [("rebuffer9", "sg13g2_buf_1", 0.01)])), "not in the netlist"),
    "instance not in report": failing(lambda folder, instances, netlist: instances.write_text(
        report_text([one for one in POWER if one[0] != "hold1"])), "not in the power report"),
    "clock not traced": failing(untraced, "cannot be traced"),
    "total against sign-off": failing(report_mismatch, "sign-off states"),
}


def run_cases(cases):
    passed = failed = 0
    for name, case in cases.items():
        with tempfile.TemporaryDirectory() as folder:
            problem = case(pathlib.Path(folder))
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    return run_cases(CASES)


if __name__ == "__main__":
    sys.exit(main())
