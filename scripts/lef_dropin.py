#!/usr/bin/env python3
"""Holds a block's abstract LEF to an earlier release's: size, pins and their order, shapes and
layers, and obstructions must be equal; antenna figures are compared pin by pin and reported."""
import argparse
import re
import sys


def read_lef(text, macro, origin):
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.S | re.M)
    if not body:
        raise SystemExit(f"lef_dropin: no MACRO {macro} in {origin}")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.S | re.M):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        antenna = [line for line in lines if line.startswith("ANTENNA")]
        shape = [line for line in lines if not line.startswith("ANTENNA")]
        pins.append((pin.group(1), shape, antenna))
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1$\n", "", body.group(1), flags=re.S | re.M)
    if not pins:
        raise SystemExit(f"lef_dropin: no pins in {origin}")
    return pins, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the LEF just built")
    parser.add_argument("--reference", required=True, help="the earlier release's LEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pending", default="signoff/pending", help="the list of known misses")
    args = parser.parse_args()
    key = f"lef_dropin_antenna_{args.macro}"
    with open(args.pending) as handle:
        listed = any(line.split()[:1] == [key] for line in handle)

    old_pins, old_rest = read_lef(open(args.reference).read(), args.macro, args.reference)
    new_pins, new_rest = read_lef(open(args.lef).read(), args.macro, args.lef)

    failed = 0

    def item(ok, name, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} lef_dropin {name}: {text}")
        failed += not ok

    item([p[0] for p in new_pins] == [p[0] for p in old_pins], "pin order",
         f"{len(new_pins)} pins against {len(old_pins)} in the same order"
         if [p[0] for p in new_pins] == [p[0] for p in old_pins] else "pins or their order differ")
    old_shapes = {p[0]: p[1] for p in old_pins}
    moved = [name for name, shape, _ in new_pins if old_shapes.get(name) != shape]
    item(not moved, "pin shapes", f"{len(moved)} pins differ in direction, use, layer or rectangle"
         + (f" ({', '.join(moved[:5])})" if moved else ""))
    item(new_rest == old_rest, "size and obstructions",
         "class, size, site, symmetry and obstructions equal" if new_rest == old_rest else "differ")
    old_antenna = {p[0]: p[2] for p in old_pins}
    differ = [name for name, _, antenna in new_pins if old_antenna.get(name) != antenna]
    text = f"{len(differ)} of {len(new_pins)} pins differ" + (
        f" ({', '.join(differ[:6])} and more)" if len(differ) > 6 else f" ({', '.join(differ)})" if differ else "")
    if differ and listed:
        print(f"LISTED lef_dropin antenna figures: {text}; a known miss, listed in {args.pending} as {key}")
    elif listed:
        item(False, "antenna figures", f"{text}, but {args.pending} still lists {key}, which must now be removed")
    else:
        item(not differ, "antenna figures", text)
    print(f"lef_dropin: {'PASS' if not failed else 'FAIL'} against {args.reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
