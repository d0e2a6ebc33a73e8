#!/usr/bin/env python3
# ============================================================================
# views_check.py : read back the hand-off views and compare corners
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
TIME_LIMIT = 1800

# The point at which every corner's tables are compared: clock or input
# transition in ps and output load in fF
SLEW_PS = 10.0
LOAD_FF = 10.0

results = []


def report(passed, check, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {check}: {text}")


def run_tool(command, script, folder):
    """Runs a tool on a script. Returns its log and "", or None and the reason."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=folder, delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        done = subprocess.run(command + [path], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIME_LIMIT} s"
    finally:
        os.unlink(path)
    log = done.stdout + done.stderr
    if done.returncode != 0 or "session end" not in log:
        return None, "\n".join(log.strip().splitlines()[-8:])
    return log, ""


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def check_manifest(folder, name, files):
    manifest = os.path.join(folder, f"{name}.sha256")
    if not os.path.isfile(manifest):
        report(False, "manifest", f"{manifest} is missing")
        return
    listed = {}
    for line in open(manifest):
        digest, file = line.split()
        listed[file] = digest
    missing = [file for file in files if file not in listed]
    wrong = []
    for file, digest in listed.items():
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            missing.append(file)
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            wrong.append(file)
    passed = not missing and not wrong
    report(passed, "manifest", f"{len(listed)} files" if passed else f"missing {missing}, changed {wrong}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def groups(text, keyword):
    """Yields (argument, body) of each group KEYWORD (argument) { body }."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"\\]+", text) if value]


def templates_of(text):
    """{template: ([variables], {axis: index})} of a library."""
    templates = {}
    for template, body in groups(text, "lu_table_template"):
        variables = [value for _, value in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))]
        templates[template] = (variables, indexes_of(body))
    return templates


def indexes_of(body):
    return {int(axis): numbers(value) for axis, value in re.findall(r"index_(\d)\s*\(\s*\"([^)]*)\"\s*\)", body)}


def table_value(template, body, templates):
    """The table interpolated at SLEW_PS for each transition and LOAD_FF."""
    variables, indexes = templates.get(template, ([], {}))
    indexes = {**indexes, **indexes_of(body)}
    values = numbers(re.search(r"values\s*\(([^)]*)\)", body).group(1))
    if len(values) == 1:
        return values[0]
    points = [LOAD_FF if "capacitance" in variable else SLEW_PS for variable in variables]
    first, second = indexes.get(1, [0.0]), indexes.get(2, [0.0])
    first_point = points[0] if points else SLEW_PS
    second_point = points[1] if len(points) > 1 else LOAD_FF

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        low, high = axis[index], axis[index + 1]
        return index, index + 1, (value - low) / (high - low)

    row_low, row_high, row_weight = bracket(first, first_point)
    column_low, column_high, column_weight = bracket(second, second_point)
    width = len(second)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def liberty_arcs(path):
    """{(pin, related pin, timing type, table): value} of one Liberty file."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    library = re.search(r"library\s*\(\s*\"?([^)\"]+)", text).group(1)
    templates = templates_of(text)
    arcs = {}
    for cell, cell_body in groups(text, "cell"):
        for pin, pin_body in groups(cell_body, "pin"):
            for _, timing in groups(pin_body, "timing"):
                related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
                kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
                if not related or not kind:
                    continue
                for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    for template, body in groups(timing, table):
                        arcs[(pin, related.group(1).strip(), kind.group(1).strip(), table)] = \
                            table_value(template, body, templates)
    return library, arcs


def check_liberty(folder, name):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{name}_{corner}.lib")
        library, arcs = liberty_arcs(path)
        outputs = [value for (pin, related, kind, table), value in arcs.items()
                   if kind == "rising_edge" and table.startswith("cell_")]
        setups = [value for (pin, related, kind, table), value in arcs.items()
                  if kind == "setup_rising"]
        if not outputs or not setups:
            report(False, f"liberty {corner}", f"{library}: {len(outputs)} clock-to-output and {len(setups)} setup tables")
            continue
        figures[corner] = (max(outputs), max(setups), arcs)
        report(True, f"liberty {corner}",
               f"library {library}, {len(arcs)} tables, worst clock-to-output {max(outputs):.1f} ps, "
               f"worst setup {max(setups):.1f} ps at {SLEW_PS:g} ps and {LOAD_FF:g} fF")
        if library != f"{name}_{corner}":
            report(False, f"liberty {corner} name", f"library is {library}, not {name}_{corner}")

    if len(figures) < len(CORNERS):
        report(False, "liberty corners", "not every corner was read")
        return
    for measure, label in ((0, "clock-to-output"), (1, "setup")):
        slow, typical, fast = (figures[corner][measure] for corner in CORNERS)
        passed = slow > typical > fast
        report(passed, f"liberty {label} by corner",
               f"SS {slow:.1f} > TT {typical:.1f} > FF {fast:.1f} ps" if passed else
               f"SS {slow:.1f}, TT {typical:.1f}, FF {fast:.1f} ps are not in corner order")

    # Arc by arc, the slow corner must be slower than the fast one.
    slow_arcs, fast_arcs = figures["ss"][2], figures["ff"][2]
    common = [key for key in slow_arcs if key in fast_arcs and key[2] == "rising_edge"]
    reversed_arcs = [key for key in common if slow_arcs[key] <= fast_arcs[key]]
    report(not reversed_arcs and bool(common), "liberty clock-to-output arcs",
           f"{len(common)} arcs compared, {len(reversed_arcs)} no slower at SS than at FF"
           + (f", first {reversed_arcs[0]}" if reversed_arcs else ""))


def check_liberty_read(folder, name):
    script = "".join(f"read_liberty {os.path.abspath(os.path.join(folder, f'{name}_{corner}.lib'))}\n"
                     for corner in CORNERS)
    script += "puts \"session end\"\nexit\n"
    log, why = run_tool(["sta", "-no_init", "-exit"], script, folder)
    if log is None:
        report(False, "liberty read", why)
        return
    problems = [line for line in log.splitlines() if re.search(r"Error|Warning", line)]
    report(not problems, "liberty read", f"sta reads {len(CORNERS)} files" if not problems else problems[0])


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def check_lef(folder, name):
    lef = os.path.abspath(os.path.join(folder, f"{name}.lef"))
    script = f"""
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef {lef}
set master [[ord::get_db] findMaster sneffels_odp]
if {{$master eq "NULL"}} {{ puts "no macro"; exit }}
set signals 0
foreach mterm [$master getMTerms] {{ if {{[$mterm getSigType] eq "SIGNAL"}} {{ incr signals }} }}
puts "macro [$master getType] [expr {{[$master getWidth] / 1000.0}}] [expr {{[$master getHeight] / 1000.0}}] pins $signals obstructions [llength [$master getObstructions]]"
puts "session end"
exit
"""
    log, why = run_tool(["openroad", "-no_init", "-exit"], script, folder)
    if log is None:
        report(False, "lef read", why)
        return None
    found = re.search(r"^macro (\S+) (\S+) (\S+) pins (\d+) obstructions (\d+)", log, re.M)
    errors = [line for line in log.splitlines() if "[ERROR" in line or "[WARNING" in line]
    if not found or errors:
        report(False, "lef read", errors[0] if errors else "macro sneffels_odp not found")
        return None
    kind, width, height, pins, obstructions = found.groups()
    passed = kind == "BLOCK" and int(pins) > 0 and int(obstructions) > 0
    report(passed, "lef read", f"{kind} {width} x {height} um, {pins} signal pins, {obstructions} obstructions")
    return int(pins)


def check_pins(folder, name, lef_pins):
    counts = []
    for corner in CORNERS:
        text = open(os.path.join(folder, f"{name}_{corner}.lib")).read()
        counts.append(len(set(re.findall(r"\bpin\s*\(\s*\"?([^)\"]+)", text))))
    passed = lef_pins is not None and all(count == lef_pins for count in counts)
    report(passed, "pins", f"LEF {lef_pins}, Liberty SS, TT and FF {', '.join(map(str, counts))}")


# ----------------------------------------------------------------------------
# SPEF against the netlist
# ----------------------------------------------------------------------------

def check_spef(folder, name, corner):
    netlist = os.path.abspath(os.path.join(folder, f"{name}.v"))
    spef = os.path.abspath(os.path.join(folder, f"{name}_{corner}.spef"))
    script = f"""
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {{R L SL}} {{ read_lef $platform_dir/lef/asap7sc7p5t_28_${{flavor}}_1x_220121a.lef }}
foreach macro {{fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}} {{ read_lef $platform_dir/lef/$macro.lef }}
foreach vt {{LVT SLVT}} {{
  foreach family {{INVBUF SIMPLE AO OA SEQ}} {{
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${{family}}_${{vt}}_{corner.upper()}_nldm_2*.lib*]
  }}
}}
foreach macro {{fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}} {{ read_liberty $platform_dir/lib/NLDM/$macro.lib }}
read_verilog {netlist}
link_design sneffels_odp
puts "spef begin"
read_spef {spef}
puts "spef end"

# A driver whose net has no load has no wire, so the SPEF holds no net for it.
with_output_to_variable text {{ report_parasitic_annotation -report_unannotated }}
set unloaded 0
set missing {{}}
set section ""
foreach line [split [string trim $text] \\n] {{
  set name [string trim $line]
  if {{[regexp {{^Found \\d+ (partially )?unannotated}} $name -> partly]}} {{
    set section [expr {{$partly eq "" ? "whole" : "part"}}]
    continue
  }}
  if {{$name eq ""}} continue
  # A port's net goes by the port's name, since the timer finds no net of a port.
  set driver [get_pins -quiet $name]
  set net ""
  if {{$driver ne ""}} {{
    set net [get_nets -quiet -of_objects $driver]
  }} else {{
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }}
  set loads {{}}
  if {{$driver ne ""}} {{
    if {{$net ne ""}} {{
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }}
  }}
  if {{$section eq "whole" && $driver ne "" && ![llength $loads]}} {{ incr unloaded }} else {{ lappend missing $name }}
}}
puts "unannotated without loads $unloaded, with loads [llength $missing] [lrange $missing 0 4]"
puts "session end"
exit
"""
    log, why = run_tool(["openroad", "-no_init", "-exit"], script, folder)
    if log is None:
        report(False, f"spef {corner}", why)
        return
    reading = log[log.find("spef begin"):log.find("spef end")]
    problems = [line for line in reading.splitlines() if re.search(r"ERROR|WARNING|Error|Warning", line)]
    found = re.search(r"^unannotated without loads (\d+), with loads (\d+)(.*)$", log, re.M)
    passed = not problems and found is not None and found.group(2) == "0"
    if problems:
        text = f"{len(problems)} messages while reading, first: {problems[0]}"
    elif found is None:
        text = "no annotation report"
    else:
        text = (f"read against the netlist, every driver with a load annotated "
                f"({found.group(1)} drivers without a load have no wire)" if passed else
                f"{found.group(2)} drivers with loads unannotated:{found.group(3)}")
    report(passed, f"spef {corner}", text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("name", help="stem of the view files, such as sneffels_odp_a0")
    parser.add_argument("--spef", default=",".join(CORNERS), help="corners whose parasitics are read, a minute each")
    arguments = parser.parse_args()
    folder, name = arguments.folder, arguments.name

    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"]
    files += [f"{name}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [f"{name}_{mode}.sdc" for mode in MODES]
    check_manifest(folder, name, files)
    missing = [file for file in files if not os.path.isfile(os.path.join(folder, file))]
    if missing:
        report(False, "views", f"missing {', '.join(missing)}")
        sys.exit(1)

    check_liberty_read(folder, name)
    check_liberty(folder, name)
    lef_pins = check_lef(folder, name)
    check_pins(folder, name, lef_pins)
    spef_corners = [corner for corner in CORNERS if corner in arguments.spef.split(",")]
    for corner in spef_corners:
        check_spef(folder, name, corner)
    left = [corner for corner in CORNERS if corner not in spef_corners]
    if left:
        report(False, "spef", f"{', '.join(left)} left out by --spef")

    failed = results.count(False)
    print(f"{'every view check passed' if not failed else f'{failed} view checks failed'} ({len(results)} checks)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
