"""Hex vector files in tests/cases/, shared by the generators."""

import os

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def write_hex(name, words, digits, header):
    with open(os.path.join(CASES, name), "w") as handle:
        handle.write(header)
        for word in words:
            handle.write("%0*x\n" % (digits, word))
