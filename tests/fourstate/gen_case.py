#!/usr/bin/env python3
# Four-state simulation cases

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", ".."))

import gen_cases as cases  # noqa: E402
from model import fte_model as model  # noqa: E402


def resets():
    """Empty searches around each reset, so that no correlation slows the run."""
    case = cases.Case("resets")
    core = cases.Core()
    case.packet("WINDOW with no burst, rejected", model.packet("WINDOW", gap=0, count=0))
    case.packet("WINDOW gap 0, beam 1, held behind a running capture", cases.window_packet(0, [1]))

    # two searches after the start, then one across the fabric reset
    case.expect_words("SEARCH 0x0 after the start", core.command_search(0x0))
    case.expect_words("SEARCH 0x0 after the start", core.command_search(0x0))
    words = core.command_search(0x0)
    case.expect_words("SEARCH 0x0 across the fabric reset, frequency word only", words[1:])

    # the packets in the command FIFO are lost, and the one in the input stage runs
    core.reset()
    case.expect_words("SEARCH 0x0 held through the core reset", core.command_search(0x0))
    core.reset()
    case.expect_words("SEARCH 0x0 held through the loss of lock", core.command_search(0x0))
    return case


def sram():
    """Two captures into slot 0 and two searches on beam 2."""
    case = cases.Case("sram")
    core = cases.Core()
    chips = cases.random_chips(21)
    case.replica("random chips, seed 21", chips)
    core.chips = chips
    core.scale = 2

    first = cases.sync(chips, 33, 110e3, 45, 10, 2100)
    second = cases.sync(chips, 86, -250e3, 40, 10, 2101)
    case.burst("first capture: beam 2, delay 33, 110 kHz", first)
    case.burst("second capture: beam 2, delay 86, -250 kHz, into slot 0 again", second)

    core.threshold = cases.threshold_below(core, {0: (first, 2)}, 0x1)
    case.packet("SCALE 2", model.packet("SCALE", scale=core.scale))
    case.packet("THRESHOLD %d" % core.threshold, model.packet("THRESHOLD", threshold=core.threshold))
    case.packet("WINDOW gap 0, beam 2", cases.window_packet(0, [2]))

    # A core reset between the captures brings the slot pointer back to slot 0, so
    # that the second capture rewrites slot 0 after two correlations instead of five.
    # The sample and accumulator memories keep their contents through the reset.
    covered = core.capture([(first, 2)])
    case.expect_words("window search of the first capture", core.window_search(covered))
    threshold = core.threshold
    core.reset()
    core.chips = chips
    core.scale = 2
    core.threshold = threshold
    covered = core.capture([(second, 2)])
    case.expect_words("window search of the second capture", core.window_search(covered))
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the four-state simulation cases.")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    arguments = parser.parse_args()
    for make in (resets, sram):
        case = make()
        case.write(arguments.out)
        print("wrote %s: %d bursts, %d packets, %d expected words"
              % (case.name, len(case.bursts), len(case.packets), len(case.expect)))


if __name__ == "__main__":
    main()
