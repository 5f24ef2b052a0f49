#!/usr/bin/env python3
"""Self-test of the bit-exact model against properties fixed by the specification."""

import argparse
import cmath
import importlib.util
import math
import random
import re
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]


def load_model(path):
    spec = importlib.util.spec_from_file_location("ulfe_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_filterbank(m, package):
    """A tone at a user's centre reaches that user only, at gain one."""
    taps, coef = m.read_package(package)
    amplitude = 8000
    gain = sum(coef) / 32768
    failures = []
    for user in range(m.USERS):
        cycles = (2 * user + 1) / 8
        rotated = []
        for n in range(64 * taps):
            value = amplitude * cmath.exp(2j * math.pi * cycles * n)
            rotated.append(m.rotate(n, round(value.real), round(value.imag)))
        blocks, _ = m.filterbank(rotated, coef, taps)
        expected = amplitude * gain * 1j ** (3 * user)
        for k in range(taps, len(blocks)):
            for c, (i, q) in enumerate(blocks[k]):
                if c == user and abs(complex(i, q) - expected) > 2:
                    failures.append(f"user {user} block {k}: {i, q} against {expected:.1f}")
                if c != user and abs(complex(i, q)) > 2:
                    failures.append(f"tone of user {user} leaks {i, q} into user {c}")
    return failures


def check_nco(m, package):
    """Derotation by a known phase brings the sample back onto the I axis."""
    table = m.sine_table()
    amplitude = 20000
    failures = []
    for q in range(4):
        for k in (0, 1, 37, 128, 200, 255):
            phi = (q << 30) | (k << 22)
            value = amplitude * cmath.exp(2j * math.pi * phi / 2 ** 32)
            cos, sin = m.cos_sin(table[k], q)
            i, q_out = m.derotate(round(value.real), round(value.imag), cos, sin)
            if abs(i - amplitude) > 2 or abs(q_out) > 2:
                failures.append(f"phi {phi:#010x}: {i, q_out}")
    return failures


def check_cordic(m, package):
    """The angle of D matches atan2 within the CORDIC's resolution."""
    table_error = sum(abs(a - 2 ** 15 * math.atan(2.0 ** -i) / math.pi)
                      for i, a in enumerate(m.CORDIC_ANGLES))
    bound = table_error + 2
    rng = random.Random(3)
    failures = []
    for trial in range(3000):
        bits = rng.choice((1, 4, 12, 18, 30, 54))
        d_re = rng.randint(-(1 << bits), 1 << bits)
        d_im = rng.randint(-(1 << bits), 1 << bits)
        if d_re == 0 and d_im == 0:
            continue
        exact = math.atan2(d_im, d_re) * 32768 / math.pi
        error = (m.angle(d_re, d_im) - exact + 32768) % 65536 - 32768
        if abs(error) > bound:
            failures.append(f"D = ({d_re}, {d_im}): error {error:.2f} beyond {bound:.2f}")
    if m.angle(0, 0) != 0:
        failures.append("D = 0 must give theta 0")
    return failures


def check_farrow(m, package):
    """mu = 0 returns x1, and a cubic is interpolated exactly up to rounding."""
    rng = random.Random(5)
    failures = []
    for trial in range(500):
        x = [rng.randint(-32768, 32767) for _ in range(4)]
        if m.interpolate(*x, 0) != x[1]:
            failures.append(f"{x} at mu 0 gives {m.interpolate(*x, 0)}")
        a, b, c, d = (rng.uniform(-2000, 2000) for _ in range(4))
        poly = [a + b * n + c * n * n + d * n ** 3 for n in (-1, 0, 1, 2)]
        if max(abs(v) for v in poly) > 30000:
            continue
        mu = rng.randrange(1 << 30) & ~((1 << 14) - 1)
        t = mu / 2 ** 30
        samples = [round(v) for v in poly]
        exact = a + b * t + c * t * t + d * t ** 3
        if abs(m.interpolate(*samples, mu) - exact) > 2:
            failures.append(f"cubic at mu {t:.4f}: {m.interpolate(*samples, mu)} against {exact:.1f}")
    return failures


def loop_run(m, package, offset):
    """One frame of a tone at user 0's centre, offset by the given cycles per sample."""
    block = m.Model(package)
    user = m.ADDR_USER
    block.write(m.ADDR_SINE_ADDR, 0)
    for word in m.sine_table():
        block.write(m.ADDR_SINE_DATA, word)
    block.write(m.ADDR_PILOT_ADDR, 0)
    for _ in range(16):
        block.write(m.ADDR_PILOT_DATA_LO, m.pack_sample(16384, 0))
        block.write(m.ADDR_PILOT_DATA_HI, m.pack_sample(16384, 0))
    for register, value in ((m.USER_PILOT_LENGTH, 32), (m.USER_PILOT_PERIOD, 64),
                            (m.USER_LOOP_KP, 1638), (m.USER_LOOP_KI, 14746),
                            (m.USER_SCALE, 36653), (m.USER_PILOT_CONTROL, 3)):
        block.write(user + register, value)
    block.write(m.ADDR_CONTROL, m.CONTROL_RUN | m.CONTROL_LANES)
    rounds = []
    for n in range(2048):
        value = 6000 * cmath.exp(2j * math.pi * (1 / 8 + offset) * n)
        word = m.pack_sample(round(value.real), round(value.imag))
        rounds.append(((m.STROBE if n == 0 else 0) | word,) * 4)
    return [w for w in block.run(rounds).windows[0] if w.outcome == "theta"][0]


def check_loop_sign(m, package):
    """A positive residual frequency raises f and lowers r, and the reverse."""
    failures = []
    for offset, sign in ((1e-4, 1), (-1e-4, -1)):
        window = loop_run(m, package, offset)
        good = (window.theta * sign > 0 and window.freq * sign > 0
                and (window.ratio - m.ONE) * sign < 0)
        if not good:
            failures.append(f"offset {offset}: theta {window.theta}, f {window.freq}, "
                            f"r {window.ratio:#x}")
    return failures


def check_package(m, package):
    """A package whose coefficient table does not parse is refused."""
    text = package.read_text()
    table = re.search(r"COEF_RESET \[0:\d+\] = '\{\s*(-?\d+)", text)
    if not table:
        return [f"{package.name}: no COEF_RESET table to break"]
    text = text[:table.end(1)] + "x" + text[table.end(1):]
    with tempfile.TemporaryDirectory() as folder:
        broken = Path(folder) / "ulfe_pkg.sv"
        broken.write_text(text)
        for path in (broken, Path(folder) / "missing.sv"):
            try:
                m.read_package(path)
            except (m.ModelError, OSError):
                continue
            return [f"{path.name} was accepted"]
    return []


CHECKS = (check_filterbank, check_nco, check_cordic, check_farrow, check_loop_sign,
          check_package)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, default=REPO / "model" / "ulfe_model.py")
    parser.add_argument("--package", type=Path, default=REPO / "rtl" / "ulfe_pkg.sv")
    args = parser.parse_args()
    m = load_model(args.model)
    failed = 0
    for check in CHECKS:
        failures = check(m, args.package)
        name = check.__name__.removeprefix("check_")
        print(f"{'FAIL' if failures else 'pass'}  {name}")
        for line in failures[:5]:
            print(f"      {line}")
        failed += bool(failures)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
