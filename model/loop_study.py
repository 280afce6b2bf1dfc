#!/usr/bin/env python3
# Frequency loop and canceller study

import argparse
import os
import re
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hfe_model as model
import hfe_signal

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RECOMMENDED = {"nco_freq": hfe_signal.nco_word(hfe_signal.NOMINAL_IF_HZ), "kp": 14, "ki": 14, "step": 2}

STEP_WORD = 8000
WORDS = 12000
STEP_HZ = 25e6
SETTLE_WINDOW = 256
SETTLE_HZ = 1e6
TAIL = 2000
CANCEL_WORDS = 48000
CANCEL_WINDOW = 8000

CASES = (
    ("-6 dB", -6.0, 0.5),
    ("-3 dB", -3.0, 0.5),
    ("0 dB", 0.0, 0.5),
    ("+1 dB", 1.0, 0.5),
    ("+3 dB", 3.0, 0.5),
    ("0 dB, X only", 0.0, 1.0),
)


def design_taps():
    with open(os.path.join(ROOT, "rtl", "hfe.sv")) as handle:
        found = re.search(r"parameter\s+int\s+CANCEL_TAPS\s*=\s*(\d+)", handle.read())
    if not found:
        raise RuntimeError("rtl/hfe.sv gives no CANCEL_TAPS")
    return int(found.group(1))


def hertz(nco_units):
    return nco_units / 2.0**32 * hfe_signal.SAMPLE_RATE_HZ


def step_case(arguments):
    label, level_db, x_share, kp, ki, detector = arguments
    stimulus = hfe_signal.Stimulus(words=WORDS, level_db=level_db, x_share=x_share,
                                   if_steps=[(STEP_WORD, STEP_HZ)], seed=5)
    config = model.Config(nco_freq=RECOMMENDED["nco_freq"], loop_enable=True, kp=kp, ki=ki,
                          cancel_taps=design_taps(), detector=detector)
    trace = model.HfeModel(config).run(hfe_signal.generate(stimulus))

    # measure the residual error and the jitter at the end
    c = hertz(trace["c"].astype(float))
    tail = c[-TAIL:]
    residual = tail.mean() - STEP_HZ

    # find where the averaged correction settles on the offset
    average = np.convolve(c, np.ones(SETTLE_WINDOW) / SETTLE_WINDOW, mode="valid")
    after = average[STEP_WORD:]
    outside = np.nonzero(np.abs(after - STEP_HZ) > SETTLE_HZ)[0]
    settled = len(outside) == 0 or outside[-1] < len(after) - TAIL
    settling = int(outside[-1] + 1 + SETTLE_WINDOW) if len(outside) else SETTLE_WINDOW
    locked = settled and tail.std() < SETTLE_HZ
    average_power = trace["A"][STEP_WORD - TAIL:STEP_WORD].mean() / model.A_RESET
    return {"label": label, "detector": detector, "kp": kp, "ki": ki,
            "settling": settling if settled else None, "residual_khz": residual / 1e3,
            "jitter_khz": tail.std() / 1e3, "locked": locked, "A": average_power}


def image_level_db(bb):
    samples = []
    for value in bb:
        samples.extend(complex(i, q) for i, q in model.unpack_bb(int(value)))
    o = np.array(samples)
    return 20.0 * np.log10(abs(np.mean(o * o)) / (2.0 * np.mean(abs(o) ** 2)))


def canceller_case(step):
    stimulus = hfe_signal.Stimulus(words=CANCEL_WORDS, seed=7)
    config = model.Config(nco_freq=RECOMMENDED["nco_freq"], step=step, cancel_taps=design_taps())
    trace = model.HfeModel(config).run(hfe_signal.generate(stimulus))
    bb = trace["bb_x"][trace["bb_valid"]]
    return step, image_level_db(bb[:CANCEL_WINDOW]), image_level_db(bb[-CANCEL_WINDOW:])


def print_step_table(rows, title):
    print(title)
    print(f"{'level':<14}{'A / 2**29':>10}{'settling':>10}{'residual kHz':>14}{'jitter kHz':>12}{'locked':>8}")
    for row in rows:
        settling = str(row["settling"]) if row["settling"] is not None else "none"
        print(f"{row['label']:<14}{row['A']:>10.3f}{settling:>10}{row['residual_khz']:>14.0f}"
              f"{row['jitter_khz']:>12.0f}{'yes' if row['locked'] else 'no':>8}")
    print()


def main():
    parser = argparse.ArgumentParser(description="frequency loop and canceller study on the reference model")
    parser.add_argument("--sweep", action="store_true", help="also sweep KP and KI")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    kp = RECOMMENDED["kp"]
    ki = RECOMMENDED["ki"]

    print(f"CANCEL_TAPS {design_taps()} as in rtl/hfe.sv")
    print(f"IF step of {STEP_HZ / 1e6:.0f} MHz at word {STEP_WORD}, {WORDS} words, "
          f"settled when the {SETTLE_WINDOW}-cycle mean of c stays within "
          f"{SETTLE_HZ / 1e6:.0f} MHz of the offset;", flush=True)
    print(f"locked when settled and the jitter of c is below {SETTLE_HZ / 1e6:.0f} MHz rms")
    print()
    with Pool(arguments.jobs) as pool:
        jobs = [(label, level, share, kp, ki, "normalized") for label, level, share in CASES]
        jobs += [(label, level, share, kp, ki, "raw") for label, level, share in CASES]
        rows = pool.map(step_case, jobs)
        print_step_table(rows[:len(CASES)], f"normalized detector, KP {kp}, KI {ki}")
        print_step_table(rows[len(CASES):], f"raw detector (n = D >> 3), KP {kp}, KI {ki}")

        # compare canceller steps with the loop off
        print(f"canceller, loop off, image level of X in dB over the first and last "
              f"{CANCEL_WINDOW} of {CANCEL_WORDS} cycles")
        print(f"{'CANCEL_STEP':<14}{'first':>8}{'last':>8}")
        for step, first, last in pool.map(canceller_case, [0, 1, 2, 3]):
            print(f"{step:<14}{first:>8.1f}{last:>8.1f}")
        print()

        # sweep the gains
        if arguments.sweep:
            print("gain sweep, worst case over the levels")
            print(f"{'KP':>4}{'KI':>4}{'settling':>10}{'jitter kHz':>12}{'locked':>8}")
            grid = [(p, i) for p in (11, 12, 13, 14, 15) for i in (13, 14, 15)]
            jobs = [(label, level, share, p, i, "normalized")
                    for p, i in grid for label, level, share in CASES]
            results = pool.map(step_case, jobs)
            for index, (p, i) in enumerate(grid):
                group = results[index * len(CASES):(index + 1) * len(CASES)]
                locked = all(row["locked"] for row in group)
                settling = max(row["settling"] or WORDS for row in group)
                jitter = max(row["jitter_khz"] for row in group)
                print(f"{p:>4}{i:>4}{settling:>10}{jitter:>12.0f}{'yes' if locked else 'no':>8}")
            print()

    print("recommended registers")
    print(f"NCO_FREQ     0x{RECOMMENDED['nco_freq']:08X}  ({hfe_signal.NOMINAL_IF_HZ / 1e9:.4f} GHz IF)")
    print(f"LOOP_GAIN    0x{(ki << 8) | kp:08X}  (KP {kp}, KI {ki})")
    print(f"CANCEL_STEP  0x{RECOMMENDED['step']:08X}")


if __name__ == "__main__":
    main()
