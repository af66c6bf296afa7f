#!/usr/bin/env bash
# Copy of the released RTL with the ECO's patch applied, and a design description that names it
# usage: eco/apply.sh PATCH FOLDER
set -euo pipefail

patch_file=$1
folder=$2

rm -rf "$folder/rtl"
mkdir -p "$folder/rtl"
cp rtl/*.sv "$folder/rtl/"
patch --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file"

python3 - "$folder" <<'PYTHON'
import json
import sys

folder = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [folder + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
with open(folder + "/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
PYTHON
echo "eco: $(grep -c '^+++' "$patch_file") files patched into $folder/rtl"
