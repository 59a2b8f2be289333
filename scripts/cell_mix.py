#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/munia_pfe/base"

SLVT_LIMIT = 35.0        # percent of all standard cells
UTILIZATION = 54.0       # percent at the floorplan
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.2             # width over height
ASPECT_TOLERANCE = 0.01
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)")

# Prints the outline, the rows' extent and one line per master in use.
SURVEY = """read_db @ODB@
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "dbu [$block getDbUnitsPerMicron]"
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  puts "master $name [$master getType] [$master getWidth] [$master getHeight] $count"
}
"""

# Fault copies: every second RVT or LVT cell on its SLVT twin, and a floorplan turned on its
# side with a core one sixth shorter.
FAULT = """read_db @CELLS@
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    set twin [[ord::get_db] findMaster "${stem}SL"]
    if {$twin ne "NULL" && [incr index] % 2 == 0} {
      $inst swapMaster $twin
    }
  }
}
write_db @CELLS_COPY@
"""

FLOORPLAN_FAULT = """read_db @FLOORPLAN@
set block [ord::get_db_block]
set die [$block getDieArea]
set turned [odb::Rect]
$turned init [$die yMin] [$die xMin] [$die yMax] [$die xMax]
$block setDieArea $turned
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 6}]
$block setCoreArea $smaller
write_db @FLOORPLAN_COPY@
"""

passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    return ok


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def openroad(script, path, log):
    path.write_text(script)
    result = subprocess.run(["openroad", "-no_init", "-exit", str(path)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result


def survey(odb, work, label):
    result = openroad(SURVEY.replace("@ODB@", str(odb)), work / f"{label}.tcl", work / f"{label}.log")
    facts = {"masters": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu" and len(words) == 2:
            facts["dbu"] = int(words[1])
        elif words[0] in ("die", "core") and len(words) == 5:
            facts[words[0]] = [int(word) for word in words[1:]]
        elif words[0] == "master" and len(words) == 6:
            facts["masters"][words[1]] = (words[2], int(words[3]) * int(words[4]), int(words[5]))
    if result.returncode != 0 or not {"dbu", "die", "core"} <= set(facts) or not facts["masters"]:
        return None
    return facts


def netlist_counts(path):
    counts = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"), help="database whose cells are counted")
    parser.add_argument("--netlist", help="count the cells of this gate netlist instead of a database")
    parser.add_argument("--floorplan", default=str(RESULTS / "2_1_floorplan.odb"),
                        help="floorplan with the cells as synthesized, before taps and scan flops")
    parser.add_argument("--scan-floorplan", default=str(RESULTS / "2_floorplan.odb"),
                        help="floorplan after taps, scan flops and grid, for a note on the utilization")
    parser.add_argument("--work", default=str(ROOT / "build/verify/cell_mix"))
    parser.add_argument("--fault", action="store_true",
                        help="judge copies with half the cells on SLVT and a floorplan on its side, to show a failing run")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    if not report(shutil.which("openroad") is not None, "tool openroad found"):
        finish()
    cells_source = Path(options.netlist or options.odb)
    floorplan = Path(options.floorplan)
    scan_floorplan = Path(options.scan_floorplan)
    for path in (cells_source, floorplan, scan_floorplan):
        report(path.is_file(), f"input {path}")
    if failed:
        finish()

    if options.fault:
        if options.netlist:
            report(False, "the fault copy is made from a database, not from a netlist")
            finish()
        cells_copy, floorplan_copy = work / "fault_cells.odb", work / "fault_floorplan.odb"
        for label, script in (("fault_cells", FAULT), ("fault_floorplan", FLOORPLAN_FAULT)):
            for key, value in (("@CELLS@", cells_source), ("@CELLS_COPY@", cells_copy),
                               ("@FLOORPLAN@", floorplan), ("@FLOORPLAN_COPY@", floorplan_copy)):
                script = script.replace(key, str(value))
            result = openroad(script, work / f"{label}.tcl", work / f"{label}.log")
            if not report(result.returncode == 0, f"fault copy written ({work / (label + '.log')})"):
                finish()
        print(f"note: judging the fault copies {cells_copy} and {floorplan_copy}")
        cells_source, floorplan = cells_copy, floorplan_copy

    # CELL MIX
    if options.netlist:
        counts = netlist_counts(cells_source)
        standard = {name: count for name, count in counts.items()
                    if KIT_CELL.fullmatch(name) and not name.startswith(("TAPCELL", "FILLER", "DECAP"))}
    else:
        facts = survey(cells_source, work, "cells")
        if not report(facts is not None, f"cell list read from {cells_source} ({work / 'cells.log'})"):
            finish()
        standard = {name: count for name, (kind, _, count) in facts["masters"].items()
                    if kind.startswith("CORE") and not kind.startswith(PHYSICAL) and KIT_CELL.fullmatch(name)}
    total = sum(standard.values())
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
    share = 100.0 * slvt / total if total else 100.0
    by_vt = {vt: sum(count for name, count in standard.items() if name.endswith("_" + vt)) for vt in ("R", "L", "SL")}
    report(total > 0 and share <= SLVT_LIMIT,
           f"SLVT {slvt} of {total} standard cells, {share:.1f}% (limit {SLVT_LIMIT:.0f}%); "
           f"RVT {by_vt['R']}, LVT {by_vt['L']}, physical-only cells not counted")

    # FLOORPLAN
    facts = survey(floorplan, work, "floorplan")
    if not report(facts is not None, f"floorplan read from {floorplan} ({work / 'floorplan.log'})"):
        finish()
    utilization, logic_area, macro_area, core_width, core_height = utilization_of(facts)
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting utilization {utilization:.2f}% (target {UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE}): "
           f"{logic_area:.0f} um2 of standard cells and {macro_area:.0f} um2 of macros in a "
           f"{core_width:.2f} x {core_height:.2f} um core")
    dbu = facts["dbu"]
    die_width = (facts["die"][2] - facts["die"][0]) / dbu
    die_height = (facts["die"][3] - facts["die"][1]) / dbu
    aspect = die_width / die_height
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE and die_width > die_height,
           f"outline {die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1 (target {ASPECT}:1 +- {ASPECT_TOLERANCE}), "
           f"long sides {'north and south' if die_width > die_height else 'east and west'}")

    # The scan twins are larger than the flops they replace, so placement starts a little fuller.
    facts = survey(scan_floorplan, work, "scan_floorplan")
    if not report(facts is not None, f"floorplan with scan flops read from {scan_floorplan}"):
        finish()
    print(f"note: utilization with scan flops ({scan_floorplan.name}) {utilization_of(facts)[0]:.2f}%")
    finish()


def utilization_of(facts):
    dbu = facts["dbu"]
    core_width = (facts["core"][2] - facts["core"][0]) / dbu
    core_height = (facts["core"][3] - facts["core"][1]) / dbu
    logic_area = sum(area * count for kind, area, count in facts["masters"].values()
                     if kind.startswith("CORE") and not kind.startswith(PHYSICAL)) / dbu / dbu
    macro_area = sum(area * count for kind, area, count in facts["masters"].values()
                     if kind.startswith("BLOCK")) / dbu / dbu
    utilization = 100.0 * (logic_area + macro_area) / (core_width * core_height)
    return utilization, logic_area, macro_area, core_width, core_height


if __name__ == "__main__":
    main()
