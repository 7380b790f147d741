#!/usr/bin/env python3
"""Copy of a convergence stimulus with bit 8 of one bin's I part inverted."""

import argparse

BLOCK_BYTES = 32 * 40


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus")
    parser.add_argument("out")
    parser.add_argument("--block", type=int, default=100)
    args = parser.parse_args()

    with open(args.stimulus, "rb") as handle:
        data = bytearray(handle.read())
    if len(data) < (args.block + 1) * BLOCK_BYTES:
        raise SystemExit("spoil_stimulus: %s has no block %d" % (args.stimulus, args.block))

    # Beat 0 comes first, most significant byte first, so byte 38 holds bits
    # [15:8] of lane 0 and its bit 0 is bit 8 of positive bin 0's I part.
    data[args.block * BLOCK_BYTES + 38] ^= 0x01
    with open(args.out, "wb") as handle:
        handle.write(data)


if __name__ == "__main__":
    main()
