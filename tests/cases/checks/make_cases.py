#!/usr/bin/env python3
import copy
import os
import sys

DBU = 1000
MARGIN = 2160
ROW = 270
SITE = 54
DIE_W, DIE_H = 245700, 122850
CORE = (MARGIN, MARGIN, DIE_W - MARGIN, DIE_H - MARGIN)
PAIR_W, LINE_W, MACRO_H = 16720, 33250, 84000
CHANNEL, BACK_GAP, HALO = 14040, 1000, 2000
FLOP = "SDFHx1_ASAP7_75t_R"
FILL = "ICGx4DC_ASAP7_75t_R"
FILL_COUNT = 3389

SETTINGS = """set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set utilization 0.53
set row_height 0.27
set site_width 0.054
set macro_row_halo 2.0
set routing_signal M2-M7
set routing_clock M4-M7
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_master DLLx1_ASAP7_75t_R
set line_master fakeram7_64x256
set control_master fakeram_256x128
set control_count 6
set exception_master fakeram_256x128
set exception_count 2
set paired_kinds {control exception}
set channel_pattern {(?:^|[./])rank([0-9]+)_(\\w+)_([rgb])_q(?:_reg)?((?:\\[[0-9]+\\])*)(?:\\$.*)?$}
set shared_pattern {(?:^|[./])rank([0-9]+)_(\\w+)_q(?:_reg)?((?:\\[[0-9]+\\])*)(?:\\$.*)?$}
"""

PINS = """pixel_pins pix_in 0 10 {valid line_start frame_start}
pixel_pins pix_out $die_width 12 {valid line_start frame_start}
"""


def design():
    components, pins, nets = {}, {}, {}

    # macro row: line buffer with its own channel, then four facing pairs
    x = CORE[0] + CHANNEL
    components["u_line.u_sram"] = ["fakeram7_64x256", x, CORE[1], "N", "FIXED"]
    blockages = [(CORE[0], CORE[1], x, CORE[1] + 46800)]
    x += LINE_W + BACK_GAP
    for west, east in (("u_cp0", "u_cp1"), ("u_exc_even", "u_exc_odd"), ("u_cp2", "u_cp3"), ("u_cp4", "u_cp5")):
        components[west + ".u_sram"] = ["fakeram_256x128", x, CORE[1], "FN", "FIXED"]
        x += PAIR_W
        blockages.append((x, CORE[1], x + CHANNEL, CORE[1] + MACRO_H))
        x += CHANNEL
        components[east + ".u_sram"] = ["fakeram_256x128", x, CORE[1], "N", "FIXED"]
        x += PAIR_W + BACK_GAP

    # filler logic above the macro row, for 53% utilization
    for index in range(FILL_COUNT):
        components[f"fill_{index}"] = [FILL, 10000 + (index % 80) * 2592, 90000 + (index // 80) * ROW, "N", "PLACED"]

    # pixel pins and their port registers, MSB north
    def pixel_side(prefix, width, rank, x_pin, x_flop):
        names = [f"{prefix}_data[{bit}]" for bit in range(3 * width - 1, -1, -1)]
        names += [f"{prefix}_{flag}" for flag in ("valid", "line_start", "frame_start")]
        flops = []
        for index, name in enumerate(names):
            y = 117000 - index * 540
            pins[name] = ["M4", x_pin, y, "INPUT" if rank == 1 else "OUTPUT"]
            if "_data[" in name:
                bit = int(name[name.index("[") + 1:-1])
                channel = "rgb"[2 - bit // width]
                flop = f"u_pipe.rank{rank}_code_{channel}_q[{bit % width}]"
            else:
                flop = f"u_pipe.rank{rank}_{name[len(prefix) + 1:]}_q"
            components[flop] = [FLOP, x_flop, y, "N", "FIXED"]
            if rank == 1:
                nets[name] = [("PIN", name), (flop, "D")]
            else:
                inverter = f"out_inv_{index}"
                components[inverter] = ["INVx1_ASAP7_75t_R", x_flop + 2000, y, "N", "PLACED"]
                nets[name] = [("PIN", name), (inverter, "Y")]
                nets[f"{flop}_qn"] = [(flop, "QN"), (inverter, "A")]
            flops.append(flop)
        return flops

    flops = pixel_side("pix_in", 10, 1, 0, 3000) + pixel_side("pix_out", 12, 13, DIE_W, 230000)

    # north pins in the middle of the edge
    north = ["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_mode", "s_axi_awvalid"]
    north += [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]
    for index, name in enumerate(north):
        pins[name] = ["M5", 110000 + index * 384, DIE_H, "OUTPUT" if name.startswith("scan_out") else "INPUT"]

    # eight chains in flop order; chain 0 ends through a buffer, chain 1 has a lockup latch
    chains = [flops[i::8] for i in range(8)]
    for chain, members in enumerate(chains):
        net = f"scan_in[{chain}]"
        nets[net] = [("PIN", net)]
        for position, flop in enumerate(members):
            if chain == 1 and position == 3:
                components["scan_lockup_1_0"] = ["DLLx1_ASAP7_75t_R", 120000, 60000 + 3000, "N", "PLACED"]
                nets[net].append(("scan_lockup_1_0", "D"))
                net = "scan_lockup_1_0_q"
                nets[net] = [("scan_lockup_1_0", "Q")]
            nets[net].append((flop, "SI"))
            net = f"{flop}_qn"
            nets.setdefault(net, [(flop, "QN")])
        if chain == 0:
            components["scan_out_buf"] = ["BUFx2_ASAP7_75t_R", 120000, 100000, "N", "PLACED"]
            nets[net].append(("scan_out_buf", "A"))
            net = "scan_out_buf_y"
            nets[net] = [("scan_out_buf", "Y")]
        nets[net].append(("PIN", f"scan_out[{chain}]"))
    return {"components": components, "pins": pins, "nets": nets, "blockages": blockages,
            "die": [DIE_W, DIE_H], "wiring": {}, "sections": ["COMPONENTS", "PINS", "BLOCKAGES", "NETS"], "junk": None, "row_extension": 0}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]") if not name.startswith(("pix_", "scan_")) else name


def write_def(layout, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN albula_dmr ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {layout['die'][0]} {layout['die'][1]} ) ;"]

    # rows are cut around the macros and their halo, as the tap insertion does
    macros = [(x, y, x + (LINE_W if master.startswith("fakeram7") else PAIR_W), y + (46800 if master.startswith("fakeram7") else MACRO_H))
              for master, x, y, orient, status in layout["components"].values() if master.startswith("fakeram")]
    for index, y in enumerate(range(CORE[1], CORE[3], ROW)):
        blocked = sorted((left - HALO, right + HALO) for left, bottom, right, top in macros
                         if y < top + HALO and y + ROW > bottom - HALO)
        start = CORE[0]
        for left, right in blocked + [(CORE[2], CORE[2])]:
            end = CORE[0] + (left - CORE[0]) // SITE * SITE
            if end - start >= SITE:
                orient = "FS" if index % 2 == 0 else "N"
                lines.append(f"ROW ROW_{index}_{start} asap7sc7p5t {start} {y} {orient} DO {(end - start) // SITE} BY 1 STEP {SITE} 0 ;")
            start = max(start, CORE[0] - (-(right + layout["row_extension"] - CORE[0]) // SITE) * SITE)
    sections = {
        "COMPONENTS": [f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;"
                       for name, (master, x, y, orient, status) in layout["components"].items()],
        "PINS": [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                 f"        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n        + FIXED ( {x} {y} ) N ;"
                 for name, (layer, x, y, direction) in layout["pins"].items()],
        "BLOCKAGES": [f"    - PLACEMENT + SOFT RECT ( {a} {b} ) ( {c} {d} ) ;" for a, b, c, d in layout["blockages"]],
        "NETS": [f"    - {escape(name)} " + " ".join(f"( {escape(inst)} {pin} )" for inst, pin in connections)
                 + f" + USE SIGNAL{layout['wiring'].get(name, '')} ;"
                 for name, connections in layout["nets"].items()],
    }
    if layout["junk"]:
        sections[layout["junk"][0]].insert(1, layout["junk"][1])
    for name in layout["sections"]:
        lines += [f"{name} {len(sections[name])} ;"] + sections[name] + [f"END {name}"]
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_slots(layout, path, moved=None, extra=None):
    lines = ["instance\tx_um\ty_um"]
    for name, (master, x, y, orient, status) in layout["components"].items():
        if name.startswith("u_pipe."):
            lines.append(f"{escape(name)}\t{x / DBU:.3f}\t{y / DBU:.3f}")
    if extra:
        lines.append(extra)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_netlist(path, counts, hierarchy=False):
    lines = ["module albula_dmr(a, y);", "  input a;", "  output y;"]
    index = 0
    for master, number in counts.items():
        for _ in range(number):
            lines.append(f"  {master} \\u_cell[{index}]  (\n    .A(a),\n    .Y(y)\n  );")
            index += 1
    if hierarchy:
        lines += ["  slvt_pair u_pair0 (.a(a));", "  slvt_pair u_pair1 (.a(a));"]
    lines.append("endmodule")
    if hierarchy:
        lines += ["module slvt_pair(a);", "  input a;", "  INVx1_ASAP7_75t_SL u_0 (.A(a));",
                  "  INVx1_ASAP7_75t_SL u_1 (.A(a));", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(folder):
    os.makedirs(folder, exist_ok=True)
    for name, text in (("settings.tcl", SETTINGS), ("pins.tcl", PINS)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "routing_m9.tcl"), "w") as handle:
        handle.write(SETTINGS.replace("routing_signal M2-M7", "routing_signal M2-M9"))
    good = design()
    # a spare flop, every input tied low
    good["components"]["spare_00_tie_0"] = ["TIELOx1_ASAP7_75t_R", 130000, 110000, "N", "PLACED"]
    good["components"]["spare_00_flop_0"] = [FLOP, 131000, 110000, "N", "PLACED"]
    good["nets"]["spare_00_low_0"] = [("spare_00_tie_0", "L")] + [("spare_00_flop_0", pin) for pin in ("D", "CLK", "SE", "SI")]
    cases = {"good": good}

    def variant(name):
        cases[name] = copy.deepcopy(good)
        return cases[name]

    variant("macro_fs")["components"]["u_cp2.u_sram"][3] = "FS"
    variant("outline_3to1")["die"] = [3 * DIE_H, DIE_H]
    variant("pin_west_on_east")["pins"]["pix_in_data[5]"][1] = DIE_W
    swapped = variant("pin_order_swapped")["pins"]
    swapped["pix_in_data[3]"][2], swapped["pix_in_data[4]"][2] = swapped["pix_in_data[4]"][2], swapped["pix_in_data[3]"][2]
    variant("axi_pin_south")["pins"]["s_axi_awvalid"][2] = 0
    variant("macro_raised")["components"]["u_cp5.u_sram"][2] += 5400
    variant("channel_narrow")["components"]["u_exc_odd.u_sram"][1] -= 2000
    facing_out = variant("pair_facing_out")["components"]
    facing_out["u_cp0.u_sram"][3], facing_out["u_cp1.u_sram"][3] = "N", "FN"
    del variant("blockage_missing")["blockages"][2]
    variant("row_in_halo")["row_extension"] = -1500
    variant("halo_breached")["components"]["intruder"] = ["BUFx2_ASAP7_75t_R", 51000, 40000, "N", "PLACED"]
    sparse = variant("utilization_low")["components"]
    for index in range(0, FILL_COUNT, 2):
        del sparse[f"fill_{index}"]
    unstitched = variant("chains_unstitched")["nets"]
    for net in unstitched.values():
        net[:] = [c for c in net if c[1] != "SI"]
    untied = variant("spare_untied")["nets"]
    untied["spare_00_low_0"] = [c for c in untied["spare_00_low_0"] if c[1] != "CLK"]
    untied["spare_00_clock"] = [("PIN", "clk"), ("spare_00_flop_0", "CLK")]
    variant("nonscan_flop")["components"]["u_axi.plain_q"] = ["DFFHQNx1_ASAP7_75t_R", 120000, 110000, "N", "PLACED"]
    variant("signal_on_m8")["wiring"]["pix_in_data[7]"] = " + ROUTED M2 ( 0 100000 ) ( 3000 * ) VIA78 NEW M8 ( 3000 100000 ) ( 4000 * )"
    variant("routed_m2")["wiring"]["pix_in_data[7]"] = " + ROUTED M2 ( 0 100000 ) ( 3000 * ) VIA23 NEW M3 ( 3000 100000 ) ( 3000 101000 )"
    variant("no_pins_section")["sections"].remove("PINS")
    variant("unparsed_component")["junk"] = ("COMPONENTS", "    garbage line without dash ;")
    pix_out_gate = variant("pix_out_from_gate")["components"]
    pix_out_gate["out_inv_0"][0] = "NAND2xp33_ASAP7_75t_R"
    rank_swap = variant("rank1_rows_swapped")["components"]
    a, b = "u_pipe.rank1_code_b_q[2]", "u_pipe.rank1_code_b_q[1]"
    rank_swap[a][2], rank_swap[b][2] = rank_swap[b][2], rank_swap[a][2]
    # the first flop of chain 7 moves to the end of chain 6
    chain_break = variant("chains_unbalanced")["nets"]
    first7 = [c for c in chain_break["scan_in[7]"] if c[1] == "SI"][0][0]
    after7 = f"{first7}_qn"
    second7 = [c for c in chain_break[after7] if c[1] == "SI"][0]
    chain_break["scan_in[7]"] = [("PIN", "scan_in[7]"), second7]
    chain_break[after7] = [c for c in chain_break[after7] if c[1] != "SI"]
    end6 = [n for n, conns in chain_break.items() if ("PIN", "scan_out[6]") in conns][0]
    chain_break[end6] = [c for c in chain_break[end6] if c != ("PIN", "scan_out[6]")] + [(first7, "SI")]
    chain_break[after7].append(("PIN", "scan_out[6]"))

    for name, layout in cases.items():
        write_def(layout, os.path.join(folder, f"{name}.def"))

    # slot maps: exact, one register 2 um off, one extra register, a broken line
    write_slots(good, os.path.join(folder, "good.slots.tsv"))
    write_slots(cases["rank1_rows_swapped"], os.path.join(folder, "rank1_rows_swapped.slots.tsv"))
    moved = copy.deepcopy(good)
    moved["components"]["u_pipe.rank13_code_g_q[4]"][1] += 2000
    write_def(moved, os.path.join(folder, "slot_off_2um.def"))
    write_slots(good, os.path.join(folder, "slot_extra.slots.tsv"), extra="u_pipe.rank7_gone_r_q\\[0\\]\t50.000\t100.000")
    write_slots(good, os.path.join(folder, "slot_broken.slots.tsv"), extra="u_pipe.rank7_gone_r_q\\[0\\]\tfifty\t100.000")

    # netlists for the Vt mix
    write_netlist(os.path.join(folder, "vt_25pct.v"), {"INVx1_ASAP7_75t_SL": 25, "INVx1_ASAP7_75t_L": 40, "BUFx2_ASAP7_75t_R": 35})
    write_netlist(os.path.join(folder, "vt_30pct.v"), {"INVx1_ASAP7_75t_SL": 30, "INVx1_ASAP7_75t_L": 40, "BUFx2_ASAP7_75t_R": 30})
    write_netlist(os.path.join(folder, "vt_hierarchy.v"), {"INVx1_ASAP7_75t_SL": 1, "BUFx2_ASAP7_75t_R": 9}, hierarchy=True)
    write_netlist(os.path.join(folder, "vt_unknown_cell.v"), {"INVx1_ASAP7_75t_SL": 1, "mystery_cell": 3})


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/checks/cases")
