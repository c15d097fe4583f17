#!/usr/bin/env python3
"""Read the hand-off views back, each in a fresh session of the open timer, and judge what was printed."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_floorplan import EDGE_LAYER, EDGE_PORTS

NAME = "fec_decoder"
DONE = "readback done"
SUPPLY_LAYERS = {"met4", "met5"}
ROUTING_LAYERS = {"met1", "met2", "met3", "met4", "met5"}
SIGNAL_ROLES = {"setup", "hold", "Reg Clk to Q"}
CLOCK_ROLES = {"period", "width"}

# The router does not take the kit's LEF58 enclosure rules on the cut layers.
ROUTER_NOTES = re.compile(r"DRT-0349")

ABSTRACT = """\
read_lef {tech_lef}
read_lef {lef}
read_liberty {liberty}
read_verilog {wrapper}
link_design {name}_wrapper
puts "linked cells [llength [get_cells *]]"

set master [[ord::get_db] findMaster {name}]
set width [$master getWidth]
set height [$master getHeight]
puts "size [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]"
foreach mterm [$master getMTerms] {{
  set layers {{}}
  set edges {{}}
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      lappend layers [[$box getTechLayer] getName]
      if {{[$box xMin] == 0}} {{ lappend edges west }}
      if {{[$box xMax] == $width}} {{ lappend edges east }}
      if {{[$box yMin] == 0}} {{ lappend edges south }}
      if {{[$box yMax] == $height}} {{ lappend edges north }}
    }}
  }}
  puts "lef pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [join [lsort -unique $layers] ,] [join [lsort -unique $edges] ,]"
}}
foreach obstruction [$master getObstructions] {{
  puts "obstruction [[$obstruction getTechLayer] getName]"
}}

foreach pin [get_pins block/*] {{
  puts "liberty pin [get_property $pin lib_pin_name] [get_property $pin direction]"
}}
foreach arcs [[sta::get_lib_cell */{name}] timing_arc_sets] {{
  set from [$arcs from]
  puts "arc [expr {{$from eq "NULL" ? "-" : [$from name]}}] [[$arcs to] name] [$arcs role]"
}}
puts "{done}"
"""

PIN_ACCESS = """\
read_lef {tech_lef}
read_lef {lef}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] top]
set master [$db findMaster {name}]

# A margin that is a whole number of met2 and met3 pitches keeps the tracks on the pins.
set margin 15640
$block setDieArea [odb::new_Rect 0 0 [expr {{[$master getWidth] + 2 * $margin}}] \\
                                     [expr {{[$master getHeight] + 2 * $margin}}]]
set inst [odb::dbInst_create $block $master block]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set signals 0
foreach mterm [$master getMTerms] {{
  if {{[$mterm getSigType] in {{SIGNAL CLOCK}}}} {{
    [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $block [$mterm getName]]
    incr signals
  }}
}}
puts "connected pins $signals"
make_tracks
set_routing_layers -signal met1-met5
pin_access
puts "{done}"
"""

PARASITICS = """\
read_liberty {cell_liberty}
read_liberty {sram_liberty}
read_verilog {netlist}
link_design {name}
read_sdc {sdc}
set ::env(SIGNOFF_CORNER) {corner}
source {derates}
read_spef {spef}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
foreach line [split $annotation \\n] {{
  set name [string trim $line]
  if {{$name eq "" || [string match Found* $name]}} {{
    continue
  }}
  # A port with nothing inside the block but its pin has no net in the
  # parasitics, and the report names the port.
  set net ""
  if {{[llength [get_ports -quiet $name]]}} {{
    set net [get_nets -quiet $name]
  }} elseif {{[llength [get_pins -quiet $name]]}} {{
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }} else {{
    puts "unannotated unknown $name"
    continue
  }}
  set loads {{}}
  if {{$net ne "" && $net ne "NULL"}} {{
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }}
  if {{[llength $loads]}} {{
    puts "unannotated with loads $name"
  }} else {{
    puts "unannotated without loads $name"
  }}
}}

foreach port [get_ports *] {{
  if {{[get_property $port direction] eq "input"}} {{
    set net [get_nets -quiet [get_full_name $port]]
    if {{[llength [get_pins -quiet -of_objects $net]] == 0}} {{
      puts "unloaded input [get_full_name $port]"
    }}
  }}
}}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min_max -digits 3
puts "{done}"
"""

CONSTRAINTS = """\
read_liberty {cell_liberty}
read_liberty {sram_liberty}
read_verilog {netlist}
link_design {name}
read_sdc {sdc}
report_clock_properties
puts "{done}"
"""


class Summary:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, passed, text):
        self.lines.append("%s  %s" % ("PASS" if passed else "FAIL", text))
        self.failed |= not passed


def run_session(exe, threads, out, label, script):
    """Run one session; return what it printed, or None if it did not finish."""
    tcl = out / (label + ".tcl")
    tcl.write_text(script)
    log = out / (label + ".log")
    with log.open("w") as stream:
        status = subprocess.run([exe, "-threads", str(threads), "-exit", str(tcl)],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or DONE not in text.splitlines():
        return None, text, status
    return text, text, status


def faults(text, allowed=()):
    """Error and warning lines, and how many warnings were allowed."""
    found = []
    passed_over = 0
    for line in text.splitlines():
        if re.match(r"^(\[ERROR|Error)", line):
            found.append(line)
        elif re.match(r"^(\[WARNING|Warning)", line):
            if any(pattern.search(line) for pattern in allowed):
                passed_over += 1
            else:
                found.append(line)
    return found, passed_over


def expected_edge(port):
    edges = [edge for edge, patterns in EDGE_PORTS.items() if any(re.fullmatch(p, port) for p in patterns)]
    return edges[0] if len(edges) == 1 else None


def check_session(summary, label, finished, text, status, allowed=()):
    if finished is None:
        summary.item(False, "%s: session ended with %d before its last line" % (label, status))
        return False
    lines, passed_over = faults(text, allowed)
    note = ", %d known warnings" % passed_over if passed_over else ""
    summary.item(not lines, "%s: %d errors or warnings%s%s" % (label, len(lines), note,
                                                              (" (first: %s)" % lines[0]) if lines else ""))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--exe", default="openroad", help="OpenROAD, for the LEF sessions")
    parser.add_argument("--timer", default="sta", help="OpenSTA, for the netlist sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell-liberty", required=True, help="path up to the corner name")
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--derates", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    views = args.views.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = Summary()
    lef = views / (NAME + ".lef")
    netlist = views / (NAME + ".v")
    main_sdc = views / ("%s_%s.sdc" % (NAME, args.modes[0]))

    required = [lef, netlist] + [views / ("%s_%s.sdc" % (NAME, mode)) for mode in args.modes]
    for corner in args.corners:
        required += [views / ("%s_%s.lib" % (NAME, corner)), views / ("%s_%s.spef" % (NAME, corner))]
    missing = [str(path) for path in required if not path.is_file() or path.stat().st_size == 0]
    summary.item(not missing, "views present: %d of %d%s" % (len(required) - len(missing), len(required),
                                                           (" (missing: %s)" % ", ".join(missing)) if missing else ""))

    wrapper = out / "wrapper.v"
    wrapper.write_text("module %s_wrapper ();\n  %s block ();\nendmodule\n" % (NAME, NAME))

    # Constraints of each mode on the final netlist
    for mode in args.modes:
        label = "sdc_" + mode
        script = CONSTRAINTS.format(cell_liberty=args.cell_liberty + args.corners[0] + ".lib",
                                    sram_liberty=args.sram_liberty, netlist=netlist, name=NAME,
                                    sdc=views / ("%s_%s.sdc" % (NAME, mode)), done=DONE)
        finished, text, status = run_session(args.timer, args.threads, out, label, script)
        if check_session(summary, label, finished, text, status):
            clocks = re.findall(r"^(clk_\w+)\s+([\d.]+)", text, re.M)
            summary.item({name for name, _ in clocks} == {"clk_line", "clk_apb"},
                         "%s: clocks %s" % (label, ", ".join("%s %s ns" % clock for clock in clocks)))

    # Netlist with the parasitics of each corner, in the main mode
    constant = set(re.findall(r"set_case_analysis \d \[get_ports \{(\S+)\}\]", main_sdc.read_text())) \
        if main_sdc.is_file() else set()
    unloaded = set()
    for corner in args.corners:
        label = "parasitics_" + corner
        script = PARASITICS.format(cell_liberty=args.cell_liberty + corner + ".lib",
                                   sram_liberty=args.sram_liberty, netlist=netlist, name=NAME,
                                   sdc=main_sdc, corner=corner, derates=args.derates,
                                   spef=views / ("%s_%s.spef" % (NAME, corner)), done=DONE)
        finished, text, status = run_session(args.timer, args.threads, out, label, script)
        if not check_session(summary, label, finished, text, status):
            continue
        counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
        loaded = re.findall(r"^unannotated with loads (\S+)", text, re.M)
        floating = re.findall(r"^unannotated without loads (\S+)", text, re.M)
        unknown = re.findall(r"^unannotated unknown (\S+)", text, re.M)
        partial = sum(int(count) for count, kind in counts if kind.startswith("partially"))
        summary.item(len(counts) == 2 and not loaded and not unknown and partial == 0,
                     "%s: %d unannotated drivers with loads, %d partly annotated, %d without loads, "
                     "%d neither pin nor port%s"
                     % (label, len(loaded), partial, len(floating), len(unknown),
                        (" (first: %s)" % (loaded + unknown)[0]) if loaded or unknown else ""))
        slacks = re.findall(r"^worst slack (max|min) (\S+)", text, re.M)
        summary.item(len(slacks) == 2, "%s: worst setup slack %s ns, worst hold slack %s ns"
                     % ((label,) + tuple(dict(slacks).get(kind, "missing") for kind in ("max", "min"))))
        unloaded |= set(re.findall(r"^unloaded input (\S+)", text, re.M))

    # Abstract against the plan, and each corner's timing view against it
    finished, text, status = run_session(args.exe, args.threads, out, "pin_access",
                                         PIN_ACCESS.format(tech_lef=args.tech_lef, lef=lef, name=NAME, done=DONE))
    if check_session(summary, "pin_access", finished, text, status, [ROUTER_NOTES]):
        counts = dict(re.findall(r"^#(macro\w+)\s*=\s*(\d+)", text, re.M))
        connected = re.search(r"^connected pins (\d+)", text, re.M)
        summary.item(counts.get("macroNoAp") == "0" and int(counts.get("macroValidPlanarAp", 0)) > 0,
                     "pin_access: %s signal pins, %s planar access points, %s pins without one"
                     % (connected.group(1) if connected else "no", counts.get("macroValidPlanarAp", "no"),
                        counts.get("macroNoAp", "no count of")))

    arc_sets = {}
    for corner in args.corners:
        label = "abstract_" + corner
        script = ABSTRACT.format(tech_lef=args.tech_lef, lef=lef, wrapper=wrapper, name=NAME, done=DONE,
                                 liberty=views / ("%s_%s.lib" % (NAME, corner)))
        finished, text, status = run_session(args.exe, args.threads, out, label, script)
        if not check_session(summary, label, finished, text, status):
            continue
        pins = {m[0]: m[1:] for m in re.findall(r"^lef pin (\S+) (\S+) (\S+) (\S+) (\S*)$", text, re.M)}
        signals = {name: pin for name, pin in pins.items() if pin[0] in ("SIGNAL", "CLOCK")}
        liberty = dict(re.findall(r"^liberty pin (\S+) (\S+)$", text, re.M))
        arcs = set(re.findall(r"^arc (\S+) (\S+) (.+)$", text, re.M))
        obstructions = set(re.findall(r"^obstruction (\S+)$", text, re.M))

        if corner == args.corners[0]:
            misplaced = [name for name, (_, _, layers, edges) in signals.items()
                         if expected_edge(name) is None or edges != expected_edge(name)
                         or layers != EDGE_LAYER[expected_edge(name)]]
            summary.item(signals and not misplaced, "%s: %d signal pins on their planned edge and layer%s"
                         % (label, len(signals) - len(misplaced),
                            (" (not: %s)" % ", ".join(misplaced[:5])) if misplaced else ""))
            supplies = {name: set(pin[2].split(",")) for name, pin in pins.items() if pin[0] in ("POWER", "GROUND")}
            summary.item(sorted(supplies) == ["VDD", "VSS"] and all(SUPPLY_LAYERS <= layers for layers in supplies.values()),
                         "%s: supply pins %s" % (label, ", ".join("%s on %s" % (name, "+".join(sorted(layers)))
                                                                   for name, layers in sorted(supplies.items()))))
            summary.item(ROUTING_LAYERS <= obstructions, "%s: obstructions on %s"
                         % (label, ", ".join(sorted(obstructions))))

        directions = {"INPUT": "input", "OUTPUT": "output"}
        mismatched = sorted(set(signals) ^ set(liberty))
        mismatched += [name for name, pin in signals.items()
                       if name in liberty and directions.get(pin[1]) != liberty[name]]
        summary.item(signals and not mismatched, "%s: %d Liberty pins match the LEF%s"
                     % (label, len(liberty), (" (not: %s)" % ", ".join(mismatched[:5])) if mismatched else ""))

        clocks = {to for _, to, role in arcs if role in CLOCK_ROLES}
        timed = {to for _, to, role in arcs if role in SIGNAL_ROLES}
        without = [name for name in signals if name not in timed and name not in clocks]
        untimed = [name for name in without if name not in constant and name not in unloaded]
        summary.item(clocks == {"clk_line", "clk_apb"} and not untimed,
                     "%s: %d arcs, clocks %s, %d ports without an arc (%d held by case analysis, %d unloaded)%s"
                     % (label, len(arcs), ", ".join(sorted(clocks)), len(without),
                        len(constant & set(without)), len(unloaded & set(without)),
                        (" (missing: %s)" % ", ".join(untimed[:5])) if untimed else ""))
        arc_sets[corner] = {(source, to, role) for source, to, role in arcs}

    if len(arc_sets) == len(args.corners):
        different = [corner for corner in args.corners if arc_sets[corner] != arc_sets[args.corners[0]]]
        summary.item(not different, "timing views: the same arcs at every corner%s"
                     % ((" (not: %s)" % ", ".join(different)) if different else ""))
    else:
        summary.item(False, "timing views: only %d of %d corners read" % (len(arc_sets), len(args.corners)))

    summary.lines.append("READBACK %s" % ("FAIL" if summary.failed else "PASS"))
    (out / "summary.txt").write_text("\n".join(summary.lines) + "\n")
    print("\n".join(summary.lines))
    return 1 if summary.failed else 0


if __name__ == "__main__":
    sys.exit(main())
