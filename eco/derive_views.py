#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
BANNED_BY_NAME = ["sg13g2_buf_1", "sg13g2_inv_1"]
DELAY_CELL = re.compile(r"sg13g2_dly\w*")
THIN_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CAPACITANCE_SCALE = 1.12


def fail(message):
    sys.exit(f"derive_views: {message}")


# LIBERTY
# A cell group is cut out from its "cell (" line to its closing brace. Braces inside strings and comments
# are skipped when counting.
def liberty_cells(text):
    cells = []
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        depth, at, quoted = 0, match.end() - 1, False
        while at < len(text):
            char = text[at]
            if quoted:
                if char == "\\":
                    at += 1
                elif char == '"':
                    quoted = False
            elif char == '"':
                quoted = True
            elif text.startswith("/*", at):
                at = text.index("*/", at) + 1
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            at += 1
        else:
            fail(f"cell {match[1]} has no closing brace")
        end = text.index("\n", at) + 1
        start = text.rindex("\n", 0, match.start()) + 1
        cells.append((match[1], start, end))
    return cells


def without_cells(text, cells, banned):
    kept, last = [], 0
    for name, start, end in cells:
        if name in banned:
            kept.append(text[last:start])
            last = end
    kept.append(text[last:])
    return "".join(kept)


# LEF
def lef_macros(text):
    macros = []
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        end = re.compile(rf"^END\s+{re.escape(match[1])}\s*$", re.M).search(text, match.end())
        if not end:
            fail(f"LEF macro {match[1]} has no END line")
        stop = end.end() + 1
        # The blank line after a macro goes with it.
        while text.startswith("\n", stop):
            stop += 1
        macros.append((match[1], match.start(), stop))
    return macros


# EXTRACTION RULES
# OpenRCX numbers the routing layers from the bottom. Each table belongs to the layer named in its
# "Metal N" heading. Rows of RESOVER tables hold spacings and a resistance but no capacitance, and those
# tables are left alone. Rows of OVER, UNDER, DIAGUNDER and OVERUNDER tables hold the spacing, the
# coupling and the fringe capacitance and a resistance.
def routing_layers(tech_lef):
    names = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", tech_lef, re.M)
    if names[:5] != THIN_METALS:
        fail(f"the technology LEF's routing layers are {names}, not Metal1 to Metal5 first")
    return names


def scaled(token):
    value = float(token) * CAPACITANCE_SCALE
    return "0" if value == 0 else f"{value:g}"


def derive_rules(text, layers):
    heading = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    owner, family, in_table = None, None, False
    lines, changed = [], 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if match := heading.match(line):
            owner, family = layers[int(match[1]) - 1], match[2]
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and len(words) == 4 and owner in THIN_METALS and family != "RESOVER":
            words[1], words[2] = scaled(words[1]), scaled(words[2])
            line = " ".join(words) + "\n"
            changed += 1
        lines.append(line)
    if not changed:
        fail("no capacitance row of Metal1 to Metal5 found in the extraction rules")
    return "".join(lines), changed


# WIRE MODELS
def scaled_like(token):
    value = float(token) * CAPACITANCE_SCALE
    if match := re.fullmatch(r"\d\.(\d+)([eE])[-+]\d+", token):
        return f"{value:.{len(match[1])}{match[2]}}"
    return f"{value:g}"


def derive_setrc(text):
    lines, changed = [], 0
    for line in text.splitlines(keepends=True):
        layer = re.search(r"-layer\s+(\S+)", line)
        thin = line.startswith("set_layer_rc") and layer and layer[1] in THIN_METALS
        # The averaged signal and clock wire models stand for routing on Metal2 to Metal5.
        if thin or line.startswith("set_wire_rc"):
            line, count = re.subn(r"(-capacitance\s+)(\S+)", lambda m: m[1] + scaled_like(m[2]), line)
            changed += count
        lines.append(line)
    if changed != len(THIN_METALS) + 2:
        fail(f"{changed} capacitances scaled in setRC.tcl, where Metal1 to Metal5, signal and clock make 7")
    return "".join(lines), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path, help="the flow's ihp-sg13g2 platform folder")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    platform, out = arguments.platform, arguments.out
    (out / "lib").mkdir(parents=True, exist_ok=True)
    (out / "lef").mkdir(parents=True, exist_ok=True)

    # BANNED CELLS
    first = (platform / "lib" / f"sg13g2_stdcell_{CORNERS[0]}.lib").read_text()
    names = [name for name, _, _ in liberty_cells(first)]
    delay_cells = [name for name in names if DELAY_CELL.fullmatch(name)]
    banned = sorted(delay_cells + BANNED_BY_NAME)
    if missing := [name for name in BANNED_BY_NAME if name not in names]:
        fail(f"the kit has no cell {missing[0]}")
    if not delay_cells:
        fail("the kit has no delay cell, so the delay cells' names have changed")
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in banned))
    print(f"derive_views: banned {len(banned)} cells: {' '.join(banned)}")

    # CELL LIBERTY
    for corner in CORNERS:
        source = platform / "lib" / f"sg13g2_stdcell_{corner}.lib"
        text = source.read_text()
        cells = liberty_cells(text)
        if absent := sorted(set(banned) - {name for name, _, _ in cells}):
            fail(f"{source} has no cell {absent[0]}")
        (out / "lib" / source.name).write_text(without_cells(text, cells, banned))
        print(f"derive_views: {source.name}: {len(cells) - len(banned)} of {len(cells)} cells kept")

    # CELL LEF
    source = platform / "lef" / "sg13g2_stdcell.lef"
    text = source.read_text()
    macros = lef_macros(text)
    if absent := sorted(set(banned) - {name for name, _, _ in macros}):
        fail(f"{source} has no macro {absent[0]}")
    (out / "lef" / source.name).write_text(without_cells(text, macros, banned))
    print(f"derive_views: {source.name}: {len(macros) - len(banned)} of {len(macros)} macros kept")

    # EXTRACTION RULES
    # Sign-off widens IHP's nominal rules to its max and min corners only for a file of the kit's name, so the
    # derived rules keep that name and the flow's name links to them.
    layers = routing_layers((platform / "lef" / "sg13g2_tech.lef").read_text())
    rules, rows = derive_rules((platform / "rcx_patterns.rules").read_text(), layers)
    (out / "IHP_rcx_patterns.rules").write_text(rules)
    link = out / "rcx_patterns.rules"
    link.unlink(missing_ok=True)
    link.symlink_to("IHP_rcx_patterns.rules")
    print(f"derive_views: rcx_patterns.rules: {rows} table rows of Metal1 to Metal5 scaled by {CAPACITANCE_SCALE}")

    # WIRE MODELS
    setrc, count = derive_setrc((platform / "setRC.tcl").read_text())
    (out / "setRC.tcl").write_text(setrc)
    print(f"derive_views: setRC.tcl: {count} capacitances scaled by {CAPACITANCE_SCALE}")


if __name__ == "__main__":
    main()
