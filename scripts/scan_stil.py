import argparse
import json
import re
import sys
from pathlib import Path


class ChainError(Exception):
    pass


def netlist_name(name):
    """Instance name as the netlist gives it, without the database's escapes."""
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|[\w.$\[\]]+)\s*\(", re.M)


def read_netlist(path, design):
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ChainError(f"{path} has no module {design}")
    body = header.group(1)
    ports = []
    for direction, high, low, name in PORT.findall(body):
        if high:
            bits = sorted((int(high), int(low)))
            ports += [(f"{name}[{bit}]", direction) for bit in range(bits[0], bits[1] + 1)]
        else:
            ports.append((name, direction))
    instances = {name[1:] if name.startswith("\\") else name for name in INSTANCE.findall(body)}
    return ports, instances


# CHAIN DEFINITIONS
def read_definition(path):
    try:
        definition = json.loads(Path(path).read_text())
        period = float(definition["shift_period_ns"])
        enable = definition["enable"]
        test_mode = definition["test_mode"]
        groups = {int(group["group"]): group for group in definition["groups"]}
        chains = sorted(definition["chains"], key=lambda chain: int(chain["chain"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ChainError(f"cannot read {path}: {error}")
    for chain in chains:
        group = groups.get(chain["group"])
        if group is None or chain["chain"] not in group["chains"]:
            raise ChainError(f"chain {chain['chain']} is not listed in its group {chain['group']}")
        if chain["clock"] != group["clock"]:
            raise ChainError(f"chain {chain['chain']} shifts on {chain['clock']}, its group on {group['clock']}")
        if chain["length"] != len(chain["flops"]):
            raise ChainError(f"chain {chain['chain']} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    return definition["design"], period, enable, test_mode, groups, chains


def clock_events(rise, period):
    """Events of a clock that is high for half the period from its rising edge, inside one period."""
    fall = (rise + period / 2) % period
    events = sorted([(rise % period, "U"), (fall, "D")])
    if events[0][0] > 0:
        events.insert(0, (0.0, events[-1][1]))
    return " ".join(f"'{time:g}ns' {event};" for time, event in events)


def quoted(names):
    """A signal expression, eight names a line."""
    names = [f'"{name}"' for name in names]
    lines = [" + ".join(names[start:start + 8]) for start in range(0, len(names), 8)]
    return " +\n        ".join(lines)


def write_stil(path, design, period, enable, test_mode, groups, chains, ports):
    clocks = [groups[group]["clock"] for group in sorted(groups)]
    scan_inputs = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    lines = ["STIL 1.0 { Design 2005; }", "",
             "Header {", f'    Title "{design} scan chains";', "}", "",
             "Signals {"]
    for name, direction in ports:
        kind = {"input": "In", "output": "Out", "inout": "InOut"}[direction]
        role = " { ScanIn; }" if name in scan_inputs else " { ScanOut; }" if name in scan_outputs else ";"
        lines.append(f'    "{name}" {kind}{role}')
    lines += ["}", "",
              "SignalGroups {",
              f"    \"all_inputs\" = '{quoted(name for name, direction in ports if direction == 'input')}';",
              f"    \"all_outputs\" = '{quoted(name for name, direction in ports if direction == 'output')}';",
              f"    \"scan_clocks\" = '{quoted(clocks)}';",
              f"    \"scan_inputs\" = '{quoted(scan_inputs)}' {{ ScanIn; }}",
              f"    \"scan_outputs\" = '{quoted(scan_outputs)}' {{ ScanOut; }}",
              "}", ""]

    # Shift staggers the group clocks. In capture they share one waveform. Only the waveform
    # character that the mode allows is defined for the static pins.
    lines += ["Timing {", '    WaveformTable "shift" {', f"        Period '{period:g}ns';", "        Waveforms {"]
    for group in sorted(groups):
        lines.append(f'            "{groups[group]["clock"]}" {{ P {{ {clock_events(groups[group]["rise_ns"], period)} }} }}')
    for name in (test_mode, enable, "core_rst_n", "reg_rst_n"):
        lines.append(f"            \"{name}\" {{ 1 {{ '0ns' U; }} }}")
    lines += ["        }", "    }",
              '    WaveformTable "capture" {', f"        Period '{period:g}ns';", "        Waveforms {",
              f'            "scan_clocks" {{ P {{ {clock_events(0.0, period)} }} }}',
              f"            \"{test_mode}\" {{ 1 {{ '0ns' U; }} }}",
              f"            \"{enable}\" {{ 0 {{ '0ns' D; }} }}",
              "        }", "    }", "}", ""]

    # SCAN STRUCTURES
    # One block per group, named after it. Cells are listed from scan-in to scan-out.
    for group in sorted(groups):
        lines.append(f'ScanStructures "group{group}" {{')
        for chain in chains:
            if chain["group"] != group:
                continue
            lines += [f'    ScanChain "chain{chain["chain"]}" {{',
                      f"        ScanLength {chain['length']};",
                      f'        ScanIn "{chain["scan_in"]}";',
                      f'        ScanOut "{chain["scan_out"]}";',
                      f'        ScanEnable "{enable}";',
                      f'        ScanMasterClock "{chain["clock"]}";',
                      "        ScanCells"]
            lines += [f'            "{netlist_name(flop)}"' for flop in chain["flops"]]
            lines += ["        ;", "    }"]
        lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


# READ-BACK
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|"[^"]*"|'[^']*'|[{};]|[^\s{};"']+""", re.S)


def parse(text):
    """STIL text as a list of statements (words, block), where block is None after a ';'."""
    root = []
    stack = [root]
    words = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ChainError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith(("//", "/*", "Ann")):
            continue
        if token == "{":
            block = []
            stack[-1].append((words, block))
            stack.append(block)
            words = []
        elif token == "}":
            if words or len(stack) == 1:
                raise ChainError(f"unbalanced block near offset {match.start()}")
            stack.pop()
        elif token == ";":
            stack[-1].append((words, None))
            words = []
        else:
            words.append(token.strip('"'))
    if position != len(text) or words or len(stack) != 1:
        raise ChainError("the file ends inside a statement or block")
    return root


def rising_edge(clock, events):
    """Time of the up event that follows a down event; the first event may only carry the level over."""
    for index, (time, event) in enumerate(events):
        if event == "U" and events[index - 1][1] == "D":
            return float(time.strip("'").removesuffix("ns"))
    raise ChainError(f"{clock} has no rising edge in the shift table")


def blocks(statements, keyword):
    return [(words, block) for words, block in statements if words and words[0] == keyword and block is not None]


def read_back(path, period, enable, groups, chains, ports, instances):
    statements = parse(Path(path).read_text())
    if not statements or statements[0][0] != ["STIL", "1.0"]:
        raise ChainError("the file does not open with STIL 1.0")

    signals = {}
    for _, block in blocks(statements, "Signals"):
        for words, _ in block:
            signals[words[0]] = words[1]
    expected = {name: {"input": "In", "output": "Out", "inout": "InOut"}[direction] for name, direction in ports}
    if signals != expected:
        raise ChainError(f"Signals lists {len(signals)} ports, the netlist has {len(expected)}, or directions differ")

    # Each clock's rising edge in the shift waveform table.
    rises = {}
    for _, timing in blocks(statements, "Timing"):
        for words, table in blocks(timing, "WaveformTable"):
            if words[1:] != ["shift"]:
                continue
            periods = [item[0][1] for item in table if item[0][:1] == ["Period"]]
            if periods != [f"'{period:g}ns'"]:
                raise ChainError(f"shift period {periods}, expected {period:g} ns")
            for _, waveforms in blocks(table, "Waveforms"):
                for words, characters in waveforms:
                    pulse = [events for character, events in characters if character == ["P"]]
                    if pulse:
                        rises[words[0]] = rising_edge(words[0], [event for event, _ in pulse[0]])

    found = {}
    for words, structures in blocks(statements, "ScanStructures"):
        group = int(words[1].removeprefix("group"))
        for chain_words, body in blocks(structures, "ScanChain"):
            record = {"group": group}
            for words_in_chain, _ in body:
                record[words_in_chain[0]] = words_in_chain[1:]
            found[int(chain_words[1].removeprefix("chain"))] = record
    if sorted(found) != [chain["chain"] for chain in chains]:
        raise ChainError(f"ScanStructures holds chains {sorted(found)}, expected {[chain['chain'] for chain in chains]}")

    for chain in chains:
        record = found[chain["chain"]]
        cells = record.get("ScanCells", [])
        wanted = {"group": chain["group"], "ScanLength": [str(chain["length"])], "ScanIn": [chain["scan_in"]],
                  "ScanOut": [chain["scan_out"]], "ScanEnable": [enable], "ScanMasterClock": [chain["clock"]]}
        for key, value in wanted.items():
            if record.get(key) != value:
                raise ChainError(f"chain {chain['chain']}: {key} is {record.get(key)}, expected {value}")
        if cells != [netlist_name(flop) for flop in chain["flops"]]:
            raise ChainError(f"chain {chain['chain']}: ScanCells differ from the chain file")
        missing = [cell for cell in cells if cell not in instances]
        if missing:
            raise ChainError(f"chain {chain['chain']}: {len(missing)} cells are not in the netlist, first {missing[0]}")
        if rises.get(chain["clock"]) != float(groups[chain["group"]]["rise_ns"]):
            raise ChainError(f"{chain['clock']} rises at {rises.get(chain['clock'])} ns in the shift table, "
                             f"expected {groups[chain['group']]['rise_ns']}")

    lengths = [chain["length"] for chain in chains]
    print(f"STIL read back: {len(chains)} chains in {len(groups)} groups, {sum(lengths)} cells, lengths {min(lengths)} to {max(lengths)}")
    for group in sorted(groups):
        members = [chain["chain"] for chain in chains if chain["group"] == group]
        print(f"  group {group}: chains {members[0]} to {members[-1]} on {groups[group]['clock']}, "
              f"rising at {rises[groups[group]['clock']]:g} ns of {period:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.json of the build folder")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("stil", help="STIL file to write")
    arguments = parser.parse_args()
    part = Path(arguments.stil + ".part")
    try:
        design, period, enable, test_mode, groups, chains = read_definition(arguments.chains)
        ports, instances = read_netlist(arguments.netlist, design)
        write_stil(part, design, period, enable, test_mode, groups, chains, ports)
        read_back(part, period, enable, groups, chains, ports, instances)
    except (ChainError, ValueError, IndexError) as error:
        print(f"scan chain view failed: {error}")
        return 1
    part.rename(arguments.stil)
    return 0


if __name__ == "__main__":
    sys.exit(main())
