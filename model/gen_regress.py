#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cpr_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

FRAME = 128
LOAD_SPACING = 4096


# One long stream of shaped symbols under a walking phase, with a frame marker every 128 blocks.
# Every 4096 blocks a load and a swap are requested on a marker while the stream runs on, so
# the load writes the shadow banks under full traffic and the swap lands on the next marker.
def build_regress(seed, blocks):
    case = g.Case("regress_%d" % seed, 7000 + seed)
    rng = case.rng
    g.start(case)
    sigma = float(rng.uniform(3.5, 6.5))
    nu = float(rng.uniform(0.015, 0.035))
    noise = int(rng.integers(48, 160))
    profiles = [g.realistic_profile(sigma * scale, nu, noise) for scale in (1.0, 0.85, 1.15)]
    profiles.append(g.random_profile(rng, 6))
    for number, words in enumerate(profiles):
        case.write_profile(number, words)
    case.load_and_arm(0, noise)
    hold, tag = case.hold()
    case.tag(tag)

    turns = float(rng.uniform(-4.0, 4.0)) * blocks / 32768
    walk = float(rng.uniform(0.001, 0.004))
    phase = g.drifting_phase(rng, 8 * blocks, float(rng.uniform(0, 2 * math.pi)), turns, walk)
    first = case.blocks(g.shaped_blocks(rng, blocks, nu, sigma, phase),
                        frames=range(0, blocks, FRAME), sustained=1)
    case.expect_landing(first)

    swaps = 1
    for offset in range(LOAD_SPACING, blocks - 2 * FRAME, LOAD_SPACING):
        marker = first + offset
        case.waitrow(marker - FRAME)
        case.write(m.ADDR_PROFILE, int(rng.integers(0, len(profiles))))
        case.write(m.ADDR_NOISE, int(rng.integers(40, 200)))
        case.waitrow(marker + 2)
        case.write(m.ADDR_CTRL, 3)
        case.expect_landing(marker + FRAME)
        swaps += 1
        case.waitrow(marker + FRAME + 64)
        case.status(exp=m.STATUS_BANK if swaps % 2 else 0)
        case.loads_under_traffic += 1
    case.finish()
    return case


def generate(seed, blocks, folder, phases):
    arith = m.Arith(phases)
    case = build_regress(seed, blocks)
    expected, sim = g.run_variants(case, arith)
    g.scenario_checks(case, arith, expected)
    files = {
        case.name + ".stim.hex": g.encode_stim(case, expected, 3 * sim.cycles + 20000),
        case.name + ".exp.hex": g.encode_exp(expected),
        case.name + ".apb.hex": g.encode_apb(case),
    }
    os.makedirs(folder, exist_ok=True)
    for filename, lines in files.items():
        with open(os.path.join(folder, filename), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return case, expected, sim


def main():
    parser = argparse.ArgumentParser(description="write one long regression case for the bench")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--blocks", type=int, default=32768)
    parser.add_argument("--out", required=True)
    parser.add_argument("--phases", type=int, choices=(3, 4), default=4,
                        help="PHASES_PER_TILE of the design under test")
    args = parser.parse_args()
    if args.blocks < 2 * LOAD_SPACING:
        print("REGRESS CASE FAIL: at least %d blocks are needed for a load in flight" % (2 * LOAD_SPACING))
        return 2
    try:
        case, expected, sim = generate(args.seed, args.blocks, args.out, args.phases)
    except m.ModelError as error:
        print("REGRESS CASE FAIL seed %d: %s" % (args.seed, error))
        return 1
    print("%s rows %d blocks %d ops %d model cycles %d loads under traffic %d swaps %d"
          % (case.name, len(case.rows), sum(e is not None for e in expected), len(case.ops), sim.cycles,
             case.loads_under_traffic, len(case.landings)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
