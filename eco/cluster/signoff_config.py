import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "signoff/cluster.toml"
TARGET = ROOT / "signoff/cluster_eco.toml"

HEADER = """\
# Written by eco/cluster/signoff_config.py from signoff/cluster.toml; do not edit.
# The cluster's metal-only ECO (eco/cluster): the release's sign-off configuration on the ECO's database,
# with the same locked limits, a [frozen] table against the released database and the ECO's own targets.
"""

FILES = """\
# The ECO's database and GDS. A chip-wire copy of the layout is judged by the same configuration with
# -D layout_gds=... (make -f eco/cluster/Makefile chip-wires-drc).
[vars]
layout_odb = "build/flow/cluster/results/asap7/cluster/eco/6_final.odb"
layout_gds = "build/flow/cluster/results/asap7/cluster/eco/6_final.gds"

[files]
synth = "build/flow/cluster/results/asap7/cluster/final/1_2_yosys.v"
odb = "$layout_odb"
gds = "$layout_gds"

# FROZEN
# The ECO changes one net's non-default rule and no shape: cells, places, pins, outline and the wires and vias
# of every layer stay as released.
[frozen]
start = "build/flow/cluster/results/asap7/cluster/final/6_final.odb"
keep = ["netlist", "clock_tree", "placement", "base_layers", "pins", "outline"]
layers = [LAYERS]
reason = "the ECO gives one crossbar tree net a non-default rule with M6's own spacing, beside the reserved tracks, and moves no wire"

# ECO TARGETS
[[goal]]
figure = "router_violations"
max = 0

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", default="M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9")
    parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
    args = parser.parse_args()

    text = SOURCE.read_text()
    begin = text.index("[files]\n")
    end = text.index("\n\n", begin) + 2
    files = FILES.replace("LAYERS", ", ".join(f'"{layer}"' for layer in args.layers.split()))
    written = HEADER + text[:begin] + files + text[end:]
    if args.check:
        if not TARGET.is_file() or TARGET.read_text() != written:
            print(f"{TARGET.relative_to(ROOT)} is not what eco/cluster/signoff_config.py writes from "
                  f"{SOURCE.relative_to(ROOT)}")
            sys.exit(1)
        print(f"{TARGET.relative_to(ROOT)} is current")
        return
    TARGET.write_text(written)
    print(f"written {TARGET.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
