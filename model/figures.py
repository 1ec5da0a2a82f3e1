#!/usr/bin/env python3
"""Write the rate and overhead figures of the specification, computed by the model."""

import argparse
import os
import sys

import gfpt_model as gm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "model", "figures.txt"))
    args = parser.parse_args()
    text = gm.figures()
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
