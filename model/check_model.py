# ---------------------------------------------------------------------------
# check_model.py  Self-checks of the reference model
# ---------------------------------------------------------------------------
"""Usage: python3 model/check_model.py [--eco] [CASES_DIR]. Exits 1 when a
check fails. With CASES_DIR, the written cases are also read back and
replayed, under the rule of the changed revision with --eco.
"""

import math
import pathlib
import random
import sys

import numpy as np

import dpp_model as model
import gen_cases

FFT_ERROR_LSB     = 6.0
CORDIC_ERROR_LSB  = 10.0
SOLVE_ERROR_LSB   = 16.0
WIND_ERROR_CM_S   = 40.0

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
    if not passed:
        failures.append(name)


# ---------------------------------------------------------------------------
# FFT against a floating-point DFT
# ---------------------------------------------------------------------------

def check_fft(n_points):
    bits = model.log2_points(n_points)
    rng = random.Random(n_points)
    frames = []
    for _ in range(40):
        frames.append([(rng.randint(-16384, 16384), rng.randint(-16384, 16384)) for _ in range(n_points)])
    for k in (-n_points // 2, -1, 0, 1, n_points // 2 - 1, 37):
        angle = [2.0 * math.pi * k * n / n_points for n in range(n_points)]
        frames.append([(round(16000 * math.cos(a)), round(16000 * math.sin(a))) for a in angle])

    worst = 0.0
    for frame in frames:
        storage = model.fft_frame(frame, n_points)
        reference = np.fft.fft(np.array([complex(re, im) for re, im in frame])) / n_points
        for n, (re, im) in enumerate(storage):
            worst = max(worst, abs(complex(re, im) - reference[model.bit_reverse(n, bits)]))
    report(f"fft {n_points} vs DFT", worst <= FFT_ERROR_LSB, f"worst error {worst:.2f} LSB over {len(frames)} frames")


def check_overflow_case(n_points):
    half = n_points // 8
    positions = {half: (2047, 2047), 3 * half: (-2047, 2047), 5 * half: (-2047, -2047), 7 * half: (2047, -2047)}
    samples = [(1,) + positions.get(n, (0, 0)) for n in range(n_points)]
    for coefficient in (0x7FFF, 0xFFFF):
        try:
            peaks = []
            model.fft_frame(model.window_frame(samples, [coefficient] * n_points), n_points, peaks)
            report(f"fft {n_points} full scale {coefficient:04x}", max(peaks) <= 32767,
                   f"largest component per stage {peaks}")
        except model.ModelError as error:
            report(f"fft {n_points} full scale {coefficient:04x}", False, str(error))


# ---------------------------------------------------------------------------
# Bit reversal orders
# ---------------------------------------------------------------------------

def check_bitrev(n_points):
    permutation = [model.bitrev_permutation(a, n_points) for a in range(n_points)]
    order_four = all(model.bitrev_address(4, a, n_points) == a for a in range(n_points))
    order_two = any(model.bitrev_address(2, a, n_points) != a for a in range(n_points))
    report(f"bitrev {n_points} order", order_four and order_two and sorted(permutation) == list(range(n_points)),
           "P is a permutation of order four")

    # Addresses over eight frames and every boundary between them
    addresses = [model.bitrev_address(f, n, n_points) for f in range(8) for n in range(n_points)]
    repeats = sum(1 for a, b in zip(addresses, addresses[1:]) if a == b)
    report(f"bitrev {n_points} adjacent", repeats == 0, f"{repeats} adjacent repeats in {len(addresses)} cycles")

    # Buffer replay: read in cycle t, write the same address in cycle t+1
    memory = [None] * n_points
    wrong = 0
    pending = None
    for f in range(8):
        for n in range(n_points):
            address = model.bitrev_address(f, n, n_points)
            if pending is not None:
                memory[pending[0]] = pending[1]
            value = memory[address]
            if f > 0:
                wanted = ("frame", f - 1, "bin", n ^ (n_points // 2))
                wrong += value != wanted
            pending = (address, ("frame", f, "bin", model.bit_reverse(n, model.log2_points(n_points))))
    report(f"bitrev {n_points} buffer", wrong == 0, f"{wrong} wrong bins in frames 1 to 7")


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------

def check_cordic():
    errors = []
    for azimuth in range(4096):
        c, s = model.cordic(azimuth)
        angle = 2.0 * math.pi * azimuth / 4096
        errors += [c - 16384 * math.cos(angle), s - 16384 * math.sin(angle)]
    worst = max(abs(e) for e in errors)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    report("cordic vs cos and sin", worst <= CORDIC_ERROR_LSB,
           f"worst error {worst:.2f} LSB, rms {rms:.2f} LSB over 4096 azimuths")


# ---------------------------------------------------------------------------
# Solve against floating-point least squares
# ---------------------------------------------------------------------------

def check_solve():
    rng = random.Random(7)
    worst = 0.0
    trials = 0
    for _ in range(300):
        a = rng.uniform(-500, 500)
        b = rng.uniform(-2500, 2500)
        c = rng.uniform(-2500, 2500)
        count = rng.randint(3, 24)
        offset = rng.randint(0, 4095)
        azimuths = [(offset + round(i * 4096 / count)) % 4096 for i in range(count)]
        sums = model.RevolutionSums()
        rows = []
        velocities = []
        for azimuth in azimuths:
            cosine, sine = model.cordic(azimuth)
            velocity = round(a + b * cosine / 16384 + c * sine / 16384)
            sums.add(cosine, sine, velocity)
            rows.append([1.0, cosine / 16384, sine / 16384])
            velocities.append(velocity)
        wind = model.solve(sums, 4096, 4096)
        fitted = np.linalg.lstsq(np.array(rows), np.array(velocities, dtype=float), rcond=None)[0]
        if not wind.fit:
            report("solve vs least squares", False, f"no fit on {count} spread azimuths")
            return
        worst = max(worst, abs(wind.w - fitted[0]), abs(wind.v - fitted[1]), abs(wind.u - fitted[2]))
        trials += 1

    # Singular systems
    single = model.RevolutionSums()
    for _ in range(3):
        single.add(*model.cordic(1000), 500)
    singular = not model.solve(single, 4096, 4096).fit
    report("solve vs least squares", worst <= SOLVE_ERROR_LSB and singular,
           f"worst error {worst:.2f} LSB over {trials} spread sets, one azimuth gives no fit: {singular}")


# ---------------------------------------------------------------------------
# Classifier corner cases
# ---------------------------------------------------------------------------

def check_classifier():
    n_points = 256
    z = [0] * n_points
    for n in (10, 11, 12):
        z[n] = 3000
    for n in (251, 252, 253):
        z[n] = 5000
    z[255] = 60000
    result = model.classify_spectrum(z, 1000, 65535, 2)
    ends = [run.start + run.width - 1 for run in result.runs]
    passed = ends == [12, 253, 255] and result.best.start == 251 and result.best.width == 3
    report("classify run ends", passed, f"run ends {ends}, best start {result.best.start}")

    z = [0] * n_points
    for n in (253, 254, 255):
        z[n] = 4000
    result = model.classify_spectrum(z, 1000, 65535, 2)
    report("classify open last run", result.found and result.best.width == 3, f"best width {result.best.width}")

    z = [0] * n_points
    z[128] = 9000
    for n in (140, 141, 142):
        z[n] = 2000
    base = model.classify_spectrum(z, 1000, 65535, 2, ht_level=64, eco=False)
    eco = model.classify_spectrum(z, 1000, 65535, 2, ht_level=64, eco=True)
    report("classify eco rule", base.best.start == 140 and eco.best.start == 128,
           f"base keeps {base.best.start}, eco keeps {eco.best.start}")


def check_level_edges():
    # (level, peak of a one-bin run, kept by the changed rule)
    edges = [(0x40, 0x3FFF, True), (0x40, 0x4000, False), (0x40, 0x40FF, False), (0x40, 0x4100, False),
             (0, 0x0040, False), (0, 0x00FF, False), (1, 0x00FF, True), (1, 0x0100, False),
             (255, 0xFEFF, True), (255, 0xFF00, False), (255, 0xFFFF, False)]
    wrong = []
    for level, peak, kept in edges:
        z = [0] * 256
        z[50] = peak
        eco = model.classify_spectrum(z, 0x40, 65535, 3, ht_level=level, eco=True)
        base = model.classify_spectrum(z, 0x40, 65535, 3, ht_level=level, eco=False)
        if eco.found != kept or base.found:
            wrong.append(f"level {level:02x} peak {peak:04x}")

    # Runs of MIN_WIDTH and more are kept whatever their peak
    z = [0] * 256
    z[100:103] = [0x9000, 0xFFFF, 0x9000]
    wide = model.classify_spectrum(z, 0x40, 65535, 3, ht_level=1, eco=True)
    if not wide.found:
        wrong.append("wide run above the level")
    report("classify level edges", not wrong, f"{len(edges) + 1} cases, wrong: {', '.join(wrong) or 'none'}")


# ---------------------------------------------------------------------------
# Configuration: read-back and writes while running
# ---------------------------------------------------------------------------

def check_config():
    wrong = []
    for eco, expected in ((False, 0x0003), (True, 0xA503)):
        config = model.Config(eco=eco)
        config.write(model.REG_CLASSIFY, 0xFFFF_A503)
        if config.read(model.REG_CLASSIFY) != expected:
            wrong.append(f"CLASSIFY reads {config.read(model.REG_CLASSIFY):04x} with eco {eco}")

    # A write started at stream cycle 1000 reaches the first bins from 1048
    config = model.Config(eco=True)
    config.timed = [(1000, model.REG_CLASSIFY, 0x2003)]
    for take, level in ((983, 0), (1048, 0x20)):
        if config.final_frame_settings(take).ht_level != level:
            wrong.append(f"take at {take} does not see level {level:02x}")
    for take in (984, 1047):
        try:
            config.final_frame_settings(take)
            wrong.append(f"take at {take} decided")
        except model.ModelError:
            pass
    try:
        model.Config.from_writes([(model.REG_CTRL, 1)], timed=[(10, model.REG_VEL_SCALE, 1)])
        wrong.append("timed VEL_SCALE write accepted")
    except model.ModelError:
        pass
    report("configuration", not wrong, f"read-back and timed writes, wrong: {', '.join(wrong) or 'none'}")


# ---------------------------------------------------------------------------
# Cases: wind recovery and replay of the files
# ---------------------------------------------------------------------------

def check_wind_recovery():
    case = gen_cases.workload_case()
    result = model.run(model.Config.from_writes(case.writes), case.stim)
    winds = [r.detail for r in result.records if r.kind == "wind"]
    wanted = gen_cases.WORKLOAD_WIND_CM_S
    if not winds:
        report("workload wind recovery", False, "no wind record")
        return
    worst = 0.0
    for wind in winds:
        worst = max(worst, abs(wind["u"] - wanted[0]), abs(wind["v"] - wanted[1]), abs(wind["w"] - wanted[2]))
    fitted = ", ".join(f"({w['u']}, {w['v']}, {w['w']})" for w in winds)
    report("workload wind recovery", worst <= WIND_ERROR_CM_S,
           f"chosen {wanted} cm/s, fitted {fitted}, worst {worst:.0f} cm/s")


def read_hex(path):
    words = [int(line, 16) for line in path.read_text().split()]
    if words[0] != len(words) - 1:
        raise ValueError(f"{path}: count {words[0]} for {len(words) - 1} words")
    return words[1:]


def read_timed(path):
    if not path.exists():
        return []
    timed = []
    for word in read_hex(path):
        cycle = word >> 76
        if (word >> 44) & 0xFFFFFFFF != cycle + model.CONFIG_DELAY_MAX:
            raise ValueError(f"{path}: deadline of the write at {cycle} is not {model.CONFIG_DELAY_MAX} cycles later")
        timed.append((cycle, (word >> 32) & 0xFFF, word & 0xFFFFFFFF))
    return timed


def check_files(directory, eco):
    for case_dir in sorted(p for p in pathlib.Path(directory).iterdir() if p.is_dir()):
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(case_dir / "regs.hex")]
        config = model.Config.from_writes(writes, eco=eco, timed=read_timed(case_dir / "timed_writes.hex"))
        result = model.run(config, read_hex(case_dir / "stim.hex"))
        same = ([r.word for r in result.records] == read_hex(case_dir / "expect.hex")
                and [r.cycle for r in result.records] == read_hex(case_dir / "expect_cycle.hex"))
        background = case_dir / "expect_bg.hex"
        if background.exists():
            same = same and [(b << 16) | r for b, r in result.background] == read_hex(background)
        report(f"replay {case_dir.name}", same, f"{len(result.records)} records")


def main():
    for n_points in (256, 128):
        check_fft(n_points)
        check_overflow_case(n_points)
        check_bitrev(n_points)
    check_cordic()
    check_solve()
    check_classifier()
    check_level_edges()
    check_config()
    check_wind_recovery()
    eco = "--eco" in sys.argv[1:]
    paths = [a for a in sys.argv[1:] if not a.startswith("--")]
    if paths:
        check_files(paths[0], eco)
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
