#!/usr/bin/env python3
# Usage: saif_window.py IN OUT PINS START_NS SCOPE [NET...]
# Verilator starts counting toggles and high time at $dumpvars but gives the DURATION from time 0, so the copy
# gets the duration of the window alone. Prints the high time and toggles of the named nets of SCOPE (a path
# such as idle_power_tb/bench/dut) as "NET name high_fraction toggles".
#
# The SAIF reader of OpenSTA stops at a name that holds the divider, and the flat netlist that OpenROAD writes
# names every cell of a former submodule that way (u_apb/_366_). Such instances are left out of the copy, and
# their nets go to PINS as "instance<TAB>pin<TAB>duty<TAB>density" lines, density in transitions per second,
# for the power script to set pin by pin. The instance is given as an OpenSTA path, with the divider inside a
# name escaped (u_apb\/_366_).
import re
import sys

source, target, pins_path = sys.argv[1], sys.argv[2], sys.argv[3]
start_ns, scope = float(sys.argv[4]), sys.argv[5].split("/")
wanted = set(sys.argv[6:])
units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
readable = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
instance_line = re.compile(r'\(INSTANCE\s+(?:"[^"]*"\s+)?(\S+)$')
net_line = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)$")
state = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")

timescale_ns = None
duration = None
groups = []            # open groups, as (keyword, instance name or None)
path = []              # instance names of the open groups
skip_depth = None      # depth of the unreadable instance being left out
diverted = None        # scope-relative path of the instance whose nets go to PINS
found = {}
counts = {"instances": 0, "pins": 0, "nets": 0}

with open(source) as saif, open(target, "w") as copy, open(pins_path, "w") as pins:
    for number, line in enumerate(saif, 1):
        stripped = line.strip()

        # HEADER
        if duration is None:
            match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", stripped)
            if match:
                timescale_ns = int(match.group(1)) * units[match.group(2)]
            match = re.match(r"\(DURATION\s+(\d+)\)", stripped)
            if match:
                if timescale_ns is None:
                    sys.exit("saif_window: DURATION comes before TIMESCALE")
                start = round(start_ns / timescale_ns)
                duration = int(match.group(1)) - start
                if duration <= 0:
                    sys.exit(f"saif_window: the run ends before the window starts at {start_ns} ns")
                line = f"(DURATION {duration})\n"
            if not stripped.startswith("(INSTANCE"):
                if stripped.startswith("(SAIFILE"):
                    groups.append(("SAIFILE", None))
                copy.write(line)
                continue

        # GROUPS
        match = instance_line.match(stripped)
        if match:
            name = match.group(1)
            groups.append(("INSTANCE", name))
            path.append(name)
            if skip_depth is None and not readable.match(name):
                skip_depth = len(groups)
                if path[:len(scope)] == scope and len(path) > len(scope):
                    names = [part.replace("\\", "") for part in path[len(scope):]]
                    diverted = "/".join(names[:-1] + [names[-1].replace("/", "\\/")])
                    counts["instances"] += 1
            if skip_depth is None:
                copy.write(line)
            continue
        if stripped in ("(NET", "(PORT"):
            groups.append((stripped[1:], None))
            if skip_depth is None:
                copy.write(line)
            continue
        if stripped == ")":
            if not groups:
                sys.exit(f"saif_window: {source} line {number} closes more groups than it opens")
            keyword, name = groups.pop()
            if skip_depth is None:
                copy.write(line)
            if keyword == "INSTANCE":
                path.pop()
                if skip_depth is not None and len(groups) < skip_depth:
                    skip_depth = None
                    diverted = None
            continue

        # NETS
        match = net_line.match(stripped)
        if not match or not groups or groups[-1][0] not in ("NET", "PORT"):
            sys.exit(f"saif_window: {source} line {number} is not understood: {stripped[:80]}")
        name = match.group(1)
        if skip_depth is None:
            if readable.match(name):
                copy.write(line)
                if wanted and path == scope:
                    if name in wanted:
                        times = dict(state.findall(match.group(2)))
                        found[name] = (int(times.get("T1", 0)), int(times.get("TC", 0)))
            else:
                counts["nets"] += 1
        elif diverted is not None and len(groups) == skip_depth + 1 and groups[-1][0] == "NET":
            times = dict(state.findall(match.group(2)))
            duty = int(times.get("T1", 0)) / duration
            density = int(times.get("TC", 0)) / (duration * timescale_ns * 1e-9)
            pins.write(f"{diverted}\t{name.replace(chr(92), '')}\t{duty:.6g}\t{density:.6g}\n")
            counts["pins"] += 1

if duration is None:
    sys.exit("saif_window: no DURATION in " + source)
if groups:
    sys.exit(f"saif_window: {source} ends inside {len(groups)} open groups")
for name in sorted(wanted):
    if name not in found:
        sys.exit(f"saif_window: no net {name} in scope {'/'.join(scope)}")
    high, toggles = found[name]
    print(f"NET {name} {high / duration:.4f} {toggles}")
print(f"WINDOW {duration * timescale_ns:.1f} ns")
print(f"DIVERTED {counts['instances']} instances {counts['pins']} pins, {counts['nets']} nets dropped")
