import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")
NEXT_STATE_PINS = ("D", "EN", "SRST")


def fail(message):
    print(f"RESET_DOMAINS FAIL {message}")
    sys.exit(1)


# A flip-flop must not take as data a flip-flop of its own clock that a reset
# clears asynchronously while the flip-flop itself stays out of that reset,
# because the assertion reaches each load at its own time within one edge. A
# synchronizer's first stage is exempt, and so is a load on another clock,
# whose crossing the sign-off configuration lists.
def main():
    if len(sys.argv) < 4:
        fail("usage: reset_domains.py NETLIST.json TOP CLOCK=RESET...")
    netlist, top = sys.argv[1], sys.argv[2]
    domain_reset = dict(pair.split("=", 1) for pair in sys.argv[3:])
    try:
        with open(netlist) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {top} from {netlist}: {error}")

    # NETS
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                ports[bit] = (name, port["direction"])
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    for clock, reset in domain_reset.items():
        for port in (clock, reset):
            if port not in module["ports"]:
                fail(f"no port {port} in {top}")
    reset_ports = set(domain_reset.values())

    # DRIVERS
    driver = {}
    flops = []
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)
        if cell["type"] in FLOPS:
            flops.append(name)
        elif cell["type"].startswith("$") and not directions:
            fail(f"cell {name} of type {cell['type']} has no port directions")
    if not flops:
        fail("no flip-flop in the netlist")
    cells = module["cells"]

    def inputs(cell_name):
        cell = cells[cell_name]
        directions = cell["port_directions"]
        return [bit for pin, bits in cell["connections"].items() if directions[pin] == "input" for bit in bits]

    # CLOCK DOMAIN OF A FLIP-FLOP
    def clock_of(bit, seen=None):
        seen = set() if seen is None else seen
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            if bit in ports:
                return ports[bit][0]
            if bit not in driver:
                return None
            cell_name, _ = driver[bit]
            cell = cells[cell_name]
            if cell["type"] in FLOPS:
                return None
            pins = cell["connections"]
            bit = pins["CLK"][0] if "CLK" in pins else (pins["A"][0] if "A" in pins else None)
        return None

    # RESET PORTS THAT CAN ASSERT A NET WITHOUT A CLOCK
    roots_memo = {}

    def roots(bit, stack=()):
        if not isinstance(bit, int):
            return frozenset()
        if bit in roots_memo:
            return roots_memo[bit]
        if bit in stack:
            return frozenset()
        stack = stack + (bit,)
        found = set()
        if bit in ports:
            if ports[bit][0] in reset_ports:
                found.add(ports[bit][0])
        elif bit in driver:
            cell_name, _ = driver[bit]
            cell = cells[cell_name]
            if cell["type"] in FLOPS:
                for pin in ASYNC_PINS:
                    for source in cell["connections"].get(pin, []):
                        found |= roots(source, stack)
            elif cell["type"].startswith("$") or cell_name_is_logic(cell):
                for source in inputs(cell_name):
                    found |= roots(source, stack)
        roots_memo[bit] = frozenset(found)
        return roots_memo[bit]

    def cell_name_is_logic(cell):
        return not re.search(r"sdlclkp|sram", cell["type"])

    # SOURCES OF A FLIP-FLOP'S NEXT STATE
    def sources(start_bits):
        found = set()
        seen = set()
        todo = [bit for bit in start_bits if isinstance(bit, int)]
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                found.add(("port", ports[bit][0]))
                continue
            if bit not in driver:
                continue
            cell_name, _ = driver[bit]
            cell = cells[cell_name]
            if cell["type"] in FLOPS:
                found.add(("flop", cell_name))
            elif cell["type"].startswith("$") or cell_name_is_logic(cell):
                todo.extend(bit for bit in inputs(cell_name) if isinstance(bit, int))
        return found

    def flop_name(cell_name):
        return names.get(cells[cell_name]["connections"]["Q"][0], cell_name)

    def is_first_stage(cell_name):
        name = flop_name(cell_name)
        return name.endswith(".first_stage") and "synchronizer" in cells[cell_name]["attributes"].get("src", "")

    # CHECK
    problems = []
    judged = 0
    for sink in flops:
        pins = cells[sink]["connections"]
        clock = clock_of(pins["CLK"][0])
        if clock not in domain_reset:
            fail(f"{flop_name(sink)} has clock {clock}, not one of {', '.join(domain_reset)}")
        own = set()
        for pin in ASYNC_PINS:
            for bit in pins.get(pin, []):
                own |= roots(bit)
        if not own:
            own = {domain_reset[clock]}
        judged += 1
        if is_first_stage(sink):
            continue
        start = [bit for pin in NEXT_STATE_PINS for bit in pins.get(pin, [])]
        for kind, source in sources(start):
            if kind == "port":
                foreign = {source} - own if source in reset_ports else set()
                label = source
            else:
                source_pins = cells[source]["connections"]
                if clock_of(source_pins["CLK"][0]) != clock:
                    continue
                asserted = set()
                for pin in ASYNC_PINS:
                    for bit in source_pins.get(pin, []):
                        asserted |= roots(bit)
                foreign = asserted - own
                label = flop_name(source)
            if foreign:
                problems.append(f"{flop_name(sink)} ({clock}, reset by {', '.join(sorted(own))}) takes "
                                f"{label} as data, which {', '.join(sorted(foreign))} clears asynchronously")

    for line in sorted(set(problems)):
        print(f"reset as data: {line}")
    print(f"{judged} flip-flop cells judged, {len(set(problems))} take another reset as data")
    print("RESET_DOMAINS " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


main()
