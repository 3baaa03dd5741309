#!/usr/bin/env python3
# =============================================================================
# handoff_views.py : completeness and agreement of the hand-off views
# =============================================================================

import hashlib
import mmap
import os
import re
import struct
import sys

LEVELS = ("lsf_bank", "larawago_sf")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# The kit's conditions: volts and degrees C
CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# Clock name and source port of each mode, and the value of both test pins
CLOCKS = {
    ("lsf_bank", "func"): ("clk", "clk"),
    ("lsf_bank", "shift"): ("scan_clk", "clk"),
    ("larawago_sf", "func"): ("clk", "clk"),
    ("larawago_sf", "shift"): ("scan_clk", "scan_clk"),
}
TEST_PINS = {"func": "0", "shift": "1"}

# Supply pins, which the LEF and Liberty carry and the netlist does not
SUPPLIES = {"VDD", "VSS"}

failures = []


def fail(message):
    failures.append(message)
    print(f"HANDOFF FAIL: {message}")


def view_files(level):
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}_{corner}.spef" for corner in CORNERS]
    files += [f"{level}_{mode}.sdc" for mode in MODES]
    return files


def read_text(path):
    with open(path, errors="replace") as file:
        return file.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def lef_pins(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{level}\s*$(.*?)^END\s+{level}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{os.path.basename(path)} has no macro {level}")
        return None
    pins, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        elif not direction:
            fail(f"{os.path.basename(path)}: pin {name} has no direction")
        else:
            pins[name] = direction.group(1).lower()
    if supplies != SUPPLIES:
        fail(f"{os.path.basename(path)} has supply pins {sorted(supplies)}, not {sorted(SUPPLIES)}")
    return pins


def netlist_ports(path, level):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{level}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        fail(f"{os.path.basename(path)} has no module {level}")
        return None
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in names.split(","):
            for bit in bits(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        fail(f"{os.path.basename(path)}: module {level} declares no port")
        return None
    return ports


def liberty(path, level, corner):
    name = os.path.basename(path)
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if not library:
        fail(f"{name} has no library group")
        return None
    if library.group(1) != f"{level}_{corner}":
        fail(f"{name} holds library {library.group(1)}, not {level}_{corner}")

    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)", text, re.M)
    if not voltage or not temperature:
        fail(f"{name} gives no nominal voltage or temperature")
    else:
        found = (float(voltage.group(1)), float(temperature.group(1)))
        wanted = CONDITIONS[corner]
        if abs(found[0] - wanted[0]) > 1e-6 or abs(found[1] - wanted[1]) > 1e-6:
            fail(f"{name} is at {found[0]:.2f} V and {found[1]:g} C, "
                 f"not the {corner} corner ({wanted[0]:.2f} V, {wanted[1]:g} C)")

    cell = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
    cells = cell.findall(text)
    if cells != [level]:
        fail(f"{name} holds cells {cells}, not {level} alone")
        return None
    if not re.search(r"^\s*timing\s*\(", text, re.M):
        fail(f"{name} has no timing arc")

    pins = {}
    pin = None
    for line in text[cell.search(text).start():].splitlines():
        group = re.match(r"\s*(pin|bus|timing|internal_power)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            pin = group.group(2) if group.group(1) == "pin" else None
            continue
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and pin is not None and pin not in pins:
            pins[pin] = direction.group(1)
    if not pins:
        fail(f"{name}: cell {level} has no pin")
        return None
    return pins


def sdc(path, level, mode):
    name = os.path.basename(path)
    text = read_text(path)
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        if re.match(r"\s*source\b", line) or re.search(r"SIGNOFF_MODE|::env|mean_arrival|mean_clock_arrival", line):
            fail(f"{name} is not self-contained: {line.strip()[:80]}")
            break

    clocks = re.findall(r"^\s*create_clock\s+(.*)$", text, re.M)
    if not clocks:
        fail(f"{name} defines no clock")
    elif len(clocks) > 1:
        fail(f"{name} defines {len(clocks)} clocks, not one")
    else:
        clock = re.search(r"-name\s+\{?([^\s}]+)\}?", clocks[0])
        port = re.search(r"\[get_ports\s+\{?([^\s}\]]+)\}?\s*\]", clocks[0])
        if not clock or not port:
            fail(f"{name}: create_clock not understood: {clocks[0][:80]}")
        else:
            wanted = CLOCKS[(level, mode)]
            if (clock.group(1), port.group(1)) != wanted:
                fail(f"{name} defines clock {clock.group(1)} on port {port.group(1)}, "
                     f"not {wanted[0]} on port {wanted[1]}")

    for pin in ("test_mode", "scan_en"):
        values = re.findall(rf"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{{?{pin}\}}?\s*\]", text, re.M)
        if values != [TEST_PINS[mode]]:
            fail(f"{name} holds {pin} at {values or 'no value'}, not {TEST_PINS[mode]} as {mode} needs")


def spef_design(path, level):
    with open(path, errors="replace") as file:
        head = [file.readline() for _ in range(40)]
    design = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", "".join(head), re.M)
    if not design or design.group(1) != level:
        fail(f"{os.path.basename(path)} is not the SPEF of {level}")


def gds_cell(path, level):
    name = level.encode()
    if len(name) % 2:
        name += b"\0"
    record = struct.pack(">HH", 4 + len(name), 0x0606) + name
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            fail(f"{os.path.basename(path)} is not a GDSII stream")
        elif data.find(record) < 0:
            fail(f"{os.path.basename(path)} has no cell {level}")


def manifest(folder, level, files):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{level}/manifest.txt is missing or empty")
        return
    listed = {}
    commit = None
    for line in read_text(path).splitlines():
        if line.startswith("# commit "):
            commit = line.split()[2]
        elif line.startswith("#") or not line.strip():
            continue
        else:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
                fail(f"{level}/manifest.txt: line not understood: {line[:80]}")
                continue
            listed[fields[2]] = (int(fields[0]), fields[1])
    if commit is None:
        fail(f"{level}/manifest.txt names no commit")
    for file in files:
        view = os.path.join(folder, file)
        if file not in listed:
            fail(f"{level}/manifest.txt does not list {file}")
            continue
        if not os.path.isfile(view):
            continue
        size, digest = listed[file]
        if os.path.getsize(view) != size:
            fail(f"{level}/manifest.txt gives {file} {size} bytes, the file has {os.path.getsize(view)}")
            continue
        sha = hashlib.sha256()
        with open(view, "rb") as data:
            for block in iter(lambda: data.read(1 << 24), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            fail(f"{level}/manifest.txt: sha256 of {file} differs")
    for file in sorted(set(listed) - set(files)):
        fail(f"{level}/manifest.txt lists {file}, which is no view")
    return commit


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

def compare(name, found, ports, what):
    for port in sorted(set(ports) - set(found)):
        fail(f"{name} lacks port {port}")
    for pin in sorted(set(found) - set(ports)):
        fail(f"{name} has {what} {pin}, which is no port of the netlist")
    for port in sorted(set(ports) & set(found)):
        if found[port] != ports[port]:
            fail(f"{name}: {port} is {found[port]}, the netlist has {ports[port]}")


def check_level(root, level):
    folder = os.path.join(root, level)
    files = view_files(level)
    present = set()
    for file in files:
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            fail(f"{file} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{file} is empty")
        else:
            present.add(file)

    def path(file):
        return os.path.join(folder, file) if file in present else None

    ports = netlist_ports(path(f"{level}.v"), level) if path(f"{level}.v") else None

    lef = lef_pins(path(f"{level}.lef"), level) if path(f"{level}.lef") else None
    if lef is not None and ports is not None:
        compare(f"{level}.lef", lef, ports, "pin")

    for corner in CORNERS:
        file = f"{level}_{corner}.lib"
        if not path(file):
            continue
        pins = liberty(path(file), level, corner)
        if pins is None or ports is None:
            continue
        pins = {pin: direction for pin, direction in pins.items() if pin not in SUPPLIES}
        compare(file, pins, ports, "pin")

    for mode in MODES:
        if path(f"{level}_{mode}.sdc"):
            sdc(path(f"{level}_{mode}.sdc"), level, mode)
    for corner in CORNERS:
        if path(f"{level}_{corner}.spef"):
            spef_design(path(f"{level}_{corner}.spef"), level)
    if path(f"{level}.gds"):
        gds_cell(path(f"{level}.gds"), level)
    commit = manifest(folder, level, files)

    print(f"handoff: {level} {len(present)} of {len(files)} views, "
          f"{len(ports) if ports else 0} ports, commit {commit}")


# The top's views hold the bank model that its own stages read, which the
# work folder keeps. It must be the bank model that the bank's folder hands
# over.
def check_bank_model(root):
    for file in ["lsf_bank.lef"] + [f"lsf_bank_{corner}.lib" for corner in CORNERS]:
        used = os.path.join(root, "work", "bank", file)
        handed = os.path.join(root, "lsf_bank", file)
        if not os.path.isfile(used):
            fail(f"work/bank/{file}, the bank view that the top was built on, is missing")
        elif os.path.isfile(handed) and read_text(used) != read_text(handed):
            fail(f"larawago_sf was built on a bank view {file} that differs from lsf_bank/{file}")


def main():
    if len(sys.argv) != 2:
        print("usage: handoff_views.py HANDOFF_FOLDER")
        sys.exit(2)
    for level in LEVELS:
        check_level(sys.argv[1], level)
    check_bank_model(sys.argv[1])
    if failures:
        print(f"HANDOFF FAIL: {len(failures)} problems")
        sys.exit(1)
    print("HANDOFF PASS")


if __name__ == "__main__":
    main()
