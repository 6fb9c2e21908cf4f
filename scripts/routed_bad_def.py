#!/usr/bin/env python3
"""Copy a routed DEF with one wire that breaks the floorplan targets.

usage: routed_bad_def.py slice|top IN_DEF OUT_DEF

slice: a wire on M7, above the slice's layers.
top:   a wire on M2 straight across the keep-out.
"""
import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ('slice', 'top'):
    sys.exit(__doc__)
level, source, target = sys.argv[1:]

# the keep-out is the only 20 x 20 um placement blockage
keepout = None
if level == 'top':
    for line in open(source):
        match = re.match(r'\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
        if match:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            if x1 - x0 == 20000 and y1 - y0 == 20000:
                keepout = (x0, y0, x1, y1)
        if line.startswith('END BLOCKAGES'):
            break
    if keepout is None:
        sys.exit('routed_bad_def: no keep-out blockage found')

in_nets = False
added = False
with open(source) as lines, open(target, 'w') as output:
    for line in lines:
        if line.startswith('NETS '):
            in_nets = True
        if in_nets and not added:
            match = re.match(r'(\s*)\+ ROUTED (\S+) \( (\d+) (\d+) ', line)
            if match:
                x, y = int(match.group(3)), int(match.group(4))
                if level == 'slice':
                    extra = f'NEW M7 ( {x} {y} ) ( {x} {y + 2000} )'
                else:
                    middle = (keepout[1] + keepout[3]) // 2
                    extra = f'NEW M2 ( {keepout[0] - 1000} {middle} ) ( {keepout[2] + 1000} {middle} )'
                output.write(line)
                output.write(f'{match.group(1)}  {extra}\n')
                added = True
                continue
        output.write(line)
if not added:
    sys.exit('routed_bad_def: no routed net found')
print(f'routed_bad_def: {target} written with one bad wire')
