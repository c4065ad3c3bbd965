#!/usr/bin/env python3
"""Merge an extraction with a placement estimate, net by net.

Used by the ECO stage 6_eco_duty.tcl to time an edited database: the nets
named in NAMES (one a line) are taken from ESTIMATE (OpenROAD's
'estimate_parasitics -placement -spef_file', resistance in kohm, names
written out), every other net from EXTRACTED (OpenRCX, resistance in ohm,
with a name map). OpenSTA keeps only the last SPEF that it reads, and an
estimate made after it replaces every net, so the two cannot be loaded one
after the other.

usage: spef_merge.py EXTRACTED ESTIMATE NAMES OUTPUT
"""
import re
import sys


def plain(name):
    return name.replace('\\', '')


def unit_scale(header_lines, key):
    scale = {'OHM': 1.0, 'KOHM': 1000.0, 'PF': 1.0, 'FF': 1e-3}
    for line in header_lines:
        if line.startswith(key):
            return scale[line.split()[2]]
    sys.exit(f'spef_merge: no {key} line')


def main():
    extracted, estimate, names_file, output = sys.argv[1:5]
    with open(names_file, encoding='latin-1') as handle:
        names = {plain(line.strip()) for line in handle if line.strip()}

    out = open(output, 'w', encoding='latin-1')
    header = []
    name_map = {}
    in_map = False
    kept = dropped = 0
    skip = False
    seen_net = False
    with open(extracted, encoding='latin-1') as handle:
        for line in handle:
            if not seen_net:
                if line.startswith('*NAME_MAP'):
                    in_map = True
                elif line.startswith('*PORTS') or line.startswith('*D_NET'):
                    in_map = False
                elif in_map and line.startswith('*'):
                    index, _, name = line.partition(' ')
                    name_map[index] = plain(name.strip())
                if not line.startswith('*D_NET'):
                    header.append(line)
                    out.write(line)
                    continue
                seen_net = True
            if line.startswith('*D_NET'):
                reference = line.split()[1]
                skip = plain(name_map.get(reference, reference)) in names
                if skip:
                    dropped += 1
                else:
                    kept += 1
            if not skip:
                out.write(line)
            elif line.startswith('*END'):
                skip = False
    r_out = unit_scale(header, '*R_UNIT')
    c_out = unit_scale(header, '*C_UNIT')

    estimated = 0
    estimate_header = []
    in_net = False
    section = ''
    with open(estimate, encoding='latin-1') as handle:
        for line in handle:
            if not in_net and not line.startswith('*D_NET'):
                estimate_header.append(line)
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                in_net = plain(fields[1]) in names
                if in_net:
                    r_in = unit_scale(estimate_header, '*R_UNIT')
                    c_in = unit_scale(estimate_header, '*C_UNIT')
                    estimated += 1
                    out.write(f'*D_NET {fields[1]} {float(fields[2]) * c_in / c_out:g}\n')
                    section = ''
                    continue
            if not in_net:
                continue
            if line.startswith('*CAP') or line.startswith('*RES') or line.startswith('*CONN'):
                section = line.strip()
                out.write(line)
                continue
            fields = line.split()
            if section == '*RES' and len(fields) == 4:
                line = f'{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * r_in / r_out:g}\n'
            elif section == '*CAP' and len(fields) in (3, 4):
                line = ' '.join(fields[:-1] + [f'{float(fields[-1]) * c_in / c_out:g}']) + '\n'
            out.write(line)
            if line.startswith('*END'):
                in_net = False
    out.close()
    missing = len(names) - estimated
    print(f'spef_merge: {kept} nets extracted, {dropped} replaced and {estimated - dropped} added from the estimate, '
          f'{missing} named nets not in the estimate')


if __name__ == '__main__':
    main()
