#!/usr/bin/env python3
"""Exhaustive check of the single-port buffers' access schedule over short input sequences.

Every sequence of per-edge inputs (next column, gap, strip start) up to --length edges, from an
even and from an odd last column, runs through the schedule of rtl/single_port/line_buffers.sv:
a read at the edge after each accepted odd column, the column register's write three edges after
acceptance, the half register, the flush into free edges and the one holding register. It fails
when a write meets a full holding register, or when a column is still unwritten after the stream.
--variant selects a schedule known to be wrong, to see the check fail.
"""
import argparse
import itertools
import sys

VARIANTS = ("rtl", "write-replaced-column", "read-after-strip-start")


def run(pattern, last_column, variant):
    accepted = {}
    starts = set()
    column = last_column
    for edge, step in enumerate(pattern):
        if step == "N":
            column = (column + 1) % 512
            accepted[edge] = column
        elif step == "S":
            column = 0
            accepted[edge] = column
            starts.add(edge)

    half = None
    holding = False
    for edge in range(len(pattern) + 8):
        read = (edge - 1 in accepted and accepted[edge - 1] % 2 == 1) or \
            (variant == "read-after-strip-start" and edge - 1 in starts)
        arriving = accepted.get(edge - 3)
        write = False
        if arriving is not None and arriving % 2 == 1:
            write = True
            half = None
        elif arriving is not None:
            replaced = half is not None and half // 2 == arriving // 2
            if half is not None and (not replaced or variant == "write-replaced-column"):
                write = True
            half = arriving
        elif half is not None and not read and not holding:
            write = True
            half = None
        if holding:
            if read and write:
                return f"write at edge {edge} meets a full holding register"
            if not read:
                holding = write
        elif read and write:
            holding = True
    if half is not None or holding:
        return "a column is still unwritten after the stream"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, default=12)
    parser.add_argument("--variant", choices=VARIANTS, default="rtl")
    arguments = parser.parse_args()

    sequences = 0
    failures = 0
    for length in range(1, arguments.length + 1):
        for pattern in itertools.product("NGS", repeat=length):
            for last_column in (0, 1):
                sequences += 1
                problem = run(pattern, last_column, arguments.variant)
                if problem:
                    failures += 1
                    if failures <= 3:
                        print(f"FAIL {''.join(pattern)} after column {last_column}: {problem}")
    print(f"schedule_check {arguments.variant}: {sequences} sequences up to {arguments.length} edges, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
