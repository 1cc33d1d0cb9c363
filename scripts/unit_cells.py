#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py    Cells and registers by unit of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Units and cell classes
# ----------------------------------------------------------------------------

# First match wins, so the SRAM wrappers come before the units that hold them
UNITS = [
    ("isp_rx",                         r"u_isp_rx\."),
    ("line_buffer",                    r"u_line_buffer\.(?!u_ram\[)"),
    ("warp_lane 0",                    r"g_lane\[0\]\."),
    ("warp_lane 1",                    r"g_lane\[1\]\."),
    ("warp_lane 2",                    r"g_lane\[2\]\."),
    ("warp_lane 3",                    r"g_lane\[3\]\."),
    ("bank_xbar",                      r"u_bank_xbar\."),
    ("out_bank (20)",                  r"g_bank\[\d+\]\.u_out_bank\.(?!u_ram\[)"),
    ("sram_1r1w_128x64 (24)",          r"(g_bank\[\d+\]\.u_out_bank|u_line_buffer)\.u_ram\["),
    ("tile_ctrl",                      r"u_tile_ctrl\."),
    ("tile_drain",                     r"u_tile_drain\."),
    ("ahb_regs",                       r"u_ahb_regs\."),
    ("settings_rx, cdc_handshake (4)", r"(u_settings_rx|u_\w+_handoff)\."),
    ("clk_rst, pll_ctrl",              r"(u_clk_rst\.|u_pll_ctrl\.|u_pll$)"),
]
OTHER = "other"

UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

KIT_CELL      = re.compile(r"^(\w+?)x\w*_ASAP7_75t_(L|R|SL|SRAM)$")

# Flip-flops of the kit (DFFHQN, DFFLQN, DFFASRHQN, ASYNC_DFFH and the scan
# flops SDFH, SDFL). Latches (DHL, DLL) and clock gates (ICG) are not counted.
REGISTER_KIND = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Output pins of the kit's cells, the SRAM and the PLL. Every other pin is read.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out", "clk_out", "lock"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKEN      = re.compile(r"\s*(?:(?P<open>\{)|(?P<close>\})|(?P<comma>,)"
                        r"|(?P<const>\d*'[bdho][0-9a-fA-FxzXZ_]+)"
                        rf"|(?P<name>{IDENTIFIER})\s*(?:\[(?P<high>\d+)(?::(?P<low>\d+))?\])?)")
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*;$")
CELL_START  = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\($")
PIN         = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
ASSIGN      = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def expand(text, widths, where):
    """Nets of one pin or assign expression, most significant first, with
    None for a constant bit."""
    nets = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"{where}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.group("const"):
            width = match.group("const").split("'")[0]
            nets.extend([None] * (int(width) if width else 1))
        elif match.group("name"):
            name = match.group("name").rstrip()
            if match.group("high") is None:
                if name in widths:
                    nets.extend(f"{name}[{bit}]" for bit in bit_range(*widths[name]))
                else:
                    nets.append(name)
            else:
                high = int(match.group("high"))
                low  = int(match.group("low")) if match.group("low") else high
                nets.extend(f"{name}[{bit}]" for bit in bit_range(high, low))
    return nets


def read_netlist(path):
    cells    = []
    widths   = {}
    inputs   = set()
    aliases  = []
    modules  = 0
    ended    = False
    header   = False
    cell     = None

    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            where = f"{path}:{number}"
            stripped = line.strip()

            if header:
                header = not stripped.endswith(");")
                continue
            if not stripped or re.fullmatch(r"/\*.*\*/|//.*", stripped):
                continue

            if cell is not None:
                pin = PIN.match(line)
                if pin:
                    cell[2].append((pin.group(1), expand(pin.group(2), widths, where)))
                elif stripped == ");":
                    cells.append(tuple(cell))
                    cell = None
                else:
                    raise NetlistError(f"{where}: cannot read '{stripped[:60]}'")
                continue

            if stripped.startswith("module "):
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{where}: a second module; the netlist must be flat")
                header = not stripped.endswith(");")
                continue
            if stripped == "endmodule":
                ended = True
                continue
            if ended:
                raise NetlistError(f"{where}: text after endmodule")

            declaration = DECLARATION.match(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = name.rstrip()
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "inout"):
                    inputs.update(expand(name, widths, where))
                continue

            assign = ASSIGN.match(line)
            if assign:
                left  = expand(assign.group(1), widths, where)
                right = expand(assign.group(2), widths, where)
                if len(left) != len(right):
                    raise NetlistError(f"{where}: assign of {len(right)} bits to {len(left)}")
                aliases.extend(zip(left, right))
                continue

            start = CELL_START.match(line)
            if start and start.group(1) not in ("module", "assign"):
                cell = [start.group(1), start.group(2).rstrip().lstrip("\\"), []]
                continue

            raise NetlistError(f"{where}: cannot read '{stripped[:60]}'")

    if cell is not None:
        raise NetlistError(f"{path}: the file ends inside cell {cell[1]}")
    if modules != 1 or not ended:
        raise NetlistError(f"{path}: no complete module")
    return cells, inputs, aliases


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def join_aliases(aliases):
    """Map of each assigned net to the net that it stands for, and the nets
    that are assigned a constant."""
    parent   = {}
    constant = set()

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if right is None:
            constant.add(left)
        else:
            parent[root(left)] = root(right)
    canonical = {net: root(net) for net in parent}
    return canonical, {canonical.get(net, net) for net in constant}


def connect(cells, inputs, aliases):
    canonical, tied = join_aliases(aliases)
    driver    = {}
    readers   = defaultdict(list)
    reads     = []
    drives    = []

    for index, (master, name, pins) in enumerate(cells):
        read_nets  = []
        drive_nets = []
        for pin, nets in pins:
            for net in nets:
                if net is None:
                    continue
                net = canonical.get(net, net)
                if pin in OUTPUT_PINS:
                    if net in driver:
                        raise NetlistError(f"net {net} has two drivers, {cells[driver[net]][1]} and {name}")
                    driver[net] = index
                    drive_nets.append(net)
                else:
                    readers[net].append(index)
                    read_nets.append(net)
        reads.append(read_nets)
        drives.append(drive_nets)

    for net, indices in readers.items():
        if net not in driver and net not in inputs and net not in tied:
            raise NetlistError(f"net {net}, read by {cells[indices[0]][1]}, has no driver "
                               f"(an output pin missing from OUTPUT_PINS?)")
    return driver, readers, reads, drives


def named_unit(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def trace(seeds, step, units):
    """Units that reach each unnamed cell from the named cells, one step at a
    time through unnamed cells only."""
    found = defaultdict(set)
    stack = list(seeds)
    while stack:
        index, unit = stack.pop()
        for other in step(index):
            if units[other] is None and unit not in found[other]:
                found[other].add(unit)
                stack.append((other, unit))
    return found


# Synthesis flattens the design, so only registers, macros and instantiated
# cells keep their path. Every other cell counts to the one unit that it
# feeds, else to the one unit that feeds it, else to other.
def assign_units(cells, inputs, aliases):
    driver, readers, reads, drives = connect(cells, inputs, aliases)
    units = [named_unit(name) for _, name, _ in cells]
    seeds = [(index, unit) for index, unit in enumerate(units) if unit is not None]

    fed_by = trace(seeds, lambda index: (driver[net] for net in reads[index] if net in driver), units)
    feeds  = trace(seeds, lambda index: (other for net in drives[index] for other in readers[net]), units)

    result = []
    for index, unit in enumerate(units):
        if unit is None:
            sinks   = fed_by.get(index, set())
            sources = feeds.get(index, set())
            if len(sinks) == 1:
                unit = next(iter(sinks))
            elif len(sources) == 1:
                unit = next(iter(sources))
            else:
                unit = OTHER
        result.append(unit)
    return result


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [row[c].rjust(widths[c]) for c in (1, 2)]).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Cells and registers by unit of the synthesized netlist.")
    parser.add_argument("netlist", nargs="?", default="build/gdc/synth/gdc_top.v")
    parser.add_argument("--expect", type=int,
                        help="cell count of the synthesis report, macros included; a different total fails")
    args = parser.parse_args()

    try:
        cells, inputs, aliases = read_netlist(args.netlist)
        units = assign_units(cells, inputs, aliases)
    except (NetlistError, OSError) as error:
        sys.exit(f"unit_cells: {error}")

    counts    = defaultdict(int)
    registers = defaultdict(int)
    masters   = set()
    macros    = defaultdict(int)
    for (master, _, _), unit in zip(cells, units):
        kit_cell = KIT_CELL.match(master)
        if not kit_cell:
            macros[master] += 1
            continue
        counts[unit] += 1
        if REGISTER_KIND.match(kit_cell.group(1)):
            registers[unit] += 1
            masters.add(kit_cell.group(1))

    total = len(cells)
    standard_cells = total - sum(macros.values())
    rows = [("Unit", "Cells", "Registers")]
    for unit in [name for name, _ in UNITS] + [OTHER]:
        rows.append((unit, f"{counts[unit]:,}", f"{registers[unit]:,}"))
    rows.append(("Total", f"{standard_cells:,}", f"{sum(registers.values()):,}"))
    print(table(rows))

    macro_list = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    print(f"unit_cells: {total:,} cells, of which {standard_cells:,} standard cells and macros "
          f"{macro_list or 'none'}", file=sys.stderr)
    print(f"unit_cells: registers are {', '.join(sorted(masters)) or 'none'}", file=sys.stderr)
    if args.expect is not None and args.expect != total:
        sys.exit(f"unit_cells: FAIL, {total:,} cells read against {args.expect:,} expected")
    if args.expect is not None:
        print(f"unit_cells: total matches the expected {args.expect:,} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
