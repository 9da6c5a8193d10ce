#!/usr/bin/env python3
"""Short excerpt of sign-off logs for a run record under runs/.

    scripts/signoff_excerpt.py OUT NOTE SECTION...

Each SECTION is KIND:TITLE:LOG[:MARKER]. KIND "signoff" keeps, from the
first line of LOG that holds MARKER (or from the start) to the next verdict,
every check's verdict line, its failing items, the figures and the verdict.
KIND "own" keeps the verdict lines of the project's own checks, from the first
line that holds MARKER (or from the start) to the end. NOTE opens the file after "# ". A section that keeps no line, or a
signoff section without a verdict, stops the script with an error.
"""
import re
import sys

CHECK = re.compile(r'^(PASS|FAIL|OPEN|N/A)\s+\S+\s')
FAIL_ITEM = re.compile(r'^\s+fail ')
# the own checks' verdict lines; the command's own lines have two spaces
# after PASS or FAIL
OWN = re.compile(r'^(check_interface: (PASS|FAIL)|check_clock_tree:|(PASS|FAIL) \S|check_final:|'
                 r'check_abstract:|FOURSTATE (PASS|FAIL)|SCAN (PASS|FAIL)|make signoff)')


def start_at(lines, marker):
    if not marker:
        return lines
    hits = [i for i, line in enumerate(lines) if marker in line]
    if not hits:
        sys.exit(f'signoff_excerpt: no line holds {marker!r}')
    return lines[hits[0]:]


def signoff_lines(lines):
    out = []
    for line in lines:
        if re.match(r'^N/A\s+lock\s', line):
            line = 'N/A   lock         not compared: no locked copy beside this checkout\n'
        if FAIL_ITEM.match(line) and '[open:' in line:
            line = line[:line.index('[open:')].rstrip() + ' [open: the pending row]\n'
        line = re.sub(r'/\S*?/signoff/', 'build/signoff/', line)
        line = re.sub(r'(?<=see )/\S*/(\w+/[\w.]+)', r'<logs>/\1', line)
        if CHECK.match(line) or FAIL_ITEM.match(line) or line.startswith('figures:'):
            out.append(line)
        if line.startswith('SIGNOFF '):
            out.append(line)
            return out
    sys.exit('signoff_excerpt: the section has no verdict line')


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out_path, note = sys.argv[1], sys.argv[2]
    text = [f'# {note}\n']
    for spec in sys.argv[3:]:
        parts = spec.split(':', 3)
        if len(parts) < 3 or parts[0] not in ('signoff', 'own'):
            sys.exit(f'signoff_excerpt: cannot read section {spec!r}')
        kind, title, log = parts[:3]
        marker = parts[3] if len(parts) == 4 else ''
        with open(log, errors='replace') as f:
            lines = f.readlines()
        lines = start_at(lines, marker)
        kept = signoff_lines(lines) if kind == 'signoff' else [l for l in lines if OWN.match(l)]
        if not kept:
            sys.exit(f'signoff_excerpt: section {title!r} keeps no line of {log}')
        text.append(f'\n## {title}\n\n')
        text.extend(kept)
    with open(out_path, 'w') as f:
        f.writelines(text)


if __name__ == '__main__':
    main()
