"""IR maps of both levels in both modes for the run records, drawn by flow/lib/ir_map.py from the
voltage files of the sign-off runs and their shift variants. Each map shows the rail with the
larger drop. Run from the repository root with $PYTHON_EXE, which has the klayout module."""

import csv
import os
import subprocess
import sys

OUT = os.environ.get("IR_PICTURES_OUT", "runs/images")
WORK = "build/checks/ir_pictures"
SUPPLY = {"VDD": 0.63, "VSS": 0.0}
PARTITION = (159.408, 88.56)
TOP = (192.888, 736.56)
STRIP_X = 6.48
STRIP_PITCH = 90.72

# level, mode, folder of VDD.voltage.csv and VSS.voltage.csv, die, partitions drawn as strips
MAPS = [
    ("mbd_part", "func", "build/signoff/mbd_part/ir", PARTITION, False),
    ("mbd_part", "shift", "build/signoff/mbd_part_shift/ir", PARTITION, False),
    ("mbd_top", "func", "build/signoff/mbd_top/ir", TOP, True),
    ("mbd_top", "shift", "build/signoff/mbd_top_shift/ir", TOP, True),
]


def worst_drop(path, supply):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise SystemExit(f"FAIL ir_pictures: {path} is empty")
    return max(abs(float(row["Voltage"]) - supply) for row in rows)


os.makedirs(WORK, exist_ok=True)
os.makedirs(OUT, exist_ok=True)
for level, mode, folder, die, strips in MAPS:
    drops = {}
    for net, supply in SUPPLY.items():
        path = f"{folder}/{net}.voltage.csv"
        if not os.path.exists(path):
            raise SystemExit(f"FAIL ir_pictures: {path} is missing")
        drops[net] = worst_drop(path, supply)
    worse = max(drops, key=drops.get)
    boxes = f"{WORK}/{level}_{mode}_boxes.txt"
    with open(boxes, "w") as stream:
        stream.write(f"die 0 0 {die[0]} {die[1]}\n")
        if strips:
            for k in range(8):
                y = 1.08 + (7 - k) * STRIP_PITCH
                stream.write(f"u_part{k} {STRIP_X} {y:.3f} {STRIP_X + PARTITION[0]:.3f} {y + PARTITION[1]:.3f}\n")
    image = f"{OUT}/ir_{level}_{mode}.png"
    title = f"{level} {mode} {worse}, worst {1000 * drops[worse]:.1f} mV"
    subprocess.run([sys.executable, "flow/lib/ir_map.py", f"{folder}/{worse}.voltage.csv", boxes,
                    str(SUPPLY[worse]), image, title], check=True)
    print(f"ir_pictures: {image} ({title})")
