#!/usr/bin/env python3
# Partition queue tail

import argparse
import sys
from fractions import Fraction

import numpy as np

SLOT_CYCLES = 3
TRANSIT_CYCLES = 2
ROWS = 180
STRIPE_ROWS = 45
DEPTHS = "16,18,19,20,21,22,23,24,26,28,29,30,32"
PROBE_DEPTH = 29

# Boundary copies: the inner stripes receive two copied rows, the outer ones one
PARTITIONS = [
    ("u_flow0", Fraction(STRIPE_ROWS + 1, ROWS)),
    ("u_flow1", Fraction(STRIPE_ROWS + 2, ROWS)),
    ("u_flow2", Fraction(STRIPE_ROWS + 2, ROWS)),
    ("u_flow3", Fraction(STRIPE_ROWS + 1, ROWS)),
]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# State at the start of a cycle: (events waiting, cycles since the last slot start, events taken in
# the last two cycles, refused event held). Waiting events fill the router buffer, its output
# register, the partition's input register and its queue. An event taken in cycle c reaches the
# queue head in cycle c + 3. A refused event is offered again in every cycle until it is taken, and
# no other event arrives meanwhile.
def refused(state, depth):
    waiting, since, _, _ = state

    # A place freed by a slot start reaches the router's room test two cycles later
    return waiting == depth or (waiting == depth - 1 and since == 1)


def step(state, arrival, depth):
    waiting, since, recent, _ = state
    turned_away = arrival and refused(state, depth)
    taken = arrival and not turned_away

    # Start a slot when the last one is in its last cycle and an event has come through
    in_transit = bin(recent).count("1")
    if since >= SLOT_CYCLES and waiting > in_transit:
        waiting -= 1
        since = 0
    waiting += taken
    recent = ((recent << 1) | taken) & ((1 << TRANSIT_CYCLES) - 1)
    return waiting, min(since + 1, SLOT_CYCLES + 1), recent, turned_away


def transitions(load, depth):
    # List the states that the empty partition reaches
    start = (0, SLOT_CYCLES + 1, 0, False)
    listed = [start]
    index = {start: 0}
    moves = []
    for state in listed:
        arrivals = ((True, 1.0),) if state[3] else ((True, load), (False, 1.0 - load))
        for arrival, chance in arrivals:
            following = step(state, arrival, depth)
            if following not in index:
                index[following] = len(listed)
                listed.append(following)
            moves.append((index[state], index[following], chance))
    matrix = np.zeros((len(listed), len(listed)))
    for source, target, chance in moves:
        matrix[source, target] += chance
    return listed, matrix


def check_matrix(matrix):
    if np.any(matrix < 0.0):
        fail("transition matrix has negative entries (load outside 0 to 1)")
    rows = matrix.sum(axis=1)
    if np.max(np.abs(rows - 1.0)) > 1e-12:
        fail(f"transition rows sum to {rows.min()!r} to {rows.max()!r}, not 1")


def reduce_states(matrix):
    # Solve by state reduction (Grassmann, Taksar and Heyman). It subtracts nothing, so that a
    # probability of 1e-15 keeps its relative accuracy.
    work = matrix.copy()
    size = len(work)
    for last in range(size - 1, 0, -1):
        leaving = work[last, :last].sum()
        if not leaving > 0.0:
            fail(f"state {last} has no way back to the others")
        work[:last, last] /= leaving
        work[:last, :last] += np.outer(work[:last, last], work[last, :last])
    weights = np.zeros(size)
    weights[0] = 1.0
    for state in range(1, size):
        weights[state] = weights[:state] @ work[:state, state]
    return weights / weights.sum()


def iterate(matrix, limit, tolerance):
    # Cross-check by power iteration from the uniform distribution
    weights = np.full(len(matrix), 1.0 / len(matrix))
    change = float("inf")
    for count in range(1, limit + 1):
        following = weights @ matrix
        change = np.max(np.abs(following - weights) / following)
        weights = following
        if change < tolerance:
            return weights, count
    fail(f"power iteration did not converge in {limit} steps (relative change {change:.2e})")


def solve(load, depth, limit):
    listed, matrix = transitions(load, depth)
    check_matrix(matrix)
    weights = reduce_states(matrix)

    # Check the solution
    total = weights.sum()
    if not abs(total - 1.0) < 1e-12:
        fail(f"probabilities sum to {total!r}")
    if not np.all(weights > 0.0):
        fail("a reachable state has no positive probability")
    residual = np.max(np.abs(weights @ matrix - weights) / weights)
    if not residual < 1e-9:
        fail(f"balance equations miss by {residual:.2e} (relative) at depth {depth}")
    iterated, steps = iterate(matrix, limit, 1e-13)
    agreement = np.max(np.abs(iterated - weights) / weights)
    if not agreement < 1e-6:
        fail(f"state reduction and power iteration differ by {agreement:.2e} at depth {depth}")

    # Count each refused event once, when it first arrives
    offering = sum(weight for weight, state in zip(weights, listed) if not state[3])
    first_refusals = sum(weight for weight, state in zip(weights, listed)
                         if not state[3] and refused(state, depth))
    held = np.zeros(depth + 2)
    for weight, (waiting, since, _, _) in zip(weights, listed):
        held[waiting + (since <= SLOT_CYCLES)] += weight
    return first_refusals / offering, held, steps


def compare(log, depth, limit):
    # Read the probe's cycles at each level of held events, its slot's event included
    cycles = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("LEVEL "):
                _, name, level, count = line.split()
                cycles.setdefault(name, {})[int(level)] = int(count)
    if sorted(cycles) != [name for name, _ in PARTITIONS]:
        fail(f"{log} has levels for {sorted(cycles)}, not for the four partitions")

    print(f"Held events in {log} against the model with {depth} waiting places")
    print(f"{'':>8}" + "".join(f"{name + ' probe':>15}{'model':>10}" for name, _ in PARTITIONS))
    measured = {}
    modelled = {}
    for name, load in PARTITIONS:
        counts = np.zeros(depth + 2)
        for level, count in cycles[name].items():
            if level > depth + 1:
                fail(f"{name} holds {level} events, more than {depth} waiting and one in its slot")
            counts[level] = count
        measured[name] = counts[::-1].cumsum()[::-1] / counts.sum()
        modelled[name] = solve(float(load), depth, limit)[1][::-1].cumsum()[::-1]
    for level in range(0, depth + 2, 2):
        print(f"{'>= ' + str(level):>8}" + "".join(
            f"{measured[name][level]:>15.3e}{modelled[name][level]:>10.3e}" for name, _ in PARTITIONS))


def main():
    parser = argparse.ArgumentParser(description="Refusal probability of a partition's event queue")
    parser.add_argument("--depths", help=f"waiting places, comma-separated ({DEPTHS}; {PROBE_DEPTH} to compare)")
    parser.add_argument("--load", type=float, help="one arrival probability instead of the four partitions'")
    parser.add_argument("--iterations", type=int, default=100000, help="limit of the power iteration")
    parser.add_argument("--output", help="file for the table")
    parser.add_argument("--compare", metavar="LOG", help="probe log whose levels to set beside the model")
    arguments = parser.parse_args()

    if arguments.compare:
        depth = PROBE_DEPTH if arguments.depths is None else int(arguments.depths.split(",")[0])
        compare(arguments.compare, depth, arguments.iterations)
        return

    depths = [int(text) for text in (arguments.depths or DEPTHS).split(",")]
    if arguments.load is None:
        partitions = [(name, float(load)) for name, load in PARTITIONS]
    else:
        partitions = [("given", arguments.load)]

    # With one event a cycle, a partition's refusals per event are its load times its refusals per arrival
    lines = [
        "Written by doc/derive/queue_tail.py",
        f"Refused events per arriving event, Bernoulli arrivals, one slot every {SLOT_CYCLES} cycles, "
        f"{TRANSIT_CYCLES} cycles of transit, refused events held",
        "",
        f"{'depth':>5}" + "".join(f"{name:>10}" for name, _ in partitions)
        + f"{'per event':>11}{'in 1e6':>10}{'in 2e7':>10}",
        f"{'':>5}" + "".join(f"{load:>10.4f}" for _, load in partitions),
    ]
    for depth in depths:
        cells = []
        per_event = 0.0
        for name, load in partitions:
            refusal, held, steps = solve(load, depth, arguments.iterations)
            print(f"depth {depth:2d} {name}: refusal {refusal:.3e}, {held @ np.arange(len(held)):.3f} held "
                  f"on average, {steps} iterations", flush=True)
            per_event += load * refusal
            cells.append(f"{refusal:>10.2e}")
        lines.append(f"{depth:>5}" + "".join(cells) + f"{per_event:>11.2e}{per_event * 1e6:>10.2e}"
                     f"{per_event * 2e7:>10.2e}")

    table = "\n".join(lines) + "\n"
    print()
    print(table, end="")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(table)
        print(f"table written to {arguments.output}")


if __name__ == "__main__":
    main()
