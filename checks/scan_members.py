import re
import sys


def flop_cells(liberty_files):
    cells = set()
    for path in liberty_files:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r'\s*ff\s*\(', line):
                    cells.add(cell)
    return cells


def netlist_flops(netlist, cells):
    flops = []
    with open(netlist) as verilog:
        for line in verilog:
            found = re.match(r'\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(', line)
            if found and found.group(1) in cells:
                flops.append(found.group(2).lstrip('\\'))
    return flops


def chain_members(chain_list):
    members = []
    chains = 0
    with open(chain_list) as listing:
        for line in listing:
            if line.startswith('chain '):
                chains += 1
            elif line.startswith('  ') and line.strip():
                members.append(line.strip().replace('\\', ''))
            elif line.strip():
                raise ValueError(f'cannot parse chain list line: {line.rstrip()}')
    return chains, members


# Every flop of the netlist must be on exactly one chain of the stitcher's list
def main():
    if len(sys.argv) < 4:
        print('usage: scan_members.py NETLIST CHAIN_LIST LIBERTY...')
        return 1
    netlist, chain_list, liberty_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        cells = flop_cells(liberty_files)
        flops = netlist_flops(netlist, cells)
        chains, members = chain_members(chain_list)
    except (OSError, ValueError) as error:
        print(f'scan members: FAIL, {error}')
        return 1

    errors = []
    if not cells:
        errors.append('no flop cell in the Liberty files')
    if not flops:
        errors.append(f'no flop in {netlist}')
    on_chains = set(members)
    repeated = len(members) - len(on_chains)
    if repeated:
        errors.append(f'{repeated} chain entries repeat a flop')
    off = sorted(set(flops) - on_chains)
    unknown = sorted(on_chains - set(flops))
    for name in off[:20]:
        print(f'off every chain: {name}')
    for name in unknown[:20]:
        print(f'on a chain but no flop of the netlist: {name}')
    if off:
        errors.append(f'{len(off)} flops on no chain')
    if unknown:
        errors.append(f'{len(unknown)} chain entries that are no flop of the netlist')

    print(f'scan members: {len(flops)} flops of {len(cells)} flop cells in the netlist, '
          f'{len(on_chains)} on {chains} chains, {len(off)} off')
    if errors:
        print('scan members: FAIL, ' + '; '.join(errors))
        return 1
    print('scan members: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
