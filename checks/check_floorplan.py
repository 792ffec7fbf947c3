#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout import LayoutError, Report, bounds_um, read_def, read_lef_sizes, read_nets, read_settings, read_text

# aspect, starting utilization and narrowest pin channel of the outline of
# the speed grades, which the low-leakage derivative shares, and of the
# compact derivative
TARGETS = {"grade": (2.0, 53.0, 14.0), "compact": (1.5, 63.0, 7.5)}
TOP_SIGNAL_LAYER = 7
NORTH_PINS = re.compile(r"^(s_axi_\w+|clk|axi_clk|rst_n|axi_rst_n|scan_\w+)(\[\d+\])?$")
NORTH_SINGLES = ["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_mode"]
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")


def macro_pin_side(lef_dir, master, width):
    # side of the signal pins in R0, from the macro's own LEF
    xs = []
    pin = None
    for line in read_text(os.path.join(lef_dir, master + ".lef")).splitlines():
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin, power = fields[1], False
        elif pin and fields == ["END", pin]:
            pin = None
        elif pin and fields[:1] == ["USE"]:
            power = fields[1] in ("POWER", "GROUND")
        elif pin and not power and fields[:1] == ["RECT"]:
            xs += [float(fields[1]), float(fields[3])]
    if xs and max(xs) < 0.5:
        return "west"
    if xs and min(xs) > width - 0.5:
        return "east"
    raise LayoutError(f"{master}: signal pins lie on neither side edge")


def layer_range(value):
    match = re.fullmatch(r"M(\d+)-M(\d+)", value or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def check_outline(report, layout, settings, aspect):
    x0, y0, x1, y1 = (v / layout["dbu"] for v in layout["die"])
    width, height = x1 - x0, y1 - y0
    pitch = float(settings["row_height"])
    label = {2.0: "2:1", 1.5: "3:2"}.get(aspect, f"{aspect:g}:1")
    report.item(abs(width - aspect * height) <= pitch + 1e-6, f"outline {label}",
                f"{width:.3f} x {height:.3f} um, width - {aspect:g} x height = {width - aspect * height:.3f} um (allowed {pitch} um)")


def core_box(layout):
    # rows span the core; the top row adds one row height
    scale = layout["dbu"]
    rows = layout["rows"]
    return (min(r[1] for r in rows) / scale, min(r[2] for r in rows) / scale,
            max(r[3] + r[4] for r in rows) / scale, max(r[2] for r in rows) / scale + layout["row_height"])


def check_utilization(report, layout, sizes, classes, conflicts, setting, tolerance, judged, target):
    cell_area = macro_area = 0.0
    unknown = set()
    for component in layout["components"].values():
        master = component["master"]
        if master not in sizes or master in conflicts:
            unknown.add(master)
            continue
        kind = classes.get(master, "")
        area = sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind.split()[-1] not in ("WELLTAP", "SPACER", "ENDCAP"):
            cell_area += area
    if unknown:
        report.item(False, "utilization", f"no single LEF size for {', '.join(sorted(unknown))}")
        return
    left, bottom, right, top = core_box(layout)
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    detail = (f"{utilization:.2f}% (cells {cell_area:.1f} + macros {macro_area:.1f} over core "
              f"{core_area:.1f} um2), target {target:.1f}% +- {tolerance} points, setting {setting}")
    if not judged:
        # a speed grade laid out in the outline of another grade
        report.note("utilization", detail + ", not judged: the outline is the 1.125 GHz grade's")
        return
    report.item(abs(utilization - target) <= tolerance and abs(100.0 * setting - target) < 1e-6,
                "utilization", detail)


def check_macros(report, layout, sizes, classes, settings, lef_dir, min_channel):
    macros = []
    for name, component in layout["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            if component["place"] is None:
                raise LayoutError(f"macro {name} is not placed")
            macros.append((bounds_um(layout, component, sizes), name, component))
    if not macros:
        raise LayoutError("no macros in the DEF")
    macros.sort()
    left, bottom, right, top = core_box(layout)

    # one row on the south edge, and the corner macros that the settings name
    corners = corner_places(settings)
    row = [macro for macro in macros if abs(macro[0][1] - bottom) <= 1e-3]
    problems = [f"{a[1]} overlaps {b[1]}" for a, b in zip(row, row[1:]) if b[0][0] < a[0][2]]
    off_row = [macro for macro in macros if macro not in row]
    for box, name, component in off_row:
        wanted = [place for place in corners if place[0] == component["master"]]
        if not wanted:
            problems.append(f"{name} at y {box[1]:.3f}")
            continue
        corners.remove(wanted[0])
        _, place, orient = wanted[0]
        room = top - box[3]
        at_side = (box[0] - left if place == "north_west" else right - box[2]) < float(settings["site_width"])
        if not at_side or room < float(settings["corner_room"]) - 1e-3 or room > float(settings["corner_room"]) + float(settings["corner_y_step"]) + 1e-3:
            problems.append(f"{name} at x {box[0]:.3f}, {room:.3f} um below the core top, not at the {place} corner")
        if component["place"][2] != {"R0": "N", "MY": "FN"}.get(orient):
            problems.append(f"{name} {component['place'][2]}, the settings give {orient}")
    problems += [f"no {master} at the {place} corner" for master, place, _ in corners]
    expected = 1 + int(settings["control_count"]) + int(settings["exception_count"])
    if len(macros) != expected:
        problems.append(f"{len(macros)} macros, expected {expected}")
    report.item(not problems, "macro row", "; ".join(problems) or f"{len(row)} macros at y {bottom:.3f} um, "
                f"x {row[0][0][0]:.3f} to {row[-1][0][2]:.3f} um" + "".join(
                    f", {name} at ({box[0]:.3f}, {box[1]:.3f}) um" for box, name, _ in off_row))

    wrong = [f"{name} {component['place'][2]}" for _, name, component in macros if component["place"][2] not in ("N", "FN")]
    report.item(not wrong, "macro orientation R0 or MY", ", ".join(wrong) or "all N or FN")

    # pin channels: clear width in front of each macro's pin edge
    problems, widths = [], []
    sides = {}
    for box, name, component in macros:
        master = component["master"]
        side = macro_pin_side(lef_dir, master, sizes[master][0])
        if component["place"][2] == "FN":
            side = "east" if side == "west" else "west"
        sides[name] = side
    for box, name, component in macros:
        level = beside(macros, box)
        index = level.index((box, name, component))
        step = -1 if sides[name] == "west" else 1
        neighbour = index + step
        if 0 <= neighbour < len(level):
            other_box, other, other_component = level[neighbour]
            width = box[0] - other_box[2] if step < 0 else other_box[0] - box[2]
            facing = sides[other] != sides[name]
        else:
            other, other_component, facing = "core edge", None, False
            width = box[0] - left if step < 0 else right - box[2]
        widths.append(width)
        if width < min_channel - 1e-6:
            problems.append(f"{name} has {width:.3f} um in front of its pins")
        paired = component["master"] in paired_masters(settings)
        if paired and not (facing and other_component["master"] == component["master"]):
            problems.append(f"{name} faces {other}, not the pin edge of another {component['master']}")
        if not paired and facing:
            problems.append(f"{name} shares its pin channel with {other}")
    report.item(not problems, f"pin channels of at least {min_channel} um",
                "; ".join(problems) or f"narrowest {min(widths):.3f} um")
    return macros, sides


def kind_masters(settings):
    return {kind: settings[kind + "_master"] for kind in ("line", "control", "exception")}


def paired_masters(settings):
    # masters whose macros stand in pairs facing a shared channel
    kinds = settings.get("paired_kinds", "").split() + re.findall(r"(\w+)_pair\b", settings.get("macro_row", ""))
    return {kind_masters(settings)[kind] for kind in kinds}


def corner_places(settings):
    # kind, corner and orientation of each macro off the row
    masters = kind_masters(settings)
    return [(masters[kind], place, orient)
            for kind, place, orient in re.findall(r"\{(\w+) (\w+) (\w+)\}", settings.get("corner_macros", ""))]


def beside(macros, box):
    # the macros whose height overlaps this one's, west to east
    return [macro for macro in macros if macro[0][1] < box[3] - 1e-6 and macro[0][3] > box[1] + 1e-6]


def check_keepouts(report, layout, sizes, classes, settings, macros, sides, legal, min_channel):
    halo = float(settings["macro_row_halo"])
    scale = layout["dbu"]
    boxes = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo, name) for box, name, _ in macros]

    def inside(x0, y0, x1, y1):
        return [macro for left, bottom, right, top, macro in boxes
                if x0 < right - 1e-6 and x1 > left + 1e-6 and y0 < top - 1e-6 and y1 > bottom + 1e-6]

    rows = [f"{row[0]} near {macro}" for row in layout["rows"]
            for macro in inside(row[1] / scale, row[2] / scale, (row[3] + row[4]) / scale, row[2] / scale + layout["row_height"])]
    report.item(not rows, f"macro halo {halo} um, rows", "; ".join(rows[:5]) or "no row inside")
    if not legal:
        report.note(f"macro halo {halo} um, cells", "placement not legalized yet")
        return
    intruders = []
    for name, component in layout["components"].items():
        if component["place"] is not None and not classes.get(component["master"], "").startswith("BLOCK"):
            intruders += [f"{name} near {macro}" for macro in inside(*bounds_um(layout, component, sizes))]
    report.item(not intruders, f"macro halo {halo} um, cells",
                "; ".join(intruders[:5]) + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else "") or "no cell inside")

    # Every pin channel needs a placement blockage over the macro height. A
    # sliver narrower than a site is left by the macro's snap to the site grid.
    site = float(settings["site_width"])
    blockages = [tuple(v / scale for v in box) for box in layout["blockages"]]
    left, bottom, right, top = core_box(layout)
    missing = []
    for box, name, _ in macros:
        edges = [left] + [x for other, _, _ in beside(macros, box) for x in (other[0], other[2])] + [right]
        if sides[name] == "west":
            span = (max(x for x in edges if x < box[0] - 1e-6), box[0])
        else:
            span = (box[2], min(x for x in edges if x > box[2] + 1e-6))
        # a corner macro faces the open core, and its channel has the settings' width
        if abs(box[1] - bottom) > 1e-3 and span[1] - span[0] > 2 * min_channel:
            channel = float(settings["corner_channel"])
            span = (span[1] - channel, span[1]) if sides[name] == "west" else (span[0], span[0] + channel)
        covered = any(b[0] < span[0] + site and b[2] > span[1] - site and b[1] <= box[1] + 1e-3 and b[3] >= box[3] - 1e-3
                      for b in blockages)
        if not covered:
            missing.append(f"{name} channel {span[0]:.3f} to {span[1]:.3f} um")
    report.item(not missing, "pin channel blockages", "; ".join(missing) or f"{len(blockages)} placement blockages cover every channel")


def pin_side(layout, pin):
    x0, y0, x1, y1 = layout["die"]
    x, y, _ = pin["place"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= layout["dbu"] else "inside"


def check_pins(report, layout, pins_script):
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(pins.items()):
        expected = "west" if name.startswith("pix_in_") else "east" if name.startswith("pix_out_") else \
            "north" if NORTH_PINS.match(name) else None
        side = pin_side(layout, pin) if pin["place"] else "unplaced"
        if expected is None or side != expected:
            wrong.append(f"{name} {side}" + ("" if expected else " (no rule)"))
    missing = [name for name in NORTH_SINGLES if name not in pins]
    report.item(not wrong and not missing, "pin sides",
                "; ".join(wrong[:8] + [f"{name} missing" for name in missing]) or f"{len(pins)} signal pins")

    # order on the side edges: data MSB at the north, then the flags as the pin script lists them
    calls = re.findall(r"^\s*pixel_pins\s+(\w+)\s+\S+\s+(\d+)\s+\{([^}]*)\}", read_text(pins_script), re.M)
    if len(calls) != 2:
        report.item(False, "pixel pin order", f"{pins_script}: expected two pixel_pins calls, found {len(calls)}")
        return
    for prefix, channel_width, flags in calls:
        bits = 3 * int(channel_width)
        expected = [f"{prefix}_data[{bit}]" for bit in range(bits - 1, -1, -1)] + [f"{prefix}_{flag}" for flag in flags.split()]
        absent = [name for name in expected if name not in pins or not pins[name]["place"]]
        if absent:
            report.item(False, f"{prefix} pin order", f"missing {', '.join(absent[:5])}")
            continue
        heights = [pins[name]["place"][1] for name in expected]
        breaks = [f"{a} not north of {b}" for a, b, ya, yb in zip(expected, expected[1:], heights, heights[1:]) if ya <= yb]
        report.item(not breaks, f"{prefix} pin order", "; ".join(breaks[:4]) or
                    f"{expected[0]} to {expected[-1]}, north to south")


def check_chains(report, layout, nets, settings):
    components = layout["components"]
    pin_net = {}
    loads = {}
    for net, entry in nets.items():
        for inst, pin in entry["connections"]:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    lockup = settings["lockup_master"]

    def next_stage(net):
        # scan input reached from a net, through buffers and inverters
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" or (pin == "D" and master == lockup):
                    found.append((inst, "QN" if pin == "SI" else "Q"))
                elif pin == "A" and BUFFERS.match(master) and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return found

    # Spare flip-flops are in no chain. A flop counts as a spare only if its
    # name says so and each of its inputs, the clock included, is driven by a
    # tie cell alone.
    def tied(inst):
        for pin in ("D", "CLK", "SE", "SI"):
            drivers = [(other, other_pin) for other, other_pin in loads.get(pin_net.get((inst, pin)), [])
                       if components.get(other, {}).get("master", "").startswith("TIE")]
            if not drivers:
                return False
        return True

    count = int(settings["scan_chains"])
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    spares = {name for name in flops if name.startswith("spare_")}
    loose = sorted(name for name in spares if not tied(name))
    report.item(not loose, "spare flops tied off",
                f"{len(spares)} spare flops" + (f", not tied: {', '.join(loose[:3])}" if loose else ""))
    scan_flops = flops - spares
    plain_flops = sorted(name for name, c in components.items() if re.match(r"^(ASYNC_)?DFF", c["master"]))
    lengths, seen, problems = [], set(), []
    for chain in range(count):
        port_in = f"{settings['scan_in_port']}[{chain}]"
        port_out = f"{settings['scan_out_port']}[{chain}]"
        net = pin_net.get(("PIN", port_in))
        flops = 0
        while net is not None:
            stages = [stage for stage in next_stage(net) if stage != ("PIN", port_in)]
            cells = [stage for stage in stages if stage[0] != "PIN"]
            if ("PIN", port_out) in stages and not cells:
                break
            if len(cells) != 1:
                problems.append(f"chain {chain} after {flops} flops: net {net} reaches {len(cells)} scan inputs")
                break
            inst, output = cells[0]
            if inst in seen:
                problems.append(f"chain {chain} loops at {inst}")
                break
            seen.add(inst)
            flops += inst in scan_flops
            net = pin_net.get((inst, output))
        else:
            problems.append(f"chain {chain} breaks after {flops} flops")
        lengths.append(flops)
    report.item(not problems and max(lengths) - min(lengths) <= 1, f"{count} scan chains balanced",
                "; ".join(problems[:4]) or f"lengths {min(lengths)} to {max(lengths)}")
    unchained = scan_flops - seen
    report.item(not unchained and not plain_flops, "every flop on a chain",
                f"{len(unchained)} scan flops off the chains, {len(plain_flops)} non-scan flops"
                + (f" ({', '.join(sorted(unchained)[:3] + plain_flops[:3])})" if unchained or plain_flops else ""))


def check_routing(report, layout, nets, settings, tech_lef, routed):
    signal = layer_range(settings.get("routing_signal"))
    clock = layer_range(settings.get("routing_clock"))
    good = signal and clock and min(signal[0], clock[0]) >= 1 and max(signal[1], clock[1]) <= TOP_SIGNAL_LAYER
    report.item(bool(good), "routing layer settings",
                f"signal {settings.get('routing_signal')}, clock {settings.get('routing_clock')}, allowed M1-M{TOP_SIGNAL_LAYER}")

    high = [f"pin {name} on {pin['layer']}" for name, pin in layout["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and not re.fullmatch(r"M[1-7]", pin["layer"] or "")]

    # via layers from the DEF and the technology LEF
    via_layers = {}
    vias = re.search(r"^\s*VIAS\s.*?^\s*END VIAS", layout["text"], re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+(.*?);", vias.group(0) if vias else "", re.S | re.M):
        via_layers[name] = set(re.findall(r"\b(M\d+)\b", body))
    via = None
    for line in read_text(tech_lef).splitlines():
        fields = line.split()
        if fields[:1] == ["VIA"]:
            via = fields[1]
            via_layers[via] = set()
        elif via and fields[:1] == ["LAYER"]:
            via_layers[via].add(fields[1])
        elif via and fields[:2] == ["END", via]:
            via = None

    keywords = {"+", "(", ")", "*", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "USE", "SIGNAL", "CLOCK",
                "SOURCE", "NETLIST", "TIMING", "DIST", "TEST", "RECT", "VIRTUAL", "MASK", "WEIGHT", "TAPER"}
    named = {"NONDEFAULTRULE", "TAPERRULE", "SHAPE", "STYLE"}
    wired = 0
    unknown = set()
    for name, entry in nets.items():
        tokens = entry["wiring"]
        if "ROUTED" not in tokens and "FIXED" not in tokens and "COVER" not in tokens:
            continue
        wired += 1
        for index, token in enumerate(tokens):
            if index > 0 and tokens[index - 1] in named:
                continue
            if token in named:
                continue
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layers = {tokens[index + 1]}
            elif token in via_layers:
                layers = via_layers[token]
            elif token in keywords or re.fullmatch(r"-?\d+", token) or re.fullmatch(r"M\d+", token):
                continue
            else:
                unknown.add(token)
                continue
            high += [f"net {name} on {layer}" for layer in layers if not re.fullmatch(r"M[1-7]|V[1-6]", layer)]
    report.item(not high and not unknown, "signal wires and pins on M1 to M7",
                "; ".join(high[:5] + [f"unparsed wiring token {t}" for t in sorted(unknown)[:3]])
                or f"{wired} routed nets, {len(layout['pins'])} pins")
    if wired == 0:
        if routed:
            report.item(False, "routed design", "no signal net carries wiring")
        else:
            report.note("routed wires", "the DEF has no signal wiring, only pins and settings were checked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/albula_dmr.placed.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--derivative", help="settings of a derivative, read after --settings")
    parser.add_argument("--targets", choices=sorted(TARGETS), default="grade", help="outline whose targets apply")
    parser.add_argument("--pins-script", default="flow/pins.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"), "platforms/asap7/lef"))
    parser.add_argument("--tolerance", type=float, default=1.5, help="utilization tolerance, percentage points")
    parser.add_argument("--no-chains", action="store_true")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--outline-of-other-grade", action="store_true",
                        help="report the utilization without judging it")
    parser.add_argument("--unlegalized", action="store_true", help="global placement: judge the halo on rows only")
    args = parser.parse_args()

    report = Report("floorplan check")
    try:
        settings = read_settings(args.settings)
        if args.derivative:
            settings.update(read_settings(args.derivative))
        absent = [key for key in ("utilization", "row_height", "macro_row_halo", "site_width", "scan_chains", "scan_in_port",
                                  "line_master", "control_master", "exception_master", "control_count", "exception_count",
                                  "scan_out_port", "lockup_master", "tech_lef", "routing_signal", "routing_clock")
                  if key not in settings]
        if absent:
            raise LayoutError(f"{args.settings}: no setting {', '.join(absent)}")
        sizes, classes, conflicts = read_lef_sizes(args.lef_dir)
        layout = read_def(args.def_file)
        layout["row_height"] = float(settings["row_height"])
        nets = read_nets(layout)

        aspect, utilization, min_channel = TARGETS[args.targets]
        check_outline(report, layout, settings, aspect)
        check_utilization(report, layout, sizes, classes, conflicts, float(settings["utilization"]), args.tolerance,
                          not args.outline_of_other_grade, utilization)
        macros, sides = check_macros(report, layout, sizes, classes, settings, args.lef_dir, min_channel)
        check_keepouts(report, layout, sizes, classes, settings, macros, sides, not args.unlegalized, min_channel)
        check_pins(report, layout, args.pins_script)
        if args.no_chains:
            report.note("scan chains", "--no-chains given")
        else:
            check_chains(report, layout, nets, settings)
        check_routing(report, layout, nets, settings, os.path.join(args.lef_dir, os.path.basename(settings["tech_lef"])), args.routed)
    except Exception as error:
        report.item(False, "inputs", f"{type(error).__name__}: {error}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
