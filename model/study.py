# Beam loop gain study

import argparse
import sys
from dataclasses import dataclass

import numpy as np

from model.bae_model import (
    CHANNEL_BEAMS, CORR_LIMIT_RESET, GAIN_SHIFT, LOOP_LATENCY, PHASE_BITS,
    LoopRig, PlanEntry, wrap_error,
)

NS = 256
EPOCH_NS = 20_000
DWELL_NS = 7_500
CLOCK_NS = 1000 / 120
WINDOW = 4096
CLAMP_WINDOW = 64
RATE_OFFSET = 168
SETTLE_LIMIT = 1 * NS
GAIN_GRID = 512
GAIN_SCALES = (0.8, 1.0, 1.25)


@dataclass
class Rate:
    name: str
    nominal: int
    period: int


RATES = (
    Rate("60 Msym/s", 0x80_0000, 4267),
    Rate("40 Msym/s", 0x55_5555, 6400),
)


@dataclass
class Case:
    name: str
    target: str
    window: int = WINDOW
    rate_offset: int = 0


CASES = (
    Case("4 ns late", "late"),
    Case("target d + 12 ns", "plus12"),
    Case("target 1 us", "1us"),
    Case("4 ns late, window 64", "late", window=CLAMP_WINDOW),
    Case("4 ns late, rate 168 LSB slow", "late", rate_offset=-RATE_OFFSET),
)


# closed loop on the cycle model

def build_rig(rate, target, window, kp, ki, rate_offset=0, loop_enabled=True, dwell_ns=DWELL_NS):
    rig = LoopRig()
    channel = rig.channel
    for beam in range(CHANNEL_BEAMS):
        channel.nco.nominal[beam] = rate.nominal
    channel.nco.nominal[0] = rate.nominal + rate_offset
    channel.nco.window = window
    rig.loop.period[0] = rate.period
    rig.loop.target[0] = target
    rig.loop.kp = kp
    rig.loop.ki = ki
    rig.loop.limit = CORR_LIMIT_RESET
    rig.loop.enabled = loop_enabled
    entries = [PlanEntry(beam * dwell_ns, (beam, None, None, None)) for beam in range(CHANNEL_BEAMS)]
    rig.sequencer.write_shadow(entries, len(entries), CHANNEL_BEAMS * dwell_ns)
    rig.sequencer.arm()
    rig.sequencer.epoch = EPOCH_NS
    rig.sequencer.run()
    return rig


def run_rig(rig, dwells, dwell_ns=DWELL_NS):
    cycles = int((EPOCH_NS + dwells * CHANNEL_BEAMS * dwell_ns) / CLOCK_NS) + 200
    rig.run(cycles)
    return [record for record in rig.stamps if record.beam == 0][:dwells]


def natural_offset(rate, rate_offset, dwell_ns=DWELL_NS):
    """Boundary of the first dwell after its start, modulo the period."""
    rig = build_rig(rate, 0, WINDOW, 0, 0, rate_offset, False, dwell_ns)
    first = run_rig(rig, 1, dwell_ns)[0]
    return first.error % rate.period


def case_target(case, rate, dwell_ns=DWELL_NS):
    offset = natural_offset(rate, case.rate_offset, dwell_ns)
    if case.target == "late":
        return (offset - 4 * NS) % rate.period
    if case.target == "plus12":
        return offset + 12 * NS
    return 1000 * NS


def settle_dwell(errors, limit=SETTLE_LIMIT):
    """First dwell, counted from 1, from which every error stays below the limit."""
    settled = None
    for index, error in enumerate(errors):
        if abs(error) < limit:
            if settled is None:
                settled = index + 1
        else:
            settled = None
    return settled


# dwell-level model for the gain search

def loop_gain(period, dwell_ns=DWELL_NS, scale=1.0):
    hold = CHANNEL_BEAMS * dwell_ns / CLOCK_NS - LOOP_LATENCY
    return hold * period / (1 << PHASE_BITS) * scale


def dwell_model_settle(kp, ki, gain, period, first_error, rate_offset, window, dwells):
    error = np.full(kp.shape, float(first_error))
    previous = np.zeros(kp.shape)
    accumulated = np.zeros(kp.shape)
    inside = []
    for _ in range(dwells):
        correction = np.floor((kp * (error - previous) + ki * error) / (1 << GAIN_SHIFT))
        correction = np.clip(correction, -CORR_LIMIT_RESET, CORR_LIMIT_RESET)
        previous = error
        accumulated = np.clip(accumulated + correction, -window, window)
        inside.append(np.abs(error) < SETTLE_LIMIT)
        error = error - gain * (accumulated + rate_offset)
        error = (error + period / 2) % period - period / 2
    inside = np.array(inside)
    staying = np.flip(np.cumprod(np.flip(inside, 0), 0), 0)
    return np.where(staying.any(0), dwells - staying.sum(0) + 1, dwells + 1)


def choose_gains(dwells, dwell_ns=DWELL_NS):
    """Pick KP and KI with the fewest dwells to settle over every case and gain spread."""
    values = np.arange(0, 1 << 16, GAIN_GRID)
    kp, ki = np.meshgrid(values, values, indexing="ij")
    worst = np.zeros(kp.shape)
    total = np.zeros(kp.shape)
    starts = ((4 * NS, 0), (-4 * NS, 0), (12 * NS, 0), (-12 * NS, 0), (4 * NS, -RATE_OFFSET), (0, RATE_OFFSET))
    for scale in GAIN_SCALES:
        for rate in RATES:
            gain = loop_gain(rate.period, dwell_ns, scale)
            for first_error, rate_offset in starts:
                settle = dwell_model_settle(kp, ki, gain, rate.period, first_error, rate_offset, WINDOW, dwells)
                worst = np.maximum(worst, settle)
                total += settle
    score = worst * 10_000 + total
    index = np.unravel_index(np.argmin(score), score.shape)
    return int(kp[index]), int(ki[index]), int(worst[index])


def loop_roots(kp, ki, period, dwell_ns=DWELL_NS):
    proportional = loop_gain(period, dwell_ns) * kp / (1 << GAIN_SHIFT)
    integral = loop_gain(period, dwell_ns) * ki / (1 << GAIN_SHIFT)
    return np.abs(np.roots([1, -(2 - proportional - integral), 1 - proportional]))


# report

def show(text=""):
    print(text, flush=True)


def ns(value):
    return f"{value / NS:+.2f}"


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    show(rule)
    show("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    show(rule)
    for row in rows:
        show("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    show(rule)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Closed-loop study of the beam loop gains.")
    parser.add_argument("--dwells", type=int, default=40, help="dwells of the studied beam per run")
    parser.add_argument("--dwell-ns", type=int, default=DWELL_NS, help="dwell length, eight dwells per plan period")
    parser.add_argument("--kp", type=int, help="use this KP instead of searching")
    parser.add_argument("--ki", type=int, help="use this KI instead of searching")
    options = parser.parse_args(arguments)
    dwell_ns = options.dwell_ns

    show(f"Plan: beams 0 to 7 of channel 0, dwells of {dwell_ns} ns, "
         f"beam 0 returns every {CHANNEL_BEAMS * dwell_ns} ns")
    show(f"RATE_WINDOW {WINDOW}, CORR_LIMIT {CORR_LIMIT_RESET:#x}, TOD_STEP 0x08555555, DPLL off")

    # search the gains on the dwell-level model
    if options.kp is None or options.ki is None:
        show("Searching KP and KI on the dwell-level model ...")
        kp, ki, worst = choose_gains(options.dwells, dwell_ns)
        show(f"Chosen KP {kp}, KI {ki}: dwell-level model settles within {worst} dwells "
             f"at loop gains x{GAIN_SCALES[0]} to x{GAIN_SCALES[-1]}")
    else:
        kp, ki = options.kp, options.ki
    for rate in RATES:
        roots = ", ".join(f"{root:.2f}" for root in loop_roots(kp, ki, rate.period, dwell_ns))
        show(f"  {rate.name}: root magnitudes {roots}")

    # verify on the cycle model
    show()
    show(f"Cycle model, KP {kp}, KI {ki}, {options.dwells} dwells per run:")
    rows = []
    for case in CASES:
        for rate in RATES:
            show(f"  running {case.name} at {rate.name} ...")
            target = case_target(case, rate, dwell_ns)
            rig = build_rig(rate, target, case.window, kp, ki, case.rate_offset, True, dwell_ns)
            records = run_rig(rig, options.dwells, dwell_ns)
            errors = [record.error for record in records]
            settled = settle_dwell(errors)
            rows.append((
                case.name, rate.name, target, ns(errors[0]), settled or "never",
                ns(errors[-1]), ns(records[-1].exact_error),
                max(abs(record.accumulated) for record in records), records[-1].accumulated,
            ))
    show()
    show("Settled at dwell: first dwell, counted from 1, after which |e| stays below 1 ns.")
    show("Last exact: error of the true boundary, from the ToD fraction and the full phase.")
    print_table(("Case", "Rate", "DELAY_TARGET", "First e (ns)", "Settled at dwell",
                 "Last e (ns)", "Last exact (ns)", "Peak |ACC|", "Last ACC"), rows)

    # show the fault of a correction on e alone
    show()
    show(f"Correction on e alone (KP 0, KI {kp}), 4 ns late:")
    rows = []
    for rate in RATES:
        show(f"  running at {rate.name} ...")
        rig = build_rig(rate, case_target(CASES[0], rate, dwell_ns), WINDOW, 0, kp, 0, True, dwell_ns)
        errors = [record.error for record in run_rig(rig, options.dwells, dwell_ns)]
        tail = max(abs(error) for error in errors[-10:])
        first = " ".join(f"{error / NS:+.1f}" for error in errors[:12])
        rows.append((rate.name, first, f"{tail / NS:.2f}", settle_dwell(errors) or "never"))
    show()
    print_table(("Rate", "e of dwells 1 to 12 (ns)", "Peak |e| of last 10 (ns)", "Settled at dwell"), rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
