"""Die and signal pins of a DEF or LEF, in microns."""
import re


class PinError(Exception):
    pass


def read_def_pins(text, name):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise PinError(f"{name}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    pins = {}
    pattern = re.compile(
        r"- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)\s+"
        r"(?:\+ PORT\s+)?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
        r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$", re.S)
    for entry in re.split(r"(?<=;)\n", section.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        match = pattern.match(entry)
        if not match:
            raise PinError(f"{name}: cannot read the pin entry {entry[:100]!r}")
        pin, _, direction, _, layer, x1, y1, x2, y2, x, y = match.groups()
        x1, y1, x2, y2, x, y = (int(value) for value in (x1, y1, x2, y2, x, y))
        if pin in pins:
            raise PinError(f"{name}: pin {pin} has more than one shape")
        pins[pin] = (direction, layer, tuple(value / scale for value in (x + x1, y + y1, x + x2, y + y2)))
    die_box = tuple(int(value) / scale for value in die.groups())
    return die_box, pins


def read_lef_pins(text, name, macro):
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if not block:
        raise PinError(f"{name}: no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise PinError(f"{name}: no SIZE in MACRO {macro}")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise PinError(f"{name}: ORIGIN is not 0 0")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        if re.search(r"^\s*USE (POWER|GROUND) ;", pin_body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin_body, re.M)
        shapes = re.findall(r"^\s*LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body, re.M)
        if not direction or len(shapes) != 1 or len(re.findall(r"^\s*RECT\b", pin_body, re.M)) != 1:
            raise PinError(f"{name}: pin {pin_name} has no direction or not exactly one shape")
        layer, *box = shapes[0]
        pins[pin_name] = (direction.group(1), layer, tuple(float(value) for value in box))
    if not pins:
        raise PinError(f"{name}: no signal pin in MACRO {macro}")
    return (0.0, 0.0, float(size.group(1)), float(size.group(2))), pins
