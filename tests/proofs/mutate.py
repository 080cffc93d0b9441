#!/usr/bin/env python3
# Mutant and bad-input copies of RTL files for the proofs

import argparse
import re
import sys


def rename(text, old, new):
    return replace(text, rf"^module {old} ", f"module {new} ", 1)


def replace(text, pattern, new, count):
    result, found = re.subn(pattern, new, text, flags=re.MULTILINE)
    if found != count:
        sys.exit(f"mutate: '{pattern}' matched {found} times, expected {count}")
    return result


# RX_FRAMES bit BIT stuck at 0: every reader of the register sees the bit low
def rx_frames_bit(text, bit):
    text = rename(text, "config_regs", "config_regs_mutant")
    text = replace(text, r"^  logic \[31:0\] rx_frames;$",
                   "  logic [31:0] rx_frames_q;\n  logic [31:0] rx_frames;\n"
                   f"  assign rx_frames = rx_frames_q & ~(32'd1 << {bit});", 1)
    return replace(text, r"^(\s*)rx_frames(\s*)<=", r"\1rx_frames_q\2<=", 2)


# Clear term of the copy-select clock gate stuck at 0
def copy_select_clear(text):
    text = rename(text, "rx_bank", "rx_bank_mutant")
    return replace(text, r"^(\s*)\.enable(\s*)\(commit \| clear\),$", r"\1.enable\2(commit | 1'b0),", 1)


# Commit term of the copy-select clock gate stuck at 0, which a stream-out shows
def copy_select_commit(text):
    text = rename(text, "rx_bank", "rx_bank_mutant")
    return replace(text, r"^(\s*)\.enable(\s*)\(commit \| clear\),$", r"\1.enable\2(1'b0 | clear),", 1)


def main():
    parser = argparse.ArgumentParser(description="Writes a changed copy of an RTL file.")
    parser.add_argument("change", choices=["rx-frames-bit", "copy-select-clear", "copy-select-commit"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, default=31)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.change == "rx-frames-bit":
        text = rx_frames_bit(text, arguments.bit)
    elif arguments.change == "copy-select-clear":
        text = copy_select_clear(text)
    else:
        text = copy_select_commit(text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {arguments.change} of {arguments.source} written to {arguments.output}")


if __name__ == "__main__":
    main()
