#!/usr/bin/env python3
# Mutant and bad-input copies of RTL files for the proofs

import argparse
import pathlib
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


# ERR_COUNT without its saturation test, so that it wraps from 0xFFFF to 0
def err_count_wrap(text):
    return replace(text, r"^(\s*)else if \(frame_error && error_count != 16'hFFFF\)$",
                   r"\1else if (frame_error)", 1)


# Revision wd's ERR_COUNT without the watchdog's term, so that a firing alone is not counted
def err_count_wd_misses(text):
    return replace(text, r"^(\s*)else if \(\(frame_error_counted \|\| credit_expired\) && error_count != 16'hFFFF\)$",
                   r"\1else if (frame_error_counted && error_count != 16'hFFFF)", 1)


# Revision wd's ERR_COUNT without its saturation test, so that it wraps from 0xFFFF to 0
def err_count_wd_wrap(text):
    return replace(text, r"^(\s*)else if \(\(frame_error_counted \|\| credit_expired\) && error_count != 16'hFFFF\)$",
                   r"\1else if (frame_error_counted || credit_expired)", 1)


# Revision wd's framing errors without the watchdog's mask, so that one found after a firing counts again.
# The mask is removed where it is formed, because the count line alone would count such an error only in a cycle
# in which another event opens the statistics clock.
def err_count_wd_unmasked(text):
    return replace(text, r"^(\s*)assign frame_error_counted = frame_error && !credit_timeout_cause;$",
                   r"\1assign frame_error_counted = frame_error;", 1)


# ERR_COUNT bit BIT stuck at 0, for the read and for the increment
def err_count_bit(text, bit):
    text = replace(text, r"^  logic \[15:0\] error_count;$",
                   "  logic [15:0] error_count_q;\n  logic [15:0] error_count;\n"
                   f"  assign error_count = error_count_q & ~(16'd1 << {bit});", 1)
    return replace(text, r"^(\s*)error_count(\s*)<=", r"\1error_count_q\2<=", 2)


# ERR_COUNT cleared by initialization in every revision, or by a core reset only
def err_count_clear(text, term):
    return replace(text, r"^(\s*)if \(reset \|\| \(init_busy && !ERROR_COUNT_KEPT\)\)$", rf"\1if ({term})", 1)


# Renamed copy of a unit, with every low-power switch that it tests defined or none
def unit_copy(text, module, suffix, gated):
    text = rename(text, module, f"{module}_{suffix}")
    switches = sorted(set(re.findall(r"^`ifn?def (CROCODILE_DMX_LP_\w+)$", text, flags=re.MULTILINE)))
    if not switches:
        sys.exit(f"mutate: {module} tests no low-power switch")
    if gated:
        text = "".join(f"`define {switch}\n" for switch in switches) + text
        print(f"mutate: {module}_{suffix} defines {' '.join(switches)}")
    return text


# Bit BIT of the held word inverted where the change FIFO compares it with the read word
def fifo_pop_bit(text, bit):
    return replace(text, r"\(read_word\[ENTRY_WIDTH-1:0\] != pop_data\)",
                   rf"(read_word[ENTRY_WIDTH-1:0] != (pop_data ^ (ENTRY_WIDTH'(1) << {bit})))", 1)


# Bit BIT of the link word inverted where lane 0 compares it with its next value
def link_out_bit(text, bit):
    return replace(text, r"\(link_data_next\[32\*lane \+: 32\] != link_data\[32\*lane \+: 32\]\)",
                   rf"(link_data_next[32*lane +: 32] != "
                   rf"(link_data[32*lane +: 32] ^ (32'(lane == 0) << {bit})))", 1)


def main():
    parser = argparse.ArgumentParser(description="Writes a changed copy of an RTL file.")
    parser.add_argument("change", choices=["rx-frames-bit", "copy-select-clear", "copy-select-commit",
                                           "err-count-wrap", "err-count-bit", "err-count-init-clears",
                                           "err-count-init-kept", "err-count-wd-misses", "err-count-wd-wrap",
                                           "err-count-wd-unmasked", "lp-gated", "lp-plain", "fifo-pop-bit",
                                           "link-out-bit"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.change == "rx-frames-bit":
        text = rx_frames_bit(text, 31 if arguments.bit is None else arguments.bit)
    elif arguments.change == "copy-select-clear":
        text = copy_select_clear(text)
    elif arguments.change == "copy-select-commit":
        text = copy_select_commit(text)
    elif arguments.change == "err-count-wrap":
        text = err_count_wrap(text)
    elif arguments.change == "err-count-wd-misses":
        text = err_count_wd_misses(text)
    elif arguments.change == "err-count-wd-wrap":
        text = err_count_wd_wrap(text)
    elif arguments.change == "err-count-wd-unmasked":
        text = err_count_wd_unmasked(text)
    elif arguments.change == "err-count-bit":
        text = err_count_bit(text, 7 if arguments.bit is None else arguments.bit)
    elif arguments.change in ("lp-gated", "lp-plain"):
        gated = arguments.change == "lp-gated"
        text = unit_copy(text, pathlib.Path(arguments.source).stem, "gated" if gated else "plain", gated)
    elif arguments.change == "fifo-pop-bit":
        text = fifo_pop_bit(text, 16 if arguments.bit is None else arguments.bit)
    elif arguments.change == "link-out-bit":
        text = link_out_bit(text, 0 if arguments.bit is None else arguments.bit)
    elif arguments.change == "err-count-init-clears":
        text = err_count_clear(text, "reset || init_busy")
    else:
        text = err_count_clear(text, "reset")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"mutate: {arguments.change} of {arguments.source} written to {arguments.output}")


if __name__ == "__main__":
    main()
