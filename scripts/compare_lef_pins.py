#!/usr/bin/env python3
"""LEF outline and pin comparison"""

import re
import sys


def fail(message):
    print(f"compare_lef_pins: FAIL, {message}")
    sys.exit(1)


# Read the macro's SIZE and each PIN section with its direction, use, layers and shapes
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO section in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, section = match.groups()
        lines = [" ".join(line.split()) for line in section.splitlines() if line.strip()]
        pins[name] = lines
    # Antenna areas follow the cells behind a pin, so they are compared apart from the shapes
    if not pins:
        fail(f"no PIN sections in {path}")
    return macro.group(1), size.groups(), origin.groups() if origin else ("0", "0"), pins


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef_pins.py REFERENCE.lef NEW.lef")
    reference_name, reference_size, reference_origin, reference_pins = read_lef(sys.argv[1])
    new_name, new_size, new_origin, new_pins = read_lef(sys.argv[2])
    print(f"compare_lef_pins: {sys.argv[1]} against {sys.argv[2]}")
    differences = []
    antenna = []
    if reference_name != new_name:
        differences.append(f"macro name {reference_name} against {new_name}")
    if reference_size != new_size:
        differences.append(f"SIZE {' BY '.join(reference_size)} against {' BY '.join(new_size)}")
    if reference_origin != new_origin:
        differences.append(f"ORIGIN {' '.join(reference_origin)} against {' '.join(new_origin)}")
    for name in sorted(set(reference_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is missing")
        elif name not in reference_pins:
            differences.append(f"pin {name} is new")
        else:
            reference_shape = [line for line in reference_pins[name] if not line.startswith("ANTENNA")]
            new_shape = [line for line in new_pins[name] if not line.startswith("ANTENNA")]
            if reference_shape != new_shape:
                differences.append(f"pin {name} differs")
            elif reference_pins[name] != new_pins[name]:
                antenna.append(name)
    print(f"compare_lef_pins: macro {new_name}, SIZE {' BY '.join(new_size)}, {len(new_pins)} pins "
          f"against {len(reference_pins)}")
    if antenna:
        print(f"compare_lef_pins: {len(antenna)} pins with other antenna areas and the same shapes, "
              f"such as {', '.join(antenna[:5])}")
    for line in differences[:20]:
        print(f"compare_lef_pins: {line}")
    if differences:
        fail(f"{len(differences)} differences")
    print("compare_lef_pins: PASS, outline, pin names, directions, layers and shapes equal")


if __name__ == "__main__":
    main()
