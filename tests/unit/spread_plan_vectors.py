#!/usr/bin/env python3
# ==========================================================================
# spread_plan_vectors.py
# Random plan states and their spans from SpreadPlan
# ==========================================================================
"""Writes one line per vector for ppd_spread_planner_tb: the planner's inputs
(plan state as stored, missed flag, loop count, action, new pointer) and the
outputs that model/ppd_model.py SpreadPlan gives for them, in hexadecimal.

    spread_plan_vectors.py COUNT SEED OUTPUT
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ppd_model as model

INPUTS = ("missed", "backlog", "frames", "estimate", "period", "direction", "rate_leaks", "phase",
          "frame_number", "action", "renew")
OUTPUTS = ("start_backlog", "next_backlog", "next_frames", "next_estimate", "next_period", "next_direction",
           "next_rate_leaks", "next_phase", "leak_count", "leak_raise")


def plan_state(rng):
    """A stored plan state, biased toward the edges of each rule."""
    estimate = rng.random() < 0.5
    fresh = rng.random() < 0.1
    if fresh:
        return dict(estimate=False, since=model.SPREAD_FRAMES_MAX, period=0, candidate=0)
    since = rng.choice([rng.randrange(0, 40), rng.randrange(0, 32768), 32767, 32766, 16382, 16383,
                        rng.randrange(0, 2000)])
    period = rng.randrange(2048, 16383 * 64 + 1) if estimate else 0
    if estimate and rng.random() < 0.3:
        since = max(0, min(32767, (period >> 6) + rng.randrange(-3, 3)))
    if estimate and rng.random() < 0.2:
        since = max(0, min(32767, (5 * period >> 6) + rng.randrange(-2, 2)))
    candidate = 0 if estimate else rng.choice([0, rng.randrange(32, 16384)])
    if candidate and rng.random() < 0.5:
        since = max(0, candidate + rng.randrange(-candidate // 6, candidate // 6 + 2) - 1)
    return dict(estimate=estimate, since=since, period=period, candidate=candidate)


def vector(rng):
    state = plan_state(rng)
    backlog = rng.choice([rng.randrange(-24, 25), rng.randrange(-32, 33), rng.randrange(-64, 64),
                          0, 24, -24, 17, -17, 16, -16, 25, -25])
    rate_leaks = rng.choice([0, rng.randrange(0, 33), 31, 32])
    period = state["period"]
    phase = rng.randrange(0, period) if period and rng.random() < 0.9 else rng.randrange(0, 1 << 20)
    if period and rng.random() < 0.3:
        phase = max(0, period - 512 + rng.randrange(-2, 3))
    # The model's direction 0 only meets a fresh state, and reads as s = 0
    if not state["estimate"] and state["since"] == model.SPREAD_FRAMES_MAX and rng.random() < 0.5:
        direction = 0
    else:
        direction = rng.choice((-1, 1))
    missed = rng.random() < 0.1
    frame = rng.choice([0, 512, 1024, 1536, rng.randrange(0, 2048)])
    action = rng.choice([0, 0, 1, 1, 2, 2, 3])
    renew = action == model.ACTION_NONE and rng.random() < 0.15

    plan = model.SpreadPlan(backlog=backlog, since=state["since"], period=period, candidate=state["candidate"],
                            direction=direction, estimate_leaks=rate_leaks, phase=phase)
    inputs = dict(missed=int(missed), backlog=backlog & 0x7F, frames=state["since"],
                  estimate=int(state["estimate"]), period=period if state["estimate"] else state["candidate"],
                  direction=int(direction < 0), rate_leaks=rate_leaks, phase=phase, frame_number=frame,
                  action=action, renew=int(renew))
    if missed:
        plan.reset_to_ais()
    start = plan.backlog
    if action == model.ACTION_AIS:
        plan.reset_to_ais()
        leaks = 0
    else:
        _, leaks, _ = plan.span(action, frame, renew)
    has_estimate = plan.period != 0
    outputs = dict(start_backlog=start & 0x7F, next_backlog=plan.backlog & 0x7F, next_frames=plan.since,
                   next_estimate=int(has_estimate), next_period=plan.period if has_estimate else plan.candidate,
                   next_direction=int(plan.direction < 0), next_rate_leaks=plan.estimate_leaks,
                   next_phase=plan.phase, leak_count=abs(leaks), leak_raise=int(leaks < 0))
    return inputs, outputs


def main(arguments):
    count, seed, output = int(arguments[0]), int(arguments[1]), Path(arguments[2])
    rng = random.Random(seed)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as handle:
        for _ in range(count):
            inputs, outputs = vector(rng)
            handle.write(" ".join("%x" % inputs[name] for name in INPUTS) + " "
                         + " ".join("%x" % outputs[name] for name in OUTPUTS) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
