#!/usr/bin/env bash
# Makes the patched copy of release 1.0's sources that release 1.1 is built
# from: rtl/, tb/, constraints/ and design.json are copied under DEST and the
# patches of this folder applied, each of which must apply without fuzz. The
# copy's design.json and bench file list name the copied files.
# usage: eco/copy.sh DEST
set -euo pipefail
cd "$(dirname "$0")/.."
dest=${1:?usage: eco/copy.sh DEST}

rm -rf "$dest.new"
mkdir -p "$dest.new"
cp -r rtl tb constraints design.json "$dest.new/"
for patch in eco/rtl.patch eco/tb.patch eco/constraints.patch; do
  if [ ! -f "$patch" ]; then
    echo "eco-copy: $patch is missing"
    exit 1
  fi
  if ! patch -d "$dest.new" -p1 -F0 --no-backup-if-mismatch -s < "$patch"; then
    echo "eco-copy: $patch does not apply to the sources here"
    exit 1
  fi
done
if find "$dest.new" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco-copy: a patch left rejected or original files"
  exit 1
fi

python3 - "$dest" <<'PY'
import json, sys
dest = sys.argv[1]
new = dest + ".new"
def moved(path):
    return f"{dest}/{path}" if path.split("/")[0] in ("rtl", "tb", "constraints") else path
with open(f"{new}/design.json") as f:
    design = json.load(f)
design["files"] = [moved(p) for p in design["files"]]
design["inc"] = [moved(p) for p in design["inc"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["bench"]["inc"] = [moved(p) for p in design["bench"]["inc"]]
design["flow"]["sdc"] = [moved(p) for p in design["flow"]["sdc"]]
with open(f"{new}/design.json", "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
lines = []
with open(f"{new}/tb/bench.f") as f:
    for line in f:
        line = line.strip()
        if line.startswith("+incdir+"):
            line = "+incdir+" + moved(line[len("+incdir+"):])
        elif line:
            line = moved(line)
        lines.append(line)
with open(f"{new}/tb/bench.f", "w") as f:
    f.write("\n".join(lines) + "\n")
PY

rm -rf "$dest"
mv "$dest.new" "$dest"
echo "eco-copy: $dest from release 1.0's sources and $(ls eco/*.patch | wc -l) patches"
