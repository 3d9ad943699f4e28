#!/usr/bin/env python3
"""Hand-off view check"""

import re
import sys
from pathlib import Path


def pin_block(text, pin):
    """Return the body of the Liberty group pin(PIN), or None."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth and position < len(text):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
        position += 1
    return text[match.end():position - 1] if depth == 0 else None


def main():
    if len(sys.argv) != 5:
        print("views: FAIL, usage: check_views.py FOLDER DESIGN 'CORNERS' 'MODES'")
        return 1
    folder = Path(sys.argv[1])
    design = sys.argv[2]
    corners = sys.argv[3].split()
    modes = sys.argv[4].split()
    failures = []

    # Check that every view is there
    names = [f"{design}.{ext}" for ext in ("lef", "gds", "v", "spef")]
    names += [f"{design}_{corner}.lib" for corner in corners]
    names += [f"{design}_{mode}.sdc" for mode in modes]
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")

    # Check that the functional SDC holds scan_en at 0
    func_sdc = folder / f"{design}_func.sdc"
    if "func" in modes and func_sdc.is_file():
        # Join the continued lines that write_sdc splits a command into
        lines = func_sdc.read_text().replace("\\\n", " ").splitlines()
        held = [line for line in lines
                if line.startswith("set_case_analysis 0") and re.search(r"\bscan_en\b", line)]
        freed = [line for line in lines
                 if line.startswith("set_false_path") and re.search(r"\bscan_en\b", line)]
        print(f"views: {func_sdc.name}: {len(held)} case analysis lines and {len(freed)} false paths on scan_en")
        if not held:
            failures.append(f"{func_sdc.name} does not hold scan_en at 0")
        if freed:
            failures.append(f"{func_sdc.name} has a false path on scan_en: {freed[0]}")

    # Check that no Liberty view times scan_en
    for corner in corners:
        lib = folder / f"{design}_{corner}.lib"
        if not lib.is_file():
            continue
        body = pin_block(lib.read_text(), "scan_en")
        if body is None:
            failures.append(f"{lib.name} has no pin scan_en")
            continue
        arcs = len(re.findall(r"\btiming\s*\(", body))
        print(f"views: {lib.name}: {arcs} timing arcs on scan_en")
        if arcs:
            failures.append(f"{lib.name} times scan_en ({arcs} arcs), so it is not the functional mode")

    for failure in failures:
        print(f"views: FAIL, {failure}")
    if failures:
        return 1
    print(f"views: PASS, every view in {folder} is there, and the functional SDC and Liberty views hold scan_en at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
