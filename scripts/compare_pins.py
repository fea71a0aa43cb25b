#!/usr/bin/env python3
import sys


def read_pins(path):
    pins = {}
    current = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and current is None:
            current = words[1]
            pins[current] = {"shapes": [], "antenna": {}}
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        if words[0] in ("DIRECTION", "USE"):
            pins[current][words[0]] = words[1]
        elif words[0].startswith("ANTENNA"):
            pins[current]["antenna"][words[0]] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[current]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] not in ("PORT", "END", "SHAPE", "CLASS"):
            sys.exit(f"PIN COMPARE FAIL: {path} line {number}: unparsed line in pin {current}: {line.strip()}")
    if not pins:
        sys.exit(f"PIN COMPARE FAIL: {path} has no pins")
    return pins


# COMPARE
reference_path, new_path = sys.argv[1], sys.argv[2]
reference = read_pins(reference_path)
new = read_pins(new_path)
faults = []
for name in sorted(set(reference) | set(new)):
    if name not in new:
        faults.append(f"{name}: missing")
        continue
    if name not in reference:
        faults.append(f"{name}: not in the reference")
        continue
    for key in ("DIRECTION", "USE"):
        if reference[name].get(key) != new[name].get(key):
            faults.append(f"{name}: {key} {reference[name].get(key)} against {new[name].get(key)}")
    if sorted(reference[name]["shapes"]) != sorted(new[name]["shapes"]):
        faults.append(f"{name}: shapes {reference[name]['shapes']} against {new[name]['shapes']}")

# ANTENNA FIGURES
changed = []
for name in sorted(set(reference) & set(new)):
    old_antenna = reference[name]["antenna"]
    new_antenna = new[name]["antenna"]
    for key in sorted(set(old_antenna) | set(new_antenna)):
        if key == "ANTENNAMODEL":
            continue
        if old_antenna.get(key) != new_antenna.get(key):
            changed.append((name, key, old_antenna.get(key, "none"), new_antenna.get(key, "none")))

print(f"pins of {new_path} against {reference_path}")
print(f"{len(new)} pins, {len(faults)} differing in name, direction, use, layer or shape")
for fault in faults:
    print(f"  {fault}")
print(f"{len(changed)} antenna figures changed")
if changed:
    width = max(len(name) for name, _, _, _ in changed)
    for name, key, old_value, new_value in changed:
        print(f"  {name:{width}}  {key:16} {old_value:>10} -> {new_value}")
if faults:
    print("PIN COMPARE FAIL")
    sys.exit(1)
print("PIN COMPARE PASS")
