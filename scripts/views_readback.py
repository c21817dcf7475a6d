#!/usr/bin/env python3
# ======================================================================
# views_readback.py
# Read-back of the GDS view in KLayout
# ======================================================================
"""Exit status: 0 pass, 1 the GDS is rejected, 2 the check could not be made."""

import os
import sys

# Die corners agree within half a database unit of the odb.
TOLERANCE = 0.0005


def reference(path):
    """Return the reference facts by key, or stop with status 2."""
    if not os.path.isfile(path):
        print(f"views_readback: reference {path} is missing")
        sys.exit(2)
    facts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                facts[words[0]] = words[1:]
    if "top" not in facts or len(facts.get("die", [])) != 4:
        print(f"views_readback: reference {path} has no top or die line")
        sys.exit(2)
    return facts


def reject(gds, reason):
    print(f"views_readback: {os.path.basename(gds)} rejected: {reason}")
    return 1


def main():
    if len(sys.argv) != 3:
        print("Usage: views_readback.py GDS REFERENCE")
        return 2
    gds, reference_file = sys.argv[1], sys.argv[2]
    facts = reference(reference_file)
    top = facts["top"][0]
    die = [float(value) for value in facts["die"]]

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"views_readback: no KLayout module in {sys.executable}: {error}")
        return 2

    if not os.path.isfile(gds):
        return reject(gds, "the file is missing")
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        return reject(gds, f"KLayout cannot read it: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        return reject(gds, f"top cells {tops}, expected [{top!r}]")
    box = layout.cell(top).dbbox()
    if box.empty():
        return reject(gds, f"top cell {top} is empty")
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > TOLERANCE for a, b in zip(found, die)):
        return reject(gds, "box ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, die ({:.3f} {:.3f}) ({:.3f} {:.3f}) um"
                      .format(*found, *die))

    print(f"views_readback: {os.path.basename(gds)}: top cell {top}, "
          f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
