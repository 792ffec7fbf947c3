#!/usr/bin/env python3
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "build", "checks", "cases")


def case(name):
    return os.path.join(CASES, name)


FLOORPLAN = ["check_floorplan.py", "--settings", case("settings.tcl"), "--pins-script", case("pins.tcl")]
SLOTS = ["check_slots.py", "--settings", case("settings.tcl")]

# script and arguments, expected exit status, item expected to fail
TESTS = [
    (FLOORPLAN + [case("good.def")], 0, None),
    (FLOORPLAN + [case("routed_m2.def"), "--routed"], 0, None),
    (FLOORPLAN + [case("chains_unstitched.def"), "--no-chains"], 0, None),
    (FLOORPLAN + [case("good.def"), "--routed"], 1, "FAIL routed design"),
    (FLOORPLAN + [case("macro_fs.def")], 1, "FAIL macro orientation"),
    (FLOORPLAN + [case("outline_3to1.def")], 1, "FAIL outline 2:1"),
    (FLOORPLAN + [case("pin_west_on_east.def")], 1, "FAIL pin sides"),
    (FLOORPLAN + [case("axi_pin_south.def")], 1, "FAIL pin sides"),
    (FLOORPLAN + [case("pin_order_swapped.def")], 1, "FAIL pix_in pin order"),
    (FLOORPLAN + [case("macro_raised.def")], 1, "FAIL macro row"),
    (FLOORPLAN + [case("channel_narrow.def")], 1, "FAIL pin channels"),
    (FLOORPLAN + [case("pair_facing_out.def")], 1, "FAIL pin channels"),
    (FLOORPLAN + [case("blockage_missing.def")], 1, "FAIL pin channel blockages"),
    (FLOORPLAN + [case("halo_breached.def")], 1, "FAIL macro halo 2.0 um, cells"),
    (FLOORPLAN + [case("halo_breached.def"), "--unlegalized"], 0, None),
    (FLOORPLAN + [case("row_in_halo.def"), "--unlegalized"], 1, "FAIL macro halo 2.0 um, rows"),
    (FLOORPLAN + [case("utilization_low.def")], 1, "FAIL utilization"),
    (FLOORPLAN + [case("chains_unbalanced.def")], 1, "FAIL 8 scan chains balanced"),
    (FLOORPLAN + [case("chains_unstitched.def")], 1, "FAIL 8 scan chains balanced"),
    (FLOORPLAN + [case("nonscan_flop.def")], 1, "FAIL every flop on a chain"),
    (FLOORPLAN + [case("spare_untied.def")], 1, "FAIL spare flops tied off"),
    (FLOORPLAN + [case("signal_on_m8.def")], 1, "FAIL signal wires and pins on M1 to M7"),
    (["check_floorplan.py", "--settings", case("routing_m9.tcl"), "--pins-script", case("pins.tcl"), case("good.def")],
     1, "FAIL routing layer settings"),
    (FLOORPLAN + [case("no_pins_section.def")], 1, "FAIL inputs"),
    (FLOORPLAN + [case("unparsed_component.def")], 1, "FAIL inputs"),
    (FLOORPLAN + [case("absent.def")], 1, "FAIL inputs"),
    (SLOTS + [case("good.def"), "--slots", case("good.slots.tsv")], 0, None),
    (SLOTS + [case("slot_off_2um.def"), "--slots", case("good.slots.tsv")], 1, "FAIL slot deviation"),
    (SLOTS + [case("good.def"), "--slots", case("slot_extra.slots.tsv")], 1, "FAIL scripted registers present"),
    (SLOTS + [case("rank1_rows_swapped.def"), "--slots", case("rank1_rows_swapped.slots.tsv")], 1,
     "FAIL pix_in_data pin order"),
    (SLOTS + [case("pix_out_from_gate.def"), "--slots", case("good.slots.tsv")], 1, "FAIL pix_out_data pin order"),
    (SLOTS + [case("good.def"), "--slots", case("slot_broken.slots.tsv")], 1, "FAIL inputs"),
    (SLOTS + [case("good.def"), "--slots", case("absent.slots.tsv")], 1, "FAIL inputs"),
    (["check_vt.py", case("vt_25pct.v")], 0, None),
    (["check_vt.py", case("good.def")], 0, None),
    (["check_vt.py", case("vt_30pct.v")], 1, "FAIL SLVT"),
    (["check_vt.py", case("vt_25pct.v"), "--goal-pct", "17.6"], 1, "FAIL SLVT at most 17.6%, the release goal"),
    (["check_vt.py", case("vt_hierarchy.v")], 1, "FAIL SLVT"),
    (["check_vt.py", case("vt_unknown_cell.v")], 1, "FAIL inputs"),
    (["check_vt.py", case("absent.v")], 1, "FAIL inputs"),
]


def main():
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "checks", "make_cases.py"), CASES], check=True)
    passed = failed = 0
    for arguments, status, failing_item in TESTS:
        script = os.path.join(HERE, arguments[0])
        result = subprocess.run([sys.executable, script] + arguments[1:], capture_output=True, text=True, cwd=ROOT)
        lines = result.stdout.splitlines()
        good = result.returncode == status and lines and lines[-1].endswith("PASS" if status == 0 else ")")
        if failing_item:
            good = good and any(line.startswith(failing_item) for line in lines)
        label = " ".join(os.path.basename(a) for a in arguments if not a.startswith("--") and "settings" not in a
                         and "pins.tcl" not in a)
        print(f"{'ok  ' if good else 'MISS'} {label}: exit {result.returncode}, expected {status}"
              + (f", {failing_item}" if failing_item else ""))
        if not good:
            print("\n".join("     " + line for line in (lines + result.stderr.splitlines())[-8:]))
        passed += bool(good)
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
