#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
BANNED = ["sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
THIN_METALS = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5"}
SCALE = Decimal("1.12")

faults = []


def fault(file, message):
    faults.append(f"{file}: {message}")


# CELL GROUPS
# Liberty and LEF are both cut into a head, one text for each cell and a tail. A Liberty cell runs from its
# "cell (" line at the library's depth to the line where the depth falls back. Quoted text and comments hold
# no braces that count. Blank lines between cells are not compared.
def liberty_groups(text):
    head, cells, tail, current, depth = [], {}, [], None, 0
    for line in text.splitlines(keepends=True):
        bare = re.sub(r'"(\\.|[^"\\])*"', "", re.sub(r"/\*.*?\*/", "", line))
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", bare)
        if depth == 1 and match:
            current = match[1]
            cells[current] = ""
        if current:
            cells[current] += line
        elif cells and line.strip():
            tail.append(line)
        elif not cells:
            head.append(line)
        depth += bare.count("{") - bare.count("}")
        if current and depth == 1:
            current = None
    return "".join(head), cells, "".join(tail)


def lef_groups(text):
    head, cells, tail, current = [], {}, [], None
    for line in text.splitlines(keepends=True):
        match = re.match(r"MACRO\s+(\S+)\s*$", line)
        if match:
            current = match[1]
            cells[current] = ""
        if current:
            cells[current] += line
            if line.split() == ["END", current]:
                current = None
        elif cells and line.strip():
            tail.append(line)
        elif not cells:
            head.append(line)
    return "".join(head), cells, "".join(tail)


def compare_cells(name, kit_text, derived_text, groups):
    kit_head, kit_cells, kit_tail = groups(kit_text)
    head, cells, tail = groups(derived_text)
    if not kit_cells:
        fault(name, "the kit's file holds no cell")
    for cell in BANNED:
        if cell not in kit_cells:
            fault(name, f"the kit's file has no {cell}, so the ban names a cell that does not exist")
        if cell in cells:
            fault(name, f"banned cell {cell} is still there")
    kept = [cell for cell in kit_cells if cell not in BANNED]
    if missing := [cell for cell in kept if cell not in cells]:
        fault(name, f"{len(missing)} cells of the kit are missing, {missing[0]} first")
    if extra := [cell for cell in cells if cell not in kit_cells]:
        fault(name, f"{len(extra)} cells are not the kit's, {extra[0]} first")
    if changed := [cell for cell in kept if cell in cells and cells[cell].rstrip() != kit_cells[cell].rstrip()]:
        fault(name, f"{len(changed)} cells differ from the kit's text, {changed[0]} first")
    if head != kit_head or tail != kit_tail:
        fault(name, "the text outside the cells differs from the kit's")
    print(f"check_views: {name}: {len(kit_cells)} kit cells, {len(cells)} derived, "
          f"{sum(cell in cells for cell in kept)} compared text for text, {sum(cell in cells for cell in BANNED)} banned left")


# NUMBERS
# A derived capacitance must be the kit's times 1.12 to within half a unit of its own last printed digit.
def is_scaled(kit_token, derived_token):
    try:
        kit, derived = Decimal(kit_token), Decimal(derived_token)
    except ArithmeticError:
        return False
    if kit == 0:
        return derived == 0
    half_unit = Decimal(5).scaleb(derived.as_tuple().exponent - 1)
    return abs(derived - kit * SCALE) <= half_unit and derived != kit


# EXTRACTION RULES
def compare_rules(name, kit_text, derived_text):
    kit_lines, lines = kit_text.splitlines(), derived_text.splitlines()
    if len(kit_lines) != len(lines):
        fault(name, f"{len(lines)} lines, where the kit's file has {len(kit_lines)}")
    metal, family, in_table = 0, "", False
    scaled, zero, kept, thick, wrong = {}, 0, 0, 0, []
    for number, (kit_line, line) in enumerate(zip(kit_lines, lines), 1):
        kit_words, words = kit_line.split(), line.split()
        if match := re.match(r"Metal (\d+) (\w+)", kit_line):
            metal, family = int(match[1]), match[2]
        in_table = (in_table or kit_line.startswith("DIST")) and not kit_line.startswith("END DIST")
        row = in_table and len(kit_words) == 4 and not kit_line.startswith("DIST")
        if row and metal in THIN_METALS and family != "RESOVER":
            good = len(words) == 4 and words[0] == kit_words[0] and words[3] == kit_words[3] \
                and all(is_scaled(kit_words[column], words[column]) for column in (1, 2))
            if not good:
                wrong.append(number)
            for column in (1, 2):
                if Decimal(kit_words[column]) == 0:
                    zero += 1
                else:
                    scaled[metal] = scaled.get(metal, 0) + 1
        elif line == kit_line:
            kept += 1
            thick += row and metal not in THIN_METALS
        else:
            wrong.append(number)
    if wrong:
        fault(name, f"{len(wrong)} lines are not as the kit's with Metal1 to Metal5 capacitance times 1.12, line {wrong[0]} first")
    if not scaled:
        fault(name, "no capacitance of Metal1 to Metal5 found")
    counts = ", ".join(f"{THIN_METALS[metal]} {count}" for metal, count in sorted(scaled.items()))
    print(f"check_views: {name}: capacitances scaled ({counts}), {zero} zeros kept, "
          f"{kept} other lines equal, {thick} of them rows of TopMetal1 and TopMetal2")


# WIRE MODELS
def compare_setrc(name, kit_text, derived_text):
    kit_lines, lines = kit_text.splitlines(), derived_text.splitlines()
    if len(kit_lines) != len(lines):
        fault(name, f"{len(lines)} lines, where the kit's file has {len(kit_lines)}")
    scaled, kept, wrong = 0, 0, []
    for number, (kit_line, line) in enumerate(zip(kit_lines, lines), 1):
        kit_words, words = kit_line.split(), line.split()
        layer = kit_words[kit_words.index("-layer") + 1] if "-layer" in kit_words else ""
        thin = kit_line.startswith("set_layer_rc") and layer in THIN_METALS.values()
        if (thin or kit_line.startswith("set_wire_rc")) and "-capacitance" in kit_words:
            at = kit_words.index("-capacitance") + 1
            same = len(words) == len(kit_words) and all(word == kit_word for column, (word, kit_word)
                                                        in enumerate(zip(words, kit_words)) if column != at)
            if same and is_scaled(kit_words[at], words[at]):
                scaled += 1
            else:
                wrong.append(number)
        elif line == kit_line:
            kept += 1
        else:
            wrong.append(number)
    if wrong:
        fault(name, f"{len(wrong)} lines are not as the kit's with Metal1 to Metal5 capacitance times 1.12, line {wrong[0]} first")
    if scaled != 7:
        fault(name, f"{scaled} capacitances scaled, where Metal1 to Metal5 and the signal and clock wires make 7")
    print(f"check_views: {name}: {scaled} capacitances scaled, {kept} other lines equal (resistance and vias among them)")


def read(path):
    try:
        text = path.read_text()
    except OSError as error:
        fault(path, f"cannot be read ({error.strerror})")
        return None
    if not text:
        fault(path, "is empty")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path, help="the flow's ihp-sg13g2 platform folder")
    parser.add_argument("--views", required=True, type=Path, help="the derived views' folder")
    arguments = parser.parse_args()
    platform, views = arguments.platform, arguments.views

    pairs = [(platform / "lib" / f"sg13g2_stdcell_{corner}.lib", views / "lib" / f"sg13g2_stdcell_{corner}.lib", liberty_groups)
             for corner in CORNERS]
    pairs.append((platform / "lef" / "sg13g2_stdcell.lef", views / "lef" / "sg13g2_stdcell.lef", lef_groups))
    for kit_path, path, groups in pairs:
        kit_text, text = read(kit_path), read(path)
        if kit_text and text:
            compare_cells(str(path), kit_text, text, groups)

    # The rules must carry the kit's file name too, or sign-off leaves out the spread of its RC corners.
    kit_rules = read(platform / "rcx_patterns.rules")
    for path in (views / "rcx_patterns.rules", views / "IHP_rcx_patterns.rules"):
        if kit_rules and (text := read(path)):
            compare_rules(str(path), kit_rules, text)

    kit_setrc, setrc = read(platform / "setRC.tcl"), read(views / "setRC.tcl")
    if kit_setrc and setrc:
        compare_setrc(str(views / "setRC.tcl"), kit_setrc, setrc)

    for line in faults:
        print(f"check_views: {line}")
    if faults:
        print(f"FAIL kit_views: {len(faults)} faults in {views}")
        sys.exit(1)
    print(f"PASS kit_views: every derived view in {views} is the kit's with the update applied")


if __name__ == "__main__":
    main()
