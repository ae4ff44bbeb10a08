import json
import sys

TOP = "yreka_sfr"
GATE = "sg13g2_and2_1"
PAD = "sg13g2_IOPadIn"


def fail(text):
    print(f"FAIL scan enable gate: {text}")
    sys.exit(1)


def single_bit(bits, where):
    if not isinstance(bits, list) or len(bits) != 1 or not isinstance(bits[0], int):
        fail(f"{where} is not on one net ({bits})")
    return bits[0]


def drivers(module, bit):
    found = []
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout") and bit in port["bits"]:
            found.append((name, None, "top port"))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if bit not in bits:
                continue
            if pin not in directions:
                fail(f"{name}.{pin} has no direction in the netlist")
            if directions[pin] in ("output", "inout"):
                found.append((name, pin, cell["type"]))
    return found


def describe(found):
    return ", ".join(f"{name}.{pin} ({kind})" if pin else f"{name} ({kind})" for name, pin, kind in found) or "nothing"


def pin_bit(module, name, cell_type, pin):
    cell = module["cells"].get(name)
    if cell is None:
        fail(f"no instance {name} in {TOP}")
    if cell["type"] != cell_type:
        fail(f"{name} is a {cell['type']}, not a {cell_type}")
    if pin not in cell["connections"]:
        fail(f"{name}.{pin} is not connected")
    return single_bit(cell["connections"][pin], f"{name}.{pin}")


def check_pad(module, pad, port):
    p2c = pin_bit(module, pad, PAD, "p2c")
    found = drivers(module, p2c)
    if found != [(pad, "p2c", PAD)]:
        fail(f"the net on {pad}.p2c is driven by {describe(found)}")
    pad_net = pin_bit(module, pad, PAD, "pad")
    top_port = module["ports"].get(port)
    if top_port is None or top_port["direction"] != "input" or top_port["bits"] != [pad_net]:
        fail(f"{pad}.pad is not on the top input {port}")
    return p2c


try:
    with open(sys.argv[1]) as source:
        design = json.load(source)
    modules = design["modules"]
    if TOP not in modules:
        fail(f"no module {TOP} in {sys.argv[1]}")
    top = modules[TOP]

    # CORE SCAN ENABLE
    core = top["cells"].get("u_core")
    if core is None:
        fail(f"no instance u_core in {TOP}")
    core_module = modules.get(core["type"])
    if core_module is None or core_module["ports"].get("scan_en", {}).get("direction") != "input":
        fail(f"u_core ({core['type']}) has no scan_en input")
    if "scan_en" not in core["connections"]:
        fail("u_core.scan_en is not connected")
    enable = single_bit(core["connections"]["scan_en"], "u_core.scan_en")

    # QUALIFYING GATE
    found = drivers(top, enable)
    if len(found) != 1 or found[0][1:] != ("X", GATE):
        fail(f"u_core.scan_en is driven by {describe(found)}, not by the X pin of one {GATE}")
    gate_name = found[0][0]
    if modules.get(GATE, {}).get("attributes", {}).get("blackbox") is None:
        fail(f"{GATE} is not read as a kit cell")
    inputs = {pin_bit(top, gate_name, GATE, "A"), pin_bit(top, gate_name, GATE, "B")}

    # PADS
    scan_en = check_pad(top, "u_pad_scan_en", "scan_en_i")
    test_mode = check_pad(top, "u_pad_test_mode", "test_mode_i")
    if scan_en == test_mode or inputs != {scan_en, test_mode}:
        fail(f"{gate_name} does not take u_pad_scan_en.p2c on one input and u_pad_test_mode.p2c on the other")
except (KeyError, TypeError, ValueError, IndexError, OSError) as error:
    fail(f"the netlist {sys.argv[1] if len(sys.argv) > 1 else ''} was not parsed ({type(error).__name__}: {error})")

print(f"PASS scan enable gate: u_core.scan_en is {gate_name}.X ({GATE}) of the scan_en_i and test_mode_i pads")
