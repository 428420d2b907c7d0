#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff.sh PARTITION_FOLDER TOP_FOLDER OUT" >&2
  exit 2
fi
port=$1
top=$2
out=$3

# hand-off name and source of every view
views=(
  hopea_pwe.gds "$top/6_final.gds"
  hopea_pwe.v "$top/6_final.v"
  hopea_pwe_pg.v "$top/6_final_pg.v"
  hopea_pwe_SS.spef "$top/6_final_SS.spef"
  hopea_pwe_FF.spef "$top/6_final_FF.spef"
  pwe_port.lef "$port/pwe_port.lef"
  pwe_port_SS.lib "$port/pwe_port_SS.lib"
  pwe_port_TT.lib "$port/pwe_port_TT.lib"
  pwe_port_FF.lib "$port/pwe_port_FF.lib"
  pwe_port.v "$port/6_final.v"
  pwe_port_pg.v "$port/6_final_pg.v"
  pwe_port_SS.spef "$port/pwe_port_SS.spef"
  pwe_port_FF.spef "$port/pwe_port_FF.spef"
  hopea_pwe.func.sdc constraints/hopea_pwe.func.sdc
  hopea_pwe.shift.sdc constraints/hopea_pwe.shift.sdc
  hopea_pwe.flat.sdc constraints/hopea_pwe.flat.sdc
  pwe_port.func.sdc constraints/pwe_port.func.sdc
  pwe_port.shift.sdc constraints/pwe_port.shift.sdc
)
port_gds=$port/6_final.gds

# inputs
missing=0
for ((i = 1; i < ${#views[@]}; i += 2)); do
  path=${views[i]}
  if [ ! -s "$path" ]; then
    echo "handoff: missing input $path"
    missing=$((missing + 1))
  fi
done
if [ ! -s "$port_gds" ]; then
  echo "handoff: missing input $port_gds"
  missing=$((missing + 1))
fi
if [ $missing -ne 0 ]; then
  echo "handoff: FAIL: $missing inputs missing"
  exit 1
fi
for tool in klayout sha256sum; do
  command -v $tool > /dev/null || { echo "handoff: FAIL: $tool not found"; exit 1; }
done

# netlists against the layout
grep -q "^module hopea_pwe " "$top/6_final.v" || { echo "handoff: FAIL: $top/6_final.v has no module hopea_pwe"; exit 1; }
grep -q "^module pwe_port " "$port/6_final.v" || { echo "handoff: FAIL: $port/6_final.v has no module pwe_port"; exit 1; }
placements=$(grep -c "^ *pwe_port " "$top/6_final.v" || true)
size=$(awk '$1 == "SIZE" && $3 == "BY" { print $2, $4; exit }' "$port/pwe_port.lef")
if [ "$placements" -eq 0 ] || [ -z "$size" ]; then
  echo "handoff: FAIL: no pwe_port instance in $top/6_final.v or no SIZE in $port/pwe_port.lef"
  exit 1
fi

mkdir -p "$out"
rm -f "$out/MANIFEST"

# copies
# The partition may be rebuilt while this runs, so every source is hashed again after its copy.
manifest=$out/MANIFEST.partial
{
  echo "# partition $port"
  echo "# top $top"
  echo "# commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown)"
  if git diff --quiet HEAD -- constraints 2> /dev/null; then
    echo "# constraints as committed"
  else
    echo "# constraints changed in the working tree"
  fi
} > "$manifest"
for ((i = 0; i < ${#views[@]}; i += 2)); do
  name=${views[i]}
  path=${views[i + 1]}
  cp "$path" "$out/$name"
  copied=$(sha256sum "$out/$name" | cut -d' ' -f1)
  source=$(sha256sum "$path" | cut -d' ' -f1)
  if [ "$copied" != "$source" ]; then
    echo "handoff: FAIL: $path changed while it was copied"
    exit 1
  fi
  printf '%s  %-20s %s\n' "$copied" "$name" "$path" >> "$manifest"
done

# top GDS
# The top's stream already holds the partition's layout (MACRO_GDS of the GDS stage), so the
# copy is handed off as it is once KLayout has found that layout in it, placed as the netlist
# places it.
if ! klayout -zz -rd top_gds="$out/hopea_pwe.gds" -rd port_gds="$port_gds" -rd placements="$placements" \
    -rd size="$size" -r scripts/handoff_gds.py | tee "$out/gds_check.log"; then
  echo "handoff: FAIL: top GDS check, see $out/gds_check.log"
  exit 1
fi
sed 's/^/# /' "$out/gds_check.log" >> "$manifest"
mv "$manifest" "$out/MANIFEST"
echo "handoff: PASS, $((${#views[@]} / 2)) views in $out"
