#!/usr/bin/env python3
"""Write a level's constraints for chip integration as one file: the clk period of a grade in place
of the selection by environment, and the slice's port budgets in place of the file they are read from."""
import argparse
import pathlib
import re
import sys

PERIOD_BLOCK = re.compile(r'# the layout is closed at [^\n]*\nset clk_period \d+\nif \{\[info exists ::env\(CLK_PERIOD_PS\)\]\} \{\n    set clk_period \$::env\(CLK_PERIOD_PS\)\n\}\n')
BUDGETS = re.compile(r'source \[file join \[file dirname \[info script\]\] (\S+)\]\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--period-ps', type=int)
    parser.add_argument('source')
    parser.add_argument('output')
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    text = source.read_text()
    if args.period_ps is not None:
        text, count = PERIOD_BLOCK.subn(f'# clk period of this grade\nset clk_period {args.period_ps}\n', text)
        if count != 1:
            print(f'FAIL grade constraints: {source} has {count} period selections, not one')
            return 1

    def inline(match):
        budgets = source.parent / match.group(1)
        return budgets.read_text()

    text = BUDGETS.sub(inline, text)
    if 'info script' in text or 'CLK_PERIOD_PS' in text:
        print(f'FAIL grade constraints: {source} still reads another file or the environment')
        return 1
    pathlib.Path(args.output).write_text(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
