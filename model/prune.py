# Threshold pruning of the product set

import argparse
import itertools
import os
import time

# Run numpy on one thread, which is faster for these sizes and leaves the
# cores to other jobs.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

from channel import Channel, samples_to_float, to_samples
from seille_model import LINEAR_TAPS, PRODUCTS

MAX_DELAY = 2
DECISION_DELAY = 1
GUARD = 8
TRAINING = [0.5] * 4 + [0.2] * 4 + [0.1] * 4 + [0.05] * 4
FINE_TUNING = [0.2] * 2 + [0.1] * 2 + [0.05] * 2


def candidates():
    """Every x_a x_b conj(x_c) with delays 0 to 2, x_a x_b taken unordered."""
    variables = [(stream, delay) for delay in range(MAX_DELAY + 1) for stream in range(2)]
    result = []
    for a, b in itertools.combinations_with_replacement(variables, 2):
        for c in variables:
            result.append((a, b, c))
    return result


def canonical(entry):
    a, b, c = entry
    return tuple(sorted((a, b))) + (c,)


def name(entry):
    a, b, c = entry
    parts = [f"x{s}[n-{d}]" if d else f"x{s}[n]" for s, d in (a, b, c)]
    return f"{parts[0]} {parts[1]} conj({parts[2]})"


def delayed(x, delay):
    out = np.roll(x, delay)
    out[:delay] = 0
    return out


def features(received, products, taps):
    columns = []
    for k in range(taps):
        for stream in range(2):
            columns.append(delayed(received[stream], k))
    for a, b, c in products:
        columns.append(delayed(received[a[0]], a[1]) * delayed(received[b[0]], b[1])
                       * np.conj(delayed(received[c[0]], c[1])))
    return np.array(columns).T


def lms(data, targets, weights, mask, steps, block=8):
    """LMS over the data once per step, gradients summed over a block of
    symbols, each weight's step scaled by the inverse power of its input."""
    power = np.mean(np.abs(data) ** 2, axis=0)
    gains = (1.0 / (power * data.shape[1]))[:, None] * mask[:, None]
    conjugate = np.conj(data)
    for step in steps:
        for first in range(0, data.shape[0], block):
            rows = slice(first, first + block)
            error = targets[rows] - data[rows] @ weights
            weights += step * gains * (conjugate[rows].T @ error)
    return weights * mask[:, None]


def mse_db(data, targets, weights):
    error = targets - data @ weights
    return 10.0 * np.log10(np.mean(np.abs(error) ** 2))


def shifted(entries):
    """Each product at its own delays and one symbol later, as the terms reuse it."""
    later = [tuple((s, d + 1) for s, d in entry) for entry in entries]
    return list(entries) + later


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--code", type=int, default=3)
    parser.add_argument("--train", type=int, default=12000)
    parser.add_argument("--test", type=int, default=8000)
    parser.add_argument("--loss-db", type=float, default=0.5)
    parser.add_argument("--growth", type=float, default=1.1)
    args = parser.parse_args()
    start = time.time()

    # Build the data on the channel
    channel = Channel(code=args.code, seed=args.seed)
    sent, received = channel.run(args.train + args.test + GUARD)
    received = samples_to_float(to_samples(received))
    products = candidates()
    data = features(received, products, LINEAR_TAPS)[GUARD:]
    targets = np.array([delayed(sent[o], DECISION_DELAY) for o in range(2)]).T[GUARD:]
    train = slice(0, args.train)
    test = slice(args.train, args.train + args.test)
    linear_count = 2 * LINEAR_TAPS
    print(f"channel code {args.code}, seed {args.seed}, {len(products)} candidate products, "
          f"{args.train} training and {args.test} test symbols")

    def score(entries):
        columns = features(received, entries, LINEAR_TAPS)[GUARD:]
        weights = np.zeros((columns.shape[1], 2), dtype=complex)
        weights = lms(columns[train], targets[train], weights,
                      np.ones(columns.shape[1]), TRAINING)
        return mse_db(columns[test], targets[test], weights)

    # Train the full kernel
    mask = np.ones(data.shape[1])
    weights = np.zeros((data.shape[1], 2), dtype=complex)
    weights = lms(data[train], targets[train], weights, mask, TRAINING)
    full_db = mse_db(data[test], targets[test], weights)
    linear_db = score([])
    print(f"full kernel MSE {full_db:.2f} dB, linear only {linear_db:.2f} dB")

    # Raise the threshold until the loss limit
    magnitude = np.linalg.norm(weights[linear_count:], axis=1)
    threshold = np.median(magnitude)
    steps = []
    print(f"{'threshold':>10} {'kept':>5} {'MSE dB':>8} {'loss dB':>8}")
    while True:
        magnitude = np.linalg.norm(weights[linear_count:], axis=1)
        mask[linear_count:] *= magnitude >= threshold
        kept = int(mask[linear_count:].sum())
        weights = lms(data[train], targets[train], weights, mask, FINE_TUNING)
        pruned_db = mse_db(data[test], targets[test], weights)
        loss = pruned_db - full_db
        steps.append((threshold, mask.copy(), weights.copy(), pruned_db))
        print(f"{threshold:10.4f} {kept:5d} {pruned_db:8.2f} {loss:8.2f}")
        if (loss > args.loss_db and kept <= 8) or kept == 0:
            break
        threshold *= args.growth

    def ranking(step):
        _, step_mask, step_weights, _ = step
        size = np.linalg.norm(step_weights[linear_count:], axis=1)
        return [(i, size[i]) for i in np.argsort(-size) if step_mask[linear_count + i]]

    # Rank the products at the loss limit
    accepted = [s for s in steps if s[3] - full_db <= args.loss_db]
    if accepted:
        step = accepted[-1]
        order = ranking(step)
        print(f"\nkept at the loss limit of {args.loss_db} dB: {len(order)} products, "
              f"MSE {step[3]:.2f} dB")
        for rank, (i, size) in enumerate(order):
            print(f"{rank + 1:3d}  {size:.4f}  {name(products[i])}")
    else:
        print(f"\nno threshold stays within the loss limit of {args.loss_db} dB")

    # Take the eight largest at the last threshold that keeps eight
    step = [s for s in steps if s[1][linear_count:].sum() >= 8][-1]
    eight = ranking(step)[:8]
    table = {canonical(entry) for entry in PRODUCTS}
    print(f"\neight largest at threshold {step[0]:.4f}:")
    for rank, (i, size) in enumerate(eight):
        mark = "in table" if canonical(products[i]) in table else "not in table"
        print(f"{rank + 1:3d}  {size:.4f}  {name(products[i]):40s} {mark}")

    # Compare both sets as the block uses them, each product at two delays
    pruned_set = [products[i] for i, _ in eight]
    pruned_db = score(shifted(pruned_set))
    table_db = score(shifted(PRODUCTS))
    print(f"\nwith term reuse: pruned set {pruned_db:.2f} dB, product table {table_db:.2f} dB, "
          f"full kernel {full_db:.2f} dB, linear only {linear_db:.2f} dB")
    same = {canonical(entry) for entry in pruned_set} == table
    print(f"set of eight {'matches' if same else 'differs from'} the product table")
    print(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
