#!/usr/bin/env python3
# GDS merge of one level

import os
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]
PARTITIONS = ["tdec_front", "tdec_slice"]


def main():
    level, definition, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    work = output.parent / "gds"
    work.mkdir(parents=True, exist_ok=True)

    # Write the layer technology with LEF paths counted from the DEF's folder
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [PLATFORM / "lef" / f"{name}.lef" for name in SRAMS]
    streams = [PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
    if level == "tdec_top":
        lefs += [ROOT / "build" / name / "views" / f"{name}.lef" for name in PARTITIONS]
        streams += [ROOT / "build" / name / "final.gds" for name in PARTITIONS]
    missing = [str(path) for path in lefs + streams + [definition] if not path.exists()]
    if missing:
        sys.exit(f"gds: missing {' '.join(missing)}")
    technology = work / "klayout.lyt"
    subprocess.run([sys.executable, FLOW_HOME / "util" / "generate_klayout_tech.py",
                    "--template", PLATFORM / "KLayout" / "asap7.lyt", "--output", technology,
                    "--lef-files", *lefs, "--reference-dir", definition.parent], check=True)

    # Merge the cells' streams into the routed DEF; the SRAM abstracts have no
    # layout, so only they may stay empty
    environment = dict(os.environ, GDS_ALLOW_EMPTY="|".join(SRAMS))
    result = subprocess.run(["klayout", "-zz", "-rd", f"design_name={level}", "-rd", f"in_def={definition}",
                             "-rd", f"in_files={' '.join(str(path) for path in streams)}", "-rd", "seal_file=",
                             "-rd", f"out_file={output}", "-rd", f"tech_file={technology}", "-rd", "layer_map=",
                             "-r", FLOW_HOME / "util" / "def2stream.py"], env=environment)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"gds: the merge failed with exit code {result.returncode}")
    print(f"gds: wrote {output}")


if __name__ == "__main__":
    main()
