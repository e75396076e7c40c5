#!/usr/bin/env python3
# IR map self-test on small generated layouts

import argparse
import os
import re
import shutil
import subprocess
import sys

SUPPLY = 0.7
SLICE_WIDTH = 54.0
SLICE_HEIGHT = 43.2
TOP_WIDTH = 216.0
TOP_HEIGHT = 108.0
SLICES = [("g_slice\\[0\\].u_slice", 27.0, 10.8, "N"), ("g_slice\\[1\\].u_slice", 135.0, 54.0, "FS")]
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
REPORT = "########## IR report #################\nWorstcase IR drop: 1.0e-02 V\nSCRIPT FINISHED\n"


def inside_slice(x, y):
    return any(left <= x <= left + SLICE_WIDTH and bottom <= y <= bottom + SLICE_HEIGHT
               for _, left, bottom, _ in SLICES)


def voltage(rail, drop):
    return f"{SUPPLY - drop:.6f}" if rail == "VDD" else f"{drop:.6f}"


def write_level(root, level, width, height, cells, macros):
    layout = os.path.join(root, level, "layout")
    ir = os.path.join(root, level, "ir")
    os.makedirs(layout)
    os.makedirs(ir)
    with open(os.path.join(layout, "final.def"), "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDESIGN {level} ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {round(width * 1000)} {round(height * 1000)} ) ;\n")
        handle.write(f"COMPONENTS {len(cells) + len(macros)} ;\n")
        for name, x, y, _ in cells:
            handle.write(f"    - {name} TAPCELL_ASAP7_75t_R + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n")
        for name, x, y, orientation, _ in macros:
            handle.write(f"    - {name} lro_slice + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")
    for rail in ("VDD", "VSS"):
        offset = 0.0 if rail == "VDD" else 0.27
        with open(os.path.join(ir, f"{rail}.voltage.csv"), "w") as handle:
            handle.write(HEADER)
            for name, x, y, drop in cells:
                handle.write(f"{name},{rail},M1,{x:.4f},{y + offset:.4f},{voltage(rail, drop)}\n")
            for name, x, y, _, drop in macros:
                handle.write(f"{name},{rail},M1,{x + SLICE_WIDTH / 2:.4f},{y + SLICE_HEIGHT / 2:.4f},"
                             f"{voltage(rail, drop)}\n")
        with open(os.path.join(ir, f"{rail}.log"), "w") as handle:
            handle.write(REPORT)


# Write a top with two slices whose totals reach 2.5% at 1.25 times: 12 mV at
# the slice pins, up to 8 mV in the spine and up to 2 mV inside the slice.
def write_good(root):
    slice_cells = []
    for row in range(int(SLICE_HEIGHT / 0.54)):
        for column in range(int(SLICE_WIDTH / 1.5)):
            x, y = 0.5 + column * 1.5, row * 0.54
            drop = 0.002 * (1 - abs(x - SLICE_WIDTH / 2) / SLICE_WIDTH * 2) * (y / SLICE_HEIGHT)
            slice_cells.append((f"cell_{row}_{column}", x, y, drop))
    write_level(root, "lro_slice", SLICE_WIDTH, SLICE_HEIGHT, slice_cells, [])

    top_cells = []
    for row in range(int(TOP_HEIGHT / 0.54)):
        for column in range(int(TOP_WIDTH / 2.0)):
            x, y = 0.5 + column * 2.0, row * 0.54
            if inside_slice(x, y):
                continue
            drop = 0.008 * (1 - ((x - TOP_WIDTH / 2) / (TOP_WIDTH / 2)) ** 2)
            top_cells.append((f"spine_{row}_{column}", x, y, drop))
    slices = [(name, x, y, orientation, 0.012) for name, x, y, orientation in SLICES]
    write_level(root, "lro_top", TOP_WIDTH, TOP_HEIGHT, top_cells, slices)


# Spoil one file of a copy of the good tree
def edit(path, change):
    with open(path) as handle:
        lines = handle.readlines()
    with open(path, "w") as handle:
        handle.writelines(change(lines))


def shift_voltages(pattern, delta):
    def change(lines):
        result = [lines[0]]
        for line in lines[1:]:
            fields = line.rstrip("\n").split(",")
            if re.search(pattern, fields[0]):
                fields[5] = f"{float(fields[5]) + delta:.6f}"
            result.append(",".join(fields) + "\n")
        return result
    return change


CASES = [
    ("good", None, None, 0, r"IR MAP PASS"),
    ("spine_lowered", "lro_top/ir/VDD.voltage.csv", shift_voltages(r"^spine_\d+_5[0-4]$", -0.012), 1,
     r"FAIL lro_top VDD worst total 3\.\d\d% exceeds 3\.00%"),
    ("slice_ground_raised", "lro_slice/ir/VSS.voltage.csv", shift_voltages(r"^cell_7\d_1\d$", 0.004), 1,
     r"FAIL lro_top VSS worst total 3\.\d\d% exceeds 3\.00%"),
    ("slice_pin_lowered", "lro_top/ir/VDD.voltage.csv", shift_voltages(r"u_slice$", -0.006), 1,
     r"FAIL lro_top VDD worst total"),
    ("truncated_line", "lro_top/ir/VSS.voltage.csv", lambda lines: lines[:-1] + [lines[-1][:20]], 2,
     r"ERROR .*ends inside a line"),
    ("truncated_rows", "lro_top/ir/VSS.voltage.csv", lambda lines: lines[:len(lines) // 2], 2,
     r"ERROR .*has \d+ rows for \d+ placed instances"),
    ("unparsed", "lro_slice/ir/VDD.voltage.csv", lambda lines: lines[:9] + [lines[9].replace(",0.", ",O.")]
     + lines[10:], 2, r"ERROR .*VDD\.voltage\.csv:10: cannot parse"),
    ("above_supply", "lro_slice/ir/VDD.voltage.csv", shift_voltages(r"^cell_3_3$", 0.01), 2,
     r"ERROR .*lies outside 0 to 0\.7 V"),
    ("empty", "lro_top/ir/VDD.voltage.csv", lambda lines: [], 2, r"ERROR empty voltage file"),
    ("missing", "lro_slice/ir/VDD.voltage.csv", None, 2, r"ERROR missing voltage file"),
    ("unfinished", "lro_top/ir/VSS.log", lambda lines: ["[INFO PSM-0040] All shapes on net VSS are connected.\n"],
     2, r"ERROR the VSS analysis has not finished"),
    ("slice_row_renamed", "lro_top/ir/VDD.voltage.csv",
     lambda lines: [line.replace("g_slice\\[1\\].u_slice,", "g_slice_1,") for line in lines], 2,
     r"ERROR .*has no row for g_slice\\\[1\\\]\.u_slice"),
]


def main():
    here = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/ir_map/selftest")
    arguments = parser.parse_args()
    shutil.rmtree(arguments.out, ignore_errors=True)
    good = os.path.join(arguments.out, "good")
    write_good(good)

    failures = 0
    for name, target, change, status, expected in CASES:
        root = good if name == "good" else os.path.join(arguments.out, name)
        if root != good:
            shutil.copytree(good, root)
            if change is None:
                os.remove(os.path.join(root, target))
            else:
                edit(os.path.join(root, target), change)
        command = [sys.executable, os.path.join(here, "scripts/ir_map.py"), "--signoff", root,
                   "--out", os.path.join(root, "map"), "--supply", str(SUPPLY)]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(root, "ir_map.log"), "w") as handle:
            handle.write(output)
        match = re.search(expected, output)
        if result.returncode == status and match:
            print(f"ir_map selftest: pass {name} (exit {status}, {match.group(0)})", flush=True)
        else:
            print(f"ir_map selftest: FAIL {name}: exit {result.returncode} (expected {status}), "
                  f"'{expected}' {'found' if match else 'not found'}, log {root}/ir_map.log", flush=True)
            failures += 1

    # check the pictures of the good case
    for level in ("lro_top", "lro_slice"):
        for rail in ("VDD", "VSS"):
            picture = os.path.join(good, "map", f"{level}_{rail}.png")
            with open(picture, "rb") as handle:
                if handle.read(8) != b"\x89PNG\r\n\x1a\n":
                    print(f"ir_map selftest: FAIL {picture} is not a PNG file", flush=True)
                    failures += 1

    print("IR MAP SELFTEST PASS" if failures == 0 else f"IR MAP SELFTEST FAIL ({failures} cases)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
